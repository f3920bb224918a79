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
     - 33,156
   * - Constants (``.rodata``)
     - 592
   * - Initialized data (``.data``)
     - 0
   * - Zeroed data (``.bss``): fit tables 6,152, spectrum 4,096, fit state 744, weight rows 1,024, frame
       buffers 3,032, flash buffers 1,280, beam-state records 232, CRC table 1,024
     - 17,964
   * - Kept through ``cpu_rst`` (``.noinit``): loop state 20, kept reply 1,072
     - 1,092
   * - Deepest stack, ``main`` to ``beam_step`` to ``fit_measure`` and its callees
     - 3,328
   * - Total
     - 56,132
   * - Spare of 65,536
     - 9,404

The stack figure is the longest chain of the call graph that gcc writes with ``-fcallgraph-info=su``, each
function counted at its ``-fstack-usage`` frame. Helpers outside the graph (``__divdi3``, ``memcpy``,
``memset``) are counted at 64 bytes each, and the check fails if the disassembly shows one of them taking more.
It also fails on recursion, an indirect call or a dynamic frame. The linker fails if the sections overflow the
RAM, and ``size_check.py`` fails if the sections and the stack together do not fit, so an image that does not
fit is never written.

The RAM is loaded only at configuration, so a ``cpu_rst`` restarts the code on whatever values the RAM holds.
The linker script therefore refuses any initialized variable (``.data`` must be empty), and crt0 clears
``.bss``. The ``.noinit`` section is not cleared, and it is all zero after configuration. It holds two blocks,
each guarded by a magic word and a check word:

- the loop state, which is the saved-offset mask, ``MODE`` and the integration length,
- the kept reply, which is the source, sequence number, length and body of the last reply (``Host protocol``
  below).

This relies on the core not clearing its RAM at reset.

Start
-----

1. Write ``WATCHDOG``, read ``FAULT_CAUSE`` and ``FAULT_PC`` into the firmware registers ``FAULT`` and
   ``FAULT_PC``.
2. Set ``FLASH_DIVIDER`` to 1 (15 MHz CCLK) and poll status register 1 until BUSY is clear, writing
   ``WATCHDOG`` meanwhile. A restart can come during an erase, and the part ignores every other command until
   it ends. The wait is given up after 4 s.
3. Read the settings sector, write ``MAC_HIGH`` and ``MAC_LOW``, and write ``MDIO_POLL`` with polling enabled at
   the settings' PHY address (0 when the sector is blank).
4. Apply the boot rules of ``flash_layout.rst``. In the fallback image this may program an attempt mark and
   write ``BOOT``.
5. Restart the fitting loop in one of three ways.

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
  a reset during a write leaves the previous record. When a write starts, firmware reads both sectors and gives
  the new record the newest valid sequence number plus one and the other sector, so nothing in RAM has to
  survive a ``cpu_rst`` for the order to hold. A save queued during a write follows it, and the write
  programs its own copy of the record.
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
4. Write 0x3F to ``ADMIT_LOST``, read ``ADMIT`` and ``TIME``, take the apply frame as the current frame plus
   288, and call ``fit_update`` with the stamp, ``ADMIT`` 5:0 and ``ADMIT`` 13:8 (``valid_i`` of the last
   combined frame).
   The nominal delays and phases are read from their registers before the call.
5. If it returns a commit, wait until no commit is pending, write ``fit_weights`` of every antenna in
   ``weights_mask`` to the shadow bank, and write every ``DELAY``, ``INTEGRATION_ANCHOR`` when the commit moves
   it, ``INTEGRATION_LENGTH`` when the host changed it, and the offsets of newly saved antennas.
6. Wait for the frame before the apply frame. Read ``ADMIT_LOST`` and ``ADMIT``, write ``ADMIT_SET`` and
   ``ADMIT_CLEAR`` (both on every commit, less the antennas held out as the next section describes), and
   write ``COMMIT`` = 1 while at most 144 of the frame's 192 samples have passed, so the hardware applies it at
   exactly the frame that the fit assumed. A commit that would come late is written at once and counted in
   ``COMMIT_MISSES``.
7. If the commit newly admits an antenna, check it once the apply frame has passed (next section).
8. Send the cross-spectrum packets of the subscribed antennas by reading the held bank again, then write
   ``DUMP`` = 2.

Between boundaries, every millisecond, the loop clears ``ADMIT_LOST``, reads ``ADMIT`` and calls ``fit_poll``
when no antenna is a member, with the same apply rule. In acquisition it retries ``fit_acquire``, with the same
clear and reading, until an antenna is valid. These are exactly the calls of ``model/closedloop.py``, in its
order and with its masks. The model does not hold an antenna out of a commit as the next section does, so the
two agree only while no antenna is lost between a fit and its commit.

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

Antennas lost before their commit
---------------------------------

The hardware clears an antenna's admit bit when its ``valid_i`` falls, but an ``ADMIT_SET`` applied after the
fall admits it again (``interface.rst``, Contention). The antenna is then no member while ``valid_i`` is low,
and it becomes one as soon as it returns. A commit is written 288 frames after the ``ADMIT`` reading of its
fit, so an antenna lost and back in that time would rejoin Z on weights fitted before the loss. Firmware keeps
it out with ``ADMIT_LOST``, which gains a bit at every fall of ``valid_i`` and keeps it until firmware writes a
one to it.

- Every fit (``fit_update``, ``fit_poll`` or ``fit_acquire``) writes 0x3F to ``ADMIT_LOST`` just before the
  ``ADMIT`` reading that it is based on. A fall in the clock of the clear keeps its bit, and a fall just before
  it shows as invalid in that reading, so no fall is missed between the two.
- In the frame before the apply frame, firmware reads ``ADMIT_LOST`` and then ``ADMIT``. An antenna that the
  commit would newly admit is held out if its ``ADMIT_LOST`` bit is set or ``ADMIT`` 13:8 shows it invalid. It
  is left out of ``ADMIT_SET`` and put into ``ADMIT_CLEAR``. Both shadows add up every write until ``COMMIT``
  empties them, so they are written only after these readings.
- A fall after these readings still lets the commit's set win. For a commit that newly admits an antenna,
  firmware waits until ``TIME`` shows the second frame after the one in which ``COMMIT`` was written and until
  ``COMMIT_STATUS`` shows no commit pending. It then reads ``ADMIT_LOST`` and ``ADMIT`` and clears every
  antenna of that set that is admitted and either lost since the fit or not valid, with ``ADMIT_CLEAR`` and
  ``COMMIT`` = 0, which swaps no weights.

Held out or cleared, the antenna is also removed from the fit state's ``admitted`` mask, and since the applied mask
no longer holds it, the next boundary fits it as a returning antenna with fresh weights. The weights and delays
of the commit are written as fitted. A dip of any length between the fit's reading and ``COMMIT`` is caught,
including one of 16 frames (a superframe that fails its checks) during the fit's computation or the weight
writes, where firmware reads nothing.

"Newly" means not admitted at the fit's reading. The acquisition reference, which every step sets again, and
members that fall are left to the hardware's own clear, and a member that fell is never added to
``ADMIT_CLEAR``. A ``dp_clk`` reset makes every ``valid_i`` low without a fall and sets no bit of
``ADMIT_LOST``, and the beam must come back on the kept admit mask. An antenna that the commit newly admits
across a reset is held out only if ``ADMIT`` still shows it invalid in the frame before the apply frame
(``valid_i`` is low for at least 5,120 slots after the reset, the delay line's refill and one FIR window).
Otherwise it joins on its fit like the kept members. A clear of ``ADMIT_LOST`` refused during a reset leaves
older bits set, which can only hold an antenna back until the next fit.

How soon ``valid_i`` can rise
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clearing commit works because ``valid_i`` cannot rise again within a few frames of a fall, whatever the
cause of the loss. The bound comes from the analysis bank and the combiner.

- ``analysis_bank.sv`` (window validity) counts consecutive valid delay-line slots per antenna. One slot with
  ``dl_valid`` low clears the count, the count saturates at ``PROTOTYPE_LENGTH`` = 3,072, and a frame is valid
  only when the count reads 3,072 at its ``frame_stb``. A frame is therefore valid only if its whole window of
  3,072 slots follows the last invalid slot.
- If analysis frame m is the first invalid one, its invalid slot lies among the 192 newest of its window,
  because frame m - 1 was valid. The window of frame m + k ends 192 k slots later, so it clears that slot only
  when 192 k >= 3,072 - 191, that is k >= 16 (15 frames move the window by only 2,880 slots).
- ``corner_turn.sv`` passes ``an_frame_valid`` unchanged as ``ct_valid_mask``, and ``combiner.sv`` (admission)
  compares it frame by frame. ``valid_i`` is thus low in combined frames m to m + 15 and can be high again from
  combined frame m + 16 at the earliest. This holds even for one code error, after which the receiver aligns
  again on the next superframe.

The combiner takes combined frame j's admit bit from the record of timebase frame j, and combined frame m starts
840 ``dp_clk`` cycles after the ``frame_stb`` of timebase frame m + 1 (318 to the first analysis point, 512
points, 7 in the corner turn and 3 combiner stages), which is cycle 264 of timebase frame m + 2 out of 576. The
timeline of the latest fall that the last readings can miss, for a commit applied at frame f, is as follows.

.. list-table::
   :header-rows: 1

   * - Event
     - Timebase frame
   * - Last ``ADMIT_LOST`` and ``ADMIT`` readings, ``COMMIT`` = 1
     - f - 1, at most 144 samples in
   * - Fall of combined frame f - 3 seen in ``ADMIT`` 13:8
     - f - 1, cycle 264
   * - Commit applied, the antenna admitted again while invalid
     - f
   * - ``TIME`` shows frame f + 1, the check starts
     - f + 1
   * - Weight swap done at combined frame f, pending falls, ``ADMIT_LOST`` and ``ADMIT`` read, ``ADMIT_CLEAR``
       and ``COMMIT`` = 0 written
     - f + 2, from cycle 268 on
   * - Clearing commit applied
     - f + 3
   * - Earliest combined frame with ``valid_i`` high again
     - f + 13

Combined frames f to f + 2 carry the admit bit but are invalid, so the antenna is never a member. The clearing
commit could apply as late as frame f + 13, which leaves 10 frames (48 us) of margin. A fall of combined frame
f - 2 or later is seen after the ``frame_stb`` of f, and the hardware's clear then wins.

Time bound
----------

The fit runs to completion once a dump has started, and nothing else is served during it. The loop serves at
most one received frame and one flash step between two checks of ``DUMP_STATUS``, so host traffic can delay the
start of a dump by one loop pass and never lengthens the fit itself. The figures below are the instruction
counts of ``test_rv32_image.py`` and ``fit.rst`` at the core's 1.0815 clocks per instruction, measured by
``make cpu-smoke`` on the fit's slowest case. The firmware's own loop has not been timed on the core.

.. list-table::
   :header-rows: 1

   * - Step from the boundary
     - Clocks
     - Time
   * - One loop pass before the dump: a 256-word ``READ`` with its ``ERROR`` reads and the kept reply's check
       word, and a flash step of 64 words at 15 MHz CCLK
     - 37,500
     - 0.63 ms
   * - Dump, 1,536 entries
     - 75,100
     - 1.25 ms
   * - ``fit_measure`` of six antennas, slowest case
     - 248,100
     - 4.14 ms
   * - Commit lead from ``fit_update`` to ``COMMIT`` (288 frames)
     - 82,944
     - 1.38 ms
   * - Boundary to ``COMMIT``
     - 443,600
     - 7.39 ms

The lead covers ``fit_weights`` (52,614 instructions), 1,536 weight writes and the register writes, about
66,000 clocks, so the weight computation may take up to 1.25 clocks per instruction. We keep it at 288 frames
because the closed-loop model schedules every commit at that distance from the update, and ``test_fit_loop.py``
compares the firmware with it call for call. The loop pass is not shortened either, since it is one request
and one flash step, each bounded.

The hold-back costs one bridge write before the fit's reading (the clear of ``ADMIT_LOST``) and two bridge
reads in the frame before the apply frame, each at most 24 clocks. The clear adds 0.4 us to the time from the
boundary to ``COMMIT``, which stays 7.39 ms, and the two reads add 48 clocks (0.8 us) to the work of the lead,
which leaves about 16,900 of its clocks to spare. The reads and the two admit writes come before the final
``TIME`` reading, so ``COMMIT`` follows that reading at once. Nothing is read during the weight writes, and the
wait reads only ``TIME``. The fit itself (F, 5.12 ms of the specification's 5.4 ms, ``fit.rst``) is the fit
library's and does not change. The check after a commit that newly admits an antenna delays the stream and the
release by about 15 us, and the clear at every millisecond's poll costs one bridge write.

The specification's R + D + F of 7.4 ms leaves out the lead and the loop pass. With them, and the
specification's R of 1.3 ms, a returning antenna is committed 8.7 ms after its return (9.7 ms when every
antenna was lost), inside the 19.7 ms of half the shortest integration.

Three host actions do more work at once and are not bounded by the above: a write of ``MODE`` (rebuilding
the model reads the 1,536 active weights and commits, about 3 ms), ``BOOT_PRIMARY`` and ``CPU_RESET`` (an
attempt mark and 100 us to 10 ms of drain, after which the loop does not continue), and the cross-spectrum
stream after a commit (a second read of the held bank and 24 packets, before the release).

Host protocol
-------------

Requests follow ``host_protocol.rst``. The firmware keeps one frame buffer for receive, one for transmit and
the kept reply of up to 1,040 bytes in ``.noinit``. A retry after a watchdog, fault or host ``cpu_rst`` is
therefore answered from the kept reply and not executed again. The block is invalidated before a request
is executed and sealed with its check word after, so a reset in between leaves no kept reply. The check word
covers the header and the used part of the reply and is verified once, at start, because a sum over the
whole block in every request cost about 60 us a request on the RTL CPU. Replies and stream
packets carry a UDP checksum of zero, and a request with a nonzero checksum is dropped unless it is right.
Register accesses read ``ERROR`` before and after each word, and a word whose access set one of bits 0 to 5
ends the request with status 5. A bit that was already set hides a refusal, so the host should clear ``ERROR``
after reading it.

Firmware reads ``RX_STATUS`` again after copying a frame and drops the frame unless the value is unchanged and
bit 1 (a receive reset since the last ``RX_RELEASE``) is clear. An ``eth_rx_rst`` in the middle of the copy
leaves zeros in the frame, and the bit cannot tell a reset before the copy from one during it, so the first
frame after every receive reset is dropped as well.

Writes that would take the port or the device away from firmware are refused with status 5: ``BOOT``,
``MAC_HIGH``, ``MAC_LOW``, and ``RESET_CONTROL`` with bit 2 or 3 set. A ``WRITE`` of the key to ``CPU_RESET`` is
not passed on. Firmware sends the reply, waits for it to drain as for ``BOOT_PRIMARY`` and then writes the key
itself.

Flash commands run as jobs. Each loop pass moves at most 64 words or starts one command or polls the status
register once, and an erase or program that has not ended after 4 s is given up, so the fit and the watchdog keep running during a 4 MB check. ``FLASH_ERASE`` and
``FLASH_WRITE`` are answered when they start, and the next flash command is answered busy until they end.
``FLASH_READ``, ``FLASH_CHECK`` and ``SAVE_PRIMARY`` are answered when they end. A repeat of the running
command's sequence number is ignored until then. ``BOOT_PRIMARY`` in this image programs an attempt mark,
replies, waits at least 100 us and until ``TX_STATUS`` shows room, for 10 ms at most, and writes ``BOOT``.
``TX_STATUS`` reads 0 throughout an ``eth_tx_rst``, which is why the wait is bounded.

Tests
-----

``make fw-test`` (part of ``make test``) builds the firmware for the host against ``tests/fw/fake_bus.c``, a
model of the register bus with the accumulator bank and stamps, the weight banks and commits, ``TIME``, the
MAC frame buffers with ``RX_STATUS`` bit 1 and a receive reset after a chosen number of window reads, and a
16 MB SPI NOR flash answering the commands used (``0x03``, ``0x02``, ``0x06``, ``0x05``, ``0x20``, ``0xD8``). The
fake part ignores every command but ``0x05`` while busy and counts them, as ``spi_flash.sv`` does. Each flash
transfer shows in progress to the first status poll after it, and a write during it is dropped and counted, as
the controller does. The host build lowers the shortest integration to 1,024 frames so the
closed-loop comparison runs in seconds. Each boot loads a fresh copy of the library, and a ``cpu_rst`` copies
both ``.noinit`` blocks across.

.. list-table::
   :header-rows: 1

   * - Test
     - Checks
   * - ``test_firmware.py``
     - start (MAC, ``MDIO_POLL``, watchdog, fault registers) and a start on a busy flash, ARP, ICMP echo, IPv4
       header checks, UDP checksums, ``READ`` and ``WRITE`` with a retried ``COMMIT`` acting once, also after
       a ``cpu_rst``, ``CPU_RESET`` answered first and not repeated, a request dropped across a receive reset,
       bad magic dropped, bad version, short datagrams (status 2), map and ownership (3, 5) with ``BOOT``,
       ``RESET_CONTROL`` and the station address, a refused weight write (5), stream packets equal to the
       dumped sums, a stream skipped when the stamp moves during the dump, ``FLASH_ERASE``, ``WRITE``, ``READ``
       and ``CHECK`` on the fake flash with the busy answer, the address rules of the layout, a stream without
       transmit room, ``SAVE_PRIMARY`` with a wrong and a right CRC, ``BOOT_PRIMARY`` with ``BOOT`` written
       after its reply, an attempt mark, a bounded drain and refused during a flash job, the boot record
       rules, the primary's success mark, the settings sector with its PHY address and its bad CRC, the
       beam-state record over a reload, its sequence over a ``cpu_rst`` and a save queued during another,
       and ``MODE`` over a ``cpu_rst``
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
   * - ``test_admission.py``
     - with the fake bus's admission model (the admit shadows, the applied mask, ``ADMIT_LOST`` and ``valid_i``
       windows), a commit of a boundary, a poll and an acquisition step with an antenna lost between its fit
       and ``COMMIT``, in the wait, during the weight writes, in short dips between any two readings and after
       the last reading
   * - ``test_acquisition_restart.py``
     - acquisition steps fed stamps of the step's grid after a ``dp_clk`` reset that moved the frames more or
       less than half an epoch from the step (at 1,024 and 8,192 frames, at the first and last step), which
       must advance the step, and the integration numbered all ones and the previous grid's, which must not,
       on the fit library and on the firmware through the fake bus, and an all-ones integration after a reset
       that met the step's change. On the firmware of 0e1767b 14 of the 30 cases fail, the far ones and the
       all-ones integration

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
   * - no BUSY wait in ``flash_init``
     - ``test_start_waits_for_a_busy_flash`` fails
   * - the receive drop rule ignoring ``RX_STATUS`` bit 1
     - ``test_request_dropped_across_receive_reset[1]`` fails (a frame of the same length waiting after the
       reset)
   * - the UDP checksum never checked
     - ``test_udp_checksum_checked_when_present`` fails
   * - the kept reply's check word not verified at start
     - ``test_damaged_kept_reply_not_used`` fails
   * - ``boot_requested`` left set after the ``BOOT`` write (planted fault 9 of ``tests/mutations.tsv``)
     - ``test_boot_written_once`` fails
   * - ``ADMIT_LOST`` left out of the hold-back in the frame before the apply frame
     - 20 of the 25 cases of ``test_admission.py`` fail, every loss and return before ``COMMIT`` among them
   * - no clear of ``ADMIT_LOST`` at the fit
     - ``test_loss_before_the_fit_does_not_hold_back`` fails (a loss and return before the fit holds the
       returning antenna back)

The cases added with the fixes for the flash, host port and reset findings (``design_review.rst``) were run on
the firmware before the fixes, and the eleven that existed then failed there. The UDP checksum case and the
case of a frame of the same length after the reset were added later and are covered by the faults above.

The system testbench (``make system-sim``, ``short--tb_smoke``) gives 59 passed and 1 failed with the firmware
of the fixes, the failure being that no stream packet arrived in the hold case. The firmware of the
integration branch before the fixes gives the same result, so the failure is not caused by the fixes.

.. list-table::
   :header-rows: 1

   * - Firmware
     - Single-word request
     - ``STREAM`` answered
     - Instructions in lock-step
   * - before the fixes
     - 25 us
     - 6,339 us
     - 1,163,127
   * - fixes, whole-block check word
     - 88 us
     - 8,710 us
     - 1,450,289
   * - fixes, narrower check word
     - 25 us
     - 6,490 us
     - 1,170,940

``ADMIT_LOST`` itself is checked on the RTL by the ``admit_lost`` case of the top-level testbench.

Not tested: the hold-back and the clearing commit on the RTL core (the system testbench loses no antenna
between a fit and its commit), the image on the RTL core beyond the system testbench's smoke case,
the loop's cycle counts on it, the real MAC and flash
controller (the fake answers every access at once), ``RX_STATUS`` bit 1 on the MAC's RTL, a ``cpu_rst`` in
the middle of a dump, a ``cpu_rst`` in the middle of a request's execution, the restart from the beam-state
record through a closed-loop run, and the ``FLASH_CHECK`` duration.
