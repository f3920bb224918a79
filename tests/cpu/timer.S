#include "test_macros.h"

  /* Timer values differ between the core and the simulator, so only the checks go in the signature. */
  .text
  .globl test_body
test_body:
  li t0, TIMER_LOW_ADDRESS

  /* TIMER_LOW rises, TIMER_HIGH stays zero this soon after the reset */
  lw a1, 0(t0)
  sltiu a0, a1, 30
  EXPECT a0, 0
  li t1, 10000
  sltu a0, a1, t1
  EXPECT a0, 1
  lw a1, 0(t0)
  lw a2, 0(t0)
  lw a3, 4(t0)
  sub a4, a2, a1
  sltu a0, x0, a4
  EXPECT a0, 1
  sltiu a0, a4, 1000
  EXPECT a0, 1
  EXPECT a3, 0

  /* a delay loop moves the timer by at least its own instruction count */
  lw a1, 0(t0)
  li a2, 50
1:
  addi a2, a2, -1
  bnez a2, 1b
  lw a3, 0(t0)
  sub a4, a3, a1
  sltiu a0, a4, 100
  EXPECT a0, 0

  /* FAULT_CAUSE is still zero in the first run after configuration */
  lw a0, 8(t0)
  EXPECT a0, 0

  /* a long wait, so that a timer not cleared by cpu_rst shows after the reset */
  li a2, 3000
2:
  addi a2, a2, -1
  bnez a2, 2b
  lw a1, 0(t0)
  li t1, 6000
  sltu a0, a1, t1
  EXPECT a0, 0

  BODY_PASSES

  /* CHECK AFTER RESET */
  .globl test_check
test_check:
  li t0, TIMER_LOW_ADDRESS
  lw a1, 0(t0)
  sltiu a0, a1, 1000
  EXPECT a0, 1
  ret
