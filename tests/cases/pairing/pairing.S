#==============================================================================
# pairing.S : pair rules of the decode stage, both orders
#==============================================================================

        .equ RESULTS,   0x0600
        .equ VRESULTS,  0x2800
        .equ SCRATCH,   0x0200
        .equ EXPECT_CAUSE, 2

# The two instructions that a rule concerns stand next to each other. Where
# the rule forbids the pair, the younger depends on the older, so that a
# wrong pairing decision gives a wrong value.

#------------------------------------------------------------------------------
# Setup
#------------------------------------------------------------------------------

        li      x31, RESULTS
        li      x30, SCRATCH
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
        vld     v8, (p6)
        vld     v9, (p6)
        li      x1, VRESULTS
        pset    p7.address, x1
        li      x2, 2 * LANES
        pset    p7.step, x2
        pset    p7.mode, x0
        li      x1, 0x2200
        pset    p1.address, x1
        pset    p1.step, x2
        pset    p1.mode, x0
        li      x1, 0x0100
        pset    p0.address, x1
        pset    p0.step, x2
        pset    p0.mode, x0
        li      x2, 17
        li      x3, -3
        li      x10, 0x51
        nop

#------------------------------------------------------------------------------
# Either and either
#------------------------------------------------------------------------------

        add     x4, x2, x3
        lw      x5, 0(x30)
        addi    x6, x4, 1
        addi    x7, x6, 1
        addi    x8, x0, 1
        addi    x8, x0, 2
        add     x9, x10, x0
        addi    x10, x0, 5
        sw      x4, 0(x31)
        sw      x7, 4(x31)
        sw      x8, 8(x31)
        sw      x9, 12(x31)
        sw      x10, 16(x31)
        addi    x0, x2, 5
        add     x11, x0, x0
        lui     x12, 0x12345
        auipc   x13, 0
        sub     x13, x13, x12
        addi    x12, x12, 1
        sw      x11, 20(x31)
        sw      x12, 24(x31)
        sw      x13, 28(x31)
        addi    x31, x31, 32

#------------------------------------------------------------------------------
# Slot 0 and slot 0, slot 1 and slot 1
#------------------------------------------------------------------------------

        mul     x14, x2, x3
        vadds   v6, v0, v1
        vadds   v7, v6, v2
        vsubs   v10, v0, v1
        aclr    a0
        aclr    a1
        mac     a0, v0, v1
        mac     a1, v2, v3
        mul     x15, x14, x2
        mulh    x16, x15, x3
        aclr    a2
        aclr    a3
        mac     a2, v4, v5
        amov    a3, a2
        mac.b   a3, v1, v2, 0
        msu     a2, v3, v3
        vst     v6, (p7)
        vst     v7, (p7)
        vst     v10, (p7)
        sw      x14, 0(x31)
        sw      x15, 4(x31)
        sw      x16, 8(x31)
        addi    x31, x31, 12

#------------------------------------------------------------------------------
# Slot 0 and slot 1, both orders
#------------------------------------------------------------------------------

        mac     a0, v1, v2
        mac     a2, v3, v4
        mac     a3, v0, v5
        vsplat  v11, x2
        vadds   v12, v0, v2
        mac     a3, v12, v1
        mac     a2, v5, v5, v13, (p1)
        vmax    v14, v13, v0
        aext    v15, a2, 4
        mac     a0, v15, v1
        mac     a1, v4, v4
        aext    v15, a1, 2
        vst     v11, (p7)
        vst     v12, (p7)
        vst     v13, (p7)
        vst     v14, (p7)
        vst     v15, (p7)

#------------------------------------------------------------------------------
# Either with slot 0 and slot 1, both orders
#------------------------------------------------------------------------------

        addi    x17, x2, 100
        vsplat  v6, x17
        vext    x18, v6, 0
        addi    x19, x18, 1
        lw      x20, 4(x30)
        mul     x21, x20, x2
        mul     x22, x2, x2
        add     x23, x22, x0
        addi    x24, x2, 7
        mac.b   a2, v0, v6, 0
        mac.b   a3, v1, v6, 0
        sw      x24, 8(x30)
        vld     v7, (p0)
        mac     a2, v7, v7
        mac     a3, v7, v0
        pget    x25, p1
        vst     v6, (p7)
        vst     v7, (p7)
        sw      x17, 0(x31)
        sw      x18, 4(x31)
        sw      x19, 8(x31)
        sw      x20, 12(x31)
        sw      x21, 16(x31)
        sw      x22, 20(x31)
        sw      x23, 24(x31)
        sw      x25, 28(x31)
        addi    x31, x31, 32

#------------------------------------------------------------------------------
# Accumulator and pointer dependences
#------------------------------------------------------------------------------

        aclr    a0
        mac     a0, v2, v3
        mac     a0, v1, v1
        aext    v10, a0, 0
        vld     v11, (p1)
        vld     v12, (p1)
        vld     v13, (p0)
        pget    x26, p0
        vst     v10, (p7)
        vld     v14, (p7)
        pget    x27, p7
        vst     v14, (p7)
        mac     a1, v0, v0, v15, (p1)
        vld     v6, (p1)
        pset    p2.address, x30
        vld     v7, (p2)
        vst     v11, (p7)
        vst     v12, (p7)
        vst     v13, (p7)
        vst     v15, (p7)
        vst     v6, (p7)
        vst     v7, (p7)
        sw      x26, 0(x31)
        sw      x27, 4(x31)
        addi    x31, x31, 8

#------------------------------------------------------------------------------
# Writes of one register by both instructions
#------------------------------------------------------------------------------

        vld     v2, (p0)
        vsplat  v2, x3
        vsplat  v3, x2
        vld     v3, (p1)
        mac     a0, v1, v1, v4, (p1)
        vext    x7, v4, 0
        vld     v5, (p0)
        pset    p0.address, x30
        vld     v6, (p0)
        mul     x8, x2, x2
        addi    x8, x0, 9
        vst     v2, (p7)
        vst     v3, (p7)
        vst     v4, (p7)
        vst     v5, (p7)
        vst     v6, (p7)
        sw      x7, 0(x31)
        sw      x8, 4(x31)
        addi    x31, x31, 8

#------------------------------------------------------------------------------
# Older instructions that never pair
#------------------------------------------------------------------------------

        beq     x2, x3, . + 8
        addi    x4, x4, 1
        bne     x2, x3, . + 8
        addi    x4, x4, 2
        jal     x5, . + 8
        addi    x4, x4, 4
        csrr    x6, minstret
        sub     x6, x6, x6
        fence
        addi    x4, x4, 8
        fence.i
        addi    x4, x4, 16
        loopi   2, . + 4
        addi    x4, x4, 32
        pset    p3.address, x30
        pget    x7, p3
        sub     x5, x5, x7
        sw      x4, 0(x31)
        sw      x5, 4(x31)
        sw      x6, 8(x31)
        addi    x31, x31, 12

#------------------------------------------------------------------------------
# Six vector reads in one pair
#------------------------------------------------------------------------------

        aclr    a0
        aclr    a2
        mac.w   a0, v0, v8, LANES - 1
        mac.w   a2, v4, v9, 0
        mac.w   a0, v0, v8, 0, v10, (p0)
        mac.w   a2, v4, v9, LANES - 1, v11, (p1)
        mac.w.su a0, v1, v9, 0
        mac.w.us a2, v5, v8, 0
        aext    v12, a0, 8
        aext    v13, a2, 8
        vst     v10, (p7)
        vst     v11, (p7)
        vst     v12, (p7)
        vst     v13, (p7)

#------------------------------------------------------------------------------
# Memory order within a pair
#------------------------------------------------------------------------------

        li      x8, 0x11111111
        li      x9, 0x22222222
        sw      x8, 16(x30)
        sw      x9, 16(x30)
        sw      x8, 20(x30)
        lw      x10, 20(x30)
        lw      x11, 24(x30)
        sw      x9, 24(x30)
        sb      x8, 28(x30)
        sh      x9, 28(x30)
        sw      x10, 0(x31)
        sw      x11, 4(x31)

#------------------------------------------------------------------------------
# Illegal instruction after a store, which completes
#------------------------------------------------------------------------------

        li      x12, 0x600D
        li      x13, 0xBAD
        sw      x12, 8(x31)
        .word   0x0000707B
        sw      x13, 12(x31)
        ebreak

#------------------------------------------------------------------------------
# Tables
#------------------------------------------------------------------------------

        .data   SCRATCH
        .word   0x01234567, 0x00000100, 0, 0, 0x55555555, 0x66666666, 0x77777777, 0x88888888

        .data   0x0100
        .half   0x0301, 0x0502, 0x0703, 0x0904, 0x0B05, 0x0D06, 0x0F07, 0x1108
        .half   0x1309, 0x150A, 0x170B, 0x190C

        .data   0x2100
vectors:
        .half   0x8000, 0x7FFF, 0xFFFF, 0x0001, 0x1234, 0xC000
        .half   0x0102, 0x0304, 0x0506, 0x0708, 0x090A, 0x0B0C
        .half   0x4000, 0xC000, 0x3FFF, 0xBFFF, 0x0003, 0xFFFD
        .half   0x0801, 0xF7FF, 0x0FFF, 0x1000, 0xF001, 0x0000
        .half   0xFFFF, 0xFFFF, 0x8000, 0x8000, 0x7FFF, 0x7FFF
        .half   0x0005, 0xFFFB, 0x00FF, 0xFF01, 0x2222, 0xDDDE
        .half   0xA5A5, 0x5A5A, 0x0F0F, 0xF0F0, 0x3333, 0xCCCC
        .half   0x7FFE, 0x8001, 0x1111, 0xEEEF, 0x6000, 0xA000

        .data   0x2200
        .half   0x1001, 0x2002, 0x3003, 0x4004, 0x5005, 0x6006, 0x7007, 0x8008
        .half   0x9009, 0xA00A, 0xB00B, 0xC00C, 0xD00D, 0xE00E, 0xF00F, 0x0110
        .half   0x1221, 0x2332, 0x3443, 0x4554, 0x5665, 0x6776, 0x7887, 0x8998
