# System testbench: resets in mid-traffic and a flood of requests during a fit

The `resets` case of `tb_system` (`doc/system_verification.rst`) raises `eth_tx_rst`, `eth_rx_rst`, and
`cpu_rst` from `CPU_RESET` and from the watchdog, each alone with the host port busy, and floods the port with
requests at the minimum inter-frame gap through a whole fit. Each run below is the binary of `make system-build`
at the commit given, started by hand as `system-runs` starts it, with `+resets_plant` for the planted run.

## Runs

| Commit | Run | Result | Wall time | Device time |
|---|---|---|---|---|
| before bc7dd41 | first build | stopped at start: Verilator's "Null pointer dereferenced" on a `wait` for a task's automatic variable inside `fork` | 0 | 0 |
| before bc7dd41, framing made one process | resets | the flood's backlog of 256-word `READ`s never drained (9 of 68 buffered requests answered), so every later request waited behind it; stopped at 42 ms | 25 min | 42 ms |
| bc7dd41 | resets | 97 passed, 9 failed, each listed below: the `eth_tx_rst` cut on a stream packet (1), antennas drifting out of the beam (3), the 10 ms retry after a `cpu_rst` and what followed from it (5) | 94 min 40 s | 156.1 ms |
| 6a7f687 | resets | stopped at 107.9 ms: 48 checks of the case passed and 1 failed (the `MAC_COUNTS` sign error) | 71 min | 107.9 ms |
| 6a7f687 | resets, `+resets_plant` | stopped at 107.9 ms: each of the 49 checks of the case reached failed (0 passed) | 71 min | 107.9 ms |
| 340ff69 | resets | 105 passed, 0 failed, the `MAC_COUNTS` check passing at 10,205 drops (221 modulo 256) | 69 min 23 s | 125.4 ms |

## Causes and fixes

- The flood was first made of 256-word `READ`s of the weight window. Each takes firmware about 0.6 ms, and
  between fits only a few are served, so the 64 frames that the receive buffer holds at the end of the flood
  would take about a quarter of a second to drain. The flood now sends single-word `READ`s of `ID`, and the
  count waits until every frame that the MAC took into its buffer has been answered.
- The `eth_tx_rst` step cut the last stream packet of a dump, which leaves the line after the bank is released,
  and not the reply that it waited for. The reply's request was then answered on its first attempt and that
  check failed. The step now waits for 100 us of idle line before it sends the request.
- Antennas 0 and 1 had left the beam by 56 ms (`ADMIT` 0x003C3C3C) and antenna 5 by 117 ms. The links of
  `short` run at -75 to +75 ppm, and the digitizer's sample count drifts by as much against the timebase, so
  an antenna passes the elastic FIFO's margin some 40 ms after it aligns and realigns. The case now sets the
  digitizers to -3 to +2 ppm, as digitizers locked to the station reference are.
- The host gave the request sent in the first cycle after `cpu_rst` 10 ms. The restarted firmware first
  reads its frames about 15 ms after the release, because it boots, rebuilds its model from the hardware and
  fits the integration waiting in the bank. The host sent the key's request again, a queued `READ` was answered
  before that copy and became the kept reply, and the key was then executed a second time (two `cpu_rst`). The
  device followed the protocol, which keeps one reply, and the case now waits 25 ms.
- The first commit after a restart writes back `INTEGRATION_LENGTH` 208,334, the length that firmware keeps from
  its first start, because the host wrote 512 directly in hold and firmware takes no length under 8,192. The
  case now writes 512 again in hold after each restart and times the next integration. With the length at
  208,334 no further boundary came, and the check of the first commit after the second of the two resets
  above failed.
- The timing monitor opened a boundary at which no integration was running (the first grid point after a
  length change) and would have counted it as never committed. It now opens only on a swap.
- The check of `MAC_COUNTS` against the dropped requests compared an unsigned byte with a signed 8-bit cast of
  the count. It passed at 9,993 drops (9 modulo 256) and failed at 10,205 (221, which reads as -35). The count
  is now taken modulo 256 as an integer. This fix came after the run at 6a7f687 and passed in the run at 340ff69, the case as merged.

## Again on the firmware that holds back a lost antenna

`make system-cases SYSTEM_CASE_RUNS=resets--system SYSTEM_TIMEOUT=9000` was run at 4ef7001, whose RTL and
firmware are those of 82e0889, and passed with 105 checks in 42 minutes of simulation after a 17-minute build.
Under a flood of 10,322 `READ` requests the commit came 4.656 ms after its boundary (4.584 ms without host
traffic), every one of the 10,170 unanswered requests was refused by the MAC with its buffer full, and no fit call
differed from the host build. The output link's change of b77ac3f came after this run and is not in it.
