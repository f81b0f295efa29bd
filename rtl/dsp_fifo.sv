// ============================================================================
// dsp_fifo.sv : single-clock word FIFO with gated storage
// ============================================================================

module dsp_fifo #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [31:0] push_data,
  input  logic        pop,
  output logic [31:0] head,
  output logic [3:0]  count
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);

  logic [INDEX_WIDTH-1:0] write_index_q;
  logic [INDEX_WIDTH-1:0] read_index_q;
  logic [3:0]             count_q;
  logic                   storage_clk;
  logic [31:0]            storage_q [DEPTH];

  function automatic logic [INDEX_WIDTH-1:0] next_index(input logic [INDEX_WIDTH-1:0] index);
    return (32'(index) == DEPTH - 1) ? '0 : index + 1'b1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index_q <= '0;
      read_index_q  <= '0;
      count_q       <= '0;
    end else begin
      if (push) begin
        write_index_q <= next_index(write_index_q);
      end
      if (pop) begin
        read_index_q <= next_index(read_index_q);
      end
      count_q <= count_q + 4'(push) - 4'(pop);
    end
  end

  dsp_clock_gate u_storage_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    if (push) begin
      storage_q[write_index_q] <= push_data;
    end
  end

  assign head  = storage_q[read_index_q];
  assign count = count_q;

  // Checked once the reset is known, since power-up edges come before it
  always_ff @(posedge clk) begin
    if (push && (rst_n === 1'b1)) begin
      assert (32'(count_q) < DEPTH || pop)
        else $error("dsp_fifo: push into a full FIFO");
    end
    if (pop && (rst_n === 1'b1)) begin
      assert (count_q != 4'd0)
        else $error("dsp_fifo: pop from an empty FIFO");
    end
  end

endmodule
