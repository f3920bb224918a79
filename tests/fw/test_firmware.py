import ctypes
import struct
import zlib

import numpy as np
import pytest

from conftest import (DEVICE_IP, DEVICE_MAC, HOST_IP, HOST_MAC, checksum, ethernet, ipv4, reply_fields, request,
                      udp_frame, udp_payload)

READ, WRITE, STREAM = 0x01, 0x02, 0x10
FLASH_ERASE, FLASH_WRITE, FLASH_READ, FLASH_CHECK, BOOT_PRIMARY, SAVE_PRIMARY = 0x20, 0x21, 0x22, 0x23, 0x24, 0x25
MODE, FAULT, FAULT_PC, BOOT_STATE = 0x3F001, 0x3F005, 0x3F006, 0x3F003
INTEGRATION_FRAMES = 0x3F002
RESET_CONTROL, CPU_RESET, BOOT, MAC_HIGH, MAC_LOW, MDIO_POLL = 0x004, 0x005, 0x007, 0x020, 0x021, 0x028
CPU_RESET_KEY, BOOT_KEY = 0x52534554, 0x424F4F54
HOLD = 2


def write(device, sequence, address, *values):
    body = struct.pack(">I", address) + b"".join(struct.pack(">I", v) for v in values)
    return [reply_fields(r) for r in device.exchange(request(WRITE, sequence, len(values), body))]


def read(device, sequence, address, count=1):
    return [reply_fields(r) for r in device.exchange(request(READ, sequence, count, struct.pack(">I", address)))]


def flash_command(device, sequence, command, body, count=0, limit=200000):
    """Request, then steps until the reply arrives."""
    first = device.fake.fake_tx_total()
    device.receive(udp_frame(request(command, sequence, count, body)))
    for _ in range(limit):
        device.step()
        replies = [udp_payload(f, 7000) for f in device.sent(first)]
        replies = [reply_fields(r) for r in replies if r is not None]
        if replies:
            return replies[0]
    raise AssertionError("no reply")


def run_until_idle(device, limit=200000):
    for _ in range(limit):
        device.step()
        if not device.firmware.flash_busy():
            return
    raise AssertionError("flash job never finished")


# START

def test_start_sets_mac_and_mdio_polling(device):
    device.fake.fake_set(0x028, 0x001)
    device.boot()
    assert device.fake.fake_get(0x020) == 0x024B
    assert device.fake.fake_get(0x021) == 0x46534300
    assert device.fake.fake_get(0x028) == 0x100
    assert device.fake.fake_watchdog_writes() > 0
    before = device.fake.fake_watchdog_writes()
    device.step(3)
    assert device.fake.fake_watchdog_writes() >= before + 3


def test_start_waits_for_a_busy_flash(device):
    # a restart in the middle of an erase finds the part busy, and it ignores every read until it is done
    mac = bytes.fromhex("02AABBCCDDEE")
    device.write_flash(0xFF2000, settings_record(mac, bytes([10, 0, 0, 5]), bytes([255, 255, 255, 0]), 3))
    device.fake.fake_set_flash_busy_now(200)
    device.boot()
    assert device.fake.fake_flash_busy_commands() == 0
    assert device.fake.fake_get(0x020) == 0x02AA and device.fake.fake_get(0x021) == 0xBBCCDDEE
    assert device.fake.fake_get(0x028) == 0x103
    assert device.fake.fake_watchdog_writes() >= 200


def test_fault_registers_reported(device):
    device.fake.fake_set_fault(4, 0x1234)
    device.boot()
    reply = read(device, 1, FAULT, 2)[0]
    assert reply["status"] == 0
    assert struct.unpack(">III", reply["body"]) == (FAULT, 4, 0x1234)


# ARP, ICMP, IPV4

def test_arp_reply(device):
    device.boot()
    arp = struct.pack(">HHBBH6s4s6s4s", 1, 0x0800, 6, 4, 1, HOST_MAC, HOST_IP, b"\0" * 6, DEVICE_IP)
    device.receive(ethernet(arp, 0x0806, destination=b"\xff" * 6))
    device.step()
    frames = device.sent()
    assert len(frames) == 1
    frame = frames[0]
    assert frame[:6] == HOST_MAC and frame[6:12] == DEVICE_MAC and frame[12:14] == b"\x08\x06"
    oper, sender_mac, sender_ip, target_mac, target_ip = struct.unpack(">6xH6s4s6s4s", frame[14:42])
    assert (oper, sender_mac, sender_ip, target_mac, target_ip) == (2, DEVICE_MAC, DEVICE_IP, HOST_MAC, HOST_IP)


def test_arp_for_another_address_ignored(device):
    device.boot()
    arp = struct.pack(">HHBBH6s4s6s4s", 1, 0x0800, 6, 4, 1, HOST_MAC, HOST_IP, b"\0" * 6, bytes([192, 168, 10, 9]))
    device.receive(ethernet(arp, 0x0806, destination=b"\xff" * 6))
    device.step()
    assert device.sent() == []


def test_icmp_echo(device):
    device.boot()
    data = bytes(range(37))
    echo = struct.pack(">BBHHH", 8, 0, 0, 0x1234, 7) + data
    echo = echo[:2] + struct.pack(">H", ~checksum(echo) & 0xFFFF) + echo[4:]
    device.receive(ethernet(ipv4(echo, 1), 0x0800))
    device.step()
    frames = device.sent()
    assert len(frames) == 1
    frame = frames[0]
    ip = frame[14:34]
    assert frame[:6] == HOST_MAC and checksum(ip) == 0xFFFF
    assert ip[12:16] == DEVICE_IP and ip[16:20] == HOST_IP
    reply = frame[34:34 + len(echo)]
    assert reply[0] == 0 and checksum(reply) == 0xFFFF and reply[4:] == echo[4:]


def test_ip_header_checks(device):
    device.boot()
    payload = request(READ, 1, 1, struct.pack(">I", 0))
    udp = struct.pack(">HHHH", 50000, 7000, 8 + len(payload), 0) + payload
    bad = bytearray(ethernet(ipv4(udp, 17), 0x0800))
    bad[24] ^= 1
    for frame in (bytes(bad), udp_frame(payload, flags=0x2000), udp_frame(payload, options=b"\x01\x01\x01\x00"),
                  udp_frame(payload, destination=bytes([192, 168, 10, 3]))):
        device.receive(frame)
        device.step()
    assert device.sent() == []
    assert len(device.exchange(payload)) == 1


def udp_with_checksum(payload, error=0):
    udp = struct.pack(">HHHH", 50000, 7000, 8 + len(payload), 0) + payload
    pseudo = HOST_IP + DEVICE_IP + struct.pack(">BBH", 0, 17, len(udp))
    value = (~checksum(pseudo + udp) & 0xFFFF) ^ error
    udp = udp[:6] + struct.pack(">H", value or 0xFFFF) + udp[8:]
    return ethernet(ipv4(udp, 17), 0x0800)


def test_udp_checksum_checked_when_present(device):
    device.boot()
    device.receive(udp_with_checksum(request(WRITE, 1, 1, struct.pack(">II", 0x0F0, 0x1234)), error=0x0100))
    device.step()
    assert device.sent() == [] and device.fake.fake_get(0x0F0) == 0
    device.receive(udp_with_checksum(request(WRITE, 2, 1, struct.pack(">II", 0x0F0, 0x1234))))
    device.step()
    assert len(device.sent()) == 1 and device.fake.fake_get(0x0F0) == 0x1234


# REQUESTS

def test_read_write_and_retry(device):
    device.boot()
    assert write(device, 10, 0x012, 17)[0]["status"] == 0
    assert device.fake.fake_get(0x012) == 17
    replies = read(device, 11, 0x012, 2)
    assert replies[0]["status"] == 0 and replies[0]["count"] == 2
    assert struct.unpack(">III", replies[0]["body"]) == (0x012, 17, 208334)

    # a retried WRITE of COMMIT acts once and gets the kept reply
    assert write(device, 12, MODE, HOLD)[0]["status"] == 0
    first = write(device, 13, 0x010, 1)
    again = write(device, 13, 0x010, 1)
    assert first == again and first[0]["status"] == 0
    assert device.fake.fake_commit_count() == 1
    assert write(device, 14, 0x010, 1)[0]["status"] == 0
    assert device.fake.fake_commit_count() == 2


def test_bad_magic_and_version(device):
    device.boot()
    assert device.exchange(request(READ, 1, 1, struct.pack(">I", 0), magic=0x4B47)) == []
    reply = reply_fields(device.exchange(request(READ, 2, 1, struct.pack(">I", 0), version=2))[0])
    assert reply["status"] == 1
    reply = reply_fields(device.exchange(request(0x7F, 3, 1, struct.pack(">I", 0)))[0])
    assert reply["status"] == 1


def test_short_datagram_status_2(device):
    device.boot()
    reply = reply_fields(device.exchange(request(READ, 1, 1, b"\0\0"))[0])
    assert reply["status"] == 2
    reply = reply_fields(device.exchange(request(WRITE, 2, 2, struct.pack(">II", 0x012, 5)))[0])
    assert reply["status"] == 2 and device.fake.fake_get(0x012) == 0
    reply = reply_fields(device.exchange(request(READ, 3, 257, struct.pack(">I", 0)))[0])
    assert reply["status"] == 2


def test_address_and_ownership(device):
    device.boot()
    assert read(device, 1, 0x180)[0]["status"] == 3
    reply = write(device, 2, 0x0FD, 1, 2, 3)[0]
    assert reply["status"] == 0
    reply = write(device, 3, 0x17F, 1, 2)[0]
    assert reply["status"] == 3 and struct.unpack(">I", reply["body"])[0] == 0x180
    # tracking owns the commit registers, hold gives them to the host
    assert write(device, 4, 0x010, 1)[0]["status"] == 5
    assert write(device, 5, 0x10000, 0x10000)[0]["status"] == 5
    assert write(device, 6, 0x040, 0x9F)[0]["status"] == 5
    assert write(device, 7, MODE, 3)[0]["status"] == 2
    assert write(device, 8, 0x3F002, 100)[0]["status"] == 2
    assert write(device, 9, MODE, HOLD)[0]["status"] == 0
    assert write(device, 10, 0x10000 + 256, 0x10000)[0]["status"] == 0


def test_refused_access_reports_status_5(device):
    device.boot()
    write(device, 1, MODE, HOLD)
    # the fake refuses a write to the active bank (bank 0 at start) with ERROR.weight_refused
    reply = write(device, 2, 0x10000, 0x10000, 0x10000)[0]
    assert reply["status"] == 5 and struct.unpack(">I", reply["body"])[0] == 0x10000


def test_host_port_resets_and_station_address_owned(device):
    device.boot()
    refused = ((RESET_CONTROL, 0x4), (RESET_CONTROL, 0x8), (RESET_CONTROL, 0x10D), (MAC_HIGH, 0x0A00),
               (MAC_LOW, 0x1))
    for sequence, (address, value) in enumerate(refused, 1):
        assert write(device, sequence, address, value)[0]["status"] == 5, (hex(address), hex(value))
    assert device.fake.fake_get(RESET_CONTROL) == 0
    assert (device.fake.fake_get(MAC_HIGH), device.fake.fake_get(MAC_LOW)) == (0x024B, 0x46534300)
    assert write(device, 10, RESET_CONTROL, 0x3F03)[0]["status"] == 0
    assert device.fake.fake_get(RESET_CONTROL) == 0x3F03


def test_host_boot_write_refused(device):
    device.boot()
    assert flash_command(device, 1, FLASH_ERASE, struct.pack(">I", 0x800000))["status"] == 0
    assert device.firmware.flash_busy()
    assert write(device, 2, BOOT, BOOT_KEY)[0]["status"] == 5
    run_until_idle(device)
    assert write(device, 3, BOOT, BOOT_KEY)[0]["status"] == 5
    assert device.fake.fake_boot_writes() == 0


def test_cpu_reset_answered_first_and_not_repeated(device):
    device.boot()
    first = device.fake.fake_tx_total()
    reply = write(device, 1, CPU_RESET, CPU_RESET_KEY)
    assert reply[0]["status"] == 0
    assert device.fake.fake_cpu_reset_writes() == 1 and device.fake.fake_cpu_reset_after() == first + 1
    device.boot(warm=True)
    assert write(device, 1, CPU_RESET, CPU_RESET_KEY) == reply
    assert device.fake.fake_cpu_reset_writes() == 1


def test_retry_after_cpu_reset_acts_once(device):
    device.boot()
    assert write(device, 1, MODE, HOLD)[0]["status"] == 0
    first = write(device, 2, 0x010, 1)
    assert first[0]["status"] == 0 and device.fake.fake_commit_count() == 1
    device.boot(warm=True)
    assert write(device, 2, 0x010, 1) == first
    assert device.fake.fake_commit_count() == 1
    assert write(device, 3, 0x010, 1)[0]["status"] == 0
    assert device.fake.fake_commit_count() == 2


def test_damaged_kept_reply_not_used(device):
    device.boot()
    assert write(device, 1, MODE, HOLD)[0]["status"] == 0
    assert write(device, 2, 0x010, 1)[0]["status"] == 0
    # a store into the kept reply before the cpu_rst, and the retry is executed again
    reply = bytearray(ctypes.string_at(device.firmware.net_kept(), device.firmware.net_kept_bytes()))
    reply[40] ^= 0x01
    ctypes.memmove(device.firmware.net_kept(), bytes(reply), len(reply))
    device.boot(warm=True)
    assert write(device, 2, 0x010, 1)[0]["status"] == 0
    assert device.fake.fake_commit_count() == 2


@pytest.mark.parametrize("refill", [0, 1])
def test_request_dropped_across_receive_reset(device, refill):
    device.boot()
    values = [0x11111111 * (n + 1) for n in range(8)]
    body = struct.pack(">I", 0x0F0) + b"".join(struct.pack(">I", v) for v in values)
    # eth_rx_rst after 16 window reads, in the middle of the values, with or without a frame of the same length
    # waiting after it
    device.fake.fake_rx_reset_after(16, refill)
    assert device.exchange(request(WRITE, 1, 8, body)) == []
    assert [device.fake.fake_get(0x0F0 + n) for n in range(8)] == [0] * 8
    assert device.fake.fake_rx_reset_seen() == 0
    assert device.fake.fake_rx_waiting() == 0
    assert write(device, 2, 0x0F0, *values)[0]["status"] == 0
    assert [device.fake.fake_get(0x0F0 + n) for n in range(8)] == values


# STREAM

def load_integration(device, rng, integration=7):
    sums = rng.integers(-(1 << 35), 1 << 35, size=(6, 256, 2), dtype=np.int64)
    for a in range(6):
        device.fake.fake_load_bank(a, np.ascontiguousarray(sums[a]).ctypes.data)
    device.fake.fake_set(0x210, integration)
    device.fake.fake_set(0x211, 1000)
    device.fake.fake_set(0x212, 8192)
    device.fake.fake_set(0x213, (1 << 31) | 0x3F)
    for a in range(6):
        device.fake.fake_set(0x218 + a, 8000 + a)
    device.fake.fake_set(0x01B, 42)
    device.fake.fake_set_waiting(1)
    return sums


def test_stream_packets_equal_dumped_sums(device):
    device.boot()
    write(device, 1, MODE, HOLD)
    body = HOST_IP + struct.pack(">HBB", 6000, 0b100101, 0)
    reply = reply_fields(device.exchange(request(STREAM, 2, 0, body))[0])
    assert reply["status"] == 0 and reply["body"] == body
    sums = load_integration(device, np.random.default_rng(3))
    first = device.fake.fake_tx_total()
    device.step()
    assert device.fake.fake_held() == 0
    packets = [udp_payload(f, 7001) for f in device.sent(first)]
    packets = [p for p in packets if p is not None]
    assert len(packets) == 12
    for index, packet in enumerate(packets):
        magic, version, antenna, sequence, integration, first_frame, frames, ready = struct.unpack(
            ">HBBIIIII", packet[:24])
        valid, admit, channel, channels, seconds = struct.unpack(">BBBBI", packet[24:32])
        assert (magic, version, sequence, integration, first_frame, frames) == (0x4B58, 1, index, 7, 1000, 8192)
        assert antenna == [0, 2, 5][index // 4] and ready == 8000 + antenna
        assert (valid, channel, channels, seconds) == (0x3F, 64 * (index % 4), 64, 42)
        values = np.frombuffer(packet[32:], dtype=">i8").reshape(64, 2)
        assert np.array_equal(values, sums[antenna, channel:channel + 64])


def test_stream_skipped_when_stamp_changes(device):
    device.boot()
    write(device, 1, MODE, HOLD)
    device.exchange(request(STREAM, 2, 0, HOST_IP + struct.pack(">HBB", 6000, 1, 0)))
    load_integration(device, np.random.default_rng(4))
    # the stamp moves on during the read of the bank, as it would in a dump without a hold
    device.fake.fake_change_stamp_after(100, 8)
    first = device.fake.fake_tx_total()
    device.step()
    assert [p for p in (udp_payload(f, 7001) for f in device.sent(first)) if p is not None] == []
    device.exchange(request(STREAM, 3, 0, HOST_IP + struct.pack(">HBB", 6000, 1, 0)))
    load_integration(device, np.random.default_rng(5), integration=9)
    first = device.fake.fake_tx_total()
    device.step()
    packets = [p for p in (udp_payload(f, 7001) for f in device.sent(first)) if p is not None]
    assert [struct.unpack(">I", p[4:8])[0] for p in packets] == [4, 5, 6, 7]


def test_stream_skipped_without_room(device):
    device.boot()
    write(device, 1, MODE, HOLD)
    device.exchange(request(STREAM, 2, 0, HOST_IP + struct.pack(">HBB", 6000, 2, 0)))
    load_integration(device, np.random.default_rng(6))
    device.fake.fake_set_tx_room(0)
    first = device.fake.fake_tx_total()
    device.step()
    assert device.fake.fake_tx_total() == first and device.fake.fake_held() == 0
    device.fake.fake_set_tx_room(1)
    load_integration(device, np.random.default_rng(7), integration=8)
    device.step()
    packets = [p for p in (udp_payload(f, 7001) for f in device.sent(first)) if p is not None]
    assert [struct.unpack(">I", p[4:8])[0] for p in packets] == [4, 5, 6, 7]


# FLASH

def test_flash_erase_write_read_check(device):
    device.boot()
    device.write_flash(0xFF0000, b"\x50\x53\x46\x4b" + b"\0" * 12)
    reply = flash_command(device, 1, FLASH_ERASE, struct.pack(">I", 0x800000))
    assert reply["status"] == 0
    # a second flash command waits for the first
    busy = reply_fields(device.exchange(request(FLASH_ERASE, 2, 0, struct.pack(">I", 0x810000)))[0])
    assert busy["status"] == 4
    run_until_idle(device)
    erases = (device.fake.fake_erases.argtypes, None)[1]
    assert device.flash(0xFF0000, 4) == b"\xff" * 4

    page = bytes((7 * n + 3) & 0xFF for n in range(256))
    reply = flash_command(device, 3, FLASH_WRITE, struct.pack(">I", 0x800100) + page, count=256)
    assert reply["status"] == 0
    run_until_idle(device)
    assert device.flash(0x800100, 256) == page

    reply = flash_command(device, 4, FLASH_READ, struct.pack(">I", 0x8000F0), count=300)
    assert reply["status"] == 0 and reply["count"] == 300
    assert reply["body"][4:] == b"\xff" * 16 + page + b"\xff" * 28

    reply = flash_command(device, 5, FLASH_CHECK, struct.pack(">II", 0x800000, 70000))
    assert reply["status"] == 0
    assert struct.unpack(">I", reply["body"])[0] == zlib.crc32(device.flash(0x800000, 70000))
    assert device.fake.fake_flash_writes_ignored() == 0
    del erases


def test_flash_address_rules(device):
    device.boot()
    # both copies of this image, the rest of the protected half, the area above the slot and the jump command
    refused = ((FLASH_ERASE, 0x000000, 0), (FLASH_ERASE, 0x300000, 0), (FLASH_ERASE, 0x7F0000, 0),
               (FLASH_ERASE, 0x801000, 0), (FLASH_ERASE, 0xC00000, 0), (FLASH_ERASE, 0xFF0000, 0),
               (FLASH_WRITE, 0x400000, 256), (FLASH_WRITE, 0x7FFF00, 256), (FLASH_WRITE, 0xC00000, 256),
               (FLASH_WRITE, 0xFFFF00, 256), (FLASH_READ, 0xBFFF00, 512), (FLASH_READ, 0x2FFF00, 16))
    for sequence, (command, address, count) in enumerate(refused, 1):
        body = struct.pack(">I", address) + (bytes(count) if command == FLASH_WRITE else b"")
        reply = reply_fields(device.exchange(request(command, sequence, count, body))[0])
        assert reply["status"] == 3, (hex(command), hex(address))
    assert device.flash(0, 0x800000) == b"\xff" * 0x800000
    reply = reply_fields(device.exchange(request(FLASH_WRITE, 20, 255, struct.pack(">I", 0x800000) + bytes(255)))[0])
    assert reply["status"] == 2
    reply = reply_fields(device.exchange(request(FLASH_CHECK, 21, 0, struct.pack(">II", 0x800000, 0x400001)))[0])
    assert reply["status"] == 2


def test_save_primary_and_boot_primary(device):
    device.boot()
    image = bytes((n * 13 + 1) & 0xFF for n in range(5000))
    device.write_flash(0x800000, image)
    device.write_flash(0xFF1000, b"\0\0")
    crc = zlib.crc32(image)
    reply = flash_command(device, 1, SAVE_PRIMARY, struct.pack(">III", len(image), crc ^ 1, 3))
    assert reply["status"] == 6
    assert device.flash(0xFF0000, 4) == b"\xff" * 4
    reply = flash_command(device, 2, SAVE_PRIMARY, struct.pack(">III", len(image), crc, 3))
    assert reply["status"] == 0
    assert struct.unpack("<IIII", device.flash(0xFF0000, 16)) == (0x4B465350, len(image), crc, 3)
    assert device.flash(0xFF1000, 2) == b"\xff\xff"

    assert device.fake.fake_boot_writes() == 0
    first = device.fake.fake_tx_total()
    replies = device.exchange(request(BOOT_PRIMARY, 3))
    assert reply_fields(replies[0])["status"] == 0
    assert device.fake.fake_boot_writes() == 1
    assert device.fake.fake_boot_after() == first + 1


def test_boot_primary_drain_is_bounded(device):
    # eth_tx_rst holds TX_STATUS at 0, so the drain must end without room
    device.boot()
    device.fake.fake_set_tx_room_after(3000000)
    device.receive(udp_frame(request(BOOT_PRIMARY, 1)))
    device.step()
    assert device.fake.fake_boot_writes() == 1 and device.fake.fake_boot_room() == 0


def test_boot_written_once(device):
    # a BOOT write that left the device running (refused, ERROR.flash_refused) is not repeated by the next request
    device.boot()
    assert reply_fields(device.exchange(request(BOOT_PRIMARY, 1))[0])["status"] == 0
    assert device.fake.fake_boot_writes() == 1
    assert read(device, 2, 0)[0]["status"] == 0
    assert device.fake.fake_boot_writes() == 1


def test_boot_primary_marks_an_attempt(device):
    # two failed attempts keep the fallback, and the host's reload is counted as a third
    primary_record(device)
    device.write_flash(0xFF1000, b"\0\0")
    device.boot()
    assert device.fake.fake_boot_writes() == 0
    assert reply_fields(device.exchange(request(BOOT_PRIMARY, 1))[0])["status"] == 0
    assert device.fake.fake_boot_writes() == 1
    assert device.flash(0xFF1000, 4) == b"\0\0\0\xff"


def test_boot_primary_from_the_primary_marks_nothing(device):
    device.fake.fake_set(0x001, 1 << 16)
    device.write_flash(0xFF1000, b"\0")
    device.boot()
    assert reply_fields(device.exchange(request(BOOT_PRIMARY, 1))[0])["status"] == 0
    assert device.fake.fake_boot_writes() == 1
    assert device.flash(0xFF1000, 2) == b"\0\xff"


def test_boot_primary_busy_during_flash_job(device):
    device.boot()
    device.receive(udp_frame(request(FLASH_CHECK, 1, 0, struct.pack(">II", 0x800000, 1 << 20))))
    device.step()
    reply = reply_fields(device.exchange(request(BOOT_PRIMARY, 2))[0])
    assert reply["status"] == 4 and device.fake.fake_boot_writes() == 0


# BOOT RECORD

def primary_record(device, length=1000):
    device.write_flash(0xFF0000, struct.pack("<IIII", 0x4B465350, length, 0, 1))


def test_boot_without_record_stays(device):
    device.boot()
    assert device.fake.fake_boot_writes() == 0
    assert struct.unpack(">II", read(device, 1, BOOT_STATE)[0]["body"])[1] == 0


def test_boot_marks_an_attempt_and_reloads(device):
    primary_record(device)
    device.boot()
    assert device.fake.fake_boot_writes() == 1
    assert device.flash(0xFF1000, 2) == b"\x00\xff"


def test_boot_after_one_failure_tries_again(device):
    primary_record(device)
    device.write_flash(0xFF1000, b"\x00\x00")
    device.write_flash(0xFF1000 + 2048, b"\x00")
    device.boot()
    assert device.fake.fake_boot_writes() == 1
    assert device.flash(0xFF1000, 3) == b"\x00\x00\x00"


def test_boot_after_two_failures_stays(device):
    primary_record(device)
    device.write_flash(0xFF1000, b"\x00\x00")
    device.boot()
    assert device.fake.fake_boot_writes() == 0
    state = struct.unpack(">II", read(device, 1, BOOT_STATE)[0]["body"])[1]
    assert state == 1


def test_primary_marks_success(device):
    device.fake.fake_set(0x001, 1 << 16)
    device.write_flash(0xFF1000, b"\x00\x00\x00")
    device.write_flash(0xFF1000 + 2048, b"\x00\xff")
    device.boot()
    device.step()
    assert device.flash(0xFF1000 + 2048, 3) == b"\x00\xff\xff"
    device.fake.fake_set(0x002, 0x83)
    device.step()
    assert device.flash(0xFF1000 + 2048, 3) == b"\x00\xff\x00"
    assert struct.unpack(">II", read(device, 1, BOOT_STATE)[0]["body"])[1] & 0xFF == 2


# SETTINGS

def settings_record(mac, address, netmask, phy=0):
    record = struct.pack(">I6s4s4sB", 0x4B465332, mac, address, netmask, phy)
    return record + struct.pack(">I", zlib.crc32(record))


def test_settings_sector_read(device):
    mac = bytes.fromhex("02AABBCCDDEE")
    address = bytes([10, 0, 0, 5])
    device.write_flash(0xFF2000, settings_record(mac, address, bytes([255, 255, 255, 0]), 17))
    device.boot()
    assert device.fake.fake_get(0x020) == 0x02AA and device.fake.fake_get(0x021) == 0xBBCCDDEE
    assert device.fake.fake_get(0x028) == 0x111
    replies = device.exchange(request(READ, 1, 1, struct.pack(">I", 0)), destination=address)
    assert len(replies) == 1


def test_settings_with_bad_crc_ignored(device):
    record = bytearray(settings_record(bytes.fromhex("02AABBCCDDEE"), bytes([10, 0, 0, 5]), bytes(4)))
    record[-1] ^= 1
    device.write_flash(0xFF2000, bytes(record))
    device.boot()
    assert device.fake.fake_get(0x020) == 0x024B
    assert len(device.exchange(request(READ, 1, 1, struct.pack(">I", 0)))) == 1


# BEAM STATE

def test_beam_state_survives_a_reload(device):
    device.boot()
    for a in range(6):
        device.fake.fake_set(0x102 + 16 * a, 5 << 16)
        device.fake.fake_set(0x104 + 16 * a, ((100 + a) << 16) + 0x4000)
        device.fake.fake_set(0x105 + 16 * a, 0x1000 * a)
    assert write(device, 1, 0x3F002, 16384)[0]["status"] == 0
    run_until_idle(device)
    record = struct.unpack("<4I6i6I6i6II", device.flash(0xFF3000, 116))
    assert record[0] == 0x4B464253 and record[3] == 16384
    assert record[4:10] == (5 << 16,) * 6 and record[16:22] == tuple(((100 + a) << 16) + 0x4000 for a in range(6))
    assert record[-1] == zlib.crc32(device.flash(0xFF3000, 112))

    # a reload resets the kept registers and the RAM, and the record brings them back
    for a in range(6):
        for offset in range(6):
            device.fake.fake_set(0x100 + 16 * a + offset, 0)
    device.fake.fake_set(0x013, 208334)
    commits = device.fake.fake_commit_count()
    device.boot()
    assert struct.unpack(">II", read(device, 2, 0x3F002)[0]["body"])[1] == 16384
    assert [device.fake.fake_get(0x104 + 16 * a) for a in range(6)] == [((100 + a) << 16) + 0x4000 for a in range(6)]
    assert [device.fake.fake_get(0x105 + 16 * a) for a in range(6)] == [0x1000 * a for a in range(6)]
    commit = device.commits()[commits]
    assert list(commit.delay) == [105 + a for a in range(6)]
    assert (commit.admit_set, commit.admit_clear, commit.length) == (0, 0x3F, 16384)
    assert struct.unpack(">II", read(device, 3, MODE)[0]["body"])[1] == 0

    # the next save goes to the other sector with the next sequence number
    assert write(device, 4, 0x3F002, 8192)[0]["status"] == 0
    run_until_idle(device)
    second = struct.unpack("<4I", device.flash(0xFF4000, 16))
    assert second[0] == 0x4B464253 and second[1] == record[1] + 1 and second[3] == 8192


def test_beam_record_sequence_after_cpu_reset(device):
    device.boot()
    assert write(device, 1, INTEGRATION_FRAMES, 16384)[0]["status"] == 0
    run_until_idle(device)
    assert write(device, 2, INTEGRATION_FRAMES, 12000)[0]["status"] == 0
    run_until_idle(device)
    device.boot(warm=True)
    assert write(device, 3, INTEGRATION_FRAMES, 8192)[0]["status"] == 0
    run_until_idle(device)
    # the newest record replaces the older of the two
    headers = [struct.unpack("<II", device.flash(base, 8)) for base in (0xFF3000, 0xFF4000)]
    assert headers == [(0x4B464253, 3), (0x4B464253, 2)]
    device.fake.fake_set(0x013, 208334)
    device.boot()
    assert struct.unpack(">II", read(device, 4, INTEGRATION_FRAMES)[0]["body"])[1] == 8192


def test_beam_record_queued_during_a_save(device):
    device.boot()
    assert write(device, 1, INTEGRATION_FRAMES, 16384)[0]["status"] == 0
    device.step(2)
    assert device.firmware.flash_busy()
    assert write(device, 2, INTEGRATION_FRAMES, 12000)[0]["status"] == 0
    run_until_idle(device)
    device.step()
    run_until_idle(device)
    # each record is whole and valid, the second in the other sector
    for base, sequence, frames in ((0xFF3000, 1, 16384), (0xFF4000, 2, 12000)):
        magic, found, _, length = struct.unpack("<4I", device.flash(base, 16))
        assert (magic, found, length) == (0x4B464253, sequence, frames)
        assert struct.unpack("<I", device.flash(base + 112, 4))[0] == zlib.crc32(device.flash(base, 112))


def test_cpu_reset_keeps_mode_and_integration(device):
    device.boot()
    write(device, 1, MODE, HOLD)
    write(device, 2, 0x3F002, 12000)
    device.boot(warm=True)
    assert struct.unpack(">III", read(device, 3, MODE, 2)[0]["body"])[1:] == (HOLD, 12000)
