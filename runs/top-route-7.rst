Top with the hold ECO and the dense mesh, and the revised outline
=================================================================

``top-route-7`` is ``top-route-6`` carried on through the two stages added
since: the hold ECO on the routed database and the finishing stage that
lays the dense M8/M9 mesh before fill. Its placement, tree and routing are
those of ``top-route-6`` (commit 4d7e789), which the committed flow repeats
at 4 threads. ``top-rev-route-3`` is the revised outline built whole by
``make final-top-rev`` from commit 39d5057, with the finishing stage of
d4b004c. The SRAM views are typical only, so every slack and drop is an
estimate.

Hold ECO
--------

Sign-off read FF hold 5 ps below the flow on ``top-route-6`` (-1.26 ps on 5
endpoints against +3.97 ps), all at scan inputs and two AHB inputs. The ECO
extracts with the kit's cut resistances and puts a buffer at every endpoint
under 8 ps of FF hold whose setup has 100 ps to spare::

   hold ECO pass 0: 1455 endpoints buffered
   hold ECO pass 1: 310 endpoints buffered
   hold ECO: 1765 buffers
   worst slack min 4.40
   worst slack max -17.43

All other cells stay locked, and the cut nets are routed again in 16
seconds with 0 violations. Sign-off then reads no FF hold miss in the
timing it finished (see the README's table for the verdict).

Dense mesh after routing
------------------------

The dense mesh laid at the floorplan (``top-route-7b``) left the routed top
at -48.0 ps and 5.4 ns of TNS against -17.5 ps and 0.1 ns, although no
signal runs above M7 and the routing resources of M2 to M7 differ by under
0.1%. We did not find the cause. The floorplan therefore lays the coarse
mesh and the finishing stage replaces it. In the revised outline the new
mesh met two signal wires on M7 in the north band, and the finishing stage
now routes the nets of any such short again (0 violations after it).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-route-6``
     - ``top-route-7``
   * - Setup, TNS at SS (flow)
     - -17.5 ps, 100 ps
     - -18.6 ps, 132 ps
   * - Hold at FF (flow)
     - +3.97 ps
     - +4.71 ps
   * - Setup at SS (sign-off)
     - -39.2 ps, 288 endpoints, 1.14 ns
     - -26.4 ps, 266 endpoints, 1.04 ns
   * - Setup at TT (sign-off)
     - +121.4 ps
     - +121.8 ps
   * - Slew over 320 ps at SS (sign-off)
     - 273 pins
     - 282 pins
   * - IR drop, VSS (sign-off)
     - 2.43%
     - see the README

What the strip costs
--------------------

The revised outline gives up 21.33 um of height on the north. The back row
moves south by 4.32 um, so the horizontal channel narrows from 12.96 to
8.64 um and the north band from 28.89 to 11.88 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, ``top-route-6`` and ``-7``
     - Revised, ``top-rev-route-3``
   * - Die
     - 751.086 x 536.490 um, 402,951 um2
     - 751.086 x 515.160 um, 386,929 um2
   * - Channels, vertical and horizontal
     - 9.94 um, 12.96 um
     - 9.94 um, 8.64 um
   * - Global-route overflow
     - 1,825 tracks
     - 1,239 tracks
   * - Setup after the tree, at global route (flow)
     - -30.7 ps, -58.0 ps
     - -59.7 ps, -99.7 ps
   * - Final setup and TNS at SS (flow)
     - -18.6 ps, 132 ps
     - -42.6 ps, 1.74 ns
   * - Final hold at FF (flow)
     - +4.71 ps
     - +4.02 ps
   * - Hold ECO buffers
     - 1,765
     - 1,714
   * - Wire length
     - 3,093,784 um
     - 3,127,581 um
   * - SLVT share
     - 3.48%
     - 3.83%

The revised outline routes with less overflow, but its timing is worse
after every stage. We have not yet read its paths to find why. Its north
band holds the CSR block in 8.5 um of rows. Sign-off figures of
the revised outline, by mode and corner, and its IR drop were not run in
this pass, because the machine's memory did not hold that run beside the
others; they are open.
