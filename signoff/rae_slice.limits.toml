# Slice partition: one of six identical hardened slices
kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000 cells of one slice at three lanes

[limits]
ir_drop_pct = 1.0              # the slice's share of the 3% rail budget; the top holds 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_128x64 = 2.2

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.952              # 1.05 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"                # 62% starting utilization at RTL freeze: 221.616 x 205.200 um, 45,476 um2
max = 46000                            # with 1% for a late netlist change
