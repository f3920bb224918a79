# CPU subsystem out of context

We placed `cpu_subsystem` alone at 80 MHz, the specification's out-of-context target for the CPU, with
`make cpu-ooc` (yosys 0.69 `read_slang` and `synth_ecp5 -nowidelut -top cpu_subsystem`, nextpnr-ecp5 0.11.1
`--85k --package CABGA756 --speed 8 --out-of-context --freq 80 --placer static`, seeds 1 to 3 side by side).
Figures are yosys's LUT4 count and nextpnr's utilisation and final Fmax of `clk`. Every step passed
`make cpu-smoke` before it was placed, apart from step 5, which was smoke-tested on the fit only.

| Step | Commit | Change | LUT4 | FF | DP16KD | MULT | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|---|---|
| 0 | 7634869 | first core | 1,953 | 1,198 | 64 | 4 | 61.89 | 59.52 | 62.17 |
| 1 | 6395852 | memory collisions undefined, fetch held by clock enable, prediction and stall from opcode bits | 1,837 | 1,113 | 32 | 4 | 80.08 | 81.37 | 80.51 |
| 2 | not committed | register file written from memory, AUIPC and links formed in decode, one target adder | 1,725 | 1,113 | 32 | 4 | 77.74 fail | 83.19 | 82.87 |
| 3 | not committed | part-word loads and MULH not forwarded from memory, product sums split | 1,978 | 1,124 | 32 | 4 | 76.31 fail | 78.42 fail | 78.04 fail |
| 4 | 5646990 | destinations and stalls from opcode bits, redirect without the access checks | 1,981 | 1,121 | 32 | 4 | 85.20 | 83.65 | 81.36 |
| 5 | not committed | step 4 with every source taken as read | 1,982 | 1,121 | 32 | 4 | 83.77 | 78.34 fail | 80.15 |
| 6 | 5646990 | step 4 at 48 KB (`CPU_MEMORY_BYTES=49152`) | 2,111 | 1,125 | 24 | 4 | 73.94 fail | 77.74 fail | 73.06 fail |

Step 4 is build folder `build/cpu/ooc-9c5380952fbf` (nextpnr: TRELLIS_COMB 2,821, TRELLIS_FF 1,121,
TRELLIS_RAMW 32, DP16KD 32, MULT18X18D 4).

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

Every worst path of step 4 starts at the fetch port's output and ends at the fetch address or clock enable:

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
than the change.

## Open

- The 48 KB memory misses 80 MHz on all three seeds (best 77.74 MHz) because of its output multiplexer, which
  lies on the decode paths above. 64 KB meets it on all three.
- Seeds 4 and up and the other placers were not run. The whole-device placement will move the block RAMs and is
  not covered here.
