# kwanza-fsc

FPGA image of a six-antenna, 40 MHz full-spectrum combiner for small-dish ground stations, for the
LFE5U-85F-8BG756C at 120 MHz, written in SystemVerilog with a bit-exact Python model beside it.

Six LVDS links of 40 MS/s complex samples enter through their own receivers and elastic FIFOs, pass a coarse
delay line and a 256-channel polyphase analysis bank (oversampled 4/3), and are regrouped by channel in a
corner turn. Each channel of each antenna is weighted and the six are summed, and a matching synthesis bank turns
the sum back into one 40 MS/s beam on an output link of the input's format, tagged to the station 1 PPS.
Cross-spectra of each antenna against the sum of the others are integrated in block RAM. An RV32IM CPU of our own
runs the firmware that fits them and writes the weights, and serves the host over UDP on a gigabit RGMII port. The
device boots by multiboot from SPI flash with this image as the fallback.

## Test command

```
make ci
```

`.ci/run` installs what the checks use and calls it. It lints the design, runs the unit, model, fit and firmware
tests, the CPU's instruction tests in lock-step with the instruction-set simulator, the MAC and flash tests, the
top-level testbench of the core, the system testbench (the firmware on the RTL CPU, reached over RGMII), the pin
plan check and the I/O budget sums, synthesizes the whole design with the firmware image and packs it for the
device, and runs the planted faults of `tests/mutations.tsv`. It passed in 22.3 minutes from a fresh clone with an
empty HOME at 350c8a8, whose RTL and firmware are the image's, beside a long simulation (`runs/2026-12-21-ci.md`).
`build/` is expected to be a link to a folder under `/var/cache` on a development machine.
Build folders are named after a hash of their inputs' contents, so a stage is redone whenever an input changes.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | design, file list in `rtl/combiner.f` |
| `model/` | bit-exact model, vector writers and closed-loop runs |
| `fw/` | firmware in C for the CPU, and the weight fit in `fw/fit`, built for the host (used by the model) too |
| `tb/` | unit, core and system testbenches, lock-step harness, simulation models of ECP5 primitives and the flash |
| `formal/` | Murphi models of the accumulator handshake and pipeline |
| `constraints/`, `scripts/` | pin plan, LPF, flow and check scripts |
| `doc/` | specification, interface, registers, review table, run notes, known issues |
| `runs/` | records of the runs that decided something |
| `tests/` | scenario files (`cases/`), model, fit, firmware and CPU instruction tests, planted-fault table |

## Make targets outside CI

| Target | What it runs |
|---|---|
| `make pnr-seeds`, `make pnr-committed` | whole-device place and route on seeds 1 to 4 (the committed tree for the second), each seed's verdict over every clock of the LPF and the crossing check, placement picture; a failing seed is not packed, and the run fails unless the committed seed and one other pass |
| `make model` | Murphi models (`make model-broken` shows their planted faults caught) |
| `make proto-run`, `make overflow-run` | prototype ripple and images, accumulator overflow bound |
| `make convergence-run`, `make common-mode-run`, `make rejoin-run`, `make wideband-run` | closed-loop model runs |
| `make fit-count`, `make fit-compare`, `make fit-arithmetic` | fit instruction counts, bit-identity against an earlier build, exhaustive CORDIC check |
| `make io-check` | I/O registers and delays of the routed device shell |
| `make test-top-long` | the top-level testbench's one-second case |
| `make system-long` | the firmware in the loop at 8,192-frame integrations: acquisition and rejoin (about 4.5 hours and 1 hour) |
| `make system-cases` | the system testbench's resets and reload cases (about 95 minutes each; set `SYSTEM_TIMEOUT=9000`) |
| `make analysis-ooc`, `make channel-ooc`, `make accum-ooc`, `make link-ooc` | units out of context at 160 MHz |
| `make cpu-ooc`, `make mac-ooc`, `make flash-ooc` | CPU at 80 MHz, MAC and flash controller out of context |
| `make cpu-fit` | the fit's slowest case on the RTL CPU, clocks per instruction |
| `make flash-image` | the 16 MB factory flash image of the committed seed's bitstream, with its checks, refused for a seed whose verdict fails |
| `make four-state`, `make four-state-top`, `make netlist-smoke`, `make coverage-rtl`, `make io-check` | release checks |

## Status

Figures come from the runs named beside them, recorded in `runs/`, on the commits given there. The RTL and the
firmware of the commit that carries this README are those of c3b4ffd, which the nineteenth whole-device run
exported. The commits after it change tests, test flows, documents and records. Everything that is missed, failing, skipped or not built is in `doc/known_issues.rst`.

### Met

| Requirement | Figure | Run |
|---|---|---|
| Whole device closed at 120 MHz, every clock and hold met on the committed seed and one of three others | seeds 1 to 3 meet every clock with no hold violation, seed 4 misses dp_clk (119.32 MHz) and link_clk[5] and is not packed; committed seed 1: dp_clk 122.93 MHz (2.4% margin), cpu_clk 75.99, out_clk 183.92, eth_rx_clk 179.12, eth_tx_clk 158.81, slowest link 175.96; 47,176 TRELLIS_COMB, 56,135 TRELLIS_FF, 151 DP16KD, 126 MULT18X18D | `make pnr-committed` at c3b4ffd, `runs/2026-12-22-full-device-19.md` |
| Analysis followed by synthesis: ripple under 0.1 dB, images 60 dB down | 0.0088 dB, -66.2 dB at P = 12, 18-bit coefficients | `make proto-run`, `runs/2026-12-20-prototype.md` |
| Accumulators never overflow the longest integration | 34,133,442,560 of 34,359,738,367 at 208,334 frames, full scale | `make overflow-run`, `runs/2026-12-20-overflow.md` |
| Convergence from acquisition within 0.3 dB of ideal combining | -0.006 to +0.001 dB over eight seeds, delays across the whole line, QPSK at -16 dB SNR per antenna; +0.002 and -0.001 dB on a 27 MHz downlink | `make convergence-run`, `make wideband-run`, `runs/2026-12-20-convergence.md`, `runs/2026-12-20-wideband.md` (closed-loop model, the fit library that the firmware runs) |
| Acquisition with the firmware on the RTL CPU at 8,192-frame integrations | from a blank flash, every antenna admitted 35.553 integrations after the start, residuals within 0.142 sample and 0.69 degrees, 0.0003 dB from ideal combining, 0.0001 dB one integration later; 693 fit calls equal to the host build, every commit within 4.95 ms of its boundary | `make system-long-acquire` at d046677 (RTL and firmware of bc905a3) and at c3b4ffd (35.558 integrations, 0.0002 dB, worst commit 4.937 ms), `runs/2026-12-21-system-long.md` |
| Latency held across drops, rejoins and restarts (common mode) | group delay within -0.017 to +0.072 sample | `make common-mode-run`, `runs/2026-12-20-common-mode.md` (closed-loop model) |
| A lost antenna rejoins within two integrations | at most 1.703 integrations at 8,192 frames, 1.508 at 208,334, in the closed-loop model; with the firmware on the RTL CPU at 8,192 frames, 1.582 integrations after a 50 ms outage, 0.0002 dB from ideal combining after it, every commit within 4.951 ms of its boundary | `make rejoin-run`, `make rejoin-longest-run`, `make system-long-rejoin` at d046677 (RTL of bc905a3), at 4ef7001 (RTL and firmware of 82e0889) and at c3b4ffd, `runs/2026-12-21-system-long.md` |
| Fit within its 5.4 ms allowance on the 60 MHz CPU | 283,797 instructions in 307,132 clocks on the RTL core (1.082 clocks per instruction, 5.12 ms) in the slowest case found | `make cpu-fit`, `runs/2026-12-21-cpu-cpi.md` |
| CPU out of context a third faster than its clock | 85.68 to 91.02 MHz at 80 on six seeds, 2,845 TRELLIS_COMB, 32 DP16KD, 4 MULT18X18D | `make cpu-ooc`, `runs/2026-12-21-cpu-ooc.md` |
| Every RV32IM instruction, hazard and fault, in lock-step with the instruction-set simulator | 94 tests and 4 reset runs pass on three bus seeds; seven planted core faults caught | `make cpu-isa`, `doc/units/cpu_verification.rst` |
| Firmware on the RTL CPU (system testbench) | boot, ARP, ICMP, UDP reads and writes with the kept reply, a stream packet equal to the model, a dump, fit and commit with every fit call equal to the host build bit for bit, a flash page over UDP on the W25Q128JV model, PROGRAMN after BOOT_PRIMARY; 71 checks pass | `make system-sim` in CI, `doc/system_verification.rst` |
| Each reset alone in mid-traffic, and host frames back to back during a fit, in the system testbench | `eth_tx_rst`, `eth_rx_rst` and `cpu_rst` from `CPU_RESET` and from the watchdog (its count forced near expiry), each with the host port busy and a request in the first cycle after it, answered as the protocol says; under a flood of 10,358 requests at the minimum gap the commit came 4.679 ms after its boundary (4.583 ms without, 7.39 ms bound); 105 checks pass | `make system-cases SYSTEM_CASE_RUNS=resets--system` at 340ff69 and again at 4ef7001 (RTL and firmware of 82e0889), `runs/2026-12-21-system-resets.md` |
| Gigabit MAC: runts, long frames, RX_ER, bad FCS, full buffer, each Ethernet reset alone in mid-frame | two runs of 4,887 and 5,071 checks pass in CI; out of context 184 MHz receive, 190 MHz transmit, 160 MHz cpu_clk | `make mac-test`, `make mac-ooc`, `runs/2026-12-21-mac-ooc.md` |
| Accumulator handshake and pipeline model-checked | 9,147,165 and 202,538 states, no error; 14 planted faults caught | `make model`, `runs/2026-12-20-murphi.md` |
| Bit-exact core against the model, with drifting clocks, errors, slips, stalls, lost links, each reset alone, the reset keys, PPS faults, one commit of weights, delays and admit mask, a read across each `dp_rst`, a weight swap met by `dp_rst` in every clock around it and held over two PPS edges, and `ADMIT_LOST` | 30 runs, 670,511 checks, no failure and no known miss | `make test-top` at 82e0889 and in CI at 350c8a8 (RTL of c3b4ffd), `doc/verification.rst` |
| Output framing at a PPS restart: the superframe in progress cut, the next on the epoch grid | 432 restarts over all 144 `dp_clk` positions of a superframe in every second of the epoch: one cut superframe on each link where samples were missing, in the same column on both, and none off the grid; four further restarts decoded from the link symbols | `make link-test` in CI at 350c8a8 (RTL of c3b4ffd), `doc/link.rst` |
| Integrations resume on the grid after a `dp_rst` that ends anywhere in the epoch | the accumulators' testbench passes 72,082 checks on two seeds with ten restart cases (the reported restart 416,513 frames on starts integration 6,512 at frame 416,768); 129 checks fail on the core of 0e1767b; the firmware's acquisition counts the step's integrations after such a reset (30 cases, 14 fail on the firmware of 0e1767b) | `make accum-test` at 6aee1d0 and in CI at 350c8a8, `make fw-test`, `doc/accumulator_protocol.rst` |
| An antenna lost between its fit and its commit is kept out of the beam | 25 cases of the firmware on the fake bus, 22 of which fail on the firmware of 7191135 | `make fw-test` in CI at 350c8a8, `doc/firmware.rst` |
| The one-second case, and its checks seen to fail | passes at 1e8687a with 17,631 checks; with the watchdog planted 1,000 cycles long it fails on the watchdog check (at aef75e2) | `make test-top-long`, `runs/2026-12-21-second.md` |
| Four-state run shows no unknown control output after reset | core: no unknown value in 5,400,361 samples of 54 signal groups; device with the firmware running: no unknown value in 6,966,151 samples of 26 signal groups over 3.5 ms, 182,516 instructions retired, 17 frames sent | `make four-state`, `make four-state-top` at c3b4ffd, `runs/2026-12-21-release-checks.md` |
| Testbench line coverage of 90% of the RTL | 97.2% of the whole RTL (3,428 of 3,525 lines): 96.4% of the core, 99.7% outside it | `make coverage-rtl` at 7773653 (RTL of c3b4ffd), `runs/2026-12-21-release-checks.md` |
| Smoke test on the synthesized netlist | 15,318 checks, the same as the RTL run line for line | `make netlist-smoke` at c3b4ffd, `runs/2026-12-21-release-checks.md` |
| Every clock crossing listed, synchronized and bounded | 844 crossing nets on the routed device, no failure on any seed of runs 18 and 19, in each seed's verdict | `scripts/crossing_check.py` in `make pnr-committed` at c3b4ffd |
| Every port has its pin, bank and I/O standard | 52 ports, 25 LVDS pairs in, 8 out, checked against the Trellis database | `make pins-check`, `doc/pinout.rst` |
| Each external interface has a timing budget | eleven budget tables, MDIO's included, every margin positive (RGMII receive hold 500 ps with the zero-hold delays); I/O cells of the routed shell checked, six planted faults caught | `make io-budget` at d00dcd6, `make io-check` at c3b4ffd, `doc/io_timing.rst` |
| The image packs and the flash image builds | 2,277,995 bytes uncompressed in a 3 MB region, boot addresses and jump read back, from a seed whose verdict passes | `make flash-image` on seed 1 of run 19, `runs/2026-12-22-full-device-19.md` |
| Floorplan | where each unit's block RAMs, multipliers and logic sit on the committed seed, generated from its routed netlist; no region is used | `scripts/floorplan_report.py` on run 19, `doc/floorplan.rst` |

### Open

| Requirement | Best figure | Where |
|---|---|---|
| Latency and group delay kept over a reload from flash, in the testbench | the `reload` case is written and has not passed: in its one run to 170 ms it saved a beam-state record with every antenna, reloaded and admitted antennas 1 to 5 without antenna 6, but its single-carrier stimulus lets the fit's delays walk, no beam superframe was decoded for the latency, and its lock-step broke at the restart (fixes built, not run) | `make system-cases`, `runs/2026-12-21-system-reload.md`, `doc/known_issues.rst` |
| Second beam | sized for, not built (a later release) | `doc/specification.rst` |

The requirements' per-unit LUT, RAM and multiplier figures are estimates; the design's sizes against them are a
table in `doc/specification.rst`. Where a package named by the requirements is not served, the nearest one is
used. None was needed: rumur, gcc-riscv64-unknown-elf and picolibc-riscv64-unknown-elf come from Debian, numpy and
pytest from PyPI.
