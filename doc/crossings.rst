Clock crossings
===============

The card has six clock domains with logic in them: the pixel clock, the left
and right SCLK, the memory clock, the decode clock and the bridge clock.
nextpnr times no path between two clock nets, so every transfer between them is
designed as a synchronized crossing and listed in ``constraints/crossings.tsv``.
After place and route, ``scripts/check_crossings.py`` reads the detailed net
timing of the routed report and the routed netlist, matches every endpoint
that is launched on one clock and captured on another against that list, and
fails on an endpoint that no row takes, on a row that takes nothing, and on a
routed delay above the row's bound.

You run the check with ``make release-crossings``, which places and routes the
seeds first if they are not up to date. It reads the clock arrival times and
checks the crossings of every seed that routed, reports each seed's result,
and passes when every routed seed passes and the committed seed (seed 1) and
at least one other were checked. A seed that did not route is reported as not
checked.

Rows
----

Each row names its source and destination clock, the launching cell, the
capturing cells, the kind of synchronizer and the bound on the routed delay.

.. list-table:: Columns of the crossing list
   :header-rows: 1
   :widths: 16 84

   * - Column
     - Contents
   * - ``source``, ``destination``
     - Launch and capture clock. A FIFO flush is set by the OR of both domain
       resets, so its rows give both clocks (``decode_clk|memory_clk``) and
       take both directions, bounded by the shorter period.
   * - ``launch``
     - Pattern on the cell that drives the net into the endpoint (the
       holding register, or the LUT that forms a reset request),
       ``block:FILE:STATEMENT`` for an always block that must hold every
       register of the source clock behind the net, or ``-`` for any driver.
   * - ``cell``
     - Pattern on the capturing cell and port, or ``block:FILE:STATEMENT``
       for every register of the always block in ``FILE`` that holds
       ``STATEMENT``.
   * - ``kind``
     - Synchronizer: gray pointer, FIFO memory, holding register, toggle
       handshake, two-flop level, reset or fixed phase.
   * - ``bound``, ``minimum``
     - Largest and least routed delay in ns, or ``period`` for one period of
       the destination clock. ``minimum`` is ``-`` except for the aligner.

Synthesis names many capture registers after their loads, and the routed
netlist keeps only one name per net, so the keyer settings capture is found as
``core.video.layers[0].layer.chroma_key.odd_in_LUT4_D_C_TRELLIS_FF_Q`` and the
status capture as ``led_TRELLIS_FF_Q_1_DI_...``. The source position that
synthesis gives every cell (``rtl/register_bus.sv:661.5``) survives, so a
``block:`` row takes exactly the registers of one always block. The check
finds the block in the source file that synthesis read, so a copy of the file
with other line numbers is judged by its own lines. A holding register is
named in ``launch`` and its capture block in ``cell``, so a new load of the
register anywhere else has no row and fails the check.

The status holding register is named by its always block in ``launch`` as
well. Synthesis names its count bits after the receiver's counters, and the
zeroing of the counts in a pixel reset puts a LUT between the holding register
and its capture, so a pattern on the report's driver would find only that LUT.

The check refuses a ``cell`` pattern that finds a cell name that no crossing
of the card has (``core.unlisted.probe``), because such a row would take every
new endpoint between its two clocks. It also refuses the older ``from:`` form,
which named only the launching register.

Launch clocks from the netlist
------------------------------

nextpnr reports one launch event for each net. For a net driven by logic it
is the clock of the last launch it recorded, and ``<async>`` when any input of
the logic is asynchronous. A reset request that passes a LUT beside the PLL
lock or the reset pin, such as ``request_q[2]`` into the decode reset
synchronizer, therefore showed no crossing at all, and a LUT fed from two
clocks showed only one of them. The check therefore traces every net whose
driver is a LUT, a carry, a distributed RAM or a DCCA back through the routed
netlist to the registers, block RAMs, I/O registers, pins and PLL outputs that
feed it, and counts a crossing for every launch clock that differs from the
endpoint's clock. A distributed RAM read counts as launched by its write
clock, which is how the data of the clean transmitter FIFOs and the bridge
answer FIFO are found. Pins and PLL outputs are asynchronous and start no
crossing. The check fails when nextpnr's launch clock is not among the traced
ones, or when the trace reaches a cell type that it does not know.

Each endpoint is taken once, with the largest of nextpnr's arrival times over
all its launches, because the report does not say which launch each arrival
belongs to. Every delay is the arrival time at the endpoint from the
launching clock edge, which includes the clock to output delay and any logic.

Synchronizers and bounds
------------------------

The bounds follow from the synchronizer:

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

Bridge reset synchronizers
--------------------------

A reset of either the memory or the bridge domain flushes both sides of the
bridge FIFOs. Each side has its own two-flop synchronizer in ``bridge_fifo``,
set at once by the OR of the two resets (``crossing_request``) and released
on its own clock: ``bridge_flush_chain`` on the bridge clock and
``memory_flush_seed`` and ``memory_flush`` on the memory clock. The answer
FIFO, which sits beside the bridge pins, has a memory-side chain of its own
(``answer_flush_chain``), kept apart by ``keep`` because synthesis would merge
the two identical chains. Everything on one side is reset from the last stage
of its chain, the receive and answer FIFOs included, which take these flushes
as they are (``EXTERNAL_FLUSH`` of ``async_fifo``) instead of forming their
own. The memory reset therefore reaches only the six synchronizer flops
through the LUT, and the wide flush nets start at a flip-flop. The release times are those of the FIFO flushes
before, two clocks of each side, and the decoder's flush level still follows
``memory_flush_seed``.

Clean transmitter FIFO reset
----------------------------

Only the right SCLK reset flushes the word FIFOs of the clean transmitters. It
sets both sides at once and reaches the pixel side through
``write_reset_sync``, two flops released on the pixel clock. Synthesis merges
the identical chains of the two FIFOs into one pair of flops and names each
after either FIFO (``reset_write`` or ``write_reset_sync``), so the row takes
both names under ``clean1_tx`` and ``clean2_tx``.

Fixed-phase transfers and clock skew
------------------------------------

The fixed-phase bounds hold only if the two clock trees deliver their edges
together, so the check adds the skew of the trees to every fixed-phase
transfer. ``scripts/clock_arrival.py`` runs inside nextpnr on the routed JSON
of each seed and sums the pip delays of the routed clock path from the PLL
output to the clock pin of every cell on the pixel clock and the left SCLK,
through the DCCA, the ECLKSYNCB, the edge clock buffer and the CLKDIVF. It
adds the phase of each PLL output from its divider and its CPHASE and FPHASE
settings, so the pixel clock's four FPHASE steps (0.84 ns) count. For each
endpoint the check then takes

   routed data delay + launch clock arrival - capture clock arrival

and adds 0.5 ns either way for the parts that nextpnr does not model (the
delays of the DCCA, ECLKSYNCB and CLKDIVF cells and of the global spines).
That allowance is assumed. Where the launching cell is not a load of the
clock, for a path that starts at a LUT, the whole range of the tree is taken.
The check fails when the arrival file is missing or lacks either clock.

The aligner's samples have a lower bound too. The pixel toggle must reach the
sampler after the coincident SCLK rising edge, or the aligner settles one ECLK
away from the specified phase, so the least delay with skew must stay above
zero. ``make clock-skew-test`` (in CI) shows both edges of that window in
simulation: with 1.0 ns on the toggle and 0.4 ns of SCLK skew, or 3.0 ns and
none, the aligner settles on the specified phase, and with 1.0 ns and 1.5 ns
of skew, or 3.7 ns and none, it settles one ECLK away on every edge.

Crossing list
-------------

The routed worst delays are the largest of the four seeds of the run record
"Crossings without exceptions", placed and routed from the RTL of commit
4834def, in which the check passed all 38 rows on every seed with 1,349
endpoints, 141 of them with a launch clock that only the netlist shows. The
fixed-phase figures include the clock skew and its allowance.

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
     - 0.83 to 1.96
   * - Aligned flag to the pixel domain
     - left SCLK
     - pixel
     - two-flop level
     - 13.47
     - 1.14
   * - Receiver bytes (``byte_hold`` into the ``sample`` block of
       ``link_rx``)
     - left SCLK
     - pixel
     - fixed phase
     - 6.73
     - 1.41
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
     - 2.18
   * - Clean transmitter word FIFOs, pointers and distributed RAM data
     - pixel, right SCLK
     - right SCLK, pixel
     - gray pointer, FIFO memory
     - 6.73
     - 1.27, data 2.10
   * - Right SCLK reset into the pixel side of the clean transmitter word
       FIFOs (``write_reset_sync``)
     - right SCLK
     - pixel
     - reset
     - period
     - 1.62 (seed 1 only, RTL of commit d6d1b32)
   * - Bridge receive and answer FIFOs, pointers and answer FIFO data
     - bridge, memory
     - memory, bridge
     - gray pointer, FIFO memory
     - 8.0, period
     - 1.43, data 2.04
   * - Memory and bridge resets into the bridge side synchronizers
       (``crossing_request`` into ``bridge_flush_chain``,
       ``memory_flush_seed`` and ``answer_flush_chain``)
     - memory, bridge
     - bridge, memory
     - reset
     - period
     - 6.15, 6.42 and 6.12
   * - Memory reset into the bridge strobe preset synchronizer
       (``strobe_preset_sync``), which presets RD_N, WR_N and OE_N in their
       I/O cells
     - memory
     - bridge
     - reset
     - period
     - 5.41
   * - Reset requests into the pixel, decode and bridge reset synchronizers
       (``request_q`` through each ``async_reset`` LUT)
     - memory
     - pixel, decode, bridge
     - reset
     - period
     - 8.06, 6.77, 5.93
   * - Prefetch buffers, pointers and flush
     - memory, decode
     - decode, memory
     - gray pointer, reset
     - 8.0, period
     - 2.01 (flush 4.87)
   * - Lane output FIFOs, pointers and flush
     - decode, pixel
     - pixel, decode
     - gray pointer, reset
     - 11.1, period
     - 1.62 (flush 3.55)
   * - Player restart toggle into the lanes
     - pixel
     - decode
     - toggle handshake
     - 11.1
     - 2.17
   * - Memory and pixel resets and the scheduler's lane flush into the lane
       restart synchronizer (``lane_reset_sync``)
     - memory, pixel
     - decode
     - reset
     - period
     - 2.61
   * - Raster line to the scheduler
     - pixel
     - memory
     - gray pointer
     - 8.0
     - 1.51
   * - Lane underrun counters to the memory domain (``underrun_counter`` to
       ``underrun_totals`` in ``pixel_path``), cleared on the memory side by
       the pixel reset synchronizer
     - pixel
     - memory
     - gray pointer, reset
     - 8.0, period
     - 1.48 (reset 1.88)
   * - Keyer settings and commit count (``settings_holding`` into the
       ``settings_applied`` block of ``pixel_path``), request, acknowledge
     - memory, pixel
     - pixel, memory
     - holding register, toggle handshake
     - period
     - 1.62 (request 1.41, acknowledge 1.11)
   * - Player on-air levels (``playing_first``)
     - memory
     - pixel
     - two-flop level
     - period
     - 2.07
   * - Status words (``status_holding`` into the ``status_memory`` block of
       ``register_bus``), request, acknowledge
     - pixel, memory
     - memory, pixel
     - holding register, toggle handshake
     - period
     - 1.34 (request 0.97, acknowledge 1.12)
   * - Link count clear (``count_clear_toggle`` into ``count_clear_sync`` of
       ``register_bus``)
     - memory
     - pixel
     - toggle handshake
     - period
     - 0.94 (run U6, seeds 1 to 4)
   * - Pixel reset level into the link counts (``reset_pixel`` into
       ``counts_reset_sync`` of ``register_bus``), which zeroes the memory
       copy of the counts while it is set
     - pixel
     - memory
     - two-flop level
     - period
     - 1.57 (run U6, seeds 1 to 4)

The aligned flag also reaches the clock status register through a two-flop
synchronizer, which synthesis removes because nothing reads it.

Checks of the check
-------------------

``make release-selftest`` (in CI) runs the check on made-up reports and
netlists. It must pass the committed list on its own, a pixel-to-memory
endpoint that its row names and a reset request with its row, and it must fail
a list with a catch-all pixel-to-memory row, an endpoint that no row names, a
reset request through a LUT that nextpnr reports as asynchronous with no row,
and a new load of a holding register outside its capture block.

``make release-crossings-bad`` (in ``make release``) plants three faults, each
in a copy of one RTL file under the build folder. Each copy is synthesized,
placed and routed on the committed seed, and the check must report the named
unlisted crossing.

.. list-table:: Planted crossing faults
   :header-rows: 1
   :widths: 16 54 30

   * - Fault
     - Change in the copy
     - Expected failure
   * - ``status_skip``
     - The memory-side status register takes ``status_vector`` instead of
       ``status_holding``
     - unlisted pixel-to-memory crossing
   * - ``reset_bypass``
     - The decode reset is the OR of its synchronizer output and
       ``request_q[2]``, so the request reaches the decode domain beside the
       synchronizer
     - unlisted memory-to-decode crossing
   * - ``holding_load``
     - ``seen_holdover`` takes bit 3 of ``status_holding`` instead of the
       memory-side copy
     - unlisted pixel-to-memory crossing

The run record "Crossings without exceptions" gives their results.

Limits of the check
-------------------

A ``block:`` row takes every register of its always block, so a new load of
the holding register inside the capture block itself passes. The bound of a
traced endpoint is the worst arrival over all its launches, which may belong
to a same-clock launch and overstate the crossing's delay. Rows without a
launch pattern (the gray pointers, toggles and most resets) still take any
driver of their capture cells.
