# The one-second case, clean and with a planted watchdog length

The `second` case of the top-level testbench runs the smoke vectors, stops the links, lets the first second end
without a PPS edge, sends a late one and waits for the watchdog, which expires one second after its last write.
It last passed at 85e9da3, and its checks had never been seen to fail on a wrong value. We ran it twice side by
side, each from its own export of aef75e2 (`git archive`) with `make test-top-long TB_JOBS=1`: once as exported,
and once with `WATCHDOG_CYCLES` of `register_block` planted as 60,001,000 in place of 60,000,000, a watchdog 1,000
`cpu_clk` cycles late.

## Figures

| Run | RTL | Checks passed, failed | Watchdog request after the last write | Wall time | Result |
|---|---|---|---|---|---|
| clean | aef75e2 | 19,530, 0 | 60,000,017 cycles | 88 min 46 s | pass |
| planted | aef75e2, `WATCHDOG_CYCLES` 60,001,000 | 19,529, 1 | 60,001,017 cycles | 89 min 6 s | fail |

```
clean    NOTE 1001322.703 us [second] watchdog: cpu_reset_request 60000017 cpu_clk cycles after the last write
clean    19530 passed, 0 failed
planted  NOTE 1001339.369 us [second] watchdog: cpu_reset_request 60001017 cpu_clk cycles after the last write
planted  FAIL 1001339.369 us [second] watchdog: 1 requests, the first 60001017 cpu_clk cycles after the last write
planted  19529 passed, 1 failed
```

The clean run repeats the result of 85e9da3: `TIME` in second 0 before the end of the second and in second 1
after it, one missing and one misplaced edge, `PPS_SECONDS` one, and the request 17 cycles past the watchdog's
length (16 of the request's own delay and one of the crossing). The planted length failed the watchdog check,
whose window is 60,000,000 less 4 to 60,000,000 plus 40 cycles, and nothing else, so `make test-top-long`
reported one failed run. Each run took one core for about an hour and a half while the machine was shared, against
73 minutes on an idle core before.

## Not checked

- Only the watchdog's window was shown to catch a wrong value. The checks of `TIME`, `PPS_COUNTS` and
  `PPS_SECONDS` at the end of the second were not run with planted values.
- Both runs are on the RTL of aef75e2. The register bridge, the commit crossing, `beam_valid` and the corner
  turn's drop count came after it, and `second` was not run on them. The final run on the final RTL is left to
  the integrator.
