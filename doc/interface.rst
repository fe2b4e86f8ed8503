Interface guide
===============

The card meets the outside world at four groups of pins: the LVDS links to and
from the mixer, three SDRAM channels, the host bridge and a few board signals.
This guide gives every top-level port and every register, and what you see on
them, so that you can verify the card from its pins. The formats behind the
words (clips, rows, link words, packets) are in :doc:`specification`.

The port list follows ``rtl/top.sv`` and the pin plan follows
``constraints/clipstore.lpf``. The behaviour below was written from the units
and their unit tests, and the top-level testbench has since checked it at the
pins for playback, the bridge, decode and memory resets and the link pull (run
records "Top-level testbench runs" and "Domain reset runs"), and every word
through a pixel-domain reset and its re-phase (run record "Re-phase runs").

Ports
-----

Every port has a pin and an I/O standard in the constraints. A differential
port is named by its true pin only, and its complement is the B pin of the same
pair. The clock column gives the clock that launches or captures the port in
the card.

.. list-table:: Top-level ports
   :header-rows: 1
   :widths: 20 6 6 8 18 14 28

   * - Port
     - Dir
     - Width
     - Bank
     - I/O standard
     - Clock
     - Meaning
   * - ``link_rx_clk``
     - in
     - 1
     - 7
     - LVDS, 100 ohm
     - left ECLK
     - Input link clock pair (genlock phase and word boundary)
   * - ``link_rx_data``
     - in
     - 4
     - 7
     - LVDS, 100 ohm
     - left ECLK
     - Input link data pairs
   * - ``program_tx_clk``
     - out
     - 1
     - 7
     - LVDS
     - left ECLK
     - Program link clock pair
   * - ``program_tx_data``
     - out
     - 4
     - 7
     - LVDS
     - left ECLK
     - Program link data pairs
   * - ``clean1_tx_clk``, ``clean2_tx_clk``
     - out
     - 1 each
     - 2
     - LVDS
     - right ECLK
     - Clean output clock pairs
   * - ``clean1_tx_data``, ``clean2_tx_data``
     - out
     - 4 each
     - 2
     - LVDS
     - right ECLK
     - Clean output data pairs
   * - ``vcxo_left``
     - in
     - 1
     - 7
     - LVCMOS25
     - reference
     - VCXO into the upper-left PLL (74.25 or 74.25/1.001 MHz)
   * - ``vcxo_right``
     - in
     - 1
     - 2
     - LVCMOS25
     - reference
     - The same VCXO into the upper-right PLL
   * - ``system_clk``
     - in
     - 1
     - 6
     - LVCMOS33
     - reference
     - 25 MHz system oscillator into the lower-left PLL
   * - ``bridge_clk``
     - in
     - 1
     - 3
     - LVCMOS33
     - reference
     - 100 MHz bridge clock into the lower-right PLL
   * - ``sdram_a_dq`` (B, C alike)
     - inout
     - 32
     - 6 (B 3, C 0 and 1)
     - LVCMOS33, fast slew
     - memory
     - Data, registered both ways in the I/O cells
   * - ``sdram_a_dqm``
     - out
     - 4
     - as DQ
     - LVCMOS33, fast slew
     - memory
     - Byte masks, all high until the controller is ready, low after
   * - ``sdram_a_addr``
     - out
     - 13
     - as DQ
     - LVCMOS33, fast slew
     - memory
     - Row, column or mode word
   * - ``sdram_a_ba``
     - out
     - 2
     - as DQ
     - LVCMOS33, fast slew
     - memory
     - Bank
   * - ``sdram_a_cs_n``, ``_ras_n``, ``_cas_n``, ``_we_n``
     - out
     - 1 each
     - as DQ
     - LVCMOS33, fast slew
     - memory
     - Command
   * - ``sdram_a_cke``
     - out
     - 1
     - as DQ
     - LVCMOS33, fast slew
     - memory
     - Low from configuration until the first memory clock, then high
   * - ``sdram_a_clk``
     - out
     - 1
     - as DQ
     - LVCMOS33, fast slew
     - memory at 180 degrees
     - SDRAM clock from an output DDR cell
   * - ``bridge_data``
     - inout
     - 16
     - 4
     - LVCMOS33, fast slew
     - bridge
     - Bridge data
   * - ``bridge_be``
     - inout
     - 2
     - 4
     - LVCMOS33, fast slew
     - bridge
     - Byte enables, both high on every word that the card sends
   * - ``bridge_rxf_n``
     - in
     - 1
     - 4
     - LVCMOS33
     - bridge
     - Low when the bridge holds a word for the card
   * - ``bridge_txe_n``
     - in
     - 1
     - 4
     - LVCMOS33
     - bridge
     - Low when the bridge can take a word from the card
   * - ``bridge_rd_n``, ``bridge_wr_n``, ``bridge_oe_n``
     - out
     - 1 each
     - 4
     - LVCMOS33, fast slew
     - bridge
     - Read strobe, write strobe, bridge output enable, idle high
   * - ``bridge_reset_n``
     - out
     - 1
     - 4
     - LVCMOS33, fast slew
     - bridge
     - Held high
   * - ``flash_cs_n``, ``flash_mosi``
     - out
     - 1 each
     - 8
     - LVCMOS33
     - memory
     - Configuration flash select and data out (SPI clock on CCLK through
       ``USRMCLK``)
   * - ``flash_miso``
     - in
     - 1
     - 8
     - LVCMOS33
     - memory
     - Configuration flash data in
   * - ``flash_wp_n``, ``flash_hold_n``
     - out
     - 1 each
     - 8
     - LVCMOS33
     - none
     - Held high
   * - ``reload_n``
     - out, open drain
     - 1
     - 1
     - LVCMOS33, pull-up
     - memory
     - Wired on the board to PROGRAMN. Driven low for 10 us by a reload
       key written to FLASH_RELOAD, floating otherwise
   * - ``vcxo_rate_select``
     - out
     - 1
     - 1
     - LVCMOS33
     - pixel
     - VCXO rate, 1 for 74.25/1.001 MHz (59.94 fields)
   * - ``vcxo_steer``
     - out
     - 1
     - 1
     - LVCMOS33
     - pixel
     - Sigma-delta steering bit into the board's RC filter
   * - ``reset_n``
     - in
     - 1
     - 1
     - LVCMOS33, pull-up
     - asynchronous
     - Board reset of every domain except genlock and the import-lost state
   * - ``led``
     - out
     - 2
     - 1
     - LVCMOS33
     - memory
     - Status LEDs, active high: link (``led[0]``) and activity
       (``led[1]``), see "Status LEDs"

The SDRAM channels have 57 pins each and the pins of one channel sit in one
bank (channel C across banks 0 and 1). Every SDRAM and bridge pin is registered
in its I/O cell. The bridge inputs pass one more fabric register after the I/O
cell, so the card sees the outcome of a strobe three bridge clocks after its
logic issues it.

Status LEDs
-----------

Both LEDs are active high. ``led[0]`` shows the link. It is on while the
input link and genlock are both locked, blinks at 1 Hz while genlock holds
over after the link has locked once, and is off otherwise. ``led[1]`` shows
activity. It blinks at 4 Hz for one second after every lane underrun, and
otherwise it is on for 50 ms after each host write burst that the scheduler
takes, retriggered by every burst, and off after that. The times in memory
clocks, the blink phases and the effect of resets are in "Status LEDs" in
the specification.

Clocks and timing at the pins
-----------------------------

.. table:: Clock constraints

   =====================  ==============  ==============================================
   Net                    Constraint      Note
   =====================  ==============  ==============================================
   ``pixel_clk``          74.25 MHz       Also covers the 59.94 rate, which is slower
   ``left_sclk``,         148.5 MHz
   ``right_sclk``
   ``left_eclk``,         297 MHz
   ``right_eclk``
   ``memory_clk``,        125 MHz         ``sdram_clk`` lags by 180 degrees
   ``sdram_clk``
   ``decode_clk``         90 MHz          Runs at 89.29 MHz
   ``bridge_clk_global``  100 MHz         Fed back through the global net
   =====================  ==============  ==============================================

The I/O budgets of the SDRAM and the bridge are in the run record "I/O ring
runs". They use the Trellis cell model and assumed board and part figures, and
leave 1.55 ns of setup and 2.80 ns of hold at the SDRAM inputs, and 1.38 ns of
setup and 2.92 ns of hold at the read capture register in the I/O cell. The
controller therefore sees read data one memory clock after it reaches the
pins, seven clocks after the READ leaves its command register
(``READ_LATENCY`` 7). The bridge leaves
0.71 ns of input setup and 4.8 ns of output margin, provided that the bridge
PLL cancels the clock insertion delay.

Link, flash and VCXO budgets
----------------------------

The budgets below complete those of the SDRAM and the bridge. Every figure
marked assumed is a planning value that has not been compared with a data
sheet or measured on a board. The DELAYF tap of 25 ps is one of them, and
the receiver's ``TAPS_PER_BIT`` must follow it.

LVDS receiver
~~~~~~~~~~~~~

Each pair runs at 594 Mb/s (593.4 Mb/s at 59.94), so a unit interval lasts
1.684 ns. The receiver samples every pair once per bit with the left ECLK
behind its own DELAYF. The clock pair's DELAYF follows the edge for genlock,
and each data pair's DELAYF is kept at its parked tap minus genlock's phase
error averaged over a line, as "Data tap follower" in :doc:`spec/genlock`
gives. The sweep steps 2 taps (50 ps) at a time relative to that average and
parks in the middle of the longest passing run, which must be at least 4
steps long.

.. table:: Data eye at the IDDRX2F sampler, widths in ps

   ==================================================  =======  =======  ========
   Item                                                59.94    50       Source
   ==================================================  =======  =======  ========
   Unit interval                                       1,684    1,684
   Mixer transmitter jitter, peak to peak              300      300      assumed
   Cable and board intersymbol interference            250      250      assumed
   Sampler setup and hold window                       250      250      assumed
   ECLK jitter at the sampler                          100      100      assumed
   DELAYF drift between trainings                      100      100      assumed
   Parking error, one sweep step                       50       50       design
   Parking error from the tracking residual in the     238      247      derived
   sweep
   Change of the error over the age of the average     62       72       derived
   Dither and clock-pair jitter left by the average    150      150      measured
   Tap quantization of the follower                    25       25       design
   Lag of a capped move                                0        0        derived
   Left for margin                                     159      140
   ==================================================  =======  =======  ========

Each tracking item is twice its peak either way from the table "Tracking
residual of the follower" in :doc:`spec/genlock`, at 25 ps a tap and at the
stated input tolerance ("Input link tolerance" in :doc:`specification`). The
change of the error is the wander's 31,200 taps a second over 40.0 us at 59.94
and 45.9 us at 50. The dither item is the largest departure of a line average
from the error's true mean that the link unit bench measured at the tolerance
(2.77 taps, run record "Link unit bench at the input tolerance", commit
f9cbb4b), raised to 3 taps. The sweep sees each edge of the eye through the
same residual (4.75 taps at 59.94, 4.93 at 50), so the parked tap can lie that
far from the eye's centre. The lag is zero because the cap of 3 taps a line
exceeds the largest change of the average at the wander (1.11 taps a line at
50). Release 1.1 had no tracking items, because its data pairs did not follow
the error, and the wander alone moved its sampling points by up to 15 taps.

The word is framed by the clock pair, whose edge genlock holds at tap 97
(2.43 ns). A data pair in step with it is centred half a unit interval lower,
at tap 64, and a clean eye can be a whole unit interval wide. The sweep must
find both edges of that eye between tap 0 and its last step at tap 126,
relative to an average that reaches 22.1 taps either way during a sweep at
the tolerance (the wander's 14.9 taps, 3 taps of dither and 4.2 taps left of
the pull-in transient). That leaves 8.4 taps for a pair that arrives late and
6.4 taps for one that arrives early. The usable skew between the clock pair
and any data pair is therefore -0.16 to +0.16 ns at the tolerance, and the skew
between data pairs can take the whole of that range. A link at its nominal
frequency without wander trains at the first attempt from -0.58 to +0.58 ns,
because only the dither and 2.2 taps of the pull-in transient move the
average then. A pair outside the usable skew can fail training and be
retried, which sets STATUS bit 4 and counts in LINK_TRAINING, and
every pair beyond half a unit interval (0.84 ns) does. The rule is given in
:doc:`spec/genlock` ("Data pair training").

Link transmitters
~~~~~~~~~~~~~~~~~

Every pair, the clock pair included, leaves through an ODDRX2F on the ECLK of
its side, so the clock edge and the data transitions leave together. The
receiver at the far end must centre its own sampling point, as this card's
receiver does.

.. table:: Transmitter figures

   ==============================================  ============  ========
   Item                                            Value         Source
   ==============================================  ============  ========
   Bit rate per pair                               594 Mb/s
   Skew between pairs of one link, pads            100 ps        assumed
   Skew between pairs of one link, board           100 ps        assumed
   Output jitter, peak to peak                     150 ps        assumed
   Clean output against program, edge to edge      under one     unit test
                                                   pixel clock   (0.9 to
                                                                 6.1 ns)
   ==============================================  ============  ========

A source must keep every data pair within 0.16 ns of the clock pair at the
card's connector, its own pads and the cable included, to be inside the
input tolerance. A transmitter built like this card's can put a data pair up
to 200 ps from the clock pair (the assumed 100 ps of pads and 100 ps of
board), which is beyond what this receiver accepts at the tolerance. Such a
link trains when its wander is small, because from a link at its nominal
frequency without wander the receiver accepts -0.58 to +0.58 ns at the first
attempt, but with 3 ppm of wander at 3 ms an attempt can fail and is retried
after 4 ms. This
release does not change that. The 3 taps of dither in the usable skew are
measured in the link unit bench with 300 ps of jitter on the clock pair.
Every tap less widens the usable skew by 25 ps either way.

Configuration flash
~~~~~~~~~~~~~~~~~~~

The flash writer runs SPI mode 0 at 15.625 MHz, a high and a low phase of
four memory clocks each (64 ns a bit). MOSI changes with the falling edge of
CCLK and is held for the whole low phase, and MISO is registered every memory
clock and taken one memory clock before the falling edge that ends the high
phase. MOSI, chip select and MISO are registered in the I/O cells of their
bank 8 pins. Chip select follows the writer's sequencer one memory clock late,
so it falls three memory clocks (24 ns) before the first rising edge of CCLK
and rises two memory clocks after the last falling edge.

.. table:: Flash SPI budget

   ==================================================  ==========  ========
   Item                                                Value (ns)  Source
   ==================================================  ==========  ========
   CCLK through USRMCLK to the pin                     10          assumed
   I/O cell register to MOSI and CS pins               4           assumed
   Board trace, each way                               1           assumed
   Flash input setup and hold                          5, 5        assumed
   Flash output valid after the falling edge           8           assumed
   MOSI setup at the flash (32 + 10 - 4 - 5)           33
   MOSI hold at the flash (32 + 4 - 10 - 5)            21
   MISO setup at the register (56 - 10 - 1 - 8 - 1)    36          less the
                                                                   input
                                                                   path
   ==================================================  ==========  ========

The board traces of MOSI and CCLK cancel. The CCLK delay through USRMCLK is
the largest unknown, and MOSI hold limits it to about 30 ns.

VCXO steering
~~~~~~~~~~~~~

Genlock drives ``vcxo_steer`` as a first-order sigma-delta bit stream at the
pixel clock, and the board's RC filter (16 us) turns it into the VCXO control
voltage. The pin is LVCMOS33, so the control voltage spans the I/O supply.

.. table:: Steering budget

   ==================================================  =============  ========
   Item                                                Value          Source
   ==================================================  =============  ========
   VCXO pull over the steering range                   +-50 ppm       assumed
   Steering step (100 ppm over 65,536)                 0.0015 ppm     design
   Sigma-delta ripple after the RC filter              under 0.1 ppm  design
   RC time constant                                    16 us +-20%    assumed
   I/O supply tolerance, 3.3 V                         +-5%           assumed
   Mixer clock tolerance                               +-10 ppm       assumed
   VCXO centre tolerance and ageing                    +-20 ppm       assumed
   Mixer clock wander, sine of 3 ms or longer          3 ppm peak     assumed
   ==================================================  =============  ========

The input tolerance needs +-33 ppm of the +-50 ppm: the mixer's 10 ppm of
nominal, the VCXO centre anywhere in its 20 ppm, and 3 ppm of wander on top.
That leaves 17 ppm for temperature and the supply. A mixer 20 ppm off nominal
with the VCXO 20 ppm off the other way, or any offset beyond the pull, is
outside the tolerance, and "Input link tolerance" in :doc:`specification`
gives what the card then does.
A supply step of 5% moves the control voltage in proportion and so the
frequency by up to 2.5 ppm at mid range. The integrator removes that while
the link is locked, but on holdover it becomes a frequency error. The RC
tolerance moves the loop's natural frequency by about 10% and keeps the
closed-loop bandwidth well below the RC pole.

Link words at the pins
----------------------

Each link pair carries 8 bits per pixel clock, pair p carrying word bits 8p to
8p+7 with bit 8p first. The clock pair sends four ones and then four zeros, and
its rising edge comes with bit 0. The word and line formats are in the
specification. What the transmitters send depends on the state of the card.

.. list-table:: Transmitted words
   :header-rows: 1
   :widths: 35 65

   * - State
     - Words on all three outputs
   * - Link locked
     - The raster, D = 256 pixel clocks after the input, with the program on
       the left and the two clean outputs within one pixel clock of it
   * - Link lost (holdover)
     - The raster continues at the held VCXO frequency. The background is
       black with key zero, and the players continue.
   * - Unsupported link rate (STATUS bit 11)
     - As on holdover, at the last supported rate. The rate select does not
       change.
   * - Re-phase after the link returns
     - One line is cut short where the raster jumps to the input's line.
       Every player is keyed out until the first field start at least 40
       lines later, and one field longer when the field that it resumes with
       has the other parity (see "Re-phase" in the specification).
   * - Pixel-domain reset
     - The training word 0x55555555 on every data pair for the few clocks of
       the reset, clock pairs running. The line in progress is cut, a line of
       27 words follows, and then the raster runs from line 1 over black until
       the link is locked and the raster re-phased. Players that were playing
       resume over black at the first eligible field start of the free-running
       raster, and again after the re-phase.
   * - SCLK reset (board reset or loss of PLL lock)
     - Every pair of the affected side low, clock pair included. A loss of
       the left PLL's lock resets both sides.
   * - After power-up or an SCLK reset, until STATUS bit 9 (SCLK aligned)
       is set
     - Not specified. The program link's clock pair and words can slip.
   * - The line in progress when the rate select changes
     - No specified length or layout. The next line has the new rate's.

The receiver ignores the link words while the pixel domain is in reset and
until the link has qualified, trained and passed four lines of timing words.

SDRAM command sequences
-----------------------

The three channels receive the same command in the same memory clock, and each
channel's command register has its own copy beside its bank. The figures
marked assumed are those of a 512 Mbit part at 125 MHz and have not been
compared with a data sheet.

.. table:: SDRAM timing used by the controller (assumed)

   =========  =========  =====================================
   Figure     Clocks     Meaning
   =========  =========  =====================================
   tRCD       2          Activate to read or write
   tRP        2          Precharge to activate or refresh
   tRAS       5          Activate to precharge
   tRC        8          Activate to activate in one bank
   tRFC       9          Refresh to any command
   tRRD       2          Activate to activate in two banks
   tWR        2          Last write data to precharge
   tMRD       2          Mode register set to any command
   CL         3          Read command to data at the pins
   Refresh    975        7.8 us between refreshes
   Power-up   12,500     100 us wait before the first command
   =========  =========  =====================================

After configuration the pins show:

#. Deselect (CS_N high) with DQM high while the memory reset lasts, then NOP
   (CS_N low, RAS_N, CAS_N and WE_N high) with DQM high and DQ released for
   12,500 clocks. CKE is high from the first memory clock after
   configuration.
#. PRECHARGE with A10 high (all banks).
#. After tRP, AUTO REFRESH, and after tRFC a second AUTO REFRESH.
#. After tRFC, LOAD MODE REGISTER with BA 0 and A 0x037: CAS latency 3,
   sequential, full-page bursts, burst writes.
#. After tMRD, DQM goes low and STATUS bit 8 (memory ready) is set.

A later memory-domain reset restarts the parts without the 100 us wait, and
the clips in them are kept:

#. Deselect with DQM high while the reset lasts, then NOP with DQM high for
   16 clocks.
#. PRECHARGE with A10 high.
#. Eight AUTO REFRESH commands, tRP after the precharge and tRFC apart.
#. After tRFC, LOAD MODE REGISTER as above.
#. After tMRD, DQM goes low and STATUS bit 8 is set.

A read or a write is one full-page burst. The controller sends ACTIVE for the
row, then READ or WRITE with the start column and A10 low (no auto precharge)
after tRCD. Write data comes with the WRITE command and one word follows every
clock, and read data appears CL clocks after READ, one word every clock. When
the burst has run its length, the controller either starts the next READ or
WRITE in the following clock or sends BURST TERMINATE. A burst that would cross
a 1,024-word page is split, and its second part starts at column 0 of the next
page, which lies in the next bank. A row stays open after its burst until
another row of its bank is needed (PRECHARGE of that bank) or a refresh is due.
The controller opens the next bank while a burst runs, but never precharges the
bank of the running burst. A WRITE follows the last read word by at least CL + 1
clocks, so the bus never has two drivers.

A refresh waits until every accepted request and the running burst have
finished. The controller then sends PRECHARGE with A10 high if any bank is
open, and AUTO REFRESH after tRP. Refresh is owed every 975 clocks and is
issued when no other request is ready, or at once when eight refreshes are
owed.

Bridge bus
----------

The bus follows the 245 synchronous FIFO mode of the FT600. Data, byte enables
and every strobe are registered in the I/O cells on the bridge clock. The
assumed bridge figures and the bus timing budget are in :doc:`spec/registers`.

.. list-table:: Bus cycles as the card drives them
   :header-rows: 1
   :widths: 16 84

   * - Transfer
     - Rule
   * - Read
     - When RXF_N is low and the receive FIFO (4,096 words) has at least 8
       words free, OE_N goes low, and RD_N goes low one clock later. A word is
       taken at every rising edge at which RD_N and RXF_N are both low. RD_N
       and OE_N go high together when the card sees RXF_N high, when fewer
       than 8 words are free, or after 64 words when an answer waits.
   * - Write
     - The card drives DATA with both byte enables high and pulses WR_N for
       one clock. A word moves at the edge at which WR_N and TXE_N are both
       low. The card sends the next word only after it has seen the outcome
       of the last one, and sends a refused word again, so answer words are
       never reordered. With the two input stages of the top level a word
       leaves every six bridge clocks, and with one stage every five. Both
       figures come from a scratch simulation of ``bridge_fifo`` with
       ``io_bridge`` and TXE_N held low, which is not kept in the repository.
   * - Turnaround
     - After OE_N goes high the card waits four clocks before it drives the
       bus. After it stops driving it waits one clock before OE_N goes low.
   * - Answers
     - A register read is answered with three words: the read header
       (0x2RRR), data bits 15:0 and data bits 31:16.
   * - Reset
     - While the bridge or the memory domain is in reset, from the first
       instant of the reset, and for two bridge clocks after, RD_N, WR_N and
       OE_N are high and the card does not drive the bus. RESET_N is always
       high, because the bridge stops its clock in reset. The bridge domain
       runs from that clock, so no word moves while it is stopped, and the
       bridge must hold RXF_N and TXE_N high until its clock runs again.

The packets that you send are given in "Host bridge and import" of the
specification. Every 0xF5A5 after a packet's header must be followed by the
stuffing word 0x0000, and the decoding rules, including a resynchronization
inside a packet, are in "Packet decoding" of :doc:`spec/registers`.

Registers
---------

Registers hold 32 bits and are addressed in registers, not bytes. The packet
header carries 12 address bits. A read of an address from 0x400 to 0xFFF is
answered with zero and a write there is ignored. Every address that the table
does not name reads zero and ignores writes, and every bit that a register
does not name reads zero. Reset values are those after a memory-domain reset.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 16 7 7 12 48

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x000
     - IDENTIFICATION
     - R
     - 31:0
     - 0x434C5053
     - Constant ("CLPS")
   * - 0x001
     - VERSION
     - R
     - 31:0
     - 0x00010002
     - Major version in 31:16, minor in 15:0. The update image of release
       1.2 reads 0x00010002 and the golden image 0x00010000
   * - 0x002
     - STATUS
     - R
     - 31:0
     - see below
     - Card status
   * - 0x003
     - STICKY_CLEAR
     - W
     - 31:0
     - 0
     - Clears sticky flags, reads zero
   * - 0x004
     - CONTROL
     - RW
     - 0
     - 0
     - Background enable, staged. The background is black until you set it
       and commit.
   * - 0x005
     - OUTPUT_SELECT
     - RW
     - 1:0, 5:4
     - 0, 1
     - Player on clean output 1 (1:0) and on clean output 2 (5:4), staged
   * - 0x006
     - GENLOCK
     - R
     - 15:0, 31:16
     - 0
     - VCXO steering word (15:0) and clock-pair phase error (31:16), signed,
       in DELAYF taps, positive when the edge is late
   * - 0x007
     - IMPORT_WORDS
     - R
     - 31:0
     - 0
     - Memory words handed to the scheduler, wraps
   * - 0x008
     - IMPORT_PENDING
     - R
     - 15:0
     - 0
     - Host write bursts accepted by the scheduler and not yet complete
   * - 0x009
     - RESET_REQUEST
     - W
     - 3:0
     - 0
     - Reset of one domain for one memory clock: bit 0 pixel, 1 memory, 2
       decode, 3 bridge
   * - 0x00A
     - SETTINGS_COMMIT
     - RW
     - 0, 15:8
     - 0
     - Write bit 0 set to commit the staged keyer settings and release the
       held commands. Reads commit pending (0) and the count of commits
       applied by the pixel path, modulo 256 (15:8)
   * - 0x00B
     - LINK_CHECKS
     - R
     - 15:0, 31:16
     - 0
     - Failed line checks (15:0) and words with bad parity (31:16),
       saturating. The rules of all six link counts are in "Link counts" in
       :doc:`spec/registers`
   * - 0x00C
     - LINK_TIMING
     - R
     - 15:0, 31:16
     - 0
     - Lines with a bad EAV, line number or SAV (15:0) and losses of a
       locked link (31:16), saturating
   * - 0x00D
     - LINK_TRAINING
     - R
     - 15:0, 31:16
     - 0
     - Failed training attempts (15:0) and re-phases of the raster onto the
       input (31:16), saturating
   * - 0x00E
     - LINK_COUNT_CLEAR
     - W
     - 0
     - 0
     - Write 1 to clear all six link counts, reads zero
   * - 0x010+16p
     - CLIP_ADDRESS
     - RW
     - 23:0
     - 0
     - Even-word address of the clip descriptor of player p (0 to 3)
   * - 0x011+16p
     - COMMAND
     - RW
     - 2:0
     - 0
     - Command of player p (1 cue, 2 play, 3 loop, 4 still, 5 stop) in 2:0.
       With bit 3 set the command is held for the next commit. Reads the
       last accepted command in 2:0, and bit 3 set while a held command
       waits. Other values and refused cues are ignored.
   * - 0x012+16p
     - STATE
     - R
     - 2:0, 31:16
     - 0
     - Player state (0 stopped, 1 playing, 2 looping, 3 still, 4 cued and
       waiting for its first field) in 2:0 and the field of the clip on air
       in 31:16. A new field's number is in place before its first active
       line, so a read in the vertical blanking after a boundary can return
       the field before. While the player is stopped, cued or keyed out
       waiting for a field of its parity, 31:16 is not specified.
   * - 0x013+16p
     - UNDERRUN_COUNT
     - R
     - 15:0
     - 0
     - Underruns of player p, summed over its three lanes and saturating.
       One underrun counts once for every lane that missed its sample, so
       up to three. Zero after a pixel-domain reset. A memory-domain reset
       does not clear it, because the count is kept on the pixel side.
   * - 0x014+16p
     - LEAST_SLACK
     - R
     - 15:0
     - 0x7FFF
     - Least slack of player p's rows since the last read of this register,
       in memory clocks before the start of the line that shows the row,
       signed. A read starts a new period. 0x7FFF when no row has landed.
       The definition is in "Least slack" in the specification
   * - 0x015+16p
     - KEY_CLIP
     - RW
     - 9:0
     - 0
     - Key clip C of layer p, staged
   * - 0x016+16p
     - KEY_GAIN
     - RW
     - 11:0
     - 256
     - Key gain G of layer p, 256 is unity, staged. The keyer takes it as 16
       bits with the upper four zero, so the largest gain is just under 16
   * - 0x017+16p
     - OPACITY
     - RW
     - 10:0
     - 1024
     - Opacity O of layer p, 1024 is unity, staged
   * - 0x018+16p
     - LAYER_ENABLE
     - RW
     - 0
     - 0
     - Layer p enable, staged
   * - 0x019+16p
     - KEY_SOURCE
     - RW
     - 0
     - 0
     - Key source of layer p, staged: 0 the player's stored key lane, 1 the
       chroma key formed from the player's fill
   * - 0x01A+16p
     - KEY_COLOUR
     - RW
     - 9:0, 25:16
     - 167, 105
     - Chroma-key colour of layer p, staged: Cb0 (9:0) and Cr0 (25:16). The
       reset value 0x006900A7 is BT.709 100% green at 10 bits
   * - 0x100
     - FLASH_COMMAND
     - RW
     - see below
     - 0
     - Flash writer command and status
   * - 0x101
     - FLASH_ADDRESS
     - RW
     - 23:0
     - 0
     - Flash byte address
   * - 0x102
     - FLASH_BOUNDARY
     - R
     - 23:0
     - 0x800000
     - First byte above the golden image
   * - 0x103
     - FLASH_RELOAD
     - RW
     - see below
     - 0
     - Reload key and pulse status
   * - 0x140+i
     - FLASH_PAGE
     - RW
     - 31:0
     - undefined
     - Page buffer bytes 4i to 4i+3, byte 4i in 7:0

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

Bits 0 to 4, 9 to 11, the GENLOCK register and the link counts come from the
pixel domain through a holding register and a toggle handshake, so they lag
the pixel domain by about ten memory clocks and read zero until the first
transfer after a memory-domain reset. The link counts also read zero from the
fourth memory clock of a pixel-domain reset, as "Link counts" in
:doc:`spec/registers` gives. The other bits are current.

.. table:: STICKY_CLEAR (0x003)

   ======  ==============================================================================
   Bits    Effect of a write
   ======  ==============================================================================
   5       Clears import lost and cue refused, only when bits 23:16 equal the loss count
   7       Clears protocol error
   12      Clears rate unsupported seen. While bit 11 is set, bit 12 is set again at once
   23:16   Loss count that you read from STATUS
   ======  ==============================================================================

The keyer settings (KEY_CLIP, KEY_GAIN, OPACITY, LAYER_ENABLE, KEY_SOURCE,
KEY_COLOUR, CONTROL and OUTPUT_SELECT) are staged. A write changes the staged
value and a read returns it. They reach the outputs only when you write
SETTINGS_COMMIT, together with the commands that you wrote with COMMAND bit 3
set, and they take effect at one field boundary with those commands. The
guard window, the read-back of SETTINGS_COMMIT and the effect of resets are
given in "Settings commit" in the specification.

To key a player on a colour, stage its layer's KEY_COLOUR, KEY_CLIP (the
tolerance) and KEY_GAIN (the softness), set KEY_SOURCE to 1 and commit. The
distance, its widths and the way that clip and gain act on it are given in
"Chroma key" in the specification. The first field that uses the chroma key
is the one that starts at the commit's boundary, and the field before it
still uses the old source, colour, clip and gain throughout. The clean
outputs are not affected by KEY_SOURCE or KEY_COLOUR. They carry the player's
fill and stored key in either case, and the program delay is the same for
both sources.

Flash writer
~~~~~~~~~~~~

The flash writer is an SPI master on the configuration flash, in mode 0, most
significant bit first, with a clock of the memory clock divided by 8
(15.6 MHz).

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

The writer accepts the opcodes 0x03 (read), 0x05 (read status), 0x9F (read
identification), 0x06 (write enable), 0x04 (write disable), 0xAB (release
power-down), 0x02 (page program), 0x20, 0x52 and 0xD8 (erase 4 KB, 32 KB and
64 KB). A page program or erase below FLASH_BOUNDARY or at 0xFF0000 and above
(the jump table block), and every other opcode, is refused and sets the
refused bit without selecting the flash. A command written while the writer is
busy or while a reload pulse runs is refused. The addresses, data phases and
the page write procedure are in :doc:`spec/registers`.

.. table:: FLASH_RELOAD (0x103)

   ======  ======  ==============================================================
   Bits    Access  Meaning
   ======  ======  ==============================================================
   31:0    W       Reload key 0x424F4F54
   0       R       Pulse running (``reload_n`` low)
   1       R       Refused: the last write to FLASH_RELOAD was not taken
   2       R       Flash idle: a status read has shown write-in-progress clear
                   since the last program or erase and since reset
   3       R       Pulse ended without a reconfiguration
   ======  ======  ==============================================================

The key is taken only when the writer is not busy, no pulse runs and bit 2 is
set, and it then drives ``reload_n`` low for 1,250 memory clocks. Every other
write sets bit 1. The ECP5 is expected to reconfigure during the pulse, from
the boot address of the running image, as described in "Field update",
section "Boot path".

When requests meet
------------------

The packet decoder takes packets strictly in stream order, one at a time, and
the scheduler runs one burst at a time on all three channels. The table gives
the outcome wherever two requests can meet on one address or resource.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A host write and a player read of one memory word while a clip plays
     - Not ordered. Each burst runs alone on all three channels, so a read
       returns every word whole, old or new, but a row can mix words from
       before and after a host write. A row whose length changed is caught
       by the header check and counts as an underrun.
   * - Two host writes to one memory word
     - Complete in stream order. The later value remains.
   * - A cue and the memory writes ahead of it in the stream
     - The cue waits at the fence until every earlier write is complete in
       all three channels, and every packet behind it waits too. Writes
       behind the cue are not waited for and meet the playing clip unordered.
   * - A cue and a CLIP_ADDRESS write behind it, before the boundary
     - The cue keeps the address that CLIP_ADDRESS held when the cue was
       written.
   * - Two commands to one player before one boundary
     - The later command sets the mode. A cue stays pending until a stop
       replaces it, so a cue followed by a loop starts field 0 and loops.
       Held commands combine in the same way.
   * - A command and a field boundary
     - A command written with bit 3 clear in the last 64 memory clocks
       before a boundary may take effect at that boundary or at the next
       one.
   * - A commit and a field boundary
     - The keyer set and the held commands take effect at the next boundary
       when the commit is written outside the guard window, and at the one
       after when it is written inside. Never split across two boundaries.
   * - Two commits before one boundary
     - The later keyer set wins. The held commands of both are released and
       combine like two command writes.
   * - A KEY_SOURCE or KEY_COLOUR write and a field boundary
     - No effect on the outputs at that boundary, because the write changes
       only the staged value. The value takes effect with the next commit,
       at the same boundary as the rest of the keyer set of that commit.
   * - A KEY_SOURCE or KEY_COLOUR write between a commit and its boundary
     - Not part of that commit when the commit has been performed, and part
       of it when the commit is still held in the guard window, as for every
       staged setting.
   * - A held and a direct command to one player
     - The held command reaches the scheduler when the commit is performed,
       after every direct command written before that, including one written
       in the last three clocks of the guard window. Direct commands reach
       the scheduler in the order of their writes.
   * - A cue while import lost is set
     - Dropped, and cue refused is set. Other commands are accepted.
   * - A cue held at the fence when a loss happens
     - Refused, because the flag is set before the held write is performed.
   * - Refresh and row reads
     - A refresh waits for the running burst and every accepted request.
       While eight refreshes are owed, the scheduler issues nothing else until
       the refresh is done. Otherwise refresh runs only when no other request
       is ready.
   * - Host writes and row reads
     - A host burst is issued only when every lane that still fetches in
       this field has its next row more than one line before its deadline.
       Rows of an earlier deadline always go first.
   * - Two register writes
     - Performed in stream order. The later write wins.
   * - A register write and a read of the same register
     - In stream order. A read behind a write returns the new value. A read
       ahead of it returns the old value.
   * - A register read behind memory writes
     - Not held. To learn that the writes are complete, write any register
       (CONTROL with its own value, for example) and read behind it.
   * - A clear and a new loss in the same clock
     - The flag stays set.
   * - A clear with an old loss count
     - Ignored.
   * - A resynchronization packet inside another packet
     - The packet is abandoned and protocol error is set. A register write in
       it is not performed. The memory words of a memory write that were
       complete before the resynchronization are written, the rest is not,
       and the import DMA closes its open burst there. The next word is read
       as a header.
   * - A partial word (one byte enable low) anywhere in the stream
     - Malformed, and protocol error is set. A register write that contains
       it is not performed. In a memory write, the memory words that were
       complete before it are written, the rest is not, and the import DMA
       closes its open burst there. The decoder then drops words up to the
       next resynchronization packet, and a partial 0xF5A5 or 0xC3C3 neither
       begins nor ends one.
   * - A stuffed 0xF5A5 in register or memory write data or address
     - Taken as data, and the stuffing word 0x0000 is dropped. A discard
       never ends inside a packet.
   * - Two flash commands
     - The second is refused unless the first has finished.
   * - The reload key and a flash command
     - The key is refused while a command runs. A command is refused while
       the pulse runs.
   * - The reload key and a program or erase that the flash may still run
     - The key is refused until a status read shows the flash idle.
   * - A memory-domain reset during host traffic
     - Host writes held in the import DMA or the scheduler are lost, import
       lost is set, and the decoder drops words until a resynchronization
       packet. Every player stops, and the decode lanes and their output FIFOs
       are flushed, so a new cue starts from its own field 0.
   * - A bridge-domain reset during host traffic
     - Words in the crossing are lost, import lost is set, a register write
       held at the fence is performed, and the decoder then drops words
       until a resynchronization packet.
   * - A decode-domain reset during playback
     - Every player on air underruns, is keyed out for the rest of the field
       and resumes at its next field. Memory and host traffic go on.
   * - A pixel-domain reset during playback
     - The raster restarts and is re-phased to the input as after a link
       return. Memory and host traffic go on, and the underrun counts return
       to zero.

Verification status
-------------------

The statements in this guide were checked against the RTL and the unit
documents by reading them, and they are tested only where a unit test names
them. The bus cycles of the bridge were tested with one input stage
(``make bridge-test``), not with the two that the top level uses. The SDRAM
sequences were checked by the part models in ``make memory-test`` and, at
the pins of the whole card, in the top-level testbench, whose part models
reported no timing violation. The outcomes where requests meet were not all
tested at the pins: the top-level testbench runs host writes during playback
and the link pull, and the memory-path bench runs the command window before a
field boundary and the overwrite of a playing row. Word stuffing and a
resynchronization inside a packet are tested in ``make bridge-test`` only.
The top-level testbench stuffs every packet that it sends, but its data is
not chosen to contain 0xF5A5.
Partial words are tested at the pins in the top-level case group
``cases_protocol``: in a register write, in a memory write, as a header and
as a 0xF5A5 inside a discard (run record "Link limit case runs").
The settings commit, LEAST_SLACK and the LEDs were tested in their unit
benches only (run record "Settings commit, LEDs and least slack").
