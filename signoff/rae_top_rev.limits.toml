# Top level in the revised outline: the same limits as the base top, on an outline 4% lower
kind = "block"
kit = "asap7"
cells = 60000                  # twice the planned 30,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% rail budget; each slice holds 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each slice counts with the power of its own sign-off run; the SRAM budgets
# stand in the slice's limits.

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.952              # 1.05 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.0                # 500 MHz, asynchronous to core_clk
uncertainty_ns = [0.0, 0.060]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.0, 0.060]

[[timing.port]]
name = "rx_*"                  # receive stream
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "rpl_*"                 # reply stream
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "mem*"                  # memory ports 0 to 5
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

[[timing.port]]
name = "ahb_*"                 # AHB-Lite, on fabric_clk
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

[[goal]]
figure = "bench_updates_per_kcycle"    # sustained workload: 96-cycle memory latency, 32 updates a page
min = 2976                             # 400 Gb/s of 128-bit records at 1.05 GHz

[[goal]]
figure = "die_area_um2"                # revised outline: the base width and at most 0.96 of the base height
max = 386832                           # 751.086 x 0.96 x 536.490 um; in whole rows 751.086 x 514.890 um, 386,727 um2
