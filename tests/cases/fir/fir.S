#==============================================================================
# fir.S : block filter workload, 2 x LANES outputs
#==============================================================================

        .equ ITERATIONS, (1536 + 4 * LANES - 1) / (4 * LANES)
        .equ TAPS,       4 * LANES * ITERATIONS
        .equ STEP,       2 * LANES
        .equ COEFFS,     0x0000
        .equ SAMPLES_X,  0x0C40
        .equ RESULTS,    0x1C00
        .equ SAMPLES,    0x2040
        .equ COEFFS_Y,   0x2C80
        .equ NEWEST,     SAMPLES + 2 * TAPS
        .equ IO,         0x4000

#------------------------------------------------------------------------------
# Pointers
#------------------------------------------------------------------------------

        li      x2, STEP
        li      x3, -STEP

        # unit 0 samples in Y, newest block first
        li      x1, NEWEST + STEP
        pset    p0.address, x1
        pset    p0.step, x3
        pset    p0.mode, x0

        # unit 0 coefficients in X
        li      x1, COEFFS
        pset    p1.address, x1
        pset    p1.step, x2
        pset    p1.mode, x0

        # Unit 1 starts one block newer than unit 0, from the copy in X.
        li      x1, SAMPLES_X + 2 * TAPS + 2 * STEP
        pset    p2.address, x1
        pset    p2.step, x3
        pset    p2.mode, x0

        # unit 1 coefficients, copy in Y
        li      x1, COEFFS_Y
        pset    p3.address, x1
        pset    p3.step, x2
        pset    p3.mode, x0

#------------------------------------------------------------------------------
# Preload
#------------------------------------------------------------------------------

        vld     v1, (p0)
        vld     v5, (p2)
        vld     v0, (p0)
        vld     v4, (p2)
        vld     v3, (p0)
        vld     v7, (p2)

        vld     v8, (p1)
        vld     v12, (p3)
        vld     v9, (p1)
        vld     v13, (p3)
        vld     v10, (p1)
        vld     v14, (p3)

        aclr    a0
        aclr    a2

#------------------------------------------------------------------------------
# Inner loop, four passes of LANES pairs
#------------------------------------------------------------------------------

        # Samples are loaded two passes and coefficients three passes ahead
        # of their first use, which is at least four cycles at LANES = 2.
        # Unit 1 reads the copies, so each loading pair makes one X and one
        # Y access.
        csrr    x10, mcycle
        loopi   ITERATIONS, kernel_done - 4

        mac.w   a0, v0, v8, 0, v2, (p0)
        mac.w   a2, v4, v12, 0, v6, (p2)
        mac.w   a0, v0, v8, 1, v11, (p1)
        mac.w   a2, v4, v12, 1, v15, (p3)
        .set    lane, 2
        .rept   LANES - 2
        mac.w   a0, v0, v8, lane
        mac.w   a2, v4, v12, lane
        .set    lane, lane + 1
        .endr

        mac.w   a0, v3, v9, 0, v1, (p0)
        mac.w   a2, v7, v13, 0, v5, (p2)
        mac.w   a0, v3, v9, 1, v8, (p1)
        mac.w   a2, v7, v13, 1, v12, (p3)
        .set    lane, 2
        .rept   LANES - 2
        mac.w   a0, v3, v9, lane
        mac.w   a2, v7, v13, lane
        .set    lane, lane + 1
        .endr

        mac.w   a0, v2, v10, 0, v0, (p0)
        mac.w   a2, v6, v14, 0, v4, (p2)
        mac.w   a0, v2, v10, 1, v9, (p1)
        mac.w   a2, v6, v14, 1, v13, (p3)
        .set    lane, 2
        .rept   LANES - 2
        mac.w   a0, v2, v10, lane
        mac.w   a2, v6, v14, lane
        .set    lane, lane + 1
        .endr

        mac.w   a0, v1, v11, 0, v3, (p0)
        mac.w   a2, v5, v15, 0, v7, (p2)
        mac.w   a0, v1, v11, 1, v10, (p1)
        mac.w   a2, v5, v15, 1, v14, (p3)
        .set    lane, 2
        .rept   LANES - 2
        mac.w   a0, v1, v11, lane
        mac.w   a2, v5, v15, lane
        .set    lane, lane + 1
        .endr
kernel_done:
        csrr    x11, mcycle
        sub     x12, x11, x10

#------------------------------------------------------------------------------
# Results
#------------------------------------------------------------------------------

        aext    v4, a0, 15
        aext    v5, a2, 15
        aext    v6, a0, 20
        aext    v7, a2, 20

        li      x1, RESULTS
        pset    p4.address, x1
        pset    p4.step, x2
        pset    p4.mode, x0
        vst     v4, (p4)
        vst     v5, (p4)
        vst     v6, (p4)
        vst     v7, (p4)

        li      x3, IO
        .set    lane, 0
        .rept   LANES
        vext    x4, v4, lane
        sw      x4, 8(x3)
        .set    lane, lane + 1
        .endr
        .set    lane, 0
        .rept   LANES
        vext    x4, v5, lane
        sw      x4, 8(x3)
        .set    lane, lane + 1
        .endr

        # cycle count of the inner loop, mailbox word 0
        sw      x12, 20(x3)
        ebreak
