Host port verification
======================

``tb_eth_mac`` tests ``eth_mac`` on its own against the host port of ``registers.rst`` and the register bus and
resets of ``interface.rst``. It was written from those documents and the IEEE 802.3 framing rules, not from the
RTL. The testbench plays three parts. It is the PHY on RGMII, a register-bus master on ``cpu_clk`` and a clause 22
PHY on MDIO. ``make mac-test`` builds it with Verilator (``--timing``) and runs it twice.

Testbench
---------

The three clocks are free-running and unrelated, so every crossing sees its phase drift.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Note
   * - ``cpu_clk``
     - 16,666 ps
     - 60 MHz
   * - ``eth_rx_clk``
     - 7,996 ps, or 8,004 ps in the second run
     - the PHY's clock, 500 ppm fast or slow
   * - ``eth_tx_clk``
     - 8,000 ps
     - can be held low by the testbench

- The receive driver sets ``rx_rise`` and ``rx_fall`` 1 ps after each rising edge of ``eth_rx_clk``, as the
  IDDRX1F outputs change. A frame is seven 0x55 bytes, 0xD5, the frame and its FCS, followed by at least 12 idle
  cycles. RX_ER is sent as a low ``rx_fall[4]`` while ``rx_rise[4]`` is high.
- The bus master behaves like a flop-based master. It drives 1 ps after a rising edge of ``cpu_clk`` and samples
  at the falling edge, so the slave sees the request still high on the edge at which the acknowledge is taken.
  Every access must be acknowledged within four clocks, with a one-clock acknowledge and no unknown read bits.
  The first run leaves one idle clock between accesses. The second holds the request high straight into the next
  access.
- The transmit monitor samples ``tx_rise`` and ``tx_fall`` at the falling edge of ``eth_tx_clk``. It checks the
  preamble and SFD, the FCS, the length (the committed length padded to 60, plus 4), the bytes as written, a gap
  of at least 12 cycles before each frame and ``tx_fall[4]`` equal to ``tx_rise[4]`` (no TX_ER). The enable must
  be low from the third cycle of ``eth_tx_rst``.
- The PHY model (``mdio_phy.sv``) answers at address 5 with 32 registers and leaves the line to its pull-up
  elsewhere. It drives its read data 10 ns after MDC rises in the first run and 290 ns after in the second, the
  two ends of the 0 to 300 ns allowed by clause 22. It counts malformed frames, a preamble under 32 bits
  included, and any time both ends drive the line.

Every frame carries a tag in bytes 14 to 17, so a frame read from the receive window is matched to the one sent.
A frame that may be dropped for room is skipped if it does not come, and the skips must equal the rise of
``MAC_COUNTS`` bits 7:0. ``MAC_COUNTS`` is read before and after each step, and each of its four fields must
rise by exactly the expected number.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - What is sent and what must be seen
   * - ``reset_state``
     - reset values read in the first clock after ``cpu_rst``, ``TX_STATUS`` 1, polling enabled from
       configuration, ``MAC_HIGH``, ``MAC_LOW`` and ``MDIO_POLL`` read back, reads and writes of the unused
       0x029 to 0x02F and of the last receive window word acknowledged, changing no register and starting
       no MDIO frame other than a BMSR poll
   * - ``rx_good``
     - frames of 64 and 1,518 bytes (FCS included) to the station and to broadcast, then 24 of random length from
       64 to 1,518 with random gaps, each read intact with its length in ``RX_STATUS``, no count
   * - ``rx_filter``
     - frames to the station, broadcast, a multicast address and three other stations (differing in the first,
       third and last byte), only the first two kinds taken, no count
   * - ``rx_errors``
     - a runt of 63 bytes, a frame of 1,519 bytes and RX_ER on the first byte, in mid-frame and on the last FCS
       byte, each counted once in 31:24, a bad FCS to the station and to broadcast, each counted once in 15:8,
       never shown in ``RX_STATUS``, and a good frame after each taken. Then 300 runts back to back, so 31:24
       wraps (it must rise by 44), and 16 cycles of false carrier (RX_ER without RX_DV) before a good frame
   * - ``rx_full``
     - 30 frames of 200 bytes back to back with the host away, every taken frame intact and in order, 17 to 20
       taken, the rest counted in 7:0, then a 1,518-byte frame taken
   * - ``rx_stream``
     - 60 frames of 64 to 600 bytes with gaps of 12 to 30 cycles while the host drains, drops counted
   * - ``tx_short``
     - one frame of each length from 14 to 61 bytes, padded to 60 with a good FCS
   * - ``tx_long``
     - a 1,514-byte frame written slowly with nothing on the wire before ``TX_COMMIT``, then 12 more of 60 to
       1,514 bytes, ``TX_STATUS`` 1 once the buffer is empty
   * - ``tx_room``
     - with ``eth_tx_clk`` held, a 1,514-byte frame and one of 1,036 to 1,072 bytes are committed.
       ``TX_STATUS`` must show room while 1,040 bytes or fewer are in the second frame and none from 1,069,
       must never come back once gone, and must not be more hopeful right after the commit than 2,000 clocks
       later. Whenever it shows room, a third 1,514-byte frame is written and all three must leave intact
   * - ``eth_rx_rst``
     - two frames queued, the reset asserted in mid-frame, ``RX_STATUS`` and the window zero during it, a frame
       sent during it and one whose preamble starts before the release never taken, ``RX_RELEASE`` in the
       first ``cpu_clk`` cycle after the release, then two frames taken whole. A 1,514-byte frame sent
       meanwhile leaves whole
   * - ``eth_tx_rst``
     - the reset in mid-frame cuts the frame on the wire (bytes before the cut as written), counted once in
       23:16. The queued frame and a commit made during the reset are never sent. ``TX_STATUS`` is read from
       the first ``cpu_clk`` cycle after the release until it shows room, then the next frame is sent whole.
       A frame received during the reset is taken
   * - ``cpu_rst``
     - two 1,518-byte frames waiting and two published for transmit, the reset while the first is on the wire.
       ``MAC_HIGH``, ``MAC_LOW`` and ``MDIO_POLL`` are kept (read from the first clock) and ``RX_STATUS`` reads
       0 ten times. The waiting frames never appear, but a frame that starts during the reset and ends about
       120 clocks after it and a 64-byte frame straight after it are taken. Both transmit frames leave whole,
       and a later frame each way gets through
   * - ``mdio``
     - a write, reads of three registers and of an absent PHY (0xFFFF), a write to an absent PHY ignored,
       busy seen in the read right after the command, MDC period at least 24 ``cpu_clk`` cycles with high and
       low at least 160 ns, 10 ns set-up and hold of the MAC's data around MDC rising, no contention
   * - ``mdio_poll``
     - BMSR of the polled PHY read every 2^19 to 2^21 cycles, ``phy_link_up`` following bit 2 up and down, a
       command raised as a poll starts waits and returns its own data, no poll in 1.5 x 2^20 cycles once
       polling is off (run 1 only, with the Ethernet clocks stopped to save time)

Rules the testbench assumes
---------------------------

The documents leave some outcomes open. The testbench takes these readings of them:

- The receive window holds the frame from its destination address to its last data byte, and ``MAC_HIGH`` bits
  15:8 are the first byte on the wire.
- An ``RX_RELEASE`` write with no frame waiting changes nothing.
- The published receive pointer steps one code per clock, so a frame may reach ``RX_STATUS`` well after its
  last byte. The testbench waits 4,200 ``cpu_clk`` cycles after the wire goes idle, enough for a full buffer of
  pointer steps, before it takes a frame as missing.
- A frame is stored with at most 8 bytes of overhead (length word and alignment), which sets the ``tx_room``
  limits.
- The freed transmit space also reaches ``cpu_clk`` one code per clock, up to 380 words after a frame.
  ``tx_room`` therefore stops ``eth_tx_clk`` only 1,000 cycles after the line goes idle.
- Pad bytes are not checked, only their count and the FCS over them.
- ``MAC_COUNTS`` is not compared across ``eth_rx_rst`` or ``cpu_rst``, which the documents do not say it
  survives.

Results
-------

``make mac-test`` was run on ``rtl/host/eth_mac.sv`` at e97794c with its ``mdio_master.sv`` and the shared
``gray_pointer.sv``, ``gray_receiver.sv`` and ``reset_generator.sv``. Build and both runs take 1 min 20 s to
1 min 55 s on this machine, most of it the Verilator build.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Errors
     - Figures seen
   * - 1 (PHY 500 ppm fast, MDIO 10 ns, one idle clock)
     - 4,884
     - 0
     - acknowledge in 3 clocks at most, 20 of 30 frames taken in ``rx_full``, 44 of 60 in ``rx_stream``, room
       last shown with 2,566 bytes queued, MDC 400 ns, BMSR read every 1,032,313 cycles
   * - 2 (PHY 500 ppm slow, MDIO 290 ns, request held)
     - 5,068
     - 0
     - as run 1, 47 of 60 frames taken in ``rx_stream``

The room boundary matches a 4-byte length word and word-aligned frames: 380 words for the third frame are left
when 2,566 bytes are queued, and 379 at 2,567.

Faults planted in copies of the MAC at e97794c were each caught by run 1:

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - transmit FCS not inverted
     - FAIL, 157 errors in ``tx_short``, ``tx_long``, ``tx_room``, ``eth_rx_rst``, ``eth_tx_rst`` and
       ``cpu_rst``
   * - ``TX_STATUS`` shows room one word early
     - FAIL, 4 errors in ``tx_room`` (the third frame of 1,514 bytes never left)

The earlier MAC at 4258892 fails the ``cpu_rst`` case. The two frames that end after the release are lost
(``frame 1262 missing, frame 1265 came instead``), which e97794c corrects. Every other case of run 1 passes on 4258892.

While the testbench was brought up, it reported missing receive frames and no room in ``tx_room`` on the
unchanged MAC. Both came from the testbench waiting less than the one-code-per-clock pointers need, and the
waits above were set from them.

Open points
-----------

- The runs are two-state (Verilator). Unknown values are looked for only in read data and the transmit enable.
  Icarus 13 cannot build this testbench, because it has no queues inside classes or arrays of queues, so there
  is no four-state run of the MAC here.
- Line coverage of the MAC is 99.4% in ``make coverage-host`` (``runs/2026-12-21-coverage-host.md``), with
  ``tb_eth_mac_errors`` adding refused ``TX_COMMIT`` lengths, preamble and start-of-frame cases, errored frames
  addressed to other stations, an ``MDIO_COMMAND`` write while busy and ``eth_rx_rst`` at a frame start.
- Not tested: wrap of the other three counters and the contents of window words past the frame. False carrier is only checked not to disturb the next frame, since
  the documents do not say whether it is counted.
- ``tx_room`` holds ``eth_tx_clk`` low to keep frames in the buffer, which the device never does.
