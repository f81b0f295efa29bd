#==============================================================================
# loop_branch.S : a taken branch at every body position
#==============================================================================

        .equ MBOX_OUT, 0x14

        lui     x31, 4
        li      x20, 0

# Before the end, position K holds a branch that is always taken to the
# next instruction. At the end, position 0 flips x23 and the branch goes
# back to the start on every other pass, which then does not count.
        .set    B, 1
        .rept   6
        .set    K, 0
        .rept   B
        .set    C, 1
        .rept   3
        .if     (K < B - 1) || (B > 1)
        li      x23, 0
        loopi   C, . + 4 * B
        .set    P, 0
        .rept   B
        .if     P == K
        .if     P == B - 1
        bne     x23, x0, . - 4 * (B - 1)
        .else
        beq     x0, x0, . + 4
        .endif
        .else
        .if     (P == 0) && (K == B - 1)
        xori    x23, x23, 1
        .else
        addi    x20, x20, 1 << P
        .endif
        .endif
        .set    P, P + 1
        .endr
        sw      x20, MBOX_OUT(x31)
        .endif
        .if     C == 1
        .set    C, 2
        .else
        .set    C, 10
        .endif
        .endr
        .set    K, K + 1
        .endr
        .set    B, B + 1
        .endr

        ebreak
