set build_dir $::env(BUILD_DIR)

# LIBRARIES
source flow/common/libraries.tcl

# DESIGN
read_verilog $::env(NETLIST)
link_design rae_slice
read_sdc constraints/rae_slice.sdc
source $platform/setRC.tcl

# AREA
# Flops are counted as the scan flops they become below.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
# The core is sized for 62% starting utilization, with its height 0.92 of
# its width, but never below what the macro arrangement needs.
set utilization 0.62
set aspect [expr {147.0 / 160.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area / $aspect)}]
set core_height [expr {$core_area / $core_width}]

set ram_width 16.72
set ram_height 42.0
set regfile_width 8.36
set regfile_height 33.6
set channel 19.0                 ;# between facing macro pins, so rows keep a tap
set south_band 15.0              ;# ports, ingress and table below the bucket row
set lane_gap 16.0                ;# lane logic below the line buffers
set regfiles 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        incr regfiles
    }
}
set lanes [expr {$regfiles / 4}]
set least_width [expr {max($lanes * (2 * $regfile_width + $channel + 8.0), 6 * $ram_width + 3 * $channel + 20.0)}]
set least_height [expr {$south_band + $ram_height + $lane_gap + 2 * $regfile_height}]
if {$core_width < $least_width || $core_height < $least_height} {
    puts "floorplan: the macros need $least_width x $least_height um, more than [format %.1f $core_width] x [format %.1f $core_height] um at 62%"
    set core_width [expr {max($core_width, $least_width)}]
    set core_height [expr {max($core_height, $least_height)}]
}

# Core edges sit on a 2.16 um grid, which is whole rows, sites and M4 tracks.
set grid 2.16
set margin $grid
set core_width [expr {ceil($core_width / 0.432) * 0.432}]
set core_height [expr {ceil($core_height / $grid) * $grid}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set used [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height $used]

# MACROS
# SRAM pins are on the west edge in R0 and on the east edge in MY. Macros
# stand in pairs whose pins face a shared channel, and pairs stand back to
# back, so that no pin faces another macro's back.
proc macros_of {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp -- $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# A macro's pins are 24 nm squares on M4 at its edge. Where an M5 track
# crosses such a square on a mirrored macro, the router's vias there broke
# spacing to the macro's M4 obstruction, so a mirrored macro steps east a
# site at a time until its pin edge lies between M5 tracks.
proc put_macro {name x y orientation} {
    set x [expr {floor($x / 0.054) * 0.054}]
    set y [expr {round($y / 0.048) * 0.048}]
    set width [ord::dbu_to_microns [[[[ord::get_db_block] findInst $name] getMaster] getWidth]]
    while {$orientation eq "MY"} {
        set pin_low [expr {$x + $width - 0.024}]
        set track [expr {0.012 + ceil(($pin_low - 0.012) / 0.048 - 1e-6) * 0.048}]
        if {$track >= $pin_low + 0.024 - 1e-6} {
            break
        }
        set x [expr {$x + 0.054}]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# Back-to-back macros keep at least 0.2 um apart. A gap of a few nanometres,
# left by snapping to sites, broke M1 to M3 spacing between their
# obstructions.
set back_gap 0.2

# line buffers: each lane owns a strip of the north edge, with two register
# files on each side of its logic
set lane_width [expr {$core_width / $lanes}]
set back_edge $core_left
for {set lane 0} {$lane < $lanes} {incr lane} {
    set buffer [macros_of fakeregfile_128x64 [format {lane[^0-9.]*%d\M} $lane]]
    if {[llength $buffer] != 4} {
        error "floorplan: lane $lane has [llength $buffer] line buffer macros, not 4"
    }
    set strip_left [expr {max($core_left + $lane * $lane_width, $back_edge)}]
    set strip_left [expr {ceil($strip_left / 0.054 - 1e-6) * 0.054}]
    set strip_right [expr {$core_left + ($lane + 1) * $lane_width}]
    put_macro [lindex $buffer 0] $strip_left [expr {$core_top - $regfile_height}] MY
    put_macro [lindex $buffer 1] $strip_left [expr {$core_top - 2 * $regfile_height}] MY
    put_macro [lindex $buffer 2] [expr {$strip_right - $regfile_width}] [expr {$core_top - $regfile_height}] R0
    put_macro [lindex $buffer 3] [expr {$strip_right - $regfile_width}] [expr {$core_top - 2 * $regfile_height}] R0
    set back_box [[[ord::get_db_block] findInst [lindex $buffer 2]] getBBox]
    set back_edge [expr {[ord::dbu_to_microns [$back_box xMax]] + $back_gap}]
}

# bucket store: the west half, above the ingress and the page table, below
# the lanes that read it
set spare [expr {$core_height - $least_height}]
set store_bottom [expr {$core_bottom + $south_band + $spare / 2}]
set bucket [macros_of fakeram_256x64 bucket]
if {[llength $bucket] != 4} {
    error "floorplan: [llength $bucket] bucket store macros, not 4"
}
set x $core_left
foreach name $bucket orientation {MY R0 MY R0} {
    put_macro $name $x $store_bottom $orientation
    set x [expr {$x + $ram_width + ($orientation eq "MY" ? $channel : $back_gap)}]
}

# reply store: the east end, toward the gather pins
set reply [macros_of fakeram_256x64 reply]
if {[llength $reply] != 2} {
    error "floorplan: [llength $reply] reply store macros, not 2"
}
put_macro [lindex $reply 1] [expr {$core_right - $ram_width}] $store_bottom R0
put_macro [lindex $reply 0] [expr {$core_right - 2 * $ram_width - $channel}] $store_bottom MY

# TAPS
# Taps every 25 um keep each cell within 12.5 um of one. Rows are cut 2 um
# around the macros, which is the macros' halo.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

# SCAN FLOPS
source flow/common/scan_swap.tcl
scan_swap scan_en

# POWER GRID
source flow/slice/pdn.tcl

# PINS
# Pins on the south edge are on M5 and on the west and east edges on M4,
# each on its own track and clear of the M5 supply straps.
proc strap_spans {layer_name} {
    set spans {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} continue
                if {[[$wire getTechLayer] getName] eq $layer_name} {
                    lappend spans [list [$wire xMin] [$wire xMax]]
                }
            }
        }
    }
    return $spans
}

proc place_south {pins start pitch_tracks {dry 0}} {
    global dbu strap_keepout
    set track 0.048
    set x [expr {0.012 + ceil(($start - 0.012) / $track) * $track}]
    foreach pin $pins {
        while {1} {
            set blocked 0
            set low [expr {round(($x - 0.06) * $dbu)}]
            set high [expr {round(($x + 0.06) * $dbu)}]
            foreach span $strap_keepout {
                if {$high >= [lindex $span 0] && $low <= [lindex $span 1]} {
                    set blocked 1
                    break
                }
            }
            if {!$blocked} break
            set x [expr {$x + $track}]
        }
        if {!$dry} {
            place_pin -pin_name $pin -layer M5 -location [list $x 0.1] -pin_size {0.024 0.2} -force_to_die_boundary
        }
        set x [expr {$x + $pitch_tracks * $track}]
    }
    return $x
}

proc place_side {pins edge start pitch_tracks} {
    global die_width
    set track 0.048
    set y [expr {0.012 + ceil(($start - 0.012) / $track) * $track}]
    set x [expr {$edge eq "west" ? 0.1 : $die_width - 0.1}]
    foreach pin $pins {
        place_pin -pin_name $pin -layer M4 -location [list $x $y] -pin_size {0.2 0.024} -force_to_die_boundary
        set y [expr {$y + $pitch_tracks * $track}]
    }
}

proc bits {name low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

set strap_keepout [strap_spans M5]

# memory port, interleaved by byte lane, with the address channels at the
# west end and the data handshakes and responses in the middle
set memory_pins {}
foreach channel_name {ar aw} {
    lappend memory_pins mem_${channel_name}valid mem_${channel_name}ready
    foreach {field width} {addr 40 id 4 cache 4 prot 3} {
        lappend memory_pins {*}[bits mem_${channel_name}$field 0 [expr {$width - 1}]]
    }
}
for {set lane 0} {$lane < 32} {incr lane} {
    # The data handshakes sit in the middle of the lanes: mem_wready and
    # mem_rvalid enable every data register of their channel, across the
    # whole window.
    if {$lane == 16} {
        lappend memory_pins mem_rvalid mem_rready mem_rlast {*}[bits mem_rid 0 3] {*}[bits mem_rresp 0 1]
        lappend memory_pins mem_wvalid mem_wready mem_wlast
        lappend memory_pins mem_bvalid mem_bready {*}[bits mem_bid 0 3] {*}[bits mem_bresp 0 1]
    }
    lappend memory_pins {*}[bits mem_rdata [expr {8 * $lane}] [expr {8 * $lane + 7}]]
    lappend memory_pins {*}[bits mem_wdata [expr {8 * $lane}] [expr {8 * $lane + 7}]]
}

# records west of the window, gather, done, counters and configuration east
set record_pins [list in_credit {*}[bits in_valid 0 1] {*}[bits in_entry 0 231]]
set east_pins [list gather_valid {*}[bits gather_addr 0 8] gather_rvalid {*}[bits gather_rdata 0 63] \
    done_valid {*}[bits done_batch 0 3] stat_line_read stat_line_write stat_mem_error \
    {*}[bits cfg_arcache 0 3] {*}[bits cfg_awcache 0 3] {*}[bits cfg_arprot 0 2] {*}[bits cfg_awprot 0 2]]

# In a back-row slice every south pin ends a run of about 220 um over the
# front-row slice on M7, where the top can place no repeater. With the memory
# window at two M5 tracks a pin (1.5 M7 tracks) and the rest at three, the
# runs lay on neighbouring M7 tracks over 132 um of the edge, three quarters
# of their load was coupling to the next run, and 322 of their ends broke the
# slew limit at the top (top-signoff-7). The pins now fill the edge: the
# memory window at four M5 tracks a pin (three M7 tracks), the records and
# the east group at three, with 2 um between the groups, the whole row
# centred, so that each run can keep free tracks beside it.
set group_gap 2.0
set edge_margin 2.0
set span_end [place_south $record_pins 0.0 3 1]
set span_end [place_south $memory_pins [expr {$span_end + $group_gap}] 4 1]
set span_end [place_south $east_pins [expr {$span_end + $group_gap}] 3 1]
set row_start [expr {($die_width - $span_end) / 2}]
if {$row_start < $edge_margin} {
    error "floorplan: the south pins need [format %.1f $span_end] um, more than the edge gives"
}
set window_start [expr {[place_south $record_pins $row_start 3] + $group_gap}]
set window_end [place_south $memory_pins $window_start 4]
set east_end [place_south $east_pins [expr {$window_end + $group_gap}] 3]
if {$east_end > $die_width - $edge_margin} {
    error "floorplan: the south pins end at [format %.1f $east_end] um, past the edge's margin"
}
puts [format "floorplan: south pins %.1f to %.1f um, memory window %.1f to %.1f um, %d pins" \
    $row_start $east_end $window_start $window_end [llength $memory_pins]]

# clock, reset and scan on the west edge, level with the gap between the
# bucket store and the line buffers, with the clock in the middle and chain 0
# lowest, as the chains are stitched from south to north
set chains [llength [get_ports {scan_in[*]}]]
set west_pins [list {*}[bits scan_in 0 [expr {$chains - 1}]] scan_en scan_mode core_rst_n core_clk \
    {*}[bits scan_out 0 [expr {$chains - 1}]]]
set side_pitch 8
set gap_middle [expr {($store_bottom + $ram_height + $core_top - 2 * $regfile_height) / 2}]
place_side $west_pins west [expr {$gap_middle - $side_pitch * 0.048 * [llength $west_pins] / 2}] $side_pitch

# SAVE
file mkdir $build_dir/views
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
write_abstract_lef -bloat_occupied_layers $build_dir/views/rae_slice.lef
