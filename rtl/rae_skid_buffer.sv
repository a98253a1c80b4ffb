// Two-entry register slice with registered valid, ready and data on both sides.
module rae_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             push;
  logic             main_free;

  assign in_ready  = !skid_valid && rst_n;
  assign out_valid = main_valid;
  assign out_data  = main_data;
  assign push      = in_valid && in_ready;
  assign main_free = !main_valid || out_ready;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_free) begin
      main_valid <= skid_valid || push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  // PAYLOAD
  always_ff @(posedge clk) begin
    if (main_free && skid_valid) begin
      main_data <= skid_data;
    end else if (main_free && push) begin
      main_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!main_free && push) begin
      skid_data <= in_data;
    end
  end

endmodule
