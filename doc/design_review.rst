Design review
=============

The plan was reviewed against the requirements before any design work, and
the changes that followed were reviewed again. Every finding came with a
failing case. Findings R1 to R10 are from the first review and S1 to S5 from
the second. Each fix is now part of the specification, and the last column
names the bench run (``+test=NAME``) or the flow run that covers it. Changes
made later, once the design had been built, follow in the second table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A page is handed to lane 0, which first reads its records. A second
       entry of the same page drains a few cycles later and goes to lane 1.
       Both read the line before either writes it, so one update is lost.
     - high
     - A page is held from the cycle of the hand-off until its last write
       response, and dispatch compares against holds made in the same cycle.
     - ``ordering`` (hot word in back-to-back one-flit batches, a page of 33
       records), message model
   * - R2
     - With the core in reset alone, a counter read waits for a snapshot
       that never comes and the AHB bus hangs. After the reset the core runs
       on reset values while the CSR reads back the programmed ones.
     - high
     - Counter reads end with ERROR while the core needs configuration, the
       configuration is sent again after a core reset, and ``fabric_rst_n``
       is used directly as HRESETn.
     - ``core_reset``, ``fabric_reset``, ``csr``
   * - R3
     - A queue's clock gate opens only on a push or pop, so its pointers see
       no edge during reset. Stale records are applied after the reset.
     - high
     - Each domain's reset is ORed into the enable of every clock gate.
     - ``core_reset``, four-state simulation after reset
   * - R4
     - A 64-flit batch often gives one slice 96 or more records, which its
       table takes at one a cycle. With only an 8-entry queue ahead of each
       table the workload reaches 2.80 records a cycle against 2.976.
     - high
     - A 32-record ingress FIFO in each slice, fed up to two records a cycle
       from a staging queue in the top. The staging queue was planned with
       four entries and has eight (C2).
     - ``workload``, ``one_slice``
   * - R5
     - Counted in full, a context holds a page for 350 cycles, 5.5 cycles an
       update, and contention for the port and the line buffer lowers the
       rate further.
     - high
     - Lines are read in first-touch order, each record is applied as its
       line arrives, and the context is freed at its last W beat. The
       line-buffer schedule is part of the budget.
     - ``workload``, lane budget in the specification
   * - R6
     - A held page at the head of the drained-page queue stops every lane
       behind it for about 250 cycles.
     - medium
     - Dispatch takes the oldest drained page that no hold covers.
     - ``ordering`` (one page in every batch)
   * - R7
     - 8-flit batches of 32 updates live about 350 cycles, so 16 slots carry
       only 1.46 records a cycle.
     - medium
     - None in the design, since the requirements fix 16 slots. The
       specification states the bound of about 17 to 24 flits.
     - ``short_batches``
   * - R8
     - A west pin at 330 um is legal in the base outline but lies in the
       northern tenth of the revised one.
     - medium
     - West and east pins sit below 0.9 x 0.96 of the base height, less one
       pitch, in both outlines.
     - floorplan check
   * - R9
     - With both memory windows of column 0 in its west half, one cut of the
       south band carries about 1,520 wires against 1,458 tracks.
     - high
     - Memory windows are centred on each slice, and the records are
       broadcast along the band to queues near each column.
     - first top-level global route
   * - R10
     - ``LANES`` = 4 needs 132 macros against the 108 required.
     - medium
     - ``LANES`` stays 3, and the planned size is corrected instead (C1).
     - ``slice-synth-1``, ``slice-synth-2``
   * - S1
     - Both resets are asserted and ``core_rst_n`` is released first. The
       core's reset state crosses while the CSR is still in reset, so the CSR
       never sends the configuration and ``rx_tready`` stays low.
     - high
     - The core keeps a ``configuration needed`` level. Its reset sets it, a
       completed load clears it, and the CSR sends whenever it sees it.
     - ``core_reset``, ``fabric_reset``
   * - S2
     - A page's last record waits in the bucket write skid while other lanes
       read. The entry drains, is handed out, and the lane's pair read reaches
       the bank before the skid write.
     - high
     - An entry enters the drained-page queue only when none of its writes
       waits in the skid.
     - ``short_batches``, ``ordering``, pipeline model
   * - S3
     - After a core reset in mid-traffic, a write response for a request from
       before the reset arrives on an ID that now serves another page, and
       releases its hold early.
     - high
     - ``core_rst_n`` must also reset the memory side and the stream peers,
       which discard open transfers before release. This is an integration
       requirement.
     - ``core_reset``
   * - S4
     - A back-row bus shifting half a window in the horizontal channel puts
       about 340 wires through one cut, 93% of the 364 tracks that the
       revised 10 um channel has.
     - medium
     - Back-row buses run straight south on M7 over the front row and shift
       in the south band, which was made 10 um taller, 50 um in all. The
       band has since grown further (C6).
     - floorplan check, first top-level global route
   * - S5
     - A fabric reset during an open configuration transfer clears the
       transfer data register while the core still captures it, so the core
       loads the reset word.
     - medium
     - The transfer data register is not reset by ``fabric_rst_n`` and loads
       only while the request and the synchronized acknowledge are both low.
     - ``fabric_reset``, ``csr``

Changes after the reviews
-------------------------

These changes alter the plan. Each was made on a case that failed in a run or
a bench test, and each is now part of the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - At three lanes the first synthesis gave 100,327 cells a slice and
       68,526 at the top, against the planned 55,000 and 30,000. Half of
       the slice's registers are the lane contexts' record copies
       (16,704 flops), and the planned die cannot hold six such slices.
     - high
     - ``LANES`` stays 3 (108 macros). The planned size is about 91,000
       cells a slice and 69,000 at the top, about 615,000 in all.
     - ``slice-synth-2``, ``top-synth-2``
   * - C2
     - A staging-queue entry comes back to the unpack four cycles after it
       is written. With four entries a bench of the top with behavioural
       slices took 0.63 flits a cycle against 0.744 at line rate.
     - high
     - Eight entries in each staging queue, which gave 0.93 flits a cycle
       on the same bench.
     - ``workload``, ``one_slice``
   * - C3
     - Eight chains a slice held 4,328 flops each (``slice-place-2``), and
       the top's 15 core chains 1,310 each (``top-groute-1``), against about
       1,000.
     - medium
     - 40 chains a slice (864 to 885 flops), 23 core chains and one fabric
       chain at the top (at most 988 flops), ``scan_in[263:0]``.
     - floorplan check on ``slice-place-3`` and ``top-place-2``
   * - C4
     - The slices apply their reset three cycles after their pin, while the
       top's units and ports took the synchronized reset at once. On commit
       5564aef the ``core_reset`` run failed on a memory request in the
       first cycles of a core reset.
     - high
     - The slices get the reset through one register, and each top unit
       through its own register three stages after the slices' pin, so both
       enter and leave reset on one edge. ``rx_tready``, ``rpl_tvalid`` and
       every memory-port valid and ready are gated by the synchronized reset
       and close on its first edge. ``core_rst_n`` is held low for at least
       eight cycles.
     - ``core_reset``
   * - C5
     - At 62% the synthesized slice is 221.62 x 205.20 um
       (``slice-place-4``), not 160 x 147 um, so six slices and their
       channels overrun the planned 528 x 377 um die, and the plan's pin
       bound no longer matches the height.
     - high
     - The die follows from the slice abstract at 1.4:1, 751.09 x 536.49 um.
       The west and east pins stay below 463.05 um, and the revised outline
       gives up 21.60 um.
     - ``top-place-2``, floorplan check
   * - C6
     - At 50 um the south band could not hold the top's logic. Its busiest
       cut asked for 1,737 wires against 1,721 free M4 and M6 tracks
       (``top-groute-1``). With the logic kept out of the rows and channels,
       a 70 um band overflowed by 128,098 tracks.
     - high
     - The south band is 84 um. Its height is not settled, since the routes
       of ``top-place-3b`` still overflow by 34,773 tracks.
     - ``top-groute-1``, ``top-place-2``, ``top-groute-3b``

Bucket store bank arbitration
-----------------------------

At this review the bench's earlier measurement window gave 2,574 updates
per 1,000 cycles against 2,976 (2,501 in the steady-state window of the
RTL freeze). We measured where the cycles go in the cycle model of the
reference model (``WorkloadModel``), fed with the bench's own ``workload``
stimulus, which gives 2,562. With the lanes reading pairs in every cycle, the
bucket store settles into two pair reads and two writes in four cycles, and
each write leaves the other bank idle, so the table is held in two cycles of
four. The page hash is within 0.15% of uniform, and over 40 seeds the busiest
slice holds 56.8 of 288 pages with this hash, with a multiply-shift hash and
57.2 with a mixing hash. The extra pages of the busiest slice are the spread
of random pages, which no fixed hash removes.

We proposed that each bank take its own oldest waiting write in a cycle
without a pair read, from the skid head, the second skid entry and the
table's write. The model gives 2,897 on seed 1 and 2,842 over eight seeds,
still short of 2,976. With the pages of each batch spread evenly by hand it
gives 3,757, so the imbalance costs more than the change gains.

The proposal was reviewed by a reviewer with no part in it, from the
requirements, the plan and the proposal alone. The findings:

.. list-table::
   :header-rows: 1
   :widths: 5 60 15

   * - Case
     - Finding
     - Severity
   * - W1
     - A younger write of an entry can reach its bank before an older one,
       so a readiness rule that waits for the entry's last index releases
       the entry a cycle early. The rule must compare the entry against the
       skid head, the second entry and the table's write.
     - must fix
   * - W2
     - A page that fills one entry and opens a second can have the second
       entry's writes land first. If dispatch ever passes an older drained
       entry of the same page, the second entry is applied to memory first.
     - must fix
   * - W3
     - A pair read can be refused two cycles in a row. The bound and the
       whole write table belong in the specification.
     - should fix
   * - W4
     - A core reset with a full skid still drives both banks' write
       enables in its first cycle. The specification must say that these
       rows are freed and rewritten before any read, or gate the enables.
     - should fix
   * - W5
     - The gain is plausible, but the requirement is still missed by 2.7% on
       seed 1 and 4.5% on the mean of eight seeds, and the worst of 40 seeds
       is not given.
     - must fix
   * - W6
     - The pair-read grant now also selects the next state of both skid
       entries and both write enables. Its slack at SS must be read before
       the RTL is written.
     - should fix
   * - W7
     - The pipeline model's liveness is undecided in both full runs (300 s
       and 600 s), and the one-marker cut misses two cover points. Bounded
       waits checked as safety invariants are suggested instead.
     - blocking
   * - W8
     - No mutant yet shows that the model sees the new reordering. Mutants
       for W1 and W2 and cover points for both cases are needed, and each
       counterexample becomes a bench test.
     - must fix
   * - W9
     - The stall rules that the pipeline model now follows (the registered
       table write, the lane's beat queue, the apply's turns) are not stated
       in the plan.
     - should fix
   * - W10
     - The hash evidence supports a narrower conclusion: no fixed hash can
       remove the imbalance. The per-batch spread and the workload figure
       of each hash should be given.
     - should fix

The change is not taken into the RTL. W7 blocks it, and W1, W2, W5 and W8
must be closed first. The workload goal stays open in the pending list with
its steady-state figure and cause.

Table overflow rule and memory-port readies
-------------------------------------------

The overflow drain of the open-page table and the gating of the memory
ports' readies after a core reset (see RTL freeze in the specification) were
reviewed by a reviewer with no part in them, from the requirements, the plan,
the change and the RTL. The reviewer worked the cases in the project's cycle
model and in the bench on copies of both RTL versions. No deadlock, loss of
order or lost transfer was found: a drained entry always frees, since the
lanes, the memory, the write responses and the reply writes never wait on the
table, a close marker, a batch slot or the gather. The findings:

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 25 17

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - T1
     - A page that appears in every 64-flit batch drains at each close
       marker with that batch's few records, and each drain waits for the
       page's hold of about 230 cycles while batches arrive every 86. Its
       drains fill the table and the receive stream then moves about one
       batch per hold: 1,094 updates per 1,000 cycles with one record of the
       page a batch, 996 with eight, against 2,101 without it (805 and 342
       under the rule before). The change neither causes nor mends it.
     - high
     - Not fixed. A marker could leave open the entry of a page whose
       earlier drain still waits in dispatch, and drain it when that drain
       is handed out. The limit is stated in the specification and stays
       open.
     - none yet
   * - T2
     - With 17 or more pages streamed into one slice in turn, the table is
       all open at each new page, and the oldest entry belongs to the page
       that comes next, so every drain holds one record (17 pages take
       20,363 cycles against 3,505 for 16), under both rules.
     - medium
     - The specification states the limit. A larger table would be needed,
       and the requirements fix 16 pages.
     - none yet
   * - T3
     - No bench run failed without the table change.
     - medium
     - The ``two_pages`` run streams two pages into one slice and fails
       below 91 updates per 1,000 cycles.
     - ``two_pages``
   * - T4
     - No bench check failed without the ready gating, since the memory
       model offers nothing in the four edges after the release.
     - medium
     - The bench checks that every memory port's valids and readies stay
       low until six ``core_clk`` edges after the pin is released.
     - ``core_reset``
   * - T5
     - The ``drains`` and ``random`` runs are in neither run list, and under
       the new rule the held-page part of ``drains`` no longer reaches two
       waiting drains of one page. ``ordering`` still reaches eight.
     - low
     - Not changed. Drain order stays covered by ``ordering``.
     - ``ordering``
   * - T6
     - The RTL freeze section named layouts for which no run record existed
       yet.
     - low
     - The records of the layouts from the freeze commit are in ``runs/``.
     - ``runs/``
