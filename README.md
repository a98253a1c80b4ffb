# Terrazzo-RAE

Terrazzo-RAE is the remote atomic update aggregator of a supercomputer NIC, one
for each 400 Gb/s network port. It takes batches of 128-bit update records from
the receive engine on a 512-bit AXI4-Stream, hashes each record's page to one of
six identical slices, and applies add, min, max, swap and logic updates to
memory in arrival order over six 256-bit AXI4 ports. Fetched values go back in
one reply packet per batch on a second 512-bit stream. Configuration and
counters sit behind AHB-Lite on the fabric clock. The block is built in ASAP7
at 1.05 GHz as a top level, `rae_top`, around six instances of the hardened
slice `rae_slice`, with 108 SRAM macros.

![Routed top level: six slices in two rows, south band with the port logic](doc/images/rae_top_routed.png)

The picture is the routed and filled top of run `top-route-4`; the routed
slice of `slice-route-2` is in `doc/images/rae_slice_routed.png`. The design
is **not signed off** as a whole. The slice is: its whole run
`slice-signoff-3` ends in SIGNOFF PASS with 27 checks passed. The top still
misses setup on the memory buses of the back-row slices (-266 ps at SS in
sign-off), slew on long wires, two hold ends by 2.7 ps and the sustained
workload, and its power and IR checks cannot run on the locked
configuration. Its whole sign-off run did not end in this pass. Every miss stands in `signoff/pending` with its
figure. The RTL is ready to freeze at commit d484806 (see the RTL freeze
section of `doc/plan.rst`).

## Targets and results

Layout figures come from the builds of this pass, `slice-route-2` (commit
6e5ee03) and `top-route-4` (commit 357c87a), with the RTL as at d484806,
whose last changes are simulation-only. Sign-off figures come from the
whole runs `slice-signoff-3` and `top-signoff-2`. The SRAMs have
typical-only views, so every slack, power and IR figure below is an
estimate. Each run is a row of `runs/runs.csv` with a record in `runs/`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, slice | 952 ps | worst +5.5 ps, all 36 slack items pass | `slice-signoff-3` | met |
| Core clock, setup at SS, top | 952 ps | -266.1 ps, 289 of 49,241 endpoints, 10.95 ns in all, on `u_mem_port2.u_r` to `u_slice2/mem_rdata`; TT -62.7 ps; -102.3 ps in the flow's own timing and -102.0 ps in flat timing with the six slices | `top-signoff-2`, `top-route-4`, flat timing | missed, pending |
| Hold at FF | 8 ps uncertainty | slice +3.5 ps; top -2.74 ps at 2 scan inputs in the batch table (+0.54 ps in the flow); flat timing -8.2 ps inside the slices | `slice-signoff-3`, `top-signoff-2`, flat timing | top missed, pending |
| Clock trees | skew and insertion at the port registers | each slice 20.2 ps of skew at its port registers (slow); top port registers 592 to 774 ps, 181.9 ps of skew across the top's own port registers | clock report on `top-route-4` | top skew open |
| Router violations, wiring faults | none | 0 and 0 at both levels | `slice-route-2`, `top-route-4` | met |
| DRC, LVS | no class of error beyond a stock block's | slice pass; top not judged in this pass (its M9 landings, 138 markers in `top-signoff-1`, are gone, and every row beside the slices has taps) | `slice-signoff-3`, `top-signoff-1` | top open |
| Static IR drop, slice | 1% a rail | within 1% on both rails (2 of 2 items pass) | `slice-signoff-3` | met |
| Static IR drop, top and sum | 2% top, 3% in all | not run by sign-off: the locked configuration gives the SRAMs, which lie only inside the slices, a macro power at the top. The own IR analysis stops on the routed top, since its reader does not match the SPEF's nets inside the CSR module, and fails rather than passes; on the top after its tree, without wire power, it read VDD 3.13% at the top and 3.67% summed with the slice, VSS 2.48% and 2.99% | own analysis on `top-route-4` and on the tree stage of `top-route-2` | open, over the budget on the estimate |
| Slew and port buffers at the top | 320 ps, a buffer at every port | about 500 pins over 320 ps at SS (505 in the func SS report), worst 1.00 ns on long wires to slice pins; the scan mode net and every port are buffered | `top-signoff-2` | slew missed, pending |
| SLVT share | at most 25% of cells | slice 0.00%, top 4.53% | `slice-route-2`, `top-route-4` | met |
| Slice utilization | 62% at floorplan | 70% routed, before fill (cells 30,724 um2) | `slice-route-2` | as planned |
| Top channels between slices | at most 14 um | 9.94 um vertical, 12.96 um horizontal, no rows inside | metrics | met |
| Outlines | 1.4:1 | slice die 221.616 x 205.200 um (45,476 um2, core 43,650 um2); top die 751.086 x 536.490 um (402,951 um2, core 748.926 x 534.330 um, 400,174 um2) | `slice-signoff-3`, `top-route-4` | met |
| Scan chains | about 1,000 flops | slice 40 chains of 884 or 885, top 24 chains of at most 988; shift passes through all 40 slice chains and all 264 chains of the top | scan shift on both final netlists | met |
| Layout equivalence | proved | both final netlists equal to the RTL (the equivalence checker, scan held off) | `make eq-slice-layout eq-top-layout` | met |
| Clock crossings | every crossing listed | 8 of 8 items pass | `top-signoff-2` | met |
| Sustained workload | at least 2,976 updates per 1,000 cycles | 2,574 | bench | missed, pending |
| Testbench | every run passes | slice 14 of 14 bench items; top 14 of 14; gate-level runs of the top 20 of 20 on the synthesized and routed netlists, from three random starts and all ones, with the corrected checks of d484806 | `slice-signoff-3`, `top-signoff-2` | met |
| Coverage | 90% of lines and branches | pass at both levels | `slice-signoff-3`, `top-signoff-2` | met |
| Mutants, slice | 85% of 30, 70% of 20 in control | 28 of 30 (93%), control 17 of 20 (85%) | bench of 5a2a212 | met |
| Size | planned 330,000 cells, 108 SRAMs | slice 92,049 cells, top about 69,000, 621,000 in all, 108 SRAMs | synthesis | planned size corrected |

The surviving slice mutant in the dispatch stage's hold release is not
equivalent: it makes a batch hang when a drain of the page reaches dispatch
in the very cycle its hold is released, and the bench's sweep does not hit
that cycle. A second survivor, in the AW round-robin, is equivalent by the
interface's ordering rules.

The workload misses line rate because the page table stalls on the bucket
store's write hold while lane pair reads take both banks, together with uneven
page hashing across slices. The top's setup misses sit on the memory buses
of the back-row slices, whose wires cross the front row on M7 with no room
for a repeater.

The layout of record, `top-route-4`, was built stage by stage: its
placement ran while the SDC still gave scan_en and scan_mode an input delay,
its tree stage ran at 4 threads and its detailed routing was bounded in
seconds. The committed flow bounds routing by iterations, and a rebuild of
the top from the committed files (`top-route-5`) gives 0 router violations, 0 wiring faults, setup -148.5 ps (TNS 42.56 ns) and hold +1.48 ps in the flow's own timing, worse than the layout of record.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
project's own tests, the sign-off command's lock, design, bench, mutant and
coverage checks at both levels, and the flow at full size through detailed
routing and fill at each level, with the early sign-off and the floorplan and
scan check on each placed level, the route check on each finished one, the
equivalence of each layout netlist with the RTL and a shift through every
scan chain. The route check fails on router violations, wiring faults,
negative slack, unconstrained endpoints and unmatched constraints that
`signoff/pending` does not list.

| Target | What it does |
|---|---|
| `make ci` | everything CI runs |
| `make signoff` | both levels from the committed files to GDS and hand-off views, the sign-off command at each level, slice first, then layout equivalence and scan shift |
| `make final-slice`, `make slice-views` | slice synthesis to GDS, and its LEF and Liberty views, one corner a session |
| `make final-top`, `make top-views` | the same for the top |
| `make handoff` | GDS, LEF, Liberty at each corner, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make bumps` | copies the bump feed points of the top's grid into `signoff/rae_top.bumps.toml` |
| `make bench`, `make xcheck` | the bench in the four-state simulator, and the four-state reset check of the top |
| `make eq-slice-layout`, `make eq-top-layout` | equivalence of each layout netlist with the RTL |
| `make scan-shift-slice`, `make scan-shift-top` | a shift through every scan chain of each final netlist |
| `make metrics`, `make flat-timing`, `make clock-report`, `make ir-drop` | the own analysis below |
| `make model` | the two protocol models (outside CI, about 90 s) |

The sign-off command `signoff` must be installed on the build machine; only its
`SIGNOFF PASS` counts as signed off. The other tools and the step each runs are
in `tools/README.rst`. Open items stand in `signoff/pending`.

### Own analysis

The flow reports each level on its own. The analysis targets judge the block
as a whole from the final layouts, and write to `build/ana_work`.

| Target | What it prints |
|---|---|
| `metrics` | SLVT share of the slice, the top and the whole block, slice utilization, and the width of every channel between slices |
| `flat-timing` | worst and total setup and hold slack of the top with all six slices and their parasitics, in both modes at the slow and fast corners, the same for paths that cross a slice boundary, and any gap in the constraints |
| `clock-report` | insertion delay and skew of each clock at the port registers of the top and of each slice |
| `ir-drop` | power and worst static drop of each rail in the slice, fed at its supply pins, and in the top, fed at the bumps, and the sum of both levels per rail against 3% |

A target fails when a limit is missed, and also when its input is missing, a
report cannot be read or a constraint leaves an endpoint untimed. An input
port that drives nothing is listed but does not fail `flat-timing`. The IR
drop assumes 10% activity on every net at the typical corner and the budgeted
power of each SRAM, so it is an estimate.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/`, `tests/` | the top-level testbench, SRAM and cell models, the project's own tests and cases |
| `model/` | Python reference model and the Murphi protocol models |
| `constraints/` | SDC for each level and mode |
| `flow/` | floorplan, power grid, scan, placement and global route scripts |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, slice ports, design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | tool-specific make include, synthesis script and tool notes |
