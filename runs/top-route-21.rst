Table overflow rule, memory-port readies, revised height
========================================================

``slice-route-5``, ``top-route-21`` (base) and ``top-rev-route-16``
(revised outline) are the layouts of the RTL freeze at 0c00e8b. They were
first built by ``make -j 3 ci-top ci-top-rev`` at f24a033, and built again
by the same command at d65d0dd, whose RTL, constraints and layout scripts
are those of f24a033, on a new machine (33.6 minutes); every figure below
that both builds printed came out equal. The SRAM views are typical only,
so every figure is an estimate.

What changed
------------

- 2ce8afe, slice: the open-page table makes an overflow drain only when all
  16 entries are open. The bench's ``two_pages`` run (two pages of one
  slice alternating through back-to-back 64-flit batches) ran at 8
  updates per 1,000 cycles on the earlier RTL and at 198 to 204 on this
  one; it fails below 91 or above 0.9 line reads a record.
- 0c00e8b, top: each memory port holds its ``rready`` and ``bready`` low
  until its own unit reset has ended. The bench's ``core_reset`` run now
  checks every memory-port and stream handshake output low through the
  sixth ``core_clk`` edge after the release; the earlier RTL fails it at
  edge 3.
- 40337bf, revised outline: the die height is rounded down to whole rows,
  1,907 rows or 514.890 um (0.95974 of the base's 536.490 um; it was 1,908
  rows, 515.160 um, which reached 0.27 um into the strip). The pin check
  now also fails a revised die above 0.96 of the base height, and was seen
  to fail on the 1,908-row die.
- 1d1c554, f24a033: CI and ``make signoff`` prove the revised top's layout
  netlist equal to the RTL and shift its 264 scan chains, as for the base.

Layout figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-route-5``
     - ``top-route-21``
     - ``top-rev-route-16``
   * - Die
     - 221.184 x 205.200 um (45,387 um2)
     - 751.086 x 536.490 um
     - 751.086 x 514.890 um (386,727 um2)
   * - Synthesized cells
     - 91,854
     - 69,115
     - the base top's netlist
   * - Flow hold slack after the ECO stage
     - +4.84 ps
     - +8.03 ps
     - +7.99 ps
   * - Flow setup
     - met
     - met
     - met
   * - Global-route overflow, route stage
     - 10 edges
     - 55 tracks on 54 edges (411 in ``top-route-20d``)
     - 418 tracks on 414 edges
   * - Global-route wire length
     - 1,311,880 um
     - 3,189,031 um
     - 3,190,393 um
   * - SLVT share
     - 0.00%
     - 2.34%
     - 3.39%
   * - Channels, vertical / horizontal
     - 
     - 9.94 / 12.96 um
     - 9.94 / 8.64 um

Slice utilization is 70.22% (logic 23,004 um2 and macros 7,584 um2 over a
core of 43,564 um2). The router left no violation and no wiring fault at
any of the three (route checks of both builds), and the equivalence
checker proved all three layout netlists equal to the RTL, with every scan
chain shifted (40 at the slice, 264 in each top) and the pin check passed
(``make dft-checks``, 58 s, first build).

Sustained workload
------------------

The bench's ``workload`` run now counts 30,000 cycles after a warm-up of
8,000 with the receive stream kept full (87f758b). The figure of record is
the sign-off bench's (seed 1), 2,501 updates per 1,000 cycles, in CI's
function run at d65d0dd and in the whole top run below. Other runs of the
RTL freeze:

.. list-table::
   :header-rows: 1

   * - Seed
     - 1
     - 2
     - 3
     - 4
   * - Four-state simulator
     - 2,477
     - 2,500
     - 2,533
     - 2,516
   * - Sign-off's simulator
     - 2,501
     - 2,459
     - 2,396
     - 2,491

The earlier window (the 576th to the 2,016th flit of 36 batches queued at
once, cycles 900 to 3,300) counted the filling of the tables and queues as
throughput, and gave 2,574 on the RTL before the freeze. The four-state
simulator gives the same four figures for the RTL before the table change,
so the table change neither gains nor loses on this workload; it removes
the collapse of the ``two_pages`` run (8 to 204).

We looked for the remaining cause in the cycle model of the reference
model, over the same steady window (480 batches, seeds 1 to 4):

.. list-table::
   :header-rows: 1

   * - Variant
     - Updates per 1,000 cycles
   * - The RTL freeze (write skid)
     - 2,471 to 2,576
   * - Bucket store: each bank takes its own oldest write in a cycle without a pair read
     - 2,761 to 2,882
   * - Bucket store: table writes first, reads unlimited, at most 2, at most 8 in a row
     - 2,717 to 2,822, 2,662 to 2,775, 2,755 to 2,794
   * - Pages of each batch spread evenly over the slices by hand
     - 3,007 to 3,042
   * - Ingress FIFO of 96 records
     - 2,953 to 3,013
   * - Ingress FIFO of 128 records
     - 3,042 to 3,096
   * - Ingress FIFO of 64 records
     - 2,805

The stall comes from the spread of each batch's eight pages over six
slices: the busiest slice receives more records than its 32-record ingress
FIFO and the top's staging queue hold, and the receive stream waits on it
while the others run dry; the bucket store's write hold adds to it. Only
deeper buffering ahead of the table reaches 2,976 in the model. A
128-record ingress FIFO needs about 8,600 more flops a slice, which the
slice's die-area goal (46,000 um2, now 45,387) does not leave room for as
flops, and the bank-sharing variants stay below 2,976 and carry the review
findings of the design review's bucket-store section. None of them was
taken into the RTL, and the workload stays a listed miss.

Sign-off
--------

``slice-signoff-9`` is the slice's whole run with ``--record`` at d65d0dd,
on the rebuilt ``slice-route-5``, at ``-j 4`` (4,957 s, beside CI's run):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1696 s
   PASS  electrical   13 of 13 items passed, 1692 s
   PASS  bench        15 of 15 items passed, 2304 s
   PASS  ir           2 of 2 items passed, 3870 s
   PASS  drc          3 of 3 items passed, 4596 s
   PASS  mutants      2 of 2 items passed, 4945 s
   figures: bench_updates_per_kcycle=2501 ... power_mw=157.69 setup_slack_ns=0.008637 hold_slack_ns=0.003057
   SIGNOFF PASS rae_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``slice-signoff-8`` had passed the same way at afa59b2 on the first build,
with the bench before its steady-state window (155.97 mW). Both runs read
the same setup and hold slack.

``top-rev-signoff-8`` ran slack and electrical on the rebuilt
``top-rev-route-16`` and read exactly what ``top-rev-signoff-7`` had read on
the first build:

.. code-block:: text

   OPEN  slack        41 of 42 items passed, 710 s
         fail setup/func/SS: -0.04087 ns, u_core_config.counter[50]$_DFF_P_/QN to
              u_core_config.counter[62]$_DFF_P_/D; 3 of 49241 endpoints miss, by 0.07731 ns in all
   OPEN  electrical   7 of 13 items passed, 707 s
         fail slew/func/SS: 94 pins over; worst u_csr/rebuffer35433/A 0.7515 ns
   figures: period_ns=0.952 setup_slack_ns=-0.04087 hold_slack_ns=0.004311

The revised top's setup miss is new. Two of the 256 bits of
``u_core_config.counter`` (61 and 63) and a gate of its carry logic were
placed in the north band, east of the CSR block, about 450 um from the
rest of the counter in the south band; the path from ``counter[50]`` to
``counter[62]`` then carries about 360 ps of buffered wire. The base top
places every bit in the south band. The soft blockages that keep the top's
logic out of the north band do not bind global placement: nine gates of
the top's own logic sit in the north band east of the CSR block in the
revised top, one in the base.

Two trials on the revised top, in a scratch checkout and build folder,
were stopped at placement:

- A hard blockage over the north band beside the CSR block fails
  placement's legality check, since the rows' end caps and taps lie under
  it.
- Moving every placed cell in that part of the north band down into the
  band, after global placement and again after repair, took the placement
  stage's setup slack from -75 to -730 ps. Global placement leaves about
  300 cells there (305 in the trial), which legalization otherwise moves
  to nearby rows, so that nine stay in the layout of record; pulled 450 um
  south, they lengthened their wires, and the second pass found 1,177
  cells there.

A fix must move only the counter's logic, for example by a guide for
``u_core_config`` in the band; it was not built in this round. The
revised outline's placement later took the counters' logic back into the
band after global placement (``runs/top-rev-route-18.rst``).

Of the revised top's 94 slew pins at SS, 32 lie in the CSR block under
the shrunken north band, 44 at repair buffers, 7 at back-row slice inputs,
7 at band receivers and 4 at other gates. Hold is met at every corner in
both modes (+4.3 ps at FF), setup at TT by +124.9 ps.

``top-signoff-16`` is the top's whole run with ``--record`` at d65d0dd on
the rebuilt ``top-route-21``, at ``-j 10`` (7,321 s), after the slice's
run, whose power it counts:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1134 s
   OPEN  electrical   7 of 13 items passed, 1121 s
         fail slew/func/SS: 75 pins over; worst load_slew39939/A 0.4008 ns
   PASS  mutants      2 of 2 items passed, 1360 s
   PASS  power        4 of 4 items passed, 1621 s
   PASS  lvs          7 of 7 items passed, 2558 s
   OPEN  ir           0 of 2 items passed, 2958 s
         fail drop/VDD: 2.544 % (at most 2), 17.8 mV at u_slice0 (144.288, 405.357)
         fail drop/VSS: 2.6106 % (at most 2), 18.3 mV at u_slice3 (375.408, 186.813)
   PASS  routing      6 of 6 items passed, 4241 s
   PASS  drc          3 of 3 items passed, 6007 s
   PASS  clocks       16 of 16 items passed, 7304 s
   PASS  sdc          21 of 21 items passed, 7309 s
   OPEN  goals        1 of 2 items passed: bench_updates_per_kcycle 2501 (at least 2976)
   figures: ... power_mw=999.05 period_ns=0.952 setup_slack_ns=0.005055 hold_slack_ns=0.000182
   SIGNOFF OPEN rae_top (not signed off): 26 passed; open: ir, electrical, goals;
          not applicable: frozen, antenna, rebuilt, faults, record

Setup at SS is +5.1 ps (a ``mem2_bid`` input path), at TT +139.2 ps, and
hold +0.2 ps at FF in both modes, +10.6 ps at TT. ``top-signoff-15`` had
read the same slack and slew on the first build. The 75 slew pins at SS
are 32 landing-buffer inputs, 31 back-row slice inputs, 10 repair buffers
and 2 CSR gates, at the ends of the runs over the front row (62 in
``top-route-20d``, on the slice before the freeze; the same class of
pins, and the rise was not studied). The ir check was tried again, as the sign-off notes
advise for ``tool:`` rows: its worst points are still the centres of the
slices, where its model of a hardened block draws the slice's whole current
from the middles of the supply straps, so the rows stay ``tool:`` rows
(2.50% and 2.56% on ``top-route-19e``; the slice's power rose from 155.6 to
157.7 mW with the longer workload run).

Not run or not ended
--------------------

- On ``top-rev-route-16``: drc, power, ir and the function and logic
  checks (the RTL and netlist are the base top's) were not run.
  ``top-rev-signoff-9`` ran routing and lvs there at ``-j 8`` (1,556 s):
  lvs 7 of 7 and routing 6 of 6 pass, signal wire 2,935,800 um.
- A run of the revised top's slack and electrical groups beside the slice's
  whole run was killed by the kernel for lack of memory after 7 minutes and
  run again alone (``top-rev-signoff-8``).
- The slice's mutant survivor 19 (dispatch's age order) has no better test:
  the bench runs on the netlists too, so it cannot look inside dispatch,
  and no run pins the order in which drains of different pages are handed
  out.
