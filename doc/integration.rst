Terrazzo-RAE integration notes
==============================

Terrazzo-RAE is delivered as one hard block, ``rae_top``, built in ASAP7
around six instances of the hardened slice ``rae_slice``. It sits beside the
receive engine and the memory side of one 400 Gb/s NIC port, with every wide
interface on its south edge and AHB-Lite on its north edge. These notes give
what the chip needs to place, clock, reset, power and time the block. What
is seen at the ports and registers is specified in the interface
specification, and the design itself in the specification.

We ship two outlines. The host-interface block to the north may grow, and
until the package owner approves its floorplan, the chip can take either
outline. The revised outline gives up a strip along the north edge (the
requirements, section 6, Outline change). Its south, east and west pins are
where the base outline has them, and only the north pins move. Both outlines
use the same slice database and the same RTL.

Clocks
------

Both clocks are defined on their own ports. The block makes no clock of its
own and divides neither, so the neighbour provides each at the frequency
below.

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift mode
     - Source
     - Serves
   * - ``core_clk``
     - 1.05 GHz (952 ps), uncertainty 30 ps setup and 8 ps hold
     - 100 MHz (10 ns)
     - the chip's core clock, entering on the west edge
     - both streams, the six memory ports, the six slices and the top's own
       logic
   * - ``fabric_clk``
     - 500 MHz (2 ns), uncertainty 60 ps setup
     - 100 MHz (10 ns)
     - the fabric clock of the AHB-Lite master, entering on the west edge
     - the register block in the north band, AHB-Lite, ``irq`` and the error
       flags

- The two clocks are asynchronous, and no phase relation between them is
  needed. Every crossing inside the block goes through a synchronizer or a
  handshake with held data, and the block's constraints bound each crossing
  to one core period.
- Setup is checked at SS (0.63 V, 100 C) and hold also at FF, with 5% OCV.
- ``core_clk`` drives one tree in the top for its own flops and the six slice
  clock pins. The clock report of ``top-route-4`` gives 592 to 774 ps from
  the ``core_clk`` pin to the top's port registers. Their skew, 181.9 ps, is
  still an open item.
- Clock gates are ASAP7 ICG cells inside the block, with their test enable on
  ``scan_en``. Nothing outside needs to gate either clock.

Resets
------

``core_rst_n`` resets the core domain. It is asserted asynchronously, released
through a two-flop synchronizer and used as a synchronous reset, so
``core_clk`` must run while it is low. ``fabric_rst_n`` is the AHB-Lite
HRESETn. It must be asserted and released synchronously to ``fabric_clk``,
and ``fabric_clk`` must run while it is low.

At power-up we expect this order:

#. Start both clocks and hold both resets low. ``core_rst_n`` stays low for
   at least eight ``core_clk`` cycles.
#. Release the two resets in either order. ``core_rst_n`` is released
   together with the resets of the memory side and of the stream peers.
#. The core asks the register block for its configuration, and the register
   block sends it once ``fabric_rst_n`` has been released. ``rx_tready`` rises
   only after the core has loaded it, and ``STATUS.configured`` then reads 1.

``CTRL.enable`` resets to 1, so the block accepts flits after reset without
any register write. The synchronizer releases two ``core_clk`` edges after
the pin, and the slices and the top's units leave reset together four edges
later.

Core reset alone
~~~~~~~~~~~~~~~~

The synchronizer's flops are set asynchronously by the pin. The handshake
outputs below therefore fall with the reset pin itself, without waiting for a
clock edge, and are low at the latest from the first ``core_clk`` edge of the
reset. The peers see this while they are in reset too.

.. list-table::
   :header-rows: 1

   * - Ports
     - While ``core_rst_n`` is low
     - After it is released
   * - ``rx_tready``
     - low
     - low until the configuration has been loaded again, then under normal
       flow control
   * - ``rpl_tvalid``
     - low. Reply packets in progress are lost, and no reply is sent for a
       batch that was open.
     - the first reply belongs to a batch received after the reset
   * - ``memK_arvalid``, ``memK_awvalid``, ``memK_wvalid``, ``memK_rready``,
       ``memK_bready``
     - low on all six ports
     - ``memK_rready`` and ``memK_bready`` low until the top's units leave
       reset, six ``core_clk`` edges after the pin, and no request before
       the configuration has been loaded
   * - AHB-Lite
     - A counter read ends at once with ERROR, a write to ``CTRL`` or
       ``AXI_ATTR`` stays in the register block, and an open counter read
       ends with ERROR.
     - The configuration is sent to the core again without a register
       write.
   * - ``irq``, ``err_format``, ``err_memory``
     - ``ERR_STATUS`` is kept in the core, so the reset clears it, and the
       flags fall a few ``fabric_clk`` cycles later.
     - set again only by new errors

Fabric reset alone
~~~~~~~~~~~~~~~~~~

The core keeps running on its last configuration. Batches in flight complete,
their replies are sent and the memory ports keep working. A configuration
transfer that was open at the reset is completed by the core with the data it
held.

.. list-table::
   :header-rows: 1

   * - Ports
     - While ``fabric_rst_n`` is low
     - After it is released
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - high and OKAY
     - A transfer in the first cycle is served normally.
   * - ``irq``, ``err_format``, ``err_memory``
     - low
     - ``err_format`` and ``err_memory`` show the core's sticky errors again
       from the first edge. ``irq`` stays low until ``IRQ_ENABLE`` is written.
   * - Streams and memory ports
     - unaffected
     - unaffected

Note that ``CTRL`` and ``AXI_ATTR`` read their reset values after a fabric
reset alone, while the core still uses the configuration it loaded last.
Software must write both again to make them agree. The full rules are in the
interface specification, section Resets.

Port budgets
------------

The budgets below are the share of the cycle taken outside the block. Each
is counted from the mean clock arrival at the block's port registers, so the
chip's tree must bring the neighbour's flops into balance with that arrival
for the two sides to add up to one period. The minimum delay is 0 at every
port, in both modes. The neighbour must hold each input until the block's
clock edge, and each output changes no earlier than that edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Function mode
     - Shift mode
   * - ``rx_tdata``, ``rx_tvalid``, ``rx_tlast``, ``rx_tuser`` in, ``rx_tready`` out
     - ``core_clk``
     - 380 ps
     - 3 ns
   * - ``rpl_tdata``, ``rpl_tvalid``, ``rpl_tlast``, ``rpl_tuser`` out, ``rpl_tready`` in
     - ``core_clk``
     - 380 ps
     - 3 ns
   * - ``mem0_*`` to ``mem5_*``, inputs and outputs
     - ``core_clk``
     - 480 ps
     - 3 ns
   * - ``scan_in[262:0]``, ``scan_out[262:0]``, ``scan_en``
     - ``core_clk``
     - 476 ps, chain wires bounded to 10 ns
     - 3 ns
   * - ``ahb_*`` inputs and outputs, ``fabric_rst_n``
     - ``fabric_clk``
     - 900 ps
     - 3 ns
   * - ``irq``, ``err_format``, ``err_memory``, ``scan_in[263]``, ``scan_out[263]``
     - ``fabric_clk``
     - 1.0 ns
     - 3 ns
   * - ``core_rst_n``
     - asynchronous
     - wire bounded to 952 ps, no hold check
     - wire bounded to 10 ns, no hold check
   * - ``scan_mode``
     - constant
     - held at 0
     - held at 1

- In function mode ``scan_en`` is held at 0 as well. Its budget applies to
  the shift paths that the flow repairs for hold.
- Each input is timed as driven by ``BUFx4_ASAP7_75t_L``, and each output
  with a load of 10 fF. A stronger driver or a lighter load is safe.
- The stream and memory budgets hold in function mode only. Shift mode gives
  every port a flat 3 ns.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, and is fed from the chip's
bumps through its own M8 and M9 mesh. M9 carries vertical straps 2 um wide,
three of each rail under each bump column, 6 um apart, over the full height
of the die. Their ends on the north and south edges are the supply pins of
the abstract. M8 carries horizontal straps 2 um wide at 6 um on each rail.
Over each slice, M7 straps at 21.6 um land on the slice's M6 supply pins,
with a VDD and VSS pair on the slice's centre line.

The bumps are a staggered array, 50 um apart on each rail, with VDD and VSS
offset by 25 um in both directions. The block assumes the positions below in
its own coordinates, so it must be placed on a multiple of 50 um of the
chip's bump array. Each bump lies over the middle one of its three M9 straps.
The kit allows M9 only up to 2 um wide, so the block draws no 16 um landing.
The chip's bump connection must make it and land on the three straps.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres (um)
     - M9 strap centres (um)
     - Bumps, base outline
     - Bumps, revised outline
   * - ``VDD``
     - (25 + 50i, 25 + 50j)
     - x = 19, 25 and 31 + 50i
     - 165 (15 x 11)
     - 150 (15 x 10)
   * - ``VSS``
     - (50 + 50i, 50 + 50j)
     - x = 44, 50 and 56 + 50i
     - 140 (14 x 10)
     - 140 (14 x 10)

A bump is used only where its 16 um pad lies inside the die. The revised
outline therefore loses the top row of VDD bumps (y = 525 um). For IR
analysis each bump feeds each of its straps at seven points, from 7.2 um
below to 7.2 um above its centre at 2.4 um steps, and the sign-off configuration of
each outline lists its own feed points.

IR drop
~~~~~~~

Static IR drop is held to 3% of the supply per rail (the requirements,
section 3, Targets). The drops of the two levels add, so the budget is shared
out. Each slice is analysed fed at its own supply pins, and the top fed at
the bumps' feed points, with each slice instance drawing the slice's power.
The SRAMs count 3.0 mW for each ``fakeram_256x64`` and 2.2 mW for each
``fakeregfile_128x64`` at 1.05 GHz. The SRAM views are typical only, so every
figure here is an estimate.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Base, VDD
     - Base, VSS
     - Revised, VDD
     - Revised, VSS
   * - Slice, each instance
     - 1%
     - within 1% (``slice-signoff-3``)
     - within 1% (``slice-signoff-3``)
     - same slice database
     - same slice database
   * - Top, bumps to slice pins
     - 2%
     - 2.50% at a slice's centre in sign-off, 1.31% at the top's cells
     - 2.56% at a slice's centre in sign-off, 1.69% at the top's cells
     - 2.47% at a slice's centre in sign-off
     - 2.56% at a slice's centre in sign-off
   * - Slice and top summed
     - 3%
     - 1.85%
     - 2.20%
     - not analysed
     - not analysed

The sign-off figures are those of ``top-signoff-4a`` (``top-route-10``) and
``top-rev-signoff-2`` (``top-rev-route-7``). Sign-off's solver draws each
slice's current from the middle of each of its M6 supply straps, which all
lie on the slice's centre line, so its figure at a slice's centre overstates
what the slice's pins see; the top's grid lays an M7 pair on that line for
it. The other figures are our own analysis on ``top-route-10``, at 10%
activity, with the slice's own drop added.

Outlines
--------

The die holds the south band, the front row (``u_slice1``, ``u_slice3``,
``u_slice5`` from west to east), the horizontal channel, the back row
(``u_slice0``, ``u_slice2``, ``u_slice4``) and the north band. In the revised
outline the back row moves south and the north band gives up the rest of the
strip. The figures below were read from the floorplans of both outlines made
by the current floorplan scripts.

.. list-table::
   :header-rows: 1

   * - Item
     - Base outline
     - Revised outline
   * - Die
     - 751.086 x 536.490 um
     - 751.086 x 514.890 um (95.97%, 1,907 rows)
   * - South band
     - 84.24 um
     - 84.24 um
   * - Front row, slices 205.20 um high
     - y from 84.24 to 289.44 um
     - y from 84.24 to 289.44 um
   * - Horizontal channel
     - 12.96 um
     - 8.64 um
   * - Back row
     - y from 302.40 to 507.60 um
     - y from 298.08 to 503.28 um
   * - North band
     - 28.89 um
     - 11.61 um
   * - Slice columns, 221.184 um wide
     - west edges at x = 33.696, 264.816 and 495.936 um
     - the same
   * - Vertical channels
     - 9.936 um
     - 9.936 um

What the strip cost
~~~~~~~~~~~~~~~~~~~

Both outlines built from the RTL freeze (``top-route-21`` by the scripts
of f24a033, ``top-rev-route-18`` by those of 650ab00, which differ only in
the revised outline's placement step and a bound of the hold ECO), timed by
the sign-off command (the whole run ``top-signoff-16`` and the slack and
electrical groups ``top-rev-signoff-11``); IR from the last runs that
measured it (``top-signoff-16``, and ``top-rev-signoff-10`` on
``top-rev-route-17``). Estimates: the SRAMs have typical views only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base outline
     - Revised outline
   * - Horizontal channel, rows inside
     - 12.96 um, 10 um of rows (receivers, repeaters)
     - 8.64 um, none
   * - Setup, func, SS / TT / FF
     - +5.1 / +139.2 / +203.6 ps
     - +9.2 / +138.7 / +202.2 ps
   * - Setup, shift, SS / TT / FF
     - +3,492.4 / +4,545.3 / +5,072.7 ps
     - +3,417.4 / +4,518.3 / +5,080.7 ps
   * - Hold, both modes, SS / TT / FF
     - +11.9 / +10.6 / +0.2 ps
     - +13.9 / +7.8 / +2.9 ps
   * - Slew pins over 320 ps, SS
     - 75
     - 99
   * - Global-route wire length (the flow's route stage)
     - 3,189,031 um
     - 3,142,659 um
   * - Global-route overflow (the flow's route stage)
     - 55 tracks
     - 388 tracks
   * - IR drop at the slices' centres, VDD / VSS
     - 2.54% / 2.61%
     - 2.52% / 2.61%

The revised outline loses the horizontal channel's rows, so its back-row
outputs have their receivers in the band, and its CSR block sits under a
shrunken north band, at the ends of crossings of about 430 um from the band
with no row for a repeater (32 of its slew pins). Global placement put the
carry logic of two counter bits in the vertical channel between two
back-row slices, from where legalization took it to the north band, and
setup missed by 40.9 ps (``top-rev-route-16``); the revised outline's
placement now moves that logic back into the band. The flow's repair and
placement move by a few picoseconds and cells on small changes, so the slew
pins and the CSR block's crossings are the costs of the outline that these
runs show plainly.

Pins
----

Every wide interface is on the south edge, in the neighbour's pin order from
west to east. AHB-Lite is on the north edge, clocks, resets and scan on the
west, and the interrupt and error flags on the east. No pin lies in the
northern tenth of the east or west edge in either outline. All pins are
placed on the die boundary.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer and shape
     - Extent
     - Revised outline
   * - South
     - 5,238
     - alternately M5 (0.024 x 0.300 um) and M7 (0.032 x 0.300 um)
     - x from 40.368 to 710.752 um, 0.128 um apart on average
     - same positions
   * - North
     - 86
     - M5, 0.024 x 0.300 um
     - x from 355.164 to 395.964 um, 0.48 um apart
     - same x, 21.600 um lower with the edge, same order
   * - West
     - 534
     - M4, 0.300 x 0.024 um
     - y from 9.996 to 437.100 um, 0.48 um apart in groups
     - same positions
   * - East
     - 3
     - M4, 0.300 x 0.024 um
     - y from 461.004 to 461.964 um
     - same positions

On the south edge, adjacent pins on one layer are 0.240 to 0.288 um apart on
M5 and 0.256 um on M7. The groups follow from west to east:

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Pin centres (um)
   * - receive stream
     - 531
     - 40.380 to 108.204
   * - memory port 0
     - 696
     - 108.368 to 197.292
   * - memory port 1
     - 696
     - 197.456 to 286.380
   * - memory port 2
     - 696
     - 286.544 to 375.468
   * - memory port 3
     - 696
     - 375.632 to 464.556
   * - memory port 4
     - 696
     - 464.720 to 553.644
   * - memory port 5
     - 696
     - 553.808 to 642.732
   * - reply stream
     - 531
     - 642.896 to 710.736

- The receive stream has its handshake and user bits at its west end
  (``rx_tlast``, ``rx_tready``, ``rx_tuser[15:0]``, ``rx_tvalid``), then
  ``rx_tdata[0]`` to ``rx_tdata[511]``.
- Each memory port starts with its AR and then its AW fields, in the order
  of their names. The data follow by byte lane, ``rdata[7:0]``,
  ``wdata[7:0]``, ``wstrb[0]``, then ``rdata[15:8]`` and so on up to
  ``wstrb[31]``. The port ends with the R and W handshakes and the B channel.
- The reply stream has ``rpl_tdata[0]`` to ``rpl_tdata[511]``, then its
  handshake and user bits at its east end.
- The north pins run from ``ahb_haddr[0]`` to ``ahb_hwrite`` in the order of
  their names, bits in ascending order.
- The west edge holds, from south to north, the top's own 24 scan chains with
  ``scan_en`` and ``scan_mode`` (9.996 to 33.516 um), the chains of the
  front row (104.220 to 218.940 um), the clocks and resets (291.420 to
  292.860 um) and the chains of the back row (322.380 to 437.100 um).

South pin table
~~~~~~~~~~~~~~~

The neighbour receives the south pins as a table, generated from the final
DEF of the top by ``scripts/south_pins.py``. It lists every south signal pin
from west to east, one row a pin, and stops without a table if a signal pin
is unplaced, if a pin holds a clause that it cannot read, or if the edge has
no pin.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``order``
     - position from the west end, from 1
   * - ``name``
     - port name, bits as ``name[bit]``
   * - ``direction``
     - ``input`` or ``output``, as seen from the block
   * - ``layer``
     - M5 or M7
   * - ``x_um``
     - centre of the pin in x, in um from the block's origin
   * - ``width_um``, ``depth_um``
     - the pin shape along the edge and into the die
   * - ``x_low_um``, ``x_high_um``
     - the pin's extent along the edge

``make south-pins`` writes it as CSV, with the same table in
reStructuredText beside it, for each outline. For the base outline it runs::

   python3 scripts/south_pins.py --def build/rae_top/layout/final.def \
       --csv build/rae_top/layout/south_pins.csv --rst build/rae_top/layout/south_pins.rst

The supply pins are not in the table, because the supply comes from the
bumps and not across the edge. Since the south pins keep their positions,
the tables of the two outlines are the same file content.

Pin check
~~~~~~~~~

``scripts/check_pins.py`` compares the revised outline's pins with the base
outline's, from the DEF of each. It fails on any of these:

- a pin present in one outline only, or a pin without a placed shape
- a south, east or west pin whose layer, shape or position differs, compared
  by name
- a north pin that did not move with the edge by exactly the change in die
  height, or whose layer, shape or x differs
- north pins in another order from west to east
- any part of an east or west pin in the northern tenth of either outline

Supply pins are compared shape by shape, with their north ends moving with
the edge. The check exits with 1 on a failed item and with 2 when a DEF is
missing or holds a pin clause that it cannot read. ``make check-pins`` runs it
on the final DEFs of both outlines::

   python3 scripts/check_pins.py --base build/rae_top/layout/final.def \
       --revised build/rae_top_rev/layout/final.def

The back row's chain pins are placed from the back row's base position, so
that they keep their place when the back row moves south by 4.32 um in the
revised outline.

What the neighbour provides
---------------------------

- ``core_clk`` and ``fabric_clk`` as above, both running during reset.
- ``core_rst_n`` low for at least eight ``core_clk`` cycles. The memory side
  of all six ports and the peers of both streams must be reset with
  ``core_rst_n`` and must discard every open transfer before it is released.
  A response to a request from before the reset must never reach the block
  afterwards.
- ``fabric_rst_n`` asserted and released synchronously to ``fabric_clk``.
- ``scan_en`` and ``scan_mode`` held at 0 in function mode.
- On each memory port, an AXI4 slave that takes line reads and writes of two
  256-bit INCR beats with every strobe set. It may reorder responses across
  IDs and must keep them in order within one ID. The throughput figures of
  the specification assume 96 cycles of memory latency at the pins and a
  memory that, whenever responses of several IDs are due, answers one of
  those IDs chosen at random. A memory that answers the oldest ready request
  first gets less: 2,268 to 2,492 updates per 1,000 cycles on the sustained
  workload, against 2,396 to 2,614 on the same 20 seeds in both simulators
  (2,457 against 2,501 on the sign-off bench's seed 1, ``bench-probe-1``),
  and for eight pages streamed into one slice 409 to 416 in all, against
  566 to 576 (specification, Open-page table).
- On the receive stream, batches of 1 to 64 flits with the batch tag in
  ``rx_tuser`` on the first flit. On the reply stream, ``rpl_tready`` may be
  held low for any time.
- Pins in the order of the south pin table, meeting the port budgets with
  drivers and loads as constrained.
- A bump array on the block's 50 um grid with a landing at each bump on its
  M9 strap.
