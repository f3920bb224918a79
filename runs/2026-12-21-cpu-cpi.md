# CPU clocks per instruction on the fit

The specification allows the weight fit's slowest update 324,000 `cpu_clk` clocks (5.4 ms at 60 MHz), which for
its 283,798 instructions is 1.14 clocks per instruction. We measured it on the RTL with `make cpu-fit`. The
target compiles `tests/fit/harness.c` and `fw/fit/fit.c` with the flags of `make fit-rv32` and links them for a
64 KB memory (the same 16,688 bytes of code), lets the instruction-set simulator of `tests/fit` build the
tables and place the inputs of the `count.py` case, and writes that memory as the image. Verilator runs `tb_cpu_smoke` from reset to the harness's EBREAK, and
`tb/cpu/cpu_image.py check` compares the harness's results in memory, every retired address and the count with
the simulator, and the clocks with the limit. The count runs from the release of `cpu_rst` to `halted`.

The core (RTL of 5646990, and a7d184e, which gave the same counts on every case) predicts backward branches taken and JAL in decode with no bubble, forwards from
execute and memory, and has a 4-multiplier product ready two instructions on and a 34-clock divider.

| Case | Instructions | Clocks | Clocks per instruction | At 60 MHz (ms) |
|---|---|---|---|---|
| tracking, signal in 15 channels | 218,529 | 235,225 | 1.0764 | 3.92 |
| tracking, signal in 191 channels | 279,549 | 301,988 | 1.0803 | 5.03 |
| tracking, noise alone | 191,751 | 201,136 | 1.0489 | 3.35 |
| tracking, centred band of 32 channels | 236,602 | 255,121 | 1.0783 | 4.25 |
| tracking, centred band of 48 channels | 262,298 | 283,455 | 1.0807 | 4.72 |
| tracking, centred band of 56 channels | 272,852 | 295,030 | 1.0813 | 4.92 |
| tracking, centred band of 64 channels | 283,797 | 307,132 | 1.0822 | 5.12 |
| tracking, centred band of 65 channels | 270,152 | 291,436 | 1.0788 | 4.86 |
| tracking, centred band of 80 channels | 274,329 | 296,096 | 1.0793 | 4.93 |
| tracking, centred band of 96 channels | 275,231 | 297,133 | 1.0796 | 4.95 |
| tracking, centred band of 128 channels | 274,267 | 296,181 | 1.0799 | 4.94 |
| tracking, centred band of 160 channels | 280,041 | 302,498 | 1.0802 | 5.04 |

Instructions are the retired ones, one fewer than `count.py` gives, because the final EBREAK faults and does not
retire. The worst case, the centred band of 64 channels, leaves 16,868 clocks (5.2%) to the limit. Every case
matched the simulator in results, retired addresses and count.

## Where the clocks go

Lost clocks of the 64-channel case by cause, from the testbench's counters (307,132 - 283,797 = 23,335):

| Cause | Clocks |
|---|---|
| branch against its prediction (9,311 forward taken, 3,785 backward not taken, from the simulator's trace) | 13,096 |
| division, 180 at 34 clocks | 6,120 |
| multiplication result read by the next instruction | 2,746 |
| load result read by the next instruction | 876 |
| JALR | 278 |
| part-word load or MULH read one instruction later | 216 |
| start and stop of the pipeline | 3 |

The first core (7634869) took 306,916 clocks. Keeping part-word loads and MULH off the forwarding path from
memory, for timing, added the 216. Taking every register field as a source, which was tried for timing and
dropped, would have added 781 more. Branch prediction is now the largest cost, and a
radix-4 divider would save about 3,000 clocks, but neither is needed for the limit.

## Checks seen to fail

- The M-stage forward replaced by the register file in a copy of `cpu_core.sv`: the run stopped on fault 4 after
  33 instructions, and the check reported the memory, the address trace and the count as different.
- `--limit 300000` on the passing run: the check failed on the cycle limit.
- A log with the RESULT lines removed: the check failed with no RESULT lines.

At 21fb0c7 the 64-channel case was also run under Icarus 13, with the image path given as a literal because
Icarus cannot pass a string parameter on. It took the same 307,132 clocks and passed the same check.

## Not run

The image is taken from the simulator's memory after its table build, so the table build itself (command 1) was
not run on the RTL. The firmware image of `make firmware` does not exist yet.
