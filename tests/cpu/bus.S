#include "test_macros.h"

  .text
  .globl test_body
test_body:
  li t0, BUS_BASE

  /* unwritten words read the slave's pattern */
  lw a0, 0(t0)
  EXPECT a0, 0xc0de0000
  lw a0, 4(t0)
  EXPECT a0, 0x5ee979b1
  li t1, BUS_BASE + 0xffffc
  lw a0, 0(t1)
  EXPECT a0, 0x8852864f

  /* written words read back */
  li a1, 0x12345678
  sw a1, 8(t0)
  lw a0, 8(t0)
  EXPECT a0, 0x12345678
  li a2, 0x0badcafe
  sw a2, 0(t1)
  lw a0, 0(t1)
  EXPECT a0, 0x0badcafe

  /* back-to-back transfers */
  li a1, 0x11111111
  li a2, 0x22222222
  sw a1, 12(t0)
  sw a2, 16(t0)
  lw a3, 12(t0)
  lw a4, 16(t0)
  add a0, a3, a4
  EXPECT a0, 0x33333333
  sw a4, 12(t0)
  lw a0, 12(t0)
  EXPECT a0, 0x22222222

  /* bus load used at once, as an address base and by a branch */
  lw a1, 8(t0)
  addi a0, a1, 1
  EXPECT a0, 0x12345679
  li a1, BUS_BASE
  sw a1, 28(t0)
  lw a2, 28(t0)
  lw a0, 0x14(a2)
  EXPECT a0, 0xd7cb6075
  lw a2, 16(t0)
  li a3, 0x22222222
  beq a2, a3, 1f
  j test_fail
1:

  /* RAM access between bus transfers */
  la a5, scratch
  li a1, 0x5a5a5a5a
  sw a1, 24(t0)
  sw a1, 0(a5)
  lw a2, 24(t0)
  lw a3, 0(a5)
  xor a0, a2, a3
  EXPECT a0, 0

  /* a load to x0 still reads the bus */
  lw x0, 8(t0)
  EXPECT x0, 0

  BODY_PASSES

  .data
scratch:
  .word 0
