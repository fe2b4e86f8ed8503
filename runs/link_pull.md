# Link pull runs

These runs make the top-level testbench follow a link pull word for word,
from the pull through the holdover and the relock to the re-phase, instead of
leaving the lines between the pull and the relock out of the comparison. They
ran in Verilator 5.046 at 4 active lines on the CI build (bit-level links) and
the fast build, and once at 100 active lines on the fast build, from the
branch's own tree.

## Cause

Until now the link pull restarted the scoreboards two lines after the
re-phase, and the words between the pull and the restart were compared but
never judged. In the acceptance run of release 1.0 these held 283,465
differing program words (runs/acceptance.md, "What run 13 left out around the
link pull"). The mixer model keeps making words on its timeline while it is
disconnected, and the harness kept pushing them into the stream model, which
therefore mixed the players over the input's background while the card showed
black. A return at a new phase would also have moved the model's lines away
from the card's raster until the restart.

## Fix

The specification now gives every output word from the pull to the relock
("Link loss and relock"), and the model follows it:

- At the pull the harness finishes the input line in progress over black from
  the torn word, the third before the last word that the source has made, and
  runs the raster on holdover. The program's active words from 4 words before
  the torn word to 132 after it are open, because the card may take two
  64-clock windows of its clock-pair check to declare the loss.
- From the lock, the program's words that carry the background (active words
  of active lines) are open up to the raster's first line check. An in-step check hands the model back to the input at the next
  line, with nothing cut.
- A re-phase is cut after the exact word that the raster was in, which the
  testbench takes from the raster. The scoreboards no longer take the first
  word that differs for a re-phase cut. The last 3p - 1 words of the cut line
  show player p keyed out, because every player is keyed out three clocks after
  the re-phase while layer p runs 3p clocks behind the raster.
- A re-phase onto the same or the next line keys the players out only up to
  the next first active line, and not at all when it lands at the start of a
  field's first active line, where the pixel path starts reading again.
- The clean links no longer have their active words opened at the lock,
  because they carry no background.

The first run with the re-phase placed by the first differing word failed on
the clean links. Players 2 and 3 went black 5 and 8 words before the cut, the
scoreboard took the first black word for the cut, and every later word was
compared one segment out of place:

```
harness: link 1 word 909846: got 0x80080040, expected 0x4c000000
tb_top:   link 1 bit-exact through the pull and the return (14040 wrong)   FAILED
```

The first run of the in-step pull after that fix re-phased from line 21
position 0 onto line 21 and failed on the program, because the model keyed the
players out for the rest of the field while the card showed them from line
21's first active pixel.

## Runs

| Run | Build | Pulls | Result |
|---|---|---|---|
| `link`, seed 1, before the fixes | CI | frame at a random phase, then 12 lines in step | re-phase from line 51 position 1250 (active video) to line 47. Program exact with 388 unknown words, clean links 14,040 and 1,456 wrong after the cut |
| `link`, seeds 1 and 2 | fast | frame at a random phase, then 12 lines in step | random-phase pulls exact on all links (388 and 232 unknown program words). Seed 1's in-step return re-phased onto line 21 and failed as above |
| `link`, seed 1 | CI | 12 lines in step, then a frame at a random phase | 10 passed, 0 failed |
| `link`, seed 2 | CI | 12 lines, returned within 13 ns but re-phased onto the same line 45, then a frame at a random phase | 10 passed, 0 failed, no word left unknown |
| `link` at 100 active lines, seed 1 | fast | 12 lines in step, then 245 lines returned 110 lines and 1,124 pixels later | 10 passed, 0 failed. The re-phase cut line 111 after position 1124, in active video with all four players on air, and the clean links matched the keyed-out tails of players 2 and 3 |
| `cases_rephase`, seed 1, 2 returns | CI | returns 30.68 and 17.48 lines later | 6 passed, 0 failed, every word from each pull on exact, 252 program words unknown a return |
| `cases_rephase`, seed 2, 4 returns | CI | returns re-phased from lines 6, 5, 42 and 52 | 8 passed, 0 failed, every word from each pull on exact, none unknown |
| `resets_mp`, seed 1 | CI | pixel-domain reset and re-phase | 8 passed, 0 failed, clean links compared through the lock |
| `resets_first`, seed 1 | CI | resets of every domain with the first access queued | 10 passed, 0 failed |
| `play`, `cases_commands`, `cases_faults`, `cases_protocol`, `cases_commit`, `cases_unsupported`, `coverage`, seed 1 | CI | none | 6, 5, 7, 7, 5, 3 and 9 passed, 0 failed |
| `link +plant=14`, seed 1 | CI | both pulls | fault caught in both pulls (1 wrong each) |
| `link +plant=13`, seed 1 | CI | 12 lines in step (stopped after it) | model following the input through the pull, as in release 1.0: 55,477 of 611,600 program words wrong, none on the clean links |
| `acceptance +acceptance_fields=60`, seed 1 | fast | frame at a random phase at field 44, 12 lines in step at field 50 | every word of all three links exact since the first cue, 641 program words unknown, no underrun, 741 uploads. 10 passed, 1 failed: the window after the raw stretch held no field in the shortened run, which the scenario now skips |
| `acceptance +acceptance_fields=60`, seed 2 | fast | frame returned 46 lines and 1,964 pixels later, re-phased from line 22 position 1964 (active video), then 12 lines in step | 11 passed, 0 failed. Every word of all three links exact since the first cue (4,234,667 on the program), 253 program words and 1 word on each clean link unknown (the first line check after the model starts), no underrun, 726 uploads, 17 cued |
| `link`, seed 3 | CI | 12 lines in step, then a frame returned 14 lines and 1,076 pixels later | 10 passed, 0 failed, relocked 4.62 and 6.07 ms after the returns |

From the CI run of the `link` group, seed 1:

```
tb_top:   pulled in input line 49, raster line 49 position 292 (field 2, active video)
tb_top:   loss declared 66 pixel clocks after the pull (at most 128)           ok
harness: relocked in step at line 23
tb_top:   link 0 through the pull and the return: 611600 words compared, 388 of them unknown
tb_top:   pulled in input line 42, raster line 42 position 1837 (field 2, blanking)
tb_top:   returned 1.57 ms after the pull, moved by 44 lines and 230.0 pixels
tb_top:   raster re-phased 5.97 ms after the return (two product fields, 33.4 ms)     ok
tb_top:   link 0 through the pull and the return: 713030 words compared, 22 of them unknown
10 passed, 0 failed
```

| Figure, 4 active lines | Before | After |
|---|---|---|
| Words judged from the pull to the relock | none | all, on every link |
| Program words left unknown in a pull | a field and more | 0 to 388 |
| Clean-link words left unknown in a pull | a field and more | none |
| Loss declared after the pull | not measured | 17 to 72 pixel clocks |
| Return to the first line check | 5.12 ms, judged only by a later field | 4.62 to 8.26 ms, every word judged |

The model's own tests (`make model-cpp-test`) passed with 110 results and
every planted model fault caught, after the test `scoreboard_follows_cuts`
was given the exact re-phase cut and the test `scoreboard_relocks_in_step`
was added.

## Not run or not checked

- No run at 540 active lines. The acceptance scenario with its two pulls has
  not run at full size.
- At 4 active lines only 8 of 53 lines are active, and most re-phases land in
  blanking lines. A cut in active video with the players on air was run
  twice, at 100 active lines and in the acceptance run of seed 2. The program's words of
  the cut line are open anyway, because the re-phase always comes within the
  stretch from the lock, and no clean output carried player 1, so its tail of
  2 words is derived from the RTL and not seen.
- `make tbtop-test` and `make tbtop-cases` were not run as targets, because
  they start more simulations at once than this machine had room for. Their
  groups were run alone as the table shows, and
  `tb/top/tally.py` passed over the `link` log and the planted fault.
- The groups `cueloop`, `resets_bd` and `delay`, the rate group of
  `tbtop-cases-full` and the full-size `tbtop-full` were not run.
- A re-phase onto the same line after the first active pixel of a field's
  first active line was not run. The lanes would meet a row that was partly
  read, which can count an underrun.
