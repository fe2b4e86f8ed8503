# Input link tolerance at the top level

The mixer link model now carries the input tolerance of the specification: a settable offset from nominal, a settable VCXO centre, a sine of wander, a uniform jitter of 300 ps peak to peak drawn for every bit of every pair, 250 ps of intersymbol interference, and skews at the usable skew of ±0.18 ns. Every VCXO of the top-level bench pulls ±50 ppm. The ideal sampler of the bench has no setup and hold window, no ECLK jitter and no DELAYF drift, which together take 450 ps of the receiver budget's eye. With them left out, the release 1.1 receiver kept every word exact at the corner (mixer -10 ppm, VCXO centre +20 ppm, 3 ppm of wander at 3 ms, pairs at ±0.18 ns), although the wander moved its sampling points by up to 15 taps. The tolerance runs therefore put 450 ps more jitter on the data pairs, so that the bench's data eye is the budget's.

All runs are on the CI build (4 active lines, bit-level link), seed 1, with at most three simulations at a time on a loaded machine.

## Before and after the data tap follower

The "before" run is the testbench of commit f54320d built on the RTL of main (commit cc89c6a, release 1.1 with the two later fixes). The "after" run is the same testbench at commit e99ff2f, which carries the follower, the sweep relative to the line average and the link counts.

```
before  tb_top: link lock passed at 29.958 ms
before  tb_top:   52 lines, delay 3459859 to 3465699 ps, 256.638 to 257.071 pixel clocks
before  tb_top:   field 11: program 684200 words 67574 wrong, clean 684200/684200 words 0/0 wrong, shown 2 2 2 2
after   tb_top:   counts after 12 fields: line checks 0, parity 0, timing 0, losses 0, failed attempts 0, re-phases 0; 980 tap moves, at most 3 taps in a line
after   tb_top: tolerance corner: mixer -10 ppm, VCXO centre +20 ppm, 3 ms wander at 59.94 passed at 22.633 ms
```

| Figure, group `tolerance_corner` | Before (RTL of cc89c6a) | After (e99ff2f) |
|---|---|---|
| Lock after power-up | 29.96 ms, after failed attempts | 8.56 ms, first attempt |
| Program delay over a frame | 3,459,859 to 3,465,699 ps (5.8 ns, over a bit) | 3,460,092 to 3,460,715 ps |
| Program words wrong in 12 fields | 67,574 of 684,200 | 0 |
| Losses while compared | 2 | 0 |
| Data tap moves while locked | 0 | 980, at most 3 taps in a line, none outside the filler window |
| Checks | 4 passed, 2 failed | 6 passed, 0 failed |

The link counts read zero in the "before" run because release 1.1 has no count registers, so only the words, the losses and the tap watcher show the fault there.

The run of commit b8f84e3 (the follower rules after review) gave the same figures: locked 7.93 ms after power-up at the first attempt, 980 tap moves with at most 3 taps in a line and none outside the filler window, every word of 12 fields exact and every count zero, 6 passed and 0 failed in 455 s of wall time for 22.6 ms of simulated time.

## Link counts

`tolerance_counts` damages single words on a locked link with `flip_mask`, clearing the counts before each case. At commit b8f84e3 a flipped data bit counted one parity error and one failed line check, a flipped parity bit one parity error, a changed line check word one failed line check, and a clear write with bit 0 low changed nothing. The bridge, decode and memory resets kept the counts and the pixel reset zeroed them. Three checks show faults of the receiver and stay in as listed misses.

```
tb_top:   a SAV with V flipped and its parity: line checks 0, parity 0, timing 0, losses 0, failed attempts 0, re-phases 0 (expected line checks 0, parity 0, timing 1, losses 0, failed attempts 0, re-phases 0) FAILED
tb_top:   a line number changed with its parity: no re-phase while locked (2) FAILED
tb_top:   three bad SAVs: link lost (STATUS 0x00000707)                    FAILED
```

`link_rx` takes as its SAV any control word of type 0 with H set and good parity. It compares neither F and V with the line's EAV nor the reserved bits, so a SAV with V or bit 24 flipped (and its parity bit, to keep parity good) is a good SAV, and three such lines in a row declare no loss. A line number with two bits flipped is counted as a bad timing line, but the raster still takes it at its line check while locked and re-phases onto it, and back at the next line. One damaged word thus re-phases the on-air raster twice, which keys out every player and abandons the fields in progress, where the specification re-phases only when the link locks again after a loss. Because the three bad SAVs declared no loss, the reset checks of that run compared zero counts. The group now also damages the SAV's H bit, once and on three lines in a row. At commit 09666e5 a SAV with H cleared counted one bad timing line, and three of them in a row declared the loss with LINK_TIMING reading 3 bad lines and 1 loss at the loss and after the relock (5.19 ms after the last bad line, first attempt). Those counts were kept through the bridge, decode and memory resets. The pixel reset zeroed them, and the relock after it counted one re-phase, as the raster saw. The group gave 4 passed and 1 failed, the failure being its five listed misses, in 511 s for 33.9 ms of simulated time.

The planted fault of `make tbtop-tolerance-plant` (a copy of the RTL of commit 09666e5 under `build/` in which a count takes a clear only in a clock with an event) was caught by its named check:

```
tbtop: planted fault caught: a clear write: line checks 3, parity 3, timing 3, losses 0, failed attempts 0, re-phases 3 (expected line checks 0, parity 0, timing 0, losses 0, failed attempts 0, re-phases 0) FAILED
```

## Beyond the tolerance

`tolerance_beyond` at commit 09666e5 (59.94, mixer +7 ppm, VCXO centre +12 ppm, jitter, ISI and the 450 ps stand-in on, pairs at ±0.18 ns) gave 7 passed and 0 failed in 636 s for 40.1 ms.

| Case | Outcome | Counts |
|---|---|---|
| 6 ppm of wander at 3 ms for 9 ms | One loss, relocked 3.88 ms after the wander fell back to 3 ppm, two fields exact | 1 loss, 1 failed attempt |
| Phase step of 10 taps | No loss, two fields exact | all zero |
| Phase step of 40 taps | Loss declared 0.10 lines after the step, relocked, two fields exact | 102 parity errors, 1 loss |

The words between the 6 ppm wander's fault and its loss were not compared, because the model is not told of a loss that the card declares on its own (74,813 words differed in that stretch), so the damaged-word allowance before a loss is not checked at the top level.

## Steering limits and tracker hops

`tolerance_limits_5994` at commit 09666e5 took the link 56 ppm above a VCXO centre of +20 ppm for 16 ms. The steering word stayed at 65,535, no lock came and two failed attempts were counted, and the return to the far corner of the tolerance (mixer -10 ppm) relocked 8.29 ms after the link's return, within the budget. The hop watcher saw 55 hops at the upper end of the tap range with a jump of the phase error of 67 taps, a whole bit.

```
tb_top:   after 16 ms: STATUS 0x00000316, steering 65535, line checks 0, parity 0, timing 0, losses 0, failed attempts 2, re-phases 0, hops 55 down 0 up, error step at a hop 67
```

`link_rx` holds its bit count (`edge_bits`) at 16 bits either way. Beyond the pull the edge moves on through the word, so after 16 bits every hop moves the clock tap by a bit while the count stays, and the error jumps. Inside the pull the count never reaches its hold, so the lock and the follower are not affected, but the specification's statement that the error is continuous across a hop holds only within 16 bits of the edge. The check stays in as a listed miss. The other three cases of the group showed the same jump (53, 50 and 54 hops), and the returns from -56 ppm (VCXO centre -20 ppm, back to mixer +10 ppm) and from +56 ppm about a centred VCXO back to nominal relocked 8.14 and 7.78 ms after the link's return. Every other check of the four cases passed.

## Acceptance at the corner

The acceptance run takes the link of `tolerance_corner` for its whole length (`TBTOP_ACCEPTANCE_LINK`). A shortened copy on the full build (540 lines, 8 fields, commit b8f84e3) was exact on all three links through the first cue, two fields and the first seven fields of the raw stretch, when it was stopped at 191 ms of simulated time after 26 minutes. The raw stretch lasts `+noise_fields` plus one fields whatever `+acceptance_fields` gives, and the setup refuses fewer than 23 noise fields at full size because the clips must fill 90% of the memory, so a shortened copy at full size still runs about 34 fields. The full-size pull and relock were therefore not reached.

The same scenario on the cifast build (4 active lines, `+acceptance_fields=8 +noise_fields=3 +clip_fields=4`) passed with 11 passed and 0 failed in 247 s for 40.6 ms. Both returns relocked 6.06 ms (random phase, re-phased from raster line 39 to line 46) and 6.04 ms (in step) after the link's return, within the 12.03 ms budget, every word of all three links was exact through both pulls, and the link counts read 2 losses, no failed attempt and 3 re-phases, as the raster saw them, with no line check, parity or timing error.

## CI time and what was not run

The two CI groups took 455 s (`tolerance_corner`, 22.6 ms) and 511 s (`tolerance_counts`, 33.9 ms) of wall time each, with at most three simulations on the machine. Running four at a time in `make tbtop-cases`, they add about 16 minutes of job time to the eleven groups, which is about 4 minutes of wall time. `make test` as a whole was not run.

Not run to their end: `tolerance_5994_3ms` (its first two corners passed, +10 ppm with the VCXO centre at +20 and at -20 ppm, locked 6.08 and 7.62 ms after the return, 976 and 972 tap moves with at most 3 taps in a line, every word exact and every count zero) and `tolerance_limits_5994` (its last return, from -56 ppm about a centred VCXO, had not relocked when the runs were stopped). Not run: `tolerance_50_3ms`, `tolerance_5994_30ms`, `tolerance_50_30ms`, `tolerance_skew_5994`, `tolerance_skew_50`, `tolerance_limits_50` and `tolerance_sticky`, the CI groups of `tbtop-test` and `tbtop-cases` other than `link` on the ±50 ppm VCXO, and the 120-field acceptance run.


## VCXO pull of ±50 ppm

The VCXO of every top-level group now pulls ±50 ppm instead of ±100 ppm. The link group, on the RTL of main, locks and relocks as before. The draws of the two runs differ, because the link source now takes a jitter seed from the random stream, so the pulls come at other points.

| Group `link`, seed 1, RTL of cc89c6a | Pull ±100 ppm | Pull ±50 ppm |
|---|---|---|
| Lock after power-up | 4.93 ms, VCXO 10.2 ppm | 4.83 ms, VCXO 8.6 ppm |
| Relock after the in-step return | 5.39 ms | 4.79 ms |
| Relock after the return at a random phase | 4.92 ms | 5.27 ms |
| Program delay, middle of the first frame | 3,460,455 ps | 3,460,406 ps |
| Checks | 10 passed, 0 failed | 10 passed, 0 failed |

`links_range` already ran at ±50 ppm, so its figures are unchanged. The other CI groups (play, resets_bd, resets_mp, resets_first, cueloop, delay and the case groups) lock once from power-up and were not run again here.
