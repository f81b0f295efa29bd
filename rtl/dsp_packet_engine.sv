// ============================================================================
// dsp_packet_engine.sv : core-side host packet engine
// ============================================================================

module dsp_packet_engine #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_hold,
  input  logic        link_clear,

  // receive FIFO, read side
  output logic        rx_pop,
  input  logic [31:0] rx_head,
  input  logic [3:0]  rx_available,

  // transmit FIFO, write side
  output logic        tx_push,
  output logic [31:0] tx_push_data,
  input  logic [3:0]  tx_used,

  // program load and run control
  output logic        program_load_valid,
  output logic [10:0] program_load_index,
  output logic [31:0] program_load_data,
  output logic        run_start,
  output logic        run_stop,
  output logic [10:0] start_index,
  input  logic        running,
  input  logic        halted,
  input  logic [3:0]  halt_cause,
  input  logic [10:0] halt_index,
  input  logic        irq,

  // data memory access
  output logic        host_valid,
  output logic        host_write,
  output logic [11:0] host_index,
  output logic [31:0] host_write_data,
  input  logic        host_done,
  input  logic [31:0] host_read_data,

  // mailbox
  output logic        mailbox_in_valid,
  output logic [31:0] mailbox_in_data,
  input  logic        mailbox_in_ready,
  input  logic        mailbox_out_valid,
  input  logic [31:0] mailbox_out_data,
  output logic        mailbox_out_ready
);

  // ==========================================================================
  // Packet format
  // ==========================================================================

  localparam logic [3:0]  MARKER         = 4'hA;
  localparam logic [31:0] RESYNC_WORD    = 32'hA000_0000;

  localparam logic [3:0]  TYPE_RESYNC     = 4'h0;
  localparam logic [3:0]  TYPE_CFG_WRITE  = 4'h1;
  localparam logic [3:0]  TYPE_CFG_READ   = 4'h2;
  localparam logic [3:0]  TYPE_PROGRAM    = 4'h3;
  localparam logic [3:0]  TYPE_DATA_WRITE = 4'h4;
  localparam logic [3:0]  TYPE_DATA_READ  = 4'h5;
  localparam logic [3:0]  TYPE_MAILBOX    = 4'h6;
  localparam logic [3:0]  TYPE_STATUS     = 4'h8;
  localparam logic [3:0]  TYPE_CFG_DATA   = 4'h9;
  localparam logic [3:0]  TYPE_DATA_DATA  = 4'hA;
  localparam logic [3:0]  TYPE_MAILBOX_UP = 4'hB;

  localparam logic [15:0] CFG_CONTROL  = 16'd0;
  localparam logic [15:0] CFG_START_PC = 16'd1;
  localparam logic [15:0] CFG_STATUS   = 16'd2;
  localparam logic [15:0] CFG_HALT_PC  = 16'd3;

  // STATUS packet event bits 10:8
  localparam logic [2:0] EVENT_NONE    = 3'b000;
  localparam logic [2:0] EVENT_RESET   = 3'b001;
  localparam logic [2:0] EVENT_REFUSED = 3'b010;
  localparam logic [2:0] EVENT_ERROR   = 3'b100;

  localparam logic [15:0] STATUS_ID = 16'h0DA5;

  // Longest wait of a mailbox word for room in MBOX_IN, in clk cycles
  localparam int MAILBOX_WAIT_CYCLES = 65536;
  localparam int MAILBOX_WAIT_BITS   = $clog2(MAILBOX_WAIT_CYCLES);

  function automatic logic [31:0] header(input logic [3:0] kind, input logic [7:0] length,
                                         input logic [15:0] address);
    return {MARKER, kind, length, address};
  endfunction

  // ==========================================================================
  // Declarations
  // ==========================================================================

  typedef enum logic [3:0] {
    R_DISCARD,
    R_HEADER,
    R_CFG_WRITE,
    R_PROGRAM,
    R_REFUSE,
    R_DATA_WRITE,
    R_MAILBOX,
    R_REPLY,
    R_STATUS
  } receive_state_t;

  typedef enum logic [1:0] {
    W_IDLE,
    W_HEADER,
    W_BODY
  } writer_state_t;

  localparam int ENGINE  = 0;
  localparam int HALT    = 1;
  localparam int MAILBOX = 2;

  receive_state_t receive_state_q;
  receive_state_t status_next_q;
  logic [2:0]     status_event_q;
  logic           resync_q;
  logic [7:0]     count_q;
  logic [15:0]    address_q;
  logic           reply_data_q;
  logic [7:0]     request_left_q;

  logic [31:0]    word_q;
  logic           word_valid_q;
  logic           consume;

  logic           access_busy_q;
  logic           access_write_q;
  logic           access_drop_q;
  logic [11:0]    access_index_q;
  logic [31:0]    access_data_q;
  logic [31:0]    read_buffer_q;
  logic           read_buffer_valid_q;
  logic           issue_write;
  logic           issue_read;

  logic           run_start_q;
  logic           run_stop_q;
  logic           core_halted;
  logic [10:0]    start_index_q;
  logic           load_valid_q;
  logic [10:0]    load_index_q;
  logic [31:0]    load_data_q;

  logic           seen_running_q;
  logic           halt_event;
  logic           halt_pending_q;
  logic           mailbox_pending_q;
  logic [31:0]    mailbox_word_q;
  logic [MAILBOX_WAIT_BITS-1:0] mailbox_wait_q;
  logic           mailbox_wait_over;
  logic           mailbox_drop_q;
  logic           mailbox_discard;

  writer_state_t  writer_state_q;
  logic           writer_reply_q;
  logic [31:0]    header_q;
  logic [31:0]    body_q;
  logic [7:0]     writer_count_q;
  logic           tx_space;
  logic           body_ready;
  logic [31:0]    body_word;
  logic           writer_last;
  logic           writer_done;

  logic [2:0]     pending;
  logic [2:0]     pending_prev_q;
  logic [2:0]     arrived;
  logic [2:0][2:0] older_q;
  logic [2:0][2:0] older_d;
  logic [2:0]     grant;

  logic [3:0]     word_marker;
  logic [3:0]     word_type;
  logic [7:0]     word_length;
  logic [15:0]    word_address;
  logic           start_blocked;
  logic           header_bad;

  // ==========================================================================
  // Status and configuration reads
  // ==========================================================================

  function automatic logic [31:0] status_word(input logic [2:0] events);
    logic error;
    error = halted && halt_cause >= 4'd2 && halt_cause <= 4'd5;
    return {STATUS_ID, 4'(LANES), 1'b0, events, halt_cause, irq, error, halted, running};
  endfunction

  function automatic logic [31:0] config_word(input logic [15:0] index);
    case (index)
      CFG_CONTROL:  return {31'd0, running};
      CFG_START_PC: return {19'd0, start_index_q, 2'b00};
      CFG_STATUS:   return status_word(EVENT_NONE);
      CFG_HALT_PC:  return {19'd0, halt_index, 2'b00};
      default:      return '0;
    endcase
  endfunction

  // ==========================================================================
  // Word buffer
  // ==========================================================================

  assign rx_pop = !link_hold && rx_available != 4'd0 && (!word_valid_q || consume);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
    end else if (link_clear) begin
      word_valid_q <= 1'b0;
    end else if (rx_pop) begin
      word_valid_q <= 1'b1;
    end else if (consume) begin
      word_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_pop) begin
      word_q <= rx_head;
    end
  end

  assign word_marker  = word_q[31:28];
  assign word_type    = word_q[27:24];
  assign word_length  = word_q[23:16];
  assign word_address = word_q[15:0];

  always_comb begin
    case (word_type)
      TYPE_RESYNC:     header_bad = word_q != RESYNC_WORD;
      TYPE_CFG_WRITE,
      TYPE_CFG_READ,
      TYPE_PROGRAM,
      TYPE_DATA_WRITE,
      TYPE_DATA_READ,
      TYPE_MAILBOX:    header_bad = word_marker != MARKER;
      default:         header_bad = 1'b1;
    endcase
  end

  // The run control leaves its halted state a cycle after run_start, so a
  // start in flight counts as running wherever the engine looks at halted.
  assign core_halted = halted && !run_start_q;

  // A run may not start before the last halt has its STATUS packet, so that
  // every halt is reported once with its own cause.
  assign start_blocked = halt_pending_q || halt_event;

  // A mailbox word that finds MBOX_IN full is dropped with the rest of its
  // packet once the core is halted or its wait runs out, so that the link
  // can never wait for ever.
  assign mailbox_wait_over = mailbox_wait_q == MAILBOX_WAIT_BITS'(MAILBOX_WAIT_CYCLES - 1);
  assign mailbox_discard   = mailbox_drop_q || (!mailbox_in_ready && (core_halted || mailbox_wait_over));

  // ==========================================================================
  // Receive engine
  // ==========================================================================

  always_comb begin
    consume = 1'b0;
    if (word_valid_q && !link_clear) begin
      case (receive_state_q)
        R_DISCARD,
        R_HEADER,
        R_PROGRAM,
        R_REFUSE: begin
          consume = 1'b1;
        end
        R_CFG_WRITE: begin
          consume = !(address_q == CFG_CONTROL && word_q[0] && core_halted && start_blocked);
        end
        R_DATA_WRITE: begin
          consume = !access_busy_q && count_q != 8'd0;
        end
        R_MAILBOX: begin
          consume = mailbox_in_ready || mailbox_discard;
        end
        default: begin
          consume = 1'b0;
        end
      endcase
    end
  end

  assign issue_write = receive_state_q == R_DATA_WRITE && consume;

  assign mailbox_in_valid = receive_state_q == R_MAILBOX && word_valid_q && !link_clear && !mailbox_drop_q;
  assign mailbox_in_data  = word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_state_q <= R_STATUS;
      status_event_q  <= EVENT_RESET;
      status_next_q   <= R_DISCARD;
      resync_q        <= 1'b0;
      count_q         <= '0;
      address_q       <= '0;
      reply_data_q    <= 1'b0;
      request_left_q  <= '0;
      run_start_q     <= 1'b0;
      run_stop_q      <= 1'b0;
      start_index_q   <= '0;
      load_valid_q    <= 1'b0;
      load_index_q    <= '0;
      load_data_q     <= '0;
      mailbox_drop_q  <= 1'b0;
    end else begin
      run_start_q  <= 1'b0;
      run_stop_q   <= 1'b0;
      load_valid_q <= 1'b0;

      if (link_clear) begin
        // A host reset drops the request in hand. A STATUS packet that is
        // owed still goes out, and the engine then hunts for RESYNC.
        if (receive_state_q == R_STATUS) begin
          resync_q <= 1'b1;
        end else begin
          receive_state_q <= R_DISCARD;
        end
      end else begin
        case (receive_state_q)

          R_DISCARD: begin
            if (consume && word_q == RESYNC_WORD) begin
              receive_state_q <= R_HEADER;
            end
          end

          R_HEADER: begin
            if (consume) begin
              count_q   <= word_length;
              address_q <= word_address;
              if (header_bad) begin
                status_event_q  <= EVENT_ERROR;
                status_next_q   <= R_DISCARD;
                receive_state_q <= R_STATUS;
              end else begin
                case (word_type)
                  TYPE_CFG_WRITE: begin
                    if (word_length != 8'd0) begin
                      receive_state_q <= R_CFG_WRITE;
                    end
                  end
                  TYPE_CFG_READ: begin
                    reply_data_q    <= 1'b0;
                    receive_state_q <= R_REPLY;
                  end
                  TYPE_PROGRAM: begin
                    if (!core_halted) begin
                      if (word_length == 8'd0) begin
                        status_event_q  <= EVENT_REFUSED;
                        status_next_q   <= R_HEADER;
                        receive_state_q <= R_STATUS;
                      end else begin
                        receive_state_q <= R_REFUSE;
                      end
                    end else if (word_length != 8'd0) begin
                      receive_state_q <= R_PROGRAM;
                    end
                  end
                  TYPE_DATA_WRITE: begin
                    if (word_length != 8'd0) begin
                      receive_state_q <= R_DATA_WRITE;
                    end
                  end
                  TYPE_DATA_READ: begin
                    reply_data_q    <= 1'b1;
                    receive_state_q <= R_REPLY;
                  end
                  TYPE_MAILBOX: begin
                    mailbox_drop_q <= 1'b0;
                    if (word_length != 8'd0) begin
                      receive_state_q <= R_MAILBOX;
                    end
                  end
                  // RESYNC
                  default: begin
                  end
                endcase
              end
            end
          end

          R_CFG_WRITE: begin
            if (consume) begin
              if (address_q == CFG_CONTROL) begin
                run_start_q <= word_q[0] && core_halted;
                run_stop_q  <= !word_q[0] && !core_halted;
              end
              if (address_q == CFG_START_PC) begin
                start_index_q <= word_q[12:2];
              end
              address_q <= address_q + 16'd1;
              count_q   <= count_q - 8'd1;
              if (count_q == 8'd1) begin
                receive_state_q <= R_HEADER;
              end
            end
          end

          R_PROGRAM: begin
            if (consume) begin
              load_valid_q <= 1'b1;
              load_index_q <= address_q[10:0];
              load_data_q  <= word_q;
              address_q    <= address_q + 16'd1;
              count_q      <= count_q - 8'd1;
              if (count_q == 8'd1) begin
                receive_state_q <= R_HEADER;
              end
            end
          end

          R_REFUSE: begin
            if (consume) begin
              count_q <= count_q - 8'd1;
              if (count_q == 8'd1) begin
                status_event_q  <= EVENT_REFUSED;
                status_next_q   <= R_HEADER;
                receive_state_q <= R_STATUS;
              end
            end
          end

          R_DATA_WRITE: begin
            if (consume) begin
              address_q <= address_q + 16'd1;
              count_q   <= count_q - 8'd1;
            end
            // The packet ends when its last write is done, so that a later
            // CONTROL start finds the data in memory.
            if (count_q == 8'd0 && !access_busy_q) begin
              receive_state_q <= R_HEADER;
            end
          end

          R_MAILBOX: begin
            if (consume) begin
              count_q <= count_q - 8'd1;
              if (mailbox_discard) begin
                mailbox_drop_q <= 1'b1;
              end
              if (count_q == 8'd1) begin
                if (mailbox_discard) begin
                  status_event_q  <= EVENT_REFUSED;
                  status_next_q   <= R_HEADER;
                  receive_state_q <= R_STATUS;
                end else begin
                  receive_state_q <= R_HEADER;
                end
              end
            end
          end

          R_REPLY: begin
            if (grant[ENGINE] && reply_data_q) begin
              request_left_q <= count_q;
            end
            if (issue_read) begin
              address_q      <= address_q + 16'd1;
              request_left_q <= request_left_q - 8'd1;
            end
            if (writer_reply_q && writer_state_q == W_BODY && tx_push && !reply_data_q) begin
              address_q <= address_q + 16'd1;
            end
            if (writer_done && writer_reply_q) begin
              receive_state_q <= R_HEADER;
            end
          end

          R_STATUS: begin
            if (grant[ENGINE]) begin
              receive_state_q <= resync_q ? R_DISCARD : status_next_q;
              resync_q        <= 1'b0;
            end
          end

          default: begin
            receive_state_q <= R_DISCARD;
          end

        endcase
      end
    end
  end

  // Mailbox wait
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mailbox_wait_q <= '0;
    end else if (receive_state_q != R_MAILBOX || consume) begin
      mailbox_wait_q <= '0;
    end else if (word_valid_q) begin
      mailbox_wait_q <= mailbox_wait_q + 1'b1;
    end
  end

  assign program_load_valid = load_valid_q;
  assign program_load_index = load_index_q;
  assign program_load_data  = load_data_q;
  assign run_start          = run_start_q;
  assign run_stop           = run_stop_q;
  assign start_index        = start_index_q;

  // ==========================================================================
  // Data memory access
  // ==========================================================================

  assign issue_read = receive_state_q == R_REPLY && reply_data_q && !link_clear
                      && writer_reply_q && writer_state_q == W_BODY
                      && request_left_q != 8'd0 && !access_busy_q && !read_buffer_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_busy_q       <= 1'b0;
      access_write_q      <= 1'b0;
      access_drop_q       <= 1'b0;
      access_index_q      <= '0;
      access_data_q       <= '0;
      read_buffer_valid_q <= 1'b0;
    end else begin
      if (issue_write || issue_read) begin
        access_busy_q  <= 1'b1;
        access_write_q <= issue_write;
        access_index_q <= address_q[11:0];
        access_data_q  <= word_q;
      end else if (host_done) begin
        access_busy_q <= 1'b0;
      end

      // A read in flight when a host reset lands completes, and its word
      // is thrown away.
      if (link_clear) begin
        access_drop_q <= access_busy_q && !host_done;
      end else if (host_done) begin
        access_drop_q <= 1'b0;
      end

      if (link_clear) begin
        read_buffer_valid_q <= 1'b0;
      end else if (host_done && !access_write_q && !access_drop_q) begin
        read_buffer_valid_q <= 1'b1;
      end else if (writer_reply_q && writer_state_q == W_BODY && tx_push) begin
        read_buffer_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (host_done && !access_write_q) begin
      read_buffer_q <= host_read_data;
    end
  end

  assign host_valid      = access_busy_q;
  assign host_write      = access_write_q;
  assign host_index      = access_index_q;
  assign host_write_data = access_data_q;

  // ==========================================================================
  // Halt and mailbox sources
  // ==========================================================================

  assign halt_event        = seen_running_q && halted;
  assign mailbox_out_ready = !mailbox_pending_q && !link_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_running_q    <= 1'b0;
      halt_pending_q    <= 1'b0;
      mailbox_pending_q <= 1'b0;
      mailbox_word_q    <= '0;
    end else begin
      if (running) begin
        seen_running_q <= 1'b1;
      end else if (halt_event) begin
        seen_running_q <= 1'b0;
      end

      if (halt_event) begin
        halt_pending_q <= 1'b1;
      end else if (grant[HALT]) begin
        halt_pending_q <= 1'b0;
      end

      if (mailbox_out_valid && mailbox_out_ready) begin
        mailbox_pending_q <= 1'b1;
        mailbox_word_q    <= mailbox_out_data;
      end else if (grant[MAILBOX]) begin
        mailbox_pending_q <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Transmit order
  // ==========================================================================

  // Packets leave in the order in which their causes reached the core.
  // older_q[i][j] is set when source i has waited longer than source j.
  assign pending[ENGINE]  = receive_state_q == R_STATUS
                            || (receive_state_q == R_REPLY && !writer_reply_q);
  assign pending[HALT]    = halt_pending_q;
  assign pending[MAILBOX] = mailbox_pending_q;
  assign arrived          = pending & ~pending_prev_q;

  always_comb begin
    older_d = older_q;
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        if (i != j) begin
          if (arrived[i] && arrived[j]) begin
            older_d[i][j] = i < j;
          end else if (arrived[j]) begin
            older_d[i][j] = pending[i];
          end else if (arrived[i]) begin
            older_d[i][j] = !pending[j];
          end
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      grant[i] = pending[i] && writer_state_q == W_IDLE && !link_hold;
      for (int j = 0; j < 3; j++) begin
        if (i != j && pending[j] && older_d[j][i]) begin
          grant[i] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_prev_q <= '0;
      older_q        <= '0;
    end else begin
      pending_prev_q <= pending;
      older_q        <= older_d;
    end
  end

  // ==========================================================================
  // Transmit writer
  // ==========================================================================

  assign tx_space = !link_hold && tx_used < 4'd8;

  always_comb begin
    body_word  = body_q;
    body_ready = 1'b1;
    if (writer_reply_q) begin
      if (reply_data_q) begin
        body_word  = read_buffer_q;
        body_ready = read_buffer_valid_q;
      end else begin
        body_word = config_word(address_q);
      end
    end
  end

  always_comb begin
    tx_push      = 1'b0;
    tx_push_data = header_q;
    case (writer_state_q)
      W_HEADER: begin
        tx_push = tx_space;
      end
      W_BODY: begin
        tx_push      = tx_space && body_ready;
        tx_push_data = body_word;
      end
      default: begin
      end
    endcase
  end

  assign writer_last = writer_state_q == W_HEADER ? writer_count_q == 8'd0 : writer_count_q == 8'd1;
  assign writer_done = tx_push && writer_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_state_q  <= W_IDLE;
      writer_reply_q  <= 1'b0;
      writer_count_q  <= '0;
      header_q        <= '0;
      body_q          <= '0;
    end else if (link_clear) begin
      writer_state_q <= W_IDLE;
      writer_reply_q <= 1'b0;
    end else begin
      case (writer_state_q)
        W_IDLE: begin
          writer_count_q <= 8'd1;
          writer_reply_q <= 1'b0;
          if (grant[ENGINE]) begin
            writer_state_q  <= W_HEADER;
            if (receive_state_q == R_REPLY) begin
              writer_reply_q <= 1'b1;
              writer_count_q <= count_q;
              header_q       <= header(reply_data_q ? TYPE_DATA_DATA : TYPE_CFG_DATA, count_q, address_q);
            end else begin
              header_q <= header(TYPE_STATUS, 8'd1, CFG_STATUS);
              body_q   <= status_word(status_event_q);
            end
          end else if (grant[HALT]) begin
            writer_state_q  <= W_HEADER;
            header_q        <= header(TYPE_STATUS, 8'd1, CFG_STATUS);
            body_q          <= status_word(EVENT_NONE);
          end else if (grant[MAILBOX]) begin
            writer_state_q  <= W_HEADER;
            header_q        <= header(TYPE_MAILBOX_UP, 8'd1, 16'd0);
            body_q          <= mailbox_word_q;
          end
        end
        W_HEADER: begin
          if (tx_push) begin
            writer_state_q <= writer_last ? W_IDLE : W_BODY;
          end
        end
        W_BODY: begin
          if (tx_push) begin
            writer_count_q <= writer_count_q - 8'd1;
            if (writer_last) begin
              writer_state_q <= W_IDLE;
            end
          end
        end
        default: begin
          writer_state_q <= W_IDLE;
        end
      endcase
    end
  end

  // Only one source may own the writer
  always_ff @(posedge clk) begin
    assert ($onehot0(grant))
      else $error("dsp_packet_engine: two transmit sources granted at once");
  end

endmodule
