// Reset synchronizer: asserts at once, releases two clock edges after the pin.
module rae_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic stage1_n;
  logic stage2_n;

  // Asynchronous assert needs the kit's set-reset flop, which has no scan twin.
  // SETN drives Q high, so QN is low, while the pin is low.
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (rst_n_pin),
    .QN     (stage1_n)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (~stage1_n),
    .RESETN (1'b1),
    .SETN   (rst_n_pin),
    .QN     (stage2_n)
  );

  // Scan bypass
  assign rst_n_sync = scan_mode ? rst_n_pin : stage2_n;

endmodule
