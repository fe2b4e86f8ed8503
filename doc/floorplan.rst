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
