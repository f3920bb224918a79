Registers
=========

Registers are 32-bit words on the register bus (``interface.rst``), addressed by word. Unused bits read as zero
and are ignored on write, and unlisted addresses in a block read as zero.

Access is one of the following.

- ``RW`` is read and write, ``RO`` read only, ``W`` write only (reads return zero) and ``W1C`` write one to clear.
- ``commit`` registers are written into a shadow on ``cpu_clk`` and applied in ``dp_clk`` at the frame boundary of
  the next ``COMMIT``. A read returns the shadow.
- ``bridge`` registers live in ``dp_clk`` and every access crosses into it. The accumulator control, the stamps
  and the idle bank window cross through the accumulators' own four-phase handshake, the other ``bridge``
  registers through the register block's bridge, which is a four-phase handshake of the same form. Both answer
  at once with zero and ``ERROR.dp_access`` set while ``dp_rst`` is seen, a write too, and an access in flight
  when ``dp_rst`` rises is answered the same way. A read never returns a value that is part old and part new.
- ``kept`` registers are reset only by configuration, so they survive every domain reset and a PLL loss.

Global registers
----------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4B465343
     - identification
   * - 0x001
     - ``VERSION``
     - RO
     - build
     - 15:0 image version, 16 primary image (0 in the fallback image)
   * - 0x002
     - ``STATUS``
     - RO
     - live
     - 0 PLL 0 locked, 1 PLL 1 locked, 2 ``time_valid``, 3 ``dp_rst``, 4 ``out_rst``, 5 ``eth_rx_rst``,
       6 ``eth_tx_rst``, 7 PHY link up, 13:8 ``link_rst[a]``, 16 commit pending, 17 flash busy
   * - 0x003
     - ``ERROR``
     - W1C kept
     - 0
     - 0 ``dp_access``, 1 ``weight_refused``, 2 ``commit_refused``, 3 ``value_refused``, 4 not used,
       5 ``flash_refused``, 6 ``pll0_lost``, 7 ``watchdog``
   * - 0x004
     - ``RESET_CONTROL``
     - RW
     - 0
     - each set bit holds its domain in reset: 0 ``dp``, 1 ``out``, 2 ``eth_rx``, 3 ``eth_tx``, 13:8 ``link[a]``;
       cleared by ``cpu_rst``
   * - 0x005
     - ``CPU_RESET``
     - W
     - 
     - writing 0x52534554 resets the CPU for 16 cycles, starting 16 cycles after the write; other values, and
       the key while a reset is pending, are ignored
   * - 0x006
     - ``WATCHDOG``
     - W
     - 
     - the first write arms the one-second watchdog (60,000,000 cycles) and every write restarts it; its expiry
       resets the CPU and starts the count again, and a second expiry with no write between them pulls PROGRAMN
       low, as ``BOOT`` does. ``cpu_rst`` neither disarms nor restarts it
   * - 0x007
     - ``BOOT``
     - W
     - 
     - writing 0x424F4F54 pulls PROGRAMN low and reloads the device from its boot address; refused with
       ``ERROR.flash_refused`` while the flash is busy (``STATUS`` bit 17)
   * - 0x010
     - ``COMMIT``
     - W
     - 
     - any write applies every commit register, bit 0 also swaps the weight banks
   * - 0x011
     - ``COMMIT_STATUS``
     - RO
     - 0
     - 0 pending, 1 active weight bank, 27:8 frame f at which the last commit was applied
   * - 0x012
     - ``BEAM_SHIFT``
     - RW commit kept
     - 21
     - 5:0 ``beam_shift``
   * - 0x013
     - ``INTEGRATION_LENGTH``
     - RW commit kept
     - 208,334
     - 17:0 frames, 1 to 208,334
   * - 0x014
     - ``INTEGRATION_ANCHOR``
     - RW commit kept
     - 0
     - 19:0 frame number, 0 to 624,999
   * - 0x015
     - ``ADMIT_SET``
     - W commit (reads return zero)
     - 0
     - 5:0 antennas to admit
   * - 0x016
     - ``ADMIT_CLEAR``
     - W commit (reads return zero)
     - 0
     - 5:0 antennas to remove, a bit set in both registers is removed. A write to either register adds its
       bits to those written since the last ``COMMIT``, which applies them once and empties both
   * - 0x017
     - ``ADMIT``
     - RO bridge
     - kept
     - 5:0 applied admit mask, 13:8 ``valid_i`` of the last combined frame, 21:16 ``member_i`` of it
   * - 0x018
     - ``EPOCH_SECOND``
     - RW bridge kept
     - 0
     - 1:0 written: the second of the epoch that the next PPS starts, 0 to 2 (3 is ignored). Read: the current
       second (``specification.rst``, Timebase)
   * - 0x019
     - ``TIME``
     - RO bridge
     - 0
     - 25:0 ``sec_count`` when read, 27:26 second of the epoch, 31 ``time_valid``
   * - 0x01A
     - ``PPS_COUNTS``
     - RO bridge
     - 0
     - 15:0 missing PPS edges, 31:16 misplaced PPS edges, both wrapping and cleared by ``dp_rst``
   * - 0x01B
     - ``PPS_SECONDS``
     - RO bridge
     - 0
     - seconds since ``time_valid`` was raised
   * - 0x01C
     - ``FRAME_DROPS``
     - RO bridge kept
     - 0
     - 15:0 frames that the corner turn completed while it was still reading the previous frame and so dropped,
       holding at 65,535
   * - 0x01D
     - ``ADMIT_LOST``
     - W1C bridge kept
     - 0
     - 5:0 ``valid_i`` fell at a combined frame since the bit was last cleared, admitted or not. Firmware owns
       it and clears it at each fit (``firmware.rst``), so a host reads ``LINK_EVENTS`` bit 6 instead

Antenna registers
-----------------

Antenna a (0 to 5) has 16 words at 0x100 + 16 a. Offsets are given below.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0
     - ``DELAY``
     - RW commit kept
     - 0
     - 10:0 coarse delay in samples, 0 to 2,047
   * - 1
     - ``AN_SHIFT``
     - RW commit kept
     - 3
     - 3:0 ``an_shift``
   * - 2
     - ``NOMINAL_DELAY``
     - RW kept
     - 0
     - host's nominal delay, signed, 2^-16 sample
   * - 3
     - ``NOMINAL_PHASE``
     - RW kept
     - 0
     - 15:0 host's nominal phase, 2^-16 turn
   * - 4
     - ``OFFSET_DELAY``
     - RW kept
     - 0
     - converged offset from the nominal delay, signed, 2^-16 sample
   * - 5
     - ``OFFSET_PHASE``
     - RW kept
     - 0
     - 15:0 converged offset from the nominal phase, 2^-16 turn
   * - 6
     - ``LINK_STATUS``
     - RO bridge
     - 0
     - 0 clock alive, 1 lanes trained, 2 word lock, 3 aligned (``rx_valid``), 4 digitizer reference locked
       (c4 bit 0)
   * - 7
     - ``LINK_EVENTS``
     - W1C bridge
     - 0
     - 0 clock lost, 1 lock lost, 2 count mismatch, 3 FIFO overflow, 4 FIFO underflow, 5 idle superframe
       (the antenna aligns again on the next data superframe), 6 valid lost at a combined frame (its admit bit
       is cleared if set)
   * - 8
     - ``CODE_ERRORS``
     - RO bridge
     - 0
     - 15:0 8b/10b code and disparity errors, wrapping
   * - 9
     - ``CRC_ERRORS``
     - RO bridge
     - 0
     - 15:0 superframes with a wrong check byte, each invalid, wrapping
   * - 10
     - ``ALIGNMENTS``
     - RO bridge
     - 0
     - 15:0 completed alignments, including those after an invalid or idle superframe, wrapping
   * - 11
     - ``LANE_TAPS``
     - RO bridge
     - 0
     - 6:0, 14:8, 22:16 trained DELAYF taps of lanes 0 to 2

The counters and status of antenna a read as zero while ``link_rst[a]`` is asserted and count from zero after it.
``dp_rst`` clears them too.
The reset values of ``AN_SHIFT`` and ``BEAM_SHIFT`` are the model's levels for noise of 20 LSB rms
(``model.rst``).

Accumulator control and stamps
------------------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x200
     - ``DUMP``
     - W bridge
     - 
     - 1:0 command, 1 hold the idle bank, 2 release it, other values no effect
   * - 0x201
     - ``DUMP_STATUS``
     - RO bridge
     - 0
     - 0 held, 1 idle bank holds an integration not yet held, 31:16 integrations dropped, wrapping
   * - 0x210
     - ``STAMP_INTEGRATION``
     - RO bridge kept
     - 0
     - number of the idle bank's integration, its grid index n from the anchor (``interface.rst``)
   * - 0x211
     - ``STAMP_FIRST_FRAME``
     - RO bridge kept
     - 0
     - 19:0 frame number of its first frame
   * - 0x212
     - ``STAMP_FRAMES``
     - RO bridge kept
     - 0
     - 17:0 frames accumulated, equal to the integration length except in the short integration before a new
       anchor
   * - 0x213
     - ``STAMP_VALID``
     - RO bridge kept
     - 0
     - 5:0 antennas valid in every frame, 31 stamp valid (clear until the first integration ends, kept over
       ``dp_rst``, and cleared by a ``dp_rst`` that cut a bank swap short until the next integration ends)
   * - 0x218 + a
     - ``STAMP_READY_FRAMES``
     - RO bridge kept
     - 0
     - 17:0 frames in which antenna a was valid and another antenna was a member

Host port
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x020
     - ``MAC_HIGH``
     - RW kept
     - 0
     - 15:0 first two bytes of the station MAC address
   * - 0x021
     - ``MAC_LOW``
     - RW kept
     - 0
     - last four bytes
   * - 0x022
     - ``RX_STATUS``
     - RO
     - 0
     - 0 a frame is waiting, 1 a receive reset happened since the last ``RX_RELEASE`` (set after
       configuration too), 26:16 its length in bytes (FCS removed)
   * - 0x023
     - ``RX_RELEASE``
     - W
     - 
     - any write releases the waiting frame
   * - 0x024
     - ``TX_STATUS``
     - RO
     - 0
     - 0 room for a 1,514-byte frame
   * - 0x025
     - ``TX_COMMIT``
     - W
     - 
     - 10:0 length in bytes, 14 to 1,514 (the MAC pads to 60 and appends the FCS), publishes the frame in the
       transmit window; other lengths are ignored
   * - 0x026
     - ``MAC_COUNTS``
     - RO
     - 0
     - 7:0 receive frames dropped (buffer full), 15:8 bad FCS, 23:16 transmit frames cut by ``eth_tx_rst``,
       31:24 frames dropped as runts, over 1,518 bytes or with RX_ER, each wrapping; cleared by ``cpu_rst``
   * - 0x027
     - ``MDIO_COMMAND``
     - RW
     - 0
     - write: 15:0 data, 20:16 register, 25:21 PHY address, 26 write (1) or read (0), starts a clause 22
       transaction, ignored while one runs; read: 15:0 data of the last read, 31 busy
   * - 0x028
     - ``MDIO_POLL``
     - RW kept
     - 0x100
     - 4:0 PHY address, 8 polling enabled. The MAC reads BMSR about every 2^20 cycles when no command waits,
       and its bit 2 gives ``STATUS`` bit 7. A PHY that does not answer reads as link down
   * - 0x040
     - ``FLASH_DATA``
     - RW
     - 
     - write: 7:0 byte to send, 8 release chip select after it, ignored while a transfer runs; read: 7:0 last
       byte received
   * - 0x041
     - ``FLASH_STATUS``
     - RO
     - 0
     - 0 transfer in progress, 1 chip select held
   * - 0x042
     - ``FLASH_DIVIDER``
     - RW
     - 1
     - 3:0 d, CCLK is 60 MHz / (2 (d + 1)). A written 0 is stored and read back as 1, because the 30 MHz CCLK
       of d = 0 misses the MISO read (``io_timing.rst``), so CCLK never exceeds 15 MHz
   * - 0x043
     - ``FLASH_WORD``
     - RW
     - 
     - write: four bytes, 7:0 first, chip select held after them, ignored while a transfer runs; read: the last
       four bytes received, the first in 7:0

Windows
-------

.. list-table::
   :header-rows: 1

   * - Word address
     - Content
     - Access
   * - 0x10000 + 1,024 a + r
     - weight of antenna a, row r (``interface.rst``), 17:0 ``{w_re, w_im}``
     - RW. A write to rows 0 to 511 of the active bank, or any write while a commit is pending, is refused
   * - 0x20000 + 1,024 a + 4 k + j
     - idle accumulator bank, antenna a, channel k, word j (0 re 31:0, 1 re 35:32, 2 im 31:0, 3 im 35:32)
     - RO bridge for j = 0, RO from the holding register for j = 1 to 3
   * - 0x30000 to 0x305FF
     - waiting receive frame, byte 4 w to 4 w + 3 in word w, first byte in bits 7:0; bytes past its length are
       undefined and words from 0x3017B read zero
     - RO
   * - 0x31000 to 0x315FF
     - frame being written for transmit, same byte order
     - W
