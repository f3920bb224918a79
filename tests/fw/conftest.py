import ctypes
import itertools
import pathlib
import shutil
import struct
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
if str(ROOT) not in sys.path:
    sys.path.insert(0, str(ROOT))
from model.params import BUILD  # noqa: E402

HOST = BUILD / "fw" / "host"

DEVICE_MAC = bytes.fromhex("024B46534300")
DEVICE_IP = bytes([192, 168, 10, 2])
HOST_MAC = bytes.fromhex("0A0000000001")
HOST_IP = bytes([192, 168, 10, 1])
HOST_PORT = 50000
KEPT_BYTES = 20

_fake = None
_copies = itertools.count()


class FakeCommit(ctypes.Structure):
    _fields_ = [("frame", ctypes.c_uint32), ("value", ctypes.c_uint32), ("delay", ctypes.c_uint32 * 6),
                ("admit_set", ctypes.c_uint32), ("admit_clear", ctypes.c_uint32), ("anchor", ctypes.c_uint32),
                ("length", ctypes.c_uint32), ("bank", ctypes.c_uint32), ("transmitted", ctypes.c_uint32)]


def fake_library():
    global _fake
    if _fake is None:
        subprocess.run(["make", "-s", "fw-host", "fit-lib"], cwd=ROOT, check=True, capture_output=True)
        _fake = ctypes.CDLL(str(HOST / "libfake.so"), mode=ctypes.RTLD_GLOBAL)
        _fake.fake_flash.restype = ctypes.POINTER(ctypes.c_uint8)
        _fake.fake_get.restype = ctypes.c_uint32
        _fake.fake_weight.restype = ctypes.c_uint32
        _fake.fake_load_bank.argtypes = [ctypes.c_uint32, ctypes.c_void_p]
        _fake.fake_rx_push.argtypes = [ctypes.c_char_p, ctypes.c_uint32]
    return _fake


def checksum(data):
    if len(data) % 2:
        data += b"\0"
    total = sum(struct.unpack(f">{len(data) // 2}H", data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def ipv4(payload, protocol, source=HOST_IP, destination=DEVICE_IP, flags=0x4000, options=b""):
    length = 20 + len(options) + len(payload)
    header = struct.pack(">BBHHHBBH4s4s", 0x45 + len(options) // 4, 0, length, 1, flags, 64, protocol, 0, source,
                         destination) + options
    header = header[:10] + struct.pack(">H", ~checksum(header) & 0xFFFF) + header[12:]
    return header + payload


def ethernet(payload, kind, destination=DEVICE_MAC, source=HOST_MAC):
    return destination + source + struct.pack(">H", kind) + payload


def udp_frame(payload, port=7000, source_port=HOST_PORT, **options):
    udp = struct.pack(">HHHH", source_port, port, 8 + len(payload), 0) + payload
    return ethernet(ipv4(udp, 17, **options), 0x0800)


def request(command, sequence, count=0, body=b"", magic=0x4B46, version=1):
    return struct.pack(">HBBIHBB", magic, version, command, sequence, count, 0, 0) + body


class Device:
    """One boot of the host build of the firmware against the fake bus."""

    def __init__(self, fake, folder):
        self.fake = fake
        self.folder = folder
        self.firmware = None

    def boot(self, warm=False, kept=None):
        reply = None
        if warm and self.firmware is not None:
            if kept is None:
                kept = ctypes.string_at(self.firmware.beam_kept(), KEPT_BYTES)
            reply = ctypes.string_at(self.firmware.net_kept(), self.firmware.net_kept_bytes())
        copy = self.folder / f"libfirmware{next(_copies)}.so"
        shutil.copy(HOST / "libfirmware.so", copy)
        self.firmware = ctypes.CDLL(str(copy))
        self.firmware.beam_kept.restype = ctypes.c_void_p
        self.firmware.beam_state.restype = ctypes.c_void_p
        self.firmware.net_kept.restype = ctypes.c_void_p
        if kept is not None:
            ctypes.memmove(self.firmware.beam_kept(), kept, KEPT_BYTES)
        if reply is not None:
            ctypes.memmove(self.firmware.net_kept(), reply, len(reply))
        self.firmware.firmware_init()
        return self

    def step(self, count=1):
        for _ in range(count):
            self.firmware.firmware_step()

    def receive(self, frame):
        assert self.fake.fake_rx_push(frame, len(frame))

    def sent(self, first=0):
        frames = []
        buffer = ctypes.create_string_buffer(2048)
        for index in range(first, min(self.fake.fake_tx_total(), 64)):
            length = self.fake.fake_tx_frame(index, buffer)
            frames.append(buffer.raw[:length])
        return frames

    def exchange(self, payload, steps=1, **options):
        """Sends one request and returns the UDP payloads of the replies on port 7000."""
        first = self.fake.fake_tx_total()
        self.receive(udp_frame(payload, **options))
        self.step(steps)
        return [reply for reply in (udp_payload(f, 7000) for f in self.sent(first)) if reply is not None]

    def flash(self, address, length):
        pointer = self.fake.fake_flash()
        return ctypes.string_at(ctypes.addressof(pointer.contents) + address, length)

    def write_flash(self, address, data):
        pointer = self.fake.fake_flash()
        ctypes.memmove(ctypes.addressof(pointer.contents) + address, data, len(data))

    def commits(self):
        result = []
        for index in range(self.fake.fake_commit_count()):
            commit = FakeCommit()
            self.fake.fake_commit(index, ctypes.byref(commit))
            result.append(commit)
        return result


def udp_payload(frame, source_port):
    if len(frame) < 42 or frame[12:14] != b"\x08\x00" or frame[23] != 17:
        return None
    if struct.unpack(">H", frame[34:36])[0] != source_port:
        return None
    length = struct.unpack(">H", frame[38:40])[0]
    return frame[42:34 + length]


def reply_fields(reply):
    magic, version, command, sequence, count, status, _ = struct.unpack(">HBBIHBB", reply[:12])
    return {"magic": magic, "command": command, "sequence": sequence, "count": count, "status": status,
            "body": reply[12:]}


@pytest.fixture
def device(tmp_path):
    fake = fake_library()
    fake.fake_reset()
    return Device(fake, tmp_path)


def pytest_configure(config):
    config.addinivalue_line("markers", "wideband: marker of the fit tests whose helpers test_rv32_image.py imports")
