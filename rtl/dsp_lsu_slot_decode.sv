// ============================================================================
// dsp_lsu_slot_decode.sv : bank requests of one E2 access
// ============================================================================

module dsp_lsu_slot_decode #(
  parameter int LANES = 4
) (
  input  logic                 valid,
  input  logic                 vector,
  input  logic [1:0]           size,
  input  logic [14:0]          address,
  input  logic [16*LANES-1:0]  vector_data,
  input  logic [31:0]          scalar_data,
  output logic                 io_access,
  output logic [7:0]           bank_use,
  output logic [7:0][8:0]      bank_row,
  output logic [7:0][31:0]     bank_data,
  output logic [7:0][31:0]     bank_mask
);

  localparam int VW = 16 * LANES;
  localparam int NW = LANES / 2 + 1;
  localparam int SW = 32 * NW;

  // --------------------------------------------------------------------------
  // Address fields
  // --------------------------------------------------------------------------
  logic       memory_y;
  logic [1:0] first_bank;
  logic [8:0] first_row;
  logic [8:0] next_row;

  assign io_access  = valid & address[14];
  assign memory_y   = address[13];
  assign first_bank = address[3:2];
  assign first_row  = address[12:4];
  assign next_row   = first_row + 9'd1;

  // --------------------------------------------------------------------------
  // Words of the access
  // --------------------------------------------------------------------------
  logic [SW-1:0]      span_data;
  logic [SW-1:0]      span_mask;
  logic [31:0]        lane_data;
  logic [31:0]        lane_mask;
  logic [3:0][31:0]   word_data;
  logic [3:0][31:0]   word_mask;
  logic [3:0]         word_used;

  // Vector lanes start at the halfword that address bit 1 selects
  assign span_data = SW'(vector_data) << (16 * address[1]);
  assign span_mask = SW'({VW{1'b1}}) << (16 * address[1]);

  always_comb begin
    case (size)
      2'd0:    lane_data = {4{scalar_data[7:0]}};
      2'd1:    lane_data = {2{scalar_data[15:0]}};
      default: lane_data = scalar_data;
    endcase
    case (size)
      2'd0:    lane_mask = 32'h0000_00ff << (8 * address[1:0]);
      2'd1:    lane_mask = 32'h0000_ffff << (16 * address[1]);
      default: lane_mask = 32'hffff_ffff;
    endcase
  end

  always_comb begin
    word_data = '0;
    word_mask = '0;
    word_used = 4'b0001;
    if (vector) begin
      for (int k = 0; k < NW; k++) begin
        word_data[k] = span_data[32*k +: 32];
        word_mask[k] = span_mask[32*k +: 32];
        word_used[k] = (2 * k < LANES + int'(address[1]));
      end
    end else begin
      word_data[0] = lane_data;
      word_mask[0] = lane_mask;
    end
  end

  // --------------------------------------------------------------------------
  // Bank view
  // --------------------------------------------------------------------------
  // Word k of the access sits in bank (first_bank + k) mod 4, one row further
  // on where the bank number wrapped.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [1:0] k;
      k            = 2'(b) - first_bank;
      bank_use[b]  = valid & ~address[14] & (memory_y == (b >= 4)) & word_used[k];
      bank_row[b]  = (2'(b) < first_bank) ? next_row : first_row;
      bank_data[b] = word_data[k];
      bank_mask[b] = word_mask[k];
    end
  end

endmodule
