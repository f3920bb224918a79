# Whole-device run 10: first run with the CPU, MAC and flash controller

`make pnr-committed SEEDS="1 2 3 4"` at bc709fe, the first whole-device run with the RV32IM CPU and its 64 KB
memory, the gigabit MAC and the flash controller in place of the interim bridge, and with the beam-path fixes
(register bridge, single commit crossing, data-valid bit, corner-turn drop count, per-receiver `due`, registered
swap decision). The firmware image of that commit is the CPU memory's initial contents. Each seed had the flow's
150-minute limit. The run failed: no seed meets every clock.

| | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| dp_clk (120) | 120.03 | **112.25** | **112.52** | **111.78** |
| cpu_clk (60) | **58.08** | 64.79 | 74.52 | 67.59 |
| out_clk (150) | 185.98 | 162.95 | 173.91 | 168.95 |
| eth_rx_clk (125) | 135.17 | 171.67 | 156.05 | 166.97 |
| eth_tx_clk (125) | 170.79 | 169.58 | 132.28 | 165.13 |
| slowest link_clk (150) | 150.78 | 160.98 | 152.70 | **148.92** |
| hold violations | 0 | 0 | 0 | 0 |
| crossings (843) | pass | pass | pass | pass |

Seed 4 routed after 343,282 router iterations (40 minutes of routing, 10 of placement). Its dp_clk limit is
`dp_rst` to the receivers' alignment (7.54 ns of routing), and link_clk[4] misses by 0.7% on the eye scan's
`scan_error` into `head_total` (4.95 ns of routing) in antenna 1's receiver.

Use on seed 1: 46,509 TRELLIS_COMB, 54,946 TRELLIS_FF, 151 DP16KD and 126 MULT18X18D of 83,640, 83,640, 208 and
156. Against run 9 that is 3,141 more COMB, 34 more DP16KD (32 for the CPU memory, 4 for the MAC's buffers, less
the bridge's 2) and 4 more multipliers (the CPU's).

```
seed 2: posedge dp_clk -> posedge dp_clk: 8.91 ns (6.97 routing, 17 steps)
  from core.g_antenna[0].u_delay_line.sample_stb_TRELLIS_FF_Q
  to   core.g_antenna[5].u_link_rx.align.head_age_TRELLIS_FF_Q
seed 1: posedge cpu_clk -> posedge cpu_clk: 17.22 ns (11.74 routing, 13 steps)
  clk-to-q 4.26 cpu.memory.storage.0.13, routing 4.90 to the next-PC adder, routing 5.27 back to the address
```

## Cause and fix

dp_clk: every sample strobe in the design was one register. The netlist names 25 sample-strobe nets, and all
but the timebase's own are the same bit, driven by a flop that placement put beside antenna 0's delay line, so
antenna 5's receiver on the far side read it through 7 ns of routing. The timebase copies per region in
`combiner_core` carried `(* keep *)` on their `always_ff`, but yosys merges equal registers whatever their
attributes (shown on a four-register test module, with and without `--keep-hierarchy`, and with `keep` on the
variables). The six receivers' `due` registers did stay apart in this netlist, for a reason not traced. Fix in
1e8687a: each timebase copy, and each receiver's `due`, is a `timing_copy` block, which the flow keeps as a
module of its own (`keep_hierarchy`), so yosys cannot merge them.

cpu_clk: the CPU forms the next fetch address in decode from the instruction RAM's output, so its limit is RAM
to RAM. Out of context this path is 11.0 to 11.7 ns (85 to 91 MHz); here the 32 DP16KD of the 64 KB memory are
spread along the EBR rows, and 10.2 ns of the path is routing. Seeds 2 and 3 met cpu_clk (64.79 and 74.52 MHz),
seed 1 did not. No fix went into the next run, which keeps the committed seed at 1.

## Not checked

The placement picture is `runs/2026-12-21-full-device-10-placement.png` (seed 1, the CPU core in cyan at the
upper right). `make flash-image` with seed 1's bitstream builds the factory image (2,277,995 bytes
uncompressed, 867,733 to spare in its 3 MB region, boot address 0x800000 read back, jump to 0x300000), although
that bitstream fails timing.
