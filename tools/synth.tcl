lassign $argv level out_dir
set rtl_files [lrange $argv 2 end]
if {$level ni {rae_slice rae_top} || $out_dir eq "" || ![llength $rtl_files]} {
    error "usage: gatesyn tools/synth.tcl rae_slice|rae_top OUT_DIR RTL_FILES.."
}
if {![info exists ::env(PLATFORM_DIR)]} {
    error "PLATFORM_DIR is not set"
}
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir
set_thread_count 8

# LIBRARIES
# Synthesis maps to LVT only at the slow corner. SLVT is placed later, by
# slack, on the two single-cycle loops.
foreach group {SEQ_LVT_SS_nldm_220123.lib INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_$group
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef
read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# The top sees the slice through its timing view once one is written.
if {$level eq "rae_top" && [info exists ::env(SLICE_LIB)] && [file exists $::env(SLICE_LIB)]} {
    read_liberty $::env(SLICE_LIB)
}

# CELLS
# Flops map to DFFHQN only, each of which has an SDFH twin of the same
# polarity for the scan swap. Scan flops stay out of mapping. No clock gate is
# inferred, and the instantiated ones are kept, also where always enabled.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* DFFASRHQN*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# REGISTERS
# The sign-off RTL check pairs registers by name, so none may be joined,
# dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# Modules that the named files lack come from files of their own name beside
# the last one.
set rtl_dir [file dirname [lindex $rtl_files end]]
if {$level eq "rae_top"} {
    read_rtl -top rae_top -blackbox rae_slice -library_dir $rtl_dir {*}$rtl_files

    # The CSR block stays a module of its own, so that its gates keep its
    # instance name and the layout can hold them under the AHB pins.
    set_keep_hierarchy -in_place rae_csr
} else {
    read_rtl -top rae_slice -library_dir $rtl_dir {*}$rtl_files
}
link_design
set_dont_touch [get_cells -hierarchical *u_icg]
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# SYNTHESIS
synthesize -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist $out_dir/$level.v
write_reference $out_dir/$level.ref.v

# REPORTS
report_results > $out_dir/$level.results.rpt
report_cell_usage -flat > $out_dir/$level.cells.rpt
report_estimate -path_count 4 > $out_dir/$level.estimate.rpt
report_checks -path_count 20 > $out_dir/$level.paths.rpt
