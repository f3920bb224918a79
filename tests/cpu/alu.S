#include "test_macros.h"

  .text
  .globl test_body
test_body:

  /* ADD SUB */
  TEST_RR add, 0x00000000, 0x00000000, 0x00000000
  TEST_RR add, 0x00000002, 0x00000001, 0x00000001
  TEST_RR add, 0x0000000a, 0x00000003, 0x00000007
  TEST_RR add, 0x80000000, 0x7fffffff, 0x00000001
  TEST_RR add, 0x00000000, 0xffffffff, 0x00000001
  TEST_RR add, 0x00000000, 0x80000000, 0x80000000
  TEST_RR add, 0xfffffffe, 0xffffffff, 0xffffffff
  TEST_RR_RD1 add, 0x00001234, 0x00001000, 0x00000234
  TEST_RR_RD2 add, 0x00005678, 0x00005000, 0x00000678
  TEST_RR_SAME add, 0x00000a0a, 0x00000505
  TEST_RR sub, 0x00000000, 0x00000000, 0x00000000
  TEST_RR sub, 0x00000000, 0x00000001, 0x00000001
  TEST_RR sub, 0xfffffffc, 0x00000003, 0x00000007
  TEST_RR sub, 0x7fffffff, 0x80000000, 0x00000001
  TEST_RR sub, 0x80000000, 0x00000000, 0x80000000
  TEST_RR sub, 0xfffffffe, 0xffffffff, 0x00000001
  TEST_RR_RD1 sub, 0x00000fff, 0x00001000, 0x00000001
  TEST_RR_RD2 sub, 0xfffff001, 0x00000001, 0x00001000
  TEST_RR_SAME sub, 0x00000000, 0x87654321

  /* SLL SRL SRA, shift amount from the low five bits of rs2 */
  TEST_RR sll, 0x00000001, 0x00000001, 0
  TEST_RR sll, 0x00000002, 0x00000001, 1
  TEST_RR sll, 0x80000000, 0x00000001, 31
  TEST_RR sll, 0x80000000, 0xffffffff, 31
  TEST_RR sll, 0x12121210, 0x21212121, 0x24
  TEST_RR sll, 0x00000001, 0x00000001, 0xffffffe0
  TEST_RR sll, 0x80000000, 0x00000001, 0xffffffff
  TEST_RR sll, 0x00000002, 0x80000001, 33
  TEST_RR sll, 0x48484000, 0x21212121, 0x8000000e
  TEST_RR_SAME sll, 0x80000000, 0x0000001f
  TEST_RR srl, 0x80000000, 0x80000000, 0
  TEST_RR srl, 0x40000000, 0x80000000, 1
  TEST_RR srl, 0x00000001, 0x80000000, 31
  TEST_RR srl, 0x00000001, 0xffffffff, 31
  TEST_RR srl, 0x80000000, 0x80000000, 0xffffffe0
  TEST_RR srl, 0x00000001, 0x80000000, 0xffffffff
  TEST_RR srl, 0x02121212, 0x21212121, 0x24
  TEST_RR srl, 0x00008484, 0x21212121, 0x4000000e
  TEST_RR sra, 0x80000000, 0x80000000, 0
  TEST_RR sra, 0xc0000000, 0x80000000, 1
  TEST_RR sra, 0xffffffff, 0x80000000, 31
  TEST_RR sra, 0x00000000, 0x7fffffff, 31
  TEST_RR sra, 0x3fffffff, 0x7fffffff, 1
  TEST_RR sra, 0xc0c0c0c0, 0x81818181, 0x21
  TEST_RR sra, 0xffffffff, 0x81818181, 0xffffffff
  TEST_RR sra, 0xf8181818, 0x81818181, 0xffffffe4
  TEST_RR sra, 0xfffe0606, 0x81818181, 0x0000002e
  TEST_RR sra, 0x81818181, 0x81818181, 0x80000000
  TEST_RR_RD2 sra, 0xfffe0606, 0x81818181, 14

  /* SLT SLTU */
  TEST_RR slt, 0, 0x00000000, 0x00000000
  TEST_RR slt, 1, 0x00000000, 0x00000001
  TEST_RR slt, 0, 0x00000001, 0x00000000
  TEST_RR slt, 1, 0xffffffff, 0x00000000
  TEST_RR slt, 0, 0x00000000, 0xffffffff
  TEST_RR slt, 1, 0x80000000, 0x7fffffff
  TEST_RR slt, 0, 0x7fffffff, 0x80000000
  TEST_RR slt, 0, 0xffffffff, 0xffffffff
  TEST_RR slt, 1, 0x80000000, 0x80000001
  TEST_RR slt, 0, 0x80000001, 0x80000000
  TEST_RR_SAME slt, 0, 0x80000000
  TEST_RR sltu, 0, 0x00000000, 0x00000000
  TEST_RR sltu, 1, 0x00000000, 0x00000001
  TEST_RR sltu, 0, 0x00000001, 0x00000000
  TEST_RR sltu, 0, 0xffffffff, 0x00000000
  TEST_RR sltu, 1, 0x00000000, 0xffffffff
  TEST_RR sltu, 0, 0x80000000, 0x7fffffff
  TEST_RR sltu, 1, 0x7fffffff, 0x80000000
  TEST_RR sltu, 0, 0xffffffff, 0xffffffff
  TEST_RR sltu, 1, 0xfffffffe, 0xffffffff

  /* XOR OR AND */
  TEST_RR xor, 0xf0f0f0f0, 0xff00ff00, 0x0ff00ff0
  TEST_RR xor, 0xf00ff00f, 0x00ff00ff, 0xf0f0f0f0
  TEST_RR_SAME xor, 0x00000000, 0xa5a5a5a5
  TEST_RR or, 0xfff0fff0, 0xff00ff00, 0x0ff00ff0
  TEST_RR or, 0xf0fff0ff, 0x00ff00ff, 0xf0f0f0f0
  TEST_RR and, 0x0f000f00, 0xff00ff00, 0x0ff00ff0
  TEST_RR and, 0x00f000f0, 0x00ff00ff, 0xf0f0f0f0
  TEST_RR_RD1 and, 0x00000000, 0xaaaaaaaa, 0x55555555

  /* ADDI SLTI SLTIU with the immediate's sign extension */
  TEST_IMM addi, 0x00000000, 0x00000000, 0
  TEST_IMM addi, 0x00000002, 0x00000001, 1
  TEST_IMM addi, 0xffffffff, 0x00000000, -1
  TEST_IMM addi, 0x000007ff, 0x00000000, 2047
  TEST_IMM addi, 0xfffff800, 0x00000000, -2048
  TEST_IMM addi, 0x80000000, 0x7fffffff, 1
  TEST_IMM addi, 0x7fffffff, 0x80000000, -1
  TEST_IMM_RD1 addi, 0x00000000, 0x00000800, -2048
  TEST_IMM slti, 0, 0x00000000, 0
  TEST_IMM slti, 1, 0x00000000, 1
  TEST_IMM slti, 1, 0xffffffff, 0
  TEST_IMM slti, 0, 0x00000000, -1
  TEST_IMM slti, 1, 0x80000000, -2048
  TEST_IMM slti, 0, 0x7fffffff, 2047
  TEST_IMM slti, 0, 0xfffff800, -2048
  TEST_IMM slti, 0, 0x000007ff, 2047
  TEST_IMM slti, 1, 0x000007fe, 2047
  TEST_IMM sltiu, 0, 0x00000000, 0
  TEST_IMM sltiu, 1, 0x00000000, 1
  TEST_IMM sltiu, 1, 0x00000000, -1
  TEST_IMM sltiu, 0, 0xffffffff, -1
  TEST_IMM sltiu, 1, 0xfffffffe, -1
  TEST_IMM sltiu, 0, 0x000007ff, 2047
  TEST_IMM sltiu, 0, 0x00000001, 0
  TEST_IMM sltiu, 0, 0x80000000, 2047
  TEST_IMM sltiu, 1, 0x7ffffffe, -2048

  /* XORI ORI ANDI */
  TEST_IMM xori, 0xff00f00f, 0x00ff0f00, -241
  TEST_IMM xori, 0x00ff0ff0, 0x00ff08ff, 0x70f
  TEST_IMM xori, 0xffffffff, 0x00000000, -1
  TEST_IMM ori, 0xffffff0f, 0xff00ff00, -241
  TEST_IMM ori, 0x00ff07ff, 0x00ff00ff, 0x70f
  TEST_IMM andi, 0xff00ff00, 0xff00ff00, -241
  TEST_IMM andi, 0x0000000f, 0x00ff00ff, 0x70f
  TEST_IMM_RD1 andi, 0xfffff800, 0xfffff800, -2048

  /* SLLI SRLI SRAI */
  TEST_IMM slli, 0x00000001, 0x00000001, 0
  TEST_IMM slli, 0x00000002, 0x00000001, 1
  TEST_IMM slli, 0x80000000, 0x00000001, 31
  TEST_IMM slli, 0x80000000, 0xffffffff, 31
  TEST_IMM slli, 0x48484000, 0x21212121, 14
  TEST_IMM srli, 0x80000000, 0x80000000, 0
  TEST_IMM srli, 0x40000000, 0x80000000, 1
  TEST_IMM srli, 0x00000001, 0x80000000, 31
  TEST_IMM srli, 0x00000001, 0xffffffff, 31
  TEST_IMM srli, 0x00008484, 0x21212121, 14
  TEST_IMM srai, 0x80000000, 0x80000000, 0
  TEST_IMM srai, 0xc0000000, 0x80000000, 1
  TEST_IMM srai, 0xffffffff, 0x80000000, 31
  TEST_IMM srai, 0x00000000, 0x7fffffff, 31
  TEST_IMM srai, 0x3fffffff, 0x7fffffff, 1
  TEST_IMM srai, 0xfffe0606, 0x81818181, 14
  TEST_IMM_RD1 srai, 0xc0c0c0c0, 0x81818181, 1

  /* LUI AUIPC */
  lui a0, 0
  EXPECT a0, 0x00000000
  lui a0, 0xfffff
  EXPECT a0, 0xfffff000
  lui a0, 0x80000
  EXPECT a0, 0x80000000
  lui a0, 0x7ffff
  EXPECT a0, 0x7ffff000
  lui a0, 0x12345
  addi a0, a0, 0x678
  EXPECT a0, 0x12345678
  lui a0, 0x12345
  addi a0, a0, -0x800
  EXPECT a0, 0x12344800

1:
  auipc a0, 0
  lui a1, %hi(1b)
  addi a1, a1, %lo(1b)
  EXPECT_REG a0, a1
  auipc a0, 1
  auipc a1, 0
  sub a0, a0, a1
  EXPECT a0, 0x00000ffc
  auipc a0, 0xfffff
  auipc a1, 0
  sub a0, a0, a1
  EXPECT a0, 0xffffeffc
  auipc a0, 0x80000
  auipc a1, 0
  sub a0, a0, a1
  EXPECT a0, 0x7ffffffc

  /* x0 AS DESTINATION */
  li a1, 0x12345678
  li a2, 0x11111111
  add x0, a1, a2
  EXPECT x0, 0
  addi x0, x0, 5
  EXPECT x0, 0
  lui x0, 0x12345
  EXPECT x0, 0
  auipc x0, 0x1
  EXPECT x0, 0
  sltu x0, x0, a1
  EXPECT x0, 0
  srai x0, a1, 3
  mv a0, x0
  EXPECT a0, 0
  sub a0, x0, a1
  EXPECT a0, 0xedcba988

  BODY_PASSES
