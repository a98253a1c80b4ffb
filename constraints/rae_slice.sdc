# CLOCK
create_clock -name core_clk -period 952 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# The top's tree brings the clock to the slice pin with a 70 ps edge at SS
# (flat clock report on top-route-4). Without it, the slice's own first stages
# were timed faster than in the top, and flat hold inside the slices read 8 ps
# worse than the slice alone. The top's insertion to the pin, 380 to 430 ps,
# is common to every path of the slice, so it is given no latency range here:
# a range would count the top's derate twice on each port path.
set_input_transition 70 [get_ports core_clk]

# MODE
set_case_analysis 0 [get_ports scan_en]     ;# no shift in functional mode
set_case_analysis 0 [get_ports scan_mode]   ;# test mode is off in functional mode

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

# PORT BUDGETS
# Every slice port is registered inside, so the slice keeps 332 ps of the
# period at each port and the top gets 620 ps for its flop and the wire.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set slice_share 620

# records, gather, done and counters
set_input_delay {*}$outside -max $slice_share [get_ports {in_valid[*] in_entry[*] gather_valid gather_addr[*]}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid[*] in_entry[*] gather_valid gather_addr[*]}]
set_output_delay {*}$outside -max $slice_share [get_ports {in_credit done_* gather_rvalid gather_rdata[*] stat_*}]
set_output_delay {*}$outside -min 0 [get_ports {in_credit done_* gather_rvalid gather_rdata[*] stat_*}]

# configuration
set_input_delay {*}$outside -max $slice_share [get_ports {cfg_*}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_*}]

# memory port
set_input_delay {*}$outside -max $slice_share [get_ports -filter "direction == input" {mem_*}]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" {mem_*}]
set_output_delay {*}$outside -max $slice_share [get_ports -filter "direction == output" {mem_*}]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" {mem_*}]

# reset, which comes from the top's synchronizer
set_input_delay {*}$outside -max $slice_share [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# scan chains, timed in this mode too because a chain's ends are functional flops
set_input_delay {*}$outside -max $slice_share [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $slice_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
