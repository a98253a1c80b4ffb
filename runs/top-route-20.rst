Slice pins over the whole south edge, hold chains in the ECO
=============================================================

``top-route-20d`` (base) and ``top-rev-route-15b`` (revised outline) are the
tops of this record, built by make in a separate work tree from the committed scripts of the
slice's south pins (e7906c4) and the hold chains (9c109a6), on a slice
built the same way. ``top-route-20`` and ``top-rev-route-15`` are those builds;
``top-route-20b`` and ``20d`` and ``top-rev-route-15b`` restart from their
routed databases with a changed ECO stage. The SRAM views are typical only,
so every figure is an estimate.

Cause: run slew at the ends of the back-row runs
------------------------------------------------

Every south pin of a back-row slice ends a run of about 220 um over the
front-row slice on M7, where no repeater can stand. With the memory window
at two M5 tracks a pin (1.5 M7 tracks) and the other groups at three, the
runs lay on neighbouring M7 tracks over 132 um of the slice's 222 um edge,
three quarters of a run's load was coupling to the next run, and 322 run
ends broke the 320 ps slew limit at SS in ``top-signoff-7``
(``top-route-19e``). Wider rules for the runs had overflowed global routing
or the detailed router while the pins crowded that span
(``runs/top-route-19.rst``).

Fix
---

The slice's south pins now fill its edge (``flow/slice/floorplan.tcl``):
the memory window at four M5 tracks a pin (three M7 tracks), the records
and the east group at three, 2 um between the groups, 9.2 to 213.6 um in
all. The data handshakes moved to the middle of the window, since
``mem_wready`` and ``mem_rvalid`` enable every data register of their
channel; from the east end of the wider window the slice first missed
setup by 6.8 ps in the flow (``mem_wready`` to
``u_arbiter.u_w_slice.main_data[43]``). The top's scripts are unchanged:
drivers, receivers and landings follow the pins.

Across the middle of the front row the M7 signal wires now lie:

.. list-table::
   :header-rows: 1

   * - Gap to the next M7 wire, tracks
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6 or more
   * - ``top-route-19e`` (3,253 wires)
     - 783
     - 1,811
     - 378
     - 102
     - 46
     - 132
   * - ``top-route-20b`` (3,260 wires)
     - 337
     - 1,344
     - 625
     - 364
     - 212
     - 377

Global-route overflow after the route stage: 411 edges (369 in
``top-route-19e``).

.. code-block:: text

   top-signoff-10 (top-route-20)
   OPEN  electrical   fail slew/func/SS: 62 pins over; worst load_slew38390/A 0.3993 ns,
                      u_slice4/in_entry[77] 0.3944 ns
   FAIL  slack        fail hold/func/FF: -0.02017 ns, u_mem_port4.u_r.out_data[243]$_DFF_P_/QN
                      to u_mem_port4.u_w.skid_data[228]$_DFF_P_/SI; 13 of 49234 endpoints miss
   slice-signoff-6 (slice of top-route-20, slack and electrical)
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed   setup_slack_ns=0.009447 hold_slack_ns=0.002312

All 62 slew pins are at run ends again (33 landing inputs, 24 back-row
slice inputs, 5 repair buffers on runs): the runs where the router still
put a neighbour one or two tracks away. The flow reads these ends 1.05 to
1.76 times lower than sign-off (212 to 352 ps where sign-off reads 355 to
399 ps); 164 runs read over 180 ps in the flow.

Hold chains in the ECO
----------------------

``top-route-20`` missed FF hold in the flow by 19.6 ps on scan inputs of
``u_mem_port4.u_w``, whose clock arrives 118 ps after that of the
``u_mem_port4.u_r`` registers that feed them: one BUFx2 a pass for three
passes was too little. Each end now takes a chain as long as its shortfall
needs at 10 ps a buffer at FF, up to four a pass and four passes, limited so
that the chain leaves its end 40 ps of setup at 25 ps a buffer at SS
(``top-route-20b``: flow hold -0.68 ps). The one end left,
``mem3_arready`` to ``u_mem_port3.u_ar.skid_valid``, had 83 ps of setup and
was skipped by the 100 ps setup spare; sign-off read -0.5 ps there
(``top-signoff-11``). With the spare at 65 ps, the setup that one buffer
needs, ``top-route-20d`` ends at +3.6 ps of flow hold.

Trials dropped
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``top-route-20n``
     - double width and spacing on M7 for every run, before routing, on the
       spread pins
     - global-route overflow 13,177 edges, flow setup -255 ps at global
       route; stopped
   * - ``top-route-20c``
     - the same rule as an ECO on the 248 runs over 175 ps in the flow
     - routed clean, but the router kept the default width on all the
       rule's 55,958 um (written as TAPER) and held its spacing only in
       part, and the rerouting moved a clock net: the capture clock of
       ``u_mem_port2.u_w`` came 150 ps late and flow hold read -14.3 ps;
       not judged at sign-off, dropped

Flat timing
-----------

The own flat timing now shows register-to-register paths apart from port
paths (``make flat-timing``). On ``top-route-20b``, with all six slices and
their parasitics:

.. code-block:: text

   mode   corner check    WNS ps   crossing worst ps  register worst ps
   func   slow   setup      0.00               52.67               5.72  PASS
   func   slow   hold       0.00                4.12               4.12  PASS
   func   fast   setup      0.00              403.18             286.69  PASS
   func   fast   hold     -18.35                9.78               4.03  FAIL
   shift  slow   hold       0.00                4.12               4.12  PASS
   shift  fast   hold     -18.35                9.78               4.03  FAIL

Register paths inside the slices, inside the top and across the slice
boundary pass at SS and FF in both modes (+4.0 ps of hold at FF, +5.7 ps of
setup at SS). The FF hold misses are on input-port paths only: the port
budgets count from the register nearest the mean clock arrival, and the
flat design's mean takes in the six slices' 9,378 port registers and every
other register inside them, so the flat reference register is not the one
that the top's own timing and sign-off use. On ``top-route-19e`` the same
sessions read -4.9 ps of setup on one register path inside the top
(``u_rx_unpack.queue_entry[460]`` to a staging-queue slot, on reduced
networks) where sign-off read the top's setup met.

Sign-off of the layouts of record
---------------------------------

.. code-block:: text

   top-signoff-12 (top-route-20d), slack and electrical
   PASS  slack        42 of 42 items passed   setup_slack_ns=0.007391 hold_slack_ns=0.004608
   OPEN  electrical   fail slew/func/SS: 62 pins over; worst load_slew38390/A 0.3993 ns
   top-rev-signoff-5 (top-rev-route-15), top-rev-signoff-6 (top-rev-route-15b), slack and electrical
   FAIL  slack        fail setup/func/SS: -0.025072 ns, u_core_config.cfg_awprot[1]$_DFFE_PP_/QN
                      to u_slice4/cfg_awprot[1]; 2 of 49241 endpoints miss   hold_slack_ns=0.002908
   OPEN  electrical   fail slew/func/SS: 110 pins over; worst rebuffer35504/A 0.7896 ns
   slice-signoff-7 (the slice of this record, whole run, --record)
   SIGNOFF PASS rae_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-route-19e``
     - ``top-route-20d``
     - ``top-rev-route-14e``
     - ``top-rev-route-15b``
   * - Setup, func, SS
     - +5.4 ps
     - +7.4 ps
     - +1.8 ps
     - -25.1 ps (2 endpoints)
   * - Hold at FF, both modes
     - +2.7 ps
     - +4.6 ps
     - +0.1 ps
     - +2.9 ps
   * - Slew pins over 320 ps, SS / TT / FF
     - 322 / 312 / 309
     - 62 / 60 / 58
     - 387 / 385 / 383
     - 110 / 107 / 107
   * - Worst slew, SS
     - 0.502 ns
     - 0.399 ns
     - 0.876 ns
     - 0.790 ns
   * - Global-route overflow after the route stage
     - 369
     - 411
     - 423
     - 423

In the revised outline 30 of the 110 slew pins lie in the CSR block under
the shrunken north band, 19 at band receivers of back-row outputs, 17 at
back-row slice inputs and 44 at repair buffers. Its setup miss is a
configuration net from ``u_core_config`` in the south band to the east pin
group of ``u_slice4`` (north-east), 725 ps of buffered wire with one stage
of 228 ps; the flow reads it at +7.0 ps, with the data path 34 ps faster
than sign-off and the launch and capture clocks each about 26 ps earlier.
The gap is the one that the flow shows on every long coupled wire; every
cell of that path is already an SLVT buffer, so the ECO's setup pass cannot
take it, and it stays pending.

The slice signed off in a whole run of its own (``slice-signoff-7``, 27
checks pass, setup +9.4 ps and hold +2.3 ps), run in a separate work tree
where the lock has nothing to compare; the lock check passes on the
project's checkout (``signoff run signoff/rae_slice.toml --only lock``).
Its figures in ``runs/signoff.csv`` come from that run's ``--record``.

Not run or not ended
--------------------

- ``top-signoff-13`` ran lvs and routing on ``top-route-20d``: lvs 7 of 7
  and routing 6 of 6 pass (signal wire 3,023,100 um). The whole top run on
  ``top-route-20d``, and drc, ir and the timing audit there, and every
  group but slack and electrical on ``top-rev-route-15b``, were not run
  this pass; ``top-signoff-9`` below is on ``top-route-19e``.
- ``top-signoff-14`` ran power and ir alone on ``top-route-20d``. It
  counted each slice with only what its Liberty view states (46.2 mW for
  the whole top, against 980 mW in ``top-signoff-9``), since the slice's
  own whole run had been written to another folder, so its ir pass is no
  result and the ``tool:`` IR rows stay; the slice's run now lies where the
  next top run reads it.
- CI on a clean clone at 9c109a6 passed in 2,300 s, beside the lvs run
  above, and rebuilt the slice and both tops with DEFs equal byte for byte
  to ``slice-route-4``, ``top-route-20d`` and ``top-rev-route-15b``.
- The 62 and 110 slew pins stay open. The next step stays a planned M7
  track assignment, now with room for it: the runs still meet a neighbour
  one or two tracks away at 337 and 1,344 places.

The first whole top run to its end (top-route-19e)
--------------------------------------------------

``top-signoff-9`` ran the whole top on ``top-route-19e`` at ``-j 10`` with
the sign-off command 1.6d, from 09:07 to 11:30 (8,495 s), at commit
a7501c3 with the flat-timing commit 9e90891 added. It is the first whole top
run that reached its last verdict:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6192 s
   PASS  lvs          7 of 7 items passed, 8216 s
   PASS  exceptions   3 of 3 items passed, 8490 s
   PASS  clocks       16 of 16 items passed, 8491 s
   PASS  constrained  19 of 19 items passed, 8491 s
   PASS  sdc          21 of 21 items passed, 8495 s
   PASS  slack        42 of 42 items passed, 1193 s
   OPEN  ir           0 of 2 items passed: drop/VDD 2.4971 %, drop/VSS 2.5577 % (tool rows)
   OPEN  goals        1 of 2 items passed: bench_updates_per_kcycle 2574 (at least 2976)
   FAIL  record       11 of 17 items passed
         fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw
         fail setup_slack_ns: 0.005396, recorded as -0.23588 (within 0.019)
   SIGNOFF FAIL rae_top (not signed off): 26 passed; failed: record;
          open: ir, electrical, goals; not applicable: frozen, antenna, rebuilt, faults

Every check but record passed or stood under its pending row. The record
check compares the main figures with ``runs/signoff.csv``, whose top rows
are from an early layout; they are renewed by the next whole run with
``--record`` on the layout of record, which is now ``top-route-20d``.
