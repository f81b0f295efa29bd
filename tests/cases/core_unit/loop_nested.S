#==============================================================================
# loop_nested.S : four nested levels and a short inner loop
#==============================================================================

        .equ MBOX_OUT, 0x14

        lui     x31, 4

# Four levels with counts 3, 4, 5 and 6
        li      x1, 0
        li      x2, 0
        li      x3, 0
        li      x4, 0
        li      x5, 0
        li      x6, 0
        li      x7, 0
        li      x8, 0
        loopi   3, level1_end
        addi    x1, x1, 1
        loopi   4, level2_end
        addi    x2, x2, 1
        loopi   5, level3_end
        addi    x3, x3, 1
        loopi   6, level4_end
        addi    x4, x4, 1
level4_end:
        addi    x5, x5, 1
level3_end:
        addi    x6, x6, 1
level2_end:
        addi    x7, x7, 1
level1_end:
        addi    x8, x8, 1
        sw      x1, MBOX_OUT(x31)
        sw      x2, MBOX_OUT(x31)
        sw      x3, MBOX_OUT(x31)
        sw      x4, MBOX_OUT(x31)
        sw      x5, MBOX_OUT(x31)
        sw      x6, MBOX_OUT(x31)
        sw      x7, MBOX_OUT(x31)
        sw      x8, MBOX_OUT(x31)

# 100 outer passes around an inner loop of two pairs taken three times
        li      x9, 0
        li      x10, 0
        li      x11, 0
        li      x12, 0
        li      x13, 3
        csrr    x14, mcycle
        loopi   100, outer_end
        loop    x13, inner_end
        addi    x9, x9, 1
        addi    x10, x10, 2
        addi    x11, x11, 3
inner_end:
        addi    x12, x12, 4
outer_end:
        nop
        csrr    x15, mcycle
        sub     x16, x15, x14
        sw      x9, MBOX_OUT(x31)
        sw      x12, MBOX_OUT(x31)
        sw      x16, MBOX_OUT(x31)

# The same with an immediate inner count
        li      x9, 0
        li      x12, 0
        csrr    x14, mcycle
        loopi   100, outer_end_immediate
        loopi   3, inner_end_immediate
        addi    x9, x9, 1
        addi    x10, x10, 2
        addi    x11, x11, 3
inner_end_immediate:
        addi    x12, x12, 4
outer_end_immediate:
        nop
        csrr    x15, mcycle
        sub     x16, x15, x14
        sw      x9, MBOX_OUT(x31)
        sw      x12, MBOX_OUT(x31)
        sw      x16, MBOX_OUT(x31)
        ebreak

# The outer end pairs with the inner loop of the next pass. A register
# count reaches fetch as the loop leaves E1, and the first inner pair
# follows six cycles later, so a pass takes 6 + 6 cycles. The first loopi
# and the final read add two cycles.
#@ cycles_word 10 1202

# An immediate count is pushed in F3 and the body follows the loop with no
# gap, so a pass takes 1 + 6 cycles.
#@ cycles_word 13 702
