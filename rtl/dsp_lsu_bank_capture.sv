// ============================================================================
// dsp_lsu_bank_capture.sv : read data registers at the data banks
// ============================================================================

module dsp_lsu_bank_capture (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       bank_read,
  input  logic [7:0][31:0] bank_read_data,
  output logic [7:0][31:0] bank_word
);

  logic [7:0] read_last;
  logic [7:0] capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_last <= '0;
    end else begin
      read_last <= bank_read;
    end
  end

  // The register is loaded through a clock gate, not an enable mux, so that
  // nothing stands between the macro output and the flop.
  for (genvar b = 0; b < 8; b++) begin : g_bank
    dsp_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_last[b]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[b])
    );

    logic [31:0] word;

    always_ff @(posedge capture_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= bank_read_data[b];
      end
    end

    assign bank_word[b] = word;
  end

endmodule
