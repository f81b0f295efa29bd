// ============================================================================
// dsp_host_link.sv : host link FIFOs, framer and packet engine
// ============================================================================

module dsp_host_link #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        host_clk,
  input  logic        host_side_rst_n,
  input  logic        scan_en,

  // reset handshake
  input  logic        core_link_hold,
  input  logic        core_link_clear,
  input  logic        host_link_hold,
  input  logic        host_link_clear,

  // host ports
  input  logic [31:0] host_rx_data,
  input  logic        host_rx_valid,
  output logic        host_rx_ready,
  output logic [31:0] host_tx_data,
  output logic        host_tx_valid,
  input  logic        host_tx_ready,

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

  logic        rx_push;
  logic [31:0] rx_push_data;
  logic [3:0]  rx_used;
  logic        rx_pop;
  logic [31:0] rx_head;
  logic [3:0]  rx_available;
  logic        tx_push;
  logic [31:0] tx_push_data;
  logic [3:0]  tx_used;
  logic        tx_pop;
  logic [31:0] tx_head;
  logic [3:0]  tx_available;

  // ==========================================================================
  // FIFOs
  // ==========================================================================

  dsp_async_fifo u_rx_fifo (
    .scan_en        (scan_en),
    .write_clk      (host_clk),
    .write_rst_n    (host_side_rst_n),
    .write_clear    (host_link_clear),
    .write_push     (rx_push),
    .write_data     (rx_push_data),
    .write_used     (rx_used),
    .read_clk       (clk),
    .read_rst_n     (rst_n),
    .read_clear     (core_link_clear),
    .read_pop       (rx_pop),
    .read_data      (rx_head),
    .read_available (rx_available)
  );

  dsp_async_fifo u_tx_fifo (
    .scan_en        (scan_en),
    .write_clk      (clk),
    .write_rst_n    (rst_n),
    .write_clear    (core_link_clear),
    .write_push     (tx_push),
    .write_data     (tx_push_data),
    .write_used     (tx_used),
    .read_clk       (host_clk),
    .read_rst_n     (host_side_rst_n),
    .read_clear     (host_link_clear),
    .read_pop       (tx_pop),
    .read_data      (tx_head),
    .read_available (tx_available)
  );

  // ==========================================================================
  // Host side
  // ==========================================================================

  dsp_host_framer u_framer (
    .host_clk      (host_clk),
    .rst_n         (host_side_rst_n),
    .link_hold     (host_link_hold),
    .host_rx_data  (host_rx_data),
    .host_rx_valid (host_rx_valid),
    .host_rx_ready (host_rx_ready),
    .host_tx_data  (host_tx_data),
    .host_tx_valid (host_tx_valid),
    .host_tx_ready (host_tx_ready),
    .rx_push       (rx_push),
    .rx_push_data  (rx_push_data),
    .rx_used       (rx_used),
    .tx_pop        (tx_pop),
    .tx_head       (tx_head),
    .tx_available  (tx_available)
  );

  // ==========================================================================
  // Core side
  // ==========================================================================

  dsp_packet_engine #(
    .LANES (LANES)
  ) u_engine (
    .clk                (clk),
    .rst_n              (rst_n),
    .link_hold          (core_link_hold),
    .link_clear         (core_link_clear),
    .rx_pop             (rx_pop),
    .rx_head            (rx_head),
    .rx_available       (rx_available),
    .tx_push            (tx_push),
    .tx_push_data       (tx_push_data),
    .tx_used            (tx_used),
    .program_load_valid (program_load_valid),
    .program_load_index (program_load_index),
    .program_load_data  (program_load_data),
    .run_start          (run_start),
    .run_stop           (run_stop),
    .start_index        (start_index),
    .running            (running),
    .halted             (halted),
    .halt_cause         (halt_cause),
    .halt_index         (halt_index),
    .irq                (irq),
    .host_valid         (host_valid),
    .host_write         (host_write),
    .host_index         (host_index),
    .host_write_data    (host_write_data),
    .host_done          (host_done),
    .host_read_data     (host_read_data),
    .mailbox_in_valid   (mailbox_in_valid),
    .mailbox_in_data    (mailbox_in_data),
    .mailbox_in_ready   (mailbox_in_ready),
    .mailbox_out_valid  (mailbox_out_valid),
    .mailbox_out_data   (mailbox_out_data),
    .mailbox_out_ready  (mailbox_out_ready)
  );

endmodule
