set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_top [ord::dbu_to_microns [$die yMax]]
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]

proc take {pattern} {
  upvar ports ports
  return [lsearch -all -inline -regexp $ports $pattern]
}

proc bits {name low high} {
  set result {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend result "$name\[$bit\]"
  }
  return $result
}

# SOUTH ORDER
# Streams keep their handshake at the outer end. Each memory port starts
# with its address channels, interleaves read and write data by byte lane,
# and ends with the data handshakes and the write response.
set south [concat [take {^rx_t(valid|ready|last|user)}] [bits rx_tdata 0 511]]
for {set port 0} {$port < 6} {incr port} {
  set prefix mem${port}_
  lappend south {*}[take "^${prefix}ar"] {*}[take "^${prefix}aw"]
  set strobes [llength [take "^${prefix}wstrb"]]
  for {set lane 0} {$lane < $strobes} {incr lane} {
    set low [expr {8 * $lane}]
    set high [expr {$low + 7}]
    lappend south {*}[bits ${prefix}rdata $low $high] {*}[bits ${prefix}wdata $low $high] \
      "${prefix}wstrb\[$lane\]"
  }
  lappend south {*}[take "^${prefix}(rvalid|rready|rid|rresp|rlast)"] \
    {*}[take "^${prefix}(wvalid|wready|wlast)"] {*}[take "^${prefix}b"]
}
lappend south {*}[bits rpl_tdata 0 511] {*}[take {^rpl_t(valid|ready|last|user)}]

set missing [lmap name $south {expr {[lsearch -exact $ports $name] < 0 ? $name : [continue]}}]
if {[llength $missing]} {
  error "south order names ports the design lacks: [lrange $missing 0 9]"
}

# SOUTH PLACEMENT
# Pins alternate between M5 and M7. The pitch is the widest multiple of
# 16 nm, the common grid of the two layers' tracks, at which the row fits
# between 10 um clearances at the corners.
set corner_clearance 10.0
set south_pitch [expr {floor(($die_width - 2 * $corner_clearance) / [llength $south] / 0.016) * 0.016}]
set south_span [expr {([llength $south] - 1) * $south_pitch}]
set south_start [expr {($die_width - $south_span) / 2.0}]
set x $south_start
set layer_index 0
foreach name $south {
  set layer [lindex {M5 M7} $layer_index]
  set width [lindex {0.024 0.032} $layer_index]
  place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size [list $width 0.30] \
    -force_to_die_boundary
  set x [expr {$x + $south_pitch}]
  set layer_index [expr {1 - $layer_index}]
}
puts [format "south: %d pins from %.3f to %.3f um at %.3f um" [llength $south] \
  $south_start [expr {$south_start + $south_span}] $south_pitch]

# NORTH
# AHB-Lite sits centred over the CSR block. In the revised outline the row
# moves down with the edge and keeps its x positions.
set north [take {^ahb_}]
set north_pitch 0.48
set x [expr {($die_width - [llength $north] * $north_pitch + $north_pitch) / 2.0}]
foreach name $north {
  place_pin -pin_name $name -layer M5 -location [list $x $die_top] -pin_size {0.024 0.30} \
    -force_to_die_boundary
  set x [expr {$x + $north_pitch}]
}

# WEST AND EAST
# No side pin may sit above 0.9 x 0.96 of the base height less one pitch, so
# that the same positions hold in the revised outline's lower nine tenths.
set side_pitch 0.48
set side_limit [expr {0.9 * 0.96 * $base_height - $side_pitch}]

proc place_side {names edge y_start} {
  upvar side_pitch side_pitch side_limit side_limit die_width die_width
  set x [expr {$edge eq "west" ? 0.0 : $die_width}]
  set y $y_start
  foreach name $names {
    if {$y > $side_limit} {
      error "pin $name at $y um lies above the side pin limit $side_limit um"
    }
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.30 0.024} \
      -force_to_die_boundary
    set y [expr {$y + $side_pitch}]
  }
}

proc chains_of {slices} {
  set chains 40
  set names {}
  foreach slice $slices {
    set low [expr {$chains * $slice}]
    set high [expr {$low + $chains - 1}]
    lappend names {*}[bits scan_in $low $high] {*}[bits scan_out $low $high]
  }
  return $names
}

# Each slice's chains face its own row. The top's chains enter at the band,
# clocks and resets at the horizontal channel, where the trees start. The
# back row's chains are placed from its base position, so that the side pins
# stay where they are in the revised outline.
set top_chains [concat [bits scan_in 240 263] [bits scan_out 240 263] [take {^scan_(en|mode)$}]]
place_side $top_chains west 10.0
place_side [chains_of {1 3 5}] west [expr {$front_y + 20.0}]
place_side [take {^(core|fabric)_(clk|rst_n)$}] west [expr {$front_y + $slice_height + 2.0}]
place_side [chains_of {0 2 4}] west [expr {$base_back_y + 20.0}]
place_side [take {^(irq|err_)}] east [expr {floor($side_limit) - 2.0}]

# CHECK
set unplaced {}
foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a side: [lrange $unplaced 0 9]"
}
puts [format "side pins below %.3f um" $side_limit]
