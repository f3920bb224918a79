#include "test_macros.h"

  /* Timer values differ between the core and the simulator, so only the checks go in the signature. */
  .text
  .globl test_body
test_body:
  li t0, TIMER_LOW_ADDRESS

  /* TIMER_LOW rises, TIMER_HIGH stays zero this soon after the reset */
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

  BODY_PASSES
