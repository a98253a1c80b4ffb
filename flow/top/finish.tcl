set out_dir $::env(TOP_BUILD)

# LIBRARIES
set vts {R L SL}
set extra_lefs [list $::env(SLICE_LEF)]
set extra_libs [dict create slow [list $::env(SLICE_LIB)] fast [list $::env(SLICE_FAST_LIB)]]
source flow/common/corners.tcl

# DESIGN
read_db $out_dir/eco.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
# scan_en is freed so that repair sees the shift paths' hold. Its setup
# belongs to shift mode at 10 ns, not to the functional period.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# FILL
# Fillers and decaps come in each Vt, so that every gap takes the implant of
# its neighbours.
set fillers {}
foreach vt {R L SL} {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${master}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement

# CHECKS
# The counts go to a file of their own, which the flow's route check reads.
detailed_route -check_only -output_drc $out_dir/final_drc.rpt
set report [open $out_dir/final_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
set faults [check_wiring]
set counts [open $out_dir/route_check.txt w]
puts $counts "router_violations $violations"
puts $counts "wiring_faults $faults"
close $counts
puts "route: $violations router violations, $faults wiring faults"

# REPORTS
# A layout with router violations left still gets its parasitics, so that
# its timing can be read.
# The timer sees the extraction only once its SPEF is read back.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $out_dir/final.spef
read_spef $out_dir/final.spef
source flow/top/budgets.tcl
read_budgets 1
report_wns > $out_dir/final_wns.rpt
report_tns >> $out_dir/final_wns.rpt
report_worst_slack -min >> $out_dir/final_wns.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $out_dir/final_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $out_dir/final_paths.rpt
check_setup -verbose > $out_dir/final_check_setup.rpt
report_design_area
report_wns
report_tns
report_worst_slack -min
source flow/common/vt.tcl
vt_share

# SAVE
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
