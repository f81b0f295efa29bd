// ============================================================================
// dsp_fetch.sv : fetch stages F1 to F3 and program load
// ============================================================================

module dsp_fetch
  import dsp_core_pkg::*;
#(
  parameter int LANES       = 4,
  parameter int QUEUE_DEPTH = 12
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   sram_off,

  // Program banks
  output logic [1:0]             program_enable,
  output logic [1:0]             program_write,
  output logic [1:0][8:0]        program_address,
  output logic [1:0][63:0]       program_write_data,
  output logic [1:0][63:0]       program_write_mask,
  input  logic [1:0][63:0]       program_read_data,

  // Host program load
  input  logic                   halted,
  input  logic                   program_load_valid,
  input  logic [10:0]            program_load_index,
  input  logic [31:0]            program_load_data,

  // Run control and redirects
  input  logic                   start,
  input  logic [10:0]            start_index,
  input  logic                   stop,
  input  logic                   redirect,
  input  logic [10:0]            redirect_index,
  input  logic [8:0]             redirect_bank0,

  // Fetch-side loop stack
  input  logic [2:0]             loop_depth,
  input  loop_range_t            loop_top_range,
  input  loop_count_t            loop_top_count,
  input  loop_count_t [3:0]      loop_counts,
  output logic                   loop_decrement,
  output logic                   loop_pop,
  output logic                   loop_restore,
  output logic [2:0]             loop_restore_depth,
  output loop_count_t [3:0]      loop_restore_counts,
  output logic                   loop_restore_push,
  output loop_range_t            loop_restore_range,
  output loop_count_t            loop_restore_count,

  // Fetch queue
  input  logic [4:0]             queue_count,
  output logic [2:0]             queue_write_count,
  output logic [3:0][31:0]       queue_word,
  output logic [3:0][10:0]       queue_index,
  output predecode_t [3:0]       queue_predecode,
  output logic [3:0]             queue_loop_end,
  output logic [1:0]             queue_loop_level
);

  localparam int ROOM = QUEUE_DEPTH - 4;

  typedef struct packed {
    logic              valid;
    logic [10:0]       index;
    logic [1:0]        first;
    logic [1:0]        last;
    logic              loop_end;
    logic [2:0]        depth;
    loop_count_t [3:0] counts;
  } group_t;

  // --------------------------------------------------------------------------
  // F1 address
  // --------------------------------------------------------------------------
  logic        active_q;
  logic        use_target_q;
  logic [10:0] sequential_index_q;
  logic [8:0]  sequential_bank0_q;
  logic [10:0] target_index_q;
  logic [8:0]  target_bank0_q;
  logic [10:0] fetch_index;
  logic [8:0]  fetch_bank0;
  logic        host_write;

  assign fetch_index = use_target_q ? target_index_q : sequential_index_q;
  assign fetch_bank0 = use_target_q ? target_bank0_q : sequential_bank0_q;
  assign host_write  = halted && program_load_valid;

  always_comb begin
    program_enable     = '0;
    program_write      = '0;
    program_write_data = {2{program_load_data, program_load_data}};
    program_write_mask = '0;
    program_address[0] = fetch_bank0;
    program_address[1] = fetch_index[10:2];
    if (host_write) begin
      program_enable[program_load_index[1]]     = 1'b1;
      program_write[program_load_index[1]]      = 1'b1;
      program_address[program_load_index[1]]    = program_load_index[10:2];
      program_write_mask[program_load_index[1]] = program_load_index[0] ? {32'hFFFF_FFFF, 32'd0}
                                                                        : {32'd0, 32'hFFFF_FFFF};
    end else if (active_q) begin
      program_enable = 2'b11;
    end
    if (sram_off) begin
      program_enable = '0;
    end
  end

  // --------------------------------------------------------------------------
  // F1 loop-end hit and next address
  // --------------------------------------------------------------------------
  logic [9:0]  fetch_line;
  logic        hit;
  logic [1:0]  hit_position;
  logic [4:0]  reserved;
  logic        room;
  logic        accept;
  logic        restart;
  logic        park;
  logic        parked_q;
  logic        flush;
  logic [10:0] restart_index;
  logic [8:0]  restart_bank0;
  logic [10:0] next_sequential;
  logic [8:0]  next_sequential_bank0;
  logic [10:0] after_finish;
  logic [8:0]  after_finish_bank0;
  group_t      f2_q;
  group_t      f3_q;
  logic [2:0]  f2_size;
  logic [2:0]  f3_size;

  assign fetch_line   = fetch_index[10:1];
  assign hit          = (loop_depth != 3'd0) &&
                        (((fetch_line == loop_top_range.finish[10:1]) && (loop_top_range.finish[0] || !fetch_index[0])) ||
                         (fetch_line == loop_top_range.finish_line_before));
  assign hit_position = {fetch_line != loop_top_range.finish[10:1], loop_top_range.finish[0]};

  assign f2_size  = f2_q.valid ? 3'(f2_q.last) - 3'(f2_q.first) + 3'd1 : 3'd0;
  assign f3_size  = f3_q.valid ? 3'(f3_q.last) - 3'(f3_q.first) + 3'd1 : 3'd0;
  assign reserved = queue_count + 5'(f2_size) + 5'(f3_size);
  assign room     = reserved <= 5'(ROOM);

  // A loop end whose register count has not arrived is fetched again. A
  // flush acts only on the registers, so it stays off the accept logic.
  assign flush  = start || stop || redirect;
  assign accept = active_q && !parked_q && room && !(hit && !loop_top_count.known) && !restart && !park;

  assign loop_decrement = accept && hit && (loop_top_count.count != 16'd1);
  assign loop_pop       = accept && hit && (loop_top_count.count == 16'd1);

  assign next_sequential       = {fetch_line + 10'd2, 1'b0};
  assign next_sequential_bank0 = bank0_line(next_sequential);
  assign after_finish          = loop_top_range.finish + 11'd1;
  assign after_finish_bank0    = bank0_line(after_finish);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      use_target_q       <= 1'b0;
      sequential_index_q <= '0;
      sequential_bank0_q <= '0;
      target_index_q     <= '0;
      target_bank0_q     <= '0;
    end else if (start || redirect) begin
      use_target_q   <= 1'b1;
      target_index_q <= start ? start_index : redirect_index;
      target_bank0_q <= start ? bank0_line(start_index) : redirect_bank0;
    end else if (restart) begin
      use_target_q   <= 1'b1;
      target_index_q <= restart_index;
      target_bank0_q <= restart_bank0;
    end else if (loop_decrement) begin
      use_target_q   <= 1'b1;
      target_index_q <= loop_top_range.start;
      target_bank0_q <= loop_top_range.start_bank0;
    end else if (accept) begin
      use_target_q       <= 1'b0;
      sequential_index_q <= hit ? after_finish : next_sequential;
      sequential_bank0_q <= hit ? after_finish_bank0 : next_sequential_bank0;
    end else if (active_q) begin
      use_target_q   <= 1'b1;
      target_index_q <= fetch_index;
      target_bank0_q <= fetch_bank0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else if (start) begin
      active_q <= 1'b1;
    end else if (stop) begin
      active_q <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // F2 and F3 group registers
  // --------------------------------------------------------------------------
  logic [1:0][63:0] f3_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f2_q <= '0;
      f3_q <= '0;
    end else begin
      f2_q.valid    <= accept && !flush;
      f2_q.index    <= fetch_index;
      f2_q.first    <= {1'b0, fetch_index[0]};
      f2_q.last     <= hit ? hit_position : 2'd3;
      f2_q.loop_end <= hit;
      f2_q.depth    <= loop_depth;
      f2_q.counts   <= loop_counts;
      f3_q          <= f2_q;
      f3_q.valid    <= f2_q.valid && !flush && !restart && !park;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parked_q <= 1'b0;
    end else if (flush) begin
      parked_q <= 1'b0;
    end else if (park) begin
      parked_q <= 1'b1;
    end
  end

  // Program data goes straight from the banks into the F3 register
  always_ff @(posedge clk) begin
    f3_data_q <= program_read_data;
  end

  // --------------------------------------------------------------------------
  // F3 predecode
  // --------------------------------------------------------------------------
  logic [3:0][31:0]  word;
  predecode_t [3:0]  predecode;
  control_t [3:0]    control_unused;
  logic [3:0]        position_valid;
  logic [3:0]        loop_found;
  logic [3:0]        transfer_found;
  logic [3:0]        after_transfer;
  logic [1:0]        transfer_position;
  logic [9:0]        loop_immediate;
  logic [1:0]        loop_position;
  logic [1:0]        last;
  logic [10:0]       group_base;
  logic [3:0]        first_mask;
  logic [3:0]        last_mask;

  assign group_base = {f3_q.index[10:1], 1'b0};
  assign first_mask = 4'b1111 << f3_q.first;
  assign last_mask  = 4'b1111 >> (2'd3 - f3_q.last);

  always_comb begin
    if (f3_q.index[1]) begin
      word = {f3_data_q[0], f3_data_q[1]};
    end else begin
      word = {f3_data_q[1], f3_data_q[0]};
    end
  end

  for (genvar position = 0; position < 4; position++) begin : g_predecode
    dsp_decode #(.LANES(LANES)) u_decode (
      .instruction (word[position]),
      .predecode   (predecode[position]),
      .control     (control_unused[position])
    );
    assign position_valid[position] = first_mask[position] && last_mask[position];
    // Nothing behind jal, jalr or ebreak runs in sequence, so fetch parks
    // there until the redirect or halt, and the words behind stay unread.
    assign transfer_found[position] = position_valid[position] &&
                                      ((word[position][6:0] == 7'b1101111) || (word[position][6:0] == 7'b1100111) ||
                                       (word[position] == 32'h0010_0073));
    assign after_transfer[position] = |(transfer_found & ((4'd1 << position) - 4'd1));
    // Loops are found from the opcode and funct3 alone. An illegal form is
    // pushed all the same and halts the core when it reaches E1.
    assign loop_found[position] = position_valid[position] && !after_transfer[position] && (word[position][6:0] == 7'b1111011) &&
                                  (word[position][14:13] == 2'b10);
  end

  always_comb begin
    loop_position     = 2'd3;
    transfer_position = 2'd3;
    for (int position = 3; position >= 0; position--) begin
      if (loop_found[position]) begin
        loop_position = 2'(position);
      end
      if (transfer_found[position]) begin
        transfer_position = 2'(position);
      end
    end
  end

  // Every position gets its restart address and loop range from the F3
  // register, so the decode only selects one of them.
  logic [3:0][10:0] position_index;
  logic [3:0][10:0] position_next;
  logic [3:0][8:0]  position_next_bank0;
  logic [3:0][10:0] position_finish;
  logic [3:0][9:0]  position_finish_line_before;

  for (genvar position = 0; position < 4; position++) begin : g_position
    logic [11:0] offset;
    logic [10:0] finish_before;

    assign offset                                = word[position][31:20];
    assign position_index[position]              = group_base + 11'(position);
    assign position_next[position]               = group_base + 11'(position + 1);
    assign position_next_bank0[position]         = 9'((group_base + 11'(position + 3)) >> 2);
    assign position_finish[position]             = position_index[position] + offset[10:0];
    assign finish_before                         = group_base + offset[10:0] + 11'(position - 2);
    assign position_finish_line_before[position] = finish_before[10:1];
  end

  assign restart        = f3_q.valid && (loop_found != 4'd0);
  assign loop_immediate = {word[loop_position][19:15], word[loop_position][11:7]};
  assign park           = f3_q.valid && (transfer_found != 4'd0) && !restart;
  assign last           = restart ? loop_position : park ? transfer_position : f3_q.last;
  assign restart_index  = position_next[loop_position];
  assign restart_bank0  = position_next_bank0[loop_position];

  // Restore the stack as this group saw it, then push the new loop
  assign loop_restore        = restart;
  assign loop_restore_depth  = f3_q.depth;
  assign loop_restore_counts = f3_q.counts;
  assign loop_restore_push   = f3_q.depth != 3'd4;
  assign loop_restore_range  = '{start:              restart_index,
                                 start_bank0:        restart_bank0,
                                 finish:             position_finish[loop_position],
                                 finish_line_before: position_finish_line_before[loop_position]};
  assign loop_restore_count  = '{known: word[loop_position][12] && (loop_immediate != 10'd0),
                                 count: 16'(loop_immediate)};

  // --------------------------------------------------------------------------
  // Queue write
  // --------------------------------------------------------------------------
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      logic [1:0] position;
      position               = 2'(slot) + f3_q.first;
      queue_word[slot]       = word[position];
      queue_index[slot]      = group_base + 11'(position);
      queue_predecode[slot]  = predecode[position];
      queue_loop_end[slot]   = f3_q.loop_end && (position == f3_q.last);
    end
    queue_write_count = f3_q.valid ? 3'(last) - 3'(f3_q.first) + 3'd1 : 3'd0;
    queue_loop_level  = 2'(f3_q.depth);
  end

endmodule
