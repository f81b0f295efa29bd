// ============================================================================
// dsp_lsu_load_align.sv : load alignment and extension
// ============================================================================

module dsp_lsu_load_align #(
  parameter int LANES = 4
) (
  input  logic [32*(LANES/2+1)-1:0] words,
  input  logic [1:0]                offset,
  input  logic                      vector,
  input  logic [1:0]                size,
  input  logic                      zero_extend,
  output logic [16*LANES-1:0]       read_data
);

  localparam int VW = 16 * LANES;
  localparam int DW = (VW > 32) ? VW : 32;

  logic [VW-1:0] lanes;
  logic [31:0]   word;
  logic [7:0]    byte_value;
  logic [15:0]   half_value;
  logic [31:0]   scalar;

  assign lanes      = VW'(words >> (16 * offset[1]));
  assign word       = words[31:0];
  assign byte_value = word[8*offset +: 8];
  assign half_value = word[16*offset[1] +: 16];

  always_comb begin
    case (size)
      2'd0:    scalar = {{24{byte_value[7] & ~zero_extend}}, byte_value};
      2'd1:    scalar = {{16{half_value[15] & ~zero_extend}}, half_value};
      default: scalar = word;
    endcase
  end

  // A single lane is narrower than a scalar word, so the top half is dropped there
  assign read_data = vector ? lanes : VW'(DW'(scalar));

endmodule
