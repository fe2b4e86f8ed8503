Floorplan
=========

Placement
---------

The card is placed by nextpnr's static placer (``--placer static``), and most
of the logic is placed freely. The I/O cells are fixed by the pin plan (see
:doc:`pin_plan`), and the SDRAM controller's decision logic is constrained to a
region beside the bank of SDRAM channel C by ``scripts/floorplan.py``, which
``scripts/pnr.sh`` runs before placement (``--pre-place``).

.. table:: Placement regions

   ============  ============  =========  ============================================
   Region        Columns       Rows       Cells
   ============  ============  =========  ============================================
   controller    26 to 46      2 to 18    Logic cells and flip-flops of ``core.memory``
                                          except its read data registers
   ============  ============  =========  ============================================

Only logic cells, flip-flops and distributed RAM write ports are constrained.
Block RAMs, multipliers and I/O cells keep their own sites. The read data
registers of the controller stay free because they take the words of all three
channels, from the left, right and top banks.

The controller meets its clock alone with room to spare (189 MHz out of
context against 125 MHz). In the card its decision logic used to run through
ten gates from the queue head through the column, bank and timer decisions,
and each gate picked up a route. The bank engine, refresh and init commands
and every candidate value of the bank timers are now formed from registers
alone, and the column decision only selects among them at the end. The
command sequence is unchanged clock for clock, which ``make memory-equiv``
proves register for register against the earlier controller. It reads that
controller from the repository's history (``MEMORY_EQUIV_BASE``, commit
309dd8b by default), so it needs a full clone and is not part of
``make test``, and ``make memory-equiv-bad`` shows that it fails on a
planted fault. The region
holds its 1,415 cells (run D of "Whole-card closure runs") within 21 by 17
tiles. Every path that leaves the region ends in a register on both sides:
the commands to the I/O registers of the three channels, and the requests and
read data to and from the scheduler.

The region has not been shown to help. With and without it on the same netlist
and seeds (runs D and E of "Whole-card closure runs") the controller's worst
path stayed between 7.6 and 8.9 ns, and the memory clock moved within the
spread between seeds. After the decision logic was shortened, the controller's
worst path was 7.42 to 7.45 ns on three seeds with the region (run F of the
same record). You can remove the region from ``REGIONS`` without any other
change.

The keyer layers share the region with the controller. The placer puts most
of their multipliers on the multiplier row 10, which crosses the region, and
530 to 940 of their LUTs follow them in, which fills the region's logic tiles
to 71 to 73% against 61% for the die. Keeping the keyer layers, or only
their multipliers, out of the region was tried on four seeds each, and so was
moving the region above row 10 (run record "Routing time runs"). The first
two made the memory clock fail on most seeds, and the slow routes were traced
to a reset net on the other side of the die (see "Reading a slow route"), so
the keyer layers stay free.

Replicated registers
--------------------

Flags that would reach many units across the die are copied per load group
instead of being placed, and each copy carries ``(* keep *)`` on its process,
because Yosys merges equal registers unless the process is kept (a ``keep`` on
the signal alone does not stop the merge).

.. table:: Kept register copies

   ================================  ===========  ==============================================
   Register                          Copies       Load
   ================================  ===========  ==============================================
   Decode lane start flag            12           The lane's own row pop
   Decode lane restart synchronizer  12           The lane's own flush
   FIFO flush synchronizers          per FIFO     The FIFO's pointers and show-ahead register
   Scheduler initialized flag        1            The scheduler's refresh timer and act decision
   Scheduler lane issue flag         12           The lane's room count
   Scheduler issued row length       12           The lane's room count
   Scheduler room compare            12           The select, taken in stage 1
   Scheduler row slack               4            The three lanes' least slack of a player
   Scheduler field latch             4            The player's tables and its three lanes' rows
   Bridge flush level                3            The answer path, the packet decoder and the
                                                  import DMA
   ================================  ===========  ==============================================

Reading a routed seed
---------------------

nextpnr prints one critical path per clock. To list every register input of a
clock that is near or over its period, run::

   make endpoint-report ENDPOINT_SEED=build/release/pnr/seed1

which reloads the routed netlist in nextpnr, writes the routed delay of every
net user (``scripts/net_delays.py``) and adds fixed cell delays to find the
longest arrival at every endpoint (``scripts/endpoint_paths.py``). Its figures
are estimates, within 0.05 ns of nextpnr's critical path on the runs compared
in the run record "Whole-card closure runs", and they group the endpoints by
the units where each path starts and ends. Net names in the routed netlist
follow the nets that Yosys kept, so a group is named after a net near the
path and not always after the register that launches it. A state machine that
Yosys recodes into one-hot flip-flops takes the names of neighbouring nets, as
the packet decoder's state did (``last_word``). To see the cells of a group,
print its worst path with ``scripts/endpoint_paths.py DELAYS --clock
memory_clk --paths 3 --match NAME`` on the ``net_delays.json`` of the seed.

Checking the regions
--------------------

``scripts/floorplan.py`` prints the number of cells that it put in each region
and fails the run if a region matches no cell, so a renamed unit cannot leave
its region empty without notice. The placement picture of every run in
``runs/`` shows where the units lie.

Reading a slow route
--------------------

Router1 prints one progress line per 1,000 arcs. A seed that routes slowly
spends its time in batches where most arcs need a rip-up and the count of
remaining arcs stops falling. The log does not say where those rip-ups are.
To find them, place the same netlist on the same seed again (the placement is
the same, step for step) with ``--debug-router``, and summarize the output as
it is written, because it runs to many gigabytes::

   nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json build/top/top.json \
       --lpf constraints/clipstore.lpf --placer static \
       --pre-place scripts/floorplan.py --seed 2 --debug-router 2>&1 \
       | python3 scripts/ripup_summary.py build/ripups_seed2.jsonl

``scripts/ripup_summary.py`` writes one line per batch with the nets that were
routed and the tiles (in bins of four by four) where wires were ripped up, and
prints each heavy batch as it passes. You can stop the run once the first
stalls have been seen.

On the two slow placements read this way, nearly every arc routed in the
stalled batches belonged to ``pixel_reset``, and the rip-ups lay in the corner
of the clean transmitters (columns 88 to 123, rows 0 to 31). That reset net
had 2,288 users on general routing, and a rip-up of one wire of its tree sent
every arc below that wire back to the router. The net is now driven through a
DCCA onto global line 7 (see "Resets" in the clock and reset plan), and all
four seeds route without a stall and meet every clock (run record "Routing
time runs", section "Pixel reset on a global line"). ``memory_reset`` is built
the same way with 3,247 users, but the clocks take globals 0 to 6, so no
global line is left for it.

To see which units fill a rectangle of a routed seed, and how much of its
general routing is in use, run ``scripts/region_usage.py`` on the routed
netlist, for example::

   python3 scripts/region_usage.py build/release/pnr/seed1/routed.json \
       --box controller=26,2,46,18 --box corner=104,2,124,31

The LUT fill counts only logic tiles, so the multiplier row 10 and the block
RAM row 22 do not dilute it.
