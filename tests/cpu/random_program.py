#!/usr/bin/env python3
import argparse
import random

POOL = ["ra", "t0", "t1", "t2", "a0", "a1", "a2", "a3", "a4", "a5", "t3", "t4", "t5", "zero"]
WRITABLE = [name for name in POOL if name != "zero"]
SPECIAL = [0, 1, 2, 31, 32, 0xFFFFFFFF, 0x80000000, 0x7FFFFFFF, 0xFFFFFFFE, 0x80000001, 0x0000FFFF, 0xFFFF0000]

ALU_R = ["add", "sub", "sll", "slt", "sltu", "xor", "srl", "sra", "or", "and"]
MUL_DIV = ["mul", "mulh", "mulhsu", "mulhu", "div", "divu", "rem", "remu"]
ALU_I = ["addi", "slti", "sltiu", "xori", "ori", "andi"]
SHIFT_I = ["slli", "srli", "srai"]
BRANCHES = ["beq", "bne", "blt", "bge", "bltu", "bgeu"]
LOADS = [("lb", 1), ("lbu", 1), ("lh", 2), ("lhu", 2), ("lw", 4)]
STORES = [("sb", 1), ("sh", 2), ("sw", 4)]

DATA_BYTES = 256
BUS_WORDS = 32


# The body sets its RAM and bus words first, so that a run restarted by cpu_rst part way gives the same signature.
PROLOGUE = """  la t0, random_initial
  mv t1, s0
  li t2, {data_words}
1:
  lw t3, 0(t0)
  sw t3, 0(t1)
  addi t0, t0, 4
  addi t1, t1, 4
  addi t2, t2, -1
  bnez t2, 1b
  li t0, 0x13579bdf
  mv t1, s1
  li t2, {bus_words}
2:
  sw t0, 0(t1)
  addi t0, t0, 0x2a5
  addi t1, t1, 4
  addi t2, t2, -1
  bnez t2, 2b
"""


class Generator:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.lines = []
        self.label = 0

    def emit(self, text):
        self.lines.append("  " + text)

    def new_label(self):
        self.label += 1
        return f"L{self.label}"

    def source(self):
        # favour recently used registers so that results are consumed at short distances
        return self.random.choice(POOL[:6] if self.random.random() < 0.5 else POOL)

    def destination(self):
        return self.random.choice(WRITABLE[:6] if self.random.random() < 0.5 else WRITABLE + ["zero"])

    def value(self):
        if self.random.random() < 0.4:
            return self.random.choice(SPECIAL)
        return self.random.getrandbits(32)

    # STRAIGHT-LINE INSTRUCTIONS
    def straight(self):
        kind = self.random.choices(
            ["alu", "muldiv", "imm", "shift", "lui", "auipc", "load", "store", "bus_load", "bus_store", "fence"],
            weights=[24, 14, 16, 6, 3, 2, 12, 9, 3, 3, 1])[0]
        if kind == "alu":
            self.emit(f"{self.random.choice(ALU_R)} {self.destination()}, {self.source()}, {self.source()}")
        elif kind == "muldiv":
            self.emit(f"{self.random.choice(MUL_DIV)} {self.destination()}, {self.source()}, {self.source()}")
        elif kind == "imm":
            immediate = self.random.choice([0, 1, -1, 2047, -2048, self.random.randint(-2048, 2047)])
            self.emit(f"{self.random.choice(ALU_I)} {self.destination()}, {self.source()}, {immediate}")
        elif kind == "shift":
            amount = self.random.choice([0, 1, 31, self.random.randint(0, 31)])
            self.emit(f"{self.random.choice(SHIFT_I)} {self.destination()}, {self.source()}, {amount}")
        elif kind == "lui":
            self.emit(f"lui {self.destination()}, {self.random.getrandbits(20):#x}")
        elif kind == "auipc":
            self.emit(f"auipc {self.destination()}, {self.random.getrandbits(20):#x}")
        elif kind == "load":
            name, size = self.random.choice(LOADS)
            offset = self.random.randrange(0, DATA_BYTES, size)
            self.emit(f"{name} {self.destination()}, {offset}(s0)")
        elif kind == "store":
            name, size = self.random.choice(STORES)
            offset = self.random.randrange(0, DATA_BYTES, size)
            self.emit(f"{name} {self.source()}, {offset}(s0)")
        elif kind == "bus_load":
            self.emit(f"lw {self.destination()}, {4 * self.random.randrange(BUS_WORDS)}(s1)")
        elif kind == "bus_store":
            self.emit(f"sw {self.source()}, {4 * self.random.randrange(BUS_WORDS)}(s1)")
        else:
            self.emit(self.random.choice(["fence", "FENCE_I"]))

    def block(self, low, high):
        for _ in range(self.random.randint(low, high)):
            self.straight()

    # CONTROL FLOW
    def branch_forward(self):
        target = self.new_label()
        self.emit(f"{self.random.choice(BRANCHES)} {self.source()}, {self.source()}, {target}")
        self.block(0, 3)
        self.lines.append(f"{target}:")

    def loop(self):
        top = self.new_label()
        self.emit(f"li s2, {self.random.randint(1, 4)}")
        self.lines.append(f"{top}:")
        self.block(1, 4)
        self.emit("addi s2, s2, -1")
        self.emit(f"bnez s2, {top}")

    def jal_forward(self):
        target = self.new_label()
        self.emit(f"jal {self.destination()}, {target}")
        self.block(0, 2)
        self.lines.append(f"{target}:")

    # The target may be odd: JALR clears bit 0.
    def jalr_forward(self):
        target = self.new_label()
        base = self.random.choice(WRITABLE)
        self.emit(f"la {base}, {target} + {self.random.choice([0, 1])}")
        if self.random.random() < 0.5:
            self.emit("nop")
        self.emit(f"jalr {self.random.choice([base, self.destination()])}, 0({base})")
        self.block(0, 2)
        self.lines.append(f"{target}:")

    def body(self, count):
        for name in WRITABLE:
            self.emit(f"li {name}, {self.value():#x}")
        while len(self.lines) < count:
            kind = self.random.choices(["straight", "branch", "loop", "jal", "jalr"], weights=[70, 14, 3, 3, 3])[0]
            {"straight": self.straight, "branch": self.branch_forward, "loop": self.loop,
             "jal": self.jal_forward, "jalr": self.jalr_forward}[kind]()
        for name in WRITABLE:
            self.emit(f"SIG {name}")
        for offset in range(0, DATA_BYTES, 4):
            self.emit(f"lw t6, {offset}(s0)")
            self.emit("SIG t6")


def main():
    parser = argparse.ArgumentParser(description="seeded random RV32IM test body that never faults")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--instructions", type=int, default=1500)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    generator = Generator(arguments.seed)
    generator.body(arguments.instructions)
    data = random.Random(arguments.seed + 1000)
    with open(arguments.out, "w") as out:
        out.write(f"/* written by tests/cpu/random_program.py --seed {arguments.seed} */\n")
        out.write('#include "test_macros.h"\n\n  .data\n  .align 4\nrandom_initial:\n')
        for _ in range(DATA_BYTES // 4):
            out.write(f"  .word {data.getrandbits(32):#010x}\n")
        out.write(f"random_data:\n  .space {DATA_BYTES}\n")
        out.write("\n  .text\n  .globl test_body\ntest_body:\n")
        out.write("  la s0, random_data\n  li s1, BUS_BASE + 0x1000\n")
        out.write(PROLOGUE.format(data_words=DATA_BYTES // 4, bus_words=BUS_WORDS))
        out.write("\n".join(generator.lines) + "\n")
        out.write("  BODY_PASSES\n")


if __name__ == "__main__":
    main()
