//==============================================================================
// onagadori_tb_control.svh : halt cause, stop, loop, mailbox and PROGRAM runs
//==============================================================================

  //----------------------------------------------------------------------------
  // Common steps
  //----------------------------------------------------------------------------
  // STATUS word of a core whose IRQ register is clear
  function automatic logic [31:0] status_word(bit running, int cause, int events);
    logic error;
    error = !running && cause >= 2 && cause <= 5;
    return {STATUS_ID, 4'(lanes_seen), 4'(events >> 8), 4'(cause), 1'b0, error, !running, running};
  endfunction

  // These checks run behind one of the case runs, so each starts from a
  // core reset, which clears the core as power-up does but keeps both
  // memories
  task automatic restart_core();
    int resets;
    resets = core_resets_seen;
    assert_core_reset(4, 1.0, 1'b0);
    core_reset_recovery(resets, "restart");
  endtask

  task automatic load_program(int pc, logic [31:0] words[$]);
    write_words(PKT_PROGRAM, pc / 4, PROGRAM_WORDS, words);
  endtask

  // Every run starts from a memory of ebreak words, because words behind a
  // program read as X and can make its halt unknown
  task automatic fill_with_ebreak();
    logic [31:0] words[$];
    repeat (PROGRAM_WORDS) words.push_back(RV_EBREAK);
    load_program(0, words);
  endtask

  task automatic run_program(int pc, int cause, string what);
    start_program(pc);
    wait_halt(cause, what);
  endtask

  // A reply that does not come in time is given as a packet of one zero word
  task automatic reply_within(realtime limit_ns, output HostPacket packet, output bit arrived);
    realtime limit;
    limit = $realtime + limit_ns;
    while (reply_queue.size() == 0 && $realtime < limit) @(posedge host_clk);
    arrived = reply_queue.size() != 0;
    if (arrived) begin
      packet = reply_queue.pop_front();
    end else begin
      packet = new(32'h0);
      packet.words.push_back(32'h0);
    end
  endtask

  task automatic read_halt_pc(output int halt_pc);
    logic [31:0] regs[$];
    cfg_read(CFG_HALT_PC, 1, regs);
    halt_pc = int'(regs[0]);
  endtask

  //----------------------------------------------------------------------------
  // Run: status_cause
  //----------------------------------------------------------------------------
  localparam int MISALIGNED_PC  = 'h040;
  localparam int ILLEGAL_PC     = 'h050;
  localparam int OUTSIDE_PC     = 'h060;
  localparam int BREAK_PC       = 'h070;
  localparam int COUNT_LOOP_PC  = 'h100;
  localparam int COUNT_HALT_PC  = 'h110;
  localparam int STRAIGHT_HALT  = 'h24C;
  localparam int STRAIGHT_LIMIT = 19;

  task automatic load_cause_programs();
    logic [31:0] words[$];

    words = '{rv_lw(5, 0, 2)};
    load_program(MISALIGNED_PC, words);
    words = '{RV_ECALL};
    load_program(ILLEGAL_PC, words);
    words = '{rv_lui(5, 20'h00005), rv_lw(6, 5, 0)};
    load_program(OUTSIDE_PC, words);
    words = '{RV_EBREAK};
    load_program(BREAK_PC, words);

    // 600 passes of a counted loop
    words = '{rv_addi(1, 0, 300), rv_addi(1, 1, 300), rv_addi(1, 1, -1), rv_bne(1, 0, -4), RV_EBREAK};
    load_program(COUNT_LOOP_PC, words);

    // addi run, entered from its end back to run n of them
    words.delete();
    for (int i = 0; i < STRAIGHT_LIMIT; i++) words.push_back(rv_addi(10 + i % 8, 10 + i % 8, 1));
    words.push_back(RV_EBREAK);
    load_program(STRAIGHT_HALT - 4 * STRAIGHT_LIMIT, words);
    wait_host_sent();
  endtask

  task automatic halt_with_cause(int cause);
    string what;
    what = $sformatf("status_cause: halt with cause %0d", cause);
    case (cause)
      1: run_program(BREAK_PC, 1, what);
      2: run_program(ILLEGAL_PC, 2, what);
      3: run_program(MISALIGNED_PC, 3, what);
      4: run_program(OUTSIDE_PC, 4, what);
      6: begin
        start_program(COUNT_LOOP_PC);
        cfg_write(CFG_CONTROL, 32'h0);
        wait_halt(6, what);
      end
      default: fail($sformatf("status_cause: no program halts with cause %0d", cause));
    endcase
  endtask

  task automatic run_status_cause();
    logic [31:0] regs[$];
    logic [31:0] payload[$];
    logic [31:0] running_word;
    logic [31:0] halted_word;
    int          causes[$];
    int          halts;
    bit          halted_seen;
    string       what;
    HostPacket   packet;

    restart_core();
    fill_with_ebreak();
    load_cause_programs();

    // a long run read while running, and a PROGRAM refused meanwhile
    causes = '{3, 2, 4, 6, 1};
    foreach (causes[c]) begin
      halt_with_cause(causes[c]);
      start_program(COUNT_LOOP_PC);
      what = $sformatf("status_cause: STATUS read while running after a halt with cause %0d", causes[c]);
      cfg_read(CFG_STATUS, 1, regs);
      check_equal(regs[0], status_word(1'b1, causes[c], EVENT_NONE), what);
      @(posedge clk);
      if (sts_run_s !== 1'b1 || sts_err_s !== 1'b0)
        fail($sformatf("%s: sts_run %b sts_err %b, expected 1 and 0", what, sts_run_s, sts_err_s));

      payload = '{RV_EBREAK, RV_EBREAK};
      send_packet(PKT_PROGRAM, 'h300 / 4, payload);
      what = $sformatf("status_cause: STATUS of a PROGRAM refused while running after a halt with cause %0d",
                       causes[c]);
      expect_reply(PKT_STATUS, 1, 0, what, packet);
      check_equal(packet.words[0], status_word(1'b1, causes[c], EVENT_REFUSED), what);
      wait_halt(1, "status_cause: counted loop");
      check_halted(1, COUNT_HALT_PC, "status_cause: counted loop");
    end

    // four reads right behind the start of a short run
    host_gap_percent = 0;
    causes = '{3, 4};
    foreach (causes[c]) begin
      running_word = status_word(1'b1, causes[c], EVENT_NONE);
      halted_word  = status_word(1'b0, 1, EVENT_NONE);
      for (int n = 0; n <= STRAIGHT_LIMIT; n++) begin
        halt_with_cause(causes[c]);
        cfg_write(CFG_START_PC, 32'(STRAIGHT_HALT - 4 * n));
        cfg_write(CFG_CONTROL, 32'h1);
        repeat (4) send_request(PKT_CFG_READ, CFG_STATUS, 1);

        halts       = 0;
        halted_seen = 1'b0;
        for (int reply = 0; reply < 5; reply++) begin
          what = $sformatf("status_cause: %0d addi after a halt with cause %0d", n, causes[c]);
          next_reply(packet, what);
          if (packet.kind() == PKT_STATUS) begin
            check_equal(packet.words[0], halted_word, {what, ", halt STATUS packet"});
            halts++;
          end else if (packet.kind() == PKT_CFG_DATA && packet.length() == 1) begin
            if (packet.words[0] !== running_word && packet.words[0] !== halted_word)
              fail($sformatf("%s: STATUS read behind the start is %08h, expected %08h (running, last cause) or %08h (halted, cause 1)",
                             what, packet.words[0], running_word, halted_word));
            if (halted_seen && packet.words[0] === running_word)
              fail($sformatf("%s: STATUS read %08h shows running after a read that showed the halt", what,
                             packet.words[0]));
            if (packet.words[0] === halted_word) halted_seen = 1'b1;
          end else begin
            fail($sformatf("%s: unexpected packet %08h", what, packet.head));
          end
        end
        if (halts != 1) fail($sformatf("%s: %0d halt STATUS packets, expected 1", what, halts));
        check_halted(1, STRAIGHT_HALT, what);
      end
    end
    host_gap_percent = 10;
  endtask

  //----------------------------------------------------------------------------
  // Run: stop_resume
  //----------------------------------------------------------------------------
  // Each pass calls a routine at 0x128 and skips a count-0 loop, and pairs an
  // addi ahead of the jal, the loop, the routine's jalr and the taken bne.
  // The stop comes at every host_clk cycle of a sweep, and the registers at
  // the stop must name HALT_PC as a place in program order.
  localparam int STOP_CLEAR_PC   = 'h080;
  localparam int STOP_DUMP_PC    = 'h0C0;
  localparam int STOP_LOOP_PC    = 'h100;
  localparam int STOP_EBREAK_PC  = 'h124;
  localparam int STOP_ROUTINE_PC = 'h128;
  localparam int STOP_DUMP       = 'h700;
  localparam int STOP_PASSES     = 8;
  localparam int STOP_DELAYS     = 72;

  localparam int STOP_REGISTERS [11] = '{5, 6, 7, 8, 9, 10, 11, 12, 13, 26, 27};
  localparam int ROUTINE_REGISTERS [3] = '{7, 8, 13};

  string stop_trace_keys[$];
  int    stop_trace_pcs[$];

  function automatic void stop_program(int routine_length, ref logic [31:0] words[$]);
    words.delete();
    words.push_back(rv_addi(5, 5, 1));
    words.push_back(rv_jal(26, STOP_ROUTINE_PC - 'h104));
    words.push_back(rv_addi(6, 6, 1));
    words.push_back(rv_addi(9, 9, 3));
    words.push_back(rv_addi(11, 11, 1));
    words.push_back(dsp_loop(27, 1));
    words.push_back(rv_addi(10, 10, 1));
    words.push_back(rv_addi(12, 12, 1));
    words.push_back(rv_bne(5, 20, STOP_LOOP_PC - 'h120));
    words.push_back(RV_EBREAK);

    // routine
    for (int i = 0; i < routine_length; i++)
      words.push_back(rv_addi(ROUTINE_REGISTERS[i], ROUTINE_REGISTERS[i], 1));
    words.push_back(rv_jalr(0, 26, 0));
  endfunction

  task automatic load_stop_helpers();
    logic [31:0] words[$];
    foreach (STOP_REGISTERS[i]) words.push_back(rv_addi(STOP_REGISTERS[i], 0, 0));
    words.push_back(rv_addi(20, 0, STOP_PASSES));
    words.push_back(RV_EBREAK);
    load_program(STOP_CLEAR_PC, words);

    words.delete();
    foreach (STOP_REGISTERS[i]) words.push_back(rv_sw(STOP_REGISTERS[i], 0, STOP_DUMP + 4 * i));
    words.push_back(RV_EBREAK);
    load_program(STOP_DUMP_PC, words);
  endtask

  function automatic string register_key(logic [31:0] values[$]);
    string key;
    key = "";
    foreach (values[i]) key = {key, $sformatf(" %0h", values[i])};
    return key;
  endfunction

  function automatic void trace_step(ref logic [31:0] x[32], input int pc);
    logic [31:0] values[$];
    foreach (STOP_REGISTERS[i]) values.push_back(x[STOP_REGISTERS[i]]);
    stop_trace_keys.push_back(register_key(values));
    stop_trace_pcs.push_back(pc);
  endfunction

  // Program order: each instruction's pc with the registers before it, the
  // last entry being the ebreak
  function automatic void trace_stop_program(int routine_length);
    logic [31:0] x[32];
    int          pc;
    foreach (x[i]) x[i] = '0;
    stop_trace_keys.delete();
    stop_trace_pcs.delete();
    for (int pass = 1; pass <= STOP_PASSES; pass++) begin
      trace_step(x, 'h100);
      x[5]++;
      trace_step(x, 'h104);
      x[26] = 'h108;
      pc = STOP_ROUTINE_PC;
      for (int i = 0; i < routine_length; i++) begin
        trace_step(x, pc);
        x[ROUTINE_REGISTERS[i]]++;
        pc += 4;
      end
      trace_step(x, pc);
      trace_step(x, 'h108);
      x[6]++;
      trace_step(x, 'h10C);
      x[9] += 3;
      trace_step(x, 'h110);
      x[11]++;
      trace_step(x, 'h114);
      trace_step(x, 'h11C);
      x[12]++;
      trace_step(x, 'h120);
    end
    trace_step(x, STOP_EBREAK_PC);
  endfunction

  task automatic dump_stop_registers(output logic [31:0] values[$]);
    run_program(STOP_DUMP_PC, 1, "stop_resume: register dump");
    read_data(STOP_DUMP / 4, $size(STOP_REGISTERS), values);
  endtask

  task automatic compare_final(logic [31:0] values[$], string what);
    if (register_key(values) != stop_trace_keys[stop_trace_keys.size() - 1])
      fail($sformatf("%s: registers x5-x13, x26, x27 are%s, expected%s", what, register_key(values),
                     stop_trace_keys[stop_trace_keys.size() - 1]));
  endtask

  task automatic stop_trial(int routine_length, int delay);
    logic [31:0] values[$];
    string       what;
    string       allowed;
    string       key;
    int          halt_pc;
    int          cause;
    bit          found;
    HostPacket   packet;

    what = $sformatf("stop_resume: routine of %0d, stop %0d host_clk cycles after the start", routine_length, delay);
    run_program(STOP_CLEAR_PC, 1, "stop_resume: register clear");
    start_program(STOP_LOOP_PC);
    repeat (delay) @(posedge host_clk);
    cfg_write(CFG_CONTROL, 32'h0);

    // a late stop finds the run at its ebreak
    next_reply(packet, what);
    if (packet.kind() != PKT_STATUS) fail($sformatf("%s: got packet %08h, expected the halt", what, packet.head));
    cause = int'(packet.words[0][7:4]);
    if (cause != 1) cause = 6;
    check_status(packet.words[0], 1'b0, cause, EVENT_NONE, {what, ": halt STATUS packet"});
    read_halt_pc(halt_pc);
    dump_stop_registers(values);
    key = register_key(values);

    allowed = "";
    found   = 1'b0;
    foreach (stop_trace_keys[i])
      if (stop_trace_keys[i] == key && (cause == 6 || stop_trace_pcs[i] == STOP_EBREAK_PC)) begin
        allowed = {allowed, $sformatf(" %03h", stop_trace_pcs[i])};
        if (stop_trace_pcs[i] == halt_pc) found = 1'b1;
      end
    if (allowed == "") allowed = " (none)";
    if (!found)
      fail($sformatf("%s: HALT_PC %03h is not the first instruction not completed; x5 %0d, x7 %0d, x26 %03h allow only%s",
                     what, halt_pc, values[0], values[2], values[9], allowed));

    if (cause == 6) begin
      run_program(halt_pc, 1, {what, ", resumed from HALT_PC"});
      read_halt_pc(halt_pc);
      check_equal(32'(halt_pc), 32'(STOP_EBREAK_PC), {what, ", resumed run's HALT_PC"});
      dump_stop_registers(values);
      compare_final(values, $sformatf("%s, resumed from HALT_PC", what));
    end
  endtask

  task automatic run_stop_resume();
    logic [31:0] words[$];
    logic [31:0] values[$];
    int          halt_pc;

    restart_core();
    fill_with_ebreak();
    load_stop_helpers();
    host_gap_percent = 0;
    for (int length = 2; length <= 3; length++) begin
      stop_program(length, words);
      load_program(STOP_LOOP_PC, words);
      trace_stop_program(length);

      // without a stop
      run_program(STOP_CLEAR_PC, 1, "stop_resume: register clear");
      run_program(STOP_LOOP_PC, 1, "stop_resume: run without a stop");
      read_halt_pc(halt_pc);
      check_equal(32'(halt_pc), 32'(STOP_EBREAK_PC), "stop_resume: HALT_PC of the run without a stop");
      dump_stop_registers(values);
      compare_final(values, "stop_resume: run without a stop");

      for (int delay = 0; delay < STOP_DELAYS; delay++) stop_trial(length, delay);
    end
    host_gap_percent = 10;
  endtask

  //----------------------------------------------------------------------------
  // Run: nested_loops
  //----------------------------------------------------------------------------
  // An outer loop counted by x27 holds a loopi and then a second loop. Nops
  // or dependent addi ahead of it move its fetch alignment and pairing phase.
  localparam int NEST_CLEAR_PC = 'h000;
  localparam int NEST_PC       = 'h400;
  localparam int NEST_STORE    = 'h600;
  localparam int NEST_PREFIX   = 12;

  localparam int NEST_REGISTERS [11] = '{1, 2, 3, 4, 5, 6, 8, 9, 10, 11, 12};

  function automatic void nested_program(int prefix, bit dependent, int outer_count, bit tail_loop,
                                         ref logic [31:0] words[$]);
    words.delete();
    words.push_back(rv_lui(28, 20'h00001));
    words.push_back(rv_addi(28, 28, -2048));
    words.push_back(rv_sw(0, 28, 32));
    words.push_back(rv_sw(0, 28, 32));
    words.push_back(rv_addi(27, 0, outer_count));
    repeat (prefix) words.push_back(dependent ? rv_addi(12, 12, 1) : RV_NOP);

    // outer loop of ten instructions
    words.push_back(dsp_loop(27, 10));
    words.push_back(dsp_loopi(3, 2));
    words.push_back(rv_addi(1, 1, 1));
    words.push_back(rv_addi(2, 2, 1));
    words.push_back(rv_addi(3, 3, 1));
    words.push_back(rv_addi(5, 5, 1));
    words.push_back(dsp_loop(27, 1));
    words.push_back(rv_addi(6, 6, 1));
    words.push_back(rv_addi(8, 8, 1));
    words.push_back(rv_addi(9, 9, 1));
    words.push_back(rv_addi(3, 3, 1));
    words.push_back(rv_addi(10, 10, 1));

    if (tail_loop) begin
      words.push_back(dsp_loopi(1, 1));
      words.push_back(rv_addi(11, 11, 1));
    end
    foreach (NEST_REGISTERS[i]) words.push_back(rv_sw(NEST_REGISTERS[i], 0, NEST_STORE + 4 * i));
    words.push_back(RV_EBREAK);
  endfunction

  function automatic int nested_expected(int register, int prefix, bit dependent, int outer_count, bit tail_loop);
    case (register)
      1, 2:    return 3 * outer_count;
      3:       return 2 * outer_count;
      5, 8, 9: return outer_count;
      6:       return outer_count * outer_count;
      10:      return 1;
      11:      return tail_loop ? 1 : 0;
      12:      return dependent ? prefix : 0;
      default: return 0;
    endcase
  endfunction

  task automatic nested_trial(int prefix, bit dependent, int outer_count, bit tail_loop);
    logic [31:0] words[$];
    logic [31:0] values[$];
    logic [31:0] expected;
    string       what;
    string       filler;
    string       tail;
    int          ebreak_pc;
    int          halt_pc;
    HostPacket   packet;

    filler = dependent ? "dependent addi" : "nops";
    tail   = tail_loop ? ", loopi 1 behind" : "";
    what   = $sformatf("nested_loops: outer count %0d, %0d %s ahead%s", outer_count, prefix, filler, tail);
    nested_program(prefix, dependent, outer_count, tail_loop, words);
    load_program(NEST_PC, words);
    ebreak_pc = NEST_PC + 4 * (words.size() - 1);
    run_program(NEST_CLEAR_PC, 1, "nested_loops: register clear");

    start_program(NEST_PC);
    next_reply(packet, what);
    if (packet.kind() != PKT_STATUS || packet.words[0] !== status_word(1'b0, 1, EVENT_NONE)) begin
      read_halt_pc(halt_pc);
      fail($sformatf("%s: halt STATUS %08h at %03h, expected the ebreak (%08h at %03h)", what, packet.words[0],
                     halt_pc, status_word(1'b0, 1, EVENT_NONE), ebreak_pc));
    end
    read_halt_pc(halt_pc);
    check_equal(32'(halt_pc), 32'(ebreak_pc), {what, ": HALT_PC"});

    read_data(NEST_STORE / 4, $size(NEST_REGISTERS), values);
    foreach (NEST_REGISTERS[i]) begin
      expected = 32'(nested_expected(NEST_REGISTERS[i], prefix, dependent, outer_count, tail_loop));
      if (values[i] !== expected)
        fail($sformatf("%s: x%0d is %0d, expected %0d (the outer body runs %0d times)", what, NEST_REGISTERS[i],
                       values[i], expected, outer_count));
    end
  endtask

  task automatic run_nested_loops();
    logic [31:0] words[$];

    restart_core();
    fill_with_ebreak();
    foreach (NEST_REGISTERS[i]) words.push_back(rv_addi(NEST_REGISTERS[i], 0, 0));
    words.push_back(RV_EBREAK);
    load_program(NEST_CLEAR_PC, words);

    for (int tail_loop = 0; tail_loop < 2; tail_loop++)
      for (int dependent = 0; dependent < 2; dependent++)
        for (int prefix = 0; prefix < NEST_PREFIX; prefix++)
          nested_trial(prefix, dependent[0], 2, tail_loop[0]);
    for (int prefix = 0; prefix < 4; prefix++) nested_trial(prefix, 1'b0, 3, 1'b1);
  endtask

  //----------------------------------------------------------------------------
  // Run: mailbox_wait
  //----------------------------------------------------------------------------
  localparam int MAILBOX_READER_PC   = 'h100;
  localparam int MAILBOX_READS       = 9;
  localparam int MAILBOX_READER_HALT = MAILBOX_READER_PC + 4 * (1 + 2 * MAILBOX_READS);
  localparam int MAILBOX_SPIN_PC     = 'h200;
  localparam int MAILBOX_COUNT_PC    = 'h300;
  localparam int MAILBOX_STORE       = 'h700;
  localparam int MAILBOX_DEPTH       = 8;
  localparam int MAILBOX_WAIT_CYCLES = 65536;
  localparam realtime MAILBOX_REPLY_NS = 50_000.0;

  task automatic load_mailbox_programs();
    logic [31:0] words[$];
    words.push_back(rv_lui(1, 20'h00004));
    for (int i = 0; i < MAILBOX_READS; i++) begin
      words.push_back(rv_lw(2, 1, 'h10));
      words.push_back(rv_sw(2, 0, MAILBOX_STORE + 4 * i));
    end
    words.push_back(RV_EBREAK);
    load_program(MAILBOX_READER_PC, words);
    words = '{rv_jal(0, 0)};
    load_program(MAILBOX_SPIN_PC, words);
    words = '{rv_addi(1, 0, 500), rv_addi(1, 1, -1), rv_bne(1, 0, -4), RV_EBREAK};
    load_program(MAILBOX_COUNT_PC, words);
    wait_host_sent();
  endtask

  function automatic void mailbox_words(int first, int count, ref logic [31:0] words[$]);
    words.delete();
    for (int i = 0; i < count; i++) words.push_back(32'h3C00_0000 | ((first + i) << 8) | i);
  endfunction

  // The reader waits for its ninth word, which one more packet brings
  task automatic finish_reader(logic [31:0] taken[$], string what);
    logic [31:0] payload[$];
    logic [31:0] values[$];
    mailbox_words(250, 1, payload);
    send_packet(PKT_MAILBOX_IN, 0, payload);
    wait_halt(1, what);
    check_halted(1, MAILBOX_READER_HALT, what);
    read_data(MAILBOX_STORE / 4, MAILBOX_READS, values);
    for (int i = 0; i < MAILBOX_DEPTH; i++)
      check_equal(values[i], taken[i], $sformatf("%s: MBOX_IN word %0d", what, i));
    check_equal(values[MAILBOX_DEPTH], payload[0], $sformatf("%s: MBOX_IN word %0d", what, MAILBOX_DEPTH));
  endtask

  task automatic halted_mailbox(int count, int last_cause);
    logic [31:0] payload[$];
    longint      accepted;
    bit          arrived;
    string       what;
    HostPacket   packet;

    what = $sformatf("mailbox_wait: %0d MAILBOX words to a halted core", count);
    wait_host_sent();
    accepted = host_words_accepted;
    mailbox_words(count * 16, count, payload);
    send_packet(PKT_MAILBOX_IN, 0, payload);
    cfg_write(CFG_START_PC, 32'(MAILBOX_READER_PC));
    cfg_write(CFG_CONTROL, 32'h1);
    send_request(PKT_CFG_READ, CFG_STATUS, 1);

    reply_within(MAILBOX_REPLY_NS, packet, arrived);
    if (!arrived)
      fail($sformatf("%s: no STATUS with bit 9 in %0.0f ns; the link took %0d of %0d words and host_rx_ready is %b, so START_PC, CONTROL and the STATUS read wait behind a word that MBOX_IN (%0d words) can never take",
                     what, MAILBOX_REPLY_NS, host_words_accepted - accepted, count + 6, host_rx_ready_s,
                     MAILBOX_DEPTH));
    else if (packet.kind() != PKT_STATUS)
      fail($sformatf("%s: got packet %08h, expected a STATUS with bit 9", what, packet.head));
    check_status(packet.words[0], 1'b0, last_cause, EVENT_REFUSED, {what, ": STATUS after the packet"});
    expect_reply(PKT_CFG_DATA, 1, CFG_STATUS, {what, ": STATUS read behind the start"}, packet);
    check_status(packet.words[0], 1'b1, 0, EVENT_NONE, {what, ": STATUS read behind the start"});
    finish_reader(payload, what);
  endtask

  task automatic run_mailbox_wait();
    logic [31:0] payload[$];
    longint      accepted;
    longint      taken_rises;
    longint      waited;
    int          refused;
    int          halts;
    bit          arrived;
    string       what;
    HostPacket   packet;

    restart_core();
    fill_with_ebreak();
    load_mailbox_programs();

    // A word that finds MBOX_IN full while the core is halted is dropped with
    // the rest of its packet, and the start behind it is taken
    halted_mailbox(MAILBOX_DEPTH + 1, 0);
    halted_mailbox(MAILBOX_DEPTH + 4, 1);

    // A word still waiting when the program halts is dropped too
    what = "mailbox_wait: nine MAILBOX words to a program that halts without reading MBOX_IN";
    start_program(MAILBOX_COUNT_PC);
    mailbox_words(50, MAILBOX_DEPTH + 1, payload);
    send_packet(PKT_MAILBOX_IN, 0, payload);
    send_request(PKT_CFG_READ, CFG_STATUS, 1);
    refused = 0;
    for (int reply = 0; reply < 2; reply++) begin
      reply_within(MAILBOX_REPLY_NS, packet, arrived);
      if (!arrived)
        fail($sformatf("%s: reply %0d is missing, expected the halt and a STATUS with bit 9", what, reply));
      else if (packet.kind() != PKT_STATUS)
        fail($sformatf("%s: reply %0d is %08h, expected the halt and a STATUS with bit 9", what, reply, packet.head));
      if (packet.words[0][STATUS_REFUSED] === 1'b1) refused++;
      check_status(packet.words[0], 1'b0, 1, packet.words[0][STATUS_REFUSED] ? EVENT_REFUSED : EVENT_NONE,
                   $sformatf("%s: STATUS packet %0d", what, reply));
    end
    if (refused != 1) fail($sformatf("%s: %0d STATUS packets with bit 9, expected 1", what, refused));
    expect_reply(PKT_CFG_DATA, 1, CFG_STATUS, {what, ": STATUS read behind the packet"}, packet);
    check_status(packet.words[0], 1'b0, 1, EVENT_NONE, {what, ": STATUS read behind the packet"});
    start_program(MAILBOX_READER_PC);
    finish_reader(payload, what);

    // A program that never reads MBOX_IN, stopped behind a packet that overfills it
    what = "mailbox_wait: nine MAILBOX words to a program that never reads MBOX_IN, then a stop";
    start_program(MAILBOX_SPIN_PC);
    wait_running(what);
    accepted = host_words_accepted;
    mailbox_words(100, MAILBOX_DEPTH + 1, payload);
    send_packet(PKT_MAILBOX_IN, 0, payload);
    cfg_write(CFG_CONTROL, 32'h0);
    send_request(PKT_CFG_READ, CFG_STATUS, 1);
    while (host_words_accepted < accepted + 1 + MAILBOX_DEPTH + 1) @(posedge host_clk);
    taken_rises = clk_rises;

    reply_within((MAILBOX_WAIT_CYCLES + 1024) * clk_period_ns, packet, arrived);
    waited = clk_rises - taken_rises;
    if (!arrived)
      fail($sformatf("%s: no reply %0d clk cycles after the ninth word; its wait must end within %0d cycles", what,
                     waited, MAILBOX_WAIT_CYCLES));
    else if (packet.kind() != PKT_STATUS)
      fail($sformatf("%s: got packet %08h, expected a STATUS with bit 9", what, packet.head));
    check_status(packet.words[0], 1'b1, 0, EVENT_REFUSED, {what, ": STATUS after the packet"});
    if (waited < MAILBOX_WAIT_CYCLES / 2 || waited > MAILBOX_WAIT_CYCLES + 512)
      fail($sformatf("%s: the ninth word was dropped %0d clk cycles after the link took it, expected about %0d",
                     what, waited, MAILBOX_WAIT_CYCLES));

    // the read may overtake the halt, which waits for the pipeline to drain
    halts = 0;
    for (int reply = 0; reply < 2; reply++) begin
      next_reply(packet, {what, ": halt and STATUS read"});
      if (packet.kind() == PKT_STATUS) begin
        check_status(packet.words[0], 1'b0, 6, EVENT_NONE, {what, ": halt STATUS packet"});
        halts++;
      end else if (packet.kind() == PKT_CFG_DATA && packet.length() == 1) begin
        check_status(packet.words[0], halts == 0 && packet.words[0][STATUS_RUNNING], 6, EVENT_NONE,
                     {what, ": STATUS read behind the stop"});
      end else begin
        fail($sformatf("%s: got packet %08h, expected the halt and CFG_DATA", what, packet.head));
      end
    end
    if (halts != 1) fail($sformatf("%s: %0d halt STATUS packets, expected 1", what, halts));

    // MBOX_IN kept the first eight words
    start_program(MAILBOX_READER_PC);
    finish_reader(payload, what);
  endtask

  //----------------------------------------------------------------------------
  // Run: program_refusal
  //----------------------------------------------------------------------------
  // A PROGRAM packet sent right behind the CONTROL write that starts a run
  // must be refused at every phase of the two clocks. host_clk and clk
  // return to one phase every 16 host_clk cycles.
  localparam int REFUSAL_LOOP_PC    = 'h200;
  localparam int REFUSAL_LOOP_HALT  = 'h20C;
  localparam int REFUSAL_ROUTINE_PC = 'h400;
  localparam int REFUSAL_HALT_PC    = 'h44C;
  localparam int REFUSAL_STORE      = 'h700;
  localparam int REFUSAL_PASSES     = 300;
  localparam int REFUSAL_TRIES      = 48;
  localparam int REFUSAL_PHASES     = 16;

  // 20 words: a sum of 17 steps, its store and the last word
  function automatic void refusal_routine(int step, int store, logic [31:0] last, ref logic [31:0] words[$]);
    words.delete();
    words.push_back(rv_addi(15, 0, 0));
    for (int i = 1; i <= 17; i++) words.push_back(rv_addi(15, 15, step * i));
    words.push_back(rv_sw(15, 0, store));
    words.push_back(last);
  endfunction

  task automatic run_program_refusal();
    logic [31:0] words[$];
    logic [31:0] fresh[$];
    logic [31:0] values[$];
    int          halt_pc;
    string       what;
    HostPacket   packet;

    restart_core();
    fill_with_ebreak();
    words = '{rv_addi(1, 0, REFUSAL_PASSES), rv_addi(1, 1, -1), rv_bne(1, 0, -4), RV_EBREAK};
    load_program(REFUSAL_LOOP_PC, words);
    refusal_routine(1, REFUSAL_STORE, RV_EBREAK, words);
    load_program(REFUSAL_ROUTINE_PC, words);
    words = '{32'h0, 32'h0};
    write_words(PKT_DATA_WRITE, REFUSAL_STORE / 4, DATA_WORDS, words);

    // the new routine stores elsewhere and ends in a misaligned load
    refusal_routine(2, REFUSAL_STORE + 4, rv_lw(0, 0, 1), fresh);

    for (int try_index = 0; try_index < REFUSAL_TRIES; try_index++) begin
      what = $sformatf("program_refusal: try %0d, PROGRAM right behind the CONTROL write that starts a run", try_index);
      wait_host_sent();
      host_gap_percent = try_index < 2 * REFUSAL_PHASES ? 0 : 10;
      while (host_rises % REFUSAL_PHASES != try_index % REFUSAL_PHASES) @(posedge host_clk);
      cfg_write(CFG_START_PC, 32'(REFUSAL_LOOP_PC));
      cfg_write(CFG_CONTROL, 32'h1);
      send_packet(PKT_PROGRAM, REFUSAL_ROUTINE_PC / 4, fresh);

      next_reply(packet, what);
      if (packet.kind() != PKT_STATUS || packet.words[0][STATUS_REFUSED] !== 1'b1)
        fail($sformatf("%s: first reply %08h %08h, expected a STATUS with bit 9 (refused)", what, packet.head,
                       packet.words.size() != 0 ? packet.words[0] : 32'h0));
      check_status(packet.words[0], 1'b1, 0, EVENT_REFUSED, {what, ": STATUS"});
      wait_halt(1, {what, ": halt"});
      check_halted(1, REFUSAL_LOOP_HALT, {what, ": halt"});

      // program memory unchanged
      run_program(REFUSAL_ROUTINE_PC, 1, {what, ": routine"});
      read_halt_pc(halt_pc);
      check_equal(32'(halt_pc), 32'(REFUSAL_HALT_PC), {what, ": routine's HALT_PC"});
      read_data(REFUSAL_STORE / 4, 2, values);
      check_equal(values[0], 32'd153, {what, ": routine's sum"});
      check_equal(values[1], 32'h0, {what, ": word that the new routine stores"});
    end
    host_gap_percent = 10;
  endtask
