# CPU subsystem out of context

We placed `cpu_subsystem` alone at 80 MHz, the specification's out-of-context target for the CPU, with
`make cpu-ooc` (yosys 0.69 `read_slang` and `synth_ecp5 -nowidelut -top cpu_subsystem`, nextpnr-ecp5 0.11.1
`--85k --package CABGA756 --speed 8 --out-of-context --freq 80 --placer static`, seeds 1 to 3 side by side).
Figures are yosys's LUT4 count and nextpnr's utilisation and final Fmax of `clk` in MHz. Every step passed
`make cpu-smoke` before it was placed, apart from step 5, which was run on the fit only.

| Step | Commit | Change | LUT4 | FF | DP16KD | MULT | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|---|---|
| 0 | 7634869 | first core | 1,953 | 1,198 | 64 | 4 | 61.89 | 59.52 | 62.17 |
| 1 | 6395852 | memory collisions undefined, fetch held by clock enable, prediction and stall from opcode bits | 1,837 | 1,113 | 32 | 4 | 80.08 | 81.37 | 80.51 |
| 2 | not committed | register file written from memory, AUIPC and links formed in decode, one target adder | 1,725 | 1,113 | 32 | 4 | 77.74 fail | 83.19 | 82.87 |
| 3 | not committed | part-word loads and MULH not forwarded from memory, product sums split | 1,978 | 1,124 | 32 | 4 | 76.31 fail | 78.42 fail | 78.04 fail |
| 4 | 5646990 | destinations and stalls from opcode bits, redirect without the access checks | 1,981 | 1,121 | 32 | 4 | 85.20 | 83.65 | 81.36 |
| 5 | not committed | step 4 with every source taken as read | 1,982 | 1,121 | 32 | 4 | 83.77 | 78.34 fail | 80.15 |
| 6 | 5646990 | step 4 at 48 KB (`CPU_MEMORY_BYTES=49152`) | 2,111 | 1,125 | 24 | 4 | 73.94 fail | 77.74 fail | 73.06 fail |
| 7 | 21fb0c7 | forwarding as `always_comb` instead of a function, for Icarus, same logic | 1,992 | 1,121 | 32 | 4 | 81.53 | 79.14 fail | 81.45 |
| 8 | not committed | stall and fetch enable moved into `cpu_hazard` with `keep_hierarchy` | 1,961 | 1,121 | 32 | 4 | 82.23 | 81.50 | 81.40 |
| 9 | not committed | step 8 with `read_slang --keep-hierarchy`, so the block survives | 1,976 | 1,121 | 32 | 4 | 85.97 | 84.52 | 86.80 |
| 10 | a7d184e | execute steered by opcode bits alone | 1,985 | 1,121 | 32 | 4 | 91.02 | 87.96 | 85.68 |
| 11 | a7d184e | step 10 at 48 KB | 2,114 | 1,125 | 24 | 4 | 77.44 fail | 75.80 fail | 79.69 fail |
| 12 | not committed | step 10 read without `--keep-hierarchy`, `keep` on the stall signals instead | 1,977 | 1,121 | 32 | 4 | 79.93 fail | 82.16 | 83.66 |

Step 10 is build folder `build/cpu/ooc-65536-c59133417f8a` (nextpnr: TRELLIS_COMB 2,845, TRELLIS_FF 1,121,
TRELLIS_RAMW 32, DP16KD 32, MULT18X18D 4). `make cpu-ooc` repeated at d1b1ba7, whose RTL differs only in
comments, gave the same three figures (build folder `build/cpu/ooc-65536-ecc17e5f96af`), and
`CPU_SEEDS="4 5 6"` on that netlist gave 89.03, 88.91 and 89.47 MHz.

## Block RAM

The first netlist had 64 DP16KD for 64 KB. The memory's read ports were non-transparent, so yosys had to give
the fetch port the old word when the data port wrote the same address, which the DP16KD cannot do across ports,
and it made a second copy of the memory. The firmware never fetches a word that it stores in the same clock
(FENCE.I orders it), so the array now carries `no_rw_check` and maps to 32 DP16KD of 16,384 x 1. That width
needs no output multiplexer. At 48 KB yosys picks 24 DP16KD of 4,096 x 4 in three banks with a 3:1
multiplexer on both ports.

## Timing

At step 0 the worst path went from the fetch port through the bypass logic of the second copy, the full
legality decode and a 4:1 next-address multiplexer back to the fetch address (16.16 ns, 6.24 ns logic). From
step 1 the fetch port is held by its clock enable during a stall, the prediction reads only opcode bits 6, 4, 3
and 2, and the stall compares against destinations registered in execute. At step 3 a load word reached decode
through six LUTs of alignment and product selection (step 2's seed 1 path, 12.86 ns), so only word loads,
bus loads, the low product word and ALU results are forwarded from memory, behind one multiplexer, and the
rest wait a clock. That step failed because the destination written into execute still went through the full
legality decode (13.10 ns into `execute_rd`) and the redirect waited for the address range checks. Step 4
takes the destination from opcode bits and redirects without the checks, since a faulting jump halts anyway.

Every worst path of step 4 started at the fetch port's output and ended at the fetch address or clock enable:

```
seed 1  clk-to-q 4.26  memory.storage.0.22.DOB0
        routing  1.98  fetch_data[22]
        ...      CCU2C target adder, next-address LUT
        routing  2.44  fetch_address[9]
        setup    0.17  memory.storage.0.25.ADB9      11.74 ns
seed 3  clk-to-q 4.26  memory.storage.0.3.DOB0
        routing  1.88  fetch_data[3]
        ...      five LUTs of stall compare
        routing  2.02  fetch_enable
        setup    0.26  memory.storage.0.12.CEB       12.29 ns
```

About 8.5 ns of the 12.5 ns period is the block RAM's clock-to-output and the routing to and from the 32 block
RAMs, so decode has four LUT levels or a short carry chain left. Step 5 took out the source decode from the
stall compare at a cost of 781 clocks on the 64-channel fit case and did not help, the seeds spreading by more
than the change. Step 7 changed no logic and lost seed 2, which shows the spread.

ABC maps the whole flattened core for depth with every input arriving at once, so it does not know that the
fetch port's output comes 6 ns into the clock, and it built the stall and clock enable eight LUTs deep (step 7).
The stall compare and the enable now form `cpu_hazard`, which the flow keeps apart, and ABC maps it to four
levels on its own. `keep_hierarchy` alone did nothing (step 8, yosys warned that the selection matched no
module), because `read_slang` flattens unless given `--keep-hierarchy`. At step 9 the worst path of seed 2 ran
from the fetch port through the full legality decode into the synchronous reset of `execute_function` (11.83
ns), so step 10 steers every execute control by opcode bits and keeps the legality check for the fault alone.
The worst paths of step 10:

```
seed 1  clk-to-q 4.10  memory.storage.0.31.DOA0
        routing  2.08  data_read_data[31]
        ...      load alignment and result selection
        routing  0.94  core.memory_result[24]
        setup    0.00  core.registers.0.14$DPRAM_COMB0.WD      10.99 ns
seed 2  clk-to-q 4.26  memory.storage.0.8.DOB0
        routing  2.08  fetch_data[8]
        ...      CCU2C target adder, next-address LUT
        routing  2.08  fetch_address[12]
        setup    0.17  memory.storage.0.8.ADB12                 11.37 ns
seed 3  clk-to-q 4.26  memory.storage.0.6.DOB0
        routing  1.84  fetch_data[6]
        ...      cpu_hazard, four LUTs
        routing  2.23  fetch_enable
        setup    0.26  memory.storage.0.25.CEB                  11.67 ns
```

Step 12 checked whether `keep` on the stall signals would do without the hierarchy, which the whole-device
synthesis does not keep today. It does not, so the device flow needs the same two settings as `cpu-ooc` to
see these figures.

## Open

- The 48 KB memory misses 80 MHz on all three seeds (best 79.69 MHz at step 11). Its 3:1 output multiplexer
  adds two LUTs to every path above (seed 2: 13.19 ns from the fetch port to the fetch address). A fix to try is
  to split the 48 KB into three explicit banks whose read registers are reset to zero when not addressed, so
  the multiplexer becomes one OR. 64 KB meets 80 MHz on all three seeds.
- Seeds above 6 and the other placers were not run, and seeds 4 to 6 only at step 10. The whole-device placement will move the block RAMs and is
  not covered here.
