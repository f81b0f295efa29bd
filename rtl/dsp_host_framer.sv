// ============================================================================
// dsp_host_framer.sv : host_clk ports of the host link
// ============================================================================

module dsp_host_framer (
  input  logic        host_clk,
  input  logic        rst_n,
  input  logic        link_hold,

  // host ports
  input  logic [31:0] host_rx_data,
  input  logic        host_rx_valid,
  output logic        host_rx_ready,
  output logic [31:0] host_tx_data,
  output logic        host_tx_valid,
  input  logic        host_tx_ready,

  // receive FIFO, write side
  output logic        rx_push,
  output logic [31:0] rx_push_data,
  input  logic [3:0]  rx_used,

  // transmit FIFO, read side
  output logic        tx_pop,
  input  logic [31:0] tx_head,
  input  logic [3:0]  tx_available
);

  localparam logic [31:0] VOID_HEADER = 32'hAC00_0000;

  // ==========================================================================
  // Receive port
  // ==========================================================================

  logic [31:0] rx_data_q;
  logic        rx_valid_q;
  logic        rx_offered_q;
  logic        rx_ready_q;
  logic        rx_taken;
  logic [4:0]  rx_committed;

  always_ff @(posedge host_clk) begin
    rx_data_q <= host_rx_data;
  end

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid_q   <= 1'b0;
      rx_offered_q <= 1'b0;
    end else begin
      rx_valid_q   <= host_rx_valid;
      rx_offered_q <= rx_ready_q;
    end
  end

  assign rx_taken     = rx_valid_q && rx_offered_q;
  assign rx_push      = rx_taken && !link_hold;
  assign rx_push_data = rx_data_q;

  // Ready is registered, so it leaves room for the captured word and for one
  // more transfer at the edge where it is still high.
  assign rx_committed = 5'(rx_used) + 5'(rx_taken) + 5'(rx_ready_q);

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_ready_q <= 1'b0;
    end else begin
      rx_ready_q <= !link_hold && (rx_committed <= 5'd7);
    end
  end

  assign host_rx_ready = rx_ready_q;

  // ==========================================================================
  // Transmit port
  // ==========================================================================

  logic [31:0] tx_data_q;
  logic        tx_valid_q;
  logic        tx_void_q;
  logic        tx_taken;
  logic        tx_load;
  logic [7:0]  remaining_q;
  logic [7:0]  remaining_d;
  logic [7:0]  fill_q;
  logic        void_pending_q;
  logic        void_loaded_q;

  assign tx_taken = tx_valid_q && host_tx_ready;
  assign tx_load  = !link_hold && (!tx_valid_q || host_tx_ready);
  assign tx_pop   = tx_load && fill_q == 8'd0 && !(void_pending_q && !void_loaded_q)
                    && tx_available != 4'd0;

  // Words still owed in the open packet, counted at each transfer
  always_comb begin
    remaining_d = remaining_q;
    if (tx_taken) begin
      if (remaining_q == 8'd0) begin
        remaining_d = tx_data_q[23:16];
      end else begin
        remaining_d = remaining_q - 8'd1;
      end
    end
  end

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_data_q      <= '0;
      tx_valid_q     <= 1'b0;
      tx_void_q      <= 1'b0;
      remaining_q    <= '0;
      fill_q         <= '0;
      void_pending_q <= 1'b0;
      void_loaded_q  <= 1'b0;
    end else begin
      remaining_q <= remaining_d;

      if (link_hold) begin
        // A core reset cuts the open packet. The word on the port is
        // withdrawn, and the packet is completed with zeros on reopening.
        tx_valid_q     <= 1'b0;
        tx_void_q      <= 1'b0;
        fill_q         <= remaining_d;
        void_pending_q <= (void_pending_q && !(tx_taken && tx_void_q)) || remaining_d != 8'd0;
        void_loaded_q  <= 1'b0;
      end else begin
        if (tx_taken && tx_void_q) begin
          void_pending_q <= 1'b0;
          void_loaded_q  <= 1'b0;
        end
        if (tx_load) begin
          if (fill_q != 8'd0) begin
            tx_data_q  <= '0;
            tx_valid_q <= 1'b1;
            tx_void_q  <= 1'b0;
            fill_q     <= fill_q - 8'd1;
          end else if (void_pending_q && !void_loaded_q) begin
            tx_data_q     <= VOID_HEADER;
            tx_valid_q    <= 1'b1;
            tx_void_q     <= 1'b1;
            void_loaded_q <= 1'b1;
          end else if (tx_available != 4'd0) begin
            tx_data_q  <= tx_head;
            tx_valid_q <= 1'b1;
            tx_void_q  <= 1'b0;
          end else begin
            tx_valid_q <= 1'b0;
            tx_void_q  <= 1'b0;
          end
        end
      end
    end
  end

  assign host_tx_data  = tx_data_q;
  assign host_tx_valid = tx_valid_q;

endmodule
