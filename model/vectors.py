import argparse
import pathlib

import numpy as np

from . import bank, params, scenario
from .combiner import Accumulator, combine
from .hexfile import iq_words, write_lines, write_params

N = params.CHANNELS
D = params.FRAME_ADVANCE


def delayed(digitized, starts, span):
    """x_a[t] of each antenna for the delay lines' input starts, zero outside the digitized samples."""
    antennas, count = digitized.shape[:2]
    x = np.zeros((antennas, span, 2), dtype=np.int64)
    for a in range(antennas):
        x[a, starts[a] : starts[a] + count] = digitized[a][: max(0, span - starts[a])]
    return x


def build(settings):
    """Model run of a scenario in epoch time, from frame 0 of second 0."""
    antennas = settings["antennas"]
    digitized = scenario.digitizer_samples(settings)
    first, count = settings["first_count"], digitized.shape[1]
    delays = np.array(settings["delays"])
    signal_start = first + settings["warmup_samples"]

    # x_a[t] is sample n = t - INPUT_LATENCY - delay_a
    commit = settings.get("commit")
    late = np.maximum(delays, commit["delays"]) if commit else delays
    starts = first + scenario.INPUT_LATENCY + delays
    last_common = int((first + scenario.INPUT_LATENCY + late).min()) + count - 1
    frames = (last_common - (D - 1)) // D + 1
    span = int((first + scenario.INPUT_LATENCY + late).max()) + count
    x = delayed(digitized, starts, span)

    # A commit applied at the frame_stb of frame f sets the delay lines from t = D (f + 1), and the weights and
    # the admit mask from combined frame f.
    if commit:
        switch = D * (commit["frame"] + 1)
        x[:, switch:] = delayed(digitized, first + scenario.INPUT_LATENCY + np.array(commit["delays"]), span)[:, switch:]

    # The delay lines refill for DELAY_DEPTH slots after the timebase starts at epoch count 0, so a frame
    # whose window begins earlier is invalid on every antenna.
    window_start = bank.frame_end(np.arange(frames)) - (params.PROTOTYPE_LENGTH - 1)
    refilled = window_start >= params.DELAY_DEPTH

    # the first valid frame whose window holds signal on every antenna
    anchor = settings.get("integration_anchor")
    if anchor is None:
        anchor = -(-(signal_start + scenario.INPUT_LATENCY + int(delays.max()) - (D - 1)) // D)
        anchor = max(anchor, int(np.argmax(refilled)))

    channels = bank.analysis(x, 0, 0, frames, np.array(settings["an_shift"]))
    weights = scenario.weights(settings)
    admit = ((settings["admit_mask"] >> np.arange(antennas)) & 1).astype(bool)
    frame_weights, frame_admit = weights, admit
    if commit:
        after = (np.arange(frames) >= commit["frame"])[:, None]
        new_weights = scenario.weights({**settings, "phases": commit["phases"]})
        frame_weights = np.where(after[:, :, None, None], new_weights[None], weights[None])
        frame_admit = np.where(after, ((commit["admit_mask"] >> np.arange(antennas)) & 1).astype(bool)[None],
                               admit[None])
    valid = np.repeat(refilled[:, None], antennas, axis=1)
    result = combine(np.swapaxes(channels, 0, 1), frame_weights, frame_admit, valid)
    times, beam = bank.synthesis(result["Z"], 0, settings["beam_shift"])
    integrations = Accumulator(anchor, settings["integration_length"], antennas).update(
        0, result["P"], valid, result["member"])

    # beam tag n is the output of time n + INPUT_LATENCY + CASCADE_DELAY
    tags = times - scenario.INPUT_LATENCY - params.CASCADE_DELAY

    # beam_valid rises with the first sample whose newest frame term has a member antenna, the history being
    # full of whole frames well before that
    voiced = np.flatnonzero(result["member"].any(axis=1))
    first_voiced = int(voiced[0]) if voiced.size else frames
    if first_voiced < params.FRAME_TERMS:
        raise RuntimeError(f"frame {first_voiced} has a member before the synthesis history is full")
    valid_from = int(bank.frame_end(first_voiced)) + bank.SYNTHESIS_ALIGNMENT - scenario.INPUT_LATENCY \
        - params.CASCADE_DELAY
    keep = tags >= first
    return {
        "digitized": digitized, "weights": weights, "new_weights": new_weights if commit else weights, "anchor": anchor, "frames": frames,
        "tags": tags[keep], "beam": beam[keep], "integrations": integrations, "signal_start": signal_start,
        "result": result, "valid_from": valid_from,
    }


def write(settings, out):
    out = pathlib.Path(out)
    out.mkdir(parents=True, exist_ok=True)
    run = build(settings)
    antennas = settings["antennas"]

    for a in range(antennas):
        write_lines(out / f"ant{a}.hex", iq_words(run["digitized"][a], params.SAMPLE_WIDTH))

    # bank 1, which the configuration commit makes active, holds the table and bank 0 the table of a later
    # commit (the same table without one); the second beam's rows are zero
    table = np.zeros((antennas, 1024, 2), dtype=np.int64)
    table[:, 0:N] = run["new_weights"]
    table[:, N : 2 * N] = run["weights"]
    write_lines(out / "weights.hex", iq_words(table, params.WEIGHT_WIDTH))

    beam_words = iq_words(run["beam"], params.SAMPLE_WIDTH)
    write_lines(out / "beam.hex", [f"{int(tag) % params.SAMPLES_PER_SECOND:08x} {word}"
                                   for tag, word in zip(run["tags"], beam_words)])

    lines, stamps = [], []
    mask36 = (1 << params.ACC_WIDTH) - 1
    for integration in run["integrations"]:
        if not integration.fits():
            raise RuntimeError(f"integration {integration.number} overflows {params.ACC_WIDTH} bits")
        for a in range(antennas):
            for k in range(N):
                re, im = integration.sums[a, k]
                lines.append(f"{integration.number:04x} {a:x} {k:02x} {int(re) & mask36:09x} {int(im) & mask36:09x}")
        stamps.append(" ".join(str(field) for field in integration.stamp()))
    write_lines(out / "xspec.hex", lines)
    write_lines(out / "stamps.txt", stamps)

    values = {
        "antennas": antennas, "first_count": settings["first_count"], "samples": run["digitized"].shape[1],
        "signal_start": run["signal_start"],
        "align_by": run["signal_start"] - (params.PROTOTYPE_LENGTH - 1), "frames": run["frames"],
    }
    for a in range(antennas):
        values[f"delay{a}"] = settings["delays"][a]
    for a in range(antennas):
        values[f"an_shift{a}"] = settings["an_shift"][a]
    values.update({
        "beam_shift": settings["beam_shift"], "admit_mask": settings["admit_mask"],
        "integration_anchor": run["anchor"] % params.FRAMES_PER_EPOCH,
        "integration_length": settings["integration_length"], "integrations": len(run["integrations"]),
        "first_tag": int(run["tags"][0]), "beam_samples": len(run["tags"]),
        "beam_valid_from": run["valid_from"] % params.SAMPLES_PER_SECOND,
        "link_latency": params.LINK_LATENCY, "delay_latency": params.DELAY_LATENCY,
        "cascade_delay": params.CASCADE_DELAY, "fir_shift": params.FIR_SHIFT, "seed": settings["seed"],
    })
    commit = settings.get("commit")
    if commit:
        values["commit_frame"] = commit["frame"]
        values["commit_admit_mask"] = commit["admit_mask"]
        for a in range(antennas):
            values[f"commit_delay{a}"] = commit["delays"][a]
    write_params(out / "params.txt", values)
    return run


def main():
    parser = argparse.ArgumentParser(description="top-level test vectors of a scenario")
    parser.add_argument("--case", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    settings = scenario.load(args.case)
    run = write(settings, args.out)
    print(f"wrote {settings['name']} to {args.out}: {run['digitized'].shape[1]} samples per antenna, "
          f"{run['frames']} frames, {len(run['tags'])} beam samples, {len(run['integrations'])} integrations")


if __name__ == "__main__":
    main()
