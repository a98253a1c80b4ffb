set build_dir $::env(BUILD_DIR)

# LIBRARIES
source flow/common/libraries.tcl

# DESIGN
read_db $build_dir/floorplan.odb
read_sdc constraints/rae_slice.sdc
source $platform/setRC.tcl

# SETTINGS
# The slice routes M1 to M6; signals start on M2 because M1 holds the cell pins
# and rails. SLVT cells are kept from repair and placed only by the loop swap.
set_routing_layers -signal M2-M6 -clock M2-M6
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* *_ASAP7_75t_SL}

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.65

# SCAN CHAINS
source flow/common/scan_stitch.tcl
scan_stitch {{core_clk 0 8}}

# REPAIR
# scan_en is held by case analysis in this mode, so its net is named for
# buffering, since it reaches every flop.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -skip_vt_swap
detailed_placement
check_placement

# SLVT
# The page table's match and allocate loop and the lanes' read-modify-write
# forward path get SLVT first, while the share stays under 20%.
source flow/common/vt.tcl
estimate_parasitics -placement
vt_swap_loops {{^u_table\.} {^g_lane\[\d+\]\.u_lane\.result_value}} 20.0
vt_share

# REPORTS
estimate_parasitics -placement
report_wns > $build_dir/placed_wns.rpt
report_tns >> $build_dir/placed_wns.rpt
report_worst_slack -min >> $build_dir/placed_wns.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $build_dir/placed_paths.rpt
report_design_area
report_wns
report_tns

# SAVE
write_db $build_dir/placed.odb
write_def $build_dir/placed.def
