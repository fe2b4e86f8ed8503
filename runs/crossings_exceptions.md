# Crossings without exceptions

Three gaps were left in the crossing check after release 1.1. The reset
requests into the decode and bridge reset synchronizers had no rows, because
nextpnr reports the net out of each request LUT as `<async>` (the LUT also
takes the PLL lock and the reset pin). The rows that named a launching
register (`from:`) took every endpoint that it drives. And the bridge's
`memory_reset` reached `crossing_reset` through the `either_reset` LUT and was
sent from there to about a hundred memory-side flip-flops in one memory clock,
which met the period only where the placement kept the LUT near its loads
(9.15 ns on seed 1 of run A in "Routing time runs").

## Cause and fix

nextpnr keeps one launch event per net in its report. For a net driven by
logic it is the clock of the last launch it recorded, and `<async>` as soon as
any input is asynchronous. The check now reads the routed netlist of each
seed and traces every net whose driver is a LUT, carry, distributed RAM or
DCCA back to its registers, pins and PLL outputs, and counts a crossing for
each launch clock that differs from the endpoint's clock. This found the two
reset requests and also the data of the three distributed-RAM FIFOs (the
clean transmitters and the bridge answer FIFO), whose reads were never seen
before, and the second direction of every FIFO flush LUT.

Each row now has a `launch` column for the driving cell. The three `from:` rows
became a launch pattern plus a capture pattern, and the check refuses the
`from:` form. Synthesis names most capture registers after their loads and
the routed netlist keeps one name per net, so the holding-register rows and
the receiver row take the registers of one always block, found from the
source position of each cell (`block:register_bus.sv:status_memory <=
status_holding;`).

In `rtl/bridge_fifo.sv` each side of the crossing has its own two-flop
synchronizer, set by the OR of the two resets and released on its own clock,
and both FIFOs take those flushes directly (`EXTERNAL_FLUSH` of `async_fifo`).
The memory reset now reaches four synchronizer flops through the LUT, and the
memory-side flush leaves a flip-flop.

```
check_crossings: 1347 endpoints launched and captured on different clocks, 139 of them with a launch clock that only the netlist shows
check_crossings: memory_clk -> decode_clk reset: 3 endpoints, worst 6.37 ns of 11.11 ns at clocks.decode_sync.chain_TRELLIS_FF_DI.LSR (3 with a launch clock found only in the netlist)
check_crossings: bridge_clk_global -> memory_clk reset: 2 endpoints, worst 6.46 ns of 8.00 ns at core.bridge.memory_flush_seed_TRELLIS_FF_Q.LSR (2 with a launch clock found only in the netlist)
crossings: PASS on seed(s) 1 2 3 4
```

## What was run

The card was synthesized and placed and routed on seeds 1 to 4 side by side
from the RTL of commit 5c546c9 (`make release-seeds`, 557 to 590 s a seed on a
shared machine), and `make -o release-seeds release-crossings` ran the check
of commit 7c757d6 and later on every seed. The same 1,347 endpoints were
found on every seed.

| Figure | Check of release 1.1 on its own routes | This check, seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| Rows | 33 | 37 | 37 | 37 | 37 |
| Endpoints on different clocks | 1,181 | 1,347 | 1,347 | 1,347 | 1,347 |
| Of them, launch found only in the netlist | not traced | 139 | 139 | 139 | 139 |
| Decode reset request (ns, bound 11.11) | no row | 6.37 | 5.99 | 6.89 | 5.31 |
| Bridge reset request (ns, bound 10.00) | no row | 5.34 | 5.47 | 5.16 | 5.32 |
| Pixel reset request (ns, bound 13.47) | row, no figure recorded | 6.50 | 7.23 | 6.58 | 6.50 |
| Memory reset into the bridge-side synchronizer (ns, bound 10.00) | part of the FIFO flush row | 6.54 | 5.50 | 6.07 | 5.81 |
| Bridge reset into the memory-side synchronizer (ns, bound 8.00) | part of the FIFO flush row | 6.46 | 5.34 | 6.13 | 6.04 |
| Memory-side flush flop to its 102 loads (ns, same clock) | LUT, 5.50 to 6.50, 9.15 on run A | 4.80 | 4.38 | 4.61 | 4.86 |
| Distributed-RAM FIFO data, worst (ns) | not seen | 2.16 | 2.14 | 2.05 | 1.95 |
| Largest share of a bound (ns of 8.00) | 5.14 (a FIFO flush) | 6.46 | 5.34 | 6.13 | 6.04 |

Each figure is nextpnr's arrival time at the endpoint from the launching
clock edge, which includes the clock to output delay and the request LUT. On
a flop-to-flop net beside its load the report gives 0.71 ns
(`bridge_flush_chain` into its second stage), which is the clock to output
delay and one short route, so no clock insertion is in it.

The check of main with its flush patterns adapted to the new names
(`local_flush.` and the bridge chains) passes seed 1 of this run with 33 rows.
It does not see the 139 endpoints above.

The timing summary of the same run fails the committed seed. Seed 1 reaches
124.29 MHz on the memory clock (8.05 ns on a scheduler path from
`core.memory.bank_event` through `core.deadlines.jump_soon`), and seeds 2 to 4
meet every clock with no hold violation (memory clock 133.16 to 135.67 MHz).
The path does not touch the bridge, and the same RTL outside the bridge met
131 to 146 MHz on seed 1 in earlier runs, so the change moved the placement
draw of seed 1. The release rule needs the committed seed, so this is a miss
of the release timing, not of the crossings.

A scratch copy that gave the answer FIFO its own memory-side chain was routed
on all four seeds as a trial. Synthesis merged that chain with
`memory_flush_seed` and `memory_flush`, so its logic equals that of 5c546c9
with other cell names, and it met every clock with no hold violation on all
four seeds (memory clock 140.57, 137.46, 144.55 and 138.16 MHz). The miss of
seed 1 is therefore a placement draw of this netlist, not a path that the
change lengthened.

Commit 4834def keeps the answer FIFO's chain apart with `keep`, so the answer
FIFO's write side, beside the bridge pins, is flushed from a chain of its own
and the shared memory-side flush no longer crosses the die to it. Its four
seeds were placed and routed side by side (638 to 742 s), and every clock met
with no hold violation on all four. The check passed 38 rows on every seed
with 1,349 endpoints, 141 of them traced.

```
timing_summary: memory_clk         125.00        132.24  142.43  135.26  140.00
timing_summary: PASS, committed seed 1 and seed(s) 2, 3, 4 meet every clock with no hold violation
crossings: PASS on seed(s) 1 2 3 4
```

| Figure (4834def) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Memory clock (MHz, target 125.00) | 132.24 | 142.43 | 135.26 | 140.00 |
| Decode clock (MHz, target 90.00) | 107.98 | 109.46 | 112.18 | 104.58 |
| Pixel clock (MHz, target 74.25) | 98.79 | 87.86 | 97.55 | 89.02 |
| Bridge reset into `memory_flush_seed` (ns, bound 8.00) | 6.42 | 5.76 | 5.71 | 5.54 |
| Bridge reset into `answer_flush_chain` (ns, bound 8.00) | 6.12 | 5.69 | 5.71 | 5.31 |
| Memory reset into `bridge_flush_chain` (ns, bound 10.00) | 6.15 | 5.80 | 5.63 | 5.32 |
| `memory_flush` to its 82 loads (ns, same clock) | 4.74 | 4.26 | 4.59 | 4.48 |
| Answer FIFO flush to its 20 loads (ns, same clock) | 2.09 | 1.59 | 2.47 | 1.50 |
| Decode reset request (ns, bound 11.11) | 6.24 | 6.77 | 6.19 | 6.67 |
| Pixel reset request (ns, bound 13.47) | 8.06 | 6.42 | 6.21 | 7.07 |

The placement of seed 1 at 4834def is in `crossings_exceptions_seed1.png`.

## Bridge and reset tests

After the synchronizer change `make bridge-test` passed 16 of 16 and `make
bridge-test-planted` caught all ten of its faults, among them `noflush`
(bridge reset in mid-traffic). The top-level bench was built as `make
tbtop-test` builds it, and its six groups, seven planted faults and two delay
seeds were run two at a time with the options of `make tbtop-test`, then
judged by `tb/top/tally.py` as that target does.

```
tbtop: planted fault resetport caught: transfer in reset: bridge bus active
tbtop: program delay the same after 3 power-ups (spread 18 ps)
tbtop: 0 known misses, listed in tb/top/known_misses.txt
56 passed, 0 failed
```

| Group | Checks passed | Failed |
|---|---|---|
| `resets_bd` (bridge and decode resets in mid-traffic) | 8 | 0 |
| `resets_mp` (memory and pixel resets) | 8 | 0 |
| `resets_first` (first access after each reset) | 10 | 0 |
| `play`, `link`, `cueloop` | 6, 10, 6 | 0 |

On the RTL of 4834def the bench was built again and `resets_bd` (8 passed),
`resets_mp` (8 passed) and `resets_first` (10 passed) ran with no failure, and
the planted fault `resetport` was caught (transfer in reset, bridge bus
active). `play` (6), `link` (10) and `cueloop` (6) passed with no failure too.
The other six planted faults and the two delay seeds were not run again on
that commit.

## Planted faults

`make release-crossings-bad` builds each fault in a copy of one RTL file under
`build/release/crossing_fault`, routes it on seed 1 (709 to 789 s) and expects
the named failure. All three were caught.

| Fault | Change in the copy | Check of main, names adapted | This check |
|---|---|---|---|
| `status_skip` | status capture takes `status_vector` | FAIL, 46 unlisted pixel-to-memory endpoints | FAIL, the same 46 |
| `reset_bypass` | pixel reset DCCA takes `pixel_reset_local \| request_q[0]` | FAIL, 4,772 unlisted memory-to-pixel entries, because nextpnr gave the DCCA net the memory clock here | FAIL, 2,429 unlisted memory-to-pixel and 24 memory-to-decode endpoints |
| `holding_load` | new register `holdover_copy` outside the capture block takes `status_holding[3]` | PASS, the new register taken as one of 47 endpoints of the `from:` row | FAIL, 1 unlisted endpoint (`core.registers.holdover_copy_TRELLIS_FF_Q.M`, 0.93 ns) |

Two earlier drafts of these faults did not test what they were meant to. The
decode reset taken as the OR of its synchronizer output and `request_q[2]`
passed the check, and it is equivalent: `decode_reset` reaches only the
prefetch FIFO flushes and `lane_reset_sync`, which are synchronizers whose
rows already take a memory launch, and the copy showed the same 1,347
endpoints as the card. A `seen_holdover` taken straight from `status_holding[3]`
was caught by both checks, because synthesis then named the holding flop
after its new load (`core.leds.holdover_TRELLIS_FF_Q`), so the old `from:`
row no longer matched it either.

`make release-selftest` passed all 24 cases, among them a reset request
through a LUT that the report gives as `<async>` (fails without its row,
passes with it) and a new load of a holding register outside its capture
block (fails).

## Link count clear toggle

The clear of the link counts is a toggle in the memory domain
(`count_clear_toggle` in `register_bus`) taken into the pixel domain by
`count_clear_sync`. It is not on this branch, so its row is not in the list
here. A tree of the register bus, receiver and core of commit ba90ec0 with the
bridge, FIFO, check and list of this branch and the row below added was
synthesized and routed on seed 1 (801 s). Every clock met (memory clock
130.65 MHz, decode clock 90.23 MHz), and the check passed all 38 rows with
1,444 endpoints. The widened status word gave its capture block 142
endpoints.

```
memory_clk	pixel_clk	core\.registers\.count_clear_toggle	block:register_bus.sv:count_clear_sync <= {count_clear_sync[1:0], count_clear_toggle};	toggle	period	-
check_crossings: memory_clk -> pixel_clk toggle: 1 endpoints, worst 1.01 ns of 13.47 ns at core.registers.count_clear_sync_TRELLIS_FF_Q_1.M
check_crossings: pixel_clk -> memory_clk holding register: 142 endpoints, worst 1.33 ns of 8.00 ns at core.registers.status_rate_unsupported_TRELLIS_FF_Q.M
crossings: seed 1 PASS, 38 listed crossings within their bounds
```

## Not checked

The three planted faults, the check of main and the test runs below were run
on the RTL of 5c546c9, before the answer FIFO got its own chain. After 4834def
`make bridge-test` passed 16 of 16 and the reset groups were run again (see
"Bridge and reset tests"). The bound of a traced endpoint is the largest
arrival over all its launches,
because the report does not say which arrival belongs to which launch. A
`block:` row takes every register of its always block, so a new load inside
the capture block passes. Rows without a launch pattern still take any driver
of their capture cells. The combined tree with the link counts was routed on
seed 1 only, and its other seeds and its planted faults were not run.
