# Whole-device run 17: every seed meets every clock

`make pnr-committed SEEDS="1 2 3 4"` at 82e0889, netlist build/syn/060eb6b3f459c832. This is the image's run.
Against run 16 (`runs/2026-12-21-full-device-16.md`, 535987d) the RTL adds the output link's move at a PPS
restart (`superframe_stb` from the timebase, a marked first word and a second 16 x 2 LUT RAM in the output
crossing) and the firmware image holds back an antenna lost between its fit and its commit. Each seed's verdict
takes every clock that the LPF constrains, the crossing check and nextpnr's exit status, and a seed without a
pass is not packed.

| | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| dp_clk (120) | 133.07 | 127.80 | 133.16 | 128.21 |
| cpu_clk (60) | 66.30 | 64.45 | 61.85 | 76.59 |
| out_clk (150) | 168.95 | 160.44 | 174.86 | 165.51 |
| eth_rx_clk (125) | 135.43 | 181.29 | 180.73 | 184.03 |
| eth_tx_clk (125) | 159.69 | 150.38 | 173.31 | 151.26 |
| slowest link_clk (150) | 157.85 (link_clk[1]) | 158.48 (link_clk[3]) | 153.54 (link_clk[5]) | 160.82 (link_clk[1]) |
| hold violations | 0 | 0 | 0 | 0 |
| crossings (844) | pass | pass | pass | pass |
| verdict | PASS, packed | PASS, packed | PASS, packed | PASS, packed |
| SA placement, routing | 5.8 min, 24.8 min (320,603 iterations) | 7.9 min, 10.7 min | 4.2 min, 18.5 min | 7.7 min, 15.8 min |

All four seeds meet every clock with no hold violation. The committed seed keeps 10.9% on dp_clk (0.2% in run
14), and its smallest margin is link_clk[1]'s 5.2%. `out_clk_90` and `eth_tx_clk_90` drive only their ODDR cells
and have no timed path. The crossing count rose from 843 to 844 with the output link's restart toggle.

Use: 46,827 TRELLIS_COMB, 56,025 TRELLIS_FF, 151 DP16KD, 126 MULT18X18D.

```
seed 1: posedge dp_clk: 7.51 ns (6.22 routing)
  core.u_accumulators.core.in_change_hit -> core.u_accumulators.core.next_boundary[10] DI
seed 1: posedge eth_rxc: 7.38 ns (5.72 routing)
  mac.rx_fault_toggle ... -> mac.rx_ram_data[14] CE
seed 1: posedge link_clk[1]: 6.34 ns (5.29 routing)
  core.g_antenna[4].u_link_rx.crc_first -> core.g_antenna[4].u_link_rx.crc_pair LSR
seed 3: posedge link_clk[5]: 6.51 ns (5.11 routing)
  core.g_antenna[0].u_link_rx.crc[7] -> core.g_antenna[0].u_link_rx.crc_first LSR
seed 1: posedge cpu_clk: 15.08 ns (9.32 routing)
  cpu.memory.storage.0.10 DOB0 -> cpu.memory.storage.0.0 ADB13
```

`make flash-image BUILD=/var/cache/kwanza-fsc/build` on seed 1 checked the seed's verdict again and passed:
2,277,995 bytes uncompressed with 867,733 to spare in the golden region, boot address 0x800000 and jump target
0x300000 read back, a 16,777,216-byte image.

## Cause and fix

Run 16's two failing seeds missed link_clk[2] on the training state's decode into the enable of
`columns_left` in one receiver, a path that this run's RTL does not change. In this run no seed fails, and the
same decode into `run_addend` sets link_clk[2] on seed 1 at 6.22 ns. Closure on a seed still cannot be predicted
from the previous run, as `doc/known_issues.rst` says, so the margins above belong to this netlist only.

## Not checked

The placement picture is `runs/2026-12-21-full-device-17-placement.png` (seed 1), and the floorplan table of
`doc/floorplan.rst` is generated from the same routed netlist. `make io-check` times the device shell alone
(at 82e0889), not this placement.
