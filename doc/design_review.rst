Design review
=============

The plan was reviewed against the requirements before any design work, and
the changes that followed were reviewed again. Every finding came with a
failing case. Findings R1 to R10 are from the first review and S1 to S5 from
the second. Each fix is now part of the specification, and the last column
names the bench run (``+test=NAME``) or the flow run that covers it.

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
       table takes at one a cycle. With 8-entry queues the workload reaches
       only 2.80 records a cycle against 2.976.
     - high
     - A 32-record ingress FIFO in each slice, fed up to two records a cycle
       from a four-entry staging queue in the top.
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
     - ``LANES`` stays 3, and the planned size is corrected instead.
     - trial synthesis record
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
       in the south band, which is about 10 um taller in the base outline.
     - floorplan check, first top-level global route
   * - S5
     - A fabric reset during an open configuration transfer clears the
       transfer data register while the core still captures it, so the core
       loads the reset word.
     - medium
     - The transfer data register is not reset by ``fabric_rst_n`` and loads
       only while the request and the synchronized acknowledge are both low.
     - ``fabric_reset``, ``csr``
