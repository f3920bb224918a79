import argparse
import collections
import pathlib
import subprocess
import sys

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
for path in (ROOT, HERE):
    if str(path) not in sys.path:
        sys.path.insert(0, str(path))

from rv32 import Elf, Rv32im  # noqa: E402
from test_fit import spectrum  # noqa: E402
from test_rv32 import A, ALLOWANCE, N, WIDE_BAND, run_both, tracking_case  # noqa: E402

from model import params  # noqa: E402

BUILD = params.BUILD / "fit" / "rv32"
CLOCK = 60e6


def noise_case():
    fit, _, *rest = tracking_case()
    rng = np.random.default_rng(21)
    return (fit, np.stack([spectrum(0, 0, amplitude=0, rng=rng) for _ in range(A)]), *rest)


# The band sweep brackets the phased channels' limit, where the update takes longest
SWEEP = [32, 48, 56, 64, 65, 80, 96, 128, 160]
CASES = [("tracking, signal in 15 channels", tracking_case), ("tracking, signal in 191 channels",
                                                              lambda: tracking_case(WIDE_BAND)),
         ("tracking, noise alone", noise_case)] + \
    [(f"tracking, centred band of {width} channels",
      lambda width=width: tracking_case([(k - width // 2) % N for k in range(width)])) for width in SWEEP]


def print_profile(elf, profile):
    """Instructions per function, and the multiplications and divisions among them."""
    functions = collections.Counter()
    multiplies = divides = 0
    for address, count in profile.items():
        functions[elf.function_at(address)] += count
        word = elf.word_at(address)
        if word & 0x7F == 0x33 and word >> 25 == 1:
            if (word >> 12) & 7 < 4:
                multiplies += count
            else:
                divides += count
    for name, count in functions.most_common():
        print(f"    {name or '?'}: {count:,}")
    print(f"    multiplications {multiplies:,}, divisions {divides:,}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--profile", action="store_true", help="instructions per function of every case")
    arguments = parser.parse_args()
    subprocess.run(["make", "-s", "fit-lib", "fit-rv32"], cwd=ROOT, check=True, capture_output=True)
    elf = Elf(BUILD / "harness.elf")
    address, _ = elf.symbols["io"]
    machine = Rv32im(elf)
    machine.memory[address : address + 4] = (1).to_bytes(4, "little")
    machine.run()

    print("| Case | Instructions | At 60 MHz (ms) | Within the allowance |")
    print("|---|---|---|---|")
    failed = False
    worst = (0, "")
    profiles = []
    for name, case in CASES:
        profile = {} if arguments.profile else None
        host, target, count = run_both((machine, address), *case(), profile=profile)
        if host != target:
            raise SystemExit(f"{name}: the rv32im build differs from the host build")
        print(f"| {name} | {count:,} | {count / CLOCK * 1e3:.2f} | {'yes' if count <= ALLOWANCE else 'no'} |")
        failed |= count > ALLOWANCE
        worst = max(worst, (count, name))
        profiles.append((name, profile))
    print(f"\nworst case: {worst[1]}, {worst[0]:,} instructions, margin to the allowance {1 - worst[0] / ALLOWANCE:.1%}")

    if arguments.profile:
        for name, profile in profiles:
            print(f"\n{name}:")
            print_profile(elf, profile)

    # sizes of the library object and the linked image, and the largest stack frames
    print()
    for name in ("fit.o", "fit.elf"):
        text, data, bss = subprocess.run(["riscv64-unknown-elf-size", "-B", str(BUILD / name)], capture_output=True,
                                         text=True, check=True).stdout.splitlines()[1].split()[:3]
        print(f"{name}: text {int(text):,} bytes, data {int(data):,} bytes, bss {int(bss):,} bytes")
    frames = []
    for line in (BUILD / "fit.su").read_text().splitlines():
        location, frame, _ = line.split("\t")
        frames.append((int(frame), location.split(":")[-1]))
    print("largest stack frames: " + ", ".join(f"{name} {frame} bytes" for frame, name in sorted(frames)[::-1][:4]))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
