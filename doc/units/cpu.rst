CPU subsystem
=============

``cpu_subsystem`` holds our RV32IM core (``cpu_core``), its memory (``cpu_memory``), the timer, the fault
registers and the register-bus master, all on ``cpu_clk``. The core is a five-stage in-order pipeline that
retires one instruction per clock when nothing stalls it. There are no interrupts, no CSRs and no compressed
instructions. FENCE is a no-op.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - fetch
     - the fetch port of the memory registers the address that decode formed in the clock before
   * - decode (D)
     - the instruction word comes straight from the block RAM. Decode reads the register file, forwards, detects
       stalls and forms the next fetch address
   * - execute (E)
     - ALU, branch compare, load and store address, map and alignment checks, the four partial products, the
       divider. A store is written and a load address is registered into the data port at the end of E
   * - memory (M)
     - load data from the data port, product sums, register-bus and local-register accesses
   * - writeback (W)
     - the retire trace. The register file was written as the instruction left M

Decode forms the fetch address in the same clock as it decodes, so JAL and a backward branch fetch their target
without a bubble. Backward branches are predicted taken and forward branches not taken. The prediction uses
opcode bits 6, 4, 3 and 2 only, which single out JAL and the branches among legal encodings. A stall holds the
fetch port through its clock enable instead of fetching again.

Everything that decode passes to execute is steered by opcode bits alone, and the full legality check only
feeds the fault carried to execute. An illegal encoding may thus start the divider or stall for nothing before
it faults, but it never writes or accesses anything. The stall and the fetch-port enable sit in
``cpu_hazard``, which the synthesis flow keeps as a block of its own (``read_slang --keep-hierarchy`` and the
``keep_hierarchy`` attribute). Mapped together with the core, the path from the fetch port through the stall
compare to the clock enable took eight LUTs, and on its own it takes four.

Hazards and stalls
------------------

Results are forwarded into decode from E (ALU and divider) and from M (word loads from the memory, every bus and
local-register load, the low word of MUL and ALU results). Register 0 is never written and reads its initial
zero. Part-word loads and MULH, MULHSU and MULHU are not forwarded from M, to keep the byte alignment and the
64-bit sum off the forwarding path. Decode finds sources by opcode bits, so an illegal encoding may stall for
nothing before it faults.

.. list-table::
   :header-rows: 1

   * - Case
     - Clocks lost
   * - the next instruction reads the result of a load or of any multiplication
     - 1
   * - the instruction after that reads a part-word load or MULH result
     - 1 (2 if it follows directly)
   * - branch against its prediction
     - 1
   * - JALR, FENCE.I
     - 1
   * - division or remainder
     - 34
   * - register-bus access
     - 1 plus the clocks from request to acknowledge

A mispredicted branch, JALR and FENCE.I are resolved in E and redirect the fetch address formed in that clock,
killing the instruction in D. FENCE.I redirects to the next instruction, so it is fetched after every earlier
store has been written (a store writes at the end of E, a clock before the redirected fetch).

Multiplier and divider
----------------------

Each operand is split into a 16-bit low half and a 17-bit high half, sign-extended according to MUL, MULH,
MULHSU or MULHU, and four 18 x 18 products (four MULT18X18D) are registered at the end of E. In M the low word
is the low product plus the two middle products' low halves shifted by 16. The high word comes from the full
64-bit sum, also in M. A product is thus ready for the instruction two behind the multiplication, or three
behind for MULH.

Division is restoring, one quotient bit per clock on absolute values, with the signs applied in a last clock.
The instruction is held in E for 34 clocks. Division by zero gives all ones and the dividend as remainder, and
the most negative number divided by -1 gives itself with remainder 0, as the ISA requires.

Memory
------

``cpu_memory`` is one array of ``MEMORY_BYTES`` / 4 words, loaded by ``$readmemh`` from ``MEMORY_INIT``. The
fetch port (A) only reads and has a clock enable. The data port (B) reads and writes with one enable per byte.
Yosys maps 64 KB to 32 DP16KD of 16,384 x 1 with no output multiplexer, and 48 KB to 24 DP16KD of 4,096 x 4
in three banks with a 3:1 multiplexer after them. The array carries ``no_rw_check``: a fetch of the word being stored in the
same clock is undefined, and without the attribute yosys doubles the block RAM to give the fetch port the old
word. FENCE.I is the only ordering a program may rely on.

Memory map
----------

.. list-table::
   :header-rows: 1

   * - Byte address
     - Contents
     - Access
   * - 0x0000_0000 to ``MEMORY_BYTES`` - 1
     - memory (code, data and stack)
     - all widths
   * - 0x1000_0000 to 0x100F_FFFF
     - register bus, ``bus_address`` = address[19:2]
     - LW, SW
   * - 0x2000_0000
     - ``TIMER_LOW``, clocks since ``cpu_rst`` was released, as counted when the load leaves E
     - LW
   * - 0x2000_0004
     - ``TIMER_HIGH``, latched when ``TIMER_LOW`` is read
     - LW
   * - 0x2000_0008
     - ``FAULT_CAUSE`` of the last fault, 0 for none
     - LW
   * - 0x2000_000C
     - ``FAULT_PC`` of the last fault
     - LW

Every other address, 0x2000_0010 and above in the local block included, is outside the map. The reset PC is 0.

Register-bus master
-------------------

A bus load or store leaves E only when it passes the checks, and ``bus_request``, ``bus_write``,
``bus_address`` and ``bus_write_data`` are loaded into flops as it enters M. The core stays frozen until the
acknowledge, takes the read data into a flop with it, and moves on in the next clock. A local-register load
is answered in the clock after E and costs nothing. There is never more than
one access outstanding. ``cpu_rst`` clears ``bus_request`` at once and discards the access.

Faults
------

A faulting instruction is found in E. It does not retire, writes no register, makes no access and kills the
instruction behind it. Older instructions in M and W complete and retire, a register-bus access among them.
``halted`` then stays high until ``cpu_rst``. ``FAULT_CAUSE`` and ``FAULT_PC`` have no reset and start at zero
from configuration, so firmware restarted by the watchdog can read them. ``fault_cause`` shows
``FAULT_CAUSE``.

When several causes apply, the first in this order is recorded:

#. 4, the instruction was fetched from outside the memory (after a jump or a branch there, or running off the
   end)
#. 5 ECALL, 6 EBREAK
#. 1, an encoding outside RV32IM, CSR instructions and compressed encodings among them. FENCE (funct3 0) and
   FENCE.I (funct3 1) are legal whatever their other fields
#. 2, JAL, JALR or taken branch whose target has bit 1 set
#. 3, misaligned load or store (word not on 4 bytes, halfword odd)
#. 4, load or store outside the map, byte or halfword access to the register bus or local registers, store to a
   local register

Retire trace
------------

The trace comes from the W registers, one clock of ``retire_valid`` per retired instruction, in program order.
``retire_rd`` is 0 when no register is written, and ``retire_rd_data`` is then 0. ``retire_memory_address`` is
the byte address of a load or store and 0 otherwise. ``retire_store_data`` is rs2 masked to the access size and 0
for anything but a store.

Measured figures
----------------

The figures below are for the RTL of a7d184e.

Clocks per instruction were measured by ``make cpu-fit``, which runs ``tests/fit/harness.c`` on the RTL with a
memory image holding the inputs of a ``count.py`` case and checks the results in memory, every retired address
and the count against the instruction-set simulator. The worst case, a centred band of 64 channels, takes 283,797
retired instructions (the simulator's 283,798 counts the final EBREAK) in 307,132 clocks, 1.082 clocks per
instruction and 5.12 ms at 60 MHz, against the specification's 324,000 clocks.

.. list-table::
   :header-rows: 1

   * - Cause
     - Clocks, 64-channel case
   * - branches against their prediction
     - 13,096
   * - division (180 of them)
     - 6,120
   * - result of a multiplication read at once
     - 2,746
   * - result of a load read at once
     - 876
   * - JALR
     - 278
   * - part-word load or MULH read one instruction later
     - 216

Out of context (``make cpu-ooc``, yosys ``synth_ecp5 -nowidelut``, nextpnr-ecp5 ``--out-of-context --freq 80
--placer static``) the 64 KB subsystem reached 91.02, 87.96, 85.68, 89.03, 88.91 and 89.47 MHz on seeds 1 to 6 with 1,985 LUT4
(2,845 TRELLIS_COMB in nextpnr), 1,121 TRELLIS_FF, 32 DP16KD and 4 MULT18X18D. The worst paths start at a port of
the memory and end at the register file's write data, the fetch address or the fetch-port enable. About 8.5 ns
of each is the block RAM's clock-to-output and the routing to and from the 32 block RAMs. The 48 KB subsystem
reached 77.44, 75.80 and 79.69 MHz, short of 80 MHz because of the two LUTs of its output multiplexer. Details
are in the run records of 2026-12-21.
