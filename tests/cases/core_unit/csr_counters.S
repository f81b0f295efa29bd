#==============================================================================
# csr_counters.S : minstret read alone and as the younger of a pair
#==============================================================================

        lui     x31, 4
        csrr    x1, minstret
        addi    x2, x0, 1
        csrr    x3, minstret
        addi    x4, x0, 2
        addi    x5, x0, 3
        csrr    x6, minstreth
        csrr    x7, mcycleh
        sw      x1, 0x14(x31)
        sw      x3, 0x14(x31)
        sw      x6, 0x14(x31)
        sw      x7, 0x14(x31)
        li      x8, 5
        loop    x8, counted
        nop
counted:
        csrr    x9, minstret
        sw      x9, 0x14(x31)
        ebreak
