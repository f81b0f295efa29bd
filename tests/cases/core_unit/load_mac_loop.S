#==============================================================================
# load_mac_loop.S : loop MACs take loads four cycles old, no stall
#==============================================================================

        .equ MBOX_OUT, 0x14
        .equ SAMPLES,  0x0400
        .equ COEFFS,   0x2400
        .equ PASSES,   24

        lui     x31, 4
        li      x1, SAMPLES
        pset    p0.address, x1
        li      x2, COEFFS
        pset    p2.address, x2
        li      x3, 2 * LANES
        pset    p0.step, x3
        pset    p2.step, x3
        li      x4, 3
        vsplat  v8, x4
        li      x4, -2
        vsplat  v12, x4
        aclr    a0
        aclr    a1
        aclr    a2
        aclr    a3
        nop

# Loads of X and Y in pair 0, the MACs that read them in pair 4
        csrr    x10, mcycle
        loopi   PASSES, load_end
        vld     v0, (p0)
        vld     v4, (p2)
        addi    x5, x5, 1
        addi    x6, x6, 1
        addi    x7, x7, 1
        addi    x8, x8, 1
        addi    x9, x9, 1
        addi    x11, x11, 1
        mac     a0, v0, v8
load_end:
        mac     a2, v4, v12
        csrr    x12, mcycle
        sub     x13, x12, x10
        sw      x13, MBOX_OUT(x31)

# MACs with loads, as in a filter pass of four pairs: each reads the vector
# that it loaded one pass before
        vld     v1, (p0)
        vld     v5, (p2)
        addi    x5, x5, 1
        addi    x6, x6, 1
        addi    x7, x7, 1
        addi    x8, x8, 1
        addi    x9, x9, 1
        addi    x11, x11, 1
        csrr    x10, mcycle
        loopi   PASSES, pass_end
        mac     a1, v1, v8, v1, (p0)
        mac     a3, v5, v12, v5, (p2)
        addi    x5, x5, 1
        addi    x6, x6, 1
        addi    x7, x7, 1
        addi    x8, x8, 1
        addi    x9, x9, 1
pass_end:
        addi    x11, x11, 1
        csrr    x12, mcycle
        sub     x13, x12, x10
        sw      x13, MBOX_OUT(x31)

# Sums of both loops, first and last lane
        aext    v2, a0, 0
        aext    v3, a1, 0
        aext    v6, a2, 0
        aext    v7, a3, 0
        vext    x14, v2, 0
        vext    x15, v2, LANES - 1
        vext    x16, v3, 0
        vext    x17, v3, LANES - 1
        vext    x18, v6, 0
        vext    x19, v6, LANES - 1
        vext    x20, v7, 0
        vext    x21, v7, LANES - 1
        sw      x14, MBOX_OUT(x31)
        sw      x15, MBOX_OUT(x31)
        sw      x16, MBOX_OUT(x31)
        sw      x17, MBOX_OUT(x31)
        sw      x18, MBOX_OUT(x31)
        sw      x19, MBOX_OUT(x31)
        sw      x20, MBOX_OUT(x31)
        sw      x21, MBOX_OUT(x31)
        sw      x11, MBOX_OUT(x31)
        ebreak

        .data
        .org    SAMPLES
        .set    sample, 0
        .rept   6 * (2 * PASSES + 1)
        .half   (sample * 37) % 101 - 50
        .set    sample, sample + 1
        .endr
        .org    COEFFS
        .set    sample, 0
        .rept   6 * (2 * PASSES + 1)
        .half   (sample * 53) % 89 - 44
        .set    sample, sample + 1
        .endr

# A loop of B pairs gives mcycle reads B x PASSES + 2 apart: the first read
# and loopi issue alone, and the body follows loopi without a gap. A stall
# of any pass on its load shows as a larger count.
#@ cycles_word 0 122
#@ cycles_word 1 98
