// ============================================================================
// dsp_loop_stack.sv : fetch-side and committed loop stacks
// ============================================================================

module dsp_loop_stack
  import dsp_core_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         clear,

  // F1: the fetch-side top loops back or is popped
  input  logic                         fetch_decrement,
  input  logic                         fetch_pop,
  output logic [2:0]                   fetch_depth,
  output loop_range_t                  fetch_top_range,
  output loop_count_t                  fetch_top_count,
  output loop_count_t [3:0]            fetch_counts,

  // F3: restore the snapshot of the group that holds a loop, then push it
  input  logic                         restore,
  input  logic [2:0]                   restore_depth,
  input  loop_count_t [3:0]            restore_counts,
  input  logic                         restore_push,
  input  loop_range_t                  restore_range,
  input  loop_count_t                  restore_count,

  // E1: count of a register loop for its fetch-side level
  input  logic                         deliver,
  input  logic [1:0]                   deliver_level,
  input  logic [15:0]                  deliver_count,

  // E1: committed updates in program order (index 0 is the older). A halt
  // ends the run and the next start clears both stacks, so halts are not
  // looked at here.
  input  logic                         commit,
  input  logic [1:0]                   commit_valid,
  input  logic [1:0]                   commit_loop,
  input  logic [1:0]                   commit_end,
  input  logic                         commit_redirect,
  input  logic                         commit_redirect_younger,
  input  loop_range_t [1:0]            commit_range,
  input  logic [1:0]                   commit_beyond,
  input  logic [1:0][15:0]             commit_count,
  output logic [1:0]                   commit_error,
  output logic [1:0]                   commit_loop_back,
  output logic [1:0][10:0]             commit_start,

  // Any redirect copies the committed stack into the fetch side
  input  logic                         redirect
);

  typedef struct packed {
    logic [2:0]                     depth;
    loop_range_t [LOOP_LEVELS-1:0]  ranges;
    logic [LOOP_LEVELS-1:0][15:0]   counts;
  } committed_t;

  committed_t                     committed_q;
  committed_t                     committed_middle;
  committed_t                     committed_kept;
  committed_t                     committed_next;
  logic [2:0]                     depth_q;
  loop_range_t [LOOP_LEVELS-1:0]  ranges_q;
  loop_count_t [LOOP_LEVELS-1:0]  counts_q;

  // --------------------------------------------------------------------------
  // Committed step for one instruction
  // --------------------------------------------------------------------------
  // A count of zero pushes nothing, so only its end is checked.
  function automatic logic loop_error(input committed_t state, input loop_range_t range,
                                      input logic [15:0] count, input logic finish_beyond);
    logic [1:0] top;
    top = 2'(state.depth - 3'd1);
    return finish_beyond ||
           ((count != 16'd0) && ((state.depth == 3'd4) ||
                                 ((state.depth != 3'd0) && (range.finish >= state.ranges[top].finish))));
  endfunction

  function automatic committed_t commit_step(input committed_t state, input logic valid,
                                             input logic loop, input logic finish_beyond,
                                             input loop_range_t range, input logic [15:0] count,
                                             input logic loop_end);
    committed_t next;
    logic [1:0] top;
    next = state;
    top  = 2'(state.depth - 3'd1);
    if (valid && loop && !loop_error(state, range, count, finish_beyond) && (count != 16'd0)) begin
      next.ranges[2'(state.depth)] = range;
      next.counts[2'(state.depth)] = count;
      next.depth                   = state.depth + 3'd1;
    end else if (valid && loop_end && (state.depth != 3'd0)) begin
      if (state.counts[top] > 16'd1) begin
        next.counts[top] = state.counts[top] - 16'd1;
      end else begin
        next.depth = state.depth - 3'd1;
      end
    end
    return next;
  endfunction

  // An instruction that redirects changes neither stack entry nor count,
  // and a redirecting older one has no younger partner. The late redirect
  // therefore only picks the state before it.
  assign committed_middle = commit_step(committed_q, commit_valid[0], commit_loop[0], commit_beyond[0],
                                        commit_range[0], commit_count[0], commit_end[0]);
  assign committed_kept   = commit_step(committed_middle, commit_valid[1], commit_loop[1], commit_beyond[1],
                                        commit_range[1], commit_count[1], commit_end[1]);
  assign committed_next   = !commit_redirect        ? committed_kept :
                            commit_redirect_younger ? committed_middle : committed_q;

  // A branch is never the older of a pair, so the younger's check can
  // follow the kept chain.
  assign commit_error[0] = commit_loop[0] &&
                           loop_error(committed_q, commit_range[0], commit_count[0], commit_beyond[0]);
  assign commit_error[1] = commit_loop[1] &&
                           loop_error(committed_middle, commit_range[1], commit_count[1], commit_beyond[1]);

  // A loop end that completes with more passes to go returns to the start
  for (genvar age = 0; age < 2; age++) begin : g_loop_back
    committed_t prior;
    logic [1:0] top;
    assign prior                 = (age == 0) ? committed_q : committed_middle;
    assign top                   = 2'(prior.depth - 3'd1);
    assign commit_loop_back[age] = commit_valid[age] && commit_end[age] && !commit_loop[age] &&
                                   (prior.depth != 3'd0) && (prior.counts[top] > 16'd1);
    assign commit_start[age]     = prior.ranges[top].start;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed_q <= '0;
    end else if (clear) begin
      committed_q <= '0;
    end else if (commit) begin
      committed_q <= committed_next;
    end
  end

  // --------------------------------------------------------------------------
  // Fetch-side stack
  // --------------------------------------------------------------------------
  logic [1:0] fetch_top;
  logic       decremented_q;

  assign fetch_top       = 2'(depth_q - 3'd1);
  assign fetch_depth     = depth_q;
  assign fetch_top_range = ranges_q[fetch_top];
  assign fetch_top_count = counts_q[fetch_top];
  assign fetch_counts    = counts_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      depth_q  <= '0;
      ranges_q <= '0;
      counts_q <= '0;
    end else if (clear) begin
      depth_q  <= '0;
      ranges_q <= '0;
      counts_q <= '0;
    end else if (redirect) begin
      depth_q <= commit ? committed_next.depth : committed_q.depth;
      for (int level = 0; level < LOOP_LEVELS; level++) begin
        ranges_q[level] <= commit ? committed_next.ranges[level] : committed_q.ranges[level];
        counts_q[level] <= {1'b1, commit ? committed_next.counts[level] : committed_q.counts[level]};
      end
    end else begin
      if (restore) begin
        depth_q <= restore_depth + 3'(restore_push);
        // A level that was waiting for its count keeps what arrived since.
        // Only the fetch one cycle back can have decremented such a level,
        // and that fetch is discarded, so its decrement is given back.
        for (int level = 0; level < LOOP_LEVELS; level++) begin
          if (restore_counts[level].known) begin
            counts_q[level] <= restore_counts[level];
          end else if (decremented_q && (2'(level) == fetch_top)) begin
            counts_q[level].count <= fetch_top_count.count + 16'd1;
          end
        end
        if (restore_push) begin
          ranges_q[2'(restore_depth)] <= restore_range;
          counts_q[2'(restore_depth)] <= restore_count;
        end
      end else if (fetch_pop) begin
        depth_q <= depth_q - 3'd1;
      end else if (fetch_decrement) begin
        counts_q[fetch_top].count <= fetch_top_count.count - 16'd1;
      end
      if (deliver) begin
        counts_q[deliver_level] <= '{known: 1'b1, count: deliver_count};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decremented_q <= 1'b0;
    end else begin
      decremented_q <= fetch_decrement;
    end
  end

endmodule
