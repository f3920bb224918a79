# The two dp_clk limits of the ninth whole-device run

The ninth whole-device run left two `dp_clk` limits: the receivers' window test, fed by a `due` register that
yosys had merged across the receivers of one timebase copy, and the route from the combiner's frame start to the
weight RAM's address. We fixed both and checked them without a whole-device place and route.

## Kept `due` register

`link_align` now writes `due` in an `always_ff` of its own marked `(* keep *)`, as the timebase copies of
`combiner_core` are. We ran yosys on `combiner_top` up to `map_ram` (`synth_ecp5 -nowidelut -run begin:map_ram`,
about 7 minutes) at aef75e2 and at 30c1c69 and listed the drivers of the `due` wires:

```
aef75e2   combiner_top/$driver$core.g_antenna[5].u_link_rx.align.due
          combiner_top/$driver$core.g_antenna[2].u_link_rx.align.due
30c1c69   combiner_top/$driver$core.g_antenna[0].u_link_rx.align.due
          ... one line for each of g_antenna[1] to g_antenna[4] ...
          combiner_top/$driver$core.g_antenna[5].u_link_rx.align.due
```

Before, antennas 2 and 5 kept the only two registers, one for each timebase copy, and the other four receivers
read them across the die. After, each receiver has its own. `make synth` of the whole device at a47bef9, which
carries this change and the later ones, keeps them to the netlist: the six nets
`core.g_antenna[0..5].u_link_rx.align.due` are driven by 156 `TRELLIS_FF`, 26 for each receiver. That synthesis
gave 22,999 `LUT4`, 8,281 `CCU2C`, 53,568 `TRELLIS_FF`, 117 `DP16KD` and 122 `MULT18X18D`.

## Registered swap decision

The weight RAM's bank address was `bank_select ^ take`, with `take` decoded from `read_frame_start`,
`read_swap` and `read_enable` in the clock of the read, so the frame start drove the six weight RAMs through
two LUTs. The combiner now registers the whole decision, `read_take`, beside the frame comparison one stage
ahead, and the address is `bank_select ^ read_take`, two flops into one LUT. The weight read, and so the beam,
keep their clock: the latency from `ct_valid` to `cb_valid` stays 13 clocks and no other unit changes. A read
during `dp_rst` may now use the other bank, which is harmless because that read is never used.

We placed and routed `combiner_path` out of context with `make channel-ooc`'s path targets (`--freq 160`, seeds
1 and 2), at aef75e2 (build folder `build/channel/ooc-path-87145a8db586095c`) and on this change with the
commit crossing and the corner turn's drop flag (`build/channel/ooc-path-5496102fec80997c`).

| Seed | dp_clk before | dp_clk after | cpu_clk before | cpu_clk after | Hold violations | Crossings |
|---|---|---|---|---|---|---|
| 1 | 187.09 MHz | 182.88 MHz | 192.64 MHz | 191.17 MHz | 0, 0 | 3, then 2, pass |
| 2 | 183.42 MHz | 187.69 MHz | 197.63 MHz | 194.44 MHz | 0, 0 | 3, then 2, pass |

Before, seed 1's critical path was the frame start into the weight RAM:

```
Info:   clk-to-q  0.40  0.40 Source u_combiner.read_frame_start_TRELLIS_FF_Q.Q
Info:                          Sink u_combiner.u_weight_table.g_table[5].table_ram.0.0.ADB12
Info:      setup  0.17  5.34 Source u_combiner.u_weight_table.g_table[5].table_ram.0.0.ADB12
Info: 1.29 ns logic, 4.06 ns routing
```

After, that path is in neither seed's report. Seed 1 is limited by the beam sum (1.82 ns logic, 3.65 ns routing
from `member_delay` into `partial_re`) and seed 2 by a multiplier's product adder (2.51 ns logic, 2.82 ns
routing). The two figures move by 2.3% either way, within the spread between seeds. `TRELLIS_COMB` went from
1,357 to 1,459 and `TRELLIS_FF` from 2,582 to 2,579. The crossing from the weight table's own commit toggle is
gone, because the swap now crosses in the register block.

## Not checked

- No whole-device place and route was run on this RTL, so the 7.19 ns route of seed 2 in the ninth run is not
  shown to be gone in the whole device, and the receivers' window test is not shown to close with six `due`
  registers.
- The out-of-context figures are at 160 MHz on an empty device and only bound the unit's own paths.
