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
device, and runs the planted faults of `tests/mutations.tsv`. It took 19 minutes from a fresh clone with an empty HOME at
0cfd2f6. `build/` is expected to be a link to a folder under `/var/cache` on a development machine.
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
| `make pnr-seeds` | whole-device place and route on seeds 1 to 4, timing, crossing and placement picture |
| `make model` | Murphi models (`make model-broken` shows their planted faults caught) |
| `make proto-run`, `make overflow-run` | prototype ripple and images, accumulator overflow bound |
| `make convergence-run`, `make common-mode-run`, `make rejoin-run`, `make wideband-run` | closed-loop model runs |
| `make fit-count`, `make fit-compare`, `make fit-arithmetic` | fit instruction counts, bit-identity against an earlier build, exhaustive CORDIC check |
| `make io-check` | I/O registers and delays of the routed device shell |
| `make test-top-long` | the top-level testbench's one-second case |
| `make analysis-ooc`, `make channel-ooc`, `make accum-ooc`, `make link-ooc` | units out of context at 160 MHz |
| `make cpu-ooc`, `make mac-ooc`, `make flash-ooc` | CPU at 80 MHz, MAC and flash controller out of context |
| `make cpu-fit` | the fit's slowest case on the RTL CPU, clocks per instruction |
| `make flash-image` | the 16 MB factory flash image of the committed seed's bitstream, with its checks |
| `make four-state`, `make four-state-top`, `make netlist-smoke`, `make coverage` | release checks |

## Status

Figures come from the runs named beside them, recorded in `runs/`, on the commits given there. The RTL and the
firmware of the commit that carries this README are those of 1e8687a, which the eleventh whole-device run
exported; the commits after it change documents, records, tests, the flow's build hashes and a simulation model. Everything that
is missed, failing, skipped or not built is in `doc/known_issues.rst`.

### Met

| Requirement | Figure | Run |
|---|---|---|
| Analysis followed by synthesis: ripple under 0.1 dB, images 60 dB down | 0.0088 dB, -66.2 dB at P = 12, 18-bit coefficients | `make proto-run`, `runs/2026-12-20-prototype.md` |
| Accumulators never overflow the longest integration | 34,133,442,560 of 34,359,738,367 at 208,334 frames, full scale | `make overflow-run`, `runs/2026-12-20-overflow.md` |
| Convergence from acquisition within 0.3 dB of ideal combining | -0.006 to +0.001 dB over eight seeds, delays across the whole line, QPSK at -16 dB SNR per antenna; +0.002 and -0.001 dB on a 27 MHz downlink | `make convergence-run`, `make wideband-run`, `runs/2026-12-20-convergence.md`, `runs/2026-12-20-wideband.md` (closed-loop model, the fit library that the firmware runs) |
| Latency held across drops, rejoins and restarts (common mode) | group delay within -0.017 to +0.072 sample | `make common-mode-run`, `runs/2026-12-20-common-mode.md` (closed-loop model) |
| A lost antenna rejoins within two integrations | at most 1.703 integrations at 8,192 frames, 1.508 at 208,334, in the closed-loop model; the firmware's boundary-to-commit time of 7.39 ms keeps the argument's margin at 11.0 ms | `make rejoin-run`, `make rejoin-longest-run`, `doc/specification.rst` |
| Fit within its 5.4 ms allowance on the 60 MHz CPU | 283,797 instructions in 307,132 clocks on the RTL core (1.082 clocks per instruction, 5.12 ms) in the slowest case found | `make cpu-fit`, `runs/2026-12-21-cpu-cpi.md` |
| CPU out of context a third faster than its clock | 85.68 to 91.02 MHz at 80 on six seeds, 2,845 TRELLIS_COMB, 32 DP16KD, 4 MULT18X18D | `make cpu-ooc`, `runs/2026-12-21-cpu-ooc.md` |
| Every RV32IM instruction, hazard and fault, in lock-step with the instruction-set simulator | 94 tests and 4 reset runs pass on three bus seeds; seven planted core faults caught | `make cpu-isa`, `doc/units/cpu_verification.rst` |
| Firmware on the RTL CPU (system testbench) | boot, ARP, ICMP, UDP reads and writes with the kept reply, a stream packet equal to the model, a dump, fit and commit with every fit call equal to the host build bit for bit, a flash page over UDP on the W25Q128JV model, PROGRAMN after BOOT_PRIMARY; 1,241,678 instructions in lock-step at 0cfd2f6 | `make system-sim` at 6baa51c, and in CI at 4285c9a and 0cfd2f6, `doc/system_verification.rst` |
| Gigabit MAC: runts, long frames, RX_ER, bad FCS, full buffer, each Ethernet reset alone in mid-frame | two runs of 4,887 and 5,071 checks pass at 0cfd2f6 in CI; out of context 184 MHz receive, 190 MHz transmit, 160 MHz cpu_clk | `make mac-test`, `make mac-ooc`, `runs/2026-12-21-mac-ooc.md` |
| Accumulator handshake and pipeline model-checked | 9,147,165 and 202,538 states, no error; 14 planted faults caught | `make model`, `runs/2026-12-20-murphi.md` |
| Bit-exact core against the model, with drifting clocks, errors, slips, stalls, lost links, each reset alone, the reset keys, PPS faults, one commit of weights, delays and admit mask, and a read across each `dp_rst` | 27 runs, 619,254 checks, no failure and no known miss | `make test-top` at bc709fe, and in CI at 4285c9a and 0cfd2f6, `doc/verification.rst` |
| The one-second case, and its checks seen to fail | passes at 1e8687a with 17,631 checks; with the watchdog planted 1,000 cycles long it fails on the watchdog check (at aef75e2) | `make test-top-long`, `runs/2026-12-21-second.md` |
| Four-state run shows no unknown control output after reset | core: no unknown value in 5,400,361 samples of 54 signal groups at 1e8687a; device with the firmware running: no unknown value in 6,966,151 samples of 26 signal groups over 3.5 ms at f4f94f4 (RTL of 1e8687a), 182,524 instructions retired, 17 frames sent | `make four-state`, `make four-state-top`, `runs/2026-12-21-release-checks.md` |
| Smoke test on the synthesized netlist | 15,318 checks, the same as the RTL run line for line, core of 1e8687a | `make netlist-smoke` at 0cfd2f6, `runs/2026-12-21-release-checks.md` |
| Every clock crossing listed, synchronized and bounded | 843 crossing nets on the routed device, no failure on any seed of runs 10 and 11 | `scripts/crossing_check.py` in each whole-device run |
| Every port has its pin, bank and I/O standard | 52 ports, 25 LVDS pairs in, 8 out, checked against the Trellis database | `make pins-check`, `doc/pinout.rst` |
| Each external interface has a timing budget | nine budgets, every margin positive (RGMII receive hold 500 ps with the zero-hold delays) | `make io-budget` and `make io-check` at 5f2ea71, `doc/io_timing.rst` |
| The image packs and the flash image builds | 2,277,995 bytes uncompressed in a 3 MB region, boot addresses and jump read back | `make flash-image` on seed 1 of runs 10 and 11, `runs/2026-12-21-full-device-11.md` |

### Open

| Requirement | Best figure | Where |
|---|---|---|
| Whole device closed at 120 MHz, every clock and hold met on the committed seed and one of three others | seed 4 meets every clock (dp_clk 123.24, cpu_clk 81.14, slowest link 152.77 MHz, no hold violation); the committed seed 1 reaches 115.51 MHz on dp_clk, seed 2 119.72 (and eth_rx_clk 120.64), seed 3 114.13 (and link_clk[2] 125.66); 46,735 TRELLIS_COMB, 151 DP16KD, 126 MULT18X18D | `make pnr-committed` at 1e8687a, `runs/2026-12-21-full-device-11.md` |
| Firmware-in-the-loop acquisition and rejoin at 8,192-frame integrations | not run: one such integration takes about half an hour of simulation here, an acquisition about 16 hours | `doc/known_issues.rst` |
| Latency and group delay kept over a reload from flash, in the testbench | not written; the beam-state record is tested in `make fw-test` only | `doc/known_issues.rst` |
| Each reset alone in mid-traffic in the system testbench | covered in the unit tests of the MAC, CPU and firmware, not in the system testbench | `doc/known_issues.rst` |
| Testbench line coverage of 90% of the RTL | 96.5% of the core's lines (2,540 of 2,633) at 1e8687a; the CPU, MAC, flash controller and shell have no figure | `make coverage`, `runs/2026-12-21-release-checks.md` |
| Second beam | sized for, not built (a later release) | `doc/specification.rst` |

The requirements' per-unit LUT, RAM and multiplier figures are estimates; the design's sizes against them are a
table in `doc/specification.rst`. Where a package named by the requirements is not served, the nearest one is
used. None was needed: rumur, gcc-riscv64-unknown-elf and picolibc-riscv64-unknown-elf come from Debian, numpy and
pytest from PyPI.
