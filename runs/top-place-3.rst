Top placement with the CSR kept as a module
===========================================

The top was built from a clean checkout at commit 6343736, as CI builds it,
after the lane change had made each slice 221.616 x 205.200 um and the die
751.086 x 536.490 um. Timing is at SS in the functional mode with 5% OCV,
30 ps setup uncertainty, ideal clocks and the slice's placed slow view, so
every slack here is an estimate.

Cause
-----

Placement missed by 244 ps on one path, from the CSR's address register to an
AHB read-data pin::

   u_csr.data_address[3] -> ahb_hrdata[1]    slack -155.6 ps (report after repair)
   wns -243.78 ps

The CSR region of the north band holds cells by name, and synthesis had
flattened the CSR, so its read-mux gates carried no name and were placed in
the south band among the logic that shares their nets. The earlier run
(``top-place-2``) had met only because those gates happened to stay north.

Fix
---

Synthesis now keeps ``rae_csr`` as a module, built in place with the timing
of the whole design. All 416 of its cells then carry the ``u_csr/`` prefix
and go into the region under the AHB pins. The gate-joining passes of the
placement script found nothing more to add.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-3a
     - top-place-3b
   * - Cells (without taps and slices)
     - 87,414
     - 88,160
   * - WNS / TNS at placement
     - -243.8 ps / -243.8 ps
     - 0 / 0
   * - SLVT
     - 6.56%
     - 4.55%
   * - WNS on the global routes
     - -447.7 ps
     - -268.7 ps
   * - Overflow on the global routes
     - 32,883 tracks
     - 34,773 tracks, 3.4% of the die above 100%
   * - fabric_clk on the global routes
     - not reported
     - met by 425 ps

What is open
------------

The global routes still overflow in the south band, and the worst ends on
them are staging-queue entries (-266 ps), whose record wires detour round the
band's crowded cuts. The band's logic (the port register slices and the
staging queues, about 22,800 flops) is the next thing to reduce or spread
before detailed routing is tried. No clock tree, hold repair or detailed
route was run.

Band cut counts
---------------

Wires crossing vertical cuts of the south band on M4 and M6, from the guides of
``top-groute-3b``, against the band's free tracks (1,749 on M4 and 1,147 on M6
between the straps):

.. list-table::
   :header-rows: 1

   * - Cut x (um)
     - 33.1
     - 143.9
     - 254.7
     - 264.7
     - 375.5
     - 486.3
     - 496.3
     - 607.1
     - 717.9
   * - M4 and M6 use
     - 30.6%
     - 37.7%
     - 59.3%
     - 58.1%
     - 52.8%
     - 57.4%
     - 65.1%
     - 31.6%
     - 7.4%

The cuts themselves have room, so the overflow is local: it sits in the lowest
rows of the band, where the port register slices meet their pins, and at the
mouths of the channels (``doc/images/rae_top_congestion.png``).
