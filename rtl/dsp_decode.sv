// ============================================================================
// dsp_decode.sv : instruction decoder for pairing and execution
// ============================================================================

module dsp_decode
  import dsp_core_pkg::*;
  import dsp_exec_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic [31:0] instruction,
  output predecode_t  predecode,
  output control_t    control
);

  // --------------------------------------------------------------------------
  // Opcodes
  // --------------------------------------------------------------------------
  localparam logic [6:0] OP_LUI     = 7'b0110111;
  localparam logic [6:0] OP_AUIPC   = 7'b0010111;
  localparam logic [6:0] OP_JAL     = 7'b1101111;
  localparam logic [6:0] OP_JALR    = 7'b1100111;
  localparam logic [6:0] OP_BRANCH  = 7'b1100011;
  localparam logic [6:0] OP_LOAD    = 7'b0000011;
  localparam logic [6:0] OP_STORE   = 7'b0100011;
  localparam logic [6:0] OP_IMM     = 7'b0010011;
  localparam logic [6:0] OP_REG     = 7'b0110011;
  localparam logic [6:0] OP_FENCE   = 7'b0001111;
  localparam logic [6:0] OP_SYSTEM  = 7'b1110011;
  localparam logic [6:0] OP_CUSTOM0 = 7'b0001011;
  localparam logic [6:0] OP_CUSTOM1 = 7'b0101011;
  localparam logic [6:0] OP_CUSTOM2 = 7'b1011011;
  localparam logic [6:0] OP_CUSTOM3 = 7'b1111011;

  // --------------------------------------------------------------------------
  // Fields
  // --------------------------------------------------------------------------
  logic [6:0]  opcode;
  logic [2:0]  funct3;
  logic [6:0]  funct7;
  logic [4:0]  rd;
  logic [4:0]  rs1;
  logic [4:0]  rs2;
  logic [31:0] immediate_i;
  logic [31:0] immediate_s;
  logic [31:0] immediate_b;
  logic [31:0] immediate_u;
  logic [31:0] immediate_j;
  logic [3:0]  mac_vs1;
  logic [3:0]  mac_vs2;
  logic [2:0]  mac_lane;
  logic [1:0]  mac_form_field;
  logic [3:0]  mac_vd;
  logic [2:0]  mac_pointer;
  logic [3:0]  custom_vd;
  logic [3:0]  custom_vs1;
  logic [3:0]  custom_vs2;
  logic        lane_legal;
  logic        lane_zero;

  assign opcode = instruction[6:0];
  assign funct3 = instruction[14:12];
  assign funct7 = instruction[31:25];
  assign rd     = instruction[11:7];
  assign rs1    = instruction[19:15];
  assign rs2    = instruction[24:20];

  assign immediate_i = {{20{instruction[31]}}, instruction[31:20]};
  assign immediate_s = {{20{instruction[31]}}, instruction[31:25], instruction[11:7]};
  assign immediate_b = {{19{instruction[31]}}, instruction[31], instruction[7], instruction[30:25],
                        instruction[11:8], 1'b0};
  assign immediate_u = {instruction[31:12], 12'd0};
  assign immediate_j = {{11{instruction[31]}}, instruction[31], instruction[19:12], instruction[20],
                        instruction[30:21], 1'b0};

  assign mac_vs1        = instruction[12:9];
  assign mac_vs2        = instruction[16:13];
  assign mac_lane       = instruction[19:17];
  assign mac_form_field = instruction[24:23];
  assign mac_vd         = instruction[28:25];
  assign mac_pointer    = instruction[31:29];

  assign custom_vd  = instruction[10:7];
  assign custom_vs1 = instruction[18:15];
  assign custom_vs2 = instruction[23:20];

  assign lane_legal = 32'(mac_lane) < LANES;
  assign lane_zero  = mac_lane == 3'd0;

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------
  always_comb begin
    predecode = '0;
    control   = '0;

    predecode.slot_class = CLASS_EITHER;
    control.funct3       = funct3;
    control.lane         = instruction[22:20];

    case (opcode)

      // Integer
      OP_LUI: begin
        control.alu           = 1'b1;
        control.alu_operation = ALU_PASS_B;
        control.alu_immediate = 1'b1;
        control.immediate     = immediate_u;
        predecode.int_write   = 1'b1;
      end

      OP_AUIPC: begin
        control.alu           = 1'b1;
        control.alu_operation = ALU_ADD;
        control.alu_immediate = 1'b1;
        control.alu_pc        = 1'b1;
        control.immediate     = immediate_u;
        predecode.int_write   = 1'b1;
      end

      OP_JAL: begin
        control.jal          = 1'b1;
        control.immediate    = immediate_j;
        predecode.int_write  = 1'b1;
        predecode.slot_class = CLASS_SLOT0;
        predecode.barrier    = 1'b1;
      end

      OP_JALR: begin
        control.jalr         = 1'b1;
        control.immediate    = immediate_i;
        control.illegal      = funct3 != 3'b000;
        predecode.int_read_a = 1'b1;
        predecode.int_write  = 1'b1;
        predecode.slot_class = CLASS_SLOT0;
        predecode.barrier    = 1'b1;
      end

      OP_BRANCH: begin
        control.branch       = 1'b1;
        control.immediate    = immediate_b;
        control.illegal      = funct3[2:1] == 2'b01;
        predecode.int_read_a = 1'b1;
        predecode.int_read_b = 1'b1;
        predecode.slot_class = CLASS_SLOT0;
        predecode.barrier    = 1'b1;
      end

      OP_LOAD: begin
        control.alu           = 1'b1;
        control.alu_operation = ALU_ADD;
        control.alu_immediate = 1'b1;
        control.load          = 1'b1;
        control.immediate     = immediate_i;
        control.illegal       = (funct3 == 3'b011) || (funct3[2:1] == 2'b11);
        predecode.int_read_a  = 1'b1;
        predecode.int_write   = 1'b1;
        predecode.int_slow4   = 1'b1;
      end

      OP_STORE: begin
        control.alu           = 1'b1;
        control.alu_operation = ALU_ADD;
        control.alu_immediate = 1'b1;
        control.store         = 1'b1;
        control.immediate     = immediate_s;
        control.illegal       = (funct3[2] == 1'b1) || (funct3 == 3'b011);
        predecode.int_read_a  = 1'b1;
        predecode.int_read_b  = 1'b1;
      end

      OP_IMM: begin
        control.alu           = 1'b1;
        control.alu_immediate = 1'b1;
        control.immediate     = immediate_i;
        control.alu_operation = {1'b0, funct3};
        if (funct3 == 3'b001) begin
          control.illegal = funct7 != 7'b0000000;
        end
        if (funct3 == 3'b101) begin
          control.alu_operation = {funct7[5], funct3};
          control.illegal       = (funct7 != 7'b0000000) && (funct7 != 7'b0100000);
        end
        predecode.int_read_a = 1'b1;
        predecode.int_write  = 1'b1;
      end

      OP_REG: begin
        predecode.int_read_a = 1'b1;
        predecode.int_read_b = 1'b1;
        predecode.int_write  = 1'b1;
        if (funct7 == 7'b0000001) begin
          control.multiply         = !funct3[2];
          control.divide           = funct3[2];
          control.muldiv_operation = funct3[1:0];
          predecode.slot_class     = CLASS_SLOT0;
          predecode.int_slow2      = !funct3[2];
        end else begin
          control.alu           = 1'b1;
          control.alu_operation = {funct7[5], funct3};
          control.illegal       = !((funct7 == 7'b0000000) ||
                                    ((funct7 == 7'b0100000) && ((funct3 == 3'b000) || (funct3 == 3'b101))));
        end
      end

      // Fences are kept as ordering points with no effect
      OP_FENCE: begin
        control.illegal      = funct3[2:1] != 2'b00;
        predecode.slot_class = CLASS_SLOT0;
        predecode.barrier    = 1'b1;
      end

      OP_SYSTEM: begin
        predecode.slot_class = CLASS_SLOT0;
        predecode.barrier    = 1'b1;
        if (instruction == 32'h0010_0073) begin
          control.ebreak = 1'b1;
        end else if ((funct3 == 3'b010) && (rs1 == 5'd0) &&
                     ((instruction[31:20] == 12'hB00) || (instruction[31:20] == 12'hB02) ||
                      (instruction[31:20] == 12'hB80) || (instruction[31:20] == 12'hB82))) begin
          control.csr         = 1'b1;
          control.csr_select  = {instruction[27], instruction[21]};
          predecode.int_write = 1'b1;
        end else begin
          control.illegal = 1'b1;
        end
      end

      // Packed MAC, with a vector load in the custom-1 form
      OP_CUSTOM0,
      OP_CUSTOM1: begin
        control.mac                = 1'b1;
        control.mac_operation      = MAC_OP_MAC;
        control.mac_subtract       = instruction[22];
        control.mac_sign           = instruction[21:20];
        control.mac_form           = mac_form_field;
        control.lane               = mac_lane;
        control.accumulator        = instruction[8:7];
        predecode.slot_class       = instruction[8] ? CLASS_SLOT1 : CLASS_SLOT0;
        predecode.vector_read_a    = 1'b1;
        predecode.va               = mac_vs1;
        predecode.vector_read_b    = 1'b1;
        predecode.vb               = mac_vs2;
        predecode.vector_read_p    = mac_form_field == MAC_FORM_WINDOW;
        predecode.vp               = {mac_vs1[3:2], mac_vs1[1:0] + 2'd1};
        control.illegal            = (mac_form_field == 2'b11) ||
                                     ((mac_form_field == MAC_FORM_PLAIN) ? !lane_zero : !lane_legal);
        if (opcode == OP_CUSTOM1) begin
          control.vector_load     = 1'b1;
          predecode.vector_write  = 1'b1;
          predecode.vd            = mac_vd;
          predecode.vector_slow4  = 1'b1;
          predecode.pointer_use   = 1'b1;
          predecode.pointer_write = 1'b1;
          predecode.pointer       = mac_pointer;
        end else if (instruction[31:25] != 7'd0) begin
          control.illegal = 1'b1;
        end
      end

      // Shifter/ALU, lane moves and accumulators
      OP_CUSTOM2: begin
        control.shift_amount = instruction[23:20];
        control.mac_shift    = instruction[24:20];
        predecode.slot_class = CLASS_SLOT0;
        control.illegal      = 1'b1;
        case (funct3)
          3'b000: begin
            control.shift           = 1'b1;
            control.shift_operation = {2'b00, funct7[1:0]};
            control.illegal         = (funct7 > 7'd3) || instruction[11] || instruction[19] || instruction[24];
            predecode.vector_read_a = 1'b1;
            predecode.va            = custom_vs1;
            predecode.vector_read_b = 1'b1;
            predecode.vb            = custom_vs2;
            predecode.vector_write  = 1'b1;
            predecode.vd            = custom_vd;
          end
          3'b001: begin
            control.shift           = 1'b1;
            control.shift_operation = {2'b01, funct7[1:0]};
            control.illegal         = (funct7 > 7'd1) || instruction[11] || instruction[19] || instruction[24];
            predecode.vector_read_a = 1'b1;
            predecode.va            = custom_vs1;
            predecode.vector_write  = 1'b1;
            predecode.vd            = custom_vd;
          end
          3'b010: begin
            control.shift           = 1'b1;
            control.shift_operation = {2'b10, funct7[1:0]};
            case (funct7)
              7'd0: begin
                control.illegal         = instruction[11] || (instruction[24:23] != 2'd0) ||
                                          (32'(instruction[22:20]) >= LANES);
                predecode.int_read_a    = 1'b1;
                predecode.vector_read_a = 1'b1;
                predecode.va            = custom_vd;
                predecode.vector_write  = 1'b1;
                predecode.vd            = custom_vd;
              end
              7'd1: begin
                control.illegal         = instruction[19] || (instruction[24:23] != 2'd0) ||
                                          (32'(instruction[22:20]) >= LANES);
                predecode.vector_read_a = 1'b1;
                predecode.va            = custom_vs1;
                predecode.int_write     = 1'b1;
              end
              7'd2: begin
                control.illegal        = instruction[11] || (instruction[24:20] != 5'd0);
                predecode.int_read_a   = 1'b1;
                predecode.vector_write = 1'b1;
                predecode.vd           = custom_vd;
              end
              default: begin
                control.illegal = 1'b1;
              end
            endcase
          end
          3'b011: begin
            control.mac                = 1'b1;
            control.mac_operation      = funct7[2:0];
            control.accumulator        = instruction[8:7];
            control.accumulator_source = instruction[16:15];
            predecode.slot_class       = instruction[8] ? CLASS_SLOT1 : CLASS_SLOT0;
            case (funct7)
              7'd0: begin
                control.illegal = (instruction[11:9] != 3'd0) || (instruction[24:15] != 10'd0);
              end
              7'd1: begin
                control.illegal = (instruction[11:9] != 3'd0) || (instruction[24:17] != 8'd0) ||
                                  (instruction[16] != instruction[8]);
              end
              // aext reads its source accumulator and writes a vector
              7'd2: begin
                control.accumulator    = instruction[16:15];
                control.illegal        = instruction[11] || (instruction[19:17] != 3'd0);
                predecode.slot_class   = instruction[16] ? CLASS_SLOT1 : CLASS_SLOT0;
                predecode.vector_write = 1'b1;
                predecode.vd           = custom_vd;
                predecode.vector_slow4 = 1'b1;
              end
              7'd3,
              7'd4: begin
                control.illegal = (instruction[11:9] != 3'd0) || (instruction[19:15] != 5'd0);
              end
              default: begin
                control.illegal = 1'b1;
              end
            endcase
          end
          default: begin
            control.illegal = 1'b1;
          end
        endcase
      end

      // Vector memory, pointers and loops
      OP_CUSTOM3: begin
        predecode.pointer = instruction[17:15];
        control.illegal   = 1'b1;
        case (funct3)
          3'b000: begin
            control.vector_load     = 1'b1;
            control.illegal         = (funct7 != 7'd0) || instruction[11] || (instruction[24:18] != 7'd0);
            predecode.vector_write  = 1'b1;
            predecode.vd            = custom_vd;
            predecode.vector_slow4  = 1'b1;
            predecode.pointer_use   = 1'b1;
            predecode.pointer_write = 1'b1;
          end
          3'b001: begin
            control.vector_store    = 1'b1;
            control.illegal         = (funct7 != 7'd0) || (instruction[11:7] != 5'd0) ||
                                      (instruction[19:18] != 2'd0) || instruction[24];
            predecode.vector_read_b = 1'b1;
            predecode.vb            = custom_vs2;
            predecode.pointer_use   = 1'b1;
            predecode.pointer_write = 1'b1;
          end
          3'b010: begin
            control.pset            = 1'b1;
            control.pointer_field   = instruction[27:25];
            control.illegal         = (instruction[31:28] != 4'd0) || (instruction[27:25] > 3'd4) ||
                                      (instruction[11:10] != 2'd0) || (instruction[24:20] != 5'd0);
            predecode.int_read_a    = 1'b1;
            predecode.pointer_use   = 1'b1;
            predecode.pointer_write = 1'b1;
            predecode.pointer       = instruction[9:7];
            predecode.slot_class    = CLASS_SLOT0;
            predecode.barrier       = 1'b1;
          end
          3'b011: begin
            control.pget          = 1'b1;
            control.illegal       = (funct7 != 7'd0) || (instruction[24:18] != 7'd0);
            predecode.pointer_use = 1'b1;
            predecode.int_write   = 1'b1;
          end
          3'b100: begin
            control.loop_register = 1'b1;
            control.loop_offset   = instruction[31:20];
            control.illegal       = (instruction[31:20] == 12'd0) || (instruction[11:7] != 5'd0);
            predecode.int_read_a  = 1'b1;
            predecode.slot_class  = CLASS_SLOT0;
            predecode.barrier     = 1'b1;
            predecode.loop        = 1'b1;
          end
          3'b101: begin
            control.loop_count   = {6'd0, instruction[19:15], instruction[11:7]};
            control.loop_offset  = instruction[31:20];
            control.illegal      = instruction[31:20] == 12'd0;
            predecode.slot_class = CLASS_SLOT0;
            predecode.barrier    = 1'b1;
            predecode.loop       = 1'b1;
          end
          default: begin
            control.illegal = 1'b1;
          end
        endcase
      end

      default: begin
        control.illegal = 1'b1;
      end

    endcase

    // Register indices, with x0 never read or written
    predecode.rs1        = rs1;
    predecode.rs2        = rs2;
    predecode.rd         = rd;
    predecode.int_read_a = predecode.int_read_a && (rs1 != 5'd0);
    predecode.int_read_b = predecode.int_read_b && (rs2 != 5'd0);
    predecode.int_write  = predecode.int_write && (rd != 5'd0);

    // An illegal instruction only halts, so it claims no register
    if (control.illegal) begin
      predecode            = '0;
      predecode.slot_class = CLASS_SLOT0;
      predecode.barrier    = 1'b1;
      control              = '0;
      control.illegal      = 1'b1;
    end
  end

endmodule
