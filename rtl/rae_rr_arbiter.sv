// Round-robin arbiter in which the requester after the last one served goes first.
module rae_rr_arbiter #(
  parameter int N = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,     // the grant is taken this cycle
  output logic [N-1:0] grant
);

  logic [N-1:0] last;               // one-hot, last requester served
  logic [N-1:0] after_last;
  logic [N-1:0] masked;
  logic [N-1:0] masked_first;
  logic [N-1:0] request_first;

  // REQUESTERS AFTER THE LAST
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < N; i++) begin
      after_last[i] = seen;
      seen          = seen | last[i];
    end
  end

  assign masked = request & after_last;

  // LOWEST OF EACH
  always_comb begin
    masked_first  = '0;
    request_first = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (masked[i]) begin
        masked_first = '0;
        masked_first[i] = 1'b1;
      end
      if (request[i]) begin
        request_first = '0;
        request_first[i] = 1'b1;
      end
    end
  end

  assign grant = (|masked) ? masked_first : request_first;

  // POINTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= '0;
      last[N-1] <= 1'b1;
    end else if (advance && |grant) begin
      last <= grant;
    end
  end

endmodule
