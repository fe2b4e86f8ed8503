Field update
============

The card keeps two bitstreams in its 128 Mbit configuration flash. The golden
image sits at the bottom, is written when the card is built, and is what the
ECP5 loads at every power-on. It is release 1.0 (VERSION reads 0x00010000),
rebuilt from its own sources. The second image is release 1.2 (VERSION reads
0x00010002). Cards in the field hold release 1.1 (VERSION reads 0x00010001),
which added the chroma-key source, as their second image, and release 1.2 is
written over it. The second image sits above the golden image
and is the only bitstream that you write in the field, through the flash
writer registers (FLASH_COMMAND, FLASH_ADDRESS, FLASH_BOUNDARY, FLASH_RELOAD
and FLASH_PAGE in "Host interface and register map"). A short boot record,
written after the second image has been read back, says that the second image
is complete. Both images use the same pins and clock constraints.

You start the second image from the host. While the golden image runs, you
check the boot record and every byte of the second image, and then write the
reload key to FLASH_RELOAD. The card pulls its ``reload_n`` pin low, the board
wires that pin to PROGRAMN, and the ECP5 reconfigures from the boot address
that the golden image carries, which is the start of the second image. If the
second image fails to load, the ECP5 falls back through the jump table in the
last page of the flash to the golden image. An update that stops at any point
therefore leaves a card that boots the golden image.

The board has no button on PROGRAMN. The guarded FLASH_RELOAD is the only way
to reload the card without a power cycle, because the writer refuses the key
while the flash may be erasing or programming, and a device that reconfigures
then reads nothing and stays unconfigured. A reload button, if a later board
has one, must be a user input to the same guarded reload.

Flash layout
------------

.. table:: Configuration flash map (16 MB)

   ======================  ====================  =================================================
   Bytes                   Region                Contents
   ======================  ====================  =================================================
   0x000000 to 0x0000FF    Golden area           Erased page, where a power-on starts reading
   0x000100 to 0x7FFFFF    Golden area           Golden bitstream at 0x000100, the rest erased
   0x800000 to 0x800FFF    Boot record sector    Boot record in bytes 0 to 23, the rest erased
   0x801000 to 0x80FFFF    Unused                Kept free because the boot address is in
                                                 64 KB steps
   0x810000 to 0x8100FF    Second image area     Erased page at the boot address
   0x810100 to 0xFEFFFF    Second image area     Second bitstream at 0x810100
   0xFF0000 to 0xFFFEFF    Jump table block      Erased
   0xFFFF00 to 0xFFFFFF    Jump table block      Jump table to 0x000000
   ======================  ====================  =================================================

Each bitstream starts one erased page after the address that the device is
sent to, as Project Trellis ``ecpmulti`` lays out its images. The flash writer
refuses every page program and erase whose address is below FLASH_BOUNDARY
(0x800000) or inside the jump table block (0xFF0000 and above). Both limits
are multiples of 64 KB, and a page program wraps inside its page, so no
accepted command can change a protected byte.

Both images are packed compressed. Release 1.0 packs to 1,259,364 bytes
with its boot address, which fills 4,920 pages and, behind the erased page,
20 blocks of 64 KB, about a sixth of the 8,257,280-byte second image area.
The size of a compressed bitstream depends on the design, and the
uncompressed bitstream of the whole card is 2,106,211 bytes, so the areas
leave room for either.

Boot record
~~~~~~~~~~~

Every field is a 32-bit word stored least significant byte first, so a word
of FLASH_PAGE reads it directly. The CRCs are the CRC-32 of IEEE 802.3 (as
computed by ``zlib.crc32``).

.. table:: Boot record at 0x800000

   ======  ==============  ===========================================
   Bytes   Field           Value
   ======  ==============  ===========================================
   0-3     Magic           "CLPU" (0x55504C43 as a word)
   4-7     Format          1
   8-11    Image address   0x810100
   12-15   Image length    Bytes of the second image
   16-19   Image CRC       CRC-32 of the image bytes
   20-23   Record CRC      CRC-32 of bytes 0 to 19
   ======  ==============  ===========================================

A record is valid when its magic and record CRC match. An erased or partly
programmed record is never valid, because a partly programmed page fails
the record CRC.

Jump table
~~~~~~~~~~

The jump table is a short bitstream in the last page of the flash that does
nothing but send the device to another address. ``scripts/update_image.py``
writes it in the factory image with the layout that ``ecpmulti --golden``
writes for a golden image at another address. ``ecpmulti`` itself refuses
address 0 ("Invalid offset: 0x0").

.. table:: Jump table at 0xFFFF00

   ======  ===============================  ==============================================
   Bytes   Value                            Meaning
   ======  ===============================  ==============================================
   0-15    0xFF                             Dummy bytes
   16-19   FF FF BD B3                      Preamble
   20-23   0xFF                             Dummy bytes
   24-31   22 00 00 00 00 00 00 00          Control register 0 written as zero
   32-39   7E 00 00 00 03 00 00 00          Jump, read (0x03) from address 0x000000
   40-255  0xFF                             Erased
   ======  ===============================  ==============================================

Building the images
-------------------

The release builds the golden image, the update image of this release, the
update image of the previous release and the flash contents:

.. code-block:: sh

   make release-images

This step runs the following, and you can run each command by hand:

#. It exports the sources of release 1.0 (commit 4016f43) with
   ``git archive`` into the build folder and runs that tree's own
   ``make release-seeds`` on its committed seed 1. Because nextpnr gives the
   same result for the same netlist, seed and options, the routed
   configuration is that of release 1.0, and the step checks that its plain
   pack (``ecppack --compress``) is release 1.0's bitstream of 1,259,363 bytes
   by its SHA-256. It also checks that the exported register bus gives VERSION
   0x00010000.
#. It packs the golden image with the boot address of the second image area:
   ``ecppack --compress --bootaddr 0x810000``.
#. It rebuilds release 1.1 (commit 84ebb18) in the same way, in its own
   export and with that tree's own ``make release-seeds`` on seed 1. It
   checks that the exported register bus gives VERSION 0x00010001 and that
   the plain pack is release 1.1's bitstream of 1,265,236 bytes, whose
   SHA-256 starts with b9920624 and ends with 4f7709c. It then packs the
   image that cards in the field hold (``previous.bit``) with
   ``ecppack --compress --bootaddr 0x000000``.
#. It packs the second image from seed 1 of this release's own place and
   route: ``ecppack --compress --bootaddr 0x000000``, after checking that
   the register bus gives VERSION 0x00010002. This file (``update.bit``) is
   the one that the host loads.
#. It writes the whole flash (``flash.bin``) and checks it against the flash
   map, range by range:

   .. code-block:: sh

      scripts/update_image.py update.bit --flash-image golden.bit -o flash.bin
      scripts/update_image.py update.bit --check-flash flash.bin --golden golden.bit

#. It plants four faults and expects the check to refuse each one: the second
   image one page early, the golden image at address 0, a corrupted second
   image and a golden image packed without the boot address.
#. It writes and checks the flash of a card that runs release 1.1, and the
   flash that an update to this release leaves on that card:

   .. code-block:: sh

      scripts/update_image.py previous.bit --flash-image golden.bit -o field.bin
      scripts/update_image.py previous.bit --check-flash field.bin --golden golden.bit
      scripts/update_image.py update.bit --flash-image golden.bit --previous previous.bit -o field_updated.bin

   The update erases only the 64 KB blocks that the new image needs, so
   bytes of the old image beyond them stay in the flash. The boot record
   gives the length of the new image, so nothing reads them.

Program ``flash.bin`` with a flash programmer when the card is built.
``scripts/update_image.py golden.bit --factory -o factory.bin`` writes the
same contents without the boot record and the second image.

The outputs are in ``build/release/images``:

.. table:: Image files

   ======================  ================================================================
   File                    Contents
   ======================  ================================================================
   ``golden.bit``          Release 1.0, boot address 0x810000
   ``update.bit``          This release, boot address 0x000000, for the host to load
   ``previous.bit``        Release 1.1, boot address 0x000000, as cards in the field hold it
   ``flash.bin``           The whole 16 MB flash: golden image, boot record, second image
                           and jump table
   ``field.bin``           The flash of a card that runs release 1.1
   ``field_updated.bin``   The flash of that card after the update to this release
   ``check.log``           The flash map check, one line a range
   ======================  ================================================================

``ecppack`` refuses a boot address that is not a multiple of 64 KB. The boot
address adds one byte to the release 1.0 bitstream, because control register
0 changes from 0x40000000 to 0x40100000 and the boot address bits and their
frame CRCs change the compressed frames.

Bitstream checks
~~~~~~~~~~~~~~~~

``scripts/update_image.py`` refuses any file that is not a complete bitstream
for the card, and every mode but ``--factory`` and ``--flash-image`` refuses a
bitstream whose reload does not go to 0x000000. ``--factory`` and
``--flash-image`` refuse a golden image whose reload does not go to 0x810000.
``--inspect`` prints what a bitstream holds. The tool reads the bitstream as
the device does, following the description in Project Trellis, "Bitstream
format", and ``ecppack``'s output:

* It finds the preamble (FF FF BD B3), within the first 1,024 bytes when it
  reads a flash image.
* It walks the commands that ``ecppack`` writes and stops at any other. The
  IDCODE must be the LFE5U-85F's (0x41113043), and the frame command must
  carry 13,294 frames with a CRC-16 after each.
* It checks every CRC-16 (polynomial 0x8005, no reflection, starting at
  zero), which covers the commands since the last check or CRC reset, and
  the dummy byte after each frame.
* It decodes compressed frames (144 bytes each, with a prefix code over the
  dictionary of the bitstream) and reads the boot address from bit 1135 of
  frames 514, 516, 518, 522, 524, 526, 528 and 530, which hold flash
  address bits 16 to 23 in that order.
* The reload goes to that boot address only when bit 20 (multiboot) of
  control register 0 is set, and to 0x000000 otherwise.

Boot path
---------

A card then boots as follows:

#. At power-on the ECP5 reads from 0x000000 and loads the golden image.
#. The host runs the boot check (``scripts/update_image.py update.bit --boot``).
   It identifies the card and the flash, reads the boot record and compares
   it with the record of the file, and reads the second image back page by
   page. This takes about 0.65 s at the writer's 15.6 MHz SPI clock for a
   bitstream of 1.26 MB, plus the time in the bridge.
#. If every word matches, the host reads the flash status until it is idle and
   writes the reload key 0x424F4F54 to FLASH_RELOAD. If anything differs, the
   sequence stops and the card stays on the golden image.
#. The flash writer pulls ``reload_n`` low for 1,250 memory clocks (10 us).
   The ECP5 takes the low PROGRAMN, releases its user pins, and loads from the
   boot address of the running image, 0x810000 (assumed).
#. The second image runs. A later reload from it goes to its own boot
   address, 0x000000, which is the golden image (assumed).

Every output stops while the device reconfigures, so start a reload only
while the card is off air, for example right after power-on. The load time
depends on the configuration clock that ``ecppack --freq`` sets and on
compression. The compressed release 1.0 bitstream is 10.1 Mbit, which takes
about 0.16 s at 62 MHz and 4.2 s at 2.4 MHz. Because the card never rewrites the
golden image, its boot address, FLASH_RELOAD and ``reload_n`` must be in the
golden image when the card ships.

The key is taken only while the writer is idle and only when a status read
has shown the flash idle (write-in-progress clear) since the last program or
erase and since the last memory-domain reset. This keeps a reload from
starting while the flash is still programming or erasing, because the
configuration logic would then read nothing from it and also fail on the jump
table. Any other value, and the key at any other time, is refused and sets the
refused bit of FLASH_RELOAD. Program and erase commands written while the
pulse runs are refused.

``reload_n`` is an open-drain output: the pad is driven low during the pulse
and floats otherwise, with its pull-up enabled, so the programming cable can
drive the same line. The tristate control comes straight from a register in
the pad's I/O cell. If the pulse ends and the card still
answers, the board has not reconfigured the device, and FLASH_RELOAD bit 3
says so.

When an update goes wrong
-------------------------

.. table:: Failures and their outcome

   ==============================================  ==================================================
   Case                                            Outcome
   ==============================================  ==================================================
   Update stopped at any step (host stops,         The record was erased before the first image byte
   memory reset, power lost)                       changed, so the boot check stops at the record and
                                                   the card stays on the golden image. A power cycle
                                                   loads the golden image. Run the update again.
   Reload of a damaged second image (a host that   The preamble search or a frame CRC check fails,
   skips the boot check, or a flash fault after    the ECP5 reads the jump table and loads the
   the check)                                      golden image (assumed).
   Record written but the update started from the  The reload goes to the golden image, because the
   second image                                    second image points at 0x000000. Run the boot
                                                   check from there to start the new second image.
   Update stopped after the record, before the     The card stays on the golden image until you run
   reload                                          the boot check, which then starts the new image.
   Key written while the flash may be busy, or     Refused. The pin stays high.
   without a status read since reset
   Jump table damaged as well                      The device stays unconfigured after a failed
                                                   reload until the next power-on, which loads the
                                                   golden image. The writer never changes the block.
   Golden image damaged                            Not recoverable in the field. The writer never
                                                   changes it, and a card with a damaged golden
                                                   image needs the factory programmer.
   ==============================================  ==================================================

Assumed ECP5 behaviour
~~~~~~~~~~~~~~~~~~~~~~

The boot path rests on the following behaviour of the ECP5 configuration
logic. None of it has been tested on hardware. It comes from the Project
Trellis ``ecppack`` and ``ecpmulti`` tools and their multiboot example, in
which PROGRAMN steps through images chained by their boot addresses, and from
the description of the ``ecpmulti`` jump table, which refers to the vendor's
dual-boot note. The vendor's sysCONFIG usage guide was not available and was
not read.

* A PROGRAMN pulse makes the device load from the boot address of the image
  that runs, while a power-on always loads from 0x000000. The boot address is
  the one in frames 514 to 530 and takes effect only with the multiboot bit of
  control register 0, as ``ecppack --bootaddr`` writes them.
* The device finds the bitstream behind an erased page at the boot address.
* A bitstream without a preamble, one that fails a CRC-16 check, one with
  another IDCODE or an unknown command, and one that runs into more than
  4,096 dummy bytes (an erased tail) make the device read the jump table in
  the last page and load from the address in it, and address 0x000000 is
  accepted there. The limit of 4,096 dummy bytes belongs to the model, and
  the device may wait longer before it gives up.
* The device accepts a PROGRAMN low time of 10 us, and its user pins float
  while it reconfigures. The pad's own pull-up is not active then, so the
  board must pull the PROGRAMN line up with a resistor of its own, or the line
  could hold the device in reconfiguration.

Updating a card
---------------

``scripts/update_image.py`` turns the second bitstream into the exact list of
register accesses that you send through the bridge. Each line is one of the
operations below, and the testbench runs these same files.

.. table:: Register sequence operations

   =======================  ==========================================================
   Line                     What you do
   =======================  ==========================================================
   ``step NAME``            Nothing. Marks the start of a step for your progress report
   ``write REG VALUE``      Write VALUE to register REG. After a write of the key to
                            FLASH_RELOAD the card reconfigures and stops answering for
                            the configuration time.
   ``read REG VALUE MASK``  Read REG and stop the sequence if the bits under MASK differ
   ``idle``                 Read FLASH_COMMAND until busy (bit 0) clears, and stop the
                            sequence if refused (bit 1) is set
   ``ready``                Send read status (0x05, one byte), wait until idle, read
                            FLASH_PAGE word 0 and repeat until the flash's
                            write-in-progress bit (bit 0) is clear
   =======================  ==========================================================

The update sequence runs these steps:

#. Identify. Check that FLASH_BOUNDARY reads 0x800000, wait until the flash
   is ready (it may still be erasing after an earlier attempt), and read the
   flash identification (0xEF4018 by default, ``--jedec-id`` to change it).
#. Invalidate. Erase the boot record sector and read back the 24 record
   bytes as 0xFF. From here on the boot check refuses the second image.
#. Erase. Erase each 64 KB block from the boot address to the image end,
   waiting until the flash is ready after each one.
#. Program. For each page, load FLASH_PAGE, write FLASH_ADDRESS, send write
   enable (0x06) and page program (0x02) with the page length, and wait until
   the flash is ready. The last page is shorter when the image length is not a
   multiple of 256.
#. Verify. For each page, read it into FLASH_PAGE (0x03 with the page
   length) and compare every word. Bytes past the image end are masked.
#. Record. Program the 24-byte boot record at 0x800000 and read it back.
#. Reload, with ``--reload`` only. Wait until the flash is ready, check that
   FLASH_RELOAD shows the flash idle (bit 2), and write the key.

The boot check (``--boot``) runs Identify, then reads the record and every
page of the image back against the file, and ends with the Reload step.

With the flash timing assumed from a W25Q128-class data sheet (page program
at most 3 ms, 64 KB erase at most 2 s), a bitstream of 4,920 pages in 20
blocks takes at most 40 s to erase and 15 s to program. Shifting the pages
out and back takes another 1.3 s at 15.6 MHz. The time spent in the bridge and in the host's USB
stack is not included.

Updating a card that runs release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A card in the field runs release 1.1 from its second image area, and you load
release 1.2 over it with the same two sequences:

.. code-block:: sh

   scripts/update_image.py update.bit --reload -o update.txt
   scripts/update_image.py update.bit --boot -o boot.txt

You can send ``update.txt`` while release 1.1 runs, because its flash writer
and register addresses are those of release 1.2. The Invalidate step erases
the boot record of release 1.1 before the first byte of its image changes.
From then on the boot check refuses the second image, and every power-on
stays on the golden image until the new record has been written. The reload
at the end of ``update.txt`` starts from release 1.1, whose reload goes to
0x000000, so the card comes up on the golden image. Send ``boot.txt`` from
there to start release 1.2, which then reads VERSION 0x00010002. A power
cycle also brings the card up on the golden image, and ``boot.txt`` then
starts release 1.2 in the same way.

When a step fails
~~~~~~~~~~~~~~~~~

Whatever fails, the golden image stays in charge, because the record was
erased before the first image byte changed and is written only after every
page has been read back. You recover by running the whole sequence again
from the first line.

.. table:: Failures of a step

   ==========================================  ==============================================
   What you see                                Meaning
   ==========================================  ==============================================
   Refused set after a program or erase        The address is below FLASH_BOUNDARY or in the
                                               jump table block, or the command was written
                                               while the writer was busy or a reload pulse
                                               ran
   Refused set after any other command         The opcode is not one that the writer accepts
   FLASH_BOUNDARY or identification differ     Another card build or another flash part. Do
                                               not go on
   The flash stays busy                        The flash is not responding or has failed
   A verify word differs                       The page did not program. Run the sequence
                                               again, which erases the block first
   FLASH_RELOAD refused after the key          The flash was not seen idle, or the writer
                                               was busy. Run the Reload step again
   The card answers after the key, with        The pulse ended without a reconfiguration.
   FLASH_RELOAD bit 3 set                      ``reload_n`` is not wired to PROGRAMN
   The memory domain was reset, or the card    The writer is idle from the first clock after
   lost power, during the update               the reset and FLASH_ADDRESS is zero. Any
                                               command cut short never changes the flash
   ==========================================  ==============================================

Note that a reset of the memory domain can arrive while the flash is still
erasing or programming. The flash then finishes on its own, and every
command except read status is ignored until it does, which is why every
sequence starts with a ``ready`` step.

Verification
------------

``make flash-test`` builds the testbench in Verilator and runs the flash
writer (``flash_writer``, with its product parameters) through its register
ports against a flash model and a model of the configuration logic. The flash
model keeps its data, reports write-in-progress for 20 us after a page program
and 100 to 300 us after an erase, ignores every command but read status while
busy, and acts on a program or erase only when the select rises at a byte
boundary. The testbench checks that no protected byte changes, and that the
flash model saw no command while busy, no unknown opcode and no select with
the clock high.

The configuration model is a testbench model of the assumed ECP5 behaviour
above, not of the device. It holds the memory domain in reset and owns the
flash pins while it loads. It reads the flash with the read command (0x03) at
100 MHz on the same pins, so a read while the flash is busy returns nothing.
It takes a PROGRAMN low of at least 1 us. It reads a real bitstream as the
update tool does (section "Bitstream checks"): the preamble within 1,024
bytes, the IDCODE, every CRC-16, the compressed frames, control register 0
and the boot address bits. It then loads from the boot address of the
running image and falls back through the jump table. It signs what it loaded
with a CRC-32 from the preamble to program DONE, which the testbench compares
with the file.

The CI run uses small inputs. The golden image is a real ``ecppack`` bitstream
of a small design (``tests/cases/field_update_blink.sv``), placed and routed
in the run and packed with boot address 0x810000, so every power-on reads
280,428 bytes. The two update images of 9,001 and 66,000 bytes are written by
``tb/unit/flash/make_test_image.py`` in the same format with fewer frames (99
and 741), and the model and the tool accept them only with their short-image
switches (``+short_images``, ``--short``). ``make flash-image-test`` runs the
flash image check of section "Building the images" on the small design with
its four planted faults.

``make release-field-update`` runs the same testbench on the release's own
images, outside CI. The host writes ``update.bit`` through the writer onto one
of two flashes. In the first five cases the flash starts as the factory
contents of the golden image, and after every complete update the whole flash
is compared byte for byte with ``flash.bin``. In the five ``over`` cases it
starts as ``field.bin``, a card that holds release 1.1 (``previous.bit``) and
its boot record, and the testbench first runs the boot check of release 1.1
from the golden image and checks that release 1.1 loads. The update then runs
from release 1.1, and the whole flash is compared with ``field_updated.bin``.
The testbench protects only the golden area and the jump table block, so the
update may change every byte of release 1.1. The cases run as ten
simulations, three at a time:

.. table:: Field update cases on the release images

   ==============  ======================================================================
   Case            Tests
   ==============  ======================================================================
   complete        Complete update, reload from the second image, reload refused during
                   an erase and a page program and taken once idle, corrupted image,
                   retry
   erase           Memory reset 800 clocks into the third block erase, then a retry
   program         Memory reset 5,000 clocks into the 1,000th page program, then a retry
   record          Host stops before the boot record, then a retry
   reload          Host stops after the boot record, before the reload, then the boot
                   check
   over_complete   As complete, over release 1.1
   over_erase      As erase, over release 1.1
   over_program    As program, over release 1.1
   over_record     As record, over release 1.1
   over_reload     As reload, over release 1.1
   ==============  ======================================================================

.. table:: Field update tests (run record "Field update runs")

   ================================================  ============================================  ======
   Test                                              Checks                                        Result
   ================================================  ============================================  ======
   Boundary register                                 FLASH_BOUNDARY reads 0x800000                 pass
   Power-on boots the golden image                   Golden image loaded, boot address 0x810000,   pass
                                                     FLASH_RELOAD reads 0
   Card from the field boots release 1.1             Valid record of release 1.1, image bytes      pass
                                                     equal to ``previous.bit``, the boot check
                                                     starts it (signature of the file), which
                                                     points back at 0. Over cases only
   Jump table block refused                          Program at 0xFF0000, 0xFFFF00 and 0xFFFFFF,   pass
                                                     erase 4 KB, 32 KB and 64 KB in the block,
                                                     each behind a write enable: refused, never
                                                     selected. 0xFEFF00 is still accepted
   Reload key refused                                Before a status read, wrong key, during an    pass
                                                     erase, while a read runs: refused, no pulse
   Reload pulse that the device does not answer      Pulse of exactly 1,250 clocks, commands       pass
                                                     refused during it, bit 3 set after it
   Complete update                                   Image bytes, valid record, reload boots the   pass
                                                     second image (signature of the file), which
                                                     points back at 0, whole flash equal to
                                                     ``flash.bin`` or, over release 1.1, to
                                                     ``field_updated.bin`` on the release images.
                                                     Over release 1.1 the reload at the end runs
                                                     from release 1.1 and loads the golden image,
                                                     and the boot check then starts the update
   Reload from the second image                      Golden image loaded without the jump table    pass
   Reload refused while the flash is busy            Key refused during a block erase and during   pass
                                                     a page program, no pulse, then taken after
                                                     a status read, second image loaded
   Memory reset while image B is programmed          Reset 5,000 clocks into the 20th page,        pass
                                                     writer idle and a command taken in the
                                                     first clock after the reset, no valid
                                                     record, golden intact
   Host stops while image A is erased                No valid record, golden intact                pass
   Memory reset while a block erase runs             Flash still busy after the reset, the boot    pass
                                                     check waits for it
   Memory reset while the boot record is programmed  Image complete but no valid record            pass
   Host stops before the boot record                 Image complete, no valid record               pass
   After each interruption                           Boot check stops without a reload, power      pass
                                                     cycle loads the golden image, a forced
                                                     reload falls back through the jump table
                                                     (or boots the complete image of the last
                                                     two cases)
   Retry after each interruption                     Complete update as above, through the golden  pass
                                                     image when the second image ran
   Host stops after the boot record                  Valid record, no reload, power cycle loads    pass
                                                     the golden image, the boot check then
                                                     starts the second image
   Corrupted image                                   One flash bit inverted: the boot check        pass
                                                     stops, a forced reload fails a frame CRC-16
                                                     and falls back to the golden image
   Power cycle and boot check                        Golden image at power-on, the boot check      pass
                                                     starts the second image
   Golden area refused                               Program and erase at 0x7FFF00, 0x7FFFFF,      pass
                                                     0x7F8000 and 0, chip erase and status
                                                     writes, each behind a write enable: refused,
                                                     never selected, golden intact
   Command and address written while busy            Second command refused, address kept          pass
   ================================================  ============================================  ======

``make flash-test-planted`` plants six faults in copies and checks that each
one is caught by its named test: the golden guard removed from the writer
(golden area refused), the jump table guard removed (jump table block
refused), the flash idle condition removed from the key (reload key refused),
the busy refusal removed (command and address written while busy), the boot
record written before the image in the update tool (memory reset while image
B is programmed), and the CRC-16 check removed from the configuration model
(corrupted image).

Not covered: the register bus and the bridge in front of the writer, the
``reload_n`` pad and its I/O register (checked only for a known level in the
four-state run of the card), the real ECP5 configuration logic, the meaning
of any configuration bit other than the boot address, the delay of the SPI
clock through ``USRMCLK`` and the board, the flash's real timing, flashes with
4-byte addresses, a power loss in the middle of a page program, and any test
on hardware. The testbench runs the flash writer of this release whichever
image the configuration model has loaded. Release 1.1 has the same writer
source, while the writer of the golden image (release 1.0) registers its
opcode flags at another point and is not simulated.
