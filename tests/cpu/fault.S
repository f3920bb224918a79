#include "test_macros.h"

#define TIMER_BASE TIMER_LOW_ADDRESS

  .data
  .align 4
sentinel:
  .word 0x01234567
  .word 0x89abcdef

  .text
  .globl test_body
test_body:
  la s0, sentinel
  li s1, BUS_BASE
  li s2, TIMER_BASE
  li a1, 0x5555aaaa
  li a2, 2
  la t0, memory_end

  /* ILLEGAL INSTRUCTIONS */
#if defined(CASE_illegal_csr_read)
  EXPECT_FAULT 1
fault_here:
  .word 0xc0002573                      /* rdcycle a0 */
#elif defined(CASE_illegal_csr_write)
  EXPECT_FAULT 1
fault_here:
  .word 0x34059073                      /* csrrw x0, mscratch, a1 */
#elif defined(CASE_illegal_csr_immediate)
  EXPECT_FAULT 1
fault_here:
  .word 0x30045073                      /* csrrwi x0, mstatus, 8 */
#elif defined(CASE_illegal_zero)
  EXPECT_FAULT 1
fault_here:
  .word 0x00000000
#elif defined(CASE_illegal_ones)
  EXPECT_FAULT 1
fault_here:
  .word 0xffffffff
#elif defined(CASE_illegal_compressed)
  EXPECT_FAULT 1
fault_here:
  .word 0x00010001                      /* c.nop, c.nop */
#elif defined(CASE_illegal_mret)
  EXPECT_FAULT 1
fault_here:
  .word 0x30200073
#elif defined(CASE_illegal_wfi)
  EXPECT_FAULT 1
fault_here:
  .word 0x10500073
#elif defined(CASE_illegal_sll_funct7)
  EXPECT_FAULT 1
fault_here:
  .word 0x40b595b3                      /* sll a1, a1, a1 with funct7 0x20 */
#elif defined(CASE_illegal_op_funct7)
  EXPECT_FAULT 1
fault_here:
  .word 0x04b585b3                      /* add a1, a1, a1 with funct7 0x02 */
#elif defined(CASE_illegal_slli_funct7)
  EXPECT_FAULT 1
fault_here:
  .word 0x40159593                      /* slli a1, a1, 1 with funct7 0x20 */
#elif defined(CASE_illegal_srli_shamt5)
  EXPECT_FAULT 1
fault_here:
  .word 0x0205d593                      /* srli a1, a1, 32 */
#elif defined(CASE_illegal_srai_shamt5)
  EXPECT_FAULT 1
fault_here:
  .word 0x4215d593                      /* srai a1, a1, 33 */
#elif defined(CASE_illegal_jalr_funct3)
  EXPECT_FAULT 1
fault_here:
  .word 0x00009067                      /* jalr x0, 0(ra) with funct3 1 */
#elif defined(CASE_illegal_branch_funct3)
  EXPECT_FAULT 1
fault_here:
  .word 0x00002463                      /* beq x0, x0, 8 with funct3 2 */
#elif defined(CASE_illegal_branch_funct3_3)
  EXPECT_FAULT 1
fault_here:
  .word 0x00003463
#elif defined(CASE_illegal_load_funct3)
  EXPECT_FAULT 1
fault_here:
  .word 0x00043583                      /* ld a1, 0(s0) */
#elif defined(CASE_illegal_load_funct3_6)
  EXPECT_FAULT 1
fault_here:
  .word 0x00046583                      /* lwu a1, 0(s0) */
#elif defined(CASE_illegal_store_funct3)
  EXPECT_FAULT 1
fault_here:
  .word 0x00b43023                      /* sd a1, 0(s0) */
#elif defined(CASE_illegal_misc_mem)
  EXPECT_FAULT 1
fault_here:
  .word 0x0000200f
#elif defined(CASE_illegal_op32)
  EXPECT_FAULT 1
fault_here:
  .word 0x00b585bb                      /* addw a1, a1, a1 */
#elif defined(CASE_illegal_custom)
  EXPECT_FAULT 1
fault_here:
  .word 0x0000000b
#elif defined(CASE_illegal_amo)
  EXPECT_FAULT 1
fault_here:
  .word 0x1005a5af                      /* lr.w a1, (a1) */
#elif defined(CASE_illegal_flw)
  EXPECT_FAULT 1
fault_here:
  .word 0x00042507                      /* flw fa0, 0(s0) */

  /* MISALIGNED JUMP AND BRANCH TARGETS */
#elif defined(CASE_jump_jal_forward)
  EXPECT_FAULT 2
fault_here:
  .word 0x006000ef                      /* jal ra, .+6 */
#elif defined(CASE_jump_jal_backward)
  EXPECT_FAULT 2
fault_here:
  .word 0xfffff0ef                      /* jal ra, .-2 */
#elif defined(CASE_jump_jalr)
  EXPECT_FAULT 2
  la t1, 1f + 2
fault_here:
  jalr ra, 0(t1)
#elif defined(CASE_jump_jalr_odd)
  EXPECT_FAULT 2
  la t1, 1f + 3
fault_here:
  jalr ra, 0(t1)
#elif defined(CASE_jump_jalr_offset)
  EXPECT_FAULT 2
  la t1, 1f
fault_here:
  jalr ra, 2(t1)
#elif defined(CASE_jump_branch_forward)
  EXPECT_FAULT 2
fault_here:
  .word 0x00000363                      /* beq x0, x0, .+6 */
#elif defined(CASE_jump_branch_backward)
  EXPECT_FAULT 2
fault_here:
  .word 0xfe000fe3                      /* beq x0, x0, .-2 */
#elif defined(CASE_jump_blt)
  EXPECT_FAULT 2
  li a1, 1
fault_here:
  .word 0x00c5c363                      /* blt a1, a2, .+6 */

  /* MISALIGNED LOADS AND STORES */
#elif defined(CASE_misaligned_lw1)
  EXPECT_FAULT 3
fault_here:
  lw a0, 1(s0)
#elif defined(CASE_misaligned_lw2)
  EXPECT_FAULT 3
fault_here:
  lw a0, 2(s0)
#elif defined(CASE_misaligned_lw3)
  EXPECT_FAULT 3
fault_here:
  lw a0, 3(s0)
#elif defined(CASE_misaligned_lh)
  EXPECT_FAULT 3
fault_here:
  lh a0, 1(s0)
#elif defined(CASE_misaligned_lhu)
  EXPECT_FAULT 3
fault_here:
  lhu a0, 3(s0)
#elif defined(CASE_misaligned_sw1)
  EXPECT_FAULT 3
fault_here:
  sw a1, 1(s0)
#elif defined(CASE_misaligned_sw2)
  EXPECT_FAULT 3
fault_here:
  sw a1, 2(s0)
#elif defined(CASE_misaligned_sh)
  EXPECT_FAULT 3
fault_here:
  sh a1, 3(s0)
#elif defined(CASE_misaligned_bus_lw)
  EXPECT_FAULT 3
fault_here:
  lw a0, 2(s1)
#elif defined(CASE_misaligned_bus_sw)
  EXPECT_FAULT 3
fault_here:
  sw a1, 1(s1)
#elif defined(CASE_misaligned_timer_lw)
  EXPECT_FAULT 3
fault_here:
  lw a0, 2(s2)

  /* ACCESSES OUTSIDE THE MAP, NARROW BUS AND TIMER ACCESSES */
#elif defined(CASE_access_lw_ram_end)
  EXPECT_FAULT 4
fault_here:
  lw a0, 0(t0)
#elif defined(CASE_access_sw_ram_end)
  EXPECT_FAULT 4
fault_here:
  sw a1, 0(t0)
#elif defined(CASE_access_sb_ram_end)
  EXPECT_FAULT 4
fault_here:
  sb a1, 0(t0)
#elif defined(CASE_access_lb_below_bus)
  EXPECT_FAULT 4
  li t1, 0x0fffffff
fault_here:
  lb a0, 0(t1)
#elif defined(CASE_access_lw_below_bus)
  EXPECT_FAULT 4
  li t1, 0x0ffffffc
fault_here:
  lw a0, 0(t1)
#elif defined(CASE_access_lw_bus_end)
  EXPECT_FAULT 4
  li t1, 0x10100000
fault_here:
  lw a0, 0(t1)
#elif defined(CASE_access_sw_bus_end)
  EXPECT_FAULT 4
  li t1, 0x10100000
fault_here:
  sw a1, 0(t1)
#elif defined(CASE_access_lw_below_timer)
  EXPECT_FAULT 4
  li t1, 0x1ffffffc
fault_here:
  lw a0, 0(t1)
#elif defined(CASE_access_lw_timer_end)
  EXPECT_FAULT 4
fault_here:
  lw a0, 16(s2)
#elif defined(CASE_access_lw_top)
  EXPECT_FAULT 4
fault_here:
  lw a0, -4(x0)
#elif defined(CASE_access_sw_top)
  EXPECT_FAULT 4
fault_here:
  sw a1, -4(x0)
#elif defined(CASE_access_lb_bus)
  EXPECT_FAULT 4
fault_here:
  lb a0, 0(s1)
#elif defined(CASE_access_lbu_bus)
  EXPECT_FAULT 4
fault_here:
  lbu a0, 3(s1)
#elif defined(CASE_access_lh_bus)
  EXPECT_FAULT 4
fault_here:
  lh a0, 2(s1)
#elif defined(CASE_access_lhu_bus)
  EXPECT_FAULT 4
fault_here:
  lhu a0, 0(s1)
#elif defined(CASE_access_sb_bus)
  EXPECT_FAULT 4
fault_here:
  sb a1, 0(s1)
#elif defined(CASE_access_sh_bus)
  EXPECT_FAULT 4
fault_here:
  sh a1, 2(s1)
#elif defined(CASE_access_sw_timer)
  EXPECT_FAULT 4
fault_here:
  sw a1, 0(s2)
#elif defined(CASE_access_sw_fault_cause)
  EXPECT_FAULT 4
fault_here:
  sw a1, 8(s2)
#elif defined(CASE_access_lb_timer)
  EXPECT_FAULT 4
fault_here:
  lb a0, 0(s2)
#elif defined(CASE_access_lh_timer)
  EXPECT_FAULT 4
fault_here:
  lh a0, 4(s2)
#elif defined(CASE_access_sb_timer)
  EXPECT_FAULT 4
fault_here:
  sb a1, 12(s2)

  /* ECALL AND EBREAK */
#elif defined(CASE_system_ecall)
  EXPECT_FAULT 5
  sw a1, 4(s1)
fault_here:
  ecall
#elif defined(CASE_system_ebreak)
  EXPECT_FAULT 6
fault_here:
  ebreak

  /* FAULTS RIGHT AFTER LONG OR STALLED INSTRUCTIONS */
  /* The instruction before the fault must still retire. */
#elif defined(CASE_after_divide)
  EXPECT_FAULT 5
  li a3, 1000
  div a0, a3, a2
fault_here:
  ecall
#elif defined(CASE_after_multiply)
  EXPECT_FAULT 1
  mulhu a0, a1, a1
fault_here:
  .word 0x00000000
#elif defined(CASE_after_bus_load)
  EXPECT_FAULT 3
  lw a0, 0(s1)
fault_here:
  lw a0, 1(s0)
#elif defined(CASE_after_bus_store)
  EXPECT_FAULT 4
  sw a1, 12(s1)
fault_here:
  sb a1, 12(s1)
#elif defined(CASE_after_load_use)
  EXPECT_FAULT 2
  lw t1, 4(s0)
  addi t1, t1, 2
fault_here:
  .word 0x006000ef                      /* jal ra, .+6 */
#elif defined(CASE_at_branch_target)
  EXPECT_FAULT 6
  li a3, 7
  bne a3, x0, fault_here
  j test_fail
  .align 3
fault_here:
  ebreak
#elif defined(CASE_after_divide_dependent)
  EXPECT_FAULT 3
  li a3, 1003
  divu t1, a3, a2
  add t1, t1, s0
fault_here:
  lw a0, 0(t1)
#else
  .error "fault.S needs a CASE_ definition"
#endif

  /* The instructions after the fault must leave no trace. */
  sw zero, 0(s0)
  sw zero, 0(s1)
  sb zero, 4(s0)
  .align 2
1:
  sw zero, 4(s0)
  sw zero, 8(s1)
  j test_fail

  /* CHECK AFTER RESET */
  /* RAM and bus words that the faulting store or the following ones aimed at are unchanged. */
  .globl test_check
test_check:
  la s0, sentinel
  li s1, BUS_BASE
  lw a0, 0(s0)
  EXPECT a0, 0x01234567
  lw a0, 4(s0)
  EXPECT a0, 0x89abcdef
  lw a0, 0(s1)
  EXPECT a0, 0xc0de0000
  lw a0, 8(s1)
  EXPECT a0, 0xfcb0f362
  ret
