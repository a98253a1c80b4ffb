Slice trial synthesis at full size
==================================

The first synthesis of ``rae_slice`` with ``LANES`` = 3 gave 100,327 cells,
34,631 of them registers, against the planned 50,000 cells and 5,000 for the
ingress FIFO. Registers are kept one for one with the RTL, and every flop is
counted as the scan flop that it becomes in the floorplan.

.. list-table:: Registers by unit
   :header-rows: 1

   * - Unit
     - Registers
   * - Lanes, record store (``g_records``, 3 x 2 contexts x 32 records x 87 bits)
     - 16,704
   * - Lanes, line tables (``g_tables``)
     - 4,416
   * - Ingress FIFO
     - 3,845
   * - Lanes, write queues
     - 1,560
   * - Memory arbiter and its register slices
     - 1,285
   * - Open-page table
     - 1,170
   * - Dispatch
     - 1,068
   * - Everything else
     - 4,583

Cause
-----

Each lane context copies all 32 records of its page from the bucket store into
flops, although the bucket store already holds them and can be read again. The
copy is half of the slice's registers. The cell count sits at the slice's
cell limit of 100,000 before any buffer or clock tree cell is added, and the
placed slice already has 108,878 cells.

Consequence for the floorplan
-----------------------------

At 62% starting utilization the slice core becomes 219.5 x 203.0 um (die
223.8 x 207.4 um), not 160 x 147 um. Six such slices and their channels do not
fit the planned 520 x 372 um die.

Fix that follows
----------------

The lane's record store should read records from the bucket store when a
context needs them, as the bucket store's pair read already allows, or hold
them in the line buffer. That removes some 16,000 registers and brings the
slice near the planned size. It is an RTL change and was not made here.
