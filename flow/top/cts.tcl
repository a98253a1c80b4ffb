set out_dir $::env(TOP_BUILD)

# LIBRARIES
# The slices are timed by their own views at each corner.
set vts {R L SL}
set extra_lefs [list $::env(SLICE_LEF)]
set extra_libs [dict create slow [list $::env(SLICE_LIB)] fast [list $::env(SLICE_FAST_LIB)]]
source flow/common/corners.tcl

# DESIGN
read_db $out_dir/placed.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_wire_rc -signal -layers {M4 M7}
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# CLOCK TREES
# The core clock reaches the top's own registers and the six slices' clock
# pins, whose views carry the slices' insertion delay, so the tree is
# balanced to it. The fabric clock serves the CSR block alone.
# The skew limit is the tree builder's own reserve (CTS-0911) with a little
# room: under a limit of 25 ps it kept back 94 ps for later growth and
# padded every branch to make up for it, so the top's registers sat at 916
# ps of insertion (median, top-route-7) and every path across the tree paid
# 5% OCV on all of it. At 106 ps the tree is the same balanced tree without
# the padding: 725 ps at the registers, with the slices' registers still
# level with them (runs/top-route-8.rst).
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L -max_slew 50 -max_skew 106

# PORT BUDGETS
source flow/top/budgets.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_budgets 0
report_clock_latency -digits 1

# CLOCK-GATE SKEW
# Gates whose enables have less than 30 ps by the placement estimate take
# their clock later, where the paths out of their registers keep 150 ps.
# Routing took about 10 ps from these enables: at 20 ps, batch slot 3 of
# the revised outline ended at -5.7 ps (top-rev-route-14c).
source flow/top/gate_skew.tcl
delay_gate_clocks BUFx2_ASAP7_75t_L 30.0 150.0 6
estimate_parasitics -placement
read_budgets 0

# SETUP AND HOLD
# As in the slice, hold is repaired with scan_en free too.
# Cell moves are off: repair otherwise moves buffers of the back row's wires
# over the slices, and legalization takes them to the north band.
repair_timing -setup -skip_vt_swap -skip_cell_moves -skip_placing_again
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_timing -hold -hold_margin 4
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_wns > $out_dir/cts_wns.rpt
report_tns >> $out_dir/cts_wns.rpt
report_worst_slack -min >> $out_dir/cts_wns.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $out_dir/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $out_dir/cts_paths.rpt
report_design_area
report_wns
report_tns
report_worst_slack -min

# SAVE
write_db $out_dir/cts.odb
write_def $out_dir/cts.def
