// ============================================================================
// dsp_reset_sync.sv : reset level synchronizer with test bypass
// ============================================================================

module dsp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic sampled_n;

  // Assertion is sampled like the release, so that a reset takes effect
  // only at a clock edge. The flops therefore carry no reset of their own.
  dsp_sync u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (sampled_n)
  );

  assign rst_sync_n = test_mode ? rst_n : sampled_n;

endmodule
