import ctypes
import pathlib
import struct
import sys
import zlib

import numpy as np
import pytest

from conftest import BUILD, DEVICE_IP, HOST_IP, HOST_MAC, ROOT, ethernet, fake_library, request, udp_frame, udp_payload

sys.path.insert(0, str(ROOT / "tests" / "fit"))
from rv32 import Elf, Rv32im  # noqa: E402
from test_rv32 import tracking_case  # noqa: E402

IMAGE = BUILD / "fw" / "firmware.elf"
BUS, TIMER = 0x10000000, 0x20000000
RX_STATUS, COMMIT, DUMP = 0x022, 0x010, 0x200


class Stop(Exception):
    pass


class Bus(bytearray):
    """RAM of the image with the register bus and timer mapped onto the fake of tests/fw."""

    def __init__(self, content, fake, watch):
        super().__init__(content)
        self.fake = fake
        self.watch = watch

    def __getitem__(self, key):
        if isinstance(key, slice) and key.start >= len(self):
            if key.start >= TIMER:
                value = {0: self.fake.timer_low, 8: self.fake.fault_cause, 12: self.fake.fault_pc}[key.start - TIMER]()
            else:
                address = (key.start - BUS) >> 2
                value = self.fake.bus_read(address)
                self.watch(address, None)
            return value.to_bytes(4, "little")
        if isinstance(key, slice) and key.stop > len(self):
            raise RuntimeError(f"access outside the RAM at {key.start:08x}")
        return super().__getitem__(key)

    def __setitem__(self, key, value):
        if isinstance(key, slice) and key.start >= len(self):
            if len(value) != 4 or key.start >= TIMER:
                raise RuntimeError(f"illegal store at {key.start:08x}")
            address = (key.start - BUS) >> 2
            self.fake.bus_write(address, int.from_bytes(value, "little"))
            self.watch(address, value)
            return
        super().__setitem__(key, value)


class Marks:
    """Instruction counts at events seen on the bus, and the stop condition."""

    def __init__(self, fake, profile):
        self.fake = fake
        self.profile = profile
        self.events = []
        self.passes = 0

    def __call__(self, address, value):
        if address == RX_STATUS and value is None:
            self.passes += 1
            if self.passes == 1:
                self.mark("first loop pass")
            if self.fake.fake_rx_waiting() == 0 and self.fake.fake_commit_count() >= 2 and not self.fake.fake_held():
                raise Stop
        elif address == DUMP and value is not None and int.from_bytes(value, "little") == 1:
            self.mark("dump hold")
        elif address == COMMIT and value is not None:
            self.mark("commit")
        elif address == DUMP and value is not None:
            self.mark("dump release")
        elif address == 0x025 and value is not None:
            self.mark("frame sent")

    def mark(self, name):
        self.events.append((name, sum(self.profile.values()), dict(self.profile)))


def prepare(fake):
    """A reload with a beam-state record, one integration waiting, an ARP request and a 256-word READ queued."""
    fake.fake_reset()
    fit, sums, stamp, admit, valid, _ = tracking_case()
    record = struct.pack("<4I24i", 0x4B464253, 1, 0x3F, 8192, *([0] * 6 + [0] * 6 + [100 << 16] * 6 + [0] * 6))
    record += struct.pack("<I", zlib.crc32(record))
    flash = fake.fake_flash()
    ctypes.memmove(ctypes.addressof(flash.contents) + 0xFF3000, record, len(record))
    for a in range(6):
        fake.fake_load_bank(a, np.ascontiguousarray(sums[a]).ctypes.data)
    for offset, value in enumerate(stamp[:4]):
        fake.fake_set(0x210 + offset, value | (1 << 31 if offset == 3 else 0))
    for a in range(6):
        fake.fake_set(0x218 + a, stamp[4 + a])
    fake.fake_set(0x017, valid << 8)
    fake.fake_set(0x013, 8192)
    fake.fake_set_waiting(1)
    arp = struct.pack(">HHBBH6s4s6s4s", 1, 0x0800, 6, 4, 1, HOST_MAC, HOST_IP, b"\0" * 6, DEVICE_IP)
    frame = ethernet(arp, 0x0806, destination=b"\xff" * 6)
    fake.fake_rx_push(frame, len(frame))
    frame = udp_frame(request(0x01, 5, 256, struct.pack(">I", 0x200)))
    fake.fake_rx_push(frame, len(frame))


def outcome(fake):
    commits = []
    from conftest import FakeCommit
    for index in range(fake.fake_commit_count()):
        commit = FakeCommit()
        fake.fake_commit(index, ctypes.byref(commit))
        commits.append(bytes(commit))
    weights = [fake.fake_weight(a, b, k) for a in range(6) for b in range(2) for k in range(256)]
    buffer = ctypes.create_string_buffer(2048)
    frames = []
    for index in range(fake.fake_tx_total()):
        length = fake.fake_tx_frame(index, buffer)
        frames.append(buffer.raw[:length])
    return commits, weights, frames


@pytest.fixture(scope="module")
def fake():
    library = fake_library()
    for name in ("bus_read", "timer_low", "fault_cause", "fault_pc"):
        getattr(library, name).restype = ctypes.c_uint32
    library.bus_read.argtypes = [ctypes.c_uint32]
    library.bus_write.argtypes = [ctypes.c_uint32, ctypes.c_uint32]
    return library


def test_image_runs_and_matches_the_host_build(fake, device):
    if not IMAGE.exists():
        pytest.fail(f"{IMAGE} is missing, build it with make firmware")
    elf = Elf(IMAGE)
    size = 65536

    # the image in the instruction-set simulator
    prepare(fake)
    machine = Rv32im(elf, size=size)
    profile = {}
    marks = Marks(fake, profile)
    machine.memory = Bus(machine.memory, fake, marks)
    with pytest.raises(Stop):
        machine.run(limit=20_000_000, profile=profile)
    marks.mark("stop")
    got = outcome(fake)

    # the host build on the same inputs, to the same number of commits
    prepare(fake)
    device.boot()
    for _ in range(50):
        if fake.fake_commit_count() >= len(got[0]) and fake.fake_rx_waiting() == 0:
            break
        device.step()
    expected = outcome(fake)

    assert len(got[0]) >= 2 and got[0] == expected[0]
    assert got[1] == expected[1]
    assert len(got[2]) == 2 and got[2] == expected[2]
    arp, read = got[2]
    assert arp[12:14] == b"\x08\x06" and udp_payload(read, 7000)[10] == 0

    # instructions from the dump's hold to its commit, by function
    names = [name for name, _, _ in marks.events]
    hold = names.index("dump hold")
    start, end = marks.events[hold][2], marks.events[hold + 1][2]
    functions = {}
    for address, count in end.items():
        name = elf.function_at(address) or "?"
        functions[name] = functions.get(name, 0) + count - start.get(address, 0)
    report = BUILD / "fw" / "paths.txt"
    lines = [f"{name}: {count:,} instructions" for name, count, _ in marks.events]
    lines += ["dump hold to commit, by function:"]
    lines += [f"    {name}: {count:,}" for name, count in sorted(functions.items(), key=lambda item: -item[1]) if count]
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
