# Whole-device run 15: run addend and transmit buffer region, not adopted

`make pnr-committed SEEDS="1 2 3 4"` at aadefb9, a trial on top of run 14's design (netlist
build/syn/5b6f72a84e96dffc). It made two changes for the paths that failed run 14's seeds 2 and 4:

- The eye scan's `run_addend` is written from the registered `scan_loading` and `scan_end` and follows
  `head_total` through the last tap, in place of the state decode. A simulation check compares the run total at
  every count strobe with the one the state decode gives. `make link-test` and the 27 core runs of `make test-top`
  passed, the eye test's 90 trained taps were the same as before, and with the addend planted to follow
  `head_total` at every tap the check stopped the eye test (`run total 42 differs from 1 of the decoded addend`).
- `scripts/floorplan.py`, a pre-place script, holds the MAC's two transmit buffer EBRs to the region X76 to 112,
  Y16 to 28, under the RGMII transmit pins.

| | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| dp_clk (120) | **109.06** | 136.57 | 125.91 | 131.04 |
| cpu_clk (60) | 72.19 | 66.70 | **59.83** | 77.93 |
| out_clk (150) | 181.03 | 174.13 | 163.91 | 169.41 |
| eth_rx_clk (125) | 153.89 | 160.80 | 158.58 | 164.37 |
| eth_tx_clk (125) | 185.63 | 163.48 | 153.12 | 168.12 |
| slowest link_clk (150) | 165.40 (link_clk[3]) | 152.95 (link_clk[4]) | 169.12 (link_clk[4]) | **147.65** (link_clk[5]) |
| hold violations | 0 | 0 | 0 | 0 |
| crossings (843) | pass | pass | pass | pass |
| SA placement, routing | 9.9 min, 304,564 iterations in 17.1 min | 10.9 min, 338,880 in 20.9 min | 10.0 min, 328,514 in 24.7 min | 10.3 min, 380,667 in 35.1 min |

Only seed 2 meets every clock. The committed seed misses dp_clk by 9%, so the trial was not taken into the image,
whose design stays that of run 14. Use: 46,713 TRELLIS_COMB, 55,981 TRELLIS_FF.

```
seed 1: posedge dp_clk: 9.17 ns (7.51 routing)
  core.u_corner_turn.write_count -> frame_done terms, hops (58,26) -> (102,27) -> (74,26) -> (101,29) -> count_frame CE
seed 3: posedge cpu_clk: cpu.memory.storage.0.3 DOB0 (37,46) -> next PC (102,21), 4.17 ns
seed 4: posedge link_clk[5]: 6.77 ns (5.37 routing)
  core.g_antenna[0].u_link_rx.lane0_k28_5 -> CRC framing terms
```

## What it showed

The region worked as intended. The transmit buffer EBRs were placed at X89 to X111 in row Y22 on every seed read
(1, 2 and 3), and eth_tx_clk closed on all four seeds at 153 to 186 MHz, against 111 to 172 MHz in run 14. No
seed failed on `run_addend`. The seeds now failed on three other paths, none seen before: the corner turn's frame
count, the CPU's fetch loop on a seed where its EBRs lay far from its logic, and a receiver's framing. This
confirms the pattern of `doc/known_issues.rst`: at 56% LUT use each fix moves the limit to another long route, and
which seeds close is not predictable. Both changes are kept on record here; they are candidates for the image
once a run shows them with the committed seed closed.

## Not checked

The placement picture is `runs/2026-12-21-full-device-15-placement.png` (seed 1). No flash image was built from
this run.
