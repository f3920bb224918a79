# Whole-device run 16: the weight swap and ADMIT_LOST RTL, and the new seed verdicts

`make pnr-committed SEEDS="1 2 3 4"` at 535987d, netlist build/syn/531baea51d4a9d9f. Against run 14 (RTL of
a882127) the RTL adds the swap that a `dp_rst` meets, the accumulators' schedule change across a restart and the
`ADMIT_LOST` register. The output link's PPS-move change and the firmware's hold-back came later, so this is not
the image's run (`runs/2026-12-21-full-device-17.md` is). It was the first run of the flow's seed verdicts, which
take every LPF clock and the crossing check and leave a failing seed unpacked.

| | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| dp_clk (120) | 126.98 | 131.20 | 139.22 | 131.25 |
| cpu_clk (60) | 71.73 | 79.73 | 74.92 | 69.51 |
| out_clk (150) | 187.34 | 187.65 | 185.53 | 186.53 |
| eth_rx_clk (125) | 177.40 | 169.55 | 164.42 | 172.98 |
| eth_tx_clk (125) | 157.43 | 144.63 | 152.91 | 152.25 |
| slowest link_clk (150) | 172.18 (link_clk[2]) | 161.84 (link_clk[5]) | **148.88** (link_clk[2]) | **144.68** (link_clk[2]) |
| hold violations | 0 | 0 | 0 | 0 |
| crossings (843) | pass | pass | pass | pass |
| verdict | PASS, packed | PASS, packed | FAIL, not packed | FAIL, not packed |
| SA placement, routing | 6.4 min, 14.6 min | 6.5 min, 13.2 min | 5.4 min, 11.4 min | 5.0 min, 11.7 min |

The committed seed and seed 2 meet every clock with no hold violation. Seeds 3 and 4 miss link_clk[2] by 0.8%
and 3.6% on the same path, in the receiver of antenna 3 (nextpnr numbers the link clocks in reverse of the
ports): the training state decodes through `step_done`, `centre_done` and `load_done` into the enable of
`columns_left` and `columns_last`, seven LUTs and 5.1 to 5.3 ns of routing. The run summary exited with the
committed seed passing and one other seed passing, and the two failing seeds were not packed.

Use: 46,746 TRELLIS_COMB, 55,989 TRELLIS_FF, 151 DP16KD, 126 MULT18X18D.

The placement picture is `runs/2026-12-21-full-device-16-placement.png` (seed 1).
