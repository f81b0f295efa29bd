// ============================================================================
// dsp_mac_lane.sv : one MAC lane with two accumulators
// ============================================================================

module dsp_mac_lane
  import dsp_exec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        e1_load,
  input  logic [15:0] e1_sample,
  input  logic [15:0] e1_coefficient,
  input  logic        e1_sample_unsigned,
  input  logic        e1_coefficient_unsigned,
  input  logic        e2_load,
  input  logic        e2_subtract,
  input  logic [2:0]  e3_operation,
  input  logic        e3_subtract,
  input  logic        e3_accumulator,
  input  logic        e3_read_index,
  input  logic [4:0]  e3_shift,
  input  logic        e3_write,
  input  logic        e3_extract,
  output logic [15:0] e4_result
);

  // --------------------------------------------------------------------------
  // E1 partial products
  // --------------------------------------------------------------------------
  // Both operands are taken as 17-bit signed numbers, so the product fits
  // 33 bits. Row 16 subtracts a for the sign bit of b as its complement, and
  // row 17 carries the +1 of that complement.
  logic [32:0]       a_extended;
  logic [16:0]       b_extended;
  logic [17:0][32:0] partial;
  logic [32:0]       e1_sum;
  logic [32:0]       e1_carry;

  assign a_extended = {{17{!e1_sample_unsigned && e1_sample[15]}}, e1_sample};
  assign b_extended = {!e1_coefficient_unsigned && e1_coefficient[15], e1_coefficient};

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      partial[k] = b_extended[k] ? (a_extended << k) : '0;
    end
    partial[16] = b_extended[16] ? (~a_extended << 16) : '0;
    partial[17] = 33'(b_extended[16]) << 16;
  end

  dsp_csa_tree #(
    .ROWS  (18),
    .WIDTH (33)
  ) u_tree (
    .rows  (partial),
    .sum   (e1_sum),
    .carry (e1_carry)
  );

  // --------------------------------------------------------------------------
  // E2 product
  // --------------------------------------------------------------------------
  // A subtract inverts the product here and adds its +1 as the carry into
  // the accumulate in E3.
  logic [32:0] e2_sum;
  logic [32:0] e2_carry;
  logic [32:0] e2_product;
  logic [39:0] e3_addend;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_sum   <= '0;
      e2_carry <= '0;
    end else if (e1_load) begin
      e2_sum   <= e1_sum;
      e2_carry <= e1_carry;
    end
  end

  assign e2_product = e2_sum + e2_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e3_addend <= '0;
    end else if (e2_load) begin
      e3_addend <= {{7{e2_product[32]}}, e2_product} ^ {40{e2_subtract}};
    end
  end

  // --------------------------------------------------------------------------
  // E3 accumulate
  // --------------------------------------------------------------------------
  logic [1:0][39:0] accumulator;
  logic [39:0]      read;
  logic [39:0]      accumulated;
  logic [40:0]      right;
  logic [39:0]      rounded;
  logic [70:0]      left;
  logic [39:0]      left_saturated;
  logic [15:0]      extracted;
  logic [39:0]      next;

  assign read        = accumulator[e3_read_index];
  assign accumulated = read + e3_addend + 40'(e3_subtract);

  // Rounding right shift
  // Shifting {read, 0} and adding the bit that falls off the bottom gives
  // (read + 2^(n-1)) >>> n with an incrementer in place of a 41-bit adder.
  assign right   = $signed({read, 1'b0}) >>> e3_shift;
  assign rounded = right[40:1] + 40'(right[0]);

  // Saturating left shift
  assign left           = 71'($signed(read)) << e3_shift;
  assign left_saturated = (left[70:39] == {32{left[39]}}) ? left[39:0] : {read[39], {39{!read[39]}}};

  // Extraction to 16 bits
  assign extracted = (rounded[39:15] == {25{rounded[15]}}) ? rounded[15:0] : {rounded[39], {15{!rounded[39]}}};

  always_comb begin
    case (e3_operation)
      MAC_OP_MAC:  next = accumulated;
      MAC_OP_AMOV: next = read;
      MAC_OP_ASLL: next = left_saturated;
      MAC_OP_ASRA: next = rounded;
      MAC_OP_ACLR: next = '0;
      default:     next = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (e3_write) begin
      accumulator[e3_accumulator] <= next;
    end
  end

  // --------------------------------------------------------------------------
  // E4 extraction
  // --------------------------------------------------------------------------
  // aext reads its accumulator in E3, where it holds the same value as in E4,
  // because the next operation writes only at the end of its own E3. The
  // result is registered so that E4 starts from a flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e4_result <= '0;
    end else if (e3_extract) begin
      e4_result <= extracted;
    end
  end

endmodule
