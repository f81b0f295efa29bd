// ============================================================================
// tb_dsp_host_link.sv : host packets, mailbox and resets at the link
// ============================================================================

`timescale 1ns/1ps

module tb_dsp_host_link;

  localparam real CORE_PERIOD = 8.0;
  localparam real HOST_PERIOD = 12.5;
  parameter  int  LANES       = 4;

  localparam logic [31:0] RESYNC = 32'hA000_0000;
  localparam logic [31:0] VOID   = 32'hAC00_0000;

  localparam logic [3:0] CFG_WRITE  = 4'h1;
  localparam logic [3:0] CFG_READ   = 4'h2;
  localparam logic [3:0] PROGRAM    = 4'h3;
  localparam logic [3:0] DATA_WRITE = 4'h4;
  localparam logic [3:0] DATA_READ  = 4'h5;
  localparam logic [3:0] MAILBOX    = 4'h6;
  localparam logic [3:0] STATUS     = 4'h8;
  localparam logic [3:0] CFG_DATA   = 4'h9;
  localparam logic [3:0] DATA_DATA  = 4'hA;
  localparam logic [3:0] MAILBOX_UP = 4'hB;
  localparam logic [3:0] VOID_TYPE  = 4'hC;

  localparam logic [2:0] EVENT_RESET   = 3'b001;
  localparam logic [2:0] EVENT_REFUSED = 3'b010;
  localparam logic [2:0] EVENT_ERROR   = 3'b100;

  function automatic logic [31:0] header(input logic [3:0] kind, input int length, input int address);
    return {4'hA, kind, length[7:0], address[15:0]};
  endfunction

  // ==========================================================================
  // Clocks and design
  // ==========================================================================

  logic clk        = 1'b0;
  logic host_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic host_rst_n = 1'b0;

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  initial begin
    #0.25;
    forever #(HOST_PERIOD / 2.0) host_clk = ~host_clk;
  end

  logic        core_rst_n;
  logic        sram_off;
  logic        core_link_hold;
  logic        core_link_clear;
  logic        host_side_rst_n;
  logic        host_link_hold;
  logic        host_link_clear;

  logic [31:0] host_rx_data  = '0;
  logic        host_rx_valid = 1'b0;
  logic        host_rx_ready;
  logic [31:0] host_tx_data;
  logic        host_tx_valid;
  logic        host_tx_ready = 1'b0;

  logic        program_load_valid;
  logic [10:0] program_load_index;
  logic [31:0] program_load_data;
  logic        run_start;
  logic        run_stop;
  logic [10:0] start_index;
  logic        running;
  logic        halted;
  logic [3:0]  halt_cause;
  logic [10:0] halt_index;
  logic        irq;

  logic        host_valid;
  logic        host_write;
  logic [11:0] host_index;
  logic [31:0] host_write_data;
  logic        host_done;
  logic [31:0] host_read_data;

  logic        mailbox_in_valid;
  logic [31:0] mailbox_in_data;
  logic        mailbox_in_ready;
  logic        mailbox_out_valid;
  logic [31:0] mailbox_out_data;
  logic        mailbox_out_ready;

  logic        io_valid      = 1'b0;
  logic        io_write      = 1'b0;
  logic [2:0]  io_index      = '0;
  logic [31:0] io_write_data = '0;
  logic        io_ready;
  logic [31:0] io_read_data;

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

  dsp_host_link #(
    .LANES (LANES)
  ) u_host (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .host_clk           (host_clk),
    .host_side_rst_n    (host_side_rst_n),
    .scan_en            (1'b0),
    .core_link_hold     (core_link_hold),
    .core_link_clear    (core_link_clear),
    .host_link_hold     (host_link_hold),
    .host_link_clear    (host_link_clear),
    .host_rx_data       (host_rx_data),
    .host_rx_valid      (host_rx_valid),
    .host_rx_ready      (host_rx_ready),
    .host_tx_data       (host_tx_data),
    .host_tx_valid      (host_tx_valid),
    .host_tx_ready      (host_tx_ready),
    .program_load_valid (program_load_valid),
    .program_load_index (program_load_index),
    .program_load_data  (program_load_data),
    .run_start          (run_start),
    .run_stop           (run_stop),
    .start_index        (start_index),
    .running            (running),
    .halted             (halted),
    .halt_cause         (halt_cause),
    .halt_index         (halt_index),
    .irq                (irq),
    .host_valid         (host_valid),
    .host_write         (host_write),
    .host_index         (host_index),
    .host_write_data    (host_write_data),
    .host_done          (host_done),
    .host_read_data     (host_read_data),
    .mailbox_in_valid   (mailbox_in_valid),
    .mailbox_in_data    (mailbox_in_data),
    .mailbox_in_ready   (mailbox_in_ready),
    .mailbox_out_valid  (mailbox_out_valid),
    .mailbox_out_data   (mailbox_out_data),
    .mailbox_out_ready  (mailbox_out_ready)
  );

  logic [31:0] aud_out0_data;
  logic        aud_out0_valid;
  logic [31:0] aud_out1_data;
  logic        aud_out1_valid;
  logic        aud_in0_ready;
  logic        aud_in1_ready;
  logic        sts_irq;
  logic        sts_run;
  logic        sts_halt;
  logic        sts_err;

  dsp_io_region u_io (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (1'b0),
    .io_valid          (io_valid),
    .io_write          (io_write),
    .io_index          (io_index),
    .io_write_data     (io_write_data),
    .io_ready          (io_ready),
    .io_read_data      (io_read_data),
    .aud_in0_data      (32'd0),
    .aud_in0_valid     (1'b0),
    .aud_in0_ready     (aud_in0_ready),
    .aud_in1_data      (32'd0),
    .aud_in1_valid     (1'b0),
    .aud_in1_ready     (aud_in1_ready),
    .aud_out0_data     (aud_out0_data),
    .aud_out0_valid    (aud_out0_valid),
    .aud_out0_ready    (1'b0),
    .aud_out1_data     (aud_out1_data),
    .aud_out1_valid    (aud_out1_valid),
    .aud_out1_ready    (1'b0),
    .mailbox_in_valid  (mailbox_in_valid),
    .mailbox_in_data   (mailbox_in_data),
    .mailbox_in_ready  (mailbox_in_ready),
    .mailbox_out_valid (mailbox_out_valid),
    .mailbox_out_data  (mailbox_out_data),
    .mailbox_out_ready (mailbox_out_ready),
    .running           (running),
    .halted            (halted),
    .halt_cause        (halt_cause),
    .irq               (irq),
    .sts_irq           (sts_irq),
    .sts_run           (sts_run),
    .sts_halt          (sts_halt),
    .sts_err           (sts_err)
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
  // Core stand-in: run control, program store and data memory
  // ==========================================================================

  logic [31:0] program_store [2048];
  logic [31:0] data_store    [4096];
  int          run_length = 200;
  int          run_left;
  int          access_wait;
  bit          access_busy;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running    <= 1'b0;
      halted     <= 1'b1;
      halt_cause <= 4'd0;
      halt_index <= '0;
      run_left   <= 0;
    end else begin
      if (run_start && halted) begin
        running    <= 1'b1;
        halted     <= 1'b0;
        halt_cause <= 4'd0;
        run_left   <= run_length;
      end else if (running && run_stop) begin
        running    <= 1'b0;
        halted     <= 1'b1;
        halt_cause <= 4'd6;
        halt_index <= start_index + 11'd3;
      end else if (running) begin
        run_left <= run_left - 1;
        if (run_left == 1) begin
          running    <= 1'b0;
          halted     <= 1'b1;
          halt_cause <= 4'd1;
          halt_index <= start_index + 11'd5;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (core_rst_n && program_load_valid) begin
      check(halted, "program word loaded while the core runs");
      program_store[program_load_index] = program_load_data;
    end
  end

  // Host data port: one request at a time, done after a random wait
  always @(posedge clk) begin
    if (!core_rst_n) begin
      host_done   <= 1'b0;
      access_busy = 1'b0;
    end else begin
      host_done <= 1'b0;
      if (host_done) begin
        access_busy = 1'b0;
      end else if (host_valid && !access_busy) begin
        access_busy = 1'b1;
        access_wait = $urandom_range(0, 6);
      end else if (access_busy && access_wait > 0) begin
        access_wait--;
      end else if (access_busy) begin
        host_done <= 1'b1;
        if (host_write) begin
          data_store[host_index] = host_write_data;
        end else begin
          host_read_data <= data_store[host_index];
        end
      end
    end
  end

  // ==========================================================================
  // Host ports: driver, receiver and port rules
  // ==========================================================================

  class packet_t;
    logic [31:0] header;
    logic [31:0] payload [$];
  endclass

  packet_t     packets [$];
  packet_t     partial;
  int          partial_left;
  int          tx_ready_percent = 70;
  int          tx_take_limit    = -1;
  int          words_taken;
  int          rx_gap_max       = 2;
  bit          rx_backpressure_seen;

  // Receiver; a host reset drops the partly received packet
  always @(posedge host_clk) begin
    if (!host_rst_n) begin
      partial = null;
    end else if (host_tx_valid && host_tx_ready) begin
      words_taken++;
      if (partial == null) begin
        partial        = new();
        partial.header = host_tx_data;
        partial_left   = int'(host_tx_data[23:16]);
      end else begin
        partial.payload.push_back(host_tx_data);
        partial_left--;
      end
      if (partial_left == 0) begin
        packets.push_back(partial);
        partial = null;
      end
    end
    if (host_rx_valid && !host_rx_ready) begin
      rx_backpressure_seen = 1'b1;
    end
    #1;
    host_tx_ready = (tx_take_limit < 0 || words_taken < tx_take_limit)
                    && $urandom_range(99) < tx_ready_percent;
  end

  task automatic send_word(input logic [31:0] word);
    repeat ($urandom_range(0, rx_gap_max)) @(posedge host_clk);
    #1;
    host_rx_data  = word;
    host_rx_valid = 1'b1;
    do begin
      @(posedge host_clk);
    end while (!host_rx_ready);
    #1;
    host_rx_valid = 1'b0;
  endtask

  task automatic send_packet(input logic [3:0] kind, input int address, input logic [31:0] payload [$]);
    send_word(header(kind, payload.size(), address));
    foreach (payload[i]) begin
      send_word(payload[i]);
    end
  endtask

  task automatic send_read(input logic [3:0] kind, input int address, input int length);
    send_word(header(kind, length, address));
  endtask

  task automatic next_packet(output packet_t packet, input string what);
    int cycles;
    cycles = 0;
    while (packets.size() == 0 && cycles < 4000) begin
      @(posedge host_clk);
      cycles++;
    end
    if (packets.size() == 0) begin
      check(1'b0, {what, ": no packet arrived"});
      packet = null;
    end else begin
      packet = packets.pop_front();
    end
  endtask

  task automatic expect_packet(input logic [31:0] expected_header, input logic [31:0] expected [$],
                               input string what);
    packet_t packet;
    next_packet(packet, what);
    if (packet != null) begin
      check(packet.header == expected_header,
            $sformatf("%s: header %08h, expected %08h", what, packet.header, expected_header));
      check(packet.payload.size() == expected.size(), {what, ": payload length"});
      foreach (expected[i]) begin
        if (i < packet.payload.size()) begin
          check(packet.payload[i] == expected[i],
                $sformatf("%s: word %0d is %08h, expected %08h", what, i, packet.payload[i], expected[i]));
        end
      end
    end
  endtask

  function automatic logic [31:0] status(input logic [2:0] events, input bit is_running,
                                         input logic [3:0] cause);
    logic error;
    error = !is_running && cause >= 4'd2 && cause <= 4'd5;
    return {16'h0DA5, 4'(LANES), 1'b0, events, cause, 1'b0, error, !is_running, is_running};
  endfunction

  task automatic expect_status(input logic [2:0] events, input bit is_running, input logic [3:0] cause,
                               input string what);
    expect_packet(header(STATUS, 1, 2), '{status(events, is_running, cause)}, what);
  endtask

  task automatic expect_quiet(input int cycles, input string what);
    repeat (cycles) @(posedge host_clk);
    check(packets.size() == 0 && partial == null, {what, ": unexpected packet"});
    packets.delete();
  endtask

  // Port rules: host outputs change only at host_clk edges, a presented word
  // stays until taken unless a reset closes the link, and nothing is offered
  // while the logic behind it is in reset.
  realtime     last_host_edge;
  logic        last_valid;
  logic        last_ready;
  logic [31:0] last_data;

  always @(posedge host_clk) begin
    last_host_edge = $realtime;
    if (last_valid && !last_ready && !host_link_hold && host_side_rst_n) begin
      check(host_tx_valid && host_tx_data == last_data, "host_tx word withdrawn or changed before transfer");
    end
    if (!host_side_rst_n) begin
      check(!host_rx_ready && !host_tx_valid && host_tx_data == '0, "host ports active in host reset");
    end
    // Until the host reset has passed its synchronizer at power-up, the
    // host side is unknown.
    if (!core_rst_n && host_side_rst_n !== 1'bx) begin
      check(!host_rx_ready && !host_tx_valid, "host ports active in core reset");
    end
    last_valid = host_tx_valid;
    last_ready = host_tx_ready;
    last_data  = host_tx_data;
  end

  always @(host_rx_ready or host_tx_valid or host_tx_data) begin
    if ($realtime > 0) begin
      check($realtime == last_host_edge, "host output changed away from a host_clk edge");
    end
  end

  // ==========================================================================
  // I/O master
  // ==========================================================================

  task automatic io_access(input bit write, input logic [2:0] index, input logic [31:0] data,
                           output logic [31:0] read_data);
    @(posedge clk);
    #0.5;
    io_valid      = 1'b1;
    io_write      = write;
    io_index      = index;
    io_write_data = data;
    do begin
      @(posedge clk);
    end while (!io_ready);
    read_data = io_read_data;
    #0.5;
    io_valid = 1'b0;
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_open();
    wait_cycles(8);
    while (core_link_hold || host_link_hold) begin
      @(posedge clk);
    end
  endtask

  logic [31:0] words [$];
  logic [31:0] expected [$];
  logic [31:0] none [$];
  logic [31:0] value;
  packet_t     packet;
  bit          seen_running;

  initial begin
    $display("LANES %0d", LANES);
    foreach (data_store[i]) begin
      data_store[i] = 32'h5000_0000 + i;
    end

    // Power-up
    #100;
    rst_n      = 1'b1;
    host_rst_n = 1'b1;
    expect_status(EVENT_RESET, 1'b0, 4'd0, "reset STATUS");

    // Words before RESYNC are discarded
    send_read(CFG_READ, 0, 1);
    expect_quiet(60, "before RESYNC");
    send_word(RESYNC);

    // Configuration registers
    send_packet(CFG_WRITE, 1, '{32'h0000_0040});
    send_read(CFG_READ, 0, 5);
    expect_packet(header(CFG_DATA, 5, 0), '{32'd0, 32'h40, status(3'b0, 1'b0, 4'd0), 32'd0, 32'd0},
                  "CFG_READ of every register");
    send_read(CFG_READ, 2, 0);
    expect_packet(header(CFG_DATA, 0, 2), none, "CFG_READ of no register");

    // Program load while halted, wrapping at 2,048
    words = none;
    for (int i = 0; i < 8; i++) words.push_back(32'h1300_0000 + i);
    send_packet(PROGRAM, 2045, words);
    wait_cycles(20);
    for (int i = 0; i < 8; i++) begin
      check(program_store[(2045 + i) % 2048] == words[i], $sformatf("program word %0d", i));
    end

    // Data write and read back, wrapping at 4,096
    words = none;
    for (int i = 0; i < 6; i++) words.push_back($urandom());
    send_packet(DATA_WRITE, 4093, words);
    send_read(DATA_READ, 4093, 6);
    expect_packet(header(DATA_DATA, 6, 4093), words, "DATA_READ after DATA_WRITE");
    for (int i = 0; i < 6; i++) begin
      check(data_store[(4093 + i) % 4096] == words[i], $sformatf("data word %0d", i));
    end

    // Mailbox in, more than the FIFO holds, read slowly by the core. The
    // model core runs meanwhile, because a halted core has the words
    // discarded once MBOX_IN is full.
    words = none;
    for (int i = 0; i < 24; i++) words.push_back(32'h4D00_0000 + i);
    rx_backpressure_seen = 1'b0;
    run_length = 100000;
    send_packet(CFG_WRITE, 0, '{32'd1});
    fork
      send_packet(MAILBOX, 0, words);
      begin
        wait_cycles(150);
        for (int i = 0; i < 24; i++) begin
          io_access(1'b0, 3'd4, '0, value);
          check(value == words[i], $sformatf("mailbox word %0d is %08h", i, value));
          wait_cycles($urandom_range(0, 4));
        end
      end
    join
    check(rx_backpressure_seen, "mailbox back-pressure never reached host_rx_ready");
    io_access(1'b0, 3'd6, '0, value);
    check(value[19:16] == 4'd0 && value[20], $sformatf("LEVELS after the mailbox drained: %08h", value));

    // A core reset ends the run rather than a stop, because a stop would
    // leave HALT_PC set for the later reads. START_PC is written again.
    @(posedge clk);
    #1.3;
    rst_n = 1'b0;
    wait_cycles(3);
    rst_n = 1'b1;
    expect_status(EVENT_RESET, 1'b0, 4'd0, "STATUS after the mailbox run");
    send_word(RESYNC);
    send_packet(CFG_WRITE, 1, '{32'h0000_0040});

    // Mailbox out
    for (int i = 0; i < 3; i++) begin
      io_access(1'b1, 3'd5, 32'hB0B0_0000 + i, value);
    end
    for (int i = 0; i < 3; i++) begin
      expect_packet(header(MAILBOX_UP, 1, 0), '{32'hB0B0_0000 + i}, "MAILBOX packet");
    end

    // Replies in request order
    send_read(CFG_READ, 1, 1);
    send_read(DATA_READ, 0, 2);
    send_read(CFG_READ, 3, 1);
    expect_packet(header(CFG_DATA, 1, 1), '{32'h40}, "first of three replies");
    expect_packet(header(DATA_DATA, 2, 0), '{data_store[0], data_store[1]}, "second of three replies");
    expect_packet(header(CFG_DATA, 1, 3), '{32'd0}, "third of three replies");

    // Run, a refused program load, and the halt
    run_length = 400;
    send_packet(CFG_WRITE, 0, '{32'd1});
    send_read(CFG_READ, 0, 1);
    expect_packet(header(CFG_DATA, 1, 0), '{32'd1}, "CONTROL reads 1 while running");
    send_packet(PROGRAM, 100, '{32'hDEAD_0001, 32'hDEAD_0002, 32'hDEAD_0003});
    expect_status(EVENT_REFUSED, 1'b1, 4'd0, "refused PROGRAM");
    check(program_store[100] !== 32'hDEAD_0001, "refused PROGRAM wrote a word");
    expect_status(3'b000, 1'b0, 4'd1, "halt STATUS");
    send_read(CFG_READ, 3, 1);
    expect_packet(header(CFG_DATA, 1, 3), '{32'h40 + 32'd20}, "HALT_PC");

    // Stop by the host
    run_length = 100000;
    send_packet(CFG_WRITE, 0, '{32'd1});
    wait_cycles(50);
    send_packet(CFG_WRITE, 0, '{32'd0});
    expect_status(3'b000, 1'b0, 4'd6, "stop STATUS");

    // A mailbox packet and a halt meet: both leave, each once
    run_length = 30;
    send_packet(CFG_WRITE, 0, '{32'd1});
    io_access(1'b1, 3'd5, 32'hB0B0_00AA, value);
    next_packet(packet, "mailbox beside halt");
    if (packet != null && packet.header == header(STATUS, 1, 2)) begin
      expect_packet(header(MAILBOX_UP, 1, 0), '{32'hB0B0_00AA}, "mailbox after halt");
    end else begin
      check(packet != null && packet.header == header(MAILBOX_UP, 1, 0), "mailbox beside halt");
      expect_status(3'b000, 1'b0, 4'd1, "halt after mailbox");
    end

    // Protocol errors, then RESYNC recovery
    send_word(32'h5123_0004);
    expect_status(EVENT_ERROR, 1'b0, 4'd1, "bad marker");
    send_word(header(CFG_READ, 1, 0));
    send_word(32'h1234_5678);
    expect_quiet(60, "discard after an error");
    send_word(RESYNC);
    send_word(32'hA700_0000);
    expect_status(EVENT_ERROR, 1'b0, 4'd1, "unknown type");
    send_word(RESYNC);
    send_word(32'hA000_0001);
    expect_status(EVENT_ERROR, 1'b0, 4'd1, "RESYNC with an address");
    send_word(RESYNC);
    send_read(CFG_READ, 2, 1);
    expect_packet(header(CFG_DATA, 1, 2), '{status(3'b0, 1'b0, 4'd1)}, "read after RESYNC");

    // Core reset while a six-word reply is half taken
    words = none;
    for (int i = 0; i < 6; i++) words.push_back(32'h6600_0000 + i);
    send_packet(DATA_WRITE, 200, words);
    words_taken   = 0;
    tx_take_limit = 3;
    send_read(DATA_READ, 200, 6);
    while (words_taken < 3) @(posedge host_clk);
    wait_cycles(20);
    @(posedge clk);
    #2.7;
    rst_n = 1'b0;
    wait_cycles(5);
    rst_n = 1'b1;
    wait (!core_rst_n);
    wait (core_rst_n);
    tx_take_limit = -1;
    expect_packet(header(DATA_DATA, 6, 200), '{words[0], words[1], 32'd0, 32'd0, 32'd0, 32'd0},
                  "cut reply completed with zeros");
    expect_packet(VOID, none, "VOID after the cut reply");
    expect_status(EVENT_RESET, 1'b0, 4'd0, "STATUS after core reset");
    for (int i = 0; i < 6; i++) begin
      check(data_store[200 + i] == words[i], "data memory changed by the core reset");
    end

    // The first words after the reset are offered at once; all before RESYNC
    // are dropped
    send_read(CFG_READ, 0, 1);
    send_word(RESYNC);
    send_read(CFG_READ, 1, 1);
    expect_packet(header(CFG_DATA, 1, 1), '{32'd0}, "START_PC cleared by core reset");
    expect_quiet(40, "after core reset");

    // Core reset with nothing open: no fill and no VOID
    @(posedge clk);
    #1.3;
    rst_n = 1'b0;
    wait_cycles(3);
    rst_n = 1'b1;
    expect_status(EVENT_RESET, 1'b0, 4'd0, "STATUS after an idle core reset");
    send_word(RESYNC);

    // Host reset in mid-payload while the core runs
    run_length = 100000;
    send_packet(CFG_WRITE, 0, '{32'd1});
    wait_cycles(10);
    for (int i = 0; i < 6; i++) expected.push_back(data_store[300 + i]);
    send_word(header(DATA_WRITE, 6, 300));
    send_word(32'h7700_0000);
    send_word(32'h7700_0001);
    send_word(32'h7700_0002);
    @(posedge host_clk);
    #4.1;
    host_rst_n = 1'b0;
    repeat (4) @(posedge host_clk);
    host_rst_n = 1'b1;
    seen_running = running;
    send_word(header(MAILBOX, 1, 0));
    send_word(RESYNC);
    send_read(DATA_READ, 300, 6);
    next_packet(packet, "data after host reset");
    if (packet != null) begin
      check(packet.header == header(DATA_DATA, 6, 300), "reply after host reset");
      for (int i = 0; i < 6 && i < packet.payload.size(); i++) begin
        check(packet.payload[i] == expected[i] || (i < 3 && packet.payload[i] == 32'h7700_0000 + i),
              $sformatf("word %0d after host reset in mid-payload: %08h", i, packet.payload[i]));
      end
    end
    check(seen_running && running, "core stopped by a host reset");
    io_access(1'b0, 3'd6, '0, value);
    check(value[19:16] == 4'd0, "stale header reached the mailbox");

    // Host reset in mid-reply: the rest is dropped and nothing stale follows
    tx_take_limit = words_taken + 4;
    send_read(DATA_READ, 0, 20);
    while (words_taken < tx_take_limit) @(posedge host_clk);
    wait_cycles(30);
    @(posedge host_clk);
    #7.3;
    host_rst_n = 1'b0;
    repeat (3) @(posedge host_clk);
    host_rst_n = 1'b1;
    tx_take_limit = -1;
    expect_quiet(80, "after host reset in mid-reply");
    send_word(RESYNC);
    send_read(CFG_READ, 0, 1);
    expect_packet(header(CFG_DATA, 1, 0), '{32'd1}, "first packet after host reset");

    // MBOX_OUT waits while the host side is in reset
    host_rst_n = 1'b0;
    wait_cycles(10);
    check(!mailbox_out_ready, "MBOX_OUT ready while the host side is in reset");
    fork
      io_access(1'b1, 3'd5, 32'hB0B0_00CC, value);
      begin
        wait_cycles(30);
        host_rst_n = 1'b1;
      end
    join
    expect_packet(header(MAILBOX_UP, 1, 0), '{32'hB0B0_00CC}, "MBOX_OUT after the host reset");

    send_word(RESYNC);
    send_packet(CFG_WRITE, 0, '{32'd0});
    expect_status(3'b000, 1'b0, 4'd6, "final stop");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("tb_dsp_host_link failed");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $error("tb_dsp_host_link failed");
    $finish;
  end

endmodule
