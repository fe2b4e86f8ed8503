# Return from a 60.00-field input

The rate group of `make tbtop-cases-full` (`cases_rate`, 4 active lines, seed 1) ends with a 60.00-field input held for 9 ms and a return to 59.94. At commit 57d3abe the card reported the unsupported rate, kept its raster and relocked within two fields with no underrun, but the program and clean output 2 differed from the model in every active word of both compared fields, while clean output 1 matched. The miss was listed in `tb/top/known_misses.txt` with its cause not traced.

## First differing word

The first compared field starts at raster line 1, and the first wrong word of links 0 and 2 is scoreboard word 44,280, which is line 21 at position 280, the first active word of the field. The model showed clip field 0 on every player there.

```
harness: link 0 word 44280: got 0xb8b92037, expected 0xadc6289c
harness: link 2 word 44280: got 0xb62b580e, expected 0x153598a1
tb_top:   field 0: program 56940 words 7683 wrong, clean 56940/56940 words 0/7684 wrong, shown 0 0 0 0
tb_top:   field 1: program 114141 words 15367 wrong, clean 114140/114140 words 0/15368 wrong, shown 1 1 1 1
```

Clean output 2 carries player 3, whose noise clip differs in every field, and clean output 1 carries player 2, whose clip gives the same samples in the fields that card and model showed.

## Cause

A build of the same bench with a monitor of the scheduler's field latches and the raster's restart (not committed) ran only the 60.00-field input and the return. During the 9 ms at 60.00 fields the raster ran on its held steering, and at the relock it was 816 pixel clocks behind the input. The raster therefore re-phased from line 9 at position 1,384 onto line 10. The scheduler saw lines 9 and 10 in a row, so it took no jump, abandoned nothing and went on latching the next field of every player at each boundary. The pixel path keyed the players out up to the next first active line, as it does at every restart.

```
dbg 26.9818 ms: raster restart to line 10
dbg 27.3080 ms: pixel line 21 reading 0000 playing 1111
dbg 27.5157 ms: sched boundary line 28 held_off 0 lsr 0 holding 0 parity_next 1
dbg 27.5157 ms: p3 latch line 28 mode 2 stop 0 cue 0 still 0 resume 0 play 0 planned 0 field 0 adv 1 end 0 cnt 4
```

The case groups' monitor took every restart that changed the line number for a jump and called `cases_card_rephase`. The model then abandoned its fields and held the players off for 40 lines, as the specification gives for a jump, and resumed with the field after the abandoned one. The model thus ran two fields behind the card. The card followed the specification ("Re-phase"), whose sentence on a re-phase of less than a line named only the case that keeps the line number. A step onto the next line is the other case and looks like a normal line to the scheduler. The full rate group re-phased the same way, from line 44 at position 1,383 onto line 45.

The link pull with `+compare_rephase`, which the acceptance run uses, took every restart for a jump (`model_rephase_at`) in the same way, including a re-phase onto the same line.

## Fix

Both monitors now tell a re-phase onto the same or the next line from a jump. For such a step the model keeps its players' fields and keys every player out from the re-phase line to the next first active line when that line lies in or after the active lines of its field. The sentence of the specification now covers both cases, and the model guide says what the testbench does. The RTL is unchanged.

| Run | Before (57d3abe) | After (8764c98) |
|---|---|---|
| `cases_rate`, return from 60.00 to 59.94, words wrong over two fields (program, clean 1, clean 2) | 15,367, 0, 15,368 | 0, 0, 0 |
| `make tbtop-cases-full` (`TBTOP_CASES_JOBS=2`) | one listed miss | 33 passed, 0 failed, no listed miss, planted faults 11 and 12 caught, 1,418 s of runs |
| `make tbtop-cases` (`TBTOP_CASES_JOBS=2`) | not run | 42 passed, 0 failed, no listed miss, 931 s of runs |
| Groups, planted faults and delay seeds of `make tbtop-test`, run alone from the same binary and tallied with `tb/top/tally.py` | not run | 50 passed, 0 failed, no listed miss, three planted faults caught, program delay spread 18 ps |
| Link pull with `+compare_rephase`, seed 2 (re-phase from line 9 onto line 9), words wrong over three fields on each link | 23,052 | 0 |
| The same, seeds 1, 3, 4 and 5 | not run | seeds 1, 3 and 5 in step with no re-phase, seed 4 from line 5 onto line 5, all exact |

After the fix the rate group relocked in 5.97 ms after the change to 50, 6.66 ms after the change back, 3.75 ms after the data returned behind the clock, and 6.05 ms after the return from 60.00 fields.

## Not run or not checked

- Every re-phase of less than a line in these runs landed in the vertical blanking (lines 5, 9, 10 and 45), so the key-out of the players after a step into active lines was never exercised.
- The case groups see a re-phase only when the line number changes, so their model does not key out the players after a re-phase that keeps the line number. Those lines are never compared there.
- After a pixel-domain reset the harness still takes every re-phase for a jump (`model_rephase`). No run has shown a step of less than a line there.
- The acceptance run was not run with this bench.
