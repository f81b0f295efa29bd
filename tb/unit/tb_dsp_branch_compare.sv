// ============================================================================
// tb_dsp_branch_compare.sv : self-checking bench for the branch condition
// ============================================================================

module tb_dsp_branch_compare;

  localparam int TRIALS = 4000;

  logic [2:0]  funct3;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic        taken;

  int passed = 0;
  int failed = 0;

  dsp_branch_compare u_dut (
    .funct3    (funct3),
    .operand_a (operand_a),
    .operand_b (operand_b),
    .taken     (taken)
  );

  // Equal operands are drawn often, since random ones almost never meet
  function automatic logic [31:0] random_operand();
    logic [31:0] corners[5] = '{32'h0000_0000, 32'h0000_0001, 32'hFFFF_FFFF, 32'h8000_0000, 32'h7FFF_FFFF};
    if ($urandom_range(2) == 0) begin
      return corners[$urandom_range(4)];
    end
    return $urandom();
  endfunction

  // Reference, from the RV32I branch definitions
  function automatic logic expected(logic [2:0] code, logic [31:0] a, logic [31:0] b);
    case (code)
      3'b000:  return a == b;
      3'b001:  return a != b;
      3'b100:  return int'(a) < int'(b);
      3'b101:  return int'(a) >= int'(b);
      3'b110:  return {32'd0, a} < {32'd0, b};
      3'b111:  return {32'd0, a} >= {32'd0, b};
      default: return 1'b0;
    endcase
  endfunction

  initial begin
    int seed;
    logic want;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    for (int trial = 0; trial < TRIALS; trial++) begin
      for (int code = 0; code < 8; code++) begin
        funct3    = 3'(code);
        operand_a = random_operand();
        operand_b = ($urandom_range(3) == 0) ? operand_a : random_operand();
        #1;
        want = expected(funct3, operand_a, operand_b);
        if (taken === want) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("FAIL funct3=%b a=%h b=%h taken=%b expected=%b", funct3, operand_a, operand_b, taken, want);
          end
        end
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_dsp_branch_compare failed");
    end
    $finish;
  end

endmodule
