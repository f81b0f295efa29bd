// ============================================================================
// dsp_stream_out.sv : audio output FIFO and its port register
// ============================================================================

module dsp_stream_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [31:0] push_data,
  output logic [3:0]  free,

  output logic [31:0] port_data,
  output logic        port_valid,
  input  logic        port_ready
);

  logic [31:0] data_q;
  logic        valid_q;
  logic        load;
  logic        pop;
  logic [31:0] head;
  logic [3:0]  count;

  // The port register is the eighth word of the stream, so the FIFO behind
  // it holds seven.
  dsp_fifo #(
    .DEPTH (7)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (push_data),
    .pop       (pop),
    .head      (head),
    .count     (count)
  );

  assign load = !valid_q || port_ready;
  assign pop  = load && count != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q  <= '0;
      valid_q <= 1'b0;
    end else if (load) begin
      valid_q <= pop;
      if (pop) begin
        data_q <= head;
      end
    end
  end

  assign free       = 4'd8 - count - 4'(valid_q);
  assign port_data  = data_q;
  assign port_valid = valid_q;

endmodule
