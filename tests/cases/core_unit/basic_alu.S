# Integer ALU results through the E1 bypass, written to MBOX_OUT
    lui   x31, 4
    addi  x1, x0, 5
    addi  x2, x1, 7
    add   x3, x1, x2
    sw    x3, 0x14(x31)
    sub   x4, x2, x1
    sw    x4, 0x14(x31)
    slli  x5, x4, 4
    xori  x6, x5, -1
    sw    x6, 0x14(x31)
done:
    ebreak
