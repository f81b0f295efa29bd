// ============================================================================
// dsp_run_control.sv : run state, halt cause and counters
// ============================================================================

module dsp_run_control
  import dsp_core_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Host requests
  input  logic         run_start,
  input  logic         run_stop,

  // Pipeline
  input  logic         advance,
  input  logic         halt_request,
  input  logic [3:0]   halt_request_cause,
  input  logic [10:0]  halt_request_index,
  input  logic [10:0]  next_index,
  input  logic         pipeline_empty,
  input  logic [1:0]   retire_count,

  output logic         running,
  output logic         halted,
  output logic [3:0]   halt_cause,
  output logic [10:0]  halt_index,
  output logic         issue_enable,
  output logic         start,
  output logic         stop,
  output logic [63:0]  cycle_count,
  output logic [63:0]  retired_count,
  output logic [63:0]  retired_count_next
);

  typedef enum logic [1:0] {
    STATE_HALTED,
    STATE_RUNNING,
    STATE_DRAINING
  } state_t;

  state_t      state_q;
  logic        error_q;
  logic [3:0]  cause_q;
  logic [3:0]  drain_cause_q;
  logic [10:0] index_q;
  logic [63:0] cycle_q;
  logic [63:0] retired_q;

  assign start = (state_q == STATE_HALTED) && run_start;

  // Stop fetch and issue once on a halting instruction or a stop request
  assign stop = (advance && halt_request && !error_q) ||
                ((state_q == STATE_RUNNING) && run_stop);

  // The new cause waits in drain_cause_q while the pipeline drains, because
  // STATUS must show the last halt's cause until the core is halted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q       <= STATE_HALTED;
      error_q       <= 1'b0;
      cause_q       <= CAUSE_RESET;
      drain_cause_q <= CAUSE_RESET;
      index_q       <= '0;
    end else begin
      case (state_q)
        STATE_HALTED: begin
          if (run_start) begin
            state_q <= STATE_RUNNING;
            error_q <= 1'b0;
          end
        end
        STATE_RUNNING: begin
          if (advance && halt_request) begin
            state_q       <= STATE_DRAINING;
            error_q       <= 1'b1;
            drain_cause_q <= halt_request_cause;
            index_q       <= halt_request_index;
          end else if (run_stop) begin
            state_q       <= STATE_DRAINING;
            drain_cause_q <= CAUSE_STOP;
          end
        end
        default: begin
          if (advance && halt_request && !error_q) begin
            error_q       <= 1'b1;
            drain_cause_q <= halt_request_cause;
            index_q       <= halt_request_index;
          end else if (pipeline_empty) begin
            state_q <= STATE_HALTED;
            cause_q <= drain_cause_q;
            if (!error_q) begin
              index_q <= next_index;
            end
          end
        end
      endcase
    end
  end

  assign running      = state_q != STATE_HALTED;
  assign halted       = state_q == STATE_HALTED;
  assign halt_cause   = cause_q;
  assign halt_index   = index_q;
  assign issue_enable = state_q == STATE_RUNNING;

  // --------------------------------------------------------------------------
  // mcycle and minstret
  // --------------------------------------------------------------------------
  // Each counter is two halves. Every sum that the next value can take is
  // formed from the registers, and the late retire count only selects.
  logic [31:0] cycle_low_next;
  logic [31:0] cycle_high_next;
  logic [32:0] retired_low_one;
  logic [32:0] retired_low_two;
  logic [31:0] retired_high_one;

  assign cycle_low_next   = cycle_q[31:0] + 32'd1;
  assign cycle_high_next  = (cycle_q[31:0] == 32'hFFFF_FFFF) ? cycle_q[63:32] + 32'd1 : cycle_q[63:32];
  assign retired_low_one  = {1'b0, retired_q[31:0]} + 33'd1;
  assign retired_low_two  = {1'b0, retired_q[31:0]} + 33'd2;
  assign retired_high_one = retired_q[63:32] + 32'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_q   <= '0;
      retired_q <= '0;
    end else if (start) begin
      cycle_q   <= '0;
      retired_q <= '0;
    end else if (state_q != STATE_HALTED) begin
      cycle_q <= {cycle_high_next, cycle_low_next};
      if (advance) begin
        case (retire_count)
          2'd1:    retired_q <= {retired_low_one[32] ? retired_high_one : retired_q[63:32], retired_low_one[31:0]};
          2'd2:    retired_q <= {retired_low_two[32] ? retired_high_one : retired_q[63:32], retired_low_two[31:0]};
          default: retired_q <= retired_q;
        endcase
      end
    end
  end

  assign cycle_count        = cycle_q;
  assign retired_count      = retired_q;
  assign retired_count_next = {retired_low_one[32] ? retired_high_one : retired_q[63:32], retired_low_one[31:0]};

endmodule
