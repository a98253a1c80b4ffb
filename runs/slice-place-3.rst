Slice placement with forty chains and buffered ports
====================================================

The slice was synthesized again from the RTL without the fixed burst ports
and with forty scan chains (``slice-synth-2``: 90,580 cells, 34,574
registers), then floorplanned and placed at full size with ``LANES`` = 3. The
outline is 220.32 x 203.04 um. The 34,574 scan flops are stitched into forty
chains of 864 or 865 flops, with their 80 ports on the west edge.

Every output now carries 35 fF, the top's M7 wire over a front-row slice and
its flop, and is driven by a ``BUFx12f`` at its pin. Every other input but the
clock, ``scan_en`` and ``scan_mode`` meets a buffer at its pin. These 1,053
buffers are held with ``set_dont_touch`` so that repair neither shrinks nor
removes them. Timing is at SS in the functional mode, with 5% OCV, 10% on the
SRAMs, 30 ps setup uncertainty, ideal clocks and wires estimated from
placement.

Cause
-----

The first run (``slice-place-3a``) met setup only after 1,827 cells had been
swapped to SLVT. Its worst paths ran from ``mem_wready`` into the 512 data
registers of the write channel's register slice:

::

   mem_wready -> u_arbiter.u_w_slice.main_data[184]/D    slack -21.5 ps

The placer had put the memory port's register slices far inside the slice.
Measured from each pin to the farthest cell of its first stage (the register,
or the gate in front of it), ``mem_wdata`` had a median of 96 um and
``mem_rdata`` 102 um (the farthest 187 um). The slice's own 332 ps allows that,
but the ready inputs then fan out over 100 um inside the slice, and the top's
wire no longer ends at a register.

Fix
---

The registers that take a south-edge input or drive a south-edge output and
the gates between them and their pins (3,667 cells, 1,599 of them registers),
with the buffers of the south pins, form a group in a band 12 um high along
the south edge (up to y = 14.16 um, well below the bucket store). Repair gives
the cells that it adds the driver's group, also where it places them near
loads 150 um away, so those leave the group before legalization. Without that
step the legalizer dragged nine such inverters back into the band by up to
155.7 um, among them those that drive the lanes' ``beat_data`` registers from
the read register slice. With it the largest move is 18.9 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup slack (ps)
     - TNS (ps)
     - Worst hold, SS (ps)
     - SLVT cells
     - First stage from its pin, median / largest (um)
     - Cells
   * - slice-place-2 (old ports, eight chains, 10 fF)
     - -11.5
     - -27.4
     - -7.7
     - 0
     - not measured
     - 108,878
   * - slice-place-3a (buffered ports)
     - 0.0 after the swap
     - 0
     - 22.0
     - 1,827 (1.9%)
     - 96 / 110 (``mem_wdata``), 102 / 187 (``mem_rdata``)
     - 97,807
   * - slice-place-3b (port band)
     - +7.8
     - 0
     - 8.5
     - 0
     - 25 / 76 (every south port)
     - 99,832

The worst path of ``slice-place-3b`` is the one of ``slice-place-2``, inside
``rae_lane``: from ``g_lane[2].u_lane.fetch_index[1][1]`` to
``g_lane[2].u_lane.g_prefetch[1].last``, 23 cells, +7.8 ps. The next paths are
``mem_wready`` to the write register slice at +23.6 ps. Neither single-cycle
loop fails, so no cell was swapped to SLVT.

Inside the band the distances are mostly along the edge. The largest are the
read channel's data multiplexers (76 um) and ``main_valid`` of the read address
slice (74 um).

What was not checked
--------------------

- Hold at FF with ideal clocks misses by up to 13.8 ps (TNS -2,957 ps) at 323
  endpoints, all at SRAM and register file pins, whose views ask 50 ps of hold.
  Hold repair follows the clock tree, which was not built.
- Clock tree, routing and extraction were not run. The shift mode was judged
  only by the early sign-off's constraint checks.
- The early sign-off (``make early-slice``) passes lock, taps, exceptions and
  constrained, and fails ``sdc``: the configuration has no ``[[timing.port]]``
  entry for the port budgets, drivers and loads.
- The SRAM views are typical only, so every figure here is an estimate.
