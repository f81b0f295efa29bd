//==============================================================================
// onagadori_tb_runs.svh : host, reset and random runs
//==============================================================================

  //----------------------------------------------------------------------------
  // Shadow of data memory
  //----------------------------------------------------------------------------
  logic [31:0] shadow [DATA_WORDS];

  task automatic load_random_image();
    logic [31:0] words[$];
    for (int i = 0; i < DATA_WORDS; i++) begin
      shadow[i] = $urandom();
      words.push_back(shadow[i]);
    end
    write_words(PKT_DATA_WRITE, 0, DATA_WORDS, words);
  endtask

  task automatic write_region(int first, logic [31:0] words[$]);
    foreach (words[i]) shadow[(first + i) % DATA_WORDS] = words[i];
    write_words(PKT_DATA_WRITE, first, DATA_WORDS, words);
  endtask

  task automatic compare_image(logic [31:0] words[$], string what);
    foreach (words[i]) check_equal(words[i], shadow[i], $sformatf("%s: data word %0d", what, i));
  endtask

  // Writes in program order: each one either completed or left its word as
  // it was, every completed write comes before every other one, and no word
  // outside the list changed. The shadow then takes the read-back image.
  task automatic check_write_prefix(logic [31:0] image[$], int addresses[$], logic [31:0] values[$],
                                    string what, output int completed);
    bit listed [DATA_WORDS];
    completed = 0;
    foreach (addresses[i]) begin
      listed[addresses[i]] = 1'b1;
      if (image[addresses[i]] === values[i] && completed == i) begin
        completed++;
      end else if (image[addresses[i]] !== shadow[addresses[i]]) begin
        fail($sformatf("%s: word %0d is %08h, neither its old value %08h nor write %0d (%08h) in order",
                       what, addresses[i], image[addresses[i]], shadow[addresses[i]], i, values[i]));
      end
    end
    for (int i = 0; i < DATA_WORDS; i++)
      if (!listed[i]) check_equal(image[i], shadow[i], $sformatf("%s: data word %0d", what, i));
    for (int i = 0; i < DATA_WORDS; i++) shadow[i] = image[i];
  endtask

  //----------------------------------------------------------------------------
  // Echo program
  //----------------------------------------------------------------------------
  localparam int ECHO_FILL    = 128;
  localparam int ECHO_AUDIO   = 24;
  localparam int ECHO_MAILBOX = 4;

  int echo_fill    = ECHO_FILL;
  int echo_audio   = ECHO_AUDIO;
  int echo_mailbox = ECHO_MAILBOX;

  task automatic load_echo(int fill_count, int audio_count, int mailbox_count);
    logic [31:0] words[$];
    echo_fill    = fill_count;
    echo_audio   = audio_count;
    echo_mailbox = mailbox_count;
    echo_program(fill_count, audio_count, mailbox_count, words);
    write_words(PKT_PROGRAM, 0, PROGRAM_WORDS, words);
  endtask

  // Fresh values in every word that the program writes, so that a completed
  // store always differs from what it replaced
  task automatic prepare_echo(int trial);
    logic [31:0] words[$];
    for (int i = 0; i < echo_fill; i++) words.push_back(32'hC100_0000 | (trial << 16) | i);
    write_region(FILL_X_WORD, words);
    words.delete();
    for (int i = 0; i < echo_fill; i++) words.push_back(32'hC200_0000 | (trial << 16) | i);
    write_region(FILL_Y_WORD, words);
    words.delete();
    for (int i = 0; i < echo_audio; i++) words.push_back(32'hC300_0000 | (trial << 16) | i);
    write_region(ECHO_X_WORD, words);
  endtask

  function automatic logic [31:0] audio_word(int trial, int stream, int index);
    return 32'h0A00_0000 | (trial << 16) | (stream << 12) | index;
  endfunction

  task automatic start_echo(int trial, int feed_count);
    for (int s = 0; s < 2; s++) begin
      audio_in_queue[s].delete();
      for (int i = 0; i < feed_count; i++) audio_in_queue[s].push_back(audio_word(trial, s, i));
      audio_out_compare[s] = COMPARE_ECHO;
    end
    start_program(0);
  endtask

  // Image with the words of one region read back and the rest from the shadow
  task automatic read_region(int first, int count, ref logic [31:0] image[$]);
    logic [31:0] words[$];
    if (image.size() == 0) begin
      image.delete();
      for (int i = 0; i < DATA_WORDS; i++) image.push_back(shadow[i]);
    end
    read_data(first, count, words);
    foreach (words[i]) image[(first + i) % DATA_WORDS] = words[i];
  endtask

  task automatic read_echo_words(output logic [31:0] image[$]);
    image.delete();
    read_region(FILL_X_WORD, echo_fill, image);
    read_region(FILL_Y_WORD, echo_fill, image);
    read_region(ECHO_X_WORD, echo_audio, image);
  endtask

  // Stores of the echo program in program order, given the words it read
  task automatic echo_stores(logic [31:0] taken[$], output int addresses[$], output logic [31:0] values[$]);
    addresses.delete();
    values.delete();
    for (int k = 0; k < echo_fill; k++) begin
      addresses.push_back(FILL_X_WORD + k);
      values.push_back(FILL_VALUE);
      addresses.push_back(FILL_Y_WORD + k);
      values.push_back(FILL_VALUE);
    end
    for (int i = 0; i < echo_audio && i < taken.size(); i++) begin
      addresses.push_back(ECHO_X_WORD + i);
      values.push_back(taken[i]);
    end
  endtask

  //----------------------------------------------------------------------------
  // Core reset
  //----------------------------------------------------------------------------
  // rst_n falls offset_ns after a clk rising edge and rises the same offset
  // after the edge low_cycles later, so it spans exactly low_cycles edges.
  task automatic assert_core_reset(int low_cycles, real offset_ns, bit audio_access = 1'b1);
    @(posedge clk);
    #(offset_ns);
    rst_n = 1'b0;
    host_send_queue.delete();
    for (int s = 0; s < 2; s++) audio_in_queue[s].delete();
    repeat (low_cycles) @(posedge clk);
    #(offset_ns);
    rst_n = 1'b1;

    // first cycle after the release
    resync_now();
    if (audio_access) begin
      audio_in_now[0] = 1'b1;
      audio_in_now[1] = 1'b1;
      audio_in_queue[0].push_back(audio_word(255, 0, 0));
      audio_in_queue[1].push_back(audio_word(255, 1, 0));
    end
  endtask

  // After the release: the cut packet if any, then STATUS with bit 8. A
  // short rst_n pulse can end before the host side closes, and a word taken
  // then is lost, so RESYNC is sent again once the STATUS packet is in.
  task automatic core_reset_recovery(int resets_before, string what);
    while (core_resets_seen == resets_before || core_state != CORE_UP) @(posedge clk);
    expect_status(1'b0, 0, EVENT_RESET, {what, ": STATUS after the core reset"});
    host_send_queue.push_back(RESYNC_WORD);
    check_halted(0, -1, what);
  endtask

  task automatic random_core_offset(output real offset_ns);
    offset_ns = 1.0 + 0.5 * $urandom_range(5);
  endtask

  //----------------------------------------------------------------------------
  // Host reset
  //----------------------------------------------------------------------------
  bit expect_running = 1'b0;

  always @(posedge clk)
    if (expect_running && sts_run_s !== 1'b1)
      fail("the core stopped running during host link traffic or a host reset");

  task automatic wait_running(string what);
    repeat (200) begin
      @(posedge clk);
      if (sts_run_s === 1'b1) return;
    end
    fail({what, ": sts_run did not rise after the start"});
  endtask

  task automatic assert_host_reset(int low_cycles, real offset_ns);
    @(posedge host_clk);
    #(offset_ns);
    host_rst_n = 1'b0;
    host_send_queue.delete();
    repeat (low_cycles) @(posedge host_clk);
    #(offset_ns);
    host_rst_n = 1'b1;
  endtask

  //----------------------------------------------------------------------------
  // Run: host
  //----------------------------------------------------------------------------
  task automatic run_host();
    logic [31:0] regs[$];
    logic [31:0] words[$];
    logic [31:0] payload[$];
    HostPacket   packet;

    load_case("host");
    power_up();

    // every configuration register, including unused indices
    $display("configuration registers");
    cfg_read(0, 8, regs);
    check_equal(regs[CFG_CONTROL], 32'h0, "CONTROL after reset");
    check_status(regs[CFG_STATUS], 1'b0, 0, EVENT_NONE, "STATUS register after reset");
    for (int i = 4; i < 8; i++) check_equal(regs[i], 32'h0, $sformatf("configuration register %0d", i));
    cfg_write(5, 32'hFFFF_FFFF);
    cfg_write(CFG_STATUS, 32'hFFFF_FFFF);
    cfg_write(CFG_HALT_PC, 32'hFFFF_FFFF);
    cfg_write(CFG_START_PC, 32'hFFFF_FFFF);
    cfg_read(0, 8, regs);
    check_equal(regs[CFG_START_PC], 32'h0000_1FFC, "START_PC after writing all ones");
    check_equal(regs[5], 32'h0, "configuration register 5 after a write");
    check_status(regs[CFG_STATUS], 1'b0, 0, EVENT_NONE, "STATUS register after a write");
    cfg_read(0, 0, regs);

    // data write and read wrapping past word 4095, and empty reads
    $display("data access wrapping past word 4095");
    for (int i = 0; i < 4; i++) payload.push_back($urandom());
    send_packet(PKT_DATA_WRITE, DATA_WORDS - 2, payload);
    send_request(PKT_DATA_READ, DATA_WORDS - 2, 4);
    send_request(PKT_DATA_READ, 0, 2);
    send_request(PKT_DATA_READ, 7, 0);
    expect_reply(PKT_DATA_DATA, 4, DATA_WORDS - 2, "wrapped DATA_READ", packet);
    foreach (payload[i]) check_equal(packet.words[i], payload[i], $sformatf("wrapped data word %0d", i));
    expect_reply(PKT_DATA_DATA, 2, 0, "DATA_READ from word 0", packet);
    check_equal(packet.words[0], payload[2], "data word 0 after the wrap");
    check_equal(packet.words[1], payload[3], "data word 1 after the wrap");
    expect_reply(PKT_DATA_DATA, 0, 7, "empty DATA_READ", packet);

    // program write wrapping past index 2047, checked by running both words
    $display("program write wrapping past index 2047");
    payload.delete();
    payload.push_back(RV_EBREAK);
    payload.push_back(RV_EBREAK);
    send_packet(PKT_PROGRAM, PROGRAM_WORDS - 1, payload);
    start_program((PROGRAM_WORDS - 1) * 4);
    wait_halt(1, "ebreak at index 2047");
    check_halted(1, (PROGRAM_WORDS - 1) * 4, "ebreak at index 2047");
    start_program(0);
    wait_halt(1, "ebreak at index 0");
    check_halted(1, 0, "ebreak at index 0");

    // stop by the host, run while running and stop while halted
    $display("stop by the host");
    load_echo(400, 1, 1);
    start_program(0);
    wait_running("store run");
    repeat ($urandom_range(200, 50)) @(posedge clk);
    cfg_read(CFG_CONTROL, 4, regs);
    check_equal(regs[CFG_CONTROL], 32'h1, "CONTROL while running");
    check_status(regs[CFG_STATUS], 1'b1, 0, EVENT_NONE, "STATUS register while running");
    cfg_write(CFG_CONTROL, 32'h1);
    cfg_write(CFG_CONTROL, 32'h0);
    wait_halt(6, "stop by the host");
    check_halted(6, -1, "stop by the host");
    cfg_read(CFG_HALT_PC, 1, regs);
    if (regs[0] < FILL_PC || regs[0] > fill_end_pc(400))
      fail($sformatf("HALT_PC %08h after the stop is outside the store run", regs[0]));
    cfg_write(CFG_CONTROL, 32'h0);
    check_halted(6, int'(regs[0]), "stop while halted");

    // the case itself, with the packet errors while it runs
    // The case waits for its mailbox input, so it must be running once the
    // start has taken effect; a read may still meet the start itself.
    launch_case();
    for (int poll = 0; poll < 4; poll++) begin
      cfg_read(CFG_CONTROL, 1, regs);
      if (regs[0] === 32'h1) break;
    end
    if (regs[0] !== 32'h1)
      fail("the host case is not running before its mailbox input");

    // PROGRAM while running, with header-like words in its payload
    $display("PROGRAM while running, bad marker, unknown type");
    payload.delete();
    payload.push_back(RV_EBREAK);
    payload.push_back(RESYNC_WORD);
    payload.push_back(header(PKT_DATA_READ, 1, 0));
    payload.push_back(RV_EBREAK);
    send_packet(PKT_PROGRAM, manifest[1], payload);
    expect_status(1'b1, 0, EVENT_REFUSED, "STATUS after PROGRAM while running");
    payload.delete();
    send_packet(PKT_PROGRAM, manifest[1], payload);
    expect_status(1'b1, 0, EVENT_REFUSED, "STATUS after an empty PROGRAM while running");

    // bad marker, then words to discard, then RESYNC
    host_send_queue.push_back(32'h5500_0000);
    host_send_queue.push_back(header(PKT_CFG_READ, 1, 0));
    host_send_queue.push_back(32'h1234_5678);
    expect_status(1'b1, 0, EVENT_PROTOCOL, "STATUS after a bad marker");
    host_send_queue.push_back(RESYNC_WORD);
    cfg_read(CFG_CONTROL, 1, regs);
    check_equal(regs[0], 32'h1, "CONTROL after recovery from a bad marker");

    // unknown type
    host_send_queue.push_back(32'hA701_0000);
    host_send_queue.push_back(header(PKT_DATA_READ, 1, 0));
    expect_status(1'b1, 0, EVENT_PROTOCOL, "STATUS after an unknown type");
    host_send_queue.push_back(RESYNC_WORD);

    // run while running, reads while running, an empty mailbox packet
    cfg_write(CFG_CONTROL, 32'h1);
    send_request(PKT_DATA_READ, 0, 8);
    expect_reply(PKT_DATA_DATA, 8, 0, "DATA_READ while running", packet);
    words.delete();
    send_packet(PKT_MAILBOX_IN, 0, words);
    cfg_read(CFG_CONTROL, 4, regs);
    check_status(regs[CFG_STATUS], 1'b1, 0, EVENT_NONE, "STATUS register while the case runs");

    send_mailbox_words();
    wait_halt(int'(manifest[9]), "host");
    cfg_write(CFG_CONTROL, 32'h0);
    finish_case("host");

    transmit_order();
  endtask

  //----------------------------------------------------------------------------
  // Transmit order behind queued mailbox packets
  //----------------------------------------------------------------------------
  // The program writes MBOX_OUT six times, waits for one MBOX_IN word, writes
  // MBOX_OUT six more times and halts. The host takes nothing while each
  // group is written. Six packets fill the transmit FIFO and the framer's
  // output register, hold one in the packet writer and leave one waiting,
  // so a CFG_READ, and later the halt, arrive behind a waiting mailbox packet.
  localparam int ORDER_GROUP  = 6;
  localparam int ORDER_SETTLE = 200;

  task automatic release_after_mailbox(int mailbox_count, string what);
    realtime limit;
    host_tx_take_limit = -1;
    limit = $realtime + REPLY_TIMEOUT_NS;
    while (reply_queue.size() == 0) begin
      @(posedge host_clk);
      if ($realtime > limit) fail($sformatf("%s: no reply", what));
    end
    if (mailbox_out_words.size() != mailbox_count)
      fail($sformatf("%s: reply after %0d of %0d mailbox packets", what, mailbox_out_words.size(),
                     mailbox_count));
  endtask

  task automatic transmit_order();
    logic [31:0] words[$];
    logic [31:0] payload[$];
    HostPacket   packet;
    int          halt_pc;

    $display("transmit order behind queued mailbox packets");
    words.push_back(rv_lui(1, 20'h00004));
    for (int k = 0; k < 2 * ORDER_GROUP; k++) begin
      if (k == ORDER_GROUP) words.push_back(rv_lw(3, 1, 'h10));
      words.push_back(rv_addi(2, 0, 'h700 + k));
      words.push_back(rv_sw(2, 1, 'h14));
    end
    halt_pc = 4 * words.size();
    words.push_back(RV_EBREAK);
    write_words(PKT_PROGRAM, 0, PROGRAM_WORDS, words);
    cfg_write(CFG_START_PC, 32'h0);
    wait_host_sent();
    mailbox_out_words.delete();

    // a reply behind the first group, with the core waiting on MBOX_IN
    host_tx_take_limit = 0;
    cfg_write(CFG_CONTROL, 32'h1);
    wait_host_sent();
    wait_running("mailbox program");
    repeat (ORDER_SETTLE) @(posedge clk);
    send_request(PKT_CFG_READ, CFG_CONTROL, 4);
    wait_host_sent();
    repeat (ORDER_SETTLE) @(posedge clk);
    release_after_mailbox(ORDER_GROUP, "CFG_READ behind the mailbox");
    expect_reply(PKT_CFG_DATA, 4, CFG_CONTROL, "CFG_READ behind the mailbox", packet);
    check_equal(packet.words[CFG_CONTROL], 32'h1, "CONTROL behind the mailbox");
    check_status(packet.words[CFG_STATUS], 1'b1, 0, EVENT_NONE, "STATUS register behind the mailbox");

    // the halt and a reply behind the second group
    host_tx_take_limit = 0;
    payload.push_back(32'h0);
    send_packet(PKT_MAILBOX_IN, 0, payload);
    wait_host_sent();
    repeat (ORDER_SETTLE) @(posedge clk);
    if (sts_halt_s !== 1'b1) $display("mailbox program did not halt with the transmit path blocked");
    send_request(PKT_CFG_READ, CFG_CONTROL, 4);
    wait_host_sent();
    repeat (ORDER_SETTLE) @(posedge clk);
    release_after_mailbox(2 * ORDER_GROUP, "halt behind the mailbox");
    wait_halt(1, "mailbox program");
    expect_reply(PKT_CFG_DATA, 4, CFG_CONTROL, "CFG_READ behind the halt", packet);
    check_equal(packet.words[CFG_CONTROL], 32'h0, "CONTROL behind the halt");
    check_status(packet.words[CFG_STATUS], 1'b0, 1, EVENT_NONE, "STATUS register behind the halt");
    check_equal(packet.words[CFG_HALT_PC], 32'(halt_pc), "HALT_PC behind the halt");

    check_halted(1, halt_pc, "mailbox program");
    foreach (mailbox_out_words[k])
      check_equal(mailbox_out_words[k], 32'h700 + k, $sformatf("mailbox program word %0d", k));
    expect_no_packet("after the mailbox program");
  endtask

  //----------------------------------------------------------------------------
  // Run: random
  //----------------------------------------------------------------------------
  // The audio sources drop their words in the reset between the cases, so
  // that nothing from the first case reaches the second.
  task automatic run_random();
    int  resets;
    real offset;
    run_case("random1");
    load_case("random2");
    audio_in_withdraw = 1'b1;
    resets = core_resets_seen;
    random_core_offset(offset);
    assert_core_reset(4, offset, 1'b0);
    core_reset_recovery(resets, "reset between the random cases");
    audio_in_withdraw = 1'b0;
    launch_case();
    send_mailbox_words();
    wait_halt(int'(manifest[9]), "random2");
    finish_case("random2");
  endtask

  //----------------------------------------------------------------------------
  // Run: core_reset
  //----------------------------------------------------------------------------
  task automatic run_core_reset();
    logic [31:0] image[$];
    logic [31:0] values[$];
    logic [31:0] payload[$];
    int          addresses[$];
    int          completed;
    int          trial;
    int          resets;
    int          first_delay;
    longint      accepted;
    real         offset;
    HostPacket   packet;

    power_up();
    load_random_image();
    load_echo(ECHO_FILL, ECHO_AUDIO, ECHO_MAILBOX);
    trial = 1;

    // DR-07: reset on six successive cycles in the store run, where a store
    // is in E2 in every cycle. Each reset is checked on
    // the words that the program writes, and the final read of the whole
    // memory finds a write anywhere else.
    first_delay = $urandom_range(60, 20);
    for (int d = 0; d < 6; d++) begin
      prepare_echo(trial);
      start_echo(trial, ECHO_AUDIO);
      repeat (first_delay + d) @(posedge clk);
      resets = core_resets_seen;
      random_core_offset(offset);
      assert_core_reset(3, offset);
      core_reset_recovery(resets, "reset in the store loop");
      read_echo_words(image);
      echo_stores(audio_in_taken_before[0], addresses, values);
      check_write_prefix(image, addresses, values, "reset in the store loop", completed);
      $display("reset %0d clk cycles after the start: %0d of %0d stores done", first_delay + d,
               completed, addresses.size());
      trial++;
    end

    // DR-08: reset during audio traffic
    $display("core reset in audio traffic");
    prepare_echo(trial);
    start_echo(trial, ECHO_AUDIO);
    while (audio_out_seen[0].size() < 6) @(posedge clk);
    resets = core_resets_seen;
    random_core_offset(offset);
    assert_core_reset($urandom_range(5, 2), offset);
    core_reset_recovery(resets, "reset in audio traffic");
    read_echo_words(image);
    echo_stores(audio_in_taken_before[0], addresses, values);
    check_write_prefix(image, addresses, values, "reset in audio traffic", completed);
    if (completed < 2 * echo_fill)
      fail($sformatf("reset in audio traffic: only %0d stores completed before it", completed));
    trial++;

    // Reset after the host has taken two words of a reply of six data words
    $display("core reset in a reply");
    prepare_echo(trial);
    start_echo(trial, ECHO_AUDIO);
    while (audio_out_seen[0].size() < 3) @(posedge clk);
    wait (rx_packet == null);
    host_tx_take_limit = 2;
    send_request(PKT_DATA_READ, 100, 6);
    while (host_tx_take_limit != 0 || host_tx_valid_s !== 1'b1) @(posedge host_clk);
    resets = core_resets_seen;
    random_core_offset(offset);
    assert_core_reset(3, offset);
    while (core_resets_seen == resets) @(posedge clk);
    host_tx_take_limit = -1;
    expect_reply(PKT_DATA_DATA, 6, 100, "reply cut by a core reset", packet);
    check_equal(packet.words[0], shadow[100], "first word of the cut reply");
    for (int i = 1; i < 6; i++) check_equal(packet.words[i], 32'h0, $sformatf("cut reply word %0d", i));
    expect_reply(PKT_VOID, 0, 0, "VOID after the cut reply", packet);
    core_reset_recovery(resets, "reset in a reply");
    read_echo_words(image);
    echo_stores(audio_in_taken_before[0], addresses, values);
    check_write_prefix(image, addresses, values, "reset in a reply", completed);
    trial++;

    // Reset of one clk cycle while the host sends. The payload
    // holds RESYNC and DATA_READ headers, so a stale word left in the link
    // after the reset would bring an unexpected reply. The reset acts some
    // cycles after rst_n rises, so the words that the link took before then,
    // and no later ones, may have been written.
    payload.delete();
    for (int i = 0; i < 100; i++) begin
      payload.push_back(RESYNC_WORD);
      payload.push_back(header(PKT_DATA_READ, 1, 200 + i));
    end
    $display("core reset of one clk cycle while the host sends");
    wait_host_sent();
    host_log_words.delete();
    host_log_epochs.delete();
    host_log_on = 1'b1;
    send_packet(PKT_DATA_WRITE, 512, payload);
    while (host_log_words.size() < 40) @(posedge host_clk);
    resets = core_resets_seen;
    random_core_offset(offset);
    assert_core_reset(1, offset);
    core_reset_recovery(resets, "reset of one clk cycle");
    host_log_on = 1'b0;
    addresses.delete();
    values.delete();
    for (int i = 1; i < host_log_words.size() && i <= payload.size(); i++)
      if (host_log_epochs[i] != core_epoch) begin
        addresses.push_back(512 + i - 1);
        values.push_back(host_log_words[i]);
      end
    image.delete();
    read_region(512, payload.size(), image);
    check_write_prefix(image, addresses, values, "reset of one clk cycle", completed);
    $display("reset of one clk cycle: %0d of %0d data words taken before it were written", completed,
             addresses.size());
    expect_no_packet("after the reset of one clk cycle");

    // The same with the receive FIFO full: a mailbox packet longer than
    // MBOX_IN stalls the receive engine while the core runs. The echo
    // program is started without audio input to keep the core running,
    // because a halted core has the words discarded. It waits on AUD_IN0
    // and never reaches its MBOX_IN loop.
    payload.delete();
    for (int i = 0; i < 20; i++) begin
      payload.push_back(RESYNC_WORD);
      payload.push_back(header(PKT_DATA_READ, 1, 300 + i));
    end
    start_echo(trial, 0);
    accepted = host_words_accepted;
    send_packet(PKT_MAILBOX_IN, 0, payload);
    for (int wait_cycles = 0; host_words_accepted < accepted + 12 || host_rx_ready_s !== 1'b0; wait_cycles++) begin
      if (wait_cycles > 2000) fail("host_rx_ready did not fall with MBOX_IN full");
      @(posedge host_clk);
    end
    repeat (20) @(posedge host_clk);
    resets = core_resets_seen;
    random_core_offset(offset);
    assert_core_reset(1, offset);
    core_reset_recovery(resets, "reset of one clk cycle with the receive FIFO full");
    expect_no_packet("after the reset with the receive FIFO full");
    trial++;

    // DR-07: rst_n falls at every 0.5 ns of a host_clk period during traffic
    $display("core reset swept over a host_clk period");
    for (int step = 0; step < 25; step++) begin
      start_echo(trial, ECHO_AUDIO);
      repeat ($urandom_range(40, 5)) @(posedge clk);
      resets = core_resets_seen;
      @(posedge host_clk);
      #(0.1 + 0.5 * step);
      rst_n = 1'b0;
      host_send_queue.delete();
      for (int s = 0; s < 2; s++) audio_in_queue[s].delete();
      repeat (3) @(posedge clk);
      #(1.5);
      rst_n = 1'b1;
      resync_now();
      while (core_resets_seen == resets || core_state != CORE_UP) @(posedge clk);
      expect_status(1'b0, 0, EVENT_RESET, $sformatf("STATUS after sweep reset %0d", step));
      host_send_queue.push_back(RESYNC_WORD);
    end
    trial++;

    // program memory kept: the echo program runs to completion unchanged
    $display("echo program to completion after the resets");
    prepare_echo(trial);
    start_echo(trial, ECHO_AUDIO);
    payload.delete();
    for (int i = 0; i < ECHO_MAILBOX; i++) payload.push_back(32'h3A11_0000 | i);
    mailbox_out_words.delete();
    send_packet(PKT_MAILBOX_IN, 0, payload);
    wait_halt(1, "echo after the resets");
    check_halted(1, echo_halt_pc(echo_fill), "echo after the resets");
    for (int s = 0; s < 2; s++)
      if (audio_out_seen[s].size() != ECHO_AUDIO)
        fail($sformatf("echo after the resets: aud_out%0d gave %0d words", s, audio_out_seen[s].size()));
    if (mailbox_out_words.size() != ECHO_MAILBOX) fail("echo after the resets: mailbox words missing");
    foreach (mailbox_out_words[i]) check_equal(mailbox_out_words[i], payload[i], $sformatf("mailbox word %0d", i));
    echo_stores(audio_in_taken[0], addresses, values);
    foreach (addresses[i]) shadow[addresses[i]] = values[i];
    read_data(0, DATA_WORDS, image);
    compare_image(image, "echo after the resets");

    // a test case to completion after one more reset, which also empties
    // the audio input FIFOs of the echo words left over
    load_case("audio");
    audio_in_withdraw = 1'b1;
    resets = core_resets_seen;
    random_core_offset(offset);
    assert_core_reset(2, offset, 1'b0);
    core_reset_recovery(resets, "reset before the audio case");
    audio_in_withdraw = 1'b0;
    launch_case();
    send_mailbox_words();
    wait_halt(int'(manifest[9]), "audio after the resets");
    finish_case("audio");
    $display("core resets seen: %0d", core_resets_seen);
  endtask

  //----------------------------------------------------------------------------
  // Run: host_reset
  //----------------------------------------------------------------------------
  // DR-08: one packet of every kind after a host reset, the mailbox first
  logic [31:0] host_mailbox_sent[$];

  task automatic every_packet_kind(int region, logic [31:0] cut_payload[$], int cut_sent, string what);
    logic [31:0] regs[$];
    logic [31:0] payload[$];
    logic [31:0] fresh[$];
    int          completed;
    HostPacket   packet;

    payload.push_back(32'h3B00_0000 | host_mailbox_sent.size());
    host_mailbox_sent.push_back(payload[0]);
    send_packet(PKT_MAILBOX_IN, 0, payload);
    cfg_write(CFG_START_PC, 32'h0);
    cfg_read(CFG_CONTROL, 4, regs);
    check_equal(regs[CFG_CONTROL], 32'h1, {what, ": CONTROL"});
    check_status(regs[CFG_STATUS], 1'b1, 0, EVENT_NONE, {what, ": STATUS register"});

    payload.delete();
    payload.push_back(RESYNC_WORD);
    payload.push_back(header(PKT_DATA_READ, 1, 5));
    send_packet(PKT_PROGRAM, 2000, payload);
    expect_status(1'b1, 0, EVENT_REFUSED, {what, ": STATUS after PROGRAM"});

    // the interrupted data write: a prefix of it, and nothing else there
    send_request(PKT_DATA_READ, region, cut_payload.size());
    expect_reply(PKT_DATA_DATA, cut_payload.size(), region, {what, ": DATA_READ"}, packet);
    completed = 0;
    foreach (cut_payload[i]) begin
      if (packet.words[i] === cut_payload[i] && completed == i && i < cut_sent) completed++;
      else check_equal(packet.words[i], shadow[region + i], $sformatf("%s: data word %0d", what, region + i));
    end
    foreach (packet.words[i]) shadow[region + i] = packet.words[i];

    for (int i = 0; i < 8; i++) fresh.push_back($urandom());
    write_region(region + cut_payload.size(), fresh);
    send_request(PKT_DATA_READ, region + cut_payload.size(), 8);
    expect_reply(PKT_DATA_DATA, 8, region + cut_payload.size(), {what, ": DATA_READ of a new write"}, packet);
    foreach (fresh[i]) check_equal(packet.words[i], fresh[i], $sformatf("%s: new data word %0d", what, i));
    expect_no_packet(what);
  endtask

  task automatic run_host_reset();
    logic [31:0] payload[$];
    logic [31:0] image[$];
    logic [31:0] regs[$];
    int          addresses[$];
    logic [31:0] values[$];
    longint      accepted;
    int          region;
    real         offset;

    power_up();
    load_random_image();
    load_echo(16, 64, 6);
    prepare_echo(1);
    audio_in_gap_percent = 85;
    start_echo(1, echo_audio - 1);
    wait_running("echo program");
    expect_running = 1'b1;
    region = 600;

    // reset in the payload, then right after the header, of a data write
    for (int cut = 0; cut < 2; cut++) begin
      payload.delete();
      for (int i = 0; i < 64; i++) payload.push_back(32'h4D00_0000 | (cut << 16) | i);
      wait_host_sent();
      accepted = host_words_accepted;
      send_packet(PKT_DATA_WRITE, region, payload);
      while (host_words_accepted < accepted + (cut == 0 ? 20 : 1)) @(posedge host_clk);
      offset = 0.3 + 0.5 * $urandom_range(20);
      assert_host_reset($urandom_range(6, 3), offset);
      accepted = host_words_accepted - accepted;
      resync_now();
      $display("host reset %s", cut == 0 ? "in a data write" : "after a data write header");
      every_packet_kind(region, payload, int'(accepted),
                        cut == 0 ? "host reset in a data write" : "host reset after a header");
      region += 100;
    end

    // reset in a reply, then right after a reply header
    for (int cut = 0; cut < 2; cut++) begin
      wait (rx_packet == null);
      send_request(PKT_DATA_READ, 0, 200);
      while (rx_packet == null || rx_packet.words.size() < (cut == 0 ? 10 : 0)) @(posedge host_clk);
      offset = 0.3 + 0.5 * $urandom_range(20);
      assert_host_reset($urandom_range(6, 3), offset);
      resync_now();
      payload.delete();
      $display("host reset %s", cut == 0 ? "in a reply" : "after a reply header");
      every_packet_kind(region, payload, 0, cut == 0 ? "host reset in a reply" : "host reset after a reply header");
      region += 100;
    end

    // DR-07: host_rst_n falls at every 0.5 ns of a clk period, in a reply
    $display("host reset swept over a clk period");
    for (int step = 0; step < 16; step++) begin
      wait (rx_packet == null);
      send_request(PKT_DATA_READ, 0, 200);
      while (rx_packet == null) @(posedge host_clk);
      @(posedge clk);
      #(0.1 + 0.5 * step);
      host_rst_n = 1'b0;
      host_send_queue.delete();
      repeat (3) @(posedge host_clk);
      #(0.7);
      host_rst_n = 1'b1;
      resync_now();
      cfg_read(CFG_CONTROL, 1, regs);
      check_equal(regs[0], 32'h1, $sformatf("CONTROL after sweep host reset %0d", step));
      expect_no_packet($sformatf("after sweep host reset %0d", step));
    end

    // release the last audio words; the program echoes the mailbox and halts
    $display("echo program to completion after the host resets");
    payload.delete();
    for (int i = host_mailbox_sent.size(); i < echo_mailbox; i++) begin
      payload.push_back(32'h3B00_0000 | i);
      host_mailbox_sent.push_back(payload[payload.size() - 1]);
    end
    if (payload.size() != 0) send_packet(PKT_MAILBOX_IN, 0, payload);
    wait_host_sent();
    expect_running = 1'b0;
    for (int s = 0; s < 2; s++) audio_in_queue[s].push_back(audio_word(1, s, echo_audio - 1));
    wait_halt(1, "echo across host resets");
    check_halted(1, echo_halt_pc(echo_fill), "echo across host resets");
    for (int s = 0; s < 2; s++)
      if (audio_out_seen[s].size() != echo_audio)
        fail($sformatf("echo across host resets: aud_out%0d gave %0d words", s, audio_out_seen[s].size()));
    if (mailbox_out_words.size() != host_mailbox_sent.size())
      fail($sformatf("echo across host resets: %0d mailbox words, expected %0d",
                     mailbox_out_words.size(), host_mailbox_sent.size()));
    foreach (mailbox_out_words[i])
      check_equal(mailbox_out_words[i], host_mailbox_sent[i], $sformatf("mailbox word %0d", i));
    echo_stores(audio_in_taken[0], addresses, values);
    foreach (addresses[i]) shadow[addresses[i]] = values[i];
    read_data(0, DATA_WORDS, image);
    compare_image(image, "echo across host resets");
  endtask
