// ============================================================================
// dsp_core_pkg.sv : decoded instruction and loop stack types
// ============================================================================

package dsp_core_pkg;

  // --------------------------------------------------------------------------
  // Slot classes
  // --------------------------------------------------------------------------
  localparam logic [1:0] CLASS_SLOT0  = 2'd0;
  localparam logic [1:0] CLASS_SLOT1  = 2'd1;
  localparam logic [1:0] CLASS_EITHER = 2'd2;

  // --------------------------------------------------------------------------
  // Halt causes
  // --------------------------------------------------------------------------
  localparam logic [3:0] CAUSE_RESET      = 4'd0;
  localparam logic [3:0] CAUSE_EBREAK     = 4'd1;
  localparam logic [3:0] CAUSE_ILLEGAL    = 4'd2;
  localparam logic [3:0] CAUSE_MISALIGNED = 4'd3;
  localparam logic [3:0] CAUSE_ACCESS     = 4'd4;
  localparam logic [3:0] CAUSE_LOOP       = 4'd5;
  localparam logic [3:0] CAUSE_STOP       = 4'd6;

  // --------------------------------------------------------------------------
  // Fields for pairing and hazards (kept in the fetch queue)
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [1:0] slot_class;
    logic       barrier;
    logic       int_read_a;
    logic [4:0] rs1;
    logic       int_read_b;
    logic [4:0] rs2;
    logic       int_write;
    logic [4:0] rd;
    logic       int_slow2;
    logic       int_slow4;
    logic       vector_read_a;
    logic [3:0] va;
    logic       vector_read_p;
    logic [3:0] vp;
    logic       vector_read_b;
    logic [3:0] vb;
    logic       vector_write;
    logic [3:0] vd;
    logic       vector_slow4;
    logic       pointer_use;
    logic       pointer_write;
    logic [2:0] pointer;
    logic       loop;
  } predecode_t;

  // --------------------------------------------------------------------------
  // Control for the execute stages
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic        illegal;
    logic        ebreak;
    logic        alu;
    logic [3:0]  alu_operation;
    logic        alu_immediate;
    logic        alu_pc;
    logic [31:0] immediate;
    logic [2:0]  funct3;
    logic        branch;
    logic        jal;
    logic        jalr;
    logic        load;
    logic        store;
    logic        vector_load;
    logic        vector_store;
    logic        shift;
    logic [3:0]  shift_operation;
    logic [3:0]  shift_amount;
    logic [2:0]  lane;
    logic        mac;
    logic [2:0]  mac_operation;
    logic        mac_subtract;
    logic [1:0]  mac_sign;
    logic [1:0]  mac_form;
    logic [1:0]  accumulator;
    logic [1:0]  accumulator_source;
    logic [4:0]  mac_shift;
    logic        multiply;
    logic        divide;
    logic [1:0]  muldiv_operation;
    logic        csr;
    logic [1:0]  csr_select;
    logic        pset;
    logic [2:0]  pointer_field;
    logic        pget;
    logic        loop_register;
    logic [15:0] loop_count;
    logic [11:0] loop_offset;
  } control_t;

  // --------------------------------------------------------------------------
  // Loop stack entry
  // --------------------------------------------------------------------------
  // The fetch side compares line addresses, so each entry keeps the end's
  // line and the line before it next to the instruction index.
  typedef struct packed {
    logic [10:0] start;
    logic [8:0]  start_bank0;
    logic [10:0] finish;
    logic [9:0]  finish_line_before;
  } loop_range_t;

  typedef struct packed {
    logic        known;
    logic [15:0] count;
  } loop_count_t;

  localparam int LOOP_LEVELS = 4;

  // First bank-0 line of a fetch group that starts at an instruction index
  function automatic logic [8:0] bank0_line(input logic [10:0] index);
    return index[10:2] + 9'(index[1]);
  endfunction

endpackage
