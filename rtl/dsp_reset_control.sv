// ============================================================================
// dsp_reset_control.sv : reset synchronizers and core/host reset handshake
// ============================================================================

module dsp_reset_control (
  input  logic clk,
  input  logic host_clk,
  input  logic rst_n,
  input  logic host_rst_n,
  input  logic test_mode,

  // clk domain
  output logic core_rst_n,
  output logic sram_off,
  output logic core_link_hold,
  output logic core_link_clear,

  // host_clk domain
  output logic host_side_rst_n,
  output logic host_link_hold,
  output logic host_link_clear
);

  // ==========================================================================
  // Core side
  // ==========================================================================

  typedef enum logic [2:0] {
    RUN,
    REQUEST,
    SRAM_OFF,
    RESET,
    DRAIN
  } core_state_t;

  localparam logic [1:0] RESET_HOLD = 2'd3;

  logic        core_level_n;
  logic        core_ack_seen;
  logic        host_request_seen;
  logic        acknowledged;
  core_state_t state_q;
  core_state_t state_d;
  logic [1:0]  hold_count_q;
  logic        pending_q;
  logic        core_request_q;
  logic        sram_off_q;
  logic        core_reset_n_q;
  logic        host_ack_q;
  logic        core_ack_q;
  logic        host_request_q;

  dsp_reset_sync u_core_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_level_n)
  );

  // These synchronizers must run through the core reset, because the
  // sequence that produces that reset waits on them.
  dsp_sync u_core_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_ack_q),
    .q     (core_ack_seen)
  );

  dsp_sync u_host_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (host_request_q),
    .q     (host_request_seen)
  );

  // A host side that is in its own reset handshake has closed the link.
  assign acknowledged = core_ack_seen || host_request_seen;

  // Sequence state
  always_comb begin
    state_d = state_q;
    case (state_q)
      RUN: begin
        if (!core_level_n) begin
          state_d = REQUEST;
        end
      end
      REQUEST: begin
        if (acknowledged) begin
          state_d = SRAM_OFF;
        end
      end
      SRAM_OFF: begin
        state_d = RESET;
      end
      RESET: begin
        if (hold_count_q == RESET_HOLD && core_level_n) begin
          state_d = DRAIN;
        end
      end
      DRAIN: begin
        if (!core_ack_seen || host_request_seen) begin
          state_d = (pending_q || !core_level_n) ? REQUEST : RUN;
        end
      end
      default: begin
        state_d = RESET;
      end
    endcase
  end

  // The sequencer produces the core reset, so it has none of its own. A low
  // rst_n leads every state into RESET, and an unknown state goes there at
  // once so that a four-state simulation leaves power-up in reset.
  always_ff @(posedge clk) begin
    state_q <= state_d;

    // The reset lasts at least four cycles so that the cleared FIFO
    // pointers have settled in the host_clk synchronizers before the
    // request falls.
    if (state_q == RESET) begin
      if (hold_count_q != RESET_HOLD) begin
        hold_count_q <= hold_count_q + 2'd1;
      end
    end else begin
      hold_count_q <= '0;
    end

    // A reset seen before the host side has answered the last release
    // waits for that answer.
    pending_q <= (state_d == DRAIN) && (pending_q || !core_level_n);

    core_request_q <= (state_d == REQUEST) || (state_d == SRAM_OFF) || (state_d == RESET);
    sram_off_q     <= (state_d == SRAM_OFF) || (state_d == RESET);
    core_reset_n_q <= (state_d != RESET);
  end

  assign core_rst_n = test_mode ? rst_n : core_reset_n_q;
  assign sram_off   = sram_off_q;

  // Answer to the host reset; a core in reset answers at once
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      host_ack_q <= 1'b1;
    end else begin
      host_ack_q <= host_request_seen;
    end
  end

  // The core side reopens only once the host side has seen the release, so
  // it never works on the FIFOs while the host side still clears them.
  assign core_link_hold  = core_request_q || core_ack_seen || host_request_seen || host_ack_q;
  assign core_link_clear = host_request_seen || host_ack_q;

  // ==========================================================================
  // Host side
  // ==========================================================================

  localparam logic [1:0] SETTLE_HOLD = 2'd2;

  logic       core_request_seen;
  logic       host_ack_seen;
  logic [1:0] settle_count_q;

  dsp_reset_sync u_host_sync (
    .clk        (host_clk),
    .rst_n      (host_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (host_side_rst_n)
  );

  dsp_sync u_core_request_sync (
    .clk   (host_clk),
    .rst_n (host_side_rst_n),
    .d     (core_request_q),
    .q     (core_request_seen)
  );

  dsp_sync u_host_ack_sync (
    .clk   (host_clk),
    .rst_n (host_side_rst_n),
    .d     (host_ack_q),
    .q     (host_ack_seen)
  );

  // A host side in reset requests and acknowledges at once. After the
  // release its request stays up for two more edges past the first clear,
  // so the core sees settled pointers when the request falls.
  always_ff @(posedge host_clk or negedge host_side_rst_n) begin
    if (!host_side_rst_n) begin
      host_request_q <= 1'b1;
      core_ack_q     <= 1'b1;
      settle_count_q <= '0;
    end else begin
      core_ack_q <= core_request_seen;
      if (!(host_request_q && host_ack_seen)) begin
        settle_count_q <= '0;
      end else if (settle_count_q != SETTLE_HOLD) begin
        settle_count_q <= settle_count_q + 2'd1;
      end
      if (host_request_q && host_ack_seen && settle_count_q == SETTLE_HOLD) begin
        host_request_q <= 1'b0;
      end
    end
  end

  assign host_link_hold  = host_request_q || host_ack_seen || core_request_seen || core_ack_q;
  assign host_link_clear = core_request_seen || (host_request_q && host_ack_seen);

endmodule
