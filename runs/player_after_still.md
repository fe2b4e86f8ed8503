# Play and loop after a still, a stop and an ended play

The top-level group `cases_players` plays four players through the cases of
the specification's "Player control" in which a play or loop reaches a player
that shows a still, was stopped, or has ended a play. Every clip's fields
alternate in parity from parity 0. The group ran on the CI build (4 active
lines, seed 1, 59.94 fields) with the RTL of commit b14df77 and with the
scheduler of commit 78e6d2e in its place, the bench being that of commit
0bc60da in both runs.

## Model

Before the group could be judged, the C++ model was checked against the rule.
Its sequencer knew no play or loop command. A cue always looped, and the case
glue ended a play by sending a stop at the boundary after the last field, so
a play or loop after a still or a stop was ignored and a loop after an ended
play left the player stopped. The sequencer now takes play and loop, ends a
play after its last field, and continues a still, a stop or an ended play from
the field after the one last shown. It waits one field keyed out when that
field's parity does not fit the next raster field. It also gives the STATE
value that goes with each mode. The harness sends the model a loop with every
cue, because its groups loop every clip on the card. `make model-cpp-test`
gave 141 passed, 0 failed, with the two new tests and their planted faults
(`play_end`, `continue_field`) caught.

## Result on b14df77

The group failed 25 checks, every one of them in the scheduler's choice of
field. The card's fields and the model's, at the first active line of each
field, show both faults:

```
tb_top:   field 5 (parity 1): card shows 3 3 3 3, model 3 3 3 3
tb_top:   field 6 (parity 0): card shows -1 -1 2 2, model 4 4 2 2
tb_top:   field 11 (parity 1): card shows -1 6 7 7, model -1 1 7 7
tb_top:   field 15 (parity 1): card shows 1 1 6 -1, model 1 1 -1 -1
tb_top:   field 19 (parity 1): card shows -1 1 3 -1, model 3 -1 3 5
tb_top:   field 25 (parity 1): card shows 0 -1 3 -1, model -1 -1 3 -1
tb_top:   play after a still on field 3: STATE of player 0 in field 6 is 0x00040001 (read 0x00030001) FAILED
tb_top:   loop after an ended play of 2 fields: STATE of player 0 in field 25 is 0x00010002 (read 0x00000002) FAILED
```

A still sets `planned` to the first field of its frame, and the pair fetch
moves only `field`. A play or loop latched afterwards advances from `planned`,
so after a still on field 3 it schedules field 3 again, which misses its
parity. The FETCH_ONE path then neither shows the field nor waits, and every
later boundary advances again, so players 0 and 1 stayed dark from field 6.
The loop came back only at its wrap, where it showed field 6 on the wrong
parity and then ran two fields behind. A play or loop after a stop advances
from the field last fetched in the same way (player 3 from field 15 and
player 0 from field 18 to the end of the stretch). The loop after a still on field 1 and a stop showed field 1, the field
last shown, where it was due to wait for field 2 (player 1 in field 19).

At the wrap of a loop that follows an ended play, field 0 off parity sets
`repeating`, and `repeating` puts field N-2 on air whatever its parity. This
showed field 6 of the eight-field clip in field 15, field 0 of the two-field
clip on parity 1 in field 25, and fields 1 and 3 of the three- and five-field
clips in fields 27 and 29, each where the player was due to stay keyed out.

The controls passed on b14df77, as expected: a play and a loop after a still
on field 2, whose next field fits the raster, and a loop after the end of a
three-field play taken on the parity of field 0, including the repeat of
field N-2 at its next wrap. Player 1's STATE after the still and the stop
reads the same on the card as due, because the wrong field is the one last
shown, so only its clean output shows that case.

## Result with the scheduler mend

Commit 78e6d2e of the scheduler steps a play or loop that starts from a
still, a stop or an ended play from the field last on air and treats the
start as a resume. With it, every field of the card matched the model and the
group passed.

| Check | b14df77 | 78e6d2e |
|---|---|---|
| STATE reads (88 in 22 fields) | 18 wrong | all as due |
| Program, fields 0 to 12, 13 to 21 and 22 to 31 | 9,992, 11,927 and 3,047 words wrong | 0 wrong of 1,865,600 |
| Clean 1 (player 0 throughout) | 30,736, 23,052 and 7,684 words wrong | 0 wrong |
| Clean 2 (players 2, 1 and 3) | 0, 7,684 and 0 words wrong | 0 wrong |
| Underruns, SDRAM violations, commands at their boundary | none, none, all | none, none, all |
| Group result | 4 passed, 1 failed (25 failed checks) | 5 passed, 0 failed |
| Run time | 545 s for 35 ms | 570 s for 35 ms |

With the failed checks listed in `tb/top/known_misses.txt`, the tally of the
b14df77 run gave 4 passed, 0 failed with 15 known misses. Those lines were
removed when the mend was merged.

The groups `cases_commands`, `play` and `cueloop` ran on b14df77 with the new
model and passed (5, 6 and 6 passed, 0 failed), because their sequences of
cue, loop, play, still and stop lead to the same fields as before.

## Play after a stop before field 0

The specification now starts a play or loop with field 0 when a stop came after
a cue took effect but before field 0 went on air. The scheduler already does
this, because it steps from all ones while `none_shown` is set. The model left
the player stopped, because its sequencer continued only from a field last
shown. Commit cfac872 lets it continue such a clip from field 0 under the
parity rule. Its unit test `player_after_stop_before_field_0` takes play and
loop on either parity and a clip that starts on parity 1, and the planted
fault `none_shown`, which restores the old rule, is caught. `make
model-cpp-test` gave 144 passed, 0 failed.

Commit d8fc805 adds a fourth stretch to the group (fields 32 to 36). All four
players are cued to the eight-field clip in field 32, so the cue is taken on
parity 1 and field 0 waits, and are stopped at the boundary of field 34.
Players 0 and 1 take a play and a loop on parity 1 (field 35) and wait one
field, and players 2 and 3 take them on parity 0 (field 36). On main's RTL
(commit 17ae623) the group passed. The same bench
linked by hand with the model of the old rule failed:

```
tb_top:   field 36 (parity 0): card shows 0 0 0 0, model -1 -1 -1 -1
tb_top:   model STATE of player 0 in field 35 is 0xffff0000, the rule gives 0xffff0001
tb_top:   after a stop before field 0: link 1 (clean 1, player 0) as the model in fields 32 to 36 (7684 of 299200 words wrong) FAILED
```

| Check | Old model | Model of cfac872 |
|---|---|---|
| Card STATE reads (104 in 26 fields) | all as due | all as due |
| Model STATE against the rule | 6 differ | all as due |
| Program, fields 32 to 36 | 1,618 of 299,200 words wrong | 0 wrong |
| Clean 1 (player 0) and clean 2 (player 3), fields 32 to 36 | 7,684 and 7,684 words wrong | 0 wrong |
| Each link, fields 0 to 31 | 0 wrong of 1,865,600 | 0 wrong of 1,865,600 |
| Group result | 5 passed, 1 failed (4 failed checks) | 6 passed, 0 failed |
| Run time | 500 s for 39 ms | 498 s for 39 ms |

The group now ends at 38.8 ms, so the case runs stop at 45 ms rather than 40.

## Not checked

The group runs at 59.94 fields with seed 1 only. It sends every command
directly and in the middle of a field, so a play or loop after a still through
a held command and a commit, or close to a boundary, is not covered. The
field bits of STATE during a cue that waits for its parity are left
unchecked, because the card still reads the field of the clip before there,
and the same holds after a stop that came before field 0 went on air. The
other groups of `make tbtop-cases` and `make tbtop-test` were not run in any of
these runs.
