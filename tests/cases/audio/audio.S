#==============================================================================
# audio.S : stereo blocks in, mid and side processing out
#==============================================================================

        .equ IO,        0x4000
        .equ BLOCKS,    12
        .equ GAINS,     0x2000
        .equ HISTORY,   0x0200

        li      x28, IO
        li      x1, GAINS
        pset    p0.address, x1
        li      x2, 2 * LANES
        pset    p0.step, x2
        pset    p0.mode, x0
        vld     v8, (p0)
        vld     v9, (p0)
        li      x1, HISTORY
        pset    p1.address, x1
        pset    p1.step, x2
        pset    p1.mode, x0
        li      x3, 0

#------------------------------------------------------------------------------
# One block of LANES frames per pass
#------------------------------------------------------------------------------

        loopi   BLOCKS, block_end

        # left and right samples, low halfword of each word
        .set    lane, 0
        .rept   LANES
        lw      x5, 0(x28)
        lw      x6, 4(x28)
        vins    v1, x5, lane
        vins    v2, x6, lane
        .set    lane, lane + 1
        .endr

        vadds   v3, v1, v2
        vsrar   v3, v3, 1
        vsubs   v4, v1, v2
        vmax    v5, v3, v4
        vmin    v6, v3, v4

        aclr    a0
        aclr    a2
        mac     a0, v3, v8
        mac     a0, v4, v9
        mac.b   a2, v4, v8, 0
        msu.b   a2, v3, v9, LANES - 1
        aext    v10, a0, 15
        aext    v11, a2, 14
        vslls   v12, v4, 1
        vadds   v12, v12, v11
        vst     v5, (p1)
        vst     v6, (p1)

        .set    lane, 0
        .rept   LANES
        vext    x7, v10, lane
        vext    x8, v12, lane
        sw      x7, 8(x28)
        sw      x8, 12(x28)
        add     x3, x3, x7
        .set    lane, lane + 1
        .endr
block_end:
        xor     x3, x3, x8

        sw      x3, HISTORY - 4(x0)
        ebreak

#------------------------------------------------------------------------------
# Gains
#------------------------------------------------------------------------------

        .data   GAINS
        .half   0x6000, 0x5A82, 0x4000, 0x2D41, 0x7FFF, 0x1000
        .half   0xE000, 0x2000, 0xC000, 0x7000, 0x8000, 0x0800
