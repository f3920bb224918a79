import argparse
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
for path in (ROOT, ROOT / "tests" / "fit"):
    if str(path) not in sys.path:
        sys.path.insert(0, str(path))

from count import CASES  # noqa: E402
from rv32 import Elf, Rv32im  # noqa: E402
from test_rv32 import Harness, run_both  # noqa: E402


class Sequence(dict):
    """A profile that keeps the address of every instruction in the order run."""

    def __init__(self):
        super().__init__()
        self.addresses = []

    def get(self, key, default=0):
        self.addresses.append(key)
        return default

    def __setitem__(self, key, value):
        pass


class Recording(Rv32im):
    """The simulator, keeping the memory as it stood when the update started and the addresses it ran."""

    def run(self, limit=50_000_000, profile=None):
        self.start = bytes(self.memory)
        self.sequence = Sequence()
        return super().run(limit, self.sequence)


def write_hex(path, image):
    words = [int.from_bytes(image[i : i + 4], "little") for i in range(0, len(image), 4)]
    path.write_text("".join(f"{word:08x}\n" for word in words))


def read_hex(path):
    image = bytearray()
    # Icarus puts an address comment before every block of words
    for line in path.read_text().splitlines():
        word = line.split("//")[0].strip()
        if word:
            image += int(word, 16).to_bytes(4, "little")
    return image


def program(arguments):
    machine = Rv32im(Elf(arguments.elf), size=arguments.memory_bytes)
    write_hex(pathlib.Path(arguments.out), machine.memory)


def make(arguments):
    elf = Elf(arguments.elf)
    address, size = elf.symbols["io"]
    machine = Recording(elf, size=arguments.memory_bytes)
    machine.memory[address : address + 4] = (1).to_bytes(4, "little")
    machine.run()

    name, case = next((name, case) for name, case in CASES if name == arguments.case)
    host, target, count = run_both((machine, address), *case())
    if host != target:
        raise SystemExit(f"{name}: the rv32im build differs from the host build")

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    write_hex(out / "image.hex", machine.start)
    # the EBREAK that ends the run does not retire
    (out / "trace.txt").write_text("".join(f"{pc:08x}\n" for pc in machine.sequence.addresses[:-1]))
    expected = {"case": name, "instructions": count, "io": address, "io_bytes": size,
                "memory": bytes(machine.memory[address : address + size]).hex()}
    (out / "expected.json").write_text(json.dumps(expected))
    print(f"{name}: {count:,} instructions in the simulator, image {out / 'image.hex'}")


def check(arguments):
    expected = json.loads(pathlib.Path(arguments.expected).read_text())
    image = read_hex(pathlib.Path(arguments.dump))
    start, size = expected["io"], expected["io_bytes"]
    failed = False
    if image[start : start + size].hex() != expected["memory"]:
        print("fit image: the harness results in RAM differ from the simulator's")
        failed = True
    trace = pathlib.Path(arguments.trace).read_text().split()
    reference = (pathlib.Path(arguments.expected).parent / "trace.txt").read_text().split()
    mismatch = next((i for i, (a, b) in enumerate(zip(trace, reference)) if a != b), None)
    if mismatch is not None or len(trace) != len(reference):
        where = mismatch if mismatch is not None else min(len(trace), len(reference))
        print(f"fit image: retired addresses differ from the simulator's at instruction {where:,}")
        failed = True
    summary = pathlib.Path(arguments.log).read_text()
    counts = dict(line.split()[1:3] for line in summary.splitlines() if line.startswith("RESULT "))
    if "instructions" not in counts or "cycles" not in counts:
        print("fit image: no RESULT lines in the testbench log")
        raise SystemExit(1)
    if int(counts["instructions"]) != expected["instructions"] - 1:
        print(f"fit image: {counts['instructions']} instructions retired, the simulator ran "
              f"{expected['instructions']} with the EBREAK")
        failed = True
    cycles, instructions = int(counts["cycles"]), int(counts["instructions"])
    print(f"{expected['case']}: {instructions:,} instructions, {cycles:,} cycles, "
          f"{cycles / instructions:.4f} clocks per instruction, limit {arguments.limit:,} cycles")
    if cycles > arguments.limit:
        print("fit image: over the cycle limit")
        failed = True
    print("fit image: FAIL" if failed else "fit image: PASS")
    raise SystemExit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("program")
    command.add_argument("--elf", required=True)
    command.add_argument("--memory-bytes", type=int, default=65536)
    command.add_argument("--out", required=True)
    command.set_defaults(run=program)
    command = commands.add_parser("make")
    command.add_argument("--elf", required=True)
    command.add_argument("--case", default="tracking, centred band of 64 channels")
    command.add_argument("--memory-bytes", type=int, default=65536)
    command.add_argument("--out", required=True)
    command.set_defaults(run=make)
    command = commands.add_parser("check")
    command.add_argument("--expected", required=True)
    command.add_argument("--dump", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--trace", required=True)
    command.add_argument("--limit", type=int, default=324_000)
    command.set_defaults(run=check)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
