#include "test_macros.h"

  .text
  .globl test_body
test_body:

  /* FENCE is a no-op, whatever its other fields hold */
  li a1, 0x1234
  fence
  fence rw, rw
  fence.tso
  .word 0x0ff5858f                      /* fence iorw, iorw with rd and rs1 = a1 */
  EXPECT a1, 0x1234

  /* STORE THEN FETCH */
  /* The instruction right after FENCE.I is rewritten by the store before it. */
  la t0, 1f
  li t1, 0x02a00513                     /* addi a0, x0, 42 */
  li a0, 0
  sw t1, 0(t0)
  FENCE_I
1:
  addi a0, x0, 1
  EXPECT a0, 42

  /* store a few instructions ahead, FENCE.I with its unused fields set, then the jump */
  la t0, 2f
  li t1, 0x06300513                     /* addi a0, x0, 99 */
  sw t1, 4(t0)
  li a0, 0
  .word 0x1235958f                      /* fence.i with imm, rs1 and rd = a1 */
  EXPECT a1, 0x1234
  j 2f
  nop
2:
  nop
  addi a0, x0, 2
  EXPECT a0, 99

  /* halfword stores assemble an instruction */
  la t0, 3f
  li t1, 0x0513                         /* low half of addi a0, x0, 7 */
  li t2, 0x0070                         /* high half */
  sh t1, 0(t0)
  sh t2, 2(t0)
  FENCE_I
3:
  addi a0, x0, 3
  EXPECT a0, 7

  /* a loop that patches its own body on each pass */
  li a1, 3
  li a0, 0
  la t0, 5f
  li t1, 0x00150513                     /* addi a0, a0, 1 */
  li t2, 0x00200000                     /* immediate plus 2: the passes add 1, 3 and 5 */
4:
  sw t1, 0(t0)
  FENCE_I
5:
  nop
  add t1, t1, t2
  addi a1, a1, -1
  bnez a1, 4b
  EXPECT a0, 9

  BODY_PASSES
