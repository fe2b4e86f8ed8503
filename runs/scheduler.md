# Deadline scheduler runs

The scheduler (`scheduler`) was simulated together with the controller, the twelve prefetch buffers and three part models in Verilator 5.046, and placed and routed alone with nextpnr-ecp5 0.11.1 for the LFE5U-85F, speed grade 8, CABGA756. The simulation command is `make memory-test`, and the out-of-context command is `make memory-ooc-scheduler`.

## Simulation

Every run loads four clips through host writes, plays them with full-length lines and checks each row word, its row-start flag and index length, the clip field shown on each raster field against its parity, lateness against each row's deadline line, buffer overflow, the words in flight of every lane, and refresh debt. Run of `make memory-test` on commit 3628042:

| Run | Fields | Result | Least slack (clocks) | Host bursts | Refresh |
|---|---|---|---|---|---|
| `scheduler`: cue, play, loop of three fields, still, stop | 6 active lines, 3 frames | pass, no late row | 6,297 | 619 | debt at most 5 |
| `scheduler_worst`: raw rows in bank 0, each crossing a page, host backlog | 60 active lines, 2 frames | pass, no late row | 3,764 | 1,480 in 120 active lines | debt at most 5, none forced |
| `scheduler_forced`: as above, refresh forced after two postponements | 60 active lines, 2 frames | pass, no late row | 3,741 | 1,481 in 120 active lines | 125 forced |
| `scheduler_resets`: decode reset, raster jump, memory reset, each in mid-field | 6 active lines, 6 frames | pass, players resume as specified | 6,272 | 50 after the memory reset | debt at most 5 |

```
tb_scheduler: 1480 host bursts in 120 active lines while playing
tb_scheduler: player 3 state 2 showed fields 0 1, least slack 3764 clocks
tb_scheduler: player 1 state 2 showed fields 0 1 2 1, least slack 6483 clocks
```

`make memory-test-faults` builds the testbench with each lane reporting 64 words more room than it has, and with clip fields whose parity is inverted. The first fails on `lane 4: buffer written while full`, the second on `clip field 0 shown in raster field 2`.

## Out of context

The target is 167 MHz, a third above the memory clock. Run of `make memory-ooc-scheduler` on commit 3628042:

| Seed | Fmax (MHz) | Target |
|---|---|---|
| 1 (committed) | 155.57 | missed |
| 2 | 146.09 | missed |
| 3 | 151.19 | missed |
| 4 | 152.11 | missed |

| Unit | LUT4 | CCU2C | TRELLIS_FF | DP16KD | TRELLIS_DPR16X4 |
|---|---|---|---|---|---|
| `scheduler` | 3,586 | 1,001 | 2,553 | 0 | 104 |
| `prefetch_buffer` (synthesis only) | 932 | 240 | 1,084 | 36 | 0 |

The plan gave the prefetch buffers and the scheduler 3,000 LUTs and 48 EBRs. The buffers use 36 EBRs, and the two units together use about 7,000 LUT4 and CCU2C halves, so the LUT budget is exceeded by about 2.3 times.

## Runs that decided something

**Timing of the scheduler.** The first version read the lane, room and index tables, chose the earliest deadline among twelve lanes, read the row index entry and acted, in four clocks. It reached 63 MHz. The steps below were taken in order. Each one moved the limit to the next path. The select now takes eight clocks per decision, which is ample at one row per lane per line.

| Step | Seed 1 Fmax (MHz) | Path that limited |
|---|---|---|
| First version | 63.2 | lane number divided by three in the index table address |
| Lane to player and component by table, index entry read in its own stage | 58.2 | slack multiply and subtract into the least-slack compare |
| Slack sum over three clocks | 80.3 | returned word through the entry word logic |
| Returned words registered, next field numbers and addresses formed ahead | 83.7 | host admission, deadline subtract per lane |
| Admission row and lowest row of each player registered | 98.1 | group-of-four compare in the select |
| Tournament of pairs, field start and raster jump registered | 113.8 | entry words through the player mux |
| Entry words sent to their player a clock later | 111.7 | least-slack compare through the lane mux |
| Each lane compares its own least slack | 127.1 | index entry length clamp |
| Clamp in its own stage | 128.9 | field start into the act enable |
| Select restarted a clock before a field start | 135.9 | issued length added through the lane mux |
| One-hot lane target for the issued length | 150.7 | index fetch size |
| Index fetch size in its own stage (commit 3e57134) | 142.2 | field start into the entry state, with a different placement |
| Temporaries out of the reset processes, one count per lane (commit 56c6ede) | 144.3 | entry parity compare into the player tables |
| Entry parity match and re-phase hold-off registered (commit 6cdab11) | 144.4 | issued row length into each lane's room count |
| Shared entry and index address adders, slack scaled by shifts (commit b0f7b9e) | 156.0 | field start into the player tables |
| Field start copied per player, index words a clock later (not kept) | 148.2 | no better on four seeds, 194 more LUT4 |

**A lost landing count.** The check of every lane's words in flight failed as soon as it was added. When a word landed in the same clock that a new row was issued to that lane, the issue overwrote the decrement, so the lane's count grew by one and its room shrank for good. The count is now formed per lane from both events.

**Slack in lines.** Slack was first taken in lines when a row was issued. Every lane then reported two lines, because a row is issued as soon as the row before the last one is read. Slack is now measured in memory clocks when the row's last word lands, against the start of its deadline line, and the lanes of the mixed run report between 6,297 and 9,157 clocks.

**Raster line at the wrap.** The line number crosses from the pixel domain in gray code, but the wrap from the last line to line 1 changes several bits at once. The testbench was made to show a mixed number for one clock at every wrap. With the line taken from every sample, each wrap looked like a raster jump and no player ever played (every player stayed in state 4 with slack 32,767). The scheduler now takes a number only when two samples agree, and the runs pass as before (commit 3aaf3dd).

**Slack against a later deadline.** The memory path testbench, which adds the pads and its own part models, reported a least slack of 0 on lane 11 in its forced-refresh run while measuring 3,675 clocks. Two causes were found. The scheduler took the line length one clock short and from partial lines after a reset, which commit 3628042 fixes. The larger difference is the deadline itself. The scheduler counts slack to the start of line 21 + r - 1 for row r, the line before the row is shown, and that testbench measures to a later point, about one line later. Lane 11's row 5 landed in the last clock of line 24, one clock before its deadline line by the scheduler's definition. The deadline line must be fixed in one place for both.

**Least slack at a line change.** The slack of a row was taken from `line`, which steps two clocks before `line_changed` clears `line_clocks`. A row whose last word landed in those two clocks was measured against the new line with the old line's count, so its figure came out a whole line short. The memory path test `slack_figures` showed lane 11 at 2 clocks against about 3,700 measured. The clock count now carries its own line number (`line_measured`), loaded when the count is cleared, and the slack is taken from it. Run of `make memory-path-misses` on commit fe861e6:

```
memory_path: running slack_figures: +frames=8 +test=worst_case +check_slack
  least slack over all lanes: 3708 clocks reported, 3699 measured
memory_path: slack_figures passed in 23 s
```

| Least slack of `slack_figures` | Reported (clocks) | Measured (clocks) | Result |
|---|---|---|---|
| Before | 2 | about 3,700 | fail |
| After | 3,708 | 3,699 | pass |

The other miss of that target, `read_latency`, still fails, because it builds the controller with its default read latency of 8.

**Registered show-ahead read.** In the whole-card runs (run record "Whole-card runs") the decode clock was limited by the prefetch buffer's block RAM, read without its output register, whose word ran through the lane's word take back into the FIFO's read pointer (12.21 ns, 4.26 ns of it the EBR clock to output). The lane output FIFOs had the same path on the pixel clock. `async_fifo` now reads the RAM into a register (`ram_data`) and copies it into the shown word (`read_data`) whenever that is empty or popped, so the consumer sees only fabric flip-flops. The interface and its show-ahead semantics are unchanged, and a word reaches the read side one clock later. The write side now counts a word as held until it is popped rather than until it leaves the RAM, so a FIFO holds exactly its depth (512 words in a prefetch buffer, 1,024 samples in a lane FIFO) where it held one more before.

One buffer lane was placed and routed out of context with a stand-in consumer whose pop depends on the word, at 150 MHz on the decode clock, seed 1:

| Read side | Decode clock Fmax (MHz) | Path that limited |
|---|---|---|
| Before (commit fe861e6) | 97.40 | `fifo.memory` DOB14 (4.26 ns) through the pop to the fetch enable |
| After (commit 4eb2ca6) | 157.73 | `read_data` flip-flop through the pop to the read pointer |

`make memory-test`, `make bridge-test` (13 passed) and `make memory-path-test` (8 passed) pass with the change. The whole card was not placed and routed again, so the decode and pixel clocks of the card are not measured with it, and the stand-in run is not a make target.

**Deadline offset per line.** After the least-slack fix, seed 1 was limited at 150.94 MHz by `line` through the field test and the deadline add into the subtraction that forms `slack_lines` (6.62 ns). The line's part of the deadline (`deadline_offset`, the field's first active line less one, less the line) is now formed once when the line changes, so each returned row only adds its row number. `make memory-test` and `slack_figures` (3,697 clocks reported, 3,688 measured) pass. Run of `make memory-ooc-scheduler` on commit 4eb2ca6 with this change:

| Seed | Fmax (MHz), commit 3628042 | Fmax (MHz), deadline offset |
|---|---|---|
| 1 (committed) | 155.57 | 154.58 |
| 2 | 146.09 | 135.69 |
| 3 | 151.19 | 146.50 |
| 4 | 152.11 | 150.47 |

The target is still missed on every seed. The paths that limit now start at the players' field registers (`advance_end`) and end in the player state and entry logic, which this change does not touch, and the spread between seeds is placement. The change is kept because it removes the adder chain that limited seed 1, not because it raised the figures.

**Short fields hid the worst case.** With six active lines the host backlog was served mostly in the vertical blanking, so the worst case was run again over 60 active lines and the host bursts were counted in active lines only. With the import DMA's handshake, which offers the next burst only after the last one's data has been pulled, the scheduler takes 1,480 bursts in 120 active lines. That is 395 words a line against the 494 words a line of the bridge at 200 MB/s. When the testbench offers the next burst ahead (`-GHOST_AHEAD=1 -GFILLER=20000`), the same run takes 4,996 bursts in 120 active lines with a least slack of 3,747 clocks, so the shortfall comes from the handshake.

## Closure of the memory clock

In the whole card the scheduler was limited by paths that fan out to every lane or every player table, each routed across the die, so the next steps first cut those fan-outs and then the logic that the out-of-context runs showed. Every step but one keeps the scheduler cycle for cycle: every figure that `make memory-test` prints (least slack and least room of every lane, fields shown, host bursts and refresh debt in all four runs) is the same as on the release tree. The one that moved the room compare by a clock (commit d161688) changed four least slack figures by 8 clocks and was replaced by commit e3249bc, which is cycle for cycle again.

| Commit | Change | Fmax, seeds 1 to 4 (MHz) |
|---|---|---|
| 5487597 | Act decision formed in stage 6 and each lane's issued length registered beside it, the initialized flag taken through a register, the raster line compares formed a clock ahead | 154.34, 150.72, 146.69, 162.44 |
| 6c1d681 | Lowest row by parallel compares, pairwise compare of the quarter winners in stage 3, pick in stage 5, address terms selected in stage 5 and added in stage 6, slack copied per player, per-player index arrival counts, picked player one-hot | 155.47, 162.18 (seeds 1 and 2) |
| 88136b1 | Raster jump term and refresh interval flagged a clock ahead, least slack compared in one clock and taken in the next, room compare beside each buffer, with main merged | 163.77, 169.72 (seeds 1 and 2) |
| d16bb5b | Picked lane one-hot and the row pick as a flag for the lane issue flags | 166.64, 174.31, 179.66, 170.56 |

The rows with four seeds are `make memory-ooc-scheduler`. The rows with two seeds ran the same synthesis and nextpnr options (`--out-of-context --freq 167 --placer static`) from a script outside the repository, to read the paths of each step with `scripts/endpoint_paths.py`. On d16bb5b seed 1 missed by 0.013 ns, from the one field start register through 4.89 ns of routing into the player tables.

```
ERROR: Max frequency for clock 'clk_memory': 166.64 MHz (FAIL at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source boundary_TRELLIS_FF_Q.Q
Info: 1.12 ns logic, 4.89 ns routing
```

Commit 4acdeb3 gives each player its own registered copy of the field latch, formed a clock ahead from the same terms, and the scheduler then meets the target on every seed:

| Commit | Change | Fmax, seeds 1 to 4 (MHz) |
|---|---|---|
| 4acdeb3 | Field latch per player | 177.71, 177.27, 174.49, 175.41 |

```
ooc: build/memory/ooc/scheduler/seed1.report.json: clk_memory 177.71 MHz, meets 167 MHz
```

### Field latch decision a clock ahead

Seed 1 of whole-card run H (run record "Whole-card closure runs") missed the memory clock at 119.46 MHz from `mode` through `still_pair`, `advance_end` and `repeat_allowed` into the player tables, nine LUTs. The latch now takes its branch from registered flags (`latch_stop`, `latch_cue`, `latch_still`, `latch_resume`, `latch_play`) and its next mode and clip word from `latch_mode` and `latch_clip`. They are formed in the clock before the latch from the values that the pending command, cue and resume flags will hold in the latch clock, that is with that clock's command and field entry word applied. Only `advance_end` still enters at the latch, as it did before. A simulation check flags a field latch in the clock that forms the decision, which would make the decision stale.

`make memory-test` printed the same 192 result lines before and after the change (every line except the build messages compared with `diff`), and `make memory-lint` is clean. Runs of `make memory-ooc-scheduler`, before on commit d67bbe5 and after with this change:

| Seed | Before (MHz) | After (MHz) |
|---|---|---|
| 1 (committed) | 164.85 | 161.19 |
| 2 | 168.69 | 151.45 |
| 3 | 146.86 | 159.77 |
| 4 | 157.18 | 159.74 |

The scheduler misses 167 MHz out of context on three seeds before the change and on all four after it, so the change does not close the unit alone. After the change every seed is limited by a path from the field latch flag (`field_latched` in nextpnr's names) through six LUTs, beside `advance_end`, into the player tables, with 4.7 to 5.1 ns of routing:

```
ERROR: Max frequency for clock 'clk_memory': 161.19 MHz (FAIL at 167.00 MHz)
Info: 1.48 ns logic, 4.73 ns routing
```

On seed 1 of whole-card run I, with this change, the memory clock reached 129.18 MHz against 119.46 MHz in run H. Its worst paths were not listed by group, so the field latch's place among them was not read.

## Play and loop after a still or a stop

A play or loop that followed a still stepped on from `planned`, which the still had set to the first field of its frame (2j), while the still itself moved `field` between 2j and 2j+1. After a still showing 2j+1 the player therefore scheduled 2j+1 again, on the wrong parity. The FETCH_ONE path skipped a field off parity outside a resume instead of waiting for it, so every later boundary missed its parity as well and the player stayed dark until the clip ended, its state reading play and then stop. A stop after such a still, followed by a play or loop, failed the same way. A loop after an ended play met a second fault. Its wrap found field 0 off parity and forced field N-2 on air whatever its parity, because the wrap rule holds only when field N-1 was on air in the raster field before.

The scheduler now takes the advance from the field last shown (`field`) whenever the player was neither playing nor looping at the boundary (`restarting`, registered from `mode`), and it starts such a play or loop as a resume. A field off parity then waits one field keyed out, and the wrap repeats no field N-2. A clip that was cued and stopped before field 0 went on air has nothing shown (`none_shown`), and its play or loop starts from field 0. A loop that plays on, a cue and a resume after a raster jump are unchanged.

A scratch copy of the scheduler testbench, outside the repository, sampled each player's on-air flag, field and state in every raster field. The clips alternate in parity with field 0 on parity 0. Fields are listed from the boundary that takes the command, and `-` is keyed out.

| Case | Due | Commit b14df77 | Commit 78e6d2e |
|---|---|---|---|
| 8 fields, still showing 3, play | 4 5 6 7 - | - - - - - | 4 5 6 7 - |
| 8 fields, still showing 3, loop | 4 5 6 7 0 | - - - - - 6 (6 on parity 1) | 4 5 6 7 0 |
| 8 fields, still showing 2j, play | 2j+1 to 7, then - | 1 to 7, then - (j = 0) | 3 to 7, then - (j = 1) |
| 8 fields, still showing 2j+1, stop, loop into parity 0 | 2j+2 onward | - - - - (j = 1) | 0 1 2 3 (j = 3) |
| 8 fields, stopped after 3, play into parity 1 | - 4 5 6 | - - - - | - 4 5 6 |
| 2 fields, ended play, loop into parity 1 | - 0 1 0 | 0 (on parity 1) 0 1 0 | - 0 1 0 |
| 3 fields, ended play, loop into parity 1 | - 0 1 2 1 0 | 1 0 1 2 1 0 | - 0 1 2 1 0 |
| 3 fields, cued, stopped before field 0, play into parity 1 | - 0 1 2 - | 1 2 - | - 0 1 2 - |
| 1 field, ended play, loop into parity 1 | - 0 - 0 | - 0 - 0 | - 0 - 0 |

On commit 78e6d2e a raster jump while a restarted play waited for its parity held the player off for 40 lines, and the player then showed the waiting field on its parity.

`make memory-test` printed the same 191 result lines on both commits (compared with `diff`). `make memory-test-faults` caught both scheduler plants, `make memory-four-state` passed, `make memory-path-test` passed 9 of 9, and `make memory-lint` is clean. On commit 78e6d2e the top-level groups `cases_commands` (5 of 5), `cases_rephase`, `rephase_first`, `cases_commit` and `coverage` (25 of 25 together) passed with no known misses. The other groups of `make tbtop-cases` were not run.

Runs of `make memory-ooc-scheduler`:

| Seed | Fmax (MHz), commit b14df77 | Fmax (MHz), commit 78e6d2e |
|---|---|---|
| 1 (committed) | 156.35 | 174.25 |
| 2 | 159.54 | 159.08 |
| 3 | 158.35 | 175.35 |
| 4 | 165.65 | 163.11 |

| Commit | LUT4 | CCU2C | TRELLIS_FF |
|---|---|---|---|
| b14df77 | 3,784 | 1,056 | 2,858 |
| 78e6d2e | 3,854 | 1,056 | 2,866 |

```
ooc: build/memory/ooc/scheduler/seed1.report.json: clk_memory 174.25 MHz, meets 167 MHz
ooc: PASS, 2 of 4 seeds meet 167 MHz
```

A first version decoded `mode` in front of the advance adders, and seed 4 was then limited at 152.16 MHz by `mode` through the select and both carry chains into `advance_end`. The select now takes the registered `restarting` flag, which adds one LUT in front of the adders. Seeds 2 and 4 are limited by the field latch into the player tables and by the picked request into the issue register, as before the change, so the spread between the commits is placement.

## Still after a cued clip's stop

A still that followed a stop taken before a cued clip's field 0 went on air
latched its frame from `field`, which still held the last field of the clip
before, so it showed that clip's frame number from the new clip. The first
mend (commit c4b76cd) set `field` to 0 when a cue took effect. That added a
term to the field's next-state logic behind the field latch flag. The second
(commit ab356ad) leaves `field` alone and forms the still's first field, its
second field and `still_pair` a clock ahead from field 0 while `none_shown` is
set, as the advance already did, so the latch only selects. STATE 31:16
reads 0 while `none_shown` is set. `make memory-lint`, `make memory-test`
(8 benches) and `make memory-test-faults` (6 plants caught) pass on both.

| Seed | Fmax (MHz), commit 78e6d2e | Fmax (MHz), commit c4b76cd | Fmax (MHz), commit ab356ad |
|---|---|---|---|
| 1 (committed) | 174.25 | 163.29 | 173.55 |
| 2 | 159.08 | 153.33 | 170.47 |
| 3 | 175.35 | 144.80 | 168.41 |
| 4 | 163.11 | 166.25 | 158.63 |

| Commit | LUT4 | CCU2C | TRELLIS_FF |
|---|---|---|---|
| c4b76cd | 3,959 | 1,068 | 2,866 |
| ab356ad | 3,888 | 1,056 | 2,926 |

```
ooc: /work/main/build/memory/ooc/scheduler/seed1.report.json: clk_memory 173.55 MHz, meets 167 MHz
ooc: PASS, 3 of 4 seeds meet 167 MHz
```

On commit c4b76cd seed 3 was limited by the field latch flag through six
LUTs into the advance inputs, with 5.43 ns of routing in 6.91 ns. Seed 4 of
commit ab356ad is limited by the same flag through six LUTs into the player
tables (4.83 ns of routing in 6.30 ns), the path that limited seeds 2 and 4
of commit 78e6d2e.

## Failed or not checked

The scheduler meets the 167 MHz out-of-context target on seeds 1 and 3 of commit 78e6d2e and misses it on seeds 2 and 4, at 159.08 and 163.11 MHz. Play and loop after a still, a stop or an ended play were checked only in a scratch testbench outside the repository, because neither the scheduler testbench nor the top-level cases drive them, and the C++ model has no play or loop command after a still. A clip whose fields do not alternate in parity still skips a field off parity while it plays on. A field entry landing in the clock before a field latch would be missed by the advance, as it was before. The LUT budget is exceeded. Full-rate host writes during the worst case are not met with the import DMA's present handshake. No hold analysis was run. The prefetch buffers were synthesized but not placed and routed, and their decode side was not timed at 90 MHz. The runs used 6 or 60 active lines at 59.94 only, so product-size fields and the 50 field rate were not simulated. The testbench drives the raster line in the memory clock domain, so the gray-code crossing of the line number was not exercised with a separate pixel clock.
