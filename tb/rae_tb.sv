`timescale 1ns / 1ps

module rae_tb;

  import rae_tb_pkg::*;
  import rae_scoreboard::*;

  // CLOCKS
  real  core_period_ns = 0.952;
  logic core_clk = 0;
  logic fabric_clk = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.952;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // The fabric clock starts out of phase, since the two clocks are asynchronous.
  initial begin
    #0.37;
    forever #1.0 fabric_clk = ~fabric_clk;
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // PORTS
  logic         core_rst_n = 1;
  logic         fabric_rst_n = 1;
  logic [63:0]  scan_out;

  logic [511:0] rx_tdata;
  logic         rx_tvalid;
  logic         rx_tready;
  logic         rx_tlast;
  logic [15:0]  rx_tuser;

  logic [511:0] rpl_tdata;
  logic         rpl_tvalid;
  logic         rpl_tready;
  logic         rpl_tlast;
  logic [15:0]  rpl_tuser;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         irq;
  logic         err_format;
  logic         err_memory;

  logic            mem_arvalid [6];
  logic            mem_arready [6];
  logic [39:0]     mem_araddr [6];
  logic [3:0]      mem_arid [6];
  logic [7:0]      mem_arlen [6];
  logic [2:0]      mem_arsize [6];
  logic [1:0]      mem_arburst [6];
  logic [3:0]      mem_arcache [6];
  logic [2:0]      mem_arprot [6];
  logic            mem_rvalid [6];
  logic            mem_rready [6];
  logic [255:0]    mem_rdata [6];
  logic [3:0]      mem_rid [6];
  logic [1:0]      mem_rresp [6];
  logic            mem_rlast [6];
  logic            mem_awvalid [6];
  logic            mem_awready [6];
  logic [39:0]     mem_awaddr [6];
  logic [3:0]      mem_awid [6];
  logic [7:0]      mem_awlen [6];
  logic [2:0]      mem_awsize [6];
  logic [1:0]      mem_awburst [6];
  logic [3:0]      mem_awcache [6];
  logic [2:0]      mem_awprot [6];
  logic            mem_wvalid [6];
  logic            mem_wready [6];
  logic [255:0]    mem_wdata [6];
  logic [31:0]     mem_wstrb [6];
  logic            mem_wlast [6];
  logic            mem_bvalid [6];
  logic            mem_bready [6];
  logic [3:0]      mem_bid [6];
  logic [1:0]      mem_bresp [6];

  // DESIGN
  rae_top dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (64'b0),
    .scan_out      (scan_out),
    .rx_tdata      (rx_tdata),
    .rx_tvalid     (rx_tvalid),
    .rx_tready     (rx_tready),
    .rx_tlast      (rx_tlast),
    .rx_tuser      (rx_tuser),
    .mem0_arvalid (mem_arvalid[0]),
    .mem0_arready (mem_arready[0]),
    .mem0_araddr  (mem_araddr[0]),
    .mem0_arid    (mem_arid[0]),
    .mem0_arlen   (mem_arlen[0]),
    .mem0_arsize  (mem_arsize[0]),
    .mem0_arburst (mem_arburst[0]),
    .mem0_arcache (mem_arcache[0]),
    .mem0_arprot  (mem_arprot[0]),
    .mem0_rvalid (mem_rvalid[0]),
    .mem0_rready (mem_rready[0]),
    .mem0_rdata  (mem_rdata[0]),
    .mem0_rid    (mem_rid[0]),
    .mem0_rresp  (mem_rresp[0]),
    .mem0_rlast  (mem_rlast[0]),
    .mem0_awvalid (mem_awvalid[0]),
    .mem0_awready (mem_awready[0]),
    .mem0_awaddr  (mem_awaddr[0]),
    .mem0_awid    (mem_awid[0]),
    .mem0_awlen   (mem_awlen[0]),
    .mem0_awsize  (mem_awsize[0]),
    .mem0_awburst (mem_awburst[0]),
    .mem0_awcache (mem_awcache[0]),
    .mem0_awprot  (mem_awprot[0]),
    .mem0_wvalid (mem_wvalid[0]),
    .mem0_wready (mem_wready[0]),
    .mem0_wdata  (mem_wdata[0]),
    .mem0_wstrb  (mem_wstrb[0]),
    .mem0_wlast  (mem_wlast[0]),
    .mem0_bvalid (mem_bvalid[0]),
    .mem0_bready (mem_bready[0]),
    .mem0_bid    (mem_bid[0]),
    .mem0_bresp  (mem_bresp[0]),
    .mem1_arvalid (mem_arvalid[1]),
    .mem1_arready (mem_arready[1]),
    .mem1_araddr  (mem_araddr[1]),
    .mem1_arid    (mem_arid[1]),
    .mem1_arlen   (mem_arlen[1]),
    .mem1_arsize  (mem_arsize[1]),
    .mem1_arburst (mem_arburst[1]),
    .mem1_arcache (mem_arcache[1]),
    .mem1_arprot  (mem_arprot[1]),
    .mem1_rvalid (mem_rvalid[1]),
    .mem1_rready (mem_rready[1]),
    .mem1_rdata  (mem_rdata[1]),
    .mem1_rid    (mem_rid[1]),
    .mem1_rresp  (mem_rresp[1]),
    .mem1_rlast  (mem_rlast[1]),
    .mem1_awvalid (mem_awvalid[1]),
    .mem1_awready (mem_awready[1]),
    .mem1_awaddr  (mem_awaddr[1]),
    .mem1_awid    (mem_awid[1]),
    .mem1_awlen   (mem_awlen[1]),
    .mem1_awsize  (mem_awsize[1]),
    .mem1_awburst (mem_awburst[1]),
    .mem1_awcache (mem_awcache[1]),
    .mem1_awprot  (mem_awprot[1]),
    .mem1_wvalid (mem_wvalid[1]),
    .mem1_wready (mem_wready[1]),
    .mem1_wdata  (mem_wdata[1]),
    .mem1_wstrb  (mem_wstrb[1]),
    .mem1_wlast  (mem_wlast[1]),
    .mem1_bvalid (mem_bvalid[1]),
    .mem1_bready (mem_bready[1]),
    .mem1_bid    (mem_bid[1]),
    .mem1_bresp  (mem_bresp[1]),
    .mem2_arvalid (mem_arvalid[2]),
    .mem2_arready (mem_arready[2]),
    .mem2_araddr  (mem_araddr[2]),
    .mem2_arid    (mem_arid[2]),
    .mem2_arlen   (mem_arlen[2]),
    .mem2_arsize  (mem_arsize[2]),
    .mem2_arburst (mem_arburst[2]),
    .mem2_arcache (mem_arcache[2]),
    .mem2_arprot  (mem_arprot[2]),
    .mem2_rvalid (mem_rvalid[2]),
    .mem2_rready (mem_rready[2]),
    .mem2_rdata  (mem_rdata[2]),
    .mem2_rid    (mem_rid[2]),
    .mem2_rresp  (mem_rresp[2]),
    .mem2_rlast  (mem_rlast[2]),
    .mem2_awvalid (mem_awvalid[2]),
    .mem2_awready (mem_awready[2]),
    .mem2_awaddr  (mem_awaddr[2]),
    .mem2_awid    (mem_awid[2]),
    .mem2_awlen   (mem_awlen[2]),
    .mem2_awsize  (mem_awsize[2]),
    .mem2_awburst (mem_awburst[2]),
    .mem2_awcache (mem_awcache[2]),
    .mem2_awprot  (mem_awprot[2]),
    .mem2_wvalid (mem_wvalid[2]),
    .mem2_wready (mem_wready[2]),
    .mem2_wdata  (mem_wdata[2]),
    .mem2_wstrb  (mem_wstrb[2]),
    .mem2_wlast  (mem_wlast[2]),
    .mem2_bvalid (mem_bvalid[2]),
    .mem2_bready (mem_bready[2]),
    .mem2_bid    (mem_bid[2]),
    .mem2_bresp  (mem_bresp[2]),
    .mem3_arvalid (mem_arvalid[3]),
    .mem3_arready (mem_arready[3]),
    .mem3_araddr  (mem_araddr[3]),
    .mem3_arid    (mem_arid[3]),
    .mem3_arlen   (mem_arlen[3]),
    .mem3_arsize  (mem_arsize[3]),
    .mem3_arburst (mem_arburst[3]),
    .mem3_arcache (mem_arcache[3]),
    .mem3_arprot  (mem_arprot[3]),
    .mem3_rvalid (mem_rvalid[3]),
    .mem3_rready (mem_rready[3]),
    .mem3_rdata  (mem_rdata[3]),
    .mem3_rid    (mem_rid[3]),
    .mem3_rresp  (mem_rresp[3]),
    .mem3_rlast  (mem_rlast[3]),
    .mem3_awvalid (mem_awvalid[3]),
    .mem3_awready (mem_awready[3]),
    .mem3_awaddr  (mem_awaddr[3]),
    .mem3_awid    (mem_awid[3]),
    .mem3_awlen   (mem_awlen[3]),
    .mem3_awsize  (mem_awsize[3]),
    .mem3_awburst (mem_awburst[3]),
    .mem3_awcache (mem_awcache[3]),
    .mem3_awprot  (mem_awprot[3]),
    .mem3_wvalid (mem_wvalid[3]),
    .mem3_wready (mem_wready[3]),
    .mem3_wdata  (mem_wdata[3]),
    .mem3_wstrb  (mem_wstrb[3]),
    .mem3_wlast  (mem_wlast[3]),
    .mem3_bvalid (mem_bvalid[3]),
    .mem3_bready (mem_bready[3]),
    .mem3_bid    (mem_bid[3]),
    .mem3_bresp  (mem_bresp[3]),
    .mem4_arvalid (mem_arvalid[4]),
    .mem4_arready (mem_arready[4]),
    .mem4_araddr  (mem_araddr[4]),
    .mem4_arid    (mem_arid[4]),
    .mem4_arlen   (mem_arlen[4]),
    .mem4_arsize  (mem_arsize[4]),
    .mem4_arburst (mem_arburst[4]),
    .mem4_arcache (mem_arcache[4]),
    .mem4_arprot  (mem_arprot[4]),
    .mem4_rvalid (mem_rvalid[4]),
    .mem4_rready (mem_rready[4]),
    .mem4_rdata  (mem_rdata[4]),
    .mem4_rid    (mem_rid[4]),
    .mem4_rresp  (mem_rresp[4]),
    .mem4_rlast  (mem_rlast[4]),
    .mem4_awvalid (mem_awvalid[4]),
    .mem4_awready (mem_awready[4]),
    .mem4_awaddr  (mem_awaddr[4]),
    .mem4_awid    (mem_awid[4]),
    .mem4_awlen   (mem_awlen[4]),
    .mem4_awsize  (mem_awsize[4]),
    .mem4_awburst (mem_awburst[4]),
    .mem4_awcache (mem_awcache[4]),
    .mem4_awprot  (mem_awprot[4]),
    .mem4_wvalid (mem_wvalid[4]),
    .mem4_wready (mem_wready[4]),
    .mem4_wdata  (mem_wdata[4]),
    .mem4_wstrb  (mem_wstrb[4]),
    .mem4_wlast  (mem_wlast[4]),
    .mem4_bvalid (mem_bvalid[4]),
    .mem4_bready (mem_bready[4]),
    .mem4_bid    (mem_bid[4]),
    .mem4_bresp  (mem_bresp[4]),
    .mem5_arvalid (mem_arvalid[5]),
    .mem5_arready (mem_arready[5]),
    .mem5_araddr  (mem_araddr[5]),
    .mem5_arid    (mem_arid[5]),
    .mem5_arlen   (mem_arlen[5]),
    .mem5_arsize  (mem_arsize[5]),
    .mem5_arburst (mem_arburst[5]),
    .mem5_arcache (mem_arcache[5]),
    .mem5_arprot  (mem_arprot[5]),
    .mem5_rvalid (mem_rvalid[5]),
    .mem5_rready (mem_rready[5]),
    .mem5_rdata  (mem_rdata[5]),
    .mem5_rid    (mem_rid[5]),
    .mem5_rresp  (mem_rresp[5]),
    .mem5_rlast  (mem_rlast[5]),
    .mem5_awvalid (mem_awvalid[5]),
    .mem5_awready (mem_awready[5]),
    .mem5_awaddr  (mem_awaddr[5]),
    .mem5_awid    (mem_awid[5]),
    .mem5_awlen   (mem_awlen[5]),
    .mem5_awsize  (mem_awsize[5]),
    .mem5_awburst (mem_awburst[5]),
    .mem5_awcache (mem_awcache[5]),
    .mem5_awprot  (mem_awprot[5]),
    .mem5_wvalid (mem_wvalid[5]),
    .mem5_wready (mem_wready[5]),
    .mem5_wdata  (mem_wdata[5]),
    .mem5_wstrb  (mem_wstrb[5]),
    .mem5_wlast  (mem_wlast[5]),
    .mem5_bvalid (mem_bvalid[5]),
    .mem5_bready (mem_bready[5]),
    .mem5_bid    (mem_bid[5]),
    .mem5_bresp  (mem_bresp[5]),
    .rpl_tdata     (rpl_tdata),
    .rpl_tvalid    (rpl_tvalid),
    .rpl_tready    (rpl_tready),
    .rpl_tlast     (rpl_tlast),
    .rpl_tuser     (rpl_tuser),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .err_format    (err_format),
    .err_memory    (err_memory)
  );

  // PEERS
  rae_rx_driver rx (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .tdata  (rx_tdata),
    .tvalid (rx_tvalid),
    .tready (rx_tready),
    .tlast  (rx_tlast),
    .tuser  (rx_tuser)
  );

  rae_reply_checker reply (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .tdata  (rpl_tdata),
    .tvalid (rpl_tvalid),
    .tready (rpl_tready),
    .tlast  (rpl_tlast),
    .tuser  (rpl_tuser)
  );

  rae_ahb_master ahb (
    .clk       (fabric_clk),
    .rst_n     (fabric_rst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  for (genvar port = 0; port < 6; port++) begin : g_memory
    rae_mem_model #(.PORT(port)) memory (
      .clk     (core_clk),
      .rst_n   (core_rst_n),
        .arvalid (mem_arvalid[port]),
        .arready (mem_arready[port]),
        .araddr  (mem_araddr[port]),
        .arid    (mem_arid[port]),
        .arlen   (mem_arlen[port]),
        .arsize  (mem_arsize[port]),
        .arburst (mem_arburst[port]),
        .arcache (mem_arcache[port]),
        .arprot  (mem_arprot[port]),
        .rvalid (mem_rvalid[port]),
        .rready (mem_rready[port]),
        .rdata  (mem_rdata[port]),
        .rid    (mem_rid[port]),
        .rresp  (mem_rresp[port]),
        .rlast  (mem_rlast[port]),
        .awvalid (mem_awvalid[port]),
        .awready (mem_awready[port]),
        .awaddr  (mem_awaddr[port]),
        .awid    (mem_awid[port]),
        .awlen   (mem_awlen[port]),
        .awsize  (mem_awsize[port]),
        .awburst (mem_awburst[port]),
        .awcache (mem_awcache[port]),
        .awprot  (mem_awprot[port]),
        .wvalid (mem_wvalid[port]),
        .wready (mem_wready[port]),
        .wdata  (mem_wdata[port]),
        .wstrb  (mem_wstrb[port]),
        .wlast  (mem_wlast[port]),
        .bvalid (mem_bvalid[port]),
        .bready (mem_bready[port]),
        .bid    (mem_bid[port]),
        .bresp  (mem_bresp[port])
    );
  end

  // FLAG CHECKS
  int fabric_reset_edges = 0;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      if (fabric_reset_edges > 0 && (irq !== 1'b0 || err_format !== 1'b0 || err_memory !== 1'b0))
        fail("irq or an error flag is not low during fabric reset");
      fabric_reset_edges <= fabric_reset_edges + 1;
    end else begin
      fabric_reset_edges <= 0;
      if (fabric_reset_edges == 0 && $isunknown({irq, err_format, err_memory, ahb_hreadyout}))
        fail("irq, a flag or ahb_hreadyout is unknown after reset");
    end
  end

  // REGISTER ACCESS
  task automatic read_register(input bit [11:0] address, output bit [31:0] data);
    bit error;
    ahb.read(address, data, error);
    if (error)
      fail($sformatf("register %03h read gave ERROR", address));
  endtask

  task automatic write_register(input bit [11:0] address, input bit [31:0] data);
    bit error;
    ahb.write(address, data, error);
    if (error)
      fail($sformatf("register %03h write gave ERROR", address));
  endtask

  task automatic expect_register(input bit [11:0] address, input bit [31:0] expected,
                                 input bit [31:0] mask = '1);
    bit [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", address, data,
                     expected, mask));
  endtask

  task automatic expect_error(input bit write, input bit [11:0] address, input bit [2:0] size);
    bit [31:0] data;
    bit        error;
    ahb.transfer(write, address, size, 32'h0, data, error);
    if (!error)
      fail($sformatf("%s of size %0d at %03h was not refused", write ? "write" : "read", size, address));
  endtask

  // Waits until the core holds the configuration and no transfer is open.
  task automatic wait_configured();
    bit [31:0] status;
    for (int poll = 0; poll < 100; poll++) begin
      read_register(REG_STATUS, status);
      if (status[1:0] == 2'b01)
        return;
    end
    fail($sformatf("STATUS stays %08h, configuration never loaded", status));
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // RESETS
  // Every core reset that the bench applies is held for the minimum at least, counted in core edges.
  int core_reset_edges = 0;
  bit core_reset_seen = 0;

  always @(posedge core_clk)
    core_reset_edges <= core_rst_n ? 0 : core_reset_edges + 1;

  always @(negedge core_rst_n)
    core_reset_seen <= 1;

  always @(posedge core_rst_n)
    if (core_reset_seen && core_reset_edges < CORE_RESET_CYCLES)
      fail($sformatf("core reset held for %0d cycles, below the minimum of %0d", core_reset_edges,
                     CORE_RESET_CYCLES));

  // PORTS CLOSED IN RESET
  // The slices and the top's units leave reset six core edges after the pin (two in the
  // synchronizer, four more), so no memory or stream handshake output may be high at those edges.
  localparam int RESET_RELEASE_EDGES = 6;
  int released_edges = RESET_RELEASE_EDGES;

  function automatic string open_port_outputs();
    string names;
    names = "";
    for (int port = 0; port < 6; port++) begin
      if (mem_arvalid[port] !== 1'b0)
        names = {names, $sformatf(" mem%0d_arvalid", port)};
      if (mem_rready[port] !== 1'b0)
        names = {names, $sformatf(" mem%0d_rready", port)};
      if (mem_awvalid[port] !== 1'b0)
        names = {names, $sformatf(" mem%0d_awvalid", port)};
      if (mem_wvalid[port] !== 1'b0)
        names = {names, $sformatf(" mem%0d_wvalid", port)};
      if (mem_bready[port] !== 1'b0)
        names = {names, $sformatf(" mem%0d_bready", port)};
    end
    if (rx_tready !== 1'b0)
      names = {names, " rx_tready"};
    if (rpl_tvalid !== 1'b0)
      names = {names, " rpl_tvalid"};
    return names;
  endfunction

  always @(posedge core_clk) begin
    string names;
    if (!core_rst_n)
      released_edges <= 0;
    else if (released_edges < RESET_RELEASE_EDGES)
      released_edges <= released_edges + 1;
    if (core_reset_seen && (core_rst_n ? released_edges < RESET_RELEASE_EDGES : core_reset_edges > 0)) begin
      names = open_port_outputs();
      if (names != "") begin
        if (core_rst_n)
          fail($sformatf("%s not low at core edge %0d after the reset release", names.substr(1, names.len() - 1),
                         released_edges + 1));
        else
          fail($sformatf("%s not low in core reset", names.substr(1, names.len() - 1)));
      end
    end
  end

  // The core reset is asserted and released away from the clock edge, as an asynchronous pin.
  task automatic core_reset_assert();
    @(posedge core_clk);
    #(core_period_ns * 0.3);
    core_rst_n = 0;
    core_reset_taken();
  endtask

  task automatic core_reset_release();
    @(posedge core_clk);
    #(core_period_ns * 0.6);
    core_rst_n = 1;
  endtask

  task automatic fabric_reset_assert();
    @(posedge fabric_clk);
    fabric_rst_n <= 0;
  endtask

  task automatic power_up();
    attr_allowed = '{ATTR_RESET};
    #0.1;
    core_rst_n = 0;
    fabric_rst_n = 0;
    fabric_cycles(8);
    fabric_rst_n <= 1;
    #3.3;
    core_rst_n = 1;
    wait_configured();
  endtask

  // RUN END
  task automatic wait_idle(int limit = 20000);
    int waited;
    waited = 0;
    while (rx_queue.size() > 0 || expected_length.size() > 0 || open_reads > 0 || open_writes > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        foreach (expected_length[tag])
          $display("missing reply %04h", tag);
        fail($sformatf("not idle after %0d cycles: %0d flits queued, %0d replies, %0d reads, %0d writes open",
                       limit, rx_queue.size(), expected_length.size(), open_reads, open_writes));
      end
    end
    core_cycles(20);
  endtask

  // Overlength flits may or may not be counted in FLITS_IN, so both readings pass.
  int overlength_flits = 0;

  task automatic check_counters();
    bit [31:0] value;
    fabric_cycles(4);
    read_register(REG_FLITS_IN, value);
    if (value != expected_flits_in && value != expected_flits_in - overlength_flits)
      fail($sformatf("FLITS_IN %0d, expected %0d", value, expected_flits_in));
    if (flits_accepted != expected_flits_in)
      fail($sformatf("%0d flits accepted of %0d sent", flits_accepted, expected_flits_in));
    expect_register(REG_RECORDS_IN, expected_records_in);
    expect_register(REG_RECORDS_DROPPED, expected_records_dropped);
    expect_register(REG_BATCHES_DONE, replies_received);
    expect_register(REG_REPLY_FLITS, reply_flits_received);
    expect_register(REG_LINES_READ, lines_read);
    expect_register(REG_LINES_WRITTEN, lines_written);
    read_register(REG_MEM_ERRORS, value);
    if (value != write_errors + read_error_lines)
      fail($sformatf("MEM_ERRORS %0d, expected %0d write responses and %0d lines read in error", value,
                     write_errors, read_error_lines));
  endtask

  task automatic finish_run();
    int words;
    wait_idle();
    words = check_memory();
    check_counters();
    $display("checked %0d words, %0d replies, %0d lines read, %0d lines written", words,
             replies_received, lines_read, lines_written);
    $display("FIGURE cycles %0d", core_cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // STIMULUS
  bit [15:0] next_tag;

  function automatic bit [15:0] new_tag();
    next_tag += 16'd1;
    return next_tag;
  endfunction

  function automatic void random_pages(output bit [27:0] pages [$], input int count, input int slice = -1);
    pages.delete();
    while (pages.size() < count) begin
      bit [27:0] page;
      bit        seen;
      page = random_page(slice);
      seen = 0;
      foreach (pages[index])
        seen |= pages[index] == page;
      if (!seen)
        pages.push_back(page);
    end
  endfunction

  // Random length, page count, empties and fetches.
  function automatic void send_random_batch(int max_flits = 64);
    record_t   records [$];
    bit [27:0] pages [$];
    int        flits;
    int        fetches;
    flits = 1 + random_below(max_flits);
    random_pages(pages, 1 + random_below(8));
    fetches = random_below(33);
    for (int index = 0; index < 4 * flits; index++) begin
      if (random_percent(10))
        records.push_back('0);
      else
        records.push_back(make_record(pages[random_below(pages.size())], 9'(random_below(512)),
                                      random_opcode(), random_operand()));
    end
    for (int slot = 0; slot < 32 && fetches > 0; slot++) begin
      int position;
      if (random_percent(40))
        continue;
      position = random_below(records.size());
      if (records[position][90:87] == 0 || records[position][86])
        continue;
      records[position][86] = 1;
      records[position][85:81] = 5'(slot);
      fetches--;
    end
    send_records(new_tag(), records);
  endfunction

  task automatic wait_flits(int count);
    while (flits_accepted < count)
      @(posedge core_clk);
  endtask

  function automatic bit [14:0] new_attr(bit [14:0] avoid [$]);
    bit [14:0] attr;
    bit        clash;
    do begin
      attr = 15'(random64()) & ATTR_MASK;
      clash = 0;
      avoid.push_back(ATTR_RESET);
      foreach (avoid[index])
        clash |= attr[3:0] == avoid[index][3:0] || attr[7:4] == avoid[index][7:4] ||
                 attr[10:8] == avoid[index][10:8] || attr[14:12] == avoid[index][14:12];
    end while (clash);
    return attr;
  endfunction

  // RUN: WORKLOAD
  localparam int WARM_UP_CYCLES = 8000;
  localparam int WINDOW_CYCLES = 30000;

  function automatic void send_workload_batch(int pages_per_batch);
    record_t   records [$];
    bit [27:0] pages [$];
    random_pages(pages, pages_per_batch);
    random_batch(records, pages, 32, 4);
    send_records(new_tag(), records);
  endfunction

  // The driver is topped up every cycle so that a flit is always offered.
  int stream_idle_cycles;

  task automatic workload_cycle();
    while (rx_queue.size() < 128)
      send_workload_batch(8);
    @(posedge core_clk);
    stream_idle_cycles += int'(rx_tvalid !== 1'b1);
  endtask

  task automatic run_workload(bit short_batches);
    int start_cycle;
    int start_records;
    int rate;

    power_up();

    // Short batches, all queued at once
    if (short_batches) begin
      for (int batch = 0; batch < 48; batch++)
        send_workload_batch(1);
      wait_flits(48 * 8 / 4);
      start_cycle = core_cycle;
      start_records = records_accepted;
      wait_flits(48 * 8 * 7 / 8);
      rate = (records_accepted - start_records) * 1000 / (core_cycle - start_cycle);
      $display("%0d updates accepted in %0d cycles", records_accepted - start_records,
               core_cycle - start_cycle);
      $display("FIGURE short_batch_updates_per_kcycle %0d", rate);
    end else begin

      // Warm-up from the first flit
      while (flits_accepted == 0)
        workload_cycle();
      start_cycle = core_cycle + WARM_UP_CYCLES;
      while (core_cycle < start_cycle)
        workload_cycle();

      // Window
      stream_idle_cycles = 0;
      start_records = records_accepted;
      while (core_cycle < start_cycle + WINDOW_CYCLES)
        workload_cycle();
      rate = (records_accepted - start_records) * 1000 / (core_cycle - start_cycle);
      $display("window from core cycle %0d, %0d cycles, %0d updates accepted", start_cycle,
               core_cycle - start_cycle, records_accepted - start_records);
      if (stream_idle_cycles != 0)
        fail($sformatf("receive stream empty in %0d cycles of the window", stream_idle_cycles));
      $display("FIGURE updates_per_kcycle %0d", rate);
    end
    finish_run();
  endtask

  // RUN: TWO PAGES
  // Two pages of one slice alternate through full batches, so that each page fills while the other
  // is held. A drain should then take up to 32 records of a page at about 0.8 line reads a record.
  localparam int TWO_PAGE_MIN_RATE = 91;
  localparam int TWO_PAGE_MAX_READS_PER_KRECORD = 900;

  function automatic void send_two_page_batch(bit [27:0] first, bit [27:0] second);
    record_t records [$];
    for (int index = 0; index < 256; index++)
      records.push_back(make_record(index % 2 ? second : first, 9'(random_below(512)), random_opcode(),
                                    random_operand()));
    send_records(new_tag(), records);
  endfunction

  task automatic two_page_cycle(bit [27:0] first, bit [27:0] second);
    while (rx_queue.size() < 64)
      send_two_page_batch(first, second);
    @(posedge core_clk);
    stream_idle_cycles += int'(rx_tvalid !== 1'b1);
  endtask

  task automatic run_two_pages();
    bit [27:0] pages [$];
    int        start_cycle;
    int        start_records;
    int        start_reads;
    int        records_in_window;
    int        reads_in_window;
    int        rate;

    power_up();
    random_pages(pages, 2, random_below(6));

    // Warm-up from the first flit
    while (flits_accepted == 0)
      two_page_cycle(pages[0], pages[1]);
    start_cycle = core_cycle + 3000;
    while (core_cycle < start_cycle)
      two_page_cycle(pages[0], pages[1]);

    // Window
    stream_idle_cycles = 0;
    start_records = records_accepted;
    start_reads = lines_read;
    while (core_cycle < start_cycle + 10000)
      two_page_cycle(pages[0], pages[1]);
    records_in_window = records_accepted - start_records;
    reads_in_window = lines_read - start_reads;
    rate = records_in_window * 1000 / (core_cycle - start_cycle);
    $display("window from core cycle %0d, %0d cycles, %0d updates accepted, %0d lines read", start_cycle,
             core_cycle - start_cycle, records_in_window, reads_in_window);
    $display("FIGURE two_page_updates_per_kcycle %0d", rate);
    if (stream_idle_cycles != 0)
      fail($sformatf("receive stream empty in %0d cycles of the window", stream_idle_cycles));
    if (rate < TWO_PAGE_MIN_RATE)
      fail($sformatf("two pages of one slice: %0d updates per 1,000 cycles, below %0d", rate,
                     TWO_PAGE_MIN_RATE));
    if (reads_in_window * 1000 > TWO_PAGE_MAX_READS_PER_KRECORD * records_in_window)
      fail($sformatf("two pages of one slice: %0d line reads for %0d records, above %0d.%0d a record",
                     reads_in_window, records_in_window, TWO_PAGE_MAX_READS_PER_KRECORD / 1000,
                     TWO_PAGE_MAX_READS_PER_KRECORD % 1000));
    finish_run();
  endtask

  // RUN: ORDERING
  task automatic run_ordering();
    record_t   records [$];
    bit [27:0] pages [$];
    bit [27:0] hot_page;
    bit [27:0] every_page;
    bit [27:0] long_page;

    power_up();
    hot_page = random_page();
    every_page = random_page();
    long_page = random_page();

    // A page drains once at 32 records, so one line of it is read and written once, and twice with a 33rd record
    for (int count = 32; count <= 33; count++) begin
      int reads_before;
      int writes_before;
      reads_before = lines_read;
      writes_before = lines_written;
      records.delete();
      for (int index = 0; index < count; index++)
        records.push_back(make_record(long_page, 9'(16 + index % 8), random_opcode(), random_operand(),
                                      index < 8, 5'(index)));
      send_records(new_tag(), records);
      wait_idle();
      if (lines_read - reads_before != count - 31 || lines_written - writes_before != count - 31)
        fail($sformatf("%0d records on one line: %0d line reads and %0d writes, expected %0d", count,
                       lines_read - reads_before, lines_written - writes_before, count - 31));
    end

    // Hot word in back-to-back one-flit batches
    for (int batch = 0; batch < 40; batch++) begin
      records.delete();
      for (int lane = 0; lane < 4; lane++)
        records.push_back(make_record(hot_page, 9'd77, 4'd1, 64'd1, 1, 5'(lane)));
      send_records(new_tag(), records);
    end

    // Page of 33 records, every one fetching a word of one line
    records.delete();
    for (int index = 0; index < 33; index++)
      records.push_back(make_record(long_page, 9'(8 + index % 3), index % 2 ? 4'd1 : 4'd9,
                                    random_operand(), index < 32, 5'(index)));
    send_records(new_tag(), records);
    records.delete();
    for (int index = 0; index < 3; index++)
      records.push_back(make_record(long_page, 9'(8 + index), 4'd8, 64'd0, 1, 5'(index)));
    send_records(new_tag(), records);

    // One page in every batch, mixed with others
    for (int batch = 0; batch < 24; batch++) begin
      random_pages(pages, 3);
      random_batch(records, pages, 8, 6);
      for (int index = 0; index < 6; index++)
        records.insert(random_below(records.size() + 1),
                       make_record(every_page, 9'(index % 2 ? 5 : 300), random_opcode(),
                                   random_operand()));
      records.push_back(make_record(every_page, 9'd5, 4'd1, 64'd3, 1, 5'd31));
      foreach (records[index])
        if (records[index][86] && records[index][85:81] == 5'd31 && index != records.size() - 1)
          records[index][85:81] = 5'd30 - 5'(index % 8);
      send_records(new_tag(), records);
    end
    wait_idle();
    table_and_holds();
    finish_run();
  endtask

  // RUN: ONE SLICE
  task automatic run_one_slice();
    record_t   records [$];
    bit [27:0] pages [$];
    power_up();
    for (int batch = 0; batch < 12; batch++) begin
      random_pages(pages, 4, (batch / 2) % 6);
      random_batch(records, pages, 16, 4);
      send_records(new_tag(), records);
    end
    random_pages(pages, 8, 3);
    random_batch(records, pages, 32, 4);
    send_records(new_tag(), records);
    finish_run();
  endtask

  // PAGE TABLE AND HOLDS
  task automatic table_and_holds();
    record_t   records [$];
    bit [27:0] pages [$];
    bit [27:0] table_pages [6][17];
    bit [27:0] held_pages [6][20];
    bit [27:0] hot_pages [6][2];

    // Seventeen pages a slice in turn, so that each record finds the table full and drains its oldest entry
    for (int slice = 0; slice < 6; slice++) begin
      random_pages(pages, 17, slice);
      foreach (pages[index])
        table_pages[slice][index] = pages[index];
    end
    records.delete();
    for (int index = 0; index < 42; index++)
      for (int slice = 0; slice < 6; slice++)
        records.push_back(make_record(table_pages[slice][index % 17], 9'(random_below(512)),
                                      random_opcode(), random_operand()));
    for (int slot = 0; slot < 32; slot++) begin
      records[slot * 7 + 3][86] = 1;
      records[slot * 7 + 3][85:81] = 5'(slot);
    end
    send_records(new_tag(), records);
    wait_idle();

    // Reads answer early and writes late, so every hold of each slice is taken
    read_latency = 10;
    write_latency = 400;
    for (int slice = 0; slice < 6; slice++) begin
      random_pages(pages, 20, slice);
      foreach (pages[index])
        held_pages[slice][index] = pages[index];
    end
    for (int round = 0; round < 2; round++) begin
      records.delete();
      for (int index = 0; index < 20; index++)
        for (int slice = 0; slice < 6; slice++)
          records.push_back(make_record(held_pages[slice][index], 9'(random_below(512)),
                                        random_opcode(), random_operand(), records.size() < 32,
                                        records.size() < 32 ? 5'(records.size()) : 5'd0));
      send_records(new_tag(), records);
      wait_idle();
    end

    // Two hot pages in each slice and batch, so that every table entry waits for a hold
    write_latency = 250;
    for (int slice = 0; slice < 6; slice++) begin
      random_pages(pages, 2, slice);
      hot_pages[slice][0] = pages[0];
      hot_pages[slice][1] = pages[1];
    end
    for (int batch = 0; batch < 20; batch++) begin
      records.delete();
      for (int slice = 0; slice < 6; slice++)
        for (int hot = 0; hot < 2; hot++)
          records.push_back(make_record(hot_pages[slice][hot], random_percent(50) ? 9'd3 : 9'd200,
                                        random_opcode(), random_operand(), 1, 5'(records.size())));
      send_records(new_tag(), records);
    end
    wait_idle();

    // One hot page a slice in one-flit batches at random spacing, so that drains meet the release
    // of their own page's hold in every phase
    read_latency = 8;
    write_latency = 8;
    for (int slice = 0; slice < 6; slice++) begin
      random_pages(pages, 1, slice);
      hot_pages[slice][0] = pages[0];
    end
    for (int batch = 0; batch < 240; batch++) begin
      records.delete();
      for (int count = 0; count <= random_below(4); count++)
        records.push_back(make_record(hot_pages[random_below(6)][0], 9'(random_below(512)), random_opcode(),
                                      random_operand(), 1, 5'(count)));
      send_records(new_tag(), records);
      wait_flits(expected_flits_in);
      core_cycles(random_below(30));
    end
    wait_idle();
    read_latency = 96;
    write_latency = 96;
  endtask

  // RUN: DRAIN ORDER
  task automatic run_drains();
    power_up();
    held_page_drains();
    table_age_order();
    hold_release_sweep();
    finish_run();
  endtask

  function automatic void held_page_records(ref record_t records [$], input bit [27:0] page,
                                            input int count, ref int fetches);
    for (int index = 0; index < count; index++) begin
      bit fetch;
      fetch = index % 3 == 0 && fetches < 32;
      records.push_back(make_record(page, 9'd5, 4'd6, random64(), fetch, 5'(fetch ? fetches : 0)));
      fetches += int'(fetch);
    end
  endfunction

  // One batch to slice 0 in which a page is held by its first drain for a long time and drains
  // twice more meanwhile, sixteen drains apart, from different table entries. The new pages that
  // overflow the table decide which entries the page takes. Every record of the page swaps one
  // word, so the two waiting drains must leave in drain order for the values to come out right.
  task automatic held_page_drains();
    record_t   records [$];
    bit [27:0] pages [$];
    bit [27:0] held;
    int        fetches;
    int        next_page;

    read_latency = 8;
    write_latency = 8;
    random_pages(pages, 39, 0);
    held = pages[0];
    slow_write_page[held] = 1500;
    fetches = 0;
    next_page = 1;

    // Held page, then fifteen pages to fill the table and nine new ones, the first of which drains
    // the held page
    held_page_records(records, held, 1, fetches);
    repeat (24)
      records.push_back(make_record(pages[next_page++], 9'(random_below(512)), random_opcode(),
                                    random_operand()));

    // The held page reopens and fills, then six new pages, the held page again, seven new pages,
    // and the held page fills a second time
    held_page_records(records, held, 32, fetches);
    repeat (6)
      records.push_back(make_record(pages[next_page++], 9'(random_below(512)), random_opcode(),
                                    random_operand()));
    held_page_records(records, held, 1, fetches);
    repeat (7)
      records.push_back(make_record(pages[next_page++], 9'(random_below(512)), random_opcode(),
                                    random_operand()));
    held_page_records(records, held, 31, fetches);

    // The stream stops before the close marker until the first drain's hold has been released
    while (records.size() % 4 != 0)
      records.push_back('0);
    records.push_back(make_record(pages[1], 9'd0, 4'd1, 64'd1));
    send_records(new_tag(), records);
    rx_queue[rx_queue.size() - 1].pause = 2500;
    wait_idle();
    read_latency = 96;
    write_latency = 96;
  endtask

  // One batch to slice 0 that overflows the page table after one entry has been reopened out of
  // turn, so that the two oldest open entries are not in index order when the next new page
  // drains the oldest.
  task automatic table_age_order();
    record_t   records [$];
    bit [27:0] pages [$];
    int        pause_flit;

    random_pages(pages, 48, 0);

    // Sixteen pages fill the table, and thirteen new ones drain the oldest thirteen in turn
    for (int index = 0; index < 29; index++)
      records.push_back(make_record(pages[index], 9'(random_below(512)), random_opcode(),
                                    random_operand(), index < 8, 5'(index)));

    // The page opened by the twelfth new one fills to 32 records and drains
    for (int count = 1; count < 32; count++)
      records.push_back(make_record(pages[27], 9'(random_below(512)), random_opcode(),
                                    random_operand(), count < 8, 5'(8 + count)));
    while (records.size() % 4 != 0)
      records.push_back('0);

    // The stream waits until that entry is free, so the next new page reopens it as the youngest.
    // The new pages after it drain every older entry in turn.
    pause_flit = records.size() / 4;
    for (int index = 29; index < 48; index++)
      records.push_back(make_record(pages[index], 9'(random_below(512)), random_opcode(),
                                    random_operand(), index >= 32, 5'(index - 16)));
    send_records(new_tag(), records);
    rx_queue[rx_queue.size() - (records.size() + 3) / 4 + pause_flit].pause = 1500;
    wait_idle();
    void'(check_memory());
  endtask

  // A second one-record batch to each slice's page follows the first at every spacing, so that its
  // drain reaches dispatch before, at and after the release of the first drain's hold.
  task automatic hold_release_sweep();
    record_t   records [$];
    bit [27:0] pages [6];

    read_latency = 8;
    write_latency = 8;
    for (int slice = 0; slice < 6; slice++)
      pages[slice] = random_page(slice);
    for (int spacing = 0; spacing < 100; spacing++) begin
      for (int round = 0; round < 2; round++) begin
        records.delete();
        for (int slice = 0; slice < 6; slice++)
          records.push_back(make_record(pages[slice], 9'(random_below(4)), round ? 4'd6 : random_opcode(),
                                        random_operand(), 1, 5'(slice)));
        send_records(new_tag(), records);
        wait_flits(expected_flits_in);
        if (round == 0)
          core_cycles(spacing);
      end
      wait_idle();
    end
    read_latency = 96;
    write_latency = 96;
  endtask

  // Eight one-record pages a slice, with their line reads held at the memory port. Each of the
  // six lane contexts of a slice (three lanes of two) takes a page and reads its line, and the
  // other two pages wait for a context until the reads return.
  task automatic every_context_busy();
    record_t   records [$];
    bit [27:0] pages [$];
    int        reads_before [6];

    records.delete();
    for (int slice = 0; slice < 6; slice++) begin
      reads_before[slice] = port_reads[slice];
      random_pages(pages, 8, slice);
      foreach (pages[index]) begin
        read_release_cycle[pages[index]] = 32'h7FFF_FFFF;
        records.push_back(make_record(pages[index], 9'(random_below(512)), random_opcode(), random_operand(),
                                      records.size() < 32, 5'(records.size())));
      end
    end
    send_records(new_tag(), records);
    wait_flits(expected_flits_in);
    core_cycles(300);
    for (int slice = 0; slice < 6; slice++)
      if (port_reads[slice] - reads_before[slice] != 6)
        fail($sformatf("mem%0d: %0d pages read with every read held, expected one for each of 6 contexts",
                       slice, port_reads[slice] - reads_before[slice]));
    read_release_cycle.delete();
    wait_idle(2000);
  endtask

  // RUN: HOLD RELEASE
  // A page of each slice drains twice, and its first drain is handed out while other pages of the
  // slice take the holds below, so that it takes holds 0 to 11 of dispatch in turn. Their write
  // responses are then let go, while the page's own is held at the memory port until a few cycles
  // after the second batch is offered. The second drain thus reaches dispatch in the cycle before,
  // in and after the cycle in which its page's hold is released (in it at a lead of 6 cycles).
  // Twelve holds are all that the lanes' hold queues keep, so holds 12 to 14 are taken only in the
  // two cycles of a release stage, and are not reached here.
  task automatic run_hold_release();
    record_t   records [$];
    bit [27:0] pages [$];
    bit [27:0] held [6];
    bit [27:0] others [6][11];

    power_up();
    read_latency = 8;
    write_latency = 8;
    every_context_busy();
    for (int slice = 0; slice < 6; slice++) begin
      random_pages(pages, 12, slice);
      held[slice] = pages[0];
      for (int index = 0; index < 11; index++)
        others[slice][index] = pages[index + 1];
    end

    for (int hold = 0; hold < 12; hold++) begin
      for (int lead = 5; lead <= 7; lead++) begin
        int writes_before;

        // Lower holds taken
        writes_before = lines_written;
        records.delete();
        for (int index = 0; index < hold; index++) begin
          for (int slice = 0; slice < 6; slice++) begin
            write_release_cycle[others[slice][index]] = 32'h7FFF_FFFF;
            records.push_back(make_record(others[slice][index], 9'(random_below(512)), random_opcode(),
                                          random_operand()));
          end
        end
        if (hold > 0)
          send_records(new_tag(), records);
        while (lines_written - writes_before < 6 * hold)
          @(posedge core_clk);

        // First drain, its write response held
        writes_before = lines_written;
        records.delete();
        for (int slice = 0; slice < 6; slice++) begin
          write_release_cycle[held[slice]] = 32'h7FFF_FFFF;
          records.push_back(make_record(held[slice], 9'(random_below(8)), random_opcode(), random_operand(),
                                        1, 5'(slice)));
        end
        send_records(new_tag(), records);
        while (lines_written - writes_before < 6)
          @(posedge core_clk);

        // Lower holds released
        for (int index = 0; index < hold; index++)
          for (int slice = 0; slice < 6; slice++)
            write_release_cycle.delete(others[slice][index]);
        while (open_writes > 6)
          @(posedge core_clk);
        core_cycles(20);

        // Second drain, offered ahead of the release
        records.delete();
        for (int slice = 0; slice < 6; slice++) begin
          write_release_cycle[held[slice]] = core_cycle + 40;
          records.push_back(make_record(held[slice], 9'(random_below(8)), 4'd6, random_operand(), 1,
                                        5'(slice)));
        end
        core_cycles(40 - lead);
        send_records(new_tag(), records);
        wait_idle(2000);
      end
    end
    write_release_cycle.delete();
    read_latency = 96;
    write_latency = 96;
    finish_run();
  endtask

  // RUN: BACK-PRESSURE AND RANDOM MIX
  task automatic run_random(bit backpressure);
    power_up();
    memory_backpressure = backpressure;
    reply_backpressure = backpressure;
    rx_gap_percent = backpressure ? 20 : 5;
    for (int batch = 0; batch < 24; batch++)
      send_random_batch();
    finish_run();
  endtask

  // RUN: CORE RESET
  task automatic run_core_reset();
    bit [31:0] data;
    bit        error;
    bit [14:0] attr;
    int        accepted_before;

    power_up();

    // Reset of the minimum length in mid-traffic
    for (int batch = 0; batch < 10; batch++)
      send_random_batch(24);
    wait_flits(40);
    core_cycles(37);
    core_reset_assert();
    core_cycles(CORE_RESET_CYCLES - 1);
    core_reset_release();
    for (int batch = 0; batch < 6; batch++)
      send_random_batch(24);
    wait_idle();
    void'(check_memory());
    check_counters();

    // Long reset in mid-traffic, with a counter read and a configuration write inside it
    for (int batch = 0; batch < 10; batch++)
      send_random_batch(24);
    wait_flits(60);
    core_cycles(53);
    core_reset_assert();
    fabric_cycles(6);
    ahb.read(REG_FLITS_IN, data, error);
    if (!error)
      fail("counter read during core reset did not end with ERROR");
    attr = new_attr('{ATTR_RESET});
    write_register(REG_AXI_ATTR, 32'(attr));
    expect_register(REG_AXI_ATTR, 32'(attr), 32'(ATTR_MASK));
    expect_register(REG_STATUS, 0, 1);
    allow_attr(attr);
    while (core_cycle % 40 != 0)
      @(posedge core_clk);

    // Flit and AHB access in the first cycle after the release
    send_random_batch(8);
    accepted_before = flits_accepted;
    core_reset_release();
    fork
      begin
        ahb.read(REG_ID, data, error);
        if (error || data !== ID_VALUE)
          fail($sformatf("ID read just after core reset gave %08h, error %b", data, error));
        ahb.read(REG_FLITS_IN, data, error);
        if (!error && data > 32'(flits_accepted))
          fail($sformatf("FLITS_IN just after core reset reads %0d", data));
      end
      begin
        repeat (2) begin
          @(negedge core_clk);
          if (rx_tready !== 1'b0)
            fail("rx_tready high before the configuration was reloaded");
        end
        for (int cycle = 0; cycle < 400 && flits_accepted == accepted_before; cycle++)
          @(posedge core_clk);
        if (flits_accepted == accepted_before)
          fail("flit offered after core reset never accepted");
      end
    join
    for (int batch = 0; batch < 4; batch++)
      send_random_batch(24);
    wait_idle();
    void'(check_memory());
    check_counters();

    // Counter read in flight when the core reset is asserted, in mid-traffic. The snapshot may
    // return before the fabric sees the reset, so either response passes.
    for (int batch = 0; batch < 6; batch++)
      send_random_batch(24);
    wait_flits(30);
    fork
      ahb.read(REG_RECORDS_IN, data, error);
      begin
        do
          @(negedge fabric_clk);
        while (ahb_hreadyout !== 1'b0);
        core_reset_assert();
      end
    join
    core_cycles(CORE_RESET_CYCLES);
    core_reset_release();
    wait_configured();

    // Counter read whose snapshot opens before the fabric sees the core reset
    send_random_batch(24);
    wait_flits(1);
    core_reset_assert();
    @(posedge fabric_clk);
    ahb.read(REG_RECORDS_IN, data, error, 1);
    if (!error)
      fail($sformatf("counter read opened in the core reset ended OKAY with %0d", data));
    core_reset_release();
    wait_configured();
    for (int batch = 0; batch < 4; batch++)
      send_random_batch(24);
    wait_idle();
    void'(check_memory());
    check_counters();

    // Core released before the fabric, with no register written
    fabric_reset_assert();
    core_reset_assert();
    allow_attr(ATTR_RESET);
    #20;
    core_reset_release();
    #100;
    @(posedge fabric_clk);
    fabric_rst_n <= 1;
    for (int batch = 0; batch < 4; batch++)
      send_random_batch(16);
    wait_idle();
    void'(check_memory());
    check_counters();

    // Core reset inside a longer fabric reset
    fabric_reset_assert();
    fabric_cycles(5);
    core_reset_assert();
    core_cycles(20);
    core_reset_release();
    fabric_cycles(25);
    @(posedge fabric_clk);
    fabric_rst_n <= 1;
    for (int batch = 0; batch < 4; batch++)
      send_random_batch(16);
    finish_run();
  endtask

  // RUN: FABRIC RESET
  task automatic run_fabric_reset();
    bit [31:0] data;
    bit        error;
    bit [14:0] old_attr;
    bit [14:0] new_attr_value;

    power_up();
    write_register(REG_IRQ_ENABLE, 32'h7);
    for (int batch = 0; batch < 12; batch++)
      send_random_batch(32);

    // Reset in mid-traffic, read in the first cycle after it
    wait_flits(50);
    fabric_reset_assert();
    fabric_cycles(5);
    fabric_rst_n <= 1;
    ahb.read(REG_ID, data, error, 1);
    if (error || data !== ID_VALUE)
      fail($sformatf("ID read in the first cycle after fabric reset gave %08h, error %b", data, error));
    expect_register(REG_CTRL, 32'h1, 32'h1);
    expect_register(REG_AXI_ATTR, 32'(ATTR_RESET), 32'(ATTR_MASK));
    expect_register(REG_IRQ_ENABLE, 32'h0, 32'h7);

    // Reset again, write in the first cycle after it
    fabric_reset_assert();
    fabric_cycles(3);
    fabric_rst_n <= 1;
    ahb.write(REG_IRQ_ENABLE, 32'h5, error, 1);
    if (error)
      fail("IRQ_ENABLE write in the first cycle after fabric reset gave ERROR");
    expect_register(REG_IRQ_ENABLE, 32'h5, 32'h7);
    wait_idle();

    // Reset at each cycle of an open configuration transfer
    old_attr = ATTR_RESET;
    for (int delay = 0; delay <= 10; delay++) begin
      bit [14:0] first_attr;
      first_attr = new_attr('{old_attr});
      allow_attr(first_attr);
      write_register(REG_AXI_ATTR, 32'(first_attr));
      wait_configured();
      send_random_batch(32);
      send_random_batch(32);
      while (lines_read == 0 || open_reads == 0)
        @(posedge core_clk);
      new_attr_value = new_attr('{first_attr});
      attr_allowed = '{first_attr, new_attr_value};
      ahb.write(REG_AXI_ATTR, 32'(new_attr_value), error);
      fabric_cycles(delay);
      fabric_rst_n <= 0;
      fabric_cycles(3);
      fabric_rst_n <= 1;
      send_random_batch(16);
      wait_idle();
      old_attr = new_attr_value;
      attr_allowed.push_back(first_attr);
    end
    finish_run();
  endtask

  // RUN: MALFORMED RECORDS AND ERRORS
  task automatic run_malformed();
    record_t   records [$];
    bit [27:0] page;
    bit [27:0] error_page_number;
    flit_t     flits [$];
    bit [31:0] data;
    int        write_errors_before;
    int        read_errors_before;

    power_up();
    page = random_page();

    // Each malformed kind
    records.delete();
    records.push_back(make_record(page, 9'd1, 4'd1, 64'd5, 1, 5'd0));
    records.push_back(make_record(page, 9'd1, 4'd1, 64'd5, 0, 5'd0, 17'h00001));
    records.push_back(make_record(page, 9'd2, 4'd8, 64'd5, 0, 5'd0, 17'h10000));
    records.push_back(make_record(page, 9'd1, 4'd10, 64'd5));
    records.push_back(make_record(page, 9'd1, 4'd13, 64'd5, 1, 5'd3));
    records.push_back(make_record(page, 9'd1, 4'd15, 64'd5));
    records.push_back(make_record(page, 9'd3, 4'd0, 64'd0, 1, 5'd4));
    records.push_back(make_record(page, 9'd4, 4'd6, 64'd9, 1, 5'd0));
    records.push_back(make_record(page, 9'd4, 4'd1, 64'd2, 1, 5'd3));
    records.push_back(make_record(page, 9'd5, 4'd1, 64'd7, 1, 5'd4));
    records.push_back(make_record(page, 9'd5, 4'd1, 64'd7, 1, 5'd4));
    records.push_back('0);
    send_records(new_tag(), records);
    wait_idle();
    fabric_cycles(6);
    expect_register(REG_ERR_STATUS, 32'h1, 32'h7);
    expect_register(REG_RECORDS_DROPPED, 32'(expected_records_dropped));
    if (err_format !== 1'b1 || err_memory !== 1'b0 || irq !== 1'b0)
      fail($sformatf("after format error: err_format %b err_memory %b irq %b", err_format, err_memory, irq));
    write_register(REG_IRQ_ENABLE, 32'h6);
    fabric_cycles(4);
    if (irq !== 1'b0)
      fail("irq raised by a disabled format error");
    write_register(REG_IRQ_ENABLE, 32'h1);
    fabric_cycles(4);
    if (irq !== 1'b1)
      fail("irq not raised by an enabled format error");

    // Clear by writing ones
    write_register(REG_ERR_STATUS, 32'h0);
    wait_configured();
    fabric_cycles(6);
    expect_register(REG_ERR_STATUS, 32'h1, 32'h7);
    write_register(REG_ERR_STATUS, 32'h1);
    wait_configured();
    fabric_cycles(6);
    expect_register(REG_ERR_STATUS, 32'h0, 32'h7);
    fabric_cycles(3);
    if (err_format !== 1'b0 || irq !== 1'b0)
      fail("format error flag or irq not cleared");

    // Overlength batch, and a full batch after it
    for (int index = 0; index < 67; index++) begin
      flit_t flit;
      flit = '0;
      for (int lane = 0; lane < 4; lane++)
        flit[128*lane +: 128] = make_record(page, 9'(40 + lane), 4'd1, 64'(index + 1),
                                            index == 2 && lane == 0, 5'd9);
      flits.push_back(flit);
    end
    overlength_flits += 3;
    send_flits(new_tag(), flits);
    flits = flits[0:63];
    send_flits(new_tag(), flits);
    wait_idle();
    fabric_cycles(6);
    expect_register(REG_ERR_STATUS, 32'h4, 32'h7);
    if (err_format !== 1'b1 || irq !== 1'b0)
      fail($sformatf("after overlength: err_format %b irq %b", err_format, irq));
    write_register(REG_IRQ_ENABLE, 32'h4);
    fabric_cycles(4);
    if (irq !== 1'b1)
      fail("irq not raised by an enabled overlength error");
    write_register(REG_ERR_STATUS, 32'h4);
    wait_configured();
    fabric_cycles(6);
    expect_register(REG_ERR_STATUS, 32'h0, 32'h7);
    fabric_cycles(3);
    if (err_format !== 1'b0 || irq !== 1'b0)
      fail("overlength flag or irq not cleared");

    // Memory error responses
    error_page_number = random_page();
    error_page[error_page_number] = 1;
    records.delete();
    for (int index = 0; index < 12; index++)
      records.push_back(make_record(error_page_number, 9'(index * 40), 4'd1, 64'd1, index < 4, 5'(index)));
    records.push_back(make_record(page, 9'd100, 4'd1, 64'd1));
    send_records(new_tag(), records);
    wait_idle();
    fabric_cycles(6);
    expect_register(REG_ERR_STATUS, 32'h2, 32'h7);
    if (err_memory !== 1'b1 || err_format !== 1'b0 || irq !== 1'b0)
      fail($sformatf("after memory error: err_memory %b err_format %b irq %b", err_memory, err_format, irq));
    write_register(REG_IRQ_ENABLE, 32'h2);
    fabric_cycles(4);
    if (irq !== 1'b1)
      fail("irq not raised by an enabled memory error");
    check_counters();
    write_register(REG_ERR_STATUS, 32'h2);
    wait_configured();
    fabric_cycles(6);
    expect_register(REG_ERR_STATUS, 32'h0, 32'h7);
    fabric_cycles(3);
    if (err_memory !== 1'b0 || irq !== 1'b0)
      fail("memory error flag or irq not cleared");
    error_page.delete();

    // Write responses alone in error, three pages a slice, so that no read error meets a write error
    write_errors_before = write_errors;
    read_errors_before = read_error_lines;
    records.delete();
    for (int slice = 0; slice < 6; slice++) begin
      for (int count = 0; count < 3; count++) begin
        error_page_number = random_page(slice);
        write_error_page[error_page_number] = 1;
        records.push_back(make_record(error_page_number, 9'd3, 4'd1, 64'd1));
        records.push_back(make_record(error_page_number, 9'd300, 4'd9, 64'd5));
      end
    end
    send_records(new_tag(), records);
    wait_idle();
    fabric_cycles(6);
    if (write_errors - write_errors_before != 36 || read_error_lines != read_errors_before)
      fail($sformatf("%0d write and %0d read error responses, expected 36 and 0",
                     write_errors - write_errors_before, read_error_lines - read_errors_before));
    expect_register(REG_ERR_STATUS, 32'h2, 32'h7);
    if (err_memory !== 1'b1 || err_format !== 1'b0)
      fail($sformatf("after write errors: err_memory %b err_format %b", err_memory, err_format));
    check_counters();
    write_error_page.delete();
    finish_run();
  endtask

  // RUN: REGISTERS
  task automatic run_csr();
    record_t   records [$];
    bit [27:0] pages [$];
    bit [31:0] status;
    bit        busy_seen;
    bit [14:0] attr;
    int        lines [bit [39:0]];
    bit [11:0] refused [7] = '{12'h018, 12'h01C, 12'h040, 12'h044, 12'h002, 12'h800, 12'hFFC};

    power_up();

    // Reset values
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_CTRL, 32'h1, 32'h1);
    expect_register(REG_AXI_ATTR, 32'(ATTR_RESET), 32'(ATTR_MASK));
    expect_register(REG_STATUS, 32'h1, 32'h3);
    expect_register(REG_ERR_STATUS, 32'h0, 32'h7);
    expect_register(REG_IRQ_ENABLE, 32'h0, 32'h7);
    for (bit [11:0] address = REG_FLITS_IN; address <= REG_MEM_ERRORS; address += 4)
      expect_register(address, 32'h0);
    if (irq !== 1'b0 || err_format !== 1'b0 || err_memory !== 1'b0)
      fail("irq or an error flag set after reset");

    // Read and write
    foreach (EDGES[index]) begin
      write_register(REG_IRQ_ENABLE, EDGES[index][31:0] ^ 32'(index));
      expect_register(REG_IRQ_ENABLE, EDGES[index][31:0] ^ 32'(index), 32'h7);
    end
    write_register(REG_IRQ_ENABLE, 32'h0);
    write_register(REG_AXI_ATTR, 32'hFFFF_FFFF);
    read_register(REG_STATUS, status);
    busy_seen = status[1];
    expect_register(REG_AXI_ATTR, 32'(ATTR_MASK), 32'(ATTR_MASK));
    wait_configured();
    attr = new_attr('{ATTR_MASK});
    write_register(REG_AXI_ATTR, 32'(attr));
    read_register(REG_STATUS, status);
    busy_seen &= status[1];
    if (!busy_seen)
      fail("STATUS.busy not seen just after a configuration write");
    expect_register(REG_AXI_ATTR, 32'(attr), 32'(ATTR_MASK));
    wait_configured();
    allow_attr(attr);

    // Refused transfers
    foreach (refused[index]) begin
      expect_error(0, refused[index], 3'd2);
      expect_error(1, refused[index], 3'd2);
    end
    expect_error(0, REG_ID, 3'd0);
    expect_error(0, REG_ID, 3'd1);
    expect_error(0, REG_CTRL, 3'd3);
    expect_error(1, REG_CTRL, 3'd0);
    expect_error(1, REG_IRQ_ENABLE, 3'd1);
    expect_register(REG_CTRL, 32'h1, 32'h1);
    expect_register(REG_IRQ_ENABLE, 32'h0, 32'h7);

    // Receive stream stopped by CTRL.enable
    write_register(REG_CTRL, 32'h0);
    wait_configured();
    expect_register(REG_CTRL, 32'h0, 32'h1);
    random_pages(pages, 2);
    random_batch(records, pages, 10, 3);
    records.push_back(make_record(pages[0], 9'd3, 4'd11, 64'd1));
    send_records(new_tag(), records);
    core_cycles(300);
    if (flits_accepted != 0)
      fail("flit accepted while CTRL.enable is 0");
    write_register(REG_CTRL, 32'h1);
    wait_idle();

    // Counters after the known batch
    foreach (records[index])
      if (records[index][90:87] inside {[1:9]})
        lines[{records[index][127:100], records[index][99:94], 6'b0}] = 1;
    if (lines_read != lines.size() || lines_written != lines.size())
      fail($sformatf("%0d lines touched, %0d read and %0d written", lines.size(), lines_read, lines_written));
    check_counters();
    expect_register(REG_RECORDS_DROPPED, 32'h1);
    expect_register(REG_BATCHES_DONE, 32'h1);
    expect_register(REG_STATUS, 32'h1, 32'h3);
    finish_run();
  endtask

  // RUN: DIRECTED CASE
  logic [543:0] case_entries [0:4095];

  task automatic run_case();
    flit_t     flits [$];
    bit [15:0] tag;
    int        count;
    int        index;

    foreach (case_entries[entry])
      case_entries[entry] = {8'hFF, 536'b0};
    $readmemh("tests/cases/directed.hex", case_entries);
    for (index = 0; case_entries[index][543:536] == 8'h01; index++)
      preload_word[case_entries[index][103:64]] = case_entries[index][63:0];
    if (index == 0)
      fail("case file has no initial memory");
    power_up();

    // Flits, and the bench's own expectation of them
    count = 0;
    for (; case_entries[index][543:536] == 8'h02; index++) begin
      flits.push_back(case_entries[index][511:0]);
      if (case_entries[index][512]) begin
        tag = case_entries[index][535:520];
        send_flits(tag, flits);
        flits.delete();
        count++;
      end
    end
    if (count == 0 || flits.size() != 0)
      fail("case file has no batches or an open batch");

    // The case file and the bench's model must agree
    for (; case_entries[index][543:536] == 8'h03; index++) begin
      bit [39:0] address;
      address = case_entries[index][103:64];
      if (shadow_read(address) !== case_entries[index][63:0])
        fail($sformatf("case expects word %010h = %016h, bench model gives %016h", address,
                       case_entries[index][63:0], shadow_read(address)));
    end
    for (int flit = 0; case_entries[index][543:536] == 8'h04; index++) begin
      tag = case_entries[index][535:520];
      if (!expected_flit.exists({tag, 8'(flit)}) || expected_flit[{tag, 8'(flit)}] !== case_entries[index][511:0])
        fail($sformatf("case reply %04h flit %0d differs from the bench model", tag, flit));
      if (case_entries[index][512]) begin
        if (expected_length[tag] != flit + 1)
          fail($sformatf("case reply %04h has %0d flits, the bench model %0d", tag, flit + 1,
                         expected_length[tag]));
        flit = 0;
        count--;
      end else begin
        flit++;
      end
    end
    if (count != 0)
      fail("case file and bench model disagree on the number of replies");
    if (case_entries[index][543:536] != 8'hFF)
      fail($sformatf("case file entry %0d has kind %02h", index, case_entries[index][543:536]));
    $display("case: %0d batches", expected_length.size());
    finish_run();
  endtask

  // RUN SELECTION
  initial begin
    string test;
    int    seed;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_seed(seed);
    next_tag = 16'(random64());
    $display("test %s seed %0d core period %0.3f ns", test, seed, core_period_ns);
    case (test)
      "workload":      run_workload(0);
      "short_batches": run_workload(1);
      "ordering":      run_ordering();
      "one_slice":     run_one_slice();
      "two_pages":     run_two_pages();
      "drains":        run_drains();
      "core_reset":    run_core_reset();
      "fabric_reset":  run_fabric_reset();
      "hold_release":  run_hold_release();
      "backpressure":  run_random(1);
      "random":        run_random(0);
      "malformed":     run_malformed();
      "csr":           run_csr();
      "case":          run_case();
      default:         fail($sformatf("no run named %s", test));
    endcase
  end

  // WATCHDOG
  initial begin
    #200us;
    fail("watchdog: run did not finish in 200 us");
  end

endmodule
