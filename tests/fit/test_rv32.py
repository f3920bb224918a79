import ctypes
import json
import shutil
import subprocess

import numpy as np
import pytest

from model import closedloop as cl
from model.closedloop import Commit, Fit, Stamp, State, default_config

import wideband
from rv32 import Elf, Rv32im
from test_fit import ALL, BAND, spectrum, tracking_fit

A = 6
N = 256


class Harness(ctypes.Structure):
    _fields_ = [("command", ctypes.c_uint32), ("result", ctypes.c_uint32), ("admit_mask", ctypes.c_uint32),
                ("valid_mask", ctypes.c_uint32), ("apply_frame", ctypes.c_uint32), ("pad", ctypes.c_uint32),
                ("stamp", Stamp), ("commit", Commit), ("state", State),
                ("spectra", ctypes.c_int64 * (A * N * 2)), ("rows", ctypes.c_uint32 * (A * N))]


@pytest.fixture(scope="module")
def simulator():
    assert shutil.which("riscv64-unknown-elf-gcc"), "riscv64-unknown-elf-gcc is missing"
    result = subprocess.run(["make", "-s", "fit-rv32"], cwd=cl.params.ROOT, capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    elf = Elf(cl.params.BUILD / "fit" / "rv32" / "harness.elf")
    address, size = elf.symbols["io"]
    assert size == ctypes.sizeof(Harness), "harness layout differs between C and the test"
    machine = Rv32im(elf)
    machine.memory[address : address + 4] = (1).to_bytes(4, "little")
    machine.run()
    return machine, address


def run_both(simulator, fit, sums, stamp, admit, valid, apply_frame, profile=None):
    """The same update on the host build and on the rv32im build, returning both results and the count."""
    machine, address = simulator
    io = Harness()
    io.command = 2
    io.admit_mask, io.valid_mask, io.apply_frame = admit, valid, apply_frame
    io.stamp.integration, io.stamp.first_frame, io.stamp.frames, io.stamp.valid_mask = stamp[:4]
    io.stamp.ready[:] = stamp[4:]
    ctypes.memmove(ctypes.addressof(io.state), ctypes.addressof(fit.state), ctypes.sizeof(State))
    io.spectra[:] = np.asarray(sums, dtype=np.int64).reshape(-1).tolist()
    machine.memory[address : address + ctypes.sizeof(Harness)] = bytes(io)
    count = machine.run(profile=profile)
    target = Harness.from_buffer_copy(bytes(machine.memory[address : address + ctypes.sizeof(Harness)]))

    for a in range(A):
        fit.measure(a, sums[a])
    commit = Commit()
    stamp_struct = Stamp()
    stamp_struct.integration, stamp_struct.first_frame, stamp_struct.frames, stamp_struct.valid_mask = stamp[:4]
    stamp_struct.ready[:] = stamp[4:]
    result = fit.lib.fit_update(ctypes.byref(fit.state), ctypes.byref(stamp_struct), admit, valid, apply_frame,
                                ctypes.byref(commit))
    rows = np.concatenate([fit.weight_rows(a) for a in range(A)])
    return (result, bytes(fit.state), bytes(commit), rows.tolist()), \
        (target.result, bytes(target.state), bytes(target.commit), list(target.rows)), count


ALLOWANCE = 324_000                       # the specification's F, 5.4 ms at 60 MHz and one instruction a clock
WIDE_BAND = [(k - 95) % N for k in range(191)]


def tracking_case(band=None):
    """A tracking update of six antennas with 1,536 weights, on the band of test_fit or a wider one."""
    rng = np.random.default_rng(21)
    fit = tracking_fit([100.0, 220.5, 37.25, 1000.0, 5.0, 640.75], [0.1, 0.2, 0.3, -0.1, 0.45, 0.0])
    sums = np.stack([spectrum(rng.normal(0, 0.3), rng.normal(0, 0.02), channels=band or BAND, rng=rng)
                     for _ in range(A)])
    return fit, sums, [3, 2000, 2048, ALL] + [2048] * A, ALL, ALL, 4400


def test_tracking_update_is_bit_exact(simulator):
    host, target, count = run_both(simulator, *tracking_case())
    assert host == target
    assert count <= ALLOWANCE


@pytest.mark.wideband
def test_wideband_update_is_bit_exact(simulator):
    host, target, count = run_both(simulator, *tracking_case(WIDE_BAND))
    assert host == target
    assert count <= ALLOWANCE
    assert wideband.update_digest(host) == json.loads(wideband.RECORDED.read_text())["update"]


def test_admission_and_acquisition_are_bit_exact(simulator):
    rng = np.random.default_rng(22)
    fit = tracking_fit([100.0, 220.5, 37.25, 1000.0, 5.0, 640.75], [0.0] * A, admit=ALL & ~(1 << 4))
    sums = np.stack([spectrum(0.2 * a, 0.01 * a, rng=rng) for a in range(A)])
    host, target, _ = run_both(simulator, fit, sums, [3, 2000, 2048, ALL] + [2048] * A, ALL & ~(1 << 4), ALL, 4400)
    assert host == target

    fit = Fit(default_config(integration_length=2048))
    commit = fit.acquire(ALL, 100)
    for step in range(31):
        sums = np.stack([np.zeros((N, 2), dtype=np.int64)] +
                        [spectrum(rng.uniform(-100, 100), rng.uniform(-0.5, 0.5), amplitude=rng.uniform(0, 2e6),
                                  rng=rng) for _ in range(A - 1)])
        stamp = [0, commit["anchor"], 2048, ALL] + [2048] * A
        if step in (0, 16, 30):
            host, target, _ = run_both(simulator, fit, sums, stamp, 1, ALL, commit["anchor"] + 2400)
            assert host == target
            commit = {"anchor": Commit.from_buffer_copy(host[2]).anchor}
        else:
            for a in range(A):
                fit.measure(a, sums[a])
            commit = fit.update(stamp, 1, ALL, commit["anchor"] + 2400)
    assert fit.mode == "track"
