// Terrazzo-RAE top: six slices, receive unpack, batch slots, reply gather and registers.
module rae_top
  import rae_pkg::*;
  import rae_top_pkg::*;
(
  // Clocks, resets and scan
  input  logic           core_clk,
  input  logic           fabric_clk,
  input  logic           core_rst_n,
  input  logic           fabric_rst_n,
  input  logic           scan_en,
  input  logic           scan_mode,
  // The top's own chain inputs are stitched in layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_W-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_W-1:0] scan_out,

  // Receive stream
  input  logic [511:0]   rx_tdata,
  input  logic           rx_tvalid,
  output logic           rx_tready,
  input  logic           rx_tlast,
  input  logic [15:0]    rx_tuser,

  // Memory port 0
  output logic           mem0_arvalid,
  input  logic           mem0_arready,
  output logic [39:0]    mem0_araddr,
  output logic [3:0]     mem0_arid,
  output logic [7:0]     mem0_arlen,
  output logic [2:0]     mem0_arsize,
  output logic [1:0]     mem0_arburst,
  output logic [3:0]     mem0_arcache,
  output logic [2:0]     mem0_arprot,
  input  logic           mem0_rvalid,
  output logic           mem0_rready,
  input  logic [255:0]   mem0_rdata,
  input  logic [3:0]     mem0_rid,
  input  logic [1:0]     mem0_rresp,
  input  logic           mem0_rlast,
  output logic           mem0_awvalid,
  input  logic           mem0_awready,
  output logic [39:0]    mem0_awaddr,
  output logic [3:0]     mem0_awid,
  output logic [7:0]     mem0_awlen,
  output logic [2:0]     mem0_awsize,
  output logic [1:0]     mem0_awburst,
  output logic [3:0]     mem0_awcache,
  output logic [2:0]     mem0_awprot,
  output logic           mem0_wvalid,
  input  logic           mem0_wready,
  output logic [255:0]   mem0_wdata,
  output logic [31:0]    mem0_wstrb,
  output logic           mem0_wlast,
  input  logic           mem0_bvalid,
  output logic           mem0_bready,
  input  logic [3:0]     mem0_bid,
  input  logic [1:0]     mem0_bresp,

  // Memory port 1
  output logic           mem1_arvalid,
  input  logic           mem1_arready,
  output logic [39:0]    mem1_araddr,
  output logic [3:0]     mem1_arid,
  output logic [7:0]     mem1_arlen,
  output logic [2:0]     mem1_arsize,
  output logic [1:0]     mem1_arburst,
  output logic [3:0]     mem1_arcache,
  output logic [2:0]     mem1_arprot,
  input  logic           mem1_rvalid,
  output logic           mem1_rready,
  input  logic [255:0]   mem1_rdata,
  input  logic [3:0]     mem1_rid,
  input  logic [1:0]     mem1_rresp,
  input  logic           mem1_rlast,
  output logic           mem1_awvalid,
  input  logic           mem1_awready,
  output logic [39:0]    mem1_awaddr,
  output logic [3:0]     mem1_awid,
  output logic [7:0]     mem1_awlen,
  output logic [2:0]     mem1_awsize,
  output logic [1:0]     mem1_awburst,
  output logic [3:0]     mem1_awcache,
  output logic [2:0]     mem1_awprot,
  output logic           mem1_wvalid,
  input  logic           mem1_wready,
  output logic [255:0]   mem1_wdata,
  output logic [31:0]    mem1_wstrb,
  output logic           mem1_wlast,
  input  logic           mem1_bvalid,
  output logic           mem1_bready,
  input  logic [3:0]     mem1_bid,
  input  logic [1:0]     mem1_bresp,

  // Memory port 2
  output logic           mem2_arvalid,
  input  logic           mem2_arready,
  output logic [39:0]    mem2_araddr,
  output logic [3:0]     mem2_arid,
  output logic [7:0]     mem2_arlen,
  output logic [2:0]     mem2_arsize,
  output logic [1:0]     mem2_arburst,
  output logic [3:0]     mem2_arcache,
  output logic [2:0]     mem2_arprot,
  input  logic           mem2_rvalid,
  output logic           mem2_rready,
  input  logic [255:0]   mem2_rdata,
  input  logic [3:0]     mem2_rid,
  input  logic [1:0]     mem2_rresp,
  input  logic           mem2_rlast,
  output logic           mem2_awvalid,
  input  logic           mem2_awready,
  output logic [39:0]    mem2_awaddr,
  output logic [3:0]     mem2_awid,
  output logic [7:0]     mem2_awlen,
  output logic [2:0]     mem2_awsize,
  output logic [1:0]     mem2_awburst,
  output logic [3:0]     mem2_awcache,
  output logic [2:0]     mem2_awprot,
  output logic           mem2_wvalid,
  input  logic           mem2_wready,
  output logic [255:0]   mem2_wdata,
  output logic [31:0]    mem2_wstrb,
  output logic           mem2_wlast,
  input  logic           mem2_bvalid,
  output logic           mem2_bready,
  input  logic [3:0]     mem2_bid,
  input  logic [1:0]     mem2_bresp,

  // Memory port 3
  output logic           mem3_arvalid,
  input  logic           mem3_arready,
  output logic [39:0]    mem3_araddr,
  output logic [3:0]     mem3_arid,
  output logic [7:0]     mem3_arlen,
  output logic [2:0]     mem3_arsize,
  output logic [1:0]     mem3_arburst,
  output logic [3:0]     mem3_arcache,
  output logic [2:0]     mem3_arprot,
  input  logic           mem3_rvalid,
  output logic           mem3_rready,
  input  logic [255:0]   mem3_rdata,
  input  logic [3:0]     mem3_rid,
  input  logic [1:0]     mem3_rresp,
  input  logic           mem3_rlast,
  output logic           mem3_awvalid,
  input  logic           mem3_awready,
  output logic [39:0]    mem3_awaddr,
  output logic [3:0]     mem3_awid,
  output logic [7:0]     mem3_awlen,
  output logic [2:0]     mem3_awsize,
  output logic [1:0]     mem3_awburst,
  output logic [3:0]     mem3_awcache,
  output logic [2:0]     mem3_awprot,
  output logic           mem3_wvalid,
  input  logic           mem3_wready,
  output logic [255:0]   mem3_wdata,
  output logic [31:0]    mem3_wstrb,
  output logic           mem3_wlast,
  input  logic           mem3_bvalid,
  output logic           mem3_bready,
  input  logic [3:0]     mem3_bid,
  input  logic [1:0]     mem3_bresp,

  // Memory port 4
  output logic           mem4_arvalid,
  input  logic           mem4_arready,
  output logic [39:0]    mem4_araddr,
  output logic [3:0]     mem4_arid,
  output logic [7:0]     mem4_arlen,
  output logic [2:0]     mem4_arsize,
  output logic [1:0]     mem4_arburst,
  output logic [3:0]     mem4_arcache,
  output logic [2:0]     mem4_arprot,
  input  logic           mem4_rvalid,
  output logic           mem4_rready,
  input  logic [255:0]   mem4_rdata,
  input  logic [3:0]     mem4_rid,
  input  logic [1:0]     mem4_rresp,
  input  logic           mem4_rlast,
  output logic           mem4_awvalid,
  input  logic           mem4_awready,
  output logic [39:0]    mem4_awaddr,
  output logic [3:0]     mem4_awid,
  output logic [7:0]     mem4_awlen,
  output logic [2:0]     mem4_awsize,
  output logic [1:0]     mem4_awburst,
  output logic [3:0]     mem4_awcache,
  output logic [2:0]     mem4_awprot,
  output logic           mem4_wvalid,
  input  logic           mem4_wready,
  output logic [255:0]   mem4_wdata,
  output logic [31:0]    mem4_wstrb,
  output logic           mem4_wlast,
  input  logic           mem4_bvalid,
  output logic           mem4_bready,
  input  logic [3:0]     mem4_bid,
  input  logic [1:0]     mem4_bresp,

  // Memory port 5
  output logic           mem5_arvalid,
  input  logic           mem5_arready,
  output logic [39:0]    mem5_araddr,
  output logic [3:0]     mem5_arid,
  output logic [7:0]     mem5_arlen,
  output logic [2:0]     mem5_arsize,
  output logic [1:0]     mem5_arburst,
  output logic [3:0]     mem5_arcache,
  output logic [2:0]     mem5_arprot,
  input  logic           mem5_rvalid,
  output logic           mem5_rready,
  input  logic [255:0]   mem5_rdata,
  input  logic [3:0]     mem5_rid,
  input  logic [1:0]     mem5_rresp,
  input  logic           mem5_rlast,
  output logic           mem5_awvalid,
  input  logic           mem5_awready,
  output logic [39:0]    mem5_awaddr,
  output logic [3:0]     mem5_awid,
  output logic [7:0]     mem5_awlen,
  output logic [2:0]     mem5_awsize,
  output logic [1:0]     mem5_awburst,
  output logic [3:0]     mem5_awcache,
  output logic [2:0]     mem5_awprot,
  output logic           mem5_wvalid,
  input  logic           mem5_wready,
  output logic [255:0]   mem5_wdata,
  output logic [31:0]    mem5_wstrb,
  output logic           mem5_wlast,
  input  logic           mem5_bvalid,
  output logic           mem5_bready,
  input  logic [3:0]     mem5_bid,
  input  logic [1:0]     mem5_bresp,

  // Reply stream
  output logic [511:0]   rpl_tdata,
  output logic           rpl_tvalid,
  input  logic           rpl_tready,
  output logic           rpl_tlast,
  output logic [15:0]    rpl_tuser,

  // AHB-Lite
  input  logic           ahb_hsel,
  input  logic [11:0]    ahb_haddr,
  input  logic [1:0]     ahb_htrans,
  input  logic           ahb_hwrite,
  input  logic [2:0]     ahb_hsize,
  input  logic [31:0]    ahb_hwdata,
  input  logic           ahb_hready,
  output logic           ahb_hreadyout,
  output logic [31:0]    ahb_hrdata,
  output logic           ahb_hresp,

  // Flags
  output logic           irq,
  output logic           err_format,
  output logic           err_memory
);

  // CORE RESET
  logic core_reset_n;

  rae_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n_pin  (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_reset_n)
  );

  // RESET DISTRIBUTION
  // The slices apply their reset three cycles after their pin, so the top's units
  // take theirs three stages after the slices' pin too. Both sides then enter and
  // leave reset on the same edge, and no stale slice request meets a live port.
  localparam int RESET_RX      = 0;
  localparam int RESET_UNPACK  = 1;
  localparam int RESET_TABLE   = 2;
  localparam int RESET_GATHER  = 3;
  localparam int RESET_RPL     = 4;
  localparam int RESET_EVENTS  = 5;
  localparam int RESET_CONFIG  = 6;
  localparam int RESET_MEM0    = 7;
  localparam int RESET_QUEUE0  = RESET_MEM0 + SLICES;
  localparam int RESET_UNITS   = RESET_QUEUE0 + SLICES;

  logic [SLICES-1:0]      reset_slice_n;  // one register for each slice, placed towards its pin
  logic                   reset_stage1_n;
  logic                   reset_stage2_n;
  logic [RESET_UNITS-1:0] reset_unit_n;   // one register for each unit, placed beside it

  always_ff @(posedge core_clk) begin
    reset_slice_n  <= {SLICES{core_reset_n}};
    reset_stage1_n <= reset_slice_n[0];
    reset_stage2_n <= reset_stage1_n;
    reset_unit_n   <= {RESET_UNITS{reset_stage2_n}};
  end

  // RECEIVE REGISTER SLICE
  logic         core_ready;
  logic         rx_in_ready;
  logic         flit_valid;
  logic         flit_ready;
  logic [511:0] flit_data;
  logic         flit_last;
  logic [15:0]  flit_user;

  // A copy of core_ready beside the receive port, so that the port's ready and
  // the flit count do not wait on the far configuration block. The port opens
  // and closes a cycle after the configuration says so.
  logic rx_enable;

  always_ff @(posedge core_clk) begin
    if (!reset_unit_n[RESET_RX]) begin
      rx_enable <= 1'b0;
    end else begin
      rx_enable <= core_ready;
    end
  end

  // The synchronized reset closes the receive port at once, ahead of the distributed unit resets
  assign rx_tready = rx_in_ready & rx_enable & core_reset_n;

  rae_reg_slice #(
    .WIDTH (529)
  ) u_rx_slice (
    .clk       (core_clk),
    .rst_n     (reset_unit_n[RESET_RX]),
    .scan_en   (scan_en),
    .in_valid  (rx_tvalid & rx_enable & core_reset_n),
    .in_ready  (rx_in_ready),
    .in_data   ({rx_tdata, rx_tlast, rx_tuser}),
    .out_valid (flit_valid),
    .out_ready (flit_ready),
    .out_data  ({flit_data, flit_last, flit_user})
  );

  // UNPACK
  logic                           free_valid;
  logic [BATCH_W-1:0]             free_batch;
  logic                           alloc_valid;
  logic [BATCH_W-1:0]             alloc_batch;
  logic [15:0]                    alloc_tag;
  logic [3:0]                     map_valid;
  logic [BATCH_W-1:0]             map_batch;
  logic [3:0][SLOT_W-1:0]         map_slot;
  logic [3:0][2:0]                map_owner;
  logic                           close_valid;
  logic [BATCH_W-1:0]             close_batch;
  logic [8:0]                     close_records;
  logic                           close_format;
  logic                           close_overlength;
  logic [SLICES-1:0][3:0]         queue_write;
  entry_t [3:0]                   queue_entry;
  logic [SLICES-1:0][1:0]         queue_freed;
  logic [2:0]                     records_accepted;
  logic [2:0]                     records_dropped;
  logic                           format_error;
  logic                           overlength_error;

  rae_rx_unpack u_rx_unpack (
    .clk              (core_clk),
    .rst_n            (reset_unit_n[RESET_UNPACK]),
    .scan_en          (scan_en),
    .flit_valid       (flit_valid),
    .flit_ready       (flit_ready),
    .flit_data        (flit_data),
    .flit_last        (flit_last),
    .flit_user        (flit_user),
    .free_valid       (free_valid),
    .free_batch       (free_batch),
    .alloc_valid      (alloc_valid),
    .alloc_batch      (alloc_batch),
    .alloc_tag        (alloc_tag),
    .map_valid        (map_valid),
    .map_batch        (map_batch),
    .map_slot         (map_slot),
    .map_owner        (map_owner),
    .close_valid      (close_valid),
    .close_batch      (close_batch),
    .close_records    (close_records),
    .close_format     (close_format),
    .close_overlength (close_overlength),
    .queue_write      (queue_write),
    .queue_entry      (queue_entry),
    .queue_freed      (queue_freed),
    .stat_records     (records_accepted),
    .stat_dropped     (records_dropped),
    .event_format     (format_error),
    .event_overlength (overlength_error)
  );

  // STAGING QUEUES
  logic [SLICES-1:0][1:0]           slice_in_valid;
  logic [SLICES-1:0][2*ENTRY_W-1:0] slice_in_entry;
  logic [SLICES-1:0]                slice_in_credit;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_queue
    rae_staging_queue u_queue (
      .clk         (core_clk),
      .rst_n       (reset_unit_n[RESET_QUEUE0 + slice]),
      .scan_en     (scan_en),
      .write_valid (queue_write[slice]),
      .write_entry (queue_entry),
      .freed       (queue_freed[slice]),
      .in_valid    (slice_in_valid[slice]),
      .in_entry    (slice_in_entry[slice]),
      .in_credit   (slice_in_credit[slice])
    );
  end

  // BATCH TABLE
  logic [SLICES-1:0]              done_valid;
  logic [SLICES-1:0][BATCH_W-1:0] done_batch;
  logic                           complete_valid;
  logic [BATCH_W-1:0]             complete_batch;
  logic [BATCH_W-1:0]             read_batch;
  logic [15:0]                    read_tag;
  logic [8:0]                     read_records;
  logic                           read_format;
  logic                           read_overlength;
  logic [31:0]                    read_fetch_valid;
  logic [31:0][2:0]               read_fetch_owner;
  logic                           release_valid;
  logic [BATCH_W-1:0]             release_batch;

  rae_batch_table u_batch_table (
    .clk              (core_clk),
    .rst_n            (reset_unit_n[RESET_TABLE]),
    .scan_en          (scan_en),
    .free_valid       (free_valid),
    .free_batch       (free_batch),
    .alloc_valid      (alloc_valid),
    .alloc_batch      (alloc_batch),
    .alloc_tag        (alloc_tag),
    .map_valid        (map_valid),
    .map_batch        (map_batch),
    .map_slot         (map_slot),
    .map_owner        (map_owner),
    .close_valid      (close_valid),
    .close_batch      (close_batch),
    .close_records    (close_records),
    .close_format     (close_format),
    .close_overlength (close_overlength),
    .done_valid       (done_valid),
    .done_batch       (done_batch),
    .complete_valid   (complete_valid),
    .complete_batch   (complete_batch),
    .read_batch       (read_batch),
    .read_tag         (read_tag),
    .read_records     (read_records),
    .read_format      (read_format),
    .read_overlength  (read_overlength),
    .read_fetch_valid (read_fetch_valid),
    .read_fetch_owner (read_fetch_owner),
    .release_valid    (release_valid),
    .release_batch    (release_batch)
  );

  // REPLY GATHER
  logic [SLICES-1:0]       gather_valid;
  logic [SLICES-1:0][8:0]  gather_addr;
  logic [SLICES-1:0]       gather_rvalid;
  logic [SLICES-1:0][63:0] gather_rdata;
  logic [SLICES-1:0]       slice_gather_rvalid;
  logic [SLICES-1:0][63:0] slice_gather_rdata;
  logic                    reply_valid;
  logic                    reply_ready;
  logic [511:0]            reply_data;
  logic                    reply_last;
  logic [15:0]             reply_user;

  rae_reply_gather u_reply_gather (
    .clk              (core_clk),
    .rst_n            (reset_unit_n[RESET_GATHER]),
    .scan_en          (scan_en),
    .complete_valid   (complete_valid),
    .complete_batch   (complete_batch),
    .read_batch       (read_batch),
    .read_tag         (read_tag),
    .read_records     (read_records),
    .read_format      (read_format),
    .read_overlength  (read_overlength),
    .read_fetch_valid (read_fetch_valid),
    .read_fetch_owner (read_fetch_owner),
    .release_valid    (release_valid),
    .release_batch    (release_batch),
    .gather_valid     (gather_valid),
    .gather_addr      (gather_addr),
    .gather_rvalid    (gather_rvalid),
    .gather_rdata     (gather_rdata),
    .reply_valid      (reply_valid),
    .reply_ready      (reply_ready),
    .reply_data       (reply_data),
    .reply_last       (reply_last),
    .reply_user       (reply_user)
  );

  // GATHER RESPONSE REGISTERS
  // The back row's read data take one more register, placed towards the
  // slice, because they cross the front row before they reach the band. The
  // gather takes each slice's responses in order, whatever their latency.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_response
    if (slice % 2 == 0) begin : g_back
      always_ff @(posedge core_clk) begin
        if (!reset_unit_n[RESET_GATHER]) begin
          gather_rvalid[slice] <= 1'b0;
        end else begin
          gather_rvalid[slice] <= slice_gather_rvalid[slice];
        end
      end

      always_ff @(posedge core_clk) begin
        if (slice_gather_rvalid[slice]) begin
          gather_rdata[slice] <= slice_gather_rdata[slice];
        end
      end
    end else begin : g_front
      assign gather_rvalid[slice] = slice_gather_rvalid[slice];
      assign gather_rdata[slice]  = slice_gather_rdata[slice];
    end
  end

  // GATHER REQUEST REGISTERS
  // One more register stage for each slice's read request, placed towards
  // that slice. The gather counts a read as outstanding from its issue, so
  // the extra cycle only adds latency.
  logic [SLICES-1:0]      slice_gather_valid;
  logic [SLICES-1:0][8:0] slice_gather_addr;

  always_ff @(posedge core_clk) begin
    if (!reset_unit_n[RESET_GATHER]) begin
      slice_gather_valid <= '0;
    end else begin
      slice_gather_valid <= gather_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (gather_valid[slice]) begin
        slice_gather_addr[slice] <= gather_addr[slice];
      end
    end
  end

  // REPLY REGISTER SLICE
  // The reply port closes on the first edge of a core reset, ahead of the unit reset
  logic rpl_slice_valid;

  assign rpl_tvalid = rpl_slice_valid & core_reset_n;

  rae_reg_slice #(
    .WIDTH (529)
  ) u_rpl_slice (
    .clk       (core_clk),
    .rst_n     (reset_unit_n[RESET_RPL]),
    .scan_en   (scan_en),
    .in_valid  (reply_valid),
    .in_ready  (reply_ready),
    .in_data   ({reply_data, reply_last, reply_user}),
    .out_valid (rpl_slice_valid),
    .out_ready (rpl_tready & core_reset_n),
    .out_data  ({rpl_tdata, rpl_tlast, rpl_tuser})
  );

  // STREAM EVENTS
  logic flit_accepted;
  logic reply_flit_sent;
  logic reply_packet_sent;

  always_ff @(posedge core_clk) begin
    if (!reset_unit_n[RESET_EVENTS]) begin
      flit_accepted     <= 1'b0;
      reply_flit_sent   <= 1'b0;
      reply_packet_sent <= 1'b0;
    end else begin
      flit_accepted     <= rx_tvalid & rx_tready;
      reply_flit_sent   <= rpl_tvalid & rpl_tready;
      reply_packet_sent <= rpl_tvalid & rpl_tready & rpl_tlast;
    end
  end

  // CORE CONFIGURATION
  logic              config_req;
  config_t           config_data;
  logic              config_ack;
  logic              config_needed;
  logic              snapshot_req;
  logic [2:0]        snapshot_select;
  logic              snapshot_ack;
  logic [31:0]       snapshot_data;
  logic [2:0]        error_level;
  logic [3:0]        cfg_arcache;
  logic [3:0]        cfg_awcache;
  logic [2:0]        cfg_arprot;
  logic [2:0]        cfg_awprot;
  logic [SLICES-1:0] line_read;
  logic [SLICES-1:0] line_write;
  logic [SLICES-1:0] memory_error;

  rae_core_config u_core_config (
    .clk               (core_clk),
    .rst_n             (reset_unit_n[RESET_CONFIG]),
    .scan_en           (scan_en),
    .config_req        (config_req),
    .config_data       (config_data),
    .config_ack        (config_ack),
    .config_needed     (config_needed),
    .snapshot_req      (snapshot_req),
    .snapshot_select   (snapshot_select),
    .snapshot_ack      (snapshot_ack),
    .snapshot_data     (snapshot_data),
    .error_level       (error_level),
    .core_ready        (core_ready),
    .cfg_arcache       (cfg_arcache),
    .cfg_awcache       (cfg_awcache),
    .cfg_arprot        (cfg_arprot),
    .cfg_awprot        (cfg_awprot),
    .flit_accepted     (flit_accepted),
    .records_accepted  (records_accepted),
    .records_dropped   (records_dropped),
    .format_error      (format_error),
    .overlength_error  (overlength_error),
    .reply_packet_sent (reply_packet_sent),
    .reply_flit_sent   (reply_flit_sent),
    .line_read         (line_read),
    .line_write        (line_write),
    .memory_error      (memory_error)
  );

  // REGISTERS
  rae_csr u_csr (
    .clk             (fabric_clk),
    .rst_n           (fabric_rst_n),
    .hsel            (ahb_hsel),
    .haddr           (ahb_haddr),
    .htrans          (ahb_htrans),
    .hwrite          (ahb_hwrite),
    .hsize           (ahb_hsize),
    .hwdata          (ahb_hwdata),
    .hready          (ahb_hready),
    .hreadyout       (ahb_hreadyout),
    .hrdata          (ahb_hrdata),
    .hresp           (ahb_hresp),
    .irq             (irq),
    .err_format      (err_format),
    .err_memory      (err_memory),
    .config_req      (config_req),
    .config_data     (config_data),
    .config_ack      (config_ack),
    .config_needed   (config_needed),
    .snapshot_req    (snapshot_req),
    .snapshot_select (snapshot_select),
    .snapshot_ack    (snapshot_ack),
    .snapshot_data   (snapshot_data),
    .error_level     (error_level)
  );

  // MEMORY PORT REGISTER SLICES
  logic [SLICES-1:0]             slice_arvalid;
  logic [SLICES-1:0]             slice_arready;
  logic [SLICES-1:0][39:0]       slice_araddr;
  logic [SLICES-1:0][3:0]        slice_arid;
  logic [SLICES-1:0][3:0]        slice_arcache;
  logic [SLICES-1:0][2:0]        slice_arprot;
  logic [SLICES-1:0]             slice_rvalid;
  logic [SLICES-1:0]             slice_rready;
  logic [SLICES-1:0][255:0]      slice_rdata;
  logic [SLICES-1:0][3:0]        slice_rid;
  logic [SLICES-1:0][1:0]        slice_rresp;
  logic [SLICES-1:0]             slice_rlast;
  logic [SLICES-1:0]             slice_awvalid;
  logic [SLICES-1:0]             slice_awready;
  logic [SLICES-1:0][39:0]       slice_awaddr;
  logic [SLICES-1:0][3:0]        slice_awid;
  logic [SLICES-1:0][3:0]        slice_awcache;
  logic [SLICES-1:0][2:0]        slice_awprot;
  logic [SLICES-1:0]             slice_wvalid;
  logic [SLICES-1:0]             slice_wready;
  logic [SLICES-1:0][255:0]      slice_wdata;
  logic [SLICES-1:0]             slice_wlast;
  logic [SLICES-1:0]             slice_bvalid;
  logic [SLICES-1:0]             slice_bready;
  logic [SLICES-1:0][3:0]        slice_bid;
  logic [SLICES-1:0][1:0]        slice_bresp;

  rae_top_mem_port u_mem_port0 (
    .clk           (core_clk),
    .rst_n         (reset_unit_n[RESET_MEM0 + 0]),
    .scan_en       (scan_en),
    .port_open     (core_reset_n),
    .slice_arvalid (slice_arvalid[0]),
    .slice_arready (slice_arready[0]),
    .slice_araddr  (slice_araddr[0]),
    .slice_arid    (slice_arid[0]),
    .slice_arcache (slice_arcache[0]),
    .slice_arprot  (slice_arprot[0]),
    .slice_rvalid  (slice_rvalid[0]),
    .slice_rready  (slice_rready[0]),
    .slice_rdata   (slice_rdata[0]),
    .slice_rid     (slice_rid[0]),
    .slice_rresp   (slice_rresp[0]),
    .slice_rlast   (slice_rlast[0]),
    .slice_awvalid (slice_awvalid[0]),
    .slice_awready (slice_awready[0]),
    .slice_awaddr  (slice_awaddr[0]),
    .slice_awid    (slice_awid[0]),
    .slice_awcache (slice_awcache[0]),
    .slice_awprot  (slice_awprot[0]),
    .slice_wvalid  (slice_wvalid[0]),
    .slice_wready  (slice_wready[0]),
    .slice_wdata   (slice_wdata[0]),
    .slice_wlast   (slice_wlast[0]),
    .slice_bvalid  (slice_bvalid[0]),
    .slice_bready  (slice_bready[0]),
    .slice_bid     (slice_bid[0]),
    .slice_bresp   (slice_bresp[0]),
    .port_arvalid  (mem0_arvalid),
    .port_arready  (mem0_arready),
    .port_araddr   (mem0_araddr),
    .port_arid     (mem0_arid),
    .port_arlen    (mem0_arlen),
    .port_arsize   (mem0_arsize),
    .port_arburst  (mem0_arburst),
    .port_arcache  (mem0_arcache),
    .port_arprot   (mem0_arprot),
    .port_rvalid   (mem0_rvalid),
    .port_rready   (mem0_rready),
    .port_rdata    (mem0_rdata),
    .port_rid      (mem0_rid),
    .port_rresp    (mem0_rresp),
    .port_rlast    (mem0_rlast),
    .port_awvalid  (mem0_awvalid),
    .port_awready  (mem0_awready),
    .port_awaddr   (mem0_awaddr),
    .port_awid     (mem0_awid),
    .port_awlen    (mem0_awlen),
    .port_awsize   (mem0_awsize),
    .port_awburst  (mem0_awburst),
    .port_awcache  (mem0_awcache),
    .port_awprot   (mem0_awprot),
    .port_wvalid   (mem0_wvalid),
    .port_wready   (mem0_wready),
    .port_wdata    (mem0_wdata),
    .port_wstrb    (mem0_wstrb),
    .port_wlast    (mem0_wlast),
    .port_bvalid   (mem0_bvalid),
    .port_bready   (mem0_bready),
    .port_bid      (mem0_bid),
    .port_bresp    (mem0_bresp)
  );

  rae_top_mem_port u_mem_port1 (
    .clk           (core_clk),
    .rst_n         (reset_unit_n[RESET_MEM0 + 1]),
    .scan_en       (scan_en),
    .port_open     (core_reset_n),
    .slice_arvalid (slice_arvalid[1]),
    .slice_arready (slice_arready[1]),
    .slice_araddr  (slice_araddr[1]),
    .slice_arid    (slice_arid[1]),
    .slice_arcache (slice_arcache[1]),
    .slice_arprot  (slice_arprot[1]),
    .slice_rvalid  (slice_rvalid[1]),
    .slice_rready  (slice_rready[1]),
    .slice_rdata   (slice_rdata[1]),
    .slice_rid     (slice_rid[1]),
    .slice_rresp   (slice_rresp[1]),
    .slice_rlast   (slice_rlast[1]),
    .slice_awvalid (slice_awvalid[1]),
    .slice_awready (slice_awready[1]),
    .slice_awaddr  (slice_awaddr[1]),
    .slice_awid    (slice_awid[1]),
    .slice_awcache (slice_awcache[1]),
    .slice_awprot  (slice_awprot[1]),
    .slice_wvalid  (slice_wvalid[1]),
    .slice_wready  (slice_wready[1]),
    .slice_wdata   (slice_wdata[1]),
    .slice_wlast   (slice_wlast[1]),
    .slice_bvalid  (slice_bvalid[1]),
    .slice_bready  (slice_bready[1]),
    .slice_bid     (slice_bid[1]),
    .slice_bresp   (slice_bresp[1]),
    .port_arvalid  (mem1_arvalid),
    .port_arready  (mem1_arready),
    .port_araddr   (mem1_araddr),
    .port_arid     (mem1_arid),
    .port_arlen    (mem1_arlen),
    .port_arsize   (mem1_arsize),
    .port_arburst  (mem1_arburst),
    .port_arcache  (mem1_arcache),
    .port_arprot   (mem1_arprot),
    .port_rvalid   (mem1_rvalid),
    .port_rready   (mem1_rready),
    .port_rdata    (mem1_rdata),
    .port_rid      (mem1_rid),
    .port_rresp    (mem1_rresp),
    .port_rlast    (mem1_rlast),
    .port_awvalid  (mem1_awvalid),
    .port_awready  (mem1_awready),
    .port_awaddr   (mem1_awaddr),
    .port_awid     (mem1_awid),
    .port_awlen    (mem1_awlen),
    .port_awsize   (mem1_awsize),
    .port_awburst  (mem1_awburst),
    .port_awcache  (mem1_awcache),
    .port_awprot   (mem1_awprot),
    .port_wvalid   (mem1_wvalid),
    .port_wready   (mem1_wready),
    .port_wdata    (mem1_wdata),
    .port_wstrb    (mem1_wstrb),
    .port_wlast    (mem1_wlast),
    .port_bvalid   (mem1_bvalid),
    .port_bready   (mem1_bready),
    .port_bid      (mem1_bid),
    .port_bresp    (mem1_bresp)
  );

  rae_top_mem_port u_mem_port2 (
    .clk           (core_clk),
    .rst_n         (reset_unit_n[RESET_MEM0 + 2]),
    .scan_en       (scan_en),
    .port_open     (core_reset_n),
    .slice_arvalid (slice_arvalid[2]),
    .slice_arready (slice_arready[2]),
    .slice_araddr  (slice_araddr[2]),
    .slice_arid    (slice_arid[2]),
    .slice_arcache (slice_arcache[2]),
    .slice_arprot  (slice_arprot[2]),
    .slice_rvalid  (slice_rvalid[2]),
    .slice_rready  (slice_rready[2]),
    .slice_rdata   (slice_rdata[2]),
    .slice_rid     (slice_rid[2]),
    .slice_rresp   (slice_rresp[2]),
    .slice_rlast   (slice_rlast[2]),
    .slice_awvalid (slice_awvalid[2]),
    .slice_awready (slice_awready[2]),
    .slice_awaddr  (slice_awaddr[2]),
    .slice_awid    (slice_awid[2]),
    .slice_awcache (slice_awcache[2]),
    .slice_awprot  (slice_awprot[2]),
    .slice_wvalid  (slice_wvalid[2]),
    .slice_wready  (slice_wready[2]),
    .slice_wdata   (slice_wdata[2]),
    .slice_wlast   (slice_wlast[2]),
    .slice_bvalid  (slice_bvalid[2]),
    .slice_bready  (slice_bready[2]),
    .slice_bid     (slice_bid[2]),
    .slice_bresp   (slice_bresp[2]),
    .port_arvalid  (mem2_arvalid),
    .port_arready  (mem2_arready),
    .port_araddr   (mem2_araddr),
    .port_arid     (mem2_arid),
    .port_arlen    (mem2_arlen),
    .port_arsize   (mem2_arsize),
    .port_arburst  (mem2_arburst),
    .port_arcache  (mem2_arcache),
    .port_arprot   (mem2_arprot),
    .port_rvalid   (mem2_rvalid),
    .port_rready   (mem2_rready),
    .port_rdata    (mem2_rdata),
    .port_rid      (mem2_rid),
    .port_rresp    (mem2_rresp),
    .port_rlast    (mem2_rlast),
    .port_awvalid  (mem2_awvalid),
    .port_awready  (mem2_awready),
    .port_awaddr   (mem2_awaddr),
    .port_awid     (mem2_awid),
    .port_awlen    (mem2_awlen),
    .port_awsize   (mem2_awsize),
    .port_awburst  (mem2_awburst),
    .port_awcache  (mem2_awcache),
    .port_awprot   (mem2_awprot),
    .port_wvalid   (mem2_wvalid),
    .port_wready   (mem2_wready),
    .port_wdata    (mem2_wdata),
    .port_wstrb    (mem2_wstrb),
    .port_wlast    (mem2_wlast),
    .port_bvalid   (mem2_bvalid),
    .port_bready   (mem2_bready),
    .port_bid      (mem2_bid),
    .port_bresp    (mem2_bresp)
  );

  rae_top_mem_port u_mem_port3 (
    .clk           (core_clk),
    .rst_n         (reset_unit_n[RESET_MEM0 + 3]),
    .scan_en       (scan_en),
    .port_open     (core_reset_n),
    .slice_arvalid (slice_arvalid[3]),
    .slice_arready (slice_arready[3]),
    .slice_araddr  (slice_araddr[3]),
    .slice_arid    (slice_arid[3]),
    .slice_arcache (slice_arcache[3]),
    .slice_arprot  (slice_arprot[3]),
    .slice_rvalid  (slice_rvalid[3]),
    .slice_rready  (slice_rready[3]),
    .slice_rdata   (slice_rdata[3]),
    .slice_rid     (slice_rid[3]),
    .slice_rresp   (slice_rresp[3]),
    .slice_rlast   (slice_rlast[3]),
    .slice_awvalid (slice_awvalid[3]),
    .slice_awready (slice_awready[3]),
    .slice_awaddr  (slice_awaddr[3]),
    .slice_awid    (slice_awid[3]),
    .slice_awcache (slice_awcache[3]),
    .slice_awprot  (slice_awprot[3]),
    .slice_wvalid  (slice_wvalid[3]),
    .slice_wready  (slice_wready[3]),
    .slice_wdata   (slice_wdata[3]),
    .slice_wlast   (slice_wlast[3]),
    .slice_bvalid  (slice_bvalid[3]),
    .slice_bready  (slice_bready[3]),
    .slice_bid     (slice_bid[3]),
    .slice_bresp   (slice_bresp[3]),
    .port_arvalid  (mem3_arvalid),
    .port_arready  (mem3_arready),
    .port_araddr   (mem3_araddr),
    .port_arid     (mem3_arid),
    .port_arlen    (mem3_arlen),
    .port_arsize   (mem3_arsize),
    .port_arburst  (mem3_arburst),
    .port_arcache  (mem3_arcache),
    .port_arprot   (mem3_arprot),
    .port_rvalid   (mem3_rvalid),
    .port_rready   (mem3_rready),
    .port_rdata    (mem3_rdata),
    .port_rid      (mem3_rid),
    .port_rresp    (mem3_rresp),
    .port_rlast    (mem3_rlast),
    .port_awvalid  (mem3_awvalid),
    .port_awready  (mem3_awready),
    .port_awaddr   (mem3_awaddr),
    .port_awid     (mem3_awid),
    .port_awlen    (mem3_awlen),
    .port_awsize   (mem3_awsize),
    .port_awburst  (mem3_awburst),
    .port_awcache  (mem3_awcache),
    .port_awprot   (mem3_awprot),
    .port_wvalid   (mem3_wvalid),
    .port_wready   (mem3_wready),
    .port_wdata    (mem3_wdata),
    .port_wstrb    (mem3_wstrb),
    .port_wlast    (mem3_wlast),
    .port_bvalid   (mem3_bvalid),
    .port_bready   (mem3_bready),
    .port_bid      (mem3_bid),
    .port_bresp    (mem3_bresp)
  );

  rae_top_mem_port u_mem_port4 (
    .clk           (core_clk),
    .rst_n         (reset_unit_n[RESET_MEM0 + 4]),
    .scan_en       (scan_en),
    .port_open     (core_reset_n),
    .slice_arvalid (slice_arvalid[4]),
    .slice_arready (slice_arready[4]),
    .slice_araddr  (slice_araddr[4]),
    .slice_arid    (slice_arid[4]),
    .slice_arcache (slice_arcache[4]),
    .slice_arprot  (slice_arprot[4]),
    .slice_rvalid  (slice_rvalid[4]),
    .slice_rready  (slice_rready[4]),
    .slice_rdata   (slice_rdata[4]),
    .slice_rid     (slice_rid[4]),
    .slice_rresp   (slice_rresp[4]),
    .slice_rlast   (slice_rlast[4]),
    .slice_awvalid (slice_awvalid[4]),
    .slice_awready (slice_awready[4]),
    .slice_awaddr  (slice_awaddr[4]),
    .slice_awid    (slice_awid[4]),
    .slice_awcache (slice_awcache[4]),
    .slice_awprot  (slice_awprot[4]),
    .slice_wvalid  (slice_wvalid[4]),
    .slice_wready  (slice_wready[4]),
    .slice_wdata   (slice_wdata[4]),
    .slice_wlast   (slice_wlast[4]),
    .slice_bvalid  (slice_bvalid[4]),
    .slice_bready  (slice_bready[4]),
    .slice_bid     (slice_bid[4]),
    .slice_bresp   (slice_bresp[4]),
    .port_arvalid  (mem4_arvalid),
    .port_arready  (mem4_arready),
    .port_araddr   (mem4_araddr),
    .port_arid     (mem4_arid),
    .port_arlen    (mem4_arlen),
    .port_arsize   (mem4_arsize),
    .port_arburst  (mem4_arburst),
    .port_arcache  (mem4_arcache),
    .port_arprot   (mem4_arprot),
    .port_rvalid   (mem4_rvalid),
    .port_rready   (mem4_rready),
    .port_rdata    (mem4_rdata),
    .port_rid      (mem4_rid),
    .port_rresp    (mem4_rresp),
    .port_rlast    (mem4_rlast),
    .port_awvalid  (mem4_awvalid),
    .port_awready  (mem4_awready),
    .port_awaddr   (mem4_awaddr),
    .port_awid     (mem4_awid),
    .port_awlen    (mem4_awlen),
    .port_awsize   (mem4_awsize),
    .port_awburst  (mem4_awburst),
    .port_awcache  (mem4_awcache),
    .port_awprot   (mem4_awprot),
    .port_wvalid   (mem4_wvalid),
    .port_wready   (mem4_wready),
    .port_wdata    (mem4_wdata),
    .port_wstrb    (mem4_wstrb),
    .port_wlast    (mem4_wlast),
    .port_bvalid   (mem4_bvalid),
    .port_bready   (mem4_bready),
    .port_bid      (mem4_bid),
    .port_bresp    (mem4_bresp)
  );

  rae_top_mem_port u_mem_port5 (
    .clk           (core_clk),
    .rst_n         (reset_unit_n[RESET_MEM0 + 5]),
    .scan_en       (scan_en),
    .port_open     (core_reset_n),
    .slice_arvalid (slice_arvalid[5]),
    .slice_arready (slice_arready[5]),
    .slice_araddr  (slice_araddr[5]),
    .slice_arid    (slice_arid[5]),
    .slice_arcache (slice_arcache[5]),
    .slice_arprot  (slice_arprot[5]),
    .slice_rvalid  (slice_rvalid[5]),
    .slice_rready  (slice_rready[5]),
    .slice_rdata   (slice_rdata[5]),
    .slice_rid     (slice_rid[5]),
    .slice_rresp   (slice_rresp[5]),
    .slice_rlast   (slice_rlast[5]),
    .slice_awvalid (slice_awvalid[5]),
    .slice_awready (slice_awready[5]),
    .slice_awaddr  (slice_awaddr[5]),
    .slice_awid    (slice_awid[5]),
    .slice_awcache (slice_awcache[5]),
    .slice_awprot  (slice_awprot[5]),
    .slice_wvalid  (slice_wvalid[5]),
    .slice_wready  (slice_wready[5]),
    .slice_wdata   (slice_wdata[5]),
    .slice_wlast   (slice_wlast[5]),
    .slice_bvalid  (slice_bvalid[5]),
    .slice_bready  (slice_bready[5]),
    .slice_bid     (slice_bid[5]),
    .slice_bresp   (slice_bresp[5]),
    .port_arvalid  (mem5_arvalid),
    .port_arready  (mem5_arready),
    .port_araddr   (mem5_araddr),
    .port_arid     (mem5_arid),
    .port_arlen    (mem5_arlen),
    .port_arsize   (mem5_arsize),
    .port_arburst  (mem5_arburst),
    .port_arcache  (mem5_arcache),
    .port_arprot   (mem5_arprot),
    .port_rvalid   (mem5_rvalid),
    .port_rready   (mem5_rready),
    .port_rdata    (mem5_rdata),
    .port_rid      (mem5_rid),
    .port_rresp    (mem5_rresp),
    .port_rlast    (mem5_rlast),
    .port_awvalid  (mem5_awvalid),
    .port_awready  (mem5_awready),
    .port_awaddr   (mem5_awaddr),
    .port_awid     (mem5_awid),
    .port_awlen    (mem5_awlen),
    .port_awsize   (mem5_awsize),
    .port_awburst  (mem5_awburst),
    .port_awcache  (mem5_awcache),
    .port_awprot   (mem5_awprot),
    .port_wvalid   (mem5_wvalid),
    .port_wready   (mem5_wready),
    .port_wdata    (mem5_wdata),
    .port_wstrb    (mem5_wstrb),
    .port_wlast    (mem5_wlast),
    .port_bvalid   (mem5_bvalid),
    .port_bready   (mem5_bready),
    .port_bid      (mem5_bid),
    .port_bresp    (mem5_bresp)
  );

  // SLICES
  rae_slice u_slice0 (
    .core_clk        (core_clk),
    .core_rst_n      (reset_slice_n[0]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out        (scan_out[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .in_valid        (slice_in_valid[0]),
    .in_entry        (slice_in_entry[0]),
    .in_credit       (slice_in_credit[0]),
    .done_valid      (done_valid[0]),
    .done_batch      (done_batch[0]),
    .gather_valid    (slice_gather_valid[0]),
    .gather_addr     (slice_gather_addr[0]),
    .gather_rvalid   (slice_gather_rvalid[0]),
    .gather_rdata    (slice_gather_rdata[0]),
    .cfg_arcache     (cfg_arcache),
    .cfg_awcache     (cfg_awcache),
    .cfg_arprot      (cfg_arprot),
    .cfg_awprot      (cfg_awprot),
    .stat_line_read  (line_read[0]),
    .stat_line_write (line_write[0]),
    .stat_mem_error  (memory_error[0]),
    .mem_arvalid     (slice_arvalid[0]),
    .mem_arready     (slice_arready[0]),
    .mem_araddr      (slice_araddr[0]),
    .mem_arid        (slice_arid[0]),
    .mem_arcache     (slice_arcache[0]),
    .mem_arprot      (slice_arprot[0]),
    .mem_rvalid      (slice_rvalid[0]),
    .mem_rready      (slice_rready[0]),
    .mem_rdata       (slice_rdata[0]),
    .mem_rid         (slice_rid[0]),
    .mem_rresp       (slice_rresp[0]),
    .mem_rlast       (slice_rlast[0]),
    .mem_awvalid     (slice_awvalid[0]),
    .mem_awready     (slice_awready[0]),
    .mem_awaddr      (slice_awaddr[0]),
    .mem_awid        (slice_awid[0]),
    .mem_awcache     (slice_awcache[0]),
    .mem_awprot      (slice_awprot[0]),
    .mem_wvalid      (slice_wvalid[0]),
    .mem_wready      (slice_wready[0]),
    .mem_wdata       (slice_wdata[0]),
    .mem_wlast       (slice_wlast[0]),
    .mem_bvalid      (slice_bvalid[0]),
    .mem_bready      (slice_bready[0]),
    .mem_bid         (slice_bid[0]),
    .mem_bresp       (slice_bresp[0])
  );

  rae_slice u_slice1 (
    .core_clk        (core_clk),
    .core_rst_n      (reset_slice_n[1]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out        (scan_out[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .in_valid        (slice_in_valid[1]),
    .in_entry        (slice_in_entry[1]),
    .in_credit       (slice_in_credit[1]),
    .done_valid      (done_valid[1]),
    .done_batch      (done_batch[1]),
    .gather_valid    (slice_gather_valid[1]),
    .gather_addr     (slice_gather_addr[1]),
    .gather_rvalid   (slice_gather_rvalid[1]),
    .gather_rdata    (slice_gather_rdata[1]),
    .cfg_arcache     (cfg_arcache),
    .cfg_awcache     (cfg_awcache),
    .cfg_arprot      (cfg_arprot),
    .cfg_awprot      (cfg_awprot),
    .stat_line_read  (line_read[1]),
    .stat_line_write (line_write[1]),
    .stat_mem_error  (memory_error[1]),
    .mem_arvalid     (slice_arvalid[1]),
    .mem_arready     (slice_arready[1]),
    .mem_araddr      (slice_araddr[1]),
    .mem_arid        (slice_arid[1]),
    .mem_arcache     (slice_arcache[1]),
    .mem_arprot      (slice_arprot[1]),
    .mem_rvalid      (slice_rvalid[1]),
    .mem_rready      (slice_rready[1]),
    .mem_rdata       (slice_rdata[1]),
    .mem_rid         (slice_rid[1]),
    .mem_rresp       (slice_rresp[1]),
    .mem_rlast       (slice_rlast[1]),
    .mem_awvalid     (slice_awvalid[1]),
    .mem_awready     (slice_awready[1]),
    .mem_awaddr      (slice_awaddr[1]),
    .mem_awid        (slice_awid[1]),
    .mem_awcache     (slice_awcache[1]),
    .mem_awprot      (slice_awprot[1]),
    .mem_wvalid      (slice_wvalid[1]),
    .mem_wready      (slice_wready[1]),
    .mem_wdata       (slice_wdata[1]),
    .mem_wlast       (slice_wlast[1]),
    .mem_bvalid      (slice_bvalid[1]),
    .mem_bready      (slice_bready[1]),
    .mem_bid         (slice_bid[1]),
    .mem_bresp       (slice_bresp[1])
  );

  rae_slice u_slice2 (
    .core_clk        (core_clk),
    .core_rst_n      (reset_slice_n[2]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out        (scan_out[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .in_valid        (slice_in_valid[2]),
    .in_entry        (slice_in_entry[2]),
    .in_credit       (slice_in_credit[2]),
    .done_valid      (done_valid[2]),
    .done_batch      (done_batch[2]),
    .gather_valid    (slice_gather_valid[2]),
    .gather_addr     (slice_gather_addr[2]),
    .gather_rvalid   (slice_gather_rvalid[2]),
    .gather_rdata    (slice_gather_rdata[2]),
    .cfg_arcache     (cfg_arcache),
    .cfg_awcache     (cfg_awcache),
    .cfg_arprot      (cfg_arprot),
    .cfg_awprot      (cfg_awprot),
    .stat_line_read  (line_read[2]),
    .stat_line_write (line_write[2]),
    .stat_mem_error  (memory_error[2]),
    .mem_arvalid     (slice_arvalid[2]),
    .mem_arready     (slice_arready[2]),
    .mem_araddr      (slice_araddr[2]),
    .mem_arid        (slice_arid[2]),
    .mem_arcache     (slice_arcache[2]),
    .mem_arprot      (slice_arprot[2]),
    .mem_rvalid      (slice_rvalid[2]),
    .mem_rready      (slice_rready[2]),
    .mem_rdata       (slice_rdata[2]),
    .mem_rid         (slice_rid[2]),
    .mem_rresp       (slice_rresp[2]),
    .mem_rlast       (slice_rlast[2]),
    .mem_awvalid     (slice_awvalid[2]),
    .mem_awready     (slice_awready[2]),
    .mem_awaddr      (slice_awaddr[2]),
    .mem_awid        (slice_awid[2]),
    .mem_awcache     (slice_awcache[2]),
    .mem_awprot      (slice_awprot[2]),
    .mem_wvalid      (slice_wvalid[2]),
    .mem_wready      (slice_wready[2]),
    .mem_wdata       (slice_wdata[2]),
    .mem_wlast       (slice_wlast[2]),
    .mem_bvalid      (slice_bvalid[2]),
    .mem_bready      (slice_bready[2]),
    .mem_bid         (slice_bid[2]),
    .mem_bresp       (slice_bresp[2])
  );

  rae_slice u_slice3 (
    .core_clk        (core_clk),
    .core_rst_n      (reset_slice_n[3]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out        (scan_out[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .in_valid        (slice_in_valid[3]),
    .in_entry        (slice_in_entry[3]),
    .in_credit       (slice_in_credit[3]),
    .done_valid      (done_valid[3]),
    .done_batch      (done_batch[3]),
    .gather_valid    (slice_gather_valid[3]),
    .gather_addr     (slice_gather_addr[3]),
    .gather_rvalid   (slice_gather_rvalid[3]),
    .gather_rdata    (slice_gather_rdata[3]),
    .cfg_arcache     (cfg_arcache),
    .cfg_awcache     (cfg_awcache),
    .cfg_arprot      (cfg_arprot),
    .cfg_awprot      (cfg_awprot),
    .stat_line_read  (line_read[3]),
    .stat_line_write (line_write[3]),
    .stat_mem_error  (memory_error[3]),
    .mem_arvalid     (slice_arvalid[3]),
    .mem_arready     (slice_arready[3]),
    .mem_araddr      (slice_araddr[3]),
    .mem_arid        (slice_arid[3]),
    .mem_arcache     (slice_arcache[3]),
    .mem_arprot      (slice_arprot[3]),
    .mem_rvalid      (slice_rvalid[3]),
    .mem_rready      (slice_rready[3]),
    .mem_rdata       (slice_rdata[3]),
    .mem_rid         (slice_rid[3]),
    .mem_rresp       (slice_rresp[3]),
    .mem_rlast       (slice_rlast[3]),
    .mem_awvalid     (slice_awvalid[3]),
    .mem_awready     (slice_awready[3]),
    .mem_awaddr      (slice_awaddr[3]),
    .mem_awid        (slice_awid[3]),
    .mem_awcache     (slice_awcache[3]),
    .mem_awprot      (slice_awprot[3]),
    .mem_wvalid      (slice_wvalid[3]),
    .mem_wready      (slice_wready[3]),
    .mem_wdata       (slice_wdata[3]),
    .mem_wlast       (slice_wlast[3]),
    .mem_bvalid      (slice_bvalid[3]),
    .mem_bready      (slice_bready[3]),
    .mem_bid         (slice_bid[3]),
    .mem_bresp       (slice_bresp[3])
  );

  rae_slice u_slice4 (
    .core_clk        (core_clk),
    .core_rst_n      (reset_slice_n[4]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[4*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out        (scan_out[4*SLICE_CHAINS +: SLICE_CHAINS]),
    .in_valid        (slice_in_valid[4]),
    .in_entry        (slice_in_entry[4]),
    .in_credit       (slice_in_credit[4]),
    .done_valid      (done_valid[4]),
    .done_batch      (done_batch[4]),
    .gather_valid    (slice_gather_valid[4]),
    .gather_addr     (slice_gather_addr[4]),
    .gather_rvalid   (slice_gather_rvalid[4]),
    .gather_rdata    (slice_gather_rdata[4]),
    .cfg_arcache     (cfg_arcache),
    .cfg_awcache     (cfg_awcache),
    .cfg_arprot      (cfg_arprot),
    .cfg_awprot      (cfg_awprot),
    .stat_line_read  (line_read[4]),
    .stat_line_write (line_write[4]),
    .stat_mem_error  (memory_error[4]),
    .mem_arvalid     (slice_arvalid[4]),
    .mem_arready     (slice_arready[4]),
    .mem_araddr      (slice_araddr[4]),
    .mem_arid        (slice_arid[4]),
    .mem_arcache     (slice_arcache[4]),
    .mem_arprot      (slice_arprot[4]),
    .mem_rvalid      (slice_rvalid[4]),
    .mem_rready      (slice_rready[4]),
    .mem_rdata       (slice_rdata[4]),
    .mem_rid         (slice_rid[4]),
    .mem_rresp       (slice_rresp[4]),
    .mem_rlast       (slice_rlast[4]),
    .mem_awvalid     (slice_awvalid[4]),
    .mem_awready     (slice_awready[4]),
    .mem_awaddr      (slice_awaddr[4]),
    .mem_awid        (slice_awid[4]),
    .mem_awcache     (slice_awcache[4]),
    .mem_awprot      (slice_awprot[4]),
    .mem_wvalid      (slice_wvalid[4]),
    .mem_wready      (slice_wready[4]),
    .mem_wdata       (slice_wdata[4]),
    .mem_wlast       (slice_wlast[4]),
    .mem_bvalid      (slice_bvalid[4]),
    .mem_bready      (slice_bready[4]),
    .mem_bid         (slice_bid[4]),
    .mem_bresp       (slice_bresp[4])
  );

  rae_slice u_slice5 (
    .core_clk        (core_clk),
    .core_rst_n      (reset_slice_n[5]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[5*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out        (scan_out[5*SLICE_CHAINS +: SLICE_CHAINS]),
    .in_valid        (slice_in_valid[5]),
    .in_entry        (slice_in_entry[5]),
    .in_credit       (slice_in_credit[5]),
    .done_valid      (done_valid[5]),
    .done_batch      (done_batch[5]),
    .gather_valid    (slice_gather_valid[5]),
    .gather_addr     (slice_gather_addr[5]),
    .gather_rvalid   (slice_gather_rvalid[5]),
    .gather_rdata    (slice_gather_rdata[5]),
    .cfg_arcache     (cfg_arcache),
    .cfg_awcache     (cfg_awcache),
    .cfg_arprot      (cfg_arprot),
    .cfg_awprot      (cfg_awprot),
    .stat_line_read  (line_read[5]),
    .stat_line_write (line_write[5]),
    .stat_mem_error  (memory_error[5]),
    .mem_arvalid     (slice_arvalid[5]),
    .mem_arready     (slice_arready[5]),
    .mem_araddr      (slice_araddr[5]),
    .mem_arid        (slice_arid[5]),
    .mem_arcache     (slice_arcache[5]),
    .mem_arprot      (slice_arprot[5]),
    .mem_rvalid      (slice_rvalid[5]),
    .mem_rready      (slice_rready[5]),
    .mem_rdata       (slice_rdata[5]),
    .mem_rid         (slice_rid[5]),
    .mem_rresp       (slice_rresp[5]),
    .mem_rlast       (slice_rlast[5]),
    .mem_awvalid     (slice_awvalid[5]),
    .mem_awready     (slice_awready[5]),
    .mem_awaddr      (slice_awaddr[5]),
    .mem_awid        (slice_awid[5]),
    .mem_awcache     (slice_awcache[5]),
    .mem_awprot      (slice_awprot[5]),
    .mem_wvalid      (slice_wvalid[5]),
    .mem_wready      (slice_wready[5]),
    .mem_wdata       (slice_wdata[5]),
    .mem_wlast       (slice_wlast[5]),
    .mem_bvalid      (slice_bvalid[5]),
    .mem_bready      (slice_bready[5]),
    .mem_bid         (slice_bid[5]),
    .mem_bresp       (slice_bresp[5])
  );

  // The top's own chains are stitched in layout.
  assign scan_out[SCAN_W-1:SLICES*SLICE_CHAINS] = '0;

endmodule
