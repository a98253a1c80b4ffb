set out_dir $::env(TOP_BUILD)

# LIBRARIES
set vts {R L SL}
set extra_lefs [list $::env(SLICE_LEF)]
set extra_libs [dict create slow [list $::env(SLICE_LIB)] fast [list $::env(SLICE_FAST_LIB)]]
source flow/common/corners.tcl

# DESIGN
read_db $out_dir/cts.odb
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

# RUNS OVER THE FRONT ROW
source flow/top/back_row_runs.tcl
bound_back_row_runs 1.1 10.0

# GLOBAL ROUTE
set_global_routing_layer_adjustment M2-M7 0.25
global_route -guide_file $out_dir/route.guide \
    -congestion_report_file $out_dir/route_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
source flow/top/budgets.tcl
read_budgets 1
report_wns
report_worst_slack -min

# DETAILED ROUTE
# The router can hold two nets on one M7 track over a whole slice and never
# part them (820 shorts on two pairs of the back row's memory nets in
# top-route-3). Its iterations are bounded, and the nets of every short left
# are then routed again from scratch. The bounds count iterations, not time,
# so that a run repeats on a busier or slower machine.
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1 -droute_end_iter 24

proc shorted_nets {report_file} {
  set report [open $report_file]
  set names {}
  set type ""
  foreach line [split [read $report] "\n"] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      continue
    }
    if {$type eq "Short" && [regexp {^\s*srcs: (.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend names $name
        }
      }
    }
  }
  close $report
  return [lsort -unique $names]
}

set block [ord::get_db_block]
set rerouted 0
global_route -start_incremental
foreach name [shorted_nets $out_dir/route_drc.rpt] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
global_route -end_incremental
puts "nets of shorts routed again: $rerouted"
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1 -droute_end_iter 24

# ROUTED REPAIR
# The budgets are read again against the routed wires first.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $out_dir/routed_first.spef
read_spef $out_dir/routed_first.spef
read_budgets 1
repair_routed_timing -rounds 3 -hold_margin 4 \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -output_drc $out_dir/route_drc.rpt -droute_end_iter 16]

# SAVE
write_db $out_dir/routed.odb
