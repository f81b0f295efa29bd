#==============================================================================
# halt_pair_older.S : the older of a pair halts and the younger store is lost
#==============================================================================

        lui     x31, 4
        li      x1, 0x0DA5
        li      x4, 0x5000
        sw      x1, 0x14(x31)
        lw      x2, 0(x4)
        sw      x1, 0x14(x31)
        sw      x1, 0x14(x31)
        ebreak
