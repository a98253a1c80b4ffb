Terrazzo-RAE interface
======================

Terrazzo-RAE applies batches of remote atomic updates for one 400 Gb/s NIC
port. Batches arrive on a 512-bit receive stream, every update is applied to
memory through one of six AXI4 memory ports, and one reply packet per batch
leaves on a 512-bit reply stream. Configuration and counters are reached over
AHB-Lite on the fabric clock. This document gives what is seen at the ports
and registers, and is the reference for verification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.05 GHz (952 ps). Every stream and memory port is sampled on its rising edge.
   * - ``fabric_clk``
     - in
     - Fabric clock, 500 MHz, asynchronous to ``core_clk``. Clocks AHB-Lite, the flags and ``irq``.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asserted asynchronously and released through a two-flop synchronizer.
   * - ``fabric_rst_n``
     - in
     - AHB-Lite HRESETn, active low, asserted and released synchronously to ``fabric_clk``.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Shift enable. Held at 0 in functional mode.
   * - ``scan_mode``
     - in
     - Test mode. Bypasses the reset synchronizers. Held at 0 in functional mode.
   * - ``scan_in[263:0]``, ``scan_out[263:0]``
     - in, out
     - Scan chains. Bits 40k to 40k+39 belong to slice k, bits 240 to 262 to the top's core domain, bit 263 to the fabric domain.

Chains invert, because the kit's scan flop has only an inverted output.

Receive stream
--------------

AXI4-Stream slave on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``rx_tdata[511:0]``
     - in
     - Four records. Record i is ``rx_tdata[128*i+127:128*i]``, and record 0 is the oldest.
   * - ``rx_tvalid``, ``rx_tready``
     - in, out
     - Handshake. ``rx_tready`` is the AND of two registers and the synchronized core reset.
   * - ``rx_tlast``
     - in
     - Last flit of a batch.
   * - ``rx_tuser[15:0]``
     - in
     - Batch tag, read on the first flit of a batch and ignored on the others.

A batch is one packet of 1 to 64 flits. Flits beyond the 64th are accepted,
counted in ``FLITS_IN`` and dropped. Their records change no memory, return
nothing and are counted in no other counter, and they mark the batch as
overlength. The flit after one with ``rx_tlast`` starts a new batch.

Record format
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 127:100
     - page
     - Page number of 4 KiB pages.
   * - 99:91
     - word
     - 8-byte word within the page. Bits 99:94 give the 64-byte line, bits 93:91 the word in the line.
   * - 90:87
     - opcode
     - Operation, see below. 0 is an empty record.
   * - 86
     - fetch
     - The old value of the word is returned in the reply slot.
   * - 85:81
     - slot
     - Reply slot, 0 to 31. Read only when fetch is set.
   * - 80:64
     - reserved
     - Must be 0.
   * - 63:0
     - operand
     - Operand.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Operation
     - New value of the word
   * - 0
     - empty
     - With fetch 0, the record is ignored and not counted, whatever its reserved bits hold.
   * - 1
     - add
     - old + operand, modulo 2^64
   * - 2
     - signed min
     - the smaller as two's complement
   * - 3
     - signed max
     - the larger as two's complement
   * - 4
     - unsigned min
     - the smaller as unsigned
   * - 5
     - unsigned max
     - the larger as unsigned
   * - 6
     - swap
     - operand
   * - 7
     - and
     - old & operand
   * - 8
     - or
     - old | operand
   * - 9
     - xor
     - old ^ operand

A record is malformed when its reserved bits are not 0, its opcode is 10 to
15, it is empty with fetch set, or it fetches to a slot that an earlier record
of the same batch has already used. A malformed record is dropped: it changes
no memory, returns nothing, is counted in ``RECORDS_DROPPED``, sets the
batch's format status bit and sets ``ERR_STATUS.format``. A fetch slot of a
dropped record stays free.

Flow control
~~~~~~~~~~~~

The receive stream enters a two-entry register slice, which accepts a flit
whenever it has an entry free. The unpack takes a flit out of it only when all
of the flit's records fit into the staging queues of their slices, and takes
the first flit of a batch only when one of the 16 batch slots is free as well.
A batch's slot is freed when the last flit of its reply enters the reply
stream's two-entry register slice, before ``rpl_tready`` takes it.

Up to 20 batches can therefore be open at the ports, counted from the
acceptance of a batch's first flit on the receive stream to that of its last
reply flit. Sixteen of them hold batch slots, the receive register slice
holds the first flits of two more, and the reply register slice holds the
whole replies of up to two more (two replies of a header flit alone, or one
of two flits). With ``rpl_tready`` held low, the receive stream takes the
first flits of 20 batches whose replies are one flit long, of 19 with
two-flit replies and of 18 with longer ones.

``rx_tready`` is low while ``core_rst_n`` is asserted, and after the core
reset until the configuration has been loaded (see `Resets`_), and while
``CTRL.enable`` is 0.

Memory ports
------------

Six AXI4 masters on ``core_clk``, ``mem0_`` to ``mem5_``. Port k carries the
pages that hash to slice k. The slice of a page is
``(page[11:0] ^ page[23:12] ^ page[27:24]) mod 6``, with ``page[27:24]``
zero-extended to 12 bits.

.. list-table::
   :header-rows: 1

   * - Channel
     - Signals
     - Values driven
   * - AR
     - ``memK_arvalid``, ``memK_arready``, ``memK_araddr[39:0]``, ``memK_arid[3:0]``, ``memK_arlen[7:0]``, ``memK_arsize[2:0]``, ``memK_arburst[1:0]``, ``memK_arcache[3:0]``, ``memK_arprot[2:0]``
     - one 64-byte line: arlen 1, arsize 5, arburst INCR, cache and protection from ``AXI_ATTR``
   * - R
     - ``memK_rvalid``, ``memK_rready``, ``memK_rdata[255:0]``, ``memK_rid[3:0]``, ``memK_rresp[1:0]``, ``memK_rlast``
     - beat 0 holds bytes 0 to 31 of the line
   * - AW
     - ``memK_awvalid``, ``memK_awready``, ``memK_awaddr[39:0]``, ``memK_awid[3:0]``, ``memK_awlen[7:0]``, ``memK_awsize[2:0]``, ``memK_awburst[1:0]``, ``memK_awcache[3:0]``, ``memK_awprot[2:0]``
     - as AR
   * - W
     - ``memK_wvalid``, ``memK_wready``, ``memK_wdata[255:0]``, ``memK_wstrb[31:0]``, ``memK_wlast``
     - the whole line, every strobe set
   * - B
     - ``memK_bvalid``, ``memK_bready``, ``memK_bid[3:0]``, ``memK_bresp[1:0]``
     -

The line address is ``{page, line, 6'b0}``. Each ID belongs to one lane
context, so the memory may reorder responses across IDs and must keep them in
order within one. ``rready`` and ``bready`` may be held low. A response other
than OKAY sets ``ERR_STATUS.memory`` and counts in ``MEM_ERRORS``; the data
returned is used as it is.

A request takes its cache and protection fields from the configuration that
the core held in the cycle before the slice's memory arbiter took the request
from its lane. A request that waits toward the port keeps those fields when a
new configuration is loaded.

Within each port the south pins interleave read and write data by byte lane:
``rdata[7:0]``, ``wdata[7:0]``, ``wstrb[0]``, ``rdata[15:8]`` and so on, with
the address and response channels at the port's two ends.

Reply stream
------------

AXI4-Stream master on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``rpl_tdata[511:0]``
     - out
     - Header flit, then value flits.
   * - ``rpl_tvalid``, ``rpl_tready``
     - out, in
     - Handshake. ``rpl_tready`` may be held low for any time.
   * - ``rpl_tlast``
     - out
     - Last flit of a reply packet.
   * - ``rpl_tuser[15:0]``
     - out
     - The batch tag, on every flit of the packet.

.. list-table:: Header flit
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 15:0
     - tag
     - The batch tag.
   * - 31:16
     - records
     - Non-empty records of the batch that were applied.
   * - 39:32
     - value flits
     - Value flits that follow, 0 to 4.
   * - 40
     - format
     - A record of the batch was malformed and dropped.
   * - 41
     - overlength
     - The batch had more than 64 flits.
   * - 511:42
     - reserved
     - 0.

Value flit j holds the returned values of slots 8j to 8j+7, slot 8j+i in bits
``64*i+63:64*i``. A slot without a fetch record reads 0. The packet carries
value flits up to the one that holds the highest slot used, so a batch without
fetch records gives a header flit alone.

Replies leave in the order in which batches complete, not in arrival order, and
are matched by tag.

AHB-Lite and flags
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - AHB-Lite slave inputs.
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     - AHB-Lite slave outputs. ``ahb_hreadyout`` is high during ``fabric_rst_n``.
   * - ``irq``
     - out
     - ``|(ERR_STATUS & IRQ_ENABLE)``, from a register on ``fabric_clk``.
   * - ``err_format``
     - out
     - ``ERR_STATUS.format | ERR_STATUS.overlength``.
   * - ``err_memory``
     - out
     - ``ERR_STATUS.memory``.

Only 32-bit accesses are supported. A transfer of another size, or to an
address not listed below, ends with the two-cycle ERROR response.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x52414501
     - Block identifier.
   * - 0x004
     - ``CTRL``
     - RW
     - 0x1
     - Bit 0 ``enable``: the receive stream accepts flits.
   * - 0x008
     - ``AXI_ATTR``
     - RW
     - 0x33
     - Bits 3:0 ``arcache``, 7:4 ``awcache``, 10:8 ``arprot``, 14:12 ``awprot``.
   * - 0x00C
     - ``STATUS``
     - RO
     - 0x0
     - Bit 0 ``configured``: the core has loaded a configuration since its last reset and ``busy`` is 0. It does not compare the core's configuration with ``CTRL`` and ``AXI_ATTR``, so after a fabric reset alone it reads 1 while they read their reset values. Bit 1 ``busy``: a configuration transfer is open.
   * - 0x010
     - ``ERR_STATUS``
     - RW1C
     - 0x0
     - Bit 0 ``format``, bit 1 ``memory``, bit 2 ``overlength``. Sticky.
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 0x0
     - One enable for each bit of ``ERR_STATUS``.
   * - 0x020
     - ``FLITS_IN``
     - RO, core
     - 0
     - Flits accepted on the receive stream.
   * - 0x024
     - ``RECORDS_IN``
     - RO, core
     - 0
     - Records with an opcode other than 0 or with fetch set, malformed ones included. They are counted when their flit leaves the receive register slice (see `Flow control`_), so while the unpack holds flits back, ``RECORDS_IN``, ``RECORDS_DROPPED``, ``ERR_STATUS.format`` and ``ERR_STATUS.overlength`` can trail ``FLITS_IN`` by up to two flits.
   * - 0x028
     - ``RECORDS_DROPPED``
     - RO, core
     - 0
     - Malformed records.
   * - 0x02C
     - ``BATCHES_DONE``
     - RO, core
     - 0
     - Reply packets sent.
   * - 0x030
     - ``REPLY_FLITS``
     - RO, core
     - 0
     - Reply flits sent.
   * - 0x034
     - ``LINES_READ``
     - RO, core
     - 0
     - Line reads over all ports, counted when the slice's memory arbiter takes the request from its lane. Each port can have up to four read requests waiting between the arbiter and its pins, so in traffic the count can lead the AR handshakes. With no request waiting the two agree.
   * - 0x038
     - ``LINES_WRITTEN``
     - RO, core
     - 0
     - Line writes over all ports, counted as ``LINES_READ`` is, at the AW request.
   * - 0x03C
     - ``MEM_ERRORS``
     - RO, core
     - 0
     - Line reads with a response other than OKAY on either beat (one count a line), and write responses other than OKAY, over all ports.

Bits that the table does not list read 0, and writes to them are ignored.

Counters are 32 bits wide and wrap. They live in the core domain and are reset
by ``core_rst_n`` only. A counter read asks the core for a snapshot of that
counter, so it takes a few fabric cycles with ``ahb_hreadyout`` low.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

``CTRL`` and ``AXI_ATTR`` live in the fabric domain and reach the core as one
configuration word over a request and acknowledge handshake with held data. A
write to either register, or a write of ones to ``ERR_STATUS``, starts a
transfer, or marks one to follow if a transfer is open. ``ERR_STATUS`` reads the
core's sticky error levels through two-flop synchronizers, and a write of ones
clears them in the core when the transfer that carries the clear is loaded.

The core keeps a ``configuration needed`` level, set by ``core_rst_n`` and
cleared only when the core loads a configuration word. The fabric side sees it
through a synchronizer and starts a transfer whenever it is set and no
transfer is open. The transfer data register is not reset by ``fabric_rst_n``
and is loaded only while the request and the synchronized acknowledge are both
low, so a fabric reset during a transfer cannot change the word that the core
captures.

Resets
------

Core reset alone
~~~~~~~~~~~~~~~~

- Every core register returns to its reset value: queues, tables, lane
  contexts, batch slots and counters are emptied. Records and replies in flight
  are lost, and no reply is sent for an open batch.
- ``core_rst_n`` must stay low for at least eight ``core_clk`` cycles.
- ``rx_tready``, ``rpl_tvalid`` and every memory port's valid and ready
  outputs are low from the first ``core_clk`` edge of the reset. ``rx_tready``
  stays low until the configuration has been loaded after the reset, and no
  memory request or reply is started before that.
- The peers of the core's streams and memory ports must be reset with
  ``core_rst_n`` and must discard every open transfer before it is released.
  A read or write response that belongs to a request from before the reset
  must never reach the block afterwards.
- While ``configuration needed`` is set, a read of a counter ends at once with
  an ERROR response, a write to a configuration register stays in the fabric
  domain, and an open counter snapshot is dropped and its read ends with ERROR.
- After the reset the configuration is sent again, and the core then accepts
  flits.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

- The AHB-Lite slave, the registers ``CTRL``, ``AXI_ATTR`` and ``IRQ_ENABLE``,
  ``irq`` and the flags return to their reset values. ``ahb_hreadyout`` is high.
- The core keeps running on its last configuration. Batches in flight complete
  and their replies are sent.
- A transfer open at the reset is completed by the core with the data it held.
- An AHB transfer in the first cycle after the reset is served normally.

Ordering
--------

Where requests meet on one address or resource, the outcome is:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two records to one word, in one batch or in different batches
     - Applied in arrival order on the receive stream, record 0 of a flit first. A fetch returns the value just before its own update.
   * - One page drained twice (two table entries of one page, in one batch or across batches)
     - The second drain is applied only after the write responses of the first have all returned.
   * - Records to different pages
     - The order is free.
   * - Two fetch records with one slot in a batch
     - The later one is malformed and dropped.
   * - Reply packets of different batches
     - Completion order. Tags identify the batch.
   * - Memory requests of different pages
     - The order is free, and so is the order of lines within one page.
