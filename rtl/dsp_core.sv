// ============================================================================
// dsp_core.sv : dual-issue core pipeline, F1 to E4
// ============================================================================

module dsp_core
  import dsp_core_pkg::*;
  import dsp_exec_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        sram_off,

  output logic [1:0]                  program_enable,
  output logic [1:0]                  program_write,
  output logic [1:0][8:0]             program_address,
  output logic [1:0][63:0]            program_write_data,
  output logic [1:0][63:0]            program_write_mask,
  input  logic [1:0][63:0]            program_read_data,

  input  logic                        program_load_valid,
  input  logic [10:0]                 program_load_index,
  input  logic [31:0]                 program_load_data,

  input  logic                        run_start,
  input  logic                        run_stop,
  input  logic [10:0]                 start_index,
  output logic                        running,
  output logic                        halted,
  output logic [3:0]                  halt_cause,
  output logic [10:0]                 halt_index,

  output logic                        io_valid,
  output logic                        io_write,
  output logic [2:0]                  io_index,
  output logic [31:0]                 io_write_data,
  input  logic                        io_ready,
  input  logic [31:0]                 io_read_data,

  input  logic                        host_valid,
  input  logic                        host_write,
  input  logic [11:0]                 host_index,
  input  logic [31:0]                 host_write_data,
  output logic                        host_done,
  output logic [31:0]                 host_read_data,

  output logic [7:0]                  bank_enable,
  output logic [7:0]                  bank_write,
  output logic [7:0][8:0]             bank_address,
  output logic [7:0][31:0]            bank_write_data,
  output logic [7:0][31:0]            bank_write_mask,
  input  logic [7:0][31:0]            bank_read_data
);

  localparam int VW          = 16 * LANES;
  localparam int QUEUE_DEPTH = 16;

  typedef struct packed {
    logic [10:0] index;
    logic        loop_end;
    logic [1:0]  loop_level;
    predecode_t  predecode;
    control_t    control;
  } instruction_t;

  typedef struct packed {
    logic        int_write;
    logic [4:0]  rd;
    logic        int_slow4;
    logic        vector_write;
    logic [3:0]  vd;
    logic        vector_slow4;
    logic        load;
    logic        vector_load;
    logic        extract;
    logic [31:0] int_value;
  } result_t;

  // ==========================================================================
  // Stage registers
  // ==========================================================================
  logic [1:0]         i_valid_q;
  instruction_t [1:0] i_q;
  logic [1:0]         e1_valid_q;
  instruction_t [1:0] e1_q;
  logic [1:0]         e2_valid_q;
  result_t [1:0]      e2_q;
  logic [1:0]         e3_valid_q;
  result_t [1:0]      e3_q;
  logic [1:0]         e4_valid_q;
  result_t [1:0]      e4_q;
  logic               e1_slot1_older_q;
  logic [1:0]         proceed;
  logic [1:0]         redirect_request;

  // ==========================================================================
  // Global stall
  // ==========================================================================
  logic stall;
  logic hold;
  logic advance;

  assign advance = !(stall || hold);

  // ==========================================================================
  // Run control
  // ==========================================================================
  logic        issue_enable;
  logic        start;
  logic        stop;
  logic        halt_request;
  logic [3:0]  halt_request_cause;
  logic [10:0] halt_request_index;
  logic [10:0] next_index_q;
  logic        pipeline_empty;
  logic [1:0]  retire_count;
  logic [63:0] cycle_count;
  logic [63:0] retired_count;
  logic [63:0] retired_count_next;

  dsp_run_control u_run_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .run_start          (run_start),
    .run_stop           (run_stop),
    .advance            (advance),
    .halt_request       (halt_request),
    .halt_request_cause (halt_request_cause),
    .halt_request_index (halt_request_index),
    .next_index         (next_index_q),
    .pipeline_empty     (pipeline_empty),
    .retire_count       (retire_count),
    .running            (running),
    .halted             (halted),
    .halt_cause         (halt_cause),
    .halt_index         (halt_index),
    .issue_enable       (issue_enable),
    .start              (start),
    .stop               (stop),
    .cycle_count        (cycle_count),
    .retired_count      (retired_count),
    .retired_count_next (retired_count_next)
  );

  // ==========================================================================
  // Fetch, loop stacks and fetch queue
  // ==========================================================================
  logic                redirect;
  logic [10:0]         redirect_index;
  logic [8:0]          redirect_bank0;
  logic                halting;
  logic                flush_front;

  logic [2:0]          loop_depth;
  loop_range_t         loop_top_range;
  loop_count_t         loop_top_count;
  loop_count_t [3:0]   loop_counts;
  logic                loop_decrement;
  logic                loop_pop;
  logic                loop_restore;
  logic [2:0]          loop_restore_depth;
  loop_count_t [3:0]   loop_restore_counts;
  logic                loop_restore_push;
  loop_range_t         loop_restore_range;
  loop_count_t         loop_restore_count;
  logic                loop_deliver;
  logic [15:0]         loop_deliver_count;
  logic [1:0]          commit_valid;
  logic [1:0]          commit_loop;
  logic [1:0]          commit_end;
  loop_range_t [1:0]   commit_range;
  logic [1:0]          commit_beyond;
  logic [1:0][15:0]    commit_count;
  logic [1:0]          commit_error;
  logic [1:0]          commit_loop_back;
  logic [1:0][10:0]    commit_start;

  logic [4:0]          queue_count;
  logic [2:0]          queue_write_count;
  logic [3:0][31:0]    queue_word;
  logic [3:0][10:0]    queue_index;
  predecode_t [3:0]    queue_predecode;
  logic [3:0]          queue_loop_end;
  logic [1:0]          queue_loop_level;
  logic [1:0]          take_count;
  logic [1:0]          head_valid;
  logic [1:0][31:0]    head_word;
  logic [1:0][10:0]    head_index;
  predecode_t [1:0]    head_predecode;
  logic [1:0]          head_loop_end;
  logic [1:0][1:0]     head_loop_level;

  // Fetch stops on a halting instruction or a stop request
  assign flush_front = start || stop || redirect;

  dsp_fetch #(
    .LANES       (LANES),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_fetch (
    .clk                 (clk),
    .rst_n               (rst_n),
    .sram_off            (sram_off),
    .program_enable      (program_enable),
    .program_write       (program_write),
    .program_address     (program_address),
    .program_write_data  (program_write_data),
    .program_write_mask  (program_write_mask),
    .program_read_data   (program_read_data),
    .halted              (halted),
    .program_load_valid  (program_load_valid),
    .program_load_index  (program_load_index),
    .program_load_data   (program_load_data),
    .start               (start),
    .start_index         (start_index),
    .stop                (stop),
    .redirect            (redirect),
    .redirect_index      (redirect_index),
    .redirect_bank0      (redirect_bank0),
    .loop_depth          (loop_depth),
    .loop_top_range      (loop_top_range),
    .loop_top_count      (loop_top_count),
    .loop_counts         (loop_counts),
    .loop_decrement      (loop_decrement),
    .loop_pop            (loop_pop),
    .loop_restore        (loop_restore),
    .loop_restore_depth  (loop_restore_depth),
    .loop_restore_counts (loop_restore_counts),
    .loop_restore_push   (loop_restore_push),
    .loop_restore_range  (loop_restore_range),
    .loop_restore_count  (loop_restore_count),
    .queue_count         (queue_count),
    .queue_write_count   (queue_write_count),
    .queue_word          (queue_word),
    .queue_index         (queue_index),
    .queue_predecode     (queue_predecode),
    .queue_loop_end      (queue_loop_end),
    .queue_loop_level    (queue_loop_level)
  );

  dsp_loop_stack u_loop_stack (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .clear                   (start),
    .fetch_decrement         (loop_decrement),
    .fetch_pop               (loop_pop),
    .fetch_depth             (loop_depth),
    .fetch_top_range         (loop_top_range),
    .fetch_top_count         (loop_top_count),
    .fetch_counts            (loop_counts),
    .restore                 (loop_restore),
    .restore_depth           (loop_restore_depth),
    .restore_counts          (loop_restore_counts),
    .restore_push            (loop_restore_push),
    .restore_range           (loop_restore_range),
    .restore_count           (loop_restore_count),
    .deliver                 (loop_deliver),
    .deliver_level           (e1_q[0].loop_level),
    .deliver_count           (loop_deliver_count),
    .commit                  (advance),
    .commit_valid            (commit_valid),
    .commit_loop             (commit_loop),
    .commit_end              (commit_end),
    .commit_redirect         (redirect_request[0]),
    .commit_redirect_younger (e1_slot1_older_q),
    .commit_range            (commit_range),
    .commit_beyond           (commit_beyond),
    .commit_count            (commit_count),
    .commit_error            (commit_error),
    .commit_loop_back        (commit_loop_back),
    .commit_start            (commit_start),
    .redirect                (redirect)
  );

  dsp_fetch_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_fetch_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (flush_front),
    .write_count      (queue_write_count),
    .write_word       (queue_word),
    .write_index      (queue_index),
    .write_predecode  (queue_predecode),
    .write_loop_end   (queue_loop_end),
    .write_loop_level (queue_loop_level),
    .take_count       (take_count),
    .count            (queue_count),
    .head_valid       (head_valid),
    .head_word        (head_word),
    .head_index       (head_index),
    .head_predecode   (head_predecode),
    .head_loop_end    (head_loop_end),
    .head_loop_level  (head_loop_level)
  );

  // ==========================================================================
  // D: pair check, hazards and decode
  // ==========================================================================

  control_t [1:0]     head_control;
  predecode_t [1:0]   head_predecode_unused;
  logic               pair;
  logic [1:0]         blocked;
  logic               take_older;
  logic               take_younger;
  logic               steer_integer;
  logic               steer_vector;
  logic               steer_control;
  predecode_t [1:0]   e1_predecode;
  predecode_t [1:0]   e2_predecode;

  for (genvar head = 0; head < 2; head++) begin : g_decode
    dsp_decode #(.LANES(LANES)) u_decode (
      .instruction (head_word[head]),
      .predecode   (head_predecode_unused[head]),
      .control     (head_control[head])
    );
    assign e1_predecode[head] = e1_q[head].predecode;

    always_comb begin
      e2_predecode[head]              = '0;
      e2_predecode[head].int_write    = e2_q[head].int_write;
      e2_predecode[head].rd           = e2_q[head].rd;
      e2_predecode[head].int_slow4    = e2_q[head].int_slow4;
      e2_predecode[head].vector_write = e2_q[head].vector_write;
      e2_predecode[head].vd           = e2_q[head].vd;
      e2_predecode[head].vector_slow4 = e2_q[head].vector_slow4;
    end
  end

  dsp_pair_check u_pair_check (
    .clk            (clk),
    .rst_n          (rst_n),
    .head_valid     (head_valid),
    .head_predecode (head_predecode),
    .advance        (advance),
    .pair           (pair),
    .steer_integer  (steer_integer),
    .steer_vector   (steer_vector),
    .steer_control  (steer_control)
  );

  dsp_scoreboard u_scoreboard (
    .head_predecode (head_predecode),
    .i_valid        (i_valid_q),
    .i_predecode    ({i_q[1].predecode, i_q[0].predecode}),
    .e1_valid       (e1_valid_q),
    .e1_predecode   (e1_predecode),
    .e2_valid       (e2_valid_q),
    .e2_predecode   (e2_predecode),
    .blocked        (blocked)
  );

  assign take_older   = issue_enable && head_valid[0] && !blocked[0];
  assign take_younger = take_older && pair && !blocked[1];
  assign take_count   = advance ? 2'(take_older) + 2'(take_younger) : 2'd0;

  // ==========================================================================
  // I: register read, bypass and steer to the slots
  // ==========================================================================
  logic [3:0][4:0]      int_read_index;
  logic [3:0][31:0]     int_read_data;
  logic [5:0][3:0]      vector_read_index;
  logic [5:0][VW-1:0]   vector_read_data;
  logic [1:0]           int_write_enable;
  logic [1:0][4:0]      int_write_index;
  logic [1:0][31:0]     int_write_data;
  logic [1:0]           vector_write_enable;
  logic [1:0][3:0]      vector_write_index;
  logic [1:0][VW-1:0]   vector_write_data;

  logic [7:0]           int_source_valid;
  logic [7:0][4:0]      int_source_index;
  logic [7:0][31:0]     int_source_value;
  logic [4:0]           vector_source_valid;
  logic [4:0][3:0]      vector_source_index;
  logic [4:0][VW-1:0]   vector_source_value;
  logic [1:0][1:0][4:0]     slot_int_index;
  logic [1:0][1:0][31:0]    slot_int_file;
  logic [1:0][1:0][31:0]    slot_int_operand;
  logic [1:0][2:0][3:0]     slot_vector_index;
  logic [1:0][2:0][VW-1:0]  slot_vector_file;
  logic [1:0][2:0][VW-1:0]  slot_vector_operand;

  logic [1:0][31:0]     e1_int_result;
  logic [VW-1:0]        e1_vector_result;
  logic                 e2_multiply_q;
  logic [VW-1:0]        e2_vector_q;
  logic [VW-1:0]        e3_vector_q;
  logic [VW-1:0]        e4_vector_q;
  logic [1:0][31:0]     e2_int_value;
  logic [1:0][31:0]     e4_int_value;
  logic [1:0][VW-1:0]   e4_vector_value;

  // Ports 0 and 1 (integer) and 0 to 2 (vector) serve the older instruction
  for (genvar age = 0; age < 2; age++) begin : g_read_index
    assign int_read_index[2*age]       = i_q[age].predecode.rs1;
    assign int_read_index[2*age+1]     = i_q[age].predecode.rs2;
    assign vector_read_index[3*age]    = i_q[age].predecode.va;
    assign vector_read_index[3*age+1]  = i_q[age].predecode.vp;
    assign vector_read_index[3*age+2]  = i_q[age].predecode.vb;
  end

  dsp_int_regfile u_int_regfile (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_index   (int_read_index),
    .read_data    (int_read_data),
    .write_enable (int_write_enable),
    .write_index  (int_write_index),
    .write_data   (int_write_data)
  );

  dsp_vector_regfile #(
    .LANES (LANES)
  ) u_vector_regfile (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_index   (vector_read_index),
    .read_data    (vector_read_data),
    .write_enable (vector_write_enable),
    .write_index  (vector_write_index),
    .write_data   (vector_write_data)
  );

  // Bypass sources, youngest first: E1, E2, E3, E4, slot 0 before slot 1
  for (genvar slot = 0; slot < 2; slot++) begin : g_source
    assign int_source_valid[slot]     = e1_valid_q[slot] && e1_q[slot].predecode.int_write;
    assign int_source_index[slot]     = e1_q[slot].predecode.rd;
    assign int_source_value[slot]     = e1_int_result[slot];
    assign int_source_valid[2 + slot] = e2_valid_q[slot] && e2_q[slot].int_write;
    assign int_source_index[2 + slot] = e2_q[slot].rd;
    assign int_source_value[2 + slot] = e2_int_value[slot];
    assign int_source_valid[4 + slot] = e3_valid_q[slot] && e3_q[slot].int_write;
    assign int_source_index[4 + slot] = e3_q[slot].rd;
    assign int_source_value[4 + slot] = e3_q[slot].int_value;
    assign int_source_valid[6 + slot] = e4_valid_q[slot] && e4_q[slot].int_write;
    assign int_source_index[6 + slot] = e4_q[slot].rd;
    assign int_source_value[6 + slot] = e4_int_value[slot];
  end

  // Slot 1 writes vectors only from loads and aext, which the scoreboard
  // holds back until E4, so its E1 to E3 results need no bypass.
  assign vector_source_valid[0] = e1_valid_q[0] && e1_q[0].predecode.vector_write;
  assign vector_source_index[0] = e1_q[0].predecode.vd;
  assign vector_source_value[0] = e1_vector_result;
  assign vector_source_valid[1] = e2_valid_q[0] && e2_q[0].vector_write;
  assign vector_source_index[1] = e2_q[0].vd;
  assign vector_source_value[1] = e2_vector_q;
  assign vector_source_valid[2] = e3_valid_q[0] && e3_q[0].vector_write;
  assign vector_source_index[2] = e3_q[0].vd;
  assign vector_source_value[2] = e3_vector_q;

  for (genvar slot = 0; slot < 2; slot++) begin : g_vector_source
    assign vector_source_valid[3 + slot] = e4_valid_q[slot] && e4_q[slot].vector_write;
    assign vector_source_index[3 + slot] = e4_q[slot].vd;
    assign vector_source_value[3 + slot] = e4_vector_value[slot];
  end

  // The steer picks the index and the file word for each slot before the
  // bypass, so a result from E1 meets only the last select.
  for (genvar slot = 0; slot < 2; slot++) begin : g_operand
    logic integer_age;
    logic vector_age;

    assign integer_age = (slot == 0) ? steer_integer : !steer_integer;
    assign vector_age  = (slot == 0) ? steer_vector : !steer_vector;

    for (genvar operand = 0; operand < 2; operand++) begin : g_int
      assign slot_int_index[slot][operand] = integer_age ? int_read_index[2 + operand] : int_read_index[operand];
      assign slot_int_file[slot][operand]  = integer_age ? int_read_data[2 + operand] : int_read_data[operand];

      dsp_bypass #(
        .WIDTH      (32),
        .INDEX_BITS (5),
        .SOURCES    (8)
      ) u_bypass (
        .index        (slot_int_index[slot][operand]),
        .file_value   (slot_int_file[slot][operand]),
        .source_valid (int_source_valid),
        .source_index (int_source_index),
        .source_value (int_source_value),
        .value        (slot_int_operand[slot][operand])
      );
    end

    for (genvar operand = 0; operand < 3; operand++) begin : g_vector
      assign slot_vector_index[slot][operand] = vector_age ? vector_read_index[3 + operand] : vector_read_index[operand];
      assign slot_vector_file[slot][operand]  = vector_age ? vector_read_data[3 + operand] : vector_read_data[operand];

      dsp_bypass #(
        .WIDTH      (VW),
        .INDEX_BITS (4),
        .SOURCES    (5)
      ) u_bypass (
        .index        (slot_vector_index[slot][operand]),
        .file_value   (slot_vector_file[slot][operand]),
        .source_valid (vector_source_valid),
        .source_index (vector_source_index),
        .source_value (vector_source_value),
        .value        (slot_vector_operand[slot][operand])
      );
    end
  end

  // ==========================================================================
  // E1 registers
  // ==========================================================================
  logic [1:0][31:0]   e1_int_a_q;
  logic [1:0][31:0]   e1_int_b_q;
  logic [1:0][VW-1:0] e1_vector_a_q;
  logic [1:0][VW-1:0] e1_vector_p_q;
  logic [1:0][VW-1:0] e1_vector_b_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i_valid_q <= '0;
      i_q       <= '0;
    end else if (advance) begin
      if (redirect || halting || start) begin
        i_valid_q <= '0;
      end else begin
        i_valid_q <= {take_younger, take_older};
      end
      for (int age = 0; age < 2; age++) begin
        i_q[age].index      <= head_index[age];
        i_q[age].loop_end   <= head_loop_end[age];
        i_q[age].loop_level <= head_loop_level[age];
        i_q[age].predecode  <= head_predecode[age];
        i_q[age].control    <= head_control[age];
      end
    end
  end

  // Slot 0 takes the younger instruction when the steer is set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_valid_q       <= '0;
      e1_q             <= '0;
      e1_slot1_older_q <= 1'b0;
    end else if (advance) begin
      if (redirect || halting) begin
        e1_valid_q <= '0;
      end else begin
        e1_valid_q[0] <= steer_control ? i_valid_q[1] : i_valid_q[0];
        e1_valid_q[1] <= steer_control ? i_valid_q[0] : i_valid_q[1];
      end
      e1_q[0]          <= steer_control ? i_q[1] : i_q[0];
      e1_q[1]          <= steer_control ? i_q[0] : i_q[1];
      e1_slot1_older_q <= steer_control;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int slot = 0; slot < 2; slot++) begin
        e1_int_a_q[slot]    <= slot_int_operand[slot][0];
        e1_int_b_q[slot]    <= slot_int_operand[slot][1];
        e1_vector_a_q[slot] <= slot_vector_operand[slot][0];
        e1_vector_p_q[slot] <= slot_vector_operand[slot][1];
        e1_vector_b_q[slot] <= slot_vector_operand[slot][2];
      end
    end
  end

  // ==========================================================================
  // E1: integer ALUs, address generation and checks
  // ==========================================================================
  logic [1:0][31:0]  alu_operand_a;
  logic [1:0][31:0]  alu_operand_b;
  logic [1:0][31:0]  alu_result;
  logic [1:0][15:0]  pointer_address;
  logic [1:0][15:0]  pointer_offset;
  logic [1:0][15:0]  pointer_mask;
  logic [1:0][15:0]  pointer_next_offset;
  logic [1:0][15:0]  pointer_step;
  logic [1:0][15:0]  pointer_base;
  logic [1:0][15:0]  pointer_length;
  logic [1:0][1:0]   pointer_mode;
  logic [1:0][15:0]  pointer_next;
  logic [1:0]        scalar_access;
  logic [1:0]        vector_access;
  logic [1:0]        misaligned;
  logic [1:0]        outside;
  logic [1:0][10:0]  next_sequential;
  logic [1:0]        cause_valid;
  logic [1:0][3:0]   cause;

  for (genvar slot = 0; slot < 2; slot++) begin : g_e1_slot
    control_t control;
    logic [31:0] address;

    assign control               = e1_q[slot].control;
    assign alu_operand_a[slot]   = control.alu_pc ? {19'd0, e1_q[slot].index, 2'b00} : e1_int_a_q[slot];
    assign alu_operand_b[slot]   = control.alu_immediate ? control.immediate : e1_int_b_q[slot];
    assign next_sequential[slot] = e1_q[slot].index + 11'd1;

    dsp_address_generator u_address_generator (
      .address      (pointer_address[slot]),
      .offset       (pointer_offset[slot]),
      .step         (pointer_step[slot]),
      .base         (pointer_base[slot]),
      .length       (pointer_length[slot]),
      .field_mask   (pointer_mask[slot]),
      .mode         (pointer_mode[slot]),
      .next_address (pointer_next[slot]),
      .next_offset  (pointer_next_offset[slot])
    );

    // Scalar accesses use the ALU sum, vector accesses the pointer
    assign address             = alu_result[slot];
    assign scalar_access[slot] = control.load || control.store;
    assign vector_access[slot] = control.vector_load || control.vector_store;

    always_comb begin
      misaligned[slot] = 1'b0;
      outside[slot]    = 1'b0;
      if (scalar_access[slot]) begin
        misaligned[slot] = ((control.funct3[1:0] == 2'd1) && address[0]) ||
                           ((control.funct3[1:0] == 2'd2) && (address[1:0] != 2'd0));
        outside[slot]    = (address[31:14] != 18'd0) &&
                           !((address[31:5] == 27'h200) && (control.funct3[1:0] == 2'd2));
      end else if (vector_access[slot]) begin
        misaligned[slot] = pointer_address[slot][0];
        outside[slot]    = pointer_address[slot][15:14] != 2'd0;
      end
    end
  end

  dsp_alu u_alu0 (
    .operation (e1_q[0].control.alu_operation),
    .operand_a (alu_operand_a[0]),
    .operand_b (alu_operand_b[0]),
    .result    (alu_result[0])
  );

  dsp_alu u_alu1 (
    .operation (e1_q[1].control.alu_operation),
    .operand_a (alu_operand_a[1]),
    .operand_b (alu_operand_b[1]),
    .result    (alu_result[1])
  );

  // --------------------------------------------------------------------------
  // Pointer file
  // --------------------------------------------------------------------------
  // Pointers are read in E1 and written at its end, so a post-modified
  // address reaches the next E1 of either slot with no bypass.
  dsp_pointer_file u_pointer_file (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .read_index     ({e1_q[1].predecode.pointer, e1_q[0].predecode.pointer}),
    .read_address   (pointer_address),
    .read_offset    (pointer_offset),
    .read_step      (pointer_step),
    .read_base      (pointer_base),
    .read_length    (pointer_length),
    .read_mask      (pointer_mask),
    .read_mode      (pointer_mode),
    .update_enable  ({advance && proceed[1] && vector_access[1], advance && proceed[0] && vector_access[0]}),
    .update_index   ({e1_q[1].predecode.pointer, e1_q[0].predecode.pointer}),
    .update_address (pointer_next),
    .update_offset  (pointer_next_offset),
    .set_enable     (advance && proceed[0] && e1_q[0].control.pset),
    .set_index      (e1_q[0].predecode.pointer),
    .set_field      (e1_q[0].control.pointer_field),
    .set_value      (e1_int_a_q[0][15:0])
  );

  // ==========================================================================
  // E1: slot 0 units, branches and loops
  // ==========================================================================
  control_t      control0;
  logic          branch_taken;
  logic          jump_taken;
  logic [31:0]   target_base;
  logic [31:0]   target;
  logic [8:0]    target_bank0;
  logic          target_misaligned;
  logic [12:0]   loop_finish;
  logic [10:0]   loop_skip_index;
  logic [8:0]    loop_skip_bank0;
  loop_range_t   loop_range;
  logic [15:0]   loop_count;
  logic          loop_skip;
  logic [VW-1:0] shift_vector_result;
  logic [31:0]   shift_scalar_result;
  logic [31:0]   csr_value;
  logic [63:0]   csr_counter;
  logic [31:0]   e2_multiply_result;
  logic          divide_active;
  logic          divide_started_q;
  logic          divide_finished_q;
  logic [31:0]   divide_result_q;
  logic          divide_busy;
  logic          divide_done;
  logic [31:0]   divide_result;
  logic [31:0]   divide_value;

  assign control0 = e1_q[0].control;

  dsp_branch_compare u_branch_compare (
    .funct3    (control0.funct3),
    .operand_a (e1_int_a_q[0]),
    .operand_b (e1_int_b_q[0]),
    .taken     (branch_taken)
  );

  assign jump_taken        = control0.jal || control0.jalr || (control0.branch && branch_taken);
  assign target_base       = control0.jalr ? e1_int_a_q[0] : {19'd0, e1_q[0].index, 2'b00};
  assign target            = (target_base + control0.immediate) & {31'h7FFF_FFFF, !control0.jalr};
  assign target_misaligned = target[1];

  // The bank-0 line of an index i is (i + 2) / 4, so each target gets its
  // line from its own adder instead of a second one behind it.
  assign target_bank0 = 9'((target_base + control0.immediate + 32'd8) >> 4);

  // Loop range and skip target, each from the E1 register
  assign loop_finish     = 13'(e1_q[0].index) + 13'(control0.loop_offset);
  assign loop_skip_index = e1_q[0].index + control0.loop_offset[10:0] + 11'd1;
  assign loop_skip_bank0 = 9'((e1_q[0].index + control0.loop_offset[10:0] + 11'd3) >> 2);
  assign loop_range      = '{start:              next_sequential[0],
                             start_bank0:        9'((e1_q[0].index + 11'd3) >> 2),
                             finish:             loop_finish[10:0],
                             finish_line_before: 10'((e1_q[0].index + control0.loop_offset[10:0] - 11'd2) >> 1)};
  assign loop_count      = control0.loop_register ? e1_int_a_q[0][15:0] : control0.loop_count;
  assign loop_skip       = e1_q[0].predecode.loop && (loop_count == 16'd0);

  dsp_shift_alu #(
    .LANES (LANES)
  ) u_shift_alu (
    .operation     (control0.shift_operation),
    .operand_a     (e1_vector_a_q[0]),
    .operand_b     (e1_vector_b_q[0]),
    .shift         (control0.shift_amount),
    .lane          (control0.lane),
    .scalar        (e1_int_a_q[0]),
    .vector_result (shift_vector_result),
    .scalar_result (shift_scalar_result)
  );

  // A CSR read in the younger slot also counts its older partner
  assign csr_counter = !control0.csr_select[0]             ? cycle_count :
                       (e1_slot1_older_q && e1_valid_q[1]) ? retired_count_next : retired_count;
  assign csr_value   = control0.csr_select[1] ? csr_counter[63:32] : csr_counter[31:0];

  // Divide holds the pipeline in E1 until its result is back. A divide
  // behind a halting older instruction still runs to its end, which keeps
  // the halt off the hold path.
  assign divide_active = e1_valid_q[0] && control0.divide;
  assign hold          = divide_active && !divide_finished_q && !divide_done;
  assign divide_value  = divide_finished_q ? divide_result_q : divide_result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_started_q  <= 1'b0;
      divide_finished_q <= 1'b0;
      divide_result_q   <= '0;
    end else if (advance) begin
      divide_started_q  <= 1'b0;
      divide_finished_q <= 1'b0;
    end else begin
      if (divide_active) begin
        divide_started_q <= 1'b1;
        assert (divide_started_q || !divide_busy);
      end
      if (divide_done) begin
        divide_finished_q <= 1'b1;
        divide_result_q   <= divide_result;
      end
    end
  end

  dsp_muldiv u_muldiv (
    .clk                (clk),
    .rst_n              (rst_n),
    .advance            (advance),
    .e1_multiply        (proceed[0] && control0.multiply),
    .e1_multiply_op     (control0.muldiv_operation),
    .e1_operand_a       (e1_int_a_q[0]),
    .e1_operand_b       (e1_int_b_q[0]),
    .e2_multiply_result (e2_multiply_result),
    .divide_start       (divide_active && !divide_started_q),
    .divide_op          (control0.muldiv_operation),
    .divide_busy        (divide_busy),
    .divide_done        (divide_done),
    .divide_result      (divide_result)
  );

  // ==========================================================================
  // E1: halts, redirect and commit
  // ==========================================================================
  logic       older_slot;
  logic       younger_slot;

  assign older_slot   = e1_slot1_older_q;
  assign younger_slot = !e1_slot1_older_q;

  // Only slot 0 takes branches, jumps and loops
  assign redirect_request[0] = (jump_taken && !target_misaligned) || loop_skip;
  assign redirect_request[1] = 1'b0;
  assign redirect_index      = loop_skip ? loop_skip_index : target[12:2];
  assign redirect_bank0      = loop_skip ? loop_skip_bank0 : target_bank0;

  for (genvar slot = 0; slot < 2; slot++) begin : g_cause
    control_t control;
    logic     loop_error;
    logic     jump_misaligned;

    assign control         = e1_q[slot].control;
    assign loop_error      = (slot == int'(older_slot)) ? commit_error[0] : commit_error[1];
    assign jump_misaligned = (slot == 0) && jump_taken && target_misaligned;

    always_comb begin
      cause_valid[slot] = 1'b1;
      if (control.illegal) begin
        cause[slot] = CAUSE_ILLEGAL;
      end else if (control.ebreak) begin
        cause[slot] = CAUSE_EBREAK;
      end else if (misaligned[slot] || jump_misaligned) begin
        cause[slot] = CAUSE_MISALIGNED;
      end else if (outside[slot]) begin
        cause[slot] = CAUSE_ACCESS;
      end else if (e1_q[slot].predecode.loop && loop_error) begin
        cause[slot] = CAUSE_LOOP;
      end else begin
        cause_valid[slot] = 1'b0;
        cause[slot]       = CAUSE_RESET;
      end
    end
  end

  logic older_proceeds;
  logic younger_proceeds;

  assign older_proceeds   = e1_valid_q[older_slot] && !cause_valid[older_slot];
  assign younger_proceeds = e1_valid_q[younger_slot] && !cause_valid[younger_slot] && older_proceeds;
  assign proceed[0]       = older_slot ? younger_proceeds : older_proceeds;
  assign proceed[1]       = older_slot ? older_proceeds : younger_proceeds;

  assign halting            = (e1_valid_q[older_slot] && cause_valid[older_slot]) ||
                              (e1_valid_q[younger_slot] && cause_valid[younger_slot]);
  assign halt_request       = halting;
  assign halt_request_cause = (e1_valid_q[older_slot] && cause_valid[older_slot]) ? cause[older_slot]
                                                                                   : cause[younger_slot];
  assign halt_request_index = (e1_valid_q[older_slot] && cause_valid[older_slot]) ? e1_q[older_slot].index
                                                                                   : e1_q[younger_slot].index;
  assign redirect           = advance && proceed[0] && redirect_request[0];
  assign retire_count       = 2'(proceed[0]) + 2'(proceed[1]);

  // Loop stack in program order
  for (genvar age = 0; age < 2; age++) begin : g_commit
    logic slot;

    assign slot               = (age == 0) ? older_slot : younger_slot;
    assign commit_valid[age]  = e1_valid_q[slot];
    assign commit_loop[age]   = e1_q[slot].predecode.loop;
    assign commit_end[age]    = e1_q[slot].loop_end;
    assign commit_range[age]  = loop_range;
    assign commit_beyond[age] = loop_finish[12:11] != 2'd0;
    assign commit_count[age]  = loop_count;
  end

  assign loop_deliver       = advance && proceed[0] && control0.loop_register && (loop_count != 16'd0);
  assign loop_deliver_count = loop_count;

  // Next instruction in program order after the youngest one to complete
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index_q <= '0;
    end else if (start) begin
      next_index_q <= start_index;
    end else if (advance) begin
      if (younger_proceeds) begin
        if (redirect_request[younger_slot]) begin
          next_index_q <= redirect_index;
        end else begin
          next_index_q <= commit_loop_back[1] ? commit_start[1] : next_sequential[younger_slot];
        end
      end else if (older_proceeds) begin
        if (redirect_request[older_slot]) begin
          next_index_q <= redirect_index;
        end else begin
          next_index_q <= commit_loop_back[0] ? commit_start[0] : next_sequential[older_slot];
        end
      end
    end
  end

  // ==========================================================================
  // E1 results
  // ==========================================================================
  always_comb begin
    e1_int_result[0] = alu_result[0];
    if (control0.jal || control0.jalr) begin
      e1_int_result[0] = {19'd0, next_sequential[0], 2'b00};
    end else if (control0.csr) begin
      e1_int_result[0] = csr_value;
    end else if (control0.pget) begin
      e1_int_result[0] = {16'd0, pointer_address[0]};
    end else if (control0.shift) begin
      e1_int_result[0] = shift_scalar_result;
    end else if (control0.divide) begin
      e1_int_result[0] = divide_value;
    end
    e1_int_result[1]    = e1_q[1].control.pget ? {16'd0, pointer_address[1]} : alu_result[1];
    e1_vector_result    = shift_vector_result;
  end

  // ==========================================================================
  // MAC units
  // ==========================================================================
  logic [1:0][VW-1:0] mac_result;

  dsp_mac_unit #(
    .LANES (LANES)
  ) u_mac0 (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .advance            (advance),
    .e1_valid           (proceed[0] && e1_q[0].control.mac),
    .e1_operation       (e1_q[0].control.mac_operation),
    .e1_subtract        (e1_q[0].control.mac_subtract),
    .e1_sign            (e1_q[0].control.mac_sign),
    .e1_form            (e1_q[0].control.mac_form),
    .e1_lane            (e1_q[0].control.lane),
    .e1_accumulator     (e1_q[0].control.accumulator[0]),
    .e1_source          (e1_q[0].control.accumulator_source[0]),
    .e1_shift           (e1_q[0].control.mac_shift),
    .e1_operand_a       (e1_vector_a_q[0]),
    .e1_operand_partner (e1_vector_p_q[0]),
    .e1_operand_b       (e1_vector_b_q[0]),
    .e4_result          (mac_result[0])
  );

  dsp_mac_unit #(
    .LANES (LANES)
  ) u_mac1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .advance            (advance),
    .e1_valid           (proceed[1] && e1_q[1].control.mac),
    .e1_operation       (e1_q[1].control.mac_operation),
    .e1_subtract        (e1_q[1].control.mac_subtract),
    .e1_sign            (e1_q[1].control.mac_sign),
    .e1_form            (e1_q[1].control.mac_form),
    .e1_lane            (e1_q[1].control.lane),
    .e1_accumulator     (e1_q[1].control.accumulator[0]),
    .e1_source          (e1_q[1].control.accumulator_source[0]),
    .e1_shift           (e1_q[1].control.mac_shift),
    .e1_operand_a       (e1_vector_a_q[1]),
    .e1_operand_partner (e1_vector_p_q[1]),
    .e1_operand_b       (e1_vector_b_q[1]),
    .e4_result          (mac_result[1])
  );

  // ==========================================================================
  // Load/store unit
  // ==========================================================================
  logic [1:0]            lsu_valid;
  logic [1:0]            lsu_write;
  logic [1:0][1:0]       lsu_size;
  logic [1:0]            lsu_unsigned;
  logic [1:0][15:0]      lsu_address;
  logic [1:0][VW-1:0]    lsu_write_data;
  logic [1:0][VW-1:0]    lsu_read_data;

  for (genvar slot = 0; slot < 2; slot++) begin : g_lsu_request
    assign lsu_valid[slot]      = proceed[slot] && (scalar_access[slot] || vector_access[slot]);
    assign lsu_write[slot]      = e1_q[slot].control.store || e1_q[slot].control.vector_store;
    assign lsu_size[slot]       = e1_q[slot].control.funct3[1:0];
    assign lsu_unsigned[slot]   = e1_q[slot].control.funct3[2];
    assign lsu_address[slot]    = vector_access[slot] ? pointer_address[slot] : alu_result[slot][15:0];
    assign lsu_write_data[slot] = vector_access[slot] ? e1_vector_b_q[slot] : VW'(e1_int_b_q[slot]);
  end

  dsp_lsu #(
    .LANES (LANES)
  ) u_lsu (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .sram_off        (sram_off),
    .hold            (hold),
    .stall           (stall),
    .e1_valid        (lsu_valid),
    .e1_write        (lsu_write),
    .e1_vector       (vector_access),
    .e1_size         (lsu_size),
    .e1_unsigned     (lsu_unsigned),
    .e1_address      (lsu_address),
    .e1_write_data   (lsu_write_data),
    .e1_slot1_older  (e1_slot1_older_q),
    .e4_read_data    (lsu_read_data),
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

  // ==========================================================================
  // E2 to E4 and write-back
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_valid_q    <= '0;
      e3_valid_q    <= '0;
      e4_valid_q    <= '0;
      e2_q          <= '0;
      e3_q          <= '0;
      e4_q          <= '0;
      e2_multiply_q <= 1'b0;
    end else if (advance) begin
      e2_valid_q    <= proceed;
      e3_valid_q    <= e2_valid_q;
      e4_valid_q    <= e3_valid_q;
      e2_multiply_q <= control0.multiply;
      for (int slot = 0; slot < 2; slot++) begin
        e2_q[slot].int_write    <= e1_q[slot].predecode.int_write;
        e2_q[slot].rd           <= e1_q[slot].predecode.rd;
        e2_q[slot].int_slow4    <= e1_q[slot].predecode.int_slow4;
        e2_q[slot].vector_write <= e1_q[slot].predecode.vector_write;
        e2_q[slot].vd           <= e1_q[slot].predecode.vd;
        e2_q[slot].vector_slow4 <= e1_q[slot].predecode.vector_slow4;
        e2_q[slot].load         <= e1_q[slot].control.load;
        e2_q[slot].vector_load  <= e1_q[slot].control.vector_load;
        e2_q[slot].extract      <= e1_q[slot].control.mac && (e1_q[slot].control.mac_operation == MAC_OP_AEXT);
        e2_q[slot].int_value    <= e1_int_result[slot];
        e3_q[slot]              <= e2_q[slot];
        e3_q[slot].int_value    <= e2_int_value[slot];
        e4_q[slot]              <= e3_q[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      e2_vector_q <= e1_vector_result;
      e3_vector_q <= e2_vector_q;
      e4_vector_q <= e3_vector_q;
    end
  end

  assign e2_int_value[0]    = e2_multiply_q ? e2_multiply_result : e2_q[0].int_value;
  assign e2_int_value[1]    = e2_q[1].int_value;
  assign e4_vector_value[0] = e4_q[0].vector_load ? lsu_read_data[0] :
                              e4_q[0].extract     ? mac_result[0]    : e4_vector_q;
  assign e4_vector_value[1] = e4_q[1].vector_load ? lsu_read_data[1] : mac_result[1];

  for (genvar slot = 0; slot < 2; slot++) begin : g_write_back
    assign e4_int_value[slot] = e4_q[slot].load ? lsu_read_data[slot][31:0] : e4_q[slot].int_value;

    assign int_write_enable[slot]    = advance && e4_valid_q[slot] && e4_q[slot].int_write;
    assign int_write_index[slot]     = e4_q[slot].rd;
    assign int_write_data[slot]      = e4_int_value[slot];
    assign vector_write_enable[slot] = advance && e4_valid_q[slot] && e4_q[slot].vector_write;
    assign vector_write_index[slot]  = e4_q[slot].vd;
    assign vector_write_data[slot]   = e4_vector_value[slot];
  end

  assign pipeline_empty = (i_valid_q == 2'd0) && (e1_valid_q == 2'd0) && (e2_valid_q == 2'd0) &&
                          (e3_valid_q == 2'd0) && (e4_valid_q == 2'd0);

endmodule
