// ============================================================================
// dsp_pair_check.sv : pair rules and slot steering at decode
// ============================================================================

module dsp_pair_check
  import dsp_core_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [1:0]           head_valid,
  input  predecode_t [1:0]     head_predecode,
  input  logic                 advance,
  output logic                 pair,

  // Registered steer, one copy for each group of consumers
  output logic                 steer_integer,
  output logic                 steer_vector,
  output logic                 steer_control
);

  logic       older_in_slot1;
  predecode_t older;
  predecode_t younger;
  logic       slot_conflict;
  logic       integer_conflict;
  logic       vector_conflict;
  logic       pointer_conflict;

  assign older   = head_predecode[0];
  assign younger = head_predecode[1];

  // Both need the same slot. Each accumulator belongs to the MAC unit of
  // one slot, so this also covers every accumulator conflict.
  assign slot_conflict = (older.slot_class != CLASS_EITHER) && (older.slot_class == younger.slot_class);

  // The younger touches a register that the older writes
  assign integer_conflict = older.int_write &&
                            ((younger.int_read_a && (younger.rs1 == older.rd)) ||
                             (younger.int_read_b && (younger.rs2 == older.rd)) ||
                             (younger.int_write  && (younger.rd  == older.rd)));

  assign vector_conflict = older.vector_write &&
                           ((younger.vector_read_a && (younger.va == older.vd)) ||
                            (younger.vector_read_p && (younger.vp == older.vd)) ||
                            (younger.vector_read_b && (younger.vb == older.vd)) ||
                            (younger.vector_write  && (younger.vd == older.vd)));

  assign pointer_conflict = older.pointer_write && younger.pointer_use && (older.pointer == younger.pointer);

  assign pair = (&head_valid) && !older.barrier && !slot_conflict && !integer_conflict &&
                !vector_conflict && !pointer_conflict;

  // An older instruction of either class gives slot 0 to a younger slot-0 one
  assign older_in_slot1 = (older.slot_class == CLASS_SLOT1) ||
                          ((older.slot_class == CLASS_EITHER) && (younger.slot_class == CLASS_SLOT0) && pair);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steer_integer <= 1'b0;
      steer_vector  <= 1'b0;
      steer_control <= 1'b0;
    end else if (advance) begin
      steer_integer <= older_in_slot1;
      steer_vector  <= older_in_slot1;
      steer_control <= older_in_slot1;
    end
  end

endmodule
