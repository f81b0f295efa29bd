// ============================================================================
// tb_dsp_lsu.sv : load/store unit against a reference memory
// ============================================================================

`timescale 1ns/1ps

module tb_dsp_lsu;

  parameter int LANES  = 4;
  parameter int CYCLES = 20000;

  localparam int VW         = 16 * LANES;
  localparam int HOST_FIRST = 1024;
  localparam int HOST_WORDS = 256;
  localparam int HOST_LIMIT = 21;

  typedef struct packed {
    logic          valid;
    logic          write;
    logic          vector;
    logic [1:0]    size;
    logic          zero_extend;
    logic [15:0]   address;
    logic [VW-1:0] data;
    logic [VW-1:0] expected;
  } access_t;

  // --------------------------------------------------------------------------
  // Clock, reset and counters
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   passed = 0;
  int   failed = 0;
  int   cycle = 0;

  always #4 clk = ~clk;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Device under test and data banks
  // --------------------------------------------------------------------------
  logic                     sram_off = 1'b0;
  logic                     hold = 1'b0;
  logic                     stall;
  logic [1:0]               e1_valid = '0;
  logic [1:0]               e1_write = '0;
  logic [1:0]               e1_vector = '0;
  logic [1:0][1:0]          e1_size = '0;
  logic [1:0]               e1_unsigned = '0;
  logic [1:0][15:0]         e1_address = '0;
  logic [1:0][VW-1:0]       e1_write_data = '0;
  logic                     e1_slot1_older = 1'b0;
  logic [1:0][VW-1:0]       e4_read_data;
  logic                     io_valid;
  logic                     io_write;
  logic [2:0]               io_index;
  logic [31:0]              io_write_data;
  logic                     io_ready = 1'b0;
  logic [31:0]              io_read_data;
  logic                     host_valid = 1'b0;
  logic                     host_write = 1'b0;
  logic [11:0]              host_index = '0;
  logic [31:0]              host_write_data = '0;
  logic                     host_done;
  logic [31:0]              host_read_data;
  logic [7:0]               bank_enable;
  logic [7:0]               bank_write;
  logic [7:0][8:0]          bank_address;
  logic [7:0][31:0]         bank_write_data;
  logic [7:0][31:0]         bank_write_mask;
  logic [7:0][31:0]         bank_read_data;

  dsp_lsu #(
    .LANES (LANES)
  ) u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .sram_off        (sram_off),
    .hold            (hold),
    .stall           (stall),
    .e1_valid        (e1_valid),
    .e1_write        (e1_write),
    .e1_vector       (e1_vector),
    .e1_size         (e1_size),
    .e1_unsigned     (e1_unsigned),
    .e1_address      (e1_address),
    .e1_write_data   (e1_write_data),
    .e1_slot1_older  (e1_slot1_older),
    .e4_read_data    (e4_read_data),
    .io_valid        (io_valid),
    .io_write        (io_write),
    .io_index        (io_index),
    .io_write_data   (io_write_data),
    .io_ready        (io_ready),
    .io_read_data    (io_read_data),
    .host_valid      (host_valid),
    .host_write      (host_write),
    .host_index      (host_index),
    .host_write_data (host_write_data),
    .host_done       (host_done),
    .host_read_data  (host_read_data),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .bank_write_mask (bank_write_mask),
    .bank_read_data  (bank_read_data)
  );

  function automatic logic [31:0] initial_word(input int memory, input int word);
    logic [31:0] value;
    value = 32'h9e37_79b9 * (32'(memory) * 32'd4096 + 32'(word) + 32'd1);
    return value ^ (value >> 13);
  endfunction

  for (genvar b = 0; b < 8; b++) begin : g_bank
    dsp_sram_512x32 u_sram (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (bank_write_data[b]),
      .write_mask (bank_write_mask[b]),
      .read_data  (bank_read_data[b])
    );

    initial begin
      for (int row = 0; row < 512; row++) begin
        u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row] = initial_word(b / 4, 4 * row + b % 4);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reference memory
  // --------------------------------------------------------------------------
  logic [31:0] reference [4096];

  initial begin
    for (int m = 0; m < 2; m++) begin
      for (int w = 0; w < 2048; w++) begin
        reference[m * 2048 + w] = initial_word(m, w);
      end
    end
  end

  function automatic int word_of(input logic [15:0] address);
    return int'(address[13:2]);
  endfunction

  function automatic logic [15:0] read_half(input logic memory, input int half);
    logic [31:0] word;
    word = reference[{memory, 11'(half >> 1)}];
    return (half % 2 == 1) ? word[31:16] : word[15:0];
  endfunction

  task automatic write_half(input logic memory, input int half, input logic [15:0] value);
    if (half % 2 == 1) begin
      reference[{memory, 11'(half >> 1)}][31:16] = value;
    end else begin
      reference[{memory, 11'(half >> 1)}][15:0] = value;
    end
  endtask

  // I/O responder state: each index returns its own numbered sequence
  int             io_reads_expected [8];
  int             io_reads_done [8];
  logic [34:0]    io_writes_expected [$];

  function automatic logic [31:0] io_value(input int index, input int count);
    return {5'(index), 27'(count * 7 + 3)};
  endfunction

  // Program order effect of one access; loads get their expected value
  task automatic apply(inout access_t access);
    logic        memory;
    int          half;
    logic [31:0] word;
    logic [31:0] value;
    if (!access.valid) begin
      return;
    end
    if (access.address[14]) begin
      if (access.write) begin
        io_writes_expected.push_back({access.address[4:2], access.data[31:0]});
      end else begin
        access.expected = VW'(io_value(access.address[4:2], io_reads_expected[access.address[4:2]]));
        io_reads_expected[access.address[4:2]]++;
      end
      return;
    end
    memory = access.address[13];
    half   = int'(access.address[12:1]);
    if (access.vector) begin
      for (int i = 0; i < LANES; i++) begin
        if (access.write) begin
          write_half(memory, (half + i) % 4096, access.data[16*i +: 16]);
        end else begin
          access.expected[16*i +: 16] = read_half(memory, (half + i) % 4096);
        end
      end
      return;
    end
    word = reference[word_of(access.address)];
    if (access.write) begin
      value = access.data[31:0];
      case (access.size)
        2'd0: word[8*access.address[1:0] +: 8] = value[7:0];
        2'd1: word[16*access.address[1] +: 16] = value[15:0];
        default: word = value;
      endcase
      reference[word_of(access.address)] = word;
    end else begin
      case (access.size)
        2'd0: value = {{24{word[8*access.address[1:0] + 7] & ~access.zero_extend}}, word[8*access.address[1:0] +: 8]};
        2'd1: value = {{16{word[16*access.address[1] + 15] & ~access.zero_extend}}, word[16*access.address[1] +: 16]};
        default: value = word;
      endcase
      access.expected = VW'(value);
    end
  endtask

  // --------------------------------------------------------------------------
  // Request generation
  // --------------------------------------------------------------------------
  // Core words stay out of the host window so that the order between host
  // writes and core accesses never matters to the checks.
  function automatic int core_word();
    int word;
    do begin
      case ($urandom_range(3))
        0:       word = ($urandom_range(15) + 2040) % 2048;
        1:       word = $urandom_range(31) + 64;
        default: word = $urandom_range(2047);
      endcase
    end while (word + 4 > HOST_FIRST && word < HOST_FIRST + HOST_WORDS);
    return word;
  endfunction

  function automatic access_t scalar_access(input logic write, input logic memory, input int word);
    access_t access;
    access             = '0;
    access.valid       = 1'b1;
    access.write       = write;
    access.size        = 2'($urandom_range(2));
    access.zero_extend = 1'($urandom);
    access.address     = {2'b00, memory, 11'(word), 2'b00};
    case (access.size)
      2'd0:    access.address[1:0] = 2'($urandom);
      2'd1:    access.address[1]   = 1'($urandom);
      default: ;
    endcase
    for (int i = 0; i < VW / 16; i++) begin
      access.data[16*i +: 16] = 16'($urandom);
    end
    return access;
  endfunction

  function automatic access_t vector_access(input logic write, input logic memory, input int word);
    access_t access;
    access            = '0;
    access.valid      = 1'b1;
    access.write      = write;
    access.vector     = 1'b1;
    access.address    = {2'b00, memory, 11'(word), 1'($urandom), 1'b0};
    for (int i = 0; i < LANES; i++) begin
      access.data[16*i +: 16] = 16'($urandom);
    end
    return access;
  endfunction

  function automatic access_t io_access(input logic write, input int index);
    access_t access;
    access         = '0;
    access.valid   = 1'b1;
    access.write   = write;
    access.size    = 2'd2;
    access.address = 16'h4000 + 16'(4 * index);
    access.data    = VW'($urandom);
    return access;
  endfunction

  function automatic access_t random_access(input access_t other);
    logic memory;
    int   word;
    int   kind;
    memory = 1'($urandom);
    word   = core_word();
    if (other.valid && !other.address[14] && $urandom_range(2) == 0) begin
      memory = other.address[13];
      word   = (word_of(other.address) % 2048 + $urandom_range(6) + 2045) % 2048;
      if (word + 4 > HOST_FIRST && word < HOST_FIRST + HOST_WORDS) begin
        word = word_of(other.address) % 2048;
      end
    end
    kind = $urandom_range(19);
    if (kind < 5) begin
      return vector_access(1'b0, memory, word);
    end else if (kind < 9) begin
      return vector_access(1'b1, memory, word);
    end else if (kind < 12) begin
      return scalar_access(1'b0, memory, word);
    end else if (kind < 15) begin
      return scalar_access(1'b1, memory, word);
    end else if (kind < 17) begin
      return io_access(1'($urandom), $urandom_range(7));
    end
    return '0;
  endfunction

  // --------------------------------------------------------------------------
  // Pipeline model
  // --------------------------------------------------------------------------
  access_t stage_access [1:4][2];
  logic    stage_older [1:4];
  access_t directed [$];
  logic    directed_older [$];
  int      hold_percent = 20;
  int      io_wait_percent = 30;
  int      io_forced_wait = 0;
  bit      issuing = 1'b1;

  task automatic next_pair();
    access_t first;
    access_t second;
    if (directed.size() >= 2) begin
      stage_access[1][0] = directed.pop_front();
      stage_access[1][1] = directed.pop_front();
      stage_older[1]     = directed_older.pop_front();
      return;
    end
    stage_access[1][0] = '0;
    stage_access[1][1] = '0;
    stage_older[1]     = 1'($urandom);
    if (!issuing || $urandom_range(9) == 0) begin
      return;
    end
    first  = random_access('0);
    second = random_access(first);
    if ($urandom_range(1) == 0) begin
      stage_access[1][0] = first;
      stage_access[1][1] = second;
    end else begin
      stage_access[1][0] = second;
      stage_access[1][1] = first;
    end
  endtask

  task automatic drive_e1();
    for (int s = 0; s < 2; s++) begin
      e1_valid[s]      = stage_access[1][s].valid;
      e1_write[s]      = stage_access[1][s].write;
      e1_vector[s]     = stage_access[1][s].vector;
      e1_size[s]       = stage_access[1][s].size;
      e1_unsigned[s]   = stage_access[1][s].zero_extend;
      e1_address[s]    = stage_access[1][s].address;
      e1_write_data[s] = stage_access[1][s].data;
    end
    e1_slot1_older = stage_older[1];
  endtask

  function automatic bit pipeline_empty();
    for (int t = 1; t <= 4; t++) begin
      if (stage_access[t][0].valid || stage_access[t][1].valid) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Host requester
  // --------------------------------------------------------------------------
  int   host_percent = 10;
  int   host_start = 0;
  bit   host_directed = 1'b0;
  int   host_directed_index = 0;
  int   host_longest = 0;
  int   host_count = 0;

  task automatic drive_host();
    int word;
    if (host_valid || sram_off) begin
      return;
    end
    if (host_directed) begin
      host_directed   = 1'b0;
      host_valid      = 1'b1;
      host_write      = 1'b0;
      host_index      = 12'(host_directed_index);
      host_start      = cycle;
      return;
    end
    if ($urandom_range(99) >= host_percent) begin
      return;
    end
    word            = HOST_FIRST + $urandom_range(HOST_WORDS - 1);
    host_valid      = 1'b1;
    host_write      = 1'($urandom);
    host_index      = {1'($urandom), 11'(word)};
    host_write_data = $urandom;
    host_start      = cycle;
  endtask

  // --------------------------------------------------------------------------
  // I/O responder
  // --------------------------------------------------------------------------
  assign io_read_data = io_value(int'(io_index), io_reads_done[io_index]);

  task automatic drive_io();
    if (io_forced_wait > 0 && io_valid) begin
      io_forced_wait--;
      io_ready = 1'b0;
    end else begin
      io_ready = ($urandom_range(99) >= io_wait_percent);
    end
  endtask

  // --------------------------------------------------------------------------
  // Edge checks
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    bit advance;
    cycle++;
    if (rst_n) begin
      advance = !(hold || stall);

      // loads in E4 hold their result in every cycle there
      for (int s = 0; s < 2; s++) begin
        if (stage_access[4][s].valid && !stage_access[4][s].write) begin
          check(e4_read_data[s] == stage_access[4][s].expected,
                $sformatf("slot %0d load at %h read %h, expected %h", s,
                          stage_access[4][s].address, e4_read_data[s], stage_access[4][s].expected));
        end
      end

      // I/O transfers in program order, each exactly once
      if (io_valid && io_ready) begin
        if (io_write) begin
          if (io_writes_expected.size() == 0) begin
            check(1'b0, "unexpected I/O write");
          end else begin
            check(io_writes_expected[0] == {io_index, io_write_data},
                  $sformatf("I/O write %0d:%h, expected %h", io_index, io_write_data, io_writes_expected[0]));
            void'(io_writes_expected.pop_front());
          end
        end else begin
          io_reads_done[io_index] <= io_reads_done[io_index] + 1;
        end
      end

      // host completion
      if (host_done) begin
        logic [31:0] word;
        word = reference[host_index];
        if (host_write) begin
          reference[host_index] = host_write_data;
        end else begin
          check(host_read_data == word,
                $sformatf("host read %0d gave %h, expected %h", host_index, host_read_data, word));
        end
        check(cycle - host_start <= HOST_LIMIT,
              $sformatf("host access took %0d cycles", cycle - host_start));
        if (cycle - host_start > host_longest) begin
          host_longest = cycle - host_start;
        end
        host_count++;
        host_valid <= 1'b0;
      end

      if (sram_off) begin
        check(bank_enable == 8'd0, "bank enabled while sram_off");
      end

      if (advance) begin
        stage_access[4] = stage_access[3];
        stage_older[4]  = stage_older[3];
        stage_access[3] = stage_access[2];
        stage_older[3]  = stage_older[2];
        stage_access[2] = stage_access[1];
        stage_older[2]  = stage_older[1];
        apply(stage_access[2][stage_older[2]]);
        apply(stage_access[2][!stage_older[2]]);
        cover_pair(stage_access[2][0], stage_access[2][1]);
        stage_access[1][0] = '0;
        stage_access[1][1] = '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Coverage of the cases that matter
  // --------------------------------------------------------------------------
  int cover_conflict = 0;
  int cover_forced = 0;
  int cover_io_wait = 0;
  int cover_kept [3] = '{0, 0, 0};
  int cover_wrap = 0;
  int cover_same_word = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      cover_conflict += int'(u_dut.bank_stall && !u_dut.force_cycle);
      cover_forced   += int'(u_dut.force_cycle && (u_dut.need != 2'b00));
      cover_io_wait  += int'(io_valid && !io_ready);
      for (int t = 0; t < 3; t++) begin
        for (int s = 0; s < 2; s++) begin
          cover_kept[t] += int'(u_dut.u_return.phase[t][s] == 2'd2 && !(t == 2 && !(hold || stall)));
        end
      end
    end
  end

  task automatic cover_pair(input access_t first, input access_t second);
    for (int s = 0; s < 2; s++) begin
      access_t access;
      access = (s == 0) ? first : second;
      if (access.valid && access.vector && int'(access.address[12:1]) + LANES > 4096) begin
        cover_wrap++;
      end
    end
    if (first.valid && second.valid && !first.address[14] && (first.write || second.write)
        && word_of(first.address) == word_of(second.address)) begin
      cover_same_word++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Directed cases
  // --------------------------------------------------------------------------
  task automatic add_pair(input access_t slot0, input access_t slot1, input logic slot1_older);
    directed.push_back(slot0);
    directed.push_back(slot1);
    directed_older.push_back(slot1_older);
  endtask

  // Paired X loads on one bank at every bank position, in both age orders,
  // each followed by a pair that reads the same bank again.
  task automatic same_bank_loads();
    for (int bank = 0; bank < 4; bank++) begin
      for (int order = 0; order < 2; order++) begin
        for (int shape = 0; shape < 3; shape++) begin
          access_t first;
          access_t second;
          first  = vector_access(1'b0, 1'b0, 64 + bank);
          second = (shape == 0) ? scalar_access(1'b0, 1'b0, 128 + bank)
                                : vector_access(1'b0, 1'b0, 128 + bank + 4 * shape);
          add_pair(first, second, 1'(order));
          add_pair(scalar_access(1'b0, 1'b0, 192 + bank), '0, 1'b0);
        end
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------
  task automatic drive_cycle();
    @(negedge clk);
    if (stage_access[1][0].valid == 1'b0 && stage_access[1][1].valid == 1'b0) begin
      next_pair();
    end
    drive_e1();
    hold = ($urandom_range(99) < hold_percent);
    drive_io();
    drive_host();
  endtask

  task automatic run(input int count);
    repeat (count) begin
      drive_cycle();
    end
  endtask

  task automatic drain();
    int guard;
    issuing = 1'b0;
    guard   = 0;
    while (!(pipeline_empty() && !host_valid && directed.size() == 0) && guard < 500) begin
      host_percent = 0;
      drive_cycle();
      guard++;
    end
    check(guard < 500, "pipeline did not drain");
    issuing      = 1'b1;
    host_percent = 10;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int t = 1; t <= 4; t++) begin
      stage_access[t][0] = '0;
      stage_access[t][1] = '0;
      stage_older[t]     = 1'b0;
    end

    wait_cycles(3);
    @(negedge clk);
    rst_n = 1'b1;

    // DR-06: paired loads on one bank, with and without holds
    for (int pass = 0; pass < 3; pass++) begin
      hold_percent = 30 * pass;
      same_bank_loads();
      run(150);
      drain();
    end

    // DR-06: an I/O load that waits, paired with a data load, while a host
    // read of the same bank waits for it
    for (int bank = 0; bank < 4; bank++) begin
      for (int order = 0; order < 2; order++) begin
        hold_percent        = 0;
        host_percent        = 0;
        host_directed       = 1'b1;
        host_directed_index = HOST_FIRST + bank;
        io_forced_wait      = 6;
        add_pair(io_access(1'b0, 0), vector_access(1'b0, 1'b0, 64 + bank + 4 * order), 1'(order));
        add_pair(scalar_access(1'b0, 1'b0, 64 + bank), '0, 1'b0);
        run(20);
        drain();
      end
    end

    // Host starved by a stream of loads to its bank
    hold_percent        = 0;
    host_percent        = 0;
    host_directed       = 1'b1;
    host_directed_index = HOST_FIRST + 2;
    for (int i = 0; i < 40; i++) begin
      add_pair(scalar_access(1'b0, 1'b0, 66 + 4 * (i % 8)), scalar_access(1'b0, 1'b0, 98 + 4 * (i % 8)), 1'b0);
    end
    run(90);
    drain();

    // Random traffic
    hold_percent    = 20;
    host_percent    = 10;
    io_wait_percent = 30;
    run(CYCLES / 2);
    hold_percent    = 60;
    io_wait_percent = 60;
    run(CYCLES / 4);
    hold_percent    = 0;
    io_wait_percent = 0;
    host_percent    = 30;
    run(CYCLES / 4);
    drain();

    // Reset entry: banks switched off, then the core reset
    wait_cycles(2);
    @(negedge clk);
    sram_off = 1'b1;
    hold     = 1'b0;
    e1_valid = 2'b11;
    e1_write = 2'b11;
    wait_cycles(4);
    @(negedge clk);
    rst_n    = 1'b0;
    e1_valid = 2'b00;
    wait_cycles(2);

    // Final memory image
    for (int b = 0; b < 8; b++) begin
      int errors;
      errors = 0;
      for (int row = 0; row < 512; row++) begin
        logic [31:0] stored;
        case (b)
          0: stored = g_bank[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
          1: stored = g_bank[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
          2: stored = g_bank[2].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
          3: stored = g_bank[3].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
          4: stored = g_bank[4].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
          5: stored = g_bank[5].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
          6: stored = g_bank[6].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
          default: stored = g_bank[7].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
        endcase
        if (stored !== reference[(b / 4) * 2048 + 4 * row + b % 4]) begin
          errors++;
        end
      end
      check(errors == 0, $sformatf("bank %0d holds %0d wrong words", b, errors));
    end
    for (int i = 0; i < 8; i++) begin
      check(io_reads_done[i] == io_reads_expected[i],
            $sformatf("I/O index %0d read %0d times, expected %0d", i, io_reads_done[i], io_reads_expected[i]));
    end
    check(io_writes_expected.size() == 0, "I/O writes missing");

    $display("LANES %0d, host accesses %0d, longest %0d cycles", LANES, host_count, host_longest);
    $display("bank conflict stalls %0d, host stalls %0d, I/O waits %0d", cover_conflict, cover_forced, cover_io_wait);
    $display("words kept in E2 %0d, E3 %0d, E4 %0d", cover_kept[0], cover_kept[1], cover_kept[2]);
    $display("vectors wrapping the memory %0d, pairs on one word %0d", cover_wrap, cover_same_word);
    check(cover_conflict > 0 && cover_forced > 0 && cover_io_wait > 0, "a stall cause was never reached");
    check(cover_kept[0] > 0 && cover_kept[1] > 0 && cover_kept[2] > 0, "a return stage never kept a word");
    check(cover_wrap > 0 && cover_same_word > 0, "no wrapping vector or same-word pair");
    check(host_longest == HOST_LIMIT, "the host was never held to its limit");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_dsp_lsu failed");
    end
    $finish;
  end

endmodule
