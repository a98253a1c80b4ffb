set top_dir [file dirname [info script]]
set out_dir $::env(TOP_BUILD)
set stage_db $out_dir/floorplan.odb
source $top_dir/read_design.tcl
source $platform/setRC.tcl

# Long wires at the top run along the band on M4 and M6 and north over the
# slices on M7, so estimates take M4's values for horizontal wires and M7's
# for vertical ones instead of the platform's average. With the average,
# repair put thousands of repeaters on the wires to the back row. With M6
# for the band, the runs along it came out 300 ps slower after global
# routing than placement had estimated.
set_wire_rc -signal -layers {M4 M7}

set block [ord::get_db_block]
set common_dir [file normalize $top_dir/../common]

# SCAN SWAP
source $common_dir/scan_swap.tcl
scan_swap scan_en

# GUIDES
# Band height and pin spans are read back from the floorplan, so the
# regions follow any change of slice size or pin order.
proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

set core [$block getCoreArea]
set band_top [$core yMax]
set back_top [$core yMin]
set column_spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set band_top [expr {min($band_top, [$box yMin])}]
  set back_top [expr {max($back_top, [$box yMax])}]
  regexp {(\d)$} [$inst getName] -> index
  dict set column_spans [expr {$index / 2}] [list [$box xMin] [$box xMax]]
}

proc pin_span {pattern} {
  upvar block block
  set xs {}
  foreach bterm [$block getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      foreach bpin [$bterm getBPins] {
        lappend xs [[$bpin getBBox] xMin]
      }
    }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

proc named {pattern} {
  upvar block block
  return [lmap inst [$block getInsts] {
    expr {[regexp $pattern [$inst getName]] ? $inst : [continue]}}]
}

proc guide {name x_low y_low x_high y_high insts} {
  upvar block block
  if {![llength $insts]} {
    error "guide $name holds no instance"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
  foreach inst $insts {
    $region addInst $inst
  }
  puts [format "guide %-10s %5d cells in (%.1f %.1f) (%.1f %.1f)" $name [llength $insts] \
    [microns $x_low] [microns $y_low] [microns $x_high] [microns $y_high]]
}

# The placer keeps every other cell out of a region, so the band is
# split in three. Register slices of the south ports take its lower quarter
# under their own pins, 8 um wider each side, so that each port flop sits
# within a few tens of microns of its pin. The staging queues take the upper
# three tenths, and the middle is left to the unpack, batch table and
# gather, which hold about half of the band's cell area.
set band_height [expr {$band_top - [$core yMin]}]
set port_top [expr {[$core yMin] + round(0.25 * $band_height)}]
set queue_low [expr {[$core yMin] + round(0.7 * $band_height)}]
set reach [dbu 8.0]
set port_groups [list rx_ {^u_rx_slice\.} rpl_ {^u_rpl_slice\.}]
for {set port 0} {$port < 6} {incr port} {
  lappend port_groups mem${port}_ "^u_mem_port${port}\\."
}
foreach {prefix pattern} $port_groups {
  lassign [pin_span "^$prefix"] x_low x_high
  guide ${prefix}ports [expr {max([$core xMin], $x_low - $reach)}] [$core yMin] \
    [expr {min([$core xMax], $x_high + $reach)}] $port_top [named $pattern]
}

# Each staging queue takes a strip under its slice's record pins, 70 um
# wider each side, so that its 1,600 flops fill about half of it. The two
# slices of a column have their record pins at the same x, so the front-row
# queue takes the lower strip and the back-row queue the upper one. Instance
# names keep the escaped brackets of the generate loop.
set strip [expr {($band_top - $queue_low) / 2}]
for {set slice 0} {$slice < 6} {incr slice} {
  set xs {}
  foreach iterm [[$block findInst u_slice$slice] getITerms] {
    if {[regexp {^in_(entry|valid)} [[$iterm getMTerm] getName]]} {
      lappend xs [[$iterm getBBox] xMin]
    }
  }
  set x_low [expr {max([$core xMin], [tcl::mathfunc::min {*}$xs] - [dbu 70.0])}]
  set x_high [expr {[tcl::mathfunc::max {*}$xs] + [dbu 70.0]}]
  set y_low [expr {$slice % 2 ? $queue_low : $queue_low + $strip}]
  guide queue_$slice $x_low $y_low $x_high [expr {$y_low + $strip}] \
    [named "^g_queue\\\\?\\\[$slice\\\\?\\\]\\.u_queue\\."]
}

# The CSR block sits in the north band under the AHB pins. Synthesis keeps it
# as a module, so its gates carry its instance name. Any other gate whose nets
# reach only CSR cells and AHB pins joins the region too, in two passes for
# gates behind gates.
lassign [pin_span {^ahb_}] x_low x_high
guide csr [expr {$x_low - [dbu 20.0]}] $back_top [expr {$x_high + [dbu 20.0]}] [$core yMax] \
  [named {^u_csr[./]}]
set csr_region [$block findRegion csr]
for {set pass 0} {$pass < 2} {incr pass} {
  set joined {}
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set inside 1
    set linked 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {![string match ahb_* [$bterm getName]]} {
          set inside 0
        }
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        if {[$peer getRegion] eq "NULL" || [[$peer getRegion] getName] ne "csr"} {
          set inside 0
        } else {
          set linked 1
        }
      }
      if {!$inside} {
        break
      }
    }
    if {$inside && $linked} {
      lappend joined $inst
    }
  }
  foreach inst $joined {
    $csr_region addInst $inst
  }
  puts "csr region: [llength $joined] gates joined in pass $pass"
}

# FRONT-ROW CHANNELS
# A wire from the band to a back-row pin runs north on M7 over the front-row
# slice. A repeater in a vertical channel of the front row pulls the wire into
# that channel, which then overflows, so soft blockages keep the placer's
# cells and buffers out of these two channels.
set front {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == $band_top} {
    lappend front [list [[$inst getBBox] xMin] [$inst getBBox]]
  }
}
set front [lmap entry [lsort -integer -index 0 $front] {lindex $entry 1}]
foreach west [lrange $front 0 end-1] east [lrange $front 1 end] {
  set blockage [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
  $blockage setSoft
}

# ROOM ABOVE THE BAND
# Timing-driven placement pulled the batch table and the gather, about 8,000
# cells, into the horizontal channel towards the back row's pins, which then
# had no room left for the back-row buses that cross it. Cells let into the
# north band instead pulled hundreds of wires down the back row's channels.
# Soft blockages keep the top's logic in the south band and the CSR block
# under its pins, and leave the channels and margins to repair's buffers.
set csr_box [lindex [[$block findRegion csr] getBoundaries] 0]
foreach {x_low y_low x_high y_high} [list \
    [$core xMin] $band_top [$core xMax] $back_top \
    [$core xMin] $back_top [$csr_box xMin] [$core yMax] \
    [$csr_box xMax] $back_top [$core xMax] [$core yMax]] {
  set blockage [odb::dbBlockage_create $block $x_low $y_low $x_high $y_high]
  $blockage setSoft
}

# GLOBAL PLACEMENT
# The top's cells fill well under a third of the band's rows, so a low
# target density spreads the logic along the band instead of heaping it at
# the pins.
global_placement -timing_driven -routability_driven -density 0.5 -pad_left 1 -pad_right 1

# COUNTER CELLS OUT OF THE NORTH BAND
# Global placement does not honour the soft blockages. In the revised outline
# it left two bits of the core's event counters and gates of their carry
# logic north of the band, and legalization took them on to the north band
# east of the CSR block, about 450 um from the rest of the counters; the
# carry path then missed setup by 41 ps at sign-off (top-rev-route-16).
# Counter bits found north of the band go back into it, with every cell
# north of the band that links to them, directly or through other such cells,
# and to no slice pin, port or guided cell. Nets of more than 32 pins, such
# as the scan enable, count for neither. The core's other registers there,
# the ends of the crossings to the CSR block, stay where placement put them:
# with them moved too (top-rev-route-17), setup missed by 1.4 ps elsewhere
# and 109 pins broke the slew limit at sign-off, against +9.2 ps and 99
# pins with the counter bits alone (top-rev-route-18). Other cells there stay
# too: moving all of the north band's cells lengthened their wires (a trial
# on the revised outline). The base outline keeps the placement that its
# sign-off judged (top-route-21, where the counters meet setup), so the step
# runs in the revised outline only.
proc north_counter_cells {} {
  upvar block block band_top band_top
  set selected [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getRegion] ne "NULL"} {
      continue
    }
    if {[lindex [$inst getLocation] 1] >= $band_top && [regexp {^u_core_config\.counter} [$inst getName]]} {
      dict set selected [$inst getId] $inst
    }
  }
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst [$block getInsts] {
      if {[dict exists $selected [$inst getId]] || [[$inst getMaster] isBlock] ||
          [[$inst getMaster] getType] ne "CORE" || [$inst getRegion] ne "NULL" ||
          [lindex [$inst getLocation] 1] < $band_top} {
        continue
      }
      set inside 1
      set linked 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
          continue
        }
        if {[llength [$net getBTerms]]} {
          set inside 0
        }
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer eq $inst} {
            continue
          }
          if {[dict exists $selected [$peer getId]]} {
            set linked 1
          } elseif {[[$peer getMaster] isBlock] || [$peer getRegion] ne "NULL"} {
            set inside 0
          }
        }
        if {!$inside} {
          break
        }
      }
      if {$inside && $linked} {
        dict set selected [$inst getId] $inst
        set grown 1
      }
    }
  }
  return [dict values $selected]
}

# Each cell goes to the middle of its neighbours in the band, so that cells
# next to the band go first and the rest follow them. What has no neighbour
# in the band after that goes to the middle of the counters.
proc pull_counter_south {} {
  upvar block block band_top band_top
  set left [north_counter_cells]
  set count [llength $left]
  set fallback 0
  while {[llength $left]} {
    set waiting {}
    foreach inst $left {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
          continue
        }
        foreach other [$net getITerms] {
          lassign [[$other getInst] getLocation] x y
          if {[$other getInst] ne $inst && ![[[$other getInst] getMaster] isBlock] && $y < $band_top} {
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {![llength $xs] && !$fallback} {
        lappend waiting $inst
        continue
      }
      if {![llength $xs]} {
        foreach other [$block getInsts] {
          lassign [$other getLocation] x y
          if {$y < $band_top && [regexp {^u_core_config\.counter} [$other getName]]} {
            lappend xs $x
            lappend ys $y
          }
        }
      }
      $inst setLocation [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}] \
        [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]
    }
    set fallback [expr {[llength $waiting] == [llength $left]}]
    set left $waiting
  }
  puts "moved $count counter cells from north of the band into it"
}

set outline [expr {[info exists ::env(TOP_OUTLINE)] ? $::env(TOP_OUTLINE) : "base"}]
if {$outline eq "revised"} {
  pull_counter_south
}

# SCAN STITCH
source $common_dir/scan_stitch.tcl
scan_stitch {{core_clk 240 23} {fabric_clk 263 1}}

# BACK-ROW PIN DRIVERS
source $top_dir/pin_drivers.tcl
back_row_pin_drivers BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L

# REPAIR AND LEGALIZE
# Every port gets a buffer of its own. The test controls are held by case
# analysis, which port buffering and repair pass over, so they are freed
# here and get buffer trees to the reset bypass and the six slices.
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Repair puts the slew buffers of the wires to the back row halfway along
# them, over a front-row slice, and legalization would then heap them in the
# front row's channels. Each cell left beside the front row goes down into
# the band instead, where it drives the wire's run over the slice. It lands
# just under the staging queues, whose regions take no other cell.
set front_top [[lindex $front 0] yMax]
set site [[lindex [$block getRows] 0] getSite]
set band_row [expr {$queue_low - 2 * [$site getHeight]}]

proc lower_into_band {} {
  upvar block block band_top band_top front_top front_top band_row band_row
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$y >= $band_top && $y < $front_top} {
      $inst setLocation $x $band_row
      incr moved
    }
  }
  puts "moved $moved cells from beside the front row into the band"
}

lower_into_band
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
lower_into_band
detailed_placement
check_placement

# REPORT
estimate_parasitics -placement
source $common_dir/vt.tcl
vt_share
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end
report_design_area
report_wns
report_tns
report_worst_slack -max

# SAVE
write_db $out_dir/placed.odb
write_def $out_dir/placed.def
