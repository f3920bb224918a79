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
   * - 0x000000 to 0x1FFFFF
     - this image, loaded at power-up
     - 0x400000
     - factory only, block-protected
   * - 0x200000 to 0x3FFFFF
     - this image, golden copy
     - 0x400000
     - factory only, block-protected
   * - 0x400000 to 0x7FFFFF
     - primary slot
     - 0x000000 (the upgrade is packed with ``--bootaddr 0``)
     - host
   * - 0x800000 to 0xFEFFFF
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
     - jump command to 0x200000
     - 
     - factory only

An uncompressed LFE5U-85F bitstream is 1,927,725 bytes (measured with ``ecppack`` on a trivial design in
``build/doc/flash``, not a project target), so each 2 MB region holds one image with 8% to spare, and the 4 MB
primary slot holds the upgrade twice over. ``ecpmulti`` writes its images uncompressed even from compressed
inputs (1,927,981 bytes each with its padding, in the same trial), so the uncompressed size is the one that
counts.
Firmware refuses to erase or write below 0x400000 and in the last 4 KB sector, and the lower 4 MB are also
protected by the flash's block-protect bits where the part supports a bottom quarter (assumed).

The primary record is four little-endian words: magic 0x4B465350, length, CRC-32 and image version. A record
with another magic, or a length of zero or over 4 MB, is not valid. The boot record holds 2,048 attempt marks
at offsets 0 to 2,047 and a success mark for each at 2,048 more. A mark is set when its byte is zero. The
fallback programs the first free attempt mark, and the primary programs the success mark of the last attempt
mark. An attempt whose success mark is clear counts as failed. When every attempt mark is used the fallback
erases the sector before the next attempt.

The settings sector holds one record, read by firmware at start. Its fields are big-endian, as the host writes them. A record with a bad magic or CRC is ignored and
the defaults of ``host_protocol.rst`` are used.

.. list-table::
   :header-rows: 1

   * - Offset
     - Bytes
     - Field
   * - 0
     - 4
     - magic 0x4B465331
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
     - 4
     - CRC-32 of bytes 0 to 17

Building the flash image
------------------------

``make flash-image`` writes the factory image to ``build/flash/image/factory.bin``. Its input is the bitstream
in ``FLASH_BITSTREAM``, by default the packed bitstream of the committed seed of the whole-device run
(``build/syn/<flow hash>/seed1/combiner_top.bit``), which the target builds first with ``make pnr``.
``scripts/flash_image.py`` runs ``ecpmulti`` twice and takes the regions it needs from each run, because the
installed ``ecpmulti`` (Project Trellis 1.4-12) sets each image's boot address to the next image and writes the
jump command only with ``--golden``, which it places after the first image and before the second. One run
therefore cannot give both a power-up image that boots the primary and a jump back to this image.

- ``ecpmulti --flashsize 128 --input fallback.bit --input fallback.bit --address 0x400000 --output plain.bin`` gives
  the power-up copy at 0x000000 with boot address 0x400000.
- ``ecpmulti --flashsize 128 --input fallback.bit --input fallback.bit --address 0x400000 --golden fallback.bit
  --goldenaddr 0x200000 --output golden.bin`` gives the golden copy at 0x200000 with boot address 0x400000 and the
  jump command at 0xFFFF00.
- The factory image takes 0x000000 to 0x1FFFFF from ``plain.bin``, 0x200000 to 0x3FFFFF and the last 256 bytes
  from ``golden.bin``, and 0xFF everywhere else, so the primary slot ships blank.

``ecpmulti`` sets the boot address in the ``BOOTADDR`` word of the ``EFB1_PICB1`` tile, bits 23:16 of the
address, whatever ``--bootaddr`` the input was packed with. Each image is preceded by 256 bytes of 0xFF. The
jump command is a short bitstream whose ``0x7E`` command carries a SPI read (0x03) of the golden address.

The script writes the image only if every check passes, and a check that cannot run fails:

- the first image that ``ecpmulti`` writes fits its 2 MB region, measured in a trial run before the two runs
  above,
- the image is exactly 16,777,216 bytes,
- each copy starts with 256 bytes of 0xFF and a bitstream header, ends before its region does and carries the
  IDCODE of the LFE5U-85F (0x41113043),
- the two copies are identical,
- the boot address read back with ``ecpunpack`` from the power-up copy is 0x400000 (the golden copy is the same
  bytes, so one run covers both),
- everything from 0x400000 to 0xFFFEFF is 0xFF, the primary slot and the record sectors included,
- the jump command parses to a jump to 0x200000.

``tests/scripts/test_flash_image.py`` (in ``make test``) packs a trivial design for the LFE5U-85F in
``build/flash/image-test`` as the whole-device run packs its bitstream (``ecppack --compress --bootaddr 0``),
builds its factory image and reads the boot address 0x400000 and the jump target 0x200000 back. It then checks
that the script fails on an image 256 bytes too long with a byte written in the primary slot and a jump to 0,
on copies that boot 0x800000, on copies with one flipped frame bit, which ``ecpunpack`` refuses, and on a
missing bitstream. It takes about 80 s. A copy of the script whose blank check started at 0x800000 failed the
damaged-image test, and one that allowed twice the region failed the size test. The image has not been tried on
hardware.

Whole device
~~~~~~~~~~~~

The whole-device bitstream does not fit the layout. ``make flash-image`` on the packed bitstream of the committed
seed (flow build ``362b5ecc811b99c0``, the RTL of the ninth whole-device run) fails:

.. code-block:: text

   FAIL build/syn/362b5ecc811b99c0/seed1/combiner_top.bit takes 2,199,183 bytes uncompressed with its
   256-byte pad, 102,031 more than its 2,097,152-byte region

The 1,927,725 bytes above were measured on a design without block RAM. ``ecpmulti`` writes the contents of every
initialised EBR as well, 271,202 bytes for the 117 DP16KD of this run, about 2,318 bytes each. With all 208
EBRs initialised an image would take about 2.41 MB, so each copy needs a region of at least 2.5 MB, and the
primary slot's 4 MB still holds the upgrade. The layout, the boot address of this image, the firmware's
protected range and the host's flash commands must change together, so no factory image is built until the
layout is revised. The compressed bitstream is 1,352,485 bytes, but ``ecpmulti`` cannot keep it compressed.
The read-back works on this bitstream: the first image of the trial run gives its boot address (0x800000 there)
and the IDCODE 0x41113043, with ``ecpunpack`` taking 16 s.

Writing a new primary image
---------------------------

The host uses the flash commands of ``host_protocol.rst``.

1. ``FLASH_ERASE`` of each 64 KB block from 0x400000. Before the first erase in the slot, firmware erases the
   primary record, so a half-written slot is never booted.
2. ``FLASH_WRITE`` of the image in 256-byte pages from 0x400000.
3. ``FLASH_CHECK`` of the written length, compared with the host's own CRC-32.
4. ``SAVE_PRIMARY`` with the length, CRC-32 and version. Firmware checks the CRC again, writes the primary record
   and erases the boot record.
5. ``BOOT_PRIMARY``. Firmware replies, waits until the reply has left the transmit buffer and writes ``BOOT``,
   which pulls PROGRAMN low. The device reloads from the boot address of the running image (0x400000).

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
  and load the golden copy at 0x200000. Firmware there finds an attempt without a success mark and, after the
  second, stays (``BOOT_STATE`` 1) and reports it to the host.
- A primary that configures but hangs stays until a power cycle, after which the attempt marks keep the device in
  this image.
- ``BOOT`` from the primary (its boot address is 0) returns to this image.
