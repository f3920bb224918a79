Flash controller
================

``flash_controller`` is the CPU's path to the configuration flash. It shifts bytes or words out on MOSI and in
from MISO in SPI mode 0, drives CCLK through ``USRMCLK`` and holds chip select low between accesses until the
firmware releases it. Commands, addresses and data are all built by firmware, so the controller knows no flash
command. It is a slave of the register bus on ``cpu_clk`` and answers only the block 0x040 to 0x04F, which
the bus decoder of ``combiner_top`` sends to it.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x040
     - ``FLASH_DATA``
     - RW
     - 0
     - write: 7:0 byte to send, 8 release chip select after it. read: 7:0 last byte received
   * - 0x041
     - ``FLASH_STATUS``
     - RO
     - 0
     - 0 transfer in progress, 1 chip select held
   * - 0x042
     - ``FLASH_DIVIDER``
     - RW
     - 1
     - 3:0 d, CCLK = 60 MHz / (2 (d + 1)). A written 0 is stored and read back as 1
   * - 0x043
     - ``FLASH_WORD``
     - RW
     - 0
     - write: sends four bytes, 7:0 first and 31:24 last, chip select stays low. read: the last four bytes
       received, the earliest in 7:0
   * - 0x044 to 0x04F
     - 
     - 
     - 
     - read 0, writes ignored

Every access is acknowledged one clock after the request is first seen, reads with their data. A write to
``FLASH_DATA`` or ``FLASH_WORD`` while bit 0 of ``FLASH_STATUS`` is set is acknowledged and ignored, so firmware
polls the bit before each write. ``FLASH_DIVIDER`` may be written at any time. The transfer in progress keeps
the divider it started with, and the next transfer takes the new one. A read of ``FLASH_DATA`` or ``FLASH_WORD``
during a transfer returns a partly shifted value.

``flash_busy`` is bit 0 or bit 1 of ``FLASH_STATUS``. The register block shows it as ``STATUS`` bit 17 and
refuses ``BOOT`` while it is set, so a reload never cuts a program or erase command in the middle.

Transfers
---------

Chip select falls and MOSI takes the first bit on the clock edge that takes the write, and CCLK rises d + 1
clocks later. MISO is sampled on the clock edge that raises CCLK, which gives the flash half a CCLK period
from the falling edge that launched the bit (``io_timing.rst``). MOSI changes with each falling edge. A byte
takes 16 (d + 1) clocks, 1.07 us at the reset divider, and a word four times that with no gap between bytes.

With bit 8 of a ``FLASH_DATA`` write set, chip select rises with the last falling CCLK edge. Bit 0 of
``FLASH_STATUS`` then stays set for four more clocks, so chip select stays high for at least five clocks
(83 ns) before the next command. This covers the flash's 50 ns deselect time after a program or erase command,
which a master that writes in the first clock after a release would otherwise break. ``FLASH_WORD`` cannot
release chip select, so every command ends with a ``FLASH_DATA`` byte. A page program of 256 bytes is one word
of opcode and address, 63 data words and four data bytes, 68 writes against 260 with bytes alone.

``cpu_rst`` asserts asynchronously and clears the controller at once. Chip select rises, CCLK falls, the
divider returns to 1 and a byte in flight is lost. The flash drops a command that is cut in mid-byte or
before its last byte, so a cut write enable or erase has no effect, and the next command after the reset is
taken normally. A program or erase already started inside the flash runs to its end, and firmware polls
BUSY after a restart before it sends anything else.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``rst``
     - in
     - ``cpu_clk`` and ``cpu_rst``
   * - ``bus_request``, ``bus_write``, ``bus_address``, ``bus_write_data``, ``bus_acknowledge``, ``bus_read_data``
     - 
     - register bus slave (``interface.rst``), only bits 3:0 of the address are decoded
   * - ``flash_clk``
     - out
     - CCLK, to ``USRMCLKI``
   * - ``flash_csn``, ``flash_mosi``
     - out
     - chip select and data to the flash, from flops
   * - ``flash_miso``
     - in
     - data from the flash
   * - ``flash_busy``
     - out
     - transfer in progress or chip select held

Flash model
-----------

``tb/sim_models/spi_flash.sv`` is a behavioural model of the Winbond W25Q128JV written from "W25Q128JV 3V
128M-bit Serial Flash Memory", section "Instruction Set Table 1 (Standard SPI Instructions)" for the commands
and "AC Electrical Characteristics" for the times. It covers single-bit SPI and the commands that firmware
uses.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Modelled behaviour
   * - 0x06, 0x04
     - write enable, write disable
     - set or clear WEL, one byte only
   * - 0x05
     - read status register 1
     - BUSY (bit 0) and WEL (bit 1), repeated while clocked, the only command taken while BUSY
   * - 0x03, 0x0B
     - read, fast read
     - 24-bit address, eight dummy clocks for 0x0B, the address wraps from the top of the part to 0
   * - 0x02
     - page program
     - needs WEL and at least one data byte, wraps within the 256-byte page, programs only the bytes sent,
       clears bits only
   * - 0x20, 0xD8
     - 4 KB sector erase, 64 KB block erase
     - need WEL and exactly four bytes
   * - 0x9F
     - JEDEC ID
     - EF 40 18, repeated
   * - 0xB9, 0xAB
     - power-down, release
     - while powered down every other command is ignored and MISO floats. 0xAB with three dummy bytes gives the
       device ID 0x17
   * - 0x66, 0x99
     - enable reset, reset
     - 0x99 acts only straight after 0x66 and clears WEL

Program, erase and the one-byte commands act when chip select rises on a byte boundary, and a command cut
elsewhere is dropped, as the data sheet requires. WEL falls when a program or erase ends. Write protection,
the other status registers, suspend, the security registers and dual and quad modes are not modelled, and an
opcode outside the table is an error.

Program and erase set BUSY for the data sheet's typical time multiplied by ``TIME_SCALE``, 0.01 by default.

.. list-table::
   :header-rows: 1

   * - Operation
     - Typical time in the data sheet
     - In simulation at 0.01
   * - page program, tPP
     - 0.4 ms
     - 4 us
   * - 4 KB sector erase, tSE
     - 45 ms
     - 450 us
   * - 64 KB block erase, tBE2
     - 150 ms
     - 1.5 ms
   * - reset, tRST, and power-down entry and release, tDP and tRES1
     - 30 us, 3 us
     - not scaled

The model counts a protocol error in ``error_count`` and prints it. It checks:

- CCLK low when chip select falls (mode 0),
- chip select high for at least 50 ns (tSHSL2) between commands,
- 5 ns from chip select falling to the first CCLK edge (tSLCH) and 3 ns from the last rising edge to chip
  select rising (tCHSH),
- MOSI stable from 2 ns before to 3 ns after each rising edge (tDVCH, tCHDX) and never unknown there,
- the CCLK period against 50 MHz for 0x03 and 133 MHz for the other commands,
- any command but 0x05 while BUSY, and any command within tRST, tDP or tRES1, which are also ignored.

MISO is unknown from each falling CCLK edge until tCLQV (6 ns) later and floats while chip select is high, so a
controller that samples on the wrong edge reads X in Icarus.

Content is stored inverted, so the part starts erased without a pass over its 16 MB. ``INIT_FILE`` loads a file
at time 0, and a testbench can call ``load_hex(file, base)`` (one hexadecimal byte per line), ``load_binary(file,
base)``, ``dump_hex(file, first, count)`` and ``read_byte(address)`` at any time. A dump read back with
``load_hex`` restores the part exactly, so a system testbench can carry the flash across a simulated
reconfiguration. The model also builds under Verilator 5.046, where X and Z read as 0.

Verification
------------

``make flash-test`` (part of ``make test``) lints the controller with Verilator and runs
``tb/unit/host/tb_flash.sv`` under Icarus. The testbench loads the first 128 KB of the model from a file that
it writes, keeps an expected copy of them and runs:

- the reset values, an unused address and the acknowledge time of every access (at most four clocks),
- JEDEC ID by bytes and by a word, and the device ID after 0xAB,
- the CCLK period and high time at d = 1, 3 and 15, a written 0 read back as 1 with a 66.7 ns period,
- writes to ``FLASH_DATA`` and ``FLASH_WORD`` during a transfer (ignored, eight CCLK edges only) and a divider
  written during one,
- 60 writes without polling, so that one lands in the first clock after each release, with no deselect error,
- write enable and disable, reset with and without 0x66, power-down and release,
- reads and fast reads of the preload, a sector erase without WEL (ignored), a sector erase, a page program
  through ``FLASH_WORD`` and ``FLASH_DATA``, a program that wraps at the page end, a program that would set bits,
  a block erase, each followed by status polling until BUSY and WEL fall and a read back,
- a read while BUSY, which the model must flag once and ignore,
- a read wrapping from 0xFFFFFF to 0,
- ``cpu_rst`` in mid-byte of a write enable, a write in the first clock after it, and ``cpu_rst`` with chip
  select held after a read command, each followed by working commands,
- a dump of the 128 KB loaded into a second model and both compared with the expected copy, and a 256-byte
  binary file loaded into the second model at 0x100000.

At 032cc7d it passed 119,542 checks in about 10 s. Copies of the controller with one fault each were run
against it and all failed:

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - a written divider of 0 stored as 0
     - 2 checks fail (read back 0, CCLK period 33.3 ns)
   * - MISO sampled on the falling CCLK edge
     - 40 checks fail
   * - chip select released without the four-clock hold
     - 3 checks fail, the model reports chip select high for 16.7 ns
   * - ``FLASH_DATA`` write accepted during a transfer
     - 7 checks fail

Out of context
--------------

``make flash-ooc`` places and routes the controller alone with nextpnr-ecp5 ``--out-of-context`` at 80 MHz on
seeds 1 and 2, here at 032cc7d.

.. list-table::
   :header-rows: 1

   * - Seed
     - ``clk`` (MHz)
     - TRELLIS_COMB
     - TRELLIS_FF
     - EBR, MULT18X18D
   * - 1
     - 264.62
     - 140
     - 123
     - 0, 0
   * - 2
     - 262.33
     - 140
     - 123
     - 0, 0

yosys maps it to 128 LUT4, 3 CCU2C and 123 flip-flops. Neither run has a hold violation.

Known limits
------------

- The times and section titles in the model were written down from the data sheet and have not been checked
  against it again or compared with a part.
- The testbench runs only under Icarus. Under Verilator the same testbench fails the power-down check, because
  the pull-up on MISO reads as 0 there.
- A request held during ``cpu_rst`` is acknowledged only after the reset ends. The CPU is in the same reset, so
  this has not been tested.
- The controller has not been run with ``USRMCLK`` and the other units in ``combiner_top``.
