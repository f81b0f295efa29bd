#==============================================================================
# halt_loop_fifth.S : a fifth nested loop
#==============================================================================

        lui     x31, 4
        li      x1, 0
        loopi   2, level1
        loopi   2, level2
        loopi   2, level3
        loopi   2, level4
        loopi   2, level5
        addi    x1, x1, 1
level5: addi    x1, x1, 1
level4: addi    x1, x1, 1
level3: addi    x1, x1, 1
level2: addi    x1, x1, 1
level1: addi    x1, x1, 1
        sw      x1, 0x14(x31)
        ebreak
