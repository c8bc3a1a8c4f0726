# model: gpio_in 0x000
    .equ SRAM, 0x30000000
    .equ PROM, 0x20000000
    .equ PERIPH, 0x40000000
    .equ MAILBOX, 0x30200000
    .equ WORDS, 0x30005000
    .equ ACK, 0x30002000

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

    .macro EXPECT_AT register, label, code
    la t1, \label
    beq \register, t1, 9f
    li a0, \code
    j fail
9:
    .endm

    .macro WAITS value
    BENCH 0x03000000 | \value
    li t1, \value
    sw t1, 0x700(gp)
    .endm

    .include "prom_load.inc"

    .section .text.init
    .globl _start
_start:
    LOAD_FROM_PROM
    la t0, trap
    csrw mtvec, t0
    li s1, SRAM
    li gp, PERIPH
    li tp, MAILBOX
    li s0, 0

    # PROM word at the reset wait states (15)
    li a2, PROM
    lw a3, 0(a2)
    EXPECT a3, 0xABCD1234, 0x01

    # SRAM words, halfwords and bytes with 2 wait states, PROM with 1
    WAITS 0x21
    li a2, WORDS
    li a1, 0x11223344
    sw a1, 0(a2)
    lw a3, 0(a2)
    EXPECT a3, 0x11223344, 0x10
    li a1, 0xAABB
    sh a1, 4(a2)
    li a1, 0xCCDD
    sh a1, 6(a2)
    lw a3, 4(a2)
    EXPECT a3, 0xCCDDAABB, 0x11
    lh a3, 6(a2)
    EXPECT a3, 0xFFFFCCDD, 0x12
    lhu a3, 6(a2)
    EXPECT a3, 0x0000CCDD, 0x13
    li a1, -1
    sw a1, 8(a2)
    li a1, 0x01
    sb a1, 8(a2)
    li a1, 0x82
    sb a1, 9(a2)
    li a1, 0x03
    sb a1, 10(a2)
    li a1, 0x84
    sb a1, 11(a2)
    lw a3, 8(a2)
    EXPECT a3, 0x84038201, 0x14
    lb a3, 9(a2)
    EXPECT a3, 0xFFFFFF82, 0x15
    lbu a3, 11(a2)
    EXPECT a3, 0x84, 0x16
    lb a3, 10(a2)
    EXPECT a3, 3, 0x17

    # longer SRAM cycles, shortest PROM cycles
    WAITS 0x50
    sw zero, 12(a2)
    li a1, 0x5A
    sb a1, 13(a2)
    li a1, 0xC3
    sb a1, 14(a2)
    lw a3, 12(a2)
    EXPECT a3, 0x00C35A00, 0x18
    lhu a3, 14(a2)
    EXPECT a3, 0x00C3, 0x19

    # PROM: single errors corrected and counted
    sw zero, 0x704(gp)
    sw zero, 0x708(gp)
    li a2, PROM
    lhu a3, 4(a2)
    EXPECT a3, 0x0F0F, 0x20
    lw a0, 0x704(gp)
    EXPECT a0, 1, 0x21
    lhu a3, 6(a2)
    EXPECT a3, 0x8001, 0x22
    lw a0, 0x704(gp)
    EXPECT a0, 2, 0x23
    lw a3, 4(a2)
    EXPECT a3, 0x80010F0F, 0x24
    lw a0, 0x704(gp)
    EXPECT a0, 4, 0x25
    lw a0, 0x708(gp)
    EXPECT a0, 0, 0x26

    # PROM: a double error in a halfword load and in the upper half of a word
    li s0, 1
    lhu a3, 8(a2)
    nop
    nop
    EXPECT s0, 0, 0x27
    EXPECT a4, 5, 0x28
    EXPECT a5, PROM+8, 0x29
    lw a0, 0x708(gp)
    EXPECT a0, 1, 0x2A
    li s0, 1
    lw a3, 12(a2)
    nop
    nop
    EXPECT s0, 0, 0x2B
    EXPECT a4, 5, 0x2C
    lw a0, 0x708(gp)
    EXPECT a0, 2, 0x2D
    sw zero, 0x708(gp)
    lw a0, 0x708(gp)
    EXPECT a0, 0, 0x2E
    lhu a3, 10(a2)
    EXPECT a3, 0x6666, 0x2F

    # PROM takes stores too
    li a1, 0x7777
    sh a1, 20(a2)
    li a1, 0x99
    sb a1, 21(a2)
    lhu a3, 20(a2)
    EXPECT a3, 0x9977, 0x30
    sw a3, 4(s1)

    # memory map: unmapped addresses, sub-word peripheral stores, fetch outside IMEM
    li s0, 1
    li a2, 0x50000000
    lw a3, 0(a2)
    nop
    nop
    EXPECT a4, 5, 0x40
    EXPECT a5, 0x50000000, 0x41
    li s0, 1
    li a2, 0x60000010
    sw a1, 0(a2)
    nop
    nop
    EXPECT a4, 7, 0x42
    EXPECT a5, 0x60000010, 0x43
    li s0, 1
    sb a1, 0x00C(gp)
    nop
    nop
    EXPECT a4, 7, 0x44
    lw a0, 0x00C(gp)
    EXPECT a0, 132, 0x45
    lbu a3, 1(gp)
    EXPECT a3, 0x4C, 0x46
    lhu a3, 2(gp)
    EXPECT a3, 0x4B45, 0x47
    li s0, 1
    li a2, 0x10000000
    jalr ra, 0(a2)
    EXPECT a4, 1, 0x48
    EXPECT a5, 0x10000000, 0x49
    li s0, 1
    lw a3, 2(s1)
    EXPECT a4, 4, 0x4A
    li s0, 1
    sh a3, 1(s1)
    EXPECT a4, 6, 0x4B

    # A load and a store fault from W with a CSR access three behind, in M1 as the trap is
    # taken. The handler returns behind the faulting access with mepc + 4 in t0, so the
    # CSR instruction runs after it and must read the value from before the trap.
    li a1, 0x13579BDF
    csrw mscratch, a1
    li a1, 0x2468ACE0
    li s0, 1
    li a2, 0x50000000
    lw a3, 8(a2)
8:  nop
    nop
    csrrw a3, mscratch, a1
    EXPECT_AT t0, 8b, 0x60
    EXPECT a3, 0x13579BDF, 0x61
    EXPECT a4, 5, 0x62
    EXPECT a5, 0x50000008, 0x63
    li a1, 0x11111111
    li s0, 1
    li a2, 0x60000010
    sw a1, 4(a2)
8:  nop
    nop
    csrrs a3, mscratch, a1
    EXPECT_AT t0, 8b, 0x64
    EXPECT a3, 0x2468ACE0, 0x65
    EXPECT a4, 7, 0x66
    EXPECT a5, 0x60000014, 0x67
    csrr a3, mscratch
    EXPECT a3, 0x3579BDF1, 0x68

    # csrrw a0, mscratch, x16: RV32E has no x16, so it is not an instruction
    li s0, 1
    .word 0x34081573
    EXPECT a4, 2, 0x4C

    lw a0, 0x700(gp)
    sw a0, 8(s1)
    lw a0, 0x704(gp)
    sw a0, 12(s1)

    # board phase on gpio[8:6]: with phase 1 the SRAM model flips stored bits
    lw a0, 0x508(gp)
    srli a0, a0, 6
    andi a0, a0, 7
    beqz a0, done
    li a2, WORDS
    li a1, 0x0F1E2D3C
    sw a1, 16(a2)
    sw a1, 20(a2)
    sw zero, 0x704(gp)
    sw zero, 0x708(gp)
    BENCH 0x06000001
    li t2, ACK
1:  lw a0, 0(t2)
    li t1, 1
    bne a0, t1, 1b
    lw a3, 16(a2)
    EXPECT a3, 0x0F1E2D3C, 0x50
    lw a0, 0x704(gp)
    EXPECT a0, 2, 0x51
    li s0, 1
    lw a3, 20(a2)
    nop
    nop
    EXPECT s0, 0, 0x52
    EXPECT a4, 5, 0x53
    lw a0, 0x708(gp)
    EXPECT a0, 1, 0x54

done:
    sw zero, 0(s1)
    li t0, 0x600D600D
    sw t0, -4(tp)
1:  j 1b

    # expected traps leave mcause in a4 and mtval in a5
trap:
    beqz s0, unexpected
    li s0, 0
    csrr a4, mcause
    csrr a5, mtval
    li t0, 1
    beq a4, t0, 1f
    csrr t0, mepc
    addi t0, t0, 4
    csrw mepc, t0
    mret
1:  csrw mepc, ra
    mret
unexpected:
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
    sw a0, 0(s1)
    li t0, 0xBAD0BAD0
    sw t0, -4(tp)
1:  j 1b
