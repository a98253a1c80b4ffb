// Batch slots: tag, applied record count, status, fetch-slot owners and completion.
module rae_batch_table
  import rae_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // Allocation on the first flit
  output logic                           free_valid,
  output logic [BATCH_W-1:0]             free_batch,
  input  logic                           alloc_valid,
  input  logic [BATCH_W-1:0]             alloc_batch,
  input  logic [15:0]                    alloc_tag,

  // Fetch-slot owners, one write lane for each record of a flit
  input  logic [3:0]                     map_valid,
  input  logic [BATCH_W-1:0]             map_batch,
  input  logic [3:0][SLOT_W-1:0]         map_slot,
  input  logic [3:0][2:0]                map_owner,

  // Close marker sent
  input  logic                           close_valid,
  input  logic [BATCH_W-1:0]             close_batch,
  input  logic [8:0]                     close_records,
  input  logic                           close_format,
  input  logic                           close_overlength,

  // Slice completion
  input  logic [SLICES-1:0]              done_valid,
  input  logic [SLICES-1:0][BATCH_W-1:0] done_batch,

  // Batch ready for its reply
  output logic                           complete_valid,
  output logic [BATCH_W-1:0]             complete_batch,

  // Reply gather read and release
  input  logic [BATCH_W-1:0]             read_batch,
  output logic [15:0]                    read_tag,
  output logic [8:0]                     read_records,
  output logic                           read_format,
  output logic                           read_overlength,
  output logic [31:0]                    read_fetch_valid,
  output logic [31:0][2:0]               read_fetch_owner,
  input  logic                           release_valid,
  input  logic [BATCH_W-1:0]             release_batch
);

  // SLOT STATE
  logic [BATCHES-1:0]             busy;
  logic [BATCHES-1:0]             closed;
  logic [BATCHES-1:0]             queued;
  logic [BATCHES-1:0][SLICES-1:0] done;

  logic [BATCHES-1:0][15:0]       tag;
  logic [BATCHES-1:0][8:0]        records;
  logic [BATCHES-1:0]             format;
  logic [BATCHES-1:0]             overlength;
  logic [BATCHES-1:0][31:0]       fetch_valid;
  logic [BATCHES-1:0][31:0][2:0]  fetch_owner;

  logic [BATCHES-1:0]             ready;
  logic [31:0]                    slot_write;
  logic [31:0][2:0]               slot_owner;

  // FREE SLOT
  always_comb begin
    free_valid = 1'b0;
    free_batch = '0;
    for (int batch = BATCHES - 1; batch >= 0; batch--) begin
      if (!busy[batch]) begin
        free_valid = 1'b1;
        free_batch = BATCH_W'(batch);
      end
    end
  end

  // OWNER WRITE DECODE
  always_comb begin
    slot_write = '0;
    slot_owner = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (map_valid[lane]) begin
        slot_write[map_slot[lane]] = 1'b1;
        slot_owner[map_slot[lane]] = map_owner[lane];
      end
    end
  end

  // SLICE DONE REGISTERS
  // The slices' done pulses are registered before the slot decode, so that
  // the wire from each slice ends at a flop. A batch completes a cycle later.
  logic [SLICES-1:0]              slice_done;
  logic [SLICES-1:0][BATCH_W-1:0] slice_done_batch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_done <= '0;
    end else begin
      slice_done <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    slice_done_batch <= done_batch;
  end

  // SLOT CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy   <= '0;
      closed <= '0;
      queued <= '0;
      done   <= '0;
    end else begin
      for (int batch = 0; batch < BATCHES; batch++) begin
        if (alloc_valid && alloc_batch == BATCH_W'(batch)) begin
          busy[batch]   <= 1'b1;
          closed[batch] <= 1'b0;
          queued[batch] <= 1'b0;
          done[batch]   <= '0;
        end else begin
          if (release_valid && release_batch == BATCH_W'(batch)) begin
            busy[batch] <= 1'b0;
          end
          if (close_valid && close_batch == BATCH_W'(batch)) begin
            closed[batch] <= 1'b1;
          end
          if (complete_valid && complete_batch == BATCH_W'(batch)) begin
            queued[batch] <= 1'b1;
          end
          for (int slice = 0; slice < SLICES; slice++) begin
            if (slice_done[slice] && slice_done_batch[slice] == BATCH_W'(batch)) begin
              done[batch][slice] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // COMPLETION
  // One batch is handed over a cycle, lowest slot first among those that are
  // ready, and the one just handed over is skipped until its queued bit is set.
  always_comb begin
    for (int batch = 0; batch < BATCHES; batch++) begin
      ready[batch] = busy[batch] & closed[batch] & (&done[batch]) & ~queued[batch];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_valid <= 1'b0;
      complete_batch <= '0;
    end else begin
      complete_valid <= 1'b0;
      for (int batch = BATCHES - 1; batch >= 0; batch--) begin
        if (ready[batch] && !(complete_valid && complete_batch == BATCH_W'(batch))) begin
          complete_valid <= 1'b1;
          complete_batch <= BATCH_W'(batch);
        end
      end
    end
  end

  // SLOT STORAGE
  for (genvar batch = 0; batch < BATCHES; batch++) begin : g_slot
    logic alloc_hit;
    logic map_hit;
    logic close_hit;
    logic             slot_clk;
    logic [15:0]      slot_tag;
    logic [8:0]       slot_records;
    logic             slot_format;
    logic             slot_overlength;
    logic [31:0]      slot_fetch_valid;
    logic [31:0][2:0] slot_fetch_owner;

    assign alloc_hit = alloc_valid && alloc_batch == BATCH_W'(batch);
    assign map_hit   = (|map_valid) && map_batch == BATCH_W'(batch);
    assign close_hit = close_valid && close_batch == BATCH_W'(batch);

    rae_clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc_hit | map_hit | close_hit | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        slot_fetch_valid <= '0;
      end else if (alloc_hit) begin
        slot_fetch_valid <= '0;
      end else if (map_hit) begin
        slot_fetch_valid <= slot_fetch_valid | slot_write;
      end
    end

    always_ff @(posedge slot_clk) begin
      if (alloc_hit) begin
        slot_tag <= alloc_tag;
      end
      if (close_hit) begin
        slot_records    <= close_records;
        slot_format     <= close_format;
        slot_overlength <= close_overlength;
      end
      for (int slot = 0; slot < 32; slot++) begin
        if (map_hit && slot_write[slot]) begin
          slot_fetch_owner[slot] <= slot_owner[slot];
        end
      end
    end

    assign tag[batch]         = slot_tag;
    assign records[batch]     = slot_records;
    assign format[batch]      = slot_format;
    assign overlength[batch]  = slot_overlength;
    assign fetch_valid[batch] = slot_fetch_valid;
    assign fetch_owner[batch] = slot_fetch_owner;
  end

  // GATHER READ
  // The read is registered, so its data follow read_batch by one cycle. The
  // gather waits for that cycle before it loads a batch.
  always_ff @(posedge clk) begin
    read_tag         <= tag[read_batch];
    read_records     <= records[read_batch];
    read_format      <= format[read_batch];
    read_overlength  <= overlength[read_batch];
    read_fetch_valid <= fetch_valid[read_batch];
    read_fetch_owner <= fetch_owner[read_batch];
  end

endmodule
