Firmware
========

The firmware runs on the RV32IM core of ``cpu_subsystem`` from one RAM that holds code, data and stack. It has
no interrupts. A single loop services the watchdog, dumps and fits each integration, serves at most one
received frame and moves the flash by one step, in that order, and starts again. Everything is C99 in integer
arithmetic, built with ``riscv64-unknown-elf-gcc -march=rv32im -mabi=ilp32 -O2`` and picolibc's string
functions, with libgcc for the 64-bit divisions of the fit.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``fw/crt0.S``, ``fw/firmware.ld``
     - stack at the top of RAM, bss cleared, ``.noinit`` kept, ``main``
   * - ``fw/main.c``
     - start (fault registers, settings, boot rules, beam state) and the loop
   * - ``fw/beam.c``
     - dump, fit calls, commits, empty-beam poll, acquisition, restarts, ``MODE``
   * - ``fw/net.c``
     - ARP, ICMP echo, IPv4 checks, UDP requests, kept reply, cross-spectrum packets
   * - ``fw/flash.c``
     - SPI NOR commands, the flash job engine, settings, primary and boot records, beam-state record
   * - ``fw/crc32.c``
     - CRC-32 (IEEE 802.3) from a table built at start
   * - ``fw/fit/``
     - the fit library (``fit.rst``), unchanged
   * - ``fw/size_check.py``
     - memory split, deepest stack and the hex image, run by ``make firmware``

``make firmware`` writes ``build/fw/firmware.elf``, ``build/fw/firmware.hex`` (one 32-bit word a line, word w
at byte 4w, ``MEMORY_BYTES / 4`` lines for ``MEMORY_INIT``) and ``build/fw/size_report.txt``.

Memory
------

We take ``MEMORY_BYTES`` = 65,536, because the firmware does not fit 48 KB. The figures are those of
``make firmware`` at the commit that added this note.

.. list-table::
   :header-rows: 1

   * - Part
     - Bytes
   * - Code (``.text``), of which the fit 14,940
     - 32,268
   * - Constants (``.rodata``)
     - 592
   * - Initialized data (``.data``)
     - 0
   * - Zeroed data (``.bss``): fit tables 6,152, spectrum 4,096, fit state 744, weight rows 1,024, frame
       buffers 3,032, kept reply 1,040, flash buffers 1,280, CRC table 1,024
     - 18,912
   * - Kept through ``cpu_rst`` (``.noinit``)
     - 20
   * - Deepest stack, ``main`` to ``beam_step`` to ``fit_measure`` and its callees
     - 3,328
   * - Total
     - 55,120
   * - Spare of 65,536
     - 10,416

The stack figure is the longest chain of the call graph that gcc writes with ``-fcallgraph-info=su``, each
function counted at its ``-fstack-usage`` frame. Helpers outside the graph (``__divdi3``, ``memcpy``,
``memset``) are counted at 64 bytes each, and the check fails if the disassembly shows one of them taking more.
It also fails on recursion, an indirect call or a dynamic frame. The linker fails if the sections overflow the
RAM, and ``size_check.py`` fails if the sections and the stack together do not fit, so an image that does not
fit is never written.

The RAM is loaded only at configuration, so a ``cpu_rst`` restarts the code on whatever values the RAM holds.
The linker script therefore refuses any initialized variable (``.data`` must be empty), and crt0 clears
``.bss``. The ``.noinit`` block is not cleared. It holds the saved-offset mask, ``MODE`` and the integration
length, guarded by a magic word and a check word, and is all zero after configuration. This relies on the
core not clearing its RAM at reset.

Start
-----

1. Write ``WATCHDOG``, read ``FAULT_CAUSE`` and ``FAULT_PC`` into the firmware registers ``FAULT`` and
   ``FAULT_PC``.
2. Set ``FLASH_DIVIDER`` to 1 (15 MHz CCLK), read the settings sector and write ``MAC_HIGH`` and ``MAC_LOW``.
   ``MDIO_POLL`` keeps polling enabled (bit 8 is written back set).
3. Apply the boot rules of ``flash_layout.rst``. In the fallback image this may program an attempt mark and
   write ``BOOT``.
4. Restart the fitting loop in one of three ways.

.. list-table::
   :header-rows: 1

   * - Start
     - Found
     - Fit state
   * - After ``cpu_rst``
     - valid ``.noinit`` block
     - ``fit_restore`` of each antenna from ``DELAY``, the active weight bank, ``OFFSET_DELAY``,
       ``OFFSET_PHASE`` and the kept saved mask, then ``fit_restore_done`` with the applied admit mask
   * - After a reload
     - valid beam-state record in flash
     - kept registers and integration length written back from the record, each antenna restored from flat
       weights at its nominal delay plus saved offset, one commit with every antenna out of the beam. The
       empty-beam rule then admits the first valid antenna and the others rejoin by their fits
   * - First start
     - neither
     - acquisition (``MODE`` reads 1) as soon as an antenna is valid

Keeping the beam's latency over a reload
----------------------------------------

The common mode holds the members' mean of ``delay - NOMINAL_DELAY - OFFSET_DELAY`` at zero, so the beam's group
delay is fixed by the nominal delays and the saved offsets. These are kept as follows.

- ``NOMINAL_DELAY``, ``NOMINAL_PHASE``, ``OFFSET_DELAY`` and ``OFFSET_PHASE`` are ``kept`` registers, which
  survive every reset but configuration.
- Which antennas have saved offsets is kept in ``.noinit`` over ``cpu_rst``.
- Over a reload, the beam-state record holds the nominal delays and phases, the saved offsets, the saved mask
  and the integration length. Firmware writes it when an update saves offsets and when the host changes
  ``INTEGRATION_FRAMES``. It alternates between the sectors at 0xFF3000 and 0xFF4000 with a sequence number, so
  a reset during a write leaves the previous record.
- ``EPOCH_SECOND`` is reset by a reload and must be written again by the host, as must any nominal delays that
  changed after the last record.

After a reload the antennas restart with saved offsets and a model at nominal plus offset, so their first
fits stay on the same mean and the beam comes back at the latency it had.

Fitting loop
------------

``DUMP_STATUS`` bit 1 starts a dump. The steps follow the dump procedure of ``accumulator_protocol.rst``.

1. Clear ``ERROR.dp_access``, write ``DUMP`` = 1 and read the stamp. A stamp without bit 31 is released.
2. For each antenna, read its 256 entries (words 0 to 3, word 0 first) and call ``fit_measure``.
3. Read ``STAMP_INTEGRATION`` again. If it changed or ``ERROR.dp_access`` is set, release and drop the dump.
4. Read ``ADMIT`` and ``TIME``, take the apply frame as the current frame plus 288, and call
   ``fit_update`` with the stamp, ``ADMIT`` 5:0 and ``ADMIT`` 13:8 (``valid_i`` of the last combined frame).
   The nominal delays and phases are read from their registers before the call.
5. If it returns a commit, wait until no commit is pending, write ``fit_weights`` of every antenna in
   ``weights_mask`` to the shadow bank, write every ``DELAY``, both ``ADMIT_SET`` and ``ADMIT_CLEAR`` (the admit
   shadows are applied by every commit, so a stale value must never stay there), ``INTEGRATION_ANCHOR`` when
   the commit moves it, ``INTEGRATION_LENGTH`` when the host changed it, and the offsets of newly saved
   antennas.
6. Wait for the frame before the apply frame and write ``COMMIT`` = 1 while at most 144 of its 192 samples have
   passed, so the hardware applies it at exactly the frame that the fit assumed. A commit that would come late
   is written at once and counted in ``COMMIT_MISSES``.
7. Send the cross-spectrum packets of the subscribed antennas by reading the held bank again, then write
   ``DUMP`` = 2.

Between boundaries, every millisecond, the loop reads ``ADMIT`` and calls ``fit_poll`` when no antenna is a
member, with the same apply rule. In acquisition it retries ``fit_acquire`` until an antenna is valid. These
are exactly the calls of ``model/closedloop.py``, in its order and with its masks.

.. list-table::
   :header-rows: 1

   * - ``MODE``
     - Firmware
     - Host
   * - 0 tracking
     - dump, fit, poll, commit
     - writes to the loop's registers refused (status 5)
   * - 1 acquisition
     - ``fit_acquire`` at the write, then one step per integration; ``MODE`` reads 0 when it ends
     - as in tracking. A write of 1 always starts acquisition again
   * - 2 hold
     - dump and stream only
     - writes weights, delays, admit changes and ``COMMIT``

A write of 0 from hold or acquisition rebuilds the model from what the hardware applies, as after a
``cpu_rst``.

Time bound
----------

The fit runs to completion once a dump has started, and nothing else is served during it. The loop serves at
most one received frame and one flash step between two checks of ``DUMP_STATUS``, so host traffic can delay the
start of a dump by one loop pass and never lengthens the fit itself. The figures below are estimates from
the code and the fit's instruction counts (``fit.rst``) at one instruction a clock. They were not measured on
the core.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Time
   * - One loop pass before the dump: a 256-word ``READ`` of bridge registers with its ``ERROR`` reads, and a
       flash step of 64 words at 15 MHz CCLK
     - 40,000
     - 0.67 ms
   * - Dump, 1,536 entries at 48 cycles
     - 73,700
     - 1.23 ms
   * - ``fit_measure`` of six antennas, budget's case and slowest case
     - 163,000 and 229,400
     - 2.7 and 3.8 ms
   * - Commit lead from ``fit_update`` to ``COMMIT`` (288 frames), which covers ``fit_weights`` (52,700
       instructions), 1,536 weight writes and the register writes, about 66,000 cycles
     - 82,900
     - 1.38 ms
   * - Boundary to commit, budget's case and slowest case
     -
     - 6.0 and 7.1 ms

``test_rv32_image.py`` runs the image itself in the instruction-set simulator of ``tests/fit`` and counts
its instructions (``build/fw/paths.txt``). For the budget's spectra the dump loop took 16,950 instructions,
``fit_measure`` and its callees 162,000, ``fit_update`` 1,254 and ``fit_weights`` 52,614. The dump's 6,144
bus reads add at most 55,300 clocks of waiting, which gives the 73,700 of the table. An ARP reply took 431
instructions from the loop's receive check, and a 256-word ``READ`` of accumulator registers 21,552
instructions and 768 bus accesses. The simulator takes one clock per instruction and the fake answers at once,
so these are not clock counts of the core.

The lead allows up to 1.25 clocks per instruction in the weight computation. The boundary-to-commit time
exceeds the specification's D + F of 6.0 ms in the slowest case, by the lead's margin and the loop pass, and
the closed-loop model's 6.7 ms by 0.4 ms. With the specification's R of 1.3 ms a returning antenna is still
fitted and committed 8.4 ms after its return, inside the 19.7 ms of half the shortest integration.

Three host actions do more work at once and are not bounded by the above: a write of ``MODE`` (rebuilding
the model reads the 1,536 active weights and commits, about 3 ms), ``BOOT_PRIMARY`` (100 us of drain) and
the cross-spectrum stream after a commit (a second read of the held bank and 24 packets, before the release).

Host protocol
-------------

Requests follow ``host_protocol.rst``. The firmware keeps one frame buffer for receive, one for transmit and
the kept reply of up to 1,040 bytes. Replies and stream packets carry a UDP checksum of zero. Register
accesses read ``ERROR`` before and after each word, and a word whose access set one of bits 0 to 5 ends the
request with status 5. A bit that was already set hides a refusal, so the host should clear ``ERROR`` after
reading it.

Flash commands run as jobs. Each loop pass moves at most 64 words or starts one command or polls the status
register once, and an erase or program that has not ended after 4 s is given up, so the fit and the watchdog keep running during a 4 MB check. ``FLASH_ERASE`` and
``FLASH_WRITE`` are answered when they start, and the next flash command is answered busy until they end.
``FLASH_READ``, ``FLASH_CHECK`` and ``SAVE_PRIMARY`` are answered when they end. A repeat of the running
command's sequence number is ignored until then.

Tests
-----

``make fw-test`` (part of ``make test``) builds the firmware for the host against ``tests/fw/fake_bus.c``, a
model of the register bus with the accumulator bank and stamps, the weight banks and commits, ``TIME``, the
MAC frame buffers and a 16 MB SPI NOR flash answering the commands used (``0x03``, ``0x02``, ``0x06``,
``0x05``, ``0x20``, ``0xD8``). Each flash transfer shows in progress to the first status poll after it, and a
write during it is dropped and counted, as the controller does. The host build lowers the shortest integration to 1,024 frames so the
closed-loop comparison runs in seconds. Each boot loads a fresh copy of the library, and a ``cpu_rst`` copies
the ``.noinit`` block across.

.. list-table::
   :header-rows: 1

   * - Test
     - Checks
   * - ``test_firmware.py``
     - start (MAC, ``MDIO_POLL``, watchdog, fault registers), ARP, ICMP echo, IPv4 header checks, ``READ`` and
       ``WRITE`` with a retried ``COMMIT`` acting once, bad magic dropped, bad version, short datagrams (status
       2), map and ownership (3, 5), a refused weight write (5), stream packets equal to the dumped sums, a
       stream skipped when the stamp moves during the dump, ``FLASH_ERASE``, ``WRITE``, ``READ`` and ``CHECK``
       on the fake flash with the busy answer, the address rules, a stream without transmit room, ``SAVE_PRIMARY`` with a wrong and a right
       CRC, ``BOOT_PRIMARY`` with ``BOOT`` written after its reply and refused during a flash job, the boot
       record rules, the primary's success mark, the settings sector and its bad CRC, the beam-state record
       over a reload and ``MODE`` over a ``cpu_rst``
   * - ``test_fit_loop.py``
     - the ``all lost`` rejoin run of ``model/closedloop.py`` and the first steps of an acquisition, with every
       fit call repeated on the firmware through the fake bus. After each call the firmware's fit state must
       equal the model's byte for byte, and each commit must give the model's delays, admit changes, anchor
       and all 1,536 weights, written in the frame before the model's apply frame
   * - ``test_rv32_image.py``
     - ``build/fw/firmware.elf`` in the instruction-set simulator with the fake bus mapped at 0x1000_0000 and
       the timer at 0x2000_0000: a start from a beam-state record, a dump and fit of six antennas, an ARP
       request and a 256-word ``READ``. Its commits, every weight row and the frames it sends must equal the
       host build's on the same inputs

Faults were planted one at a time in the sources, run and removed.

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Result
   * - ``ADMIT`` 21:16 (members) passed to ``fit_update`` instead of 13:8 (valid)
     - ``test_firmware_fit_calls_match_the_model`` fails at the first update
   * - the kept reply never used
     - ``test_read_write_and_retry`` fails (the retried ``COMMIT`` acts twice)
   * - the low word of each sum sent first in the stream
     - ``test_stream_packets_equal_dumped_sums`` fails
   * - no wait for the transfer before a ``FLASH_DATA`` write
     - four flash and boot tests fail and ``test_primary_marks_success`` hung on a status register that never
       cleared, which led to the 4 s bound on every wait for the flash
   * - ``MEMORY_BYTES`` of 53,248 and 49,152
     - the size check fails (55,168 bytes needed at the time), and at 49,152 the link already fails

Not tested: the image on the RTL core, the loop's cycle counts on it, the real MAC and flash
controller (the fake answers every access at once), a ``cpu_rst`` in
the middle of a dump or a flash job, frames with a UDP checksum,
the restart from the beam-state record through a closed-loop run, and the ``FLASH_CHECK`` duration.
