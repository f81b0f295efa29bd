#==============================================================================
# pair_window.S : two window MACs on six registers in one pair
#==============================================================================

        .equ MBOX_OUT, 0x14
        .equ SAMPLES,  0x0100

        lui     x31, 4

# v0, v1, v4, v5 from memory, v8 and v9 as splats
        li      x1, SAMPLES
        pset    p0.address, x1
        li      x2, 2 * LANES
        pset    p0.step, x2
        vld     v0, (p0)
        vld     v1, (p0)
        vld     v4, (p0)
        vld     v5, (p0)
        li      x3, 3
        vsplat  v8, x3
        li      x3, -2
        vsplat  v9, x3
        aclr    a0
        aclr    a2
        nop

        csrr    x10, mcycle
        .rept   4
        mac.w   a0, v0, v8, 1 % LANES
        mac.w   a2, v4, v9, 2 % LANES
        mac.w   a0, v0, v8, 3 % LANES
        mac.w   a2, v4, v9, 0
        .endr
        csrr    x11, mcycle
        sub     x12, x11, x10
        sw      x12, MBOX_OUT(x31)

        aext    v2, a0, 0
        aext    v6, a2, 0
        vext    x4, v2, 0
        vext    x5, v2, 1
        vext    x6, v6, 2 % LANES
        vext    x7, v6, 3 % LANES
        sw      x4, MBOX_OUT(x31)
        sw      x5, MBOX_OUT(x31)
        sw      x6, MBOX_OUT(x31)
        sw      x7, MBOX_OUT(x31)
        ebreak

        .data
        .org    SAMPLES
        .half   100, -200, 300, -400, 500, -600, 700, -800
        .half   11, 12, 13, 14, 15, 16, 17, 18

# Eight pairs issue in eight cycles after the first read, and the second
# read follows them.
#@ cycles_word 0 9
