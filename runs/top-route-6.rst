Top route with buffers under the back row's pins
================================================

The top was built by ``make final-top`` at 4 threads from commit a65b7f7 and
the flow changes up to 4d7e789, on the slice of ``slice-route-3`` (the slice
closed again with the 70 ps clock edge that the top delivers). The revised
outline was built alongside by ``make final-top-rev`` (``top-rev-route-1``).
The SRAM views are typical only, so every slack is an estimate.

Cause
-----

We decomposed the worst sign-off path of ``top-signoff-2`` (-266.1 ps at SS,
``u_mem_port2.u_r.out_data[11]`` to ``u_slice2/mem_rdata[4]``) before
changing anything::

   0.8293  u_mem_port2.u_r.out_data[11]/CLK    launch latency, behind a clock gate
   0.0699  QN                                  clock to output
   0.1904  four buffers in the band
   0.0426  wire105158 (BUFx24), 84.6 fF
   0.4589  load_slew39014 (BUFx2)              wire of about 460 um to the north band
   0.0394  load_slew39012 (BUFx16f)            in the north band
   0.0527  u_slice2/mem_rdata[4]               200 um back south to the pin
   1.3291  capture at the slice's clock pin, then 30 ps uncertainty and 69 ps setup

The two buffers at the end sat in the north band, 200 um beyond the pin:
repair had put them near the pin, over the horizontal channel, which has no
rows, and legalization took them to the nearest rows. The data ran about
700 um. The flow read the same wire at 248.7 ps and sign-off at 458.8 ps.
Both extractions have the same resistance (6,154 ohm) and capacitance
(84 fF), but sign-off's has 17 resistors where the flow's has 127: sign-off
extracts from the DEF, whose long straight wires are single segments, and
each segment's capacitance sits at its ends. That is most of the 164 ps
between the flow's -102.3 ps and sign-off's -266.1 ps on ``top-route-4``.

Fix
---

- Every south pin of a back-row slice gets one buffer in the band's top
  rows, at most 2 um off its pin's x: a BUFx12f driver for each of the 1,596
  inputs and a BUFx4f receiver for each of the 1,314 outputs. Both are fixed
  in place and size, and so is the 220 um wire between buffer and pin, which
  repair then leaves alone.
- ``scan_en`` is timed as a port in both modes, so the flow leaves no
  unconstrained scan-enable pin. The flow's stages that free it for hold
  repair of the shift paths take its setup out with a false path of their
  own, since at the functional period it read -2.5 ns.
- The horizontal channel's rows are cut by position, so that the revised
  outline keeps its 8.5 um north band.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-route-4``
     - ``top-route-6``
   * - Setup after the tree (flow, SS)
     - -32.6 ps
     - -30.7 ps
   * - Setup at global route (flow)
     - not recorded
     - -58.0 ps
   * - Global-route overflow
     - 2,825 tracks
     - 1,825 tracks
   * - Router violations, wiring faults
     - 0, 0
     - 0, 0
   * - Setup, hold after routed repair (flow)
     - -102.3 ps, +0.54 ps
     - -17.5 ps (TNS 100 ps), +3.97 ps
   * - Setup at SS (sign-off)
     - -266.1 ps, 289 endpoints, 10.95 ns
     - -39.2 ps, 288 endpoints, 1.14 ns
   * - Setup at TT (sign-off)
     - -62.7 ps
     - +121.4 ps
   * - Hold at FF (sign-off)
     - -2.74 ps, 2 endpoints
     - -1.26 ps, 5 endpoints
   * - Pins over 320 ps of slew at SS (sign-off)
     - 505, worst 1.00 ns
     - 273, worst 0.86 ns
   * - Unconstrained endpoints in the flow
     - 22,997
     - 19, the unread AHB inputs that the configuration allows

What is left
------------

- The setup misses at SS are now the memory read data from the pins to the
  ports' register slices (254 of the 288 endpoints). At FF those registers
  are clocked 81 ps after the register that the port budgets count from,
  and at SS 93 ps before it, so hold repair put seven buffers on each input
  and setup then misses. The clock tree's port registers stray that far from
  the mean (see the clocking section of the plan).
- 127 of the slew misses are at the receivers of the back-row slices'
  outputs: the slices' own output buffers drive the 220 um wire, and
  sign-off's single-segment wires show edges of 400 to 700 ps there.
- The flow still reads 22 ps of setup and 5 ps of hold better than sign-off.
