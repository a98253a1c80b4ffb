Port budgets on real wires, bounded runs over the front row, settled ECO passes
==============================================================================

``top-route-19e`` (base) and ``top-rev-route-14e`` (revised outline) are the
tops of this record's flow, built from the same synthesis, slice views and
placements as ``top-route-17`` and ``top-rev-route-12``. Trials went stage by
stage, each in a folder of its own, from the placement or the routed
database of the trial before. The SRAM views are typical only, so every
figure is an estimate.

Flow against sign-off on the port budgets
-----------------------------------------

On ``top-route-17`` sign-off read -7.8 ps of setup on ``mem3_rdata[141]``
where the flow's own report read +13.8 ps. The launch latency of the input
differed by 28 ps (764.3 ps in the flow, 792.7 ps at sign-off), and nothing
else did. The SDC counts the port budgets from the register whose clock
arrival lies nearest the mean, and picks it when the SDC is read. Every
stage read the SDC before its parasitics, so the pick was made on wires of
no load. Reading the SDC again in the same session after the SPEF gave:

.. code-block:: text

   SDC read before the SPEF   u_mem_port3.u_r.out_data[148]$_DFF_P_/D   13.84 (MET)
   SDC read after the SPEF    u_mem_port3.u_r.out_data[148]$_DFF_P_/D   -7.89 (VIOLATED)
   sign-off (top-signoff-5)   setup/func/SS                             -7.84

Each stage now reads the SDC again once its parasitics are in: after the
placement estimate and again after the clock-gate skew at the tree stage,
after global routing and after the first detailed route, after each
extraction of the ECO and before the finishing reports. On ``top-route-19e``
the chosen register lies 0.1 ps from the mean at SS and 0.02 ps at FF, over
22,726 registers.

Runs over the front row
-----------------------

``top-route-17`` had 57 landing runs with detours of more than 30%. Each
two-pin run between the band and the back row (3,145 in the base, 3,030 in
the revised outline) now gets a length bound of 1.1 times its span plus
10 um on M6 and M7, so that it is routed first and gives way last. No
landing, driver or band-receiver run detours any more, and global-route
overflow fell from 1,155 to 366 edges (base) and from 881 to 423 (revised).

ECO passes on routed wires
--------------------------

With the budgets read right, ``top-route-19`` still missed by 5.7 ps at
``u_mem_port0.u_r.out_data[231]``: two ECO hold buffers had been put on a
memory input whose extracted setup was 74.1 ps and hold 26.7 ps. After its
first pass the hold ECO timed on placement estimates, which had replaced
the extraction. Each setup and hold pass now legalizes its new and resized
cells, routes their nets and extracts the whole layout before the next
pass. A last setup pass after the hold pass swaps cells to SLVT only, and
leaves hold buffers alone.

Clock-gate enables
------------------

In the revised outline the enable of batch slot 3 ended at -5.7 ps
(``top-rev-route-14c``) after leaving the tree at +4.0 ps: routing takes
about 10 ps from these paths. Gates now take delay buffers below 30 ps at
the tree, up to six.

Trials
------

Flow's own timing after the finishing stage (SS setup, FF hold):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS / TNS
     - Hold
     - ECO hold buffers
     - Overflow
   * - ``top-route-17``
     - record before
     - 0.00 / 0.00 ps (read before the SPEF)
     - 4.00 ps
     - 2,040
     - 1,155
   * - ``top-route-19``
     - budgets re-read, runs bounded
     - -5.70 / -5.70 ps
     - 4.51 ps
     - 1,928
     - 366
   * - ``top-route-19b``
     - and ECO setup cost counted per buffer (dropped)
     - -5.15 / -5.15 ps
     - 4.51 ps
     - 1,910
     - 366
   * - ``top-route-19c``
     - ECO passes settled on routed wires
     - 0.00 / 0.00 ps
     - 4.50 ps
     - 1,376
     - 366
   * - ``top-route-19d``
     - and gate skew to 30 ps, six buffers
     - -3.20 / -3.20 ps
     - 4.89 ps
     - 1,509
     - 369
   * - ``top-route-19e``
     - and the last SLVT pass (record)
     - 0.00 / 0.00 ps
     - 4.89 ps
     - 1,509
     - 369
   * - ``top-rev-route-12``
     - record before
     - -0.42 / -0.42 ps
     - 6.99 ps
     - 1,498
     - 881
   * - ``top-rev-route-14c``
     - budgets, bounded runs, settled ECO
     - -5.67 / -19.64 ps
     - 5.28 ps
     - 1,501
     - 429
   * - ``top-rev-route-14e``
     - and gate skew, last SLVT pass (record)
     - 0.00 / 0.00 ps
     - 4.32 ps
     - 1,164
     - 423

Slew of the runs
----------------

Sign-off on ``top-route-19c`` read more slew pins than on ``top-route-17``:
356 against 237 at SS, worst 0.431 ns against 0.54 ns. The detoured runs
are gone, and the pins over the limit now sit at the ends of straight runs:
207 landing inputs and 142 back-row slice inputs. Routed first, the runs lie
on neighbouring M7 tracks where the slice's south pins crowd, and three
quarters of such a run's load is coupling:

.. code-block:: text

   pin_landing_net30268 (top-route-19c, sign-off's SPEF)
     total 64.2 fF   ground 10.7 fF   coupling 53.5 fF   3,405 ohm
     slew at pin_landing30268/A   sign-off 0.431 ns   flow 0.278 ns

A back-row slice has 970 south pins on M5 over 132 um, 0.096 and 0.144 um
apart, 1.78 M7 tracks a pin in the crowded 70 um. The flow reads these
slews 1.44 to 1.80 times lower than sign-off (median 1.70 over the 348 runs
that sign-off found over 320 ps; the lowest of them reads 213 ps in the
flow), so its repair never sees them. Three ways to space the runs were
tried and dropped:

- double width and spacing on M6 and M7 for every run (``top-route-19f``,
  ``top-rev-route-14f``): global-route overflow of 6,964 and 3,215 edges,
  mostly M6 jogs in the channel and the band; stopped at global route.
- the same rule on M7 alone, with M7 over the front-row slices given its
  whole capacity (``top-route-19g``, ``top-rev-route-14g``): 1,598 and 1,511
  runs gave up the rule in global routing and M7 still overflowed on 2,962
  and 2,815 edges; stopped.
- the rule on the 443 runs over 195 ps in the flow, as an ECO on the routed
  ``top-route-19e`` (``top-route-19h``): the detailed router stood at about
  124,000 violations after five iterations; stopped.

Without the length bounds (``top-route-19j``, otherwise the flow of
``top-route-19e``) sign-off counted 205 slew pins at SS, fewer, but the
detours came back with a worse worst pin (0.565 ns at
``pin_landing28960/A``, ``top-signoff-8``), and the flow's setup missed by
6.85 ps; the bounds stay.

The runs need two tracks each, so they must spread beyond the pins' 132 um
over the slice's 222 um. A planned assignment of M7 tracks, with the landing
and driver buffers placed at their track, is the next step; it is not built.

Sign-off
--------

``top-signoff-6`` ran the slack and electrical groups on ``top-route-19c``,
``top-signoff-7`` is the whole run on ``top-route-19e`` and
``top-rev-signoff-4`` the slack and electrical groups on
``top-rev-route-14e``, all with the sign-off command 1.6d:

.. code-block:: text

   top-signoff-6 (top-route-19c)
   OPEN  slack   fail setup/func/SS: -0.004836 ns, u_mem_port4.u_r.out_data[141]$_DFF_P_/QN
                 to u_slice4/mem_rdata[134]; 1 of 49241 endpoints miss
   top-signoff-7 (top-route-19e)
   FAIL  slack   42 of 43 items passed
                 fail pending/setup/func/SS: nothing fails under the pending row
                 rae_top:slack:setup/func/SS: remove the row
   OPEN  electrical   fail slew/func/SS: 322 pins over; worst pin_landing29004/A 0.5022 ns
   top-rev-signoff-4 (top-rev-route-14e)
   FAIL  slack   fail pending/setup/func/SS: nothing fails under the pending row
                 rae_top_rev:slack:setup/func/SS: remove the row
   OPEN  electrical   fail slew/func/SS: 387 pins over; worst u_csr/_638_/B2 0.8758 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-route-17``
     - ``top-route-19e``
     - ``top-rev-route-12``
     - ``top-rev-route-14e``
   * - Setup, func, SS / TT / FF
     - -7.8 / +135.4 / +203.4 ps
     - +5.4 / +133.4 / +196.4 ps
     - -1.9 / +125.5 / +189.6 ps
     - +1.8 / +119.6 / +184.0 ps
   * - Hold, both modes, SS / TT / FF
     - +12.1 / +10.4 / +4.1 ps
     - +13.8 / +11.6 / +2.7 ps
     - +18.6 / +12.8 / +5.0 ps
     - +16.9 / +11.5 / +0.1 ps
   * - Slew pins over 320 ps, SS / TT / FF
     - 237 / 215 / 208
     - 322 / 312 / 309
     - 269 / 241 / 236
     - 387 / 385 / 383
   * - Worst slew, SS
     - 0.54 ns
     - 0.50 ns
     - 0.68 ns
     - 0.88 ns
   * - Global-route overflow
     - 1,155
     - 369
     - 881
     - 423

Setup now passes at every corner and in both modes in both outlines, so
the two setup rows leave ``signoff/pending``, and so does the revised
outline's row of the flow's own setup. Hold still passes, with less room at
FF (+2.7 and +0.1 ps): the settled ECO passes buffer only what the
extracted wires need. The slew rows stay, with the figures of these runs.

The whole run ``top-signoff-7`` on ``top-route-19e`` is the first on the top
whose timing audit ended: clocks (16 of 16 items), sdc (21 of 21),
constrained (19 of 19) and the mutant check pass, and so do lock, size,
structure, design, equiv, placement, grid, bench, rtl, macros, crossings,
power, coverage, parasitics, corners, gatesim, routing and lvs. Its slack
group fails only on the setup row that nothing fails under any more; ir and
electrical stay open under their rows. Its audit took from 04:17 to about
06:15, and its drc check, with four workers beside the audit, had reached
about 430 of 821 windows by 06:45. drc ran to its end in a run of its own
(``top-signoff-7a``, 4,772 s at ``-j 10``): 3 of 3 items pass, with 706,570
markers in the 17 rules that stock blocks break too and none beyond them.
levels passes alone (``top-signoff-7b``).

Not run or not ended
--------------------

- The whole run was stopped by hand at 06:46 in its own drc (429 of 821
  windows), to leave the machine to the checks of this record's landing, so
  its exceptions, goals and record verdicts were not reached and it wrote no
  report. The whole top run has still never ended.
- On ``top-rev-route-14e``: ir, drc and frozen were not run again; routing
  (6 of 6) and lvs (7 of 7) pass (``top-rev-signoff-4a``).
- Flat timing and the own IR sum were not run on these layouts.
- CI on a clean clone at 5ad5f31 passed in 1,698 s and rebuilt
  ``top-route-19e`` and ``top-rev-route-14e`` with DEFs equal byte for byte;
  the layout equivalence, the scan shift through every chain and the pin
  check passed there.
