# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# MODE
# The test mode is held high, so every reset synchronizer is bypassed. The
# scan enable is not held: it is timed as a port below, at the shift clock,
# since the tester switches it between shift and capture.
set_case_analysis 1 [get_ports scan_mode]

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

# CORE PORT DELAYS
# Shift runs at 100 MHz, so every port gets a flat 3 ns outside the block.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set shift_share 3000

# scan chains of the slices (bits 0 to 239) and of the top's core domain (240 to 262)
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 263} {incr bit} {
    lappend core_scan_in "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$core_outside -max $shift_share [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $shift_share [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]

# scan enable
set_input_delay {*}$core_outside -max $shift_share [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# streams and memory ports
set_input_delay {*}$core_outside -max $shift_share [get_ports {rx_tdata[*] rx_tvalid rx_tlast rx_tuser[*] rpl_tready}]
set_input_delay {*}$core_outside -min 0 [get_ports {rx_tdata[*] rx_tvalid rx_tlast rx_tuser[*] rpl_tready}]
set_output_delay {*}$core_outside -max $shift_share [get_ports {rx_tready rpl_tdata[*] rpl_tvalid rpl_tlast rpl_tuser[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {rx_tready rpl_tdata[*] rpl_tvalid rpl_tlast rpl_tuser[*]}]
set_input_delay {*}$core_outside -max $shift_share [get_ports -filter "direction == input" {mem*}]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" {mem*}]
set_output_delay {*}$core_outside -max $shift_share [get_ports -filter "direction == output" {mem*}]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" {mem*}]

# FABRIC PORT DELAYS
set fabric_outside [at_mean_arrival fabric_clk]

# fabric scan chain
set_input_delay {*}$fabric_outside -max $shift_share [get_ports {scan_in[263]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[263]}]
set_output_delay {*}$fabric_outside -max $shift_share [get_ports {scan_out[263]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[263]}]

# AHB-Lite, its reset and the flags
set_input_delay {*}$fabric_outside -max $shift_share [get_ports -filter "direction == input" {ahb_*}]
set_input_delay {*}$fabric_outside -min 0 [get_ports -filter "direction == input" {ahb_*}]
set_output_delay {*}$fabric_outside -max $shift_share [get_ports -filter "direction == output" {ahb_*}]
set_output_delay {*}$fabric_outside -min 0 [get_ports -filter "direction == output" {ahb_*}]
set_input_delay {*}$fabric_outside -max $shift_share [get_ports fabric_rst_n]
set_input_delay {*}$fabric_outside -min 0 [get_ports fabric_rst_n]
set_output_delay {*}$fabric_outside -max $shift_share [get_ports {irq err_*}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {irq err_*}]

# ASYNCHRONOUS INPUTS
# scan_mode bypasses the reset synchronizers, so core_rst_n reaches the
# flops directly in this mode. The zero input delay only gives the port a
# clock. Its wire is bounded to one shift period and hold is not checked,
# because the tester holds it steady while shifting.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# CLOCK CROSSINGS
# Chains keep to one clock, and the functional crossings go through two-flop
# synchronizers or held data, so each path is bounded to one shift period
# and hold is not checked between the two clocks.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
