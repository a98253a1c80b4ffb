# INPUTS
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set inputs [expr {$level eq "top" ? {DEF SDC SPEF SLICE_LEF SLICE_LIB SLICE_SUMMARY POINTS} : {DEF SDC SPEF}}]
foreach name $inputs {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        set given [expr {[info exists ::env($name)] ? $::env($name) : "nothing"}]
        puts stderr "IR drop: $name names $given, which does not exist"
        exit 2
    }
}

# LIBRARIES
# Power is taken at the typical corner, where the supply is 0.7 V.
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
}

# The SRAMs draw their budgeted power at 1.05 GHz. The solver would add their
# own Liberty power to that budget, so they are read from copies without
# power groups.
foreach macro {fakeram_256x64 fakeregfile_128x64} {
    set handle [open $lib_dir/$macro.lib]
    set text [read $handle]
    close $handle
    regsub -all {internal_power\s*\(\)\s*\{([^{}]*\{[^{}]*\})*[^{}]*\}} $text {} text
    regsub -all {cell_leakage_power\s*:\s*[-0-9.eE+]+} $text {cell_leakage_power : 0} text
    if {[regexp {internal_power|cell_leakage_power : [1-9]} $text]} {
        puts stderr "IR drop: the power groups of $macro could not all be removed"
        exit 2
    }
    set handle [open $out_dir/$macro.lib w]
    puts $handle $text
    close $handle
    read_liberty $out_dir/$macro.lib
}
if {$level eq "top"} {
    read_lef $::env(SLICE_LEF)
    read_liberty $::env(SLICE_LIB)
}

# DESIGN
read_def $::env(DEF)

# HIERARCHICAL NAMES
# The CSR block keeps its hierarchy in flat names (u_csr/...), which the DEF
# reader stores with a bare divider. The timer then looks for an instance
# u_csr and matches none of those nets in the parasitics, so the divider is
# escaped in every such name first.
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    set escaped [string map {\\/ \\/ / \\/} $name]
    if {$escaped ne $name && ![$object rename $escaped]} {
        puts stderr "IR drop: $name could not be renamed to $escaped"
        exit 2
    }
}

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# PARASITICS CHECK
# A driver that the parasitics leave out is allowed only where its net has
# no wire, such as an unconnected output. Any other means that the SPEF and
# the design do not match, and its net's load would be missing from the power.
set report $out_dir/parasitics.rpt
report_parasitic_annotation -report_unannotated > $report
set handle [open $report]
set listed [split [read $handle] \n]
close $handle
set missing {}
foreach line $listed {
    set pin_name [string trim $line]
    if {$pin_name eq "" || [string match "Found *" $pin_name]} {
        continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $pin_name]
    }
    if {$pin eq ""} {
        puts stderr "IR drop: the unannotated driver $pin_name is not in the design"
        exit 2
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [[sta::sta_to_db_net $net] getWire] ne "NULL"} {
        lappend missing $pin_name
    }
}
if {[llength $missing]} {
    puts stderr "IR drop: [llength $missing] routed nets have no parasitics in $::env(SPEF), first [join [lrange $missing 0 4] {, }]"
    exit 2
}

set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# RESISTANCE
# The platform gives M8 and M9 no resistance, so they take the values of the
# kit's extraction rules (kilohm per micron at their 40 nm width).
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.44656e-03
set_layer_rc -layer M9 -resistance 8.89465e-03

# ACTIVITY
# No switching activity of the workload is read here. Every net of the logic
# toggles in 10% of the cycles of its clock, which is stated with the result.
set activity 0.1
set_power_activity -global -activity $activity
set_power_activity -input -activity $activity

# MACRO POWER
set budget_mw {fakeram_256x64 3.0 fakeregfile_128x64 2.2}
set macro_w 0.0
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $budget_mw $master]} {
        continue
    }
    set power [expr {[dict get $budget_mw $master] * 1e-3}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set macro_w [expr {$macro_w + $power}]
    incr macros
}

# SLICE POWER
# At the top each slice instance draws the power measured in the slice's own
# run, at its supply pins.
set slice_w 0.0
if {$level eq "top"} {
    set handle [open $::env(SLICE_SUMMARY)]
    set slice_text [read $handle]
    close $handle
    if {![regexp -line {^total_power_w ([0-9.eE+-]+)$} $slice_text -> slice_power]} {
        puts stderr "IR drop: $::env(SLICE_SUMMARY) gives no total power of the slice"
        exit 2
    }
    set slices 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "rae_slice"} {
            set_pdnsim_inst_power -inst [$inst getName] -power $slice_power
            set slice_w [expr {$slice_w + $slice_power}]
            incr slices
        }
    }
    if {$slices != 6} {
        puts stderr "IR drop: the top holds $slices slice instances, not 6"
        exit 2
    }
}

# SOURCES
# The slice is fed at its supply pins. The top is fed at the bumps' feed
# points on M9, listed from the grid's TOML file by ir_sum.py. Each point
# stands for 2.4 um of its bump's 16 um landing, the pitch at which the grid
# lists them. A point off its own rail's M9 strap would be moved by the
# solver to the nearest node of the grid, so it stops the run instead.
set source_args {}
set feed_points {VDD 0 VSS 0}
if {$level eq "top"} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set handle [open $::env(POINTS)]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    foreach net {VDD VSS} {
        set straps {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                    lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        set voltage [expr {$net eq "VDD" ? $supply : 0}]
        set vsrc [open $out_dir/$net.vsrc w]
        foreach line $lines {
            if {[llength $line] != 4} {
                puts stderr "IR drop: $::env(POINTS) holds the unreadable line '$line'"
                exit 2
            }
            lassign $line rail layer x y
            if {$rail ne $net} {
                continue
            }
            set px [expr {round($x * $dbu)}]
            set py [expr {round($y * $dbu)}]
            set landed 0
            foreach strap $straps {
                lassign $strap x0 y0 x1 y1
                if {$layer eq "M9" && $px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
                    set landed 1
                    break
                }
            }
            if {!$landed} {
                puts stderr "IR drop: the $net feed point at ($x, $y) on $layer lies on no M9 strap of $net"
                exit 2
            }
            puts $vsrc "$x, $y, 2.4, $voltage"
            dict incr feed_points $net
        }
        close $vsrc
        if {![dict get $feed_points $net]} {
            puts stderr "IR drop: $::env(POINTS) gives no feed point for $net"
            exit 2
        }
        dict set source_args $net [list -vsrc $out_dir/$net.vsrc]
    }
}

# ANALYSIS
# The worst drop over every node of each net goes to the metrics file that
# the session names.
foreach net {VDD VSS} {
    set args [expr {[dict exists $source_args $net] ? [dict get $source_args $net] : {}}]
    analyze_power_grid -net $net {*}$args -voltage_file $out_dir/$net.voltage.csv
}

# DROP AT THE CELLS
# The solver draws a macro's or a slice's whole current from one node at the
# middle of its pin shapes, which reads far lower than any real pin. The drop
# at the standard cells is therefore kept apart from the drop at those nodes.
set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set blocks [$inst getName] 1
    }
}
set drops {}
foreach net {VDD VSS} {
    set nominal [expr {$net eq "VDD" ? $supply : 0.0}]
    set handle [open $out_dir/$net.voltage.csv]
    gets $handle
    set worst_cell ""
    set worst_block ""
    set cells 0
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] name pin layer x y voltage
        set drop [expr {abs($nominal - $voltage)}]
        if {[dict exists $blocks $name]} {
            if {$worst_block eq "" || $drop > [lindex $worst_block 0]} {
                set worst_block [list $drop $name]
            }
        } else {
            incr cells
            if {$worst_cell eq "" || $drop > [lindex $worst_cell 0]} {
                set worst_cell [list $drop $name $x $y]
            }
        }
    }
    close $handle
    if {!$cells} {
        puts stderr "IR drop: $out_dir/$net.voltage.csv holds no standard cell"
        exit 2
    }
    dict set drops $net [list $worst_cell $worst_block]
}

# POWER
report_power > $out_dir/power.rpt
set cell_w [lindex [sta::design_power [sta::cmd_scene]] 3]
set summary [open $out_dir/summary.txt w]
puts $summary "level $level"
puts $summary "supply_v $supply"
puts $summary "activity $activity"
puts $summary "macros $macros"
puts $summary "unannotated_nets [llength $missing]"
puts $summary [format "cell_power_w %.6f" $cell_w]
puts $summary [format "macro_power_w %.6f" $macro_w]
puts $summary [format "slice_power_w %.6f" $slice_w]
puts $summary [format "total_power_w %.6f" [expr {$cell_w + $macro_w + $slice_w}]]
dict for {net found} $drops {
    lassign $found worst_cell worst_block
    lassign $worst_cell drop name x y
    puts $summary [format "%s_cell_drop_v %.6f" $net $drop]
    puts $summary "${net}_cell_worst $name@$x,$y"
    if {$worst_block ne ""} {
        lassign $worst_block drop name
        puts $summary [format "%s_block_node_drop_v %.6f" $net $drop]
        puts $summary "${net}_block_node_worst $name"
    }
}
dict for {net count} $feed_points {
    puts $summary "${net}_feed_points $count"
}
puts $summary "complete 1"
close $summary
