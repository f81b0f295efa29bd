#==============================================================================
# stop_resume.S : stopped every few cycles and resumed at HALT_PC
#==============================================================================

        .equ MBOX_OUT, 0x14
        .equ TABLE,    0x0300

        lui     x31, 4
        li      x1, TABLE
        li      x2, 0
        li      x3, 40
        li      x7, 1

# Every pass stores, loads back, multiplies and divides, so that a stop can
# fall on any kind of instruction. No word may be lost or written twice.
pass:
        addi    x2, x2, 1
        mul     x4, x2, x2
        sw      x4, 0(x1)
        lw      x5, 0(x1)
        addi    x1, x1, 4
        add     x7, x7, x5
        divu    x6, x7, x2
        sw      x6, MBOX_OUT(x31)
        andi    x8, x2, 3
        bne     x8, x0, skip
        sw      x7, MBOX_OUT(x31)
skip:
        bne     x2, x3, pass
        ebreak

#@ stop_after 37
#@ resume
#@ limit 40000
