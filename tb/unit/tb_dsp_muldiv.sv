// ============================================================================
// tb_dsp_muldiv.sv : self-checking bench for multiply and divide
// ============================================================================

module tb_dsp_muldiv;
  import dsp_exec_pkg::*;

  localparam int CYCLES        = 40000;
  localparam int DIVIDE_CYCLES = 33;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        advance = 1'b0;
  logic        e1_multiply = 1'b0;
  logic [1:0]  e1_multiply_op = '0;
  logic [31:0] e1_operand_a = '0;
  logic [31:0] e1_operand_b = '0;
  logic [31:0] e2_multiply_result;
  logic        divide_start = 1'b0;
  logic [1:0]  divide_op = '0;
  logic        divide_busy;
  logic        divide_done;
  logic [31:0] divide_result;

  int passed = 0;
  int failed = 0;

  dsp_muldiv u_dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .advance            (advance),
    .e1_multiply        (e1_multiply),
    .e1_multiply_op     (e1_multiply_op),
    .e1_operand_a       (e1_operand_a),
    .e1_operand_b       (e1_operand_b),
    .e2_multiply_result (e2_multiply_result),
    .divide_start       (divide_start),
    .divide_op          (divide_op),
    .divide_busy        (divide_busy),
    .divide_done        (divide_done),
    .divide_result      (divide_result)
  );

  always #5 clk = !clk;

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  function automatic logic [31:0] random_operand();
    logic [31:0] corners[9] = '{32'h0000_0000, 32'h0000_0001, 32'hFFFF_FFFF, 32'h8000_0000, 32'h7FFF_FFFF,
                                32'h0000_FFFF, 32'h0001_0000, 32'hFFFF_8000, 32'h8000_0001};
    case ($urandom_range(3))
      0:       return corners[$urandom_range(8)];
      1:       return 32'($signed(12'($urandom())));
      default: return $urandom();
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Reference, from the RV32M definitions
  // --------------------------------------------------------------------------
  function automatic logic [31:0] expected_multiply(logic [1:0] code, logic [31:0] a, logic [31:0] b);
    longint signed_a;
    longint signed_b;
    longint unsigned unsigned_a;
    longint unsigned unsigned_b;

    signed_a   = longint'($signed(a));
    signed_b   = longint'($signed(b));
    unsigned_a = {32'd0, a};
    unsigned_b = {32'd0, b};
    case (code)
      MULTIPLY_MUL:    return 32'(signed_a * signed_b);
      MULTIPLY_MULH:   return 32'((signed_a * signed_b) >>> 32);
      MULTIPLY_MULHSU: return 32'((signed_a * longint'(unsigned_b)) >>> 32);
      default:         return 32'((unsigned_a * unsigned_b) >> 32);
    endcase
  endfunction

  function automatic logic [31:0] expected_divide(logic [1:0] code, logic [31:0] a, logic [31:0] b);
    int signed_a;
    int signed_b;

    signed_a = int'(a);
    signed_b = int'(b);
    case (code)
      DIVIDE_DIV: begin
        if (b == 0) return 32'hFFFF_FFFF;
        if (a == 32'h8000_0000 && b == 32'hFFFF_FFFF) return a;
        return 32'(signed_a / signed_b);
      end
      DIVIDE_DIVU: begin
        if (b == 0) return 32'hFFFF_FFFF;
        return a / b;
      end
      DIVIDE_REM: begin
        if (b == 0) return a;
        if (a == 32'h8000_0000 && b == 32'hFFFF_FFFF) return 32'd0;
        return 32'(signed_a % signed_b);
      end
      default: begin
        if (b == 0) return a;
        return a % b;
      end
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Bench model
  // --------------------------------------------------------------------------
  logic        e1_held = 1'b0;
  logic        e2_valid = 1'b0;
  logic [31:0] e2_expected;
  logic        divide_running = 1'b0;
  int          divide_age;
  logic [31:0] divide_expected;
  int          divide_count = 0;
  int          multiply_count = 0;

  task automatic check(string what, logic ok, logic [31:0] got, logic [31:0] want);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) begin
        $display("FAIL %s at %0t: got %h expected %h", what, $time, got, want);
      end
    end
  endtask

  initial begin
    int seed;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      // Outputs of this cycle
      if (e2_valid) begin
        check("multiply", e2_multiply_result === e2_expected, e2_multiply_result, e2_expected);
      end
      if (divide_running) begin
        divide_age++;
        if (divide_age == DIVIDE_CYCLES) begin
          check("divide", divide_done === 1'b1 && divide_busy === 1'b0 && divide_result === divide_expected,
                divide_result, divide_expected);
          divide_running = 1'b0;
        end else if (divide_done !== 1'b0 || divide_busy !== 1'b1) begin
          check("divide handshake", 1'b0, {30'd0, divide_busy, divide_done}, 32'd2);
        end
      end else if (divide_done !== 1'b0 || divide_busy !== 1'b0) begin
        check("divide idle", 1'b0, {30'd0, divide_busy, divide_done}, 32'd0);
      end

      // Inputs for the next edge. A multiply stays in E1 until the pipeline
      // advances, and a divide starts only when E1 holds nothing else.
      advance      = $urandom_range(3) != 0;
      divide_start = 1'b0;
      if (!e1_held) begin
        if (!divide_running && $urandom_range(15) == 0) begin
          e1_multiply  = 1'b0;
          divide_start = 1'b1;
          divide_op    = 2'($urandom());
          e1_operand_a = random_operand();
          e1_operand_b = ($urandom_range(7) == 0) ? 32'd0 : random_operand();
          if ($urandom_range(15) == 0) begin
            e1_operand_a = 32'h8000_0000;
            e1_operand_b = 32'hFFFF_FFFF;
          end
        end else begin
          e1_multiply    = $urandom_range(3) != 0;
          e1_multiply_op = 2'($urandom());
          e1_operand_a   = random_operand();
          e1_operand_b   = random_operand();
        end
      end

      // Model state after the edge
      if (divide_start) begin
        divide_running  = 1'b1;
        divide_age      = 0;
        divide_expected = expected_divide(divide_op, e1_operand_a, e1_operand_b);
        divide_count++;
      end
      if (advance) begin
        e2_valid    = e1_multiply;
        e2_expected = expected_multiply(e1_multiply_op, e1_operand_a, e1_operand_b);
        e1_held     = 1'b0;
        multiply_count += int'(e1_multiply);
      end else begin
        e1_held = e1_multiply;
      end
    end

    $display("%0d multiplies and %0d divides issued", multiply_count, divide_count);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_dsp_muldiv failed");
    end
    $finish;
  end

endmodule
