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
- Both runs above are on the RTL of aef75e2. The runs below cover the later RTL.

## On the final RTL

`make test-top-long` ran again at bc709fe (the register bridge, the commit crossing, `beam_valid`, the corner
turn's drop count and the watchdog outside `cpu_rst`) and at 1e8687a (the same with the kept timing copies, the
RTL of the eleventh whole-device run and of every later commit). Both pass with 17,631 checks and no failure. The
count is lower than at aef75e2 (19,530); the testbench's checks changed with the RTL between them, and the
difference was not traced check by check.
At 1e8687a the watchdog's request came 60,000,017 cycles after the last write, as before, and the run took
87 minutes 42 seconds of wall time.

```
1e8687a  NOTE 1001323.719 us [second] watchdog: cpu_reset_request 60000017 cpu_clk cycles after the last write
1e8687a  17631 passed, 0 failed
```

The run lets the watchdog expire once. Its second expiry, which now reloads the device, comes a second later
and is not reached by any run.
