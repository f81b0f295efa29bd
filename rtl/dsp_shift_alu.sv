// ============================================================================
// dsp_shift_alu.sv : packed saturating shifter/ALU and lane moves
// ============================================================================

module dsp_shift_alu
  import dsp_exec_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic [3:0]          operation,
  input  logic [16*LANES-1:0] operand_a,
  input  logic [16*LANES-1:0] operand_b,
  input  logic [3:0]          shift,
  input  logic [2:0]          lane,
  input  logic [31:0]         scalar,
  output logic [16*LANES-1:0] vector_result,
  output logic [31:0]         scalar_result
);

  // --------------------------------------------------------------------------
  // Lane extract
  // --------------------------------------------------------------------------
  logic [15:0] extracted;

  always_comb begin
    extracted = '0;
    for (int i = 0; i < LANES; i++) begin
      if (lane == 3'(i)) begin
        extracted = operand_a[16*i +: 16];
      end
    end
  end

  assign scalar_result = {{16{extracted[15]}}, extracted};

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic signed [15:0] a;
    logic signed [15:0] b;
    logic signed [16:0] sum;
    logic signed [16:0] difference;
    logic [15:0]        sum_saturated;
    logic [15:0]        difference_saturated;
    logic [30:0]        left;
    logic [15:0]        left_saturated;
    logic [16:0]        right;
    logic [15:0]        right_rounded;

    assign a = operand_a[16*i +: 16];
    assign b = operand_b[16*i +: 16];

    // Saturating add and subtract
    assign sum        = 17'(a) + 17'(b);
    assign difference = 17'(a) - 17'(b);

    assign sum_saturated        = (sum[16] != sum[15]) ? {sum[16], {15{!sum[16]}}} : sum[15:0];
    assign difference_saturated = (difference[16] != difference[15]) ? {difference[16], {15{!difference[16]}}} : difference[15:0];

    // Saturating left shift
    assign left           = 31'(a) << shift;
    assign left_saturated = (left[30:15] == {16{left[15]}}) ? left[15:0] : {a[15], {15{!a[15]}}};

    // Rounding right shift
    // Shifting {a, 0} and adding the bit that falls off the bottom gives
    // (a + 2^(n-1)) >>> n with an incrementer in place of an adder.
    assign right         = $signed({a, 1'b0}) >>> shift;
    assign right_rounded = right[16:1] + 16'(right[0]);

    always_comb begin
      case (operation)
        SHIFT_ALU_VADDS:  vector_result[16*i +: 16] = sum_saturated;
        SHIFT_ALU_VSUBS:  vector_result[16*i +: 16] = difference_saturated;
        SHIFT_ALU_VMIN:   vector_result[16*i +: 16] = (a < b) ? a : b;
        SHIFT_ALU_VMAX:   vector_result[16*i +: 16] = (a < b) ? b : a;
        SHIFT_ALU_VSLLS:  vector_result[16*i +: 16] = left_saturated;
        SHIFT_ALU_VSRAR:  vector_result[16*i +: 16] = right_rounded;
        SHIFT_ALU_VINS:   vector_result[16*i +: 16] = (lane == 3'(i)) ? scalar[15:0] : a;
        SHIFT_ALU_VSPLAT: vector_result[16*i +: 16] = scalar[15:0];
        default:          vector_result[16*i +: 16] = '0;
      endcase
    end
  end

endmodule
