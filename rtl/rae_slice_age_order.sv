// Insertion order of sixteen entries, kept as one older-than bit for each pair.
module rae_slice_age_order (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              insert_valid,
  input  logic [3:0]        insert_index,
  output logic [15:0][15:0] older         // older[i][j]: i was inserted before j
);

  for (genvar i = 0; i < 16; i++) begin : g_row
    assign older[i][i] = 1'b0;

    for (genvar j = i + 1; j < 16; j++) begin : g_column
      logic first;                         // i inserted before j

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          first <= 1'b0;
        end else if (insert_valid && insert_index == 4'(j)) begin
          first <= 1'b1;
        end else if (insert_valid && insert_index == 4'(i)) begin
          first <= 1'b0;
        end
      end

      assign older[i][j] = first;
      assign older[j][i] = ~first;
    end
  end

endmodule
