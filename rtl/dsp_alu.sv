// ============================================================================
// dsp_alu.sv : RV32I integer ALU
// ============================================================================

module dsp_alu
  import dsp_exec_pkg::*;
(
  input  logic [3:0]  operation,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] result
);

  logic        subtract;
  logic [32:0] sum;
  logic        less_unsigned;
  logic        less_signed;

  // Adder, shared by the compares
  assign subtract = (operation == ALU_SUB) || (operation == ALU_SLT) || (operation == ALU_SLTU);
  assign sum      = {1'b0, operand_a} + {1'b0, operand_b ^ {32{subtract}}} + 33'(subtract);

  assign less_unsigned = !sum[32];
  assign less_signed   = (operand_a[31] == operand_b[31]) ? sum[31] : operand_a[31];

  // Result select
  always_comb begin
    case (operation)
      ALU_ADD,
      ALU_SUB:    result = sum[31:0];
      ALU_SLL:    result = operand_a << operand_b[4:0];
      ALU_SLT:    result = {31'd0, less_signed};
      ALU_SLTU:   result = {31'd0, less_unsigned};
      ALU_XOR:    result = operand_a ^ operand_b;
      ALU_SRL:    result = operand_a >> operand_b[4:0];
      ALU_SRA:    result = 32'($signed(operand_a) >>> operand_b[4:0]);
      ALU_OR:     result = operand_a | operand_b;
      ALU_AND:    result = operand_a & operand_b;
      ALU_PASS_B: result = operand_b;
      default:    result = sum[31:0];
    endcase
  end

endmodule
