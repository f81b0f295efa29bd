// ============================================================================
// dsp_scoreboard.sv : decode hazards against results in flight
// ============================================================================

module dsp_scoreboard
  import dsp_core_pkg::*;
(
  input  predecode_t [1:0]  head_predecode,

  // Results in flight: I by age, E1 and E2 by slot
  input  logic [1:0]        i_valid,
  input  predecode_t [1:0]  i_predecode,
  input  logic [1:0]        e1_valid,
  input  predecode_t [1:0]  e1_predecode,
  input  logic [1:0]        e2_valid,
  input  predecode_t [1:0]  e2_predecode,

  output logic [1:0]        blocked
);

  // A multiply result is ready two issue cycles after it, a load or aext
  // result four, every other result one.
  function automatic logic reads_late(input predecode_t consumer, input predecode_t producer,
                                      input logic integer_late, input logic vector_late);
    logic integer_hit;
    logic vector_hit;
    integer_hit = integer_late && producer.int_write &&
                  ((consumer.int_read_a && (consumer.rs1 == producer.rd)) ||
                   (consumer.int_read_b && (consumer.rs2 == producer.rd)));
    vector_hit  = vector_late && producer.vector_write &&
                  ((consumer.vector_read_a && (consumer.va == producer.vd)) ||
                   (consumer.vector_read_p && (consumer.vp == producer.vd)) ||
                   (consumer.vector_read_b && (consumer.vb == producer.vd)));
    return integer_hit || vector_hit;
  endfunction

  always_comb begin
    for (int head = 0; head < 2; head++) begin
      blocked[head] = 1'b0;
      for (int slot = 0; slot < 2; slot++) begin
        blocked[head] = blocked[head] ||
          (i_valid[slot] && reads_late(head_predecode[head], i_predecode[slot],
                                       i_predecode[slot].int_slow2 || i_predecode[slot].int_slow4,
                                       i_predecode[slot].vector_slow4)) ||
          (e1_valid[slot] && reads_late(head_predecode[head], e1_predecode[slot],
                                        e1_predecode[slot].int_slow4, e1_predecode[slot].vector_slow4)) ||
          (e2_valid[slot] && reads_late(head_predecode[head], e2_predecode[slot],
                                        e2_predecode[slot].int_slow4, e2_predecode[slot].vector_slow4));
      end
    end
  end

endmodule
