// ============================================================================
// onagadori_dsp.sv : Onagadori-DSP block top
// ============================================================================

module onagadori_dsp #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        host_clk,
  input  logic        host_rst_n,

  // host link
  input  logic [31:0] host_rx_data,
  input  logic        host_rx_valid,
  output logic        host_rx_ready,
  output logic [31:0] host_tx_data,
  output logic        host_tx_valid,
  input  logic        host_tx_ready,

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

  // status
  output logic        sts_irq,
  output logic        sts_run,
  output logic        sts_halt,
  output logic        sts_err,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // ==========================================================================
  // Nets
  // ==========================================================================

  logic                core_rst_n;
  logic                sram_off;
  logic                core_link_hold;
  logic                core_link_clear;
  logic                host_side_rst_n;
  logic                host_link_hold;
  logic                host_link_clear;

  logic [1:0]          program_enable;
  logic [1:0]          program_write;
  logic [1:0][8:0]     program_address;
  logic [1:0][63:0]    program_write_data;
  logic [1:0][63:0]    program_write_mask;
  logic [1:0][63:0]    program_read_data;

  logic                program_load_valid;
  logic [10:0]         program_load_index;
  logic [31:0]         program_load_data;
  logic                run_start;
  logic                run_stop;
  logic [10:0]         start_index;
  logic                running;
  logic                halted;
  logic [3:0]          halt_cause;
  logic [10:0]         halt_index;

  logic                io_valid;
  logic                io_write;
  logic [2:0]          io_index;
  logic [31:0]         io_write_data;
  logic                io_ready;
  logic [31:0]         io_read_data;

  logic                host_valid;
  logic                host_write;
  logic [11:0]         host_index;
  logic [31:0]         host_write_data;
  logic                host_done;
  logic [31:0]         host_read_data;

  logic [7:0]          bank_enable;
  logic [7:0]          bank_write;
  logic [7:0][8:0]     bank_address;
  logic [7:0][31:0]    bank_write_data;
  logic [7:0][31:0]    bank_write_mask;
  logic [7:0][31:0]    bank_read_data;

  logic                mailbox_in_valid;
  logic [31:0]         mailbox_in_data;
  logic                mailbox_in_ready;
  logic                mailbox_out_valid;
  logic [31:0]         mailbox_out_data;
  logic                mailbox_out_ready;
  logic                irq;

  // ==========================================================================
  // Resets
  // ==========================================================================

  dsp_reset_control u_reset (
    .clk             (clk),
    .host_clk        (host_clk),
    .rst_n           (rst_n),
    .host_rst_n      (host_rst_n),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .sram_off        (sram_off),
    .core_link_hold  (core_link_hold),
    .core_link_clear (core_link_clear),
    .host_side_rst_n (host_side_rst_n),
    .host_link_hold  (host_link_hold),
    .host_link_clear (host_link_clear)
  );

  // ==========================================================================
  // Core
  // ==========================================================================

  dsp_core #(
    .LANES (LANES)
  ) u_core (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .sram_off           (sram_off),
    .program_enable     (program_enable),
    .program_write      (program_write),
    .program_address    (program_address),
    .program_write_data (program_write_data),
    .program_write_mask (program_write_mask),
    .program_read_data  (program_read_data),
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
    .io_valid           (io_valid),
    .io_write           (io_write),
    .io_index           (io_index),
    .io_write_data      (io_write_data),
    .io_ready           (io_ready),
    .io_read_data       (io_read_data),
    .host_valid         (host_valid),
    .host_write         (host_write),
    .host_index         (host_index),
    .host_write_data    (host_write_data),
    .host_done          (host_done),
    .host_read_data     (host_read_data),
    .bank_enable        (bank_enable),
    .bank_write         (bank_write),
    .bank_address       (bank_address),
    .bank_write_data    (bank_write_data),
    .bank_write_mask    (bank_write_mask),
    .bank_read_data     (bank_read_data)
  );

  // ==========================================================================
  // I/O region and host link
  // ==========================================================================

  dsp_io_region u_io (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .io_valid          (io_valid),
    .io_write          (io_write),
    .io_index          (io_index),
    .io_write_data     (io_write_data),
    .io_ready          (io_ready),
    .io_read_data      (io_read_data),
    .aud_in0_data      (aud_in0_data),
    .aud_in0_valid     (aud_in0_valid),
    .aud_in0_ready     (aud_in0_ready),
    .aud_in1_data      (aud_in1_data),
    .aud_in1_valid     (aud_in1_valid),
    .aud_in1_ready     (aud_in1_ready),
    .aud_out0_data     (aud_out0_data),
    .aud_out0_valid    (aud_out0_valid),
    .aud_out0_ready    (aud_out0_ready),
    .aud_out1_data     (aud_out1_data),
    .aud_out1_valid    (aud_out1_valid),
    .aud_out1_ready    (aud_out1_ready),
    .mailbox_in_valid  (mailbox_in_valid),
    .mailbox_in_data   (mailbox_in_data),
    .mailbox_in_ready  (mailbox_in_ready),
    .mailbox_out_valid (mailbox_out_valid),
    .mailbox_out_data  (mailbox_out_data),
    .mailbox_out_ready (mailbox_out_ready),
    .running           (running),
    .halted            (halted),
    .halt_cause        (halt_cause),
    .irq               (irq),
    .sts_irq           (sts_irq),
    .sts_run           (sts_run),
    .sts_halt          (sts_halt),
    .sts_err           (sts_err)
  );

  dsp_host_link #(
    .LANES (LANES)
  ) u_host (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .host_clk           (host_clk),
    .host_side_rst_n    (host_side_rst_n),
    .scan_en            (scan_en),
    .core_link_hold     (core_link_hold),
    .core_link_clear    (core_link_clear),
    .host_link_hold     (host_link_hold),
    .host_link_clear    (host_link_clear),
    .host_rx_data       (host_rx_data),
    .host_rx_valid      (host_rx_valid),
    .host_rx_ready      (host_rx_ready),
    .host_tx_data       (host_tx_data),
    .host_tx_valid      (host_tx_valid),
    .host_tx_ready      (host_tx_ready),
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

  // ==========================================================================
  // Program memory
  // ==========================================================================

  dsp_sram_512x64 u_pm0 (
    .clk        (clk),
    .enable     (program_enable[0]),
    .write      (program_write[0]),
    .address    (program_address[0]),
    .write_data (program_write_data[0]),
    .write_mask (program_write_mask[0]),
    .read_data  (program_read_data[0])
  );

  dsp_sram_512x64 u_pm1 (
    .clk        (clk),
    .enable     (program_enable[1]),
    .write      (program_write[1]),
    .address    (program_address[1]),
    .write_data (program_write_data[1]),
    .write_mask (program_write_mask[1]),
    .read_data  (program_read_data[1])
  );

  // ==========================================================================
  // Data memory
  // ==========================================================================

  dsp_sram_512x32 u_dm_x0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .write_mask (bank_write_mask[0]),
    .read_data  (bank_read_data[0])
  );

  dsp_sram_512x32 u_dm_x1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .write_mask (bank_write_mask[1]),
    .read_data  (bank_read_data[1])
  );

  dsp_sram_512x32 u_dm_x2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .write_mask (bank_write_mask[2]),
    .read_data  (bank_read_data[2])
  );

  dsp_sram_512x32 u_dm_x3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
    .write_mask (bank_write_mask[3]),
    .read_data  (bank_read_data[3])
  );

  dsp_sram_512x32 u_dm_y0 (
    .clk        (clk),
    .enable     (bank_enable[4]),
    .write      (bank_write[4]),
    .address    (bank_address[4]),
    .write_data (bank_write_data[4]),
    .write_mask (bank_write_mask[4]),
    .read_data  (bank_read_data[4])
  );

  dsp_sram_512x32 u_dm_y1 (
    .clk        (clk),
    .enable     (bank_enable[5]),
    .write      (bank_write[5]),
    .address    (bank_address[5]),
    .write_data (bank_write_data[5]),
    .write_mask (bank_write_mask[5]),
    .read_data  (bank_read_data[5])
  );

  dsp_sram_512x32 u_dm_y2 (
    .clk        (clk),
    .enable     (bank_enable[6]),
    .write      (bank_write[6]),
    .address    (bank_address[6]),
    .write_data (bank_write_data[6]),
    .write_mask (bank_write_mask[6]),
    .read_data  (bank_read_data[6])
  );

  dsp_sram_512x32 u_dm_y3 (
    .clk        (clk),
    .enable     (bank_enable[7]),
    .write      (bank_write[7]),
    .address    (bank_address[7]),
    .write_data (bank_write_data[7]),
    .write_mask (bank_write_mask[7]),
    .read_data  (bank_read_data[7])
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The chains are stitched into the netlist by the layout flow, which
  // rewires scan_in and scan_out there.
  assign scan_out = '0;

endmodule
