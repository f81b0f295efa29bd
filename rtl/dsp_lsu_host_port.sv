// ============================================================================
// dsp_lsu_host_port.sv : host access to the data banks
// ============================================================================

module dsp_lsu_host_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             sram_off,
  input  logic             host_valid,
  input  logic             host_write,
  input  logic [11:0]      host_index,
  input  logic [31:0]      host_write_data,
  output logic             host_done,
  output logic [31:0]      host_read_data,
  input  logic [7:0]       core_busy,
  input  logic [7:0][31:0] bank_word,
  output logic             force_cycle,
  output logic [7:0]       bank_select,
  output logic             bank_write,
  output logic [8:0]       bank_row,
  output logic [31:0]      bank_data
);

  localparam logic [4:0] WAIT_LIMIT = 5'd16;

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------
  logic            busy;
  logic            pending;
  logic            request_write;
  logic [11:0]     request_index;
  logic [31:0]     request_data;
  logic [2:0]      request_bank;
  logic [4:0]      wait_count;
  logic            serve;
  logic [1:0]      done_stage;
  logic [1:0]      load_stage;
  logic [1:0][2:0] bank_stage;

  assign request_bank = {request_index[11], request_index[1:0]};
  assign force_cycle  = pending & (wait_count == WAIT_LIMIT);
  assign serve        = pending & ~sram_off & ~core_busy[request_bank];

  assign bank_select = serve ? (8'd1 << request_bank) : 8'd0;
  assign bank_write  = request_write;
  assign bank_row    = request_index[10:2];
  assign bank_data   = request_data;

  // The requester still shows the finished request while host_done is high,
  // so no request is taken in that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      pending       <= 1'b0;
      request_write <= 1'b0;
      request_index <= '0;
      request_data  <= '0;
    end else begin
      if (!busy && !host_done && host_valid) begin
        busy          <= 1'b1;
        pending       <= 1'b1;
        request_write <= host_write;
        request_index <= host_index;
        request_data  <= host_write_data;
      end else begin
        if (serve) begin
          pending <= 1'b0;
        end
        if (done_stage[1]) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Wait counter
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (!pending || serve) begin
      wait_count <= '0;
    end else if (wait_count != WAIT_LIMIT) begin
      wait_count <= wait_count + 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Completion
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_stage      <= '0;
      load_stage      <= '0;
      bank_stage      <= '0;
      host_done       <= 1'b0;
      host_read_data  <= '0;
    end else begin
      done_stage      <= {done_stage[0], serve};
      load_stage      <= {load_stage[0], serve & ~request_write};
      bank_stage      <= {bank_stage[0], request_bank};
      host_done       <= done_stage[1];
      if (load_stage[1]) begin
        host_read_data <= bank_word[bank_stage[1]];
      end
    end
  end

endmodule
