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

The picture is the routed and filled top of run `top-route-21`, drawn by
`flow/top/picture.tcl` in `make final-top`. The design is **not signed off**
as a whole. The RTL is frozen at commit 0c00e8b (see the RTL freeze section
of `doc/plan.rst`), and the slice, the top and the revised outline were laid
out from it (`slice-route-5` and `top-route-21`, built by the scripts of
f24a033, and `top-rev-route-18`, built by those of 650ab00). The slice passes its whole sign-off run (`slice-
signoff-9`, SIGNOFF PASS). The top's whole run (`top-signoff-16`) ends
SIGNOFF OPEN: 26 checks pass, among them slack, clocks, drc, lvs, routing,
power and mutants, and what fails is on the pending list: slew at the ends
of the runs between the back row and the band (75 pins), IR drop at the
slices' centres (a modelling limit of the sign-off command, see below) and
the sustained workload. The revised outline now meets setup (+9.2 ps at SS)
since the counters' carry logic is kept in the band, and misses slew on 99
pins. Each open item stands with its figure and cause in
`signoff/pending`; the sustained workload reaches 2,501 updates per 1,000
cycles in steady state against 2,976. Release 1.0 has not been cut, since
its bar is SIGNOFF PASS at every level and outline.

## Targets and results

Layout figures come from `make` runs at the pinned thread counts (slice 6,
top 4), records in `runs/top-route-21.rst`. CI on a clean clone at d65d0dd
rebuilt all three layouts with DEFs equal byte for byte to those of record.
Sign-off figures come from the runs named in each row. The SRAMs have
typical-only views, so every slack, power and IR figure below is an
estimate. Each run is a row of `runs/runs.csv`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; setup at SS +8.6 ps, hold at FF +3.1 ps, 157.69 mW; drc, lvs, ir, routing, bench, gatesim and mutants among them | `slice-signoff-9` (whole run on `slice-route-5`) | met |
| Core clock, setup at SS 0.63 V 100 C, top | 952 ps | +5.1 ps in mode func, +3,492 ps in shift | `top-signoff-16` | met |
| Core clock, setup at TT, top | 952 ps | +139.2 ps in mode func | `top-signoff-16` | met |
| Hold at FF, top | 8 ps uncertainty | +0.18 ps at FF in both modes, +10.6 ps at TT, +11.9 ps at SS | `top-signoff-16` | met |
| Clock tree, top | port registers within 5% of the period (47.6 ps) of the mean at each corner; clock slew at TT at most 60 ps | the sign-off clock check passes, 16 of 16 items: port registers within 33.4 ps of the mean at SS, 28.7 ps at TT and 26.2 ps at FF, clock slew at TT 43.4 ps; the tree is the stock builder's with the clock-gate skew, the designed trunk of the plan is not built | `top-signoff-16` | met |
| Slew at the top | 320 ps | 75 / 71 / 70 pins over at SS / TT / FF, worst 0.401 ns: 32 landing-buffer inputs, 31 back-row slice inputs, 10 repair buffers and 2 CSR gates, at the ends of the runs over the front row where a neighbouring run lies one or two M7 tracks away (62 in `top-route-20d`); the flow reads these slews 1.05 to 1.76 times lower than sign-off | `top-signoff-16` | missed, pending |
| Router violations, wiring faults | none | 0 and 0 in the flow at the slice and both tops; the sign-off routing check passes at the slice (`slice-signoff-9`), the base top (`top-signoff-16`) and the revised top (`top-rev-signoff-12`) | `slice-route-5`, `top-route-21`, `top-rev-route-18`, `slice-signoff-9`, `top-signoff-16`, `top-rev-signoff-12` | met |
| DRC, LVS | no class of error beyond a stock block's | both pass at the slice (`slice-signoff-9`), at the base top (`top-signoff-16`, drc 3 of 3, lvs 7 of 7) and at the revised top (`top-rev-signoff-12` on `top-rev-route-18`, drc 3 of 3, lvs 7 of 7) | `slice-signoff-9`, `top-signoff-16`, `top-rev-signoff-12` | met |
| Static IR drop, top | 2% a rail | VDD 2.544%, VSS 2.611%, at the centres of `u_slice0` and `u_slice3`. Sign-off's solver draws each slice's current from the middle points of its M6 supply straps, all on the slice's centre line; the layout tool's newer solver read 1.04% and 0.87% for this grid (`runs/top-route-10.rst`). The own IR sum stands in (see Own analysis) | `top-signoff-16` | tool: pending |
| Power, top | reported | 999.1 mW at TT on the workload run, each slice counted with its own run (157.69 mW) | `top-signoff-16` | met |
| Revised outline | SIGNOFF PASS, with logic and pin order kept from the base | on `top-rev-route-18`: setup at SS +9.2 ps, TT +138.7 ps, FF hold +2.9 ps in both modes; 99 / 97 / 96 slew pins, 32 of them in the CSR block at the ends of 430 um crossings from the band with no row for a repeater (`top-rev-signoff-11`); drc, lvs, routing and power (995.8 mW) pass, IR 2.519% and 2.610% (`tool:` rows), 22,672 [frozen] logic changes, since the flow rebuilds logic in each outline (`top-rev-signoff-12`); clocks, sdc, gatesim and the function checks passed on `top-rev-route-17` (`top-rev-signoff-10`, whole run), not on this layout | `top-rev-signoff-11`, `top-rev-signoff-12`, `top-rev-signoff-10`, `runs/top-rev-route-18.rst` | missed, pending |
| Unconstrained endpoints in the flow | none beyond the allowed unread inputs | 19, the unread AHB inputs that the configuration allows | route check, `top-route-21` and `top-rev-route-18` | met |
| SLVT share | at most 25% of cells | slice 0.00%, top 2.34%, revised top 3.86% | `make metrics metrics-rev` | met |
| Slice utilization | 62% at floorplan | 70.22% routed, before fill | `make metrics`, `slice-route-5` | as planned |
| Top channels between slices | base at most 14 um, revised at most 10 um | base 9.94 um vertical and 12.96 um horizontal, with rows in the middle 10 um of the horizontal one for receivers and repeaters; revised 9.94 and 8.64 um, no rows inside | `make metrics metrics-rev` | met |
| Outlines | die area goals 46,000, 407,000 and 390,700 um2; revised die at most 386,832 um2 | slice 221.184 x 205.200 um (45,387 um2); top 751.086 x 536.490 um (402,951 um2); revised top 751.086 x 514.890 um (386,727 um2), 1,907 rows, 95.974% of the base height | floorplans, pin check | met |
| Revised outline pins | south, east and west pins in place, north pins moved with the edge, nothing in the northern tenth of a side | all 5,863 pins pass; the north edge moved 21.600 um; the slice files' checksums agree between the two builds | the pin check in CI at d65d0dd | met |
| Scan chains | about 1,000 flops | shift passes through all 40 slice chains and all 264 chains of each top outline (108 to 988 flops a chain) | scan shift in CI at d65d0dd | met |
| Layout equivalence | proved | the layout netlists of the slice, the top and the revised top equal to the RTL (the equivalence checker, scan held off) | `make dft-checks` in CI at d65d0dd | met |
| Sustained workload | at least 2,976 updates per 1,000 cycles in steady state | 2,501 over 30,000 cycles after an 8,000-cycle warm-up (the sign-off bench, seed 1), with a memory that answers a random one of the IDs whose responses are due; 2,396 to 2,533 on other seeds and in the four-state simulator; with a memory that answers the oldest ready request first, 2,457 on the sign-off bench's seed 1 and 2,268 to 2,492 on 20 seeds in both simulators (`bench-probe-1`); the cause is the uneven spread of each batch's pages over the slices, beyond the slice's 32-record ingress buffering, with the bucket store's write hold against the lanes' pair reads | CI's function run at d65d0dd, `top-signoff-16`, `runs/top-route-21.rst`, `runs/bench-probe-1.rst` | missed, pending |
| Two pages into one slice | at least 91 updates per 1,000 cycles | 204 | CI's function run at d65d0dd, `top-signoff-16` | met |
| Mutants, slice | 85% of 30, 70% of 20 in control | 28 of 30 (93%), one more proved equivalent by the check; control 18 of 20 (90%) | CI's function run at d65d0dd, `slice-signoff-9` | met |
| Mutants, top | 85% of 30, 70% of 20 in control | 27 of 30 (90%), control 19 of 20 (95%) | CI's function run at d65d0dd, `top-signoff-16` | met |
| Size | planned 330,000 cells, 108 SRAMs | slice 91,854 cells, top 69,115, about 620,000 in all, 108 SRAMs | synthesis | planned size misstated |

Two of the top's survivors are equivalent, and `tb/formal/mutant_proofs.py`
proves it unit by unit with SymbiYosys (`make mutant-proofs`, about 20
minutes on one core; each proof has a companion run on a broken copy that
must fail, and does). The others change only the order or the cycle of
memory transfers, which the ordering rules of the interface specification
leave free ("Memory requests of different pages: the order is free"); the
bench cannot pin those, and each is argued below, not proved. The plan
states no arbitration policy for them, except dispatch's age order (see
the slice's dispatch survivor).

- Top, fetch owners of batch slot 6 (`rae_batch_table.sv` line 210,
  `map_hit` stuck at 1): proved equivalent. The mutant writes owners on a
  close marker or an allocation that meets another batch's fetch-map write.
  The proofs show that the batch table's outputs match wherever a slot is
  valid, given that a close marker and a fetch-slot write never meet; that
  the receive unpacker never issues the two in one cycle; and that the
  reply gather reads no owner of a slot that is not valid.
- Top, reply gather (`rae_reply_gather.sv` line 193, IDLE arm of `pending`
  not taken): proved equivalent. The IDLE arm then falls to the default
  arm, which loads `pending` only on an accepted reply flit, and the
  gather's reply valid is low in IDLE.
- Top, AR arbiter of slice 1 (`rae_lane_round_robin.sv` line 23, the compare
  for lane 2 stuck at 0): lane 2 waits behind lanes 0 and 1. The lanes hold
  different pages, so only the order of reads of different pages changes;
  the memory-port trace differs in 7 of 12 bench runs, which all pass.
- Top, reply-store arbiter of slice 1 (`rae_rr_arbiter.sv` line 54,
  `last[1]` inverted): priority changes only when two lanes write the reply
  store in one cycle. Every write goes to its own batch and reply slot, so
  only the cycle of the writes changes. The bench reaches that case in slice
  1 in no cycle outside the fabric-reset run, which is a coverage gap of the
  bench: a stimulus of 6 pages of 32 fetches into slice 1 gives 125 such
  cycles, changes the run by 42 cycles and still passes.
- Slice, dispatch age order (`rae_slice_age_order.sv` line 19,
  `insert_valid` stuck at 1, in `u_dispatch` only at the pair of entries 0
  and 9): entry 0 is taken as older than entry 9 whenever the table offers
  entry 9 without a push. Dispatch keeps two drains of one page in drain
  order by its block bits, not by the age order, so only the order in which
  drains of different pages are handed to lanes changes. No bench run pins
  dispatch's age order between pages, which is a gap of the bench.
- Slice, AW arbiter (`rae_lane_round_robin.sv` line 42, `after_last[1]`
  left out of the OR): when lane 1 is the only requester after lane 0, lane
  0 is served again. The lanes' writes are to different pages, W beats
  follow the AW order, and each context writes at most 32 lines, so lane 1
  is served once lane 0 pauses.
- Slice, reply credit (`rae_lane.sv` line 656, constant 1 read as 0): a
  fetch record waits until the lane's reply queue is empty. It is applied
  later, in the same order and with the same value, so only the cycle of
  the reply write changes.
- Slice, read preference (`rae_lane.sv` line 509, `read_prefer` inverted):
  of a lane's two contexts, the one that read last reads again instead of
  the two alternating. The contexts hold different pages, and a context
  reads at most 32 lines.

The mutant figures come from the function checks of CI on a clean clone at
d65d0dd; the whole runs `slice-signoff-9` and `top-signoff-16` pass the
check again with the same survivors.

What is open, with its best figure and cause, stands in `signoff/pending`:
at the top, slew at the ends of the runs between the back row and the band
(75 pins), IR drop at the slices' centres (a row marked `tool:`, see below)
and the sustained workload; in the revised outline the same (99 slew pins,
32 of them at the CSR block's crossings from the band) and its frozen logic. The workload misses
by 16%: each batch spreads its eight pages unevenly over the six slices,
the busiest slice's ingress FIFO and staging queue fill while the others
run dry, and only 96 to 128 records of buffering a slice reach 2,976 in the
cycle model, which the slice's area goal leaves no room for
(`runs/top-route-21.rst`). The records of this round are in
`runs/top-route-21.rst`, those of the slice's south pins and the hold
chains in `runs/top-route-20.rst`.

The sign-off command's ir check draws a hardened block's current from the
middle of each of its supply pin shapes. The slice's pins are 38 M6 straps
per rail, 217 um long, whose middles all lie on the slice's centre line, so
the check puts about 225 mA per slice on one line of points where the slice's own
cells draw it all along the straps. The layout tool's newer solver reads
1.04% (VDD) and 0.87% (VSS) on the same grid and currents. The IR rows of
both outlines therefore stand as `tool:` rows, and the project's own IR
analysis stands in: on `top-route-10` it reads 1.31% and 1.69% at the top's
cells and 1.85% and 2.20% with the slice's own drop, against 3% (estimates,
10% activity).

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
project's own tests, then builds the slice at full size through detailed
routing and fill, with the early sign-off, the floorplan and scan check and
the route check. The sign-off command's lock, design, bench, mutant and
coverage checks at both levels then run side by side with the two outlines
of the top, each built the same way. Last come the equivalence of each
layout netlist with the RTL, a shift through every scan chain and the pin
check of the two outlines. The route check fails on router violations,
wiring faults, negative slack, unconstrained endpoints and unmatched
constraints that `signoff/pending` does not list. CI on a clean clone with an empty HOME passed in 37 minutes (2,194 s) at commit d65d0dd, beside a sign-off run of the slice on the same machine, and rebuilt `slice-route-5`, `top-route-21` and `top-rev-route-16` with DEFs equal byte for byte to those of record; the equivalence of all three layout netlists (EQUIVALENT), the scan shift through every chain, the pin check and the bench, coverage and mutant checks at both levels passed there. CI passed again at 8bb2724, after the pending list's new rows, in 31 minutes (1,842 s) on an idle machine, with the same DEFs. CI passed again on a clean clone at 650ab00 in 43 minutes (2,566 s), beside a sign-off run of the revised top: it rebuilt `slice-route-5` and `top-route-21` with the same DEFs and the revised outline's new layout `top-rev-route-18` with a DEF equal to this build's, proved all three layout netlists EQUIVALENT, shifted every chain and passed the pin check, the bench (2,501) and the mutant checks. Later commits change only records and documents.

| Target | What it does |
|---|---|
| `make ci` | everything CI runs |
| `make signoff` | every level from the committed files to GDS and hand-off views, the sign-off command at the slice, the top and the revised top, then layout equivalence, scan shift, the pin check and the own analysis |
| `make final-slice`, `make slice-views` | slice synthesis to GDS, and its LEF and Liberty views, one corner a session |
| `make final-top`, `make top-views` | the same for the top: floorplan, placement, clock tree, routing, the ECO stage and the finishing stage |
| `make final-top-rev`, `make top-views-rev` | the revised outline, by the same scripts with `TOP_OUTLINE=revised`, in `build/rae_top_rev` |
| `make check-pins` | the revised outline's pins against the base's, and the slice files' checksums of both builds |
| `make south-pins` | the south-edge pin table of each outline for the neighbour |
| `make handoff` | GDS, database, LEF, Liberty at each corner, netlist, SPEF, SDC and the south pin table of each level and outline in `build/handoff` |
| `make bumps`, `make bumps-rev` | copy each outline's bump feed points into `signoff/*.bumps.toml` |
| `make bench`, `make xcheck` | the bench in the four-state simulator, and the four-state reset check of the top |
| `make eq-slice-layout`, `make eq-top-layout`, `make eq-top-rev-layout` | equivalence of each layout netlist with the RTL |
| `make scan-shift-slice`, `make scan-shift-top`, `make scan-shift-top-rev` | a shift through every scan chain of each final netlist |
| `make metrics`, `make flat-timing`, `make clock-report`, `make ir-drop` | the own analysis below |
| `make model` | the protocol models (outside CI; needs `rumur`, a Debian package) |

The layout steps run at the thread counts that `tools/tools.mk` pins for
each level, so that a rebuild repeats the runs of record. The sign-off
command `signoff` must be installed on the build machine; only its `SIGNOFF
PASS` counts as signed off. The other tools and the step each runs are in
`tools/README.rst`. Open items stand in `signoff/pending`.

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
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and finishing scripts of both levels |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, slice ports, design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | tool-specific make include, synthesis script and tool notes |
