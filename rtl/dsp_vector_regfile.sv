// ============================================================================
// dsp_vector_regfile.sv : vector registers, six reads and two writes
// ============================================================================

module dsp_vector_regfile #(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [5:0][3:0]               read_index,
  output logic [5:0][16*LANES-1:0]      read_data,
  input  logic [1:0]                    write_enable,
  input  logic [1:0][3:0]               write_index,
  input  logic [1:0][16*LANES-1:0]      write_data
);

  logic [15:0][16*LANES-1:0] register_q;

  // Each register has its own write clock
  for (genvar index = 0; index < 16; index++) begin : g_register
    logic hit0;
    logic hit1;
    logic gated_clk;
    logic [16*LANES-1:0] value_q;

    assign hit0 = write_enable[0] && (write_index[0] == 4'(index));
    assign hit1 = write_enable[1] && (write_index[1] == 4'(index));

    dsp_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (hit0 || hit1),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= '0;
      end else begin
        value_q <= hit1 ? write_data[1] : write_data[0];
      end
    end

    assign register_q[index] = value_q;
  end

  for (genvar port = 0; port < 6; port++) begin : g_read
    assign read_data[port] = register_q[read_index[port]];
  end

endmodule
