#==============================================================================
# loops.S : zero-overhead loops, taken branches, nesting
#==============================================================================

        .equ RESULTS, 0x0400

        li      x31, RESULTS
        li      x20, 0
        .set    slot, 0
        .set    instance, 0

#------------------------------------------------------------------------------
# Taken branch at every position of bodies of 1 to 6
#------------------------------------------------------------------------------

# Each body position adds its own weight to x20. While bit 31 of x21 is set,
# the branch at position K leaves the body for a detour, which shifts x21
# and re-enters the body after the branch, at the end, or at the branch
# itself when the branch is the end. The middle count of each group comes
# from a register with bit 16 and up set, which the loop must ignore.

        .set    B, 1
        .rept   6
        .set    K, 0
        .rept   B
        .set    slot, 0
        .rept   3
        .if     slot == 0
        .set    C, 1
        .else
        .if     slot == 1
        .set    C, 2
        .else
        .set    C, 10
        .endif
        .endif

        .set    R, K + 1
        .if     K == B - 1
        .set    R, K
        .else
        .if     (B + K) % 2
        .set    R, B - 1
        .endif
        .endif

        li      x21, 0xB4000000 ^ (instance << 20)
        .if     slot == 1
        li      x22, 0x70000 | C
        .endif
        .set    top, .
        .if     slot == 1
        loop    x22, top + 4 * B
        .else
        loopi   C, top + 4 * B
        .endif
        .set    m, 0
        .rept   B
        .if     m == K
        blt     x21, x0, top + 8 + 4 * B
        .else
        .if     (B > 1) && (m == (K + 1) % B)
        slli    x21, x21, 1
        .else
        addi    x20, x20, 1 << (2 * m)
        .endif
        .endif
        .set    m, m + 1
        .endr
        j       top + 20 + 4 * B
        slli    x21, x21, 1
        addi    x20, x20, 1000
        j       top + 4 + 4 * R
        sw      x20, 4 * instance(x31)

        .set    instance, instance + 1
        .set    slot, slot + 1
        .endr
        .set    K, K + 1
        .endr
        .set    B, B + 1
        .endr

#------------------------------------------------------------------------------
# Count 0 skips every body length
#------------------------------------------------------------------------------

        .set    B, 1
        .rept   6
        .set    top, .
        loopi   0, top + 4 * B
        .rept   B
        addi    x20, x20, 3
        .endr
        li      x22, 0x10000
        .set    top, .
        loop    x22, top + 4 * B
        .rept   B
        addi    x20, x20, 5
        .endr
        addi    x20, x20, 7
        sw      x20, 4 * instance(x31)
        .set    instance, instance + 1
        .set    B, B + 1
        .endr
        addi    x31, x31, 4 * instance

#------------------------------------------------------------------------------
# 100 outer iterations around an inner loop counted 0 to 3
#------------------------------------------------------------------------------

        li      x5, 0
        li      x7, 0
        li      x8, 0
        li      x9, 0
        loopi   100, outer_end
        addi    x5, x5, 1
        andi    x6, x5, 3
        loop    x6, inner_end
        addi    x7, x7, 3
inner_end:
        add     x8, x8, x7
outer_end:
        addi    x9, x9, 1
        sw      x5, 0(x31)
        sw      x7, 4(x31)
        sw      x8, 8(x31)
        sw      x9, 12(x31)

#------------------------------------------------------------------------------
# One-pair body, 64 times
#------------------------------------------------------------------------------

        li      x10, 0
        li      x11, 0
        loopi   64, pair_end
        addi    x10, x10, 1
pair_end:
        addi    x11, x11, 3
        sw      x10, 16(x31)
        sw      x11, 20(x31)

#------------------------------------------------------------------------------
# Four levels, ends on consecutive instructions
#------------------------------------------------------------------------------

        li      x12, 0
        li      x13, 0
        li      x14, 0xABCD0002
        loopi   2, level1_end
        addi    x12, x12, 1
        loopi   3, level2_end
        slli    x13, x13, 1
        loop    x14, level3_end
        loopi   3, level4_end
level4_end:
        addi    x13, x13, 1
level3_end:
        addi    x12, x12, 16
level2_end:
        addi    x12, x12, 256
level1_end:
        addi    x12, x12, 1024
        sw      x12, 24(x31)
        sw      x13, 28(x31)

#------------------------------------------------------------------------------
# Three levels, innermost body of two
#------------------------------------------------------------------------------

        li      x16, 0
        li      x17, 0
        loopi   3, outer3_end
        addi    x16, x16, 1
        loopi   2, middle3_end
        addi    x17, x17, 7
        loopi   4, inner3_end
        addi    x16, x16, 5
inner3_end:
        addi    x17, x17, 1
middle3_end:
        slli    x17, x17, 1
outer3_end:
        addi    x16, x16, 100
        sw      x16, 36(x31)
        sw      x17, 40(x31)

#------------------------------------------------------------------------------
# Count 1, single instruction, and a loop right after a loop end
#------------------------------------------------------------------------------

        li      x15, 0
        loopi   1, . + 4
        addi    x15, x15, 1
        loopi   5, . + 4
        addi    x15, x15, 10
        loopi   2, single_end
        loopi   1, . + 4
        addi    x15, x15, 100
single_end:
        addi    x15, x15, 1000
        sw      x15, 32(x31)
        ebreak
