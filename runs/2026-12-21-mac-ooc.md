# Out-of-context timing of the MAC

We placed and routed `eth_mac` (with `mdio_master` and the shared Gray and reset helpers) out of context with
`make mac-ooc` on seeds 1 and 2, nextpnr-ecp5 0.11.1 with `--85k --package CABGA756 --speed 8 --out-of-context
--placer static`, after `synth_ecp5 -nowidelut -top eth_mac` in yosys 0.69. A pre-pack script gives each clock
its own target, a third above its device frequency as for every unit: `eth_rx_clk` and `eth_tx_clk` (125 MHz)
at 160 MHz and `cpu_clk` (60 MHz) at 80 MHz. `scripts/timing_check.py` checks every clock and hold, and
`scripts/crossing_check.py` bounds every routed crossing at the device periods (8.0 ns and 16.667 ns).

## Final figures, RTL of commit e97794c

| Seed | eth_rx_clk (MHz) | eth_tx_clk (MHz) | cpu_clk (MHz) | Hold violations | Crossings |
|---|---|---|---|---|---|
| 1 | 184.43 | 195.77 | 160.08 | 0 | 96, all within bound |
| 2 | 184.88 | 189.83 | 159.90 | 0 | 96, all within bound |

| Resource | Count |
|---|---|
| TRELLIS_COMB (nextpnr) | 1,824 |
| TRELLIS_FF | 1,228 |
| DP16KD | 4 (two per buffer) |
| MULT18X18D | 0 |
| LUT4 / CCU2C (yosys) | 1,142 / 246 |

```
seed 2: Max frequency for clock 'eth_rx_clk': 184.88 MHz (PASS at 160.00 MHz)
seed 1: Max frequency for clock 'eth_tx_clk': 195.77 MHz (PASS at 160.00 MHz)
seed 2: Max frequency for clock    'cpu_clk': 159.90 MHz (PASS at 80.00 MHz)
seed 1: eth_tx_clk -> cpu_clk gray tx_sent_gray[6] -> tx_sent_sync.pointer_gray_meta_TRELLIS_FF_Q_9.M 1.018 ns bound 8.000 ns ok
```

The 96 crossings are the four 11-bit Gray pointers (44), the 48 bits of the station address into
`station_mac_meta`, and four event toggles into `event_meta`. The longest routed crossing is 1.40 ns. The slowest
`eth_rx_clk` paths are the station address's agreement compare into the enables of `station_address` (seed 1,
5.42 ns, 4.13 ns of it routing) and the end-of-frame commit, `rx_count` through the length and the word count
into the published pointer (seed 2, 5.41 ns). On `cpu_clk` and `eth_tx_clk` the slowest paths start at an EBR
read port, whose clock to output is 4.26 ns.

## The transmit EBR read

The first run (commit 46c484a) failed `eth_tx_clk` on seed 2. The transmitter took the length word straight from
the EBR's output into the word count (`frame_words`) and a carry chain, after the EBR's 4.26 ns clock to
output. We added a register after the EBR (`tx_fetched`), so the length word is read a clock later and each data
word is loaded from the register. The transmitter's schedule has room for it because it loads a word every
fourth clock.

| Figure | Before, seed 1 | Before, seed 2 | After, seed 1 | After, seed 2 |
|---|---|---|---|---|
| eth_tx_clk (MHz), target 160 | 160.57 | 158.23 | 191.20 | 194.33 |
| eth_rx_clk (MHz), target 160 | 187.58 | 189.47 | 185.29 | 184.30 |
| cpu_clk (MHz), target 80 | 160.15 | 161.24 | 161.55 | 157.70 |
| TRELLIS_COMB / FF | 1,809 / 1,196 | | 1,812 / 1,228 | |
| result | pass | fail | pass | pass |

```
before seed 2: tx_buffer_ebr.0.0.DOB2 (4.26 ns clk-to-q) -> frame_words carry chain -> tx_words, FAIL at 160 MHz
```

The "after" columns are commit 2f608e3. The final figures above are three commits later, after the transmit
buffer was made free at the end of `eth_tx_rst`, the poll learned to see a missing PHY and the receive side
stopped waiting for the release pointer after `cpu_rst`. Commit fc37804 gave 182.65 and 183.45 MHz on
`eth_rx_clk`, 193.91 and 191.90 MHz on `eth_tx_clk` and 163.99 and 160.15 MHz on `cpu_clk`.

## Checks of the checks

`make mac-ooc` fails unless yosys reports exactly four DP16KD. The same shell test, run by hand on a log line
that shows eight, failed. The seed 2 failure above was caught by `scripts/timing_check.py` and failed the target.

## Not checked

- The MAC has not been placed in the whole device, so clock insertion, the IDDRX1F and ODDRX1F paths and the
  RGMII budgets of `io_timing.rst` are not part of these figures.
- nextpnr does not time the dual-clock EBR between its two ports. The order of the words is kept by the Gray
  pointers, which move only after a word is written.
- Only the `static` placer and two seeds were run.
