// ============================================================================
// dsp_async_fifo.sv : eight-word clock-crossing FIFO with Gray pointers
// ============================================================================

module dsp_async_fifo (
  input  logic        scan_en,

  // write side
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_clear,
  input  logic        write_push,
  input  logic [31:0] write_data,
  output logic [3:0]  write_used,

  // read side
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_clear,
  input  logic        read_pop,
  output logic [31:0] read_data,
  output logic [3:0]  read_available
);

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int i = 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic [3:0]  write_bin_q;
  logic [3:0]  write_gray_q;
  logic [3:0]  read_gray_seen;
  logic        store;
  logic        storage_clk;
  logic [31:0] storage_q [8];
  logic [3:0]  read_bin_q;
  logic [3:0]  read_gray_q;
  logic [3:0]  write_gray_seen;

  // ==========================================================================
  // Write side
  // ==========================================================================

  dsp_sync #(.WIDTH(4)) u_read_gray_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray_q),
    .q     (read_gray_seen)
  );

  assign write_used = write_bin_q - from_gray(read_gray_seen);
  assign store      = write_push && !write_clear;

  // Pointers carry no asynchronous reset, because the far side may be
  // sampling them. Each side clears its own on its clear input, which the
  // reset handshake raises only once the far side has stopped looking.
  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_bin_q  <= '0;
      write_gray_q <= '0;
    end else if (store) begin
      write_bin_q  <= write_bin_q + 4'd1;
      write_gray_q <= to_gray(write_bin_q + 4'd1);
    end
  end

  dsp_clock_gate u_storage_gate (
    .clk         (write_clk),
    .enable      (store),
    .test_enable (scan_en),
    .gated_clk   (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    if (store) begin
      storage_q[write_bin_q[2:0]] <= write_data;
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  dsp_sync #(.WIDTH(4)) u_write_gray_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray_q),
    .q     (write_gray_seen)
  );

  assign read_available = from_gray(write_gray_seen) - read_bin_q;
  assign read_data      = storage_q[read_bin_q[2:0]];

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_bin_q  <= '0;
      read_gray_q <= '0;
    end else if (read_pop) begin
      read_bin_q  <= read_bin_q + 4'd1;
      read_gray_q <= to_gray(read_bin_q + 4'd1);
    end
  end

  // Overrun, underrun and Gray steps
  always_ff @(posedge write_clk) begin
    if (!write_clear && store) begin
      assert ($countones(write_gray_q ^ to_gray(write_bin_q + 4'd1)) == 1)
        else $error("dsp_async_fifo: write pointer moved by more than one Gray step");
    end
  end

  always_ff @(posedge write_clk) begin
    if (!write_clear && write_push) begin
      assert (write_used < 4'd8)
        else $error("dsp_async_fifo: push into a full FIFO");
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_clear && read_pop) begin
      assert (read_available != 4'd0)
        else $error("dsp_async_fifo: pop from an empty FIFO");
    end
  end

endmodule
