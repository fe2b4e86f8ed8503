# Clean output checks at a pixel reset

These runs use the top-level testbench (Verilator 5.046, 4 active lines, bit-level build) with the checks of commit 7b9355c, first on the RTL of commit b14df77 and then with the clean FIFO mend of commit d6d1b32 merged. Groups ran four at a time on a shared machine, with seed 1 unless a seed is named.

## Cause

The scoreboard took any nonzero number of 0x55555555 words at a reset cut, and the clean outputs were compared with the program's timing only once, from power-up, in the chroma group. A clean link that sent one training word where the reset lasted five clocks, or that ran several clocks behind the program for the rest of the run, therefore passed every top-level group.

## Fix

The testbench now counts the pixel clocks that each pixel reset spans, the clock in which it ends included, and passes the number to the harness. Each scoreboard requires that many training words on the program and allows one word either way on a clean link. At the pins, a watcher in every group checks each link's training run against the same number and the arrival of each clean 0x33333333 against the program's. It also pairs every clean EAV with the program's EAV of the same line and requires every pair to lie within one pixel clock, from power-up and after every pixel reset. The delay runs are tallied like the groups, and a third delay run (`delay_late`, seed 2) has the right PLL lock 1,000 input periods after the left, so that the pixel reset ends before the right SCLK reset.

A word that the cut line carries as its own 0x55555555 just before the reset cannot be told from the first word of the reset. The first run on commit b14df77 showed this on the program, where the scoreboard counted 4 words against the 5 counted at the pins, so both checks now take such a run as one word longer when that makes it fit.

## Results

On commit b14df77 the new checks failed in four runs and nowhere else. With the mend they all passed.

```
tb_top:   pixel reset 1 of 5 pixel clocks: training runs of 5, 1 and 1 words
harness: link 1 training run of 1 words at the reset, 5 due
tb_top:   from power-up: clean 1 EAV 47182 to 47188 ps from the program's over 268 lines
```

| Run | Check | Commit b14df77 | With commit d6d1b32 |
|---|---|---|---|
| `resets_mp` | Training words, program, clean 1, clean 2 (5 due) | 5, 1, 1 | 5, 5, 5 |
| `resets_mp` | Through the reset and the re-phase bit-exact, clean links | 1 wrong each | 0 wrong |
| `resets_first` | Training words (4 due) | 4, 1, 1 | 4, 4, 4 |
| `tolerance_counts` | Training words (4 due) | 4, 1, 1 | 4, 5, 5 |
| `delay_late` | Clean EAV from the program's | 47,182 to 47,188 ps | 6,738 to 6,744 ps |
| Every group | Clean EAV from the program's, from power-up and after each pixel reset | 6,738 to 6,744 ps | 6,738 to 6,744 ps |
| `resets_mp` and others | Clean 0x33333333 from the program's | within a pixel clock | within a pixel clock |

The training run of a clean link ended with the program's on both RTLs. On commit b14df77 the clean links sent further words of the cut line instead of the reset's first training words, so only the count showed the fault. In `tolerance_counts` the clean runs of 5 words began on the cut line's own training word, which the watcher allows on a clean link.

The power-ups of the delay runs with seeds 2 to 11 left the clean EAVs 3,369 to 6,744 ps after the program's on commit b14df77, so random PLL and divider phases alone did not show the late start. The right PLL had to lock at least 10 input periods after the left. At 201, 202 and 204 periods the clean EAVs stayed at 6,738 to 6,744 ps, and at 210 and 1,000 periods they were 47,182 ps late.

`make tbtop-test` was run as its separate runs, four at a time, with the mend merged: 71 passed, 0 failed, no listed miss, every planted fault caught, and the program delay spread 131 ps over the four power-ups (94 ps over three before). `tolerance_counts` passed with its five listed misses of the receiver. The ten misses that commit 7b9355c lists for commit b14df77 were removed with the merge. The fourteen runs took 1,288 s at four at a time. In CI the extra delay run (about 120 s) runs beside groups that take several minutes, so the wall time should not change, but no CI run was timed.

## Not checked

`chroma` (11 passed) and `cases_faults` (8 passed) were run with the mend and kept every clean EAV at 6,738 to 6,744 ps from power-up. The other case groups, `make tbtop-cases-full` (whose `rephase_points` makes a pixel reset at its last point) and the fast builds were not run with the new checks. No reset placed to show the 2.25 pixel clock offset that the card showed after some resets was run at the top level, because the pixel resets of the CI groups left the clean EAVs aligned on both RTLs. The check of the training run's arrival never failed on commit b14df77, not even in `resets_first` after a late power-up that left the clean links 47.2 ns behind. It was seen to fail once on a copy of the mended RTL, built outside the repository, whose program path waits five pixel clocks (`ALIGN_CLOCKS`) instead of three. In `resets_first` that copy failed the arrival and both alignment stretches of both clean links, and passed the counts:

```
tb_top: failed check: pixel reset 1: clean 1 training run ends within a pixel clock of the program's (-20221 ps)
tb_top: failed check: after pixel reset 1: every clean 1 EAV within a pixel clock of the program's (212 of 212 lines outside)
```

That copy is not planted in CI. The scoreboard's count rule fails in the model's unit test and in its planted fault `training_count`, which `make model-cpp-test` runs (138 passed, 0 failed).

## Full groups with the restored checks

Two groups of `make tbtop-cases-full` were run alone with the CI build of
commit 3d7d660 (seed 1), which carries the restored checks and both mends.
`rephase_points` passed 15 checks with none failed in 1,728 s of CPU, its
pixel reset of 4 pixel clocks giving training runs of 4, 4 and 4 words and
the clean run ending 6,741 ps after the program's, and `tolerance_sticky`
passed 6 with none failed in 456 s. The other full groups and the fast builds
were not run with the restored checks.

```
tb_top:   pixel reset 1 of 4 pixel clocks: training runs of 4, 4 and 4 words
tb_top: re-phase same line after a pixel reset, first active line passed at 120.303 ms
tb_top: clean output alignment passed at 120.303 ms
15 passed, 0 failed
```
