# Whole-device run 18: every seed meets every clock with the reserved link's restart cut

`make pnr-committed SEEDS="1 2 3 4"` at b77ac3f, netlist build/syn/957281eb090ca778. This is the image's run.
Against run 17 (`runs/2026-12-21-full-device-17.md`, 82e0889) the only RTL change is in `output_link`: a
failed pop while a PPS restart is held sets the reserved link's corrupt flag at its prepare clock, so that link
is cut in the same column as the beam link. Each seed's verdict takes every clock that the LPF constrains, the
crossing check and nextpnr's exit status, and a seed without a pass is not packed.

| | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| dp_clk (120) | 135.21 | 123.92 | 122.59 | 121.52 |
| cpu_clk (60) | 69.08 | 64.82 | 69.87 | 73.27 |
| out_clk (150) | 194.29 | 184.60 | 181.88 | 182.72 |
| eth_rx_clk (125) | 175.69 | 142.19 | 183.15 | 171.94 |
| eth_tx_clk (125) | 171.14 | 129.28 | 160.54 | 158.73 |
| slowest link_clk (150) | 176.58 (link_clk[5]) | 152.23 (link_clk[2]) | 153.21 (link_clk[3]) | 150.72 (link_clk[5]) |
| hold violations | 0 | 0 | 0 | 0 |
| crossings (844) | pass | pass | pass | pass |
| verdict | PASS, packed | PASS, packed | PASS, packed | PASS, packed |
| SA placement, routing | 6.3 min, 12.3 min (327,217 iterations) | 6.3 min, 8.8 min | 9.6 min, 7.6 min | 9.0 min, 8.4 min |

All four seeds meet every clock with no hold violation. The committed seed's smallest margin is dp_clk's 12.7%
(135.21 MHz), and every other clock of it keeps 15% or more. Seeds 2 to 4 keep less: seed 4's link_clk[5] 0.5%
and dp_clk 1.3%, seed 3's dp_clk 2.2%, seed 2's link_clk[2] 1.5% and eth_tx_clk 3.4%.

Use: 46,841 TRELLIS_COMB, 56,025 TRELLIS_FF, 151 DP16KD, 126 MULT18X18D (14 LUTs more than run 17).

```
seed 1: posedge dp_clk: 7.40 ns (6.82 routing)
  core.dp_rst -> core.g_antenna[0].u_delay_line.read_hold[13] CE
seed 1: posedge cpu_clk: 14.48 ns (8.66 routing)
  cpu.memory.storage.0.21 DOB0 -> cpu.memory.storage.0.21 ADB13
seed 4: posedge dp_clk: 8.23 ns (6.57 routing)
  core.u_corner_turn.write_count -> core.u_corner_turn.count_frame[5] CE
seed 4: posedge link_clk[5]: 6.64 ns (5.52 routing)
  core.g_antenna[0].u_link_rx.lane_byte[0][1] -> core.g_antenna[0].u_link_rx.frame_start DI
seed 2: posedge eth_tx_clk: 7.74 ns (3.47 routing)
  mac.tx_buffer_ebr.0.0 DOB1 -> mac.tx_fetch_held[1] M
```

`make flash-image BUILD=/var/cache/kwanza-fsc/build` on seed 1 checked the seed's verdict again and passed:
2,277,995 bytes uncompressed with 867,733 to spare in the golden region, boot address 0x800000 and jump target
0x300000 read back, a 16,777,216-byte image.

## Cause and fix

Nothing failed, so there is nothing to fix. The paths nearest their limits on seeds 2 to 4 are of the kinds
that earlier runs found (the corner turn's frame count, a receiver's decode and reset fan-out, the MAC's
transmit buffer read), each with 5.3 to 6.6 ns of routing, and the placement of every unit moved from run 17
with a 14-LUT change, as `doc/known_issues.rst` says of closure in general.

## Not checked

The placement picture is `runs/2026-12-21-full-device-18-placement.png` (seed 1), and the floorplan table of
`doc/floorplan.rst` is generated from the same routed netlist. `make io-check` times the device shell alone
(at b77ac3f), not this placement.
