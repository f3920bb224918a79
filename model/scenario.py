import json
import pathlib

import numpy as np

from . import params
from .combiner import UNITY
from .fixed import requantize

N = params.CHANNELS
D = params.FRAME_ADVANCE
INPUT_LATENCY = params.LINK_LATENCY + params.DELAY_LATENCY

DEFAULTS = {
    "seed": 1,
    "antennas": params.ANTENNAS,
    "first_count": 0,
    "warmup_samples": 4096,
    "signal_samples": 10880,
    "delays": [0] * params.ANTENNAS,
    "residuals": [0.0] * params.ANTENNAS,
    "phases": [0.0] * params.ANTENNAS,
    "noise_rms": 20.0,
    "carrier_amplitude": 0.0,
    "carrier_frequency": 0.1,
    "an_shift": [3] * params.ANTENNAS,
    "beam_shift": 21,
    "admit_mask": (1 << params.ANTENNAS) - 1,
    "integration_length": 8,
}


def load(path):
    path = pathlib.Path(path)
    settings = dict(DEFAULTS)
    given = json.loads(path.read_text())
    unknown = set(given) - set(DEFAULTS) - {"name", "description", "integration_anchor", "commit"}
    if unknown:
        raise ValueError(f"{path}: unknown settings {sorted(unknown)}")
    settings.update(given)
    settings.setdefault("name", path.stem)
    antennas = settings["antennas"]
    for key in ("delays", "residuals", "phases", "an_shift"):
        if len(settings[key]) != antennas:
            raise ValueError(f"{path}: {key} needs {antennas} values")
    if not all(0 <= d < params.DELAY_DEPTH for d in settings["delays"]):
        raise ValueError(f"{path}: delays must lie in 0 to {params.DELAY_DEPTH - 1}")
    commit = settings.get("commit")
    if commit is not None:
        unknown = set(commit) - {"frame", "delays", "phases", "admit_mask"}
        if unknown or "frame" not in commit:
            raise ValueError(f"{path}: a commit needs a frame and may set delays, phases and admit_mask")
        for key in ("delays", "phases"):
            commit.setdefault(key, settings[key])
            if len(commit[key]) != antennas:
                raise ValueError(f"{path}: commit {key} needs {antennas} values")
        commit.setdefault("admit_mask", settings["admit_mask"])
        if not all(0 <= d < params.DELAY_DEPTH for d in commit["delays"]):
            raise ValueError(f"{path}: commit delays must lie in 0 to {params.DELAY_DEPTH - 1}")
    if settings["warmup_samples"] < params.PROTOTYPE_LENGTH:
        raise ValueError(f"{path}: warmup_samples must cover at least one prototype length")
    return settings


def digitizer_samples(settings):
    """(antennas, samples, 2) 8-bit samples from sec_count first_count on, zero during the warm-up.

    Antenna a sees the carrier late by its geometric delay, chosen so that the delay line
    aligns it to within the fractional residual: geometric delay = max delay - delay_a + residual_a.
    """
    rng = np.random.default_rng(settings["seed"])
    antennas = settings["antennas"]
    warmup, length = settings["warmup_samples"], settings["signal_samples"]
    total = warmup + length
    n = np.arange(length, dtype=np.float64)
    longest = max(settings["delays"])
    samples = np.zeros((antennas, total, 2), dtype=np.int64)
    for a in range(antennas):
        geometric = longest - settings["delays"][a] + settings["residuals"][a]
        carrier = settings["carrier_amplitude"] * np.exp(
            1j * (2 * np.pi * settings["carrier_frequency"] * (n - geometric) + settings["phases"][a]))
        noise = settings["noise_rms"] * (rng.standard_normal(length) + 1j * rng.standard_normal(length))
        signal = carrier + noise
        x = np.stack([np.round(signal.real), np.round(signal.imag)], axis=-1).astype(np.int64)
        samples[a, warmup:] = requantize(x, 0, params.SAMPLE_WIDTH)
    return samples


def channel_frequency(k):
    """Centre of channel k in cycles per sample, channels 128 to 255 negative."""
    return (((np.asarray(k) + N // 2) % N) - N // 2) / N


def weights(settings):
    """Weights that undo each antenna's carrier phase and fractional residual, 128 being unity."""
    antennas = settings["antennas"]
    f = channel_frequency(np.arange(N))
    table = np.zeros((antennas, N, 2), dtype=np.int64)
    for a in range(antennas):
        angle = 2 * np.pi * f * settings["residuals"][a] - settings["phases"][a]
        table[a, :, 0] = np.round(UNITY * np.cos(angle))
        table[a, :, 1] = np.round(UNITY * np.sin(angle))
    return np.clip(table, -(1 << (params.WEIGHT_WIDTH - 1)), (1 << (params.WEIGHT_WIDTH - 1)) - 1)
