// ============================================================================
// tb_dsp_core.sv : program-level bench of the core pipeline
// ============================================================================

module tb_dsp_core;

  parameter int LANES = 2;

  // ==========================================================================
  // Clock, reset and the core
  // ==========================================================================
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  logic [1:0]        program_enable;
  logic [1:0]        program_write;
  logic [1:0][8:0]   program_address;
  logic [1:0][63:0]  program_write_data;
  logic [1:0][63:0]  program_write_mask;
  logic [1:0][63:0]  program_read_data;
  logic              program_load_valid = 1'b0;
  logic [10:0]       program_load_index = '0;
  logic [31:0]       program_load_data = '0;
  logic              run_start = 1'b0;
  logic              run_stop = 1'b0;
  logic [10:0]       start_index = '0;
  logic              running;
  logic              halted;
  logic [3:0]        halt_cause;
  logic [10:0]       halt_index;
  logic              io_valid;
  logic              io_write;
  logic [2:0]        io_index;
  logic [31:0]       io_write_data;
  logic              io_ready;
  logic [31:0]       io_read_data;
  logic              host_valid = 1'b0;
  logic              host_write = 1'b0;
  logic [11:0]       host_index = '0;
  logic [31:0]       host_write_data = '0;
  logic              host_done;
  logic [31:0]       host_read_data;
  logic [7:0]        bank_enable;
  logic [7:0]        bank_write;
  logic [7:0][8:0]   bank_address;
  logic [7:0][31:0]  bank_write_data;
  logic [7:0][31:0]  bank_write_mask;
  logic [7:0][31:0]  bank_read_data;

  dsp_core #(
    .LANES (LANES)
  ) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .sram_off           (!rst_n),
    .program_enable     (program_enable),
    .program_write      (program_write),
    .program_address    (program_address),
    .program_write_data (program_write_data),
    .program_write_mask (program_write_mask),
    .program_read_data  (program_read_data),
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
    .io_valid           (io_valid),
    .io_write           (io_write),
    .io_index           (io_index),
    .io_write_data      (io_write_data),
    .io_ready           (io_ready),
    .io_read_data       (io_read_data),
    .host_valid         (host_valid),
    .host_write         (host_write),
    .host_index         (host_index),
    .host_write_data    (host_write_data),
    .host_done          (host_done),
    .host_read_data     (host_read_data),
    .bank_enable        (bank_enable),
    .bank_write         (bank_write),
    .bank_address       (bank_address),
    .bank_write_data    (bank_write_data),
    .bank_write_mask    (bank_write_mask),
    .bank_read_data     (bank_read_data)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================
  for (genvar bank = 0; bank < 2; bank++) begin : g_program
    dsp_sram_512x64 u_program (
      .clk        (clk),
      .enable     (program_enable[bank]),
      .write      (program_write[bank]),
      .address    (program_address[bank]),
      .write_data (program_write_data[bank]),
      .write_mask (program_write_mask[bank]),
      .read_data  (program_read_data[bank])
    );
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_data
    dsp_sram_512x32 u_data (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data (bank_write_data[bank]),
      .write_mask (bank_write_mask[bank]),
      .read_data  (bank_read_data[bank])
    );
  end

  // ==========================================================================
  // I/O region model with random waits
  // ==========================================================================
  localparam int LOG_MAX = 4096;

  logic [31:0] input_word [3][LOG_MAX];
  int          input_count [3];
  int          input_position [3];
  logic [31:0] output_word [3][LOG_MAX];
  int          output_count [3];
  logic [31:0] irq_register;
  int          io_wait_percent;
  logic        log_clear = 1'b0;
  logic [31:0] read_value;
  int          stream;

  // Index 0, 1 and 4 are the inputs, 2, 3 and 5 the outputs
  always_comb begin
    stream     = io_index[2] ? 2 : int'(io_index[0]);
    read_value = 32'd0;
    case (io_index)
      3'd0, 3'd1, 3'd4: read_value = input_word[stream][input_position[stream]];
      3'd7:             read_value = irq_register;
      default:          read_value = 32'd0;
    endcase
  end

  assign io_read_data = read_value;

  always_ff @(posedge clk) begin
    io_ready <= ($urandom_range(99) >= 32'(io_wait_percent));
    if (log_clear) begin
      input_position <= '{default: 0};
      output_count   <= '{default: 0};
      irq_register   <= '0;
    end else if (io_valid && io_ready) begin
      if (io_write) begin
        case (io_index)
          3'd2, 3'd3, 3'd5: begin
            if (output_count[stream] < LOG_MAX) begin
              output_word[stream][output_count[stream]] <= io_write_data;
            end
            output_count[stream] <= output_count[stream] + 1;
          end
          3'd7:    irq_register <= {31'd0, io_write_data[0]};
          default: ;
        endcase
      end else if ((io_index == 3'd0) || (io_index == 3'd1) || (io_index == 3'd4)) begin
        if (input_position[stream] >= input_count[stream]) begin
          $error("read of I/O input %0d after its last word", stream);
        end
        input_position[stream] <= input_position[stream] + 1;
      end
    end
  end

  // ==========================================================================
  // Trace of the instructions that leave E1, older first
  // ==========================================================================
  bit trace;

  always_ff @(posedge clk) begin
    if (trace && dut.advance) begin
      for (int age = 0; age < 2; age++) begin
        int slot;
        slot = (age == 0) ? int'(dut.e1_slot1_older_q) : int'(!dut.e1_slot1_older_q);
        if (dut.proceed[slot]) begin
          $display("TRACE %04x t=%0t", 4 * int'(dut.e1_q[slot].index), $time);
        end
      end
    end
  end

  // ==========================================================================
  // Suite
  // ==========================================================================
  localparam int SUITE_WORDS = 1 << 20;

  logic [31:0] suite [SUITE_WORDS];
  int          position;
  int          passed;
  int          failed;

  function automatic logic [31:0] next_word();
    next_word = suite[position];
    position++;
  endfunction

  task automatic host_access(input logic write, input logic [11:0] index, input logic [31:0] value,
                             output logic [31:0] read);
    @(negedge clk);
    host_valid      = 1'b1;
    host_write      = write;
    host_index      = index;
    host_write_data = value;
    do begin
      @(posedge clk);
    end while (!host_done);
    read = host_read_data;
    @(negedge clk);
    host_valid = 1'b0;
    host_write = 1'b0;
  endtask

  task automatic run_program(input int number);
    int          name;
    int          limit;
    int          stop_after;
    logic [31:0] flags;
    int          since_start;
    int          resumes;
    int          first;
    int          program_words;
    int          data_words;
    logic [3:0]  expect_cause;
    logic [10:0] expect_index;
    int          expect_count [3];
    logic [31:0] expect_word [3][LOG_MAX];
    logic [31:0] skip_word;
    logic [31:0] compare_data;
    logic [31:0] mac_operations;
    logic [31:0] value;
    int          cycles;
    int          mismatches;
    bit          ok;

    name        = int'(next_word());
    limit       = int'(next_word());
    stop_after  = int'(next_word());
    flags       = next_word();

    // Core reset between programs, unless the program checks a reload
    @(negedge clk);
    log_clear = 1'b1;
    if (flags[0]) begin
      rst_n = 1'b0;
    end
    repeat (3) @(negedge clk);
    rst_n     = 1'b1;
    log_clear = 1'b0;
    repeat (2) @(negedge clk);

    first         = int'(next_word());
    // The rest of program memory is filled with zero words, since fetch
    // reads past the last instruction and the macro model starts unknown.
    program_words = int'(next_word());
    for (int word = 0; word < 2048; word++) begin
      @(negedge clk);
      program_load_valid = 1'b1;
      program_load_index = 11'(word);
      program_load_data  = (word < program_words) ? next_word() : 32'd0;
    end
    @(negedge clk);
    program_load_valid = 1'b0;

    data_words = int'(next_word());
    for (int word = 0; word < data_words; word++) begin
      logic [11:0] index;
      index = 12'(next_word());
      host_access(1'b1, index, next_word(), value);
    end

    for (int list = 0; list < 3; list++) begin
      input_count[list] = int'(next_word());
      for (int word = 0; word < input_count[list]; word++) begin
        input_word[list][word] = next_word();
      end
    end

    expect_cause = 4'(next_word());
    expect_index = 11'(next_word());
    for (int list = 0; list < 3; list++) begin
      expect_count[list] = int'(next_word());
      for (int word = 0; word < expect_count[list]; word++) begin
        expect_word[list][word] = next_word();
      end
    end
    skip_word      = next_word();
    mac_operations = next_word();
    compare_data   = next_word();

    @(negedge clk);
    start_index = 11'(first);
    run_start   = 1'b1;
    @(negedge clk);
    run_start = 1'b0;
    cycles      = 0;
    since_start = 0;
    resumes     = 0;
    while (!halted && (cycles < limit)) begin
      @(negedge clk);
      cycles++;
      since_start++;
      run_stop = (stop_after != 0) && (since_start == stop_after + resumes % 5);

      // A resumed program starts again where the stop left it
      if (flags[1] && halted && (halt_cause == 4'd6)) begin
        run_stop = 1'b0;
        @(negedge clk);
        start_index = halt_index;
        run_start   = 1'b1;
        @(negedge clk);
        run_start   = 1'b0;
        since_start = 0;
        resumes++;
      end
    end
    run_stop = 1'b0;

    ok = 1'b1;
    if (!halted) begin
      $display("program %0d: no halt after %0d cycles", name, limit);
      ok = 1'b0;
    end
    if ((halt_cause != expect_cause) || (halt_index != expect_index)) begin
      $display("program %0d: halt cause %0d at index %0d, expected %0d at %0d",
               name, halt_cause, halt_index, expect_cause, expect_index);
      ok = 1'b0;
    end
    for (int list = 0; list < 3; list++) begin
      if (output_count[list] != expect_count[list]) begin
        $display("program %0d: %0d words on output %0d, expected %0d",
                 name, output_count[list], list, expect_count[list]);
        ok = 1'b0;
      end
      for (int word = 0; (word < expect_count[list]) && (word < output_count[list]); word++) begin
        if ((list == 2) && (word == int'(skip_word))) begin
          $display("program %0d: mailbox word %0d is %0d (cycles, not compared)", name, word,
                   output_word[list][word]);
          if (mac_operations != 0) begin
            $display("program %0d: %0d MAC lane operations in %0d cycles, %f per cycle", name,
                     mac_operations, output_word[list][word],
                     real'(mac_operations) / real'(output_word[list][word]));
          end
        end else if (output_word[list][word] !== expect_word[list][word]) begin
          $display("program %0d: output %0d word %0d is 0x%08x, expected 0x%08x",
                   name, list, word, output_word[list][word], expect_word[list][word]);
          ok = 1'b0;
        end
      end
    end

    // Data image read back through the host port
    if (compare_data != 0) begin
      mismatches = 0;
      for (int word = 0; word < 4096; word++) begin
        logic [31:0] expected;
        expected = next_word();
        host_access(1'b0, 12'(word), 32'd0, value);
        if (value !== expected) begin
          if (mismatches < 8) begin
            $display("program %0d: data word %0d is 0x%08x, expected 0x%08x", name, word, value, expected);
          end
          mismatches++;
        end
      end
      if (mismatches != 0) begin
        $display("program %0d: %0d data words differ", name, mismatches);
        ok = 1'b0;
      end
    end

    if (ok) begin
      passed++;
    end else begin
      failed++;
    end
    if (resumes != 0) begin
      $display("program %0d: resumed %0d times", name, resumes);
    end
    $display("program %0d: %s, %0d cycles", name, ok ? "pass" : "FAIL", cycles);
  endtask

  initial begin
    string suite_file;
    int    programs;

    if (!$value$plusargs("suite=%s", suite_file)) begin
      suite_file = "build/core/suite.hex";
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("io_wait=%d", io_wait_percent)) begin
      io_wait_percent = 0;
    end
    $display("LANES %0d", LANES);
    $readmemh(suite_file, suite);
    position = 0;
    passed   = 0;
    failed   = 0;
    programs = int'(next_word());
    for (int number = 0; number < programs; number++) begin
      run_program(number);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_dsp_core failed");
    end
    $finish;
  end

endmodule
