Host interface and register map
===============================

The host reaches the card through a 16-bit synchronous FIFO bridge of the
FT600 class. You send packets (see "Host bridge and import" in the
specification) and the card answers register reads with packets of its own.
The bridge FIFO interface runs on ``clk_bridge`` and passes every received
word through a dual-clock FIFO to the packet decoder on ``clk_memory``. The
decoder hands memory words to the import DMA, which forms host write bursts
of at most 32 words for the scheduler, and it hands register accesses to the
register bus. Register answers go back to the bridge through a second
dual-clock FIFO.

Each received word passes two registers on ``clk_memory`` between the receive
FIFO and the decoder. In the routed card the decoder has been placed up to
50 columns from the FIFO's block RAMs, so one register is placed at each end,
and each has a skid register. The ready signal that crosses the distance is then a flop, and
the decoder's own ready drives only the register beside it. That register also
holds the header fields of the word decoded as flags (register write, bus
read, unmapped read, memory write, malformed header, zero word count, valid
high address half), so the decoder chooses its next packet state from flags.

Registers hold 32 bits, and a register address counts registers, not bytes.
The packet header carries 12 address bits, and the register bus decodes the
low 10. A write to an address from 0x400 to 0xFFF is ignored and a read
returns zero.

Bridge bus
----------

The bus follows the 245 synchronous FIFO mode of the FT600. The figures below
are assumed from the FT600 data sheet ("245 Synchronous FIFO Interface" timing)
and must be checked against the part that you fit. Every bridge pin is
registered in its I/O cell, and the top level adds a fabric stage behind each
input register, so the card sees the outcome of each strobe three bridge
clocks after its own logic issues it.

.. table:: Bus cycles as the card drives them

   ============  ==============================================================
   Transfer      Rule
   ============  ==============================================================
   Read          OE_N goes low one clock before RD_N. A word moves at every
                 rising edge at which RD_N and RXF_N are both low. The card
                 stops reading when fewer than 8 words are free in its receive
                 FIFO of 4,096 words, and after 64 words when an answer waits.
   Write         A word moves at every rising edge at which WR_N and TXE_N are
                 both low. The card pulses WR_N for one clock and waits for the
                 outcome before the next word, so answers leave at one word in
                 six clocks and a refused word is never overtaken.
   Turnaround    After OE_N goes high the card waits four clocks before it
                 drives the bus. After it stops driving it waits one clock
                 before OE_N goes low.
   RESET_N       Held high. The bridge chip stops its clock in reset, and the
                 bridge domain of the card runs from that clock. The bridge
                 must hold RXF_N and TXE_N high while its clock is stopped.
   ============  ==============================================================

.. table:: Bus timing budget at 100 MHz (all bridge figures assumed)

   ====================================================  =====  =====================
   Figure                                                Value  Source
   ====================================================  =====  =====================
   Clock period                                          10 ns  bridge clock, 100 MHz
   Bridge clock to RXF_N, TXE_N, DATA and BE, maximum    7 ns   assumed
   Bridge clock to RXF_N, TXE_N, DATA and BE, minimum    1 ns   assumed
   Setup of DATA, BE, WR_N, RD_N and OE_N at the bridge  1 ns   assumed
   Hold at the bridge                                    0 ns   assumed
   Board delay, each way                                 1 ns   assumed
   Left for the card's input register setup              2 ns   10 - 7 - 1
   Left for the card's output clock to pad               8 ns   10 - 1 - 1
   ====================================================  =====  =====================

The input margin of 2 ns holds only because the bridge PLL cancels the clock
insertion delay. The routed clock-to-pad and input setup of the I/O registers
have not yet been checked against these two margins.

Host write rate
---------------

While the host has words waiting, the card takes one at every bridge clock,
so memory writes can use the whole 200 MB/s of the bus. A line at 59.94 fields
lasts 2,966 bridge clocks, which is 494.3 memory words of six bus words. In
write packets of 256 memory words, 3 of every 1,539 bus words are headers, so
the bus carries 493.4 memory words a line. A testbench that keeps the bridge
full must see the card take at least 492 memory words a line, which leaves
1.4 words a line for the start and end of its measurement.

The scheduler takes a host burst only when no row fetch is ready. At every
field start it fetches the index and the first two rows of all twelve lanes,
and host bursts wait until that is done. The longest such wait in the
top-level testbench was 6,787 memory clocks (54.3 us), with four raw players
and every row crossing a page in one bank (run record "Host write rate
runs"). The bus brings 5,430 words in that
time. The import DMA holds 511 memory words (3,066 bus words), and the
receive FIFO takes words until 8 of its 4,096 places are left, so the card
stores 7,154 bus words before it stops reading. That covers 71.5 us of host
writes at 200 MB/s, 32% more than the longest wait.

A receive FIFO of 512 words covered only 35.7 us. The card then stopped
reading at every field start, for 5,928 bridge clocks over the three field
starts of the testbench's measurement. In the testbench's fields of 4 active
lines that cost 2.5% of the bus, and in a field of 540 lines it would cost
about 0.1%.

Register map
------------

.. table:: Registers

   =========  ==================  ======  ======  ============  =================================================
   Address    Name                Access  Bits    Reset         Meaning
   =========  ==================  ======  ======  ============  =================================================
   0x000      IDENTIFICATION      R       31:0    0x434C5053    Constant ("CLPS")
   0x001      VERSION             R       31:0    0x00010002    Major version in 31:16, minor in 15:0.
                                                                0x00010002 in the update image of release
                                                                1.2, 0x00010000 in the golden image
   0x002      STATUS              R       31:0    see below     Card status
   0x003      STICKY_CLEAR        W       31:0    0             Clears sticky flags (see below), reads zero
   0x004      CONTROL             RW      0       0             Background enable (staged)
   0x005      OUTPUT_SELECT       RW      1:0     0             Player on clean output 1 (staged)
                                          5:4     1             Player on clean output 2 (staged)
   0x006      GENLOCK             R       15:0    0             VCXO steering value
                                          31:16   0             Clock-pair phase from the genlock loop
   0x007      IMPORT_WORDS        R       31:0    0             Memory words taken by the scheduler, wraps
   0x008      IMPORT_PENDING      R       15:0    0             Host write bursts accepted and not yet complete
   0x009      RESET_REQUEST       W       3:0     0             One-clock reset of a clock domain: bit 0 pixel,
                                                                1 memory, 2 decode, 3 bridge
   0x00A      SETTINGS_COMMIT     W       0       0             Write 1 to commit the staged keyer settings and
                                                                release the held commands
                                  R       0       0             Commit pending
                                          15:8    0             Commits applied by the pixel path, modulo 256
   0x00B      LINK_CHECKS         R       15:0    0             Failed line checks, saturating
                                          31:16   0             Parity errors, saturating
   0x00C      LINK_TIMING         R       15:0    0             Lines with a bad timing word, saturating
                                          31:16   0             Link losses, saturating
   0x00D      LINK_TRAINING       R       15:0    0             Failed training attempts, saturating
                                          31:16   0             Re-phases onto the input, saturating
   0x00E      LINK_COUNT_CLEAR    W       0       0             Write 1 to clear all six link counts
   0x010+16p  CLIP_ADDRESS        RW      23:0    0             Even-word address of the clip descriptor of
                                                                player p (0 to 3)
   0x011+16p  COMMAND             RW      2:0     0             Command of player p: 1 cue, 2 play, 3 loop,
                                                                4 still, 5 stop. Reads the last accepted command.
                                                                Other values are ignored.
                                          3       0             Write 1 to hold the command for the next commit.
                                                                Reads 1 while a held command waits.
   0x012+16p  STATE               R       2:0     0             Player state from the scheduler
                                          31:16   0             Current field of the clip
   0x013+16p  UNDERRUN_COUNT      R       15:0    0             Lane underruns of player p
   0x014+16p  LEAST_SLACK         R       15:0    0x7FFF        Least slack of player p since the last read, signed
   0x015+16p  KEY_CLIP            RW      9:0     0             Key clip C (staged)
   0x016+16p  KEY_GAIN            RW      11:0    256           Key gain G, 256 is unity (staged)
   0x017+16p  OPACITY             RW      10:0    1024          Opacity O, 1024 is unity (staged)
   0x018+16p  LAYER_ENABLE        RW      0       0             Layer p enable (staged)
   0x019+16p  KEY_SOURCE          RW      0       0             Key source of layer p: 0 stored key lane,
                                                                1 chroma key (staged)
   0x01A+16p  KEY_COLOUR          RW      9:0     167           Key colour Cb0 of layer p (staged)
                                          25:16   105           Key colour Cr0 of layer p (staged)
   0x100      FLASH_COMMAND       RW      see     0             Flash writer command and status
                                          below
   0x101      FLASH_ADDRESS       RW      23:0    0             Flash byte address
   0x102      FLASH_BOUNDARY      R       23:0    0x800000      First byte above the golden image
   0x103      FLASH_RELOAD        RW      see     0             Reload key and pulse status
                                          below
   0x140+i    FLASH_PAGE          RW      31:0    undefined     Page buffer bytes 4i to 4i+3, byte 4i in 7:0
   =========  ==================  ======  ======  ============  =================================================

Every address that the table does not name reads zero and ignores writes.
Bits that a register does not name read zero.

.. table:: STATUS (0x002)

   ======  ====================  =============================================================
   Bit     Name                  Meaning
   ======  ====================  =============================================================
   0       link locked           The input link is trained and its timing words pass
   1       link present          The clock pair toggles
   2       rate                  1 for 59.94 fields, 0 for 50
   3       holdover              Genlock holds the VCXO steering at its last value
   4       training failed       The last training attempt failed
   5       import lost           Sticky. Set at power-on and by every reset of either side of
                                 the bridge-to-memory crossing
   6       cue refused           Sticky. A cue arrived while bit 5 was set
   7       protocol error        Sticky. An unknown header or a malformed packet was seen
   8       memory ready          The SDRAM controller has finished its power-up sequence
   9       SCLK phase aligned    The left SCLK is at its specified phase to the pixel clock
   10      genlock locked        The genlock loop is locked
   11      rate unsupported      The input link's frequency class and line length are not a
                                 supported rate. Cleared by a supported decision or when the
                                 clock pair is absent
   12      rate unsupported      Sticky. Set while the memory copy of bit 11 is set, cleared by
           seen                  STICKY_CLEAR bit 12 and by a memory-domain reset
   23:16   loss count            Incremented by every loss that sets bit 5, zero at power-on
   ======  ====================  =============================================================

Bits 0 to 4 and 9 to 11 come from the pixel domain through a holding register
and reach the memory domain within about ten clocks. Bits 5, 6, 8, 12 and the
loss count are in the memory domain and are current.

.. table:: STICKY_CLEAR (0x003)

   ======  ==============================================================================
   Bits    Effect of a write
   ======  ==============================================================================
   5       Clears import lost and cue refused, only when bits 23:16 equal the loss count
   7       Clears protocol error
   12      Clears rate unsupported seen. While bit 11 is set, bit 12 is set again at once
   23:16   Loss count that you read from STATUS
   ======  ==============================================================================

The import-lost flag and the loss count are reset only at power-on. A reset
of the memory domain sets the flag and increments the count like any other
loss. The refused-cue and protocol-error flags return to zero with a memory
reset.

Link counts
-----------

The receiver counts what it sees on the input link in six counts of 16 bits.
Each count saturates at 65,535 and never wraps. The counts are kept in the
pixel domain beside ``link_rx``, where each event is a pulse of one pixel
clock, and they reach the memory domain in the pixel status holding register
with the other receiver status.

.. table:: Link counts

   ==============  =====  ===================================================  ================
   Register        Bits   One count for each                                   Counted
   ==============  =====  ===================================================  ================
   LINK_CHECKS     15:0   Line whose check word differs from the CRC of the    Valid words
                          line before
   LINK_CHECKS     31:16  Word with bad parity among the EAV, line number,     Valid words
                          line check, SAV and active words
   LINK_TIMING     15:0   Line with a bad EAV, line number or SAV              Valid words
   LINK_TIMING     31:16  Declared loss of a locked link, of the clock or the  At the loss
                          data, for any cause
   LINK_TRAINING   15:0   Setting of the training-failed bit (STATUS bit 4),   In training
                          also when it was already set
   LINK_TRAINING   31:16  Re-phase of the raster onto the input                At the re-phase
   ==============  =====  ===================================================  ================

"Valid words" means words that the receiver marks valid, which it does only
in its locked state and only for a word in which the clock pair toggled and
also in the next word. A parity error counts when its word is valid, a failed
line check when the check word is valid, and a bad timing word when the EAV,
the line number word and the SAV of the line are all valid. A line that is
bad in more than one way counts once in each count that it meets, and a line with one flipped bit in an active word
counts one parity error and one failed line check, the latter in the next
line. The causes of a loss are the clock check, three bad lines in a row, the
loss of phase lock, the follower's range and jump rules and a change of rate.
A failed attempt counts once whatever its cause, including a rate decision
that does not come within 4 ms. A line check that finds the raster in step
is not a re-phase, and neither is the restart of the raster after a
pixel-domain reset.

When the clock pair stops, the receiver declares the clock lost within 128
pixel clocks. The word with the last edge and every word after it are not
valid, so between the clock pair stopping and the declared loss LINK_CHECKS
(both counts) and LINK_TIMING 15:0 gain nothing, LINK_TIMING 31:16 gains
exactly one, and LINK_TRAINING is unchanged. When the data pairs fail while
the clock pair runs, every word stays valid, and each bad word and bad line
counts until the loss after the third bad line.

.. table:: Link counts by state

   =============================  ============================================================
   State                          What the counts do
   =============================  ============================================================
   Locked                         Line checks, parity and timing count their events
   At a loss                      Link losses counts one. The bad lines that led to a loss of
                                  the data have each been counted as they ended, and no line
                                  after the loss counts
   Holdover and training          Only failed training attempts count, once every failed
                                  attempt. A link that stays qualified and does not train
                                  fails every 4 to 6 ms
   Clock pair absent              Nothing counts. The rate-unsupported bit clears, and STATUS
                                  bit 12 keeps what it saw
   Re-phase after a lock          Re-phases counts one if the raster moves
   =============================  ============================================================

.. table:: Link counts at each reset

   ======================  ===================================================================
   Reset                   Effect
   ======================  ===================================================================
   Pixel domain            All six counts are zero, because they are pixel state
   Memory domain           The counts are never cleared. Their memory copy reads zero until
                           the first status transfer after the reset and then reads the kept
                           counts. A clear written before the reset is still carried out.
                           STATUS bit 12 is cleared
   Decode domain, bridge   No effect
   ======================  ===================================================================

A write of 1 to LINK_COUNT_CLEAR bit 0 toggles a request that is synchronized
into the pixel domain, where all six counts are cleared in one pixel clock. An
event in that clock is counted after the clear, so its count reads one. A
write with bit 0 clear does nothing. A read returns the counts as they stood
in the pixel domain no more than 32 memory clocks before the read, so a read
that follows the clear by at least 32 memory clocks returns no event from
before the clear. The request keeps its level through a memory-domain reset,
so that reset neither drops a clear nor makes one.

A pixel-domain reset clears the counts in the pixel domain at once, and its
synchronized copy clears the memory copy of the counts within three memory
clocks. A read in those three clocks can return the counts from before the
reset, and every later read during the reset returns zero in all six counts.
After the reset the counts stay zero until the clock pair has qualified again
(2 ms), so every read in the first 32 memory clocks after the reset ends also
returns zero. A clear written during a pixel-domain reset or in the 2 ms after
it finds the counts at zero, so its outcome is the same whether it is carried
out then or not.

STATUS bit 12 is memory-domain state. It is set in every memory clock in which
the memory copy of bit 11 is set, so a host that polls a flapping link still
sees an unsupported rate that came and went between two reads. It is cleared
by a write of STICKY_CLEAR with bit 12 set and by a memory-domain reset, and
it is set again at once while bit 11 stays set. The golden image has neither
the counts nor bit 12, so they read zero there.

A damaged line can reach the program before the loss. The check word of a
line covers the active words of the line before it, so a fault that spares
the timing words, such as a data pair slipped by one bit, is first seen in
the line after it, and the data is declared lost at the end of the third bad
line. The active words from the fault to the end of that third line, at most
the rest of the line in which the fault came and the three lines after it
(7,680 words), go on air before the background turns black. For a slip in
line n the check words of lines n+1, n+2 and n+3 fail, so LINK_CHECKS 15:0
counts 3, and the loss is declared at the end of line n+3. The damage to the
active words of line n+3 is never checked, because the check word of line
n+4 comes after the loss. A jump of the phase error between two line
averages, or a data tap out of range, is declared in the move window of a
line, before its active words. A phase step of the input can damage the
rest of its own line and, when it is shared between two averages, the next
line, as "Data tap follower" in :doc:`genlock` gives.

Player commands and settings
----------------------------

A write to COMMAND with bit 3 clear sends the command and the current
CLIP_ADDRESS of that player to the scheduler in the next memory clock. With
bit 3 set the command and the address are held in the register bus until the
next commit. A command takes effect at a field boundary, and the keyer
settings (KEY_CLIP, KEY_GAIN, OPACITY, LAYER_ENABLE, KEY_SOURCE, KEY_COLOUR,
CONTROL and OUTPUT_SELECT) take effect only through a commit, as given in "Player
control" and "Settings commit" in the specification, which also gives the
guard window and the read-back of SETTINGS_COMMIT. While the import-lost flag
is set, a cue is dropped and sets the cue-refused flag. The other commands
are accepted, so you can stop a player while you recover.

To change several layers and players at one boundary:

#. Write the keyer settings that change (they are staged).
#. Write CLIP_ADDRESS where a cue follows, and the commands with bit 3 set.
#. Write SETTINGS_COMMIT with bit 0 set.
#. Read SETTINGS_COMMIT until bit 0 is clear, before you stage the next
   change.

The register bus keeps the staged set, the committed set and the held
commands in the memory domain. At each field boundary that the scheduler
takes, the pixel path captures the committed set in the memory domain and
sends it to the pixel domain through a holding register and a toggle
handshake, with the count of the commits it carries. The pixel path applies
the set when it arrives and returns the count through the pixel status.

.. table:: Committed keyer set

   ==============  ===========  ======
   Setting         Bits a copy  Total
   ==============  ===========  ======
   KEY_CLIP        10           40
   KEY_GAIN        12           48
   OPACITY         11           44
   LAYER_ENABLE    1            4
   KEY_SOURCE      1            4
   KEY_COLOUR      20           80
   CONTROL         1            1
   OUTPUT_SELECT   4            4
   All                          225
   ==============  ===========  ======

The first six settings have one copy a layer. KEY_SOURCE and KEY_COLOUR are
new in release 1.1 and add 21 bits a layer to the 141 bits of release 1.0.
The holding register that takes the set into the pixel domain is wider than
the set. It carries 249 bits: the 225 setting bits, four more bits of each
gain (the layers take KEY_GAIN zero-extended to 16 bits) and the 8-bit count
of the commits that the set carries. Release 1.0 crossed 165 bits in the same
way. A crossing check or a routed-delay bound must cover all 249.
The golden image (release 1.0) has no such registers. There they read zero
and ignore writes, so read VERSION before you select the chroma key.

Flash writer
------------

The flash writer is an SPI master on the configuration flash. It decodes each
register write from the address and data that the packet decoder holds in the
clock before the write strobe, so the decode is off the path from the decoder.
Its clock leaves through the ECP5 ``USRMCLK`` primitive on the configuration
clock pin, and chip select, data in and data out use the bank 8 configuration
pins. The SPI clock
is the memory clock divided by 8 (15.6 MHz), in mode 0, most significant bit
first.

.. table:: FLASH_COMMAND (0x100)

   ======  ======  ==============================================================
   Bits    Access  Meaning
   ======  ======  ==============================================================
   7:0     W       Opcode. A write starts the command.
   24:16   RW      Data length in bytes, 0 to 256 (larger values are taken and read back as 256)
   0       R       Busy
   1       R       Refused: the last command written was refused
   15:8    R       Opcode of the last command
   ======  ======  ==============================================================

A write to FLASH_ADDRESS while the writer is busy is ignored.

The opcode alone decides the phases of a command, so a host error cannot send
an address where data was expected.

.. table:: Opcodes

   ======  ====================  ==========  =================================================
   Opcode  Command               Address     Data
   ======  ====================  ==========  =================================================
   0x03    Read                  yes         length bytes into the page buffer
   0x05    Read status           no          length bytes into the page buffer
   0x9F    Read identification   no          length bytes into the page buffer
   0x06    Write enable          no          none
   0x04    Write disable         no          none
   0xAB    Release power-down    no          none
   0x02    Page program          yes         length bytes from the page buffer
   0x20    Erase 4 KB sector     yes         none
   0x52    Erase 32 KB block     yes         none
   0xD8    Erase 64 KB block     yes         none
   ======  ====================  ==========  =================================================

The golden image occupies the flash below FLASH_BOUNDARY (the lower half of a
128 Mbit part), and the jump table block is the last 64 KB (0xFF0000 and
above). A page program or erase whose address is below the boundary or inside
the jump table block is refused, and so is every opcode that the table does
not list, including chip erase and the status register write. A refused
command sets the refused bit and never selects the flash. Because both limits
are multiples of 64 KB and a page program wraps inside its 256-byte page, an
accepted command cannot change a protected byte.

To write a page, load FLASH_PAGE, write FLASH_ADDRESS, send 0x06 and then
0x02 with the length, and poll 0x05 until the flash reports that it is no
longer busy. Wait for the busy bit of FLASH_COMMAND to clear before every new
command. A command written while the writer is busy is refused, a page write
while it is busy is ignored, and a page read while it is busy returns
undefined data.

.. table:: FLASH_RELOAD (0x103)

   ======  ======  ==============================================================
   Bits    Access  Meaning
   ======  ======  ==============================================================
   31:0    W       Reload key 0x424F4F54. Starts the pulse on ``reload_n`` when
                   it is taken
   0       R       Pulse running (``reload_n`` low)
   1       R       Refused: the last write to FLASH_RELOAD was not taken
   2       R       Flash idle: a status read has shown write-in-progress clear
                   since the last program or erase and since reset
   3       R       Pulse ended: a pulse ran its full length without a
                   reconfiguration
   ======  ======  ==============================================================

The key is taken only when the writer is not busy, no pulse runs and bit 2 is
set. Any other value, and the key at any other time, sets bit 1 and leaves the
pin high. A taken key clears bit 1 and drives ``reload_n`` low for 1,250
memory clocks (10 us). The writer clears bit 2 when it starts a page program
or an erase, and sets it from the first data byte of a read status (0x05) whose
bit 0 is clear. While the pulse runs, every FLASH_COMMAND write is refused. A
memory-domain reset ends the pulse and clears every bit. The boot path that
uses the pulse is described in "Field update", section "Boot path".

Clock crossings
---------------

.. table:: Crossings in the bridge units

   ===========================  ======================  ==================================================
   Transfer                     From, to                Method
   ===========================  ======================  ==================================================
   Received words               bridge, memory          ``async_fifo`` of 4,096 words of 20 bits
   Answer words                 memory, bridge          ``async_fifo`` of 16 words of 16 bits
   Reset of either side         bridge and memory,      Asserted at once, released after two clocks of
                                both                    each side, and a synchronous flush level of four
                                                        memory clocks for the decoder and the import DMA
   Keyer settings (249 bits)    memory, pixel           Holding register, toggle request through three
                                                        flops, acknowledge through two
   Pixel status (47 bits)       pixel, memory           Holding register, toggle request and acknowledge
                                                        through three flops each
   Pixel reset                  pixel, memory           Two-flop synchronizer of the reset level, whose
                                                        falling edge starts a resend of the settings
   ===========================  ======================  ==================================================

A holding register is stable for at least two clocks of the receiving domain
before the receiving side samples it, so the routed delay from each holding
register to its capture register must stay below two periods of the
receiving clock (26.9 ns into the pixel domain, 16 ns into the memory
domain). Flash data in is sampled by one register on the memory clock, half
an SPI clock after the flash drives it, because the SPI clock is made from
the memory clock.

Recovering from a loss
----------------------

After a loss the packet decoder drops every word until it sees the
resynchronization packet, because it no longer knows where a packet begins.
Register reads are answered only after that packet, so you recover as
follows:

#. Send a resynchronization packet and read STATUS.
#. If bit 5 is set, reload every word that you wrote since your last clear.
#. Write STICKY_CLEAR with bit 5 and the loss count that you read.
#. Cue again.

The clear is a register write, so it waits behind the reloaded words. If
another loss happens on the way, the count has moved on and the clear is
ignored.

The drop ends at the first pair 0xF5A5 0xC3C3 of whole words. Because the
host stuffs every 0xF5A5 inside a packet (see "Packet decoding"), that pair
is always a real resynchronization packet, even when the drop begins in the
middle of a memory write.

When requests meet
------------------

The decoder takes packets strictly in stream order, one at a time.

.. table:: Outcomes

   ==================================================  ==============================================================
   Requests                                            Outcome
   ==================================================  ==============================================================
   Two writes to one register                          The later write wins.
   Two commits before one boundary                     The later keyer set wins. The held commands of both are
                                                       released and combine like two command writes.
   A commit and a field boundary                       As given in "Settings commit" in the specification: at
                                                       the next boundary outside the guard window, at the one
                                                       after inside it.
   A held and a direct command to one player           The held command reaches the scheduler when the commit is
                                                       performed, after every direct command written before that,
                                                       including one written in the guard window's last three
                                                       clocks. Direct commands keep the order of their writes.
   A write, then a read of the same register           The read returns the new value, and a read of STATUS shows
                                                       the effect of a clear. For a keyer setting the read returns
                                                       the staged value, which reaches the pixel path only through
                                                       a commit.
   A read, then a write of the same register           The read returns the old value.
   A register write behind memory writes               Held until IMPORT_PENDING is zero and every earlier word has
                                                       been taken by the scheduler. Every packet behind it waits too.
   A register read behind memory writes                Not held. To learn that the writes are complete, write any
                                                       register (CONTROL with its own value, for example) and read
                                                       behind it.
   A cue and a field boundary                          As given in "Player control" in the specification.
   A cue while import lost is set                      Dropped, cue refused is set.
   A cue held behind memory writes when a loss         Refused, because the flag is set before the held write
   happens                                             is performed.
   A clear and a new loss in the same clock            The flag stays set.
   A clear of protocol error and a new error in the    The flag stays set.
   same clock
   A clear with an old loss count                      Ignored.
   A resynchronization inside a register write         The write is not performed, protocol error is set, and the
                                                       next word is a header.
   A resynchronization inside a memory write           The memory words completed before it are written, the rest is
                                                       not, protocol error is set, and the next word is a header.
   A partial word inside a register write              The write is not performed, protocol error is set, and the
                                                       decoder drops words up to the next resynchronization packet.
   A partial word inside a memory write                The memory words completed before it are written, the rest is
                                                       not, protocol error is set, and the decoder drops words up to
                                                       the next resynchronization packet.
   A stuffed 0xF5A5 in memory write data or address    Taken as data. The stuffing word is not counted.
   A host read and a host write of one memory word     Not ordered, as given in "Clip memory" in the specification.
   while a clip plays
   Two flash commands                                  The second is refused unless the first has finished.
   The reload key and a flash command                  The key is refused while a command runs, and a command is
                                                       refused while the pulse runs.
   The reload key and a program or erase in the flash  The key is refused until a status read shows the flash idle.
   ==================================================  ==============================================================

Packet decoding
---------------

The decoder reads the first word that it takes after a packet as the next
header. Every word after a header up to the end of its packet is a packet
word (register write data, memory write address or memory write data). The
host must follow each packet word that equals 0xF5A5 with the stuffing word
0x0000. The decoder then treats the 0xF5A5 as data and drops the 0x0000, so
the stuffing word is never counted and never written.

.. table:: Decoding of 0xF5A5 by position

   =====================  ==================  ==============================================================
   Position of 0xF5A5     Word that follows   Outcome
   =====================  ==================  ==============================================================
   Packet word            0x0000              0xF5A5 is data. The 0x0000 is dropped.
   Packet word            0xC3C3              Resynchronization inside a packet. The packet is abandoned,
                                              the protocol-error flag is set, and the next word is a header.
   Packet word            any other word      Malformed
   Header                 0xC3C3              Resynchronization packet. No flag is set.
   Header                 any other word      Malformed
   Discarded word         0xC3C3              The discard ends, and the next word is a header. No further
                                              flag is set.
   =====================  ==================  ==============================================================

Only a whole word, with both byte enables set, counts as 0xF5A5, 0x0000 or
0xC3C3 in this table.

A packet abandoned by a resynchronization keeps only what it has already
done. A register write inside it is not performed. In a memory write, every
memory word whose six parts arrived before the 0xF5A5 is written, and the
rest of the packet is not. The import DMA closes its open burst at that
point, so no word of a later packet joins it. A memory word of which the
0xF5A5 itself would have been the sixth part is not written, because the
decoder knows that the 0xF5A5 was data only when the 0x0000 arrives.

Each of the following is malformed. It sets the protocol-error flag, and the
decoder then drops words until a resynchronization packet:

* a header other than 0x1RRR, 0x2RRR, 0x30LL and 0xF5A5;
* a memory-write header with bits 11:8 not zero;
* a memory-write address word with bits 15:9 not zero, after stuffing is
  removed;
* a 0xF5A5, as a header or as a packet word, followed by any word that the
  table does not name;
* any word whose byte enables are not both set, including a stuffing word.

A partial word is a word with one of its byte enables low. The bridge sends
one as the last word of a transfer with an odd number of bytes. Because the
decoder refuses it, a stream that has lost a byte is dropped up to the next
resynchronization rather than read with its bytes shifted.

The words that make a packet malformed are part of the discard. When the
word after a packet word 0xF5A5 is itself 0xF5A5, it can begin the
resynchronization packet that ends the discard (0xF5A5, 0xF5A5, 0xC3C3 ends
it at the 0xC3C3).

Verification
------------

The unit testbench (``make bridge-test``) runs the five units in Verilator
with a bridge chip model that stalls RXF_N and TXE_N at random, the pad
registers, a scheduler model on the host write port and an SPI flash model.
The scheduler model accepts up to four bursts before it pulls their data,
pulls each burst on consecutive clocks in the order it took them, and reports
completion after a random delay. The bench stuffs every packet that it
builds, checks every word that reaches the write port against the words that
the host sent, and checks at every fenced register write that every earlier
word is complete. The bench has 16 tests, the three protocol cases from
"Protocol models" among them. All 16 passed with the default seed and with
the seeds 1 to 12 (``+verilator+seed+N``) at the commit that added the test
of direct commands around a held commit.

.. table:: Unit tests

   ===============================================  ==============================================================
   Test                                             Checks
   ===============================================  ==============================================================
   Power-on access in the first cycle               Packets queued before the resets end are answered
   Register writes and reads                        Every register, unmapped addresses, staged settings kept off
                                                    the committed set until a commit, LEAST_SLACK read and its new
                                                    period, the pixel status
   Cue refused while import lost                    Refusal, a clear with the wrong count, recovery
   Memory writes reach the host write port intact   Lengths 1 to 256, address wrap, bursts of at most 32 words,
                                                    no gap inside a burst, IMPORT_WORDS, at least two bursts
                                                    taken before their data moves
   Register write held behind memory writes         Completion of every earlier word at each fenced write
   Unknown header and resynchronization             Unknown header, partial word, bad length field, split resync
   Stuffed words and resynchronization inside       0xF5A5 as register data, memory address and every part of a
   packets                                          memory word, a discard through stuffed data that holds
                                                    0xF5A5 0x0000 0xC3C3, a resync inside a register write and
                                                    inside a memory write (whole words kept, the cut word and the
                                                    rest dropped, the next packet at its own address, the fence
                                                    open), a marker followed by another marker or a plain word
   Memory reset in mid-traffic                      No burst from the dropped stream, recovery, cue after reload
   Bridge reset in mid-traffic                      Only words past the crossing are written, recovery
   Access in the first cycle after each reset       Bridge, memory and pixel resets, settings sent again
   Settings commit                                  Held commands combined and released (cue, then the mode a clock
                                                    later) with the address of their write, the committed set,
                                                    SETTINGS_COMMIT read-back, two commits held in the guard window
                                                    and performed after the boundary pulse, a direct command
                                                    sent out of the window's tail before the held commands, a
                                                    held cue refused while import is lost, both sets after a
                                                    memory reset
   Direct commands around a held commit             A commit held in the window with a held stop, a direct cue
                                                    written in each of the tail's three clocks and a direct loop
                                                    four clocks later, and a held cue and loop whose second
                                                    release meets a direct stop: the port order against the
                                                    write order, one command a clock, none in the latch clock,
                                                    and the scheduler's pending cue and mode
   PC1                                              Memory reset while words wait in the import DMA
   PC3                                              Clear with an old loss count after a memory reset
   PC4                                              Bridge reset while a cue waits at the fence
   Flash writer                                     Identification, program, read back, refusals, erase
   ===============================================  ==============================================================

``make bridge-test-planted`` plants eight faults in copies of the RTL, and
each is caught by its named test.

.. table:: Planted faults

   ========  ==================================================  ===============================================
   Fault     Plant                                               Caught by
   ========  ==================================================  ===============================================
   nofence   Register write not held at the fence                Register write held behind memory writes
   noepoch   Clear that ignores the loss count                   PC3
   noguard   Golden-image guard removed                          Flash writer
   noflush   Decoder ignores the crossing flush                  Bridge reset in mid-traffic
   nostuff   Decoder takes the stuffing word as data             Stuffed words and resynchronization inside
                                                                 packets
   noclose   Abandoned memory write leaves its burst open        Stuffed words and resynchronization inside
                                                                 packets
   oneburst  DMA offers a burst only when no data is owed        Memory writes reach the host write port intact
   nowindow  Guard window never open                             Settings commit, held commands and guard
                                                                 window
   ========  ==================================================  ===============================================

.. table:: Synthesis of each unit alone (``make bridge-synth``, Yosys 0.69, commit 98f4f94)

   ==============  =====  =====  =====  ===========  =====
   Unit            LUT4   CCU2C  FF     LUT RAM      EBR
   ==============  =====  =====  =====  ===========  =====
   bridge_fifo     282    56     448    4 DPR16X4    5
   packet_decoder  257    23     307    0            0
   register_bus    1,850  41     1,237  0            0
   import_dma      245    73     375    8 DPR16X4    3
   flash_writer    505    28     249    32 DPR16X4   0
   ==============  =====  =====  =====  ===========  =====

``make bridge-ooc`` places and routes each unit alone with nextpnr-ecp5
(``--out-of-context``, seed 1) on the LFE5U-85F, speed grade 8, with every
clock a third above its own (166.67 MHz for the memory clock, 133.33 MHz for
the bridge clock, 99 MHz for the pixel clock). It also places the bridge FIFO,
the packet decoder and the import DMA together (``bridge_memory_side``),
connected as in the core, because the decoder's ready, the received word and
the DMA's idle test run between them. The rows of the bridge FIFO, packet
decoder, register bus, import DMA and group come from commit 98f4f94, with the
second receive register stage (run J of the run record "Whole-card closure
runs"). The group misses its memory-clock target on the receive FIFO's block
RAM output (4.26 ns clock to output without its output register) and in the
import DMA's buffer, not in the decoder. The flash writer row comes from the
run with the reload register and the jump table guard (run record "Field
update runs"). Since commit 64da958 its MISO sample register is placed in its
I/O cell, which an out-of-context run cannot pack, so ``make bridge-ooc`` now
stops at the flash writer and the group is run on its own.

.. table:: Out-of-context maximum frequency (``make bridge-ooc``, seed 1)

   ==================  ==========  ===========  ==========
   Unit                Clock       Achieved     Target
   ==================  ==========  ===========  ==========
   bridge_fifo         clk_bridge  151.06 MHz   133.33 MHz
   bridge_fifo         clk_memory  172.00 MHz   166.67 MHz
   packet_decoder      clk_memory  207.21 MHz   166.67 MHz
   register_bus        clk_memory  179.82 MHz   166.67 MHz
   register_bus        clk_pixel   423.55 MHz   99 MHz
   import_dma          clk_memory  183.52 MHz   166.67 MHz
   flash_writer        clk_memory  167.59 MHz   166.67 MHz
   bridge_memory_side  clk_bridge  151.08 MHz   133.33 MHz
   bridge_memory_side  clk_memory  155.09 MHz   166.67 MHz, missed
   ==================  ==========  ===========  ==========

Out of context, nextpnr times no I/O and no path between two clocks. The
bridge_fifo figures include the two ``async_fifo`` crossings. Not yet run: the
units inside the top level, the bus timing budget against the routed I/O
registers, the bridge chip's own figures, and any test on hardware.
