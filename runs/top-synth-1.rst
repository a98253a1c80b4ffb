Top trial synthesis
===================

``rae_top`` was synthesized with the slice as a black box, timed by the slow
view written from the placed slice. It gave 68,526 cells, six of them the
slice instances, and 22,542 registers, against the planned 30,000 cells and
the top's cell limit of 60,000.

.. list-table:: Largest register groups
   :header-rows: 1

   * - Unit
     - Registers
   * - Staging queues, six slices
     - 7,050
   * - Batch table
     - 2,480
   * - Memory-port register slices, W channel, each of six
     - 580
   * - Memory-port register slices, R channel, each of six
     - 528
   * - Receive and reply stream register slices, each of their two stages
     - 529

The estimate of synthesis misses the clock by 22 ps, on the path from the R
channel's skid register of memory port 0 to ``mem0_rready``, which is an
output driven through logic rather than straight from a register.

Fix that follows
----------------

The top's RTL was still changing during this run. The count must come down by
some 9,000 cells to meet the limit, and ``mem*_rready`` should leave from a
register, since the port budget of 480 ps leaves little inside the block.

Not checked
-----------

The top was not placed here. Slice outputs that the slice ties to constants
(``mem_wstrb``, ``mem_arlen``, ``mem_arsize``, ``mem_arburst`` and the same on
AW) have no timing arc in the slice view, which leaves 348 of the top's
register inputs unconstrained.
