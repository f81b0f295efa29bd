// ============================================================================
// dsp_int_regfile.sv : integer registers, four reads and two writes
// ============================================================================

module dsp_int_regfile (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [3:0][4:0]      read_index,
  output logic [3:0][31:0]     read_data,
  input  logic [1:0]           write_enable,
  input  logic [1:0][4:0]      write_index,
  input  logic [1:0][31:0]     write_data
);

  logic [31:0][31:0] register_q;

  assign register_q[0] = '0;

  // Each register has its own write clock
  for (genvar index = 1; index < 32; index++) begin : g_register
    logic hit0;
    logic hit1;
    logic gated_clk;
    logic [31:0] value_q;

    assign hit0 = write_enable[0] && (write_index[0] == 5'(index));
    assign hit1 = write_enable[1] && (write_index[1] == 5'(index));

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

  for (genvar port = 0; port < 4; port++) begin : g_read
    assign read_data[port] = register_q[read_index[port]];
  end

endmodule
