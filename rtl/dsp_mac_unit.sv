// ============================================================================
// dsp_mac_unit.sv : packed MAC unit with two accumulators
// ============================================================================

module dsp_mac_unit
  import dsp_exec_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                advance,
  input  logic                e1_valid,
  input  logic [2:0]          e1_operation,
  input  logic                e1_subtract,
  input  logic [1:0]          e1_sign,
  input  logic [1:0]          e1_form,
  input  logic [2:0]          e1_lane,
  input  logic                e1_accumulator,
  input  logic                e1_source,
  input  logic [4:0]          e1_shift,
  input  logic [16*LANES-1:0] e1_operand_a,
  input  logic [16*LANES-1:0] e1_operand_partner,
  input  logic [16*LANES-1:0] e1_operand_b,
  output logic [16*LANES-1:0] e4_result
);

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  logic gated_clk;
  logic e2_valid;
  logic e3_valid;

  dsp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (e1_valid || e2_valid || e3_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // E1 operand selection
  // --------------------------------------------------------------------------
  logic [15:0]             coefficient_broadcast;
  logic [LANES-1:0][15:0]  sample;
  logic [LANES-1:0][15:0]  coefficient;

  always_comb begin
    coefficient_broadcast = '0;
    for (int j = 0; j < LANES; j++) begin
      if (e1_lane == 3'(j)) begin
        coefficient_broadcast = e1_operand_b[16*j +: 16];
      end
    end
  end

  // Window lane i takes lane i + LANES - j of {partner, a}
  for (genvar i = 0; i < LANES; i++) begin : g_select
    logic [15:0] window;

    always_comb begin
      window = '0;
      for (int j = 0; j < LANES; j++) begin
        if (e1_lane == 3'(j)) begin
          if (j > i) begin
            window = e1_operand_a[16*(i+LANES-j) +: 16];
          end else begin
            window = e1_operand_partner[16*(i-j) +: 16];
          end
        end
      end
    end

    assign sample[i]      = (e1_form == MAC_FORM_WINDOW) ? window : e1_operand_a[16*i +: 16];
    assign coefficient[i] = (e1_form == MAC_FORM_PLAIN) ? e1_operand_b[16*i +: 16] : coefficient_broadcast;
  end

  // --------------------------------------------------------------------------
  // Control pipeline
  // --------------------------------------------------------------------------
  logic [2:0] e2_operation;
  logic       e2_subtract;
  logic       e2_accumulator;
  logic       e2_read_index;
  logic [4:0] e2_shift;
  logic [2:0] e3_operation;
  logic       e3_subtract;
  logic       e3_accumulator;
  logic       e3_read_index;
  logic [4:0] e3_shift;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_valid       <= 1'b0;
      e2_operation   <= MAC_OP_ACLR;
      e2_subtract    <= 1'b0;
      e2_accumulator <= 1'b0;
      e2_read_index  <= 1'b0;
      e2_shift       <= '0;
      e3_valid       <= 1'b0;
      e3_operation   <= MAC_OP_ACLR;
      e3_subtract    <= 1'b0;
      e3_accumulator <= 1'b0;
      e3_read_index  <= 1'b0;
      e3_shift       <= '0;
    end else if (advance) begin
      e2_valid       <= e1_valid;
      e2_operation   <= e1_operation;
      e2_subtract    <= e1_subtract;
      e2_accumulator <= e1_accumulator;
      e2_read_index  <= (e1_operation == MAC_OP_AMOV || e1_operation == MAC_OP_AEXT) ? e1_source : e1_accumulator;
      e2_shift       <= e1_shift;
      e3_valid       <= e2_valid;
      e3_operation   <= e2_operation;
      e3_subtract    <= e2_subtract;
      e3_accumulator <= e2_accumulator;
      e3_read_index  <= e2_read_index;
      e3_shift       <= e2_shift;
    end
  end

  logic e1_load;
  logic e2_load;
  logic e3_write;
  logic e3_extract;

  assign e1_load    = advance && e1_valid && (e1_operation == MAC_OP_MAC);
  assign e2_load    = advance && e2_valid && (e2_operation == MAC_OP_MAC);
  assign e3_extract = advance && e3_valid && (e3_operation == MAC_OP_AEXT);
  assign e3_write   = advance && e3_valid && (e3_operation inside {MAC_OP_MAC, MAC_OP_ACLR, MAC_OP_AMOV, MAC_OP_ASLL, MAC_OP_ASRA});

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    dsp_mac_lane u_lane (
      .clk                     (gated_clk),
      .rst_n                   (rst_n),
      .e1_load                 (e1_load),
      .e1_sample               (sample[i]),
      .e1_coefficient          (coefficient[i]),
      .e1_sample_unsigned      (e1_sign[1]),
      .e1_coefficient_unsigned (e1_sign[0]),
      .e2_load                 (e2_load),
      .e2_subtract             (e2_subtract),
      .e3_operation            (e3_operation),
      .e3_subtract             (e3_subtract),
      .e3_accumulator          (e3_accumulator),
      .e3_read_index           (e3_read_index),
      .e3_shift                (e3_shift),
      .e3_write                (e3_write),
      .e3_extract              (e3_extract),
      .e4_result               (e4_result[16*i +: 16])
    );
  end

endmodule
