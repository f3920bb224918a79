#include "test_macros.h"

  .data
  .align 4
load_data:
  .word 0x80ff017f
  .word 0x00ff8001
  .word 0x7ffe8000
load_end:
  .word 0x00000000
store_area:
  .space 32

  .macro TEST_LOAD op, expected, offset
  la a1, load_data
  \op a0, \offset(a1)
  EXPECT a0, \expected
  .endm

  .text
  .globl test_body
test_body:

  /* LB LBU LH LHU LW, sign and zero extension */
  TEST_LOAD lb, 0x0000007f, 0
  TEST_LOAD lb, 0x00000001, 1
  TEST_LOAD lb, 0xffffffff, 2
  TEST_LOAD lb, 0xffffff80, 3
  TEST_LOAD lb, 0xffffff80, 5
  TEST_LOAD lbu, 0x0000007f, 0
  TEST_LOAD lbu, 0x00000001, 1
  TEST_LOAD lbu, 0x000000ff, 2
  TEST_LOAD lbu, 0x00000080, 3
  TEST_LOAD lbu, 0x00000000, 7
  TEST_LOAD lh, 0x0000017f, 0
  TEST_LOAD lh, 0xffff80ff, 2
  TEST_LOAD lh, 0xffff8001, 4
  TEST_LOAD lh, 0x000000ff, 6
  TEST_LOAD lh, 0xffff8000, 8
  TEST_LOAD lh, 0x00007ffe, 10
  TEST_LOAD lhu, 0x0000017f, 0
  TEST_LOAD lhu, 0x000080ff, 2
  TEST_LOAD lhu, 0x00008001, 4
  TEST_LOAD lhu, 0x00008000, 8
  TEST_LOAD lw, 0x80ff017f, 0
  TEST_LOAD lw, 0x00ff8001, 4
  TEST_LOAD lw, 0x7ffe8000, 8

  /* negative offsets */
  la a1, load_end
  lw a0, -4(a1)
  EXPECT a0, 0x7ffe8000
  lb a0, -9(a1)
  EXPECT a0, 0xffffff80
  lhu a0, -10(a1)
  EXPECT a0, 0x000080ff
  lh a0, -2(a1)
  EXPECT a0, 0x00007ffe

  /* SB byte lanes */
  la a1, store_area
  sw zero, 0(a1)
  li a2, 0x12345678
  sb a2, 0(a1)
  lw a0, 0(a1)
  EXPECT a0, 0x00000078
  li a2, 0xdeadbeef
  sb a2, 1(a1)
  lw a0, 0(a1)
  EXPECT a0, 0x0000ef78
  li a2, 0x00000011
  sb a2, 2(a1)
  lw a0, 0(a1)
  EXPECT a0, 0x0011ef78
  li a2, 0xffffff99
  sb a2, 3(a1)
  lw a0, 0(a1)
  EXPECT a0, 0x9911ef78
  lw a0, 4(a1)
  EXPECT a0, 0x00000000

  /* SH halfword lanes */
  sw zero, 4(a1)
  li a2, 0x12345678
  sh a2, 4(a1)
  lw a0, 4(a1)
  EXPECT a0, 0x00005678
  li a2, 0xabcd1234
  sh a2, 6(a1)
  lw a0, 4(a1)
  EXPECT a0, 0x12345678
  lw a0, 8(a1)
  EXPECT a0, 0x00000000

  /* SW then narrower stores and loads of the same and overlapping bytes */
  li a2, 0xffffffff
  sw a2, 8(a1)
  sb zero, 10(a1)
  lw a0, 8(a1)
  EXPECT a0, 0xff00ffff
  lh a0, 10(a1)
  EXPECT a0, 0xffffff00
  lbu a0, 11(a1)
  EXPECT a0, 0x000000ff
  li a2, 0x00008421
  sh a2, 8(a1)
  lb a0, 9(a1)
  EXPECT a0, 0xffffff84
  lhu a0, 8(a1)
  EXPECT a0, 0x00008421
  lw a0, 8(a1)
  EXPECT a0, 0xff008421

  /* negative store offsets, and rs2 equal to the base */
  addi a3, a1, 16
  li a2, 0x0badf00d
  sw a2, -4(a3)
  lw a0, 12(a1)
  EXPECT a0, 0x0badf00d
  sb a2, -3(a3)
  lw a0, 12(a1)
  EXPECT a0, 0x0bad0d0d
  sw a3, 0(a3)
  lw a0, 16(a1)
  EXPECT_REG a0, a3

  /* load into the base register */
  la a0, load_data
  lw a0, 4(a0)
  EXPECT a0, 0x00ff8001

  /* x0 AS DESTINATION */
  la a1, load_data
  lw x0, 0(a1)
  EXPECT x0, 0
  lbu x0, 0(a1)
  mv a0, x0
  EXPECT a0, 0

  BODY_PASSES
