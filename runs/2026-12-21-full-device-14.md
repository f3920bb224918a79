# Whole-device run 14: the committed seed and seed 3 meet every clock

`make pnr-committed SEEDS="1 2 3 4"` at fad1596, whose RTL is that of a882127 (netlist
build/syn/b920631f8d9286ff). Against run 13 the receivers decode the synchronized read pointer from Gray with
one reduction a bit, the link status words are chosen by a one-hot offset copy beside each receiver, and each
receiver's aligner takes its own registered copy of `dp_rst` (`runs/2026-12-21-full-device-13.md`). The netlist
has 96 `timing_copy` instances, each its own block (84 before, with 6 offset and 6 reset copies added). Every
seed routed within the 150-minute limit. An earlier start of this run at 78ac229, without the reset copies, was
stopped in placement when a882127 was ready.

| | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| dp_clk (120) | 120.28 | 127.45 | 132.14 | **119.49** |
| cpu_clk (60) | 66.16 | 75.82 | 66.27 | 65.75 |
| out_clk (150) | 165.76 | 184.30 | 195.27 | 199.64 |
| eth_rx_clk (125) | 182.15 | 182.08 | 179.02 | 176.21 |
| eth_tx_clk (125) | 172.00 | 149.21 | 165.45 | **111.48** |
| slowest link_clk (150) | 171.06 (link_clk[5]) | **149.45** (link_clk[0]) | 163.67 (link_clk[2]) | 162.63 (link_clk[1]) |
| hold violations | 0 | 0 | 0 | 0 |
| crossings (843) | pass | pass | pass | pass |
| SA placement, routing | 10.2 min, 322,801 iterations in 16.0 min | 12.2 min, 308,037 in 14.0 min | 11.7 min, 389,357 in 39.6 min | 9.2 min, 371,286 in 19.3 min |

The committed seed 1 and seed 3 meet every clock with no hold violation, which is the requirement. Seed 1 keeps
0.2% on dp_clk, so its margin is small. Seed 2 misses link_clk[0] by 0.4% and seed 4 misses dp_clk by 0.4% and
eth_tx_clk by 11%.

Use: 46,727 TRELLIS_COMB, 55,981 TRELLIS_FF, 151 DP16KD, 126 MULT18X18D.

```
seed 1: posedge dp_clk: 8.31 ns (6.92 routing)
  core.u_synthesis_bank.u_ifft.g_stage[1] RAM write_address (72,51) -> read address adder (108,74) -> EBR ADB6 (69,46)
seed 2: posedge link_clk[0]: 6.69 ns (5.40 routing)
  core.g_antenna[5].u_link_rx.state -> scan_loading and scan_tried terms -> run_addend CE, last hop (123,50) -> (70,28), 3.55 ns
seed 4: posedge dp_clk: 8.37 ns (6.89 routing)
  core.g_antenna[3].u_link_rx.align.head[29] -> window terms -> take -> head CE, hops across (64..92, 27..38)
seed 4: posedge eth_tx_clk: 8.97 ns
  mac.tx_buffer_ebr.0.0 DOB0 at X17/Y22 (4.26 clock to output) -> mac.tx_fetch_held at (122,14), 4.71 ns of routing
seed 1: posedge cpu_clk: cpu.memory.storage.0.9 DOB0 (28,22) -> next PC (68,23)
```

`make flash-image BUILD=$PWD/build` on seed 1 passed: 2,277,995 bytes uncompressed with 867,733 to spare in the
golden region, boot address 0x800000 and jump target 0x300000 read back, a 16,777,216-byte image. The build
folder must be named by its absolute path, as `pnr-committed` names it, or the firmware image's path gives the
netlist another hash and the flow synthesizes again.

## Cause and fix

Run 13's three logic paths are gone. The Gray decode, the status word multiplexer and the shared reset no longer
appear on any seed. What remains on the failing seeds is of two kinds. The eye scan's `run_addend` still takes
its enable from the state decode in the clock it is used, the pattern that bc905a3 removed from the other eye
scan records, and the MAC's transmit buffer EBR was again placed on the far side of the die from the RGMII
transmit pins (as on run 12's seed 3). Run 15 tests a change for each
(`runs/2026-12-21-full-device-15.md`).

## Not checked

The placement picture is `runs/2026-12-21-full-device-14-placement.png` (seed 1). `make io-check` times the
device shell alone and was run at this commit, not on this run's placement.
