import shutil
import subprocess

import numpy as np
import pytest

from model import closedloop as cl
from model.closedloop import DELAY_UNIT, PHASE_UNIT, Fit, channel_frequency, default_config, weight_table

FREQUENCY = channel_frequency(np.arange(256))
BAND = range(25, 40)
ALL = (1 << 6) - 1


def spectrum(delay, phase, amplitude=3e6, noise=1e5, channels=BAND, rng=None):
    """Cross-spectrum of a residual delay (samples) and DC phase (turns) over a band of channels."""
    gains = np.zeros(256)
    gains[list(channels)] = amplitude
    c = gains * np.exp(2j * np.pi * (phase - FREQUENCY * delay))
    if noise:
        rng = rng if rng is not None else np.random.default_rng(0)
        c = c + noise * (rng.standard_normal(256) + 1j * rng.standard_normal(256))
    return np.stack([c.real, c.imag], axis=-1).round().astype(np.int64)


def wrap(turns):
    return (turns + 0.5) % 1.0 - 0.5


def words(table):
    return (((table[..., 0] & 0x1FF) << 9) | (table[..., 1] & 0x1FF)).astype(np.uint32)


def tracking_fit(delays, phases, admit=ALL, saved=ALL, frame=1000, length=2048):
    """A fit restored in tracking on the given delays (samples) and phases (turns)."""
    fit = Fit(default_config(integration_length=length))
    for a in range(6):
        coarse, table = weight_table(delays[a], phases[a])
        fit.restore(a, coarse, words(table), int(round(delays[a] * DELAY_UNIT)),
                    int(round(phases[a] * PHASE_UNIT)) % PHASE_UNIT & 0xFFFF0000, (saved >> a) & 1, frame)
    fit.restore_done(admit, frame)
    return fit


def model(fit, a):
    antenna = fit.state.antenna[a]
    return antenna.delay / DELAY_UNIT, antenna.phase / PHASE_UNIT


# MEASUREMENT

@pytest.mark.parametrize("delay,phase", [(0.0, 0.0), (0.37, 0.12), (-5.6, -0.41), (63.2, 0.25), (-119.8, 0.49)])
def test_measure_exact_without_noise(delay, phase):
    m = Fit().measure(0, spectrum(delay, phase, noise=0))
    assert m.valid
    assert abs(m.delay / DELAY_UNIT - delay) < 0.01
    assert abs(wrap(m.phase / PHASE_UNIT - phase)) < 0.05 / 360


def test_measure_noise_within_expected_spread():
    rng = np.random.default_rng(3)
    fit = Fit()
    errors = []
    for _ in range(200):
        delay, phase = rng.uniform(-120, 120), rng.uniform(-0.5, 0.5)
        m = fit.measure(1, spectrum(delay, phase, rng=rng))
        centre = m.centre / 65536
        errors.append((m.delay / DELAY_UNIT - delay,
                       wrap(m.phase / PHASE_UNIT - centre * m.delay / DELAY_UNIT - (phase - centre * delay))))
    errors = np.array(errors)
    # per-channel phase noise of 0.033 rad over 15 channels gives 0.08 sample and 0.5 degree
    assert np.sqrt(np.mean(errors[:, 0] ** 2)) < 0.12
    assert np.abs(errors[:, 0]).max() < 0.5
    assert np.sqrt(np.mean(errors[:, 1] ** 2)) * 360 < 1.0


@pytest.mark.wideband
def test_measure_wideband_signal():
    m = Fit().measure(0, spectrum(2.25, -0.2, channels=range(0, 180), rng=np.random.default_rng(1)))
    assert abs(m.delay / DELAY_UNIT - 2.25) < 0.02


def test_noise_alone_is_not_detected():
    rng = np.random.default_rng(5)
    fit = Fit()
    threshold = fit.config.detect_threshold
    coherence = [fit.measure(0, spectrum(0, 0, amplitude=0, rng=rng)).coherence for _ in range(100)]
    assert max(coherence) < threshold
    assert 0.5 < np.mean(coherence) / 256 < 2.0


def test_empty_spectrum_is_invalid():
    assert not Fit().measure(0, np.zeros((256, 2), dtype=np.int64)).valid


# WEIGHTS

@pytest.mark.parametrize("delay,phase", [(10.0, 0.0), (733.37, 0.3), (0.49, -0.45), (2046.6, 0.01)])
def test_weights_follow_the_model(delay, phase):
    fit = Fit()
    entry = fit.state.antenna[0].history[0]
    entry.delay = int(round(delay * DELAY_UNIT))
    entry.phase = int(round(phase * PHASE_UNIT)) % PHASE_UNIT
    fit.state.antenna[0].history_count = 1
    coarse, table = weight_table(entry.delay / DELAY_UNIT, entry.phase / PHASE_UNIT)
    rows = cl.weights_from_words(fit.weight_rows(0).astype(np.int64))
    # the sine table's interpolation error is under 10^-3 LSB, so only near-ties may round apart
    assert np.abs(rows - table).max() <= 1
    assert np.count_nonzero(rows != table) <= 2


@pytest.mark.parametrize("delay,phase", [(10.0, 0.0), (733.37, 0.3), (0.49, -0.45), (2046.6, 0.01)])
def test_restore_reads_the_weights(delay, phase):
    fit = tracking_fit([delay] * 6, [phase] * 6)
    restored_delay, restored_phase = model(fit, 0)
    assert abs(restored_delay - delay) < 0.02
    assert abs(wrap(restored_phase - phase)) < 0.3 / 360


def test_phasor_and_angle_agree():
    lib = cl.library()
    for phase in np.linspace(0, 1, 97, endpoint=False):
        word = int(phase * PHASE_UNIT)
        c, s = cl.ctypes.c_int32(), cl.ctypes.c_int32()
        lib.fit_phasor(word, cl.ctypes.byref(c), cl.ctypes.byref(s))
        assert abs(c.value / 2 ** 30 - np.cos(2 * np.pi * phase)) < 1e-5
        assert abs(s.value / 2 ** 30 - np.sin(2 * np.pi * phase)) < 1e-5
        angle = lib.fit_vector_angle(c.value >> 2, s.value >> 2)
        assert abs(wrap((angle - word) / PHASE_UNIT)) < 1e-7


# ACQUISITION

def test_acquisition_picks_the_right_step():
    rng = np.random.default_rng(7)
    needed = {1: 700.3, 2: -900.6, 3: 33.0, 4: 1090.2, 5: -64.0}
    phases = {a: rng.uniform(-0.5, 0.5) for a in needed}
    fit = Fit(default_config(integration_length=2048))
    commit = fit.acquire(ALL, 100)
    reference = fit.state.reference
    assert reference == 0 and commit["admit_set"] == 1
    for step in range(31):
        reference_delay, other_delay = (0, 128 * step) if step < 16 else (128 * (step - 15), 0)
        assert commit["delays"] == [reference_delay] + [other_delay] * 5
        first = commit["anchor"]
        for a in range(6):
            if a == reference:
                fit.measure(a, np.zeros((256, 2), dtype=np.int64))
                continue
            residual = needed[a] - (commit["delays"][a] - commit["delays"][reference])
            gain = max(0.0, 1 - abs(residual) / 256)
            fit.measure(a, spectrum(residual, phases[a], amplitude=2e6 * gain, rng=rng))
        stamp = [0, first, 2048, ALL] + [2048] * 6
        commit = fit.update(stamp, 1, ALL, first + 2048 + 300)
        assert commit is not None
    assert fit.mode == "track"
    totals = {a: model(fit, a)[0] for a in range(6)}
    assert min(totals.values()) == pytest.approx(0, abs=1e-9)
    for a, value in needed.items():
        assert abs(totals[a] - totals[reference] - value) < 0.6
        centre = 32 / 256
        measured = model(fit, a)[1] - model(fit, reference)[1] - centre * (totals[a] - totals[reference])
        assert abs(wrap(measured - (phases[a] - centre * value))) < 3 / 360
    assert commit["delays"] == [int(np.floor(totals[a] + 0.5)) for a in range(6)]


def test_acquisition_ignores_an_integration_begun_before_the_step():
    fit = Fit(default_config(integration_length=2048))
    commit = fit.acquire(ALL, 100)
    stamp = [0, commit["anchor"] - 1, 2048, ALL] + [2048] * 6
    assert fit.update(stamp, 1, ALL, 5000) is None
    assert fit.state.step == 0


# TRACKING AND COMMON MODE

def track(fit, residuals, admit=ALL, valid=ALL, ready=None, first=2000, length=2048, rng=None, noise=1e5):
    rng = rng if rng is not None else np.random.default_rng(11)
    for a in range(6):
        delay, phase = residuals.get(a, (0.0, 0.0))
        fit.measure(a, spectrum(delay, phase, rng=rng, noise=noise))
    ready = ready if ready is not None else [length] * 6
    return fit.update([1, first, length, valid] + ready, admit, valid, first + length + 349)


def common_mode(fit, members):
    deviations = []
    for a in members:
        antenna = fit.state.antenna[a]
        deviations.append(antenna.delay - fit.config.nominal_delay[a] - antenna.offset_delay)
    return np.mean(deviations) / DELAY_UNIT


def test_common_residual_is_removed():
    delays = [100.0, 220.5, 37.25, 1000.0, 5.0, 640.75]
    fit = tracking_fit(delays, [0.1 * a for a in range(6)])
    before = [model(fit, a) for a in range(6)]
    track(fit, {a: (0.4, 0.1) for a in range(6)}, noise=0)
    delay_steps = [model(fit, a)[0] - before[a][0] for a in range(6)]
    phase_steps = [wrap(model(fit, a)[1] - before[a][1]) for a in range(6)]
    # every antenna moves alike, only towards the saved offsets
    assert np.ptp(delay_steps) < 1e-3 and abs(delay_steps[0]) < 0.02
    assert np.ptp(phase_steps) < 1e-6 and abs(phase_steps[0]) < 0.5 / 360
    assert abs(common_mode(fit, range(6))) < 2 / DELAY_UNIT


def test_differential_residual_moves_one_antenna_and_keeps_the_mean():
    delays = [100.0, 220.5, 37.25, 1000.0, 5.0, 640.75]
    fit = tracking_fit(delays, [0.0] * 6)
    track(fit, {1: (0.6, 0.0)})
    moved = model(fit, 1)[0] - delays[1]
    assert 0.05 < moved < 0.6
    assert abs(common_mode(fit, range(6))) < 2 / DELAY_UNIT


def test_common_mode_held_over_members_while_one_is_out():
    delays = [100.0, 220.5, 37.25, 1000.0, 5.0, 640.75]
    fit = tracking_fit(delays, [0.0] * 6)
    members = ALL & ~(1 << 2)
    rng = np.random.default_rng(2)
    for index in range(20):
        residuals = {a: (rng.normal(0, 0.2), rng.normal(0, 0.02)) for a in range(6)}
        residuals[2] = (5.0, 0.3)
        commit = track(fit, residuals, admit=members, valid=members, first=2000 + 2048 * index, rng=rng,
                       ready=[2048, 2048, 0, 2048, 2048, 2048])
        assert commit["fitted"] == members
        assert abs(common_mode(fit, [0, 1, 3, 4, 5])) < 3 / DELAY_UNIT
    # the missing antenna was neither fitted nor counted, it only follows the common mode
    assert abs(model(fit, 2)[0] - delays[2]) < 0.5


# ADMISSION

@pytest.mark.parametrize("ready,admitted", [(1023, False), (1024, True)])
def test_returning_antenna_needs_half_an_integration(ready, admitted):
    delays = [100.0, 220.5, 37.25, 1000.0, 5.0, 640.75]
    fit = tracking_fit(delays, [0.0] * 6, admit=ALL & ~(1 << 5))
    members = ALL & ~(1 << 5)
    commit = track(fit, {5: (2.3, 0.2)}, admit=members, ready=[2048] * 5 + [ready])
    assert bool(commit["admit_set"] & (1 << 5)) == admitted
    delay, phase = model(fit, 5)
    shift, turn = model(fit, 0)[0] - delays[0], model(fit, 0)[1]
    if admitted:
        # the joining antenna counts in the common mode at once, so the members move by a sixth of it
        centre = 32 / 256
        relative = delay - delays[5] - shift
        assert abs(relative - 2.3) < 0.3
        assert abs(shift + 2.3 / 6) < 0.1
        assert abs(wrap(phase - turn - centre * relative - (0.2 - centre * 2.3))) < 2 / 360
    else:
        assert abs(delay - delays[5]) < 0.05 and abs(shift) < 0.05


def test_antenna_lost_late_is_not_admitted_while_invalid():
    delays = [100.0, 220.5, 37.25, 1000.0, 5.0, 640.75]
    fit = tracking_fit(delays, [0.0] * 6)
    members = ALL & ~(1 << 4)
    commit = track(fit, {4: (1.5, 0.1)}, admit=members, valid=members, ready=[2048] * 4 + [1500, 2048])
    assert commit["admit_set"] == 0 and not commit["fitted"] & (1 << 4)


def test_all_lost_admits_the_first_valid_antenna_on_its_model():
    delays = [100.0, 220.5, 37.25, 1000.0, 5.0, 640.75]
    phases = [0.1, 0.2, 0.3, 0.4, 0.45, -0.3]
    fit = tracking_fit(delays, phases)
    assert fit.poll(0, 0b000100, 0b010100, 3000) is None
    commit = fit.poll(0, 0, 0b010100, 3000)
    assert commit["admit_set"] == 0b000100
    coarse, table = weight_table(delays[2], phases[2])
    assert commit["delays"][2] == coarse
    assert np.abs(commit["weights"][2] - table).max() <= 1
    assert fit.poll(0, 0, 0, 3000) is None


def test_all_lost_others_rejoin_against_the_reference():
    delays = [100.0, 220.5, 37.25, 1000.0, 5.0, 640.75]
    fit = tracking_fit(delays, [0.0] * 6, admit=0)
    fit.poll(0, 0, ALL, 3000)
    commit = track(fit, {a: (0.3 * a, 0.05) for a in range(1, 6)}, admit=1, first=3002,
                   ready=[0, 2048, 2048, 2048, 2048, 2048])
    assert commit["admit_set"] == ALL & ~1


# CPU BUILD

def test_rv32im_build_links():
    assert shutil.which("riscv64-unknown-elf-gcc"), "riscv64-unknown-elf-gcc is missing"
    result = subprocess.run(["make", "-s", "fit-rv32"], cwd=cl.params.ROOT, capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    elf = cl.params.BUILD / "fit" / "rv32" / "fit.elf"
    header = elf.read_bytes()[:20]
    assert header[:4] == b"\x7fELF" and header[4] == 1 and int.from_bytes(header[18:20], "little") == 243


def test_noise_floor_is_the_lower_quartile():
    rng = np.random.default_rng(9)
    fit = Fit()
    for _ in range(50):
        sums = rng.integers(-2 ** 33, 2 ** 33, size=(256, 2))
        m = fit.measure(0, sums)
        shifted = sums >> m.exponent
        power = np.sort(shifted[:, 0] ** 2 + shifted[:, 1] ** 2)
        assert m.floor == ((int(power[64]) * 890) >> 8) + 1


def test_update_across_the_epoch_wrap():
    delays = [100.0, 220.5, 37.25, 1000.0, 5.0, 640.75]
    results = []
    for start in (100_000, cl.EPOCH_FRAMES - 900):
        fit = tracking_fit(delays, [0.1] * 6, frame=start)
        for a in range(6):
            fit.state.antenna[a].rate = 1000
        first = (start + 900) % cl.EPOCH_FRAMES
        track(fit, {1: (0.5, 0.05), 3: (-0.4, 0.0)}, first=first, noise=0)
        results.append([(fit.state.antenna[a].delay, fit.state.antenna[a].phase, fit.state.antenna[a].rate)
                        for a in range(6)] + [fit.weight_rows(a).tolist() for a in range(6)])
    assert results[0] == results[1]
