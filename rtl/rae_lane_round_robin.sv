// Round-robin grant among requesters, starting after the last one served.
module rae_lane_round_robin #(
  parameter int REQUESTERS = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [REQUESTERS-1:0] request,
  input  logic                  advance,   // the granted request is taken
  output logic [REQUESTERS-1:0] grant
);

  localparam int INDEX_W = (REQUESTERS > 1) ? $clog2(REQUESTERS) : 1;

  logic [INDEX_W-1:0]    last_served;
  logic [REQUESTERS-1:0] after_last;
  logic [REQUESTERS-1:0] first_after;
  logic [REQUESTERS-1:0] first_any;
  logic [INDEX_W-1:0]    grant_index;

  // MASK AND PICK
  always_comb begin
    for (int i = 0; i < REQUESTERS; i++) begin
      after_last[i] = request[i] && (i > int'(last_served));
    end
  end

  always_comb begin
    first_after = '0;
    first_any   = '0;
    for (int i = REQUESTERS - 1; i >= 0; i--) begin
      if (after_last[i]) begin
        first_after = '0;
        first_after[i] = 1'b1;
      end
      if (request[i]) begin
        first_any = '0;
        first_any[i] = 1'b1;
      end
    end
  end

  assign grant = (|after_last) ? first_after : first_any;

  always_comb begin
    grant_index = '0;
    for (int i = 0; i < REQUESTERS; i++) begin
      if (grant[i]) begin
        grant_index = INDEX_W'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_served <= INDEX_W'(REQUESTERS - 1);
    end else if (advance && |request) begin
      last_served <= grant_index;
    end
  end

endmodule
