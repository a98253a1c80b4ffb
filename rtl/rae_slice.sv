// Hardened slice partition, placed six times by the top.
module rae_slice
  import rae_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,

  // ENTRIES
  input  logic [1:0]   in_valid,
  input  logic [231:0] in_entry,
  output logic         in_credit,

  // BATCHES AND GATHER
  output logic         done_valid,
  output logic [3:0]   done_batch,
  input  logic         gather_valid,
  input  logic [8:0]   gather_addr,
  output logic         gather_rvalid,
  output logic [63:0]  gather_rdata,

  // CONFIGURATION AND EVENTS
  input  logic [3:0]   cfg_arcache,
  input  logic [3:0]   cfg_awcache,
  input  logic [2:0]   cfg_arprot,
  input  logic [2:0]   cfg_awprot,
  output logic         stat_line_read,
  output logic         stat_line_write,
  output logic         stat_mem_error,

  // MEMORY PORT
  output logic         mem_arvalid,
  input  logic         mem_arready,
  output logic [39:0]  mem_araddr,
  output logic [3:0]   mem_arid,
  output logic [3:0]   mem_arcache,
  output logic [2:0]   mem_arprot,
  input  logic         mem_rvalid,
  output logic         mem_rready,
  input  logic [255:0] mem_rdata,
  input  logic [3:0]   mem_rid,
  input  logic [1:0]   mem_rresp,
  input  logic         mem_rlast,
  output logic         mem_awvalid,
  input  logic         mem_awready,
  output logic [39:0]  mem_awaddr,
  output logic [3:0]   mem_awid,
  output logic [3:0]   mem_awcache,
  output logic [2:0]   mem_awprot,
  output logic         mem_wvalid,
  input  logic         mem_wready,
  output logic [255:0] mem_wdata,
  output logic         mem_wlast,
  input  logic         mem_bvalid,
  output logic         mem_bready,
  input  logic [3:0]   mem_bid,
  input  logic [1:0]   mem_bresp
);

  // SCAN
  // The chains are stitched in layout, which also replaces this tie.
  assign scan_out = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic [SLICE_CHAINS:0] scan_unused;   // scan_mode and scan_in only reach the chains made in layout
  // verilator lint_on UNUSEDSIGNAL

  assign scan_unused = {scan_mode, scan_in};

  // RESET PIPELINE
  // The slice leaves reset three cycles after its pin. The top sends nothing that early, since it first waits for the configuration.
  logic             reset_pin_n;
  logic             reset_stage_n;
  logic             reset_front_n;     // FIFO, table, bucket store, batch counts, boundary
  logic             reset_back_n;      // dispatch and reply store
  logic             reset_arbiter_n;
  logic [LANES-1:0] reset_lane_n;

  always_ff @(posedge core_clk) begin
    reset_pin_n     <= core_rst_n;
    reset_stage_n   <= reset_pin_n;
    reset_front_n   <= reset_stage_n;
    reset_back_n    <= reset_stage_n;
    reset_arbiter_n <= reset_stage_n;
    reset_lane_n    <= {LANES{reset_stage_n}};
  end

  // INPUT REGISTERS
  entry_t [1:0] entry_data;
  logic [1:0]   entry_lanes;
  logic         gather_request;
  logic [8:0]   gather_address;
  logic [3:0]   arcache;
  logic [3:0]   awcache;
  logic [2:0]   arprot;
  logic [2:0]   awprot;

  always_ff @(posedge core_clk) begin
    if (!reset_front_n) begin
      entry_lanes    <= '0;
      gather_request <= 1'b0;
    end else begin
      entry_lanes    <= in_valid;
      gather_request <= gather_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    entry_data     <= in_entry;
    gather_address <= gather_addr;
    arcache        <= cfg_arcache;
    awcache        <= cfg_awcache;
    arprot         <= cfg_arprot;
    awprot         <= cfg_awprot;
  end

  // INGRESS FIFO
  logic   fifo_credit;
  logic   head_valid;
  entry_t head_entry;
  logic   head_take;

  rae_ingress_fifo u_fifo (
    .clk         (core_clk),
    .rst_n       (reset_front_n),
    .test_enable (scan_en),
    .in_valid    (entry_lanes),
    .in_entry    (entry_data),
    .credit      (fifo_credit),
    .head_valid  (head_valid),
    .head_entry  (head_entry),
    .head_take   (head_take)
  );

  // OPEN-PAGE TABLE
  logic              write_valid;
  logic [3:0]        write_entry;
  logic [4:0]        write_index;
  logic [86:0]       write_data;
  logic [15:0]       write_pending;
  logic              write_hold;
  logic              read_valid;
  logic [3:0]        read_entry;
  logic [3:0]        read_pair;
  logic              push_valid;
  logic [3:0]        push_entry;
  logic [27:0]       push_page;
  logic [15:0][27:0] entry_page;
  logic [15:0][5:0]  entry_count;
  logic [15:0][15:0] entry_mask;
  logic              count_up_valid;
  logic [3:0]        count_up_batch;
  logic              marker_valid;
  logic [3:0]        marker_batch;

  rae_page_table u_table (
    .clk            (core_clk),
    .rst_n          (reset_front_n),
    .head_valid     (head_valid),
    .head_entry     (head_entry),
    .head_take      (head_take),
    .write_valid    (write_valid),
    .write_entry    (write_entry),
    .write_index    (write_index),
    .write_data     (write_data),
    .write_pending  (write_pending),
    .write_hold     (write_hold),
    .read_valid     (read_valid),
    .read_entry     (read_entry),
    .read_pair      (read_pair),
    .push_valid     (push_valid),
    .push_entry     (push_entry),
    .push_page      (push_page),
    .entry_page     (entry_page),
    .entry_count    (entry_count),
    .entry_mask     (entry_mask),
    .count_up_valid (count_up_valid),
    .count_up_batch (count_up_batch),
    .marker_valid   (marker_valid),
    .marker_batch   (marker_batch)
  );

  // BUCKET STORE
  logic [LANES-1:0]     bucket_req_valid;
  logic [LANES-1:0]     bucket_req_ready;
  logic [LANES*4-1:0]   bucket_req_entry;
  logic [LANES*4-1:0]   bucket_req_pair;
  logic [LANES-1:0]     bucket_rsp_valid;
  logic [255:0]         bucket_rsp_data;

  rae_bucket_store #(
    .LANES (LANES)
  ) u_bucket (
    .clk            (core_clk),
    .rst_n          (reset_front_n),
    .test_enable    (scan_en),
    .write_valid    (write_valid),
    .write_entry    (write_entry),
    .write_index    (write_index),
    .write_data     (write_data),
    .write_pending  (write_pending),
    .write_hold     (write_hold),
    .request_valid  (bucket_req_valid),
    .request_ready  (bucket_req_ready),
    .request_entry  (bucket_req_entry),
    .request_pair   (bucket_req_pair),
    .response_valid (bucket_rsp_valid),
    .response_data  (bucket_rsp_data),
    .read_valid     (read_valid),
    .read_entry     (read_entry),
    .read_pair      (read_pair)
  );

  // DISPATCH
  logic [LANES-1:0]    assign_valid;
  logic [LANES-1:0]    assign_ready;
  logic [LANES*28-1:0] assign_page;
  logic [LANES*4-1:0]  assign_entry;
  logic [LANES*6-1:0]  assign_count;
  logic [LANES*4-1:0]  assign_hold;
  logic [LANES-1:0]    hold_release_valid;
  logic [LANES*4-1:0]  hold_release_index;
  logic                release_valid;
  logic [15:0]         release_mask;

  rae_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk                (core_clk),
    .rst_n              (reset_back_n),
    .push_valid         (push_valid),
    .push_entry         (push_entry),
    .push_page          (push_page),
    .entry_page         (entry_page),
    .entry_count        (entry_count),
    .entry_mask         (entry_mask),
    .assign_valid       (assign_valid),
    .assign_ready       (assign_ready),
    .assign_page        (assign_page),
    .assign_entry       (assign_entry),
    .assign_count       (assign_count),
    .assign_hold        (assign_hold),
    .hold_release_valid (hold_release_valid),
    .hold_release_index (hold_release_index),
    .release_valid      (release_valid),
    .release_mask       (release_mask)
  );

  // BATCH COUNTS
  logic       batch_done_valid;
  logic [3:0] batch_done_batch;

  rae_batch_count u_batch (
    .clk            (core_clk),
    .rst_n          (reset_front_n),
    .count_up_valid (count_up_valid),
    .count_up_batch (count_up_batch),
    .release_valid  (release_valid),
    .release_mask   (release_mask),
    .marker_valid   (marker_valid),
    .marker_batch   (marker_batch),
    .done_valid     (batch_done_valid),
    .done_batch     (batch_done_batch)
  );

  // REPLY STORE
  logic [LANES-1:0]    reply_valid;
  logic [LANES-1:0]    reply_ready;
  logic [LANES*9-1:0]  reply_addr;
  logic [LANES*64-1:0] reply_data;
  logic                reply_rvalid;
  logic [63:0]         reply_rdata;

  rae_reply_store #(
    .LANES (LANES)
  ) u_reply (
    .clk           (core_clk),
    .rst_n         (reset_back_n),
    .write_valid   (reply_valid),
    .write_ready   (reply_ready),
    .write_addr    (reply_addr),
    .write_data    (reply_data),
    .gather_valid  (gather_request),
    .gather_addr   (gather_address),
    .gather_rvalid (reply_rvalid),
    .gather_rdata  (reply_rdata)
  );

  // LANES
  logic [LANES-1:0]     lane_ar_valid;
  logic [LANES-1:0]     lane_ar_ready;
  logic [LANES*4-1:0]   lane_ar_id;
  logic [LANES*40-1:0]  lane_ar_addr;
  logic [LANES-1:0]     lane_r_valid;
  logic [LANES-1:0]     lane_r_ready;
  logic [LANES*4-1:0]   lane_r_id;
  logic [LANES*256-1:0] lane_r_data;
  logic [LANES*2-1:0]   lane_r_resp;
  logic [LANES-1:0]     lane_r_last;
  logic [LANES-1:0]     lane_aw_valid;
  logic [LANES-1:0]     lane_aw_ready;
  logic [LANES*4-1:0]   lane_aw_id;
  logic [LANES*40-1:0]  lane_aw_addr;
  logic [LANES-1:0]     lane_w_valid;
  logic [LANES-1:0]     lane_w_ready;
  logic [LANES*256-1:0] lane_w_data;
  logic [LANES-1:0]     lane_w_last;
  logic [LANES-1:0]     lane_b_valid;
  logic [LANES-1:0]     lane_b_ready;
  logic [LANES*4-1:0]   lane_b_id;
  logic [LANES*2-1:0]   lane_b_resp;
  logic [LANES-1:0]     lane_line_read;
  logic [LANES-1:0]     lane_line_write;
  logic [LANES-1:0]     lane_mem_error;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    rae_lane #(
      .LANE_INDEX (l)
    ) u_lane (
      .clk                (core_clk),
      .rst_n              (reset_lane_n[l]),
      .scan_en            (scan_en),
      .assign_valid       (assign_valid[l]),
      .assign_ready       (assign_ready[l]),
      .assign_page        (assign_page[l*28 +: 28]),
      .assign_entry       (assign_entry[l*4 +: 4]),
      .assign_count       (assign_count[l*6 +: 6]),
      .assign_hold        (assign_hold[l*4 +: 4]),
      .bucket_req_valid   (bucket_req_valid[l]),
      .bucket_req_ready   (bucket_req_ready[l]),
      .bucket_req_entry   (bucket_req_entry[l*4 +: 4]),
      .bucket_req_pair    (bucket_req_pair[l*4 +: 4]),
      .bucket_rsp_valid   (bucket_rsp_valid[l]),
      .bucket_rsp_data    (bucket_rsp_data),
      .reply_valid        (reply_valid[l]),
      .reply_ready        (reply_ready[l]),
      .reply_addr         (reply_addr[l*9 +: 9]),
      .reply_data         (reply_data[l*64 +: 64]),
      .hold_release_valid (hold_release_valid[l]),
      .hold_release_index (hold_release_index[l*4 +: 4]),
      .ar_valid           (lane_ar_valid[l]),
      .ar_ready           (lane_ar_ready[l]),
      .ar_id              (lane_ar_id[l*4 +: 4]),
      .ar_addr            (lane_ar_addr[l*40 +: 40]),
      .r_valid            (lane_r_valid[l]),
      .r_ready            (lane_r_ready[l]),
      .r_id               (lane_r_id[l*4 +: 4]),
      .r_data             (lane_r_data[l*256 +: 256]),
      .r_resp             (lane_r_resp[l*2 +: 2]),
      .r_last             (lane_r_last[l]),
      .aw_valid           (lane_aw_valid[l]),
      .aw_ready           (lane_aw_ready[l]),
      .aw_id              (lane_aw_id[l*4 +: 4]),
      .aw_addr            (lane_aw_addr[l*40 +: 40]),
      .w_valid            (lane_w_valid[l]),
      .w_ready            (lane_w_ready[l]),
      .w_data             (lane_w_data[l*256 +: 256]),
      .w_last             (lane_w_last[l]),
      .b_valid            (lane_b_valid[l]),
      .b_ready            (lane_b_ready[l]),
      .b_id               (lane_b_id[l*4 +: 4]),
      .b_resp             (lane_b_resp[l*2 +: 2]),
      .stat_line_read     (lane_line_read[l]),
      .stat_line_write    (lane_line_write[l]),
      .stat_mem_error     (lane_mem_error[l])
    );
  end

  // MEMORY ARBITER
  rae_mem_arb #(
    .LANES (LANES)
  ) u_arbiter (
    .clk           (core_clk),
    .rst_n         (reset_arbiter_n),
    .lane_ar_valid (lane_ar_valid),
    .lane_ar_ready (lane_ar_ready),
    .lane_ar_id    (lane_ar_id),
    .lane_ar_addr  (lane_ar_addr),
    .lane_r_valid  (lane_r_valid),
    .lane_r_ready  (lane_r_ready),
    .lane_r_id     (lane_r_id),
    .lane_r_data   (lane_r_data),
    .lane_r_resp   (lane_r_resp),
    .lane_r_last   (lane_r_last),
    .lane_aw_valid (lane_aw_valid),
    .lane_aw_ready (lane_aw_ready),
    .lane_aw_id    (lane_aw_id),
    .lane_aw_addr  (lane_aw_addr),
    .lane_w_valid  (lane_w_valid),
    .lane_w_ready  (lane_w_ready),
    .lane_w_data   (lane_w_data),
    .lane_w_last   (lane_w_last),
    .lane_b_valid  (lane_b_valid),
    .lane_b_ready  (lane_b_ready),
    .lane_b_id     (lane_b_id),
    .lane_b_resp   (lane_b_resp),
    .cfg_arcache   (arcache),
    .cfg_awcache   (awcache),
    .cfg_arprot    (arprot),
    .cfg_awprot    (awprot),
    .mem_arvalid   (mem_arvalid),
    .mem_arready   (mem_arready),
    .mem_araddr    (mem_araddr),
    .mem_arid      (mem_arid),
    .mem_arcache   (mem_arcache),
    .mem_arprot    (mem_arprot),
    .mem_rvalid    (mem_rvalid),
    .mem_rready    (mem_rready),
    .mem_rdata     (mem_rdata),
    .mem_rid       (mem_rid),
    .mem_rresp     (mem_rresp),
    .mem_rlast     (mem_rlast),
    .mem_awvalid   (mem_awvalid),
    .mem_awready   (mem_awready),
    .mem_awaddr    (mem_awaddr),
    .mem_awid      (mem_awid),
    .mem_awcache   (mem_awcache),
    .mem_awprot    (mem_awprot),
    .mem_wvalid    (mem_wvalid),
    .mem_wready    (mem_wready),
    .mem_wdata     (mem_wdata),
    .mem_wlast     (mem_wlast),
    .mem_bvalid    (mem_bvalid),
    .mem_bready    (mem_bready),
    .mem_bid       (mem_bid),
    .mem_bresp     (mem_bresp)
  );

  // EVENT PULSES
  // Lanes can pulse together, so each event keeps a backlog and leaves one pulse a cycle.
  logic [2:0][LANES-1:0] event_lanes;
  logic [2:0]            event_pulse;

  assign event_lanes[0] = lane_line_read;
  assign event_lanes[1] = lane_line_write;
  assign event_lanes[2] = lane_mem_error;

  for (genvar e = 0; e < 3; e++) begin : g_event
    logic [3:0] backlog;
    logic [4:0] arrivals;
    logic [4:0] total;

    always_comb begin
      arrivals = '0;
      for (int l = 0; l < LANES; l++) begin
        arrivals = arrivals + 5'(event_lanes[e][l]);
      end
    end

    assign total = {1'b0, backlog} + arrivals - 5'(backlog != 4'd0);

    always_ff @(posedge core_clk) begin
      if (!reset_front_n) begin
        backlog        <= '0;
        event_pulse[e] <= 1'b0;
      end else begin
        backlog        <= total[4] ? 4'hf : total[3:0];
        event_pulse[e] <= backlog != 4'd0;
      end
    end
  end

  assign stat_line_read  = event_pulse[0];
  assign stat_line_write = event_pulse[1];
  assign stat_mem_error  = event_pulse[2];

  // OUTPUT REGISTERS
  always_ff @(posedge core_clk) begin
    if (!reset_front_n) begin
      in_credit     <= 1'b0;
      done_valid    <= 1'b0;
      gather_rvalid <= 1'b0;
    end else begin
      in_credit     <= fifo_credit;
      done_valid    <= batch_done_valid;
      gather_rvalid <= reply_rvalid;
    end
  end

  always_ff @(posedge core_clk) begin
    done_batch   <= batch_done_batch;
    gather_rdata <= reply_rdata;
  end

endmodule
