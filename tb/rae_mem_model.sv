`timescale 1ns / 1ps

module rae_mem_model
  import rae_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [3:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,

  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [3:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast,

  input  logic         awvalid,
  output logic         awready,
  input  logic [39:0]  awaddr,
  input  logic [3:0]   awid,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,

  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,

  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp
);

  typedef struct {
    bit [39:0]  address;
    bit [511:0] line;
    int         due;
    bit         error;
  } response_t;

  typedef struct {
    bit [39:0] address;
    bit [3:0]  id;
    int        cycle;
  } write_address_t;

  typedef struct {
    bit [511:0] line;
    int         cycle;
  } write_data_t;

  response_t      read_queue [16][$];
  response_t      write_queue [16][$];
  write_address_t aw_queue [$];
  write_data_t    w_queue [$];

  logic           read_active;
  response_t      read_current;
  logic [3:0]     read_id;
  logic           read_beat;
  bit [511:0]     w_line;
  bit             w_beat;

  logic           rvalid_q;
  logic           bvalid_q;
  logic           arready_q;
  logic           awready_q;
  logic           wready_q;

  // Responses and ready signals are held low while the port's peer is in reset.
  assign rvalid  = rvalid_q & rst_n;
  assign bvalid  = bvalid_q & rst_n;
  assign arready = arready_q & rst_n;
  assign awready = awready_q & rst_n;
  assign wready  = wready_q & rst_n;

  // HANDSHAKE HOLD CHECKS
  logic        ar_stalled;
  logic [63:0] ar_held;
  logic        aw_stalled;
  logic [63:0] aw_held;
  logic        w_stalled;
  logic [288:0] w_held;
  int          reset_edges = 0;

  function automatic string name();
    return $sformatf("mem%0d", PORT);
  endfunction

  function automatic bit held(bit write, bit [39:0] address, int now);
    if (write)
      return write_release_cycle.exists(address[39:12]) && now < write_release_cycle[address[39:12]];
    return read_release_cycle.exists(address[39:12]) && now < read_release_cycle[address[39:12]];
  endfunction

  // Any ID whose oldest response is due may go next, which reorders across IDs.
  function automatic int pick_ready(bit write, int now);
    int ready_ids [$];
    for (int id = 0; id < 16; id++) begin
      if (write && write_queue[id].size() > 0 && write_queue[id][0].due <= now &&
          !held(1, write_queue[id][0].address, now))
        ready_ids.push_back(id);
      if (!write && read_queue[id].size() > 0 && read_queue[id][0].due <= now &&
          !held(0, read_queue[id][0].address, now))
        ready_ids.push_back(id);
    end
    if (ready_ids.size() == 0)
      return -1;
    return ready_ids[random_below(ready_ids.size())];
  endfunction

  function automatic void check_request(string channel, logic [39:0] address, logic [7:0] length,
                                        logic [2:0] size, logic [1:0] burst);
    if ($isunknown({address, length, size, burst}))
      fail($sformatf("%s %s request has unknown fields", name(), channel));
    if (length !== 8'd1 || size !== 3'd5 || burst !== 2'd1)
      fail($sformatf("%s %s len %0d size %0d burst %0d, expected 1 5 1", name(), channel, length,
                     size, burst));
    if (address[5:0] !== 6'd0)
      fail($sformatf("%s %s address %010h is not line aligned", name(), channel, address));
    if (slice_of(address[39:12]) != PORT)
      fail($sformatf("%s %s page %07h hashes to slice %0d", name(), channel, address[39:12],
                     slice_of(address[39:12])));
    if (!touched_line.exists(address))
      fail($sformatf("%s %s to line %010h, which no record touches", name(), channel, address));
    if (forbidden_page.exists(address[39:12]))
      fail($sformatf("%s %s to page %07h from before the core reset", name(), channel,
                     address[39:12]));
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int id = 0; id < 16; id++) begin
        read_queue[id].delete();
        write_queue[id].delete();
      end
      aw_queue.delete();
      w_queue.delete();
      read_active <= 0;
      read_beat <= 0;
      w_beat = 0;
      rvalid_q <= 0;
      bvalid_q <= 0;
      arready_q <= 0;
      awready_q <= 0;
      wready_q <= 0;
      ar_stalled <= 0;
      aw_stalled <= 0;
      w_stalled <= 0;
      rdata <= '0;
      rid <= '0;
      rresp <= '0;
      rlast <= 0;
      bid <= '0;
      bresp <= '0;
    end else begin
      int now;
      int chosen;
      now = core_cycle;

      // Control outputs are known once reset has acted
      if ($isunknown({arvalid, awvalid, wvalid, rready, bready}))
        fail($sformatf("%s has an unknown valid or ready", name()));

      // AR
      if (ar_stalled && (!arvalid || ar_held !== {araddr, arid, arlen, arsize, arburst, arcache, arprot}))
        fail($sformatf("%s AR dropped or changed before arready", name()));
      ar_stalled <= arvalid && !arready;
      ar_held <= {araddr, arid, arlen, arsize, arburst, arcache, arprot};
      if (arvalid && arready) begin
        response_t request;
        check_request("AR", araddr, arlen, arsize, arburst);
        if (!attr_read_ok(arcache, arprot))
          fail($sformatf("%s arcache %h arprot %h match no configuration", name(), arcache, arprot));
        request.address = araddr;
        request.line = read_line(araddr);
        request.due = now + read_latency - 1;
        request.error = error_page.exists(araddr[39:12]);
        read_queue[arid].push_back(request);
        lines_read++;
        open_reads++;
        port_reads[PORT]++;
      end

      // R
      if (rvalid && rready) begin
        if (read_beat) begin
          read_active <= 0;
          rvalid_q <= 0;
          open_reads--;
        end else begin
          read_beat <= 1;
          rdata <= read_current.line[511:256];
          rlast <= 1;
          if (memory_backpressure && random_percent(20))
            rvalid_q <= 0;
        end
      end else if (read_active && !rvalid_q && (!memory_backpressure || random_percent(60))) begin
        rvalid_q <= 1;
      end
      if (!read_active || (rvalid && rready && read_beat)) begin
        chosen = pick_ready(0, now);
        if (chosen >= 0 && !(memory_backpressure && random_percent(30))) begin
          read_current = read_queue[chosen].pop_front();
          read_active <= 1;
          read_beat <= 0;
          rvalid_q <= 1;
          rid <= 4'(chosen);
          rdata <= read_current.line[255:0];
          rresp <= read_current.error ? 2'b10 : 2'b00;
          rlast <= 0;
          if (read_current.error)
            read_error_lines++;
        end
      end

      // AW
      if (aw_stalled && (!awvalid || aw_held !== {awaddr, awid, awlen, awsize, awburst, awcache, awprot}))
        fail($sformatf("%s AW dropped or changed before awready", name()));
      aw_stalled <= awvalid && !awready;
      aw_held <= {awaddr, awid, awlen, awsize, awburst, awcache, awprot};
      if (awvalid && awready) begin
        write_address_t request;
        check_request("AW", awaddr, awlen, awsize, awburst);
        if (!attr_write_ok(awcache, awprot))
          fail($sformatf("%s awcache %h awprot %h match no configuration", name(), awcache, awprot));
        request.address = awaddr;
        request.id = awid;
        request.cycle = now;
        aw_queue.push_back(request);
        lines_written++;
        open_writes++;
      end

      // W
      if (w_stalled && (!wvalid || w_held !== {wdata, wstrb, wlast}))
        fail($sformatf("%s W dropped or changed before wready", name()));
      w_stalled <= wvalid && !wready;
      w_held <= {wdata, wstrb, wlast};
      if (wvalid && wready) begin
        if ($isunknown({wdata, wstrb, wlast}))
          fail($sformatf("%s W beat has unknown bits", name()));
        if (wstrb !== '1)
          fail($sformatf("%s wstrb %h, expected every strobe", name(), wstrb));
        if (wlast !== w_beat)
          fail($sformatf("%s wlast %b on beat %0d of a two-beat line", name(), wlast, w_beat));
        if (w_beat) begin
          write_data_t data;
          data.line = {wdata, w_line[255:0]};
          data.cycle = now;
          w_queue.push_back(data);
        end else begin
          w_line[255:0] = wdata;
        end
        w_beat = !w_beat;
      end

      // Pair AW with W
      while (aw_queue.size() > 0 && w_queue.size() > 0) begin
        write_address_t request;
        write_data_t    data;
        response_t      response;
        request = aw_queue.pop_front();
        data = w_queue.pop_front();
        response.address = request.address;
        response.line = data.line;
        response.due = (request.cycle > data.cycle ? request.cycle : data.cycle) + write_latency - 1;
        if (slow_write_page.exists(request.address[39:12])) begin
          response.due += slow_write_page[request.address[39:12]];
          slow_write_page.delete(request.address[39:12]);
        end
        response.error = error_page.exists(request.address[39:12]) ||
                         write_error_page.exists(request.address[39:12]);
        write_queue[request.id].push_back(response);
      end

      // B
      // The line becomes visible when its response leaves, so a read that overtakes the write gets old data.
      if (bvalid && bready) begin
        bvalid_q <= 0;
        open_writes--;
      end
      if (!bvalid_q || (bvalid && bready)) begin
        chosen = pick_ready(1, now);
        if (chosen >= 0 && !(memory_backpressure && random_percent(30))) begin
          response_t response;
          response = write_queue[chosen].pop_front();
          store_line[response.address] = response.line;
          bvalid_q <= 1;
          bid <= 4'(chosen);
          bresp <= response.error ? 2'b10 : 2'b00;
          if (response.error)
            write_errors++;
        end
      end

      // Ready signals
      arready_q <= !memory_backpressure || random_percent(60);
      awready_q <= !memory_backpressure || random_percent(60);
      wready_q <= !memory_backpressure || random_percent(60);
    end
  end

  // NO REQUEST IN RESET
  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_edges > 0 && (arvalid !== 1'b0 || awvalid !== 1'b0 || wvalid !== 1'b0))
        fail($sformatf("%s request during core reset", name()));
      reset_edges <= reset_edges + 1;
    end else begin
      reset_edges <= 0;
    end
  end

endmodule
