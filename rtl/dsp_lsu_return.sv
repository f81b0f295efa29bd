// ============================================================================
// dsp_lsu_return.sv : load data return from E2 to E4
// ============================================================================

module dsp_lsu_return #(
  parameter int LANES = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       advance,
  // E2 pair
  input  logic [1:0]                 e2_load,
  input  logic [1:0]                 e2_read,
  input  logic [1:0][15:0]           e2_address,
  input  logic [1:0]                 e2_vector,
  input  logic [1:0][1:0]            e2_size,
  input  logic [1:0]                 e2_unsigned,
  // I/O loads of the E3 pair
  input  logic [1:0]                 io_load_done,
  input  logic [31:0]                io_read_data,
  // bank registers and E4 result
  input  logic [7:0][31:0]           bank_word,
  output logic [1:0][16*LANES-1:0]   e4_read_data
);

  localparam int NW = LANES / 2 + 1;
  localparam int SW = 32 * NW;

  // Stages 0, 1 and 2 are E2, E3 and E4. A slot's phase counts the edges
  // since its banks were read: 1 while the bank registers load, 2 while they
  // hold its words, and 3 once the words are kept in the slot's own register.
  localparam logic [1:0] PHASE_READ = 2'd1;
  localparam logic [1:0] PHASE_LIVE = 2'd2;
  localparam logic [1:0] PHASE_KEPT = 2'd3;

  // --------------------------------------------------------------------------
  // Reads in flight
  // --------------------------------------------------------------------------
  logic [1:0]      read_valid;
  logic [1:0]      read_memory;
  logic [1:0][1:0] read_bank;
  logic [1:0]      live_memory;
  logic [1:0][1:0] live_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid  <= '0;
      read_memory <= '0;
      read_bank   <= '0;
      live_memory <= '0;
      live_bank   <= '0;
    end else begin
      read_valid <= e2_read;
      for (int s = 0; s < 2; s++) begin
        if (e2_read[s]) begin
          read_memory[s] <= e2_address[s][13];
          read_bank[s]   <= e2_address[s][3:2];
        end
        if (read_valid[s]) begin
          live_memory[s] <= read_memory[s];
          live_bank[s]   <= read_bank[s];
        end
      end
    end
  end

  // Only one pair reads at a time, so the words in the bank registers belong
  // to whichever stage has a slot in PHASE_LIVE.
  logic [1:0][SW-1:0] live_words;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int k = 0; k < NW; k++) begin
        live_words[s][32*k +: 32] = bank_word[{live_memory[s], 2'(live_bank[s] + 2'(k))}];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------
  logic [2:0][1:0][1:0]    phase;
  logic [2:1][1:0]         load;
  logic [2:0][1:0][SW-1:0] kept;
  logic [2:1][1:0][1:0]    offset;
  logic [2:1][1:0]         vector;
  logic [2:1][1:0][1:0]    size;
  logic [2:1][1:0]         zero_extend;

  logic [2:0][1:0][1:0]    phase_next;
  logic [2:0][1:0][SW-1:0] kept_next;

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      for (int s = 0; s < 2; s++) begin
        case (phase[t][s])
          PHASE_READ: phase_next[t][s] = PHASE_LIVE;
          PHASE_LIVE: phase_next[t][s] = PHASE_KEPT;
          default:    phase_next[t][s] = phase[t][s];
        endcase
        kept_next[t][s] = (phase[t][s] == PHASE_LIVE) ? live_words[s] : kept[t][s];
      end
    end
    for (int s = 0; s < 2; s++) begin
      if (e2_read[s]) begin
        phase_next[0][s] = PHASE_READ;
      end
      if (io_load_done[s]) begin
        phase_next[1][s] = PHASE_KEPT;
        kept_next[1][s]  = SW'(io_read_data);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= '0;
      load        <= '0;
      offset      <= '0;
      vector      <= '0;
      size        <= '0;
      zero_extend <= '0;
    end else if (advance) begin
      phase[0]     <= '0;
      phase[1]     <= phase_next[0];
      phase[2]     <= phase_next[1];
      load         <= {load[1], e2_load};
      offset[2]    <= offset[1];
      offset[1][0] <= e2_address[0][1:0];
      offset[1][1] <= e2_address[1][1:0];
      vector       <= {vector[1], e2_vector};
      size         <= {size[1], e2_size};
      zero_extend  <= {zero_extend[1], e2_unsigned};
    end else begin
      phase <= phase_next;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      kept[1] <= kept_next[0];
      kept[2] <= kept_next[1];
    end else begin
      kept <= kept_next;
    end
  end

  // --------------------------------------------------------------------------
  // E4 result
  // --------------------------------------------------------------------------
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic [SW-1:0] words;

    assign words = (phase[2][s] == PHASE_KEPT) ? kept[2][s] : live_words[s];

    dsp_lsu_load_align #(
      .LANES (LANES)
    ) u_align (
      .words       (words),
      .offset      (offset[2][s]),
      .vector      (vector[2][s]),
      .size        (size[2][s]),
      .zero_extend (zero_extend[2][s]),
      .read_data   (e4_read_data[s])
    );
  end

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------
  // A load in E4 has its words in the bank registers or in its own register
  for (genvar s = 0; s < 2; s++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      load[2][s] |-> (phase[2][s] == PHASE_LIVE || phase[2][s] == PHASE_KEPT));
  end

endmodule
