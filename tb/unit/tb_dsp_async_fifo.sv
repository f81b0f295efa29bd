// ============================================================================
// tb_dsp_async_fifo.sv : host FIFO pair through resets of either side
// ============================================================================

`timescale 1ns/1ps

module tb_dsp_async_fifo;

  // ==========================================================================
  // Settings
  // ==========================================================================

  real core_period = 8.0;
  real host_period = 12.5;
  int  resets      = 24;
  int  seed        = 1;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk        = 1'b0;
  logic host_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic host_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("core_period=%f", core_period));
    void'($value$plusargs("host_period=%f", host_period));
    void'($value$plusargs("resets=%d", resets));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
  end

  always #(core_period / 2.0) clk = ~clk;

  // The host clock starts a quarter nanosecond late so that its edges never
  // meet those of clk.
  initial begin
    #0.25;
    forever #(host_period / 2.0) host_clk = ~host_clk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        core_rst_n;
  logic        sram_off;
  logic        core_link_hold;
  logic        core_link_clear;
  logic        host_side_rst_n;
  logic        host_link_hold;
  logic        host_link_clear;

  logic        rx_push = 1'b0;
  logic [31:0] rx_push_data = '0;
  logic [3:0]  rx_used;
  logic        rx_pop = 1'b0;
  logic [31:0] rx_head;
  logic [3:0]  rx_available;
  logic        tx_push = 1'b0;
  logic [31:0] tx_push_data = '0;
  logic [3:0]  tx_used;
  logic        tx_pop = 1'b0;
  logic [31:0] tx_head;
  logic [3:0]  tx_available;

  dsp_reset_control u_reset (
    .clk             (clk),
    .host_clk        (host_clk),
    .rst_n           (rst_n),
    .host_rst_n      (host_rst_n),
    .test_mode       (1'b0),
    .core_rst_n      (core_rst_n),
    .sram_off        (sram_off),
    .core_link_hold  (core_link_hold),
    .core_link_clear (core_link_clear),
    .host_side_rst_n (host_side_rst_n),
    .host_link_hold  (host_link_hold),
    .host_link_clear (host_link_clear)
  );

  dsp_async_fifo u_rx (
    .scan_en        (1'b0),
    .write_clk      (host_clk),
    .write_rst_n    (host_side_rst_n),
    .write_clear    (host_link_clear),
    .write_push     (rx_push),
    .write_data     (rx_push_data),
    .write_used     (rx_used),
    .read_clk       (clk),
    .read_rst_n     (core_rst_n),
    .read_clear     (core_link_clear),
    .read_pop       (rx_pop),
    .read_data      (rx_head),
    .read_available (rx_available)
  );

  dsp_async_fifo u_tx (
    .scan_en        (1'b0),
    .write_clk      (clk),
    .write_rst_n    (core_rst_n),
    .write_clear    (core_link_clear),
    .write_push     (tx_push),
    .write_data     (tx_push_data),
    .write_used     (tx_used),
    .read_clk       (host_clk),
    .read_rst_n     (host_side_rst_n),
    .read_clear     (host_link_clear),
    .read_pop       (tx_pop),
    .read_data      (tx_head),
    .read_available (tx_available)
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

  // ==========================================================================
  // Traffic
  // ==========================================================================

  // Words carry the writer's generation (its count of clears) and a serial
  // number that restarts at each clear. A reader must see every word of the
  // current generation in order, and never a word of an older one.
  typedef struct {
    int unsigned generation;
    int unsigned serial;
    int unsigned last_generation;
    int unsigned last_serial;
    bit          started;
    int unsigned words;
    int unsigned first_accesses;
  } stream_t;

  stream_t rx_stream;
  stream_t tx_stream;
  int      host_rate = 70;
  int      core_rate = 70;
  bit      host_was_held = 1'b1;
  bit      core_was_held = 1'b1;
  bit      writing       = 1'b1;

  function automatic logic [31:0] word_of(input int unsigned generation, input int unsigned serial);
    return {generation[7:0], serial[23:0]};
  endfunction

  function automatic void check_read(ref stream_t stream, input logic [31:0] word, input string name);
    int unsigned generation;
    int unsigned serial;
    generation = {24'd0, word[31:24]};
    serial   = {8'd0, word[23:0]};
    check(generation == (stream.generation & 32'hFF),
          $sformatf("%s: word %08h of an old generation read after a clear", name, word));
    if (stream.started && generation == (stream.last_generation & 32'hFF)) begin
      check(serial == stream.last_serial + 1,
            $sformatf("%s: word %08h after %0d (lost or repeated)", name, word, stream.last_serial));
    end else begin
      check(serial == 0, $sformatf("%s: first word %08h of a generation is not its first", name, word));
    end
    stream.started         = 1'b1;
    stream.last_generation = generation;
    stream.last_serial   = serial;
    stream.words++;
  endfunction

  // Host side: writes the receive FIFO, reads the transmit FIFO
  always @(posedge host_clk) begin
    if (host_link_clear) begin
      rx_stream.generation++;
      rx_stream.serial = 0;
    end else if (rx_push) begin
      rx_stream.serial++;
    end
    if (tx_pop) begin
      check_read(tx_stream, tx_head, "transmit");
    end
    #0.1;
    if (host_link_hold) begin
      rx_push = 1'b0;
      tx_pop  = 1'b0;
      host_was_held = 1'b1;
    end else begin
      // The first cycle after the side reopens always tries both accesses
      rx_push      = writing && rx_used < 4'd8 && (host_was_held || $urandom_range(99) < host_rate);
      rx_push_data = word_of(rx_stream.generation, rx_stream.serial);
      tx_pop       = tx_available != 4'd0 && (host_was_held || $urandom_range(99) < host_rate);
      if (host_was_held && rx_push) begin
        rx_stream.first_accesses++;
      end
      host_was_held = 1'b0;
    end
  end

  // Core side: reads the receive FIFO, writes the transmit FIFO
  always @(posedge clk) begin
    if (core_link_clear) begin
      tx_stream.generation++;
      tx_stream.serial = 0;
    end else if (tx_push) begin
      tx_stream.serial++;
    end
    if (rx_pop) begin
      check_read(rx_stream, rx_head, "receive");
    end
    #0.1;
    if (core_link_hold) begin
      tx_push = 1'b0;
      rx_pop  = 1'b0;
      core_was_held = 1'b1;
    end else begin
      tx_push      = writing && tx_used < 4'd8 && (core_was_held || $urandom_range(99) < core_rate);
      tx_push_data = word_of(tx_stream.generation, tx_stream.serial);
      rx_pop       = rx_available != 4'd0 && (core_was_held || $urandom_range(99) < core_rate);
      if (core_was_held && tx_push) begin
        tx_stream.first_accesses++;
      end
      core_was_held = 1'b0;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic traffic(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      if ($urandom_range(99) < 5) begin
        host_rate = $urandom_range(5, 100);
        core_rate = $urandom_range(5, 100);
      end
    end
  endtask

  int rx_before;
  int tx_before;
  int first_rx_before;
  int first_tx_before;

  initial begin
    rx_stream = '{default: 0};
    tx_stream = '{default: 0};

    // Power-up: both resets low with both clocks running
    #200;
    rst_n      = 1'b1;
    host_rst_n = 1'b1;
    traffic(400);

    for (int i = 0; i < resets; i++) begin
      rx_before       = rx_stream.words;
      tx_before       = tx_stream.words;
      first_rx_before = rx_stream.first_accesses;
      first_tx_before = tx_stream.first_accesses;

      // Each reset alone, asserted at a random time in mid-traffic
      #($urandom_range(0, 12000) / 1000.0);
      if (i % 2 == 0) begin
        rst_n = 1'b0;
        #($urandom_range(2, 40) * core_period);
        rst_n = 1'b1;
      end else begin
        host_rst_n = 1'b0;
        #($urandom_range(2, 40) * host_period);
        host_rst_n = 1'b1;
      end
      traffic(300);

      check(rx_stream.words > rx_before && tx_stream.words > tx_before,
            $sformatf("reset %0d: traffic did not resume", i));
      check(rx_stream.first_accesses > first_rx_before && tx_stream.first_accesses > first_tx_before,
            $sformatf("reset %0d: no write in the first cycle after reopening", i));
    end

    // Drain and check that nothing was left behind
    traffic(100);
    writing   = 1'b0;
    host_rate = 100;
    core_rate = 100;
    traffic(100);
    check(rx_stream.words > 0 && rx_stream.last_serial + 1 == rx_stream.serial,
          "receive FIFO did not drain");
    check(tx_stream.words > 0 && tx_stream.last_serial + 1 == tx_stream.serial,
          "transmit FIFO did not drain");

    $display("tb_dsp_async_fifo: %0d receive and %0d transmit words, %0d resets",
             rx_stream.words, tx_stream.words, resets);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("tb_dsp_async_fifo failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    $error("watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
