# Whole-device run 11: timing copies kept apart

`make pnr-committed SEEDS="1 2 3 4"` at 1e8687a, the RTL of run 10 with every timebase copy and each receiver's
`due` in a `timing_copy` block that synthesis keeps as a module of its own. The netlist now has 7 distinct
sample-strobe nets (one in run 10) and 13 kept copies. The firmware image in the CPU memory is that of 1e8687a,
the same as every later commit's. Each seed had the 150-minute limit, and all four routed within it.

| | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| dp_clk (120) | **115.51** | **119.72** | **114.13** | 123.24 |
| cpu_clk (60) | 76.21 | 68.14 | 73.99 | 81.14 |
| out_clk (150) | 183.82 | 199.44 | 189.21 | 185.05 |
| eth_rx_clk (125) | 157.13 | **120.64** | 138.99 | 147.15 |
| eth_tx_clk (125) | 164.47 | 143.37 | 164.20 | 157.68 |
| slowest link_clk (150) | 155.59 | 156.45 | **125.66** | 152.77 |
| hold violations | 0 | 0 | 0 | 0 |
| crossings (843) | pass | pass | pass | pass |
| placement, routing iterations | 18.6 min, 349,164 | 24.0 min, 334,305 | 18.4 min, 352,369 | 20.7 min, 283,424 |

Seed 4 meets every clock with no hold violation. The committed seed 1 misses dp_clk by 3.7%, so the
requirement that the committed seed and one other close is not met by this run.

Use (every seed): 46,735 TRELLIS_COMB, 55,796 TRELLIS_FF, 151 DP16KD and 126 MULT18X18D.

```
seed 1: posedge dp_clk -> posedge dp_clk: 8.66 ns (6.64 routing, 21 steps)
  from core.g_antenna[4].u_link_rx.align.head_TRELLIS_FF_Q_2
  to   core.g_antenna[4].u_link_rx.align.due_window_TRELLIS_FF_Q
  head -> head_old logic -> head_changed -> take -> head_changed -> due_window, nine LUTs
seed 3: posedge dp_clk -> posedge dp_clk: 8.76 ns (7.11 routing, 17 steps)
  from core.u_timebase.start_countdown_TRELLIS_FF_Q_1
  to   core.u_timebase.frame_stb_TRELLIS_FF_Q
seed 3: posedge link_clk[2] -> posedge link_clk[2]: 7.96 ns (6.20 routing, 15 steps)
  from core.g_antenna[3].u_link_rx.state_TRELLIS_FF_Q_1
  to   core.g_antenna[3].u_link_rx.run_length_TRELLIS_FF_Q_7
seed 2: posedge eth_rxc -> posedge eth_rxc: 8.29 ns (6.81 routing, 15 steps)
  from mac.rx_valid_last_..._TRELLIS_FF_Q
  to   mac.rx_ram_data_TRELLIS_FF_Q_21
```

## What changed and what is left

The fix for run 10's dp_clk limit worked where it aimed: no seed's dp_clk path now starts at a shared strobe.
cpu_clk closes on every seed (68 to 81 MHz, where run 10 had 58 to 75), because the kept copies moved the
placement, not because the CPU changed; the instruction RAM's routing remains its limit.

The new dp_clk limit on the committed seed is inside one receiver's alignment: whether the FIFO head is popped
(`pop`) depends on the head's fields, the state, the window test and the strobe, `take` and `head_changed`
follow from it, and `due_window`, `head_age` and `head_old` are computed from `head_changed` in the same clock.
Out of context this is 195 MHz; here each of its nine LUT hops costs 0.3 to 1.3 ns of routing. The fix is to
take the pop decision from registered terms a clock ahead (the header test and the window result are already
registered for this reason), which changes the alignment's timing and needs the link and top-level tests again.
It was not made, because another whole-device run did not fit the time left. Seeds 2 and 3 fail on other
paths of the same kind: the timebase's start countdown, the eye scan's run length in a receiver, and the MAC's
receive byte path, each with more than 6 ns of routing at 55% LUT use.

## Not checked

The placement picture is `runs/2026-12-21-full-device-11-placement.png` (seed 1). `make flash-image` on seed 1's
bitstream builds the factory image (2,277,995 bytes uncompressed, 867,733 to spare in its 3 MB region, boot
address 0x800000 and jump target 0x300000 read back), although that seed misses dp_clk. `make io-check` was not
run on this run.
