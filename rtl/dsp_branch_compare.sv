// ============================================================================
// dsp_branch_compare.sv : RV32I branch condition
// ============================================================================

module dsp_branch_compare (
  input  logic [2:0]  funct3,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic        taken
);

  logic equal;
  logic less_signed;
  logic less_unsigned;

  assign equal         = operand_a == operand_b;
  assign less_signed   = $signed(operand_a) < $signed(operand_b);
  assign less_unsigned = operand_a < operand_b;

  // funct3[0] inverts the condition, and the two unused codes are never taken
  always_comb begin
    case (funct3[2:1])
      2'b00:   taken = equal ^ funct3[0];
      2'b10:   taken = less_signed ^ funct3[0];
      2'b11:   taken = less_unsigned ^ funct3[0];
      default: taken = 1'b0;
    endcase
  end

endmodule
