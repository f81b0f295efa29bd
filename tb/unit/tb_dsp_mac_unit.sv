// ============================================================================
// tb_dsp_mac_unit.sv : self-checking bench for the MAC unit
// ============================================================================

module tb_dsp_mac_unit #(
  parameter int LANES = 4
);
  import dsp_exec_pkg::*;

  localparam int OPERATIONS = 30000;
  localparam int VW         = 16 * LANES;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          scan_en = 1'b0;
  logic          advance = 1'b0;
  logic          e1_valid = 1'b0;
  logic [2:0]    e1_operation = '0;
  logic          e1_subtract = 1'b0;
  logic [1:0]    e1_sign = '0;
  logic [1:0]    e1_form = '0;
  logic [2:0]    e1_lane = '0;
  logic          e1_accumulator = 1'b0;
  logic          e1_source = 1'b0;
  logic [4:0]    e1_shift = '0;
  logic [VW-1:0] e1_operand_a = '0;
  logic [VW-1:0] e1_operand_partner = '0;
  logic [VW-1:0] e1_operand_b = '0;
  logic [VW-1:0] e4_result;

  dsp_mac_unit #(
    .LANES (LANES)
  ) u_dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .advance            (advance),
    .e1_valid           (e1_valid),
    .e1_operation       (e1_operation),
    .e1_subtract        (e1_subtract),
    .e1_sign            (e1_sign),
    .e1_form            (e1_form),
    .e1_lane            (e1_lane),
    .e1_accumulator     (e1_accumulator),
    .e1_source          (e1_source),
    .e1_shift           (e1_shift),
    .e1_operand_a       (e1_operand_a),
    .e1_operand_partner (e1_operand_partner),
    .e1_operand_b       (e1_operand_b),
    .e4_result          (e4_result)
  );

  always #5 clk = !clk;

  // --------------------------------------------------------------------------
  // Operations
  // --------------------------------------------------------------------------
  typedef struct {
    logic [2:0]    operation;
    logic          subtract;
    logic [1:0]    sign;
    logic [1:0]    form;
    logic [2:0]    lane;
    logic          accumulator;
    logic          source;
    logic [4:0]    shift;
    logic [VW-1:0] a;
    logic [VW-1:0] partner;
    logic [VW-1:0] b;
  } operation_t;

  typedef struct {
    logic          extract;
    logic [VW-1:0] expected;
  } stage_t;

  function automatic logic [15:0] random_lane(int small_share);
    logic [15:0] corners[6] = '{16'h8000, 16'h7FFF, 16'hFFFF, 16'h0000, 16'h0001, 16'h8001};
    if ($urandom_range(99) < small_share) begin
      return 16'($signed(6'($urandom())));
    end
    if ($urandom_range(3) == 0) begin
      return corners[$urandom_range(5)];
    end
    return 16'($urandom());
  endfunction

  function automatic logic [VW-1:0] random_vector(int small_share);
    logic [VW-1:0] vector;
    for (int i = 0; i < LANES; i++) begin
      vector[16*i +: 16] = random_lane(small_share);
    end
    return vector;
  endfunction

  function automatic logic [VW-1:0] fill(logic [15:0] value);
    logic [VW-1:0] vector;
    for (int i = 0; i < LANES; i++) begin
      vector[16*i +: 16] = value;
    end
    return vector;
  endfunction

  function automatic operation_t blank();
    operation_t op;
    op.operation   = MAC_OP_ACLR;
    op.subtract    = 1'b0;
    op.sign        = 2'b00;
    op.form        = MAC_FORM_PLAIN;
    op.lane        = '0;
    op.accumulator = 1'b0;
    op.source      = 1'b0;
    op.shift       = '0;
    op.a           = '0;
    op.partner     = '0;
    op.b           = '0;
    return op;
  endfunction

  function automatic operation_t make(logic [2:0] code, logic destination, logic source, int n);
    operation_t op;
    op             = blank();
    op.operation   = code;
    op.accumulator = destination;
    op.source      = source;
    op.shift       = 5'(n);
    return op;
  endfunction

  function automatic operation_t make_mac(logic destination, logic [1:0] form, int j, logic [1:0] sign,
                                          logic subtract, logic [VW-1:0] a, logic [VW-1:0] partner,
                                          logic [VW-1:0] b);
    operation_t op;
    op             = make(MAC_OP_MAC, destination, 1'b0, 0);
    op.form        = form;
    op.lane        = 3'(j);
    op.sign        = sign;
    op.subtract    = subtract;
    op.a           = a;
    op.partner     = partner;
    op.b           = b;
    return op;
  endfunction

  function automatic operation_t random_operation();
    operation_t op;
    int pick;
    int small_share;

    op             = blank();
    op.accumulator = 1'($urandom());
    op.source      = 1'($urandom());
    case ($urandom_range(4))
      0:       op.shift = 5'd0;
      1:       op.shift = 5'd31;
      default: op.shift = 5'($urandom());
    endcase

    pick = $urandom_range(99);
    if (pick < 55) begin
      small_share       = ($urandom_range(1) == 0) ? 90 : 10;
      op.form     = 2'($urandom_range(2));
      op.lane     = (op.form == MAC_FORM_PLAIN) ? 3'd0 : 3'($urandom_range(LANES - 1));
      op          = make_mac(op.accumulator, op.form, int'(op.lane), 2'($urandom()), 1'($urandom()),
                             random_vector(small_share), random_vector(small_share), random_vector(small_share));
    end else if (pick < 80) begin
      op.operation = MAC_OP_AEXT;
    end else if (pick < 85) begin
      op.operation = MAC_OP_ACLR;
    end else if (pick < 90) begin
      op.operation = MAC_OP_AMOV;
    end else if (pick < 95) begin
      op.operation = MAC_OP_ASLL;
    end else begin
      op.operation = MAC_OP_ASRA;
    end
    return op;
  endfunction

  // --------------------------------------------------------------------------
  // Reference, from the instruction set specification
  // --------------------------------------------------------------------------
  longint accumulator[2][LANES];

  int aext_high   = 0;
  int aext_low    = 0;
  int asll_high   = 0;
  int asll_low    = 0;
  int mac_wrapped = 0;

  function automatic longint wrap40(longint value);
    logic [39:0] bits;
    bits = 40'(value);
    return longint'($signed(bits));
  endfunction

  function automatic longint lane_value(logic [15:0] bits, logic is_unsigned);
    return is_unsigned ? longint'({48'd0, bits}) : longint'($signed(bits));
  endfunction

  // (value + 2^(n-1)) >>> n, with no rounding term for n = 0
  function automatic longint round_shift(longint value, int n);
    longint rounding;
    rounding = (n > 0) ? (64'sd1 <<< (n - 1)) : 64'sd0;
    return (value + rounding) >>> n;
  endfunction

  function automatic logic [15:0] extract(longint value, int n);
    longint shifted;
    shifted = round_shift(value, n);
    if (shifted > 32767) begin
      aext_high++;
      return 16'h7FFF;
    end
    if (shifted < -32768) begin
      aext_low++;
      return 16'h8000;
    end
    return 16'(shifted);
  endfunction

  function automatic longint shift_left(longint value, int n);
    longint limit;
    limit = 64'sd1 <<< (39 - n);
    if (value >= limit) begin
      asll_high++;
      return (64'sd1 <<< 39) - 1;
    end
    if (value < -limit) begin
      asll_low++;
      return -(64'sd1 <<< 39);
    end
    return value <<< n;
  endfunction

  function automatic logic [15:0] window_lane(operation_t op, int k);
    return (k < LANES) ? op.a[16*k +: 16] : op.partner[16*(k-LANES) +: 16];
  endfunction

  function automatic stage_t execute(operation_t op);
    stage_t result;
    int n;
    int j;
    logic [15:0] sample;
    logic [15:0] coefficient;
    longint product;
    longint sum;

    result.extract  = op.operation == MAC_OP_AEXT;
    result.expected = '0;
    n = int'(op.shift);
    j = int'(op.lane);
    for (int i = 0; i < LANES; i++) begin
      case (op.operation)
        MAC_OP_MAC: begin
          sample      = (op.form == MAC_FORM_WINDOW) ? window_lane(op, i + LANES - j) : op.a[16*i +: 16];
          coefficient = (op.form == MAC_FORM_PLAIN) ? op.b[16*i +: 16] : op.b[16*j +: 16];
          product     = lane_value(sample, op.sign[1]) * lane_value(coefficient, op.sign[0]);
          sum         = op.subtract ? accumulator[op.accumulator][i] - product : accumulator[op.accumulator][i] + product;
          if (sum != wrap40(sum)) begin
            mac_wrapped++;
          end
          accumulator[op.accumulator][i] = wrap40(sum);
        end
        MAC_OP_ACLR: accumulator[op.accumulator][i] = 0;
        MAC_OP_AMOV: accumulator[op.accumulator][i] = accumulator[op.source][i];
        MAC_OP_AEXT: result.expected[16*i +: 16] = extract(accumulator[op.source][i], n);
        MAC_OP_ASLL: accumulator[op.accumulator][i] = shift_left(accumulator[op.accumulator][i], n);
        MAC_OP_ASRA: accumulator[op.accumulator][i] = wrap40(round_shift(accumulator[op.accumulator][i], n));
        default: ;
      endcase
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Directed corners
  // --------------------------------------------------------------------------
  operation_t directed[$];

  task automatic add_extracts(logic source);
    int shifts[6] = '{0, 1, 15, 16, 24, 31};
    foreach (shifts[s]) begin
      directed.push_back(make(MAC_OP_AEXT, 1'b0, source, shifts[s]));
    end
  endtask

  task automatic build_directed();
    logic [VW-1:0] ramp;
    logic [VW-1:0] partner_ramp;

    for (int d = 0; d < 2; d++) begin
      // Largest signed, unsigned and mixed products, added and subtracted
      directed.push_back(make(MAC_OP_ACLR, 1'(d), 1'b0, 0));
      directed.push_back(make_mac(1'(d), MAC_FORM_PLAIN, 0, 2'b00, 1'b0, fill(16'h8000), '0, fill(16'h8000)));
      add_extracts(1'(d));
      directed.push_back(make_mac(1'(d), MAC_FORM_PLAIN, 0, 2'b11, 1'b0, fill(16'hFFFF), '0, fill(16'hFFFF)));
      add_extracts(1'(d));
      directed.push_back(make_mac(1'(d), MAC_FORM_PLAIN, 0, 2'b01, 1'b1, fill(16'h8000), '0, fill(16'hFFFF)));
      directed.push_back(make_mac(1'(d), MAC_FORM_PLAIN, 0, 2'b10, 1'b1, fill(16'hFFFF), '0, fill(16'h7FFF)));
      add_extracts(1'(d));

      // Accumulator saturation both ways, then a MAC across the 40-bit wrap
      directed.push_back(make(MAC_OP_ASLL, 1'(d), 1'b0, 31));
      add_extracts(1'(d));
      directed.push_back(make_mac(1'(d), MAC_FORM_PLAIN, 0, 2'b00, 1'b0, fill(16'h8000), '0, fill(16'h8000)));
      add_extracts(1'(d));
      directed.push_back(make(MAC_OP_ASLL, 1'(d), 1'b0, 31));
      add_extracts(1'(d));
      directed.push_back(make_mac(1'(d), MAC_FORM_PLAIN, 0, 2'b00, 1'b1, fill(16'h8000), '0, fill(16'h7FFF)));
      add_extracts(1'(d));

      // Shifts of 0 and 31, and a move between the two accumulators
      directed.push_back(make(MAC_OP_ASRA, 1'(d), 1'b0, 0));
      directed.push_back(make(MAC_OP_ASRA, 1'(d), 1'b0, 31));
      add_extracts(1'(d));
      directed.push_back(make(MAC_OP_ASLL, 1'(d), 1'b0, 0));
      directed.push_back(make(MAC_OP_AMOV, 1'(1 - d), 1'(d), 0));
      add_extracts(1'(1 - d));
    end

    // Every broadcast and window lane on distinct small lanes
    for (int i = 0; i < LANES; i++) begin
      ramp[16*i +: 16]         = 16'(i + 1);
      partner_ramp[16*i +: 16] = 16'(16 * (i + 1));
    end
    for (int j = 0; j < LANES; j++) begin
      for (int f = 1; f < 3; f++) begin
        directed.push_back(make(MAC_OP_ACLR, 1'b0, 1'b0, 0));
        directed.push_back(make_mac(1'b0, 2'(f), j, 2'b00, 1'b0, ramp, partner_ramp, {LANES{16'(j + 3)}} ^ ramp));
        directed.push_back(make(MAC_OP_AEXT, 1'b0, 1'b0, 0));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  int passed = 0;
  int failed = 0;

  task automatic apply(operation_t op, logic valid);
    e1_valid           = valid;
    e1_operation       = op.operation;
    e1_subtract        = op.subtract;
    e1_sign            = op.sign;
    e1_form            = op.form;
    e1_lane            = op.lane;
    e1_accumulator     = op.accumulator;
    e1_source          = op.source;
    e1_shift           = op.shift;
    e1_operand_a       = op.a;
    e1_operand_partner = op.partner;
    e1_operand_b       = op.b;
  endtask

  initial begin
    int seed;
    int issued;
    int resets;
    int stall_run;
    int idle_run;
    logic held;
    operation_t current;
    stage_t e2;
    stage_t e3;
    stage_t e4;
    logic e2_valid;
    logic e3_valid;
    logic e4_valid;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    build_directed();
    foreach (accumulator[d, i]) begin
      accumulator[d][i] = 0;
    end
    e2_valid  = 1'b0;
    e3_valid  = 1'b0;
    e4_valid  = 1'b0;
    held      = 1'b0;
    issued    = 0;
    resets    = 0;
    stall_run = 0;
    idle_run  = 0;
    current   = blank();

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    while (issued < OPERATIONS) begin
      @(negedge clk);

      // Output of this cycle
      if (e4_valid && e4.extract) begin
        if (e4_result === e4.expected) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("FAIL aext at %0t: got %h expected %h", $time, e4_result, e4.expected);
          end
        end
      end

      // Core reset in mid-traffic, twice a run, with an operation in the first
      // cycle after it ends
      if (resets < 2 && issued > (resets + 1) * OPERATIONS / 3) begin
        #1 rst_n = 1'b0;
        foreach (accumulator[d, i]) begin
          accumulator[d][i] = 0;
        end
        e2_valid = 1'b0;
        e3_valid = 1'b0;
        e4_valid = 1'b0;
        held     = 1'b0;
        apply(blank(), 1'b0);
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        resets++;
        current = make(MAC_OP_AEXT, 1'b0, 1'b0, 0);
        held    = 1'b1;
        apply(current, 1'b1);
      end

      // Stalls and bubbles come in runs, so that the clock gate closes
      if (stall_run > 0) begin
        stall_run--;
      end else if ($urandom_range(9) < 2) begin
        stall_run = $urandom_range(4);
      end
      advance = stall_run == 0;

      if (!held) begin
        if (idle_run > 0) begin
          idle_run--;
          apply(random_operation(), 1'b0);
        end else if ($urandom_range(19) == 0) begin
          idle_run = $urandom_range(6);
          apply(random_operation(), 1'b0);
        end else begin
          current = (directed.size() != 0) ? directed.pop_front() : random_operation();
          apply(current, 1'b1);
        end
      end

      // The clock gate must not change what the unit computes
      scan_en = (issued / 1000) % 4 == 3;

      // Pipeline state after the edge
      if (advance) begin
        e4       = e3;
        e4_valid = e3_valid;
        e3       = e2;
        e3_valid = e2_valid;
        e2_valid = e1_valid;
        if (e1_valid) begin
          e2 = execute(current);
          issued++;
        end
        held = 1'b0;
      end else begin
        held = e1_valid;
      end
    end

    $display("LANES %0d: %0d operations, aext saturated %0d high and %0d low, asll saturated %0d high and %0d low, %0d MAC lanes wrapped",
             LANES, issued, aext_high, aext_low, asll_high, asll_low, mac_wrapped);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_dsp_mac_unit failed");
    end
    $finish;
  end

endmodule
