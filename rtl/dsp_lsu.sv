// ============================================================================
// dsp_lsu.sv : load/store unit, data crossbar and bank arbitration
// ============================================================================

module dsp_lsu #(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        sram_off,
  input  logic                        hold,
  output logic                        stall,
  // E1 requests
  input  logic [1:0]                  e1_valid,
  input  logic [1:0]                  e1_write,
  input  logic [1:0]                  e1_vector,
  input  logic [1:0][1:0]             e1_size,
  input  logic [1:0]                  e1_unsigned,
  input  logic [1:0][15:0]            e1_address,
  input  logic [1:0][16*LANES-1:0]    e1_write_data,
  input  logic                        e1_slot1_older,
  // E4 results
  output logic [1:0][16*LANES-1:0]    e4_read_data,
  // I/O region
  output logic                        io_valid,
  output logic                        io_write,
  output logic [2:0]                  io_index,
  output logic [31:0]                 io_write_data,
  input  logic                        io_ready,
  input  logic [31:0]                 io_read_data,
  // host data access
  input  logic                        host_valid,
  input  logic                        host_write,
  input  logic [11:0]                 host_index,
  input  logic [31:0]                 host_write_data,
  output logic                        host_done,
  output logic [31:0]                 host_read_data,
  // data banks
  output logic [7:0]                  bank_enable,
  output logic [7:0]                  bank_write,
  output logic [7:0][8:0]             bank_address,
  output logic [7:0][31:0]            bank_write_data,
  output logic [7:0][31:0]            bank_write_mask,
  input  logic [7:0][31:0]            bank_read_data
);

  localparam int VW = 16 * LANES;
  localparam int DW = (VW > 32) ? VW : 32;

  logic advance;

  assign advance = ~(hold | stall);

  // --------------------------------------------------------------------------
  // E2 request registers
  // --------------------------------------------------------------------------
  logic [1:0]          e2_valid;
  logic [1:0]          e2_write;
  logic [1:0]          e2_vector;
  logic [1:0][1:0]     e2_size;
  logic [1:0]          e2_unsigned;
  logic [1:0][15:0]    e2_address;
  logic [1:0][VW-1:0]  e2_data;
  logic                e2_slot1_older;
  logic [1:0]          e2_served;
  logic [1:0]          serve;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_valid       <= '0;
      e2_write       <= '0;
      e2_vector      <= '0;
      e2_size        <= '0;
      e2_unsigned    <= '0;
      e2_address     <= '0;
      e2_slot1_older <= 1'b0;
      e2_served      <= '0;
    end else if (advance) begin
      e2_valid       <= e1_valid;
      e2_write       <= e1_write;
      e2_vector      <= e1_vector;
      e2_size        <= e1_size;
      e2_unsigned    <= e1_unsigned;
      e2_address     <= e1_address;
      e2_slot1_older <= e1_slot1_older;
      e2_served      <= '0;
    end else begin
      e2_served      <= e2_served | serve;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      e2_data <= e1_write_data;
    end
  end

  // --------------------------------------------------------------------------
  // Slot decode
  // --------------------------------------------------------------------------
  logic [1:0]            io_access;
  logic [1:0][7:0]       slot_use;
  logic [1:0][7:0][8:0]  slot_row;
  logic [1:0][7:0][31:0] slot_data;
  logic [1:0][7:0][31:0] slot_mask;
  logic [1:0][31:0]      scalar_data;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    assign scalar_data[s] = 32'(DW'(e2_data[s]));

    dsp_lsu_slot_decode #(
      .LANES (LANES)
    ) u_decode (
      .valid       (e2_valid[s]),
      .vector      (e2_vector[s]),
      .size        (e2_size[s]),
      .address     (e2_address[s][14:0]),
      .vector_data (e2_data[s]),
      .scalar_data (scalar_data[s]),
      .io_access   (io_access[s]),
      .bank_use    (slot_use[s]),
      .bank_row    (slot_row[s]),
      .bank_data   (slot_data[s]),
      .bank_mask   (slot_mask[s])
    );
  end

  // --------------------------------------------------------------------------
  // Arbitration by age
  // --------------------------------------------------------------------------
  logic       older;
  logic       younger;
  logic [1:0] need;
  logic       overlap;
  logic       force_cycle;
  logic       open_cycle;
  logic       bank_stall;
  logic       io_stall;

  assign older      = e2_slot1_older;
  assign younger    = ~e2_slot1_older;
  assign need       = e2_valid & ~io_access & ~e2_served;
  assign overlap    = |(slot_use[0] & slot_use[1]);
  assign open_cycle = ~force_cycle & ~sram_off;

  always_comb begin
    serve          = '0;
    serve[older]   = open_cycle & need[older];
    serve[younger] = open_cycle & need[younger] & ~(need[older] & overlap);
  end

  assign bank_stall = |(need & ~serve);
  assign stall      = bank_stall | io_stall;

  // --------------------------------------------------------------------------
  // Crossbar to the banks
  // --------------------------------------------------------------------------
  logic [1:0][7:0] slot_select;
  logic [7:0]      core_busy;
  logic [7:0]      host_select;
  logic            host_bank_write;
  logic [8:0]      host_row;
  logic [31:0]     host_data;

  assign slot_select[0] = serve[0] ? slot_use[0] : 8'd0;
  assign slot_select[1] = serve[1] ? slot_use[1] : 8'd0;
  assign core_busy      = slot_select[0] | slot_select[1];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_enable[b]     = core_busy[b] | host_select[b];
      bank_write[b]      = (slot_select[0][b] & e2_write[0])
                         | (slot_select[1][b] & e2_write[1])
                         | (host_select[b] & host_bank_write);
      bank_address[b]    = ({9{slot_select[0][b]}} & slot_row[0][b])
                         | ({9{slot_select[1][b]}} & slot_row[1][b])
                         | ({9{host_select[b]}} & host_row);
      bank_write_data[b] = ({32{slot_select[0][b]}} & slot_data[0][b])
                         | ({32{slot_select[1][b]}} & slot_data[1][b])
                         | ({32{host_select[b]}} & host_data);
      bank_write_mask[b] = ({32{slot_select[0][b]}} & slot_mask[0][b])
                         | ({32{slot_select[1][b]}} & slot_mask[1][b])
                         | ({32{host_select[b]}} & 32'hffff_ffff);
    end
  end

  // --------------------------------------------------------------------------
  // Bank registers
  // --------------------------------------------------------------------------
  logic [7:0][31:0] bank_word;

  dsp_lsu_bank_capture u_capture (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .bank_read      (bank_enable & ~bank_write),
    .bank_read_data (bank_read_data),
    .bank_word      (bank_word)
  );

  // --------------------------------------------------------------------------
  // Host access
  // --------------------------------------------------------------------------
  dsp_lsu_host_port u_host (
    .clk             (clk),
    .rst_n           (rst_n),
    .sram_off        (sram_off),
    .host_valid      (host_valid),
    .host_write      (host_write),
    .host_index      (host_index),
    .host_write_data (host_write_data),
    .host_done       (host_done),
    .host_read_data  (host_read_data),
    .core_busy       (core_busy),
    .bank_word       (bank_word),
    .force_cycle     (force_cycle),
    .bank_select     (host_select),
    .bank_write      (host_bank_write),
    .bank_row        (host_row),
    .bank_data       (host_data)
  );

  // --------------------------------------------------------------------------
  // I/O region
  // --------------------------------------------------------------------------
  logic [1:0][2:0] io_word;
  logic [1:0]      io_load_done;

  assign io_word[0] = e2_address[0][4:2];
  assign io_word[1] = e2_address[1][4:2];

  dsp_lsu_io_port u_io (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (advance),
    .e2_io          (io_access),
    .e2_write       (e2_write),
    .e2_index       (io_word),
    .e2_data        (scalar_data),
    .e2_slot1_older (e2_slot1_older),
    .io_valid       (io_valid),
    .io_write       (io_write),
    .io_index       (io_index),
    .io_write_data  (io_write_data),
    .io_ready       (io_ready),
    .io_stall       (io_stall),
    .io_load_done   (io_load_done)
  );

  // --------------------------------------------------------------------------
  // Load return
  // --------------------------------------------------------------------------
  dsp_lsu_return #(
    .LANES (LANES)
  ) u_return (
    .clk          (clk),
    .rst_n        (rst_n),
    .advance      (advance),
    .e2_load      (e2_valid & ~e2_write),
    .e2_read      (serve & ~e2_write),
    .e2_address   (e2_address),
    .e2_vector    (e2_vector),
    .e2_size      (e2_size),
    .e2_unsigned  (e2_unsigned),
    .io_load_done (io_load_done),
    .io_read_data (io_read_data),
    .bank_word    (bank_word),
    .e4_read_data (e4_read_data)
  );

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(|(slot_select[0] & slot_select[1]) || |(core_busy & host_select)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    sram_off |-> (bank_enable == 8'd0));

endmodule
