# INPUTS
set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5}

foreach name {TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF SDC} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        set given [expr {[info exists ::env($name)] ? $::env($name) : "nothing"}]
        puts stderr "flat timing: $name names $given, which does not exist; the level that it belongs to is not routed yet"
        exit 2
    }
}
file mkdir $out_dir

# LIBRARIES
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set kit_corner [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# DESIGN
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
# A layout tool flattens the netlist unless -hier keeps its modules, and the
# slice boundary below is found by their pins.
if {[info commands ord::get_db] ne ""} {
    link_design -hier rae_top
} else {
    link_design rae_top
}

# PARASITICS
# Each net's network is reduced as it is read, because six slices of full
# networks outgrow the machine's memory.
read_spef -reduce $::env(TOP_SPEF)
foreach slice $slices {
    read_spef -reduce -path $slice $::env(SLICE_SPEF)
}

# CONSTRAINTS
# The port budgets of the SDC count from the mean clock arrival at the
# registers only once the flag says that the tree is built; without it they
# count from the ideal clock edge. The SDC also sets the output loads after
# the parasitics are in, and those loads are timed wrongly until the top's
# SPEF is read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -reduce $::env(TOP_SPEF)

# BOUNDARY
# A path that passes a pin of a slice instance, its clock pin aside, crosses
# a level boundary.
set boundary {}
foreach slice $slices {
    set pins [get_pins $slice/*]
    if {![llength $pins]} {
        puts stderr "flat timing: $slice has no pins in the linked design"
        exit 3
    }
    foreach pin $pins {
        if {[get_full_name $pin] ne "$slice/core_clk"} {
            lappend boundary $pin
        }
    }
}

# Every figure below is written in picoseconds.
if {abs([sta::unit_scale time] - 1e-12) > 1e-18} {
    puts stderr "flat timing: the time unit is [sta::unit_scale time] s, not 1 ps"
    exit 3
}

# CONSTRAINT GAPS
# An unconstrained endpoint, an unclocked register, an input or output
# without delay or a loop fails the summary.
check_setup -verbose > $out_dir/check_setup.rpt

# An input port that drives nothing starts no path, yet the timer lists it
# with the unconstrained endpoints. Such a port, whose fanout holds only
# itself, is named apart so that the summary can tell it from a real gap.
set handle [open $out_dir/check_setup.rpt]
set findings [split [read $handle] \n]
close $handle
set unread [open $out_dir/unread_inputs.txt w]
foreach line $findings {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set port [get_ports -quiet $name]
    if {[llength $port] == 1 && [get_property $port direction] eq "input"
            && [llength [get_fanout -from $port -flat]] == 1} {
        puts $unread $name
    }
}
close $unread

# SLACK
set digits 2
set summary [open $out_dir/summary.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "boundary_pins [llength $boundary]"
foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    puts $summary [format "%s_wns_ps %.${digits}f" $check [expr {min($worst, 0.0)}]]
    puts $summary [format "%s_worst_ps %.${digits}f" $check $worst]
    puts $summary [format "%s_tns_ps %.${digits}f" $check $total]

    set crossing [find_timing_paths -through $boundary -path_delay $side \
        -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    set crossing_worst ""
    set crossing_total 0.0
    set crossing_failing 0
    foreach path_end $crossing {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$crossing_worst eq "" || $slack < $crossing_worst} {
            set crossing_worst $slack
        }
        if {$slack < 0} {
            set crossing_total [expr {$crossing_total + $slack}]
            incr crossing_failing
        }
    }
    if {$crossing_worst eq ""} {
        puts stderr "flat timing: no $check path crosses a slice boundary"
        exit 3
    }
    puts $summary "${check}_crossing_endpoints [llength $crossing]"
    puts $summary [format "%s_crossing_worst_ps %.${digits}f" $check $crossing_worst]
    puts $summary [format "%s_crossing_tns_ps %.${digits}f" $check $crossing_total]
    puts $summary "${check}_crossing_failing $crossing_failing"

    # Register to register, ports aside: the paths inside each level and
    # across the slice boundary. Port paths count from the port budgets'
    # reference register, which the SDC picks at the mean arrival over every
    # register it sees; the flat design holds the slices' registers too, so
    # that reference is not the one that the top's own timing uses.
    set registers [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
        -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $registers]} {
        puts stderr "flat timing: no $check path runs from register to register"
        exit 3
    }
    set register_worst [sta::time_sta_ui [[lindex $registers 0] slack]]
    set register_failing [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
        -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
    set register_total 0.0
    foreach path_end $register_failing {
        set register_total [expr {$register_total + [sta::time_sta_ui [$path_end slack]]}]
    }
    puts $summary [format "%s_register_worst_ps %.${digits}f" $check $register_worst]
    puts $summary [format "%s_register_tns_ps %.${digits}f" $check $register_total]
    puts $summary "${check}_register_failing [llength $register_failing]"
    report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay $side \
        -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits $digits \
        > $out_dir/${check}_register_paths.rpt

    report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits $digits > $out_dir/${check}_paths.rpt
    report_checks -through $boundary -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits $digits > $out_dir/${check}_crossing_paths.rpt
}
report_check_types -violators > $out_dir/violators.rpt
puts $summary "complete 1"
close $summary

# CLOCKS
if {[info exists ::env(CLOCK_REPORT)] && $::env(CLOCK_REPORT) ne ""} {
    source $::env(CLOCK_REPORT)
}
