# Line coverage of the CPU, host port and device shell

`make coverage` counted only the files of `combiner_core`, so the CPU, the MAC and MDIO master, the flash
controller and `combiner_top` had no figure. `make coverage-host` now builds the testbenches that already run
them again with Verilator 5.046 `--coverage-line`, each in its own folder with the sources and arguments of its
usual target, and merges their runs with `verilator_coverage`:

- the 94 lock-step runs of `make cpu-isa` (seed 1, 65,536 bytes), on the images of `isa-images`,
- the two runs of `make mac-test`,
- `tb_flash` under Verilator, since `make flash-test` runs it under Icarus, which has no coverage,
- the `short--system` run of `make system-sim`, with the firmware image and the fit-call checker,
- four directed tests written for this: `tb_watchdog`, `tb_cpu_faults`, `tb_eth_mac_errors` and
  `tb_top_decode` (`doc/verification.rst`).

Lines are counted as `make coverage` counts them, a line being covered when its count in the merged lcov output
is nonzero. `make coverage-rtl` merges the core's runs with these for the figure of the whole RTL. We ran
`make coverage-rtl COVERAGE_JOBS=2` on a clean tree at 3bf7b33, in 29 minutes on two cores (11 for the core's
27 runs, 12 for the system run), and again at a28ad64, which adds two reset steps to the MAC error test, in 25
minutes on three cores. Both runs gave the figures below line for line. Every run passed except the known miss
of `tb_flash` (101 of 102 runs, the core's 27 runs with 619,254 checks, the system run with 71).

## Figures

| File | Before | Existing testbenches | With the directed tests | Lines |
|---|---|---|---|---|
| `rtl/cpu/cpu_core.sv` | none | 237 (100.0%) | 237 (100.0%) | 237 |
| `rtl/cpu/cpu_memory.sv` | none | 11 (100.0%) | 11 (100.0%) | 11 |
| `rtl/cpu/cpu_subsystem.sv` | none | 39 (100.0%) | 39 (100.0%) | 39 |
| `rtl/cpu/cpu_hazard.sv` | none | no coverage point | no coverage point | 0 |
| `rtl/host/eth_mac.sv` | none | 308 (97.8%) | 313 (99.4%) | 315 |
| `rtl/host/mdio_master.sv` | none | 61 (100.0%) | 61 (100.0%) | 61 |
| `rtl/host/flash_controller.sv` | none | 71 (100.0%) | 71 (100.0%) | 71 |
| `rtl/top/combiner_top.sv` | none | 3 (100.0%) | 3 (100.0%) | 3 |
| `rtl/top/clock_monitor.sv` | none | 19 (86.4%) | 22 (100.0%) | 22 |
| `rtl/top/reset_generator.sv` | none | 7 (100.0%) | 7 (100.0%) | 7 |
| `rtl/top/gray_pointer.sv`, `gray_receiver.sv` | none | 18 (100.0%) | 18 (100.0%) | 18 |
| Outside the core | none | 774 (98.7%) | 782 (99.7%) | 784 |
| `combiner_core` (`make coverage`) | 2,540 (96.5%) | 2,540 (96.5%) | 2,540 (96.5%) | 2,633 |
| Whole RTL | none | | 3,326 (97.3%) | 3,417 |

The middle column merges the runs of the existing testbenches alone, with the same RTL, from a development run at
6cfe908 (the watchdog test among them, which adds nothing outside the core).

```
rtl/host/eth_mac.sv                       313      315    99.4%
rtl/host/flash_controller.sv               71       71   100.0%
rtl/top/combiner_top.sv                     3        3   100.0%
total                                     782      784    99.7%
coverage-host: PASS, at least 90% of the lines outside the core
...
rtl/top/register_block.sv                 271      280    96.8%
total                                    3326     3417    97.3%
coverage-rtl: PASS, at least 90% of the RTL's lines
```

The system testbench alone covers most of the shell: 95.8% of `cpu_core`, 91.7% of `eth_mac`, 82.0% of
`mdio_master` and 97.2% of `flash_controller`. The unit testbenches fill in the rest of the CPU, the MDIO
commands and the flash divider. In the whole-RTL figure the system and directed runs add four lines of
`register_block` to the core's runs (267 to 271): the watchdog's expiry branch (261-263), which the core's runs
never reach because the one-second case is not among them, and the `VERSION` read (459), which the firmware
makes.

## What stays uncovered, and why

| Where | Lines | Reason |
|---|---|---|
| `eth_mac.sv` 221, 358 | 2 | default arms of the receive and transmit state machines. The receive state has four codes in two bits and the transmit state seven of eight, and no transition leads to the eighth, so they cannot be reached |
| `register_block.sv` 96-100 | 5 | `control_default`, a constant function that Verilator evaluates at elaboration for `CONTROL_DEFAULT`, so no run can count it |
| `register_block.sv` 230 | 1 | the empty arm of the antenna register write for offsets outside 2 to 5, reached by a write to an unlisted antenna word, which no test makes |
| `register_block.sv` 416-418 | 3 | the 72-bit holding of an idle bank read through the bridge. The firmware and the core testbench read the bank through the accumulators' own handshake |
| the rest of the core | 80 | as listed in `runs/2026-12-20-coverage.md`: the timebase's end of a second (run only by `make test-top-long`), the receiver's retraining paths, accesses in flight at `dp_rst`, the bridge time-out, a swap cut by `dp_rst`, and the bodies of `round_saturate` and `control_byte`, which Verilator inlines |

Continuous assignments and instances have no line coverage point. `cpu_hazard` consists of them only, and
`combiner_top` has three counted lines out of 274, so the figure says nothing about its decoder, the PROGRAMN
drive or the reset wiring. `tb_top_decode` checks those by their effects. None of the files outside the core
has code that only synthesis sees (no `ifdef`, no translate pragma), and no line is hidden from the count.

Branch figures are not given outside the core. The builds merged here place different numbers of branch points
on the same line (610 on `cpu_core` after the merge against 120 in the system build alone), so their sum means
nothing. A line with an arm never taken still counts as covered: `cpu_core.sv` 193 has a count of 1,550,771 in
the system run with one of its two branch points at zero. The comment of `make coverage` says that every point
spanning a line must be hit, which is not what the lcov count gives.

## Directed tests

| Test | Checks | Result | Lines it adds |
|---|---|---|---|
| `tb_watchdog` (600,000-cycle count) | 32 | pass | `register_block` second expiry and PROGRAMN |
| `tb_cpu_faults` | 76 | pass | none, the CPU was already at 100% |
| `tb_eth_mac_errors` | 53, 80 at a28ad64 | pass | `eth_mac` 163-164, 168, 218-219 |
| `tb_top_decode` | 141 | pass | `clock_monitor` 44-46 |

`make watchdog-long` ran `tb_watchdog` at 3bf7b33 with the design's 60,000,000 cycles in 18 minutes on one core
and passed its 32 checks:

```
first expiry: cpu_reset_request 60000017 cycles after the count started
CPU_RESET key: cpu_reset_request 17 cycles after the count started
expiry after the service: cpu_reset_request 60000017 cycles after the count started
second expiry: PROGRAMN low 60000002 cycles after the first expiry
32 passed, 0 failed
```

The count starts at the acknowledge of the `WATCHDOG` write, so 17 cycles are the request's 16-cycle delay and
one of the acknowledge. The second expiry comes one period after the first, not after the release of the
`cpu_rst` it caused, which shows that the reset neither disarms nor restarts the count. A `WATCHDOG` write
between the expiries made the next expiry a first one again, as `registers.rst` states.

The CPU, MAC and decoder tests passed at their first run, so each was run once against a planted fault.

## Planted faults

Each fault was made in a copy of one covered RTL line in the build folder, the test built against the copy and
run once. All six failed.

| Copy | Fault | Test | Result |
|---|---|---|---|
| `register_block.sv` | a `WATCHDOG` write no longer clears the repeat flag | `tb_watchdog` | fail: `PROGRAMN pulled low where no step expects it` at the expiry after the service, then the time-out |
| `cpu_core.sv` | fetch fault at `decode_pc > MEMORY_BYTES` instead of `>=` | `tb_cpu_faults` | fail, 4 checks: the fetch at 0x10000 wraps to word 0 and runs, `FAULT_PC 0x0001fff8, 0x00010000 expected` |
| `eth_mac.sv` | an SFD as first byte discards the frame | `tb_eth_mac_errors` | fail, 2 checks: `frame 1 waiting with 60 bytes, RX_STATUS 0x00000002` |
| `combiner_top.sv` | flash block decoded as 0x040 to 0x05F | `tb_top_decode` | fail, 2 checks: `0x00050 answered by FLASH, CORE expected` |
| `register_block.sv` | `BOOT` taken while the flash is busy | `tb_top_decode` | fail, 3 checks: `ERROR 0x00000000 after BOOT with the flash busy`, `PROGRAMN released after the BOOT key with chip select held` |
| `eth_mac.sv` | the receive reset never sets `RX_STATUS` bit 1 | `tb_eth_mac_errors` (a28ad64) | fail, 1 check: `RX_STATUS 0x00000000 after the reset, reset seen and no frame` |

## Repeat at 4b34d60

`make coverage-rtl` was run again at 4b34d60, whose RTL is that of bc905a3 (the eye scan's registered enables,
the MAC's extra transmit register, the receivers' pop decision and the timebase's registered start). It took
32 minutes beside four place-and-route seeds and two long simulations, and passed.

| Part | Lines covered | Percent |
|---|---|---|
| core (`make coverage`, 27 runs) | 2,547 of 2,640 | 96.5% |
| outside the core (`make coverage-host`, 101 runs passed, `tb_flash` the listed miss) | 789 of 791 | 99.7% |
| whole RTL | 3,340 of 3,431 | 97.3% |

The two uncovered lines outside the core are in `eth_mac.sv` (320 of 322). The RTL changes of 78ac229 and after
were not measured.

## Failed or not checked

- `tb_flash` fails its power-down check under Verilator, where the MISO pull-up reads as 0 (`units/flash.rst`).
  It is listed in `COVERAGE_HOST_MISSES` and its lines are counted. Without it the flash controller would lose
  the `FLASH_DIVIDER` read and the default arm of the read decode.
- The system testbench runs one scenario (`short--system`, 26 ms of device time, 15 minutes with coverage).
  Nothing of the shell is counted from a reset in mid-traffic.
- The watchdog is tested in `register_block`, not in `combiner_top` with the firmware running, because a run
  of the device takes about 30 us of device time a second and the expiry needs one second.
- The directed tests use the documents' rules, not the firmware's use of them. `tb_cpu_faults` takes a fetch
  outside the memory as cause 4 at the fetched address and alignment before region, the order of
  `units/cpu.rst`, which the interface leaves open.
- The window read cut by `eth_rx_rst` returned zero. The documents do not say whether a read in flight returns
  the word or zero, so the test takes either.

## Repeat at 2232965

`make coverage-rtl` was run again at 2232965, whose RTL is that of 82e0889 (the swap and schedule change across a
restart, `ADMIT_LOST`, the output link's move at a PPS restart), with the 30 runs of `make test-top`, and passed.

| Part | Lines covered | Percent |
|---|---|---|
| core (`make coverage`, 30 runs) | 2,609 of 2,709 | 96.3% |
| outside the core (`make coverage-host`, 101 runs passed, `tb_flash` the listed miss) | 789 of 791 | 99.7% |
| whole RTL | 3,402 of 3,500 | 97.2% |

The core's three least covered files are `combiner_multiplier.sv` (15 of 20), `synthesis_fir.sv` (136 of 153) and
`accum_bridge.sv` (89 of 97). The first attempt at 82e0889 failed before its host part had coverage, as
`runs/2026-12-21-release-checks.md` records.

At b77ac3f (the reserved link's cut at a restart, the image's RTL) `make coverage-rtl` gave the same figures:
2,609 of 2,709 lines of the core, 789 of 791 outside it, 3,402 of 3,500 of the whole RTL (97.2%).
