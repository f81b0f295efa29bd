// ============================================================================
// dsp_exec_pkg.sv : operation codes of the execution units
// ============================================================================

package dsp_exec_pkg;

  // --------------------------------------------------------------------------
  // Integer ALU
  // --------------------------------------------------------------------------
  // Each code is {funct7[5], funct3} of the matching RV32I register operation.
  typedef enum logic [3:0] {
    ALU_ADD    = 4'b0000,
    ALU_SLL    = 4'b0001,
    ALU_SLT    = 4'b0010,
    ALU_SLTU   = 4'b0011,
    ALU_XOR    = 4'b0100,
    ALU_SRL    = 4'b0101,
    ALU_OR     = 4'b0110,
    ALU_AND    = 4'b0111,
    ALU_SUB    = 4'b1000,
    ALU_SRA    = 4'b1101,
    ALU_PASS_B = 4'b1111
  } alu_operation_t;

  // --------------------------------------------------------------------------
  // Shifter/ALU
  // --------------------------------------------------------------------------
  // Each code is {funct3[1:0], funct7[1:0]} of the custom-2 encoding.
  typedef enum logic [3:0] {
    SHIFT_ALU_VADDS  = 4'b0000,
    SHIFT_ALU_VSUBS  = 4'b0001,
    SHIFT_ALU_VMIN   = 4'b0010,
    SHIFT_ALU_VMAX   = 4'b0011,
    SHIFT_ALU_VSLLS  = 4'b0100,
    SHIFT_ALU_VSRAR  = 4'b0101,
    SHIFT_ALU_VINS   = 4'b1000,
    SHIFT_ALU_VEXT   = 4'b1001,
    SHIFT_ALU_VSPLAT = 4'b1010
  } shift_alu_operation_t;

  // --------------------------------------------------------------------------
  // MAC unit
  // --------------------------------------------------------------------------
  // Accumulator operations take funct7[2:0] of custom-2 funct3 011.
  typedef enum logic [2:0] {
    MAC_OP_ACLR = 3'd0,
    MAC_OP_AMOV = 3'd1,
    MAC_OP_AEXT = 3'd2,
    MAC_OP_ASLL = 3'd3,
    MAC_OP_ASRA = 3'd4,
    MAC_OP_MAC  = 3'd7
  } mac_operation_t;

  // Forms are bits 24:23 of the packed MAC encoding
  typedef enum logic [1:0] {
    MAC_FORM_PLAIN     = 2'd0,
    MAC_FORM_BROADCAST = 2'd1,
    MAC_FORM_WINDOW    = 2'd2
  } mac_form_t;

  // --------------------------------------------------------------------------
  // Multiply and divide
  // --------------------------------------------------------------------------
  // Both codes are funct3[1:0] of the RV32M encoding.
  typedef enum logic [1:0] {
    MULTIPLY_MUL    = 2'd0,
    MULTIPLY_MULH   = 2'd1,
    MULTIPLY_MULHSU = 2'd2,
    MULTIPLY_MULHU  = 2'd3
  } multiply_operation_t;

  typedef enum logic [1:0] {
    DIVIDE_DIV  = 2'd0,
    DIVIDE_DIVU = 2'd1,
    DIVIDE_REM  = 2'd2,
    DIVIDE_REMU = 2'd3
  } divide_operation_t;

endpackage
