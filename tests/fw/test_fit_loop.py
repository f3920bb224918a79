import ctypes
import struct

import numpy as np
import pytest

from model import closedloop as cl

COMMIT_LEAD = 288
KEPT_MAGIC = 0x4B464B50
DUMP_STAMP = 0x210
ADMIT = 0x017


def kept_block(saved_mask, mode, frames):
    check = ~(KEPT_MAGIC ^ saved_mask ^ (mode << 8) ^ (frames << 1)) & 0xFFFFFFFF
    return struct.pack("<5I", KEPT_MAGIC, saved_mask, mode, frames, check)


def rows_of(weights):
    return (((weights[..., 0] & 0x1FF) << 9) | (weights[..., 1] & 0x1FF)).astype(np.uint32)


class FirmwareFit:
    """The model's fit, with every call repeated on the firmware through the fake bus and compared."""

    def __init__(self, inner, device, log):
        self.inner = inner
        self.device = device
        self.log = log
        self.sums = [None] * cl.A

    def __getattr__(self, name):
        return getattr(self.inner, name)

    def _admit(self, admit, valid, member):
        self.device.fake.fake_set(ADMIT, admit | valid << 8 | member << 16)

    def _time(self, apply):
        self.device.fake.fake_set_time((apply - COMMIT_LEAD) % cl.EPOCH_FRAMES, 0, 1, 16)

    def _check(self, name, commit):
        fake = self.device.fake
        commits = self.device.commits()
        made = len(commits) > self.log["commits"]
        assert made == (commit is not None), f"{name}: firmware commit {made}, model commit {commit is not None}"
        self.log["commits"] = len(commits)
        firmware_state = ctypes.string_at(self.device.firmware.beam_state(), ctypes.sizeof(cl.State))
        assert firmware_state == bytes(self.inner.state), f"{name}: fit state differs from the model's"
        if commit is None:
            return
        last = commits[-1]
        assert (last.frame + 1) % cl.EPOCH_FRAMES == self.log["apply"] % cl.EPOCH_FRAMES, f"{name}: commit frame"
        assert list(last.delay) == commit["delays"], f"{name}: delays"
        assert (last.admit_set, last.admit_clear) == (commit["admit_set"], commit["admit_clear"]), f"{name}: admit"
        if commit["anchor"] is not None:
            assert last.anchor == commit["anchor"], f"{name}: anchor"
        if commit["weights"] is not None:
            rows = rows_of(commit["weights"])
            bank = fake.fake_active_bank()
            firmware_rows = np.array([[fake.fake_weight(a, bank, k) for k in range(cl.N)] for a in range(cl.A)])
            assert np.array_equal(firmware_rows, rows), f"{name}: weights"
            self.log["weights"] += 1
        self.log[name] += 1

    def measure(self, antenna, sums):
        self.sums[antenna] = np.ascontiguousarray(sums, dtype=np.int64)
        return self.inner.measure(antenna, sums)

    def acquire(self, valid_mask, apply_frame):
        commit = self.inner.acquire(valid_mask, apply_frame)
        self._admit(0, valid_mask, 0)
        self._time(apply_frame)
        self.log["apply"] = apply_frame
        self.device.firmware.beam_set_mode(1)
        self._check("acquire", commit)
        return commit

    def update(self, stamp_fields, admit_mask, valid_mask, apply_frame):
        commit = self.inner.update(stamp_fields, admit_mask, valid_mask, apply_frame)
        fake = self.device.fake
        for a in range(cl.A):
            fake.fake_load_bank(a, self.sums[a].ctypes.data)
        fake.fake_set(DUMP_STAMP, stamp_fields[0])
        fake.fake_set(DUMP_STAMP + 1, stamp_fields[1])
        fake.fake_set(DUMP_STAMP + 2, stamp_fields[2])
        fake.fake_set(DUMP_STAMP + 3, stamp_fields[3] | 1 << 31)
        for a in range(cl.A):
            fake.fake_set(DUMP_STAMP + 8 + a, stamp_fields[4 + a])
        fake.fake_set_waiting(1)
        self._admit(admit_mask, valid_mask, admit_mask & valid_mask)
        self._time(apply_frame)
        self.log["apply"] = apply_frame
        self.device.step()
        assert fake.fake_held() == 0
        self._check("update", commit)
        return commit

    def poll(self, admit_mask, member_mask, valid_mask, apply_frame):
        commit = self.inner.poll(admit_mask, member_mask, valid_mask, apply_frame)
        self._admit(admit_mask, valid_mask, member_mask)
        self._time(apply_frame)
        self.log["apply"] = apply_frame
        self.device.fake.fake_advance_cycles(120000)
        self.device.step()
        self._check("poll", commit)
        return commit


def lockstep_loop(device, log):
    class Loop(cl.ClosedLoop):
        def __init__(self, *args, **options):
            super().__init__(*args, **options)
            self.fit = FirmwareFit(self.fit, device, log)

        def restart_firmware(self, offsets=None):
            self.fit = self.fit.inner
            super().restart_firmware(offsets)
            fake = device.fake
            rows = rows_of(self.weights)
            bank = fake.fake_active_bank()
            saved = 0
            for a in range(cl.A):
                fake.fake_set(0x100 + 16 * a, int(self.delay_values[a][-1]))
                fake.fake_set(0x104 + 16 * a, int(offsets[a][0]) & 0xFFFFFFFF)
                fake.fake_set(0x105 + 16 * a, (int(offsets[a][1]) >> 16) & 0xFFFF)
                saved |= int(offsets[a][2]) << a
                for k in range(cl.N):
                    fake.fake_set_weight(a, bank, k, int(rows[a, k]))
            fake.fake_set(0x013, self.length)
            self_admit = cl.mask_of(self.admit)
            fake.fake_set(ADMIT, self_admit | self_admit << 8)
            fake.fake_set_time(self.frame % cl.EPOCH_FRAMES, 0, 1, 16)
            device.boot(kept=kept_block(saved, 0, self.length))
            log["commits"] = len(device.commits())
            state = ctypes.string_at(device.firmware.beam_state(), ctypes.sizeof(cl.State))
            assert state == bytes(self.fit.state), "restored fit state differs from the model's"
            log["restore"] += 1
            self.fit = FirmwareFit(self.fit, device, log)

    return Loop


@pytest.mark.parametrize("case", ["all lost"])
def test_firmware_fit_calls_match_the_model(device, monkeypatch, case):
    log = {"commits": 0, "apply": 0, "update": 0, "poll": 0, "acquire": 0, "restore": 0, "weights": 0}
    monkeypatch.setattr(cl, "ClosedLoop", lockstep_loop(device, log))
    result = cl.run_rejoin(case, 2048, 349, 68, after=3.0)
    assert result["admitted_mask"] == (1 << cl.A) - 1
    print(log)
    assert device.firmware.beam_commit_misses() == 0
    assert log["restore"] == 1 and log["update"] >= 5 and log["poll"] >= 1 and log["weights"] >= 6, log


def test_firmware_acquisition_matches_the_model(device, monkeypatch):
    log = {"commits": 0, "apply": 0, "update": 0, "poll": 0, "acquire": 0, "restore": 0, "weights": 0}
    loop_class = lockstep_loop(device, log)
    monkeypatch.setattr(cl, "ClosedLoop", loop_class)
    device.fake.fake_set(0x013, 1024)
    device.boot()
    log["commits"] = len(device.commits())
    loop = loop_class(cl.draw_sky(1, -16.0), 1024, 175)
    loop.start_acquisition()
    while len(loop.log) < 4:
        loop.run(loop.next_boundary())
    assert log["acquire"] == 1 and log["update"] >= 3, log
    assert device.firmware.beam_mode() == 1
