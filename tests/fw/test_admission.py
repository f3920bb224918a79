import ctypes
from collections import Counter

import numpy as np
import pytest

from model import closedloop as cl
from model import params
from test_fit_loop import kept_block

COMMIT, LENGTH_REGISTER, ADMIT_SET, ADMIT_CLEAR = 0x010, 0x013, 0x015, 0x016
ADMIT, TIME, ADMIT_LOST = 0x017, 0x019, 0x01D
WEIGHT_BASE, WEIGHT_END = 0x10000, 0x11800
STAMP = 0x210
COMMIT_LEAD = 288
COMMIT_LATEST = 144
FRAME_SAMPLES = 192
UNITY = 0x10000
LENGTH = 1024
BOUNDARY = 21100                          # frame of the restart and of the dump
DELAYS = [300, 340, 280, 360, 320, 310]
MEMBERS = 0x0F
JOINING = 4                               # returns valid throughout
LOST = 5                                  # returns, then is lost between its fit and its commit

# Counters that open and close a window of fake_valid_low, and that place a dip of fake_valid_dip
FRAMES, WEIGHT_WRITES, COMMITS, ADMIT_READS, TIME_READS = range(5)

# A frame is valid only when its whole FIR window is, so valid_i stays low for at least this many frames
VALID_LOW_FRAMES = params.PROTOTYPE_LENGTH // params.FRAME_ADVANCE
COMBINED_LAG = 2                          # timebase frames from a combined frame to its valid_i in ADMIT

# A dip passes in the fake between two bus accesses, where the CPU computes and touches no register. fit_update
# runs for up to 1,000 frames after the ADMIT reading that it is based on, and one antenna's fit_weights with its
# 256 writes for about 38, so either holds a dip and the frames after it.
DIP_FRAMES = [VALID_LOW_FRAMES, VALID_LOW_FRAMES + 4]
DIP_AFTER = 2                             # frames valid again before the next access

# Counter, count and whether the dip comes after that access rather than before it. The fit's ADMIT and TIME
# readings are the first of a boundary's step, and fit_update follows them.
DIP_PLACES = {
    "fit": (TIME_READS, 1, True),
    "first weights": (WEIGHT_WRITES, 1, False),
    "antenna 1 weights": (WEIGHT_WRITES, 256 + 1, False),
    "own weights": (WEIGHT_WRITES, 256 * LOST + 1, False),
}


class Access(ctypes.Structure):
    _fields_ = [("address", ctypes.c_uint32), ("value", ctypes.c_uint32), ("sample", ctypes.c_uint32),
                ("write", ctypes.c_uint32)]


def accesses(fake):
    entry = Access()
    result = []
    for index in range(fake.fake_log_count()):
        fake.fake_log_entry(index, ctypes.byref(entry))
        result.append((entry.address, entry.value, entry.sample, entry.write))
    return result


def commit_register(address):
    if WEIGHT_BASE <= address < WEIGHT_END or address == COMMIT:
        return True
    if 0x012 <= address <= 0x016:
        return True
    return 0x100 <= address < 0x160 and address % 16 in (0, 1, 4, 5)


def fit_state(device):
    return cl.State.from_buffer_copy(ctypes.string_at(device.firmware.beam_state(), ctypes.sizeof(cl.State)))


def spectra(seed):
    """Coherent, nearly flat cross-spectra with a little noise, one phase per antenna."""
    rng = np.random.default_rng(seed)
    sums = np.zeros((6, 256, 2), dtype=np.int64)
    for a in range(6):
        phase = 2 * np.pi * (0.02 * a if a < JOINING else 0.1 * a)
        noise = rng.normal(0, 1 << 24, size=(256, 2))
        sums[a, :, 0] = np.round((1 << 28) * np.cos(phase) + noise[:, 0])
        sums[a, :, 1] = np.round((1 << 28) * np.sin(phase) + noise[:, 1])
    return sums


def restart(device, admit, valid):
    """Warm restart in tracking from the kept registers, with the admission model of the fake running."""
    fake = device.fake
    fake.fake_set(LENGTH_REGISTER, LENGTH)
    for a in range(6):
        fake.fake_set(0x100 + 16 * a, DELAYS[a])
        fake.fake_set(0x102 + 16 * a, DELAYS[a] << 16)
        for k in range(256):
            fake.fake_set_weight(a, 0, k, UNITY)
    fake.fake_set_time(BOUNDARY, 0, 1, 16)
    fake.fake_admit_model(admit, valid)
    device.boot(kept=kept_block(0x3F, 0, LENGTH))
    fake.fake_set_time(BOUNDARY, 0, 1, 16)


def load_dump(device, sums):
    fake = device.fake
    for a in range(6):
        fake.fake_load_bank(a, np.ascontiguousarray(sums[a]).ctypes.data)
    stamp = [5, BOUNDARY - 40 - LENGTH, LENGTH, (1 << 31) | 0x3F] + [LENGTH] * 6
    for offset, value in enumerate(stamp[:4]):
        fake.fake_set(STAMP + offset, value)
    for a in range(6):
        fake.fake_set(STAMP + 8 + a, stamp[4 + a])
    fake.fake_set_waiting(1)
    return stamp


def arm_dip(fake, mask, place, low):
    """valid_i of mask low for `low` frames and high for DIP_AFTER, all passed in one go at the place."""
    kind, count, after = DIP_PLACES[place]
    if kind in (ADMIT_READS, TIME_READS):
        count += fake.fake_admit_count(kind)
    assert fake.fake_valid_dip(mask, kind, count, after, low, DIP_AFTER)


def boundary(device, *windows, seed=1, after=400, dip=None):
    """One dump and fit with antennas 0 to 3 members and antennas 4 and 5 returning, each window of the
    list holding valid_i low, and then `after` frames with the firmware idle."""
    restart(device, MEMBERS, 0x3F)
    for window in windows:
        assert device.fake.fake_valid_low(*window)
    if dip:
        arm_dip(device.fake, *dip)
    before = fit_state(device)
    sums = spectra(seed)
    stamp = load_dump(device, sums)
    device.fake.fake_log_start()
    device.step()
    assert device.fake.fake_held() == 0
    device.fake.fake_pass_frames(after)
    return {"before": before, "sums": sums, "stamp": stamp, "commits": device.commits(),
            "log": accesses(device.fake), "apply": BOUNDARY + COMMIT_LEAD}


def weights(device, bank):
    return [[device.fake.fake_weight(a, bank, k) for k in range(256)] for a in range(6)]


def written_weights(run):
    rows = {}
    for address, value, _, write in run["log"]:
        if write and WEIGHT_BASE <= address < WEIGHT_END:
            rows[address - WEIGHT_BASE] = value & 0x3FFFF
    return [[rows.get(1024 * a + 256 + k) for k in range(256)] for a in range(6)]


def elapsed(frame):
    return frame - BOUNDARY


def check_kept_out(device, commit, lost):
    bit = 1 << lost
    assert not commit.admit_set & bit, f"ADMIT_SET {commit.admit_set:#x} at COMMIT holds antenna {lost}"
    assert commit.admit_clear & bit, f"ADMIT_CLEAR {commit.admit_clear:#x} at COMMIT does not hold antenna {lost}"
    assert device.fake.fake_member_frames(lost) == 0, f"antenna {lost} became a member on its old weights"


# NO LOSS

def test_commit_without_a_loss_is_unchanged(device):
    run = boundary(device)
    apply = run["apply"]

    # the same fit calls on the model's build of the fit library, from the firmware's state before the dump
    fit = cl.Fit()
    fit.state = run["before"]
    for a in range(6):
        fit.measure(a, run["sums"][a])
    expected = fit.update(run["stamp"], MEMBERS, 0x3F, apply)
    assert expected is not None and expected["admit_set"] == 1 << JOINING | 1 << LOST, expected
    assert expected["anchor"] is None and expected["saved"] == 0
    rows = [fit.weight_rows(a) for a in range(6)]

    writes = [(address, value) for address, value, _, write in run["log"] if write and commit_register(address)]
    wanted = [(WEIGHT_BASE + 1024 * a + 256 + k, int(rows[a][k])) for a in range(6) for k in range(256)]
    wanted += [(0x100 + 16 * a, expected["delays"][a]) for a in range(6)]
    wanted += [(ADMIT_SET, expected["admit_set"]), (ADMIT_CLEAR, expected["admit_clear"]), (COMMIT, 1)]
    assert writes[-1] == (COMMIT, 1)
    assert Counter(writes) == Counter(wanted), "writes of the commit differ from the fit's"

    commits = run["commits"]
    assert len(commits) == 1
    assert commits[0].frame == apply - 1
    commit_write = [sample for address, _, sample, write in run["log"] if write and address == COMMIT]
    assert commit_write[0] % FRAME_SAMPLES < COMMIT_LATEST
    assert (commits[0].admit_set, commits[0].admit_clear) == (expected["admit_set"], expected["admit_clear"])
    assert list(commits[0].delay) == expected["delays"]
    assert weights(device, 1) == [[int(r) for r in rows[a]] for a in range(6)]
    assert device.fake.fake_member_frames(JOINING) > 0 and device.fake.fake_member_frames(LOST) > 0
    assert device.firmware.beam_commit_misses() == 0


# LOST IN THE LEAD

def test_antenna_lost_and_back_during_the_wait_kept_out(device):
    baseline = boundary(device)
    device.fake.fake_reset()
    low = (1 << LOST, FRAMES, elapsed(BOUNDARY + 100), FRAMES, elapsed(BOUNDARY + 200))
    run = boundary(device, low)

    assert len(run["commits"]) >= 1
    first, reference = run["commits"][0], baseline["commits"][0]
    check_kept_out(device, first, LOST)
    assert first.admit_set == reference.admit_set & ~(1 << LOST)
    assert first.admit_clear & ~(1 << LOST) == reference.admit_clear
    assert first.frame == reference.frame and first.value == reference.value
    assert list(first.delay) == list(reference.delay)
    assert weights(device, 1)[:LOST] == written_weights(baseline)[:LOST]
    assert device.fake.fake_member_frames(JOINING) > 0


def test_antenna_low_during_the_weight_writes_kept_out(device):
    baseline = boundary(device)
    device.fake.fake_reset()
    low = (1 << LOST, WEIGHT_WRITES, 1, WEIGHT_WRITES, 6 * 256)
    run = boundary(device, low)

    assert device.fake.fake_admit_count(WEIGHT_WRITES) == 6 * 256
    first, reference = run["commits"][0], baseline["commits"][0]
    check_kept_out(device, first, LOST)
    assert first.admit_set == reference.admit_set & ~(1 << LOST)
    assert first.frame == reference.frame and list(first.delay) == list(reference.delay)
    assert weights(device, 1)[:LOST] == written_weights(baseline)[:LOST]
    assert device.fake.fake_member_frames(JOINING) > 0


def test_fit_state_follows_the_kept_out_commit(device):
    low = (1 << LOST, FRAMES, elapsed(BOUNDARY + 100), FRAMES, elapsed(BOUNDARY + 200))
    boundary(device, low)
    state = fit_state(device)
    assert state.admitted & (1 << LOST) == 0, f"fit state admits {state.admitted:#x}"
    assert state.admitted & (1 << JOINING)


# LOST AFTER THE LAST READING

def test_antenna_lost_after_the_last_reading_cleared_at_once(device):
    # valid_i falls right after COMMIT in the frame before the apply, and returns at the earliest frame that
    # a whole FIR window allows
    fall = BOUNDARY + COMMIT_LEAD - 1
    back = fall + VALID_LOW_FRAMES
    low = (1 << LOST, COMMITS, 1, FRAMES, elapsed(back))
    run = boundary(device, low)
    apply = run["apply"]
    commits = run["commits"]

    first = commits[0]
    assert first.frame == apply - 1 and first.admit_set & (1 << LOST)
    assert device.fake.fake_admitted_invalid_frames(LOST) > 0, "the set did not win over the fall"
    assert len(commits) >= 2, "no commit clears the antenna admitted while invalid"
    clear = commits[1]
    assert clear.admit_clear == 1 << LOST and clear.admit_set & (1 << LOST) == 0
    assert clear.value & 1 == 0 and clear.bank == first.bank, "the clearing commit swaps the weight banks"
    assert list(clear.delay) == list(first.delay)
    assert apply <= clear.frame and clear.frame + 1 <= back - COMBINED_LAG, (apply, clear.frame, back)
    assert len(commits) == 2
    assert device.fake.fake_member_frames(LOST) == 0, "antenna became a member on its old weights"
    assert device.fake.fake_member_frames(JOINING) > 0
    assert device.fake.fake_admit_now() & (1 << LOST) == 0


# OTHER COMMITTING CALLS

@pytest.mark.parametrize("call", ["poll", "acquire"])
def test_reference_lost_before_its_commit_kept_out(device, call):
    restart(device, 0, 0x3F)
    lost = 0
    low = (1 << lost, FRAMES, elapsed(BOUNDARY + 100), FRAMES, elapsed(BOUNDARY + 200))
    assert device.fake.fake_valid_low(*low)
    if call == "poll":
        device.fake.fake_advance_cycles(120000)
        device.step()
    else:
        device.firmware.beam_set_mode(1)
    device.fake.fake_pass_frames(400)

    commits = device.commits()
    assert commits and commits[0].frame == BOUNDARY + COMMIT_LEAD - 1
    check_kept_out(device, commits[0], lost)


# DIP BETWEEN READINGS

def check_dip_placed(device, run, antenna, place, low):
    """The dip falls where the case says, and no ADMIT reading sees it."""
    assert device.fake.fake_dip_fired(), "the dip was never placed"
    log = run["log"]
    jumps = [n for n in range(1, len(log)) if log[n][2] - log[n - 1][2] >= low * FRAME_SAMPLES]
    assert len(jumps) == 1, jumps
    before = log[:jumps[0]]
    weight_writes = sum(1 for address, _, _, write in before if write and WEIGHT_BASE <= address < WEIGHT_END)
    if place == "fit":
        reads = [address for address, _, _, write in before if not write and address in (ADMIT, TIME)]
        assert ADMIT in reads and TIME in reads[reads.index(ADMIT):], "the dip comes before the fit's readings"
        assert weight_writes == 0, "the dip comes after a weight write"
    else:
        address, _, _, write = log[jumps[0]]
        assert write and WEIGHT_BASE <= address < WEIGHT_END
        assert weight_writes == DIP_PLACES[place][1] - 1

    readings = [value for address, value, _, write in log if address == ADMIT and not write]
    assert readings and all(value >> 8 & 1 << antenna for value in readings), \
        "an ADMIT reading saw the dip, so the case does not test ADMIT_LOST"


def test_admit_lost_model(device):
    fake = device.fake
    fake.bus_read.restype = ctypes.c_uint32
    fake.fake_set_time(BOUNDARY, 0, 1, 16)
    assert fake.bus_read(ADMIT_LOST) == 0

    # set at every fall, admitted or not, and kept through the return
    fake.fake_admit_model(0x03, 0x3F)
    assert fake.fake_valid_low(0x05, FRAMES, 5, FRAMES, 5 + VALID_LOW_FRAMES)
    fake.fake_pass_frames(10)
    assert fake.bus_read(ADMIT_LOST) == 0x05
    assert fake.bus_read(ADMIT) & 0x3F == 0x02
    fake.fake_pass_frames(VALID_LOW_FRAMES)
    assert fake.bus_read(ADMIT) >> 8 & 0x3F == 0x3F
    assert fake.bus_read(ADMIT_LOST) == 0x05

    # cleared by writing one, bit by bit
    fake.bus_write(ADMIT_LOST, 0x01)
    assert fake.bus_read(ADMIT_LOST) == 0x04
    fake.bus_write(ADMIT_LOST, 0x3F)
    assert fake.bus_read(ADMIT_LOST) == 0

    # a dip before a given access, passed in one go and seen only in ADMIT_LOST
    frame = fake.fake_frame()
    assert fake.fake_valid_dip(1 << LOST, WEIGHT_WRITES, 2, False, VALID_LOW_FRAMES, DIP_AFTER)
    fake.bus_write(WEIGHT_BASE + 256, UNITY)
    assert fake.fake_frame() == frame and not fake.fake_dip_fired()
    fake.bus_write(WEIGHT_BASE + 257, UNITY)
    assert fake.fake_frame() == frame + VALID_LOW_FRAMES + DIP_AFTER and fake.fake_dip_fired()
    assert fake.bus_read(ADMIT) >> 8 & 0x3F == 0x3F
    assert fake.bus_read(ADMIT_LOST) == 1 << LOST


@pytest.mark.parametrize("low", DIP_FRAMES)
@pytest.mark.parametrize("place", DIP_PLACES)
def test_dip_between_readings_kept_out(device, place, low):
    baseline = boundary(device)
    device.fake.fake_reset()
    run = boundary(device, dip=(1 << LOST, place, low))
    check_dip_placed(device, run, LOST, place, low)

    commits, reference = run["commits"], baseline["commits"][0]
    assert len(commits) == 1, [(c.frame, hex(c.admit_set), hex(c.admit_clear), c.value) for c in commits]
    first = commits[0]
    assert not first.admit_set & (1 << LOST), f"ADMIT_SET {first.admit_set:#x} at COMMIT holds antenna {LOST}"
    assert first.admit_set == reference.admit_set & ~(1 << LOST)
    assert first.admit_clear & ~(1 << LOST) == reference.admit_clear
    assert first.frame == reference.frame and first.value == reference.value
    assert list(first.delay) == list(reference.delay)
    assert written_weights(run) == written_weights(baseline)
    assert device.fake.fake_member_frames(LOST) == 0, f"antenna {LOST} became a member on its old weights"
    assert device.fake.fake_member_frames(JOINING) > 0
    state = fit_state(device)
    assert state.admitted & (1 << LOST) == 0, f"fit state admits {state.admitted:#x}"


def empty_beam(device, call, dip=None):
    restart(device, 0, 0x3F)
    if dip:
        arm_dip(device.fake, *dip)
    device.fake.fake_log_start()
    if call == "poll":
        device.fake.fake_advance_cycles(120000)
        device.step()
    else:
        device.firmware.beam_set_mode(1)
    device.fake.fake_pass_frames(400)
    return {"commits": device.commits(), "log": accesses(device.fake)}


# fit_poll and fit_acquire are too short to hold a dip, so only the weight loop's places are taken
@pytest.mark.parametrize("low", DIP_FRAMES)
@pytest.mark.parametrize("place", ["first weights", "antenna 1 weights"])
@pytest.mark.parametrize("call", ["poll", "acquire"])
def test_reference_dip_between_readings_kept_out(device, call, place, low):
    reference_antenna = 0
    bit = 1 << reference_antenna
    baseline = empty_beam(device, call)
    device.fake.fake_reset()
    run = empty_beam(device, call, dip=(bit, place, low))
    check_dip_placed(device, run, reference_antenna, place, low)

    reference = baseline["commits"][0]
    assert reference.admit_set & bit and reference.frame == BOUNDARY + COMMIT_LEAD - 1
    first = run["commits"][0]
    assert not first.admit_set & bit, f"ADMIT_SET {first.admit_set:#x} at COMMIT holds the reference"
    assert first.admit_set == reference.admit_set & ~bit
    assert first.admit_clear & ~bit == reference.admit_clear & ~bit
    assert first.frame == reference.frame and first.value == reference.value
    assert list(first.delay) == list(reference.delay)
    assert written_weights(run) == written_weights(baseline)
    assert device.fake.fake_member_frames(reference_antenna) == 0, "the reference became a member"


# LOST BEFORE THE FIT

def test_loss_before_the_fit_does_not_hold_back(device):
    """A loss and return before the boundary's fit is the fit's to judge, so ADMIT_LOST must not hold the
    returning antenna back from the commit that the fit makes."""
    fake = device.fake
    fake.bus_read.restype = ctypes.c_uint32
    restart(device, MEMBERS, 0x3F)
    assert fake.fake_valid_low(1 << LOST, FRAMES, 2, FRAMES, 2 + VALID_LOW_FRAMES)
    fake.fake_pass_frames(VALID_LOW_FRAMES + 6)
    assert fake.bus_read(ADMIT_LOST) & (1 << LOST), "the loss before the fit did not reach ADMIT_LOST"
    assert fake.bus_read(ADMIT) >> 8 & (1 << LOST), "antenna not valid again before the fit"

    load_dump(device, spectra(1))
    fake.fake_log_start()
    device.step()
    assert fake.fake_held() == 0
    fake.fake_pass_frames(400)

    commits = device.commits()
    assert len(commits) == 1, [(c.frame, hex(c.admit_set), hex(c.admit_clear)) for c in commits]
    assert commits[0].admit_set == 1 << JOINING | 1 << LOST, f"ADMIT_SET {commits[0].admit_set:#x}"
    assert fake.fake_member_frames(LOST) > 0, "the returning antenna was held back"
