#==============================================================================
# halt_loop_beyond.S : a loop end beyond the program space, count zero
#==============================================================================

        lui     x31, 4
        li      x1, 1
        sw      x1, 0x14(x31)
        li      x5, 0
        .word   0xFFF2C07B
        sw      x1, 0x14(x31)
        ebreak
