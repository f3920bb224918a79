# CPU smoke test

`make cpu-smoke` runs `tb_cpu_smoke` under Verilator 5.046 twice. `cpu-program` runs the hand-written
program `tests/cases/cpu/smoke.S` on 64 KB and on 48 KB, and `cpu-fit` runs the fit harness (its record is
`2026-12-21-cpu-cpi.md`). The program checks its own results and ends in ECALL (fault 5) at `fail` on the first
wrong one. It covers forwarding chains, every ALU operation, MUL, MULH, MULHSU and MULHU with the result used at
once and one instruction later, division and remainder with a zero divisor and with the most negative number by
-1, byte and halfword loads and stores, the last word of a 48 KB memory, every branch condition, calls, JALR with bit 0 set, an instruction
patched in memory and run after FENCE.I, register-bus writes and reads with an acknowledge after 0 to 4 clocks,
and the timer.

The testbench's bus slave checks that a request stays unchanged until its acknowledge and never appears during
reset. Run 0 is reset while its first bus access waits, and `bus_request` must fall with the reset. Runs 1 to 6
ask the program for fault 1 to 6 in turn. Each must stop with that cause, `FAULT_PC` on the faulting
instruction, which must not retire, and the next run must read the cause and address back after `cpu_rst`.

Both sizes passed with the RTL of d1b1ba7:

```
run 1: fault 1 at 00000438 after 295 instructions in 707 clocks
run 2: fault 2 at 00000440 after 295 instructions in 701 clocks
...
run 6: fault 6 at 00000460 after 295 instructions in 702 clocks
RESULT bus_accesses 66
PASS tb_cpu_smoke smoke
```

At 21fb0c7 the 64 KB run also passed under Icarus 13 with the image path given as a literal. The first Icarus
run failed at the first check because the forwarding was a function that read module signals, which Icarus
leaves out of a continuous assignment's sensitivity. The forwarding is now written as `always_comb`.

## Checks seen to fail

Each fault was planted in a copy of the RTL and removed again.

| Fault | Run | Outcome |
|---|---|---|
| remainder sign ignored in the divider | `cpu-program` | every run ends in ECALL at `fail`, no pass signature |
| FENCE.I not redirecting fetch | `cpu-program` | run 1 ends in ECALL at `fail` after 251 instructions (program before the 48 KB word was added) |
| forwarding from memory replaced by the register file | `cpu-fit` | fault 4 after 33 instructions, memory, trace and count differ |

## Weak spots

- The memory is loaded once, so runs 2 to 6 start from the image that run 1 left. The FENCE.I check therefore
  bites in run 1 only, as the planted fault showed.
- Nothing checks the timer beyond its being non-zero with a zero upper word.
- The program reaches the top bank of the 48 KB memory through one word at 0xBFFC, but nothing accesses the
  first address past the memory.
