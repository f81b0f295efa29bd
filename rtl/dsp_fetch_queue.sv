// ============================================================================
// dsp_fetch_queue.sv : banked queue of predecoded instructions
// ============================================================================

module dsp_fetch_queue
  import dsp_core_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,

  // F3 writes up to four instructions in program order
  input  logic [2:0]            write_count,
  input  logic [3:0][31:0]      write_word,
  input  logic [3:0][10:0]      write_index,
  input  predecode_t [3:0]      write_predecode,
  input  logic [3:0]            write_loop_end,
  input  logic [1:0]            write_loop_level,

  // D takes none, one or both head entries
  input  logic [1:0]            take_count,
  output logic [4:0]            count,
  output logic [1:0]            head_valid,
  output logic [1:0][31:0]      head_word,
  output logic [1:0][10:0]      head_index,
  output predecode_t [1:0]      head_predecode,
  output logic [1:0]            head_loop_end,
  output logic [1:0][1:0]       head_loop_level
);

  localparam int ROWS = DEPTH / 4;
  localparam int ROW_BITS = $clog2(ROWS);

  // Register indices are taken from the word and the window partner from
  // vs1, so an entry keeps only the predecoded fields that the word lacks.
  typedef struct packed {
    logic [31:0] word;
    logic [10:0] index;
    logic [1:0]  slot_class;
    logic        barrier;
    logic        int_read_a;
    logic        int_read_b;
    logic        int_write;
    logic        int_slow2;
    logic        int_slow4;
    logic        vector_read_a;
    logic [3:0]  va;
    logic        vector_read_p;
    logic        vector_read_b;
    logic [3:0]  vb;
    logic        vector_write;
    logic [3:0]  vd;
    logic        vector_slow4;
    logic        pointer_use;
    logic        pointer_write;
    logic [2:0]  pointer;
    logic        loop;
    logic        loop_end;
    logic [1:0]  loop_level;
  } entry_t;

  // Entry e sits in bank e mod 4. The four instructions of a group land in
  // four different banks, so each bank has one write select for all rows.
  entry_t [3:0][ROWS-1:0] entry_q;
  entry_t [3:0]           incoming;
  logic [4:0]             count_q;
  logic [ROW_BITS+1:0]    head_q;
  logic [ROW_BITS+1:0]    tail;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      incoming[slot].word          = write_word[slot];
      incoming[slot].index         = write_index[slot];
      incoming[slot].slot_class    = write_predecode[slot].slot_class;
      incoming[slot].barrier       = write_predecode[slot].barrier;
      incoming[slot].int_read_a    = write_predecode[slot].int_read_a;
      incoming[slot].int_read_b    = write_predecode[slot].int_read_b;
      incoming[slot].int_write     = write_predecode[slot].int_write;
      incoming[slot].int_slow2     = write_predecode[slot].int_slow2;
      incoming[slot].int_slow4     = write_predecode[slot].int_slow4;
      incoming[slot].vector_read_a = write_predecode[slot].vector_read_a;
      incoming[slot].va            = write_predecode[slot].va;
      incoming[slot].vector_read_p = write_predecode[slot].vector_read_p;
      incoming[slot].vector_read_b = write_predecode[slot].vector_read_b;
      incoming[slot].vb            = write_predecode[slot].vb;
      incoming[slot].vector_write  = write_predecode[slot].vector_write;
      incoming[slot].vd            = write_predecode[slot].vd;
      incoming[slot].vector_slow4  = write_predecode[slot].vector_slow4;
      incoming[slot].pointer_use   = write_predecode[slot].pointer_use;
      incoming[slot].pointer_write = write_predecode[slot].pointer_write;
      incoming[slot].pointer       = write_predecode[slot].pointer;
      incoming[slot].loop          = write_predecode[slot].loop;
      incoming[slot].loop_end      = write_loop_end[slot];
      incoming[slot].loop_level    = write_loop_level;
    end
  end

  assign tail = head_q + (ROW_BITS+2)'(count_q);

  // --------------------------------------------------------------------------
  // Write
  // --------------------------------------------------------------------------
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [1:0]          slot;
    logic [ROW_BITS+1:0] entry;
    logic                write;

    assign slot  = 2'(bank) - tail[1:0];
    assign entry = tail + (ROW_BITS+2)'(slot);
    assign write = 3'(slot) < write_count;

    entry_t [ROWS-1:0] row_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        row_q <= '0;
      end else if (write) begin
        row_q[entry[ROW_BITS+1:2]] <= incoming[slot];
      end
    end

    assign entry_q[bank] = row_q;
  end

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q  <= '0;
      count_q <= '0;
    end else if (clear) begin
      head_q  <= '0;
      count_q <= '0;
    end else begin
      head_q  <= head_q + (ROW_BITS+2)'(take_count);
      count_q <= count_q - 5'(take_count) + 5'(write_count);
      // Fetch keeps room for every group in flight. The check waits for a
      // known reset, because the first edges after power-up come before it.
      assert ((rst_n !== 1'b1) || (count_q - 5'(take_count) + 5'(write_count) <= 5'(DEPTH)));
    end
  end

  assign count = count_q;

  // --------------------------------------------------------------------------
  // Head entries
  // --------------------------------------------------------------------------
  for (genvar slot = 0; slot < 2; slot++) begin : g_head
    logic [ROW_BITS+1:0] entry;
    entry_t              head;

    assign entry                 = head_q + (ROW_BITS+2)'(slot);
    assign head                  = entry_q[entry[1:0]][entry[ROW_BITS+1:2]];
    assign head_valid[slot]      = count_q > 5'(slot);
    assign head_word[slot]       = head.word;
    assign head_index[slot]      = head.index;
    assign head_loop_end[slot]   = head.loop_end;
    assign head_loop_level[slot] = head.loop_level;

    always_comb begin
      head_predecode[slot]               = '0;
      head_predecode[slot].slot_class    = head.slot_class;
      head_predecode[slot].barrier       = head.barrier;
      head_predecode[slot].int_read_a    = head.int_read_a;
      head_predecode[slot].rs1           = head.word[19:15];
      head_predecode[slot].int_read_b    = head.int_read_b;
      head_predecode[slot].rs2           = head.word[24:20];
      head_predecode[slot].int_write     = head.int_write;
      head_predecode[slot].rd            = head.word[11:7];
      head_predecode[slot].int_slow2     = head.int_slow2;
      head_predecode[slot].int_slow4     = head.int_slow4;
      head_predecode[slot].vector_read_a = head.vector_read_a;
      head_predecode[slot].va            = head.va;
      head_predecode[slot].vector_read_p = head.vector_read_p;
      head_predecode[slot].vp            = {head.va[3:2], head.va[1:0] + 2'd1};
      head_predecode[slot].vector_read_b = head.vector_read_b;
      head_predecode[slot].vb            = head.vb;
      head_predecode[slot].vector_write  = head.vector_write;
      head_predecode[slot].vd            = head.vd;
      head_predecode[slot].vector_slow4  = head.vector_slow4;
      head_predecode[slot].pointer_use   = head.pointer_use;
      head_predecode[slot].pointer_write = head.pointer_write;
      head_predecode[slot].pointer       = head.pointer;
      head_predecode[slot].loop          = head.loop;
    end
  end

endmodule
