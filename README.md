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

The picture is the placed top of run `top-place-3b`. The design is **not
signed off**: both levels are placed at full size, and clock trees, routing and
the whole sign-off run are the next work.

## Targets and results

Figures at placement use ideal clocks, wires estimated from placement and the
kit's typical-only SRAM views, so every slack below is an estimate. Each run is
a row of `runs/runs.csv` with a record in `runs/`. The slice figures are from
the clean build at commit 6343736 (`slice-place-4`), the top's from
`top-place-3b` at commit 0eac118.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, slice | 952 ps | WNS 0 (worst +36.6 ps), TNS 0, func; shift met | `slice-place-4` | met at placement |
| Core clock, setup at SS, top | 952 ps | WNS 0 (worst +11.1 ps) at placement; -268.7 ps on the global routes; -188 ps when the placed DEF is timed again with the kit's default wire model | `top-place-3b`, `top-groute-3b` | open |
| Hold | 8 ps uncertainty | at SS with ideal clocks: slice +8.1 ps; top -0.95 ps in func and +22 ps in shift when timed again with the kit's default wire model; FF not yet timed with a clock tree | `slice-place-4`, `top-place-3b` | open |
| Fabric clock | 500 MHz, 60 ps uncertainty | met by 425 ps on the global routes | `top-groute-3b` | met before routing |
| Scan shift | 100 MHz | setup met at both levels at placement | `slice-place-4`, `top-place-3b` | met at placement |
| Port budgets, drivers and loads | requirements, section 3 | early sign-off's sdc, constrained and exceptions checks pass at both levels | CI | met |
| SLVT share | at most 25% of cells | slice 0%, top 4.55% | `slice-place-4`, `top-place-3b` | met |
| Slice starting utilization | 62% | 62% at floorplan, 64.1% placed; slice 221.62 x 205.20 um | `slice-place-4` | met |
| Top channels between slices | at most 14 um | 9.99 um vertical, 13.77 um horizontal | `top-place-3b` | met |
| Outline | 1.4:1 | 751.09 x 536.49 um | `top-place-3b` | met |
| Pin sides and order, routing layers, scan chains | requirements, section 4 | the floorplan check passes at both levels | `make check-slice check-top` | met |
| Scan chain length | about 1,000 flops | slice 40 chains of 884 or 885, top 23 core chains of at most 988 | `slice-place-4`, `top-place-3b` | met |
| Global route of the top | no overflow | 34,773 tracks, 3.4% of the die above 100% | `top-groute-3b` | open |
| Static IR drop | 3% per rail (1% slice, 2% top) | not measured | | open |
| Sustained workload | at least 2,976 updates per 1,000 cycles | 2,574 | sign-off bench, commit e51c02d | missed |
| Testbench | every run passes | 10 of 10, in the four-state simulator and in Verilator | sign-off bench | met |
| Mutants, top | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | sign-off mutants, commit e51c02d | met |
| Mutants, slice | 85% of 30, 70% of 20 in control | 21 of 30, control passes | sign-off mutants, commit e51c02d | missed, pending |
| Size | planned 330,000 cells, 108 SRAMs | slice 92,067 cells, top 69,070, 621,000 in all, 108 SRAMs | synthesis in `slice-place-4`, `top-place-3b` | planned size corrected |

The workload misses line rate because the page table stalls on the bucket
store's write hold while lane pair reads take both banks, together with uneven
page hashing across slices. The lanes are idle most of the time. The next step
is the bucket store's bank sharing (doc/plan.rst, Throughput). The top's
global routes overflow in the south band, where the port register slices and
staging queues hold about 22,800 flops; they have to be reduced or spread
before detailed routing.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`; about 30 minutes on 15 cores). It runs the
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
