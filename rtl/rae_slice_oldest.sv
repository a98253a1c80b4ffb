// Picks the oldest of the requesting entries in the order of rae_slice_age_order.
module rae_slice_oldest (
  input  logic [15:0]       request,
  input  logic [15:0][15:0] older,
  output logic [15:0]       grant
);

  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic [15:0] beaten;

    always_comb begin
      for (int j = 0; j < 16; j++) begin
        beaten[j] = request[j] & older[j][i];
      end
    end

    assign grant[i] = request[i] & ~(|beaten);
  end

endmodule
