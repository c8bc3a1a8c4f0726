# ALU, DMEM loads and stores, and a four-word signature.

    .equ DMEM, 0x10000000
    .equ SIGNATURE, 0x30000000
    .equ END_MARKER, 0x301FFFFC

    .text
    .globl _start
_start:
    li      s0, SIGNATURE
    li      s1, DMEM

    # ALU
    li      a0, 1234
    li      a1, -56
    add     a2, a0, a1
    sub     a3, a0, a1
    xor     a4, a2, a3
    slli    a4, a4, 3
    sw      a2, 0(s0)
    sw      a4, 4(s0)

    # DMEM word and byte
    li      t0, 0x89ABCDEF
    sw      t0, 16(s1)
    sb      a0, 17(s1)
    lw      t1, 16(s1)
    lb      t2, 19(s1)
    sw      t1, 8(s0)
    sw      t2, 12(s0)

    li      t0, 0x600D600D
    li      t1, END_MARKER
    sw      t0, 0(t1)
done:
    j       done
