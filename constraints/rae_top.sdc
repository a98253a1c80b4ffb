# CLOCKS
create_clock -name core_clk -period 952 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# MODE
# The functional mode holds the scan enable and the test mode low, as the
# tester's pins do outside test.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so the macros take a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# CORE PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# receive stream
set_input_delay {*}$core_outside -max 380 [get_ports {rx_tdata[*] rx_tvalid rx_tlast rx_tuser[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {rx_tdata[*] rx_tvalid rx_tlast rx_tuser[*]}]
set_output_delay {*}$core_outside -max 380 [get_ports rx_tready]
set_output_delay {*}$core_outside -min 0 [get_ports rx_tready]

# reply stream
set_input_delay {*}$core_outside -max 380 [get_ports rpl_tready]
set_input_delay {*}$core_outside -min 0 [get_ports rpl_tready]
set_output_delay {*}$core_outside -max 380 [get_ports {rpl_tdata[*] rpl_tvalid rpl_tlast rpl_tuser[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {rpl_tdata[*] rpl_tvalid rpl_tlast rpl_tuser[*]}]

# memory ports 0 to 5
set_input_delay {*}$core_outside -max 480 [get_ports -filter "direction == input" {mem*}]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" {mem*}]
set_output_delay {*}$core_outside -max 480 [get_ports -filter "direction == output" {mem*}]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" {mem*}]

# scan chains of the slices (bits 0 to 239) and of the top's core domain (240 to 262)
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 263} {incr bit} {
    lappend core_scan_in "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$core_outside -max 476 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 476 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]

# scan enable, held at 0 in this mode by the case analysis above
# The flow frees it to repair hold on the shift paths, and there it is timed
# from the tester's edge like any core input.
set_input_delay {*}$core_outside -max 476 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# FABRIC PORT BUDGETS
set fabric_outside [at_mean_arrival fabric_clk]

# AHB-Lite, with HRESETn, which is released synchronously to the fabric clock
set_input_delay {*}$fabric_outside -max 900 [get_ports -filter "direction == input" {ahb_*}]
set_input_delay {*}$fabric_outside -min 0 [get_ports -filter "direction == input" {ahb_*}]
set_output_delay {*}$fabric_outside -max 900 [get_ports -filter "direction == output" {ahb_*}]
set_output_delay {*}$fabric_outside -min 0 [get_ports -filter "direction == output" {ahb_*}]
set_input_delay {*}$fabric_outside -max 900 [get_ports fabric_rst_n]
set_input_delay {*}$fabric_outside -min 0 [get_ports fabric_rst_n]

# flags
set_output_delay {*}$fabric_outside -max 1000 [get_ports {irq err_*}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {irq err_*}]

# fabric scan chain
set_input_delay {*}$fabric_outside -max 1000 [get_ports {scan_in[263]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[263]}]
set_output_delay {*}$fabric_outside -max 1000 [get_ports {scan_out[263]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[263]}]

# SCAN PATHS IN THIS MODE
# scan_en is held at 0 here, so every scan flop takes D and none its SI, and
# the scan outputs carry nothing that is read. The chain wires, up to 700 um
# from the west edge to a slice, are therefore bounded to the shift period,
# at which the shift mode times them fully. Hold stays checked.
set_max_delay 10000 -from [get_ports {scan_in[*]}]
set_max_delay 10000 -to [get_ports {scan_out[*]}]

# ASYNCHRONOUS INPUTS
# core_rst_n is asserted without a clock and released through the two-flop
# synchronizer. The zero input delay only gives the port a clock, and the max
# delay bounds its wire to one core period with hold left unchecked.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_max_delay 952 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# The synchronizer's scan bypass passes the pin only while scan_mode is 1, and
# scan_mode is held at 0 here. The timer keeps the arc because the bypass
# output is not constant, so it is disabled by name. Shift mode times it.
set_disable_timing -from A2 -to Y [get_cells {u_core_reset_sync.u_bypass}]

# CLOCK CROSSINGS
# Every crossing goes through a two-flop synchronizer or is held data whose
# handshake is synchronized, so each path is bounded to one core period and
# hold is not checked between the asynchronous clocks.
set_max_delay 952 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 952 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
