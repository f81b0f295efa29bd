#==============================================================================
# reload_a.S : first of two programs run without a reset between them
#==============================================================================

        lui     x31, 4
        li      x1, 0x111
        sw      x1, 0x14(x31)
        li      x2, 0x222
        sw      x2, 0x14(x31)
        ebreak
        li      x3, 0x333
        sw      x3, 0x14(x31)
        li      x4, 0x444
        sw      x4, 0x14(x31)
        ebreak
