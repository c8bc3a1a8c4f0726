# model: uart0_rx 41 42 43 44
# model: uart1_rx 51 52 53 54
    .equ SRAM, 0x30000000
    .equ DMEM, 0x10000000
    .equ PERIPH, 0x40000000
    .equ MAILBOX, 0x30200000
    .equ UART0, 0x300
    .equ UART1, 0x400
    .equ ROUNDS, 160

    .macro BENCH command
    li t0, \command
    sw t0, -8(tp)
    .endm

    .macro EXPECT register, value, code
    li t1, \value
    beq \register, t1, 9f
    li a0, \code
    j fail
9:
    .endm

    .section .text.init
    .globl _start
_start:
    la t0, trap
    csrw mtvec, t0

    # sub-word stores to words nothing has written since zero-fill
    li a2, DMEM+0x7F0
    li a1, 0xA5
    sb a1, 2(a2)
    li a2, 0x1E00
    sh a1, 2(a2)
    li gp, PERIPH
    li s1, SRAM
    li tp, MAILBOX
    li a2, DMEM+0x7F0
    lw a3, 0(a2)
    EXPECT a3, 0x00A50000, 0x01
    li a2, 0x1E00
    lw a3, 0(a2)
    EXPECT a3, 0x00A50000, 0x02
    lw a0, 0x608(gp)
    lw a1, 0x610(gp)
    or a0, a0, a1
    lw a1, 0x604(gp)
    or a0, a0, a1
    lw a1, 0x60C(gp)
    or a0, a0, a1
    EXPECT a0, 0, 0x03
    BENCH 0x03000000
    sw zero, 0x700(gp)

    # load-use stalls on IMEM loads while the scrubbers run every 16 cycles
    li a0, 0x104
    sw a0, 0x600(gp)
    li a5, 0
    li s0, ROUNDS
    la a2, table
    li a4, DMEM
stalls:
    .irp offset, 0, 4, 8, 12, 16, 20, 24, 28, 32, 36, 40, 44, 48, 52, 56, 60
    lw a0, \offset(a2)
    add a5, a5, a0
    .endr
    lw a0, 0(a4)
    xor a0, a0, a5
    sw a0, 0(a4)
    slli a1, a5, 1
    srli a5, a5, 31
    or a5, a5, a1
    addi a4, a4, 4
    andi a4, a4, 0x3FC
    li t1, DMEM
    or a4, a4, t1
    addi s0, s0, -1
    bnez s0, stalls
    sw a5, 4(s1)
    lw a0, 0x608(gp)
    lw a1, 0x610(gp)
    or a0, a0, a1
    lw a1, 0x604(gp)
    or a0, a0, a1
    lw a1, 0x60C(gp)
    or a0, a0, a1
    EXPECT a0, 0, 0x04

    # UART traffic both ways while the board toggles gpio[3:0]
    li a0, 4
    sw a0, UART0+8(gp)
    BENCH 0x04000004
    sw a0, UART1+8(gp)
    BENCH 0x04010004
    BENCH 0x06000001
    li a4, 0
    li a5, 0
echo:
    li t1, 4
    beq a4, t1, 2f
    lw a0, UART0+4(gp)
    andi a0, a0, 4
    beqz a0, 2f
    lw a0, UART0(gp)
    sw a0, UART0(gp)
    addi a4, a4, 1
2:  li t1, 4
    beq a5, t1, 3f
    lw a0, UART1+4(gp)
    andi a0, a0, 4
    beqz a0, 3f
    lw a0, UART1(gp)
    sw a0, UART1(gp)
    addi a5, a5, 1
3:  add t1, a4, a5
    li t2, 8
    bne t1, t2, echo
1:  lw a0, UART0+4(gp)
    lw a1, UART1+4(gp)
    and a0, a0, a1
    andi a0, a0, 2
    beqz a0, 1b

    sw zero, 0(s1)
    li t0, 0x600D600D
    sw t0, -4(tp)
1:  j 1b

trap:
    li s1, SRAM
    li tp, MAILBOX
    csrr a0, mepc
    sw a0, 4(s1)
    csrr a0, mtval
    sw a0, 8(s1)
    csrr a0, mcause
    li t0, 0xE0000000
    or a0, a0, t0
fail:
    li s1, SRAM
    li tp, MAILBOX
    sw a0, 0(s1)
    li t0, 0xBAD0BAD0
    sw t0, -4(tp)
1:  j 1b

    .balign 4
table:
    .word 0x00000001, 0x00000010, 0x00000100, 0x00001000
    .word 0x00010000, 0x00100000, 0x01000000, 0x10000000
    .word 0x00000003, 0x00000030, 0x00000300, 0x00003000
    .word 0x00030000, 0x00300000, 0x03000000, 0x30000000
