// ============================================================================
// tb_dsp_alu.sv : self-checking bench for the integer ALU
// ============================================================================

module tb_dsp_alu;
  import dsp_exec_pkg::*;

  localparam int TRIALS = 4000;

  logic [3:0]  operation;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] result;

  int passed = 0;
  int failed = 0;

  dsp_alu u_dut (
    .operation (operation),
    .operand_a (operand_a),
    .operand_b (operand_b),
    .result    (result)
  );

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  function automatic logic [31:0] random_operand();
    logic [31:0] corners[8] = '{32'h0000_0000, 32'h0000_0001, 32'hFFFF_FFFF, 32'h8000_0000,
                                32'h7FFF_FFFF, 32'h0000_001F, 32'hFFFF_FFE0, 32'h8000_001F};
    if ($urandom_range(3) == 0) begin
      return corners[$urandom_range(7)];
    end
    return $urandom();
  endfunction

  // --------------------------------------------------------------------------
  // Reference, from the RV32I definitions
  // --------------------------------------------------------------------------
  function automatic logic [31:0] expected(logic [3:0] code, logic [31:0] a, logic [31:0] b);
    longint signed_a;
    longint signed_b;
    longint unsigned unsigned_a;
    longint unsigned unsigned_b;
    int shift;

    signed_a   = longint'($signed(a));
    signed_b   = longint'($signed(b));
    unsigned_a = {32'd0, a};
    unsigned_b = {32'd0, b};
    shift      = int'(b % 32);
    case (code)
      ALU_ADD:    return 32'(unsigned_a + unsigned_b);
      ALU_SUB:    return 32'(unsigned_a - unsigned_b);
      ALU_SLL:    return 32'(unsigned_a * (64'd1 << shift));
      ALU_SLT:    return (signed_a < signed_b) ? 32'd1 : 32'd0;
      ALU_SLTU:   return (unsigned_a < unsigned_b) ? 32'd1 : 32'd0;
      ALU_XOR:    return a ^ b;
      ALU_SRL:    return 32'(unsigned_a / (64'd1 << shift));
      ALU_SRA:    return 32'(signed_a >>> shift);
      ALU_OR:     return a | b;
      ALU_AND:    return a & b;
      ALU_PASS_B: return b;
      default:    return 'x;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  alu_operation_t codes[11] = '{ALU_ADD, ALU_SUB, ALU_SLL, ALU_SLT, ALU_SLTU, ALU_XOR,
                                ALU_SRL, ALU_SRA, ALU_OR, ALU_AND, ALU_PASS_B};

  initial begin
    int seed;
    logic [31:0] want;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    for (int trial = 0; trial < TRIALS; trial++) begin
      foreach (codes[c]) begin
        operation = codes[c];
        operand_a = random_operand();
        operand_b = random_operand();
        #1;
        want = expected(operation, operand_a, operand_b);
        if (result === want) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("FAIL %s a=%h b=%h result=%h expected=%h", codes[c].name(), operand_a, operand_b, result, want);
          end
        end
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_dsp_alu failed");
    end
    $finish;
  end

endmodule
