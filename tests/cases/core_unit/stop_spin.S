#==============================================================================
# stop_spin.S : a stop request ends a run that never halts
#==============================================================================

        lui     x31, 4
        li      x1, 77
        sw      x1, 0x14(x31)
spin:
        j       spin

#@ stop_after 200
#@ stop_index spin
