// New value of a word from its old value, the operand and a pre-decoded operation.
module rae_apply_alu (
  input  logic [63:0] old_value,
  input  logic [63:0] operand,
  input  logic        select_add,
  input  logic        select_min,
  input  logic        select_max,
  input  logic        select_swap,
  input  logic        select_and,
  input  logic        select_or,
  input  logic        select_xor,
  input  logic        select_keep,
  input  logic        compare_signed,
  output logic [63:0] new_value
);

  logic [63:0] sum;
  logic [63:0] old_biased;
  logic [63:0] operand_biased;
  logic        old_less;
  logic        take_old;
  logic        take_operand;

  assign sum = old_value + operand;

  // Flipping both sign bits turns the signed compare into an unsigned one
  assign old_biased     = {old_value[63] ^ compare_signed, old_value[62:0]};
  assign operand_biased = {operand[63] ^ compare_signed, operand[62:0]};
  assign old_less       = old_biased < operand_biased;

  assign take_old     = select_keep || (select_min && old_less) || (select_max && !old_less);
  assign take_operand = select_swap || (select_min && !old_less) || (select_max && old_less);

  // RESULT SELECT
  assign new_value = ({64{select_add}} & sum)
                   | ({64{take_old}} & old_value)
                   | ({64{take_operand}} & operand)
                   | ({64{select_and}} & (old_value & operand))
                   | ({64{select_or}} & (old_value | operand))
                   | ({64{select_xor}} & (old_value ^ operand));

endmodule
