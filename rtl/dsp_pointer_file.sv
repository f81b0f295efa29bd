// ============================================================================
// dsp_pointer_file.sv : pointer registers p0 to p7
// ============================================================================

module dsp_pointer_file (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // One read for each slot's address generator
  input  logic [1:0][2:0]      read_index,
  output logic [1:0][15:0]     read_address,
  output logic [1:0][15:0]     read_offset,
  output logic [1:0][15:0]     read_step,
  output logic [1:0][15:0]     read_base,
  output logic [1:0][15:0]     read_length,
  output logic [1:0][15:0]     read_mask,
  output logic [1:0][1:0]      read_mode,

  // Post-modify from either slot
  input  logic [1:0]           update_enable,
  input  logic [1:0][2:0]      update_index,
  input  logic [1:0][15:0]     update_address,
  input  logic [1:0][15:0]     update_offset,

  // pset from slot 0
  input  logic                 set_enable,
  input  logic [2:0]           set_index,
  input  logic [2:0]           set_field,
  input  logic [15:0]          set_value
);

  logic [7:0][15:0] address_q;
  logic [7:0][15:0] offset_q;
  logic [7:0][15:0] step_q;
  logic [7:0][15:0] base_q;
  logic [7:0][15:0] length_q;
  logic [7:0][15:0] mask_q;
  logic [7:0][1:0]  mode_q;
  logic [15:0]      set_mask;

  // Each pointer also keeps its offset from the base and the bit-reversal
  // field of its length, so that post-modify never subtracts the base.
  assign set_mask = (set_value | (set_value >> 1) | (set_value >> 2) | (set_value >> 3) |
                     (set_value >> 4) | (set_value >> 5) | (set_value >> 6) | (set_value >> 7) |
                     (set_value >> 8) | (set_value >> 9) | (set_value >> 10) | (set_value >> 11) |
                     (set_value >> 12) | (set_value >> 13) | (set_value >> 14) | (set_value >> 15)) >> 1;

  for (genvar index = 0; index < 8; index++) begin : g_pointer
    logic        update0;
    logic        update1;
    logic        set;
    logic        gated_clk;
    logic [15:0] pointer_address_q;
    logic [15:0] pointer_offset_q;
    logic [15:0] pointer_step_q;
    logic [15:0] pointer_base_q;
    logic [15:0] pointer_length_q;
    logic [15:0] pointer_mask_q;
    logic [1:0]  pointer_mode_q;

    assign update0 = update_enable[0] && (update_index[0] == 3'(index));
    assign update1 = update_enable[1] && (update_index[1] == 3'(index));
    assign set     = set_enable && (set_index == 3'(index));

    dsp_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (update0 || update1 || set),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        pointer_address_q <= '0;
        pointer_offset_q  <= '0;
        pointer_step_q    <= '0;
        pointer_base_q    <= '0;
        pointer_length_q  <= '0;
        pointer_mask_q    <= '0;
        pointer_mode_q    <= '0;
      end else if (set) begin
        case (set_field)
          3'd0: begin
            pointer_address_q <= set_value;
            pointer_offset_q  <= set_value - pointer_base_q;
          end
          3'd1: begin
            pointer_step_q <= set_value;
          end
          3'd2: begin
            pointer_base_q   <= set_value;
            pointer_offset_q <= pointer_address_q - set_value;
          end
          3'd3: begin
            pointer_length_q <= set_value;
            pointer_mask_q   <= set_mask;
          end
          default: begin
            pointer_mode_q <= set_value[1:0];
          end
        endcase
      end else begin
        pointer_address_q <= update1 ? update_address[1] : update_address[0];
        pointer_offset_q  <= update1 ? update_offset[1] : update_offset[0];
      end
    end

    assign address_q[index] = pointer_address_q;
    assign offset_q[index]  = pointer_offset_q;
    assign step_q[index]    = pointer_step_q;
    assign base_q[index]    = pointer_base_q;
    assign length_q[index]  = pointer_length_q;
    assign mask_q[index]    = pointer_mask_q;
    assign mode_q[index]    = pointer_mode_q;
  end

  for (genvar port = 0; port < 2; port++) begin : g_read
    assign read_address[port] = address_q[read_index[port]];
    assign read_offset[port]  = offset_q[read_index[port]];
    assign read_step[port]    = step_q[read_index[port]];
    assign read_base[port]    = base_q[read_index[port]];
    assign read_length[port]  = length_q[read_index[port]];
    assign read_mask[port]    = mask_q[read_index[port]];
    assign read_mode[port]    = mode_q[read_index[port]];
  end

endmodule
