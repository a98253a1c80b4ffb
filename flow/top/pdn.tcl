# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps serve the bands and channels. The slices block
# M1 to M6, so the slices' own grid below lands M7 straps on their M6 pins,
# and the M8/M9 mesh carries the current from the bumps: M8 of 2 um at a
# 6 um pitch, as dense as its width and spacing rules allow, and three M9
# straps of each rail under each bump's 16 um pad. At a 4 um pitch pdngen
# left out every second M9 strap, so they stand 6 um apart. The whole grid
# is laid at the floorplan. Laid after routing over a coarser mesh, as
# before, its M8 straps drew the ends of the M7 straps out by up to 2 um
# to reach them, at the slices' edges, where signal wires already ran: 342
# markers, and routing the 321 nets again left two M7 shorts in the revised
# outline (top-rev-route-7).
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.64 -pitch 21.6 -offset 2.0
set straps_per_bump 3
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.5
foreach offset {17.92 23.92 29.92} {
  add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 23.0 -pitch 50.0 -offset $offset -starts_with POWER \
    -extend_to_boundary
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Both cut pitches keep the via arrays inside the deck's spacing rules,
# which the default arrays break above M6.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICE GRIDS
# Sign-off's solver draws a slice's current from the middle of each of its
# M6 supply straps, which all lie on the slice's centre line. An M7 pair
# straddles that line 0.34 um each side, and the other M7 straps over the
# slice keep their 21.6 um pitch from it. With the core grid's M7 straps
# crossing the slices instead, the line lay up to 12 um from an M7 strap
# along a 0.288 um M6 strap, and sign-off read 7.5% of drop there
# (top-route-8). M8 straps over the slices laid against the slice straps
# gained nothing over the dense core M8, and the grid generator then filled
# the vertical channels with M9 straps 0.06 um apart.
set slice_master [[ord::get_db] findMaster rae_slice]
set strap [lindex [[lindex [[$slice_master findMTerm VDD] getMPins] 0] getGeometry] 0]
set centre_x [ord::dbu_to_microns [expr {([$strap xMin] + [$strap xMax]) / 2}]]
set m7_offset [expr {fmod($centre_x - 0.34, 21.6)}]
define_pdn_grid -name slices -macro -cells {rae_slice} -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.136 -pitch 21.6 -offset $m7_offset -starts_with POWER
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

pdngen

# BUMP FEED POINTS
# Bumps sit at 50 um per rail, VDD and VSS staggered by 25 um in both
# directions, each over three M9 straps of its net. M9 may be at most 2 um
# wide, so no landing is drawn. Each bump feeds every strap under its 16 um
# pad at seven points instead, and these are listed as the rail's sources.
set block [ord::get_db_block]
set die [$block getDieArea]
set m9 [[[ord::get_db] getTech] findLayer M9]
set sources_file [file join $::env(TOP_BUILD) power_sources.toml]
file mkdir $::env(TOP_BUILD)
set sources [open $sources_file w]
puts $sources "# Bump feed points, written by flow/top/pdn.tcl and copied here by make bumps"
puts $sources {[power]}
foreach {net_name first} {VDD 25.0 VSS 50.0} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] eq $m9 && ![$sbox isVia]} {
        lappend straps [ord::dbu_to_microns [expr {([$sbox xMin] + [$sbox xMax]) / 2}]]
      }
    }
  }
  set straps [lsort -real -unique $straps]
  set points {}
  set bumps 0
  for {set y $first} {$y + 8.0 < [ord::dbu_to_microns [$die yMax]]} {set y [expr {$y + 50.0}]} {
    for {set x $first} {$x + 8.0 < [ord::dbu_to_microns [$die xMax]]} {set x [expr {$x + 50.0}]} {
      set landed {}
      foreach strap $straps {
        if {abs($strap - $x) <= 7.0} {
          lappend landed $strap
        }
      }
      if {[llength $landed] != $straps_per_bump} {
        error "[llength $landed] $net_name straps under the bump at ($x, $y), not $straps_per_bump"
      }
      foreach strap $landed {
        foreach dy {-7.2 -4.8 -2.4 0.0 2.4 4.8 7.2} {
          lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $dy}]]
        }
      }
      incr bumps
    }
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
  puts "$net_name: $bumps bumps, [llength $points] feed points"
}
close $sources
