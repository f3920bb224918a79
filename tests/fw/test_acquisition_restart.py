import ctypes

import numpy as np
import pytest

from model import closedloop as cl

EPOCH = cl.EPOCH_FRAMES
WINDOW = 16                               # anchor after the apply frame of a step
STEP = 128
ALL_ONES = 0xFFFFFFFF
FIRST_APPLY = 610000                      # the first grids cross the epoch wrap
FIT_LEAD = 300                            # frames from the end of an integration to the apply frame of its fit
COMMIT_LEAD = 288
ALL = 0x3F
REFERENCE = 0

LENGTH_REGISTER, ADMIT, STAMP = 0x013, 0x017, 0x210

# Grid stamps after a dp_clk reset, as (integration length, number). The frames resume more than half an
# epoch after the step's apply frame in the far cases and less in the near ones, and 305 and 306 at 1,024
# frames lie on either side of that line.
FAR = [(1024, 306), (1024, 400), (1024, 600), (8192, 60), (1024, 4000)]
NEAR = [(1024, 0), (1024, 1), (1024, 200), (1024, 305), (8192, 30)]


def case_name(case):
    return f"L{case[0]}-n{case[1]}"


def spectra(seed=3):
    rng = np.random.default_rng(seed)
    sums = np.zeros((cl.A, cl.N, 2), dtype=np.int64)
    for a in range(cl.A):
        phase = 2 * np.pi * 0.07 * a
        noise = rng.normal(0, 1 << 24, size=(cl.N, 2))
        sums[a, :, 0] = np.round((1 << 28) * np.cos(phase) + noise[:, 0])
        sums[a, :, 1] = np.round((1 << 28) * np.sin(phase) + noise[:, 1])
    return sums


def step_delays(step):
    reference = 0 if step < 16 else STEP * (step - 15)
    other = STEP * step if step < 16 else 0
    return [reference if a == REFERENCE else other for a in range(cl.A)]


def stamp_fields(number, first_frame, frames):
    return [number, first_frame % EPOCH, frames, ALL] + [frames] * cl.A


# FIT LIBRARY

class Acquisition:
    """The fit in acquisition, fed one stamp per boundary with coherent spectra measured before each."""

    def __init__(self, length):
        self.length = length
        self.sums = spectra()
        self.fit = cl.Fit(cl.default_config(integration_length=length))
        commit = self.fit.acquire(ALL, FIRST_APPLY)
        assert commit["anchor"] == (FIRST_APPLY + WINDOW) % EPOCH
        self.apply = FIRST_APPLY
        self.anchor = commit["anchor"]

    @property
    def step(self):
        return self.fit.state.step

    def grid(self, number):
        return (self.anchor + number * self.length) % EPOCH

    def best(self):
        return [self.fit.state.antenna[a].best_coherence for a in range(cl.A)]

    def offer(self, number, first_frame, frames=None):
        frames = self.length if frames is None else frames
        for a in range(cl.A):
            self.fit.measure(a, self.sums[a])
        apply = (first_frame + frames + FIT_LEAD) % EPOCH
        self.offered = f"stamp {number:#x} from frame {first_frame % EPOCH} ({frames} frames)"
        commit = self.fit.update(stamp_fields(number, first_frame, frames), 1 << REFERENCE, ALL, apply)
        if commit is not None:
            self.apply = apply
            self.anchor = commit["anchor"]
        return commit, apply

    def advance_to(self, step):
        while self.step < step:
            commit, _ = self.offer(0, self.anchor)
            assert commit is not None, f"grid stamp 0 ignored at step {self.step}"


def check_counted(acquisition, commit, apply, step_before):
    assert commit is not None, \
        f"{acquisition.offered} ignored at step {step_before}, whose apply frame is {acquisition.apply}"
    assert acquisition.step == step_before + 1
    assert commit["anchor"] == (apply + WINDOW) % EPOCH
    if step_before + 1 < cl.FIT_STEPS:
        assert commit["mode"] == "acquire"
        assert commit["delays"] == step_delays(step_before + 1)
        assert acquisition.fit.state.step_frame == apply
    else:
        assert commit["mode"] == "track"


def check_ignored(acquisition, commit, step_before, best_before):
    assert commit is None, \
        f"{acquisition.offered} counted at step {step_before}, commit anchor {commit['anchor']}"
    assert acquisition.step == step_before
    assert acquisition.best() == best_before, "an ignored stamp changed the best positions"


@pytest.mark.parametrize("position", ["first step", "last step"])
@pytest.mark.parametrize("case", FAR, ids=case_name)
def test_grid_stamp_after_a_far_restart_counts(case, position):
    length, number = case
    acquisition = Acquisition(length)
    acquisition.advance_to(0 if position == "first step" else cl.FIT_STEPS - 1)
    step_frame = acquisition.apply
    first = acquisition.grid(number)
    assert (first - step_frame) % EPOCH > EPOCH // 2

    step = acquisition.step
    commit, apply = acquisition.offer(number, first)
    check_counted(acquisition, commit, apply, step)
    if position == "first step":
        assert all(best > 0 for a, best in enumerate(acquisition.best()) if a != REFERENCE)


@pytest.mark.parametrize("position", ["first step", "last step"])
@pytest.mark.parametrize("case", NEAR, ids=case_name)
def test_grid_stamp_after_a_near_restart_counts(case, position):
    length, number = case
    acquisition = Acquisition(length)
    acquisition.advance_to(0 if position == "first step" else cl.FIT_STEPS - 1)
    first = acquisition.grid(number)
    assert (first - acquisition.apply) % EPOCH < EPOCH // 2

    step = acquisition.step
    commit, apply = acquisition.offer(number, first)
    check_counted(acquisition, commit, apply, step)


@pytest.mark.parametrize("length", [1024, 8192])
def test_integration_up_to_the_anchor_does_not_count(length):
    acquisition = Acquisition(length)
    acquisition.advance_to(3)
    best = acquisition.best()
    commit, _ = acquisition.offer(ALL_ONES, acquisition.apply, WINDOW)
    check_ignored(acquisition, commit, 3, best)

    commit, apply = acquisition.offer(0, acquisition.anchor)
    check_counted(acquisition, commit, apply, 3)


@pytest.mark.parametrize("length", [1024, 8192])
def test_previous_grid_does_not_count(length):
    acquisition = Acquisition(length)
    acquisition.advance_to(2)
    old_anchor = acquisition.anchor

    # integrations of the old grid that began before the commit, the last of them cut short
    commit, apply = acquisition.offer(0, old_anchor)
    check_counted(acquisition, commit, apply, 2)
    old = []
    for number in range(1, 4):
        first = (old_anchor + number * length) % EPOCH
        remaining = (apply - first) % EPOCH
        if remaining > EPOCH // 2:
            break
        old.append((number, first, min(length, remaining)))
    assert old and old[-1][2] < length

    best = acquisition.best()
    for number, first, frames in old:
        assert (first - acquisition.apply) % EPOCH > EPOCH // 2
        commit, _ = acquisition.offer(number, first, frames)
        check_ignored(acquisition, commit, 3, best)

    commit, apply = acquisition.offer(0, acquisition.anchor)
    check_counted(acquisition, commit, apply, 3)


# A dp_clk reset that meets a step's change puts off the change to the first frame after the restart, wherever
# that falls, so the integration up to the next grid point starts there, numbered all ones. It can start on a
# grid point other than the anchor.
@pytest.mark.parametrize("resume", ["off the grid", "on a grid point"])
def test_integration_after_a_restart_that_met_the_change_does_not_count(resume):
    length = 1024
    acquisition = Acquisition(length)
    acquisition.advance_to(1)
    if resume == "off the grid":
        first, following = (acquisition.grid(97) + 500) % EPOCH, 98
    else:
        first, following = acquisition.grid(98), 99
    frames = (acquisition.grid(following) - first) % EPOCH

    best = acquisition.best()
    commit, _ = acquisition.offer(ALL_ONES, first, frames)
    check_ignored(acquisition, commit, 1, best)

    commit, apply = acquisition.offer(following, acquisition.grid(following))
    check_counted(acquisition, commit, apply, 1)


# FIRMWARE

class Firmware:
    """The beam loop in acquisition through the fake bus, one dump per call of offer."""

    def __init__(self, device, length):
        self.device = device
        self.fake = device.fake
        self.length = length
        self.fake.fake_set(LENGTH_REGISTER, length)
        device.boot()
        self.fake.fake_set(ADMIT, ALL << 8)
        self.fake.fake_set_time((FIRST_APPLY - COMMIT_LEAD) % EPOCH, 0, 1, 16)
        assert device.firmware.beam_set_mode(1)
        commits = device.commits()
        assert len(commits) == 1 and (commits[0].frame + 1) % EPOCH == FIRST_APPLY
        self.anchor = commits[0].anchor
        assert self.anchor == (FIRST_APPLY + WINDOW) % EPOCH

    def state(self):
        return cl.State.from_buffer_copy(ctypes.string_at(self.device.firmware.beam_state(), ctypes.sizeof(cl.State)))

    def grid(self, number):
        return (self.anchor + number * self.length) % EPOCH

    def offer(self, number, first_frame, frames=None):
        fake = self.fake
        frames = self.length if frames is None else frames
        fields = stamp_fields(number, first_frame, frames)
        for offset, value in enumerate(fields[:3]):
            fake.fake_set(STAMP + offset, value)
        fake.fake_set(STAMP + 3, fields[3] | 1 << 31)
        for a in range(cl.A):
            fake.fake_set(STAMP + 8 + a, fields[4 + a])
        fake.fake_set_waiting(1)
        fake.fake_set(ADMIT, 1 << REFERENCE | ALL << 8 | 1 << REFERENCE << 16)
        apply = (first_frame + frames + FIT_LEAD) % EPOCH
        fake.fake_set_time((apply - COMMIT_LEAD) % EPOCH, 0, 1, 16)

        count = len(self.device.commits())
        self.device.step()
        assert fake.fake_held() == 0
        commits = self.device.commits()
        if len(commits) == count:
            return None, apply
        assert len(commits) == count + 1
        self.anchor = commits[-1].anchor
        return commits[-1], apply


@pytest.mark.parametrize("case", [(1024, 400), (8192, 60), (1024, 200), (8192, 30)], ids=case_name)
def test_firmware_steps_on_a_grid_stamp_after_a_restart(device, case):
    length, number = case
    firmware = Firmware(device, length)

    commit, _ = firmware.offer(ALL_ONES, FIRST_APPLY, WINDOW)
    assert commit is None, "the integration up to the anchor made a commit"
    assert firmware.state().step == 0

    commit, apply = firmware.offer(number, firmware.grid(number))
    assert commit is not None, f"grid stamp {number} after the restart made no commit"
    assert (commit.frame + 1) % EPOCH == apply
    assert commit.anchor == (apply + WINDOW) % EPOCH
    assert list(commit.delay) == step_delays(1)
    assert firmware.state().step == 1 and device.firmware.beam_mode() == 1
    assert device.firmware.beam_commit_misses() == 0
