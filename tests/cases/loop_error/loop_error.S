#==============================================================================
# loop_error.S : fifth nested loop halts with cause 5
#==============================================================================

        .equ EXPECT_CAUSE, 5

        li      x31, 0x0100
        li      x5, 0
        loopi   3, level1_end
        addi    x5, x5, 1
        loopi   3, level2_end
        addi    x5, x5, 16
        sw      x5, 0(x31)
        loopi   3, level3_end
        loopi   3, level4_end
        addi    x5, x5, 256
        sw      x5, 4(x31)
        loopi   3, level5_end
        addi    x5, x5, 1024
level5_end:
        sw      x5, 8(x31)
level4_end:
        addi    x5, x5, 1
level3_end:
        addi    x5, x5, 1
level2_end:
        addi    x5, x5, 1
level1_end:
        addi    x5, x5, 1
        sw      x5, 12(x31)
        ebreak
