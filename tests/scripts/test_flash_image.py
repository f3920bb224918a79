import importlib.util
import os
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts/flash_image.py"
TRIVIAL_DESIGN = "module trivial (input logic a, output logic y);\n  assign y = !a;\nendmodule\n"


def run(*command, cwd=None):
    return subprocess.run([str(part) for part in command], capture_output=True, text=True, cwd=cwd)


@pytest.fixture(scope="module")
def work():
    build = pathlib.Path(os.environ.get("BUILD", ROOT / "build"))
    if not build.is_absolute():
        build = ROOT / build
    folder = build / "flash" / "image-test"
    folder.mkdir(parents=True, exist_ok=True)
    return folder


@pytest.fixture(scope="module")
def bitstream(work):
    # A trivial design packed as the whole-device run packs its own
    (work / "trivial.sv").write_text(TRIVIAL_DESIGN)
    steps = [
        ["yosys", "-q", "-p", "read_slang trivial.sv --top trivial; synth_ecp5 -top trivial -json trivial.json"],
        ["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--json", "trivial.json",
         "--textcfg", "trivial.config", "--quiet", "--log", "trivial_pnr.log"],
        ["ecppack", "--compress", "--bootaddr", "0", "trivial.config", "trivial.bit"],
    ]
    for step in steps:
        result = run(*step, cwd=work)
        assert result.returncode == 0, result.stdout + result.stderr
    return work / "trivial.bit"


@pytest.fixture(scope="module")
def factory(work, bitstream):
    output = work / "factory.bin"
    result = run(sys.executable, SCRIPT, "build", "--bitstream", bitstream, "--output", output,
                 "--work", work / "good")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "power-up copy: boot address 0x800000" in result.stdout
    assert "jump command: target 0x300000" in result.stdout
    return output.read_bytes()


def check(work, name, image):
    path = work / f"{name}.bin"
    path.write_bytes(image)
    return run(sys.executable, SCRIPT, "check", path, "--work", work / name)


def test_factory_image_layout(factory):
    assert len(factory) == 16 * 1024 * 1024
    assert factory[0:0x300000] == factory[0x300000:0x600000]
    assert factory[0x600000:0xFFFF00] == b"\xff" * (0xFFFF00 - 0x600000)


def test_damaged_image_fails(work, factory):
    image = bytearray(factory)
    image[0x800010] = 0x00
    jump = image.index(b"\x7e\x00\x00\x00\x03", 0xFFFF00)
    image[jump + 5:jump + 8] = b"\x00\x00\x00"
    result = check(work, "damaged", bytes(image) + b"\xff" * 256)
    assert result.returncode == 1
    assert "size 16,777,472 bytes" in result.stdout
    assert "primary slot not blank, first written byte at 0x800010" in result.stdout
    assert "jump target 0x000000" in result.stdout


def test_wrong_boot_address_fails(work, bitstream, factory):
    # copies that boot the primary slot of the former 2 MB layout
    other = work / "boot_400000.bin"
    result = run("ecpmulti", "--flashsize", "128", "--input", bitstream, "--input", bitstream,
                 "--address", "0x400000", "--output", other)
    assert result.returncode == 0, result.stdout + result.stderr
    copy = other.read_bytes()[:0x300000]
    image = copy + copy + factory[0x600000:]
    result = check(work, "boot_400000", image)
    assert result.returncode == 1
    assert "power-up copy boots 0x400000" in result.stdout


def test_write_in_protected_half_fails(work, factory):
    image = bytearray(factory)
    image[0x7FFFFF] = 0x00
    result = check(work, "protected", bytes(image))
    assert result.returncode == 1
    assert "protected area above the golden copy not blank, first written byte at 0x7fffff" in result.stdout


def test_unreadable_bitstream_fails(work, factory):
    # A flipped frame byte in both copies keeps them equal, so only ecpunpack's CRC check sees it
    image = bytearray(factory)
    for base in (0, 0x300000):
        image[base + 0x10000] ^= 0x01
    result = check(work, "flipped", bytes(image))
    assert result.returncode == 1
    assert "boot address of the power-up copy not read" in result.stdout


def test_missing_bitstream_fails(work):
    result = run(sys.executable, SCRIPT, "build", "--bitstream", work / "absent.bit", "--output", work / "absent.bin")
    assert result.returncode == 1
    assert "FAIL bitstream" in result.stdout


def test_oversized_bitstream_fails(tmp_path, monkeypatch):
    # ecpmulti stands in with an image one byte over the 3 MB region
    specification = importlib.util.spec_from_file_location("flash_image", SCRIPT)
    flash_image = importlib.util.module_from_spec(specification)
    specification.loader.exec_module(flash_image)
    commands = []

    def ecpmulti(command):
        commands.append(command)
        image = b"\x00" * (0x300000 + 1)
        pathlib.Path(command[command.index("--output") + 1]).write_bytes(image + b"\xff" * (0x800000 - len(image)))
        return ""

    monkeypatch.setattr(flash_image, "run", ecpmulti)
    with pytest.raises(RuntimeError, match="1 more than its 3,145,728-byte region"):
        flash_image.build(tmp_path / "large.bit", tmp_path)
    assert len(commands) == 1
