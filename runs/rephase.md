# Re-phase runs

These runs fix the resume after a raster jump, flush the lanes at a re-phase, preset the bridge strobes and make the top-level testbench follow every word through a pixel-domain reset. They ran in Verilator 5.046 on the branch that merges the scheduler's timing work, with the top-level testbench at 4 active lines and seed 1.

## Resume after a raster jump

The scheduler resumed a re-phased player at the first boundary at least 40 lines on, but when the field after the abandoned one had the other parity it stepped to a new field at every boundary. A loop that met the wrap then repeated field N-2 on the wrong parity. The hold also ended one line late, because the per-player field latches compare the line count of the line before the boundary. The fix keeps a resuming player on the same field for one more boundary, compares the count one line short, drops field entries that land while the players are held off, and flushes the prefetch buffers and the lanes two lines after the jump.

Scenario 4 of the scheduler bench (`make memory-test`, run `scheduler_rephase`) jumps the raster three times while four players loop a four-field clip:

| Jump | First eligible boundary | Before the fix | After |
|---|---|---|---|
| 24 to 10, field 2 abandoned | line 1, 48 lines on, parity 0 | field 2 again on parity 1 at line 30 | keyed out at line 1, field 3 at line 30 |
| 35 to 18, field 3 abandoned in the blanking | line 1, exactly 40 lines on | held, keyed out | field 0 at line 1 |
| 24 to 18, field 0 abandoned | line 1, exactly 40 lines on, parity 0 | field 2 at line 30 | keyed out at line 1, field 1 at line 30 |

```
tb_scheduler: line 3, waiting 50 lines on for the parity: on air 0, field 2
tb_scheduler: line 32, resumed one field later: on air 1, field 3
tb_scheduler: line 3, resumed 40 lines on: on air 1, field 0
tb_scheduler: player 0 state 2 showed fields 0 1 2 0 1, least slack 10195 clocks
tb_scheduler: PASS
```

The same bench built with the scheduler before the fix reported 80 errors, among them every resume and every missing lane flush. `make memory-lint memory-test` passed with every run.

## Bridge strobes in reset

RD_N, WR_N and OE_N left through output registers and stayed low for the first bridge clock of a bridge or memory reset. Their I/O cell registers now have an asynchronous preset from either reset. The packed ring shows each of the three in its IOLOGIC with `OUTREG.REGSET` SET, `SRMODE` ASYNC and the preset net on LSR, and `make check-ioregs` still passes (171 of 171 SDRAM pins). The testbench checks the bridge bus from the first clock of the reset and queues the first accesses in that clock. The group `resets_first` passed 10 scenarios with no transfer taken in reset.

## Pixel-domain reset at the top level

The harness is now told where the reset cuts the raster and the transmitters, where the link locks and where the raster is re-phased. The first runs showed two things. The reset cuts the output line at the transmitters, which run 27 pixel clocks behind the raster, so the cut output line (33) was one before the raster line (34). The cut then has to be placed as soon as the output line has been built, not when the raster line has. The transmitter also sends one training word 0x33333333 in the clock after the reset, before its 27-word line.

Between the lock and the re-phase the free-running raster shows the input as its background at no known phase, so the active words of that stretch (less than a line and 217 pixel clocks) are left open and the next line check is taken from the words sent.

Run of `build/tbtop/ci/tb_top +seed=1 +verilator+seed+1 +limit_ms=60 +scenarios=resets_mp` on the final tree, compared from before the reset to three fields after the relock without a restart of the scoreboards:

| Link | Wrong words before (3 fields after the relock) | After, 3 fields after the relock | After, reset to the end |
|---|---|---|---|
| Program | 7,682 | 0 | 0 of 633,626 |
| Clean 1 | 0 | 0 | 0 of 633,624 |
| Clean 2 | 7,684 | 0 | 0 of 633,624 |

```
harness: free-running raster from line 1, raster line 34 and output line 33 cut
harness: re-phase from line 51 to line 32
tb_top:   field 1: program 805041 words 0 wrong, clean 805039/805039 words 0/0 wrong, shown 0 0 0 0
tb_top:   through the pixel reset and the re-phase: link 0 bit-exact (0 wrong)     ok
tb_top: reset of the pixel domain passed at 25.004 ms
8 passed, 0 failed
```

The "before" column is the run of the branch's starting tree, which compared only from a field start after the relock. Both cuts were taken on every link, and the line checks after them were predicted, not masked. The pixel-reset line left `tb/top/known_misses.txt`. The same tree passed `resets_first` (10 passed, 0 failed), and the planted fault 3 (idle window of 200 bridge clocks) was still reported at the power-up memory reset.

## Not run or not checked

- The re-phase after a link pull is still not followed word for word. Its comparison restarts at a field start after the relock.
- A re-phase that keeps the line number is not seen by the scheduler, as the specification now says.
- No place and route ran on these changes, so the lane flush and the strobe preset have no routed delay. The flush reuses the buffer and lane reset synchronizers, and the crossing list gained one row for it.
- `make tbtop-test` itself was not run, because it starts eleven simulations at once. Its six groups, three planted faults and two delay seeds were run alone from the same binary, and `tb/top/tally.py` over those logs gave 50 passed and 0 failed with no known miss, every planted fault caught and a program delay spread of 6 ps over three power-ups. Both delay seeds fail the check "left SCLK phase aligned" in their own logs, as they do in other branches' runs of the same seeds, and the tally does not count it.
- `make memory-path-test` (9 passed, 0 failed) needed the bench's new lane flush connection. `make pixel-test` and `make bridge-test` were not run, because none of their sources changed.

## Re-phase points

A re-phase onto the same line cuts the raster line and starts it again from word 0, and the scheduler does not see it. The pixel path keyed every player out from the cut and started reading again at the next first active pixel of a field. When the cut line was itself a field's first active line and a player had already taken its first sample, that next first active pixel was the restarted line's own. The player's lanes were then part way into the field's first row, the head samples did not carry the field's first-sample mark, and all three lanes of every playing player counted an underrun. A player whose window reached the first active pixel in the keyed-out tail of the cut line (a cut within 3p - 1 words after the first active pixel) also started to read there and showed its first samples, against the specification's "Re-phase".

The fix is in `rtl/pixel_path.sv`. The raster restart now travels through each player's window delay, so that no field start is taken in the tail of a cut line. A player that began the first active line before the cut skips the restarted line's field start without an underrun, stays keyed out to the end of the field and drops its lanes' samples up to the next field's mark, which it shows as usual. The cut is forgotten as soon as the player's window leaves the line, so a re-phase onto any other line behaves as before. The first version of the fix kept the cut until the next field start, which would have kept a player keyed out for a whole extra field after a re-phase from a first active line onto the next line. That was found by reading before any run, and the point "next line from the first active line" was added to show it. The specification's "Re-phase" gives the rule and the word after which each player counts as begun.

The new group `rephase_points` (top-level testbench, 4 active lines, seed 1) places each re-phase at a chosen raster line and word by sending line numbers above the frame until the chosen line, as `tb/top/README.md` describes. A first attempt that aimed the return time at a measured lock time missed by up to seven lines, because the time from the return to the receiver's verify state varied between 4.868 and 5.081 ms. The group was run with `tb_top +seed=1 +verilator+seed+1 +limit_ms=160 +scenarios=rephase_points`, built by `make` from the fixed tree in a build folder of its own, (14 passed, 0 failed, 106 ms simulated, 1,561 s of wall time beside two other simulations), and with the same bench built against the pixel path of commit 84ebb18 (the tree before the fix). The run before the last bench change missed the blanking point by one line, because the lock fell in the line before the placed one and the real numbers came back a line late. The bench now waits for the start of that line, and every comparison of the missed run had passed.

| Re-phase | Before the fix | After |
|---|---|---|
| Same line 21, cut after word 1,100 | players 0 to 3 underran at words 281, 284, 287 and 290 of the restarted line, 3 lane underruns each | no underrun, every player keyed out to line 27, all three links exact |
| Same line 21, cut after word 283 | the same underruns, and players 2 and 3 showed 4 samples in the keyed-out tail (4 wrong words on each clean link) | no underrun, players 0 and 1 keyed out to line 27, players 2 and 3 show line 21 again from its start, all three links exact |
| Same line 48, cut after word 1,500 | as at line 21 | no underrun, all three links exact |
| Line 21 on to line 22, cut after word 1,100 | not run | no underrun, every player keyed out to line 27 and shown again from line 48, all three links exact |
| Same line 21, cut after word 150 (blanking) | exact, no underrun | exact, no underrun |
| Same line 22, cut after word 1,000 | exact, no underrun | exact, no underrun |
| Same line 24 (last active), cut after word 1,000 | exact, no underrun | exact, no underrun |
| Line 22 back to line 21, cut after word 1,000 | exact, no underrun | exact, no underrun |
| Line 25 back to line 24, cut after word 700 | exact, no underrun | exact, no underrun |
| Pixel-domain reset, then same line 21, cut after word 1,100 | not run | no underrun, taken for a line step, every player keyed out to line 27, all three links exact through both cuts |

```
harness: re-phase from line 21 position 1100 to line 21, a line step, players 0xf keyed out to the end of the field
tb_top:   player 0 underran at line 21, position 281
tb_top:   same line, first active line: player 0 underruns 3               FAILED
harness: link 1 word 609680: got 0x1e08c05a, expected 0x80080040
```

After the fix:

```
tb_top:   same line, first active line: re-phase from line 21 after word 1100 onto line 21     ok
tb_top:   same line, first active line: link 1 bit-exact from the pull on, 663323 words (0 wrong, 0 unknown)     ok
tb_top:   same line, first active line: player 0 underruns 0                   ok
14 passed, 0 failed
```

Before the fix the links at word 1,100 still compared exact, because the testbench keys an underrun player out of the model and leaves the underrun line out of the comparison. The underrun counts are the check that fails there. Every placed re-phase came exactly at its chosen line and word. The program's active words from the lock to the re-phase are left open (up to 8,901 words a point), and no word of the clean links was left open. `LEAST_SLACK` stayed at 32,767 for players 0 to 2, and the raw player 3 read 6,956 to 7,022 memory clocks, and 1,479 after the longer outage of the point that goes one line on. At 4 active lines the figure shows only that no row landed late.

The last point answers whether the model takes every re-phase after a pixel-domain reset for a jump. The input was moved 29.4 lines against the raster that restarted from line 1, and the relock then re-phased from line 21 after word 1,100 onto line 21. The harness took it for a line step, kept the players' fields and keyed out the four players that had begun the line, and every word of the three links from before the reset to three fields after the re-phase was exact (843,627 program words, 2 cuts). It ran alone with `+points=10:10` in 19.6 ms of simulated time (269 s), and again as the last point of the whole group.

```
harness: free-running raster from line 1, raster line 29 and output line 29 cut
harness: re-phase from line 21 position 1100 to line 21, a line step, players 0xf keyed out to the end of the field
tb_top: re-phase same line after a pixel reset, first active line passed at 19.564 ms
```

The planted fault 51 lets the model's players read the cut first active line again. It was caught by the first point in 20 ms of simulated time (`+plant=51 +limit_ms=20`, 254 s), on the final bench as before it:

```
harness: planted fault 51, no player keyed out after the cut first active line
tb_top:   same line, first active line: link 1 bit-exact (3862 wrong)      FAILED
```

Every unit of `make pixel-ooc` was run again on the fixed tree, and the pixel path of commit 84ebb18 was placed and routed alone with the same script and seed as the baseline.

| pixel_path, seed 1 | LUT4 | FF | Pixel clock (MHz) | Memory clock (MHz) |
|---|---|---|---|---|
| Before the fix | 4,829 | 6,136 | 125.1 | 171.2 |
| After | 4,849 | 6,156 | 114.7 | 156.3 |

The targets are 100 and 125 MHz. The memory side is unchanged in logic, so its drop is placement. The keyer layer is not affected (687 LUT4, 773 FF, 6 MULT18X18D, 182.8 MHz). `make pixel-test` passed 366 checks with 0 failed (test_pixel_path 100 passed), but its pixel path test restarts the raster only in the horizontal blanking, so it does not reach the new logic.

The CI targets that the change touches were run on the fixed tree. The groups of `make tbtop-cases` (with `rephase_first`) and of `make tbtop-test` were started by a script with their make targets' arguments, two or three at a time to keep within the machine's share, and each set was tallied with `tb/top/tally.py` as its target does. They ran on the bench of commit d776570, which differs from the final bench only in `tb/top/scenarios_rephase.svh`.

| Run | Result |
|---|---|
| Groups of `make tbtop-cases` (nine, `rephase_first` among them) | 58 passed, 0 failed, no listed miss. `rephase_first` took 243 s, the longest group (`chroma`) 435 s |
| Groups, planted faults and delay seeds of `make tbtop-test` | 56 passed, 0 failed, no listed miss, seven planted faults caught, program delay spread 18 ps over three power-ups |
| `make pixel-test` | 366 passed, 0 failed |

### Not run or not checked

- `make tbtop-test` and `make tbtop-cases` were not run as make targets, because the first starts fifteen simulations at once. `make tbtop-cases-full` was not run, apart from its new group and plant 51.
- The pixel path's unit test restarts the raster only in the horizontal blanking, so the new logic is tested only at the top level, at 4 active lines, on seed 1 and at 59.94. No re-phase was placed at 50 fields or at 540 lines.
- The placement holds back the first line check after the lock with line numbers above the frame, so the stretch from the lock to the re-phase is longer than the specification's "less than a line and 217 pixel clocks", and the program's active words are open over it. The cut within 3p - 1 words of the first active pixel was placed only at word 283.
- The pixel path was placed and routed alone on seed 1 only, and the whole card was not placed and routed with the fix.

