# Whole-device run 12: decision paths of run 11 shortened

`make pnr-committed SEEDS="1 2 3 4"` at 7466bea. Against run 11 (1e8687a) the receivers take the FIFO pop
decision into one flop and read the head's age and the due window from registers, the timebase takes `start`
and the frame-offset compare from registers, the MAC acts on a frame's outcome a clock after RX_DV falls, the eye
scan's bad and retry outcomes are registered at stage[7], and the synthesis bank's resets, the FFT stages' half
flags and the corner turn's lane addresses are `timing_copy` blocks. The netlist has 84 kept copies, each its own
instance (read from the synthesized JSON); run 11's netlist had merged the synthesis bank's four resets into one
flop, each FFT stage's two half flags into one and the three lane addresses into one. Every seed routed within
the 150-minute limit.

| | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| dp_clk (120) | 126.37 | 122.58 | 129.23 | 120.80 |
| cpu_clk (60) | 80.14 | 70.67 | 77.02 | **56.11** |
| out_clk (150) | 181.09 | 168.12 | 178.03 | 185.60 |
| eth_rx_clk (125) | 177.87 | 188.22 | 176.99 | 182.55 |
| eth_tx_clk (125) | 134.52 | 153.16 | **109.29** | 156.40 |
| slowest link_clk (150) | **135.34** (link_clk[2]) | 150.17 | **143.31** (link_clk[0]) | **141.84** (link_clk[0]) |
| hold violations | 0 | 0 | 0 | 0 |
| crossings | pass | pass | pass | pass |
| SA placement, routing iterations | 15.3 min, 346,392 | 10.7 min, 309,088 | 13.9 min, 333,526 | 13.2 min, 323,157 |

Seed 2 meets every clock with no hold violation. The committed seed 1 now meets dp_clk with 5.3% to spare but
misses link_clk[2] by 9.8%, so the requirement is again not met on the committed seed. dp_clk closes on all four
seeds for the first time since run 9.

Use: 46,741 TRELLIS_COMB, 55,871 TRELLIS_FF, 151 DP16KD, 126 MULT18X18D.

```
seed 1: posedge link_clk[2]: 7.39 ns (5.91 routing)
  core.g_antenna[3].u_link_rx.state -> column decode -> run_beats_best term -> best_start CE
  last hop (106,55) -> (103,33), 1.60 ns
seed 3: posedge link_clk[0]: 6.98 ns (5.50 routing)
  core.g_antenna[5].u_link_rx.state -> scan_end term -> head_total CE, last hop (113,51) -> (84,59), 2.10 ns
seed 4: posedge link_clk[0]: 7.05 ns (5.57 routing)
  core.g_antenna[5].u_link_rx.state -> scan_end term -> head_total CE, last hop (106,55) -> (106,29), 1.42 ns
seed 3: posedge eth_tx_clk: 9.15 ns
  mac.tx_buffer_ebr DOB3 (4.26 clock to output) -> mac.tx_fetched, 4.89 ns of routing from (26,22) to (124,11)
seed 4: posedge cpu_clk: 17.82 ns (12.67 routing)
  cpu.memory.storage.0.2 DOB0 -> next PC -> fetch_address[7] -> the same EBR, 5.01 ns out and 5.26 ns back
```

## Cause and fix

The receiver's pop, the timebase and the MAC's receive end are gone from the critical paths, and no seed's
dp_clk path now starts in a receiver. What is left on link_clk is one pattern on three seeds: the clock enable of
a wide eye-scan register (`best_start`, `head_total`) is decoded from the receiver's state in the
clock it is used, then routed to flops that placement spread across the receiver. Those records are now written
from strobes registered a clock ahead (bc905a3), and so is `trained_tap`, whose enable has the same form and
came within 0.24 and 0.70 ns of the limit on seeds 4 and 1. The transmit buffer of seed 3 was placed on the far side of the
die from the RGMII pins, and its word now passes one more register. The CPU's fetch loop through its 32 EBRs
missed on seed 4 only; it has no fix in this round.

## Placer and router trials

Two trials on run 11's netlist (1e8687a) with the placement of its seeds 1 and 3 unchanged tested whether the
router limited closure, since router1 needs over 300,000 iterations. router2 routed seed 1 in 12.8 minutes but
left dp_clk at 78.22 MHz, cpu_clk at 54.45 MHz and four link clocks between 133.65 and 143.93 MHz, where router1
had 115.51 MHz and every link above 155 MHz on the same placement. With `--tmg-ripup` it had not converged after
500 iterations and was stopped, and seed 3 under router2 still had 5,499 overused wires after 23 iterations and
was stopped. The flow keeps router1.

## Not checked

The placement picture is `runs/2026-12-21-full-device-12-placement.png` (seed 1). `make flash-image` and
`make io-check` were not run on this run.
