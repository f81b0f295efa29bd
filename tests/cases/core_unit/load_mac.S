#==============================================================================
# load_mac.S : a MAC takes a load four cycles after it with no stall
#==============================================================================

        .equ MBOX_OUT, 0x14
        .equ SAMPLES,  0x0200
        .equ COEFFS,   0x2200

        lui     x31, 4
        li      x1, SAMPLES
        pset    p0.address, x1
        li      x2, COEFFS
        pset    p1.address, x2
        li      x3, 2 * LANES
        pset    p0.step, x3
        pset    p1.step, x3
        li      x4, 1
        vsplat  v8, x4
        aclr    a0
        aclr    a2
        nop

# Pair t loads v0 and v9, pairs t+1 to t+3 are independent, pair t+4 uses them
        csrr    x10, mcycle
        vld     v0, (p0)
        vld     v9, (p1)
        addi    x5, x0, 1
        addi    x6, x0, 2
        addi    x7, x0, 3
        addi    x8, x0, 4
        addi    x9, x0, 5
        addi    x11, x0, 6
        mac     a0, v0, v8
        mac     a2, v9, v8
        csrr    x12, mcycle
        sub     x13, x12, x10
        sw      x13, MBOX_OUT(x31)

# A vector load then a scalar load feed a MAC and an add at distance 4
        vld     v1, (p0)
        lw      x14, 0(x1)
        addi    x5, x5, 1
        addi    x6, x6, 1
        addi    x7, x7, 1
        addi    x8, x8, 1
        addi    x9, x9, 1
        addi    x11, x11, 1
        mac.b   a0, v1, v8, 0
        add     x15, x14, x14
        aext    v2, a0, 0
        aext    v3, a2, 0
        vext    x16, v2, 0
        vext    x17, v2, 3 % LANES
        vext    x18, v3, 1
        sw      x15, MBOX_OUT(x31)
        sw      x16, MBOX_OUT(x31)
        sw      x17, MBOX_OUT(x31)
        sw      x18, MBOX_OUT(x31)
        ebreak

        .data
        .org    SAMPLES
        .half   7, 8, 9, 10, 20, 30, 40, 50
        .org    COEFFS
        .half   -1, -2, -3, -4

# The read, then five pairs in five cycles, then the second read
#@ cycles_word 0 6
