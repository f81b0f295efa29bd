#==============================================================================
# loop_one_pair.S : one-pair loop bodies at full rate
#==============================================================================

        .equ MBOX_OUT, 0x14

        lui     x31, 4

# Register count 64, body of one pair
        li      x5, 64
        li      x1, 0
        li      x2, 0
        csrr    x10, mcycle
        loop    x5, pair_end
        addi    x1, x1, 1
pair_end:
        addi    x2, x2, 3
        csrr    x11, mcycle
        sub     x12, x11, x10
        sw      x1, MBOX_OUT(x31)
        sw      x2, MBOX_OUT(x31)
        sw      x12, MBOX_OUT(x31)

# Immediate count 31 at an odd start
        li      x1, 0
        li      x2, 0
        nop
        csrr    x10, mcycle
        loopi   31, odd_end
        addi    x1, x1, 2
odd_end:
        addi    x2, x2, 5
        csrr    x11, mcycle
        sub     x12, x11, x10
        sw      x1, MBOX_OUT(x31)
        sw      x2, MBOX_OUT(x31)
        sw      x12, MBOX_OUT(x31)

# One instruction, count 1 and 2
        li      x3, 0
        loopi   1, .+4
        addi    x3, x3, 1
        loopi   2, .+4
        addi    x3, x3, 16
        sw      x3, MBOX_OUT(x31)
        ebreak

# Fetch holds the group with the end of a register loop until the count
# leaves E1, so its first pair reaches E1 six cycles after the loop and the
# second read comes 64 + 7 cycles after the first. loopi knows its count in
# F3, its body follows it without a gap, and the reads are 31 + 2 apart.
#@ cycles_word 2 71
#@ cycles_word 5 33
