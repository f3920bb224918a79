#include "test_macros.h"

  /* taken forward, then taken backward; a0 records both */
  .macro TEST_TAKEN op, a, b
  li a1, \a
  li a2, \b
  li a0, 0
  \op a1, a2, 2f
  j test_fail
1:
  ori a0, a0, 2
  j 3f
2:
  ori a0, a0, 1
  \op a1, a2, 1b
  j test_fail
3:
  EXPECT a0, 3
  .endm

  /* not taken forward and backward */
  .macro TEST_NOT_TAKEN op, a, b
  li a1, \a
  li a2, \b
  li a0, 0
  \op a1, a2, 1f
  ori a0, a0, 1
  j 2f
1:
  j test_fail
2:
  \op a1, a2, 1b
  ori a0, a0, 2
  EXPECT a0, 3
  .endm

  .text
  .globl test_body
test_body:

  /* CONDITIONAL BRANCHES */
  TEST_TAKEN beq, 0, 0
  TEST_TAKEN beq, 1, 1
  TEST_TAKEN beq, -1, -1
  TEST_NOT_TAKEN beq, 0, 1
  TEST_NOT_TAKEN beq, 0x80000000, 0
  TEST_NOT_TAKEN beq, 0xfffffffe, 0xffffffff
  TEST_TAKEN bne, 0, 1
  TEST_TAKEN bne, 0x80000000, 0
  TEST_NOT_TAKEN bne, 0, 0
  TEST_NOT_TAKEN bne, -1, -1
  TEST_TAKEN blt, 0, 1
  TEST_TAKEN blt, -1, 0
  TEST_TAKEN blt, 0x80000000, 0x7fffffff
  TEST_TAKEN blt, -2, -1
  TEST_NOT_TAKEN blt, 1, 0
  TEST_NOT_TAKEN blt, 0, 0
  TEST_NOT_TAKEN blt, 0x7fffffff, 0x80000000
  TEST_NOT_TAKEN blt, 0, -1
  TEST_TAKEN bge, 0, 0
  TEST_TAKEN bge, 1, 0
  TEST_TAKEN bge, 0x7fffffff, 0x80000000
  TEST_TAKEN bge, -1, -1
  TEST_NOT_TAKEN bge, -1, 0
  TEST_NOT_TAKEN bge, 0x80000000, 0x7fffffff
  TEST_TAKEN bltu, 0, 1
  TEST_TAKEN bltu, 0x7fffffff, 0x80000000
  TEST_TAKEN bltu, 0, 0xffffffff
  TEST_NOT_TAKEN bltu, 0xffffffff, 0
  TEST_NOT_TAKEN bltu, 1, 1
  TEST_NOT_TAKEN bltu, 0x80000000, 0x7fffffff
  TEST_TAKEN bgeu, 1, 1
  TEST_TAKEN bgeu, 0xffffffff, 0
  TEST_TAKEN bgeu, 0x80000000, 0x7fffffff
  TEST_NOT_TAKEN bgeu, 0, 1
  TEST_NOT_TAKEN bgeu, 0, 0xffffffff
  TEST_NOT_TAKEN bgeu, 0x7fffffff, 0x80000000

  /* a branch with both operands the same register */
  li a1, 5
  li a0, 0
  blt a1, a1, 1f
  bne a1, a1, 1f
  bge a1, a1, 2f
1:
  j test_fail
2:
  bgeu a1, a1, 3f
  j test_fail
3:
  EXPECT a0, 0

  /* A not-taken branch whose target has bit 1 set must not fault (beq a1, a2, .+10). */
  li a1, 1
  li a2, 2
  .word 0x00c58563
  li a0, 0x55
  EXPECT a0, 0x55

  /* faulting words in the shadow of taken jumps and branches are never executed */
  j 1f
  .word 0x00000000
  ecall
  lw a0, 1(x0)
1:
  beq x0, x0, 2f
  ebreak
  .word 0xffffffff
2:
  la t0, 3f
  jalr x0, 0(t0)
  .word 0xc0002573
  sb a0, 0(t0)
3:
  li a0, 0x66
  EXPECT a0, 0x66

  /* register-bus accesses in the shadow of taken jumps and branches never reach the bus */
  li t0, BUS_BASE
  li a0, 0x11
  beq x0, x0, 4f
  lw a0, 0(t0)
  sw t0, 4(t0)
4:
  jal ra, 5f
  sw t0, 8(t0)
  lw a0, 12(t0)
5:
  la t1, 6f
  jalr x0, 0(t1)
  lw a0, 16(t0)
  sw t0, 20(t0)
6:
  EXPECT a0, 0x11

  /* backward loop */
  li a1, 10
  li a0, 0
1:
  addi a0, a0, 3
  addi a1, a1, -1
  bnez a1, 1b
  EXPECT a0, 30

  /* JAL, link value and x0 link */
  li a0, 0
  jal ra, 1f
2:
  j test_fail
1:
  la a1, 2b
  EXPECT_REG ra, a1
  jal x0, 3f
  j test_fail
3:
  EXPECT x0, 0
  jal ra, 5f
4:
  j 6f
5:
  jal t0, 4b
6:
  la a1, 5b + 4
  EXPECT_REG t0, a1

  /* JALR with offsets, rd equal to rs1, x0 link */
  la t0, 1f
  jalr ra, 0(t0)
2:
  j test_fail
1:
  la a1, 2b
  EXPECT_REG ra, a1
  la t0, 3f - 8
  jalr ra, 8(t0)
  j test_fail
3:
  la t0, 4f + 12
  jalr x0, -12(t0)
  j test_fail
4:
  la t0, 5f
  jalr t0, 0(t0)
6:
  j test_fail
5:
  la a1, 6b
  EXPECT_REG t0, a1

  /* JALR clears bit 0 of the target */
  la t0, 1f
  addi t0, t0, 1
  jalr ra, 0(t0)
  j test_fail
1:
  la t0, 2f
  jalr ra, 1(t0)
  j test_fail
2:
  la t0, 3f + 3
  jalr ra, -2(t0)
  j test_fail
3:
  la t0, 4f - 1
  jalr ra, 2(t0)
  j test_fail
4:
  li a0, 0x77
  EXPECT a0, 0x77

  /* call and return */
  li a0, 1
  call add_two
  call add_two
  EXPECT a0, 5

  BODY_PASSES

add_two:
  addi a0, a0, 2
  ret
