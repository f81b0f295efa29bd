#==============================================================================
# reload_b.S : loaded over reload_a while halted; no word of it may remain
#==============================================================================

        lui     x31, 4
        li      x1, 0x555
        li      x2, 0x666
        sw      x1, 0x14(x31)
        sw      x2, 0x14(x31)
        nop
        nop
        li      x3, 0x777
        sw      x3, 0x14(x31)
        nop
        nop
        ebreak

#@ no_reset
