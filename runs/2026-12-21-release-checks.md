# Release checks with the CPU, MAC and flash controller in the design

The release checks were run on the RTL of 1e8687a, the commit of the eleventh whole-device run.

| Check | Result |
|---|---|
| `make four-state` (core) | pass: 54 signal groups, 5,400,361 samples, no unknown value, no rewrite; Icarus elaborates `combiner_core` and `combiner_top` as written |
| `make four-state-top` (device, firmware running, at f4f94f4) | pass: 26 signal groups, 6,966,151 samples, no unknown value over 3.5 ms; 182,524 instructions retired, no halt, 17 frames sent by the MAC; 87 minutes under Icarus |
| `make coverage` | pass: 96.5% of the core's lines (2,540 of 2,633); the CPU, MAC, flash controller and `combiner_top` are outside the core and have no figure |
| `make netlist-smoke` (at 0cfd2f6, the core's RTL of 1e8687a) | pass: 15,318 checks on the netlist, the same as the RTL run line for line, latency 4,361.73 samples; synthesis, a 50-minute Verilator build of the netlist and a 4-minute run |

## The first four-state run of the device

`make four-state-top` at 4a8e3a4 ran 4 ms of device time in 101 minutes under Icarus and failed. The receive
IDDR outputs (`rx_rise`, `rx_fall`) were unknown in every sample, and the transmit pins, the beam and reserved
link pins and the group of domain resets were reported unknown in a window from 42.6 us, when `eth_rx_rst` ended,
for 250 to 320 us. The CPU's bus, its retire trace and the MAC's own outputs had no unknown sample, 204,209
instructions retired, the CPU never halted and the MAC sent 20 frames.

A dump of the first 143 us of the same run found one cause: the DELAYG model only assigns its output when its
input changes, and the receive pins sit at zero from time zero until the first frame, so every delayed receive
bit was unknown. The model now starts its output at its input's value (f4f94f4). The dump shows no unknown on
the domain resets, `eth_tx_ctl` or the beam data pins after their first 71 ns, so the window of unknowns that
the check reported on those groups is not explained by it; the second run, with the model fixed and 3.5 ms
(enough for the firmware's start at 2.75 ms and one ARP reply), has no unknown value in any group, so the
receive bits were the only source.

## Netlist smoke build

The netlist smoke run did not build at 1e8687a, because the corner-turn drop monitor and the `drop` case of the
top-level testbench refer to signals inside the corner turn, which the netlist wrapper does not have. Both are
now left out of the netlist build (`-DNETLIST`, 0cfd2f6), and the smoke run relies on `FRAME_DROPS` there.

## Repeat on the RTL of a882127

`make four-state-top` was run again at 3508156, whose RTL is that of a882127 (the fourteenth whole-device run),
and passed with the same figures as before: 26 signal groups, 6,966,151 samples and no unknown value over 3.5 ms,
182,524 instructions retired with no halt and 17 frames sent by the MAC, in 80 minutes under Icarus beside other
runs. `make four-state` passed at 421f400 (the same RTL) with 54 signal groups, 5,400,361 samples and no unknown
value, as at 1e8687a, and `make netlist-smoke` passed at 421f400 with 15,318 checks on the netlist and on the
RTL, reported line for line the same. `make io-check` passed at 0b18b46 with its six planted faults caught (`clock`, `bel`, `fabric`, `delay`,
`zerohold`, `phase`).

## Repeat on the RTL of 82e0889

The release checks were run again on the RTL and firmware of 82e0889 (the seventeenth whole-device run), each in
its own build folder beside the place and route, and all passed.

| Check | Result |
|---|---|
| `make four-state` (core, at 82e0889) | pass: 54 signal groups, 5,400,361 samples, no unknown value, no rewrite |
| `make four-state-top` (device, at 82e0889) | pass: 26 signal groups, 6,966,151 samples, no unknown value over 3.5 ms; 182,516 instructions retired, no halt, 17 frames sent by the MAC; 34 minutes under Icarus |
| `make netlist-smoke` (at 82e0889) | pass: 15,318 checks on the netlist, the same as the RTL run line for line, latency 4,361.73 samples |
| `make io-check` (at 82e0889) | pass, with its six planted faults caught (`clock`, `bel`, `fabric`, `delay`, `zerohold`, `phase`) |
| `make coverage-rtl` (at 2232965, RTL of 82e0889) | pass: 97.2% of the whole RTL (`runs/2026-12-21-coverage-host.md`) |

The first `make coverage-rtl` at 82e0889, with `BUILD` outside the checkout, failed 95 of its 102 host runs with no
coverage, because the instruction tests named their simulator and logs as the checkout's path followed by the
absolute build path. 2232965 names them by absolute path, and the repeat passed.

## Repeat on the RTL of b77ac3f

b77ac3f changes only `output_link` (the reserved link's cut at a PPS restart), and the eighteenth whole-device run
was laid out on it. The release checks were run again at b77ac3f, each in its own build folder beside that run,
and all passed with the figures of 82e0889.

| Check | Result |
|---|---|
| `make four-state` | pass: 54 signal groups, 5,400,361 samples, no unknown value |
| `make four-state-top` | pass: 26 signal groups, 6,966,151 samples, no unknown value over 3.5 ms; 182,516 instructions retired, no halt, 17 frames sent by the MAC; 47 minutes under Icarus |
| `make netlist-smoke` | pass: 15,318 checks on the netlist, the same as the RTL run line for line, latency 4,361.73 samples |
| `make io-check` | pass, with its six planted faults caught |
| `make coverage-rtl` | pass: 96.3% of the core (2,609 of 2,709), 99.7% outside it (789 of 791), 97.2% of the whole RTL (3,402 of 3,500) |

## Repeat on the RTL of c3b4ffd

c3b4ffd changes `accum_core` (the restart rule of the catch-up engine) and the firmware's acquisition, and the
nineteenth whole-device run was laid out on it. The release checks were run in an export of c3b4ffd, each in its
own build folder beside that run and the long system runs, and coverage in an export of 7773653, whose RTL is the
same and whose accumulator testbench holds the restart cases.

| Check | Result |
|---|---|
| `make four-state` | pass: 54 signal groups, 5,400,361 samples, no unknown value, no rewrite |
| `make four-state-top` | pass: 26 signal groups, 6,966,151 samples, no unknown value over 3.5 ms; 182,516 instructions retired, no halt, 17 frames sent by the MAC; 95 minutes under Icarus |
| `make netlist-smoke` | pass: 15,318 checks on the netlist, the same as the RTL run line for line, latency 4,361.73 samples |
| `make io-check` | pass, with its six planted faults caught |
| `make coverage-rtl` (at 7773653) | pass: 96.4% of the core (2,635 of 2,734), 99.7% outside it (789 of 791), 97.2% of the whole RTL (3,428 of 3,525); `accum_core.sv` 208 of 214 lines in the core's runs; 101 of 102 host runs passed, the known miss of `tb_flash` under Verilator |
