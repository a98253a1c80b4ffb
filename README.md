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

The picture is the routed and filled top of run `top-route-20d`, drawn by
`flow/top/picture.tcl` in `make final-top`. The design is **not signed
off** as a whole. The slice passes its whole sign-off run (`slice-signoff-7`,
SIGNOFF PASS). The top meets setup and hold at every corner in both modes
(`top-signoff-12`); its revised outline meets hold and misses setup by
25.1 ps on two endpoints of one configuration net. Neither passes: slew on
the long runs between the back row and the band, IR drop at the slices'
centres (a modelling limit of the sign-off command, see below), the
revised outline's setup and frozen logic and the sustained workload still
miss, each with its figure and cause in `signoff/pending`. The first whole
top run to reach its end (`top-signoff-9`, on the earlier layout
`top-route-19e`) passed 26 checks and failed only its record of figures. Release 1.0 has
not been cut, since its bar is SIGNOFF PASS at every level and outline. The
RTL is frozen at commit d484806 (see the RTL freeze section of
`doc/plan.rst`); the bench has grown since, the RTL has not.

## Targets and results

Layout figures come from `make` runs at the pinned thread counts (slice 6,
top 4): the slice `slice-route-4`, the top `top-route-20d` and the revised
outline `top-rev-route-15b`, built by the scripts of commit 9c109a6
(records in `runs/top-route-20.rst`; the rows that name `top-route-19e`,
`top-rev-route-14e` or `slice-route-3` are from the layouts before the
slice's south pins were spread, `runs/top-route-19.rst`). Sign-off
figures come from the runs named in each row. The SRAMs have typical-only
views, so every slack, power and IR figure below is an estimate. Each run
is a row of `runs/runs.csv`, with a record in `runs/`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks; setup at SS +9.4 ps, hold at FF +2.3 ps, 155.74 mW; the run stood in a separate work tree, where the lock had nothing to compare, and the lock check passes on the checkout | `slice-signoff-7` (whole run on `slice-route-4`; `slice-signoff-5` on `slice-route-3` before) | met |
| Core clock, setup at SS 0.63 V 100 C, top | 952 ps | +7.4 ps in mode func, +2,579 ps in shift (+5.4 ps on `top-route-19e`, `top-signoff-9`) | `top-signoff-12` (slack group on `top-route-20d`) | met |
| Core clock, setup at TT, top | 952 ps | +126.8 ps | `top-signoff-12` | met |
| Hold at FF, top | 8 ps uncertainty | +4.6 ps in both modes (+15.7 at SS, +11.3 at TT); -20.2 ps in `top-route-20` before the ECO's hold chains | `top-signoff-12` | met |
| Clock tree, top | port registers within 30 ps of the mean at each corner; clock slew at TT at most 60 ps | the sign-off clock check passes, 16 of 16 items, in its first run to its end on the top; registers at 692 to 774 ps of insertion at SS in `top-route-8` (median 725, was 916); the tree is the stock builder's with the clock-gate skew, the designed trunk of the plan is not built | `top-signoff-7` (whole run on `top-route-19e`) | met |
| Slew at the top | 320 ps | 62 / 60 / 58 pins over at SS / TT / FF, worst 0.399 ns, all at the ends of the runs over the front row where a neighbouring run still lies one or two M7 tracks away; 322 (worst 0.502 ns) in `top-route-19e`, before the slice's south pins were spread over its edge; the flow reads these slews 1.05 to 1.76 times lower than sign-off | `top-signoff-12` | missed, pending |
| Port buffers | a buffer at every port that switches | every port buffered | `top-signoff-5` | met |
| Router violations, wiring faults | none | 0 and 0 in the flow at the slice and both tops of record; the sign-off routing check passes at the slice (`slice-signoff-7`) and on `top-route-20d` (`top-signoff-13`), not yet run on `top-rev-route-15b` (passed on `top-rev-route-14e`, `top-rev-signoff-4a`) | `slice-route-4`, `top-route-20d`, `top-rev-route-15b`, `top-signoff-13` | met at the slice and the base top; not run on the revised layout of record |
| DRC, LVS | no class of error beyond a stock block's | slice passes both (`slice-signoff-7`); top LVS passes on `top-route-20d` (`top-signoff-13`), top DRC and LVS on `top-route-19e` in the whole run `top-signoff-9` (821 of 4,104 windows, no marker beyond the 17 stock rules); LVS passes on `top-rev-route-14e` (`top-rev-signoff-4a`); top DRC not run on `top-route-20d`, neither on `top-rev-route-15b` | `slice-signoff-7`, `top-signoff-13`, `top-signoff-9`, `top-rev-signoff-4a` | met at the slice; LVS met on the base top of record; DRC met on the layout before, not run on the layouts of record |
| Static IR drop, top | 2% a rail | VDD 2.50%, VSS 2.56% on `top-route-19e` (`top-signoff-7`, again in the whole run `top-signoff-9`; not run on `top-route-20d`), as on `top-route-17` and `top-route-10`, at the slices' centres (7.53% and 7.34% in `top-route-8`). Sign-off's solver draws each slice's current from the middle points of its M6 supply straps, all on the slice's centre line; the layout tool's newer solver reads 1.04% and 0.87% for this grid. The own IR sum stands in (see Own analysis) | `top-signoff-7` (on `top-route-19e`), `runs/top-route-10.rst` | tool: pending |
| Power, top | reported | passes on `top-route-19e` in the whole run `top-signoff-9` (980.45 mW); each slice counts with the 155.6 mW of its own run; not run on `top-route-20d` | `top-signoff-9` | met on the layout before |
| Revised outline | SIGNOFF PASS, with logic and pin order kept from the base | setup at SS -25.1 ps on 2 endpoints (`u_core_config.cfg_awprot[1]` to `u_slice4/cfg_awprot[1]`, a long coupled configuration wire that the flow reads at +7.0 ps), TT +122.0 ps, FF hold +2.9 ps in both modes; 110 slew pins (387 in `top-rev-route-14e`, whose setup was +1.8 ps), 30 of them in the CSR block under the shrunken north band; routing and LVS passed on `top-rev-route-14e` (`top-rev-signoff-4a`) and were not run on `top-rev-route-15b`; IR not run again (2.47% and 2.56% on `top-rev-route-7`, `tool:` rows); the [frozen] logic check finds about 22,500 changes, since the flow rebuilds logic in each outline | `top-rev-signoff-6` (groups on `top-rev-route-15b`), `top-rev-signoff-4a`, `top-rev-signoff-2` | missed, pending |
| Unconstrained endpoints in the flow | none beyond the allowed unread inputs | 19, the unread AHB inputs that the configuration allows | route check, `top-route-20d` and `top-rev-route-15b` | met |
| SLVT share | at most 25% of cells | slice 0.00%, top 2.96% (`top-route-19e`), revised top 4.04% (`top-rev-route-14e`) | flow's Vt report | met |
| Slice utilization | 62% at floorplan | 69.9% routed, before fill | metrics, `slice-route-3` | as planned |
| Top channels between slices | base at most 14 um, revised at most 10 um | base 9.94 um vertical and 12.96 um horizontal, with rows in the middle 10 um of the horizontal one for receivers and repeaters; revised 9.94 and 8.64 um, no rows inside | metrics, metrics-rev | met |
| Outlines | die area goals 46,000, 407,000 and 390,700 um2 | slice 221.616 x 205.200 um (45,476 um2); top 751.086 x 536.490 um (402,951 um2); revised top 751.086 x 515.160 um (386,929 um2) | floorplans | met |
| Revised outline pins | south, east and west pins in place, north pins moved with the edge, nothing in the northern tenth of a side | all 5,863 pins pass; the slice files' checksums agree between the two builds | the pin check in CI at 9c109a6 on `top-route-20d` and `top-rev-route-15b` | met |
| Scan chains | about 1,000 flops | shift passes through all 40 slice chains and all 264 chains of the top (108 to 988 flops a chain) | scan shift in CI at 9c109a6 on `slice-route-4` and `top-route-20d` | met |
| Layout equivalence | proved | slice and top layout netlists equal to the RTL (the equivalence checker, scan held off) | `make eq-top-layout eq-slice-layout` in CI at 9c109a6 on `top-route-20d` and `slice-route-4` | met |
| Sustained workload | at least 2,976 updates per 1,000 cycles | 2,574; the cycle model puts the miss on the bucket store's one write a cycle, and the proposed fix (2,897 in the model) was not taken into the RTL after review | bench, `doc/design_review.rst` | missed, pending |
| Mutants, slice | 85% of 30, 70% of 20 in control | 29 of 30 (97%), control 18 of 20 (90%) | `slice-signoff-4` | met |
| Mutants, top | 85% of 30, 70% of 20 in control | 27 of 30 (90%), control 19 of 20 (95%); the check passes again in `top-signoff-7` with the same four survivors, two of them proved equivalent | CI's function run at 47bdda6, `top-signoff-7`, `make mutant-proofs` | met |
| Size | planned 330,000 cells, 108 SRAMs | slice 92,067 cells, top about 70,000, about 622,000 in all, 108 SRAMs | synthesis | planned size misstated |

Two of the top's survivors are equivalent, and `tb/formal/mutant_proofs.py`
proves it unit by unit with SymbiYosys (`make mutant-proofs`, about 20
minutes on one core; each proof has a companion run on a broken copy that
must fail, and does). The others change only the order or the cycle of
memory transfers, which the ordering rules of the interface specification
leave free ("Memory requests of different pages: the order is free"); the
bench cannot pin those, and each is argued below, not proved. The plan
states no arbitration policy for them.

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
47bdda6, 27 of 30 and 19 of 20 at the top, 29 of 30 and 18 of 20 at the
slice; the bench has not changed since, and the top's whole run
`top-signoff-7` passes the check with the same survivors.

The top's whole run on `top-route-19e` (`top-signoff-9`, 8,495 s at
`-j 10`) is the first to reach its end: 26 checks pass, among them drc,
lvs, routing, slack, clocks, sdc, constrained, exceptions and mutants; ir,
electrical and goals stand under their pending rows; and record fails,
since `runs/signoff.csv` holds the top's figures of an early layout and
is renewed only by a whole run with `--record`. That run on the layout of
record `top-route-20d` is not done yet.

What is open, with its best figure and cause, stands in `signoff/pending`:
at the top, slew at the ends of the runs between the back row and the band
(62 pins), IR drop at the slices' centres (a row marked `tool:`, see below)
and the sustained workload; in the revised outline the same (110 slew
pins), a setup miss of 25.1 ps on one configuration wire, and its frozen
logic. The slice's south pins now fill its edge, so the runs over the front
row keep a free M7 track beside them more often, which took the top's slew
pins from 322 to 62 (`runs/top-route-20.rst`); the flow still reads the
slew of these coupled runs up to 1.76 times lower than sign-off. The own
flat timing of `top-route-20b` passes every register-to-register path,
inside the slices, inside the top and across the slice boundary, at SS and
FF in both modes (+5.7 ps of setup, +4.0 ps of hold); it fails only on
input-port paths at FF (-18.4 ps), whose budgets in a flat design count from
a reference register that the six slices' registers move.

The sign-off command's ir check draws a hardened block's current from the
middle of each of its supply pin shapes. The slice's pins are 38 M6 straps
per rail, 217 um long, whose middles all lie on the slice's centre line, so
the check puts 222 mA per slice on one line of points where the slice's own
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
constraints that `signoff/pending` does not list. CI on a clean clone with an empty HOME passed in 38 minutes (2,300 s) at commit 9c109a6, beside a sign-off LVS run on the same machine (28 minutes, 1,698 s, at 5ad5f31 on an otherwise idle machine), and rebuilt `slice-route-4`, `top-route-20d` and `top-rev-route-15b` with DEFs equal byte for byte to those of record; both layout netlists' equivalence (EQUIVALENT), the scan shift through every chain, the pin check and the mutant checks at both levels passed there. Later commits change only records and documents.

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
| `make eq-slice-layout`, `make eq-top-layout` | equivalence of each layout netlist with the RTL |
| `make scan-shift-slice`, `make scan-shift-top` | a shift through every scan chain of each final netlist |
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
