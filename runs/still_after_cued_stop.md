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

## Not checked

On the RTL of 8481168 the group fails, and `make tbtop-cases` with it, until
the scheduler change is merged. Only this group ran, at 59.94 fields with
seed 1, and the other groups of `make tbtop-cases`, `make tbtop-test` and the
full case groups were not run on either RTL. STATE 31:16 is left unchecked
while the second clip is cued and while it is stopped, because the interface
guide leaves those bits unspecified there. The still is tested only with a
second clip whose field 0 has parity 0, with commands sent in the middle of a
field, and not with a held command or a still written before the cue was
taken.
