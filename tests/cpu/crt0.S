#include "test_macros.h"

  .section .text.start, "ax"
  .globl _start
_start:
  /* a register-bus store and load in the first clocks after every reset */
  lui t0, %hi(BUS_BASE)
  sw x0, 0x7fc(t0)
  lw t1, 0x7fc(t0)
  bnez t1, test_fail

  .irp reg, 1,2,3,4,5,6,7,8,9,10,11,12,13,14,15,16,17,18,19,20,21,22,23,24,25,26,27,28,29,30,31
  mv x\reg, x0
  .endr

  /* FAULT_CAUSE is zero only at the first start after configuration. */
  li t0, FAULT_CAUSE_ADDRESS
  lw t1, 0(t0)
  bnez t1, check_after_fault
  la sp, stack_top
  la s11, begin_signature
  j test_body

  /* CHECK AFTER RESET */
check_after_fault:
  lw t2, 4(t0)
  li gp, -1
  lui t3, %hi(expected_cause)
  addi t3, t3, %lo(expected_cause)
  bne t1, t3, test_fail
  li gp, -2
  la t3, fault_here
  bne t2, t3, test_fail
  li gp, -3
  la sp, stack_top
  la s11, end_signature - 256
  call test_check

  /* signature to the register bus */
  la t0, begin_signature
  la t1, end_signature
  li t2, BUS_BASE + 0x80000
1:
  beq t0, t1, test_end
  lw t3, 0(t0)
  sw t3, 0(t2)
  addi t0, t0, 4
  addi t2, t2, 4
  j 1b

  .globl test_end
test_end:
  ecall

  .globl test_fail
test_fail:
  ebreak

  /* tests with side effects to check after the fault override this */
  .weak test_check
test_check:
  ret

  .section .signature, "aw", @progbits
  .space 4 * 1024
