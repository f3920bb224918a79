Flash layout and multiboot
==========================

The device configures from a 16 MB (128 Mbit) SPI NOR flash on the bank 8 configuration pins. This image is
the fallback. It loads at power-up, and it is also kept as a golden copy that the configuration engine loads when
a primary image fails. The primary image (the field upgrade) sits above it and is written by the host over UDP.
A larger flash keeps the same layout in its lowest 16 MB except for the jump command, which sits in the last
256 bytes of the part and is built with ``ecpmulti --flashsize`` set to the part's size.

.. list-table::
   :header-rows: 1

   * - Range
     - Content
     - Boot address in the image
     - Written by
   * - 0x000000 to 0x2FFFFF
     - this image, loaded at power-up
     - 0x800000
     - factory only, block-protected
   * - 0x300000 to 0x5FFFFF
     - this image, golden copy
     - 0x800000
     - factory only, block-protected
   * - 0x600000 to 0x7FFFFF
     - blank
     - 
     - factory only, block-protected
   * - 0x800000 to 0xBFFFFF
     - primary slot
     - 0x000000 (the upgrade is packed with ``--bootaddr 0``)
     - host
   * - 0xC00000 to 0xFEFFFF
     - unused
     - 
     - 
   * - 0xFF0000 to 0xFF0FFF
     - primary record: magic, length, CRC-32, image version
     - 
     - firmware
   * - 0xFF1000 to 0xFF1FFF
     - boot record: attempt marks and success marks
     - 
     - firmware and the primary image
   * - 0xFF2000 to 0xFF2FFF
     - network settings: MAC address, IPv4 address, netmask
     - 
     - firmware on the host's request
   * - 0xFF3000 to 0xFF4FFF
     - beam state, two sectors written in turn: saved offsets, nominal delays and phases, integration length
       (``firmware.rst``)
     - 
     - firmware
   * - 0xFFFF00 to 0xFFFFFF
     - jump command to 0x300000
     - 
     - factory only

Region sizes
------------

``ecpmulti`` writes its images uncompressed even from compressed inputs, and with the contents of every
initialised EBR, so the uncompressed size is the one that counts. We size the regions from two measurements.

- A design without block RAM takes 1,927,981 bytes with the 256-byte pad (``ecppack`` on a trivial design in
  ``build/doc/flash``, not a project target). This is the frame data of the whole device.
- The whole-device bitstream of the ninth whole-device run, with 117 DP16KD initialised, takes 2,199,183 bytes.
  The EBR contents add 271,202 bytes, about 2,318 bytes a block.

.. list-table::
   :header-rows: 1

   * - Image
     - Bytes
     - Spare in a 3 MB region
   * - whole-device bitstream, 117 EBRs initialised
     - 2,199,183
     - 946,545 (30%)
   * - worst case, all 208 EBRs initialised (1,927,981 + 208 x 2,318)
     - 2,410,125
     - 735,603 (23%)

Each copy of this image therefore gets a 3 MB region, and the 4 MB primary slot holds the worst-case upgrade
with 1,784,179 bytes to spare. The compressed bitstream (1,352,485 bytes for the run above) cannot be used,
because ``ecpmulti`` does not keep it compressed.

Firmware refuses to erase or write anything outside the primary slot and the settings sector, so the lower
8 MB, the area above the slot and the jump command are never touched from the host port. The lower half is
also protected by the flash's block-protect bits, which must cover the bottom half of the array (assumed of
the part, not checked).

The primary record is four little-endian words: magic 0x4B465350, length, CRC-32 and image version. A record
with another magic, or a length of zero or over 4 MB, is not valid. The boot record holds 2,048 attempt marks
at offsets 0 to 2,047 and a success mark for each at 2,048 more. A mark is set when its byte is zero. The
fallback programs the first free attempt mark, and the primary programs the success mark of the last attempt
mark. An attempt whose success mark is clear counts as failed. When every attempt mark is used the fallback
erases the sector before the next attempt.

The settings sector holds one record, read by firmware at start. Its fields are big-endian, as the host writes
them. A record with a bad magic or CRC is ignored and the defaults of ``host_protocol.rst`` are used, PHY
address 0 among them. The board's PHY address must be written here when its straps select another one,
because the primary only marks success with the PHY link up.

.. list-table::
   :header-rows: 1

   * - Offset
     - Bytes
     - Field
   * - 0
     - 4
     - magic 0x4B465332
   * - 4
     - 6
     - MAC address
   * - 10
     - 4
     - IPv4 address
   * - 14
     - 4
     - netmask
   * - 18
     - 1
     - 4:0 PHY address polled by ``MDIO_POLL``
   * - 19
     - 4
     - CRC-32 of bytes 0 to 18

Building the flash image
------------------------

``make flash-image`` writes the factory image to ``build/flash/image/factory.bin``. Its input is the bitstream
in ``FLASH_BITSTREAM``, by default the packed bitstream of the committed seed of the whole-device run
(``build/syn/<flow hash>/seed1/combiner_top.bit``), which the target builds first with ``make pnr``.
``scripts/flash_image.py`` runs ``ecpmulti`` twice and takes the regions it needs from each run, because the
installed ``ecpmulti`` (Project Trellis 1.4-12) sets each image's boot address to the next image and writes the
jump command only with ``--golden``, which it places after the first image and before the second. One run
therefore cannot give both a power-up image that boots the primary and a jump back to this image.

- ``ecpmulti --flashsize 128 --input fallback.bit --input fallback.bit --address 0x800000 --output plain.bin`` gives
  the power-up copy at 0x000000 with boot address 0x800000.
- ``ecpmulti --flashsize 128 --input fallback.bit --input fallback.bit --address 0x800000 --golden fallback.bit
  --goldenaddr 0x300000 --output golden.bin`` gives the golden copy at 0x300000 with boot address 0x800000 and the
  jump command at 0xFFFF00.
- The factory image takes 0x000000 to 0x2FFFFF from ``plain.bin``, 0x300000 to 0x5FFFFF and the last 256 bytes
  from ``golden.bin``, and 0xFF everywhere else, so the primary slot ships blank.

``ecpmulti`` sets the boot address in the ``BOOTADDR`` word of the ``EFB1_PICB1`` tile, bits 23:16 of the
address, whatever ``--bootaddr`` the input was packed with. Each image is preceded by 256 bytes of 0xFF. The
jump command is a short bitstream whose ``0x7E`` command carries a SPI read (0x03) of the golden address.

The script writes the image only if every check passes, and a check that cannot run fails:

- the first image that ``ecpmulti`` writes fits its 3 MB region, measured in a trial run before the two runs
  above,
- the image is exactly 16,777,216 bytes,
- each copy starts with 256 bytes of 0xFF and a bitstream header, ends before its region does and carries the
  IDCODE of the LFE5U-85F (0x41113043),
- the two copies are identical,
- the boot address read back with ``ecpunpack`` from the power-up copy is 0x800000 (the golden copy is the same
  bytes, so one run covers both),
- everything from 0x600000 to 0xFFFEFF is 0xFF, the rest of the protected half, the primary slot and the record
  sectors included,
- the jump command parses to a jump to 0x300000.

``tests/scripts/test_flash_image.py`` (in ``make test``) packs a trivial design for the LFE5U-85F in
``build/flash/image-test`` as the whole-device run packs its bitstream (``ecppack --compress --bootaddr 0``),
builds its factory image and reads the boot address 0x800000 and the jump target 0x300000 back. It then checks
that the script fails on an image 256 bytes too long with a byte written in the primary slot and a jump to 0,
on copies that boot 0x400000, on a byte written at 0x7FFFFF in the protected half, on copies with one flipped
frame bit, which ``ecpunpack`` refuses, on a missing bitstream and on an image one byte over its 3 MB region. It
takes about 70 s. A copy of the script whose blank check started at the primary slot passed the image with a
byte at 0x7FFFFF and so failed the protected-half test. The image has not been tried on hardware.

Whole device
~~~~~~~~~~~~

Under the earlier layout of 2 MB regions, ``make flash-image`` on the packed bitstream of the committed seed
(flow build ``362b5ecc811b99c0``, the RTL of the ninth whole-device run) failed:

.. code-block:: text

   FAIL build/syn/362b5ecc811b99c0/seed1/combiner_top.bit takes 2,199,183 bytes uncompressed with its
   256-byte pad, 102,031 more than its 2,097,152-byte region

The 3 MB regions above were sized from that figure. ``make flash-image`` has not been run on a whole-device
bitstream since, only the tests on the trivial design. The read-back works on the whole-device bitstream: the
first image of the trial run gives its boot address and the IDCODE 0x41113043, with ``ecpunpack`` taking 16 s.

Writing a new primary image
---------------------------

The host uses the flash commands of ``host_protocol.rst``.

1. ``FLASH_ERASE`` of each 64 KB block from 0x800000. Before the first erase in the slot, firmware erases the
   primary record, so a half-written slot is never booted.
2. ``FLASH_WRITE`` of the image in 256-byte pages from 0x800000.
3. ``FLASH_CHECK`` of the written length, compared with the host's own CRC-32.
4. ``SAVE_PRIMARY`` with the length, CRC-32 and version. Firmware checks the CRC again, writes the primary record
   and erases the boot record.
5. ``BOOT_PRIMARY``. Firmware programs an attempt mark, replies, waits until the reply has left the transmit
   buffer (10 ms at most) and writes ``BOOT``, which pulls PROGRAMN low. The device reloads from the boot
   address of the running image (0x800000). A host write to ``BOOT`` is refused, so this is the only reload
   from the host port, and it is answered busy while a flash job runs.

While steps 1 to 4 run, the beam and the fitting loop keep running, because firmware drives the flash one byte
transfer at a time between its other work.

Boot sequence and a bad primary
-------------------------------

At power-up the device loads this image from 0x000000. Firmware reads the primary record and the boot record.

- With no valid primary record, it stays (``BOOT_STATE`` 0).
- With a valid record and fewer than two attempt marks without a success mark, it programs one more attempt mark
  (a byte cleared to zero, so no erase is needed) and writes ``BOOT``.
- The primary image programs a success mark once it runs with its PLLs locked and its host port up. This is a
  requirement on the upgrade.
- A primary that fails to configure (bad CRC or blank slot) makes the configuration engine read the jump command
  and load the golden copy at 0x300000. Firmware there finds an attempt without a success mark and, after the
  second, stays (``BOOT_STATE`` 1) and reports it to the host.
- A primary that configures but hangs stays until a power cycle.

Each load of the primary, by the boot rules or by ``BOOT_PRIMARY``, programs an attempt mark first. A primary
that hangs is therefore loaded at power-up until two attempts have gone without a success mark.

.. list-table::
   :header-rows: 1

   * - Start
     - Power-ups that load a hanging primary
     - First power-up that stays in this image
   * - new primary, boot record erased by ``SAVE_PRIMARY``
     - first and second
     - third
   * - after a ``BOOT_PRIMARY`` that loaded it from a boot record without failed attempts
     - next
     - the one after

The host returns a running primary to this image by erasing the primary record and then reloading. A
``FLASH_ERASE`` of any block of the slot erases the record first, and ``BOOT_PRIMARY`` in the primary reloads
from its boot address 0, where this image finds no valid record and stays. A reload alone does not return,
because this image would find the record with the success mark and load the primary again. The upgrade must
keep these two commands.
