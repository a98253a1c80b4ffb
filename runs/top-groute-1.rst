Top floorplan, placement and first global route
===============================================

``rae_top`` was floorplanned, placed and globally routed at full size around
six instances of the placed slice abstract (223.78 x 207.36 um). The netlist
was synthesized from the working top RTL by the project's synthesis script
with the slice as a black box: 68,061 cells, 19,752 of them registers. Scan
flops were swapped in after the floorplan and the top's 16 chains stitched by
location after global placement. Timing is at SS in the functional mode with
ideal clocks, the slice's placed slow view, and wires estimated from placement
or from the global routes, so every figure here is an estimate.

The run decided the height of the south band. The plan gave it 50 um, 10 um
more than the first plan, so that the back-row buses make their shift in the
band instead of in the horizontal channel. At 50 um it overflowed, and the band
is now 70 um.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Base outline
     - Revised outline
   * - Die
     - 737.48 x 526.77 um (1.400:1)
     - 737.48 x 505.71 um
   * - South band
     - 69.93 um
     - 69.93 um
   * - Vertical channels
     - 9.99 um
     - 9.99 um
   * - Horizontal channel
     - 13.77 um
     - 9.72 um
   * - North band
     - 28.35 um
     - 11.34 um
   * - West and east margins
     - 23.08 um
     - 23.08 um
   * - South pin pitch
     - 0.128 um, M5 and M7 in turn
     - same positions
   * - Highest west or east pin
     - 452.94 um, below the bound of 454.65 um
     - same positions
   * - Utilization after placement
     - 75.8% of the core with the slices, top cells 14.5% of the rows
     - not placed

The height follows from the rows: the 70 um band, two slices, the 14 um
channel and a 28 um north band make 526.8 um, and 1.4:1 then gives 737.5 um of
width, which leaves 23 um at the west and east edges. The north band is 28 um
so that about 11 um is left for the CSR block once the revision takes its
21 um strip and the back row moves 4 um south. In the revised floorplan
all 5,375 south, west and east signal pins keep their base positions, and the
86 north pins keep their x positions.

The south pitch is the widest multiple of 16 nm (the common grid of the M5
and M7 tracks) at which the 5,238 pins fit between 10 um clearances at the
corners. Each layer then carries a pin every 0.256 um, one in 5.3 M5 tracks
and one in 4 M7 tracks.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Band
     - Overflow (tracks)
     - Die above 100%
     - Wire length (um)
     - Busiest cut, M4 and M6
     - WNS placed / routed (ps)
     - TNS routed (ns)
   * - 50 um band, regions over the whole band
     - 50 um
     - 539,989
     - 15.0%
     - 3,820,097
     - not counted
     - -555 / -742
     - -944
   * - 50 um band, band split, lower density
     - 50 um
     - 979,981
     - 19.9%
     - 4,832,406
     - 1,737 wires, 100.9%
     - -2,470 / -2,961
     - -4,706
   * - 70 um band
     - 70 um
     - 232,249
     - 7.2%
     - 3,721,949
     - 1,814 wires, 75.4%
     - -980 / -1,151
     - -832
   * - 70 um band, repeaters out of the front-row channels
     - 70 um
     - 23,608
     - 1.3%
     - 2,859,368
     - 1,424 wires, 59.2%
     - -741 / -1,049
     - -284
   * - as above, slices not widened for the router
     - 70 um
     - 14,612
     - 0.9%
     - 2,853,441
     - 1,413 wires, 58.7%
     - -741 / -988
     - -282

The first three runs were timed without the slice view, so their slacks leave
out the paths into and out of the slices. The dies were 711.4 x 508.1 um (50 um
band) and 726.5 x 518.9 um (70 um band, 20 um north band). The last two rows
have the 28 um north band and a die of 737.5 x 526.8 um, so part of their gain
comes from the 11 um of extra width. The last row is the flow as it stands
(run ``top-groute-1`` in the table of runs).

Cause and fix
-------------

At 50 um the band could not hold the top's own logic. The placer keeps every
cell out of a region that is not its member, and the port register slices and
staging queues took most of the band, so about 20,000 cells went into the
channels and side margins. Their wires then crossed the band and the channels
at random, and the busiest cut asked for 1,737 wires against 1,721 free M4 and
M6 tracks (1,040 on M4 and 681 on M6 between the straps). The band grew to
70 um, which gives 2,405 free tracks, and the regions were sized to what they
hold: the port register slices take the lower quarter under their pins, the
staging queues two strips in the upper fifth under their slices' record pins,
and the middle is left to the unpack, batch table and gather.

The remaining overflow sat in two columns over the front row, along its
vertical channels. Repair put the slew buffers of the wires to the back row
halfway along them, over a front-row slice, and legalization heaped about
2,000 of them into the two 10 um channels. The wires then came down into the
channels from M7 and overflowed onto the slices. The placement estimates now
take the M6 and M7 values (the layers on which these wires run), which cut the
repair's buffers, and every cell left beside the front row after repair is
moved down to the top of the band before legalization. Overflow fell from
232,249 to 42,201 tracks on the same die, and to 23,608 tracks with the 28 um
north band. The first runs also widened each slice by one gcell for the router
(``set_macro_extension 1``), a setting that had not been tried without.
Without it overflow fell to 14,612 tracks.

Soft blockages over every channel and both side margins were tried too. They
pushed 5,400 cells into the north band, and overflow rose to 1,238,320 tracks,
so only the two front-row channels are blocked now.

Band cut counts
---------------

Wires that cross a vertical cut of the south band on a horizontal layer, from
the global route's guides, against the M4 and M6 tracks of the band less the
M6 straps:

.. list-table::
   :header-rows: 1

   * - Cut x (um)
     - Where
     - M2
     - M4
     - M6
     - M4 tracks
     - M6 tracks
     - M4 and M6 use
   * - 23.1
     - column 0, west edge
     - 72
     - 126
     - 144
     - 1,456
     - 949
     - 11.2%
   * - 134.9
     - column 0, centre
     - 390
     - 545
     - 368
     - 1,456
     - 949
     - 37.9%
   * - 246.8
     - column 0, east edge
     - 513
     - 679
     - 425
     - 1,456
     - 949
     - 45.9%
   * - 256.8
     - column 1, west edge
     - 655
     - 825
     - 490
     - 1,456
     - 949
     - 54.6%
   * - 368.7
     - column 1, centre
     - 646
     - 714
     - 489
     - 1,456
     - 949
     - 50.0%
   * - 480.6
     - column 1, east edge
     - 594
     - 740
     - 473
     - 1,456
     - 949
     - 50.4%
   * - 490.6
     - column 2, west edge
     - 691
     - 879
     - 534
     - 1,456
     - 949
     - 58.7%
   * - 602.5
     - column 2, centre
     - 129
     - 297
     - 265
     - 1,456
     - 949
     - 23.4%
   * - 714.4
     - column 2, east edge
     - 0
     - 5
     - 20
     - 1,456
     - 949
     - 1.0%

The busiest cuts are at the column boundaries, where a front-row bus shifts
east into the odd port and the next back-row bus shifts west into the even
port through the same stretch of band.

The router's summary of the last run: 20,764,087 tracks of resource, 4,539,058
used (21.9%), 14,612 tracks of overflow. The tightest area, at (483.4, 68.4)
to (485.6, 70.7) um, asks 151% of what detailed routing can fill, and 0.9% of
the die is above 100%.

The congestion map (``build/rae_top/layout/congestion.png``, drawn by
``scripts/cut_counts.py`` from the guides) shows the rest in the lowest rows of
the band, where the port register slices meet their pins, at the mouths of the
front-row channels and in the horizontal channel under the back-row pins.

Paths that miss
---------------

The worst endpoints after global routing (slack from the global routes'
parasitics) fall into three groups. None of them is a matter of the floorplan
alone.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
     - Cause
   * - ``scan_in[32]`` to ``u_slice4``, and the slices' ``scan_out`` back to the west edge
     - -988
     - The slice chains pass through the top on wires of up to 700 um, and the functional mode times them.
   * - ``u_slice4`` ``mem_wdata`` to the W register slice of ``u_mem_port4``
     - -907
     - About 220 um of wire from the back row to the band and a shift of about 70 um west along it, in one cycle.
   * - ``core_rst_n`` through the reset synchronizer to the top's flops
     - -443
     - One reset net spans the band in one cycle, with no tree or pipeline.

What failed or was not checked
------------------------------

- The floorplan check fails on chain length: 19,642 core flops on the 15 core
  chains (``scan_in[62:48]``) give 1,309 or 1,310 flops a chain, against the
  limit of about 1,000. The 64 scan ports leave no room for more chains.
- The top has 68,061 cells against the planned 30,000 and the limit of 60,000,
  and the die is 737 x 527 um against the plan's 528 x 377 um.
- No clock tree, detailed routing or hold analysis was run, and
  ``signoff run --early`` was not run on the top, which has no design
  configuration yet.
- The 16 um bump landings on M9 and the feed-point list
  (``build/rae_top/layout/power_sources.toml``) were not run through the
  IR-drop check.
- The congestion map counts one track for each net in each gcell of its guide,
  which overstates via stacks, and ignores the straps.
