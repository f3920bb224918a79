# System testbench: the firmware on the RTL CPU, reached over RGMII

`tb_system` runs `combiner_top` with the shipping firmware image, the behavioural ECP5 models, the W25Q128JV
model and six links on the pins, and a host on RGMII (`doc/system_verification.rst`). Every retired instruction is
compared with the instruction-set simulator, and every fit call with the host build of `fw/fit` on a copy of the
CPU's RAM.

## Runs

| Commit | Scenario | Result | Wall time | Device time |
|---|---|---|---|---|
| 303e1ae | tb_smoke | 13 passed, 1 failed: the first ARP had no reply within 2 ms | 1 min 55 s | 3.0 ms |
| b1a0374 | tb_smoke | 57 passed, 14 failed: no stream packet compared; 13 fit calls flagged by a check of the testbench itself | 17 min | 27.3 ms |
| b55e6c9 | tb_smoke | 59 passed, 1 failed: no stream packet compared | 11 min 34 s | 24.9 ms |
| 19a3ba7 | system (one integration) | 66 passed, 1 failed: no stream packet compared | 14 min 7 s | 32.6 ms |
| 6baa51c | system, one antenna streamed | 71 passed, 0 failed | 10 min 5 s | 23.4 ms |

The passing run retired 1,105,679 instructions in lock-step with the simulator, and its fit calls (6 measure,
1 update, 2 weights, 6 restore) left state, commits and weight rows equal to the host build's. Its stream packet of integration 0
(frames 34 to 545, antenna 0, channels 0 to 63 and on) equals the model's sums, the flash page came back by
`FLASH_READ` and `FLASH_CHECK` gave its CRC-32, and PROGRAMN fell 98.7 us after the `BOOT_PRIMARY` reply.

## Causes and fixes

- The firmware answers ARP only after its start (2.75 ms from configuration, most of it the fit's table
  building and the settings read), so the host now asks again every millisecond, as a host would.
- The testbench flagged a fit call whose first instruction writes an argument register. The arguments are taken
  from the register copy before that write, so the check was wrong and was removed; the call comparison itself
  found no difference.
- No stream packet was compared for three reasons in turn. The wait returned the stream's frames as its own
  result instead of queueing them (fixed in the testbench). With the core testbench's 8-frame integrations the
  firmware's first dump is the short integration before the anchor, which the model does not hold, and later
  ones fall after the vectors' end, so the system scenario has 512-frame integrations. With all six antennas
  subscribed, the 24 packets of that first dump (82 us each) held the idle bank past the next boundary, so that
  integration was dropped by the accumulators as specified; the testbench now subscribes antenna 0 only.

## Not run

Resets in mid-traffic, back-to-back host frames during a fit, acquisition at the specification's integration
lengths and a reload from flash are not run in this testbench (`doc/known_issues.rst`).
