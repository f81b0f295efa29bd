//==============================================================================
// onagadori_tb_pkg.sv : packet, register and instruction helpers for the testbench
//==============================================================================

package onagadori_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  //----------------------------------------------------------------------------
  // Host link packet types
  //----------------------------------------------------------------------------
  localparam logic [3:0] PKT_RESYNC     = 4'h0;
  localparam logic [3:0] PKT_CFG_WRITE  = 4'h1;
  localparam logic [3:0] PKT_CFG_READ   = 4'h2;
  localparam logic [3:0] PKT_PROGRAM    = 4'h3;
  localparam logic [3:0] PKT_DATA_WRITE = 4'h4;
  localparam logic [3:0] PKT_DATA_READ  = 4'h5;
  localparam logic [3:0] PKT_MAILBOX_IN = 4'h6;
  localparam logic [3:0] PKT_STATUS     = 4'h8;
  localparam logic [3:0] PKT_CFG_DATA   = 4'h9;
  localparam logic [3:0] PKT_DATA_DATA  = 4'hA;
  localparam logic [3:0] PKT_MAILBOX    = 4'hB;
  localparam logic [3:0] PKT_VOID       = 4'hC;

  localparam logic [31:0] RESYNC_WORD   = {4'hA, PKT_RESYNC, 24'h0};

  //----------------------------------------------------------------------------
  // Configuration registers and STATUS fields
  //----------------------------------------------------------------------------
  localparam int CFG_CONTROL  = 0;
  localparam int CFG_START_PC = 1;
  localparam int CFG_STATUS   = 2;
  localparam int CFG_HALT_PC  = 3;

  localparam int STATUS_RUNNING   = 0;
  localparam int STATUS_HALTED    = 1;
  localparam int STATUS_ERROR     = 2;
  localparam int STATUS_IRQ       = 3;
  localparam int STATUS_AFTER_RST = 8;
  localparam int STATUS_REFUSED   = 9;
  localparam int STATUS_PROTOCOL  = 10;

  localparam logic [15:0] STATUS_ID = 16'h0DA5;

  //----------------------------------------------------------------------------
  // Memory sizes
  //----------------------------------------------------------------------------
  localparam int DATA_WORDS    = 4096;
  localparam int PROGRAM_WORDS = 2048;
  localparam int MAX_PAYLOAD   = 255;

  function automatic logic [31:0] header(logic [3:0] kind, int length, int address);
    return {4'hA, kind, 8'(length), 16'(address)};
  endfunction

  //----------------------------------------------------------------------------
  // Packet received from the block
  //----------------------------------------------------------------------------
  class HostPacket;
    logic [31:0] head;
    logic [31:0] words[$];

    function new(logic [31:0] head_word);
      head = head_word;
    endfunction

    function logic [3:0] kind();
      return head[27:24];
    endfunction

    function int length();
      return int'(head[23:16]);
    endfunction

    function int address();
      return int'(head[15:0]);
    endfunction
  endclass

  //----------------------------------------------------------------------------
  // RV32I encodings for the reset programs
  //----------------------------------------------------------------------------
  function automatic logic [31:0] rv_lui(int rd, logic [19:0] upper);
    return {upper, 5'(rd), 7'b0110111};
  endfunction

  function automatic logic [31:0] rv_addi(int rd, int rs1, int imm);
    logic [11:0] value = 12'(imm);
    return {value, 5'(rs1), 3'b000, 5'(rd), 7'b0010011};
  endfunction

  function automatic logic [31:0] rv_lw(int rd, int rs1, int imm);
    logic [11:0] value = 12'(imm);
    return {value, 5'(rs1), 3'b010, 5'(rd), 7'b0000011};
  endfunction

  function automatic logic [31:0] rv_sw(int rs2, int rs1, int imm);
    logic [11:0] value = 12'(imm);
    return {value[11:5], 5'(rs2), 5'(rs1), 3'b010, value[4:0], 7'b0100011};
  endfunction

  function automatic logic [31:0] rv_bne(int rs1, int rs2, int offset);
    logic [12:0] value = 13'(offset);
    return {value[12], value[10:5], 5'(rs2), 5'(rs1), 3'b001, value[4:1], value[11], 7'b1100011};
  endfunction

  localparam logic [31:0] RV_EBREAK = 32'h0010_0073;
  localparam logic [31:0] RV_ECALL  = 32'h0000_0073;
  localparam logic [31:0] RV_NOP    = 32'h0000_0013;

  //----------------------------------------------------------------------------
  // Jumps and loops
  //----------------------------------------------------------------------------
  function automatic logic [31:0] rv_jal(int rd, int offset);
    logic [20:0] value = 21'(offset);
    return {value[20], value[10:1], value[11], value[19:12], 5'(rd), 7'b1101111};
  endfunction

  function automatic logic [31:0] rv_jalr(int rd, int rs1, int imm);
    logic [11:0] value = 12'(imm);
    return {value, 5'(rs1), 3'b000, 5'(rd), 7'b1100111};
  endfunction

  // The end offset counts instructions from the loop instruction
  function automatic logic [31:0] dsp_loop(int rs1, int end_offset);
    return {12'(end_offset), 5'(rs1), 3'b100, 5'b0, 7'b1111011};
  endfunction

  function automatic logic [31:0] dsp_loopi(int count, int end_offset);
    logic [9:0] value = 10'(count);
    return {12'(end_offset), value[9:5], 3'b101, value[4:0], 7'b1111011};
  endfunction

  //----------------------------------------------------------------------------
  // Echo program
  //----------------------------------------------------------------------------
  // Phase 1 is a straight run of paired stores of one value to X and Y
  // memory, so that a store is in every stage while it runs. Phase 2 copies
  // each AUD_IN0 word to AUD_OUT0 and to X memory and each AUD_IN1 word to
  // AUD_OUT1, and phase 3 copies MBOX_IN words to MBOX_OUT.
  localparam logic [31:0] FILL_VALUE  = 32'h5EED_0000;
  localparam int          FILL_X_WORD = 1024;
  localparam int          FILL_Y_WORD = 3072;
  localparam int          ECHO_X_WORD = 1280;
  localparam int          FILL_PC     = 5 * 4;

  function automatic int fill_end_pc(int fill_count);
    return FILL_PC + 8 * fill_count - 4;
  endfunction

  function automatic int echo_halt_pc(int fill_count);
    return FILL_PC + 8 * fill_count + 16 * 4;
  endfunction

  function automatic void echo_program(int fill_count, int echo_count, int mailbox_count,
                                       ref logic [31:0] words[$]);
    words.delete();
    words.push_back(rv_lui(1, 20'h00004));
    words.push_back(rv_lui(8, 20'h00001));
    words.push_back(rv_lui(7, 20'h00003));
    words.push_back(rv_lui(6, FILL_VALUE[31:12]));
    words.push_back(rv_addi(6, 6, int'(FILL_VALUE[11:0])));

    // store run
    for (int k = 0; k < fill_count; k++) begin
      words.push_back(rv_sw(6, 8, 4 * k));
      words.push_back(rv_sw(6, 7, 4 * k));
    end

    // audio loop
    words.push_back(rv_lui(2, 20'h00001));
    words.push_back(rv_addi(2, 2, (ECHO_X_WORD - FILL_X_WORD) * 4));
    words.push_back(rv_addi(3, 0, echo_count));
    words.push_back(rv_lw(4, 1, 'h0));
    words.push_back(rv_sw(4, 1, 'h8));
    words.push_back(rv_sw(4, 2, 0));
    words.push_back(rv_lw(5, 1, 'h4));
    words.push_back(rv_sw(5, 1, 'hC));
    words.push_back(rv_addi(2, 2, 4));
    words.push_back(rv_addi(3, 3, -1));
    words.push_back(rv_bne(3, 0, -28));

    // mailbox loop
    words.push_back(rv_addi(3, 0, mailbox_count));
    words.push_back(rv_lw(4, 1, 'h10));
    words.push_back(rv_sw(4, 1, 'h14));
    words.push_back(rv_addi(3, 3, -1));
    words.push_back(rv_bne(3, 0, -12));
    words.push_back(RV_EBREAK);
  endfunction

endpackage
