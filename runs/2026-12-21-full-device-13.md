# Whole-device run 13: eye-scan enables registered

`make pnr-committed SEEDS="1 2 3 4"` at da2d0b6, whose RTL and firmware are those of bc905a3 (netlist
build/syn/2dac5d75ec7c66a0). Against run 12 the eye scan's records, `trained_tap` and `trained` are written from
strobes registered a clock ahead, and the MAC's transmit buffer word passes one more register. Every seed routed
within the 150-minute limit. The run was made on a new machine, with two long simulations and a coverage run
beside it.

| | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| dp_clk (120) | 131.44 | **118.29** | **115.73** | **109.46** |
| cpu_clk (60) | 69.99 | 63.96 | 67.78 | 69.87 |
| out_clk (150) | 197.78 | 184.37 | 205.30 | 193.84 |
| eth_rx_clk (125) | 178.38 | 171.94 | 178.60 | 188.82 |
| eth_tx_clk (125) | 161.68 | 171.50 | 192.42 | 157.68 |
| slowest link_clk (150) | **143.66** (link_clk[4]), **149.45** (link_clk[5]) | 153.85 (link_clk[3]) | 160.33 (link_clk[2]) | 159.97 (link_clk[2]) |
| hold violations | 0 | 0 | 0 | 0 |
| crossings | pass | pass | pass | pass |
| SA placement, routing | 12.4 min, 341,596 iterations in 16.5 min | 15.1 min, 282,330 in 19.5 min | 9.0 min, 314,289 in 15.5 min | 10.4 min, 283,428 in 13.3 min |

No seed meets every clock. Every link and transmit clock and the CPU now close on seeds 2 to 4, and the
committed seed meets dp_clk with 9.5% to spare, but misses two link clocks. The eye-scan enables of run 12 are
gone from every critical path.

Use: 46,801 TRELLIS_COMB, 55,939 TRELLIS_FF, 151 DP16KD, 126 MULT18X18D.

```
seed 1: posedge link_clk[4]: 6.96 ns
  core.g_antenna[1].u_link_rx.read_gray_sync[8] -> read_pointer, ten LUTs in series, all within (23..25, 57..71)
seed 1: posedge link_clk[5]: the same chain in g_antenna[0]
seed 2: posedge dp_clk: 8.45 ns (7.52 routing)
  core.dp_rst (84,32) -> g_antenna[1].u_link_rx.align take -> head CE, 4.97 ns on the first hop to (5,67)
seed 3: posedge dp_clk: 8.64 ns (6.81 routing)
  core.status_offset[3] -> offset decode -> 2.74 ns to (117,27) -> five LUTs of the antenna 4 word mux -> antenna_word[4]
seed 4: posedge dp_clk: 9.14 ns (8.02 routing)
  g_bank[2] FFT stage 1 butterfly out_first -> adder -> W4 rotation out_data, hops (91,64) -> (91,17) -> (115,33) -> (114,73)
seed 2: posedge cpu_clk: cpu.memory.storage.0.24 DOB0 (37,22) -> next PC (100,50), 4.09 ns
```

## Cause and fix

The committed seed's two link paths are the receiver's conversion of the synchronized read pointer from Gray to
binary. The function was written as a running XOR, and the netlist keeps it as a chain of ten LUTs. Placement
was tight, so the chain is logic depth and not distance. The function now gives each bit as its own reduction
(78ac229), which is the same function in two LUT levels.

Seed 3's path starts at the link status block's offset register, whose decode fed the word multiplexers of all
six receivers across the die. Each receiver now takes a one-hot copy of the decoded offset from its own
`timing_copy`, loaded in the clock that loads the offset, so the read keeps its step count (78ac229).

Seed 2's path is `dp_rst` from one flop to a receiver's FIFO read decision on the far side of the die. A
registered copy of the reset per receiver would move its edges a clock against the rest of the core, and the
receiver's read decision uses the reset in the clock it is asserted, so this is not changed in this round. Seed
4's path is an FFT butterfly placed across half the die's height, which is placement and not logic depth.

## Placer trials on run 12's netlist

Two single-seed trials on run 12's netlist (7466bea) tested the placer before this run. Their logs were on the
machine that was replaced and are not kept; the figures are those read from them at the time.

| Trial | dp_clk | cpu_clk | link clocks | Time |
|---|---|---|---|---|
| Seed 1, `--placer heap` | 117.45 (fail) | 73.6 | all pass | 72 min |
| Seed 4, static placer, CPU cells held to the region X44 to 88, Y38 to 76 | 110.22 (fail) | 87.67 (56.11 in run 12) | all pass | 31 min (routing 700 s against 1,277 s) |

The CPU region raised cpu_clk by 56% on seed 4 and halved routing, but dp_clk fell from 120.80 to 110.22 MHz,
so neither trial was adopted. A second region trial (X80 to 124, Y16 to 52, seeds 1 and 4) on this run's netlist
was stopped unfinished when the machine was replaced.

## Not checked

The placement picture is `runs/2026-12-21-full-device-13-placement.png` (seed 1). `make flash-image` and
`make io-check` were not run on this run.
