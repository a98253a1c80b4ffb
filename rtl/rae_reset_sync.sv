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
  // A kit cell of fixed name, so that the functional constraints can disable
  // its pin arc. It gives (scan_mode & pin) | stage2_n, which is the pin in
  // test mode because the pin low also holds stage2_n low.
  AO21x1_ASAP7_75t_L u_bypass (
    .A1 (scan_mode),
    .A2 (rst_n_pin),
    .B  (stage2_n),
    .Y  (rst_n_sync)
  );

endmodule
