#==============================================================================
# loop_bodies.S : bodies of 1 to 6 instructions, counts 0, 1, 2 and 10
#==============================================================================

        .equ MBOX_OUT, 0x14

        lui     x31, 4
        li      x20, 0

# Position K of a body adds 1 << K, so every sum tells the passes apart
        .set    B, 1
        .rept   6
        .set    C, 0
        .rept   4
        .if     C == 0
        .set    COUNT, 0
        .else
        .if     C == 3
        .set    COUNT, 10
        .else
        .set    COUNT, C
        .endif
        .endif

        loopi   COUNT, . + 4 * B
        .set    K, 0
        .rept   B
        addi    x20, x20, 1 << K
        .set    K, K + 1
        .endr
        sw      x20, MBOX_OUT(x31)

        li      x22, 0x50000 | COUNT
        loop    x22, . + 4 * B
        .set    K, 0
        .rept   B
        addi    x21, x21, 1 << K
        .set    K, K + 1
        .endr
        sw      x21, MBOX_OUT(x31)

        .set    C, C + 1
        .endr
        .set    B, B + 1
        .endr

        ebreak
