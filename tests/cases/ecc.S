# model: gpio_in 0x000
    .equ SRAM, 0x30000000
    .equ DMEM, 0x10000000
    .equ PERIPH, 0x40000000
    .equ MAILBOX, 0x30200000
    .equ DWORDS, 0x10000200
    .equ IWORDS, 0x00001800
    .equ FETCH0, 0x00001F00
    .equ FETCH1, 0x00001F40
    .equ FETCH2, 0x00001F80
    .equ SCRUBBED, 0x10000300
    .equ SCRUBBED_IMEM, 0x00001A08
    .equ ARM, 0x80000000
    .equ CHASE, 0x10000400
    .equ FIRST, 8
    .equ TRIALS, 40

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

    .macro INJECT mask
    li t1, ARM | \mask
    sw t1, 0x614(gp)
    .endm

    .section .text.init
    .globl _start
_start:
    la t0, trap
    csrw mtvec, t0
    li s1, SRAM
    li gp, PERIPH
    li tp, MAILBOX
    li s0, 0
    BENCH 0x03000000
    sw zero, 0x700(gp)

    # nothing found since zero-fill and boot
    lw a0, 0x604(gp)
    lw a1, 0x608(gp)
    or a0, a0, a1
    lw a1, 0x60C(gp)
    or a0, a0, a1
    lw a1, 0x610(gp)
    or a0, a0, a1
    EXPECT a0, 0, 0x01

    # scrubbers off, counts cleared
    li a0, 0x00C
    sw a0, 0x600(gp)
    sw zero, 0x604(gp)
    sw zero, 0x608(gp)
    sw zero, 0x60C(gp)
    sw zero, 0x610(gp)

    # wrong check bit: corrected, counted on every read
    li a2, DWORDS
    li a1, 0x13579BDF
    INJECT 0x01
    sw a1, 0(a2)
    lw a0, 0x614(gp)
    EXPECT a0, 0x01, 0x10
    lw a3, 0(a2)
    EXPECT a3, 0x13579BDF, 0x11
    lw a0, 0x60C(gp)
    EXPECT a0, 1, 0x12
    lw a3, 0(a2)
    lw a0, 0x60C(gp)
    EXPECT a0, 2, 0x13

    # check bits off by data bit 5's column: read back with bit 5 flipped
    li a1, 0x2468ACE0
    INJECT 0x15
    sw a1, 4(a2)
    lw a3, 4(a2)
    EXPECT a3, 0x2468ACC0, 0x14
    lw a0, 0x60C(gp)
    EXPECT a0, 3, 0x15
    sw a3, 4(s1)

    # two wrong check bits: load access fault
    INJECT 0x03
    sw a1, 8(a2)
    li s0, 1
    lw a3, 8(a2)
    nop
    nop
    EXPECT s0, 0, 0x16
    EXPECT a4, 5, 0x17
    EXPECT a5, DWORDS+8, 0x18
    lw a0, 0x618(gp)
    EXPECT a0, DWORDS+8, 0x19
    lw a0, 0x610(gp)
    EXPECT a0, 1, 0x1A

    # check bits off by address bit 3's column: a word from the wrong row
    INJECT 0x1F
    sw a1, 12(a2)
    li s0, 1
    lw a3, 12(a2)
    nop
    nop
    EXPECT s0, 0, 0x1B
    EXPECT a4, 5, 0x1C
    EXPECT a5, DWORDS+12, 0x1D
    lw a0, 0x618(gp)
    EXPECT a0, DWORDS+12, 0x1E
    lw a0, 0x610(gp)
    EXPECT a0, 2, 0x1F

    # byte store into an uncorrectable word
    INJECT 0x03
    sw a1, 16(a2)
    li s0, 1
    sb a1, 17(a2)
    nop
    nop
    EXPECT s0, 0, 0x20
    EXPECT a4, 7, 0x21
    EXPECT a5, DWORDS+17, 0x22
    lw a0, 0x610(gp)
    EXPECT a0, 3, 0x23

    # a word store repairs an uncorrectable word
    li a1, 0x0BADF00D
    sw a1, 8(a2)
    lw a3, 8(a2)
    EXPECT a3, 0x0BADF00D, 0x24
    lw a0, 0x610(gp)
    EXPECT a0, 3, 0x25

    # check bits off by address bit 2's column, 1110000: a word from another bank, whose
    # syndrome has all three upper bits set
    INJECT 0x70
    sw a1, 20(a2)
    li s0, 1
    lw a3, 20(a2)
    nop
    nop
    EXPECT s0, 0, 0x26
    EXPECT a4, 5, 0x27
    EXPECT a5, DWORDS+20, 0x28
    lw a0, 0x610(gp)
    EXPECT a0, 4, 0x29

    # IMEM: corrected load, then a load access fault
    li a2, IWORDS
    li a1, 0x55AA33CC
    INJECT 0x02
    sw a1, 0(a2)
    lw a3, 0(a2)
    EXPECT a3, 0x55AA33CC, 0x30
    lw a0, 0x604(gp)
    EXPECT a0, 1, 0x31
    INJECT 0x06
    sw a1, 4(a2)
    li s0, 1
    lw a3, 4(a2)
    nop
    nop
    EXPECT s0, 0, 0x32
    EXPECT a4, 5, 0x33
    EXPECT a5, IWORDS+4, 0x34
    lw a0, 0x618(gp)
    EXPECT a0, IWORDS+4, 0x35
    lw a0, 0x608(gp)
    EXPECT a0, 1, 0x36

    # fetch of an uncorrectable instruction: instruction access fault
    li a2, FETCH0
    li a1, 0x00008067
    INJECT 0x03
    sw a1, 0(a2)
    fence.i
    li s0, 1
    jalr ra, 0(a2)
    EXPECT s0, 0, 0x40
    EXPECT a4, 1, 0x41
    EXPECT a5, FETCH0, 0x42
    lw a0, 0x618(gp)
    EXPECT a0, FETCH0, 0x43
    lw a0, 0x608(gp)
    li t1, 2
    bltu a0, t1, count_low

    # check bits 1 and 4 wrong, one bit short of data bit 8's column
    INJECT 0x12
    sw a1, 4(a2)
    fence.i
    li s0, 1
    jalr ra, 4(a2)
    EXPECT s0, 0, 0x44
    EXPECT a4, 1, 0x45
    EXPECT a5, FETCH0+4, 0x46
    lw a0, 0x618(gp)
    EXPECT a0, FETCH0+4, 0x47

    # an instruction with a wrong check bit runs
    li a2, FETCH1
    INJECT 0x01
    sw a1, 0(a2)
    fence.i
    jalr ra, 0(a2)
    lw a0, 0x604(gp)
    li t1, 2
    bltu a0, t1, count_low

    # Single errors in instructions, stored with one data bit flipped and the check bits
    # off by its column, so that only the corrected word names the right sources. First
    # sub a0, a3, a1, uncorrected rs1 a2, fetched into an empty buffer.
    li a2, FETCH2
    li a1, 0x40B60533
    INJECT 0x2C
    sw a1, 0(a2)
    li a1, 0x00008067
    sw a1, 4(a2)

    # mv a0, a3, then sub a0, a0, a5, uncorrected rs2 a4, fetched as mv leaves
    li a1, 0x00068513
    sw a1, 8(a2)
    li a1, 0x40E50533
    INJECT 0x43
    sw a1, 12(a2)
    li a1, 0x00008067
    sw a1, 16(a2)

    # or a0, a3, a1, uncorrected an ori without rs2, then xor a0, a0, a5, uncorrected
    # rs1 s0, back to back
    li a1, 0x00B6E513
    INJECT 0x15
    sw a1, 20(a2)
    li a1, 0x00F44533
    INJECT 0x31
    sw a1, 24(a2)
    li a1, 0x00008067
    sw a1, 28(a2)
    fence.i

    li a1, 0x00000123
    li a3, 0x00007000
    li a4, 0x00000000
    li a5, 0x00000456
    jalr ra, 0(a2)
    EXPECT a0, 0x00006EDD, 0x48
    jalr ra, 8(a2)
    EXPECT a0, 0x00006BAA, 0x49
    jalr ra, 20(a2)
    EXPECT a0, 0x00007575, 0x4A

    li a0, 0x614
    add a0, a0, gp
    lw a0, 0(a0)
    sw a0, 8(s1)
    lw a0, 0x60C(gp)
    sw a0, 12(s1)
    lw a0, 0x610(gp)
    sw a0, 16(s1)

    # board phase on gpio[8:6]: 0 plain, 1 with the scrubbers
    lw a0, 0x508(gp)
    srli a0, a0, 6
    andi a0, a0, 7
    beqz a0, done

    # repair every word injected so far
    li a2, DWORDS
    sw zero, 0(a2)
    sw zero, 4(a2)
    sw zero, 8(a2)
    sw zero, 12(a2)
    sw zero, 16(a2)
    sw zero, 20(a2)
    li a2, IWORDS
    sw zero, 0(a2)
    sw zero, 4(a2)
    li a2, FETCH0
    sw zero, 0(a2)
    sw zero, 4(a2)
    li a2, FETCH1
    sw zero, 0(a2)
    li a2, FETCH2
    sw zero, 0(a2)
    sw zero, 12(a2)
    sw zero, 20(a2)
    sw zero, 24(a2)
    sw zero, 0x604(gp)
    sw zero, 0x608(gp)
    sw zero, 0x60C(gp)
    sw zero, 0x610(gp)

    # the fastest scrub finds two single errors and a double
    li a1, 0x600DCAFE
    li a2, SCRUBBED
    INJECT 0x01
    sw a1, 0(a2)
    INJECT 0x03
    sw a1, 4(a2)
    li a2, SCRUBBED_IMEM
    INJECT 0x01
    sw a1, 0(a2)
    li a0, 0x104
    sw a0, 0x600(gp)
    csrr a3, mcycle
1:  csrr t1, mcycle
    sub t1, t1, a3
    li t2, 80000
    bgeu t1, t2, count_low
    lw a0, 0x60C(gp)
    beqz a0, 1b
    lw a0, 0x604(gp)
    beqz a0, 1b
    lw a0, 0x610(gp)
    beqz a0, 1b

    # written back: loads find good words, the counts stay at one
    li a2, SCRUBBED
    lw a3, 0(a2)
    EXPECT a3, 0x600DCAFE, 0x50
    li a2, SCRUBBED_IMEM
    lw a3, 0(a2)
    EXPECT a3, 0x600DCAFE, 0x51
    lw a0, 0x60C(gp)
    EXPECT a0, 1, 0x52
    lw a0, 0x604(gp)
    EXPECT a0, 1, 0x53

    # Stores swept across the scrub reads of words with a single error, to meet a pending
    # write-back. The scrub of one marked word gives the scrubber's position: at k = 4 it
    # reads the word n places on 16 n cycles later.
    li a2, CHASE
    sw zero, 0x60C(gp)
    INJECT 0x01
    sw a2, 0(a2)
    li a1, 0
1:  lw a0, 0x60C(gp)
    beq a0, a1, 1b
    csrr a3, mcycle
    li t1, ARM | 0x01
    li a5, CHASE + 16 * FIRST
    li ra, TRIALS
2:  sw t1, 0x614(gp)
    sw a5, 0(a5)
    addi a5, a5, 16
    addi ra, ra, -1
    bnez ra, 2b
    li a5, FIRST
    li a4, -30
trial:
    slli t1, a5, 6
    add t1, t1, a3
    add sp, t1, a4
    addi t2, sp, -48
3:  csrr t1, mcycle
    bltu t1, t2, 3b
    csrr t1, mcycle
    sub t1, sp, t1
    addi t1, t1, -12
    bgez t1, 4f
    li t1, 0
4:  andi t1, t1, 63
    slli t1, t1, 2
    la t2, sled_end
    sub t2, t2, t1
    jalr zero, 0(t2)
    .rept 64
    nop
    .endr
sled_end:
    slli t1, a5, 4
    li t2, CHASE
    add t2, t2, t1
    not t1, t2
    sw t1, 0(t2)
    addi a4, a4, 2
    addi a5, a5, 1
    li t1, FIRST + TRIALS
    bne a5, t1, trial

    # every target holds the value stored last
    sw zero, 0x600(gp)
    li a5, FIRST
5:  slli t1, a5, 4
    li t2, CHASE
    add t2, t2, t1
    lw a0, 0(t2)
    not t1, t2
    beq a0, t1, 6f
    li a0, 0x54
    j fail
6:  addi a5, a5, 1
    li t1, FIRST + TRIALS
    bne a5, t1, 5b
    lw a0, 0x60C(gp)
    sw a0, 32(s1)
    lw a0, 0x610(gp)
    sw a0, 36(s1)

done:
    sw zero, 0(s1)
    li t0, 0x600D600D
    sw t0, -4(tp)
1:  j 1b

count_low:
    li a0, 2
    j fail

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
