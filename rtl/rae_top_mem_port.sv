// Register slices of one memory port, between a slice and its south pins.
module rae_top_mem_port
  import rae_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         port_open,   // synchronized core reset, ahead of the unit reset
  // Slice side
  input  logic                         slice_arvalid,
  output logic                         slice_arready,
  input  logic [AXI_ADDR_W-1:0]        slice_araddr,
  input  logic [AXI_ID_W-1:0]          slice_arid,
  input  logic [3:0]                   slice_arcache,
  input  logic [2:0]                   slice_arprot,
  output logic                         slice_rvalid,
  input  logic                         slice_rready,
  output logic [AXI_DATA_W-1:0]        slice_rdata,
  output logic [AXI_ID_W-1:0]          slice_rid,
  output logic [1:0]                   slice_rresp,
  output logic                         slice_rlast,
  input  logic                         slice_awvalid,
  output logic                         slice_awready,
  input  logic [AXI_ADDR_W-1:0]        slice_awaddr,
  input  logic [AXI_ID_W-1:0]          slice_awid,
  input  logic [3:0]                   slice_awcache,
  input  logic [2:0]                   slice_awprot,
  input  logic                         slice_wvalid,
  output logic                         slice_wready,
  input  logic [AXI_DATA_W-1:0]        slice_wdata,
  input  logic                         slice_wlast,
  output logic                         slice_bvalid,
  input  logic                         slice_bready,
  output logic [AXI_ID_W-1:0]          slice_bid,
  output logic [1:0]                   slice_bresp,

  // Pin side
  output logic                         port_arvalid,
  input  logic                         port_arready,
  output logic [AXI_ADDR_W-1:0]        port_araddr,
  output logic [AXI_ID_W-1:0]          port_arid,
  output logic [7:0]                   port_arlen,
  output logic [2:0]                   port_arsize,
  output logic [1:0]                   port_arburst,
  output logic [3:0]                   port_arcache,
  output logic [2:0]                   port_arprot,
  input  logic                         port_rvalid,
  output logic                         port_rready,
  input  logic [AXI_DATA_W-1:0]        port_rdata,
  input  logic [AXI_ID_W-1:0]          port_rid,
  input  logic [1:0]                   port_rresp,
  input  logic                         port_rlast,
  output logic                         port_awvalid,
  input  logic                         port_awready,
  output logic [AXI_ADDR_W-1:0]        port_awaddr,
  output logic [AXI_ID_W-1:0]          port_awid,
  output logic [7:0]                   port_awlen,
  output logic [2:0]                   port_awsize,
  output logic [1:0]                   port_awburst,
  output logic [3:0]                   port_awcache,
  output logic [2:0]                   port_awprot,
  output logic                         port_wvalid,
  input  logic                         port_wready,
  output logic [AXI_DATA_W-1:0]        port_wdata,
  output logic [AXI_DATA_W/8-1:0]      port_wstrb,
  output logic                         port_wlast,
  input  logic                         port_bvalid,
  output logic                         port_bready,
  input  logic [AXI_ID_W-1:0]          port_bid,
  input  logic [1:0]                   port_bresp
);

  // FIXED BURST FIELDS
  // Every transfer is one 64-byte line in two 32-byte beats with every strobe set,
  // so these fields are ties here and never pass through the slices.
  assign port_arlen   = 8'd1;
  assign port_arsize  = 3'd5;
  assign port_arburst = 2'b01;
  assign port_awlen   = 8'd1;
  assign port_awsize  = 3'd5;
  assign port_awburst = 2'b01;
  assign port_wstrb   = '1;

  // PORT HANDSHAKES
  // Every handshake at the pins closes on the first edge of a core reset,
  // while the register slices themselves are reset a few cycles later. It
  // opens again only when the unit reset has ended too, because a register
  // slice in reset shows its input ready.
  logic ar_valid;
  logic aw_valid;
  logic w_valid;
  logic r_ready;
  logic b_ready;
  logic handshake_open;

  assign handshake_open = port_open & rst_n;

  assign port_arvalid = ar_valid & handshake_open;
  assign port_awvalid = aw_valid & handshake_open;
  assign port_wvalid  = w_valid & handshake_open;
  assign port_rready  = r_ready & handshake_open;
  assign port_bready  = b_ready & handshake_open;

  // AR CHANNEL
  rae_reg_slice #(
    .WIDTH (51)
  ) u_ar (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (slice_arvalid),
    .in_ready  (slice_arready),
    .in_data   ({slice_araddr, slice_arid, slice_arcache, slice_arprot}),
    .out_valid (ar_valid),
    .out_ready (port_arready & handshake_open),
    .out_data  ({port_araddr, port_arid, port_arcache, port_arprot})
  );

  // R CHANNEL
  rae_reg_slice #(
    .WIDTH (263)
  ) u_r (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (port_rvalid & handshake_open),
    .in_ready  (r_ready),
    .in_data   ({port_rdata, port_rid, port_rresp, port_rlast}),
    .out_valid (slice_rvalid),
    .out_ready (slice_rready),
    .out_data  ({slice_rdata, slice_rid, slice_rresp, slice_rlast})
  );

  // AW CHANNEL
  rae_reg_slice #(
    .WIDTH (51)
  ) u_aw (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (slice_awvalid),
    .in_ready  (slice_awready),
    .in_data   ({slice_awaddr, slice_awid, slice_awcache, slice_awprot}),
    .out_valid (aw_valid),
    .out_ready (port_awready & handshake_open),
    .out_data  ({port_awaddr, port_awid, port_awcache, port_awprot})
  );

  // W CHANNEL
  rae_reg_slice #(
    .WIDTH (257)
  ) u_w (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (slice_wvalid),
    .in_ready  (slice_wready),
    .in_data   ({slice_wdata, slice_wlast}),
    .out_valid (w_valid),
    .out_ready (port_wready & handshake_open),
    .out_data  ({port_wdata, port_wlast})
  );

  // B CHANNEL
  rae_reg_slice #(
    .WIDTH (6)
  ) u_b (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (port_bvalid & handshake_open),
    .in_ready  (b_ready),
    .in_data   ({port_bid, port_bresp}),
    .out_valid (slice_bvalid),
    .out_ready (slice_bready),
    .out_data  ({slice_bid, slice_bresp})
  );
endmodule
