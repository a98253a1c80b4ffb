// Batch counters: page units in flight and close markers for each of the sixteen batch slots.
module rae_batch_count (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        count_up_valid,
  input  logic [3:0]  count_up_batch,
  input  logic        release_valid,
  input  logic [15:0] release_mask,
  input  logic        marker_valid,
  input  logic [3:0]  marker_batch,
  output logic        done_valid,
  output logic [3:0]  done_batch
);

  localparam int BATCHES = 16;

  logic [BATCHES-1:0][5:0] units;
  logic [BATCHES-1:0]      marker_seen;
  logic [BATCHES-1:0]      ready;
  logic [BATCHES-1:0]      done_pick;

  // DONE CHOICE
  always_comb begin
    done_pick  = '0;
    done_batch = '0;
    for (int b = BATCHES - 1; b >= 0; b--) begin
      ready[b] = marker_seen[b] && units[b] == 6'd0;
      if (ready[b]) begin
        done_pick    = '0;
        done_pick[b] = 1'b1;
        done_batch   = 4'(b);
      end
    end
  end

  assign done_valid = |ready;

  // COUNTS
  for (genvar b = 0; b < BATCHES; b++) begin : g_batch
    logic up;
    logic down;

    assign up   = count_up_valid && count_up_batch == 4'(b);
    assign down = release_valid && release_mask[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        units[b]       <= '0;
        marker_seen[b] <= 1'b0;
      end else begin
        units[b] <= units[b] + 6'(up) - 6'(down);
        if (marker_valid && marker_batch == 4'(b)) begin
          marker_seen[b] <= 1'b1;
        end else if (done_pick[b]) begin
          marker_seen[b] <= 1'b0;
        end
      end
    end
  end

endmodule
