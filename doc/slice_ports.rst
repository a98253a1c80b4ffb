Slice partition ports
=====================

``rae_slice`` is hardened once and placed six times. Every input and output is
registered inside the slice, so a top-to-slice path is one flop-to-flop wire.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock.
   * - ``core_rst_n``
     - in
     - Synchronous reset, active low, from the top's reset distribution. The slice applies it three cycles after the pin.
   * - ``scan_en``, ``scan_mode``
     - in
     - Scan shift enable and test mode.
   * - ``scan_in[39:0]``, ``scan_out[39:0]``
     - in, out
     - Forty scan chains of at most about 900 flops each.
   * - ``in_valid[1:0]``, ``in_entry[231:0]``
     - in
     - Up to two entries a cycle from the top's staging queue. Entry 0 is ``in_entry[115:0]`` and is the older. An entry is a record or a close marker in the ``entry_t`` format of ``rae_pkg``.
   * - ``in_credit``
     - out
     - One pulse for each ingress FIFO entry freed. The top starts with 32 credits after reset.
   * - ``done_valid``, ``done_batch[3:0]``
     - out
     - Pulse: the slice has the close marker of this batch slot and every record of it has retired.
   * - ``gather_valid``, ``gather_addr[8:0]``
     - in
     - Reply store read, address ``{batch, slot}``. At most four reads are outstanding for one slice.
   * - ``gather_rvalid``, ``gather_rdata[63:0]``
     - out
     - Read data, in request order.
   * - ``cfg_arcache[3:0]``, ``cfg_awcache[3:0]``, ``cfg_arprot[2:0]``, ``cfg_awprot[2:0]``
     - in
     - Static AXI attributes.
   * - ``stat_line_read``, ``stat_line_write``, ``stat_mem_error``
     - out
     - One pulse for each line read issued, line write issued and error response.
   * - ``mem_*``
     - AXI4
     - The slice's memory port, with the signals of ``memK_`` at the top except the fixed burst fields (``arlen``, ``arsize``, ``arburst``, ``awlen``, ``awsize``, ``awburst``, ``wstrb``), which the top drives as constants.

Entry format (``rae_pkg::entry_t``, 116 bits, most significant first):
``marker``, ``batch[3:0]``, ``page[27:0]``, ``word[8:0]``, ``opcode[3:0]``,
``fetch``, ``slot[4:0]``, ``operand[63:0]``. A close marker has ``marker`` set
and only ``batch`` valid.

Lane interface
--------------

``rae_lane`` holds two page contexts. ``rae_slice`` instantiates ``LANES`` of
them between dispatch, the bucket store, the reply store and the memory
arbiter. Lane l uses AXI IDs ``2*l`` and ``2*l+1``, one for each context.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``assign_valid``, ``assign_ready``, ``assign_page[27:0]``, ``assign_entry[3:0]``, ``assign_count[5:0]``, ``assign_hold[3:0]``
     - in, out, in...
     - Hand-off of a drained page: its table entry (bucket region), its record count (1 to 32) and its hold table index. ``assign_ready`` is high while a context is free.
   * - ``bucket_req_valid``, ``bucket_req_ready``, ``bucket_req_entry[3:0]``, ``bucket_req_pair[3:0]``
     - out, in, out, out
     - Read of records 2p and 2p+1 of an entry.
   * - ``bucket_rsp_valid``, ``bucket_rsp_data[255:0]``
     - in
     - The pair, record 2p in bits 127:0, two cycles after the accepted request.
   * - ``reply_valid``, ``reply_ready``, ``reply_addr[8:0]``, ``reply_data[63:0]``
     - out, in, out, out
     - Write of a fetch value into the reply store, address ``{batch, slot}``.
   * - ``hold_release_valid``, ``hold_release_index[3:0]``
     - out
     - Pulse: the last write response of that hold's page has returned, and its reply writes have landed.
   * - ``ar_*``, ``r_*``, ``aw_*``, ``w_*``, ``b_*``
     - AXI4
     - The lane's side of the memory arbiter, with IDs as above.
   * - ``stat_line_read``, ``stat_line_write``, ``stat_mem_error``
     - out
     - Event pulses.

A bucket record holds ``word``, ``opcode``, ``fetch``, ``slot``, ``operand``
and ``batch`` in the low 87 bits of its 128, in the order of ``entry_t``.
