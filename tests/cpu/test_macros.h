#define FAULT_CAUSE_ADDRESS 0x20000008
#define BUS_BASE 0x10000000
#define TIMER_LOW_ADDRESS 0x20000000

/* Register use: gp counts checks, s11 points at the next signature word, t6 holds the expected value. */

/* SIGNATURE AND CHECKS */
.macro SIG reg
  sw \reg, 0(s11)
  addi s11, s11, 4
.endm

/* A far jump to test_fail, since a branch cannot reach it from every test. */
.macro EXPECT reg, value
  addi gp, gp, 1
  SIG \reg
  li t6, \value
  beq \reg, t6, 101f
  j test_fail
101:
.endm

.macro EXPECT_REG reg, other
  addi gp, gp, 1
  SIG \reg
  beq \reg, \other, 102f
  j test_fail
102:
.endm

/* INSTRUCTION FORMS */
.macro TEST_RR op, expected, a, b
  li a1, \a
  li a2, \b
  \op a0, a1, a2
  EXPECT a0, \expected
.endm

/* rd equal to a source, and both sources the same register */
.macro TEST_RR_RD1 op, expected, a, b
  li a1, \a
  li a2, \b
  \op a1, a1, a2
  EXPECT a1, \expected
.endm

.macro TEST_RR_RD2 op, expected, a, b
  li a1, \a
  li a2, \b
  \op a2, a1, a2
  EXPECT a2, \expected
.endm

.macro TEST_RR_SAME op, expected, a
  li a1, \a
  \op a0, a1, a1
  EXPECT a0, \expected
.endm

.macro TEST_IMM op, expected, a, imm
  li a1, \a
  \op a0, a1, \imm
  EXPECT a0, \expected
.endm

.macro TEST_IMM_RD1 op, expected, a, imm
  li a1, \a
  \op a1, a1, \imm
  EXPECT a1, \expected
.endm

/* BODY END */
/* A test that passes ends its body with ECALL at fault_here. */
.macro BODY_PASSES
  .globl fault_here
  .globl expected_cause
  .set expected_cause, 5
fault_here:
  ecall
.endm

.macro EXPECT_FAULT cause
  .globl fault_here
  .globl expected_cause
  .set expected_cause, \cause
.endm

/* FENCE.I by its encoding, since -march=rv32im leaves out the Zifencei mnemonic */
.macro FENCE_I
  .word 0x0000100f
.endm
