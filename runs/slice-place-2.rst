Slice placement at full size
============================

The slice was floorplanned at 61.5% utilization (cells, taps excluded, and
macros over the core) and placed with timing-driven global placement. The
eight scan chains were stitched by location, 4,328 or 4,329 flops each, all on
``core_clk``. Timing is at SS in the functional mode, with 5% OCV on cells and
nets, 10% on the SRAMs and 30 ps setup uncertainty, with ideal clocks and
wires estimated from placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Steps after global placement
     - WNS (ps)
     - TNS (ps)
     - Cells
   * - slice-place-1
     - stitching, design repair, detailed placement
     - -80.96
     - -5,251
     - 107,933
   * - slice-place-2
     - as above, with setup repair before detailed placement
     - -11.54
     - -27.35
     - 108,878

Cause
-----

In the first run the worst paths were the chain end to ``scan_out[0]`` (-81 ps)
and ``mem_rvalid`` to the 256 data registers of the R channel's register slice
(-55 ps):

::

   620.0  620.0 ^ input external delay
    10.1  630.1 ^ mem_rvalid (in)
    60.5  734.2 ^ _115580_/Y (AND3x2_ASAP7_75t_L)
    20.0  831.2 ^ rebuffer12145/Y (BUFx12f_ASAP7_75t_L)
   115.6  946.8 ^ _128303_/Y (AO332x1_ASAP7_75t_L)
                 -55.2   slack (VIOLATED)

The chains now start and end at the west edge, where their ports are, and a
setup repair follows stitching. Both paths then meet.

Remaining paths
---------------

Three endpoints still miss. All run inside a lane, from the prefetch read
index to the prefetch register's last-record flag
(``rae_lane``, ``g_prefetch``):

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack (ps)
   * - ``g_lane[1].u_lane.fetch_index[1][2]``
     - ``g_lane[1].u_lane.g_prefetch[1].last``
     - -11.5
   * - ``g_lane[0].u_lane.fetch_index[1][4]``
     - ``g_lane[0].u_lane.g_prefetch[1].last``
     - -8.2
   * - ``g_lane[1].u_lane.fetch_index[0][1]``
     - ``g_lane[1].u_lane.g_prefetch[0].last``
     - -6.7

The path has 25 cells between the two flops. In one cycle it selects a
record pair from the 16 pairs of the record store, takes one record of the
pair, looks its line up in the 64-entry ``index_of_line`` table, looks that
line's last record up in the 32-entry ``last_record_of`` table and compares it
with ``fetch_index``. The two single-cycle loops (the open-page table and the
lanes' ``result_value`` forward path) meet, so no cell was swapped to SLVT.

What was not checked
--------------------

Clock tree, routing, hold at FF and the shift mode were not run on this
layout. The figures rest on the typical-only SRAM views and are estimates.
