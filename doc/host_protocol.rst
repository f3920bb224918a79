Host protocol
=============

The host reaches the combiner over UDP on IPv4 through the gigabit port. Firmware handles ARP, IPv4 and UDP.
The MAC checks and appends the FCS in hardware and keeps frames in dual-clock buffers (``registers.rst``).

- The device answers ARP requests for its own address and drops every other frame that is not IPv4 UDP to that
  address. IPv4 packets with options, fragments or a bad header checksum are dropped.
- Requests go to UDP port 7000 and replies return to the request's source address and port.
- Cross-spectra are sent from UDP port 7001 to the address and port that the host subscribed with ``STREAM``.
- Replies go to the Ethernet source address of the request, and the stream to that of the ``STREAM`` request, so
  the device never sends an ARP request of its own.
- Every field is big-endian. Register words are 32 bits.

The address, netmask, MAC address and PHY address come from the settings sector of the flash
(``flash_layout.rst``). Firmware copies the MAC address into ``MAC_HIGH`` and ``MAC_LOW`` for the receive filter
and the PHY address into ``MDIO_POLL``. With that sector blank, the device uses 192.168.10.2/24, the locally
administered address 02-4B-46-53-43-00 and PHY address 0.

Requests and replies
--------------------

A request is one UDP datagram with a 12-byte header and a body. The reply has the same header with bit 7 of the
command set, the request's sequence number and a status.

.. list-table::
   :header-rows: 1

   * - Offset
     - Bytes
     - Field
   * - 0
     - 2
     - magic 0x4B46
   * - 2
     - 1
     - version, 1
   * - 3
     - 1
     - command (reply: command + 0x80)
   * - 4
     - 4
     - sequence number, chosen by the host
   * - 8
     - 2
     - count, in words or bytes as the command says
   * - 10
     - 1
     - status (zero in a request)
   * - 11
     - 1
     - zero
   * - 12
     - 
     - body

.. list-table::
   :header-rows: 1

   * - Command
     - Request body
     - Reply body
   * - 0x01 ``READ``
     - word address (4), count 1 to 256 words
     - word address (4), count words
   * - 0x02 ``WRITE``
     - word address (4), count 1 to 256 words
     - word address (4)
   * - 0x10 ``STREAM``
     - host address (4), host port (2), antenna mask (1), zero (1); a zero mask stops the stream
     - the same
   * - 0x20 ``FLASH_ERASE``
     - flash address (4) of a 64 KB block in the primary slot, or 0xFF2000 for the 4 KB settings sector
     - flash address (4)
   * - 0x21 ``FLASH_WRITE``
     - flash address (4) of a 256-byte page, count 256 bytes
     - flash address (4)
   * - 0x22 ``FLASH_READ``
     - flash address (4), count 1 to 1,024 bytes
     - flash address (4), count bytes
   * - 0x23 ``FLASH_CHECK``
     - flash address (4), length (4)
     - CRC-32 (IEEE 802.3) of the range (4)
   * - 0x24 ``BOOT_PRIMARY``
     - none
     - none, then the device reloads from the boot address of the running image (the primary slot from the
       fallback image, which programs an attempt mark first)
   * - 0x25 ``SAVE_PRIMARY``
     - length (4), CRC-32 (4), image version (4)
     - none; the primary record is written if the slot's CRC-32 matches

A ``READ`` or ``WRITE`` of several words runs over consecutive word addresses. Within one request the accesses
are made in address order and no other request is served between them, but firmware's own accesses may be.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - done
   * - 1
     - unknown command or version
   * - 2
     - count or length out of range
   * - 3
     - address outside the register map, or a flash address outside the primary slot and settings sector
   * - 4
     - busy, a flash erase or write is in progress
   * - 5
     - refused by the hardware (an ``ERROR`` bit was set by the access) or owned by firmware
   * - 6
     - flash check failed

Sequence numbers and errors
---------------------------

The device keeps the last sequence number and reply for the last source address and port. A request with the
same sequence number from the same source is not executed again, and the kept reply is sent again, so a retried
``WRITE`` to ``COMMIT``, ``DUMP`` or a ``W1C`` register acts once. The kept reply survives a CPU reset (watchdog,
fault or ``CPU_RESET``) but not a reload. The host uses a new number for every new request, waits 50 ms for a
reply and retries up to four times.

- A datagram with the wrong magic is dropped without a reply.
- A datagram shorter than its header and count say is answered with status 2.
- A ``WRITE`` that stops part way (status 3 or 5) reports the address of the first word not written, and the words
  before it stay written.
- Replies lost in a transmit reset are recovered by the host's retry.
- A request that was being read from the receive buffer when ``eth_rx_rst`` was asserted is dropped without a
  reply, and so is the first request after every receive reset. The host's retry recovers both.
- A ``BOOT_PRIMARY`` whose reply was lost must not be retried blindly, because the reloaded device has no kept
  reply and would reload again. The host reads ``BOOT_STATE`` first.

Firmware owns the registers of the fitting loop. In tracking or acquisition the host's writes to ``COMMIT``,
``DUMP``, ``ADMIT_SET``, ``ADMIT_CLEAR``, ``DELAY``, ``INTEGRATION_LENGTH``, ``INTEGRATION_ANCHOR`` and the weight
window are refused with status 5. In hold mode the host writes weights and commits them, and firmware only dumps.
``DUMP``, ``BOOT``, ``MAC_HIGH`` to ``TX_COMMIT``, the flash registers and both frame windows belong to firmware in
every mode, and writes to them are refused with status 5. The station address is set only through the settings
sector, and a reload only through ``BOOT_PRIMARY``, which waits for any flash job to end.

Two more registers are shared.

- A write to ``RESET_CONTROL`` that sets bit 2 (``eth_rx``) or bit 3 (``eth_tx``) is refused with status 5,
  because the port would stay in reset with nothing to release it. The other bits are written as given.
- A write of the key to ``CPU_RESET`` is answered first, and firmware writes the key itself once the reply has
  left the transmit buffer (10 ms at most). The retry of a lost reply gets the kept reply and does not reset the
  CPU again. Other values are ignored, as the register ignores them.

Firmware registers
~~~~~~~~~~~~~~~~~~

These words are served by firmware, not by the register bus.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x3F000
     - ``FW_VERSION``
     - RO
     - firmware version
   * - 0x3F001
     - ``MODE``
     - RW
     - 0 tracking, 1 acquisition (returns to tracking when done), 2 hold
   * - 0x3F002
     - ``INTEGRATION_FRAMES``
     - RW
     - 8,192 to 208,334 frames, taken at the next boundary; other values are refused with status 2
   * - 0x3F003
     - ``BOOT_STATE``
     - RO
     - 0 fallback image by choice, 1 fallback after a failed primary, 2 running primary; 15:8 attempts left
   * - 0x3F004
     - ``FIT_CYCLES``
     - RO
     - ``cpu_clk`` cycles of the last dump and fit, from the ``DUMP`` hold to the last shadow write before
       ``COMMIT``
   * - 0x3F005
     - ``FAULT``
     - RO
     - 3:0 ``FAULT_CAUSE`` read at the last start, 0 none
   * - 0x3F006
     - ``FAULT_PC``
     - RO
     - ``FAULT_PC`` read at the last start
   * - 0x3F007
     - ``COMMIT_MISSES``
     - RO
     - commits written too late for the frame that the fit assumed, since the last start

Host writes to a register while the flash is being erased or written are served between the firmware's flash
steps. A second flash command and ``BOOT_PRIMARY`` are answered busy (status 4) until the first is done.
Writes to read-only firmware registers are refused with status 5, and a write of any other value than 0, 1 or 2
to ``MODE`` with status 2. A write of 1 to ``MODE`` starts acquisition again even while it runs.

``FLASH_ERASE`` and ``FLASH_WRITE`` are answered when they start, so the host learns that they have ended when a
later flash command is no longer answered busy. A busy command is sent again with a new sequence number every
10 ms, for up to 3 s after an erase. ``FLASH_READ``, ``FLASH_CHECK`` and ``SAVE_PRIMARY`` are answered when they
end, and a repeat of their sequence number is ignored until then. Their CRC pass reads the flash at up to
2 MB/s, slowed by the fitting loop's share of the CPU, so the host waits 1 s plus 1.5 s per megabyte of the
range for the reply before it sends the request again.

Replies and cross-spectrum packets carry a UDP checksum of zero. A request with a nonzero UDP checksum is dropped
unless the checksum is right, and a zero checksum is accepted.

Cross-spectrum packets
----------------------

After each integration that firmware dumps, it sends four packets per subscribed antenna, each carrying 64
channels. Packets that find no room in the transmit buffer are skipped. The stream is not retransmitted.

.. list-table::
   :header-rows: 1

   * - Offset
     - Bytes
     - Field
   * - 0
     - 2
     - magic 0x4B58
   * - 2
     - 1
     - version, 1
   * - 3
     - 1
     - antenna
   * - 4
     - 4
     - stream sequence number, one more for every packet formed, sent or skipped
   * - 8
     - 4
     - integration number (``STAMP_INTEGRATION``)
   * - 12
     - 4
     - first frame (``STAMP_FIRST_FRAME``)
   * - 16
     - 4
     - frames (``STAMP_FRAMES``)
   * - 20
     - 4
     - this antenna's ready frames
   * - 24
     - 1
     - valid mask (``STAMP_VALID``)
   * - 25
     - 1
     - admit mask at the dump
   * - 26
     - 1
     - first channel, 0, 64, 128 or 192
   * - 27
     - 1
     - channels, 64
   * - 28
     - 4
     - ``PPS_SECONDS`` at the dump
   * - 32
     - 1,024
     - 64 channels in order, each re and im as signed 64-bit integers of the 36-bit sums

A gap in the sequence numbers is a lost or skipped packet. A jump in the integration number is an integration
dropped by the accumulators or by firmware. A packet is sent only if the stamps read before and after its dump
agree.
