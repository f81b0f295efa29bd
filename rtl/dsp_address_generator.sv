// ============================================================================
// dsp_address_generator.sv : pointer post-modify by mode
// ============================================================================

module dsp_address_generator (
  input  logic [15:0] address,
  input  logic [15:0] offset,
  input  logic [15:0] step,
  input  logic [15:0] base,
  input  logic [15:0] length,
  input  logic [15:0] field_mask,
  input  logic [1:0]  mode,
  output logic [15:0] next_address,
  output logic [15:0] next_offset
);

  localparam logic [1:0] MODE_MODULO   = 2'd1;
  localparam logic [1:0] MODE_REVERSED = 2'd2;

  function automatic logic [15:0] reverse(input logic [15:0] value);
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      reverse[bit_index] = value[15 - bit_index];
    end
  endfunction

  // Linear
  logic [15:0] linear_address;
  logic [15:0] linear_offset;

  assign linear_address = address + step;
  assign linear_offset  = offset + step;

  // Modulo: the offset is unsigned and the step signed, and one correction
  // by the length brings the sum back into the buffer. The address moves
  // with the offset, so its three candidates need no add of the base.
  logic [17:0] total;
  logic [17:0] above;
  logic [15:0] address_up;
  logic [15:0] address_down;
  logic [15:0] modulo_address;
  logic [15:0] modulo_offset;

  assign total        = {2'b00, offset} + {{2{step[15]}}, step};
  assign above        = total - {2'b00, length};
  assign address_up   = address + step + length;
  assign address_down = address + step - length;

  always_comb begin
    if (total[17]) begin
      modulo_address = address_up;
      modulo_offset  = total[15:0] + length;
    end else if (!above[17]) begin
      modulo_address = address_down;
      modulo_offset  = above[15:0];
    end else begin
      modulo_address = linear_address;
      modulo_offset  = total[15:0];
    end
  end

  // Bit-reversed: the field below the highest set bit of the length is
  // added with its carries running downwards, by adding the mirrored words.
  logic [15:0] reversed_offset;

  assign reversed_offset = reverse(reverse(offset & field_mask) + reverse(step & field_mask));

  always_comb begin
    case (mode)
      MODE_MODULO: begin
        next_address = modulo_address;
        next_offset  = modulo_offset;
      end
      MODE_REVERSED: begin
        next_address = base + reversed_offset;
        next_offset  = reversed_offset;
      end
      default: begin
        next_address = linear_address;
        next_offset  = linear_offset;
      end
    endcase
  end

endmodule
