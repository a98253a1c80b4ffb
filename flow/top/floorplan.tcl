set top_dir [file dirname [info script]]
source $top_dir/read_design.tcl
read_verilog $::env(TOP_NETLIST)
link_design rae_top
if {[info exists ::env(TOP_SDC)] && [file exists $::env(TOP_SDC)]} {
  read_sdc $::env(TOP_SDC)
}

# OUTLINE
# The die follows from the slice abstract, so a new slice size moves the
# whole floorplan without edits here.
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

set block [ord::get_db_block]
set slice_master [[ord::get_db] findMaster rae_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set site_width 0.054
set row_height 0.270

# The slices' pins lie on their own M4 and M5 tracks, at 48 nm from their
# origin. A slice therefore stands on a grid of 0.432 um across (sites and M5
# tracks) and 2.16 um up (rows and M4 tracks), or the router finds no access
# to its pins.
set slice_step_x 0.432
set slice_step_y 2.16

set channel_x [snap_down 10.0 $slice_step_x]  ;# between columns
set channel_y 14.0                            ;# between rows
set band_south 84.0                           ;# bus fan-in, register slices, unpack, queues, gather
set band_north 28.0                           ;# CSR under the AHB pins, at least
set side_margin 10.0                          ;# west pin fan-in and east flags, at least
set aspect 1.4

# The outline is the larger of what the columns and what the rows need, at
# 1.4:1. Any height beyond the rows' needs goes to the north band.
set least_width [expr {3 * $slice_width + 2 * $channel_x + 2 * $side_margin}]
set least_height [expr {$band_south + 2 * $slice_height + $channel_y + $band_north}]
set base_height [expr {max($least_height, $least_width / $aspect)}]
set base_height [expr {ceil($base_height / $row_height) * $row_height}]
set die_width [snap [expr {$aspect * $base_height}] $site_width]
set margin_x [expr {($die_width - 3 * $slice_width - 2 * $channel_x) / 2.0}]

# The revised outline gives up 4% of the height on the north. The back row
# moves south by 4 um and the north band takes the rest. The base north band
# is 28 um so that about 11 um of it is left for the CSR block.
set outline [expr {[info exists ::env(TOP_OUTLINE)] ? $::env(TOP_OUTLINE) : "base"}]
set back_row_shift 0.0
set die_height $base_height
if {$outline eq "revised"} {
  set die_height [snap_down [expr {0.96 * $base_height}] $row_height]
  set back_row_shift 4.05
}

set core_margin 1.08
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# SLICES
# Two rows of three, all R0 so that every memory window faces the south
# pins. Each column holds the back-row slice over the front-row one that
# drives the next port: 0 over 1, 2 over 3, 4 over 5.
set front_y [snap $band_south $slice_step_y]
set base_back_y [snap_down [expr {$front_y + $slice_height + $channel_y}] $slice_step_y]
set back_y [snap [expr {$base_back_y - $back_row_shift}] $slice_step_y]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rae_slice"} {
    continue
  }
  if {![regexp {^u_slice(\d)$} [$inst getName] -> index]} {
    error "unexpected slice instance [$inst getName]"
  }
  set column [expr {$index / 2}]
  set x [expr {[snap_down $margin_x $slice_step_x] + $column * ($slice_width + $channel_x)}]
  set y [expr {$index % 2 ? $front_y : $back_y}]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "slice %s at (%.3f, %.3f)" [$inst getName] $x $y]
}
puts [format "die %.3f x %.3f um (%s), slice %.3f x %.3f um" \
  $die_width $die_height $outline $slice_width $slice_height]
puts [format "south band %.2f um, north band %.2f um, margin %.2f um" \
  $front_y [expr {$die_height - $back_y - $slice_height}] $margin_x]

# ROUTING LAYERS
set_routing_layers -signal M2-M7 -clock M4-M7

# TAPS
# Rows stop 2 um short of each slice, which is also the slices' keep-out.
# The vertical channels keep no rows. They carry the wires to the back row
# and the slices' side pins, and cells that repair put there crowded their
# pins into the channels' few horizontal tracks (326% of what detailed
# routing can fill at the worst global-route cell). Row pieces under 6.5 um
# wide are what the vertical channels leave. The horizontal channel keeps its
# middle rows, 2 um clear of both slice rows, across the whole core. They
# hold the back-row receivers and the repeaters of the wires between the
# bands, which otherwise ran 430 to 470 um with no repeater and broke the
# slew limit (top-signoff-3). The placer's soft blockages keep logic out of
# them. The revised outline's north band holds a stack of only 8.5 um, so
# stacks down to 5 um are kept. Its channel holds one of 4.3 um, which is
# dropped: filled with the receivers, it left global routing 81,000 tracks
# short (top-rev-route-5), so that outline keeps its receivers in the band.
set channel_low [ord::microns_to_dbu [expr {$front_y + $slice_height}]]
set channel_high [ord::microns_to_dbu $back_y]
set island_low [expr {$channel_low + [ord::microns_to_dbu 2.0]}]
set island_high [expr {$channel_high - [ord::microns_to_dbu 2.0]}]
set columns_west [ord::microns_to_dbu [snap_down $margin_x $slice_step_x]]
set columns_east [expr {$columns_west + [ord::microns_to_dbu [expr {3 * $slice_width + 2 * $channel_x}]]}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $channel_low || [$box yMax] > $channel_high} {
    continue
  }
  if {[$box yMin] >= $island_low && [$box yMax] <= $island_high} {
    continue
  }
  set site [$row getSite]
  set pitch [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  lassign [$row getOrigin] x y
  set x_end [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($columns_west - $x) / $pitch}]
  set east_x [expr {$x + (($columns_east - $x + $pitch - 1) / $pitch) * $pitch}]
  set east_sites [expr {($x_end - $east_x) / $pitch}]
  odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $pitch
  odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $pitch
}
# The taps are the slice's own master. Sign-off knows a tap by the masters
# that the top places itself, and with the RVT tap here it took each of the
# slices' 883 n-wells for untied (5298 in top-signoff-3).
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.0 -halo_width_y 2.0 -row_min_width 6.5 -row_min_height 5.0

# PINS AND GRID
source $top_dir/pins.tcl
source $top_dir/pdn.tcl

# SAVE
set out_dir $::env(TOP_BUILD)
file mkdir $out_dir
write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
