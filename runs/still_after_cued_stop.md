# Still after a stop before a cued clip's field 0

A cue selects field 0 of its clip, and a still shows the two fields of the
current frame. A clip whose cue took effect and that was stopped before its
field 0 went on air therefore stands at field 0, and a still on it must show
its frame 0. The last stretch of the top-level group `cases_players` (fields
37 to 54) tests this on player 0. The eight-field keyshapes clip is cued in
field 36 and plays fields 0 to 7 in fields 38 to 45. A second eight-field
clip (keygreen, seed 65, at 0x034000) is cued in field 46 and taken on
parity 1, where its field 0 waits. A stop written in field 47 is taken before
field 0 goes on air, and a still written in field 48 is taken at the boundary
into field 49 and runs for six fields. Clean 1 carries player 0 and clean 2
the looping player 1.

Both runs used the CI build (4 active lines, seed 1, 59.94 fields) with the
bench of commit 40920cf, run alone as the case target runs its groups
(`+limit_ms=60 +returns=2 +scenarios=cases_players`) and checked with
`tb/top/tally.py`. The first had the RTL of commit 8481168. The second had
`rtl/scheduler.sv` of commit c4b76cd in its place, in which a cue that takes
effect sets the player's `field` to 0.

## Result on 8481168

The scheduler keeps `field` at the last field of the previous clip through
the cue and the stop, so the still latches frame 3 of the new clip and shows
its fields 7 and 6. STATE reads the old field number with the still's mode:

```
tb_top:   field 49 (parity 1): card shows 7 5 -1 5, model 1 5 -1 5
tb_top:   field 50 (parity 0): card shows 6 6 -1 6, model 0 6 -1 6
tb_top:   still after a stop before a cued clip's field 0: STATE of player 0 in field 49 is 0x00010003 (read 0x00070003) FAILED
tb_top:   still after a stop before a cued clip's field 0: STATE of player 0 in field 50 is 0x00000003 (read 0x00060003) FAILED
tb_top:   field 49: link 1 has 7635 of 50600 words wrong
tb_top:   still after a stop before field 0: link 0 (program) as the model in fields 37 to 54 (22546 of 1049400 words wrong) FAILED
tb_top:   still after a stop before field 0: link 1 (clean 1, player 0) as the model in fields 37 to 54 (45762 of 1049400 words wrong) FAILED
```

Every field of the still is wrong on the program (3,696 to 3,820 words a
field) and on clean 1 (7,619 to 7,635 words a field). The fields before the
still matched the model, and so did the first four stretches, the model's
STATE against the rule, the underrun counts, the command timing and the SDRAM
timing.

## Result with the scheduler of c4b76cd

The card showed fields 1 and 0 of the second clip in turn from field 49, as
the model did, and every check passed.

| Check | RTL of 8481168 | Scheduler of c4b76cd |
|---|---|---|
| STATE reads of player 0 in the still (fields 49 to 54) | 6 wrong (0x00070003, 0x00060003) | all as due |
| Other STATE reads (146 in 38 fields) | all as due | all as due |
| Program, fields 37 to 54 | 22,546 of 1,049,400 words wrong | 0 wrong |
| Clean 1 (player 0), fields 37 to 54 | 45,762 words wrong | 0 wrong |
| Clean 2 (player 1), fields 37 to 54 | 0 wrong | 0 wrong |
| Each link, fields 0 to 36 | 0 wrong of 2,164,800 | 0 wrong of 2,164,800 |
| Check lines | 181 ok, 8 failed | 189 ok |
| Group result | 5 passed, 1 failed | 6 passed, 0 failed |
| Tally | 5 passed, 8 failed (8 new failures) | 6 passed, 0 failed |
| Simulated time and run time | 52.97 ms, 924 s | 52.97 ms, 906 s |

The run on 8481168 shared the machine with the second build, so its run time
is a little high. The group now ends at 53 ms, so the case runs stop at 60 ms
rather than 45. The C++ model needed no change, because its sequencer forgets
the field last shown when a cue takes effect, and the case glue takes the
still's frame from that field.

## Mend

The scheduler's still latch took its frame from `field`, and a cue that took
effect left `field` at the previous clip's last field until a field of the
new clip went on air. The first mend (commit c4b76cd) set `field` to 0 at the
cue, which passed the run above. Out of context it left the scheduler at
144.80 to 166.25 MHz on the four seeds against its 167 MHz target, because
the new term sat behind the field latch flag (run record "Deadline scheduler
runs"). The mend that landed (commit ab356ad) keeps `field` as it was and
forms the still's first and second field and `still_pair` a clock ahead from
field 0 while `none_shown` is set, beside the advance, which already stepped
from field 0 in that state. STATE 31:16 reads 0 while `none_shown` is set.
Out of context the scheduler then met 173.55, 170.47, 168.41 and 158.63 MHz.

## Result on commit 61b1e54

The group was run again in the same way on commit 61b1e54, whose RTL is that
of commit ab356ad, from a new CI build (1,083 s), beside the routing of a
crossing fault.

```
tb_top:   field 49 (parity 1): card shows 1 5 -1 5, model 1 5 -1 5
tb_top:   field 50 (parity 0): card shows 0 6 -1 6, model 0 6 -1 6
tb_top:   still after a stop before field 0: link 0 (program) as the model in fields 37 to 54 (0 of 1049400 words wrong)     ok
tb_top:   still after a stop before field 0: link 1 (clean 1, player 0) as the model in fields 37 to 54 (0 of 1049400 words wrong)     ok
tbtop: cases_players: play and loop after a still, a stop and an ended play passed at 52.973 ms
6 passed, 0 failed
```

All 189 check lines passed, with 152 STATE reads as due and none outside the
active lines of its field, in 800 s.

## Layout

The card was placed and routed again on all four seeds, twice. No ECO was
made. Both runs are `make release-timing release-crossings-bad` in the
working checkout, started beside the top-level testbench builds of the new
test.

The first run, of commit c4b76cd (the field register set to 0 at the cue),
met every clock with no hold violation on all four seeds and passed the 41
crossing rows on every seed. It was stopped before the crossing faults,
because the scheduler out of context had fallen to 144.80 to 166.25 MHz on
the four seeds against its 167 MHz target (run record "Deadline scheduler
runs"), and the mend was changed to form the cued clip's field 0 in
registers a clock ahead (commit ab356ad). On the card the first mend's
worst memory clock seed (130.89 MHz) was above that of the landed one
(128.75 MHz), so the unit's margin out of context, not the card's, decided
the change.

```
timing_summary: Clock              Target (MHz)  Seed 1  Seed 2  Seed 3  Seed 4
timing_summary: memory_clk         125.00        139.37  136.28  130.89  132.73
timing_summary: Hold violations                  0       0       0       0
```

The second run, of commit ab356ad, is the layout of main. Synthesis gave
52,979 of 83,640 logic cells (63%), 33,359 flip-flops, 81 block RAMs and 24
multipliers.

```
timing_summary: Clock              Target (MHz)  Seed 1  Seed 2  Seed 3  Seed 4
timing_summary: bridge_clk_global  100.00        111.02  152.16  114.43  144.13
timing_summary: decode_clk         90.00         101.81  102.71  98.13   101.74
timing_summary: left_sclk          148.50        252.91  247.22  245.70  246.91
timing_summary: memory_clk         125.00        141.58  133.60  128.75  129.55
timing_summary: pixel_clk          74.25         98.82   102.48  89.85   91.80
timing_summary: right_sclk         148.50        196.54  221.09  176.58  188.68
timing_summary: Hold violations                  0       0       0       0
timing_summary: PASS, committed seed 1 and seed(s) 2, 3, 4 meet every clock with no hold violation
crossings: checked seeds: 1 2 3 4, failed: none, not routed: none
```

| Clock | Commit 9e25210, worst seed (MHz) | Commit ab356ad, worst seed (MHz) |
|---|---|---|
| `pixel_clk` | 93.14 | 89.85 |
| `memory_clk` | 127.50 | 128.75 |
| `bridge_clk_global` | 131.70 | 111.02 |
| `decode_clk` | 100.69 | 98.13 |
| `right_sclk` | 196.08 | 176.58 |

| Seed | Place and route (s) | Router1 (s) | Pixel reset, worst recovery / removal slack (ns) |
|---|---|---|---|
| 1 | 787 | 267 | 9.125 / 1.313 |
| 2 | 742 | 277 | 9.525 / 1.113 |
| 3 | 752 | 273 | 9.723 / 1.014 |
| 4 | 763 | 269 | 10.159 / 0.796 |

Every clock is met with no hold violation on all four seeds. The memory
clock's worst seed is 128.75 MHz, 3.0% above 125 MHz, the smallest margin of
the card. The 41 crossing rows passed on every seed. The pixel reset release
and its planted 2 ns period (caught at -2.343 ns), the pin, clock and I/O
register checks passed, and seed 1 packed to 1,289,652 bytes.
The crossing row of the clean FIFOs' reset (right SCLK to pixel clock)
had its worst endpoint at 0.86, 1.35, 1.63 and 0.88 ns of 13.47 ns on seeds 1
to 4. The three crossing faults, each synthesized and routed on seed 1 from a
copy of the card, were caught:

```
release: caught status_skip: check_crossings: FAIL unlisted crossing pixel_clk -> memory_clk: 142 endpoints, for example core.holdover_TRELLIS_FF_DI.DI at 5.14 ns from core.holdover_LUT4_Z
release: caught reset_bypass: check_crossings: FAIL unlisted crossing memory_clk -> pixel_clk: 2777 endpoints, for example core.lane[9].samples.read_flush_TRELLIS_FF_Q.LSR at 3.73 ns from core.lane[0].samples.local_flush.either_reset_LUT4_Z
release: caught holding_load: check_crossings: FAIL unlisted crossing pixel_clk -> memory_clk: 1 endpoints, for example core.registers.holdover_copy_TRELLIS_FF_Q.M at 1.38 ns from core.registers.status_holding_TRELLIS_FF_Q_13
```

The bridge clock's worst seed fell from 131.70 to 111.02 MHz and the right
SCLK's from 196.08 to 176.58 MHz. Neither clock's logic changed, and both
still meet their targets with 11% and 19% to spare, so the spread is taken
as placement. The critical paths of those seeds were not read.

![Placement of seed 1](still_after_cued_stop_ab356ad_seed1.png)

## Not checked

On the RTL of 8481168 the group fails, and `make tbtop-cases` with it. The
runs of this group used 59.94 fields and seed 1 only. Of the other checks,
only those of `make test` ran on the landed RTL (commit e6f430b in a fresh clone with an empty HOME, 49 passed, 0 failed, in 54 min 6 s), and the full case
groups, the full field pair, the acceptance run, the netlist test and
coverage were not run on it. STATE 31:16 is left unchecked while the second
clip is cued and while it is stopped, because the interface guide leaves
those bits unspecified there. The still is tested only with a second clip
whose field 0 has parity 0, with commands sent in the middle of a field, and
not with a held command or a still written before the cue was taken. The
still's frame is formed a clock ahead of the field latch, so a field entry
landing in the latch clock or the clock before would leave the still on the
field before. Entries are fetched when their field starts and land long
before the next latch, which rests on reasoning, and no assertion checks it.
