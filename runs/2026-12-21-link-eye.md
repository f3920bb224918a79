# Link receiver: eye scan across a bit slip, and the 8b/10b check under Verilator

Both faults were found by reading the receiver and the make file. We showed each with a test first, then fixed
it. The receiver's RTL is that of 37022dd, and the 8b/10b testbench that of fcd171a.

## 8b/10b check under Verilator

`tb_code8b10b` ran only under Icarus, because Verilator 5.046 at its default optimization printed no accepted
symbols. Built with the flags of every other link testbench it gave:

```
tb_code8b10b: 0 symbols accepted, 0 codes encoded, 0 errors
[2584] %Fatal: tb_code8b10b.sv:90: Assertion failed in tb_code8b10b.unnamedblk1: tb_code8b10b FAIL
```

The run ended at 2,584 ps, which is the right number of symbol steps, so the loops ran and only the counts were
lost. The testbench has no race. Its decoder and encoder are combinational and each symbol is read a step after
it is driven. We rebuilt it once with each of the `-fno-*` optimization switches, and only `-fno-life` made it
pass, so the fault is in Verilator's lifetime pass. The 15-line case `tb/unit/link/tb_verilator_loop.sv` shows
it. A count is set to 0, raised in a `repeat` inside a `repeat` with a `#1` delay, and read after the loops.
Verilator prints 0 at the default and 8 at `-O0`. A single loop, a delay in the outer loop, a `#1` after the
loops or an initializer in the declaration all give 8. A task with the delay called from two nested loops gives 0
as well. `make link-verilator-fault` builds the case both ways and passes while the fault is there.

The testbench now walks each half in one flat loop over the index into the reference table. `make link-test`
runs it under Verilator with the project's flags and again under Icarus, and both print 536 symbols accepted,
536 codes encoded and no error. A copy of the package with a wrong 6b entry (D.9, `13'h1b49` made `13'h1349`)
failed under Verilator with 9 errors.

## Eye scan

The scan stepped a lane's delay over the 128 taps and centred on the longest error-free run, all in the bit
alignment that the lane had locked in. The taps cover 3,200 ps, 0.96 of the 3,333 ps bit. When the eye held
tap 0 it was cut there and went on past tap 127 as the next bit's eye, which decodes only one bit later, so the
scan saw only the part at tap 0. A short part put the sample near the edge of the eye.

`delay_model` can now place an eye of a set width at a set delay. The delay moves the sampling point through the
bits, a whole bit of delay shows the stream one bit later, and a point outside the eye samples at random.
`tb_link_eye` trains `link_rx` with a 2,033 ps eye (the input link budget) at 89 positions, 75 ps apart over
two bits, three lanes a training. It checks that every lane's tap is within 100 ps of the eye centre, that
`trained_tap` equals the DELAYF tap and that frame lock holds for 100 us. On the RTL of fcd171a it failed:

```
830664268 ERROR lane 0, eye at 0 ps: tap 20 (trained_tap 20) is 500 ps from the centre
tb_link_eye: 30 trainings, worst 943 ps from the centre (932 ps beyond the nearest tap), slowest 777 us, 49 errors
```

With tap 0 at the eye centre the scan chose tap 20, 500 ps off. The fix keeps one sweep per lane.

- When the run of good taps from tap 0 ends, the lane is slipped a bit later and the sweep goes on, so the next
  bit's eye decodes.
- A run that reaches tap 127 is joined to the run from tap 0. The length is the sum and the centre is taken
  modulo 128, so it lands in whichever part holds the middle of the joined eye.
- A lane that locked at a later start tap after a restart can see the bit before at tap 0. A bad tap 0 is
  measured once more a bit earlier, and put back if that fails as well. Without this, two lanes in the sweep
  were 132 ps off.
- The second try of tap 0 settles for 48 columns, not six. At fe906e8 it settled for six, and on seed 2 one lane
  (eye at 4,275 ps) was 114 ps off. A debug print showed one code error in the second counted column of that
  try, after the slip had left lane 0 with a wrong running disparity through several balanced symbols, so the
  short head at tap 0 was lost.
- The slips step the window one bit older at a time, once for a bit earlier and nine times for a bit later,
  during the settling columns, so the lane offsets keep their single incrementer.

The join takes the sweep for exactly one bit. The error is therefore about half of the 133 ps that the sweep
misses plus half a tap, and it grows as the tap step moves away from 25 ps. Training time is unchanged, apart
from one extra tap measurement when tap 0 is bad.

```
tb_link_eye: 30 trainings, worst 86 ps from the centre (75 ps beyond the nearest tap), slowest 779 us, 0 errors
```

| Case (`tb_link_eye`, seed 1) | Before, fcd171a | After, 37022dd |
|---|---|---|
| Lanes more than 100 ps from the centre, of 90 | 49 | 0 |
| Worst distance from the centre, 25 ps taps | 943 ps | 86 ps |
| Worst distance, 22 ps taps (`+step=22`) | | 269 ps |
| Worst distance, 28 ps taps (`+step=28`) | | 148 ps |
| Slowest training to frame lock | 777 us | 779 us |

Before, seed 2 gave the same figures. After, seeds 2 to 8 also placed every lane within 86 ps, and `make
link-test` runs seeds 1 and 2. Four faults planted in copies of the receiver at 37022dd failed `tb_link_eye`.
Without the join 49 lanes were off (up to 550 ps). A slip one bit earlier instead of later left 60 lanes off
(943 ps). Without the second try of tap 0 two lanes were off (132 ps), and with the second try settling for six
columns one lane was off on seed 2 (114 ps, seed 1 passed).

`make link-test` passes. `tb_link_rx` gives the same valid sample counts and slips on all three seeds as
before. After the `link_rst` with lane 1 closed from tap 100 it aligns 1.2 us later on seeds 2 and 3 (48 more
invalid samples), because the lane search has to undo the slip that the scan made at tap 100. `make test-top`
at 37022dd passes all 23 runs with 588,240 checks and no known miss:

```
errors--tb_rejoin                   55280 passed      0 failed, exit 0
reset_link--tb_rejoin               24257 passed      0 failed, exit 0
checks: 588240 passed, 0 failed
runs: 23 passed, 0 failed
```

## Resources and timing

`make link-ooc` for `link_rx`, yosys 0.69 and nextpnr-ecp5 with the 200 MHz `link_clk` and 160 MHz `dp_clk` of
`mk/link.mk`. Every row is the same two seeds. Failed attempts stay in the table.

| RTL | TRELLIS_COMB | FF | link_clk, seeds 1/2 (MHz) | dp_clk, seeds 1/2 (MHz) |
|---|---|---|---|---|
| fcd171a (before) | 1,066 | 995 | 221.19 / 215.89 | 191.98 / 191.20 |
| join, slip as a decrement of the scanned lane's offset | 1,140 | 1,016 | 203.46 / 195.77 FAIL | 191.28 / 190.33 |
| slips as single steps of each lane's incrementer | 1,106 | 1,024 | 206.23 / 219.11 | 190.62 / 173.70 |
| head added through a register, not a multiplexer | 1,088 | 1,032 | 196.19 / 193.69 FAIL | 193.99 / 189.18 |
| tap 0 retry flag registered | 1,095 | 1,033 | 195.50 FAIL / 214.50 | 178.28 / 157.51 FAIL |
| K28 test from the symbol (fe906e8) | 1,095 | 1,033 | 217.25 / 209.69 | 194.14 / 175.32 |
| second try of tap 0 settling 48 columns (37022dd) | 1,090 | 1,033 | 213.13 / 223.56 | 195.85 / 194.25 |

```
Info: 	        TRELLIS_COMB:    1090/  83640     1%
Info: Max frequency for clock 'link_clk': 213.13 MHz (PASS at 200.00 MHz)
Info: Max frequency for clock   'dp_clk': 194.25 MHz (PASS at 160.00 MHz)
crossings: 47, failures: 0
```

The first version read the scanned lane's offset through `scan_lane` and decremented it, which cost 74 LUTs and
put a six-level path from `scan_lane` into `offset` on `link_clk`. Taking the later slip as nine steps of the
existing incrementer saved 34 LUTs, and loading the head into the adder's operand once at tap 127 saved 18 more.
The tap 0 test then sat in front of `delay_kind` and `delay_request`, so it is registered a clock ahead. The
next failures were on logic that had not changed: the decoder's table half on `link_clk` seed 1 (six levels,
5.11 ns) and the read side's fetch in `link_align` on `dp_clk` seed 2 (6.35 ns). The table half took its K28 test
from the 6b table entry. It now compares the symbol's six bits with K28's two codes, which `tb_code8b10b` checks
on every symbol, and both seeds pass. No hold violation was reported on any run, and every crossing was within
its bound. At 37022dd the slowest `link_clk` path is the decoder's table half again (4.70 ns, seed 1).

`link_rx` is now 10 LUTs under its 1,100, 24 more than before. The `dp_clk` paths are in `link_align`, which did
not change, and they moved between 157.5 and 195.9 MHz with placement over these runs. `make link-ooc` at
fe906e8 also passed on `output_link` (963 TRELLIS_COMB, `out_clk` 209.56 and 232.56 MHz) and `timebase` (424,
`dp_clk` 225.99 and 248.20 MHz), whose RTL did not change. At 92a06ba `make link-ooc` passes on every unit
and seed with the same figures, and `make link-test` passes in 53 s.

## Not run

The whole device was not routed with this receiver. The eye model has hard edges and no jitter, and nothing was
run on hardware.
