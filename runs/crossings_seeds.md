# Clock crossings on every seed

Release 1.0 checked its clock crossings on seed 1 alone, and the crossing list
ended with a row that took every pixel-to-memory endpoint under `core.` as a
holding register. A new crossing between those two clocks would have passed
the check under that row. The list now gives every crossing its own row, the
check refuses a row that would take any endpoint between its clocks, and
`make release-crossings` checks every seed that routed.

## Cause and fix

With the last row removed, seed 1 of the release 1.0 run showed exactly one
endpoint left without a row:

```
check_crossings: FAIL unlisted crossing pixel_clk -> memory_clk: 1 endpoints, for example core.video.totals.reset_counts_TRELLIS_FF_Q.LSR at 1.75 ns
```

It is the second flop of the pixel reset synchronizer in `pixel_path`, which
synthesis names after the `reset_counts` port that it drives. Its first flop
already had a reset row. That row now names both flops and the LSR port
(`core\.video\.(pixel_reset_sync|totals\.reset_counts)_TRELLIS_FF_Q(_\d+)?\.LSR$`),
and the catch-all row is gone. `scripts/check_crossings.py` tries two cell
names that no crossing of the card has (`unlisted.probe` and
`core.unlisted.probe`) against every row and fails the list if a row finds
one. `scripts/release/check_crossings_seeds.sh` reads the clock arrival times
of each routed seed, runs the check on it and keeps its log.

## What was run

The check ran on the routed designs of the four seeds of the release run of
commit 4016f43 (release 1.0), through `make -o release-seeds
release-crossings` on a build folder that links those seeds' reports. The
seeds were not placed and routed again, so the step did not run after a
`release-seeds` of its own. Seeds 2 to 4 had no clock arrival times, and the
script read them from their routed designs. nextpnr gives the same clock tree
delays on all four seeds.

```
crossings: seed 1 PASS, 32 listed crossings within their bounds
crossings: seed 2 PASS, 32 listed crossings within their bounds
crossings: seed 3 PASS, 32 listed crossings within their bounds
crossings: seed 4 PASS, 32 listed crossings within their bounds
crossings: PASS on seed(s) 1 2 3 4
```

| Figure (ns) | Bound | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| Endpoints on different clocks | | 1,181 | 1,181 | 1,181 | 1,181 |
| Aligner samples, least to worst | 0 to 3.37 | 0.83 to 1.96 | 0.84 to 1.95 | 0.69 to 1.90 | 0.84 to 1.92 |
| Receiver bytes, SCLK to pixel | 6.73 | 1.14 | 1.13 | 1.03 | 1.13 |
| DELAYF controls, pixel to SCLK | 6.73 | 2.16 | 2.15 | 2.21 | 2.33 |
| Program words, pixel to SCLK | 6.73 | 2.01 | 2.16 | 2.44 | 2.11 |
| Pixel reset synchronizer, both flops | 8.00 | 1.75 | 2.51 | 2.29 | 4.10 |
| Largest share of a bound (a FIFO flush reset) | 8.00 | 4.68 | 4.97 | 5.14 | 5.00 |

The fixed-phase rows include the clock skew and the assumed 0.5 ns allowance.

## Planted crossing

`make release-crossings-bad` replaced `status_memory <= status_holding` by
`status_memory <= status_vector` in a copy of `register_bus.sv`, so the
memory-side status register takes the pixel-domain status straight on the
memory clock. The copy was synthesized and placed and routed on seed 1 (1,677 s
on a shared machine, every clock met, memory clock 130.17 MHz). The placement
is in `crossings_fault_seed1.png`.

```
release:   check_crossings: FAIL listed crossing not found: pixel_clk -> memory_clk from:core\.registers\.status_holding
release:   check_crossings: FAIL unlisted crossing pixel_clk -> memory_clk: 46 endpoints, for example core.holdover_TRELLIS_FF_DI.DI at 3.12 ns
release: caught: check_crossings: FAIL unlisted crossing pixel_clk -> memory_clk: 46 endpoints, for example core.holdover_TRELLIS_FF_DI.DI at 3.12 ns
```

| Routed design | Release 1.0 list and check | This list and check |
|---|---|---|
| Seed 1 of release 1.0 | PASS, 33 rows | PASS, 32 rows |
| Planted copy, seed 1 | FAIL on the missing holding-register row only, 45 of the 46 new endpoints taken by the catch-all | FAIL, all 46 new endpoints unlisted, and the missing row |

The check now refuses the release 1.0 list outright, because its last row
finds `core.unlisted.probe`.

The planted copy also removes the holding register's own path, so the list of
release 1.0 failed on it through the missing row. A planted path added beside
an existing one would have passed it.

Two runs of the per-seed script by hand show its decisions. With seed 4 left
unrouted (exit status 124) it checked seeds 1 to 3, reported seed 4 as not
checked and passed. With the aligner bound cut from 3.37 to 1.93 ns it failed
seeds 1 and 2 (1.96 and 1.95 ns) and passed seed 3 (1.90 ns), which a check of
seed 1 alone would not have told apart.

```
crossings: seed 1 FAIL clocks.left_align.rise_sample_TRELLIS_FF_Q.M at 1.96 ns exceeds 1.93 ns
crossings: checked seeds: 1 2 3, failed: 1 2, not routed: 4
crossings: FAIL on seed(s) 1 2
```

`make release-selftest` passed all 21 cases, among them the committed list
alone, a pixel-to-memory endpoint that its row names, a list with the old
catch-all row and an endpoint that no row names.

## Not checked

The rows that name a launching register (`from:`) still take every endpoint
that the register drives, and the receiver row takes every receiver flop fed
from the left SCLK. A new load of the status or settings holding register, or
a new SCLK-to-pixel path inside the receiver, would pass under those rows. The
probe names find only rows that take a whole clock pair or the whole core.
