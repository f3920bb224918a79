import ctypes

import numpy as np
import pytest

from model import closedloop as cl
from model.closedloop import Commit, Fit, Stamp, default_config

from lockstep import Lockstep
from test_fit import ALL, spectrum, tracking_fit

A = 6
N = 256


@pytest.fixture(autouse=True)
def reference(host_library):
    assert isinstance(host_library, Lockstep), "run with FIT_REFERENCE_LIBRARY set (make fit-compare)"
    return host_library


def spectra(rng, count):
    """Cross-spectra of many kinds: signals, noise, 36-bit extremes, small, huge and sparse values."""
    for index in range(count):
        kind = index % 8
        if kind == 0:
            yield spectrum(rng.uniform(-128, 128), rng.uniform(-0.5, 0.5), amplitude=rng.uniform(1e3, 3e9),
                           noise=rng.uniform(0, 1e8), rng=rng)
        elif kind == 1:
            low = int(rng.integers(0, 200))
            yield spectrum(rng.uniform(-5, 5), rng.uniform(-0.5, 0.5), channels=range(low, low + int(rng.integers(1, 56))),
                           rng=rng)
        elif kind == 2:
            yield rng.integers(-(1 << 35), 1 << 35, size=(N, 2))
        elif kind == 3:
            yield rng.integers(-(1 << 14), 1 << 14, size=(N, 2))
        elif kind == 4:
            yield rng.integers(-(1 << 50), 1 << 50, size=(N, 2))
        elif kind == 5:
            values = np.zeros((N, 2), dtype=np.int64)
            values[rng.integers(0, N, size=3), rng.integers(0, 2, size=3)] = -(1 << int(rng.integers(0, 40)))
            yield values
        elif kind == 6:
            values = rng.integers(-3, 4, size=(N, 2)) << int(rng.integers(0, 34))
            yield values
        else:
            yield spectrum(0, 0, amplitude=0, noise=rng.uniform(1, 1e7), rng=rng)


def test_measurements_agree():
    rng = np.random.default_rng(101)
    fit = Fit()
    for sums in spectra(rng, 1200):
        fit.measure(int(rng.integers(0, A)), np.asarray(sums, dtype=np.int64))


def test_updates_and_weights_agree():
    rng = np.random.default_rng(102)
    for case in range(60):
        delays = rng.uniform(0, 2047, A)
        phases = rng.uniform(-0.5, 0.5, A)
        admit = int(rng.integers(0, 64))
        fit = tracking_fit(list(delays), list(phases), admit=admit, saved=int(rng.integers(0, 64)),
                           frame=int(rng.integers(0, cl.EPOCH_FRAMES)))
        for a in range(A):
            fit.state.antenna[a].rate = int(rng.integers(-20000, 20000))
        generator = spectra(rng, 8 * A)
        for integration in range(3):
            for a in range(A):
                fit.measure(a, np.asarray(next(generator), dtype=np.int64))
            first = int(rng.integers(0, cl.EPOCH_FRAMES))
            ready = [int(r) for r in rng.integers(0, 2049, A)]
            fit.update([integration, first, 2048, ALL] + ready, admit, int(rng.integers(0, 64)), first + 2400)
            fit.poll(0, 0, int(rng.integers(0, 64)), first + 2500)
            for a in range(A):
                fit.weight_rows(a)


def test_acquisition_agrees():
    rng = np.random.default_rng(103)
    fit = Fit(default_config(integration_length=2048))
    commit = fit.acquire(int(rng.integers(1, 64)), 100)
    generator = spectra(rng, 31 * A)
    for step in range(31):
        for a in range(A):
            fit.measure(a, np.asarray(next(generator), dtype=np.int64))
        stamp = [0, commit["anchor"], 2048, ALL] + [2048] * A
        commit = fit.update(stamp, 1, ALL, commit["anchor"] + 2400)


def test_weights_of_any_model_agree():
    rng = np.random.default_rng(104)
    fit = Fit()
    for index in range(800):
        entry = fit.state.antenna[0].history[0]
        # every second model inside the delay line, where the fine step is small
        entry.delay = int(rng.integers(-(1 << 31), 1 << 31)) if index % 2 else int(rng.integers(0, 2048 << 16))
        entry.phase = int(rng.integers(0, 1 << 32))
        fit.weight_rows(0)


def test_restore_and_arithmetic_agree():
    rng = np.random.default_rng(105)
    fit = Fit()
    lib = cl.library()
    for _ in range(100):
        rows = rng.integers(0, 1 << 18, size=N).astype(np.uint32)
        fit.restore(int(rng.integers(0, A)), int(rng.integers(0, 2048)), rows, int(rng.integers(-(1 << 20), 1 << 20)),
                    int(rng.integers(0, 1 << 32)), int(rng.integers(0, 2)), int(rng.integers(0, cl.EPOCH_FRAMES)))
    for _ in range(2000):
        c, s = ctypes.c_int32(), ctypes.c_int32()
        lib.fit_phasor(int(rng.integers(0, 1 << 32)), ctypes.byref(c), ctypes.byref(s))
        lib.fit_vector_angle(int(rng.integers(-(1 << 29), 1 << 29)), int(rng.integers(-(1 << 29), 1 << 29)))
