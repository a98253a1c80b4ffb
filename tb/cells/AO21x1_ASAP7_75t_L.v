// AND-OR gate, as the kit's cell.
module AO21x1_ASAP7_75t_L (
  input  A1,
  input  A2,
  input  B,
  output Y
);

  assign Y = (A1 & A2) | B;

endmodule
