CPU verification
================

``cpu_subsystem`` is checked instruction by instruction against an instruction-set simulator of the same
machine. Every test image runs twice, once on the simulator alone and once on the core in lock-step with the
simulator. The tests are written from "The RISC-V Instruction Set Manual, Volume I: Unprivileged ISA" (chapter
"RV32I Base Integer Instruction Set" and chapter "M Extension for Integer Multiplication and Division") and from
the memory map, fault rules and retire trace of ``cpu_subsystem`` in ``interface.rst``. They were written
without the core's RTL.

Instruction-set simulator
-------------------------

``tb/cpu/rv32_iss.c`` is a C library with no state outside its ``rv32_machine`` structure, so it builds both
into the Verilator testbench through DPI and into the host program ``rv32_run``. It executes RV32IM with the
map below and stops at the first fault with the cause and PC recorded. Registers, RAM and the fault record
survive ``rv32_reset``, as RAM and FAULT_CAUSE survive ``cpu_rst`` in the device.

.. list-table::
   :header-rows: 1

   * - Region
     - Simulator
   * - RAM, 0 to ``MEMORY_BYTES`` - 1
     - own memory, loaded from the ``$readmemh`` image
   * - register bus, 0x1000_0000 to 0x100F_FFFF, LW and SW
     - ``load_external`` and ``store_external`` callbacks
   * - TIMER_LOW, TIMER_HIGH
     - ``load_external``
   * - FAULT_CAUSE, FAULT_PC
     - own record of the last fault
   * - FENCE, FENCE.I
     - no-ops (fetch always reads the current RAM), with their unused fields ignored as the base ISA asks

A fault is checked in this order: illegal encoding, then jump target, then the access. Alignment is checked
before the region, so a halfword load from an odd bus address gives cause 3. The interface does not fix this
order, and the tests avoid every case in which two causes apply. A fetch outside RAM is taken as cause 4 at the
fetched address, which the interface also leaves open, and no test reaches it.

The host program gives register-bus loads the same data as the testbench's slave: a written word reads back
its last value, and an unwritten word ``w`` reads ``(w x 0x9E3779B1) xor 0xC0DE0000``. Its timer returns the
count retired since the last reset, so a test may only check bounds on the timer.

Test images
-----------

Each test is an assembly file in ``tests/cpu`` linked with ``crt0.S`` and ``link.ld`` by
``riscv64-unknown-elf-gcc -march=rv32im -mabi=ilp32 -nostdlib``. FENCE.I is written by its encoding because the
assembler needs Zifencei for the mnemonic.

- After every reset ``crt0`` first stores 0 to register-bus word 0x1FF and loads it back, so each run has a
  bus transfer in its first clocks.
- At the first start ``crt0`` finds FAULT_CAUSE at 0, clears every register and runs the test body.
- The body ends with a fault at ``fault_here``, either its ECALL or the fault under test, with the cause in the
  absolute symbol ``expected_cause``.
- The testbench then resets the core. ``crt0`` finds FAULT_CAUSE set, checks FAULT_CAUSE and FAULT_PC
  against ``expected_cause`` and ``fault_here``, runs the test's own ``test_check`` and copies the 1,024-word
  signature to register-bus words 0x20000 to 0x203FF. It ends with ECALL at ``test_end``.
- A failed check jumps to ``test_fail`` (EBREAK) with the check's number in ``gp``.

Every check stores the result to the signature and compares it with a value typed into the test, so the
hand-written values and the simulator check each other on the host, and the signature read back over the bus
compares the core's RAM with the simulator's.

.. list-table::
   :header-rows: 1

   * - Test
     - Contents
   * - ``alu``
     - ADD to AND and ADDI to SRAI at sign and overflow edges, shifts by 0 and 31 and by register values with
       bits 31:5 set, SLT/SLTU and SLTI/SLTIU edges, LUI, AUIPC, rd equal to a source, x0 as destination
   * - ``muldiv``
     - MUL, MULH, MULHSU and MULHU over every sign pair, DIV/DIVU/REM/REMU by zero and -2^31 / -1
   * - ``loadstore``
     - LB/LH/LBU/LHU extension at every offset, SB and SH byte lanes, narrow stores into a word and loads of
       overlapping bytes, negative offsets
   * - ``branch``
     - the six branches taken and not taken, forward and backward, JAL/JALR links, JALR bit 0 cleared, a
       not-taken branch with a misaligned target, faulting words and bus accesses in the shadow of taken jumps
   * - ``hazard``
     - the newest of back-to-back writes to one register (after loads, multiplies and divides), ALU results as
       store data, bases and branch operands, dependent ALU chains, load-use at distances 1 to 3 on either
       source, a load as address and as store data, multiply and divide results at distances 1 to 3, divides
       followed by branches and jumps, links used at once, jump targets just computed or loaded, stores
       followed by loads of the same and overlapping bytes
   * - ``fence``
     - FENCE with set fields, store then fetch through FENCE.I of the next instruction, a loop that rewrites its
       own body
   * - ``bus``
     - register-bus loads and stores, back to back, a bus load used at once, as a base and by a branch, LW to x0
   * - ``timer``
     - TIMER_LOW rises and counts at least one per instruction, TIMER_HIGH reads 0, FAULT_CAUSE reads 0 at
       the first start, TIMER_LOW starts again from 0 at ``cpu_rst``
   * - ``fault_*`` (74)
     - built from ``fault.S`` with one ``CASE_`` each: 24 illegal encodings (CSR forms, all zeros, all ones,
       compressed, MRET, WFI, reserved funct3 and funct7, RV64, A and F encodings), 8 misaligned jump and
       branch targets, 11 misaligned accesses, 22 accesses outside the map or of the wrong width or direction,
       ECALL and EBREAK, and 7 faults right after a divide, a multiply, a bus load, a bus store or a load-use
       stall, or at a branch target
   * - ``random_1`` to ``random_8``
     - seeded programs of about 1,500 instructions from ``random_program.py`` with no fault, drawn mostly from
       six registers so that results are used at short distances, with forward branches, short loops, JAL and
       JALR to odd targets, RAM and bus accesses and fences

The random programs first copy their RAM data from an initial table and write their 32 bus words, so a run
restarted by ``cpu_rst`` part way gives the same signature as one that was not.

In a fault test the instructions after ``fault_here`` store to RAM and the bus, and ``test_check`` reads those
words back after the reset, so any access by or after the faulting instruction shows.

Lock-step testbench
-------------------

``tb_cpu_isa`` runs one image on ``cpu_subsystem`` (``MEMORY_INIT`` is ``image.hex`` in the run folder).
``cpu_lockstep`` takes the retire trace, the halt, the register bus and an image, and can be placed in any
testbench that has the core. Its DPI side (``tb/cpu/cpu_lockstep.c``) steps the simulator once per
``retire_valid`` and compares the items below. It stops at the first difference and prints the core's retire
record, the simulator's and the simulator's registers.

.. list-table::
   :header-rows: 1

   * - Check
     - When
   * - PC, instruction, ``retire_rd`` and its value (``rd`` 0 when x0 or no register is written)
     - every retire
   * - ``retire_store``, ``retire_memory_address`` and ``retire_store_data`` masked to the size
     - loads and stores
   * - one completed bus transfer of the same direction, word and data, and the loaded value equal to the
       acknowledged read data
     - every retired bus access, in order
   * - the simulator's next instruction faults with ``fault_cause``, and no bus transfer is outstanding
     - the rise of ``halted``
   * - no retire and no bus request
     - while halted

Bus and timer loads take their value from ``retire_rd_data``. FAULT_CAUSE and FAULT_PC loads are compared with
the simulator's record. The testbench's bus slave acknowledges after 1 to 6 clocks, chosen by a xorshift
generator seeded from ``+seed``, drives random read data outside the acknowledge and flags a request that
drops or changes before its acknowledge. A run passes when both phases halt where expected, the lock-step
saw no difference and the 1,024 signature words on the bus equal the simulator's.

The runs ``reset_random_1`` to ``reset_random_4`` repeat four random programs with an extra ``cpu_rst`` pulse
in the body (``+reset_at``), for odd seeds on a clock with a bus request waiting for its acknowledge
(``+reset_on_bus``). The simulator is reset with the core and both start again from address 0. The pulse must
come before the body halts, or the run fails.

To use the lock-step in another testbench, compile ``tb/cpu/cpu_lockstep.sv`` with ``tb/cpu/cpu_lockstep.c``
and ``tb/cpu/rv32_iss.c`` (``-CFLAGS -I<repository>/tb/cpu`` under Verilator), connect the retire trace,
``halted``, ``fault_cause`` and the register bus, and give ``IMAGE`` the ``$readmemh`` file of the core's
``MEMORY_INIT``. The testbench must stop on ``mismatch``. Each instance keeps its own simulator, so two
cores can be compared in one testbench.

Running
-------

``make cpu-iss`` builds every image and runs it on the simulator, and ``make cpu-isa`` adds the lock-step runs.
Both are part of ``make test``. Build folders are named by a hash of their inputs under ``build/isa``
(``tests-<hash>-<bytes>`` and ``sim-<hash>-<bytes>``). A test counts as failed when its log is missing or has no
PASS line, and ``cpu-isa`` exits nonzero on any failure. Without ``rtl/cpu/*.sv`` and a ``cpu_subsystem``
in them, ``cpu-isa`` fails before it builds anything.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``ISA_RTL_DIR``
     - ``rtl/cpu``
     - folder of the core's ``.sv`` files
   * - ``ISA_MEMORY_BYTES``
     - 65536
     - ``MEMORY_BYTES`` of the core, the simulator and the linker script
   * - ``ISA_SEED``
     - 1
     - bus latency seed
   * - ``ISA_RANDOM_SEEDS``
     - 1 to 8
     - random programs
   * - ``ISA_RESET_SEEDS``
     - 1 to 4
     - random programs run again with a ``cpu_rst`` pulse

Results
-------

These runs used the core RTL of commit 41031ba (``rtl/cpu`` before its merge), copied into the build folder and
given through ``ISA_RTL_DIR``. Each planted fault was made in a further copy of that core, run once with
``make cpu-isa`` and removed.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make cpu-iss``
     - 90 of 90 images pass on the simulator
   * - ``make cpu-isa``, seeds 1, 2 and 3, 65,536 bytes
     - 94 of 94 runs pass each time, about 35 s from an empty build folder
   * - ``make cpu-isa``, seed 1, 32,768 and 49,152 bytes
     - 94 of 94 runs pass
   * - ``make cpu-isa``, seed 4, ``ISA_RANDOM_SEEDS`` 1 to 60, ``ISA_RESET_SEEDS`` 1 to 20
     - 162 of 162 runs pass, 53 s
   * - SRA computed as SRL
     - 13 fail (``alu``, every random and reset run)
   * - no stall for a load result at distance 1
     - 94 fail, since ``crt0`` branches on a loaded value at once
   * - no stall for a product or quotient at distance 1
     - 9 fail (``hazard``, 6 random and 2 reset runs)
   * - no stall for a part-word load or a MULH result at distance 2
     - 15 fail (``muldiv``, ``loadstore``, ``hazard``, every random and reset run)
   * - no access fault
     - 23 fail (every ``fault_access_*`` and ``fault_after_bus_store``), the core retiring the access
   * - misaligned access reported as cause 4
     - 13 fail at the halt check (every ``fault_misaligned_*`` and the two faults after a bus load or divide)
   * - bus read data with bit 8 inverted
     - 94 fail at the bus read data check, on the load in ``crt0``
   * - a signature word changed in the simulator's file
     - ``alu`` fails at the signature check
   * - time-out of 1 ms for every run
     - 94 fail, no log has a PASS line
   * - simulator copy with SRA computed as SRL
     - ``alu`` fails at check 39 on the host

Not covered
-----------

- Fault-order cases where two causes apply, which the interface leaves open. ``tb_cpu_faults`` (``make
  coverage-host``) runs a fetch past the end of the memory, faults outside the map and the order that the core
  takes, and checks that a faulting instruction writes no register.
- ECALL and EBREAK encodings with nonzero rd or rs1, and FENCE encodings with reserved ``fm`` values.
- TIMER_HIGH latching and counting across 2^32 clocks, and the timer's exact count since reset.
- In the lock-step suite, a register written by a faulting instruction (the registers are not on the trace) and
  ``cpu_rst`` aimed at a divide in progress. Both are in ``tb_cpu_faults``. The watchdog is tested in
  ``tb_watchdog`` with the register block and the shell's CPU reset generator.
- Clocks per instruction. The testbench prints the clocks of each phase but has no bound.
- A random program with timer loads, since the timer value would differ between core and host.
