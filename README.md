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

![Placed top level: six slices in two rows, south band with the port logic](doc/images/rae_top_placed.png)

The picture is the placed top of run `top-place-2` (745.04 x 532.17 um). The
design is **not signed off**: it has been placed at both levels, and clock
trees, routing and the sign-off run are the next work.

## Targets and results

Figures at placement use ideal clocks, wires estimated from placement and the
kit's typical-only SRAM views, so every slack below is an estimate. Runs are
listed in `runs/runs.csv`, each with a record in `runs/`.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C (slice) | 952 ps, WNS >= 0 | WNS +7.8 ps, TNS 0 at placement | `slice-place-3b`, 5564aef | met at placement |
| Core clock, setup at SS (top) | 952 ps, WNS >= 0 | WNS -22 ps at placement, -357 ps on the global routes | `top-place-2`, `top-groute-2`, ffbefb5 | open |
| Hold at FF | 8 ps uncertainty, slack >= 0 | slice -13.8 ps at SRAM pins (no tree yet) | `slice-place-3b` | open |
| Fabric clock | 500 MHz, 60 ps uncertainty | timed with the top, no failing fabric path reported | `top-place-2` | open until routed |
| Scan shift | 100 MHz | constraints for both levels; not timed on a layout | | open |
| SLVT share | at most 25% of cells | slice 0%, top 4.8% | `slice-place-3b`, `top-place-2` | met |
| Slice starting utilization | 62% | 62% at floorplan, 64.2% placed; slice 220.32 x 203.04 um | `slice-place-3b` | met |
| Top channels between slices | at most 14 um | 9.99 um vertical, 13.77 um horizontal | `top-place-2` | met |
| Outline | 1.4:1 | 745.04 x 532.17 um (1.400) | `top-place-2` | met |
| Pin sides and order, routing layers, scan chains | requirements, section 4 | floorplan check passes at both levels | `make check-slice check-top` | met |
| Scan chains | about 1,000 flops at most | slice 40 chains of 865, top 23 core chains of at most 988 | `slice-place-3b`, `top-place-2` | met |
| Global route of the top | no overflow | 31,636 tracks, 1.9% of the die above 100% | `top-groute-2` | open |
| Static IR drop | 3% per rail (1% slice, 2% top) | not measured | | open |
| Sustained workload | at least 2,976 updates per 1,000 cycles | 2,555 | bench `+test=workload`, 6343736 | missed |
| Testbench | every run passes | 10 of 10 in four-state and in Verilator | `make bench`, sign-off bench | met |
| Mutants | 85% of 30, 70% of 20 in control | 25 of 30 (83%), control passes | sign-off mutants | missed, pending |
| Size | planned 330,000 cells, 108 SRAMs | slice about 92,000 cells, top 69,000, 108 SRAMs | `slice-synth-2`, `top-synth-2` | planned size corrected |

The workload misses line rate because the page table stalls on the bucket
store's write hold while lane pair reads take both banks, together with uneven
page hashing across slices. The lanes are idle most of the time. The next step
is the bucket store's bank sharing (doc/plan.rst, Throughput).

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
project's own tests, the sign-off command's lock, design, bench and mutant
checks at both levels, and the flow at full size through placement with each
level's early sign-off and the floorplan and scan check.

| Target | What it does |
|---|---|
| `make ci` | everything CI runs |
| `make bench` | all bench runs in the four-state simulator |
| `make model` | the two protocol models (rumur; outside CI, about 90 s) |
| `make place-slice`, `make slice-views` | slice synthesis, floorplan, placement and its LEF and Liberty views |
| `make place-top` | top synthesis, floorplan, placement and first global route |
| `make early-slice`, `make early-top` | the sign-off command's early checks on the placed levels |

The sign-off command `signoff` must be installed on the build machine; only its
`SIGNOFF PASS` counts as signed off. The other tools and the step each runs are
in `tools/README.rst`. Open items stand in `signoff/pending`.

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
