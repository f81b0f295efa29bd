#==============================================================================
# host.S : mailbox traffic both ways and I/O register corners
#==============================================================================

        .equ IO,        0x4000
        .equ MBOX_IN,   0x10
        .equ MBOX_OUT,  0x14
        .equ LOG,       0x0100

        li      x28, IO
        li      x31, LOG

#------------------------------------------------------------------------------
# Request: a count, then that many words
#------------------------------------------------------------------------------

        lw      x5, MBOX_IN(x28)
        sw      x5, 0(x31)
        li      x6, 0
        li      x7, 0
        li      x8, 0x1D0F
        loop    x5, request_end
        lw      x9, MBOX_IN(x28)
        add     x6, x6, x9
        slli    x10, x8, 5
        srli    x11, x8, 27
        or      x8, x10, x11
        xor     x8, x8, x9
        not     x12, x9
        add     x12, x12, x7
        sw      x12, MBOX_OUT(x28)
        sw      x9, 4(x31)
        addi    x31, x31, 4
request_end:
        addi    x7, x7, 1

#------------------------------------------------------------------------------
# Reply: sum, signature and count
#------------------------------------------------------------------------------

        sw      x6, MBOX_OUT(x28)
        sw      x8, MBOX_OUT(x28)
        sw      x7, MBOX_OUT(x28)

#------------------------------------------------------------------------------
# Register corners
#------------------------------------------------------------------------------

        li      x13, 1
        sw      x13, 0x1C(x28)
        lw      x14, 0x1C(x28)
        sw      x0, 0x1C(x28)
        lw      x15, 0x1C(x28)
        lw      x16, MBOX_OUT(x28)
        lw      x17, 0x08(x28)
        lw      x18, 0x0C(x28)
        sw      x13, MBOX_IN(x28)
        sw      x13, 0x00(x28)
        lw      x19, MBOX_IN(x28)
        sw      x19, MBOX_OUT(x28)
        li      x31, LOG - 32
        sw      x14, 0(x31)
        sw      x15, 4(x31)
        sw      x16, 8(x31)
        sw      x17, 12(x31)
        sw      x18, 16(x31)
        sw      x19, 20(x31)
        ebreak
