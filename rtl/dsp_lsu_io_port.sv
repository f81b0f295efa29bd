// ============================================================================
// dsp_lsu_io_port.sv : E3 transfers to the I/O region
// ============================================================================

module dsp_lsu_io_port (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            advance,
  input  logic [1:0]      e2_io,
  input  logic [1:0]      e2_write,
  input  logic [1:0][2:0] e2_index,
  input  logic [1:0][31:0] e2_data,
  input  logic            e2_slot1_older,
  output logic            io_valid,
  output logic            io_write,
  output logic [2:0]      io_index,
  output logic [31:0]     io_write_data,
  input  logic            io_ready,
  output logic            io_stall,
  output logic [1:0]      io_load_done
);

  // --------------------------------------------------------------------------
  // First access of the pair entering E3
  // --------------------------------------------------------------------------
  logic older;
  logic younger;
  logic first;

  assign older   = e2_slot1_older;
  assign younger = ~e2_slot1_older;
  assign first   = e2_io[older] ? older : younger;

  // --------------------------------------------------------------------------
  // Transfer registers
  // --------------------------------------------------------------------------
  logic        io_slot;
  logic        second_valid;
  logic        second_slot;
  logic        second_write;
  logic [2:0]  second_index;
  logic [31:0] second_data;
  logic        transfer;

  assign transfer = io_valid & io_ready;

  // The outputs come straight from these registers. A second access of the
  // same pair waits in the second_* set until the first one has transferred.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      io_valid      <= 1'b0;
      io_write      <= 1'b0;
      io_index      <= '0;
      io_write_data <= '0;
      io_slot       <= 1'b0;
      second_valid  <= 1'b0;
      second_slot   <= 1'b0;
      second_write  <= 1'b0;
      second_index  <= '0;
      second_data   <= '0;
    end else if (advance) begin
      io_valid     <= |e2_io;
      second_valid <= &e2_io;
      if (|e2_io) begin
        io_slot       <= first;
        io_write      <= e2_write[first];
        io_index      <= e2_index[first];
        io_write_data <= e2_data[first];
        second_slot   <= younger;
        second_write  <= e2_write[younger];
        second_index  <= e2_index[younger];
        second_data   <= e2_data[younger];
      end
    end else if (transfer) begin
      io_valid     <= second_valid;
      second_valid <= 1'b0;
      if (second_valid) begin
        io_slot       <= second_slot;
        io_write      <= second_write;
        io_index      <= second_index;
        io_write_data <= second_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stall and load completion
  // --------------------------------------------------------------------------
  assign io_stall        = second_valid | (io_valid & ~io_ready);
  assign io_load_done[0] = transfer & ~io_write & ~io_slot;
  assign io_load_done[1] = transfer & ~io_write & io_slot;

endmodule
