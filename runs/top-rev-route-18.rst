Revised top: the counters' carry logic back in the band
=======================================================

``top-rev-route-17`` and ``top-rev-route-18`` are layouts of the revised
outline on the RTL freeze (0c00e8b), the slice of ``slice-route-5`` and
the base top's synthesis, made to mend the setup miss of
``top-rev-route-16`` on ``u_core_config.counter``. The base outline is
untouched: ``make ci-top`` at b5073dc gave a final DEF equal byte for
byte to that of ``top-route-21``. The SRAM views are typical only, so
every figure is an estimate.

Cause
-----

On ``top-rev-route-16`` bits 61 and 63 of the counters and gates of their
carry logic sat in the north band east of the CSR block, about 450 um from
the rest of the counters, and the path from ``counter[50]`` to
``counter[62]`` missed setup by 40.9 ps at sign-off. The placement saved
right after global placement (a scratch run of the placement script that
stopped there) showed where they came from: global placement had put
twelve registers of ``u_core_config`` (counter bits 61 to 63 and 186 to
191, ``config_ack``, ``snapshot_ack`` and a synchronizer stage) and about
140 gates and buffers of their logic north of the band, most of them in
the vertical channel between two back-row slices at x = 516 to 535 um. The
channel has no rows, and legalization took the cells there to the nearest
rows, in the north band. The soft blockages over the channels bind
legalization but not global placement.

What changed
------------

- b5073dc: after global placement, in the revised outline only, every
  ``u_core_config`` cell north of the band, and every cell north of the
  band that links to one of them, directly or through other such cells,
  and to no slice pin, port or guided cell, moves into the band, each to
  the middle of its neighbours there (152 cells). The hold ECO's chain
  length is bounded as a real number: an end with no setup check stopped
  the stage with an integer overflow on this layout. This is
  ``top-rev-route-17``.
- 650ab00: only the counter bits seed the move (134 cells), so that the
  registers at the ends of the crossings to the CSR block stay where
  global placement put them. This is ``top-rev-route-18``.

Both were first laid out as trials at 8 and 4 threads in a scratch
checkout; ``top-rev-route-17`` came out with the same DEF at 8 threads and
through ``make`` at 4.

Layouts
-------

Flow figures, in ps, from each stage's own report:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-rev-route-16``
     - ``top-rev-route-17``
     - ``top-rev-route-18``
   * - setup after placement
     - -75.1
     - 0.0
     - 0.0
   * - setup after the tree
     - -93.1
     - 0.0
     - 0.0
   * - setup, hold after routing
     - -68.1, -31.5
     - -29.3, -54.3
     - -39.7, -45.8
   * - hold buffers of the ECO
     - 1,241
     - 2,077
     - 1,336
   * - final setup, hold
     - 0.0, +8.0
     - 0.0, +7.1
     - 0.0, +8.0
   * - global-route overflow (tracks)
     - 418
     - 261
     - 388
   * - routed wire (um)
     - 3,190,393
     - 2,886,681
     - 2,897,303
   * - SLVT share
     - 3.39%
     - 3.90%
     - 3.86%

Each routed with no router violation and no wiring fault.

Sign-off
--------

``top-rev-signoff-10`` is the revised top's whole run with ``--record`` at
8202fb0 on ``top-rev-route-17``, at ``-j 10`` (8,077 s):

.. code-block:: text

   OPEN  frozen       1 of 2 items passed, 509 s
         fail logic: 22684 changes
   OPEN  electrical   7 of 13 items passed, 639 s
         fail slew/func/SS: 109 pins over; worst u_csr/_607_/B2 0.79 ns
   OPEN  slack        41 of 42 items passed, 647 s
         fail setup/func/SS: -0.001425 ns, u_rx_unpack.queue_entry[404]$_DFF_P_/QN to
              g_queue[5].u_queue.g_slot[7].slot_entry[56]$_DFF_P_/D; 2 of 49241 endpoints miss
   PASS  gatesim      24 of 24 items passed, 1215 s
   PASS  mutants      2 of 2 items passed, 1385 s
   PASS  lvs          7 of 7 items passed, 1911 s
   PASS  power        4 of 4 items passed, 2233 s
   OPEN  ir           0 of 2 items passed, 2927 s
         fail drop/VDD: 2.5189 % (at most 2), 17.6 mV at u_slice0 (144.288, 401.037)
         fail drop/VSS: 2.6101 % (at most 2), 18.3 mV at u_slice3 (375.408, 186.813)
   PASS  routing      6 of 6 items passed, 3973 s
   PASS  drc          3 of 3 items passed, 5891 s
   PASS  clocks       16 of 16 items passed, 8068 s
   PASS  sdc          21 of 21 items passed, 8077 s
   OPEN  goals        1 of 2 items passed
   figures: ... power_mw=995.33 period_ns=0.952 setup_slack_ns=-0.001425 hold_slack_ns=0.004496
   SIGNOFF OPEN rae_top_rev (not signed off): 25 passed; open: frozen, ir, slack, electrical, goals;
          not applicable: antenna, rebuilt, faults, record

Setup at TT was +132.2 ps and hold at FF +4.5 ps in both modes. The ir
check was tried again on this layout, as the sign-off notes advise for
``tool:`` rows: its worst points are the slices' centres, as before.

``top-rev-signoff-11`` ran slack and electrical at 8202fb0 on
``top-rev-route-18`` (the trial's folder, given to the configuration's
``layout`` variable; 804 s at ``-j 8``):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 800 s
         fail slew/func/SS: 99 pins over; worst _085685_/A 0.9299 ns, u_csr/_586_/B2 0.7991 ns
   FAIL  slack        42 of 43 items passed, 803 s
         fail pending/setup/func/SS: nothing fails under the pending row
              rae_top_rev:slack:setup/func/SS: remove the row

Setup is met at every corner: +9.2 ps at SS (``mem0_rdata[219]`` to
``u_mem_port0.u_r``), +138.7 ps at TT; hold +2.9 ps at FF in both modes
and +7.8 ps at TT. The slack group fails only on the pending row, which is
removed with this layout.

Slew pins at SS, by kind:

.. list-table::
   :header-rows: 1

   * - Pins at
     - ``top-rev-route-16``
     - ``top-rev-route-17``
     - ``top-rev-route-18``
   * - the CSR block
     - 32
     - 31
     - 32
   * - repair buffers
     - 28
     - 25
     - 18
   * - slew buffers of repair
     - 16
     - 18
     - 14
   * - back-row slice inputs
     - 7
     - 7
     - 13
   * - band receivers of back-row outputs
     - 7
     - 20
     - 13
   * - other gates
     - 4
     - 8
     - 9
   * - in all
     - 94
     - 109
     - 99

The CSR block's pins are the ends of the crossings from the band, single
wires of about 430 um on M7 over a back-row slice, driven from the band by
strong buffers (BUFx16f to BUFx24 in ``top-rev-route-17``), with no row
for a repeater on the way, since the revised
outline drops the horizontal channel's rows (see the revised outline in
the floorplan script). The receivers and slice inputs are the ends of the
runs over the front row, as in the base outline; their number moves from
one routing to the next. Neither is mended here.

``make ci-top-rev`` at 650ab00 then built ``top-rev-route-18`` with a
final DEF equal byte for byte to the trial's (a6a02a7e...), and CI on a
clean clone at 650ab00 built the same three DEFs as this build.

``top-rev-signoff-12`` ran frozen, lvs, routing, power, ir and drc at
650ab00, with this round's pending list, on ``top-rev-route-18`` (the
trial's folder, with its GDS merged by
``flow/common/gds.tcl``; ``-j 8``, beside CI's run):

.. code-block:: text

   OPEN  frozen       1 of 2 items passed, 559 s
         fail logic: 22672 changes
   PASS  power        4 of 4 items passed, 1519 s
   PASS  lvs          7 of 7 items passed, 2038 s
   OPEN  ir           0 of 2 items passed, 2563 s
         fail drop/VDD: 2.5189 % (at most 2), 17.6 mV at u_slice0 (144.288, 401.037)
         fail drop/VSS: 2.6101 % (at most 2), 18.3 mV at u_slice3 (375.408, 186.813)
   PASS  routing      6 of 6 items passed, 3047 s
   PASS  drc          3 of 3 items passed, 5950 s
   figures: wire_length_um=2.9001e+06 power_mw=995.75
   SIGNOFF PARTIAL rae_top_rev (not signed off): 4 passed; open: frozen, ir

drc ran its deck on 791 of the die's 3,952 windows, as in the whole runs.
The ir check's worst points are the slices' centres, as on
``top-rev-route-17``, so its rows stay ``tool:`` rows.

Not run
-------

On ``top-rev-route-18`` the function and logic checks (bench, gatesim,
mutants, equivalence, crossings), clocks, sdc and the other groups of a
whole run were not run as one whole run; they passed on
``top-rev-route-17`` in ``top-rev-signoff-10``, whose netlist differs from
this one in placement, buffering and sizing. CI proved the layout netlist
of ``top-rev-route-18`` EQUIVALENT to the RTL and shifted every scan chain.
