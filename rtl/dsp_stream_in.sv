// ============================================================================
// dsp_stream_in.sv : audio input port and its FIFO
// ============================================================================

module dsp_stream_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [31:0] port_data,
  input  logic        port_valid,
  output logic        port_ready,

  input  logic        pop,
  output logic [31:0] head,
  output logic [3:0]  count
);

  logic [31:0] data_q;
  logic        valid_q;
  logic        offered_q;
  logic        ready_q;
  logic        push;
  logic [4:0]  committed;

  always_ff @(posedge clk) begin
    data_q <= port_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q   <= 1'b0;
      offered_q <= 1'b0;
      ready_q   <= 1'b0;
    end else begin
      valid_q   <= port_valid;
      offered_q <= ready_q;
      ready_q   <= committed <= 5'd7;
    end
  end

  assign push = valid_q && offered_q;

  // Ready is registered, so it leaves room for the captured word and for one
  // more transfer at the edge where it is still high.
  assign committed  = 5'(count) + 5'(push) + 5'(ready_q);
  assign port_ready = ready_q;

  dsp_fifo #(
    .DEPTH (8)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (data_q),
    .pop       (pop),
    .head      (head),
    .count     (count)
  );

endmodule
