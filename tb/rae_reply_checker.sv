`timescale 1ns / 1ps

module rae_reply_checker
  import rae_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] tdata,
  input  logic         tvalid,
  output logic         tready,
  input  logic         tlast,
  input  logic [15:0]  tuser
);

  flit_t      packet [$];
  bit [15:0]  packet_tag;
  logic       stalled;
  logic [528:0] held;
  int         reset_edges = 0;

  initial tready = 0;

  task automatic check_packet();
    bit [15:0] tag;
    tag = packet_tag;
    if (cancelled_tag.exists(tag))
      fail($sformatf("reply for batch %04h from before the core reset", tag));
    if (!expected_length.exists(tag))
      fail($sformatf("reply with unknown or repeated tag %04h", tag));
    if (packet.size() != expected_length[tag])
      fail($sformatf("reply %04h has %0d flits, expected %0d (header %h)", tag, packet.size(),
                     expected_length[tag], packet[0][63:0]));
    foreach (packet[index])
      if (packet[index] !== expected_flit[{tag, 8'(index)}])
        fail($sformatf("reply %04h flit %0d is %h, expected %h", tag, index, packet[index],
                       expected_flit[{tag, 8'(index)}]));
    for (int index = 0; index < expected_length[tag]; index++)
      expected_flit.delete({tag, 8'(index)});
    expected_length.delete(tag);
    replies_received++;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_edges > 0 && tvalid !== 1'b0)
        fail("rpl_tvalid is not low during core reset");
      reset_edges <= reset_edges + 1;
      packet.delete();
      stalled <= 0;
      tready <= 0;
    end else begin
      reset_edges <= 0;
      if ($isunknown(tvalid))
        fail("rpl_tvalid is unknown after reset");

      // Held until taken
      if (stalled && (tvalid !== 1'b1 || held !== {tdata, tlast, tuser}))
        fail("reply flit dropped or changed before rpl_tready");
      stalled <= tvalid && !tready;
      held <= {tdata, tlast, tuser};

      if (tvalid && tready) begin
        if ($isunknown({tdata, tlast, tuser}))
          fail("reply flit has unknown bits");
        if (packet.size() == 0)
          packet_tag = tuser;
        else if (tuser !== packet_tag)
          fail($sformatf("rpl_tuser changes from %04h to %04h inside a packet", packet_tag, tuser));
        packet.push_back(tdata);
        reply_flits_received++;
        if (packet.size() > 5)
          fail($sformatf("reply %04h longer than five flits", packet_tag));
        if (tlast) begin
          check_packet();
          packet.delete();
        end
      end

      tready <= !reply_backpressure || random_percent(50);
    end
  end

endmodule
