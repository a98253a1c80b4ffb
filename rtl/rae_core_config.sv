// Core side of the register crossing: configuration, counters and sticky errors.
module rae_core_config
  import rae_pkg::*;
  import rae_top_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,                  // synchronized core reset
  input  logic                    scan_en,

  // Configuration transfer
  input  logic                    config_req,             // fabric domain
  input  config_t                 config_data,            // fabric domain, held
  output logic                    config_ack,
  output logic                    config_needed,

  // Counter snapshot
  input  logic                    snapshot_req,           // fabric domain
  input  logic [2:0]              snapshot_select,        // fabric domain, held
  output logic                    snapshot_ack,
  output logic [31:0]             snapshot_data,

  // Sticky error levels
  output logic [2:0]              error_level,

  // Configuration in use
  output logic                    core_ready,
  output logic [3:0]              cfg_arcache,
  output logic [3:0]              cfg_awcache,
  output logic [2:0]              cfg_arprot,
  output logic [2:0]              cfg_awprot,

  // Events
  input  logic                    flit_accepted,
  input  logic [2:0]              records_accepted,
  input  logic [2:0]              records_dropped,
  input  logic                    format_error,
  input  logic                    overlength_error,
  input  logic                    reply_packet_sent,
  input  logic                    reply_flit_sent,
  input  logic [SLICES-1:0]       line_read,
  input  logic [SLICES-1:0]       line_write,
  input  logic [SLICES-1:0]       memory_error
);

  // SYNCHRONIZERS
  logic config_req_sync;
  logic snapshot_req_sync;

  rae_sync u_config_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (config_req),
    .sync_out (config_req_sync)
  );

  rae_sync u_snap_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (snapshot_req),
    .sync_out (snapshot_req_sync)
  );

  // CONFIGURATION
  logic config_capture;

  assign config_capture = config_req_sync & ~config_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_ack    <= 1'b0;
      config_needed <= 1'b1;
      core_ready    <= 1'b0;
      cfg_arcache   <= 4'h3;
      cfg_awcache   <= 4'h3;
      cfg_arprot    <= 3'h0;
      cfg_awprot    <= 3'h0;
    end else begin
      if (config_capture) begin
        config_ack    <= 1'b1;
        config_needed <= 1'b0;
        core_ready    <= config_data.enable;
        cfg_arcache   <= config_data.arcache;
        cfg_awcache   <= config_data.awcache;
        cfg_arprot    <= config_data.arprot;
        cfg_awprot    <= config_data.awprot;
      end else if (!config_req_sync) begin
        config_ack <= 1'b0;
      end
    end
  end

  // EVENT REGISTERS
  // Two stages, because the slices' event pins lie up to a die's width away
  // from the counters. A count that lands a cycle later changes no reading.
  logic [SLICES-1:0] line_read_d;
  logic [SLICES-1:0] line_write_d;
  logic [SLICES-1:0] memory_error_d;
  logic [SLICES-1:0] line_read_q;
  logic [SLICES-1:0] line_write_q;
  logic [SLICES-1:0] memory_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_read_d    <= '0;
      line_write_d   <= '0;
      memory_error_d <= '0;
      line_read_q    <= '0;
      line_write_q   <= '0;
      memory_error_q <= '0;
    end else begin
      line_read_d    <= line_read;
      line_write_d   <= line_write;
      memory_error_d <= memory_error;
      line_read_q    <= line_read_d;
      line_write_q   <= line_write_d;
      memory_error_q <= memory_error_d;
    end
  end

  // STICKY ERRORS
  logic [2:0] error_event;

  assign error_event[ERR_FORMAT]     = format_error;
  assign error_event[ERR_MEMORY]     = |memory_error_q;
  assign error_event[ERR_OVERLENGTH] = overlength_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_level <= 3'h0;
    end else begin
      error_level <= (error_level & ~(config_capture ? config_data.clear : 3'h0)) | error_event;
    end
  end

  // COUNTERS
  function automatic logic [2:0] count_ones(input logic [SLICES-1:0] pulses);
    logic [2:0] total;
    total = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      total = total + {2'b0, pulses[slice]};
    end
    return total;
  endfunction

  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0][2:0]  increment;

  assign increment[CNT_FLITS_IN]      = {2'b0, flit_accepted};
  assign increment[CNT_RECORDS_IN]    = records_accepted;
  assign increment[CNT_DROPPED]       = records_dropped;
  assign increment[CNT_BATCHES_DONE]  = {2'b0, reply_packet_sent};
  assign increment[CNT_REPLY_FLITS]   = {2'b0, reply_flit_sent};
  assign increment[CNT_LINES_READ]    = count_ones(line_read_q);
  assign increment[CNT_LINES_WRITTEN] = count_ones(line_write_q);
  assign increment[CNT_MEM_ERRORS]    = count_ones(memory_error_q);

  // The increments are registered first, because their sources lie in the
  // south band and the counters beside the registers block. A count lands a
  // cycle later, which no reading can tell.
  logic [COUNTERS-1:0][2:0] increment_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment_q <= '0;
      counter     <= '0;
    end else begin
      increment_q <= increment;
      for (int index = 0; index < COUNTERS; index++) begin
        counter[index] <= counter[index] + {29'b0, increment_q[index]};
      end
    end
  end

  // SNAPSHOT
  logic snapshot_capture;
  logic snapshot_clk;

  assign snapshot_capture = snapshot_req_sync & ~snapshot_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_ack <= 1'b0;
    end else if (snapshot_capture) begin
      snapshot_ack <= 1'b1;
    end else if (!snapshot_req_sync) begin
      snapshot_ack <= 1'b0;
    end
  end

  rae_clock_gate u_snap_gate (
    .clk         (clk),
    .enable      (snapshot_capture | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  // The gate also opens in reset, so the capture keeps its own qualifier and
  // never samples the select while it may move.
  always_ff @(posedge snapshot_clk) begin
    if (snapshot_capture) begin
      snapshot_data <= counter[snapshot_select];
    end
  end

endmodule
