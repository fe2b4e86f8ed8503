Clock crossings
===============

The card has six clock domains with logic in them: the pixel clock, the left
and right SCLK, the memory clock, the decode clock and the bridge clock.
nextpnr times no path between two clock nets, so every transfer between them is
designed as a synchronized crossing and listed in ``constraints/crossings.tsv``.
After place and route, ``scripts/check_crossings.py`` reads the detailed net
timing of the routed report, matches every endpoint that is launched on one
clock and captured on another against that list, and fails on an endpoint that
no row names, on a row that matches nothing, and on a routed delay above the
row's bound.

Every crossing has its own row. The check refuses a list in which any row's
pattern finds a cell name that no crossing of the card has
(``core.unlisted.probe``), because such a row would take every new endpoint
between its two clocks.

You run the check with ``make release-crossings``, which places and routes the
seeds first if they are not up to date. It reads the clock arrival times and
checks the crossings of every seed that routed, reports each seed's result,
and passes when every routed seed passes and the committed seed (seed 1) and
at least one other were checked. A seed that did not route is reported as not
checked.

Synchronizers and bounds
------------------------

Each row names its source and destination clock, a pattern on the capturing
cell and port, the kind of synchronizer and the bound on the routed delay. The
bounds follow from the synchronizer:

* A gray pointer may skew by no more than one period of the faster clock, so
  its bits are bounded by the shorter of the two periods (8.0 ns between the
  memory clock and the bridge or decode clock, 11.1 ns between the decode and
  pixel clocks, 6.73 ns between the pixel clock and the right SCLK).
* Data that waits in a FIFO memory, a holding register or behind a toggle
  handshake is stable for at least two destination clocks before it is used,
  so it is bounded by one destination period (``period``).
* The left SCLK and the pixel clock come from one VCO, and the SCLK aligner
  puts the SCLK rising edges on the pixel-clock edges after every lock. The
  receiver and program transmitter move their words on the SCLK edge in the
  middle of the pixel clock, which leaves half a pixel clock (6.73 ns). The
  aligner's own samples of the pixel toggle are taken on both SCLK edges and
  have a quarter (3.37 ns).
* A reset is asserted asynchronously and released on the destination clock by
  its own synchronizer, so its routed delay is bounded by one destination
  period.

Fixed-phase transfers and clock skew
------------------------------------

The fixed-phase bounds hold only if the two clock trees deliver their edges
together, so the check adds the skew of the trees to every fixed-phase
transfer. ``scripts/clock_arrival.py`` runs inside nextpnr on the routed JSON
of the committed seed and sums the pip delays of the routed clock path from
the PLL output to the clock pin of every cell on the pixel clock and the left
SCLK, through the DCCA, the ECLKSYNCB, the edge clock buffer and the CLKDIVF.
It adds the phase of each PLL output from its divider and its CPHASE and
FPHASE settings, so the pixel clock's four FPHASE steps (0.84 ns) count.
For each endpoint the check then takes

   routed data delay + launch clock arrival - capture clock arrival

and adds 0.5 ns either way for the parts that nextpnr does not model (the
delays of the DCCA, ECLKSYNCB and CLKDIVF cells and of the global spines).
That allowance is assumed. Where the launching cell is not a load of the
clock, for a path that starts at a LUT, the whole range of the tree is
taken. The check fails when the arrival file is missing or lacks either
clock.

The aligner's samples have a lower bound too. The pixel toggle must reach
the sampler after the coincident SCLK rising edge, or the aligner settles one
ECLK away from the specified phase, so the least delay with skew must stay
above zero. ``make clock-skew-test`` (in CI) shows both edges of that window
in simulation: with 1.0 ns on the toggle and 0.4 ns of SCLK skew, or 3.0 ns
and none, the aligner settles on the specified phase, and with 1.0 ns and
1.5 ns of skew, or 3.7 ns and none, it settles one ECLK away on every edge. ``make release-crossings`` runs both steps, and
``make release-selftest`` (in CI) checks that a transfer ahead of a late SCLK
edge and a missing arrival file both fail.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 34 12 12 16 8 18

   * - Crossing
     - From
     - To
     - Synchronizer
     - Bound (ns)
     - Routed worst (ns)
   * - SCLK aligner samples of the pixel toggle (``left_align``)
     - pixel
     - left SCLK
     - fixed phase
     - 0 to 3.37
     - 0.84 to 1.95
   * - Aligned flag to the pixel domain
     - left SCLK
     - pixel
     - two-flop level
     - 13.47
     - 1.12
   * - Reset requests into the pixel, decode and bridge reset synchronizers
     - memory
     - pixel, decode, bridge
     - reset
     - period
     - no timed path (asynchronous cause)
   * - Receiver bytes (``link_rx`` sample)
     - left SCLK
     - pixel
     - fixed phase
     - 6.73
     - 1.13
   * - DELAYF controls of the receiver pairs
     - pixel
     - left SCLK
     - fixed phase
     - 6.73
     - 2.37
   * - Program transmitter words (``sclk_word``)
     - pixel
     - left SCLK
     - fixed phase
     - 6.73
     - 2.10
   * - Clean transmitter word FIFOs, pointers and data
     - pixel, right SCLK
     - right SCLK, pixel
     - gray pointer
     - 6.73, period
     - 0.91, 0.97
   * - Bridge receive and answer FIFOs, pointers, data and flush
     - bridge, memory
     - memory, bridge
     - gray pointer, reset
     - 8.0, period
     - 1.38 (flush 1.92)
   * - Memory reset into the bridge strobe preset synchronizer
       (``strobe_preset_sync``), which presets RD_N, WR_N and OE_N in their
       I/O cells
     - memory
     - bridge
     - reset
     - period
     - 3.94 (seed 1 of run I)
   * - Prefetch buffers, pointers, data and flush
     - memory, decode
     - decode, memory
     - gray pointer, reset
     - 8.0, period
     - 1.43 (flush 3.11)
   * - Lane output FIFOs, pointers, data and flush
     - decode, pixel
     - pixel, decode
     - gray pointer, reset
     - 11.1, period
     - 1.39 (flush 2.96)
   * - Player restart toggle into the lanes
     - pixel
     - decode
     - toggle handshake
     - 11.1
     - 1.65
   * - Memory and pixel resets and the scheduler's lane flush into the lane
       restart synchronizer (``lane_reset_sync``), and the lane flush into the
       prefetch buffers' read-side flush
     - memory, pixel
     - decode
     - reset
     - period
     - 3.04 (seed 1 at 309dd8b)
   * - Raster line to the scheduler
     - pixel
     - memory
     - gray pointer
     - 8.0
     - 1.18
   * - Lane underrun counters to the memory domain (``underrun_counter``
       to ``underrun_totals`` in ``pixel_path``), cleared on the memory side
       by the pixel reset synchronizer
     - pixel
     - memory
     - gray pointer, reset
     - 8.0
     - 1.53 (the clear by the pixel reset synchronizer was added after that
       run and is not yet measured)
   * - Keyer settings and commit count (``pixel_path``, 249 bits), request,
       acknowledge, holding register, pixel reset synchronizer
     - memory, pixel
     - pixel, memory
     - toggle handshake, holding register, reset
     - period
     - 1.54, and 1.49 with the renamed capture registers at 309dd8b, and
       1.75 to 4.10 for the pixel reset synchronizer on the four seeds of
       release 1.0
   * - Register settings (``register_bus``), request, acknowledge, holding
       register, pixel reset flag
     - memory, pixel
     - pixel, memory
     - toggle handshake, holding register, reset
     - period
     - 1.65 (pixel reset flag 1.58)
   * - Status words (``register_bus``), request, acknowledge, holding register
     - pixel, memory
     - memory, pixel
     - toggle handshake, holding register
     - period
     - 1.30

The check passes on all four seeds of release 1.0 with this list, with the
same 1,181 endpoints on each seed (run record "Clock crossings on every
seed"). The routed worst delays are those of seed 1 in the run record "Release runs",
on the card as assembled at commit d56bbb8. The four fixed-phase rows include
the clock skew and its allowance, and come from seed 1 of the card at commit
f6cc485 (run record "Clock crossings with clock skew"), in which the whole
list passed. The aligned flag also reaches the
clock status register through a two-flop synchronizer, which synthesis removes
because nothing reads it. The reset causes into the domain reset synchronizers
combine the PLL lock, which nextpnr treats as asynchronous, so they have no
timed path. The memory-to-pixel rows of the player on-air levels (two-flop
level, 1.71 ns) and of the renamed background-enable capture (holding
register, 1.36 ns) are part of the register and keyer settings above.

Unsynchronized crossings
------------------------

The run of commit d56bbb8 showed two crossings that were not synchronized:
the underrun counts sampled on the pixel clock from the memory clock, and the
keyer settings captured on the memory clock from the pixel clock. The run of
commit f6cc485 shows neither, and no other endpoint outside the list.

Synthesis names the second flop of the pixel reset synchronizer in
``pixel_path`` after the port that it drives (``totals.reset_counts``), so the
reset row of that synchronizer names both flops. Until release 1.0 the list
ended with a row that took every other pixel-to-memory endpoint as a holding
register, and that row took exactly this flop. The row is gone, so a new
crossing between the pixel and memory clocks fails the check until it gets a
row of its own.

Synthesis also renames capture registers after their loads, for example the
keyer settings capture after the layers' registers and the status capture
after the LED registers. A row whose cell begins with ``from:`` therefore
names the launching register (the holding register, or the OR of the resets
into the lane restart synchronizer), and the check matches it against the
driver of each endpoint. On seed 1 of the card at commit 309dd8b (run record
"Whole-card runs of the merged tree") the check passed all 32 rows with
these names, where the endpoint names alone left 93 keyer, 2 LED and 3 lane
restart endpoints unlisted.

The memory reset used to preset the bridge strobes' I/O cells directly, which
released the preset asynchronously to the bridge clock. Seed 1 of run H in the
run record "Whole-card closure runs" showed it as an unlisted crossing (6
endpoints such as ``bridge_wr_n$tr_io$IOL.LSR``, 6.60 ns). The preset now
passes ``strobe_preset_sync`` on the bridge clock, so the memory reset reaches
only that synchronizer's two stages. On seed 1 of run I in the same record the
check passed all 33 rows.

Checks of the check
-------------------

``make release-selftest`` (in CI) runs the check on made-up reports. It must
pass the committed list on its own and a pixel-to-memory endpoint that its row
names, and it must fail a list with a catch-all pixel-to-memory row and an
endpoint that no row names.

``make release-crossings-bad`` (in ``make release``) plants an unsynchronized
path in a copy of the card. The copy's status word skips its holding register,
so the memory-side status register takes the pixel-domain status straight on
the memory clock. The copy is synthesized, placed and routed on the committed
seed, and the check must report an unlisted pixel-to-memory crossing. The run
record "Clock crossings on every seed" gives its result.

A row that names a launching register (``from:``) still takes every endpoint
that the register drives, and the receiver row takes every receiver flop fed
from the left SCLK. A new load of the status or settings holding register is
therefore taken as a holding register without a row of its own.
