set top_dir [file dirname [info script]]
set out_dir $::env(TOP_BUILD)
set stage_db $out_dir/placed.odb
source $top_dir/read_design.tcl
source $platform/setRC.tcl

# GLOBAL ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -guide_file $out_dir/groute.guide \
  -congestion_report_file $out_dir/congestion.rpt \
  -allow_congestion -verbose

# TIMING
# A setup repair on these routes was tried and left out. Its 9,000 buffers
# landed in the front row's channels and overflow rose from 6,305 to 67,635
# tracks. Moved into the band instead, they no longer helped the paths.
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 6 -endpoint_path_count 1 -format end
report_wns
report_tns
report_worst_slack -max

# SAVE
write_db $out_dir/groute.odb
write_def $out_dir/groute.def
