# REGISTER-BUS WORDS OF THE TESTBENCH'S SLAVE
# 0 pass signature, 1 and 2 FAULT_CAUSE and FAULT_PC seen at start, 3 fault to raise (read),
# 4 address of the faulting instruction, 5 and 6 scratch, 7 and 8 timer words
        .equ    BUS, 0x10000000
        .equ    LOCAL, 0x20000000

        .macro  expect register, value
        li      t6, \value
        bne     \register, t6, fail
        .endm

        .section .text.start
        .globl  _start
_start:
        li      s0, LOCAL
        li      s1, BUS

# FAULT REGISTERS OF THE LAST RUN
        lw      t0, 8(s0)
        lw      t1, 12(s0)
        sw      t0, 4(s1)
        sw      t1, 8(s1)

# FORWARDING
        li      a0, 5
        addi    a1, a0, 7
        add     a2, a1, a0
        sub     a3, a2, a1
        slli    a4, a3, 29
        srai    a5, a4, 30
        srli    a6, a4, 30
        expect  a2, 17
        expect  a3, 5
        expect  a5, -2
        expect  a6, 2
        slt     a0, a5, a6
        sltu    a1, a5, a6
        slti    a2, a5, -1
        sltiu   a3, a6, -1
        expect  a0, 1
        expect  a1, 0
        expect  a2, 1
        expect  a3, 1
        lui     a0, 0x12345
        auipc   a1, 0
        xori    a2, a0, -1
        or      a3, a0, a6
        and     a4, a2, a0
        expect  a0, 0x12345000
        expect  a2, 0xEDCBAFFF
        expect  a3, 0x12345002
        expect  a4, 0
        la      a5, _start
        sub     a1, a1, a5
        li      t0, 8
        sll     a6, a0, t0
        sra     a7, a2, t0
        expect  a6, 0x34500000
        expect  a7, 0xFFEDCBAF

# MULTIPLIER, RESULTS USED AT ONCE AND ONE LATER
        li      a0, 0x9abcdef0
        mul     a1, a0, a0
        mulh    a2, a0, a0
        mulhsu  a3, a0, a0
        mulhu   a4, a0, a0
        addi    a5, a4, 0
        expect  a1, 0xf2a52100
        expect  a2, 0x280e09b0
        expect  a3, 0xc2cae8a0
        expect  a4, 0x5d87c790
        expect  a5, 0x5d87c790
        li      a0, -7
        li      a1, 3
        mul     a2, a0, a1
        add     a3, a2, a2
        expect  a3, -42
        li      a0, 0x80000000
        mulh    a1, a0, a0
        expect  a1, 0x40000000

# DIVIDER
        li      a0, -7
        li      a1, 2
        div     a2, a0, a1
        rem     a3, a0, a1
        expect  a2, -3
        expect  a3, -1
        li      a0, 7
        divu    a2, a0, zero
        remu    a3, a0, zero
        expect  a2, -1
        expect  a3, 7
        li      a0, -5
        div     a2, a0, zero
        rem     a3, a0, zero
        expect  a2, -1
        expect  a3, -5
        li      a0, 0x80000000
        li      a1, -1
        div     a2, a0, a1
        rem     a3, a0, a1
        expect  a2, 0x80000000
        expect  a3, 0
        li      a0, 1000000007
        li      a1, 12345
        divu    a2, a0, a1
        remu    a3, a0, a1
        expect  a2, 81004
        expect  a3, 5627

# LOADS AND STORES
        la      a0, buffer
        li      a1, 0x80FF7F01
        sw      a1, 0(a0)
        lb      a2, 0(a0)
        expect  a2, 1
        lb      a2, 1(a0)
        expect  a2, 0x7F
        lb      a2, 2(a0)
        expect  a2, -1
        lbu     a2, 2(a0)
        expect  a2, 0xFF
        lh      a2, 2(a0)
        expect  a2, 0xFFFF80FF
        lhu     a2, 2(a0)
        expect  a2, 0x80FF
        li      a3, 0x55
        sb      a3, 3(a0)
        lw      a2, 0(a0)
        expect  a2, 0x55FF7F01
        li      a3, 0x1234
        sh      a3, 0(a0)
        lw      a2, 0(a0)
        addi    a2, a2, 1
        expect  a2, 0x55FF1235
        sw      a2, 4(a0)
        lw      a4, 4(a0)
        lw      a5, 4(a0)
        add     a6, a4, a5
        expect  a6, 0xABFE246A

# LAST WORD OF A 48 KB MEMORY
        li      a0, 0xBFFC
        li      a1, 0x5A5AA5A5
        sw      a1, 0(a0)
        lhu     a2, 2(a0)
        lw      a3, 0(a0)
        expect  a2, 0x5A5A
        expect  a3, 0x5A5AA5A5

# BRANCHES
        li      a0, 10
        li      a1, 0
1:      addi    a1, a1, 3
        addi    a0, a0, -1
        bnez    a0, 1b
        expect  a1, 30
        li      a0, -1
        li      a1, 1
        blt     a1, a0, fail
        bge     a0, a1, fail
        bltu    a0, a1, fail
        bgeu    a1, a0, fail
        beq     a0, a1, fail
        bne     a0, a0, fail
        blt     a0, a1, 2f
        j       fail
2:      bgeu    a0, a1, 3f
        j       fail
3:      bltu    a1, a0, 4f
        j       fail
4:

# CALLS
        li      a0, 0
        call    increment
        call    increment
        expect  a0, 2
        la      t0, increment
        jalr    ra, 1(t0)
        expect  a0, 3

# INSTRUCTION WRITE AND FENCE.I
        la      a0, patched
        lw      a1, replacement
        sw      a1, 0(a0)
        fence.i
patched:
        li      a2, 1
        expect  a2, 42

# REGISTER BUS AND TIMER
        li      a0, 0x0BADF00D
        sw      a0, 20(s1)
        li      a1, 0x01234567
        sw      a1, 24(s1)
        lw      a2, 20(s1)
        lw      a3, 24(s1)
        expect  a2, 0x0BADF00D
        expect  a3, 0x01234567
        lw      a0, 0(s0)
        lw      a1, 4(s0)
        lw      a2, 0(s0)
        sw      a0, 28(s1)
        sw      a1, 32(s1)
        bgeu    a0, a2, fail
        bnez    a1, fail

# PASS SIGNATURE, THEN THE FAULT ASKED FOR
        li      a0, 0x600D
        sw      a0, 0(s1)
        lw      a0, 12(s1)
        slli    a0, a0, 3
        la      a1, faults
        add     a1, a1, a0
        sw      a1, 16(s1)
        jr      a1

fail:
        ecall

increment:
        addi    a0, a0, 1
        ret

        .balign 8
faults:
        ebreak                           # 0 as 6
        nop
        .word   0x00001073, 0            # 1 CSR access
        jalr    zero, 2(a0)              # 2 misaligned target
        nop
        lw      t0, 2(zero)              # 3 misaligned word
        nop
        sb      zero, 0(s1)              # 4 byte to the register bus
        nop
        ecall                            # 5
        nop
        ebreak                           # 6
        nop

        .balign 4
replacement:
        li      a2, 42
buffer:
        .word   0, 0
