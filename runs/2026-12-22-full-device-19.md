# Whole-device run 19: the restart rule of the accumulators

`make pnr-committed SEEDS="1 2 3 4"` at c3b4ffd, netlist build/syn/5912ee81fead7553. This is the image's run.
Against run 18 (`runs/2026-12-21-full-device-18.md`, b77ac3f) the RTL change is in `accum_core`: after a
`dp_rst` the catch-up engine judges a grid point or anchor from the last frame decided before the reset and
the furthest the stream has reached from it, and a change applied before the first decided frame is judged
against that frame. The firmware's acquisition takes a stamp as the step's by its number and first frame.
The run shared the machine with the release checks, the long system runs and testbench work, so its times
are longer than run 18's.

| | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| dp_clk (120) | 122.93 | 130.02 | 126.20 | 119.32 |
| cpu_clk (60) | 75.99 | 70.92 | 80.65 | 79.77 |
| out_clk (150) | 183.92 | 178.64 | 175.35 | 172.06 |
| eth_rx_clk (125) | 179.12 | 184.40 | 189.47 | 182.65 |
| eth_tx_clk (125) | 158.81 | 159.08 | 171.06 | 169.81 |
| slowest link_clk (150) | 175.96 (link_clk[4]) | 155.59 (link_clk[0]) | 178.73 (link_clk[3]) | 132.40 (link_clk[5]) |
| hold violations | 0 | 0 | 0 | 0 |
| crossings (844) | pass | pass | pass | pass |
| verdict | PASS, packed | PASS, packed | PASS, packed | FAIL, not packed |
| SA placement, routing | 20.5 min, 36.3 min (307,585 iterations) | 18.6 min, 21.7 min | 19.3 min, 20.7 min | 22.7 min, 16.7 min |

The committed seed and seeds 2 and 3 meet every clock with no hold violation, so the run passes. The committed
seed's smallest margin is dp_clk's 2.4% (122.93 MHz), against 12.7% in run 18, and every other clock of it keeps
17% or more. Seed 4 misses dp_clk by 0.6% and link_clk[5] by 11.7%.

Use: 47,176 TRELLIS_COMB, 56,135 TRELLIS_FF, 151 DP16KD, 126 MULT18X18D (335 LUTs and 110 flip-flops more than
run 18). Out of context the accumulators reach 168.92 and 180.08 MHz on two seeds at c3b4ffd (`make accum-ooc`).

```
seed 1: posedge dp_clk: 8.14 ns (6.30 routing)
  core.g_antenna[3].u_link_rx.align.since_strobe -> core.g_antenna[3].u_link_rx.align.head_fresh DI
seed 1: posedge cpu_clk: 13.16 ns (7.46 routing)
  cpu.memory.storage.0.24 DOB0 -> cpu.memory.storage.0.24 ADB11
seed 4: posedge dp_clk: 8.38 ns (7.45 routing)
  core.u_synthesis_bank.burst_start -> core.u_synthesis_bank.burst_slot[2] CE
seed 4: posedge link_clk[5]: 7.55 ns (6.44 routing)
  core.g_antenna[0].u_link_rx.reset_local -> core.g_antenna[0].u_link_rx.column_word[10] CE
```

`make flash-image BUILD=/var/cache/kwanza-fsc/build` on seed 1 checked the seed's verdict again and passed:
2,277,995 bytes uncompressed with 867,733 to spare in the golden region, boot address 0x800000 and jump target
0x300000 read back, a 16,777,216-byte image.

## Cause and fix

The paths that limit every seed lie outside the accumulators: a receiver's alignment and column write enables,
the synthesis bank's burst start and the CPU's fetch, each with 6.3 to 7.5 ns of routing. The change adds
four subtractors and three compares to the accumulators' catch-up engine, and the placer moved every unit (the channel side now sits in the right half
and the output link beside its pins, `doc/floorplan.rst`). Seed 4's link_clk[5] path is the receiver write-enable
fan-out that `doc/known_issues.rst` lists, routed from X3 to X34 across the die. Nothing was changed for it in
this run; the committed seed passes with the least dp_clk margin of the last three runs, and that is listed.

## Not checked

The placement picture is `runs/2026-12-22-full-device-19-placement.png` (seed 1), and the floorplan table of
`doc/floorplan.rst` is generated from the same routed netlist. `make io-check` times the device shell alone, not
this placement.
