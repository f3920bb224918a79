#!/usr/bin/env python3
"""Assembles the 16 MB factory flash image from one bitstream and checks it against the flash layout."""
import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys
import tempfile

FLASH_BYTES = 16 * 1024 * 1024
REGION_BYTES = 0x300000
POWER_UP = 0x000000
GOLDEN = 0x300000
PROTECTED_END = 0x800000
PRIMARY = 0x800000
PRIMARY_END = 0xC00000
JUMP = 0xFFFF00
BOOT_ADDRESS = 0x800000
IDCODE_85F = 0x41113043

# ecpmulti writes 256 bytes of 0xFF ahead of every image
IMAGE_PAD = 256
PREAMBLE = b"\xff\xff\xbd\xb3"
VERIFY_ID = 0xE2
PROG_CNTRL0 = 0x22
JUMP_COMMAND = 0x7E
SPI_READ = 0x03


def run(command):
    result = subprocess.run([str(part) for part in command], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"{' '.join(map(str, command))} failed:\n{result.stdout}{result.stderr}")
    return result.stdout


# ASSEMBLY
def build(bitstream, work):
    work.mkdir(parents=True, exist_ok=True)

    # ecpmulti writes every image uncompressed and with its EBR contents. It takes two images at least, so the
    # size is measured on the first of the two, up to its last byte that is not 0xFF, before the second at the
    # primary slot.
    trial = work / "size.bin"
    run(["ecpmulti", "--flashsize", "128", "--input", bitstream, "--input", bitstream, "--address", hex(PRIMARY),
         "--output", trial])
    size = bitstream_end(trial.read_bytes()[:PRIMARY])
    if size > REGION_BYTES:
        raise RuntimeError(f"{bitstream} takes {size:,} bytes uncompressed with its {IMAGE_PAD}-byte pad, "
                           f"{size - REGION_BYTES:,} more than its {REGION_BYTES:,}-byte region")
    print(f"image: {size:,} bytes uncompressed, {REGION_BYTES - size:,} bytes to spare in its region")

    plain = work / "plain.bin"
    golden = work / "golden.bin"
    run(["ecpmulti", "--flashsize", "128", "--input", bitstream, "--input", bitstream,
         "--address", hex(PRIMARY), "--output", plain])
    run(["ecpmulti", "--flashsize", "128", "--input", bitstream, "--input", bitstream,
         "--address", hex(PRIMARY), "--golden", bitstream, "--goldenaddr", hex(GOLDEN), "--output", golden])
    plain_bytes = plain.read_bytes()
    golden_bytes = golden.read_bytes()
    if len(golden_bytes) <= JUMP:
        raise RuntimeError(f"{golden} ends at {len(golden_bytes):#x}, before the jump command")

    image = bytearray(b"\xff" * FLASH_BYTES)
    power_up = plain_bytes[POWER_UP:POWER_UP + REGION_BYTES]
    golden_copy = golden_bytes[GOLDEN:GOLDEN + REGION_BYTES]
    jump = golden_bytes[JUMP:FLASH_BYTES]
    image[POWER_UP:POWER_UP + len(power_up)] = power_up
    image[GOLDEN:GOLDEN + len(golden_copy)] = golden_copy
    image[JUMP:JUMP + len(jump)] = jump
    return bytes(image)


# CHECKS
def bitstream_end(region):
    """Offset after the last byte that is not 0xFF."""
    stripped = region.rstrip(b"\xff")
    return len(stripped)


def idcode(region):
    header = region[IMAGE_PAD:IMAGE_PAD + 512]
    start = header.find(PREAMBLE)
    if start < 0:
        return None
    match = header.find(bytes([VERIFY_ID, 0, 0, 0]), start)
    if match < 0:
        return None
    return int.from_bytes(header[match + 4:match + 8], "big")


def boot_address(region, work, name):
    """BOOTADDR of the EFB1_PICB1 tile as ecpunpack reads it, in bytes."""
    end = bitstream_end(region)
    bit = work / f"{name}.bit"
    bit.write_bytes(region[IMAGE_PAD:end])
    run(["ecpunpack", bit, work / f"{name}.config"])
    config = (work / f"{name}.config").read_text()
    tile = re.search(r"^\.tile \S+:EFB1_PICB1\n(.*?)(?=^\.tile|\Z)", config, re.M | re.S)
    if not tile:
        raise RuntimeError(f"ecpunpack gave no EFB1_PICB1 tile for the {name} copy")
    word = re.search(r"^word: BOOTADDR ([01]+)$", tile.group(1), re.M)
    # An unset word is not printed, and it means boot address 0
    value = int(word.group(1), 2) if word else 0
    return value << 16


def jump_target(command):
    """Address that the jump command at the end of the flash loads, or a message."""
    data = command.lstrip(b"\xff")
    if not data.startswith(b"\xbd\xb3"):
        return None, "no preamble in the jump command"
    position = 2
    target = None
    while position < len(data):
        opcode = data[position]
        if opcode == 0xFF:
            position += 1
        elif opcode == PROG_CNTRL0:
            position += 8
        elif opcode == JUMP_COMMAND:
            if position + 8 > len(data):
                return None, "jump command cut short"
            if data[position + 4] != SPI_READ:
                return None, f"jump command reads with opcode {data[position + 4]:#04x}"
            target = int.from_bytes(data[position + 5:position + 8], "big")
            position += 8
        else:
            return None, f"unexpected command {opcode:#04x} in the jump command"
    if target is None:
        return None, "no jump in the jump command"
    return target, None


def check(image, work):
    failures = []
    work.mkdir(parents=True, exist_ok=True)

    if len(image) != FLASH_BYTES:
        failures.append(f"size {len(image):,} bytes, not {FLASH_BYTES:,}")
    image = image.ljust(FLASH_BYTES, b"\xff")[:FLASH_BYTES]

    # Both copies
    copies = {"power-up": image[POWER_UP:POWER_UP + REGION_BYTES], "golden": image[GOLDEN:GOLDEN + REGION_BYTES]}
    for name, region in copies.items():
        if region[:IMAGE_PAD] != b"\xff" * IMAGE_PAD:
            failures.append(f"{name} copy does not begin with {IMAGE_PAD} bytes of 0xFF")
        if region[IMAGE_PAD:IMAGE_PAD + 2] != b"\xff\x00":
            failures.append(f"{name} copy has no bitstream header at {IMAGE_PAD:#x}")
        if bitstream_end(region) >= REGION_BYTES:
            failures.append(f"{name} copy fills its region to the last byte")
        code = idcode(region)
        if code != IDCODE_85F:
            failures.append(f"{name} copy IDCODE {code if code is None else hex(code)}, not {IDCODE_85F:#x}")
    if copies["power-up"] != copies["golden"]:
        failures.append("power-up and golden copies differ")

    # Blank flash between the golden copy and the jump command
    blank = image[GOLDEN + REGION_BYTES:JUMP]
    if blank != b"\xff" * len(blank):
        first = GOLDEN + REGION_BYTES + next(i for i, byte in enumerate(blank) if byte != 0xFF)
        if first < PROTECTED_END:
            where = "protected area above the golden copy"
        elif first < PRIMARY_END:
            where = "primary slot"
        else:
            where = "area above the primary slot"
        failures.append(f"{where} not blank, first written byte at {first:#08x}")

    # Jump command
    target, message = jump_target(image[JUMP:])
    if message:
        failures.append(message)
    elif target != GOLDEN:
        failures.append(f"jump target {target:#08x}, not {GOLDEN:#08x}")

    # Boot addresses, one ecpunpack run per distinct copy
    names = ["power-up"] if copies["power-up"] == copies["golden"] else ["power-up", "golden"]
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        futures = {name: pool.submit(boot_address, copies[name], work, name.replace("-", "_")) for name in names}
        for name, future in futures.items():
            try:
                address = future.result()
            except RuntimeError as error:
                failures.append(f"boot address of the {name} copy not read: {error}")
                continue
            if address != BOOT_ADDRESS:
                failures.append(f"{name} copy boots {address:#08x}, not {BOOT_ADDRESS:#08x}")
            else:
                print(f"{name} copy: boot address {address:#08x}")
    if target is not None:
        print(f"jump command: target {target:#08x}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    build_parser = commands.add_parser("build", help="assemble with ecpmulti, then check")
    build_parser.add_argument("--bitstream", required=True, type=pathlib.Path)
    build_parser.add_argument("--output", required=True, type=pathlib.Path)
    build_parser.add_argument("--work", type=pathlib.Path, help="folder for ecpmulti and ecpunpack files")
    check_parser = commands.add_parser("check", help="check an assembled image")
    check_parser.add_argument("image", type=pathlib.Path)
    check_parser.add_argument("--work", type=pathlib.Path)
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as temporary:
        work = args.work or pathlib.Path(temporary)
        try:
            if args.command == "build":
                args.output.unlink(missing_ok=True)
                if not args.bitstream.is_file():
                    print(f"FAIL bitstream {args.bitstream} not found")
                    return 1
                image = build(args.bitstream, work)
            else:
                image = args.image.read_bytes()
            failures = check(image, work)
        except (OSError, RuntimeError) as error:
            print(f"FAIL {error}")
            return 1

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    if args.command == "build":
        temporary_output = args.output.with_suffix(".tmp")
        temporary_output.write_bytes(image)
        temporary_output.replace(args.output)
        print(f"PASS {args.output}, {len(image):,} bytes")
    else:
        print(f"PASS {args.image}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
