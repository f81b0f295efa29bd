//==============================================================================
// onagadori_tb.sv : self-checking top-level testbench of onagadori_dsp
//==============================================================================

module onagadori_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import onagadori_tb_pkg::*;

  //----------------------------------------------------------------------------
  // Run control
  //----------------------------------------------------------------------------
  localparam realtime WATCHDOG_NS      = 6_000_000.0;
  localparam realtime REPLY_TIMEOUT_NS = 400_000.0;
  localparam realtime HALT_TIMEOUT_NS  = 2_000_000.0;
  localparam int      ENTRY_LIMIT      = 64;
  localparam int      RELEASE_LIMIT    = 200;
  localparam int      STREAM_LIMIT     = 32768;

  string   test_name      = "";
  int      error_count    = 0;
  bit      edge_checks_on = 1'b0;
  int      lanes_seen     = 0;

  function automatic void fail(string reason);
    error_count++;
    $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic void check_equal(logic [31:0] seen, logic [31:0] expected, string what);
    if (seen !== expected)
      fail($sformatf("%s is %08h, expected %08h", what, seen, expected));
  endfunction

  //----------------------------------------------------------------------------
  // Clocks
  //----------------------------------------------------------------------------
  // host_clk edges lie 1/8 ns off every multiple of 0.25 ns, so they never
  // meet a clk edge, and the probes 0.1 ns either side of an edge of one
  // clock never enclose an edge of the other.
  real clk_period_ns  = 8.0;
  real host_period_ns = 12.5;
  real host_phase_ns  = 3.125;
  real probe_ns       = 0.1;

  logic    clk            = 1'b0;
  logic    host_clk       = 1'b0;
  realtime clk_rise_time  = -1.0;
  realtime host_rise_time = -1.0;
  longint  clk_rises      = 0;
  longint  host_rises     = 0;

  logic rst_n      = 1'b0;
  logic host_rst_n = 1'b0;

  //----------------------------------------------------------------------------
  // Device under test
  //----------------------------------------------------------------------------
  logic [31:0] host_rx_data  = '0;
  logic        host_rx_valid = 1'b0;
  wire         host_rx_ready;
  wire  [31:0] host_tx_data;
  wire         host_tx_valid;
  logic        host_tx_ready = 1'b0;

  logic [31:0] aud_in_data   [2];
  logic        aud_in_valid  [2];
  logic        aud_out_ready [2];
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

  // The design under test is the block, or a derivative named by its design
  // file's bench define ONAGADORI_DUT, with the same ports
`ifndef ONAGADORI_DUT
`define ONAGADORI_DUT onagadori_dsp
`endif
  `ONAGADORI_DUT dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .host_clk       (host_clk),
    .host_rst_n     (host_rst_n),
    .host_rx_data   (host_rx_data),
    .host_rx_valid  (host_rx_valid),
    .host_rx_ready  (host_rx_ready),
    .host_tx_data   (host_tx_data),
    .host_tx_valid  (host_tx_valid),
    .host_tx_ready  (host_tx_ready),
    .aud_in0_data   (aud_in_data[0]),
    .aud_in0_valid  (aud_in_valid[0]),
    .aud_in0_ready  (aud_in0_ready),
    .aud_in1_data   (aud_in_data[1]),
    .aud_in1_valid  (aud_in_valid[1]),
    .aud_in1_ready  (aud_in1_ready),
    .aud_out0_data  (aud_out0_data),
    .aud_out0_valid (aud_out0_valid),
    .aud_out0_ready (aud_out_ready[0]),
    .aud_out1_data  (aud_out1_data),
    .aud_out1_valid (aud_out1_valid),
    .aud_out1_ready (aud_out_ready[1]),
    .sts_irq        (sts_irq),
    .sts_run        (sts_run),
    .sts_halt       (sts_halt),
    .sts_err        (sts_err),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (10'b0),
    .scan_out       (scan_out)
  );

  wire [71:0] core_outputs = {aud_in0_ready, aud_in1_ready, aud_out0_valid, aud_out0_data,
                              aud_out1_valid, aud_out1_data, sts_irq, sts_run, sts_halt, sts_err};
  wire [33:0] host_outputs = {host_rx_ready, host_tx_valid, host_tx_data};

  //----------------------------------------------------------------------------
  // Clock generators with edge probes
  //----------------------------------------------------------------------------
  // Each generator samples the other clock's outputs just before and just
  // after its own edges, and they must not differ unless their own clock
  // rose in between.
  initial begin : core_clock
    logic [33:0] earlier;
    longint      rises_before;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    #(clk_period_ns / 2.0 - probe_ns);
    forever begin
      earlier       = host_outputs;
      rises_before = host_rises;
      #(probe_ns);
      if (!clk) begin
        clk_rise_time = $realtime;
        clk_rises++;
      end
      clk = ~clk;
      #(probe_ns);
      if (edge_checks_on && host_rises == rises_before && host_outputs !== earlier)
        fail($sformatf("host_clk outputs changed across a clk edge (%09h to %09h)", earlier, host_outputs));
      #(clk_period_ns / 2.0 - 2.0 * probe_ns);
    end
  end

  initial begin : host_clock
    logic [71:0] earlier;
    longint      rises_before;
    #(host_phase_ns - probe_ns);
    forever begin
      earlier       = core_outputs;
      rises_before = clk_rises;
      #(probe_ns);
      if (!host_clk) begin
        host_rise_time = $realtime;
        host_rises++;
      end
      host_clk = ~host_clk;
      #(probe_ns);
      if (edge_checks_on && clk_rises == rises_before && core_outputs !== earlier)
        fail($sformatf("clk outputs changed across a host_clk edge (%018h to %018h)", earlier, core_outputs));
      #(host_period_ns / 2.0 - 2.0 * probe_ns);
    end
  end

  // Outputs change only at the time of their own clock's rising edge
  always @(core_outputs)
    if (edge_checks_on && $realtime != clk_rise_time)
      fail($sformatf("clk outputs changed %0.3f ns after the last clk rising edge", $realtime - clk_rise_time));

  always @(host_outputs)
    if (edge_checks_on && $realtime != host_rise_time)
      fail($sformatf("host_clk outputs changed %0.3f ns after the last host_clk rising edge",
                     $realtime - host_rise_time));

  //----------------------------------------------------------------------------
  // Output samples
  //----------------------------------------------------------------------------
  // Outputs are sampled mid-cycle, where they hold the value that the next
  // rising edge sees, to avoid races with zero-delay gate netlists.
  logic        aud_in_ready_s   [2];
  logic        aud_out_valid_s  [2];
  logic [31:0] aud_out_data_s   [2];
  logic        sts_irq_s;
  logic        sts_run_s;
  logic        sts_halt_s;
  logic        sts_err_s;
  logic        host_rx_ready_s;
  logic        host_tx_valid_s;
  logic [31:0] host_tx_data_s;

  always @(negedge clk) begin
    aud_in_ready_s[0]  = aud_in0_ready;
    aud_in_ready_s[1]  = aud_in1_ready;
    aud_out_valid_s[0] = aud_out0_valid;
    aud_out_valid_s[1] = aud_out1_valid;
    aud_out_data_s[0]  = aud_out0_data;
    aud_out_data_s[1]  = aud_out1_data;
    sts_irq_s          = sts_irq;
    sts_run_s          = sts_run;
    sts_halt_s         = sts_halt;
    sts_err_s          = sts_err;
  end

  always @(negedge host_clk) begin
    host_rx_ready_s = host_rx_ready;
    host_tx_valid_s = host_tx_valid;
    host_tx_data_s  = host_tx_data;
  end

  //----------------------------------------------------------------------------
  // Core reset tracking and outputs in reset
  //----------------------------------------------------------------------------
  // The core is taken to be in reset while sts_run and sts_halt are both low
  // after a fall of rst_n. Each entry starts a new epoch for the audio logs.
  // At power-up the outputs are not judged for 32 clk cycles, because the
  // reset has not acted on a random start state before then.
  typedef enum int {CORE_UP, CORE_ENTERING, CORE_DOWN} core_state_t;

  core_state_t core_state          = CORE_ENTERING;
  bit          core_reset_window   = 1'b1;
  int          core_entry_edges    = -32;
  int          core_high_edges     = 0;
  int          core_epoch          = 0;
  int          core_resets_seen    = 0;
  logic [31:0] core_held_tx_data   = '0;

  logic [31:0] audio_in_taken         [2][$];
  logic [31:0] audio_in_taken_before  [2][$];
  logic [31:0] audio_out_seen         [2][$];

  bit          host_reset_window;

  always @(posedge clk) begin
    if (rst_n) core_high_edges++;
    else core_high_edges = 0;

    case (core_state)
      CORE_UP:
        if (!rst_n) begin
          core_state        = CORE_ENTERING;
          core_entry_edges  = 0;
          core_reset_window = 1'b1;
        end

      CORE_ENTERING: begin
        core_entry_edges++;
        if (core_entry_edges > 0 && sts_run_s === 1'b0 && sts_halt_s === 1'b0) begin
          core_state        = CORE_DOWN;
          core_held_tx_data = host_tx_data;
          core_epoch++;
          core_resets_seen++;
          for (int s = 0; s < 2; s++) begin
            audio_in_taken_before[s] = audio_in_taken[s];
            audio_in_taken[s].delete();
            audio_out_seen[s].delete();
          end
        end else if (core_entry_edges > ENTRY_LIMIT) begin
          fail($sformatf("core reset not seen %0d clk cycles after rst_n fell", ENTRY_LIMIT));
        end
      end

      CORE_DOWN:
        if (sts_run_s || sts_halt_s) begin
          if (core_high_edges < 3)
            fail($sformatf("core left reset %0d clk edges after rst_n rose", core_high_edges));
          core_state        = CORE_UP;
          core_reset_window = 1'b0;
        end else begin
          if (core_high_edges > RELEASE_LIMIT)
            fail("core still in reset long after rst_n rose");
          if (aud_in_ready_s[0] !== 1'b0 || aud_in_ready_s[1] !== 1'b0)
            fail("aud_in ready high while the core is in reset");
          if (aud_out_valid_s[0] !== 1'b0 || aud_out_valid_s[1] !== 1'b0)
            fail("aud_out valid high while the core is in reset");
          if (aud_out_data_s[0] !== '0 || aud_out_data_s[1] !== '0)
            fail("aud_out data not zero while the core is in reset");
          if (sts_irq_s !== 1'b0 || sts_err_s !== 1'b0)
            fail("sts_irq or sts_err high while the core is in reset");
          if (scan_out !== '0)
            fail("scan_out not zero while the core is in reset");
          if (host_rx_ready !== 1'b0 || host_tx_valid !== 1'b0)
            fail("host_rx_ready or host_tx_valid high while the core is in reset");
          if (host_reset_window)
            core_held_tx_data = host_tx_data;
          else if (host_tx_data !== core_held_tx_data)
            fail("host_tx_data changed while the core is in reset");
        end
    endcase
  end

  //----------------------------------------------------------------------------
  // Host reset tracking and outputs in reset
  //----------------------------------------------------------------------------
  // The synchronizer takes two host_clk edges at each end of host_rst_n. The
  // check starts one edge late and ends before the release edge's samples.
  int host_low_edges  = 0;
  int host_high_edges = 0;

  initial host_reset_window = 1'b1;

  always @(posedge host_clk) begin
    if (!host_rst_n) begin
      if (host_high_edges != 0) host_low_edges = 0;
      host_high_edges   = 0;
      host_low_edges++;
      host_reset_window = 1'b1;
    end else begin
      host_high_edges++;
      if (host_high_edges > 16) host_reset_window = 1'b0;
    end

    if (host_low_edges >= 4 && (!host_rst_n || host_high_edges <= 2)) begin
      if (host_rx_ready_s !== 1'b0 || host_tx_valid_s !== 1'b0)
        fail("host_rx_ready or host_tx_valid high while the host side is in reset");
      if (host_tx_data_s !== '0)
        fail("host_tx_data not zero while the host side is in reset");
    end
  end

  //----------------------------------------------------------------------------
  // Port rules
  //----------------------------------------------------------------------------
  aud_out0_held: assert property (@(posedge clk) disable iff (!edge_checks_on || core_reset_window)
                                  (aud_out0_valid && !aud_out_ready[0]) |=> (aud_out0_valid && $stable(aud_out0_data)))
    else fail("aud_out0 valid dropped or data changed before the transfer");

  aud_out1_held: assert property (@(posedge clk) disable iff (!edge_checks_on || core_reset_window)
                                  (aud_out1_valid && !aud_out_ready[1]) |=> (aud_out1_valid && $stable(aud_out1_data)))
    else fail("aud_out1 valid dropped or data changed before the transfer");

  host_tx_held: assert property (@(posedge host_clk)
                                 disable iff (!edge_checks_on || core_reset_window || host_reset_window)
                                 (host_tx_valid && !host_tx_ready) |=> (host_tx_valid && $stable(host_tx_data)))
    else fail("host_tx valid dropped or data changed before the transfer");

  //----------------------------------------------------------------------------
  // Host link, words to the block
  //----------------------------------------------------------------------------
  logic [31:0] host_send_queue[$];
  int          host_gap_percent    = 10;
  bit          host_send_now       = 1'b0;
  longint      host_words_accepted = 0;
  bit          host_log_on         = 1'b0;
  logic [31:0] host_log_words[$];
  int          host_log_epochs[$];

  always @(posedge host_clk) begin
    if (host_rx_valid && host_rx_ready_s) begin
      host_words_accepted++;
      if (host_log_on) begin
        host_log_words.push_back(host_rx_data);
        host_log_epochs.push_back(core_epoch);
      end
    end

    if (!host_rx_valid || host_rx_ready_s) begin
      if (host_send_queue.size() != 0 && (host_send_now || $urandom_range(99) >= host_gap_percent)) begin
        host_rx_data  <= host_send_queue.pop_front();
        host_rx_valid <= 1'b1;
        host_send_now = 1'b0;
      end else begin
        host_rx_data  <= $urandom();
        host_rx_valid <= 1'b0;
      end
    end
  end

  task automatic send_packet(logic [3:0] kind, int address, logic [31:0] payload[$]);
    host_send_queue.push_back(header(kind, payload.size(), address));
    foreach (payload[i]) host_send_queue.push_back(payload[i]);
  endtask

  task automatic send_request(logic [3:0] kind, int address, int length);
    host_send_queue.push_back(header(kind, length, address));
  endtask

  task automatic wait_host_sent();
    while (host_send_queue.size() != 0 || host_rx_valid) @(posedge host_clk);
  endtask

  //----------------------------------------------------------------------------
  // Host link, packets from the block
  //----------------------------------------------------------------------------
  int          host_tx_ready_percent = 80;
  int          host_tx_take_limit    = -1;
  HostPacket   rx_packet             = null;
  HostPacket   rx_last               = null;
  HostPacket   reply_queue[$];
  logic [31:0] mailbox_out_words[$];

  function automatic void finish_packet();
    if (rx_packet.kind() == PKT_VOID) begin
      if (rx_last == null) fail("VOID packet with no packet before it");
      else if (rx_last.kind() == PKT_MAILBOX) void'(mailbox_out_words.pop_back());
    end
    if (rx_packet.kind() == PKT_MAILBOX) mailbox_out_words.push_back(rx_packet.words[0]);
    else reply_queue.push_back(rx_packet);
    rx_last   = rx_packet;
    rx_packet = null;
  endfunction

  function automatic void receive_word(logic [31:0] word);
    if (rx_packet == null) begin
      if (word[31:28] !== 4'hA || !(word[27:24] inside {PKT_STATUS, PKT_CFG_DATA, PKT_DATA_DATA,
                                                         PKT_MAILBOX, PKT_VOID}))
        fail($sformatf("framing: %08h is not a packet header", word));
      rx_packet = new(word);
      if ((word[27:24] == PKT_STATUS || word[27:24] == PKT_MAILBOX) && word[23:16] != 8'd1)
        fail($sformatf("framing: header %08h must have length 1", word));
      if (word[27:24] == PKT_VOID && word[23:16] != 8'd0)
        fail($sformatf("framing: VOID header %08h must have length 0", word));
      if (rx_packet.length() == 0) finish_packet();
    end else begin
      rx_packet.words.push_back(word);
      if (rx_packet.words.size() == rx_packet.length()) finish_packet();
    end
  endfunction

  always @(posedge host_clk) begin
    if (!host_rst_n) begin
      rx_packet = null;
      rx_last   = null;
    end else if (host_tx_valid_s && host_tx_ready) begin
      if (host_tx_take_limit > 0) host_tx_take_limit--;
      receive_word(host_tx_data_s);
    end

    if (!host_rst_n || host_tx_take_limit == 0) host_tx_ready <= 1'b0;
    else host_tx_ready <= ($urandom_range(99) < host_tx_ready_percent);
  end

  task automatic next_reply(output HostPacket packet, input string what);
    realtime limit;
    limit = $realtime + REPLY_TIMEOUT_NS;
    while (reply_queue.size() == 0) begin
      @(posedge host_clk);
      if ($realtime > limit) begin
        fail($sformatf("no packet from the block while waiting for %s", what));
        packet = new(32'h0);
        return;
      end
    end
    packet = reply_queue.pop_front();
  endtask

  task automatic expect_reply(logic [3:0] kind, int length, int address, string what,
                              output HostPacket packet);
    next_reply(packet, what);
    if (packet.kind() != kind)
      fail($sformatf("%s: got packet %08h, expected type %0h", what, packet.head, kind));
    if (packet.length() != length)
      fail($sformatf("%s: packet %08h has length %0d, expected %0d", what, packet.head, packet.length(), length));
    if ((kind == PKT_CFG_DATA || kind == PKT_DATA_DATA) && packet.address() != address)
      fail($sformatf("%s: packet %08h has address %0h, expected %0h", what, packet.head, packet.address(), address));
  endtask

  task automatic expect_no_packet(string what);
    if (reply_queue.size() != 0)
      fail($sformatf("%s: unexpected packet %08h", what, reply_queue[0].head));
  endtask

  //----------------------------------------------------------------------------
  // Audio inputs
  //----------------------------------------------------------------------------
  logic [31:0] audio_in_queue [2][$];
  int          audio_in_gap_percent = 30;
  bit          audio_in_withdraw    = 1'b0;
  bit          audio_in_now [2];

  initial begin
    for (int s = 0; s < 2; s++) begin
      aud_in_data[s]   = '0;
      aud_in_valid[s]  = 1'b0;
      audio_in_now[s]  = 1'b0;
      aud_out_ready[s] = 1'b0;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : audio_source
    always @(posedge clk) begin
      if (aud_in_valid[s] && aud_in_ready_s[s]) audio_in_taken[s].push_back(aud_in_data[s]);

      // A source reset with the core may drop its word
      if (audio_in_withdraw && !rst_n) begin
        aud_in_data[s]  <= $urandom();
        aud_in_valid[s] <= 1'b0;
      end else if (!aud_in_valid[s] || aud_in_ready_s[s]) begin
        if (audio_in_queue[s].size() != 0 && (audio_in_now[s] || $urandom_range(99) >= audio_in_gap_percent)) begin
          aud_in_data[s]  <= audio_in_queue[s].pop_front();
          aud_in_valid[s] <= 1'b1;
          audio_in_now[s] = 1'b0;
        end else begin
          aud_in_data[s]  <= $urandom();
          aud_in_valid[s] <= 1'b0;
        end
      end
    end
  end

  //----------------------------------------------------------------------------
  // Audio outputs
  //----------------------------------------------------------------------------
  localparam int READY_RANDOM  = 0;
  localparam int READY_ALWAYS  = 1;
  localparam int READY_DELAYED = 2;

  localparam int COMPARE_NONE = 0;
  localparam int COMPARE_LIST = 1;
  localparam int COMPARE_ECHO = 2;

  logic [31:0] audio_out_expect [2][$];
  int          audio_out_mode    [2];
  int          audio_out_compare [2];
  int          audio_out_ready_percent = 70;

  initial begin
    for (int s = 0; s < 2; s++) begin
      audio_out_mode[s]    = READY_RANDOM;
      audio_out_compare[s] = COMPARE_NONE;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : audio_sink
    always @(posedge clk) begin
      if (aud_out_valid_s[s] && aud_out_ready[s]) begin
        int index;
        index = audio_out_seen[s].size();
        if (audio_out_compare[s] == COMPARE_LIST) begin
          if (index >= audio_out_expect[s].size())
            fail($sformatf("aud_out%0d word %0d (%08h) is one more than expected", s, index, aud_out_data_s[s]));
          else
            check_equal(aud_out_data_s[s], audio_out_expect[s][index], $sformatf("aud_out%0d word %0d", s, index));
        end else if (audio_out_compare[s] == COMPARE_ECHO) begin
          if (index >= audio_in_taken[s].size())
            fail($sformatf("aud_out%0d word %0d (%08h) appeared before its input", s, index, aud_out_data_s[s]));
          else
            check_equal(aud_out_data_s[s], audio_in_taken[s][index], $sformatf("aud_out%0d echo word %0d", s, index));
        end
        audio_out_seen[s].push_back(aud_out_data_s[s]);
      end

      case (audio_out_mode[s])
        READY_ALWAYS:  aud_out_ready[s] <= 1'b1;
        READY_DELAYED: aud_out_ready[s] <= aud_out_valid_s[s];
        default:       aud_out_ready[s] <= ($urandom_range(99) < audio_out_ready_percent);
      endcase
    end
  end

  //----------------------------------------------------------------------------
  // Configuration and memory access over the host link
  //----------------------------------------------------------------------------
  task automatic cfg_write(int index, logic [31:0] value);
    logic [31:0] payload[$];
    payload.push_back(value);
    send_packet(PKT_CFG_WRITE, index, payload);
  endtask

  task automatic cfg_read(int index, int count, output logic [31:0] values[$]);
    HostPacket packet;
    send_request(PKT_CFG_READ, index, count);
    expect_reply(PKT_CFG_DATA, count, index, "CFG_DATA", packet);
    values = packet.words;
  endtask

  task automatic write_words(logic [3:0] kind, int first, int wrap, logic [31:0] words[$]);
    logic [31:0] payload[$];
    for (int done = 0; done < words.size(); done += MAX_PAYLOAD) begin
      payload.delete();
      for (int i = done; i < words.size() && i < done + MAX_PAYLOAD; i++) payload.push_back(words[i]);
      send_packet(kind, (first + done) % wrap, payload);
    end
  endtask

  task automatic read_data(int first, int count, output logic [31:0] words[$]);
    HostPacket packet;
    int        length;
    words.delete();
    for (int done = 0; done < count; done += MAX_PAYLOAD) begin
      length = (count - done) < MAX_PAYLOAD ? (count - done) : MAX_PAYLOAD;
      send_request(PKT_DATA_READ, (first + done) % DATA_WORDS, length);
    end
    for (int done = 0; done < count; done += MAX_PAYLOAD) begin
      length = (count - done) < MAX_PAYLOAD ? (count - done) : MAX_PAYLOAD;
      expect_reply(PKT_DATA_DATA, length, (first + done) % DATA_WORDS, "DATA_DATA", packet);
      foreach (packet.words[i]) words.push_back(packet.words[i]);
    end
  endtask

  //----------------------------------------------------------------------------
  // STATUS word
  //----------------------------------------------------------------------------
  localparam int EVENT_NONE     = 0;
  localparam int EVENT_RESET    = 1 << STATUS_AFTER_RST;
  localparam int EVENT_REFUSED  = 1 << STATUS_REFUSED;
  localparam int EVENT_PROTOCOL = 1 << STATUS_PROTOCOL;

  // Cause and IRQ are compared only while halted, because a run may change them
  function automatic void check_status(logic [31:0] status, bit running, int cause, int events, string what);
    if (status[31:16] !== STATUS_ID)
      fail($sformatf("%s: STATUS %08h lacks the identifier %04h", what, status, STATUS_ID));
    if (lanes_seen == 0) begin
      lanes_seen = int'(status[15:12]);
      $display("STATUS reports LANES %0d", lanes_seen);
      if (lanes_seen < 1 || lanes_seen > 6)
        fail($sformatf("%s: STATUS %08h gives LANES %0d, outside 1 to 6", what, status, lanes_seen));
    end
    if (int'(status[15:12]) != lanes_seen)
      fail($sformatf("%s: STATUS %08h changed LANES", what, status));
    if (status[11:8] !== 4'(events >> 8))
      fail($sformatf("%s: STATUS %08h has event bits %0h, expected %0h", what, status, status[11:8], events >> 8));
    if (status[STATUS_RUNNING] !== running || status[STATUS_HALTED] !== !running)
      fail($sformatf("%s: STATUS %08h, expected %s", what, status, running ? "running" : "halted"));
    if (!running) begin
      if (int'(status[7:4]) != cause)
        fail($sformatf("%s: STATUS %08h has halt cause %0d, expected %0d", what, status, status[7:4], cause));
      if (status[STATUS_ERROR] !== (cause >= 2 && cause <= 5))
        fail($sformatf("%s: STATUS %08h has the wrong error bit for cause %0d", what, status, cause));
      if (status[STATUS_IRQ] !== sts_irq)
        fail($sformatf("%s: STATUS %08h IRQ bit differs from sts_irq", what, status));
    end else if (status[STATUS_ERROR] !== 1'b0) begin
      fail($sformatf("%s: STATUS %08h has the error bit set while running", what, status));
    end
  endfunction

  task automatic expect_status(bit running, int cause, int events, string what);
    HostPacket packet;
    expect_reply(PKT_STATUS, 1, 0, what, packet);
    check_status(packet.words[0], running, cause, events, what);
  endtask

  // Halted core: status lines and every configuration register
  task automatic check_halted(int cause, int halt_pc, string what);
    logic [31:0] regs[$];
    @(posedge clk);
    if (sts_halt_s !== 1'b1 || sts_run_s !== 1'b0 || sts_err_s !== (cause >= 2 && cause <= 5))
      fail($sformatf("%s: sts_halt %b sts_run %b sts_err %b for halt cause %0d",
                     what, sts_halt_s, sts_run_s, sts_err_s, cause));
    cfg_read(CFG_CONTROL, 4, regs);
    check_equal(regs[CFG_CONTROL], 32'h0, {what, ": CONTROL"});
    check_status(regs[CFG_STATUS], 1'b0, cause, EVENT_NONE, {what, ": STATUS register"});
    if (halt_pc >= 0) check_equal(regs[CFG_HALT_PC], 32'(halt_pc), {what, ": HALT_PC"});
  endtask

  //----------------------------------------------------------------------------
  // Program control
  //----------------------------------------------------------------------------
  longint run_start_rises = 0;

  task automatic start_program(int start_pc);
    logic [31:0] regs[$];
    cfg_write(CFG_START_PC, 32'(start_pc));
    cfg_read(CFG_CONTROL, 4, regs);
    check_equal(regs[CFG_START_PC], 32'(start_pc), "START_PC before the start");
    if (regs[CFG_STATUS][STATUS_HALTED] !== 1'b1)
      fail($sformatf("STATUS %08h before the start is not halted", regs[CFG_STATUS]));
    cfg_write(CFG_CONTROL, 32'h1);
    wait_host_sent();
    run_start_rises = clk_rises;
  endtask

  task automatic wait_halt(int cause, string what);
    HostPacket packet;
    realtime   limit;
    limit = $realtime + HALT_TIMEOUT_NS;
    while (reply_queue.size() == 0) begin
      @(posedge host_clk);
      if ($realtime > limit) fail($sformatf("%s: no halt STATUS packet", what));
    end
    packet = reply_queue.pop_front();
    if (packet.kind() != PKT_STATUS)
      fail($sformatf("%s: got packet %08h while waiting for the halt", what, packet.head));
    check_status(packet.words[0], 1'b0, cause, EVENT_NONE, {what, ": halt STATUS packet"});
  endtask

  // Resynchronize after a reset with the RESYNC word in the first host_clk cycle
  task automatic resync_now();
    host_send_queue.push_front(RESYNC_WORD);
    host_send_now = 1'b1;
  endtask

  //----------------------------------------------------------------------------
  // Program memory fill
  //----------------------------------------------------------------------------
  // +pm_fill=random (+pm_fill_seed=N), +pm_fill=ones or +pm_fill=word
  // (+pm_fill_word=HEX) writes all 2,048 program words over the host link
  // before the run loads its own program, so that fetch past a program's
  // end reads known values. The words come from a generator of their own,
  // to leave the draws of the stimulus as they are.
  function automatic logic [31:0] next_fill_word(ref logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic fill_program_memory();
    string       mode;
    int unsigned seed;
    logic [31:0] state;
    logic [31:0] value;
    logic [31:0] words[$];

    if (!$value$plusargs("pm_fill=%s", mode)) return;
    if (!$value$plusargs("pm_fill_seed=%d", seed)) seed = 1;
    if (!$value$plusargs("pm_fill_word=%h", value)) value = 32'h0;
    state = 32'(seed) * 32'h9E37_79B9 ^ 32'h2545_F491;
    if (state == 0) state = 32'h2545_F491;

    for (int i = 0; i < PROGRAM_WORDS; i++) begin
      case (mode)
        "random": words.push_back(next_fill_word(state));
        "ones":   words.push_back(32'hFFFF_FFFF);
        "word":   words.push_back(value);
        default:  fail({"unknown program fill '", mode, "'"});
      endcase
    end
    $display("program memory filled: %s, seed %0d, word %08h", mode, seed, value);
    write_words(PKT_PROGRAM, 0, PROGRAM_WORDS, words);
    wait_host_sent();
  endtask

  //----------------------------------------------------------------------------
  // Power-up
  //----------------------------------------------------------------------------
  task automatic power_up();
    repeat (8) @(posedge host_clk);
    host_rst_n = 1'b1;
    while (clk_rises < 40) @(posedge clk);
    #(1.5);
    rst_n = 1'b1;
    wait (core_state == CORE_DOWN);
    edge_checks_on = 1'b1;
    wait (core_state == CORE_UP);
    resync_now();
    expect_status(1'b0, 0, EVENT_RESET, "STATUS after power-up");
    fill_program_memory();
  endtask

  //----------------------------------------------------------------------------
  // Test case files
  //----------------------------------------------------------------------------
  logic [31:0] manifest          [16];
  logic [31:0] case_program      [PROGRAM_WORDS];
  logic [31:0] case_data         [DATA_WORDS];
  logic [31:0] case_expect_data  [DATA_WORDS];
  logic [31:0] case_aud_in0      [STREAM_LIMIT];
  logic [31:0] case_aud_in1      [STREAM_LIMIT];
  logic [31:0] case_mbox_in      [STREAM_LIMIT];
  logic [31:0] case_expect_out0  [STREAM_LIMIT];
  logic [31:0] case_expect_out1  [STREAM_LIMIT];
  logic [31:0] case_expect_mbox  [STREAM_LIMIT];

  // The cases of the block, or those that a derivative's design file names by
  // the bench define ONAGADORI_CASES, built for the LANES that it reports
`ifndef ONAGADORI_CASES
`define ONAGADORI_CASES "tests/cases/"
`endif
  localparam string CASES_FOLDER = `ONAGADORI_CASES;

  function automatic string case_file(string name, string file);
    int handle;
    string path;
    path   = {CASES_FOLDER, name, "/", file};
    handle = $fopen(path, "r");
    if (handle == 0) fail({"cannot read ", path});
    else $fclose(handle);
    return path;
  endfunction

  task automatic load_case(string name);
    $readmemh(case_file(name, "manifest.hex"), manifest);
    foreach (manifest[i])
      if ($isunknown(manifest[i])) fail($sformatf("%s manifest word %0d is missing", name, i));
    if (manifest[0] > PROGRAM_WORDS) fail($sformatf("%s has %0d program words", name, manifest[0]));
    for (int i = 3; i <= 8; i++)
      if (manifest[i] > STREAM_LIMIT) fail($sformatf("%s manifest word %0d is %0d", name, i, manifest[i]));
    if (manifest[0] != 0) $readmemh(case_file(name, "program.hex"), case_program, 0, int'(manifest[0]) - 1);
    $readmemh(case_file(name, "data.hex"), case_data);
    $readmemh(case_file(name, "expect_data.hex"), case_expect_data);
    if (manifest[3] != 0) $readmemh(case_file(name, "aud_in0.hex"), case_aud_in0, 0, int'(manifest[3]) - 1);
    if (manifest[4] != 0) $readmemh(case_file(name, "aud_in1.hex"), case_aud_in1, 0, int'(manifest[4]) - 1);
    if (manifest[5] != 0) $readmemh(case_file(name, "mbox_in.hex"), case_mbox_in, 0, int'(manifest[5]) - 1);
    if (manifest[6] != 0)
      $readmemh(case_file(name, "expect_aud_out0.hex"), case_expect_out0, 0, int'(manifest[6]) - 1);
    if (manifest[7] != 0)
      $readmemh(case_file(name, "expect_aud_out1.hex"), case_expect_out1, 0, int'(manifest[7]) - 1);
    if (manifest[8] != 0)
      $readmemh(case_file(name, "expect_mbox_out.hex"), case_expect_mbox, 0, int'(manifest[8]) - 1);
    $display("case %s: %0d instructions, start %0h, LANES %0d, inputs %0d/%0d/%0d, outputs %0d/%0d/%0d",
             name, manifest[0], manifest[1] * 4, manifest[2], manifest[3], manifest[4], manifest[5],
             manifest[6], manifest[7], manifest[8]);
  endtask

  // Load data and program, arm the output checks, start and feed the inputs
  task automatic launch_case();
    logic [31:0] words[$];

    for (int i = 0; i < DATA_WORDS; i++) words.push_back(case_data[i]);
    write_words(PKT_DATA_WRITE, 0, DATA_WORDS, words);
    words.delete();
    for (int i = 0; i < int'(manifest[0]); i++) words.push_back(case_program[i]);
    write_words(PKT_PROGRAM, 0, PROGRAM_WORDS, words);

    for (int s = 0; s < 2; s++) begin
      audio_out_seen[s].delete();
      audio_out_expect[s].delete();
      audio_in_taken[s].delete();
      audio_in_queue[s].delete();
      audio_out_compare[s] = COMPARE_LIST;
    end
    for (int i = 0; i < int'(manifest[6]); i++) audio_out_expect[0].push_back(case_expect_out0[i]);
    for (int i = 0; i < int'(manifest[7]); i++) audio_out_expect[1].push_back(case_expect_out1[i]);
    mailbox_out_words.delete();

    start_program(int'(manifest[1]) * 4);

    for (int i = 0; i < int'(manifest[3]); i++) audio_in_queue[0].push_back(case_aud_in0[i]);
    for (int i = 0; i < int'(manifest[4]); i++) audio_in_queue[1].push_back(case_aud_in1[i]);
  endtask

  // Mailbox words in packets of one to four words
  task automatic send_mailbox_words();
    logic [31:0] payload[$];
    int next;
    next = 0;
    while (next < int'(manifest[5])) begin
      payload.delete();
      for (int n = $urandom_range(4, 1); n > 0 && next < int'(manifest[5]); n--) begin
        payload.push_back(case_mbox_in[next]);
        next++;
      end
      send_packet(PKT_MAILBOX_IN, 0, payload);
    end
  endtask

  // After the halt STATUS: outputs, mailbox, registers and memory image
  task automatic finish_case(string name);
    logic [31:0] words[$];
    int          measured_index;

    check_halted(int'(manifest[9]), int'(manifest[10]), name);
    if (lanes_seen != int'(manifest[2]))
      fail($sformatf("%s was built for LANES %0d, the block reports %0d", name, manifest[2], lanes_seen));

    for (int s = 0; s < 2; s++)
      if (audio_out_seen[s].size() != audio_out_expect[s].size())
        fail($sformatf("%s: aud_out%0d gave %0d words, expected %0d", name, s,
                       audio_out_seen[s].size(), audio_out_expect[s].size()));

    measured_index = (manifest[13] == 32'hFFFF_FFFF) ? -1 : int'(manifest[13]);
    if (mailbox_out_words.size() != int'(manifest[8]))
      fail($sformatf("%s: %0d mailbox words, expected %0d", name, mailbox_out_words.size(), manifest[8]));
    foreach (mailbox_out_words[i])
      if (i != measured_index)
        check_equal(mailbox_out_words[i], case_expect_mbox[i], $sformatf("%s mailbox word %0d", name, i));

    if (manifest[11][0]) begin
      read_data(0, DATA_WORDS, words);
      foreach (words[i]) check_equal(words[i], case_expect_data[i], $sformatf("%s data word %0d", name, i));
    end

    $display("FIGURE cycles %0d", clk_rises - run_start_rises);
    if (manifest[11][1]) begin
      real macs_per_cycle;
      if (measured_index < 0) fail($sformatf("%s is the workload but names no mcycle word", name));
      if (mailbox_out_words[measured_index] == 0) fail($sformatf("%s measured zero cycles", name));
      macs_per_cycle = real'(manifest[12]) / real'(mailbox_out_words[measured_index]);
      $display("%s inner loop: %0d MAC lane operations in %0d cycles", name, manifest[12],
               mailbox_out_words[measured_index]);
      $display("FIGURE fir_macs_per_cycle %0.4f", macs_per_cycle);
      $display("FIGURE mac_lanes %0d", lanes_seen);
    end
    expect_no_packet({name, " after the final checks"});
  endtask

  task automatic run_case(string name);
    load_case(name);
    power_up();
    launch_case();
    send_mailbox_words();
    wait_halt(int'(manifest[9]), name);
    finish_case(name);
  endtask

  `include "onagadori_tb_runs.svh"
  `include "onagadori_tb_control.svh"

  //----------------------------------------------------------------------------
  // Run selection
  //----------------------------------------------------------------------------
  initial begin : watchdog
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: run %s did not finish in %0.0f ns", test_name, WATCHDOG_NS));
  end

  initial begin : main
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("run %s", test_name);

    case (test_name)
      // DR-01: filter workload, steady inputs and outputs
      "fir": begin
        audio_out_mode[0]    = READY_ALWAYS;
        audio_out_mode[1]    = READY_ALWAYS;
        audio_in_gap_percent = 0;
        run_case("fir");
      end

      // DR-01 (pairing), DR-02 and DR-03 (loops), DR-05 (addressing),
      // DR-04 and DR-06 (conflicts)
      "isa", "pairing", "addressing", "conflicts", "loop_error":
        run_case(test_name);

      // Nested loops behind the loop case
      "loops": begin
        run_case("loops");
        run_nested_loops();
      end

      // DR-04: aud_out0 raises ready one cycle after valid and aud_out1 holds
      // ready high, so words pass in runs of consecutive transfers
      "audio": begin
        audio_out_mode[0] = READY_DELAYED;
        audio_out_mode[1] = READY_ALWAYS;
        run_case("audio");
      end

      "random":     run_random();
      // Host case, then halt cause, stop, mailbox wait and PROGRAM refusal
      "host": begin
        run_host();
        run_status_cause();
        run_stop_resume();
        run_mailbox_wait();
        run_program_refusal();
      end

      // DR-07 and DR-08
      "core_reset": run_core_reset();
      "host_reset": run_host_reset();

      default:      fail({"unknown run '", test_name, "'"});
    endcase

    repeat (4) @(posedge host_clk);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

endmodule
