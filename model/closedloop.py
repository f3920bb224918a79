import ctypes
import os
import pathlib

import numpy as np

from . import bank, params
from .combiner import Accumulator, combine, weights_from_words
from .signals import Sky

LIBRARY = pathlib.Path(os.environ.get("FIT_LIBRARY", params.BUILD / "fit" / "libfit.so"))

A = params.ANTENNAS
N = params.CHANNELS
D = params.FRAME_ADVANCE
L = params.PROTOTYPE_LENGTH
INPUT_LATENCY = params.LINK_LATENCY + params.DELAY_LATENCY
EPOCH_FRAMES = params.FRAMES_PER_EPOCH
DELAY_UNIT = 1 << 16
PHASE_UNIT = 1 << 32
AN_SHIFT = 3
BEAM_SHIFT = 21
POLL_FRAMES = 208                         # about 1 ms, the firmware's polling period
FIRMWARE_FRAMES = 1396                    # dump and fit, D + F = 6.7 ms of the specification
RECOVERY_FRAMES = 271                     # link recovery R = 1.3 ms of the specification
REFILL_FRAMES = 28                        # delay line and FIR window, part of R
INTEGRATION_LIMIT = 60                    # a convergence run that needs more has failed
FIT_STEPS = 31                            # acquisition positions


# BINDING

class Config(ctypes.Structure):
    _fields_ = [("integration_length", ctypes.c_uint32), ("nominal_delay", ctypes.c_int32 * A),
                ("nominal_phase", ctypes.c_uint32 * A), ("detect_threshold", ctypes.c_uint32),
                ("delay_gain", ctypes.c_uint32), ("phase_gain", ctypes.c_uint32), ("rate_gain", ctypes.c_uint32),
                ("converge_fits", ctypes.c_uint32)]


class Stamp(ctypes.Structure):
    _fields_ = [("integration", ctypes.c_uint32), ("first_frame", ctypes.c_uint32), ("frames", ctypes.c_uint32),
                ("valid_mask", ctypes.c_uint32), ("ready", ctypes.c_uint32 * A)]


class Measurement(ctypes.Structure):
    _fields_ = [("valid", ctypes.c_uint32), ("coherence", ctypes.c_uint32), ("delay", ctypes.c_int32),
                ("phase", ctypes.c_uint32), ("centre", ctypes.c_int32), ("floor", ctypes.c_uint32),
                ("exponent", ctypes.c_int32)]


class Commit(ctypes.Structure):
    _fields_ = [("delay", ctypes.c_uint32 * A), ("admit_set", ctypes.c_uint32), ("admit_clear", ctypes.c_uint32),
                ("anchor_valid", ctypes.c_uint32), ("anchor", ctypes.c_uint32), ("weights_mask", ctypes.c_uint32),
                ("fitted_mask", ctypes.c_uint32), ("saved_mask", ctypes.c_uint32), ("mode", ctypes.c_uint32)]


class History(ctypes.Structure):
    _fields_ = [("frame", ctypes.c_uint32), ("delay", ctypes.c_int32), ("phase", ctypes.c_uint32)]


class Antenna(ctypes.Structure):
    _fields_ = [("delay", ctypes.c_int32), ("phase", ctypes.c_uint32), ("rate", ctypes.c_int32),
                ("offset_delay", ctypes.c_int32), ("offset_phase", ctypes.c_uint32), ("saved", ctypes.c_uint32),
                ("fits", ctypes.c_uint32), ("history_count", ctypes.c_uint32), ("history", History * 3),
                ("measure", Measurement), ("best_coherence", ctypes.c_uint32), ("best_delay", ctypes.c_int32),
                ("best_phase", ctypes.c_uint32)]


class State(ctypes.Structure):
    _fields_ = [("config", Config), ("antenna", Antenna * A), ("reference_frame", ctypes.c_uint32),
                ("mode", ctypes.c_uint32), ("step", ctypes.c_uint32), ("step_frame", ctypes.c_uint32),
                ("reference", ctypes.c_uint32), ("admitted", ctypes.c_uint32)]


MODES = {0: "idle", 1: "acquire", 2: "track"}
_library = None


def library(path=LIBRARY):
    global _library
    if _library is None:
        if not path.exists():
            raise FileNotFoundError(f"{path} is missing, build it with make fit-lib")
        lib = ctypes.CDLL(str(path))
        spectrum = np.ctypeslib.ndpointer(dtype=np.int64, shape=(N, 2), flags="C_CONTIGUOUS")
        rows = np.ctypeslib.ndpointer(dtype=np.uint32, shape=(N,), flags="C_CONTIGUOUS")
        state = ctypes.POINTER(State)
        u32 = ctypes.c_uint32
        lib.fit_default_config.argtypes = [ctypes.POINTER(Config)]
        lib.fit_init.argtypes = [state, ctypes.POINTER(Config)]
        lib.fit_measure.argtypes = [state, ctypes.c_int, spectrum]
        lib.fit_acquire.argtypes = [state, u32, u32, ctypes.POINTER(Commit)]
        lib.fit_poll.argtypes = [state, u32, u32, u32, u32, ctypes.POINTER(Commit)]
        lib.fit_update.argtypes = [state, ctypes.POINTER(Stamp), u32, u32, u32, ctypes.POINTER(Commit)]
        lib.fit_weights.argtypes = [state, ctypes.c_int, rows]
        lib.fit_restore.argtypes = [state, ctypes.c_int, u32, rows, ctypes.c_int32, u32, u32, u32]
        lib.fit_restore_done.argtypes = [state, u32, u32]
        lib.fit_vector_angle.argtypes = [ctypes.c_int32, ctypes.c_int32]
        lib.fit_vector_angle.restype = u32
        lib.fit_phasor.argtypes = [u32, ctypes.POINTER(ctypes.c_int32), ctypes.POINTER(ctypes.c_int32)]
        lib.fit_state_size.restype = u32
        if lib.fit_state_size() != ctypes.sizeof(State):
            raise RuntimeError("fit_state layout differs between fit.h and the binding")
        _library = lib
    return _library


def default_config(**changes):
    config = Config()
    library().fit_default_config(ctypes.byref(config))
    for name, value in changes.items():
        if name in ("nominal_delay", "nominal_phase"):
            getattr(config, name)[:] = [int(v) for v in value]
        else:
            setattr(config, name, int(value))
    return config


def mask_of(flags):
    return int(np.dot(np.asarray(flags, dtype=np.int64), 1 << np.arange(len(flags))))


def bits_of(mask):
    return np.array([(int(mask) >> a) & 1 for a in range(A)], dtype=bool)


class Fit:
    """The firmware's fit, host build."""

    def __init__(self, config=None):
        self.lib = library()
        self.config = config if config is not None else default_config()
        self.state = State()
        self.lib.fit_init(ctypes.byref(self.state), ctypes.byref(self.config))

    def measure(self, antenna, sums):
        self.lib.fit_measure(ctypes.byref(self.state), antenna, np.ascontiguousarray(sums, dtype=np.int64))
        return self.state.antenna[antenna].measure

    def _commit(self, commit):
        return {
            "delays": [int(d) for d in commit.delay], "admit_set": int(commit.admit_set),
            "admit_clear": int(commit.admit_clear),
            "anchor": int(commit.anchor) if commit.anchor_valid else None,
            "weights": self.weights() if commit.weights_mask else None,
            "fitted": int(commit.fitted_mask), "saved": int(commit.saved_mask), "mode": MODES[commit.mode],
            "model": [(self.state.antenna[a].history[0].delay, self.state.antenna[a].history[0].phase)
                      for a in range(A)],
        }

    def acquire(self, valid_mask, apply_frame):
        commit = Commit()
        self.lib.fit_acquire(ctypes.byref(self.state), valid_mask, apply_frame % EPOCH_FRAMES, ctypes.byref(commit))
        return self._commit(commit)

    def poll(self, admit_mask, member_mask, valid_mask, apply_frame):
        commit = Commit()
        if not self.lib.fit_poll(ctypes.byref(self.state), admit_mask, member_mask, valid_mask,
                                 apply_frame % EPOCH_FRAMES, ctypes.byref(commit)):
            return None
        return self._commit(commit)

    def update(self, stamp_fields, admit_mask, valid_mask, apply_frame):
        stamp = Stamp()
        stamp.integration, stamp.first_frame, stamp.frames, stamp.valid_mask = stamp_fields[:4]
        stamp.ready[:] = stamp_fields[4:]
        commit = Commit()
        if not self.lib.fit_update(ctypes.byref(self.state), ctypes.byref(stamp), admit_mask, valid_mask,
                                   apply_frame % EPOCH_FRAMES, ctypes.byref(commit)):
            return None
        return self._commit(commit)

    def weight_rows(self, antenna):
        rows = np.zeros(N, dtype=np.uint32)
        self.lib.fit_weights(ctypes.byref(self.state), antenna, rows)
        return rows

    def weights(self):
        """(antennas, 256, 2) weights of the latest commit."""
        return np.stack([weights_from_words(self.weight_rows(a).astype(np.int64)) for a in range(A)])

    def restore(self, antenna, coarse_delay, rows, offset_delay, offset_phase, saved, frame):
        self.lib.fit_restore(ctypes.byref(self.state), antenna, int(coarse_delay),
                             np.ascontiguousarray(rows, dtype=np.uint32), int(offset_delay), int(offset_phase),
                             int(saved), frame % EPOCH_FRAMES)

    def restore_done(self, admit_mask, frame):
        self.lib.fit_restore_done(ctypes.byref(self.state), admit_mask, frame % EPOCH_FRAMES)

    @property
    def mode(self):
        return MODES[self.state.mode]


def frame_diff(a, b):
    d = (int(a) - int(b)) % EPOCH_FRAMES
    return d - EPOCH_FRAMES if d >= EPOCH_FRAMES // 2 else d


def channel_frequency(k):
    return (((np.asarray(k) + N // 2) % N) - N // 2) / N


def weight_table(delay, phase):
    """Weights of a total delay (samples) and DC phase (turns), rounded as the firmware does."""
    coarse = int(np.clip(np.floor(delay + 0.5), 0, params.DELAY_DEPTH - 1))
    angle = 2 * np.pi * (phase - channel_frequency(np.arange(N)) * (delay - coarse))
    table = np.stack([np.floor(128 * np.cos(angle) + 0.5), np.floor(128 * np.sin(angle) + 0.5)], axis=-1)
    return coarse, table.astype(np.int64)


# CLOSED LOOP

class ClosedLoop:
    """Bit-exact datapath model around the firmware's fit, frame by frame in chunks.

    Commits apply at frame boundaries: delays from slot 192 f, weights, admit changes and a
    new integration anchor from frame f. The hardware clears an antenna's admit bit at the
    frame in which its valid falls.
    """

    def __init__(self, sky, length, firmware_frames=FIRMWARE_FRAMES, config=None, first_frame=0,
                 an_shift=AN_SHIFT):
        self.sky = sky
        self.length = int(length)
        self.firmware_frames = int(firmware_frames)
        self.fit = Fit(config if config is not None else default_config(integration_length=length))
        self.frame = int(first_frame)
        self.an_shift = np.full(A, an_shift)
        self.delay_frames = [[self.frame - 10 * EPOCH_FRAMES] for _ in range(A)]
        self.delay_values = [[0] for _ in range(A)]
        self.weights = np.zeros((A, N, 2), dtype=np.int64)
        self.weights[..., 0] = 128
        self.model = [(0, 0)] * A
        self.admit = np.zeros(A, dtype=bool)
        self.previous_valid = np.ones(A, dtype=bool)
        self.last_member = np.zeros(A, dtype=bool)
        self.pending = []
        self.accumulator = Accumulator(self.frame, self.length)
        self.outages = [[] for _ in range(A)]
        self.log = []
        self.admissions = []
        self.commits = []
        self.valid_rises = []
        self.previous_valid_run = np.ones(A, dtype=bool)

    # settings

    def delay_at(self, antenna, frames):
        index = np.searchsorted(self.delay_frames[antenna], frames, side="right") - 1
        return np.asarray(self.delay_values[antenna])[index]

    def current_delays(self):
        return np.array([self.delay_values[a][-1] for a in range(A)])

    def link_down(self, antenna, start, end):
        """rx_valid low for epoch counts start <= t < end."""
        self.outages[antenna].append((int(start), int(end)))

    def schedule(self, apply_frame, commit):
        self.pending.append((int(apply_frame), commit))
        self.pending.sort(key=lambda item: item[0])

    def apply(self, frame, commit):
        for a in range(A):
            if commit["delays"][a] != self.delay_values[a][-1]:
                self.delay_frames[a].append(frame)
                self.delay_values[a].append(commit["delays"][a])
        if commit["weights"] is not None:
            self.weights = commit["weights"].copy()
            self.model = list(commit["model"])
        admitted = bits_of(commit["admit_set"]) & ~self.admit
        self.admit |= bits_of(commit["admit_set"])
        self.admit &= ~bits_of(commit["admit_clear"])
        for a in np.flatnonzero(admitted & self.admit):
            self.admissions.append((frame, int(a)))
        if commit["anchor"] is not None:
            anchor = frame + frame_diff(commit["anchor"], frame % EPOCH_FRAMES)
            self.accumulator = Accumulator(anchor, self.length)
        self.commits.append((frame, commit))

    # datapath

    def delay_line(self, first_frame, count, delays=None):
        """Delay-line outputs x (antennas, slots, 2) from the window start of first_frame, and rx_valid of each read."""
        first = D * first_frame + D - 1 - (L - 1)
        last = D * (first_frame + count - 1) + D - 1
        t = np.arange(first, last + 1)
        x = np.zeros((A, t.size, 2), dtype=np.int64)
        read_valid = np.ones((A, t.size), dtype=bool)
        for a in range(A):
            delay = self.delay_at(a, t // D) if delays is None else np.full(t.size, delays[a])
            written = t - params.DELAY_LATENCY - delay
            n = written - params.LINK_LATENCY
            low = int(n.min())
            samples = self.sky.digitized(a, low, int(n.max()) - low + 1)[n - low]
            for start, end in self.outages[a]:
                read_valid[a] &= ~((written >= start) & (written < end))
            samples[~read_valid[a]] = 0
            x[a] = samples
        return x, first, read_valid

    @staticmethod
    def frame_valid(read_valid, count):
        low = np.concatenate([np.zeros((A, 1), dtype=np.int64), np.cumsum(~read_valid, axis=1)], axis=1)
        starts = D * np.arange(count)
        return (low[:, starts + L] - low[:, starts] == 0).T

    def process(self, count):
        f0 = self.frame
        x, start, read_valid = self.delay_line(f0, count)
        valid = self.frame_valid(read_valid, count)
        channels = bank.analysis(x, start, f0, count, self.an_shift)
        admit = np.empty((count, A), dtype=bool)
        register = self.admit.copy()
        previous = self.previous_valid.copy()
        for i in range(count):
            register &= ~(previous & ~valid[i])
            admit[i] = register
            previous = valid[i]
        self.admit = register
        self.previous_valid = previous
        result = combine(np.swapaxes(channels, 0, 1), self.weights, admit, valid)
        self.last_member = result["member"][-1].copy()
        before = np.vstack([self.previous_valid_run[None, :], valid[:-1]])
        for i, a in zip(*np.nonzero(valid & ~before)):
            self.valid_rises.append((f0 + int(i), int(a)))
        self.previous_valid_run = valid[-1].copy()
        self.frame += count
        return self.accumulator.update(f0, result["P"], valid, result["member"])

    def next_boundary(self):
        anchor = self.accumulator.anchor
        if self.frame < anchor:
            return anchor
        return anchor + ((self.frame - anchor) // self.length + 1) * self.length

    # firmware

    def start_acquisition(self, delay_frames=2):
        apply = self.frame + delay_frames
        self.schedule(apply, self.fit.acquire(mask_of(self.previous_valid), apply))

    def on_integration(self, integration):
        for a in range(A):
            self.fit.measure(a, integration.sums[a])
        measures = [(m.valid, m.coherence / 256, m.delay / DELAY_UNIT, m.phase / PHASE_UNIT)
                    for m in (self.fit.state.antenna[a].measure for a in range(A))]
        apply = self.frame + self.firmware_frames
        commit = self.fit.update(integration.stamp(), mask_of(self.admit), mask_of(self.previous_valid), apply)
        total, error, common = self.alignment()
        self.log.append({"frame": self.frame, "first_frame": integration.first_frame, "stamp": integration.stamp(),
                         "measures": measures, "commit": commit, "apply": apply, "mode": self.fit.mode,
                         "common": common, "phase_error": error, "members": mask_of(self.admit)})
        if commit is not None:
            self.schedule(apply, commit)

    def run(self, until_frame):
        while self.frame < until_frame:
            while self.pending and self.pending[0][0] <= self.frame:
                self.apply(self.frame, self.pending.pop(0)[1])
            end = min(self.frame + POLL_FRAMES, self.next_boundary(), until_frame)
            if self.pending:
                end = min(end, self.pending[0][0])
            for integration in self.process(end - self.frame):
                self.on_integration(integration)
            if not self.last_member.any() and self.fit.mode == "track" and not self.pending:
                apply = self.frame + 2
                commit = self.fit.poll(mask_of(self.admit), 0, mask_of(self.previous_valid), apply)
                if commit is not None:
                    self.schedule(apply, commit)
        while self.pending and self.pending[0][0] <= self.frame:
            self.apply(self.frame, self.pending.pop(0)[1])

    def restart_firmware(self, offsets=None):
        """Firmware restart from the kept registers, delays and the active weight bank."""
        old = self.fit.state
        if offsets is None:
            offsets = [(old.antenna[a].offset_delay, old.antenna[a].offset_phase, old.antenna[a].saved)
                       for a in range(A)]
        self.fit = Fit(self.fit.config)
        words = (((self.weights[..., 0] & 0x1FF) << 9) | (self.weights[..., 1] & 0x1FF)).astype(np.uint32)
        for a in range(A):
            # the registers keep 2^-16 of a turn
            phase = (offsets[a][1] >> 16) << 16
            self.fit.restore(a, self.delay_values[a][-1], words[a], offsets[a][0], phase, offsets[a][2], self.frame)
        self.fit.restore_done(mask_of(self.admit), self.frame)
        self.pending = []

    # truth

    def sample_time(self, frame):
        return D * frame - INPUT_LATENCY

    def alignment(self, frame=None, members=None):
        """Per-antenna total delay (samples) and carrier phase error (turns) of the applied weights.

        The total delay is the applied delay plus the geometric delay, the common value of an aligned
        beam. The phase is that of the carrier component in the beam, relative to the members' mean.
        """
        frame = self.frame if frame is None else frame
        members = self.admit if members is None else members
        n = self.sample_time(frame)
        total = np.array([self.model[a][0] / DELAY_UNIT + self.sky.delays[a] for a in range(A)])
        carrier = np.array([self.sky.phases[a] / (2 * np.pi) + self.sky.rates[a] * n + self.model[a][1] / PHASE_UNIT
                            - self.sky.carrier * total[a] for a in range(A)])
        if not members.any():
            return total, np.zeros(A), np.nan
        reference = np.angle(np.sum(np.exp(2j * np.pi * carrier[members]))) / (2 * np.pi)
        error = (carrier - reference + 0.5) % 1.0 - 0.5
        return total, error, float(np.mean(total[members]))

    def ideal_settings(self, frame, common):
        """Delays and weights that align every antenna at the total delay common."""
        n = self.sample_time(frame)
        delays = np.zeros(A, dtype=np.int64)
        weights = np.zeros((A, N, 2), dtype=np.int64)
        for a in range(A):
            needed = common - self.sky.delays[a]
            phase = -(self.sky.phases[a] / (2 * np.pi) + self.sky.rates[a] * n)
            delays[a], weights[a] = weight_table(needed, phase)
        return delays, weights

    def beam(self, first_frame, count, delays, weights, admit):
        """Beam samples of frozen settings over frames first_frame .. + count - 1, full history only."""
        x, start, read_valid = self.delay_line(first_frame, count, delays)
        valid = self.frame_valid(read_valid, count)
        channels = bank.analysis(x, start, first_frame, count, self.an_shift)
        result = combine(np.swapaxes(channels, 0, 1), weights, admit, valid)
        times, beam = bank.synthesis(result["Z"], first_frame, BEAM_SHIFT)
        keep = times >= D * (first_frame + params.FRAME_TERMS) + D
        return times[keep], beam[keep, 0] + 1j * beam[keep, 1]

    def beam_snr(self, times, beam, delay):
        """SNR of the beam against the transmitted waveform at a total delay, over the whole band."""
        reference = self.sky.clean(int(times[0]), times.size, INPUT_LATENCY + params.CASCADE_DELAY + delay)
        gain = np.vdot(reference, beam) / np.vdot(reference, reference)
        residual = beam - gain * reference
        return float(np.abs(gain) ** 2 * np.vdot(reference, reference).real / np.vdot(residual, residual).real)

    def beam_delay(self, times, beam, guess, span=1.0):
        """Total delay that best aligns the transmitted waveform with the beam (golden-section search)."""
        def score(delay):
            reference = self.sky.clean(int(times[0]), times.size, INPUT_LATENCY + params.CASCADE_DELAY + delay)
            return abs(np.vdot(reference, beam))
        low, high = guess - span, guess + span
        ratio = (np.sqrt(5) - 1) / 2
        a, b = high - ratio * (high - low), low + ratio * (high - low)
        fa, fb = score(a), score(b)
        for _ in range(24):
            if fa > fb:
                high, b, fb = b, a, fa
                a = high - ratio * (high - low)
                fa = score(a)
            else:
                low, a, fa = a, b, fb
                b = low + ratio * (high - low)
                fb = score(b)
        return (low + high) / 2

    def measure_beam(self, count, admit=None):
        """Beam SNR of the applied settings against ideal weights at the same latency, same samples."""
        first = self.frame
        admit = self.admit.copy() if admit is None else admit
        total, error, common = self.alignment(first + count // 2, admit)
        times, beam = self.beam(first, count, self.current_delays(), self.weights, admit)
        actual = self.beam_snr(times, beam, common)
        measured_delay = self.beam_delay(times, beam, common)
        ideal_delays, ideal_weights = self.ideal_settings(first + count // 2, common)
        times_ideal, beam_ideal = self.beam(first, count, ideal_delays, ideal_weights, admit)
        ideal = self.beam_snr(times_ideal, beam_ideal, common)
        return {"actual_snr": actual, "ideal_snr": ideal, "ratio_db": 10 * np.log10(actual / ideal),
                "common": common, "measured_delay": measured_delay, "phase_error": error, "total": total,
                "members": mask_of(admit), "frame": first, "frames": count}


def draw_sky(seed, snr_db, rate_limit_deg=50.0, **options):
    """Random geometry across the whole delay line, random phases and fringe rates."""
    rng = np.random.default_rng([seed, 7])
    delays = rng.uniform(0, params.DELAY_DEPTH - 1, A)
    phases = rng.uniform(0, 2 * np.pi, A)
    rates = rng.uniform(-rate_limit_deg, rate_limit_deg, A) / 360 / params.SAMPLES_PER_SECOND
    return Sky(seed, delays, phases, rates, snr_db=snr_db, **options)


# SCENARIOS

def start_converged(loop, margin=1.0):
    """Ideal settings applied at the current frame and the firmware restarted on them with saved offsets."""
    common = float(np.ceil(loop.sky.delays.max()) + margin)
    delays, weights = loop.ideal_settings(loop.frame, common)
    model = []
    offsets = []
    for a in range(A):
        delay = int(round((common - loop.sky.delays[a]) * DELAY_UNIT))
        phase = int(round(-(loop.sky.phases[a] / (2 * np.pi) + loop.sky.rates[a] * loop.sample_time(loop.frame))
                          * PHASE_UNIT)) % PHASE_UNIT
        model.append((delay, phase))
        offsets.append((delay, phase & 0xFFFF0000, 1))
    commit = {"delays": [int(d) for d in delays], "weights": weights, "model": model, "admit_set": (1 << A) - 1,
              "admit_clear": 0, "anchor": (loop.frame + params.FRAME_TERMS) % EPOCH_FRAMES}
    loop.apply(loop.frame, commit)
    loop.restart_firmware(offsets)
    return common


def integration_start(loop, index):
    """First frame of integration index counted from the current anchor."""
    return loop.accumulator.anchor + index * loop.length


def run_convergence(seed, snr_db=-16.0, length=2048, firmware_frames=349, tracking=12, measure_frames=2048):
    sky = draw_sky(seed, snr_db)
    loop = ClosedLoop(sky, length, firmware_frames)
    loop.start_acquisition()
    limit = loop.frame + INTEGRATION_LIMIT * length
    saved_at = None
    while loop.frame < limit:
        loop.run(loop.next_boundary())
        if saved_at is None and any(e["commit"] and e["commit"]["saved"] for e in loop.log):
            saved_at = len(loop.log)
        if saved_at is not None and len(loop.log) >= saved_at + tracking - loop.fit.config.converge_fits:
            break
    result = loop.measure_beam(measure_frames)
    result["frames_measured"] = measure_frames
    result.update(acquisition_margin(loop))
    return {"seed": seed, "delays": sky.delays.tolist(), "phases": sky.phases.tolist(), "integrations": len(loop.log),
            "admitted": mask_of(loop.admit), "frames": loop.frame, **result}


def acquisition_margin(loop):
    """Weakest coherence at a kept step and strongest at a step more than one grid step from it."""
    # the last step's update is the one that ends acquisition
    steps = loop.log[:FIT_STEPS]
    if [e["mode"] for e in steps] != ["acquire"] * (FIT_STEPS - 1) + ["track"]:
        raise RuntimeError("acquisition did not take one integration per step")
    offsets = np.array([128 * s if s < 16 else -128 * (s - 15) for s in range(len(steps))])
    reference = loop.fit.state.reference
    kept, far = [], []
    for a in range(A):
        if a == reference:
            continue
        coherence = np.array([e["measures"][a][1] for e in steps])
        best = int(np.argmax(coherence))
        kept.append(coherence[best])
        others = np.abs(offsets - offsets[best]) > 128
        far.append(coherence[others].max())
    return {"kept_coherence": float(min(kept)), "far_coherence": float(max(far)), "reference": int(reference)}


def format_table(header, rows):
    lines = ["| " + " | ".join(header) + " |", "|" + "---|" * len(header)]
    lines += ["| " + " | ".join(str(c) for c in row) + " |" for row in rows]
    return "\n".join(lines)


def commit_id():
    import subprocess
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                          cwd=params.ROOT).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "fw", "model"], capture_output=True, text=True,
                           cwd=params.ROOT).stdout.strip()
    return head + (" with uncommitted changes in fw/ or model/" if dirty else "")


def run_common_mode(seed, snr_db=-16.0, length=2048, firmware_frames=349, rate_limit_deg=500.0,
                    recovery_frames=RECOVERY_FRAMES, checkpoint_frames=2048):
    """Long run with drops, rejoins, a firmware restart and an all-lost restart without one antenna."""
    sky = draw_sky(seed, snr_db, rate_limit_deg)
    loop = ClosedLoop(sky, length, firmware_frames)
    loop.start_acquisition()
    limit = loop.frame + INTEGRATION_LIMIT * length
    while loop.frame < limit and not any(e["commit"] and e["commit"]["saved"] == (1 << A) - 1 - (1 << loop.fit.state.reference)
                                         for e in loop.log):
        loop.run(loop.next_boundary())
    saved_index = len(loop.log)
    loop.run(loop.next_boundary())
    held = loop.alignment()[2]
    start = loop.next_boundary() - length

    def at(index, fraction=0.0):
        return int(start + (index + fraction) * length)

    def down(antennas, lost, back):
        for a in antennas:
            loop.link_down(a, D * lost, D * (back + recovery_frames - REFILL_FRAMES))

    events = [
        (f"antenna 2 lost for about 5 integrations", [2], at(2, 0.3), at(7, 0.3)),
        (f"antennas 0 and 4 lost together", [0, 4], at(15, 0.7), at(22, 0.1)),
        (f"antenna 3 lost, firmware restarted without it", [3], at(28, 0.2), at(36, 0.4)),
        (f"all six lost, five return, antenna 5 later", [0, 1, 2, 3, 4], at(42, 0.6), at(45, 0.0)),
        (f"antenna 5 of the all-lost event", [5], at(42, 0.6), at(49, 0.3)),
    ]
    for _, antennas, lost, back in events:
        down(antennas, lost, back)
    checkpoints = {at(1): "converged", at(4): "antenna 2 out", at(31): "after the restart, antenna 3 out",
                   at(46, 0.5): "rebuilt without antenna 5", at(66): "end"}
    restart_frame = at(31)
    end = at(68)
    measurements = []
    while loop.frame < end:
        stops = [f for f in list(checkpoints) + [restart_frame] if f > loop.frame]
        target = min(stops + [end])
        loop.run(target)
        if loop.frame == restart_frame:
            loop.restart_firmware()
        if loop.frame in checkpoints:
            result = loop.measure_beam(checkpoint_frames)
            result["label"] = checkpoints[loop.frame]
            measurements.append(result)
    track = [(e["frame"], e["common"], e["members"]) for e in loop.log[saved_index:]]
    returns = []
    for label, antennas, lost, back in events:
        for a in antennas:
            returns.append(rejoin_row(loop, a, lost, back))
    deviation = [c - held for _, c, m in track if m and not np.isnan(c)]
    return {"seed": seed, "held": held, "track": track, "deviation": deviation, "measurements": measurements,
            "events": [(label, antennas, lost, back) for label, antennas, lost, back in events], "returns": returns,
            "admissions": loop.admissions, "restart_frame": restart_frame, "frames": loop.frame,
            "admitted": mask_of(loop.admit), "rates": (sky.rates * params.SAMPLES_PER_SECOND * 360).tolist()}


def rejoin_row(loop, antenna, lost, back):
    """Loss and return of one antenna: first admission after the loss and first valid frame after the return."""
    admitted = [f for f, b in loop.admissions if b == antenna and f > lost]
    rises = [f for f, b in loop.valid_rises if b == antenna and f > back]
    first_valid = rises[0] if rises else None
    first_admitted = admitted[0] if admitted else None
    early = first_admitted is not None and (first_valid is None or first_admitted < first_valid)
    return {"antenna": antenna, "lost": lost, "returned": back, "first_valid": first_valid,
            "admitted": first_admitted, "early": early}


def run_rejoin(case, length, firmware_frames, recovery_frames, seed=11, snr_db=-16.0, settle=2, after=4.0):
    """Links lost in integration settle and back in the next, run for after integrations more."""
    sky = draw_sky(seed, snr_db)
    loop = ClosedLoop(sky, length, firmware_frames)
    start_converged(loop)
    loop.run(integration_start(loop, settle))
    held = loop.alignment()[2]
    boundary = integration_start(loop, settle + 1)
    half = length // 2

    # first valid frame of each returning antenna, which decides its ready frames
    if case == "before half":
        valid_from = {2: boundary + half}
        lost = integration_start(loop, settle) + length // 5
    elif case == "after half":
        valid_from = {2: boundary + half + 1}
        lost = integration_start(loop, settle) + length // 5
    else:
        valid_from = {3: boundary + length // 5, 0: boundary + length // 4, 1: boundary + length // 4,
                      2: boundary + length // 4, 4: boundary + 3 * length // 5, 5: boundary + 3 * length // 5}
        lost = integration_start(loop, settle) + 3 * length // 10

    # rx_valid returns where the first valid frame's window reads its first slot, the link is taken
    # to be back R frames before that frame
    returns = {}
    for a, frame in valid_from.items():
        window = D * frame + D - L - params.DELAY_LATENCY - int(loop.current_delays()[a])
        loop.link_down(a, D * lost, window)
        returns[a] = frame - recovery_frames
    loop.run(int(integration_start(loop, settle + 1) + after * length))
    total, error, common = loop.alignment()
    rows = []
    for a, back in sorted(returns.items(), key=lambda item: item[1]):
        row = rejoin_row(loop, a, lost, back)
        row.update(phase_error_deg=float(error[a] * 360), delay_error=float(total[a] - common))
        rows.append(row)
    return {"case": case, "length": length, "firmware_frames": firmware_frames, "recovery_frames": recovery_frames,
            "seed": seed, "rows": rows, "held": held, "common": common, "admitted_mask": mask_of(loop.admit)}


# RUN RECORDS

SIGNAL_TEXT = (
    "Six antennas receive one QPSK downlink at 1.25 Msym/s (32 samples a symbol, root-raised-cosine "
    "roll-off 0.35, 1.69 MHz wide) on a carrier at +5.2 MHz, at {snr:g} dB SNR per antenna over the 40 MHz band "
    "(about {inband:.1f} dB in the occupied band), in independent noise of 20 LSB rms per part, digitized to 8 bits. "
    "Geometric delays are drawn uniformly over 0 to 2,047 samples with their fractions, carrier phases uniformly "
    "and fringe rates uniformly within +-{rate:g} degrees a second.")

LONGEST = params.MAX_INTEGRATION_FRAMES
SHORTEST = 8192
SCALED_LONGEST = 32768
CONVERGENCE_LIMIT_DB = -0.3
GROUP_DELAY_LIMIT = 0.25


def inband_db(snr_db):
    sky = Sky(0, [0.0], [0.0])
    low, high = sky.occupied_band()
    return snr_db + 10 * np.log10(1 / (high - low))


RUN_COMMIT = []


def header(title, command, seeds, elapsed):
    commit = RUN_COMMIT[0] if RUN_COMMIT else commit_id()
    return [f"# {title}", "", f"Command `{command}` at commit {commit}, seeds {seeds}, "
            f"{elapsed / 60:.1f} minutes on at most four processes. This record is generated by "
            "`model/closedloop.py`.", ""]


def convergence_record(results, snr_db, length, firmware_frames, command, elapsed):
    lines = header("Closed-loop convergence from acquisition", command, ", ".join(str(r["seed"]) for r in results),
                   elapsed)
    lines += [SIGNAL_TEXT.format(snr=snr_db, inband=inband_db(snr_db), rate=50.0), "",
              f"Integrations are {length:,} frames (9.8 ms). The firmware's dump and fit are modelled as a commit "
              f"{firmware_frames} frames after each boundary, the specification's 6.7 ms scaled by 2,048 / 8,192. "
              "Acquisition takes 31 integrations and one more admits the antennas it found, then the loop tracks "
              "until the offsets are saved and for six integrations after.", "",
              "Ideal combining is the same bit-exact model on the same samples with delays and weights computed from "
              "the true geometry and phases, at the same total delay. Each beam's SNR over the whole band is "
              f"measured against the transmitted waveform over {results[0]['frames_measured']:,} frames "
              "(a least-squares complex gain, the rest counted as noise).", ""]
    rows = []
    for r in results:
        members = bits_of(r["members"])
        spread = np.ptp(np.asarray(r["total"])[members])
        rows.append([r["seed"], r["integrations"], f"{r['admitted']:06b}", f"{r['actual_snr']:.4f}",
                     f"{r['ideal_snr']:.4f}", f"{r['ratio_db']:+.3f}",
                     f"{np.abs(np.asarray(r['phase_error'])[members]).max() * 360:.2f}", f"{spread:.3f}",
                     f"{r['measured_delay'] - r['common']:+.3f}", f"{r['kept_coherence']:.0f}",
                     f"{r['far_coherence']:.1f}", "pass" if r["pass"] else "FAIL"])
    lines += [format_table(["Seed", "Integrations", "Admitted", "Beam SNR", "Ideal SNR", "Beam - ideal (dB)",
                            "Worst carrier phase error (deg)", "Total delay spread (samples)",
                            "Beam delay, measured - model (samples)", "Weakest kept coherence",
                            "Strongest far coherence", "Result"], rows), "",
              "The last two columns give acquisition's margin. The weakest kept coherence is the lowest, over the "
              "five antennas, of the coherence at the position each kept. The strongest far coherence is the "
              "highest at any position more than one step from the kept one, at a residual of 192 samples or "
              "more, where the in-channel decorrelation has taken most but not all of the signal. Noise alone "
              "gives about one, and the detection threshold is 10.", ""]
    verdict = all(r["pass"] for r in results)
    lines += [f"The criterion is a beam within {-CONVERGENCE_LIMIT_DB} dB of ideal with all six antennas "
              f"admitted, on every seed. Result: {'pass' if verdict else 'FAIL'}.", "",
              "Geometric delays of each seed (samples):", ""]
    lines += [f"- seed {r['seed']}: " + ", ".join(f"{d:.2f}" for d in r["delays"]) for r in results]
    lines += ["", "Not run: the specification's integration lengths in this run (see the rejoin run for 8,192 "
              "frames), other signal types and bandwidths, and per-antenna SNRs that differ."]
    return "\n".join(lines) + "\n", verdict


def common_mode_record(result, snr_db, length, command, elapsed):
    lines = header("Closed-loop common mode over drops, rejoins and restarts", command, str(result["seed"]), elapsed)
    lines += [SIGNAL_TEXT.format(snr=snr_db, inband=inband_db(snr_db), rate=500.0), "",
              f"Integrations are {length:,} frames with the commit 349 frames after each boundary and a link "
              f"recovery of {RECOVERY_FRAMES} frames. The fringe rates are ten times the physical ones so that the "
              "phase-rate follower is exercised. The run converges from acquisition, and the group delay is held "
              "from the integration after the offsets are saved.", "",
              "The beam's group delay is the members' mean of applied delay plus geometric delay (every member has "
              "the same weight magnitude), read from the committed weights each integration. At checkpoints it is "
              "also measured on the synthesized beam by the delay that best aligns the transmitted waveform.", ""]
    deviation = np.asarray(result["deviation"])
    lines += [f"Held group delay {result['held']:.4f} samples. Over {deviation.size} integrations the deviation "
              f"stayed within {deviation.min():+.4f} to {deviation.max():+.4f} samples "
              f"(rms {np.sqrt(np.mean(deviation ** 2)):.4f}).", ""]
    rows = [[label, f"{sum(1 << a for a in antennas):06b}", lost, back] for label, antennas, lost, back in
            result["events"]]
    lines += [format_table(["Event", "Antennas", "Link lost (frame)", "Link back (frame)"], rows), "",
              f"The firmware was restarted from the kept registers and weights at frame {result['restart_frame']}.",
              ""]
    rows = []
    for m in result["measurements"]:
        rows.append([m["label"], m["frame"], f"{m['members']:06b}", f"{m['common'] - result['held']:+.4f}",
                     f"{m['measured_delay'] - result['held']:+.4f}", f"{m['ratio_db']:+.3f}"])
    lines += [format_table(["Checkpoint", "Frame", "Members", "Model - held (samples)",
                            "Measured on the beam - held (samples)", "Beam - ideal (dB)"], rows), ""]
    rows = []
    rejoined = True
    for row in result["returns"]:
        took = None if row["admitted"] is None else row["admitted"] - row["returned"]
        ok = took is not None and not row["early"] and took <= 2 * length
        rejoined &= ok
        rows.append([row["antenna"], row["lost"], row["returned"], row["first_valid"], row["admitted"], took,
                     "pass" if ok else "FAIL"])
    lines += [format_table(["Antenna", "Lost", "Returned", "First valid frame", "Admitted", "Admitted - returned",
                            "Result"], rows), "",
              "Admissions (frame, antenna): " + ", ".join(f"{f} ({a})" for f, a in result["admissions"]), ""]
    measured = [abs(m["measured_delay"] - result["held"]) for m in result["measurements"]]
    verdict = (np.abs(deviation).max() <= GROUP_DELAY_LIMIT and max(measured) <= GROUP_DELAY_LIMIT
               and result["admitted"] == (1 << A) - 1 and rejoined)
    lines += [f"The criterion is a group delay within {GROUP_DELAY_LIMIT} sample of the held value in every "
              "integration and at every checkpoint, every returning antenna admitted after its first valid frame "
              "and within two integrations of its return, and all six antennas in the beam at the end. The "
              "delay measured on the beam carries about 0.1 sample of noise from the correlation over 2,048 "
              f"frames. Result: {'pass' if verdict else 'FAIL'}.", ""]
    return "\n".join(lines) + "\n", verdict


def rejoin_record(results, command, elapsed, scaled=True):
    lines = header("Rejoin after a lost link" if scaled else "Rejoin at the longest integration", command,
                   str(results[0]["seed"]), elapsed)
    lines += [SIGNAL_TEXT.format(snr=-16.0, inband=inband_db(-16.0), rate=50.0), "",
              "Each case starts on converged weights (the firmware restored from ideal settings with saved offsets), "
              "tracks and then loses links. Each returning antenna's rx_valid rises where its first valid frame's "
              "window reads its first slot, and the link is taken to be back R frames before that frame, the "
              "specification's recovery budget. The limit is two integrations from the return.", ""]
    if scaled:
        lines += [f"- Shortest, {SHORTEST:,} frames: commit {FIRMWARE_FRAMES} frames after the boundary "
                  f"(D + F = 6.7 ms) and recovery R = {RECOVERY_FRAMES} frames (1.3 ms), as budgeted in the "
                  "specification.",
                  f"- Longest, scaled: {LONGEST:,} frames is simulated as {SCALED_LONGEST:,} frames with R, D and F "
                  f"divided by the same factor {LONGEST / SCALED_LONGEST:.4f}. Every time in the rejoin argument "
                  "(the return within the integration, R, D + F, half an integration and the two-integration limit) "
                  "then scales alike, so both of its inequalities hold or fail together with the unscaled case. The "
                  "scaled R stays above the 28-frame refill. What scaling leaves out is the fit's higher SNR over a "
                  "longer integration and the accumulator range, which the overflow run covers.", "",
                  "Cases: a first valid frame that leaves exactly half an integration of ready frames (fitted at the "
                  "next boundary), one that leaves one frame less (fitted one boundary later, the worst case), and "
                  "all six links lost together and returning at three different times.", ""]
    else:
        lines += [f"The integration is the longest, {LONGEST:,} frames, unscaled, with the commit {FIRMWARE_FRAMES} "
                  f"frames after the boundary and R = {RECOVERY_FRAMES} frames. Only the worst case is run, a link "
                  "whose first valid frame leaves one frame less than half an integration of ready frames, lost in "
                  "the first integration after the start to keep the run under an hour.", ""]
    rows = []
    verdict = True
    for r in results:
        limit = 2 * r["length"]
        for index, row in enumerate(r["rows"]):
            took = None if row["admitted"] is None else row["admitted"] - row["returned"]
            ok = (took is not None and took <= limit and not row["early"] and abs(row["phase_error_deg"]) <= 15
                  and abs(row["delay_error"]) <= 0.5)
            after_valid = None if took is None or row["first_valid"] is None else row["admitted"] - row["first_valid"]
            if r["case"] == "all lost" and index == 0:
                # the reference of an empty beam is admitted at the next poll
                ok &= after_valid is not None and after_valid <= POLL_FRAMES + 2
            verdict &= ok
            rows.append([r["length"], r["case"], row["antenna"], row["returned"], row["first_valid"],
                         row["admitted"], after_valid, took, f"{took / r['length']:.3f}" if took is not None else "-",
                         f"{row['phase_error_deg']:+.2f}", f"{row['delay_error']:+.3f}", "pass" if ok else "FAIL"])
        verdict &= abs(r["common"] - r["held"]) <= GROUP_DELAY_LIMIT and r["admitted_mask"] == (1 << A) - 1
    lines += [format_table(["Integration (frames)", "Case", "Antenna", "Returned", "First valid frame", "Admitted",
                            "Admitted - first valid", "Admitted - returned", "In integrations", "Carrier phase error (deg)",
                            "Delay error (samples)", "Result"], rows), ""]
    rows = [[r["length"], r["case"], f"{r['common'] - r['held']:+.5f}"] for r in results]
    lines += [format_table(["Integration (frames)", "Case", "Group delay after - before (samples)"], rows), ""]
    lines += ["The criterion is admission after the first valid frame and within two integrations of the return "
              f"(for the first antenna back to an empty beam within {POLL_FRAMES + 2} frames of its first valid "
              "frame, one poll and the commit), a carrier phase error within 15 "
              "degrees and a delay error within half a sample of the beam after the rejoin, all six antennas in "
              f"the beam at the end and the group delay within {GROUP_DELAY_LIMIT} sample. Result: "
              f"{'pass' if verdict else 'FAIL'}.", "",
              ("Not run here: the longest integration unscaled (make rejoin-longest-run)." if scaled else
               "Not run: the other cases at this length, which the scaled run covers.")]
    return "\n".join(lines) + "\n", verdict


def _convergence_job(seed):
    result = run_convergence(seed)
    result["pass"] = bool(result["ratio_db"] >= CONVERGENCE_LIMIT_DB and result["admitted"] == (1 << A) - 1)
    return result


def _rejoin_job(job):
    return run_rejoin(*job)


def main(argv=None):
    import argparse
    import multiprocessing
    import sys
    import time

    parser = argparse.ArgumentParser(description="closed-loop runs of the fit over the bit-exact model")
    parser.add_argument("run", choices=["convergence", "common-mode", "rejoin", "rejoin-longest"])
    parser.add_argument("--seeds", type=int, nargs="+", default=[1])
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    processes = max(1, min(args.processes, 4))
    command = "make " + args.run + "-run"
    RUN_COMMIT.append(commit_id())
    began = time.time()
    if args.run == "convergence":
        with multiprocessing.Pool(processes) as pool:
            results = pool.map(_convergence_job, args.seeds)
        text, verdict = convergence_record(results, -16.0, 2048, 349, command, time.time() - began)
    elif args.run == "common-mode":
        result = run_common_mode(args.seeds[0])
        text, verdict = common_mode_record(result, -16.0, 2048, command, time.time() - began)
    elif args.run == "rejoin-longest":
        # one link returning just after the half, the worst case, lost in the first integration to save time
        results = [run_rejoin("after half", LONGEST, FIRMWARE_FRAMES, RECOVERY_FRAMES, settle=1, after=3.05)]
        text, verdict = rejoin_record(results, command, time.time() - began, scaled=False)
    else:
        scale = LONGEST / SCALED_LONGEST
        jobs = [(case, SHORTEST, FIRMWARE_FRAMES, RECOVERY_FRAMES) for case in ("before half", "after half", "all lost")]
        jobs += [(case, SCALED_LONGEST, round(FIRMWARE_FRAMES / scale), round(RECOVERY_FRAMES / scale))
                 for case in ("before half", "after half", "all lost")]
        with multiprocessing.Pool(processes) as pool:
            results = pool.map(_rejoin_job, jobs)
        text, verdict = rejoin_record(results, command, time.time() - began)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text)
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    main()
