#==============================================================================
# conflicts.S : bank and I/O conflicts within a pair
#==============================================================================

        .equ XDATA,     0x0100
        .equ YDATA,     0x2100
        .equ RESULTS,   0x0800
        .equ IO,        0x4000
        .equ EXPECT_CAUSE, 4

        li      x30, XDATA
        li      x29, YDATA
        li      x31, RESULTS
        li      x28, IO
        li      x1, RESULTS + 0x400
        pset    p7.address, x1
        li      x2, 2 * LANES
        pset    p7.step, x2
        pset    p7.mode, x0

#------------------------------------------------------------------------------
# Two scalar accesses of one pair on one bank, every bank
#------------------------------------------------------------------------------

        .set    bank, 0
        .rept   4
        lw      x5, 4 * bank(x30)
        lw      x6, 4 * bank + 16(x30)
        lw      x7, 4 * bank + 48(x29)
        lw      x8, 4 * bank + 32(x29)
        sw      x5, 4 * bank + 64(x30)
        lw      x9, 4 * bank + 64(x30)
        lw      x10, 4 * bank + 80(x30)
        sw      x6, 4 * bank + 80(x30)
        sw      x7, 4 * bank + 96(x30)
        sw      x8, 4 * bank + 112(x30)
        add     x11, x9, x10
        sw      x9, 32 * bank(x31)
        sw      x10, 32 * bank + 4(x31)
        sw      x11, 32 * bank + 8(x31)
        .set    bank, bank + 1
        .endr
        addi    x31, x31, 128

#------------------------------------------------------------------------------
# Vector and scalar accesses of one pair on shared banks
#------------------------------------------------------------------------------

        li      x1, XDATA + 0x80
        pset    p1.address, x1
        li      x2, 2
        pset    p1.step, x2
        pset    p1.mode, x0
        li      x1, XDATA + 0x84
        pset    p2.address, x1
        pset    p2.step, x2
        pset    p2.mode, x0
        .set    bank, 0
        .rept   8
        vld     v1, (p1)
        lw      x12, 0x80 + 16 + 2 * (bank & ~1)(x30)
        vld     v2, (p2)
        vld     v3, (p1)
        vst     v1, (p7)
        sw      x12, 4 * bank(x31)
        vst     v2, (p7)
        vst     v3, (p7)
        .set    bank, bank + 1
        .endr
        addi    x31, x31, 32

        li      x1, XDATA + 0xC0
        pset    p3.address, x1
        pset    p3.step, x2
        pset    p3.mode, x0
        li      x3, 0x0300
        .set    bank, 0
        .rept   8
        addi    x3, x3, 0x101
        vsplat  v4, x3
        vst     v4, (p3)
        lw      x13, 0xC0 + 2 * (bank & ~1)(x30)
        sw      x13, 4 * bank(x31)
        .set    bank, bank + 1
        .endr
        addi    x31, x31, 32

#------------------------------------------------------------------------------
# Audio FIFOs, two accesses in one pair
#------------------------------------------------------------------------------

        .rept   4
        lw      x14, 0(x28)
        lw      x15, 0(x28)
        addi    x14, x14, 1
        addi    x15, x15, 2
        sw      x14, 8(x28)
        sw      x15, 8(x28)
        .endr

        .rept   4
        lw      x16, 4(x28)
        sw      x16, 12(x28)
        lw      x17, 0(x28)
        lw      x18, 4(x28)
        xor     x19, x17, x18
        sw      x19, 12(x28)
        sw      x17, 8(x28)
        .endr

        .rept   4
        lw      x20, 0(x28)
        lw      x21, 0(x30)
        lw      x22, 4(x30)
        lw      x23, 4(x28)
        sw      x20, 8(x28)
        sw      x21, 16(x31)
        sw      x23, 12(x28)
        sw      x22, 20(x31)
        addi    x31, x31, 8
        .endr

        .rept   4
        lw      x24, 0(x28)
        sw      x24, 0(x29)
        lw      x25, 0(x29)
        sw      x25, 8(x28)
        sw      x25, 12(x28)
        lw      x26, 4(x28)
        sw      x26, 12(x28)
        addi    x29, x29, 4
        .endr

        # a halfword load of the I/O region
        lh      x27, 0(x28)
        ebreak

#------------------------------------------------------------------------------
# Patterns
#------------------------------------------------------------------------------

        .data   XDATA
        .set    index, 0
        .rept   64
        .word   0x10000000 + index * 0x01010101
        .set    index, index + 1
        .endr

        .data   YDATA
        .set    index, 0
        .rept   32
        .word   0xA0000000 ^ (index * 0x00F0F0F1)
        .set    index, index + 1
        .endr
