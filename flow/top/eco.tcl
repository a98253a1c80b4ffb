set out_dir $::env(TOP_BUILD)

# LIBRARIES
set vts {R L SL}
set extra_lefs [list $::env(SLICE_LEF)]
set extra_libs [dict create slow [list $::env(SLICE_LIB)] fast [list $::env(SLICE_FAST_LIB)]]
source flow/common/corners.tcl

# DESIGN
read_db $out_dir/routed.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# scan_en is freed so that repair sees the shift paths' hold. Its setup
# belongs to shift mode at 10 ns, not to the functional period.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# VIA RESISTANCE
# The technology LEF gives the cuts no resistance, so the routed repair saw
# none, while sign-off extracts with the kit's cut resistances. The ECO
# extracts with the same values, so that its slack and slew are read as
# sign-off reads them.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# ECO
# The last hold, setup and slew misses are mended on the routed design, with
# margins measured against sign-off on top-route-6: sign-off read setup at SS
# 22 ps worse than the flow (-39.2 against -17.5 ps) and FF hold 5 ps worse
# (-1.3 against +3.9 ps).
repair_routed_timing -rounds 2 -all_gains -setup_margin 25 -hold_margin 8 \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -output_drc $out_dir/eco_drc.rpt -droute_end_iter 16]

# SAVE
write_db $out_dir/eco.odb
