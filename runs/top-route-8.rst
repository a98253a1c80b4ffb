The top's clock tree without padding
====================================

``top-route-8`` is the top built by the committed flow of e712bcf from the
placement of ``top-route-7`` (the placement is unchanged by the commit). It
changes the tree's skew limit and the hold ECO's margin for ends launched at
input ports. ``top-route-8a`` is the trial of the tree alone, from the same
placement. The SRAM views are typical only, so every slack is an estimate.

Cause
-----

Sign-off on ``top-route-7`` missed setup at SS on 266 endpoints, 195 of them
memory read data from the pins to the ports' register slices. The worst of
those, ``mem0_rdata[189]`` to ``u_mem_port0.u_r.out_data[196]``, decomposes
as follows (sign-off's ``timing/func/SS/setup.rpt``)::

   reference register (mean arrival), late     912.5 ps
   input delay (the budget)                    480.0 ps
   input buffer and read-mux gate              110.9 ps
   seven hold buffers                          186.7 ps
   capture register's clock, early (-952)      806.3 ps
   uncertainty, setup time                      44.6 ps
   slack                                       -16.5 ps

The budget counts from the mean arrival at the port registers, so the
difference between the reference's late and the capture register's early
clock, 106 ps, is the OCV of 5% on each side of a tree of about 900 ps,
with no common path credited. The hold buffers exist for the same reason at
FF. Every path that crosses the tree pays in proportion to its insertion.

The tree was deep because it was padded. With ``-max_skew 25`` the tree
builder kept back 94 ps for what legalizing and routing might add (its
message CTS-0911), and met the limit by delaying every branch to the latest
sink: single-fanout BUFx4 cells with under 2 fF of load stand in the clock
paths of the slices' pins and of the port registers. The tree builder
itself named a limit of about 106 ps as one that leaves room.

Fix
---

The tree only, judged at the tree stage on placement parasitics, before any
repair (flow's own timing, SS setup and FF hold):

.. list-table::
   :header-rows: 1

   * - Skew limit
     - Registers, median (p5 to p95)
     - Slice pins
     - Clock buffers
     - Setup, TNS
     - Hold
   * - 25 ps (``top-route-7``)
     - 923 ps (912 to 942)
     - 563 to 597 ps
     - 2,064
     - -97.4 ps, 1.19 ns
     - -107.1 ps
   * - 106 ps
     - 748 ps (733 to 776)
     - 415 to 445 ps
     - 1,350
     - -78.1 ps, 0.48 ns
     - -79.5 ps
   * - 150 ps
     - the same tree as at 106 ps
     -
     -
     -
     -
   * - 106 ps, BUFx8 to BUFx16f
     - 748 ps (733 to 776)
     - 439 to 451 ps
     - 1,262
     - -68.8 ps, 0.48 ns
     - -87.9 ps

The stronger cells gave no lower insertion, so the buffer list stays. The
slices' registers sit 269 to 357 ps behind their pins (the slice view's
clock tree paths), so at 106 ps they stay level with the top's registers.

Routed, extracted with the flow's own rules, at SS (clock arrival by group):

.. list-table::
   :header-rows: 1

   * - Group
     - ``top-route-7``
     - ``top-route-8a``
   * - Memory port registers (7,596)
     - 893 to 940 ps, median 917
     - 697 to 764 ps, median 727
   * - Other core registers (15,130)
     - 874 to 969 ps, median 916
     - 692 to 774 ps, median 725
   * - Clock gates (146)
     - 676 to 872 ps
     - 504 to 692 ps
   * - Slice pins (6)
     - 502 to 572 ps
     - 366 to 408 ps

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-route-7``
     - ``top-route-8a``
     - ``top-route-8``
   * - Setup, TNS at SS (flow)
     - -18.6 ps, 132 ps
     - -4.3 ps, 4.3 ps
     - -4.3 ps, 4.3 ps
   * - Hold at FF (flow)
     - +4.71 ps
     - +6.49 ps
     - +6.49 ps
   * - Hold ECO buffers
     - 1,765
     - 487
     - 815
   * - Setup at SS (sign-off)
     - -26.4 ps, 266 endpoints, 1.04 ns
     - -10.2 ps, 2 endpoints, 19.6 ps
     - -10.2 ps, 2 endpoints, 19.6 ps
   * - Hold at FF (sign-off)
     - +2.1 ps
     - -0.38 ps, 1 endpoint (``rpl_tready``)
     - +4.4 ps (+10.0 at TT)

The two setup ends left in ``top-route-8a`` are a CSR snapshot wire from the
north band to the core config block (a bounded crossing) and one gather read
bit from slice 0, whose back-row wire is one of the slew class. Sign-off read
the hold of ``rpl_tready`` 8 ps below the flow, so the hold ECO now takes
ends launched at input ports under 15 ps (e712bcf).

In the revised outline the same tree gave -50.8 ps and 1.02 ns of TNS in the
flow (``top-rev-route-4a``) against -42.6 ps and 1.74 ns: its worst paths are
the batch slots' clock-gate enables from the receive slice, where the gate is
clocked 288 ps before the launching register and the path ends in a small
gate that drives 12 fF. That class is open.

The slice's tree has the same setting and the builder's reserve there was 51
ps against a limit of 25 ps (CTS-0911 on the slice). The slice was not
changed in this pass, since it would need its whole sign-off again.

Sign-off of ``top-route-8`` (``top-signoff-3``)
-------------------------------------------------

The whole run was started on the layout of e712bcf with ``--record``.
Verdicts read at hand-in, while its DRC and clock checks had not ended::

   FAIL  crossings    9 of 10   (shift mode: core_rst_n through the scan bypass, unlisted)
   OPEN  electrical   7 of 13   slew: 312 pins at SS, 291 at TT, 283 at FF
   OPEN  slack       41 of 42   setup/func/SS -10.2 ps, 2 of 49241 endpoints
   OPEN  lvs          6 of 7    5298 n-wells reach no tap
   FAIL  ir           0 of 2    VDD 7.53 %, VSS 7.34 % at the centre of u_slice1
   PASS  lock, size, structure, design, equiv, grid, placement, macros, rtl,
         parasitics, corners, bench, coverage, power, gatesim, routing, mutants

The crossing in shift mode now has an entry of its own in the sign-off
configuration, and ``--only crossings`` then passed 11 of 11 items. The IR
figure differs from the 1.03 % and 1.15 % that the groups run read on the
same grid of ``top-route-7``: that run came before the slice's own run was
recorded, and this one counts each slice with its 155.6 mW. Where the check
puts that current is not yet known.

Trials dropped
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``top-eco-1``
     - repair_design on the extracted routed top before the hold ECO
     - 110 buffers, 111 resized cells, 170 cells moved up to 34 um; the
       flow's slew and load violators fell from 95 to 81 only
   * - ``top-route-9a``
     - set_signoff_aim -ports 0 after every reading of the constraints
     - placement -371 ps and the tree stage -731 ps in the flow's own timing
       (clock-to-output of 183 ps where sign-off reads 59); stopped
   * - ``top-route-9b``
     - the 2,910 back-row wires routed first, each held to 1.1 times its span
     - detailed routing rose from 230 to 2,056 violations and stayed; stopped
   * - ``top-route-9c``
     - set_opt_config -keep_logic 1 from placement, so that both outlines
       keep synthesis's logic
     - -69.9 ps and 695 ps of TNS after routed repair, against +4.4 ps; stopped
   * - ``top-rev-route-4a``
     - -clone_clock_gates on the revised placement
     - no gate was copied; the tree was the same
