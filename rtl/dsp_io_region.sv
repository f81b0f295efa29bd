// ============================================================================
// dsp_io_region.sv : I/O registers, audio FIFOs, mailbox and status
// ============================================================================

module dsp_io_region (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // LSU access in E3
  input  logic        io_valid,
  input  logic        io_write,
  input  logic [2:0]  io_index,
  input  logic [31:0] io_write_data,
  output logic        io_ready,
  output logic [31:0] io_read_data,

  // audio streams
  input  logic [31:0] aud_in0_data,
  input  logic        aud_in0_valid,
  output logic        aud_in0_ready,
  input  logic [31:0] aud_in1_data,
  input  logic        aud_in1_valid,
  output logic        aud_in1_ready,
  output logic [31:0] aud_out0_data,
  output logic        aud_out0_valid,
  input  logic        aud_out0_ready,
  output logic [31:0] aud_out1_data,
  output logic        aud_out1_valid,
  input  logic        aud_out1_ready,

  // mailbox words from and to the host link
  input  logic        mailbox_in_valid,
  input  logic [31:0] mailbox_in_data,
  output logic        mailbox_in_ready,
  output logic        mailbox_out_valid,
  output logic [31:0] mailbox_out_data,
  input  logic        mailbox_out_ready,

  // run state and status outputs
  input  logic        running,
  input  logic        halted,
  input  logic [3:0]  halt_cause,
  output logic        irq,
  output logic        sts_irq,
  output logic        sts_run,
  output logic        sts_halt,
  output logic        sts_err
);

  localparam logic [2:0] AUD_IN0  = 3'd0;
  localparam logic [2:0] AUD_IN1  = 3'd1;
  localparam logic [2:0] AUD_OUT0 = 3'd2;
  localparam logic [2:0] AUD_OUT1 = 3'd3;
  localparam logic [2:0] MBOX_IN  = 3'd4;
  localparam logic [2:0] MBOX_OUT = 3'd5;
  localparam logic [2:0] LEVELS   = 3'd6;
  localparam logic [2:0] IRQ      = 3'd7;

  logic        transfer;
  logic        read_access;
  logic        write_access;
  logic        in0_pop;
  logic        in1_pop;
  logic        out0_push;
  logic        out1_push;
  logic        mailbox_pop;
  logic        mailbox_push;
  logic [31:0] in0_head;
  logic [31:0] in1_head;
  logic [31:0] mailbox_head;
  logic [3:0]  in0_count;
  logic [3:0]  in1_count;
  logic [3:0]  out0_free;
  logic [3:0]  out1_free;
  logic [3:0]  mailbox_count;
  logic [31:0] levels;
  logic        irq_q;
  logic        sts_run_q;
  logic        sts_halt_q;
  logic        sts_err_q;

  // ==========================================================================
  // Register access
  // ==========================================================================

  always_comb begin
    io_ready = 1'b1;
    case (io_index)
      AUD_IN0:  io_ready = io_write || in0_count != 4'd0;
      AUD_IN1:  io_ready = io_write || in1_count != 4'd0;
      AUD_OUT0: io_ready = !io_write || out0_free != 4'd0;
      AUD_OUT1: io_ready = !io_write || out1_free != 4'd0;
      MBOX_IN:  io_ready = io_write || mailbox_count != 4'd0;
      MBOX_OUT: io_ready = !io_write || mailbox_out_ready;
      default:  io_ready = 1'b1;
    endcase
  end

  assign levels = {11'd0, mailbox_out_ready, mailbox_count, out1_free, out0_free, in1_count, in0_count};

  always_comb begin
    case (io_index)
      AUD_IN0: io_read_data = in0_head;
      AUD_IN1: io_read_data = in1_head;
      MBOX_IN: io_read_data = mailbox_head;
      LEVELS:  io_read_data = levels;
      IRQ:     io_read_data = {31'd0, irq_q};
      default: io_read_data = '0;
    endcase
  end

  assign transfer     = io_valid && io_ready;
  assign read_access  = transfer && !io_write;
  assign write_access = transfer && io_write;

  assign in0_pop           = read_access && io_index == AUD_IN0;
  assign in1_pop           = read_access && io_index == AUD_IN1;
  assign mailbox_pop       = read_access && io_index == MBOX_IN;
  assign out0_push         = write_access && io_index == AUD_OUT0;
  assign out1_push         = write_access && io_index == AUD_OUT1;
  assign mailbox_out_valid = write_access && io_index == MBOX_OUT;
  assign mailbox_out_data  = io_write_data;

  // ==========================================================================
  // Audio streams
  // ==========================================================================

  dsp_stream_in u_in0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .port_data  (aud_in0_data),
    .port_valid (aud_in0_valid),
    .port_ready (aud_in0_ready),
    .pop        (in0_pop),
    .head       (in0_head),
    .count      (in0_count)
  );

  dsp_stream_in u_in1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .port_data  (aud_in1_data),
    .port_valid (aud_in1_valid),
    .port_ready (aud_in1_ready),
    .pop        (in1_pop),
    .head       (in1_head),
    .count      (in1_count)
  );

  dsp_stream_out u_out0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (out0_push),
    .push_data  (io_write_data),
    .free       (out0_free),
    .port_data  (aud_out0_data),
    .port_valid (aud_out0_valid),
    .port_ready (aud_out0_ready)
  );

  dsp_stream_out u_out1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (out1_push),
    .push_data  (io_write_data),
    .free       (out1_free),
    .port_data  (aud_out1_data),
    .port_valid (aud_out1_valid),
    .port_ready (aud_out1_ready)
  );

  // ==========================================================================
  // Mailbox input
  // ==========================================================================

  assign mailbox_in_ready = mailbox_count != 4'd8;
  assign mailbox_push     = mailbox_in_valid && mailbox_in_ready;

  dsp_fifo #(
    .DEPTH (8)
  ) u_mailbox_in (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (mailbox_push),
    .push_data (mailbox_in_data),
    .pop       (mailbox_pop),
    .head      (mailbox_head),
    .count     (mailbox_count)
  );

  // ==========================================================================
  // IRQ and status outputs
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_q      <= 1'b0;
      sts_run_q  <= 1'b0;
      sts_halt_q <= 1'b0;
      sts_err_q  <= 1'b0;
    end else begin
      if (write_access && io_index == IRQ) begin
        irq_q <= io_write_data[0];
      end
      sts_run_q  <= running;
      sts_halt_q <= halted;
      sts_err_q  <= halted && halt_cause >= 4'd2 && halt_cause <= 4'd5;
    end
  end

  assign irq      = irq_q;
  assign sts_irq  = irq_q;
  assign sts_run  = sts_run_q;
  assign sts_halt = sts_halt_q;
  assign sts_err  = sts_err_q;

endmodule
