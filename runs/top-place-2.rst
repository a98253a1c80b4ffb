Top placement and global route after the reset and scan changes
================================================================

``rae_top`` was synthesized again from the RTL with the fixed burst fields,
forty scan chains a slice and the registered reset distribution, with the
slice as a black box timed by its placed slow view. It was then floorplanned,
placed and globally routed at full size around six instances of the placed
slice abstract (220.32 x 203.04 um, the views with strong output
drivers). Timing is at SS in the functional mode with 5% OCV, 30 ps setup
uncertainty and ideal clocks, with wires estimated from placement or from the
global routes. The slice view and the SRAM views behind it are estimates, so
every slack here is one.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-groute-1
     - top-place-2
   * - Die
     - 737.48 x 526.77 um, 70 um south band
     - 745.04 x 532.17 um, 84 um south band
   * - Cells (without taps and slices)
     - 88,515
     - 88,350 (15,049 um2)
   * - WNS at placement
     - -741 ps
     - -22 ps (TNS -77 ps, ``u_rx_unpack.space``)
   * - WNS on the global routes
     - -988 ps
     - -357 ps
   * - TNS on the global routes
     - -281.5 ns
     - -44.4 ns
   * - Global route overflow
     - 14,612 tracks, 0.9% of the die above 100%
     - 31,636 tracks, 1.9% of the die above 100%
   * - Longest scan chain
     - 1,310 flops (fails)
     - 988 flops (passes)
   * - SLVT
     - not counted
     - 4.8% of cells

Causes and fixes
----------------

The reset pin reached 20,000 flops through the synchronizer's scan bypass in
one cycle, because OpenSTA keeps a mux arc whose output is not constant. The
bypass is now the kit cell ``u_core_reset_sync.u_bypass`` (AO21, giving
``(scan_mode & pin) | stage2_n``), and the functional SDC disables its pin arc
with a written reason. The shift SDC keeps it timed. The pin now reaches only
the two synchronizer stages (recovery slack +53 ps on the routes, since
the synchronizer now stands in the middle of the band, where the ports that
it closes pull it).

The slice chains crossed the top from the west edge in the functional mode
(-988 ps). With ``scan_en`` held at 0 no flop takes SI and nothing reads the
scan outputs, so the functional SDC bounds every scan port to the shift
period (``set_max_delay 10000``) with hold still checked. The shift SDC times
them at 10 ns. Both SDCs use the new indices: slices 0 to 239, the top's core
chains 240 to 262, the fabric chain 263.

The back-row W bus missed by 907 ps. Its wires ran 600 um through congested
gcells behind BUFx2 repeaters, and the flow had no setup repair at all, only
design repair. Placement now ends with ``repair_timing -setup``, the slices
drive their outputs with BUFx12f, and the placement estimate takes M4's
values for horizontal wires and M7's for vertical ones. With M6 for the band,
the band's long runs came out 300 ps slower on the global routes than at
placement.

The remaining misses sat in the top's own RTL (table in the next section).
After those fixes, timing-driven placement pulled the batch table and the
gather, 8,300 cells, into the 14 um channel between the rows, and overflow
rose to 154,110 tracks. A soft blockage now covers the rows, channels and
side margins, and the north band outside the CSR region. Repair's buffers
may still stand there. With all the logic in the 70 um band, the band itself
overflowed (128,098 tracks), and with the north band left open its cells
pulled hundreds of wires down the back row's channels (199,690 tracks). The
band is now 84 um, which the plan foresaw for an overflowing band, and the
staging queues' regions are 70 um wider each side than their record pins
(40 before), so that their flops fill about half of them.

RTL changes for timing
----------------------

Each was seen as a failing path first, on the routes of top-groute-1 or at
one of this work's placements. Ports keep their function, and only latency
inside the top changes.

.. list-table::
   :header-rows: 1

   * - Module
     - Path that missed (start, end, depth)
     - Change
   * - ``rae_reply_gather``
     - slice ``gather_rdata`` to ``lane_value`` through the lane steering of six slices (-276 ps), and ``gather_rvalid`` to ``order_read`` and ``outstanding`` (-128 ps)
     - read data and valid registered on arrival (``response_valid``, ``response_data``); every count runs on the registered response
   * - ``rae_reply_gather``
     - ``order`` (completion queue) through ``read_batch``, the table's 16:1 selection and back into ``fetch_owner`` (-324 ps, about 20 levels)
     - the batch table registers its read; a batch starts once the queue head has stood for a cycle (``head_settled``)
   * - ``rae_reply_gather``
     - ``flit_owner`` (was ``fetch_owner`` through a 32:1 mux) to ``issue``, ``order_write``, ``gather_addr`` (-158 ps)
     - the eight owners of the current flit are loaded with ``pending``; one address register for each slice
   * - ``rae_top``
     - slice 4 ``gather_rdata`` to ``response_data`` (-163 ps, no logic)
     - one more response register for each back-row slice (``g_response``)
   * - ``rae_top``
     - ``gather_addr`` to a back-row slice (-41 ps)
     - one more request register for each slice (``slice_gather_valid``, ``slice_gather_addr``)
   * - ``rae_batch_table``
     - slice ``done_*`` to ``done`` (-17 ps)
     - ``slice_done`` and ``slice_done_batch`` registered before the slot decode
   * - ``rae_staging_queue``
     - slice ``in_credit`` through the credit adder (-22 ps); ``send_count`` to the unpack's ``space``
     - ``credit_return`` registered; ``freed`` registered
   * - ``rae_core_config``
     - slice ``stat_line_read`` to ``line_read_q`` (-234 ps); ``stat_dropped`` to the 32-bit counters (-205 ps)
     - event pins taken through two stages; increments registered before the counters
   * - ``rae_top``
     - ``core_ready`` to ``rx_tready`` (-220 ps) and ``flit_accepted`` (-156 ps)
     - ``rx_enable``, a copy of ``core_ready`` beside the receive port
   * - ``rae_top``
     - ``reset_slice_n`` to the six slices' ``core_rst_n`` (-153 ps)
     - one ``reset_slice_n`` register for each slice

An input register stage on each staging queue (2,784 flops) was also tried
for the unpack's broadcast along the band. It lengthened the core chains to
1,101 flops, and without it overflow was lower (6,305 against 14,164 tracks)
and the routes' slack better, so it was taken out again.

Runs
----

.. list-table::
   :header-rows: 1

   * - Step
     - Placed WNS (ps)
     - Overflow (tracks)
     - Routes' WNS (ps)
   * - new RTL and constraints, flow as before (old slice view with the new ports)
     - -324
     - not routed
     - not routed
   * - setup repair after placement
     - -89
     - not routed
     - not routed
   * - gather, table, queue and configuration registers
     - -45
     - 154,110
     - -433
   * - soft blockage over the rows and channels
     - 0
     - 128,098
     - -459
   * - 84 um band, new slice views, north band open
     - 0
     - 199,690
     - -723
   * - north band blocked outside the CSR region
     - -1
     - 55,751
     - -315
   * - M4 and M7 in the estimate, wider queue regions
     - 0
     - 14,164
     - -126
   * - staging queue input registers taken out
     - 0 (worst +62)
     - 6,305
     - -122
   * - ports closed by the synchronized reset (RTL changed beside this work)
     - -268
     - 49,543
     - -583
   * - CSR gates allowed 60 um beside its region
     - -163
     - 30,065
     - -344
   * - a second response register for each back-row slice
     - -37
     - 43,894
     - -488
   * - north band closed again, CSR gates joined to its region
     - 0 (worst +47)
     - 4,149
     - -182
   * - unit reset stage taken from ``reset_slice_n[0]`` again (this run)
     - -22
     - 31,636
     - -357

The first four rows used the earlier slice abstract with its pins changed to
the new ports, since the new views came later. A setup repair on the global
routes was also tried: its 9,000 buffers went into the front row's channels
and overflow rose to 67,635 tracks (routes' WNS -187 ps); moved into the band
they no longer helped (38,852 tracks, -372 ps). The flow keeps the plain
global route.

What remains
------------

This run's RTL also holds a change made beside this work: every handshake
at the south pins is now gated by the synchronized core reset
(``port_open``), so that the ports close on the first edge of a reset. That
path met at placement (+114 ps to ``mem5_bready``), but the same flow on the
new netlist placed differently, and the band's overflow and the routes'
slack moved by more than any setting changed here. The run before it, on the
RTL without that gating, met at placement with 6,305 tracks of overflow. The
flow is not yet robust against such small changes of the netlist.

Worst endpoints on the routes of this run::

   gather_rdata[13]$_DFFE_PP_/D                  879.73 1237.20 -357.47 (VIOLATED)
   u_mem_port2.u_w.out_data[154]$_DFF_P_/D       882.02 1195.35 -313.33 (VIOLATED)
   gather_rdata[17]$_DFFE_PP_/D                  889.68 1175.19 -285.51 (VIOLATED)
   u_csr.snapshot_value[22]$_DFFE_PP_/D          895.19 1071.99 -176.80 (VIOLATED)
   u_csr.snapshot_select[1]$_DFFE_PP_/D         1912.76 2114.27 -201.51 (VIOLATED)

The run before this one differs from it in one register's input: the first
stage of the unit reset had been fed from ``core_reset_n`` instead of
``reset_slice_n[0]`` while the slice reset was split, which put the top's
units a cycle ahead of the slices. With that slip corrected the placement
came out differently and the routes lost 175 ps and 27,000 tracks. The two
runs show how far the flow still swings on a change of one net.

In an earlier run slice 4's read data missed at placement by 163 ps at the
gather's response register. The back-row slices' read data now take a second
register in ``rae_top`` (195 flops), placed towards the slice, and the longest
core chain grows from 980 to 988 flops.

In the run before this one the worst route (-488 ps) left a staging queue
flop in the band at (256, 56), ran up the channel between slices 0 and 2 to a
buffer at (256, 396), on to an inverter in the north band at (301, 506), and
back down to slice 2's pin at y = 301. The opening that the blockage had left
60 um either side of the CSR region took that gate, because the placer counts
wire length across the back-row slice as if the slice were not there. The
north band is closed again outside the region, and the gates whose nets
reach only CSR cells and AHB pins join the region. That caught only six
gates, but with the band closed the AHB paths met this time (+162 ps on the
routes) and the crossings' held data missed by 72 ps at most. In the final
run they missed again.

The AHB paths depend on where the CSR's unnamed gates land. In one run with
the north band closed they went to the south band, and an AHB read ran to
the band and back (-268 ps at ``ahb_hrdata[2]``). Results swing by hundreds
of picoseconds and tens of thousands of tracks between netlists that differ
by a few hundred cells (table of runs), so the flow is not yet robust.

Early sign-off
--------------

``make early-top`` stops at once, because the slice's ``[[macro]]`` entry in
the top's configuration gives only slow and fast views::

   ERROR sdc          0 of 1 items passed, 0 s
           error run: a macro's lib has no entry for TT, typical or typical

Run from a scratch copy of the configuration that named the slow view as the
typical one as well, on this run's placed DEF, lock, placement (taps),
constrained (19 of 19) and exceptions (3 of 3) passed. Before that, the two
case analyses of each mode had no reason and the fabric clock had no hold
uncertainty; both are in the SDCs now. The rest of sdc fails on entries that
the configuration lacks, not on the SDCs::

   fail derate/func: u_slice0, u_slice1, u_slice2 and 3 more: derated 5%, with a typical view only
   fail input_delay/func: fabric_rst_n: no [[timing.port]] gives input_ns
   fail output_delay/func: err_format, err_memory, irq: no [[timing.port]] gives output_ns
   fail driver/func: ahb_haddr[0], ... and 2473 more: driven by BUFx4_ASAP7_75t_L, and no [[timing.port]] gives its driver
   fail load/func: ahb_hrdata[0], ... and 3013 more: no [[timing.port]] gives load_ff (the SDC has 10)
   fail input_delay/shift, output_delay/shift, driver/shift, load/shift: the same for the shift mode

The derate item may come from the scratch copy, which gave the slow view as
the typical one.

What failed or was not checked
------------------------------

- Placement meets the target (-22 ps against -48 ps). The routes miss by
  357 ps (TNS -44.4 ns), and 31,636 tracks overflow against nearly none
  wanted. The AHB and crossing paths miss again on the routes (-202 ps and
  -177 ps), because the CSR's unnamed gates landed away from it.
- A repair on the global routes was tried twice and left out (above).
  Sizing alone on the routes changed 8 cells and gained nothing.
- Only six of the CSR's unnamed gates join its region. Most of them also
  reach unnamed gates, which the two passes do not follow.
- The early sign-off fails until the configuration gives the slice a typical
  view and the ports their drivers, loads and shift-mode delays.
- No clock tree, detailed routing or hold analysis was run. The setup repair
  also inserted hold buffers on ideal clocks, which the tree will change.
- The south band grew to 84 um, so the die is 745.04 x 532.17 um. The plan's
  band height and die size are not yet updated.
- The extra registers add latency inside the top (listed above). The bench
  was not run on them here.
