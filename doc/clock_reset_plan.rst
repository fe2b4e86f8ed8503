Clock and reset plan
====================

The card runs from three board references: the dual-rate VCXO, which the
genlock loop steers to the input link, the 25 MHz system oscillator and the
bridge chip's 100 MHz FIFO clock. Each feeds its own corner PLL through the
dedicated PLL input pin of that corner, so no reference crosses the fabric
before its PLL. The figures below are those of the clock and reset unit
(``clock_reset``) and the constraints, and the frequencies of the video clocks are
divided by 1.001 at 59.94 fields.

PLLs
----

.. table:: PLLs and their outputs

   ==============  ==========  ===========  ========  ==============================================
   PLL             Input pin   Reference    VCO       Outputs
   ==============  ==========  ===========  ========  ==============================================
   Left video      C5 (ULC)    VCXO         594 MHz   CLKOP / 2 = 297 MHz left ECLK, CLKOS / 8 =
                                                      74.25 MHz ``pixel_clk``; internal feedback
   Right video     C28 (URC)   VCXO         594 MHz   CLKOP / 2 = 297 MHz right ECLK; internal
                                                      feedback
   System          AD1 (LLC)   25 MHz       625 MHz   CLKOP / 5 = 125 MHz ``memory_clk``, CLKOS / 5 =
                                                      125 MHz ``sdram_clk`` 180 degrees behind it,
                                                      CLKOS2 / 7 = 89.29 MHz ``decode_clk``
   Bridge          AD32 (LRC)  100 MHz      600 MHz   CLKOP / 6 = 100 MHz ``bridge_clk_global``, fed
                                                      back through the global net
   ==============  ==========  ===========  ========  ==============================================

Both video PLLs take the same VCXO, so the left and right edge clocks
have a fixed frequency ratio to the pixel clock, but not a known phase to it.
Every PLL output starts at an arbitrary phase after each lock.

Clock nets
----------

.. table:: Clock nets and what they time

   =====================  =========  ===========================================================
   Net                    Target     Logic
   =====================  =========  ===========================================================
   ``pixel_clk``          74.25 MHz  Raster, genlock, receiver word side, keyers, filters,
                                     crosspoint, transmitter word side
   ``left_eclk``          297 MHz    IDDRX2F of the receiver and ODDRX2F of the program
                                     transmitter, bank 7, through ECLKSYNCB
   ``left_sclk``          148.5 MHz  CLKDIVF of the left ECLK: receiver gearboxes, program
                                     transmitter gearbox
   ``right_eclk``         297 MHz    ODDRX2F of both clean transmitters, bank 2
   ``right_sclk``         148.5 MHz  CLKDIVF of the right ECLK: clean transmitter gearboxes
   ``memory_clk``         125 MHz    SDRAM controller, scheduler, prefetch buffer write side,
                                     packet decoder, register bus, import DMA, flash writer
   ``sdram_clk``          125 MHz    Forwarded SDRAM clock pins (ODDRX1F) only
   ``decode_clk``         90 MHz     Decode lanes, prefetch buffer read side, lane output
                                     FIFO write side
   ``bridge_clk_global``  100 MHz    Bridge bus registers and the bridge side of the two
                                     bridge FIFOs
   =====================  =========  ===========================================================

The decode clock is 625/7 MHz because the system PLL must also make 125 MHz
and every corner PLL is in use. It is timed at 90 MHz.

The left SCLK and the pixel clock come from one VCO. After every lock the SCLK
aligner slips CLKDIVF with ALIGNWD until the SCLK rising edge falls on the
pixel clock edge, and STATUS bit 9 reports the result. The pixel clock output
is set four FPHASE steps (0.84 ns) behind the ECLK output, because the SCLK
reaches its flip-flops later through ECLKSYNCB and CLKDIVF, and the delay
keeps the aligner's decision in the middle of its window. The receiver and the
program transmitter then move words between the two clocks at a fixed phase
("Units and clocks" in the specification). Every other transfer between two
clock nets goes through a dual-clock FIFO, a toggle handshake or a two-flop
synchronizer, and every one is listed with its routed bound in "Clock
crossings".

Resets
------

Each domain has a three-flop reset synchronizer that asserts at once and
releases on its own clock three clocks after its last cause has gone. The
causes are the ``reset_n`` pin, the lock of the PLL that makes the clock, and,
for four domains, a bit of RESET_REQUEST, which the memory domain registers and
holds for one memory clock. The registered request is cleared while the memory
domain is in reset, so that it is never unknown.

.. table:: Reset sources

   =====================  ==============================  =====================================
   Reset                  Causes                          Clock of its release
   =====================  ==============================  =====================================
   ``pixel_reset``        pin, left PLL lock,             ``pixel_clk``
                          RESET_REQUEST bit 0
   ``left_sclk_reset``    pin, left PLL lock              ``left_sclk``
   ``right_sclk_reset``   pin, right PLL lock             ``right_sclk``
   ``memory_reset``       pin, system PLL lock,           ``memory_clk``
                          RESET_REQUEST bit 1
   ``decode_reset``       pin, system PLL lock,           ``decode_clk``
                          RESET_REQUEST bit 2
   ``bridge_reset``       pin, bridge PLL lock,           ``bridge_clk_global``
                          RESET_REQUEST bit 3
   ``genlock_reset``      power-on only, until 1,024      ``pixel_clk``
                          pixel clocks after the left
                          PLL first locks
   power-on state of      power-on only, until 1,024      ``memory_clk``
   the import-lost        memory clocks after the system
   flag                   PLL first locks
   =====================  ==============================  =====================================

The genlock loop and the import-lost flag have no reset input after power-on,
so neither the pin nor a later loss of lock moves the VCXO steering or clears
the record of a lost import. What a reset of each domain alone does at the
ports and registers is given in "Resets" of the specification. A dual-clock
FIFO is flushed on both sides when either side is reset. The one exception is
the word FIFO of each clean transmitter, which only ``right_sclk_reset``
flushes. The reset reaches the FIFO's pixel side through a two-flop
synchronizer (``write_reset_sync``), so the writer starts after the reader
whichever reset ends last, and a pixel reset leaves the FIFO's latency as it
was.

The CLKDIVF dividers are held in reset while their PLL is out of lock, and the
SCLK aligner runs again after each release of the left SCLK reset.

Pixel reset on a global line
----------------------------

``pixel_reset`` reaches about 2,400 flip-flops across the top of the die, and
on general routing its tree stalled the router on some seeds. Its synchronizer
output (``pixel_reset_local``) therefore drives a DCCA
(``clocks.pixel_reset_buffer``), and nextpnr puts the DCCA output on global
line 7. The clocks take globals 0 to 6, so no other reset can be moved the
same way. Almost every user takes the reset on the LSR pin of its flip-flop
as a synchronous reset, and two LUT inputs form the flush of a lane output
FIFO and the decode-domain lane reset.

nextpnr still times the path from the synchronizer through the DCCA to every
LSR pin, but it counts the DCCA and the global line as zero delay. The release
flow bounds the path on every routed seed instead (``make release-reset``).
``scripts/reset_arrival.py`` reloads the routed netlist in nextpnr and adds
the pip delays of every leg, and ``scripts/check_reset_release.py`` judges
each user against the pixel clock's arrival at that user. nextpnr reports one
figure for every endpoint of a global line (1.09 to 1.48 ns on the seeds in the
run record "Routing time runs"), against 0.10 to 0.61 ns of routed pips, so the
check takes the larger figure late and the smaller one early. The DCCA gets
an allowance of 0.5 ns, the same as the crossing check takes for the clock
cells. The flip-flop figures come from the Trellis timing
database of speed grade 8 (clock to output 0.33 to 0.40 ns, LSR setup
0.29 ns, LSR hold 0 ns).

.. table:: Reset release bounds

   ==========  ============================================================
   Bound       Rule at every user flip-flop
   ==========  ============================================================
   Recovery    synchronizer clock arrival + clock to output + route to the
               DCCA + 0.5 ns + global line + setup must not exceed
               13.468 ns + the user's clock arrival
   Removal     synchronizer clock arrival + clock to output + route to the
               DCCA - 0.5 ns + global line must not fall below the user's
               clock arrival + hold
   ==========  ============================================================

Users on another clock (the two stages of ``core.video.pixel_reset_sync`` on
the memory clock) are crossings and are bounded by the crossing check. So are
the two LUT inputs, because each forms the asynchronous reset of other
synchronizers (the lane FIFO flush and ``core.lane_reset_sync``), and each
synchronizer takes the release on its own clock. The check follows every LUT
user to its flip-flops and treats it this way only when all of them take it
on an asynchronous LSR. Any other LUT user goes on through logic that nextpnr
times with the global line at zero, so its global leg, the allowance and the
synchronizer's clock arrival must then fit within the slack of the pixel
clock's critical path.

``make release-reset-bad`` runs the check on the committed seed with a period
of 2 ns and fails unless it reports a recovery miss.
