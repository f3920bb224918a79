Host port
=========

``eth_mac`` is the gigabit RGMII MAC behind the register bus. It has a receiver on ``eth_rx_clk``, a transmitter
on ``eth_tx_clk``, one dual-clock frame buffer for each direction and a clause 22 MDIO master
(``mdio_master``) on ``cpu_clk``. The CPU reads received frames and writes frames to send through two windows
of the register bus, and ARP, IPv4 and UDP are left to firmware. The receive path, the Gray-pointer buffers,
the transmitter and the ``cpu_rst`` release rule come from the raw-Ethernet register bridge that stood in for
the CPU in earlier images.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Meaning
   * - ``bus_request``, ``bus_write``, ``bus_address``, ``bus_write_data``, ``bus_acknowledge``,
       ``bus_read_data``
     - ``cpu_clk``
     - register bus slave (``interface.rst``), decoded for 0x020 to 0x02F and 0x30000 to 0x31FFF
   * - ``rx_rise``, ``rx_fall``
     - ``eth_rx_clk``
     - IDDRX1F outputs ``{ctl, data}``, rising edge RXD[3:0] and RX_DV, falling edge RXD[7:4] and RX_DV xor
       RX_ER
   * - ``tx_rise``, ``tx_fall``
     - ``eth_tx_clk``
     - ODDRX1F inputs ``{ctl, data}``, from flops, TX_ER never asserted
   * - ``mdc``, ``mdio_out``, ``mdio_enable``, ``mdio_in``
     - ``cpu_clk``
     - MDIO pins, ``mdio_enable`` drives the pin
   * - ``phy_link_up``
     - ``cpu_clk``
     - link status from the last poll, ``STATUS`` bit 7
   * - ``cpu_rst``, ``eth_rx_rst``, ``eth_tx_rst``
     - own clocks
     - asserted asynchronously, released on their own clock

Buffers
-------

Each buffer is 1,024 words of 32 bits in two DP16KD (4,096 bytes). A frame is stored as a length word (bits
10:0, the length in bytes without the FCS) followed by its bytes, four to a word, the first byte in bits 7:0.
A frame of L bytes takes 1 + ceil(L / 4) words, so the longest frame (1,514 bytes) takes 380 words and a
60-byte frame 16. Either buffer holds two of the longest frames. The receive buffer holds 63 frames of 60 bytes,
because its room keeps one word in hand (below), so of 80 back-to-back 60-byte frames with no release 63 are
published and 17 counted in ``MAC_COUNTS`` 7:0. The transmit buffer takes 64, because ``TX_COMMIT`` may fill it
to the last word.

Each buffer has one write pointer published by the writing side and one release pointer returned by the
reading side, both 11 bits (10 address bits and a wrap bit). The published pointer follows its target one
code per clock (``gray_pointer``), so its Gray copy changes one bit at a time, and it is taken through two
flops on the other clock (``gray_receiver``). The length word is written before the target moves past the
frame, and the target moves at least one clock before the Gray copy, so a word is in the EBR before the other
side can see it. The reader acts on a frame only once the published pointer has passed all of its words.

Receive
-------

The receiver starts a frame only on a rising RX_DV whose first byte is 0x55 (preamble) or 0xD5 (SFD). It
checks the FCS with a bytewise CRC-32 (residue 0xDEBB20E3), compares the first six bytes with the station
address and with broadcast, and writes each completed word. At the end of RX_DV the frame is classified once,
by the first rule that applies:

.. list-table::
   :header-rows: 1

   * - Frame
     - Outcome
   * - destination neither the station address nor broadcast, or fewer than six bytes
     - dropped, not counted
   * - RX_ER in any byte, fewer than 64 bytes, or more than 1,518 bytes (FCS included)
     - dropped, ``MAC_COUNTS`` 31:24
   * - bad FCS
     - dropped, ``MAC_COUNTS`` 15:8
   * - a word found no room
     - dropped, ``MAC_COUNTS`` 7:0
   * - otherwise
     - length word written, frame published

A dropped frame leaves the write position at the last published frame. Room for each word is taken from a
registered comparison that keeps one word in hand, because a word is written at most every fourth clock.
Writing stops at the 1,518th byte, so a jabbering PHY cannot overrun the buffer.

The station address crosses from ``cpu_clk`` through two flops per bit. The receiver takes a new value only
when two successive synchronized samples agree, so a word caught while it changed is never compared. Between
a ``MAC_HIGH`` write and a ``MAC_LOW`` write the receiver uses the mixed address, as the registers hold it.

On ``cpu_clk`` the MAC fetches the length word of the next frame as soon as the published pointer has passed
it, and ``RX_STATUS`` shows the frame once all of its words are published. ``RX_RELEASE`` moves the release
pointer past the frame.

Transmit
--------

The transmitter waits for a published length word, reads it three clocks after its address and then waits
until all of the frame's words are published, so a frame never runs dry on the wire. It sends seven 0x55 and
one 0xD5, the frame, zeros up to 60 bytes, the FCS and at least 12 idle byte times before the next
preamble. The frame's words are released once its FCS has been sent. Words from the EBR pass one more
register, because the EBR's clock to output (4.26 ns) took half of the out-of-context period.

Registers
---------

Every access is taken in the clock in which ``bus_request`` is first seen and acknowledged two clocks later,
reads with their data and writes with zero. Unlisted addresses of the block read zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Behaviour
   * - 0x020
     - ``MAC_HIGH``
     - RW kept
     - 15:0 first two bytes of the station address, the first byte in 15:8
   * - 0x021
     - ``MAC_LOW``
     - RW kept
     - last four bytes, the third byte in 31:24
   * - 0x022
     - ``RX_STATUS``
     - RO
     - 0 a whole frame is waiting, 26:16 its length without FCS (zero when none waits)
   * - 0x023
     - ``RX_RELEASE``
     - W
     - releases the waiting frame, no effect when none waits or during ``eth_rx_rst``
   * - 0x024
     - ``TX_STATUS``
     - RO
     - 0 at least 380 words free, enough for a 1,514-byte frame
   * - 0x025
     - ``TX_COMMIT``
     - W
     - 10:0 length L, publishes the frame in the transmit window. Refused when L is outside 14 to 1,514, when
       fewer than 1 + ceil(L / 4) words are free, or during ``eth_tx_rst``
   * - 0x026
     - ``MAC_COUNTS``
     - RO
     - 7:0 no room, 15:8 bad FCS, 23:16 transmit frames cut by ``eth_tx_rst``, 31:24 runt, too long or RX_ER,
       each wrapping and cleared by ``cpu_rst``
   * - 0x027
     - ``MDIO_COMMAND``
     - RW
     - write 15:0 data, 20:16 register, 25:21 PHY address, 26 write, ignored while busy. Read 15:0 data of
       the last command read, 31 busy (a command waiting or running)
   * - 0x028
     - ``MDIO_POLL``
     - RW kept
     - 4:0 PHY address polled, 8 polling enabled, 0x100 at configuration
   * - 0x30000 + w
     - receive window
     - RO
     - bytes 4w to 4w + 3 of the waiting frame. Words 0x000 to 0x17A are served and read zero when no frame
       waits. Bytes past the frame's length are undefined, and words from 0x17B read zero
   * - 0x31000 + w
     - transmit window
     - W
     - bytes 4w to 4w + 3 of the next frame. A write is dropped for w above 0x17A, when the word's place in
       the buffer is not free, and during ``eth_tx_rst``

A refused ``TX_COMMIT`` changes nothing. ``ERROR.tx_refused`` is not raised, because ``eth_mac`` has no port
for it. The window addresses are relative to the frame, so the CPU never sees the buffer's pointers.

MDIO
----

MDC is ``cpu_clk`` / 24 (2.5 MHz), low for 12 clocks and high for 12. A transaction is a 64-bit clause 22
frame: 32 ones, start 01, opcode 01 (write) or 10 (read), PHY and register address, turnaround and 16 data
bits. The master changes MDIO as MDC falls and the PHY samples it as MDC rises. On a read the master releases
MDIO after the register address and samples the turnaround's second bit and the data on the rising edges,
through a two-flop synchronizer (33 ns of the 100 ns left by the PHY's 300 ns output delay).

A poll reads BMSR (register 1) at the polled address right after ``cpu_rst`` and then whenever a 20-bit
counter wraps (every 17.5 ms), once no command is waiting. A command written during a poll waits for it.
``phy_link_up`` takes BMSR bit 2, or 0 when the turnaround bit stays high because no PHY answered.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - During it
     - First clock after it
   * - ``eth_rx_rst``
     - The receiver and both ends of the receive buffer are reset, so queued frames are lost. The cpu_clk end
       follows through ``reset_generator``, asserted with it and released a few cpu_clk cycles later.
       ``RX_STATUS`` and the receive window read zero, ``RX_RELEASE`` has no effect, receive counts do not
       move and keep their values
     - The receiver takes the first frame whose RX_DV rises after the release
   * - ``eth_tx_rst``
     - The transmitter and both ends of the transmit buffer are reset, queued frames and window words are lost.
       ``tx_rise`` and ``tx_fall`` go to zero at once, so a frame on the wire ends short and fails its FCS at
       the host, and it is counted in ``MAC_COUNTS`` 23:16. ``TX_STATUS`` reads zero and ``TX_COMMIT`` and
       window writes are refused
     - ``TX_COMMIT`` and window writes are taken from the first cpu_clk cycle in which the release is seen,
       with the whole buffer free
   * - ``cpu_rst``
     - The bus slave, the counts and the MDIO master are reset, and MDC stops low. The release pointer follows
       the published pointer, discarding queued receive frames. Published transmit frames are kept and sent
     - Every register accepts an access. The receive side waits until the published pointer has stood
       still for 31 clocks, then takes frames again, and frames published before that are discarded too. A
       poll starts

The published pointer rests only at a frame end, which is why the receive side waits for it to stand still.
At 125 MHz it steps every 8 ns while it moves, and 31 ``cpu_clk`` cycles cover an ``eth_rx_clk`` down to
2 MHz. Frames are read from the release target, so the release pointer may still be stepping over the
discarded frames when the first new one is read. ``MAC_HIGH``, ``MAC_LOW`` and ``MDIO_POLL`` are reset only by configuration.

A frame counts as cut when ``tx_rise[4]`` was high in any of the three clocks before ``eth_tx_rst`` is seen
through a two-flop synchronizer on ``eth_tx_clk`` (the registers of this detector are outside the reset). A
reset that arrives within three clocks after a frame's last FCS byte therefore counts that frame too. With
``eth_tx_clk`` stopped, as after a PLL 1 loss, no cut is counted.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Synchronizer
     - Bound
   * - ``eth_rx_clk``
     - ``cpu_clk``
     - receive published pointer (11 bits)
     - Gray, step of one code per clock, ``pointer_gray_meta`` and a second flop
     - 8.0 ns
   * - ``cpu_clk``
     - ``eth_rx_clk``
     - receive release pointer (11 bits)
     - as above
     - 8.0 ns
   * - ``cpu_clk``
     - ``eth_tx_clk``
     - transmit published pointer (11 bits)
     - as above
     - 8.0 ns
   * - ``eth_tx_clk``
     - ``cpu_clk``
     - transmit sent pointer (11 bits)
     - as above
     - 8.0 ns
   * - ``cpu_clk``
     - ``eth_rx_clk``
     - station address (48 bits)
     - ``station_mac_meta`` and a second flop, taken when two samples agree
     - 8.0 ns
   * - ``eth_rx_clk``
     - ``cpu_clk``
     - no room, bad FCS, runt or error events
     - toggles, ``event_meta`` and a second flop, edge detected
     - 16.7 ns
   * - ``eth_tx_clk``
     - ``cpu_clk``
     - cut frames
     - toggle, ``event_meta`` and a second flop, edge detected
     - 16.7 ns
   * - ``eth_rx_clk``, ``eth_tx_clk``
     - ``cpu_clk``
     - frame words
     - dual-clock DP16KD, ordered by the pointers
     - not timed
   * - ``eth_rx_rst``, ``eth_tx_rst``
     - ``cpu_clk``
     - buffer resets
     - ``reset_generator`` (asynchronous assertion, three-flop release)
     - unbounded
   * - MDIO pin
     - ``cpu_clk``
     - ``mdio_in``
     - ``mdio_meta`` and a second flop
     - pin
   * - none
     - ``cpu_clk``
     - ``phy_link_up``
     - made on ``cpu_clk`` only
     -

A Gray load is bounded by the shorter period of its two clocks and any other load by the destination period,
both at the device clocks (8.0 ns and 16.667 ns). ``scripts/crossing_check.py`` checks them on the routed
out-of-context design.

What was run
------------

- ``make mac-smoke`` lints ``eth_mac`` with Verilator ``-Wall``, failing on the classes that fail the design's
  lint. None is found. It prints four ``UNUSEDSIGNAL`` for binary pointers that a side does not read, three
  ``SYNCASYNCNET`` for resets also read as data and seven ``PROCASSINIT`` for registers with a configuration
  value. A copy with a 9-bit value written into the 6-bit ``MDIO_POLL`` fields failed the lint
  (``WIDTHTRUNC``). The target then runs ``tb/unit/host/tb_eth_mac_smoke.sv`` in Verilator. The test sends
  frames for the station, for broadcast and for another station, the longest frame, a bad FCS, a runt, RX_ER,
  a 1,519-byte frame and three longest frames without a release. It sends frames of 100, 14 (padded) and
  1,514 bytes and a refused commit of 13 bytes, writes and reads a PHY register over MDIO, and checks the
  link poll with the link up, down and with no PHY answering. It resets ``cpu_rst`` with a frame queued, and
  again while a received 1,514-byte frame is being published and a frame to send has just been committed (the
  frame is sent, the received one discarded and the next one read). It resets ``eth_rx_rst`` in the middle of
  a frame and with a frame queued, followed by an ``RX_RELEASE`` right after the release, and ``eth_tx_rst``
  in the middle of a 1,000-byte frame, followed by a ``TX_COMMIT`` in the first cycle that sees the release.
  It passes with 2,181 checks.
- ``make mac-ooc`` synthesizes ``eth_mac`` (``synth_ecp5 -nowidelut``), checks that yosys maps the buffers
  to four DP16KD and routes it out of context on two seeds with ``eth_rx_clk`` and ``eth_tx_clk`` at
  160 MHz and ``cpu_clk`` at 80 MHz. Figures are in ``runs/2026-12-21-mac-ooc.md``.
- Faults planted in copies of the RTL, each run through the smoke test, all failed it: the transmit FCS left
  uninverted, the receive room bound raised by 200 words, the ``cpu_rst`` resynchronization removed, the
  broadcast match forced, the MDIO data captured from one bit late, the cut detector blind to the line, the
  transmit free count reset to zero, and a poll that ignores the turnaround bit. Two faults passed. Data
  captured from one bit early is equivalent, because the extra bit leaves the 16-bit register (the capture now
  keeps the turnaround bit, so it no longer is). Without the 31-clock stand-still count the resynchronization
  still waits one clock of stillness, which is enough while ``eth_rx_clk`` is faster than ``cpu_clk``, as in the
  test.

Not run: the full unit tests written from the specification, a four-state run (Icarus 13 compiles the smoke
test, with warnings about its queue arguments, and vvp then ends in a segmentation fault), the MAC inside
``combiner_top``, RX_ER carried as carrier extension, a reset in the first clock of a frame, a receive
buffer reset while a window read is in flight, and any frame against a real PHY.

Known limits
------------

- The MAC works at 1000 Mb/s only. RGMII at 10 and 100 Mb/s carries one nibble per clock and is not decoded.
- ``TX_COMMIT`` refusals do not reach ``ERROR.tx_refused``, which needs a port of ``eth_mac`` that the
  interface does not have.
- The transmit window has no read-back, and a frame half written when ``eth_tx_rst`` arrives must be written
  again.
