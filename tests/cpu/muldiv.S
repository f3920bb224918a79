#include "test_macros.h"

  .text
  .globl test_body
test_body:

  /* MUL */
  TEST_RR mul, 0x00000000, 0x00000000, 0x00000000
  TEST_RR mul, 0x00000001, 0x00000001, 0x00000001
  TEST_RR mul, 0x00000015, 0x00000003, 0x00000007
  TEST_RR mul, 0x00000001, 0xffffffff, 0xffffffff
  TEST_RR mul, 0x80000000, 0x80000000, 0xffffffff
  TEST_RR mul, 0x00000001, 0x7fffffff, 0x7fffffff
  TEST_RR mul, 0x242d2080, 0x12345678, 0x9abcdef0
  TEST_RR mul, 0xfffffff9, 0x00000007, 0xffffffff
  TEST_RR_RD1 mul, 0x00000000, 0x00010000, 0x00010000
  TEST_RR_SAME mul, 0x00010000, 0x00000100

  /* MULH, both signed */
  TEST_RR mulh, 0x00000000, 0x00000000, 0x00000000
  TEST_RR mulh, 0x40000000, 0x80000000, 0x80000000
  TEST_RR mulh, 0x00000000, 0x80000000, 0xffffffff
  TEST_RR mulh, 0x00000000, 0xffffffff, 0xffffffff
  TEST_RR mulh, 0xffffffff, 0xffffffff, 0x00000001
  TEST_RR mulh, 0x3fffffff, 0x7fffffff, 0x7fffffff
  TEST_RR mulh, 0xc0000000, 0x80000000, 0x7fffffff
  TEST_RR mulh, 0xf8cc93d6, 0x12345678, 0x9abcdef0
  TEST_RR_RD2 mulh, 0xffffffff, 0x00000002, 0x80000001

  /* MULHSU, rs1 signed and rs2 unsigned */
  TEST_RR mulhsu, 0xffffffff, 0xffffffff, 0xffffffff
  TEST_RR mulhsu, 0x80000000, 0x80000000, 0xffffffff
  TEST_RR mulhsu, 0x7ffffffe, 0x7fffffff, 0xffffffff
  TEST_RR mulhsu, 0x00000000, 0x00000001, 0x80000000
  TEST_RR mulhsu, 0xffffffff, 0xffffffff, 0x00000001
  TEST_RR mulhsu, 0xffffffff, 0xfffffffe, 0x80000000
  TEST_RR mulhsu, 0x0b00ea4e, 0x12345678, 0x9abcdef0
  TEST_RR mulhsu, 0xf8cc93d6, 0x9abcdef0, 0x12345678
  TEST_RR mulhsu, 0x00000000, 0x00000000, 0xffffffff

  /* MULHU */
  TEST_RR mulhu, 0xfffffffe, 0xffffffff, 0xffffffff
  TEST_RR mulhu, 0x40000000, 0x80000000, 0x80000000
  TEST_RR mulhu, 0x00000000, 0xffffffff, 0x00000001
  TEST_RR mulhu, 0x00000001, 0x80000000, 0x00000002
  TEST_RR mulhu, 0x0b00ea4e, 0x12345678, 0x9abcdef0
  TEST_RR_SAME mulhu, 0xfffffffe, 0xffffffff

  /* DIV DIVU, with the division by zero and the signed overflow of the M extension */
  TEST_RR div, 0x00000003, 20, 6
  TEST_RR div, 0xfffffffd, -20, 6
  TEST_RR div, 0xfffffffd, 20, -6
  TEST_RR div, 0x00000003, -20, -6
  TEST_RR div, 0x80000000, 0x80000000, 0xffffffff
  TEST_RR div, 0x80000000, 0x80000000, 0x00000001
  TEST_RR div, 0xffffffff, 20, 0
  TEST_RR div, 0xffffffff, 0, 0
  TEST_RR div, 0xffffffff, 0x80000000, 0
  TEST_RR div, 0xffffffff, -20, 0
  TEST_RR div, 0x00000001, 7, 7
  TEST_RR div, 0x00000000, 6, 7
  TEST_RR div, 0xc0000000, 0x80000000, 2
  TEST_RR_RD1 div, 0x00000005, 25, 5
  TEST_RR divu, 0x00000003, 20, 6
  TEST_RR divu, 0x2aaaaaa7, -20, 6
  TEST_RR divu, 0xffffffff, 20, 0
  TEST_RR divu, 0xffffffff, 0, 0
  TEST_RR divu, 0x00000000, 0x80000000, 0xffffffff
  TEST_RR divu, 0xffffffff, 0xffffffff, 0x00000001
  TEST_RR divu, 0x00000001, 0xffffffff, 0xffffffff
  TEST_RR divu, 0x40000000, 0x80000000, 0x00000002
  TEST_RR_RD2 divu, 0x00000004, 100, 25

  /* REM REMU */
  TEST_RR rem, 0x00000002, 20, 6
  TEST_RR rem, 0xfffffffe, -20, 6
  TEST_RR rem, 0x00000002, 20, -6
  TEST_RR rem, 0xfffffffe, -20, -6
  TEST_RR rem, 0x00000000, 0x80000000, 0xffffffff
  TEST_RR rem, 0x00000014, 20, 0
  TEST_RR rem, 0xffffffec, -20, 0
  TEST_RR rem, 0x80000000, 0x80000000, 0
  TEST_RR rem, 0x00000000, 0, 0
  TEST_RR rem, 0x00000000, 0x80000000, 2
  TEST_RR_SAME rem, 0x00000000, 0x12345678
  TEST_RR remu, 0x00000002, 20, 6
  TEST_RR remu, 0x00000002, -20, 6
  TEST_RR remu, 0x00000014, 20, 0
  TEST_RR remu, 0xffffffec, -20, 0
  TEST_RR remu, 0x80000000, 0x80000000, 0xffffffff
  TEST_RR remu, 0x00000000, 0xffffffff, 0x00000001
  TEST_RR remu, 0x7fffffff, 0xffffffff, 0x80000000
  TEST_RR_RD1 remu, 0x00000003, 0x0000000b, 0x00000004

  /* x0 AS DESTINATION */
  li a1, 7
  li a2, 9
  mul x0, a1, a2
  EXPECT x0, 0
  div x0, a2, a1
  EXPECT x0, 0
  remu x0, a2, a1
  add a0, x0, x0
  EXPECT a0, 0

  BODY_PASSES
