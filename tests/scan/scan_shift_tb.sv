// ============================================================================
// scan_shift_tb.sv : pattern flush through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS    = 10;
  localparam real PERIOD_NS = 40.0;

  // ==========================================================================
  // Block
  // ==========================================================================

  logic              clk        = 1'b0;
  logic              host_clk   = 1'b0;
  logic              rst_n      = 1'b1;
  logic              host_rst_n = 1'b1;
  logic              scan_en    = 1'b1;
  logic              test_mode  = 1'b1;
  logic [CHAINS-1:0] scan_in    = '0;
  wire  [CHAINS-1:0] scan_out;

  wire               host_rx_ready;
  wire  [31:0]       host_tx_data;
  wire               host_tx_valid;
  wire               aud_in0_ready;
  wire               aud_in1_ready;
  wire  [31:0]       aud_out0_data;
  wire               aud_out0_valid;
  wire  [31:0]       aud_out1_data;
  wire               aud_out1_valid;
  wire               sts_irq;
  wire               sts_run;
  wire               sts_halt;
  wire               sts_err;

`ifndef ONAGADORI_DUT
`define ONAGADORI_DUT onagadori_dsp
`endif
  `ONAGADORI_DUT dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .host_clk       (host_clk),
    .host_rst_n     (host_rst_n),
    .host_rx_data   (32'd0),
    .host_rx_valid  (1'b0),
    .host_rx_ready  (host_rx_ready),
    .host_tx_data   (host_tx_data),
    .host_tx_valid  (host_tx_valid),
    .host_tx_ready  (1'b0),
    .aud_in0_data   (32'd0),
    .aud_in0_valid  (1'b0),
    .aud_in0_ready  (aud_in0_ready),
    .aud_in1_data   (32'd0),
    .aud_in1_valid  (1'b0),
    .aud_in1_ready  (aud_in1_ready),
    .aud_out0_data  (aud_out0_data),
    .aud_out0_valid (aud_out0_valid),
    .aud_out0_ready (1'b0),
    .aud_out1_data  (aud_out1_data),
    .aud_out1_valid (aud_out1_valid),
    .aud_out1_ready (1'b0),
    .sts_irq        (sts_irq),
    .sts_run        (sts_run),
    .sts_halt       (sts_halt),
    .sts_err        (sts_err),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // One Galois register for each chain, each from its own seed
  logic [CHAINS-1:0][31:0] pattern;

  function automatic logic [31:0] advance(input logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
  endfunction

  // ==========================================================================
  // Flush
  // ==========================================================================

  // The chains start unknown and are never reset. Each chain's scan_out is
  // sampled and its next scan_in bit applied while the clocks are low, and
  // one rising edge follows in every period on the clocks that are named.
  task automatic flush(input string name, input int cycles, input bit core_edges, input bit host_edges);
    string driven [CHAINS];
    string sampled[CHAINS];

    for (int chain = 0; chain < CHAINS; chain++) begin
      driven[chain]  = "";
      sampled[chain] = "";
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sampled[chain] = {sampled[chain], $sformatf("%b", scan_out[chain])};
        scan_in[chain] = pattern[chain][0];
        driven[chain]  = {driven[chain], $sformatf("%b", pattern[chain][0])};
        pattern[chain] = advance(pattern[chain]);
      end
      #(PERIOD_NS / 2);
      clk      = core_edges;
      host_clk = host_edges;
      #(PERIOD_NS / 2);
      clk      = 1'b0;
      host_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("FLUSH %s %0d in %s", name, chain, driven[chain]);
      $display("FLUSH %s %0d out %s", name, chain, sampled[chain]);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int cycles;

    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("FLUSH ERROR no +cycles given");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
    end

    // Each clock alone, so that a chain that shifts shows its one clock,
    // then both together as the tester drives them
    flush("clk", cycles, 1'b1, 1'b0);
    flush("host_clk", cycles, 1'b0, 1'b1);
    flush("both", cycles, 1'b1, 1'b1);

    $display("FLUSH END");
    $finish;
  end

endmodule
