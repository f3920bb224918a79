#include "test_macros.h"

  .data
  .align 4
hazard_data:
  .word 0x00000010
  .word 0xfedcba98
  .word hazard_data + 8
  .word 0x00000005
  .word 0
  .word 0
  .word 0
  .word 0
jump_table:
  .word target_a
  .word target_b

  .text
  .globl test_body
test_body:

  /* BACK-TO-BACK ALU */
  li a1, 1
  addi a1, a1, 1
  slli a1, a1, 3
  add a1, a1, a1
  sub a1, a1, x0
  xori a1, a1, 0x0ff
  EXPECT a1, 0x000000df
  li a1, 5
  li a2, 7
  add a3, a1, a2
  add a4, a3, a3
  add a5, a4, a3
  add a0, a5, a4
  EXPECT a0, 60
  li a1, 3
  add a1, a1, a1
  add a1, a1, a1
  add a0, a1, a1
  EXPECT a0, 24

  /* x0 is never forwarded */
  addi x0, x0, 5
  addi a0, x0, 0
  EXPECT a0, 0
  lui x0, 0x80000
  add a0, x0, x0
  EXPECT a0, 0

  /* the newest of several writes to one register wins */
  li a1, 1
  li a1, 2
  add a0, a1, x0
  EXPECT a0, 2
  la t0, hazard_data
  lw a1, 0(t0)
  li a1, 5
  add a0, x0, a1
  EXPECT a0, 5
  li a1, 9
  lw a1, 4(t0)
  add a0, a1, x0
  EXPECT a0, 0xfedcba98
  li a2, 3
  mul a1, a2, a2
  li a1, 4
  add a0, a1, x0
  EXPECT a0, 4
  li a1, 1000
  div a1, a1, a2
  li a1, 7
  nop
  add a0, a1, x0
  EXPECT a0, 7
  divu a1, a2, a2
  lw a1, 12(t0)
  nop
  nop
  add a0, a1, x0
  EXPECT a0, 5
  rem a3, a2, a2
  div a4, a2, a2
  add a0, a3, a4
  EXPECT a0, 1

  /* ALU results as store data, store base, load base and branch operands */
  li a1, 0x31
  addi a1, a1, 1
  sw a1, 16(t0)
  lw a0, 16(t0)
  EXPECT a0, 0x32
  li a1, 0x41
  addi a1, a1, 1
  nop
  sw a1, 16(t0)
  lw a0, 16(t0)
  EXPECT a0, 0x42
  addi a3, t0, 16
  sw a2, 0(a3)
  lw a0, 16(t0)
  EXPECT a0, 3
  addi a3, t0, 12
  lw a0, 0(a3)
  EXPECT a0, 5
  li a1, 6
  addi a1, a1, -1
  li a0, 0
  bne a1, t1, 1f
  li a0, 1
1:
  li t1, 5
  addi a1, a1, 0
  beq a1, t1, 2f
  li a0, 2
2:
  EXPECT a0, 0

  /* LOAD-USE, distances 1 to 3, on either source */
  la t0, hazard_data
  lw a1, 0(t0)
  add a0, a1, x0
  EXPECT a0, 0x10
  lw a1, 0(t0)
  add a0, x0, a1
  EXPECT a0, 0x10
  lw a1, 4(t0)
  nop
  add a0, a1, x0
  EXPECT a0, 0xfedcba98
  lw a1, 4(t0)
  nop
  add a0, x0, a1
  EXPECT a0, 0xfedcba98
  lw a1, 0(t0)
  nop
  nop
  sub a0, x0, a1
  EXPECT a0, 0xfffffff0
  lw a1, 0(t0)
  lw a2, 4(t0)
  add a0, a1, a2
  EXPECT a0, 0xfedcbaa8
  lb a1, 7(t0)
  add a0, a1, x0
  EXPECT a0, 0xfffffffe
  lhu a1, 6(t0)
  add a0, x0, a1
  EXPECT a0, 0x0000fedc
  lbu a1, 4(t0)
  nop
  add a0, a1, a1
  EXPECT a0, 0x00000130

  /* load used as the next address, as store data, by a branch and by a shift amount */
  lw a1, 8(t0)
  lw a0, 4(a1)
  EXPECT a0, 0x00000005
  lw a1, 12(t0)
  sw a1, 16(t0)
  lw a0, 16(t0)
  EXPECT a0, 0x00000005
  li a0, 0
  li t1, 0x10
  lw a2, 0(t0)
  beq a2, t1, 2f
  j test_fail
2:
  lw a2, 4(t0)
  bltz a2, 3f
  j test_fail
3:
  lw a2, 12(t0)
  sll a0, a2, a2
  EXPECT a0, 0x000000a0

  /* MULTIPLY AND DIVIDE RESULTS, distances 1 to 3 */
  li a1, 1000
  li a2, -3
  mul a3, a1, a2
  add a0, a3, x0
  EXPECT a0, 0xfffff448
  mul a3, a1, a2
  nop
  add a0, x0, a3
  EXPECT a0, 0xfffff448
  mul a3, a1, a2
  nop
  nop
  sub a0, x0, a3
  EXPECT a0, 3000
  mulh a3, a1, a2
  add a0, a3, a3
  EXPECT a0, 0xfffffffe
  mul a3, a1, a2
  mul a0, a3, a3
  EXPECT a0, 9000000
  div a3, a1, a2
  add a0, a3, x0
  EXPECT a0, 0xfffffeb3
  div a3, a1, a2
  nop
  add a0, x0, a3
  EXPECT a0, 0xfffffeb3
  rem a3, a1, a2
  nop
  nop
  add a0, a3, a3
  EXPECT a0, 2
  divu a3, a1, a2
  divu a0, a3, a1
  EXPECT a0, 0
  li a1, 100
  li a2, 7
  div a3, a1, a2
  rem a4, a1, a2
  mul a5, a3, a2
  add a0, a5, a4
  EXPECT a0, 100

  /* a division followed by a branch, on its result and on other values */
  li a0, 0
  div a3, a1, a2
  li t1, 14
  beq a3, t1, 1f
  j test_fail
1:
  div a3, a1, a2
  bne a3, t1, 2f
  ori a0, a0, 1
2:
  divu a3, a1, x0
  beq a1, a2, 3f
  ori a0, a0, 2
3:
  rem a3, a1, a2
  bnez a3, 4f
  j test_fail
4:
  mul a3, a1, a2
  li t1, 700
  bne a3, t1, 5f
  ori a0, a0, 4
5:
  div a3, a1, a2
  j 6f
  j test_fail
6:
  div a3, a1, a2
  jal ra, 7f
  j test_fail
7:
  add a0, a0, a3
  EXPECT a0, 21

  /* multiply result as an address and as store data */
  li a1, 4
  li a2, 3
  mul a3, a1, a2
  add a3, a3, t0
  lw a0, 0(a3)
  EXPECT a0, 0x00000005
  mul a3, a1, a2
  sw a3, 20(t0)
  lw a0, 20(t0)
  EXPECT a0, 12
  divu a3, a1, a2
  sw a3, 20(t0)
  lw a0, 20(t0)
  EXPECT a0, 1

  /* LINK REGISTER USED AT ONCE */
  jal ra, 1f
1:
  mv a0, ra
  la a1, 1b
  EXPECT_REG a0, a1
  la t1, 2f
  jalr ra, 0(t1)
2:
  addi a0, ra, 4
  la a1, 2b + 4
  EXPECT_REG a0, a1
  jal ra, 3f
3:
  jalr a0, 12(ra)
  j test_fail
  j test_fail
  la a1, 3b + 4
  EXPECT_REG a0, a1

  /* jump targets just computed or just loaded */
  la t1, 4f - 4
  addi t1, t1, 4
  jalr x0, 0(t1)
  j test_fail
4:
  la t1, jump_table
  lw t2, 0(t1)
  jalr ra, 0(t2)
  lw t2, 4(t1)
  jr t2
  j test_fail
target_a:
  li a0, 0xa
  ret
target_b:
  EXPECT a0, 0xa

  /* STORES FOLLOWED BY LOADS of the same and overlapping bytes */
  li a1, 0x11223344
  sw a1, 24(t0)
  lw a0, 24(t0)
  EXPECT a0, 0x11223344
  sw a1, 24(t0)
  lb a0, 27(t0)
  EXPECT a0, 0x00000011
  li a2, 0xaa
  sb a2, 25(t0)
  lw a0, 24(t0)
  EXPECT a0, 0x1122aa44
  li a2, 0x8765
  sh a2, 26(t0)
  lh a0, 26(t0)
  EXPECT a0, 0xffff8765
  sb a2, 24(t0)
  lhu a0, 24(t0)
  EXPECT a0, 0x0000aa65
  sw a1, 24(t0)
  sw zero, 28(t0)
  lw a0, 24(t0)
  EXPECT a0, 0x11223344
  sb a2, 28(t0)
  sb a2, 29(t0)
  lw a0, 28(t0)
  EXPECT a0, 0x00006565
  sw a1, 28(t0)
  nop
  lw a0, 28(t0)
  EXPECT a0, 0x11223344
  sh zero, 30(t0)
  nop
  nop
  lw a0, 28(t0)
  EXPECT a0, 0x00003344

  BODY_PASSES
