#==============================================================================
# halt_loop_shared.S : two loops that share an end
#==============================================================================

        lui     x31, 4
        li      x1, 0
        li      x5, 3
        loop    x5, shared
        addi    x1, x1, 1
        loopi   2, shared
        addi    x1, x1, 1
shared: addi    x1, x1, 1
        sw      x1, 0x14(x31)
        ebreak
