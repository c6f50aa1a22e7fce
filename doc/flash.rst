Flash and field images
======================

The FPGA configures itself from an SPI NOR flash on the configuration pins of bank 8. The flash holds two images: a golden image at address 0, which the card never changes, and a field image above it, which the agent replaces to upgrade the card. After configuration the supervisor drives the same flash as a user SPI master, with SCK on the configuration clock pin through the ``USRMCLK`` primitive, so the agent can erase, program and read the field image through control frames (see *Control frames*).

Layout
------

The flash is a 128-Mbit (16 MB) part with 24-bit addresses, 64 KB erase blocks and 256-byte program pages.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Addresses
     - Size
     - Content
   * - 000000 to 3FFFFF
     - 4 MB
     - golden image, written once at manufacture, protected against the card's own erase and program
   * - 400000 to 7FFFFF
     - 4 MB
     - field image
   * - 800000 to FFFFFF
     - 8 MB
     - free

The golden region is sized for an uncompressed image of the LFE5U-85F. Its configuration frames are 13,294 frames of 1,136 bits, 1.80 MB, and the initial contents of its 208 block RAMs add 208 times 18,432 bits, 0.46 MB. The image is therefore about 2.27 MB, larger than 2 MB, and the golden region takes the next power of two, 4 MB or 64 erase blocks. The field image gets the same space, so that a field image that grows with the header rewrite upgrade still fits, compressed or not.

Booting and multi-boot
----------------------

At power-on the configuration engine loads the golden image from address 0. The golden image is packed with the field image's address as its next boot address (``ecppack --bootaddr 0x400000``), and this address is where the configuration engine reads when it is started again by PROGRAMN. The supervisor's ``reboot_n`` output is wired to PROGRAMN, so a reboot request makes the device load the field image. A field image that fails to load, because an upgrade was cut short or its data is corrupt and fails the bitstream CRC, makes the configuration engine fall back to the golden image at address 0. The golden image contains the complete card design, so the agent can always reach the card again and repeat the upgrade. This fallback is the multi-boot behaviour of the device's configuration engine described in the ECP5 and ECP5-5G sysCONFIG Usage Guide, multi-boot section. It has not been tried on hardware.

Images
------

``make images`` packs the flash contents from the routed configuration of the committed seed (``RELEASE_SEED`` in the Makefile). The golden image is packed with ``ecppack --bootaddr`` and the field region's start address, and the field image is packed without a boot address. Both are packed uncompressed, which the regions are sized for. ``scripts/flash_image.py`` joins them into ``build/images/flash.bin``, each at the start of its region with the gap filled with FF, and then checks the result.

The layout has one definition, the ``GOLDEN_END`` parameter of ``supervisor_flash``, which also sets the write protection. The script reads it from the RTL and places the field region right above the golden region, with the same size.

The check reads each image back from the joined file and fails when any of the following holds.

* The image is longer than its region.
* The image in the joined file differs from the packed one.
* The device ID of the image is not that of the LFE5U-85F (41113043).
* The golden image does not boot to the field region's start, or the field image has a boot address.

The boot address of an ECP5 bitstream is held in two places. ``ecppack --bootaddr`` sets bit 20 of control register 0 (the multi-boot enable) and writes address bits 23 to 16 into the ``BOOTADDR`` word of the ``EFB1_PICB1`` tile, whose frame and bit positions the script takes from the Trellis database. The script reads both from the frame data, so it cannot read a compressed image and fails on one.

``tests/flash_image_test.sh`` runs the rule on a small design routed for the same device (``tests/cases/flash_image``) and shows the check failing on a golden image padded to 5 MB and on a golden image packed with boot address 800000. It has not been run on a routed configuration of the card, because no seed was routed at the commit of the rule. The uncompressed image of the small design is 1,927,725 bytes, and the card's image adds the initial contents of its 196 block RAMs, about 0.45 MB, so both fit their 4 MB regions.

Upgrade
-------

The agent upgrades the field image in four steps, and a failure at any point leaves the golden image able to start the card.

1. Erase every 64 KB block of the field region that the new image uses, one flash erase request per block.
2. Program the image 256 bytes at a time with flash program requests, each on a page boundary.
3. Read the image back with flash read requests and compare it.
4. Send a reboot request.

Erase and program are answered once the flash controller has taken the command, before the flash receives it. A following flash request while the flash is still erasing or programming is answered with status busy, and the agent repeats it with a new sequence number. A 64 KB block erase takes up to the part's block erase time, typically a few hundred milliseconds, and a page program about a millisecond.

Write protection
----------------

The flash controller in the supervisor refuses an erase whose address lies below 400000, and a program whose start address lies below 400000, without sending any command to the flash. The request is answered with status protected (6). A program never crosses a page boundary and the golden region ends on a block boundary, so checking the start address covers every byte written. Reads are allowed anywhere. The controller never writes the flash status register. ``flash_wp_n`` is held low, so the flash's own block protection cannot be changed while its status register protect bit is set at manufacture, and ``flash_hold_n`` is held high.

SPI controller
--------------

The controller runs on ``clk_ref`` and drives SCK at a quarter of it, 6.25 MHz, in SPI mode 0. MOSI changes with the falling edge of SCK and is sampled by the flash two ``clk_ref`` cycles (80 ns) later on the rising edge. MISO is driven by the flash after the falling edge and sampled three cycles (120 ns) after it. Chip select is released for four cycles (160 ns) between commands.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Operation
     - Commands sent
   * - erase
     - write enable (06); block erase (D8) with three address bytes; read status (05) repeated under one chip select until write-in-progress clears
   * - program
     - write enable (06); page program (02) with three address bytes and 1 to 256 data bytes from the page buffer; read status until write-in-progress clears
   * - read
     - read (03) with three address bytes, then 1 to 256 bytes into the page buffer

The page buffer holds 256 bytes as 64 words of 32 bits, the first byte in bits 31:24 of word 0. Host control fills it through FLASH_DATA before a program and empties it after a read (see *Registers*). A read of 256 bytes takes 260 bytes on the bus, 333 us.

Reboot
------

A reboot request is answered first. Host control waits until the response has been read out of its transmit buffer and a further 400 us have passed, so that the response can reach the agent, and then writes the supervisor's REBOOT register. The supervisor waits until the flash controller is idle, so a reboot never cuts an erase or program short, and then drives ``reboot_n`` low and holds it there until the device reconfigures.
