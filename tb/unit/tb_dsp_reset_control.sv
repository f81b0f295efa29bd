// ============================================================================
// tb_dsp_reset_control.sv : reset sequences swept against the other clock
// ============================================================================

`timescale 1ns/1ps

module tb_dsp_reset_control;

  localparam real CORE_PERIOD = 8.0;
  localparam real HOST_PERIOD = 12.5;
  localparam real STEP        = 0.5;

  // ==========================================================================
  // Clocks and design
  // ==========================================================================

  logic clk        = 1'b0;
  logic host_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic host_rst_n = 1'b0;
  logic test_mode  = 1'b0;

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  // Host edges fall on odd quarters of a nanosecond and clk edges on whole
  // nanoseconds, so no two edges meet.
  initial begin
    #0.25;
    forever #(HOST_PERIOD / 2.0) host_clk = ~host_clk;
  end

  logic core_rst_n;
  logic sram_off;
  logic core_link_hold;
  logic core_link_clear;
  logic host_side_rst_n;
  logic host_link_hold;
  logic host_link_clear;

  dsp_reset_control u_reset (
    .clk             (clk),
    .host_clk        (host_clk),
    .rst_n           (rst_n),
    .host_rst_n      (host_rst_n),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .sram_off        (sram_off),
    .core_link_hold  (core_link_hold),
    .core_link_clear (core_link_clear),
    .host_side_rst_n (host_side_rst_n),
    .host_link_hold  (host_link_hold),
    .host_link_clear (host_link_clear)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $realtime, what);
    end
  endfunction

  realtime last_clk_edge  = 0;
  realtime last_host_edge = 0;
  bit      watching       = 1'b0;

  always @(posedge clk) begin
    last_clk_edge = $realtime;
  end

  always @(posedge host_clk) begin
    last_host_edge = $realtime;
  end

  // Every output changes only at an edge of its own clock
  always @(core_rst_n or sram_off or core_link_hold or core_link_clear) begin
    if (watching && !test_mode) begin
      check($realtime == last_clk_edge, "clk-domain output changed away from a clk edge");
    end
  end

  always @(host_side_rst_n or host_link_hold or host_link_clear) begin
    if (watching && !test_mode) begin
      check($realtime == last_host_edge, "host_clk-domain output changed away from a host_clk edge");
    end
  end

  // Neither side clears its FIFO ends while the other side may be using them
  always @(posedge host_clk) begin
    if (watching && !test_mode && host_link_clear) begin
      check(core_link_hold, "host side clears while the core side is open");
    end
    if (watching && !test_mode && !core_rst_n) begin
      check(host_link_hold, "host side open while the core is in reset");
    end
  end

  always @(posedge clk) begin
    if (watching && !test_mode && core_link_clear) begin
      check(host_link_hold, "core side clears while the host side is open");
    end
  end

  // Event times of the core reset sequence
  realtime sram_off_rise;
  realtime sram_off_fall;
  realtime core_reset_fall;
  realtime core_reset_rise;
  realtime host_hold_rise;
  int      core_resets;

  always @(posedge sram_off) sram_off_rise = $realtime;
  always @(negedge sram_off) sram_off_fall = $realtime;
  always @(posedge host_link_hold) host_hold_rise = $realtime;
  always @(negedge core_rst_n) begin
    core_reset_fall = $realtime;
    core_resets++;
  end
  always @(posedge core_rst_n) core_reset_rise = $realtime;

  // ==========================================================================
  // Cases
  // ==========================================================================

  task automatic wait_open(input string name);
    int cycles;
    cycles = 0;
    repeat (6) @(posedge clk);
    while ((core_link_hold || host_link_hold || !core_rst_n) && cycles < 200) begin
      @(posedge clk);
      cycles++;
    end
    check(!core_link_hold && !host_link_hold, $sformatf("%s: the link did not reopen", name));
    repeat (8) @(posedge host_clk);
  endtask

  task automatic core_reset_case(input real offset, input real width, input bit must_see);
    string name;
    int    resets_before;
    name          = $sformatf("core reset %.1f ns after host_clk, %.1f ns wide", offset, width);
    resets_before = core_resets;
    @(posedge host_clk);
    #(offset);
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
    wait_open(name);
    if (must_see) begin
      check(core_resets == resets_before + 1, {name, ": reset not seen"});
    end
    if (core_resets != resets_before) begin
      check(core_reset_fall - sram_off_rise == CORE_PERIOD,
            {name, ": SRAM enables not off exactly one cycle before the core reset"});
      check(sram_off_fall == core_reset_rise, {name, ": sram_off not held through the reset"});
      check(host_hold_rise < core_reset_fall, {name, ": core reset before the host side closed"});
      check(core_reset_rise - core_reset_fall >= 4 * CORE_PERIOD, {name, $sformatf(": core reset shorter than four cycles (%0t to %0t)", core_reset_fall, core_reset_rise)});
    end
    check(host_side_rst_n, {name, ": host side reset by a core reset"});
  endtask

  task automatic host_reset_case(input real offset, input real width);
    string name;
    int    resets_before;
    bit    core_cleared;
    name          = $sformatf("host reset %.1f ns after clk, %.1f ns wide", offset, width);
    resets_before = core_resets;
    core_cleared  = 1'b0;
    @(posedge clk);
    #(offset);
    host_rst_n = 1'b0;
    #(width);
    host_rst_n = 1'b1;
    fork
      wait_open(name);
      while (core_link_hold || host_link_hold) begin
        @(posedge clk);
        core_cleared |= core_link_clear;
      end
    join
    check(core_cleared, {name, ": core side never cleared"});
    check(core_resets == resets_before, {name, ": core reset by a host reset"});
  endtask

  initial begin
    // Power-up with both resets low and both clocks running
    #100;
    rst_n      = 1'b1;
    host_rst_n = 1'b1;
    wait_open("power-up");
    check(core_resets == 1 && core_rst_n && host_side_rst_n, "power-up reset sequence");
    watching = 1'b1;

    // Core reset asserted over one host_clk period, then a one-cycle pulse
    // over one clk period
    for (int i = 0; i * STEP < HOST_PERIOD; i++) begin
      core_reset_case(i * STEP, 2.0 * CORE_PERIOD, 1'b1);
    end
    for (int i = 0; i * STEP < CORE_PERIOD; i++) begin
      core_reset_case(i * STEP, CORE_PERIOD, 1'b0);
    end

    // Host reset asserted over one clk period
    for (int i = 0; i * STEP < CORE_PERIOD; i++) begin
      host_reset_case(i * STEP, 3.0 * HOST_PERIOD);
    end

    // Long core reset, and overlapping resets in both orders
    core_reset_case(3.0, 40.0 * CORE_PERIOD, 1'b1);
    for (int i = 0; i < 12; i++) begin
      @(posedge clk);
      #($urandom_range(0, 7000) / 1000.0);
      if (i % 2 == 0) begin
        rst_n = 1'b0;
        #($urandom_range(0, 80000) / 1000.0);
        host_rst_n = 1'b0;
      end else begin
        host_rst_n = 1'b0;
        #($urandom_range(0, 80000) / 1000.0);
        rst_n = 1'b0;
      end
      #($urandom_range(20000, 90000) / 1000.0);
      if ($urandom_range(1) == 0) begin
        rst_n = 1'b1;
        #($urandom_range(0, 60000) / 1000.0);
        host_rst_n = 1'b1;
      end else begin
        host_rst_n = 1'b1;
        #($urandom_range(0, 60000) / 1000.0);
        rst_n = 1'b1;
      end
      wait_open($sformatf("overlapping resets %0d", i));
    end

    // Test mode: both synchronizers bypassed
    watching  = 1'b0;
    test_mode = 1'b1;
    #3.1;
    rst_n      = 1'b0;
    host_rst_n = 1'b0;
    #0.1;
    check(!core_rst_n && !host_side_rst_n, "test mode: resets do not reach the flops directly");
    #5.0;
    rst_n      = 1'b1;
    host_rst_n = 1'b1;
    #0.1;
    check(core_rst_n && host_side_rst_n, "test mode: release does not reach the flops directly");

    $display("tb_dsp_reset_control: %0d core reset sequences", core_resets);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("tb_dsp_reset_control failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $error("tb_dsp_reset_control failed");
    $finish;
  end

endmodule
