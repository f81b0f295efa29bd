#==============================================================================
# isa.S : every RV32IM and DSP instruction with corner values
#==============================================================================

        .equ RESULTS,   0x0800
        .equ VRESULTS,  0x3000
        .equ VSTEP,     2 * LANES

#------------------------------------------------------------------------------
# Register-register operations and branches over operand pairs
#------------------------------------------------------------------------------

        li      x31, RESULTS
        li      x29, pairs
        li      x28, (pairs_end - pairs) / 8
        loop    x28, pairs_done - 4
        lw      x1, 0(x29)
        lw      x2, 4(x29)
        add     x3, x1, x2
        sw      x3, 0(x31)
        sub     x3, x1, x2
        sw      x3, 4(x31)
        sll     x3, x1, x2
        sw      x3, 8(x31)
        slt     x3, x1, x2
        sw      x3, 12(x31)
        sltu    x3, x1, x2
        sw      x3, 16(x31)
        xor     x3, x1, x2
        sw      x3, 20(x31)
        srl     x3, x1, x2
        sw      x3, 24(x31)
        sra     x3, x1, x2
        sw      x3, 28(x31)
        or      x3, x1, x2
        sw      x3, 32(x31)
        and     x3, x1, x2
        sw      x3, 36(x31)
        mul     x3, x1, x2
        sw      x3, 40(x31)
        mulh    x3, x1, x2
        sw      x3, 44(x31)
        mulhsu  x3, x1, x2
        sw      x3, 48(x31)
        mulhu   x3, x1, x2
        sw      x3, 52(x31)
        div     x3, x1, x2
        sw      x3, 56(x31)
        divu    x3, x1, x2
        sw      x3, 60(x31)
        rem     x3, x1, x2
        sw      x3, 64(x31)
        remu    x3, x1, x2
        sw      x3, 68(x31)

        # one bit for each branch that is not taken
        li      x4, 0
        beq     x1, x2, . + 8
        ori     x4, x4, 1
        bne     x1, x2, . + 8
        ori     x4, x4, 2
        blt     x1, x2, . + 8
        ori     x4, x4, 4
        bge     x1, x2, . + 8
        ori     x4, x4, 8
        bltu    x1, x2, . + 8
        ori     x4, x4, 16
        bgeu    x1, x2, . + 8
        ori     x4, x4, 32
        sw      x4, 72(x31)
        addi    x29, x29, 8
        addi    x31, x31, 76
pairs_done:

#------------------------------------------------------------------------------
# Immediate operations over single operands
#------------------------------------------------------------------------------

        li      x29, singles
        loopi   (singles_end - singles) / 4, singles_done - 4
        lw      x1, 0(x29)
        addi    x3, x1, -2048
        sw      x3, 0(x31)
        addi    x3, x1, 2047
        sw      x3, 4(x31)
        slti    x3, x1, -1
        sw      x3, 8(x31)
        slti    x3, x1, 1
        sw      x3, 12(x31)
        sltiu   x3, x1, -1
        sw      x3, 16(x31)
        sltiu   x3, x1, 1
        sw      x3, 20(x31)
        xori    x3, x1, -1
        sw      x3, 24(x31)
        xori    x3, x1, 0x555
        sw      x3, 28(x31)
        ori     x3, x1, -2048
        sw      x3, 32(x31)
        andi    x3, x1, 0x7F0
        sw      x3, 36(x31)
        andi    x3, x1, -16
        sw      x3, 40(x31)
        slli    x3, x1, 0
        sw      x3, 44(x31)
        slli    x3, x1, 31
        sw      x3, 48(x31)
        srli    x3, x1, 1
        sw      x3, 52(x31)
        srli    x3, x1, 31
        sw      x3, 56(x31)
        srai    x3, x1, 1
        sw      x3, 60(x31)
        srai    x3, x1, 31
        sw      x3, 64(x31)
        addi    x29, x29, 4
        addi    x31, x31, 68
singles_done:

#------------------------------------------------------------------------------
# Upper immediates, jumps and links
#------------------------------------------------------------------------------

        lui     x3, 0xFFFFF
        sw      x3, 0(x31)
        lui     x3, 0x80000
        sw      x3, 4(x31)
auipc_here:
        auipc   x3, 0
        sw      x3, 8(x31)
        auipc   x3, 0x80001
        sw      x3, 12(x31)

        jal     x1, jump_one
        sw      x0, 16(x31)
jump_one:
        sw      x1, 20(x31)
        li      x5, jump_two
        jalr    x5, 1(x5)
        sw      x0, 24(x31)
jump_two:
        sw      x5, 28(x31)
        li      x6, jump_three + 8
        jalr    x0, -8(x6)
        sw      x0, 32(x31)
jump_three:
        jal     x0, . + 8
        sw      x0, 36(x31)
        li      x7, 0x5A
        sw      x7, 40(x31)
        addi    x31, x31, 44

#------------------------------------------------------------------------------
# Scalar loads and stores in X and Y
#------------------------------------------------------------------------------

        li      x8, bytes
        lb      x3, 0(x8)
        sw      x3, 0(x31)
        lb      x3, 1(x8)
        sw      x3, 4(x31)
        lb      x3, 2(x8)
        sw      x3, 8(x31)
        lb      x3, 3(x8)
        sw      x3, 12(x31)
        lbu     x3, 0(x8)
        sw      x3, 16(x31)
        lbu     x3, 3(x8)
        sw      x3, 20(x31)
        lh      x3, 0(x8)
        sw      x3, 24(x31)
        lh      x3, 2(x8)
        sw      x3, 28(x31)
        lhu     x3, 0(x8)
        sw      x3, 32(x31)
        lhu     x3, 2(x8)
        sw      x3, 36(x31)
        lw      x3, 0(x8)
        sw      x3, 40(x31)
        lw      x3, 4(x8)
        sw      x3, 44(x31)
        addi    x8, x8, 8
        lw      x3, -4(x8)
        sw      x3, 48(x31)

        li      x9, 0x3FF0
        li      x10, 0x87654321
        sw      x10, 0(x9)
        sb      x0, 0(x9)
        sb      x10, 1(x9)
        li      x11, -1
        sb      x11, 3(x9)
        sw      x10, 4(x9)
        sh      x11, 6(x9)
        sh      x0, 4(x9)
        sw      x11, 8(x9)
        sh      x10, 10(x9)
        sb      x10, 8(x9)
        sw      x10, 12(x9)
        sw      x11, 12(x9)
        lw      x3, 0(x9)
        sw      x3, 52(x31)
        lw      x3, 4(x9)
        sw      x3, 56(x31)
        lw      x3, 8(x9)
        sw      x3, 60(x31)
        lhu     x3, 10(x9)
        sw      x3, 64(x31)
        lb      x3, 12(x9)
        sw      x3, 68(x31)
        addi    x31, x31, 72

#------------------------------------------------------------------------------
# Fences and counters
#------------------------------------------------------------------------------

        fence
        fence.i
        csrr    x12, mcycle
        csrr    x13, minstret
        addi    x14, x0, 1
        addi    x14, x14, 1
        csrr    x15, minstret
        sub     x16, x15, x13
        sw      x13, 0(x31)
        sw      x16, 4(x31)
        csrr    x3, minstreth
        sw      x3, 8(x31)
        csrrs   x3, 0xB82, x0
        sw      x3, 12(x31)
        csrr    x3, mcycleh
        sw      x3, 16(x31)
        addi    x31, x31, 20

#------------------------------------------------------------------------------
# Vector operands and results pointer
#------------------------------------------------------------------------------

        li      x1, VRESULTS
        pset    p7.address, x1
        li      x2, VSTEP
        pset    p7.step, x2
        pset    p7.mode, x0

        li      x1, vectors
        pset    p6.address, x1
        li      x2, 12
        pset    p6.step, x2
        pset    p6.mode, x0
        vld     v0, (p6)
        vld     v1, (p6)
        vld     v2, (p6)
        vld     v3, (p6)
        vld     v4, (p6)
        vld     v5, (p6)
        vld     v6, (p6)
        vld     v7, (p6)

#------------------------------------------------------------------------------
# Lane moves
#------------------------------------------------------------------------------

        li      x1, 0x12348000
        vsplat  v8, x1
        vst     v8, (p7)
        li      x1, 0x7FFF
        .set    lane, 0
        .rept   LANES
        addi    x1, x1, 0x111
        vins    v9, x1, lane
        .set    lane, lane + 1
        .endr
        vst     v9, (p7)
        .set    lane, 0
        .rept   LANES
        vext    x3, v0, lane
        sw      x3, 0(x31)
        addi    x31, x31, 4
        .set    lane, lane + 1
        .endr

#------------------------------------------------------------------------------
# Shifter/ALU
#------------------------------------------------------------------------------

        vadds   v10, v0, v1
        vst     v10, (p7)
        vadds   v10, v0, v0
        vst     v10, (p7)
        vsubs   v10, v0, v1
        vst     v10, (p7)
        vsubs   v10, v1, v0
        vst     v10, (p7)
        vmin    v10, v0, v1
        vst     v10, (p7)
        vmax    v10, v0, v1
        vst     v10, (p7)
        vslls   v10, v2, 0
        vst     v10, (p7)
        vslls   v10, v2, 1
        vst     v10, (p7)
        vslls   v10, v3, 4
        vst     v10, (p7)
        vslls   v10, v3, 15
        vst     v10, (p7)
        vsrar   v10, v2, 0
        vst     v10, (p7)
        vsrar   v10, v2, 1
        vst     v10, (p7)
        vsrar   v10, v3, 3
        vst     v10, (p7)
        vsrar   v10, v0, 15
        vst     v10, (p7)

#------------------------------------------------------------------------------
# Packed MAC, every form and sign
#------------------------------------------------------------------------------

        aclr    a0
        mac     a0, v0, v1
        msu     a0, v2, v3
        jal     x1, dump_a0
        aclr    a0
        mac.uu  a0, v0, v1
        mac.us  a0, v2, v3
        mac.su  a0, v4, v5
        jal     x1, dump_a0
        aclr    a1
        msu.uu  a1, v0, v0
        msu.su  a1, v1, v0
        amov    a0, a1
        jal     x1, dump_a0

        aclr    a2
        .set    lane, 0
        .rept   LANES
        mac.b   a2, v0, v1, lane
        msu.b.us a2, v2, v3, lane
        .set    lane, lane + 1
        .endr
        jal     x1, dump_a2
        aclr    a3
        .set    lane, 0
        .rept   LANES
        mac.b.uu a3, v4, v5, lane
        mac.b.su a3, v6, v7, lane
        .set    lane, lane + 1
        .endr
        amov    a2, a3
        jal     x1, dump_a2

        aclr    a0
        aclr    a2
        .set    lane, 0
        .rept   LANES
        mac.w   a0, v0, v4, lane
        msu.w.uu a2, v3, v5, lane
        .set    lane, lane + 1
        .endr
        jal     x1, dump_a0
        jal     x1, dump_a2
        aclr    a0
        .set    lane, 0
        .rept   LANES
        mac.w.us a0, v5, v6, lane
        mac.w.su a0, v7, v1, lane
        .set    lane, lane + 1
        .endr
        jal     x1, dump_a0

#------------------------------------------------------------------------------
# MAC with load, destination among its operands
#------------------------------------------------------------------------------

        li      x1, vectors + 36
        pset    p5.address, x1
        li      x2, 2
        pset    p5.step, x2
        pset    p5.mode, x0
        vld     v11, (p6)
        aclr    a1
        mac.w   a1, v0, v11, LANES - 1, v11, (p5)
        mac.b   a1, v11, v11, 0, v0, (p5)
        msu     a1, v0, v1, v1, (p5)
        vst     v11, (p7)
        vst     v0, (p7)
        vst     v1, (p7)
        amov    a0, a1
        jal     x1, dump_a0
        aclr    a3
        mac.w.uu a3, v2, v3, 0, v12, (p5)
        vst     v12, (p7)
        jal     x1, dump_a2_from_a3

#------------------------------------------------------------------------------
# Accumulator shifts, saturation and wrap
#------------------------------------------------------------------------------

        li      x1, vectors
        pset    p6.address, x1
        vld     v0, (p6)
        aclr    a0
        mac     a0, v0, v0
        asll    a0, 8
        jal     x1, dump_a0
        asll    a0, 31
        jal     x1, dump_a0
        mac     a0, v0, v0
        jal     x1, dump_a0
        asra    a0, 1
        jal     x1, dump_a0
        asra    a0, 31
        jal     x1, dump_a0
        aclr    a0
        msu     a0, v0, v0
        asra    a0, 3
        jal     x1, dump_a0
        asll    a0, 0
        asra    a0, 0
        jal     x1, dump_a0

        # 2^39 - 1 plus a positive product wraps to a negative value
        aclr    a2
        li      x1, 0x4000
        vsplat  v13, x1
        mac.uu  a2, v13, v13
        asll    a2, 31
        mac.uu  a2, v13, v13
        jal     x1, dump_a2

#------------------------------------------------------------------------------
# Pointer fields
#------------------------------------------------------------------------------

        li      x1, 0x12346
        pset    p4.address, x1
        li      x1, -6
        pset    p4.step, x1
        li      x1, 0xFFFF0000
        pset    p4.base, x1
        pset    p4.length, x1
        li      x1, 7
        pset    p4.mode, x1
        pget    x3, p4
        sw      x3, 0(x31)
        vld     v14, (p4)
        pget    x3, p4
        sw      x3, 4(x31)
        vst     v14, (p7)
        li      x1, 0xFFFFFFFE
        pset    p4.address, x1
        pget    x3, p4
        sw      x3, 8(x31)
        addi    x31, x31, 12
        ebreak

#------------------------------------------------------------------------------
# Accumulator dumps at four shifts
#------------------------------------------------------------------------------

dump_a0:
        aext    v15, a0, 0
        vst     v15, (p7)
        aext    v15, a0, 9
        vst     v15, (p7)
        aext    v15, a0, 17
        vst     v15, (p7)
        aext    v15, a0, 24
        vst     v15, (p7)
        aext    v15, a0, 31
        vst     v15, (p7)
        ret

dump_a2_from_a3:
        amov    a2, a3
dump_a2:
        aext    v15, a2, 0
        vst     v15, (p7)
        aext    v15, a2, 9
        vst     v15, (p7)
        aext    v15, a2, 17
        vst     v15, (p7)
        aext    v15, a2, 24
        vst     v15, (p7)
        aext    v15, a2, 31
        vst     v15, (p7)
        ret

#------------------------------------------------------------------------------
# Tables
#------------------------------------------------------------------------------

        .data   0x0000
pairs:
        .word   0x00000000, 0x00000000
        .word   0x00000001, 0xFFFFFFFF
        .word   0x80000000, 0xFFFFFFFF
        .word   0x7FFFFFFF, 0x7FFFFFFF
        .word   0x80000000, 0x80000000
        .word   0xFFFFFFF9, 0x00000002
        .word   0x00000007, 0xFFFFFFFE
        .word   0x12345678, 0x9ABCDEF1
        .word   0xDEADBEEF, 0x0000001F
        .word   0xDEADBEEF, 0x00000020
        .word   0x12345678, 0x00000000
pairs_end:
singles:
        .word   0x00000000, 0xFFFFFFFF, 0x80000000, 0x7FFFF7FF, 0x00000001
singles_end:
bytes:
        .word   0x7F01FF80, 0x8001FFFE, 0xCAFEF00D

        .data   0x2100
vectors:
        .half   0x8000, 0x7FFF, 0xFFFF, 0x0001, 0x1234, 0xC000
        .half   0x8000, 0x0001, 0x7FFF, 0xFFFF, 0xEDCC, 0x4000
        .half   0x4000, 0xC000, 0x3FFF, 0xBFFF, 0x0003, 0xFFFD
        .half   0x0801, 0xF7FF, 0x0FFF, 0x1000, 0xF001, 0x0000
        .half   0xFFFF, 0xFFFF, 0x8000, 0x8000, 0x7FFF, 0x7FFF
        .half   0x0005, 0xFFFB, 0x00FF, 0xFF01, 0x2222, 0xDDDE
        .half   0xA5A5, 0x5A5A, 0x0F0F, 0xF0F0, 0x3333, 0xCCCC
        .half   0x0102, 0x0304, 0x0506, 0x0708, 0x090A, 0x0B0C
        .half   0x7FFE, 0x8001, 0x1111, 0xEEEF, 0x6000, 0xA000
        .half   0x0000, 0x0000, 0x0000, 0x0000, 0x0000, 0x0000
