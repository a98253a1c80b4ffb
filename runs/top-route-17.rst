Landing buffers, clock-gate skew, the grid at the floorplan and a setup ECO
=========================================================================

``top-route-17`` (base) and ``top-rev-route-12`` (revised outline) are the
tops built by the flow of this record's commit from the same synthesis and
slice views as ``top-route-10`` and ``top-rev-route-7``. They take on the
three classes that the sign-off runs of those layouts left open: the base's
setup on ``u_slice2``'s memory requests, the clock-gate enables of the batch
slots in both outlines, and the revised outline's two M7 shorts. The SRAM
views are typical only, so every figure is an estimate. Trials were built by
make, each in a folder of its own, and a trial that changed only a later
stage started from the earlier stages of the trial before it.

Memory requests of the back row (base)
--------------------------------------

In ``top-route-10`` the worst sign-off path ran from ``u_slice2/mem_awvalid``
to ``u_mem_port2.u_aw.skid_valid``. The flow's report of the same path:

.. code-block:: text

     1    3.5   11.6  462.7  897.0 v u_slice2/mem_awvalid (rae_slice)
     1   30.8   28.4   23.3  920.3 v pin_receiver28249/Y (BUFx12f_ASAP7_75t_L)
     1    0.9   14.0   64.2  984.5 v load_slew36817/Y (BUFx6f_ASAP7_75t_SL)
     1    0.7    9.3   23.0 1007.4 v load_slew120950/Y (BUFx2_ASAP7_75t_L)
     ...  (seven more repair buffers, one BUFx2 behind 64.5 fF at 175.6 ps)
                28.7    0.3 1558.3 ^ u_mem_port2.u_aw.skid_valid$_DFFE_PP_/D
                             -30.3   slack (VIOLATED)

The channel receiver drove the run over the front row, and repair then cut
that run with its own buffers. Each receiver's run now ends at a landing
buffer (BUFx6f) in the band's top rows under the pin, and neither buffer nor
the run between them may be touched by repair: 1,314 receivers, 1,314
landings. In ``top-route-11`` (landings only) the memory requests left the
worst paths of the flow; the clock-gate enables below became the worst class
(-35.1 ps).

Clock-gate enables (both outlines)
----------------------------------

The batch slots' gates were clocked about 290 ps before the receive slice's
registers that launch their enables:

.. code-block:: text

                      725.3  725.3   clock network delay (propagated)
                46.5    0.0  725.3 ^ u_rx_slice.out_data[374]$_DFF_P_/CLK
                18.4    1.4 1370.4 ^ u_batch_table.g_slot[10].u_gate.u_icg/ENA
                      436.4 1388.4   clock network delay (propagated)
                            1388.4 ^ u_batch_table.g_slot[10].u_gate.u_icg/CLK
                             -29.5   slack (VIOLATED)

A slot's 155 registers span 437 to 462 um of the band, and the gate's
subtree is four levels deep; the paths out of the slot registers keep 480 ps
or more. After the tree, each gate whose enable has less than 20 ps of slack
on the placement estimate takes its clock through up to four BUFx2 delay
buffers, while the paths out of its registers keep 150 ps. Gates with a port
register keep their clock: a first build that delayed the memory ports'
register slices missed hold at the tree stage by 94 ps against the mean port
arrival (``top-route-15``, stopped). Base: 21 gates, 53 buffers; revised: 16
gates, 26 buffers.

Grid at the floorplan (both outlines)
-------------------------------------

The finishing stage used to replace a coarse M8/M9 mesh with the dense one
after routing. Laying the dense mesh again on the routed revised outline and
reading the router's check showed why routing the met nets again left
shorts: 342 markers, all on M7 at the slices' edges, where the grid generator
drew the ends of the M7 straps out by up to 2 um to the new M8 straps:

.. code-block:: text

   coarse VDD M7 111.992 1.833 112.536 77.721
   dense  VDD M7 111.992 1.833 112.536 79.58
   dense  VDD via7_8_544_2000_26_7_78_78 111.992 77.58 112.536 79.58

The whole grid is now laid at the floorplan, and the finishing stage only
fills and checks. Both outlines route with no violation.

Setup ECO (both outlines)
-------------------------

On the routed database the ECO stage swaps, on each path under 5 ps of slack
at SS, every buffer weaker than BUFx6f for BUFx6f and every other cell for
its SLVT twin, before the hold ECO. Only the resized buffers move, and only
their nets are routed again. The last paths of ``top-route-15`` were front-row
slice outputs along the band, which routed repair had driven with BUFx2 and
BUFx3 cells at up to 152 ps of slew a stage.

Trials
------

Flow's own timing at SS after routing (``final_wns.rpt``), and after the
tree where it decided:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - After the tree
     - Routed WNS / TNS
     - Hold
     - Router
   * - ``top-route-10``
     - record before
     - -27.3 ps
     - -30.27 / -406.58 ps
     - 4.70 ps
     - 0
   * - ``top-route-11``
     - landing buffers
     - -42.8 ps
     - -35.10 / -336.76 ps
     - 6.68 ps
     - 0
   * - ``top-route-13``
     - and split clock gates, grid at the floorplan
     - -20.8 ps
     - -24.91 / -238.65 ps
     - 7.99 ps
     - 0
   * - ``top-route-14``
     - and ICGx4 for split gates (dropped)
     - -13.7 ps
     - -32.03 / -921.51 ps
     - 5.79 ps
     - 0
   * - ``top-route-15``
     - ``top-route-13`` and the gate skew
     - 0.0 ps
     - -6.17 / -10.50 ps
     - 7.97 ps
     - 0
   * - ``top-route-16``
     - and the setup ECO
     -
     - -1.38 / -1.67 ps
     - 7.99 ps
     - 0
   * - ``top-route-17``
     - the same without the split (record)
     - 0.0 ps
     - 0.00 / 0.00 ps (worst +7.08)
     - 4.00 ps
     - 0
   * - ``top-rev-route-7``
     - record before
     -
     - -32.74 / -326.43 ps
     - 6.47 ps
     - 2
   * - ``top-rev-route-8``
     - split clock gates, grid at the floorplan
     - -5.5 ps
     - -18.84 / -207.38 ps
     - 4.60 ps
     - 0
   * - ``top-rev-route-9``
     - and ICGx4 for split gates (dropped)
     - -19.3 ps
     - -22.22 / -171.82 ps
     - 8.02 ps
     - 0
   * - ``top-rev-route-10``
     - ``top-rev-route-8`` and the gate skew
     - -3.8 ps
     - -2.34 / -2.34 ps
     - 4.60 ps
     - 0
   * - ``top-rev-route-11``
     - and the setup ECO (nothing to swap)
     -
     - -2.34 / -2.34 ps
     - 4.60 ps
     - 0
   * - ``top-rev-route-12``
     - the same without the split (record)
     - 0.0 ps
     - -0.42 / -0.42 ps
     - 6.99 ps
     - 0

``top-route-12`` was the split on the old grid; its floorplan was built again
from the new grid script, so it equals ``top-route-13`` and is not listed.
The grid's own effect on timing was therefore not measured apart.

The split was dropped for the equivalence check: on the netlist of
``top-route-13`` the layout equivalence job ended with no answer (2,185
registers found no partner), with the project's options, with copied clock
gates allowed, with library clock gates read as enables, and with the resets
named. Without the split the gate skew alone met the flow's setup after the
tree in both outlines. The hold ECO then buffers more ends (2,040 buffers in
the base against 572 in ``top-route-10``), since the paths into the delayed
slots' registers lose what the enables gain.

Sign-off
--------

Groups size, structure, macros, electrical, parasitics, slack, corners,
routing, levels and goals on ``top-route-17`` (``top-signoff-5``) and on
``top-rev-route-12`` (``top-rev-signoff-3``), with the sign-off command 1.6d:

.. code-block:: text

   top-signoff-5
   OPEN  slack        41 of 42 items passed, 842 s
         fail setup/func/SS: -0.007841 ns (at least 0), mem3_rdata[141] to
         u_mem_port3.u_r.out_data[148]$_DFF_P_/D; 3 of 49241 endpoints miss, by 0.01473 ns in all
   OPEN  electrical   7 of 13 items passed, 830 s
         fail slew/func/SS: 237 pins over; worst rebuffer40899/A 0.536 ns (at most 0.32)
   PASS  routing      6 of 6 items passed, 1728 s
   top-rev-signoff-3
   OPEN  slack        41 of 42 items passed, 794 s
         fail setup/func/SS: -0.001928 ns (at least 0), u_slice0/gather_rdata[3] to
         gather_rdata[3]$_DFFE_PP_/D; 1 of 49241 endpoints miss, by 0.001928 ns in all
   OPEN  electrical   7 of 13 items passed, 787 s
         fail slew/func/SS: 269 pins over; worst u_csr/rebuffer38425/A 0.683 ns (at most 0.32)
   FAIL  routing      6 of 8 items passed, 1528 s
         fail pending/shorts: nothing fails under the pending row rae_top_rev:routing:shorts: remove the row
         (the two routing rows went, with this record)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-route-10``
     - ``top-route-17``
     - ``top-rev-route-7``
     - ``top-rev-route-12``
   * - Setup at SS
     - -71.0 ps, 44 endpoints
     - -7.8 ps, 3 endpoints
     - -24.2 ps, 96 endpoints
     - -1.9 ps, 1 endpoint
   * - Setup at TT
     - met
     - +135.4 ps
     - met
     - +125.5 ps
   * - Hold at FF, both modes
     - +4.4 ps
     - +4.1 ps
     - +4.4 ps
     - +5.0 ps
   * - Slew pins, SS / TT / FF
     - 111 / 64 / 51
     - 237 / 215 / 208
     - 313 / 282 / 270
     - 269 / 241 / 236
   * - Router violations, routing check
     - 0, pass
     - 0, pass
     - 2, fail
     - 0, pass
   * - Wire length
     -
     - 3,110,400 um
     -
     - 3,096,400 um

The setup misses left are two. In the base, memory read-data inputs reach
``u_mem_port3``'s register slice through two hold buffers that repair put
there against the flow's own view of the port budget. In the revised
outline, a band receiver of a back-row output drives four BUFx2 of routed
repair. The landing buffers cost slew in the base: where the router took a
receiver's run round the front row, through the west margin or a vertical
channel (``pin_landing_net27528`` runs about 450 um, mostly on M6, from the
receiver at x = 131 um west to x = 32 um, down and back east), nothing may
buffer it any more, and 140 landing inputs see more than 320 ps. The other
88 slew pins of each outline are back-row slice inputs driven over the front
row from the band, with the same detours. Both come from the M7 and channel
capacity under the back row's pin spans, which is not yet studied.

Not run or not ended
--------------------

- The drc check ran to its end on ``top-route-10`` (``top-signoff-4b``,
  6,764 s, 821 of 4,104 windows): no marker beyond the stock rules, so the
  M9.W.5 row went. On ``top-route-17`` it was started and stopped when the
  machine ran out of memory.
- power, ir and grid on ``top-route-17``: grid passed (``top-signoff-5a``).
  A first power and ir run had no slice power, since the slice's own run on
  this machine's rebuild of its GDS had not ended, and its VDD solve was
  stopped for lack of memory. Run again after the slice's whole run passed
  (``slice-signoff-5``), power reads 980.39 mW and passes, ir reads VDD
  2.497% at ``u_slice4`` and VSS 2.5577% at ``u_slice3``, as on
  ``top-route-10`` (the ``tool:`` rows), and levels passes, so its pending
  row went (``top-signoff-5c``).
- lvs passes on both layouts (``top-signoff-5b``, ``top-rev-signoff-3a``;
  the revised outline's row of its two former shorts went as stale). frozen,
  clocks, sdc, constrained, exceptions and the function groups were not run
  on these layouts. A timing audit of ``top-route-10`` (the
  checks clocks, sdc, constrained and exceptions) ended its functional SS
  part in 107 minutes and was stopped for lack of memory in its shift part.
- Flat timing of ``top-route-17``: its functional SS session read -32.8 ps of
  setup on the outputs ``mem0_rready`` and ``mem5_rready`` against the port
  budget, and +12.5 ps of hold; the shift sessions were stopped for lack of
  memory. The memory ports' R-channel register slices sit about 100 ps
  after the mean arrival at the port registers, which the clock check will
  judge; it has not run on this layout.
- A trial with the setup ECO's margin at 15 ps (``top-route-18``,
  ``top-rev-route-13``) left the revised outline at -2.3 ps at sign-off and
  -4.95 ps in the flow; its base sign-off run was stopped for lack of
  memory. The margin stays at 5 ps.
