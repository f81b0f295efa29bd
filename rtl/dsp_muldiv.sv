// ============================================================================
// dsp_muldiv.sv : two-stage multiplier and iterative divider
// ============================================================================

module dsp_muldiv
  import dsp_exec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        e1_multiply,
  input  logic [1:0]  e1_multiply_op,
  input  logic [31:0] e1_operand_a,
  input  logic [31:0] e1_operand_b,
  output logic [31:0] e2_multiply_result,
  input  logic        divide_start,
  input  logic [1:0]  divide_op,
  output logic        divide_busy,
  output logic        divide_done,
  output logic [31:0] divide_result
);

  // ==========================================================================
  // Multiply
  // ==========================================================================

  // --------------------------------------------------------------------------
  // E1 partial products
  // --------------------------------------------------------------------------
  // Both operands are taken as 33-bit signed numbers, and only the low 64
  // bits of the product are formed. Row 32 subtracts a for the sign bit of b
  // as its complement, and row 33 carries the +1 of that complement.
  logic                   a_signed;
  logic                   b_signed;
  logic [63:0]            a_extended;
  logic [32:0]            b_extended;
  logic [33:0][63:0]      partial;
  logic [63:0]            e1_sum;
  logic [63:0]            e1_carry;

  assign a_signed   = (e1_multiply_op == MULTIPLY_MULH) || (e1_multiply_op == MULTIPLY_MULHSU);
  assign b_signed   = (e1_multiply_op == MULTIPLY_MULH);
  assign a_extended = {{32{a_signed & e1_operand_a[31]}}, e1_operand_a};
  assign b_extended = {b_signed & e1_operand_b[31], e1_operand_b};

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      partial[k] = b_extended[k] ? (a_extended << k) : '0;
    end
    partial[32] = b_extended[32] ? (~a_extended << 32) : '0;
    partial[33] = 64'(b_extended[32]) << 32;
  end

  dsp_csa_tree #(
    .ROWS  (34),
    .WIDTH (64)
  ) u_tree (
    .rows  (partial),
    .sum   (e1_sum),
    .carry (e1_carry)
  );

  // --------------------------------------------------------------------------
  // E2 sum
  // --------------------------------------------------------------------------
  logic [63:0] e2_sum;
  logic [63:0] e2_carry;
  logic        e2_high;
  logic [63:0] e2_product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_sum   <= '0;
      e2_carry <= '0;
      e2_high  <= 1'b0;
    end else if (advance && e1_multiply) begin
      e2_sum   <= e1_sum;
      e2_carry <= e1_carry;
      e2_high  <= e1_multiply_op != MULTIPLY_MUL;
    end
  end

  assign e2_product         = e2_sum + e2_carry;
  assign e2_multiply_result = e2_high ? e2_product[63:32] : e2_product[31:0];

  // ==========================================================================
  // Divide
  // ==========================================================================
  // Restoring division of the magnitudes, one quotient bit per cycle. The
  // start cycle takes the magnitudes, 32 cycles iterate, and the result is
  // ready with divide_done in the cycle after the last iteration.
  logic        divide_signed;
  logic        dividend_negative;
  logic        divisor_negative;
  logic [5:0]  divide_count;
  logic [31:0] divisor;
  logic [31:0] remainder;
  logic [31:0] quotient;
  logic        negate_quotient;
  logic        negate_remainder;
  logic        return_remainder;
  logic [32:0] shifted;
  logic        borrow;
  logic [31:0] reduced;
  logic        subtract;

  assign divide_signed     = (divide_op == DIVIDE_DIV) || (divide_op == DIVIDE_REM);
  assign dividend_negative = divide_signed && e1_operand_a[31];
  assign divisor_negative  = divide_signed && e1_operand_b[31];

  // A shifted remainder of 2^32 or more always takes the divisor, and the
  // low 32 bits of the difference are then exact.
  assign shifted           = {remainder, quotient[31]};
  assign {borrow, reduced} = {1'b0, shifted[31:0]} - {1'b0, divisor};
  assign subtract          = shifted[32] || !borrow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_count     <= '0;
      divide_done      <= 1'b0;
      divisor          <= '0;
      remainder        <= '0;
      quotient         <= '0;
      negate_quotient  <= 1'b0;
      negate_remainder <= 1'b0;
      return_remainder <= 1'b0;
    end else begin
      divide_done <= divide_count == 6'd1;

      if (divide_start && !divide_busy) begin
        divide_count     <= 6'd32;
        divisor          <= divisor_negative ? -e1_operand_b : e1_operand_b;
        quotient         <= dividend_negative ? -e1_operand_a : e1_operand_a;
        remainder        <= '0;
        // Division by zero keeps the all-ones quotient whatever the signs
        negate_quotient  <= (dividend_negative != divisor_negative) && (e1_operand_b != '0);
        negate_remainder <= dividend_negative;
        return_remainder <= (divide_op == DIVIDE_REM) || (divide_op == DIVIDE_REMU);
      end else if (divide_count != '0) begin
        divide_count <= divide_count - 6'd1;
        remainder    <= subtract ? reduced : shifted[31:0];
        quotient     <= {quotient[30:0], subtract};
      end
    end
  end

  assign divide_busy = divide_count != '0;

  always_comb begin
    if (return_remainder) begin
      divide_result = negate_remainder ? -remainder : remainder;
    end else begin
      divide_result = negate_quotient ? -quotient : quotient;
    end
  end

endmodule
