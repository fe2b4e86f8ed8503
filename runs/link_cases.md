# Link limit case runs

Four behaviours of the card were not reached by any top-level group: a host word with one byte enable low, the SCLK aligner's slip, a fault on one data pair of the mixer link, and the ends of the genlock pull range. The bridge chip model, the mixer link source and the VCXO model gained the means to cause each of them (`send_partial`, `slip_bits`, `broken`, `extra_ppm`, `pull_ppm`), each off by default, and the cases were added in `tb/top/scenarios_links.svh`. The partial words run in the CI group `cases_protocol`, and the groups `links_aligner`, `links_pairs` and `links_range` run in `make tbtop-cases-full`. All runs below are on the CI build (4 active lines, bit-level link), seed 1. The link groups and plants ran on the testbench of commit 85e7d0d and `cases_protocol` on that of commit 7946928, whose partial-word cases are the same. Later commits changed only comments, log text and the list of misses.

## Partial words and the aligner

The specification called a partial word malformed but did not say what happens to the register write or the memory words around it. It now gives the outcome that the decoder already had: the register write is not performed, the memory words completed before the partial word are written and counted, and the decoder drops words up to the next resynchronization, in which a partial 0xF5A5 or 0xC3C3 does not count. All four partial-word cases passed in `cases_protocol`, which ended at 20.4 ms of simulated time instead of 19.6 ms.

```
tb_top:   register write with a partial word not performed (0x00000078, was 0x00000078)     ok
tb_top:   memory write cut at the partial word: 2 words taken                  ok
tb_top:   the two words before the partial word written, none after (6 of 6, 0)     ok
tb_top:   partial 0xF5A5 does not end a discard (0x00000078)                   ok
```

Holding the left divider for one ECLK after the lock makes the aligner slip it back with one ALIGNWD pulse, 29.7 us later. The receiver loses its lock while the SCLK is off and locks again 5.45 ms later, and the program delay after the relock is that of the first lock within 26 ps (3,460,377 ps before and 3,460,403 ps after, the middle of each frame's range).

## Faults on one data pair

A data pair one bit late was expected to fail training, because the receiver budget gives a usable skew of -0.75 to +0.84 ns. The sweep instead found the training bytes whole a bit lower in the pair's DELAYF. The card locked 4.97 ms after the slip, with pair 3 moved from tap 48 to tap 13 on the part of its eye that lies above tap 0, and every word of the two compared fields was exact with the slip in place. Putting the pair back cost another relock of 4.75 ms. The genlock guide now describes this, and notes that the margin is smaller than the budget derives. A pair one bit early and a broken pair with the clock pair running fail every training attempt and set STATUS bit 4, and the card locked 1.61 ms and 1.55 ms after the pair was whole again.

A slip of data pair 2 leaves the timing words whole in the vertical blanking lines. The receiver kept its lock and put the damaged background on air. In an earlier run of the same case it lost the lock 1.6 ms after the slip, which the timing words alone can cause only when three EAVs in a row fail. The line checks fail in every line, but `link_rx` only pulses `crc_error`, and nothing counts it. The genlock guide now counts a line with a failed line check as a bad line. The RTL does not, so the case is a listed miss, and the rest of it is not run while the miss stands.

## Pull range

The VCXO model pulls ±100 ppm, twice the ±50 ppm that the steering budget assumes and that the loop gains are set for, so `links_range` narrows it to ±50 ppm. At +45 and -45 ppm from the VCXO centre (plus the mixer's own ±3 ppm) the card locked at both rates and both fields after each lock were exact. Beyond the pull, at ±56 ppm, the steering word stopped at its limit, the outputs kept their raster within the pull, and the card never locked, as expected. It also never told the host: `link_rx` waits in its pull-in state for phase lock with no time limit, so no attempt ever fails and STATUS bit 4 stays clear. The specification now says that a pull-in counts as a failed attempt after 4 ms, which finding R3 of "Design review" asks for (the host is told), and the four checks are listed misses.

```
tb_top:   VCXO 62.00 ppm, steering 65535, STATUS 0x00000306
tb_top:   no lock beyond the pull range                                        ok
tb_top:   training failed reported beyond the pull range (STATUS 0x00000306) FAILED
```

| Case | Rate | Lock after the change | Steering | Compared |
|---|---|---|---|---|
| +45 ppm | 59.94 | 7.16 ms | 60,096 | exact |
| +56 ppm, then -45 ppm | 59.94 | 17.01 ms after the return | | exact |
| -56 ppm, then centre | 59.94 | 7.20 ms, lost 2.22 ms later | | 15,368 words wrong on the program |
| -45 ppm | 50 | 8.39 ms | 1,346 | exact |
| -56 ppm, then +45 ppm | 50 | 11.49 ms after the return | | exact |

The return from the lower limit to the VCXO centre at 59.94 locked after 7.20 ms and lost the lock 2.22 ms later, so the receiver relocked during the comparison and the program showed black background for two fields. The group's log of genlock shows why. Genlock reported phase lock while its integral was still settling from the limit, and the error then passed the 32 taps at which the lock is dropped.

```
tb_top:   genlock phase locked at 69.085 ms, error 1 taps, steering 31368
tb_top:   receiver locked at 71.390 ms
tb_top:   genlock phase unlocked at 73.614 ms, error -15 taps, steering 34504
tb_top:   genlock phase locked at 85.184 ms, error -1 taps, steering 32648
```

The returns from a limit are the largest pull-in steps of the group (50 to 95 ppm against the 45 ppm of the loop's pull-in figure). The lock test of 8 taps for 0.22 ms does not show that the frequency has settled, and this return is listed as a miss.

## Tally

`tb/top/tally.py` over the logs of `cases_protocol`, `links_aligner`, `links_pairs` and `links_range` gave 29 passed and 0 failed with 5 known misses. The groups took 14, 75 and 169 ms of simulated time (212, 1,182 and 2,862 s) with three simulations sharing a loaded machine.

`make tbtop-cases TBTOP_CASES_JOBS=3` at commit c961285, with the partial words in `cases_protocol`, gave 43 passed and 0 failed with no listed miss, in 893 s of runs (`cases_protocol` 371 s).

## Planted faults

| Plant | Fault | Caught by |
|---|---|---|
| 41 | Partial words sent whole | cases_protocol: register write with a partial word not performed (0x00000123) |
| 42 | Pair 3 left slipped | links_pairs: pair 3 back in place, link lost and holdover |
| 43 | Pair 0 never broken | links_pairs: pair 0 broken, link lost and holdover |
| 44 | VCXO pull of ±40 ppm | links_range: locked after the return at +45 ppm |
| 45 | Left divider not moved | links_aligner: aligner slipped CLKDIVF once (0) |

## Not run or not checked

`make tbtop-cases-full` was not run as a whole, because its other groups take several hours on the shared machine. The three link groups and the plants were run alone from the same binary with the target's arguments, and `tb/top/tally.py` was run over their logs. The fast build was not run with the new source faults. The header search with pair 3 one bit off, which the early slip relies on, was seen to decide the rate but was not checked apart.

## Receiver fixes

Two of the misses above were faults of `link_rx`, and both are fixed in the receiver alone. In the locked state a line now counts as bad when its EAV, line number, SAV or line check fails, so a fault that spares the timing words still ends the lock three lines later. The pull-in state loads the retry counter on entry, and a pull-in that has not reached phase lock 4 ms later is a failed training attempt. It sets STATUS bit 4 and goes through the retry wait, which at once decides the rate again with genlock on holdover and then pulls in once more. A link beyond the VCXO pull is therefore retried about every 4.9 ms, and a link that comes back inside the pull is taken by the next attempt. Genlock is unchanged, and `crc_error` and `parity_error` still reach no register.

The link unit bench gained two cases, seen to fail on the receiver of commit 85bc91e and to pass on the fixed one. `pair_slip` delays pair 2 by one bit in a link whose active words have bit 23 clear, so that every timing word stays whole. `beyond_pull` holds the link at -56 and then +56 ppm for 12 ms each and returns it to the centre after each.

```
    lock kept 12.00 lines after the slip, 0 timing errors, 11 line check errors
    slipped pair ends the lock within a partial line and three more FAILED
    training failed not reported 12.00 ms after the move, steering 0
    failed pull-in reported within qualify, rate and 4 ms      FAILED
```

| Unit case | Receiver of 85bc91e | Fixed receiver |
|---|---|---|
| pair_slip: loss after the slip | kept over 12 lines | 4.00 lines |
| pair_slip: relock with the slip in place | not reached | 4.34 ms, pair 2 at tap 7 |
| beyond_pull: training failed at -56 ppm | never | 6.01 ms after the move |
| beyond_pull: pull-in attempts in 12 ms | 0 | 3 |
| beyond_pull: lock after the return from -56 ppm | 12.25 ms | 5.93 ms |
| beyond_pull: lock after the return from +56 ppm | 6.41 ms | 6.05 ms |

Every other unit case gave the same figures as before (lock 6.70 ms, relock 5.76 ms, clock before data 6.01 ms and 2.67 ms, rate change 7.08 ms and 6.91 ms). `make link-test link-test-planted link-lint clock-skew-test` passed.

At the top level, on the CI build of the fixed receiver, seed 1, the slip of pair 2 now ends the lock, and the rest of the case runs. The card lost the lock, relocked 5.56 ms after the slip with pair 2 moved from tap 42 to tap 8, compared two fields exact, and relocked once more when the pair was put back. `links_pairs` gave 8 passed and 0 failed.

```
tb_top:   pair 2 late by a bit: link lost and holdover (STATUS 0x0000030e)     ok
tb_top:   pair 2 late by a bit: locked 5.56 ms after the change (STATUS 0x00000707)     ok
tb_top:   pair 2 late by a bit: link 0 bit-exact (0 wrong)                     ok
tb_top:   training failed reported beyond the pull range (STATUS 0x00000316)     ok
```

In `links_range` every beyond-the-pull case now reports the failed attempts with STATUS bit 4, and the outputs stay inside the pull. The return from the upper limit to -45 ppm locked after 10.77 ms instead of 17.01 ms, because the attempt no longer waits in pull-in for the integral to come back from the limit. The change to 50 fields no longer meets a receiver that is still relocking, and it passed. The group gave 11 passed and 1 failed, and the two failed checks are those of the return from the lower limit below.

| Case | Rate | Lock before the fix | Lock with the fix | Compared |
|---|---|---|---|---|
| +45 ppm | 59.94 | 7.16 ms | 7.16 ms | exact |
| +56 ppm, then -45 ppm | 59.94 | 17.01 ms after the return | 10.77 ms after the return | exact |
| -56 ppm, then centre | 59.94 | 7.20 ms, lost 2.22 ms later | 7.36 ms, lost 2.22 ms later | 15,153 words wrong on the program |
| Rate change to 50 | 50 | still relocking at the change (miss) | 12.70 ms | exact |
| -45 ppm | 50 | 8.39 ms | 11.59 ms | exact |
| -56 ppm, then +45 ppm | 50 | 11.49 ms after the return | 11.59 ms after the return | exact |
| +56 ppm, then centre | 50 | not recorded | 8.28 ms after the return | exact |
| Rate change to 59.94 | 59.94 | not recorded | 7.28 ms | exact |

The lock at -45 ppm at 50 took 3.2 ms longer than before. That fits a first pull-in that ran past the 4 ms limit and a second attempt that locked, but the run logs no receiver state, so this is not shown. The 2.9 ms pull-in figure of the genlock guide comes from a model at 45 ppm, and the top-level VCXO starts such a step from further away, so the 4 ms limit may be short for the largest steps inside the pull. Every lock stayed within two fields.

`tb/top/tally.py` over `links_pairs` and `links_range` gave 19 passed and 0 failed with 2 known misses. The groups ran from one CI build with the arguments of `make tbtop-cases-full` and took 72 and 162 ms of simulated time.

## Loss after the return from the lower limit

The return from the lower steering limit to the VCXO centre at 59.94 still loses the lock, with the fixed receiver too. Genlock reported phase lock 62.967 ms into the run, the receiver locked 7.36 ms after the return, and it lost the lock 2.22 ms later.

```
tb_top:   genlock phase locked at 62.967 ms, error 1 taps, steering 31816
tb_top:   receiver locked at 65.280 ms
tb_top:   receiver lost at 67.504 ms
tb_top:   genlock phase unlocked at 67.504 ms, error -13 taps, steering 34148
harness: link 0 word 44280: got 0x3c14ce2b, expected 0xbc14be03
```

The log does not support the earlier reading that the error passed 32 taps. At the loss the error was -13 taps, and the steering (34,148) matches a settled integral near 32,650 plus the proportional term of -13 taps. The first wrong words of the comparison differ from the expected ones only in bits 15:0 and in their parity. That points to data pairs 0 and 1 sampled wrongly while the receiver was still locked, not to the black of a lost link. The likely cause is that the data delays were swept while the clock phase still moved after the large pull-in step, so the pairs were parked off the centres of their eyes, and the later wander of the clock phase (the mixer drifts ±3 ppm over 3 ms) took pairs 0 and 1 out of their eyes. The line checks then failed and the receiver declared the data lost. This was not confirmed with a trace of the data taps, and no change to the lock qualification was tried, because a test of it needs the whole `links_range` group again. The miss stays listed with this cause.

The receiver was placed and routed alone as `make link-ooc` does it (seed 1, 200 MHz target), before and after the fixes. It grows by 27 LUTs and one flip-flop and stays at the 180 MHz that the README lists as short of its target.

| `link_rx` out of context | Commit 85bc91e | Fixed receiver |
|---|---|---|
| TRELLIS_COMB | 2,514 | 2,541 |
| TRELLIS_FF | 1,171 | 1,172 |
| Pixel clock | 180.05 MHz | 179.21 MHz |

### Not run or not checked

The CI groups, the two delay seeds, the three CI plants and the CI case groups were run one at a time from the same CI build with the arguments of `make tbtop-test` and `make tbtop-cases`, three at once, and `tb/top/tally.py` was run over their logs as the targets run it. The targets themselves were not run.

| Groups | Tally |
|---|---|
| play, resets_bd, resets_mp, resets_first, link, cueloop, delay seeds 2 and 3, plants scoreboard, memory and resetport | 50 passed, 0 failed, every plant caught, program delay spread 18 ps |
| cases_commands, cases_faults, cases_protocol, cases_rephase, cases_commit, cases_unsupported, coverage | 43 passed, 0 failed |
| links_pairs, links_range | 19 passed, 0 failed, 2 known misses |
| Link plants 42 and 44 | both caught (pair 3 back in place: link lost and holdover, locked after the return at +45 ppm) |

The other groups of `make tbtop-cases-full` (`cases_rephase_2` to `_4`, `cases_rate` and `links_aligner`) and the link plants 41, 43 and 45 were not run. The whole card was not synthesized or placed with the fixes.

## Delay line model and the loss after the return

The loss after the return from the lower steering limit came from the testbench's DELAYF model, not from the receiver or genlock. The group was run again with `+genlock_trace=50` on the bench of commit 9255683 (seed 1, CI build), which logs the receiver's state changes, the sweep's passing steps and the parked taps. It repeated the earlier run to the clock: locked 65.280 ms into the run, lost at 67.504 ms, 15,153 program words wrong. On all four data pairs the passing steps ended at step 33 (tap 66), whatever the pair's skew, and the pairs were parked in the lower part of their eyes.

```
tb_top:   trace pair 0 passing steps 0000000000000000000000000000001111111111111111111111110000000000
tb_top:   trace pair 1 passing steps 0000000000000000000000000000001111111111111111100000000000000000
tb_top:   trace parked at taps 43 50 39 46
tb_top:   trace 65.280 ms receiver locked, error -6 taps, VCXO 14.579 ppm, mixer 13.826 ppm
tb_top:   trace 67.415 ms line check error, error -13 taps
tb_top:   trace 67.504 ms receiver lost, error -14 taps, VCXO 13.936 ppm, mixer 14.279 ppm
```

The model delayed its output with `always @(A) Z <= #(delay) A`. Verilator 5.046 runs that delay as a wait inside the always block, so an edge that arrives within the delay of the one before is lost or moved. At tap 72 a single run of the old model put the first output edge 3,484 ps after its input edge instead of 1,800 ps. Above 67 taps (1,675 ps against a bit of 1,684 ps) every single-bit pulse was damaged, and the training byte 0x55 failed at once. `make tbtop-links` had left the taps above 63 out for this reason, so no check covered them.

Every data eye of the CI build therefore ended at tap 67, and the sweep parked each pair in the middle of the part below it. With the model fixed, the same lock of the same run parks the pairs at taps 64, 76, 55 and 70, which is 15 to 26 taps higher. The mixer's clock wanders 3 ppm either way in a sine of 3 ms, and genlock follows it with an error of up to 16 taps either way (the trace shows -17 to +15 taps). Because the data pairs are sampled on the local clock, the error moves every pair's sampling point by the same number of taps. Pair 1, parked at tap 50, left its eye when the error fell below about -12 taps. The same loss happened after the first lock of the group, 7.504 ms into the run, where the next case hid it. It does not depend on the return from the limit. The quiet spell that genlock needs for phase lock comes only near the zero crossings of the wander's error, and at seed 1 both locks came at the crossing that swings the error to -13 taps about 2.2 ms later (they are exactly 60 ms, twenty periods, apart).

The model now delays each edge in a process of its own and never lets an edge overtake one that is still in the line, so the output ends at the input's level after LOADN shortens the delay. `make tbtop-links` now sweeps taps 0 to 127. The old model gives 17,484 of 28,865 words wrong there and the new one none, and the three planted faults of the check are still caught. The fast build is not affected, because its DELAYF passes its input straight through and the link source samples each pair at the delayed time. Neither the receiver nor genlock was changed.

`links_range` and `links_pairs` were run again on the bench of commit ad4f7c9 with the fixed model, with the arguments of `make tbtop-cases-full` (seed 1, CI build). `links_range` gave 12 passed and 0 failed, and its two listed misses are gone. The return from the lower limit locked after 7.36 ms as before and held its lock through both compared fields.

| Case | Rate | Lock, bench of 84ebb18 | Lock, delay line fixed | Compared |
|---|---|---|---|---|
| +45 ppm | 59.94 | 7.16 ms | 7.10 ms | exact |
| +56 ppm, then -45 ppm | 59.94 | 10.77 ms after the return | 10.77 ms after the return | exact |
| -56 ppm, then centre | 59.94 | 7.36 ms, lost 2.22 ms later | 7.36 ms, held | 15,153 words wrong before, exact now |
| Rate change to 50 | 50 | 12.70 ms | 8.07 ms | exact |
| -45 ppm | 50 | 11.59 ms | 7.92 ms | exact |
| -56 ppm, then +45 ppm | 50 | 11.59 ms after the return | 12.95 ms after the return | exact |
| +56 ppm, then centre | 50 | 8.28 ms after the return | 8.96 ms after the return | exact |
| Rate change to 59.94 | 59.94 | 7.28 ms | 6.93 ms | exact |

The two locks at 50 fields that took about 4 ms longer than the others before the fix now take 8 ms, which fits a first attempt that used to fail on a cut eye. The return from the upper limit to +45 ppm at 50 now takes 12.95 ms, 0.92 ms more than the 12.03 ms of qualifying, training and one line, though well inside two fields (40 ms). The run logs no receiver state, so whether a first pull-in ran out at 4 ms there was not traced.

The fixed model also shows a fault that the cut eyes hid. A pair one bit early has its eye from about tap 99 to tap 166, and the sweep now finds its part below tap 127. The receiver takes any passing run of 4 steps, so in `links_pairs` pair 3 parked at tap 112 (in a traced run) and the card locked while the pair slipped, where the genlock guide requires it to fail training because the eye's centre lies outside the usable skew. When the pair came back, the card kept that lock for three lines, lost it during the comparison and relocked. The two checks of the slip and the three of the comparison after the return are listed as misses. The late slips of pairs 3 and 2 still relock on the part of their eyes above tap 0 (pair 3 at tap 13), as the guide describes, although the interface guide's usable skew excludes them too. The broken pair case now waits for a lock before it breaks pair 0, because it started inside the relock left by the early slip and failed its loss check. `links_pairs` gave 7 passed and 1 failed, and the one failed case is made only of listed misses.

The unit bench's delay model never cut the eyes, and its new test `wander_return` gives the mixer's clock the same wander. Six returns from -56 ppm to the centre at different phases of the wander locked after 5.49 to 7.24 ms and held for 10 ms with every word exact, on the receiver and genlock of commit 84ebb18. With a wander of 9 ppm in a copy of the test, no lock was reached.

## Relock after a long pull

The acceptance run 14 relocked 22.10 ms after its return at a random phase, against 4.6 to 8.3 ms in the short runs. The card did not spend that time. The mixer model moves its timeline at a return by delaying its next word (`jump_ps`), and the acceptance scenario sets the move in the same instant as it connects the link again. The source then sends nothing, the clock pair included, until its moved timeline reaches that word. Run 14 moved the timeline by 588 lines and 309 pixels of a full field (17.44 ms), and its log shows the mixer's input line standing still for 16 ms after the return.

```
tb_top:   returned 48.67 ms after the pull, moved by 588 lines and 309.0 pixels
tb_top: 1621.0 ms, input line 626, VCXO 8.48 ppm
tb_top: 1637.0 ms, input line 626, VCXO 8.51 ppm
tb_top: 1638.0 ms, input line 640, VCXO 8.52 ppm
tb_top:   relocked 22.10 ms after the return                                   ok
```

The card therefore relocked 4.66 ms after the link's first edges. A pull of the same length at 4 active lines, with the link group's second pull set to 1,639 lines (`+pull_lines=1639`, bench of commit 9255683, seed 1, traced), returned with a move of 2 lines and 162 pixels and relocked 4.69 ms after the return, with every word of the three links as predicted. The table gives where that time went. The held VCXO was 1.4 ppm from the mixer's mean, so the pull-in was short, and no attempt failed.

| Step | Ends after the return | Length |
|---|---|---|
| Mixer silent on its moved timeline | 0.07 ms | 0.07 ms |
| Qualify, with the rate window beside it | 2.07 ms | 2.00 ms |
| Pull-in | 2.39 ms | 0.32 ms |
| Sweep | 4.54 ms | 2.14 ms |
| Park and verify, then re-phase at the lock | 4.69 ms | 0.16 ms |

The new group `links_jump` repeats run 14's move at 4 active lines (bench of commit ad4f7c9, seed 1, traced). Its link was pulled for 1,639 lines and returned with the timeline moved by 17.44 ms. The clock pair came back 17.45 ms after the return, and the card locked 22.61 ms after the return, which is 5.16 ms after the clock pair, with a pull-in of 0.86 ms and every word of two fields as predicted. The group gave 5 passed and 0 failed in 917 s.

```
tb_top:   clock pair back 17.45 ms after the return
tb_top:   long pull: locked 22.61 ms after the change (STATUS 0x00000707)      ok
tb_top:   locked 5.16 ms after the clock pair came back (2 ms qualify, 10 ms and a line)     ok
```

A relock can pass two fields only through the mixer model. After the clock pair returns, the card needs at most 2 ms to qualify, a pull-in of up to 4 ms, a sweep of 2.5 ms, the verify lines and one line, which is under 9 ms with the rate window beside the qualifying time. A failed attempt adds at most about 5 ms (the retry interval and a new rate decision), so about five failed attempts in a row would be needed, and no run has shown one. A move of the mixer's timeline, however, can reach 33.36 ms at full size (1,124 lines and 2,199 pixels). Every move above about 28.7 ms (about 970 lines) takes the relock timed from the return past 33.4 ms, so the acceptance run's check of the re-phase within two fields would fail for about one return in seven. At 4 active lines the move stays under 1.6 ms. The case groups' re-phase returns set the move six lines before they connect the link, so the silence falls inside the pull. The acceptance scenario was not changed. It can do the same, because its pull lasts at least a frame and so longer than any move, or time the relock from the clock pair's return.

### Runs of this change

Every run below used the CI build of commit ad4f7c9 (4 active lines, bit-level link, seed 1 unless named), with the arguments of the make targets, and `tb/top/tally.py` was run over the logs as the targets run it. At most three simulations ran at once on a machine shared with a release build, so the targets themselves, which start more runs at once, were not run.

| Groups | Tally |
|---|---|
| play, resets_bd, resets_mp, resets_first, link, cueloop, delay seeds 2 and 3, plants scoreboard, memory, resetport, holdover, flush, spacing and queue | 56 passed, 0 failed, every plant caught, program delay spread 18 ps |
| chroma, cases_commands, cases_faults, cases_protocol, cases_rephase, cases_commit, cases_unsupported, coverage | 53 passed, 0 failed |
| links_aligner, links_pairs, links_range, links_jump | 31 passed, 0 failed, 5 known misses |
| Link plants 42 to 45 | each caught by its named check |
| `make link-test link-test-planted link-lint clock-skew-test` | 14 passed, both planted faults caught, lint clean, every clock-skew case as expected |
| `tb_link_models` built from the same sources as `make tbtop-links` | 3 passed, planted faults 1 to 3 caught |

Plant 43 is caught again only because the broken-pair case now starts from a lock. Without that wait its check failed in the unplanted run as well.

### Not run or not checked

The groups `cases_rephase_2` to `_4`, `cases_rate` and `chroma_links`, link plant 41 and the case plants 11, 12 and 21 were not run. The fast builds and the acceptance run were not run, because their DELAYF passes its input through and was not changed. `make link-ooc` was not run, because no RTL was changed. The parked taps quoted above come from traced runs of the first version of the fixed model, which lacked the rule that keeps edges in order; that rule acts only when LOADN shortens the delay, not in a sweep, and the untraced runs of the final model gave the same lock times and failed checks. How a real DELAYF behaves for edges in flight at a LOADN was not checked.

## Training outside the usable skew

With every edge through the delay line, a data pair one bit early trained on the part of its eye below the last step and locked, and a pair one bit late locked on the part above tap 0. The receiver took any passing run of 4 steps wherever it lay, so `links_pairs` parked pair 3 at tap 13 while it was a bit late and the early slip locked instead of failing (five listed misses).

The clock pair's edge is held at tap 97 and a data pair changes its bits with it, so a pair in step with the clock pair is centred half a bit lower, at about tap 64. The unit bench confirms it: pairs at -700 and +700 ps park at taps 92 and 38. The receiver now fails an attempt, exactly as for a pair without an eye, when a pair's longest passing run starts at step 0 or ends at step 63, or when its parked tap lies outside taps 30 to 97 (`CLOCK_TAP - TAPS_PER_BIT` to `CLOCK_TAP`). A clean eye can be a whole bit wide, and such an eye stays clear of both ends of the delay line only from -0.71 to +0.76 ns. The usable skew in the interface guide's receiver budget is therefore now -0.70 to +0.70 ns, where it was -0.75 to +0.84 ns, a range that assumed the in-step centre at tap 97. The rule is given in the genlock guide ("Data pair training").

The new unit test `usable_skew` locks with pairs 0 and 1 at -700 ps and pairs 2 and 3 at +700 ps, with and without 400 ps of jitter on the data pairs, and expects four cases outside to fail every attempt. On the receiver of commit e93c86b all four locked (`usable_skew FAILED`), and `pair_slip`, which now expects the late pair to fail until it is back, failed too. A copy of the test swept one pair from 700 to 900 ps either way in steps of 25 ps. Early pairs locked up to -750 ps (the last after one failed attempt) and failed from -775 ps on the run that reached step 63. Late pairs locked up to +875 ps and failed at +900 ps on the centre rule (tap 29). The bench's eye is a bit narrower than a clean one, so both figures lie outside the usable skew.

```
link: usable_skew
    pairs 0 and 1 at -700 ps, 2 and 3 at +700 ps
      lock reached after 6.14 ms, taps 92 92 38 38
    pair 3 early by a bit
      4 training attempts in 20 ms, no lock, last taps 58 72 50 114
    pair 2 at +1,000 ps with a narrow eye
      4 training attempts in 20 ms, no lock, last taps 59 71 23 65
```

At the top level both late slips now run like the early one: 8 ms with the pair slipped, no lock, STATUS bit 4 set, then a lock and two compared fields after the pair is back. Plant 42 leaves pair 3 slipped when it should be put back, so the relock after the late slip is the check that must fail.

| `links_pairs` case, seed 1 | Commit e93c86b | This change |
|---|---|---|
| Pair 3 a bit late | Relocked with the slip after 4.97 ms, pair at tap 13 | No lock for 8 ms, training failed |
| Pair 3 back in place | Relocked after 4.75 ms | Locked 5.35 ms after the return |
| Pair 3 a bit early | Locked on the partial eye (tap 112), 5 misses | No lock for 8 ms, training failed |
| Pair 3 back in place | Lock lost in the comparison, 15,368 words wrong | Locked after 1.55 ms, exact |
| Pair 0 broken, then back | Locked 1.53 ms after the return | Locked 1.65 ms after the return |
| Pair 2 a bit late | Relocked with the slip after 5.56 ms, pair at tap 8 | No lock for 8 ms, training failed |
| Pair 2 back in place | Relocked after 5.40 ms | Locked 1.61 ms after the return |
| Group | 7 passed, 1 failed (5 known misses) | 8 passed, 0 failed |

The five miss lines are removed. The receiver alone, placed and routed as `make link-ooc LINK_OOC_UNITS=link_rx:200` does it (seed 1), grows by 131 LUTs and 4 flip-flops for the four range and end checks. Its pixel clock still misses the 200 MHz target, as the README lists.

| `link_rx` out of context | Commit e93c86b | This change |
|---|---|---|
| TRELLIS_COMB | 2,541 | 2,672 |
| TRELLIS_FF | 1,172 | 1,176 |
| Pixel clock | 179.21 MHz | 184.91 MHz |

## Relock timed from the link's return

The acceptance scenario and the CI group `link` now set the mixer's timeline move when they pull the link, as the case groups' re-phase returns do, and return the link only after the moved timeline's silence has passed and one more line. The relock is then timed from the link's first edges. In the group `link` (seed 1, CI build) the random-phase return moved the timeline by 21 lines and 537 pixels and relocked 4.92 ms after the return, where the bench of commit e93c86b moved it by 44 lines and 230 pixels and relocked 5.96 ms after the return, silence included. A cut-down acceptance on the fast build at 4 active lines (`+scenarios=acceptance +preload +clip_fields=2 +noise_fields=2 +acceptance_fields=15 +limit_ms=120`, seed 1) gave 11 passed and 0 failed, with its random-phase return moved by 30 lines and 633 pixels and relocked 5.49 ms after the return.

```
tb_top: link pull for 71 lines, returned at a random phase
tb_top:   returned 2.17 ms after the pull, moved by 30 lines and 633.0 pixels
tb_top:   relocked 5.49 ms after the return                                    ok
tb_top:   raster re-phased 5.49 ms after the return (two product fields, 33.4 ms)     ok
```

### Runs of this change

The unit targets ran on commit 9dd819b and every top-level run on the CI build and the fast build of the sources of commit 29b908d before its last edit, which changed only the log line that gives a slipped pair's delay tap (seed 1 unless named). The groups were started one by one with the arguments of the make targets, at most four at once on a machine shared with other runs, and `tb/top/tally.py` was run over their logs as the targets run it. The targets `tbtop-test`, `tbtop-cases` and `tbtop-cases-full` themselves were not run.

| Groups | Tally |
|---|---|
| `make link-test link-test-planted link-lint clock-skew-test` | 15 passed, both planted faults caught, lint clean, every clock-skew case as expected |
| play, resets_bd, resets_mp, resets_first, link, cueloop, delay seeds 2 and 3, plants scoreboard, memory, resetport, holdover, flush, spacing and queue | 56 passed, 0 failed, every plant caught, program delay spread 18 ps |
| chroma, cases_commands, cases_faults, cases_protocol, cases_rephase, cases_commit, cases_unsupported, coverage | 53 passed, 0 failed |
| links_aligner, links_pairs, links_range, links_jump | 32 passed, 0 failed, no known misses |
| Link plants 42 to 45 | each caught by its named check (plant 42: pair 3 back after slipping late, locked 40.00 ms after the change, FAILED) |

`links_range` gave the same lock times as on commit e93c86b (7.10 ms at +45 ppm, 10.77 ms back inside the pull), and `links_jump` locked 5.16 ms after the clock pair came back, as before.

### Not run or not checked

The groups `cases_rephase_2` to `_4`, `cases_rate` and `chroma_links`, link plant 41 and the case plants 11, 12 and 21 were not run. The cut-down acceptance was not repeated on the old scenario, so its 5.49 ms has no direct before figure; the group `link` gives one. The full-size acceptance was not run. No top-level case puts a data pair at an end of the usable skew, which only the unit bench shows. With the top-level mixer's wander of 3 ppm, genlock's error during a sweep reaches about 15 taps and widens the eye that the sweep sees, so a pair near an end of the usable skew can fail attempts there. The whole card was not synthesized or placed with the change.
