Clip store specification
========================

The card plays four clips or stills of fill and key and keys them over the
background that arrives from the mixer on the input link. Host software encodes
every field with the row codec described here and loads it, with its row index,
through the bridge into the clip memory. For every output line the deadline
scheduler fetches one row of each lane into that lane's prefetch buffer, the
twelve decode lanes rebuild the samples, and the four keyer layers mix the
players over the background in raster order. The program output and two clean
player outputs leave on their links with the input's raster, a fixed number of
pixel clocks later.

This document gives the formats, rules and sizes that you need to build and
verify the card. Every port and register is listed in the interface guide
(:doc:`interface`). The protocol decisions are in :doc:`spec/protocols`, the
genlock loop in :doc:`spec/genlock`, the register fields in
:doc:`spec/registers` and the reference model in :doc:`spec/model`.

Units and clocks
----------------

.. table:: Units

   ========================================  =====  ================  ======================================
   Unit                                      Count  Clock             Job
   ========================================  =====  ================  ======================================
   Link receiver (``link_rx``)               1      left SCLK, pixel  Bit and word alignment, timing words,
                                                                      line check, rate and loss detection
   Raster and genlock (``raster``,           1      pixel             Output raster locked to the input,
   ``genlock``)                                                       VCXO steering and holdover
   Background and program filters,           1      pixel             4:2:2 to 4:4:4, 4:4:4 to 4:2:2,
   crosspoint (``video_filters``,                                     clean output selection
   ``crosspoint``)
   Keyer layer (``keyer_layer``,             4      pixel             Chroma interpolation, chroma key,
   ``chroma_distance``, ``keyer_mix``)                                key gain and clip, mix, alignment
   Link transmitter (``link_tx``)            3      SCLK, pixel       Program on the left, clean 1 and 2
                                                                      on the right
   Decode lane (``decode_lane``)             12     decode            Row decoder of one component of one
                                                                      player
   Prefetch buffers and scheduler            1      memory, decode    Index and row fetches, refresh and
   (``prefetch_buffer``, ``scheduler``)                               host writes in deadline order
   SDRAM controller (``sdram_ctrl``)         1      memory            Three 32-bit channels in lockstep
   Host bridge, register bus, import DMA     1      bridge, memory    FIFO protocol, packets, registers,
   (``bridge_fifo``, ``packet_decoder``,                              clip import, flash writer
   ``register_bus``, ``import_dma``)
   ========================================  =====  ================  ======================================

.. table:: Clocks

   ==================  ===========================  ===============================================
   Clock               Frequency                    Source
   ==================  ===========================  ===============================================
   ``clk_pixel``       74.25 MHz or 74.25/1.001     Upper-left PLL from the VCXO (VCO 594 MHz)
   left ECLK, SCLK     297 MHz, 148.5 MHz           Upper-left PLL, ECLKSYNCB and CLKDIVF in bank 7
   right ECLK, SCLK    297 MHz, 148.5 MHz           Upper-right PLL from the same VCXO, bank 2
   ``clk_memory``      125 MHz                      Lower-left PLL from the 25 MHz oscillator
                                                    (VCO 625 MHz, divide by 5)
   ``clk_decode``      625/7 = 89.29 MHz            Lower-left PLL (divide by 7), timed at 90 MHz
   ``clk_bridge``      100 MHz                      Lower-right PLL from the bridge clock
   ==================  ===========================  ===============================================

The video clocks follow the rate select. At 59.94 fields every figure in the
first three rows is divided by 1.001. The decode clock is 625/7 MHz because one
ECP5 PLL cannot make both 125 MHz and 90 MHz, and every PLL is in use. Its
closure target stays 90 MHz and its rate budget uses 89.29 MHz.

Every transfer between two clock nets passes through a gray-coded dual-clock
FIFO (``async_fifo``), a toggle handshake or a two-flop synchronizer of a
level. The one exception is the pair of fixed-phase transfers between the left
SCLK and the pixel clock, which both come from one VCO. After every lock the
SCLK aligner compares the SCLK phase with the pixel clock and slips CLKDIVF
(ALIGNWD) until the SCLK rising edges fall on the pixel-clock edges. The
receiver and the program transmitter then move their words on the SCLK edge in
the middle of the pixel clock, which leaves half a pixel clock of setup and
hold. The pixel clock leaves the PLL four FPHASE steps (0.84 ns) late,
because the SCLK passes through ECLKSYNCB and CLKDIVF and reaches its
flip-flops later than the pixel clock reaches its own. That keeps the
aligner's decision away from the edges of its window.

Resets
~~~~~~

Every clock domain has its own reset. It is asserted asynchronously and
released on its own clock three clocks after its last cause has gone. You can
reset the pixel, memory, decode and bridge domains one at a time with
RESET_REQUEST, which asserts the reset for one memory clock.

.. list-table:: Reset sources
   :header-rows: 1
   :widths: 18 42 40

   * - Domain
     - Asserted by
     - Never asserted by
   * - Pixel
     - ``reset_n`` pin, left video PLL out of lock, RESET_REQUEST bit 0
     - Resets of other domains
   * - Left SCLK
     - ``reset_n`` pin, left video PLL out of lock
     - RESET_REQUEST
   * - Right SCLK
     - ``reset_n`` pin, either video PLL out of lock
     - RESET_REQUEST
   * - Memory
     - ``reset_n`` pin, system PLL out of lock, RESET_REQUEST bit 1
     - Resets of other domains
   * - Decode
     - ``reset_n`` pin, system PLL out of lock, RESET_REQUEST bit 2
     - Resets of other domains
   * - Bridge
     - ``reset_n`` pin, bridge PLL out of lock, RESET_REQUEST bit 3
     - Resets of other domains
   * - Genlock loop and VCXO steering
     - Power-on only, until 1,024 pixel clocks after the left PLL first locks
     - ``reset_n`` pin, any later loss of lock, RESET_REQUEST
   * - Import-lost flag and loss count
     - Power-on only, until 1,024 memory clocks after the system PLL first
       locks
     - ``reset_n`` pin, any later loss of lock, RESET_REQUEST

No port accepts a transfer while the logic behind it is in reset. A
dual-clock FIFO is flushed on both sides when either side is reset, and both
sides report themselves not ready (no room, no data) until the flush has
ended on their own clock. The word FIFOs of the clean transmitters are the
exception. Only the right SCLK reset flushes them, and their pixel side
leaves the flush on the second pixel clock after their SCLK side. A pixel
reset does not reach them, so its training words pass through them at the
latency of every other word. A reset of one domain alone has the effects
below.
A memory or bridge reset still sets the import-lost flag and increments the
loss count, because it flushes the bridge crossing. The ``reset_n`` pin resets
both domains at once and counts one loss. Because the genlock loop is never reset after power-on, no
domain reset moves the on-air clock.

.. list-table:: Effect of a reset of one domain alone
   :header-rows: 1
   :widths: 14 86

   * - Domain
     - What you see
   * - Pixel
     - All three transmitters send the training word 0x55555555 on every data
       pair while the reset lasts, and their clock pairs keep running. The
       line in progress at the transmitters is cut, which can be the raster
       line before the one that the reset came in, because the transmitters
       run 27 pixel clocks behind the raster. The training word 0x33333333
       follows in the clock after the reset, then a line of 27 words (the EAV
       and line number of line 1, line check 0xFFFF and training words 0 to
       23), and the raster then runs from line 1 on the held VCXO. The line
       check of that line 1 is 0xFFFF. The receiver drops its lock
       and goes through the relock sequence with genlock in holdover, so the
       background is black with key zero until the link is locked again. The
       scheduler sees the raster jump, so every player is keyed out until the
       first field start at least 40 lines after the restart. When the link
       is locked the raster is re-phased as in "Re-phase", which cuts one more
       line and keys every player out again. The lane output FIFOs are flushed
       on both sides and the decode lanes restart. The prefetch buffers, the
       memory traffic and host writes are not affected. UNDERRUN_COUNT of
       every player reads zero. STATUS bits 0 to 4, 9 and 10 and GENLOCK
       follow the relock. The keyer set of the last field boundary is sent
       again and applied at once (see "Settings commit").
   * - Memory
     - The SDRAM pins hold deselect with DQM high and DQ released, and the
       controller then repeats its restart sequence, after which STATUS bit 8
       is set again. Every player stops at once. A player that is reading
       active video counts one underrun on each of its three lanes, and in
       the vertical blanking none is counted. The prefetch buffers, the lane
       output FIFOs and the bridge crossing are flushed, and the decode lanes
       restart. Host writes held in the import DMA or the scheduler are lost,
       and the packet decoder drops words until a resynchronization packet.
       Every register returns to its reset value, which stops every player
       (STATE 0, LEAST_SLACK 0x7FFF, IMPORT_WORDS 0), except the import-lost
       flag, which is set, the loss count, which is incremented, and
       UNDERRUN_COUNT, which the pixel domain keeps. A cue is refused until
       the flag is cleared. The reset keyer settings reach the pixel path and
       are applied at the next field boundary, so the background and every
       layer go off until you write the settings again.
   * - Decode
     - The prefetch buffers and the lane output FIFOs are flushed on both
       sides and the lanes restart. Every player on air counts one underrun
       on each of its three lanes at its next active sample in the field, and
       is keyed out for the rest of that field. A reset after the last active
       sample of a field counts nothing, because the next field's rows are
       fetched after it. Players resume at the next field. Registers, memory
       and host traffic are not affected.
   * - Bridge
     - The bridge bus goes idle (RD_N, WR_N and OE_N high, data released).
       The crossing is flushed, the import-lost flag is set and the loss
       count incremented. A register write that waits at the fence is
       performed, and the decoder then drops words until a resynchronization
       packet. The outputs and the players are not affected.
   * - Left SCLK
     - The program transmitter drives every pair low, the receiver's
       gearboxes stop, and the aligner runs again after the reset, which
       clears STATUS bit 9 until the SCLK is aligned.
   * - Right SCLK
     - Both clean transmitters drive every pair low, and their word FIFOs are
       flushed.

The first transfer after a reset is taken as soon as the port allows it. The
bridge bus stays idle from the start of a bridge or memory reset to two bridge
clocks after it ends. RD_N, WR_N and OE_N leave through output registers in
their I/O cells, which either reset presets at once, so the bridge hands over
no word in the first clock of the reset. The words already in the crossing are
lost, and the host must resend after any loss, starting with a
resynchronization packet. The top-level
testbench measured the first host word at the packet decoder 16.0 memory
clocks after a memory reset ended and 42.8 after a bridge reset, and the first
row word at a lane 29.0 decode clocks after a decode reset (`make tbtop-test`
at commit 98f4f94, run J of the run record "Whole-card closure
runs").

The SCLK resets come only with the board reset or a loss of video PLL lock,
never with RESET_REQUEST. Their effects above are those of the units and
their unit tests. The top-level testbench does not reset an SCLK domain alone,
because it has no way to unlock one video PLL without the pixel domain.

The controller waits the 100 us power-up time only once after configuration.
After a later memory-domain reset it precharges all banks and issues eight
refreshes at once, so the parts never owe more than eight refreshes and the
clips in memory are kept (run record "SDRAM controller runs", test
``restart``).

Row codec
---------

Each lane codes one component of one player. A row has 1,920 samples. For luma
and key the sample step s is 1. The chroma lane carries Cb and Cr alternating
(Cb on even sample numbers), so its same-component step s is 2. A coded row is
read as one bit stream, as given in "Row" below.

Prediction
~~~~~~~~~~

Let x be the current row and u the previous row of the same lane in the same
field, both after decoding. In the first row of a field, u is taken as all
zeros. The neighbours of sample n are:

* a = x[n-s], or u[n] when n < s
* b = u[n]
* c = u[n-s], or u[n] when n < s
* d = u[n+s], or u[n] when n+s > 1919

The prediction is the median edge detector:

* p = min(a, b) when c >= max(a, b)
* p = max(a, b) when c <= min(a, b)
* p = a + b - c otherwise

In the first row this gives p = a, and zero for the first sample (first two
for chroma).

Residual mapping
~~~~~~~~~~~~~~~~

The residual is e = ((x[n] - p + 512) mod 1024) - 512, in the range -512 to
511. It is mapped to M = 2e for e >= 0 and M = -2e - 1 for e < 0, so M lies in
0 to 1023. The decoder forms x[n] = (p + e) mod 1024.

Context
~~~~~~~

The context of sample n uses the previous row and current-row samples up to
n-4 only:

* g1 = ``|d - b| + |b - c|``
* g2 = ``|x[n-4] - u[n-4]|`` for n >= 4, and 0 otherwise
* Q(g) = 0 for g < 4, 1 for g < 16, 2 for g < 64, and 3 otherwise
* context = 4 Q(g1) + Q(g2), one of 16

In the chroma lane x[n-4] is the same component two pairs back, because the
lag is counted in samples.

Adaptive state and Rice parameter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each context has an accumulator A (16 bits) and a count N (6 bits). At the
start of every row all sixteen are set to A = 8 and N = 1. The Rice parameter
of a context is the smallest k in 0 to 9 with N * 2^k >= A, or 9 when there is
none. After sample n is coded in context q, A[q] = A[q] + M and N[q] = N[q] + 1.
When N[q] then equals 32, A[q] is halved (rounding down) and N[q] set to 16.

Sample n uses the Rice parameter of the state that includes the updates of
samples 0 to n-4 of the row and none later. The lag is counted in samples, so
stalls do not change it. Samples n-3, n-2 and n-1 may have updated the same
context, and their updates are not seen by sample n.

Code
~~~~

With q = M >> k, a value is coded as:

* for q < 12: q zero bits, a one bit, then the k low bits of M, least
  significant first (q + 1 + k bits);
* for q >= 12 (escape): twelve zero bits, then the 10 bits of M, least
  significant first (22 bits).

The longest code is 22 bits. The bits after the last code of a row are zero.
The decoder finds q by counting zero bits from the current stream position,
so its only one-cycle loops are the stream position and the predictor's use of
the left sample.

Lane behaviour
~~~~~~~~~~~~~~

A lane decodes one sample per decode clock. It keeps the previous row in two
EBRs, updated in place, and writes its samples to an output FIFO of 1,024
entries that crosses to the pixel clock.

.. table:: Output FIFO entry (18 bits)

   ========  ==================================================
   Bits      Contents
   ========  ==================================================
   9:0       Sample
   10        First sample of a row
   11        First sample of the first row of a field
   17:12     0
   ========  ==================================================

The lane checks each row header against the row-start flag and length that the
prefetch buffer carries with the row's first word, and against the row number,
parity and component that it expects. A row whose header disagrees, or a lane
whose output FIFO runs empty while the keyer needs a sample of an active line,
is an underrun. An underrun keys its player out (key zero) for the rest of the
field, and its three lanes discard their rows and restart at the next field's
first row.

Clip memory
-----------

The three channels run in lockstep as one memory of 2^25 words of 96 bits.
Channel A holds bits 31 to 0 of each word, B bits 63 to 32 and C bits 95 to 64.
The word address is split as shown below, so consecutive 1,024-word pages fall
in consecutive banks.

.. table:: Word address

   ========  =========  ========
   Bits      Field      Width
   ========  =========  ========
   24:12     row        13
   11:10     bank       2
   9:0       column     10
   ========  =========  ========

Rows, indexes and clip descriptors start on even words. Their addresses are
stored as 24-bit even-word addresses (the word address divided by two). Nothing
in the card allocates memory, so the host owns the map.

Clip descriptor
~~~~~~~~~~~~~~~

A clip is a descriptor word followed by one entry word per field. A still is a
clip of two fields (one frame).

.. table:: Descriptor word (word 0)

   =========  ========  ==================================================
   Channel    Bits      Contents
   =========  ========  ==================================================
   A          31:0      0x434C4950 (``CLIP``)
   B          15:0      Number of fields, 1 to 65,535
   B          31:16     0
   C          15:0      Rows per field, 540
   C          31:16     Samples per row, 1,920
   =========  ========  ==================================================

.. table:: Field entry (word 1 + f for field f)

   =========  ========  ==================================================
   Channel    Bits      Contents
   =========  ========  ==================================================
   A          23:0      Even-word address of the field's row index
   A          24        Field parity (0 for the first field of a frame,
                        which is shown on lines 21 to 560, 1 for the second)
   A          31:25     0
   B, C       31:0      0
   =========  ========  ==================================================

Row index
~~~~~~~~~

A field's row index holds 540 words, one per row. Each channel of the word
describes one lane's row: channel A the luma row, B the chroma row and C the
key row.

.. table:: Lane entry (32 bits in each channel of an index word)

   ========  =====================================================
   Bits      Contents
   ========  =====================================================
   23:0      Even-word address of the row
   31:24     Length of the row in words, even, 2 to 202
   ========  =====================================================

Row
~~~

A lane row is a header word followed by its data and padded with zero words to
an even length. The length counts the header, the data and the padding, and is
exactly the length in the row's index entry. A raw row holds 1,920 samples of
10 bits in 200 words, so with its header and one padding word it takes 202. A
row is stored coded only when its coded length is less than 202 words.

.. table:: Row header (channel A; channels B and C are zero)

   ========  =====================================================
   Bits      Contents
   ========  =====================================================
   9:0       Row number in the field, 0 to 539
   10        Field parity
   12:11     Component: 0 luma, 1 chroma (Cb and Cr alternating), 2 key
   13        1 if raw
   15:14     0
   23:16     Length in words
   31:24     0xB7
   ========  =====================================================

The data of a row is read as one bit stream. Bit i of a word is bit i of
channel A for i below 32, bit i-32 of B below 64, and bit i-64 of C above. The
stream begins at bit 0 of the word after the header and runs through the bits
of each word in ascending order. Raw sample n occupies stream bits 10n to
10n+9, least significant bit first.

Prefetch buffer
~~~~~~~~~~~~~~~

Each lane has a buffer of 512 words of 108 bits, written on the memory clock
and read on the decode clock.

.. table:: Prefetch buffer word

   ========  ==================================================
   Bits      Contents
   ========  ==================================================
   95:0      Memory word
   96        First word of a row
   104:97    Index length of that row (first word only)
   107:105   0
   ========  ==================================================

Deadline scheduler
------------------

Each lane asks for its next row as soon as its buffer has room for a largest
row (202 words). The deadline of a request is the output line at which its lane
must start that row, taken from the raster's line counter. The scheduler serves
the earliest deadline first, keeps the next bank open while a burst runs, and
fetches index words sixteen rows ahead. Refresh is owed every 7.8 us, may be
postponed up to eight times behind deadline traffic, and is then forced. A host
write burst is at most 32 words and is issued only when the most urgent lane
still has more slack than the longest burst. The scheduler measures the slack
of every row that it fetches, as given in "Least slack" below. The pipeline,
its tables and its bypasses are given in :doc:`spec/protocols`.

Fetching and decoding stop at a field's last row. At each field boundary (the
start of line 1 or line 564 of the output raster) the scheduler latches each
player's next field and fetches its field entry, its first index words and its
first two rows during the vertical blanking.

Least slack
~~~~~~~~~~~

The slack of row r of a field is the number of memory clocks from the clock in
which the scheduler writes the row's last word into its lane's prefetch buffer
to the clock in which the scheduler starts to count the line that shows the
row: line 21 + r in field 1 and line 584 + r in field 2 (``ACTIVE_LINES`` +
44 + r in short fields). It is negative when the row lands after that line has
begun. The deadline is the line that shows the row because the decode lane
needs the row's first word only when the keyer takes the row's first sample,
at the start of that line's active video, and its last word about 1,900 decode
clocks later. Measured to the start of the line, the figure keeps the
horizontal blanking in hand: 280 pixel clocks (472 memory clocks) at 59.94 and
720 (1,212) at 50.

The scheduler counts a line from the clock after it sees the new line number
(see "Settings commit"), which is 7 to 10 memory clocks after the pixel raster
starts the line, so its figure exceeds the slack to the pixel raster by that
lag. It scales whole lines by the length of the last whole line that it has
counted. A row more than 7 lines ahead of its deadline reads 32,767, and the
figure saturates at 32,767 and -32,768.

LEAST_SLACK of player p holds the least slack of the rows of its three lanes
measured since the last read of LEAST_SLACK of that player or the last
memory-domain reset, as a signed 16-bit number, and 32,767 (0x7FFF) when no
row was measured. A row is measured within five memory clocks after its last word
lands. A read returns the least of the rows measured before it and starts a
new period, and a row measured in the clock of the read counts in the new
period.

Links and raster
----------------

A link carries a 32-bit word per pixel clock on four data pairs, 8 bits a pair,
and a forwarded pixel clock on the fifth pair. Pair p carries word bits 8p to
8p+7, bit 8p first. The clock pair sends four ones and four zeros per pixel
clock, and its rising edge marks the first bit of each word.

.. table:: Link word

   ========  ===================================================
   Bits      Contents
   ========  ===================================================
   9:0       Luma (active words), or control payload
   19:10     Chroma, Cb on even and Cr on odd samples
   29:20     Key
   30        1 for a control word, 0 for an active word
   31        Parity: makes bits 31 to 0 hold an odd number of ones
   ========  ===================================================

A line of T pixel clocks starts with its end-of-active-video word and ends
with its 1,920 active words.

.. table:: Line layout

   ================  ==============================================================
   Pixel clock       Word
   ================  ==============================================================
   0                 EAV: control, bits 29:28 = 0, bit 27 field (F), bit 26
                     vertical blanking (V)
   1                 Line number: control, bits 29:28 = 2, bits 10:0 line number
                     (1 to 1,125)
   2                 Line check: control, bits 29:28 = 3, bits 15:0 CRC-16
                     (polynomial 0x1021, initial value 0xFFFF) of bits 29:0 of
                     the previous line's 1,920 active words, bit 0 first
   3 to 258          Training: bits 7:0 of every pair's byte follow the sequence
                     0x55, 0x33, 0x0F, 0xF0 repeated (64 times), bits 30 and 31
                     included
   259 to T-1922     Filler: control, bits 29:28 = 1, bits 27:0 zero
   T-1921            SAV: control, bits 29:28 = 0, bit 27 F, bit 26 V, bit 25 one
   T-1920 to T-1     Active words; in vertical blanking lines, luma 64, chroma 512,
                     key 64
   ================  ==============================================================

The raster has 1,125 lines per frame. Field 1 has lines 1 to 563 with active
lines 21 to 560, and field 2 has lines 564 to 1,125 with active lines 584 to
1,123, after SMPTE 274M. The two rates differ only in the line length and the
pixel clock.

.. table:: Raster at both rates

   ====================================  ==================  ==================
   Figure                                59.94 fields        50 fields
   ====================================  ==================  ==================
   Pixel clock                           74.1758 MHz         74.25 MHz
   Clocks per line (T)                   2,200               2,640
   Horizontal blanking (EAV to SAV)      280 clocks          720 clocks
   Filler words                          259 to 278          259 to 718
   Lines per frame                       1,125               1,125
   Lines per field                       563 and 562         563 and 562
   Active lines per field                540                 540
   Line period                           29.66 us            35.56 us
   Field period                          16.68 ms            20.00 ms
   Bit rate per pair (UI)                593.4 Mb/s          594 Mb/s (1.684 ns)
   Memory clocks per line                3,707               4,444
   Decode clocks per line                2,648               3,175
   ====================================  ==================  ==================

Short fields for simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Simulation in CI uses short fields. Lines keep their full length (1,920
active samples, 2,200 or 2,640 clocks), and only the number of lines changes.
The top level and every unit that counts lines take the parameter
``ACTIVE_LINES`` (540 in the product), and the raster becomes: 20 blanking
lines, ``ACTIVE_LINES`` active lines and 3 blanking lines in field 1, then 20,
``ACTIVE_LINES`` and 2 in field 2. The line numbers on the link follow the
same layout, so a frame has 2 x ``ACTIVE_LINES`` + 45 lines, and a clip's rows
per field equal ``ACTIVE_LINES``. Nothing else changes.

Genlock
-------

The output raster runs on the pixel clock of the upper-left PLL, whose only
reference is the local dual-rate VCXO. The video PLLs never switch reference,
so the outputs never run from an unlocked PLL. Genlock steers the VCXO so that
the rising edge of the input's clock pair sits at bit 0 of the local word, at
DELAYF tap 97 of the clock pair. The loop is described in full in
:doc:`spec/genlock`, and the main points are these.

The receiver deserializes the clock pair like a data pair and an edge tracker
moves its DELAYF one tap at a time to follow the edge. The tracked bit and the
tap give the phase error over the whole word, 67 x (tracked bit) - (clock tap)
+ 97 taps, so that the loop pulls the edge to one fixed bit rather than to any
bit. A proportional-integral filter updates every fourth pixel clock and drives
a 16-bit steering word through a first-order sigma-delta modulator on
``vcxo_steer``, which the board's RC filter (16 us) smooths for the VCXO. The
loop is of type two with a natural frequency of 472 Hz and a damping of 1.31.
Genlock reports phase lock when the error stays within 24 taps for 4,096
updates (0.22 ms), and drops it when the error reaches 30 taps either way.
Each data pair's DELAYF follows the same error, averaged over a line, as
"Input link tolerance" describes.

The receiver decides the link rate from the frequency class of the clock pair
(edges counted over 65,536 local pixel clocks) and the line length between the
EAVs, both measured before genlock pulls in. The class of 74.25 MHz with 2,640
clocks a line is 50 fields, and the class of 74.25/1.001 MHz with 2,200 clocks
is 59.94. Genlock sets ``vcxo_rate_select`` to a supported rate, and the
raster's line length follows it. Any other pair, such as 2,200 clocks at
74.25 MHz (60.00 fields), is unsupported. It sets STATUS bit 11, keeps link
locked low, genlock on holdover and the outputs on the local raster at the last
supported rate, and is decided again every 4 ms. The rules and figures are in
:doc:`spec/genlock`, "Link rate".

When the clock pair stops (fewer than 60 or more than 68 edges in 64 pixel
clocks), three lines in a row have bad timing words or a failed line check,
genlock loses phase lock, or the data tap follower sees a jump or a tap out
of range, the receiver declares the link lost. Genlock then holds its integral and drops the proportional
term, so the steering word keeps its last filtered value, the background is
replaced by black with key zero, and the raster runs on. When the link
returns, the sequence below runs against a budget of 2 ms to qualify, 10 ms to
train and pull in, and one line to re-phase, which is well inside two fields
(33.4 ms at 59.94).

.. table:: Relock sequence after the clock pair returns

   ================================  ======================================  ===============
   Step                              Rule                                    Longest
   ================================  ======================================  ===============
   Qualify                           Clock pair toggles for 148,500 clocks   2.0 ms
   Rate                              One window of 65,536 clocks and five    2.1 ms
                                     lines, repeated once after a change of
                                     rate select
   Pull in                           Phase lock, including 0.22 ms quiet,    3.4 ms
                                     given up after 5 ms
   Settle                            1.5 ms after phase lock                 1.5 ms
   Approach to sweep step 0          One line, and up to one line to reach   2 lines
                                     a training burst
   Sweep the data delays             64 steps of 2 taps, one line each       64 lines
   Park                              Every pair at its parked tap            1 line
   Verify                            4 good lines                            4 lines
   Re-phase                          Next input line number                  1 line
   ================================  ======================================  ===============

A training attempt that fails is retried 4 ms after the start of its sweep
for as long as the clock pair stays qualified. A pull-in that has not reached
phase lock 5 ms after it started, as with a link beyond the VCXO pull, is a
failed attempt and is retried at once with a new rate decision. The interval is fixed,
so a link whose clock returns long before its data still relocks within two
fields of the data's return. STATUS bit 4 (training failed) is set after
every failed attempt and cleared by a lock.

Input link tolerance
~~~~~~~~~~~~~~~~~~~~

The card shows every word of the input link exactly while the link stays
inside the tolerance below, at both rates. The mixer's clock and the local
VCXO are taken separately, because genlock pulls the VCXO about its own
centre.

.. table:: Input link tolerance

   ================================================  ============================================
   Item                                              Tolerance
   ================================================  ============================================
   Mixer clock                                       Within 10 ppm of nominal
   VCXO centre                                       Anywhere within 20 ppm of nominal
   Frequency wander of the mixer clock               One sine of 3 ppm peak, at any period of
                                                     3 ms or longer, on top of the offset
   Jitter on the clock pair and every data pair      300 ps peak to peak
   Intersymbol interference                          250 ps
   Skew between the clock pair and any data pair     -0.16 to +0.16 ns
   ================================================  ============================================

The offset and the wander together need 33 ppm of the VCXO's 50 ppm pull,
inside the part that the steering budget in :doc:`interface` leaves for them,
so genlock always locks inside the tolerance. The wander leaves a phase error
of up to 14.9 taps (372 ps) at 3 ms, falling to 2.8 taps at 30 ms, and every
longer period gives less. The data pairs follow that error, so it does not
move their sampling points, and the receiver budget in :doc:`interface`
carries what the following leaves, with a positive margin at both rates.

Each data pair's DELAYF is kept at its parked tap minus the phase error
averaged over 2,048 pixel clocks of each line, rounded to the nearest tap.
Once words can go on air (from the start of verification), the taps move only
in the filler words between the training burst and the SAV, by at most 3
taps a line, and the training sweep is taken relative to the same average.
Two line averages in a row that differ by more than 8 taps, or a data tap
that would leave 0 to 127, then declare the link lost rather than clamping
or following. The rules and their derivation are in "Data tap
follower" in :doc:`spec/genlock`. The filler holds 20 words at 59.94 (words
259 to 278) and 460 at 50 (words 259 to 718), and the taps move in all but
the first and last of them.

Beyond the tolerance the card either keeps every word exact or declares the
link lost, holds over and relocks, and the link counts in
:doc:`spec/registers` record what it saw.

.. table:: Beyond the tolerance

   ===========================================  ===================================================
   Input                                        What the card does, and what you read
   ===========================================  ===================================================
   More wander than 3 ppm at 3 ms               Exact while the error stays below 30 taps and
                                                within the jump limit. Beyond that a loss
                                                (LINK_TIMING 31:16), holdover and a relock when
                                                the wander falls back
   A phase step of the input                    Up to 7 taps on a clean link, followed at 3 taps
                                                a line with every word exact. More than 20 taps,
                                                a loss by the second move window. Between the
                                                two, either, as "Data tap follower" gives, with
                                                damaged lines counted in LINK_CHECKS
   A tracker hop at an end of the clock tap     The error is continuous across the hop, so the
   range                                        follower is not disturbed. In lock a hop cannot
                                                come, because lock is dropped at 30 taps (tap
                                                127). The tap-0 end is reached only in a pull-in
   Offset beyond the pull                       Steering at its limit, no phase lock, a failed
                                                attempt about every 6 ms (STATUS bit 4, LINK_TRAINING
                                                15:0), outputs on the held raster
   Skew beyond the usable skew                  Training can fail (STATUS bit 4, LINK_TRAINING
                                                15:0), and always fails beyond 0.84 ns
   Unsupported rate                             STATUS bit 11 while it lasts and bit 12 until you
                                                clear it
   ===========================================  ===================================================

The program delay and its constancy are those of release 1.1, for either key
source and in either image. The word framing is unchanged: the clock pair's
edge is still held at bit 0 and tap 97, and a data tap moves only within the
eye of the bit that the pair was parked on, so no pair is ever read a bit
early or late and no word is rotated.

Link loss and relock
~~~~~~~~~~~~~~~~~~~~

While the link is away, the raster runs on its own lines and positions at the
held steering, so every output line keeps its length and its place in the
frame. The players go on with their fields at the raster's own field
boundaries, and the clean outputs carry their players' fill and key as
before. Only the program's background changes, and only the program's active
words can be unspecified. Every control word of every link (EAV, line number,
training, filler and SAV) follows the raster, and a line check always covers
the active words that were sent in the line before it.

While the link is locked, the background of output line L at pixel clock p is
the input word of line L at pixel clock p. The table gives the outputs from a
pull to the relock. Pixel clocks are counted from the first input word that
the pull tears, at the receiver pins.

.. list-table:: Outputs from a link pull to the relock
   :header-rows: 1
   :widths: 26 46 28

   * - Stretch
     - Program
     - Clean outputs and players
   * - Pull to loss, at most 128 pixel clocks
     - Background from whatever the receiver decodes. Active words of an
       active line from 4 pixel clocks before the torn word to 132 after it
       are unspecified
     - As before the pull
   * - Loss to lock
     - Players over black (luma 64, chroma 512, key 0)
     - As before the pull
   * - Lock to the first line check (less than a line and 217 pixel clocks)
     - Active words of active lines unspecified, because the background
       carries the input at no known phase
     - As before the pull
   * - Line check in step
     - Nothing is cut. From the next line the background is the input again
     - As before the pull
   * - Line check out of step (re-phase)
     - The line is cut after the word in progress and the input's line
       starts at once, as "Re-phase" describes
     - Cut in the same way. The players are keyed out as "Re-phase"
       describes

The receiver declares the loss at the end of the 64-clock window of its
clock-pair check in which fewer than 60 edges arrived. A pull late in a
window leaves enough edges for that window, so the loss can take up to two
windows (128 pixel clocks). The four pixel clocks on each side of the
unspecified words cover the reach of the chroma interpolation and the program
filter.

The first line check after the lock decides between the two ends. The raster
is in step when the input's line starts exactly at the end of the raster's
line. That can only happen when the link returns within about a pixel clock
of its old timeline, after the drift of the held VCXO. Any other return
re-phases the raster, even by a single pixel clock. A pull therefore leaves
at most 136 unspecified active words at the loss and at most 3,840 at the
lock (two lines' active words), all on the program. The top-level testbench
compares every other word of the three links through the pull, the holdover
and the relock, and counts the unspecified words that it passes.

Program delay
-------------

The program delay D is the time from the first bit of an input EAV at the
receiver pins to the first bit of the matching program EAV at the transmitter
pins. It is 256 pixel clocks at both rates (3.45 us), far inside the limit of
two lines. At the pins the delay is 256 whole pixel clocks plus a fixed
fraction that the I/O cells and the clock pair's 97 DELAYF taps set, and both
parts are the same after every lock. The top-level testbench measures 256.68
pixel clocks at 59.94 fields (3,460,344 to 3,460,438 ps over three power-ups,
run record "Re-phase at a line start and the counts in a pixel reset").

Three things hold D constant. Genlock pulls the clock-pair edge to bit 0 and
tap 97, never to another bit, so the receiver never rotates words. The SCLK
aligner puts the left SCLK at the same phase to the pixel clock after every
lock, so the two fixed-phase transfers between SCLK and pixel clock have the
same latency every time. The raster starts output line L exactly
256 - ``LINK_LATENCY`` - (pixel path latency) pixel clocks after the receiver
delivers the EAV of input line L, where ``LINK_LATENCY`` is 13 for the word
logic with gearboxes of one SCLK and the pixel path latency is 26. The top level
must add the latency of the real IDDRX2F and ODDRX2F cells beyond one SCLK to
``LINK_LATENCY``.

The clean transmitters take their words through an eight-word FIFO on the
right SCLK, and the program transmitter delays its words by three pixel clocks
to match the FIFO's mean latency. The clean outputs therefore stay within one
pixel clock of the program at every phase of the right SCLK.

Keyer and outputs
-----------------

Every keyer layer works on 4:4:4 samples. A player's chroma is interpolated
from 4:2:2 by keeping the co-sited sample on even pixels and forming odd
pixels with the taps (-1, 9, 9, -1)/16 over the co-sited samples i-1, i, i+1
and i+2 of the same component, rounded (add 8, shift right 4) and clipped to 0
to 1023. Samples beyond the line's ends repeat the end sample. The background
is interpolated in the same way.

For each layer, with key sample K, clip C, gain G (256 is unity) and opacity O
(1024 is unity, and larger values act as 1024):

* k = clip((K - C) * G >> 8, 0, 1023), with an arithmetic shift
* alpha = (k * O + 512) >> 10
* out = below + (((fill - below) * alpha + 512) >> 10), for Y, Cb and Cr,
  with an arithmetic shift, clipped to 0 to 1023
* key_out = key_below + (((1023 - key_below) * alpha + 512) >> 10)

An arithmetic right shift rounds toward minus infinity. Layer 0 lies over the
background and layer 3 on top, and player p feeds layer p. A layer that is not
enabled, or whose player is keyed out, passes the layer below unchanged. The
background is the input link's fill and key, or black (luma 64, chroma 512)
with key zero when the link is lost or the background is disabled.

The program filter returns the mix to 4:2:2 by forming each co-sited chroma
sample as (C[i-1] + 2 C[i] + C[i+1] + 2) >> 2 of the 4:4:4 chroma, with the end
samples repeated. The program carries the mixed key.

The crosspoint gives each clean output the fill and key of any player (4:2:2,
as decoded), aligned with the program to within one pixel clock. A keyed-out
player gives black with key zero. Keyer settings and clean selections take
effect only through a commit, as given in "Settings commit".

Chroma key
~~~~~~~~~~

Each layer takes its key sample K from one of two sources, chosen by
KEY_SOURCE. With KEY_SOURCE 0 the key is the player's stored key lane, and
the layer is exactly that of release 1.0. With KEY_SOURCE 1 the key is a
distance D in the CbCr plane between the player's own fill and the key colour
(Cb0, Cr0) in KEY_COLOUR. The key is zero on the key colour and grows away
from it, so the player's fill is transparent where it matches the key colour
and opaque far from it.

The distance is formed from the co-sited 4:2:2 pair as the layer receives it
from the pixel path, before chroma interpolation. Count the pixels of a player
line from 0 at its first active pixel. Pair k holds pixels 2k and 2k+1, with
Cb = c[2k] and Cr = c[2k+1], where c is the player's chroma sample at the
layer input. On a pixel whose samples were not taken, c is black (512). For
each pair:

* eb = Cb - Cb0 and er = Cr - Cr0, as 11-bit signed values (-1023 to 1023)
* mb = eb when eb >= 0, and -eb - 1 when eb < 0 (0 to 1023), and mr likewise
  from er
* D = max(mb, mr) + (min(mb, mr) >> 1), as an 11-bit unsigned value (0 to
  1,534)

Note that mb and mr are one's complement magnitudes, so a negative difference
gives one less than its absolute value. The shift truncates. Both pixels of a
pair use the same D, which never wraps.

With KEY_SOURCE 1 the key of both pixels of pair k is then

* K = D, when the pixel path took the player's samples for pixel 2k and for
  pixel 2k+1
* K = 0 otherwise, for both pixels

The pixel path takes a player's samples only while the player plays and its
three lanes deliver them, so K is zero wherever the player is keyed out,
stopped, underrun or flushed, and in the blanking. Without this gate a
keyed-out player's black fill would lie far from a green key colour and go to
air opaque. An underrun, flush or re-phase can begin on pixel 2k+1. Pixel 2k
then gives K = 0 as well, because its pair's D was formed with Cr = 512 and
would otherwise show a partly opaque pixel of the wrong colour. Reading starts
only at pixel 0 of a field and only ever stops, so the take flag of pixel 2k+1
is 0 whenever either pixel of the pair was not taken. The stored key is zero on
every pixel that was not taken, so the gate holds for both sources.

From K on, both sources use the keyer formula above. K - C is formed as a
12-bit signed value (-1,023 to 1,534), so the distance is never clipped before
the gain. For the chroma key the clip C is the tolerance and the gain G the
softness. A pixel is transparent while D <= C, and opaque (k = 1,023) once D
reaches C + ceil(1023 x 256 / G) for a gain G above zero. The reset key
colour is BT.709 100% green at 10 bits (Cb0 167, Cr0 105). With it the key
colour itself gives D = 0, black fill (Cb 512, Cr 512) gives D = 579 and
magenta (Cb 857, Cr 919) gives D = 1,159. A clip of 60 with a gain of 512
keys the green out, ramps over distances 61 to 571, and is opaque from 572.

KEY_SOURCE and KEY_COLOUR are keyer settings like KEY_CLIP and KEY_GAIN. They
are staged, and a commit brings them to the layer at the same field boundary
as the rest of the keyer set (see "Settings commit"), so a layer never shows
a field with a new source and an old clip, or the reverse.

The clean outputs carry the player's fill and stored key as in release 1.0,
whichever source the layer uses. The chroma key reaches the layer's alpha on
the same clock as the stored key. The pixel path latency (26 pixel clocks),
the program delay (256 pixel clocks) and the alignment of the clean outputs
are therefore those of release 1.0 for either source, in both rates.

Player control
--------------

You control each player by writing its clip address and then a command to its
command register. A command takes effect at a field boundary, which is the
start of line 1 or line 564 of the output raster (line ``ACTIVE_LINES`` + 24
in short fields), and chooses the field that starts there.

.. table:: Player commands

   =====  ========  ==============================================================
   Code   Command   Effect at the field boundary
   =====  ========  ==============================================================
   1      Cue       Select field 0 of the clip at CLIP_ADDRESS and play from it
   2      Play      Show the following fields in order and key the player out
                    after the last one
   3      Loop      As play, but continue with field 0 after the last field
   4      Still     Alternate the two fields of the current frame
   5      Stop      Key the player out
   =====  ========  ==============================================================

Every clip field carries its parity. A player starts, loops and resumes only on
a raster field of the same parity as the clip field it shows:

* A cue waits, keyed out, for the first boundary whose new raster field has
  field 0's parity, and plays from there.
* When a loop reaches the last field and field 0 has the wrong parity for the
  next raster field, the player shows field N-2 once more, then field 0.
* A still shows fields 2j and 2j+1 of the current frame, each on its own
  parity.
* A one-field clip shows its field on its own parity and is keyed out on the
  other.
* After a still, a stop or the end of a play, play and loop continue with the
  field after the last one shown, or with field 0 when the clip has shown
  none. When that field's parity does not fit the next raster field, the
  player stays keyed out for one field and shows it at the boundary after.
  Field N-2 is shown again only when field N-1 was on air in the raster field
  before.

Play, loop and still act on the clip of the last cue that took effect at a
boundary. Until a cue
has taken effect after a memory-domain reset, a player has no clip, and you
must not send it play, loop or still (the outputs are then not specified). A
cue that a stop replaced before its boundary has not taken effect.

Two commands to one player before one boundary combine as they do in the
scheduler: the later command sets the mode, and a cue stays pending until a
stop replaces it, so a cue followed by a loop starts field 0 and loops. A cue
is refused while the import-lost flag is set (see "Host bridge and import").

An underrun keys its player out for the rest of the field, as given in "Lane
behaviour". The player continues with its next field at the next boundary, and
UNDERRUN_COUNT counts the event.

Settings commit
~~~~~~~~~~~~~~~

The keyer settings are KEY_CLIP, KEY_GAIN, OPACITY, LAYER_ENABLE, KEY_SOURCE
and KEY_COLOUR of every layer, CONTROL and OUTPUT_SELECT, 225 bits in all. A
write to one of them changes only its
staged value, and a read returns the staged value. They reach the keyers only
through a commit, together with any held player commands, so that a change of
several layers and players shows at one field boundary.

A COMMAND write with bit 3 set is a held command. It is stored for its player
with the player's CLIP_ADDRESS at the time of the write and is not sent to the
scheduler. Held commands of one player combine like two command writes (the
later sets the mode, a held cue stays until a held stop replaces it). A
held cue is refused, and sets the cue-refused flag, when the import-lost flag
is set at its write or when the commit releases it. A COMMAND write with bit 3
clear is sent to the scheduler at once, as before.

Writing SETTINGS_COMMIT with bit 0 set requests a commit. When the commit is
performed, in one memory clock, the staged set is copied to the committed set
and every held command is released to the scheduler. The scheduler latches the
released commands at the next field boundary that it takes, and in the same
clock the memory domain captures the committed set for that boundary and sends
it to the pixel path. The pixel path applies the set as soon as it arrives,
which is within the first line of the new field and 20 lines before its first
active line. Because nothing on the outputs depends on the keyer settings in
the vertical blanking, the set and the commands take effect at the same
boundary, and never across two.

A commit is performed in the memory clock after its write, unless that clock
falls inside the guard window, carries another register write or has a direct
command waiting for the scheduler port (see "Commands without commit"). The
guard window opens when the memory domain sees the last line of a field
(line 563 or 1,125, or ``ACTIVE_LINES`` + 23 and 2 x ``ACTIVE_LINES`` + 45 in
short fields) and closes three memory clocks
after it sees the next line, in the clock after the scheduler has latched the
commands. It lasts 3,710 memory clocks at 59.94 fields and 4,447 at 50. A
commit written inside the window is held and performed in the first memory
clock after the window closes. A commit written outside the window therefore
takes effect at the next boundary, and one written inside it at the boundary
after. After a raster jump the window also closes when the memory domain sees
a line that is neither the last nor the first line of a field. The table
gives the path that the window must cover.

.. table:: Commit timing in memory clocks, from the commit write

   ===============================================  ==========  ==================================
   Step                                             Clocks      Note
   ===============================================  ==========  ==================================
   Commit performed                                 1           From the commit write
   Commands on the scheduler port                   2
   Commands in the scheduler's pending state        3
   Scheduler sees a new line after the pixel        at most 7   Gray register in the pixel domain,
   raster starts it                                             three flops, two equal samples
   Scheduler latches the commands at a boundary     3           After it sees the boundary line
   Committed set leaves for the pixel path          2 to 14     14 when a resend is in flight
   Set applied in the pixel path                    at most 6   Two flops and a capture on the
                                                    (pixel)     pixel clock
   ===============================================  ==========  ==================================

A commit performed outside the window leaves at least the whole last line of
the field, 3,707 memory clocks at 59.94, before the scheduler latches, where
it needs 3. A commit held inside the window is performed after the latch, so
it can never reach a latch early. From the pixel raster's boundary to the
applied set there are at most 7 + 3 + 14 memory clocks and 6 pixel clocks
(0.3 us), against 20 blanking lines (593 us at 59.94).

A second commit before the first has taken effect replaces its keyer set.
The held commands of both are released, and they combine in the scheduler
like two command writes. A commit that is held in the window takes the staged
set and the held commands as they stand when it is performed, so a write to a
staged register or a held command between a held commit and its performance
joins that commit.

The scheduler takes no boundary for 40 lines after a raster jump (see
"Re-phase"). A commit performed in that time takes effect at the first
boundary that the scheduler takes, and so does its keyer set.

SETTINGS_COMMIT reads the state of the commits:

* Bits 15:8 hold the count of commits applied by the pixel path, modulo 256.
  A set that carries two commits advances it by two.
* Bit 0 is set while bits 15:8 differ from the count of commits written
  since the last memory-domain reset, so it is set from the commit write
  until the pixel path has applied the set.

The count reaches the memory domain through the pixel status, about ten memory
clocks after the pixel path applies the set.

Resets
~~~~~~

After a memory-domain reset the staged and committed sets hold their reset
values, held commands and any held commit are dropped, and the count of
commits written is zero. The committed set is sent at the first boundary that
the scheduler takes. Until then the pixel path keeps its set, and
SETTINGS_COMMIT reads the pixel path's old count in bits 15:8 with bit 0 set
unless that count is zero.

A pixel-domain reset returns the pixel path to the reset set and its count
to zero. The memory domain sees the reset end through a two-flop synchronizer
and sends the set of the last boundary again, with its count, and the pixel
path applies it as soon as it arrives, within the first line of the restarted
raster. A commit that has been performed but has not reached its boundary
keeps waiting for it. Bit 0 can read set for a few clocks until the count
returns.

.. table:: Reset values of the keyer set

   ==================  ======================================
   Setting             Reset value
   ==================  ======================================
   KEY_CLIP            0
   KEY_GAIN            256 (unity)
   OPACITY             1,024 (unity)
   LAYER_ENABLE        0 (every layer off)
   KEY_SOURCE          0 (stored key lane)
   KEY_COLOUR          0x006900A7 (Cb0 167, Cr0 105)
   CONTROL             0 (background black)
   OUTPUT_SELECT       player 0 on clean 1, player 1 on clean 2
   ==================  ======================================

Commands without commit
~~~~~~~~~~~~~~~~~~~~~~~

A command sent at once (bit 3 clear) reaches the scheduler in the next memory
clock and is latched at the next boundary that the scheduler takes. Because
the memory domain sees the raster a few clocks late, one written in the last
64 memory clocks before a boundary may take effect at that boundary or the
next one. A command written in the last three clocks of the guard window,
after the memory domain has seen the new field's first line, waits until the
window closes and takes effect at the boundary after, so that every command
written after the memory domain has seen a field's first line belongs to the
next field.

Direct commands reach the scheduler port in the order of their writes, one
command for a player in a clock. A direct command waits in a queue of two
entries while the window's tail is open, while an earlier direct command
waits, and in the clock in which a commit releases the mode that follows its
player's held cue. The queue sends one command a clock, and a commit is
performed only when the queue is empty. A direct command written in the tail
is therefore sent in the first clock after the window closes, before the
commands of a commit held in the window, and a direct command written later
follows both. The packet decoder issues at most one register write every four
memory clocks, so the queue never holds more than one command.

The scheduler keeps a command that reaches it in the clock of its field latch
and applies it at the boundary after. The register bus never sends a command
in that clock. Use a held command and a commit when you need a known
boundary.

Re-phase
~~~~~~~~

When the link locks again after a loss, the raster is moved to the input's
line and position at the next input line number. This is a planned restart.
The line in progress is cut and the new line starts at once. Its line check
covers the active words of the cut line that were sent, or the whole line
before it when the cut came ahead of the first active word.

Every player is keyed out three pixel clocks after the re-phase, while the
higher layers still work on the cut line, because layer p runs 3p pixel
clocks behind the raster. The last 3p - 1 words of the cut line therefore
show player p keyed out (none for player 0, and 2, 5 and 8 words for players
1 to 3), on the program and on a clean output that carries that player.
When the cut comes within the first 3p words of a line, the window of player
p is still in the line before, which is shown whole, and the player is keyed
out from the cut.

The program's active words between the lock and the re-phase are not
specified, as "Link loss and relock" says.

The scheduler sees the re-phase as a jump of the raster line number, and a
pixel-domain reset as a jump to line 1. At a jump the fields in progress are
abandoned and every player is keyed out. A field entry that was fetched before
the jump and lands after it is dropped. Two lines after the jump, when every
read issued before it has landed, the prefetch buffers, the decode lanes and
their output FIFOs are flushed, so that no row of an abandoned field is shown
later.

Count the lines from the jump, the line that the raster jumps to being line 0.
The first field start at line 40 or later is the first eligible boundary. Each
player that was playing resumes there with the field after the abandoned one
(field 0 after the last field of a loop), if that field has the parity of the
new raster field. Otherwise the player stays keyed out for one more field and
resumes with the same field at the next boundary, which has its parity. It
never steps on through the clip and never repeats field N-2 to resume. A still
or a cue keeps its state and is held off in the same way. Commands written
during the hold take effect at the first eligible boundary.

.. table:: Example at 59.94 with 540 active lines, jump to line 900

   =====================  ==========  ===============================================
   Boundary               Lines on    Player that was showing clip field 6
   =====================  ==========  ===============================================
   Line 1 (parity 0)      226         Keyed out, because field 7 has parity 1
   Line 564 (parity 1)    789         Shows field 7
   =====================  ==========  ===============================================

A re-phase by less than a line either keeps the raster's line number or moves
the raster on to the next line, which the scheduler cannot tell from a normal
line step. The scheduler does not see such a re-phase, so no field is
abandoned and no player is held off. The pixel path still keys every player
out from the re-phase to the next first active line of a field, and from that
line the players show the fields that the scheduler latched as usual.

A re-phase onto the same line is the one case in which that next first active
line can be the cut line itself. A player that took the first sample of a
field's first active line before the cut has already read part of the field's
first rows from its lanes, and those samples can't be read again. The pixel
path therefore keeps that player keyed out to the end of the field and drops
its lanes' samples up to the first sample of the next field, which it then
shows as usual. No underrun is counted. Player p has taken that first sample
when the cut comes after word A + 3p - 1 of the line or later (after word A
for player 0), where A is the first active word (280 at 59.94 and 720 at 50).
A player whose window had not reached the first active sample shows the
whole line again from its start. No player starts a field in the keyed-out
tail of a cut line.

Host bridge and import
----------------------

The bridge is a 16-bit synchronous FIFO bridge of the FT600 class. Host and
card exchange packets of 16-bit words. A word whose two byte enables are not
both set is malformed.

.. table:: Packets from the host

   ==============  ============================  =====================================
   Header          Name                          Words that follow
   ==============  ============================  =====================================
   0x1 RRR         Register write, address R     Data bits 15:0, data bits 31:16
   0x2 RRR         Register read, address R      None; the card answers with the same
                                                 header and two data words
   0x3 0LL         Memory write of L+1 words     Word address bits 15:0 and 24:16,
                   (1 to 256)                    then six words per memory word
                                                 (A low, A high, B low, B high, C low,
                                                 C high)
   0xF5A5          Resynchronization             0xC3C3
   ==============  ============================  =====================================

Inside a packet, every word after the header that equals 0xF5A5 must be
followed by the stuffing word 0x0000. This applies to register write data,
memory write addresses and memory write data. The decoder drops the stuffing
word, and the word counts in the table do not include it. For example, a
write of 0x1234F5A5 to register 0x004 is sent as 0x1004, 0xF5A5, 0x0000,
0x1234. Answers from the card are never stuffed, because you read them by
their fixed length. Stuffing keeps the pair 0xF5A5 0xC3C3 out of every
well-formed packet, so a discard can end only at a real resynchronization
packet, whatever the data.

The import DMA groups the words of a memory write into bursts of at most 32
consecutive words and offers a burst to the scheduler once all its words are
buffered. It offers the next burst while earlier ones still wait in the
controller for their data, so the scheduler can take host bursts at every
decision. The scheduler issues each burst to the three channels in one
command, and the controller pulls the data of the bursts in the order it took
them. A register write that follows memory writes in the packet stream takes
effect only after those writes are complete in all three channels, so a cue
never exposes a partly loaded clip. Register reads are not held. A read and a
write that meet on one address while a clip plays are not ordered.

An unknown header or a malformed packet sets the protocol-error flag, and the
packet decoder discards words until a resynchronization packet. A
resynchronization packet that arrives inside a packet abandons that packet
and also sets the flag. A reset of either side of the bridge-to-memory
crossing flushes both sides, discards the stream until a resynchronization
packet, sets the sticky import-lost flag and increments the loss count. After
power-on the flag is set. A cue is refused while the flag is set. You clear
it by writing STICKY_CLEAR with the loss count that you read from STATUS, and
a clear that carries an older count is ignored. The decoding rules and the
recovery steps are in :doc:`spec/registers`.

.. table:: Register map summary

   ===========  ==================  ===================================================
   Address      Name                Use
   ===========  ==================  ===================================================
   0x000        IDENTIFICATION      Constant 0x434C5053
   0x001        VERSION             0x00010001 (0x00010000 in the golden image)
   0x002        STATUS              Link, genlock, import and memory status
   0x003        STICKY_CLEAR        Clears the sticky flags
   0x004        CONTROL             Background enable
   0x005        OUTPUT_SELECT       Players on the two clean outputs
   0x006        GENLOCK             Steering value and clock-pair phase
   0x007        IMPORT_WORDS        Memory words written
   0x008        IMPORT_PENDING      Host write bursts not yet complete
   0x009        RESET_REQUEST       Reset of one clock domain
   0x00A        SETTINGS_COMMIT     Commit of the keyer settings and held commands
   0x010+16p    CLIP_ADDRESS        Clip descriptor of player p
   0x011+16p    COMMAND             Player command
   0x012+16p    STATE               Player state and current field
   0x013+16p    UNDERRUN_COUNT      Lane underruns of player p
   0x014+16p    LEAST_SLACK         Least slack of player p
   0x015+16p    KEY_CLIP            Key clip C of layer p
   0x016+16p    KEY_GAIN            Key gain G of layer p
   0x017+16p    OPACITY             Opacity O of layer p
   0x018+16p    LAYER_ENABLE        Layer p enable
   0x019+16p    KEY_SOURCE          Key source of layer p
   0x01A+16p    KEY_COLOUR          Chroma-key colour of layer p
   0x100        FLASH_COMMAND       Flash writer command and status
   0x101        FLASH_ADDRESS       Flash byte address
   0x102        FLASH_BOUNDARY      First byte above the golden image
   0x103        FLASH_RELOAD        Reload key and pulse status
   0x140+i      FLASH_PAGE          Page buffer word i (0 to 63)
   ===========  ==================  ===================================================

The bit fields and reset values are in the interface guide and in
:doc:`spec/registers`.

Status LEDs
-----------

The two LEDs are driven from the memory domain, and every time below is
counted in memory clocks (8 ns). The top level takes the parameter
``LED_MILLISECOND`` (125,000 in the product), and every time in the table is
a whole number of it, so a testbench can shorten them all at once. The link
and genlock state comes from the pixel status as the register bus sees it
(STATUS bits 0, 3 and 10), and an underrun is any rise of a player's
UNDERRUN_COUNT.

.. table:: LED behaviour

   ===========  ==================================================  ==========================================
   LED          State                                               Drive
   ===========  ==================================================  ==========================================
   ``led[0]``   Link locked and genlock locked (STATUS bits 0       On
                and 10)
   ``led[0]``   Holdover (STATUS bit 3), after the first lock       On for 62,500,000 clocks, off for
                since the last memory-domain reset                  62,500,000 (1 Hz), starting with on
                                                                    when the state begins
   ``led[0]``   Any other state                                     Off
   ``led[1]``   Within 125,000,000 clocks (1 s) of the latest       On for 15,625,000 clocks, off for
                underrun                                            15,625,000 (4 Hz), starting with on at
                                                                    the underrun that begins the state.
                                                                    Later underruns extend the state and
                                                                    keep the phase.
   ``led[1]``   Otherwise, within 6,250,000 clocks (50 ms) of the   On
                latest host write burst taken by the scheduler
   ``led[1]``   Any other state                                     Off
   ===========  ==================================================  ==========================================

A memory-domain reset turns both LEDs off and forgets the first lock. An
underrun is seen when a count rises in the memory domain, so a count that has
saturated at 65,535 no longer starts the blink. The counts and the copy that
the LED unit compares them with are not cleared by a memory-domain reset,
because the pixel domain keeps the counts. A memory-domain reset therefore
starts no blink, and an underrun that reaches the memory domain after the
reset ends starts it as usual. A pixel-domain reset returns the counts to
zero and does not start the blink. Its synchronized copy on the memory clock
clears the memory side of the count crossing asynchronously, together with
the gray words, so a gray word sampled while two of its bits change at once
never passes the first flop.

Unit interfaces
---------------

Units meet at the interfaces below.

.. table:: Interfaces between units

   ===================================  ===========  ===================================================
   Interface                            Clock        Signals
   ===================================  ===========  ===================================================
   Controller request (scheduler to     memory       ``request_valid``, ``request_ready``,
   ``sdram_ctrl``)                                   ``request_write``, ``request_address[24:0]``,
                                                     ``request_length[8:0]``, ``request_tag[4:0]``
   Controller read data                 memory       ``read_valid``, ``read_data[95:0]``,
                                                     ``read_tag[4:0]``, ``read_first``, ``read_last``
   Controller write data                memory       ``write_data_ready``, ``write_data[95:0]``,
                                                     ``write_done``, ``write_done_tag[4:0]``
   Refresh                              memory       ``refresh_request``, ``refresh_ack``
   Prefetch buffer write (per lane)     memory       ``buffer_write``, ``buffer_data[107:0]``,
                                                     ``buffer_room[9:0]`` (words free, counting
                                                     fetches in flight is the scheduler's job)
   Prefetch buffer read (per lane)      decode       show-ahead FIFO: ``row_valid``,
                                                     ``row_data[107:0]``, ``row_pop``
   Lane output (per lane)               decode to    ``async_fifo`` of 1,024 x 18: ``sample_valid``,
                                        pixel        ``sample_data[17:0]``, ``sample_ready`` on the
                                                     decode side, ``sample_pop`` on the pixel side
   Lane restart (per player)            pixel to     toggle handshake ``player_restart``: the three
                                        decode       lanes discard rows until the next field's
                                                     row 0
   Raster position                      pixel to     gray-coded ``raster_line[10:0]`` (1 to 1,125);
                                        memory       the scheduler measures the line length itself
   Host write (import DMA to            memory       ``host_write_valid``, ``host_write_ready``,
   scheduler)                                        ``host_write_address[24:0]``,
                                                     ``host_write_length[5:0]`` (1 to 32),
                                                     ``host_data_valid``, ``host_data_ready``,
                                                     ``host_data[95:0]``, ``host_write_done``
   Register bus                         memory       ``register_write``, ``register_read``,
                                                     ``register_address[9:0]``,
                                                     ``register_write_data[31:0]``,
                                                     ``register_read_data[31:0]``,
                                                     ``register_read_valid``; the address and
                                                     data of a write are held for at least one
                                                     clock before ``register_write``
   Field lines (scheduler to            memory       ``field_last_line``, ``field_first_line``
   register bus)                                     (registered with the scheduler's line),
                                                     ``field_boundary``
   Link word (receiver to raster)       pixel        ``rx_word[31:0]``, ``rx_word_valid``,
                                                     ``rx_locked``
   Video stream (between pixel units)   pixel        ``y[9:0]``, ``cb[9:0]``, ``cr[9:0]``,
                                                     ``key[9:0]``, ``active``, ``line_start``,
                                                     ``field``, ``line[10:0]``
   ===================================  ===========  ===================================================

Sizes and margins
-----------------

The sizes below are derived at 59.94 fields, which is the harder rate for
every one of them. A figure that was measured names its run record.

Line period
~~~~~~~~~~~

A line at 59.94 lasts 2,200 x 1.001 / 74.25 MHz = 29.66 us. That is
29.66 us x 125 MHz = 3,707 memory clocks and 29.66 us x 89.29 MHz = 2,648
decode clocks. At 50 fields a line has 4,444 memory clocks and 3,175 decode
clocks.

Memory bandwidth
~~~~~~~~~~~~~~~~

In the worst case all four players are raw, so every line needs twelve rows
of 202 words. Each word takes one memory clock on the lockstep channels.

.. table:: Memory clocks per line at 59.94, worst case

   ======================================================  ======
   Item                                                    Clocks
   ======================================================  ======
   Row data, 12 x 202 words                                2,424
   Activates, no overlap with the running burst            108
   A page crossing in every row                            108
   Refresh, 3.8 per line                                   46
   Index words                                             8
   Host writes at 200 MB/s (494 words, 32-word bursts of   635
   41 clocks)
   Total                                                   3,329
   Line                                                    3,707
   Left over                                               378 (10.2%)
   ======================================================  ======

The controller testbench ran twelve raw rows in one bank, each crossing a page,
in 2,458 clocks (2,424 words, 34 idle clocks, 3 refreshes), against 2,694 in
the table without host writes (run record "SDRAM controller runs").

Through the import DMA, the scheduler's worst case took 1,320.9 host words an
active line from a host that always had words waiting, against the 494 that
the bridge can deliver, and ran without underrun with the host at 200 MB/s
(run record "Bridge memory side runs").

Host bursts wait while the scheduler prefetches the first rows of a field, for
up to 54.3 us. The bridge receive FIFO of 4,096 words and the import DMA's
buffer store 71.5 us of host writes at 200 MB/s, so the bus never stops for
that wait. The derivation is in "Host write rate" of :doc:`spec/registers`.

The requirements give 7.46 Gb/s for four raw players, which is the demand
averaged over a whole frame (4 x 1,920 x 1,080 x 29.97 x 30 bits). During
active lines the demand is 12 x 200 words x 96 bits per 29.66 us = 7.77 Gb/s,
which is 92.5% of the 8.4 Gb/s that the requirements allow (3 x 32 bits x
125 MHz x 70%). The requirements' figure is kept as the product figure, and
the scheduler and the buffers are sized for the per-line figure.

Buffers and FIFOs
~~~~~~~~~~~~~~~~~

A lane asks for a row when its prefetch buffer has room for a largest row, so
the buffer must hold two largest rows (404 words) to decode one while the next
is fetched. The buffer has 512 words, which leaves 108 words of margin and
fits three EBRs in 36-bit mode per lane.

The lane output FIFO holds 1,024 samples (one EBR of 18-bit entries). A lane
keeps decoding through the horizontal blanking, in which it can produce up to
280 / 74.18 MHz x 89.29 MHz = 337 samples at 59.94 and 720 / 74.25 MHz x
89.29 MHz = 866 samples at 50. Both fit, so the lane never stalls in the
blanking and enters every active line with a lead.

Decode load
~~~~~~~~~~~

A lane decodes 1,920 samples and spends at most 40 clocks of row overhead per
line, 1,960 of 2,648 decode clocks (74%). The requirements give 69% at 90 MHz,
which is 62.1 Msamples/s averaged over a frame. During active lines a lane
needs 1,920 samples in 29.66 us (64.7 Msamples/s), and 74% includes that and
the row overhead at 89.29 MHz.

Capacity
~~~~~~~~

The memory holds 2^25 words of 12 bytes (3 Gbit). A raw field takes 540 x 3 x
202 = 327,240 words of rows and 540 words of index, 327,780 words or
3,933,360 bytes. Packed back to back, 102 raw fields fit (1.70 s at 59.94).
With the encoder's banked placement, which never lets a row cross a page,
100 raw fields fit (1.67 s), as given in :doc:`spec/model`.

Link
~~~~

A pair carries 8 bits per pixel clock, 594 Mb/s at 74.25 MHz, with a unit
interval of 1.684 ns. The requirements round this to 600 Mb/s. Four pairs
carry 2.376 Gb/s, of which 30 of every 32 bits are payload (2.228 Gb/s),
against 1.86 Gb/s of pixels averaged over a frame.

Relock time
~~~~~~~~~~~

The budget is 2 ms to qualify, 10 ms to train and pull in and one line, 12.03
ms in all at 59.94 and 12.04 ms at 50, against two fields (2 x 16.68 ms =
33.4 ms at 59.94). The same budget holds for a return from either steering
limit at the same rate. With the settling time and the one-line approach,
sweep steps and park of release 1.2, the sequence after qualifying takes at
most 7.5 ms at 50, and 9.6 ms with a change of rate select. A return from a
steering limit with the wander at its worst phase takes up to 10.2 ms from
the link's return. A return from a limit that also changes the rate select
can take 12.3 ms, which is inside two fields but not inside the budget
(:doc:`spec/genlock`, "Lock time"). The link unit test of
release 1.1 measured relock and re-phase 5.76 ms after the link returned, and
6.91 to 7.08 ms after a change of rate (:doc:`spec/genlock`, "Verification",
seed 1).

Pins
~~~~

.. table:: Package pins

   ========================================  =====
   Group                                     Pins
   ========================================  =====
   LVDS, 4 links of 5 pairs                  40
   VCXO inputs of both video PLLs            2
   SDRAM, 3 channels of 57                   171
   Bridge data and control                   24
   System oscillator and bridge clock        2
   Rate select, steering, reset, two LEDs    5
   Configuration flash (besides CCLK)        5
   Reload, wired to PROGRAMN                 1
   Total                                     250
   ========================================  =====

The plan counted 244 pins plus the flash. The I/O ring places 229 I/O sites,
which were the 249 package pins with the LVDS complements (run record "I/O ring
runs"), before the reload pin was added.

Logic
~~~~~

The budget is 50,000 of 83,640 LUTs (60%), 114 of 208 EBRs and 80 of 156
multipliers. The whole card used 48,576 LUT cells (58%), 30,858 flip-flops,
77 EBRs and 25 multipliers in run G of the run record "Whole-card runs". The
units placed alone use the figures below.

.. list-table:: Resources against the plan
   :header-rows: 1
   :widths: 30 22 30 18

   * - Unit
     - Plan (LUT, EBR, MULT)
     - Measured alone
     - Source
   * - Decode lanes (12)
     - 28,800, 36, 0
     - 12 x 2,392 to 2,444 LUT, 2 EBR each
     - "Decode lane out of context"
   * - Prefetch buffers and scheduler
     - 3,000, 48, 0
     - About 7,000 LUT equivalents, 36 EBR
     - "Deadline scheduler runs"
   * - SDRAM controller (three channels)
     - 4,500, 6, 0
     - 1,188 LUT, 0 EBR
     - "SDRAM controller runs"
   * - Keyer layers (4)
     - 6,000, 16, 64
     - 4 x 710 LUT, 0 EBR, 24 MULT
     - "Pixel units out of context"
   * - Filters, raster, genlock, crosspoint
     - 2,000, 0, 16
     - 382 + 121 + 401 + 352 + 476 LUT, 0 MULT
     - "Pixel units out of context", "Link units out of context"
   * - Link receiver and transmitters
     - 3,200, 4, 0
     - 2,519 + 3 x 443 LUT, 0 EBR
     - "Link units out of context"
   * - Bridge, register bus, import DMA, flash writer
     - 2,500, 4, 0
     - 3,284 LUT4 and 214 CCU2C, 8 EBR
     - :doc:`spec/registers`, "Verification"

The plan gave the prefetch buffers 48 EBRs, but 512 words of 108 bits need
three EBRs per lane, 36 in all. The bridge unit uses 8 EBRs against the 4 of
the plan, because its receive FIFO holds 4,096 words to cover the scheduler's
prefetch at a field start (see "Memory bandwidth"). Its words are 20 bits wide
so that the FIFO maps to five EBRs side by side with no multiplexer on the
memory clock. With it the card needs 81 EBRs, the 77 of run G and four for the
larger FIFO, which has not been placed and routed in the whole card. The whole pixel path (interpolator, four
layers, decimator and crosspoint) takes 4,624 LUTs, 0 EBR and 24 multipliers
when placed as one unit. The right-side transmitter was not placed alone, so
its word FIFO is not in the figure.

Test plan
---------

The table lists every test that the requirements and the design review call
for, where it runs, and its status. Unless a row names another run, the status
is that of the CI run of commit 8922a4b and, for the full-size runs, of the
release run of commit 4016f43 (release 1.0). "Not run" means
that the target exists and was not run, and "not built" that the test does not
exist.

.. list-table:: Tests and their status
   :header-rows: 1
   :widths: 30 12 26 32

   * - Test
     - Called for by
     - Where
     - Status
   * - Bit-exact model encodes and decodes the test clips, including raw
       noise clips on all four players
     - Requirements
     - ``make model-cpp-test`` (CI), ``make model-cpp-full``
     - Passing, every field round-trips (run record "Full-size clip round
       trips")
   * - Main path bit-exact at the pins with four players, twelve lanes and
       three channels, short fields, stalls, resets and drifting clocks
     - Requirements
     - ``make tbtop-test`` (CI)
     - Passing, including every word through a pixel-domain reset and its
       re-phase (run records "Top-level testbench runs", "Domain reset runs"
       and "Re-phase runs"). At every pixel reset each link must send one
       0x55555555 for each pixel clock that the reset spans, the program
       exactly and each clean link within a word, and every clean EAV must
       stay within one pixel clock of the program's from power-up and after
       every pixel reset. These checks pass with the clean FIFO of commit
       d6d1b32 and fail on that of commit b14df77 (run record "Clean output
       checks at a pixel reset")
   * - One full 1080i field bit-exact
     - Requirements
     - ``make tbtop-full``
     - Passing, two 540-line fields on all three links, no underrun
   * - Every field exact and zero underruns over 120 fields, with host
       writes running and the link pulled and restored
     - Requirements
     - ``make tbtop-acceptance``
     - Passing in the release run of commit 4016f43: 120 fields at 59.94,
       every word of all three links exact, no underrun, 8 passed and 0
       failed, 5 h 48 min on the fast build (run record "Acceptance runs",
       run 13). Its link was restored 0 to 13 ns from its own timeline, so
       no re-phase happened at 540 lines, and the lines from the pull to
       the relock were not judged. The scenario now adds a pull of one to
       one and a half frames returned at a random line and pixel and
       compares every word through both pulls. Run 14 on commit 47bce49 passed
       it at 540 lines: 11 passed, 0 failed, every word of all three links
       exact with 299 program words unknown, re-phase from line 246 to line
       783 and relock 22.10 ms after the return, no underrun, 2 h 53 min.
       At 4 active lines and 60 fields (seed 2) every word of all three
       links was exact with 253 program words unknown, and no player underran
       (run record "Link pull runs")
   * - Program delay constant, measured at the pins after every lock
     - Requirements, R8, S5
     - Top-level testbench, link unit test ``same_bit_any_phase``, SCLK
       aligner test (``make clock-test``)
     - Passing. Spread 18 ps over three power-ups with random PLL and
       divider phases at commit 2292c30. The delay measures 256.68 pixel clocks because of the
       testbench's gearbox model latencies. The same power-ups, and one in
       which the right PLL locks 1,000 input periods after the left, check
       every clean EAV within one pixel clock of the program's
   * - SDRAM budget, worst case with host writes, least slack reported
     - Requirements, R11
     - ``make memory-path-full``, ``make memory-path-test`` (CI),
       ``make bridge-dma-rate``
     - Passing, no underrun at 540 lines with a page crossing in every row
       and 494 host words a line, least slack 3,638 memory clocks (run
       record "Memory path runs"). Through the import DMA at 60 lines,
       1,320.9 words an active line from a flooding host and no underrun at
       200 MB/s (run record "Bridge memory side runs"). At the top level (``make tbtop-cases``,
       group ``cases_faults``) four raw players with every row crossing
       from bank 0 into bank 1 play bit-exact with no underrun while the
       card takes 493.4 host words a line from a full bridge, a word at
       every bridge clock, and every word reaches the scheduler (run record
       "Host write rate runs")
   * - LVDS links at their clocks, fixed-phase transfers bounded
     - Requirements
     - ``make link-ooc``, crossing check of the release run
     - The link units run well above their clocks out of context, but ``link_rx`` misses
       its 200 MHz target (177.43 MHz, run record "Link units out of
       context"). Fixed-phase transfers: see the crossing row.
   * - Lint of every unit
     - Requirements
     - Lint targets (CI), ``read_slang`` in synthesis (CI)
     - Passing
   * - Synthesis of the whole design and packing
     - Requirements
     - ``make pack`` (CI), ``make release-bitstream``
     - Passing
   * - Planted faults drawn by a script, one in the constraints
     - Requirements
     - ``make faults`` (CI), table ``tests/cases/faults.tsv``
     - Passing, five live faults caught, two shown equivalent and listed
   * - Every clock met, hold too, on the committed seed and one of three
       others
     - Requirements
     - ``make release-summary``
     - Passing. Release 1.0 met every clock with no hold violation on all
       four seeds (run record "Release 1.0 runs"). The update image of
       release 1.1 met them on all four seeds at commit 8f5cc3e (run U1) and
       at commit 8922a4b (run U2), each seed placed and routed in 721 to 760 s (run record "Release 1.1 update image runs")
   * - Every port has its pin and I/O standard
     - Requirements
     - ``make check-pins`` (CI)
     - Passing, 250 package pins
   * - Every SDRAM pin registered in its I/O cell
     - Plan
     - ``make check-ioregs-card`` (CI)
     - Passing, 171 of 171 pins
   * - Every clock crossing listed, synchronized and bounded in the routed
       delays
     - Requirements
     - ``make release-crossings`` on every routed seed, ``make
       release-crossings-bad``, ``make release-reset``
     - Passing. Every crossing has its own row, and a row that takes an
       endpoint of no listed crossing fails the list check. Run U2 of "Release 1.1 update image runs" passed 33 rows on each of seeds 1 to 4. The
       fixed-phase transfers are bounded with the clock skew of each routed
       design and an assumed 0.5 ns for the clock cells that nextpnr does not
       model. An unsynchronized status path planted in a copy of the card
       fails with 46 unlisted endpoints (run record "Clock crossings on every
       seed"). The pixel reset's release through its DCCA is bounded on every
       seed for recovery and removal (run record "Routing time runs")
   * - Timing budget of each external interface, assumed figures marked
     - Requirements
     - Run record "I/O ring runs", :doc:`interface`
     - Written for the SDRAM and the bridge from the Trellis cell model and
       assumed part and board figures, and for the LVDS receiver and
       transmitters, the configuration flash and the VCXO steering from
       assumed figures
   * - 90% line coverage of the RTL by the top-level testbench
     - Requirements
     - ``make release-coverage``
     - Passing, 96.1% (688 of 716 line points) over the fifteen CI groups
       of the testbench, merged, in the release run of commit 4016f43. Not
       run on the RTL of release 1.1
   * - Smoke test on the synthesized netlist
     - Requirements
     - ``make release-netlist``
     - Passing on the card's netlist in the release run of commit 4016f43,
       five register checks and the bus check, and failing on its planted
       fault. On commit 8922a4b it passed again (VERSION 0x00010001) and failed on its planted fault
   * - Four-state run with no unknown control output after reset
     - Requirements
     - ``make release-xcheck``, ``make release-xcheck-bad``
     - Passing from reset through link qualification, training, lock and
       the active lines of the first output field, 17 output groups known in
       1,245,542 samples, in 155 minutes of Icarus (run record "Four-state
       run to the first field"). Both planted unknowns are reported. Not run
       on the RTL of commit 8922a4b
   * - Reset of each domain alone in mid-traffic, and an access in the first
       cycle after each reset ends
     - Requirements, R5, R6
     - Unit tests of every area, ``make link-clean-reset``, top-level
       testbench
     - Unit tests passing. At the top level the bridge, decode and memory
       resets pass bit-exact, every domain passes the first accesses and
       the checks of its ports in ``resets_first``, and the pixel reset is
       followed word for word through the free-running raster and the
       re-phase. The SCLK domains are not reset alone at the top level. In
       the clean link reset bench the clean words equal the program's after
       every pixel reset, right SCLK reset and power-up order (run record
       "Clean transmitter FIFO reset runs")
   * - Protocol models of clip publication and the scheduler pipeline
     - Requirements
     - ``make model`` (outside CI)
     - Passing, every variant stops on its property ("Protocol model runs")
   * - Directed cases PC1 to PC9 from the model counterexamples
     - Requirements
     - ``make bridge-test``, ``make memory-path-test``
     - PC1, PC3 and PC4 in the bridge test, PC5 to PC8 by the memory-path
       bench's checks and its forced-refresh run. PC2 and PC9 pass at the
       top level (``make tbtop-cases``, group ``cases_protocol``). PC2 there
       has the last write complete 3 clocks before the cue, because the
       pins give no way to hold one channel's completion back.
   * - Relock within two fields
     - R1, R2
     - Top-level testbench (link pull and return), link unit test
       ``loss_and_return``
     - Passing. At 4 and 100 active lines the top level relocked 4.62 to
       8.26 ms after the return, and its first line check came in the same
       line (run record "Link pull runs")
   * - Rate change and a broken data pair with a running clock
     - R3, S4
     - Link unit tests ``rate_change``, ``clock_before_data``,
       ``unsupported_from_5994`` and ``unsupported_from_50``, ``make
       tbtop-cases-full`` (group ``cases_rate``)
     - Passing in the unit tests. Relock 7.08 ms after 59.94 to 50 and 6.91
       ms after 50 to 59.94, and 60.00 fields reported as unsupported with
       the outputs kept at the last rate (run record "Link rate decision").
       At the top level the change to 50 and back, the clock returning 9 ms
       before the data and the return from 60.00 fields to 59.94 relock in
       5.97, 6.66, 3.75 and 6.05 ms and play bit-exact (run record "Return
       from a 60.00-field input")
   * - Active words that imitate an EAV and a line number word, in every
       active line and in every fourth
     - R1, R3
     - Link unit tests ``imitated_eav_every_line`` and
       ``imitated_eav_every_fourth_line``, ``make link-header-check``, ``make
       link-test-planted``
     - Passing. The rate is decided on qualifying and the link relocks in
       5.70 to 6.08 ms at both rates. A copy of the receiver without the
       training bytes in its header search fails the test (run record "Link
       rate decision")
   * - Forced late fetch keys the player out and the next field is exact
     - R4
     - Pixel path test (starved lane), top-level decode reset,
       ``make tbtop-cases`` (group ``cases_faults``)
     - Passing. At the top level a decode-domain reset aimed at the middle
       of an active line keys all four players out at position 1,201, and
       the keyed-out lines and the next two fields are bit-exact
   * - Overwrite of a playing row with another length
     - R6
     - ``make memory-path-test`` (``overwrite``), lane test,
       ``make tbtop-cases`` (group ``cases_faults``)
     - Passing, at the top level too: a raw row overwritten through the
       bridge with a two-word row gives one luma underrun, and the next
       two fields are bit-exact
   * - One decode lane placed and routed at 120 MHz
     - R7
     - ``make lane-ooc-seeds``
     - 11 of 12 component and seed runs meet it, chroma on seed 3 reaches
       111.53 MHz (run record "Decode lane out of context")
   * - Cue, cut, still and stop at field boundaries, a command a few clocks
       before the boundary, both parities, odd loops
     - R9, S2
     - ``make memory-path-test``, model player tests, top-level ``cueloop``,
       ``make tbtop-cases`` (group ``cases_commands``)
     - Passing. At the top level 2,065,623 words are bit-exact over cues in
       both raster fields, a play to its end, a loop of three fields, a
       still, a cut and commands 102, 31, 11 and 5 memory clocks before a
       boundary
   * - Play and loop after a still on either field of its frame, after a
       stop, after the end of a play and after a stop before field 0 went on
       air, both parities, and a still after a stop before a cued clip's
       field 0 went on air
     - Player control
     - Model player tests, ``make tbtop-cases`` (group ``cases_players``)
     - Passing at commit 61b1e54 (RTL of commit ab356ad): 3,214,200 words
       of each link exact and 152 STATE reads as due. The RTL of commit
       b14df77 failed 25 checks (run record "Play and loop after a still, a
       stop and an ended play"), and the RTL of commit 8481168 fails the
       still's 6 STATE reads and its program and clean 1 words (run record
       "Still after a stop before a cued clip's field 0")
   * - Index format with rows at the top of memory
     - R10
     - ``make model-cpp-test``
     - Passing
   * - Link return at random phases with exact fields after the restart
     - S1
     - Pixel path test (re-phase), model test ``player_rephase_resumes``,
       scheduler bench run ``scheduler_rephase``, top-level link pull and
       pixel reset, ``make tbtop-cases`` and ``make tbtop-cases-full``
       (groups ``cases_rephase``)
     - Passing. At the top level ``make tbtop-cases-full`` gave 33 passed
       and 0 failed at commit 8764c98, with the re-phase onto the same or
       the next raster line taken as a normal line step (run record "Return
       from a 60.00-field input"). The acceptance run's link pull at 540
       lines passed with that bench in the release run of 4016f43, but
       restored the link 0 to 13 ns from its own timeline, so it caused no
       re-phase. The returns of the link group and of ``cases_rephase`` are
       now compared word for word from the pull on (run record "Link pull
       runs")
   * - Re-phase placed onto the same first active line after, between and
       before the players' first samples, onto the next line from there,
       onto the same second and last active line, one line back into the
       first and the last active line, and onto the same first active line
       after a pixel-domain reset, with no underrun and every word compared
     - S1
     - ``make tbtop-cases`` (group ``rephase_first``), ``make
       tbtop-cases-full`` (group ``rephase_points``, plant 51)
     - Passing on the fixed pixel path. Before the fix every playing player
       counted three lane underruns at a same-line re-phase that cut a
       field's first active line (run record "Re-phase runs", "Re-phase
       points")
   * - Settings commit: staged keyer settings and held commands at one
       boundary, commits inside and outside the guard window, two commits
       before one boundary
     - Interface decisions
     - ``make tbtop-cases`` (group ``cases_commit``)
     - Passing (run record "Top-level case runs")
   * - A 60.00-field input is reported in STATUS bit 11 and never taken for
       50, with the outputs on the local raster
     - R3
     - ``make tbtop-cases`` (group ``cases_unsupported``),
       ``make tbtop-cases-full`` (group ``cases_rate``)
     - Passing in both groups
   * - Status LEDs
     - Interface decisions
     - Checks in the case groups
     - Passing. The blink periods are checked in ``make leds-test`` only
   * - LEAST_SLACK as defined in "Least slack"
     - R11
     - ``make tbtop-cases`` (group ``cases_faults``)
     - Read and reported at the top level only. The testbench has no
       measurement of its own to compare it with, so the definition is not
       checked there
   * - Packet stuffing: a stuffed 0xF5A5 in address and data, a data pair
       0xF5A5 0xC3C3 inside a memory write during a discard, and a
       resynchronization inside a packet
     - Interface decisions
     - ``make tbtop-cases`` (group ``cases_protocol``)
     - Passing
   * - Field update: complete, interrupted and retried, golden area and
       jump table refused, booting through the reload pin
     - S3, U4, U5
     - ``make flash-test`` and ``make flash-image-test`` (CI), ``make
       release-images release-field-update``
     - Passing against a testbench model of the ECP5 configuration logic
       that reads the real bitstream, whose multiboot behaviour is assumed
       and untested on hardware. The release bench wrote the real update
       bitstream of release 1.1 through the flash writer, the flash equalled
       the flash image byte for byte, every interruption booted the golden
       image and every retry the update, and a reload asked for during an
       erase or a page program was refused until the flash was idle (run
       record "Field update runs")
   * - Golden image rebuilt from release 1.0 and the 16 MB flash image laid
       out and checked against the flash map
     - Plan
     - ``make release-golden``, ``make release-images``
     - Passing. The rebuild of commit 4016f43 packs to release 1.0's
       1,259,363-byte bitstream, and the flash image passes every range of
       the map and the read-back of both boot addresses, with four planted
       misplacements caught (run record "Field update runs")
   * - Chroma key: both sources, switches at and before a field boundary,
       every setting at its limits, key colours and fills at the corners of
       the CbCr plane, the valid gate
     - U2, U3, C2
     - ``make pixel-test``, ``make pixel-chroma-planted``, ``make
       pixel-proof`` (CI), ``make model-cpp-test``
     - Passing against the model, 366 unit checks, three planted faults in
       copies of the RTL caught, the one-chain mix rounding proved equal to
       that of 1.0 (run record "Chroma-key tests of release 1.1")
   * - Chroma keys at the top level: four layers, mixed sources, switches,
       clean outputs, a stop and an underrun, program delay and clean
       alignment with each source, a rate change and a link pull
     - U1, U2
     - ``make tbtop-cases`` (group ``chroma``), ``make tbtop-cases-full``
       (group ``chroma_links``, plant 21)
     - Passing, every word of all three links exact, program delay 3,460,407
       ps with chroma keys and 3,460,330 ps with stored keys in one frame
       (release 1.0: 3,460,401 ps), clean EAVs 6,739 to 6,742 ps after the
       program's with either source (run record "Chroma-key tests of release
       1.1")
   * - Keyer layer size with the chroma key within a tenth of release 1.0
     - Requirements, U3
     - ``make pixel-ooc``
     - Passing, 687 LUT4, 773 FF, 6 MULT18X18D and no block RAM a layer at
       182.8 MHz, against 710 LUT4, 725 FF and 6 MULT18X18D in 1.0 and a bar
       of 781 LUT4 (run record "Pixel units out of context")
   * - Partial host words, a link word slip and a training failure with
       recovery, the genlock pull range at both ends at both rates
     - Requirements, R3
     - ``make tbtop-cases`` (partial words in ``cases_protocol``), ``make
       tbtop-cases-full`` (groups ``links_aligner``, ``links_pairs``,
       ``links_range`` and ``links_jump``, plants 41 to 45)
     - Passing on the groups of commit 4d544fc, with no listed miss; a pair
       one bit early or late fails training until it is back (run record
       "Link limit case runs")
   * - Bounds of the lane flush, the register write spacing and the command
       queue, and the keyer set's change outside active video, each at its
       limit
     - Plan
     - ``make tbtop-cases`` (group ``limits``), ``make tbtop-planted``
       (plants 31 to 34 in a copy of the RTL)
     - Passing, each limit reached and held, each planted fault caught (run
       record "Limit checks")
   * - Memory-domain reset in mid-import
     - S6
     - Murphi clip publication model, bridge unit tests PC1 and PC3
     - Passing
   * - Keyer settings and held commands take effect at one field boundary
       through a commit, inside and outside the guard window
     - Plan
     - ``make bridge-test``, ``make pixel-test``
     - Passing at the unit level at commit 8803122, the guard window fault
       caught. Not built at the top level.
   * - Direct commands reach the scheduler in the order of their writes,
       around a commit held in the guard window, and a command in the
       scheduler's latch clock takes effect at the next boundary
     - Plan
     - ``make bridge-test`` (direct commands around a held commit),
       ``make memory-test`` (a stop in the latch clock)
     - Passing at the unit level, both failing on the RTL before the fix
       (run record "Settings commit, LEDs and least slack"). Not run at
       the top level.
   * - LEAST_SLACK measured to the line that shows the row
     - Plan
     - ``make memory-path-test`` (``slack_figures``), ``make bridge-test``
     - Passing, 7,409 clocks reported and 7,401 measured in one frame of
       the worst case. Not read at the top level.
   * - Status LEDs
     - Plan
     - ``make leds-test``
     - Passing with shortened times through the real underrun count
       crossing, with a memory reset and a pixel reset that splits a gray
       word, a planted fault caught. Not run at the top level.
   * - Input tolerance at both rates: the four corners of the mixer at 10
       ppm either way and the VCXO centre at 20 ppm either way, each with 3
       ppm of wander at 3 ms and at 30 ms and 300 ps of jitter on the clock
       pair and every data pair, for at least three periods of the wander
       after the lock (one period at 30 ms)
     - Input link tolerance
     - Link unit bench, ``make tbtop-cases-full`` (tolerance groups)
     - Run in the link unit bench ("Verification" in :doc:`spec/genlock`):
       every word exact, but the line average departs up to 2.77 taps against
       the bench's limit of 2 taps and 4 of 32 locks need a second attempt. At
       the top level the group ``tolerance_corner`` (59.94, one corner, 3 ms
       of wander) locked at the first attempt in 7.93 ms and stayed exact for
       12 fields; the other corners, 50 fields and the 30 ms wander were not
       run there (run record "Input link tolerance at the top level"). Passes when every run locks at the first
       attempt within 12.03 ms at 59.94 and 12.04 ms at 50, every word after
       the lock is exact, LINK_CHECKS and LINK_TIMING read zero,
       LINK_TRAINING 15:0 reads zero and 31:16 exactly 1 (the first lock
       re-phases), and from the start of verification no data tap moves
       outside the move window or by more than 3 taps in a line. The bench
       also reports the largest departure of a line average from the error's
       true mean over its clocks, which must stay within the 3 taps of the
       budget's dither item with 300 ps of jitter on the clock pair
   * - Usable skew at both ends with the wander on: data pairs at -0.16 and
       +0.16 ns, 3 ppm of wander at 3 ms and 300 ps of jitter, at both
       rates, with the link returned at eight phases of the wander
     - Input link tolerance, L4
     - Link unit bench, ``make tbtop-cases-full``
     - Run in the link unit bench at -0.18 and +0.18 ns: 7 of 8 returns at
       the first attempt, and a pair at +0.90 ns trains, failed. Not run at
       the stated skew, not run at the top level. Passes when every return
       trains at the first attempt and every word is exact, with
       LINK_TRAINING 15:0 reading zero and 31:16 at most one more for each
       return. A pair at -0.90 or +0.90 ns must fail every attempt, with
       LINK_TRAINING 15:0 counting each
   * - Beyond the tolerance: 6 ppm of wander at 3 ms, a tracker hop at
       either end of the clock tap range (the tap-0 end during a pull-in,
       because a locked error never reaches it, the tap-127 end both in a
       pull-in and by driving a locked error to -30), phase steps of 6, 12, 24 and 40
       taps on a link without wander, each placed between two averages and
       inside one
     - Input link tolerance, L3
     - Link unit bench, ``make tbtop-cases-full``
     - The link unit tests beyond_wander_*, locked_hop_* and beyond_pull
       passed, and phase_step_* passed once the bench took the limit of 380
       clocks (the 40-tap step drops phase lock after 364 and 374). At the
       top level the group ``tolerance_beyond`` passed (6 ppm of wander, a
       10-tap and a 40-tap step). Passes when every word is exact, or
       each loss is counted in LINK_TIMING 31:16 and the damaged words before
       it stay within the stated allowance (the rest of a line and three
       lines for a bad line check, the rest of the step's line and the next
       line for a jump, the rest of its line for a tap out of range). Across
       a hop the error changes by at most one tap in an update, and a locked
       error driven to -30 drops lock in the update in which it reaches -30,
       before the clock tap hops. The 6-tap step must be followed with every
       word exact, a 12-tap step between two averages must be a loss at the
       next move window, the 24-tap step a loss by the second move window,
       and the 40-tap step a loss of phase lock within 380 pixel clocks
   * - Offset beyond the pull (56 ppm either way) and the return from each
       steering limit at both rates, to the centre and to the far corner
       of the tolerance
     - Input link tolerance, T2, T4
     - Link unit bench, ``make tbtop-cases-full``
     - The link unit tests beyond_pull, steering_limit_5994 and
       steering_limit_50 passed. At the top level ``tolerance_limits_5994``
       relocked 7.78 to 8.29 ms after three returns, and the error jumps a
       bit at hops beyond the pull (listed miss). Passes when
       beyond the pull there is no lock, LINK_TRAINING counts one failed
       attempt about every 6 ms, and GENLOCK reads 0 or 65,535 while the loop
       pulls and on the holdover between attempts (the integral alone at its
       limit). Each return, without wander and with 3 ppm of wander at 3 ms
       at its worst phase, must relock at the first attempt after the return,
       within 12.03 ms at 59.94 and 12.04 ms at 50 of the link's return, with
       LINK_TRAINING 15:0 unchanged from the return to the lock
   * - Link counts: a flipped data bit, a flipped parity bit in every active
       word (saturation at 65,535 without a loss), a bad SAV, three bad
       lines, a dead pair, a slip of data pair 2, the clock pair stopped
       at eight places in a line, a re-phase, a clear in the clock of an
       event, each domain reset, a memory reset between a clear's write and
       its arrival, reads during a pixel reset and in the 32 memory clocks
       after it, and an unsupported rate for less than one read interval
     - Register map, T6, T8, T9, T10
     - Link unit bench, ``make tbtop-cases`` (link count group)
     - The slip and the clock stops passed in the link unit bench. At the top
       level the group ``tolerance_counts`` passed with five listed misses (SAVs
       with a wrong F, V or reserved bit, and a damaged line number with good
       parity that re-phases the locked raster). Passes when each count moves exactly as "Link
       counts" in :doc:`spec/registers` gives, a read 32 memory clocks after
       a clear shows no earlier event, the slip counts exactly 3 in
       LINK_CHECKS 15:0, each clock stop adds exactly 0 to LINK_CHECKS and
       LINK_TIMING 15:0 and 1 to LINK_TIMING 31:16, a pixel reset zeroes the
       counts and every read from the fourth memory clock of the reset to 32
       memory clocks after it returns zero, a memory reset alone never clears
       a count and the clear written before it is carried out, and STATUS bit
       12 stays set after bit 11 clears until STICKY_CLEAR bit 12
   * - Program delay with the follower at the tolerance, both rates, after
       every lock
     - Requirements, R8
     - ``make tbtop-cases-full`` (tolerance groups)
     - Failed. At the tolerance corner the delay moves with genlock's phase
       error, 3,460,092 to 3,460,715 ps over a frame (group
       ``tolerance_corner``), and without the tolerance it spreads 94 ps over
       three power-ups (group ``delay``). Passes when the delay equals that of
       release 1.1 within its spread of 18 ps with either key source
   * - Planted faults in the follower and the counts: a move outside the
       move window, no cap, the clock tap in place of the error, the jump
       rule removed, the tracked bit changed a clock after the tap, a count
       that wraps, a clear that is lost, counts cleared by a memory reset,
       a bit 12 that is not sticky, the range rule applied during the
       sweep, a sweep move inside the counted
       burst, verification started before every pair is parked, the
       integral frozen by the clamp of the whole steering word, lock
       dropped only beyond 30 taps, a pull-in given up after 4 ms, parity
       counted on words not marked valid
     - Requirements, T1 to T13
     - Plants in copies of the RTL under ``build/``
     - In the link unit bench, the sign of the error, a follow point in the
       active words, no cap, no jump rule and an error formed from the tap a
       clock before the bit count are planted. Not built at the top level.
       Passes when a test above fails on each plant
