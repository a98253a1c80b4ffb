# CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
set_case_analysis 1 [get_ports scan_en]     ;# the chains shift on every edge
set_case_analysis 1 [get_ports scan_mode]   ;# test mode holds through the shift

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
# A back-row slice's buses run about 220 um over the front-row slice on M7,
# where the top can place no repeater. Each output therefore drives that wire
# (32 fF) and the top's flop. The slow edge that the wire brings to an input
# is timed at the top, through the slice view's tables by input slew.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 35 [all_outputs]

# PORT DELAYS
# Shift runs at 100 MHz, so every port gets a flat 3 ns outside the slice.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set shift_share 3000

# scan chains
set_input_delay {*}$outside -max $shift_share [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $shift_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports, which still reach the memories and the ports in shift
set_input_delay {*}$outside -max $shift_share [get_ports {in_valid[*] in_entry[*] gather_valid gather_addr[*] cfg_* core_rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid[*] in_entry[*] gather_valid gather_addr[*] cfg_* core_rst_n}]
set_input_delay {*}$outside -max $shift_share [get_ports -filter "direction == input" {mem_*}]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" {mem_*}]
set_output_delay {*}$outside -max $shift_share [get_ports {in_credit done_* gather_rvalid gather_rdata[*] stat_*}]
set_output_delay {*}$outside -min 0 [get_ports {in_credit done_* gather_rvalid gather_rdata[*] stat_*}]
set_output_delay {*}$outside -max $shift_share [get_ports -filter "direction == output" {mem_*}]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" {mem_*}]
