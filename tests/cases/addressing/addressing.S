#==============================================================================
# addressing.S : vector alignment, linear, modulo and bit-reversed modes
#==============================================================================

        .equ PATTERN,      0x0000
        .equ STORES,       0x0300
        .equ RING,         0x0400
        .equ RING_LEN,     20
        .equ REVERSE,      0x0600
        .equ BIG_REVERSE,  0x0800
        .equ YPATTERN,     0x2000
        .equ RESULTS,      0x3000
        .equ EXPECT_CAUSE, 3

        li      x1, RESULTS
        pset    p7.address, x1
        li      x2, 2 * LANES
        pset    p7.step, x2
        pset    p7.mode, x0
        li      x30, PATTERN
        li      x29, STORES
        li      x31, 0x3C00

#------------------------------------------------------------------------------
# Every halfword offset, paired with a scalar X access
#------------------------------------------------------------------------------

        li      x1, PATTERN + 0x40
        pset    p1.address, x1
        li      x2, 2
        pset    p1.step, x2
        pset    p1.mode, x0
        .set    offset, 0
        .rept   16
        vld     v1, (p1)
        lw      x5, 4 * offset(x30)
        lw      x6, 0x80 + 4 * offset(x30)
        vld     v2, (p1)
        vst     v1, (p7)
        vst     v2, (p7)
        sw      x5, 8 * offset(x31)
        sw      x6, 8 * offset + 4(x31)
        .set    offset, offset + 1
        .endr

        # stores at every offset, each followed by a load of a word it wrote
        li      x1, STORES
        pset    p2.address, x1
        li      x2, 2
        pset    p2.step, x2
        pset    p2.mode, x0
        li      x3, 0x7F00
        .set    offset, 0
        .rept   16
        addi    x3, x3, 0x11
        vsplat  v3, x3
        vst     v3, (p2)
        lw      x7, ((2 * offset) & ~3) + STORES(x0)
        sw      x7, 128 + 4 * offset(x31)
        .set    offset, offset + 1
        .endr

        # two vectors in X at neighbouring offsets
        li      x1, PATTERN + 0x100
        pset    p3.address, x1
        li      x1, PATTERN + 0x106
        pset    p4.address, x1
        li      x2, 6
        pset    p3.step, x2
        pset    p4.step, x2
        pset    p3.mode, x0
        pset    p4.mode, x0
        .rept   4
        vld     v4, (p3)
        vld     v5, (p4)
        vst     v4, (p7)
        vst     v5, (p7)
        .endr

#------------------------------------------------------------------------------
# Lanes wrap within the memory of the first lane
#------------------------------------------------------------------------------

        li      x1, 0x1FFC
        pset    p1.address, x1
        li      x2, 2
        pset    p1.step, x2
        vld     v6, (p1)
        vld     v7, (p1)
        li      x1, 0x3FFE
        pset    p2.address, x1
        li      x2, -4
        pset    p2.step, x2
        vld     v8, (p2)
        vld     v9, (p2)
        pget    x8, p1
        pget    x9, p2
        vst     v6, (p7)
        vst     v7, (p7)
        vst     v8, (p7)
        vst     v9, (p7)
        sw      x8, 192(x31)
        sw      x9, 196(x31)

#------------------------------------------------------------------------------
# Modulo buffer of ten halfwords, every offset
#------------------------------------------------------------------------------

        li      x1, RING
        pset    p3.base, x1
        pset    p3.address, x1
        li      x1, RING_LEN
        pset    p3.length, x1
        li      x1, 1
        pset    p3.mode, x1
        li      x2, 2
        pset    p3.step, x2
        .rept   12
        vld     v10, (p3)
        vst     v10, (p7)
        .endr

        li      x2, -2 * LANES
        pset    p3.step, x2
        .rept   11
        vld     v10, (p3)
        vst     v10, (p7)
        .endr

        li      x2, RING_LEN
        pset    p3.step, x2
        vld     v10, (p3)
        vld     v11, (p3)
        vst     v10, (p7)
        vst     v11, (p7)
        pget    x10, p3
        sw      x10, 200(x31)

        li      x1, RING + RING_LEN - 2
        pset    p3.address, x1
        li      x2, 2 * LANES
        pset    p3.step, x2
        li      x3, 0x0A00
        .rept   10
        addi    x3, x3, 1
        vsplat  v12, x3
        vst     v12, (p3)
        .endr
        pget    x11, p3
        sw      x11, 204(x31)

#------------------------------------------------------------------------------
# Bit-reversed order
#------------------------------------------------------------------------------

        li      x1, REVERSE
        pset    p4.base, x1
        pset    p4.address, x1
        li      x1, 32
        pset    p4.length, x1
        li      x1, 2
        pset    p4.mode, x1
        li      x2, 16
        pset    p4.step, x2
        .rept   16
        vld     v13, (p4)
        vst     v13, (p7)
        .endr

        li      x1, REVERSE + 0x40
        pset    p5.base, x1
        li      x1, REVERSE + 0x48
        pset    p5.address, x1
        li      x1, 64
        pset    p5.length, x1
        li      x1, 2
        pset    p5.mode, x1
        li      x2, 16
        pset    p5.step, x2
        li      x13, 0
        .rept   8
        vld     v14, (p5)
        pget    x12, p5
        vst     v14, (p7)
        add     x13, x13, x12
        slli    x13, x13, 1
        .endr
        sw      x13, 208(x31)

#------------------------------------------------------------------------------
# Base written after the address
#------------------------------------------------------------------------------

        li      x1, RING_LEN
        pset    p0.length, x1
        li      x1, 1
        pset    p0.mode, x1
        li      x2, 2 * LANES
        pset    p0.step, x2
        li      x1, RING + 4
        pset    p0.address, x1
        li      x1, RING
        pset    p0.base, x1
        .rept   8
        vld     v10, (p0)
        vst     v10, (p7)
        .endr
        pget    x15, p0
        sw      x15, 216(x31)

#------------------------------------------------------------------------------
# Bit-reversed order over 1 KB
#------------------------------------------------------------------------------

        li      x1, 0x400
        pset    p0.length, x1
        li      x1, 2
        pset    p0.mode, x1
        li      x2, 0x200
        pset    p0.step, x2
        li      x1, BIG_REVERSE + 0x200
        pset    p0.address, x1
        li      x1, BIG_REVERSE
        pset    p0.base, x1
        li      x13, 0

        # The fence starts a new issue group, and pget cannot pair with the
        # vld, so every post-modify here runs in slot 0.
        .rept   12
        fence
        vld     v13, (p0)
        pget    x12, p0
        vst     v13, (p7)
        add     x13, x13, x12
        slli    x13, x13, 1
        .endr
        sw      x13, 220(x31)

#------------------------------------------------------------------------------
# v8 written by the second slot
#------------------------------------------------------------------------------

        li      x1, PATTERN
        pset    p1.address, x1
        li      x1, PATTERN + 0x24
        pset    p2.address, x1
        li      x2, 2 * LANES
        pset    p1.step, x2
        pset    p2.step, x2
        pset    p2.mode, x0

        # A pset never pairs with the instruction after it, so each pair of
        # loads starts an issue group and v8 is written from slot 1.
        .rept   3
        pset    p1.mode, x0
        vld     v7, (p1)
        vld     v8, (p2)
        vst     v7, (p7)
        vst     v8, (p7)
        .endr

#------------------------------------------------------------------------------
# Linear through mode 3, and an odd address
#------------------------------------------------------------------------------

        li      x1, YPATTERN + 0x20
        pset    p6.address, x1
        li      x2, -2
        pset    p6.step, x2
        li      x1, 3
        pset    p6.mode, x1
        .rept   3
        vld     v15, (p6)
        vst     v15, (p7)
        .endr
        pget    x14, p6
        sw      x14, 212(x31)

        li      x1, YPATTERN + 0x41
        pset    p6.address, x1
        vld     v15, (p6)
        vst     v15, (p7)
        ebreak

#------------------------------------------------------------------------------
# Patterns
#------------------------------------------------------------------------------

        .data   PATTERN
        .set    index, 0
        .rept   320
        .half   (0x8123 + index * 0x0AB3) & 0xFFFF
        .set    index, index + 1
        .endr

        .data   RING
        .set    index, 0
        .rept   24
        .half   0x4400 + index
        .set    index, index + 1
        .endr

        .data   REVERSE
        .set    index, 0
        .rept   80
        .half   0x6600 + index
        .set    index, index + 1
        .endr

        .data   BIG_REVERSE
        .set    index, 0
        .rept   512
        .half   0x7000 + index
        .set    index, index + 1
        .endr

        .data   0x1FF0
        .half   0x1FF0, 0x1FF2, 0x1FF4, 0x1FF6, 0x1FF8, 0x1FFA, 0x1FFC, 0x1FFE

        .data   YPATTERN
        .set    index, 0
        .rept   64
        .half   (0x2000 ^ (index * 0x0111)) & 0xFFFF
        .set    index, index + 1
        .endr

        .data   0x3FF0
        .half   0x3FF0, 0x3FF2, 0x3FF4, 0x3FF6, 0x3FF8, 0x3FFA, 0x3FFC, 0x3FFE
