#==============================================================================
# fir.S : block filter workload, 2 x LANES outputs
#==============================================================================

        .equ ITERATIONS, (1536 + 4 * LANES - 1) / (4 * LANES)
        .equ TAPS,       4 * LANES * ITERATIONS
        .equ STEP,       2 * LANES
        .equ COEFFS,     0x0000
        .equ RESULTS,    0x1800
        .equ SAMPLES,    0x2000
        .equ NEWEST,     SAMPLES + 2 * TAPS
        .equ IO,         0x4000

#------------------------------------------------------------------------------
# Pointers and preload
#------------------------------------------------------------------------------

        li      x1, COEFFS
        pset    p0.address, x1
        li      x2, STEP
        pset    p0.step, x2
        pset    p0.mode, x0

        li      x1, NEWEST
        pset    p1.address, x1
        pset    p1.step, x2
        pset    p1.mode, x0

        vld     v8, (p0)
        vld     v0, (p1)
        vld     v1, (p1)
        vld     v2, (p1)

        # Samples are read towards lower addresses from here on, one block
        # below the oldest block preloaded.
        li      x1, NEWEST - STEP
        pset    p1.address, x1
        li      x2, -STEP
        pset    p1.step, x2

        aclr    a0
        aclr    a2

#------------------------------------------------------------------------------
# Inner loop, four passes of LANES pairs
#------------------------------------------------------------------------------

        li      x5, ITERATIONS
        csrr    x10, mcycle
        loop    x5, kernel_done - 4

        mac.w   a0, v0, v8, 0, v9, (p0)
        mac.w   a2, v1, v8, 0, v3, (p1)
        .set    lane, 1
        .rept   LANES - 1
        mac.w   a0, v0, v8, lane
        mac.w   a2, v1, v8, lane
        .set    lane, lane + 1
        .endr

        mac.w   a0, v3, v9, 0, v8, (p0)
        mac.w   a2, v0, v9, 0, v2, (p1)
        .set    lane, 1
        .rept   LANES - 1
        mac.w   a0, v3, v9, lane
        mac.w   a2, v0, v9, lane
        .set    lane, lane + 1
        .endr

        mac.w   a0, v2, v8, 0, v9, (p0)
        mac.w   a2, v3, v8, 0, v1, (p1)
        .set    lane, 1
        .rept   LANES - 1
        mac.w   a0, v2, v8, lane
        mac.w   a2, v3, v8, lane
        .set    lane, lane + 1
        .endr

        mac.w   a0, v1, v9, 0, v8, (p0)
        mac.w   a2, v2, v9, 0, v0, (p1)
        .set    lane, 1
        .rept   LANES - 1
        mac.w   a0, v1, v9, lane
        mac.w   a2, v2, v9, lane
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
        pset    p2.address, x1
        li      x2, STEP
        pset    p2.step, x2
        pset    p2.mode, x0
        vst     v4, (p2)
        vst     v5, (p2)
        vst     v6, (p2)
        vst     v7, (p2)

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
