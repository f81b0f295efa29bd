// ============================================================================
// reset_x_tb.sv : control outputs known through and after reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD_NS = 8.0;
  localparam real HOST_PERIOD_NS = 12.5;

  // Outputs reach their reset values through the two-flop synchronizers and
  // the core/host handshake, so checks in reset start this many clk cycles
  // after the reset is asserted.
  localparam int  SETTLE_CYCLES  = 16;
  localparam int  HOLD_CYCLES    = 64;
  localparam int  RUN_CYCLES     = 300;

  // ==========================================================================
  // Block
  // ==========================================================================

  logic        clk        = 1'b0;
  logic        host_clk   = 1'b0;
  logic        rst_n      = 1'b0;
  logic        host_rst_n = 1'b0;

  wire         host_rx_ready;
  wire  [31:0] host_tx_data;
  wire         host_tx_valid;
  wire         aud_in0_ready;
  wire         aud_in1_ready;
  wire  [31:0] aud_out0_data;
  wire         aud_out0_valid;
  wire  [31:0] aud_out1_data;
  wire         aud_out1_valid;
  wire         sts_irq;
  wire         sts_run;
  wire         sts_halt;
  wire         sts_err;
  wire  [9:0]  scan_out;

  // The block, or a derivative with the same ports named by ONAGADORI_DUT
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
    .host_tx_ready  (1'b1),
    .aud_in0_data   (32'd0),
    .aud_in0_valid  (1'b0),
    .aud_in0_ready  (aud_in0_ready),
    .aud_in1_data   (32'd0),
    .aud_in1_valid  (1'b0),
    .aud_in1_ready  (aud_in1_ready),
    .aud_out0_data  (aud_out0_data),
    .aud_out0_valid (aud_out0_valid),
    .aud_out0_ready (1'b1),
    .aud_out1_data  (aud_out1_data),
    .aud_out1_valid (aud_out1_valid),
    .aud_out1_ready (1'b1),
    .sts_irq        (sts_irq),
    .sts_run        (sts_run),
    .sts_halt       (sts_halt),
    .sts_err        (sts_err),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (10'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // host_clk starts 3.1 ns late so that the two clocks never share an edge
  always #(CORE_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #3.1;
    forever #(HOST_PERIOD_NS / 2) host_clk = ~host_clk;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  bit    checking = 1'b0;
  string phase    = "power-up";
  int    samples  = 0;
  int    failures = 0;

  function automatic void check(input string clock_name);
    logic [19:0] controls;
    string       names[20];

    controls = {host_rx_ready, host_tx_valid, aud_in0_ready, aud_in1_ready,
                aud_out0_valid, aud_out1_valid, sts_irq, sts_run, sts_halt,
                sts_err, scan_out};
    names    = '{"host_rx_ready", "host_tx_valid", "aud_in0_ready", "aud_in1_ready",
                 "aud_out0_valid", "aud_out1_valid", "sts_irq", "sts_run", "sts_halt",
                 "sts_err", "scan_out[9]", "scan_out[8]", "scan_out[7]", "scan_out[6]",
                 "scan_out[5]", "scan_out[4]", "scan_out[3]", "scan_out[2]",
                 "scan_out[1]", "scan_out[0]"};
    samples++;
    if (!$isunknown(controls)) begin
      return;
    end
    for (int index = 0; index < 20; index++) begin
      if ($isunknown(controls[19 - index])) begin
        failures++;
        if (failures <= 20) begin
          $display("RESET_X FAIL %s is %b at %0t (%s, %s falling edge)",
                   names[index], controls[19 - index], $time, phase, clock_name);
        end
      end
    end
  endfunction

  // Outputs change after rising edges, so they are read at falling edges
  always @(negedge clk) begin
    if (checking) begin
      check("clk");
    end
  end

  always @(negedge host_clk) begin
    if (checking) begin
      check("host_clk");
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Checks stay on here, because every output is known before the reset
  // and must stay known through it.
  task automatic reset_and_run(input string name, input bit core, input bit host);
    phase = {name, " asserted"};
    #1.3;
    if (core) begin
      rst_n = 1'b0;
    end
    if (host) begin
      host_rst_n = 1'b0;
    end
    cycles(HOLD_CYCLES);
    #2.7;
    phase      = {name, " released"};
    rst_n      = 1'b1;
    host_rst_n = 1'b1;
    cycles(RUN_CYCLES);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("RESET_X LANES %0d", dut.LANES);

    // Both resets low from power-up, with both clocks running
    phase = "both asserted from power-up";
    cycles(SETTLE_CYCLES);
    checking = 1'b1;
    cycles(HOLD_CYCLES - SETTLE_CYCLES);
    #2.7;
    phase      = "both released";
    rst_n      = 1'b1;
    host_rst_n = 1'b1;
    cycles(RUN_CYCLES);

    // Each reset alone, then both again
    reset_and_run("rst_n alone", 1'b1, 1'b0);
    reset_and_run("host_rst_n alone", 1'b0, 1'b1);
    reset_and_run("both", 1'b1, 1'b1);

    if (failures == 0 && samples > 0) begin
      $display("RESET_X PASS %0d samples of 20 control outputs", samples);
    end else begin
      $display("RESET_X FAIL %0d unknown values in %0d samples", failures, samples);
    end
    $finish;
  end

endmodule
