// ============================================================================
// tb_dsp_shift_alu.sv : self-checking bench for the shifter/ALU
// ============================================================================

module tb_dsp_shift_alu #(
  parameter int LANES = 4
);
  import dsp_exec_pkg::*;

  localparam int TRIALS = 3000;

  logic [3:0]          operation;
  logic [16*LANES-1:0] operand_a;
  logic [16*LANES-1:0] operand_b;
  logic [3:0]          shift;
  logic [2:0]          lane;
  logic [31:0]         scalar;
  logic [16*LANES-1:0] vector_result;
  logic [31:0]         scalar_result;

  int passed = 0;
  int failed = 0;

  dsp_shift_alu #(
    .LANES (LANES)
  ) u_dut (
    .operation     (operation),
    .operand_a     (operand_a),
    .operand_b     (operand_b),
    .shift         (shift),
    .lane          (lane),
    .scalar        (scalar),
    .vector_result (vector_result),
    .scalar_result (scalar_result)
  );

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  function automatic logic [15:0] random_lane();
    logic [15:0] corners[6] = '{16'h8000, 16'h7FFF, 16'hFFFF, 16'h0000, 16'h0001, 16'hC000};
    case ($urandom_range(3))
      0:       return corners[$urandom_range(5)];
      1:       return 16'($signed(7'($urandom())));
      default: return 16'($urandom());
    endcase
  endfunction

  function automatic logic [16*LANES-1:0] random_vector();
    logic [16*LANES-1:0] vector;
    for (int i = 0; i < LANES; i++) begin
      vector[16*i +: 16] = random_lane();
    end
    return vector;
  endfunction

  // --------------------------------------------------------------------------
  // Reference, from the instruction set specification
  // --------------------------------------------------------------------------
  function automatic int saturate(int value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return value;
  endfunction

  function automatic logic [15:0] expected_lane(logic [3:0] code, int i, logic [15:0] a_bits, logic [15:0] b_bits,
                                                int n, int j, logic [31:0] x);
    int a;
    int b;
    int rounding;

    a        = int'($signed(a_bits));
    b        = int'($signed(b_bits));
    rounding = (n > 0) ? (1 << (n - 1)) : 0;
    case (code)
      SHIFT_ALU_VADDS:  return 16'(saturate(a + b));
      SHIFT_ALU_VSUBS:  return 16'(saturate(a - b));
      SHIFT_ALU_VMIN:   return 16'((a < b) ? a : b);
      SHIFT_ALU_VMAX:   return 16'((a > b) ? a : b);
      SHIFT_ALU_VSLLS:  return 16'(saturate(a * (1 << n)));
      SHIFT_ALU_VSRAR:  return 16'((a + rounding) >>> n);
      SHIFT_ALU_VINS:   return (i == j) ? x[15:0] : a_bits;
      SHIFT_ALU_VSPLAT: return x[15:0];
      default:          return 'x;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  shift_alu_operation_t codes[9] = '{SHIFT_ALU_VADDS, SHIFT_ALU_VSUBS, SHIFT_ALU_VMIN, SHIFT_ALU_VMAX,
                                     SHIFT_ALU_VSLLS, SHIFT_ALU_VSRAR, SHIFT_ALU_VINS, SHIFT_ALU_VEXT,
                                     SHIFT_ALU_VSPLAT};

  initial begin
    int seed;
    logic [16*LANES-1:0] want_vector;
    logic [31:0] want_scalar;
    logic ok;

    $display("LANES %0d", LANES);
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    for (int trial = 0; trial < TRIALS; trial++) begin
      foreach (codes[c]) begin
        operation = codes[c];
        operand_a = random_vector();
        operand_b = random_vector();
        case ($urandom_range(3))
          0:       shift = 4'd0;
          1:       shift = 4'd15;
          default: shift = 4'($urandom());
        endcase
        lane   = 3'($urandom_range(LANES - 1));
        scalar = $urandom();
        #1;

        if (operation == SHIFT_ALU_VEXT) begin
          want_scalar = 32'($signed(operand_a[16*lane +: 16]));
          ok          = scalar_result === want_scalar;
        end else begin
          for (int i = 0; i < LANES; i++) begin
            want_vector[16*i +: 16] = expected_lane(operation, i, operand_a[16*i +: 16], operand_b[16*i +: 16],
                                                    int'(shift), int'(lane), scalar);
          end
          ok = vector_result === want_vector;
        end

        if (ok) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("FAIL %s a=%h b=%h n=%0d j=%0d x=%h vector=%h scalar=%h", codes[c].name(), operand_a, operand_b,
                     shift, lane, scalar, vector_result, scalar_result);
          end
        end
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_dsp_shift_alu failed");
    end
    $finish;
  end

endmodule
