# Re-phase at a line start and the counts in a pixel reset

These runs trace the two failed checks of group `link` on the receiver of release 1.2, check the parked-tap rule of the data pair training, and clear the memory copy of the link counts during a pixel-domain reset. The top-level testbench was built by `make` at 4 active lines, seed 1, and each group was run alone from the same binary with `tb_top +seed=1 +verilator+seed+1 +limit_ms=60 +scenarios=<group>`, five at a time.

## In-step return re-phased at position 0

In the in-step return of group `link` the mixer's timeline moved by 0.9 pixels (about 12.1 ns, 7.2 bits) while the link was away. When the link came back the edge tracker found the clock pair's edge at bit 4, which the phase error takes as -4, so genlock pulled the local clock about 3 bits the other way and locked one word later than before the pull. The raster then met the input's line number one clock late, at line 50 position 0 instead of at the end of line 49, and re-phased onto line 50. That re-phase is correct, and the bench counts it as the one cut of a return that is not in step.

```
tb_top:   returned 0.36 ms after the pull, moved by 0 lines and 0.9 pixels
tb_top:   trace 14.800 ms pull-in: error -196 taps, bit -4 tap 25, steering 56038
harness: re-phase from line 50 position 0 to line 50, a line step
harness: link 1 word 906396: got 0x80080040, expected 0x1e08c05a
tb_top:   link 2 bit-exact through the pull and the return (7 wrong)       FAILED
```

The wrong words came from the pixel path. Every player was keyed out in the clock in which the re-phase reached the pixel path, but layer p runs 3p clocks behind the raster. For a cut within the first 3p words of a line, the window of player p is then still in the last active words of the line before, which the cut does not touch. Player 1 lost the last 4 words of line 49 on clean 1 and player 2 the last 7 on clean 2, while the specification keys out only words of the cut line. Each player now notes, through its window delay, whether its window has left the line before the cut. If it has not, the player is keyed out when its window reaches the cut, which lies in the blanking. A cut later in the line keys every player out at once as before, so the 3p - 1 keyed-out words of the specification's "Re-phase" are unchanged.

The tracker's choice of bit also explains the later relock (0.56 ms in the record of the follower). The pull of about 3 bits and the 1.5 ms settling time that follows it make up that time. Whether the same 0.9-pixel move locked in step before the follower was not run again.

## Parked tap of a pair at +0.90 ns

The rule is applied to the relative tap. `parked_tap` is the centre of the longest passing run of the sweep, counted in relative taps, and `eye_centred` compares it with taps 30 to 97. A diagnostic copy of `link_rx` that prints the run at each park (not committed) gave, in `usable_skew_5994`:

| Pair | Run start (step) | Steps | Parked relative tap | Result |
|---|---|---|---|---|
| Pairs at -180 ps | 30 | 17 | 76 | locks |
| Pairs at +180 ps | 23 | 17 | 62 | locks |
| Pair 1 at -900 ps | 44 | 17 | 104 | refused |
| Pair 2 at +900 ps | 8 | 17 | 32 | accepted, locks |

The eye of a pair in step with the clock pair is centred at relative tap 69 in the bench, not at 64. The bench's intersymbol interference makes every rising edge of the clock pair, which follows four equal bits, 125 ps (about 5 taps) late, and the tracker aligns to that late edge. The window of taps 30 to 97 then admits pairs up to about +0.95 ns and refuses them beyond about -0.75 ns, so the two rules of "Data pair training" (half a bit, and taps 30 to 97) cannot both hold in the bench. The receiver was not changed.

## Counts during a pixel reset

`register_bus` now synchronizes the pixel reset level into the memory domain with two flip-flops (`counts_reset_sync`) and zeroes the memory copy of the six counts in every memory clock in which the second flip-flop is set. A read therefore returns zero from the fourth memory clock of the reset, and the counts stay zero after it because the pixel-domain counts restart from zero. This is a new crossing from the pixel clock to the memory clock.

## Results

| Check | Before (8f7332e) | After (a8cae6b) |
|---|---|---|
| Group `link` | 9 passed, 1 failed (`link pull and in-step return`: 4 and 7 wrong words on clean 1 and 2) | 10 passed, 0 failed |
| Groups `play`, `resets_bd`, `resets_mp`, `resets_first` | not run | 6, 8, 8 and 10 passed, 0 failed |
| The CI set of `make tbtop-test` (6 groups, 4 planted faults, 2 delay seeds), tallied by `tb/top/tally.py` | 55 passed, 2 failed | 53 passed, 0 failed, every planted fault caught, no known miss |
| Program delay over three power-ups | 3,460,344 to 3,460,438 ps (94 ps) | the same figures |
| `make link-lint link-test` | | lint clean, 17 passed, 1 failed (`usable_skew`, lock after 12.31 ms) |
| `make link-test-planted link-plants` | | every planted fault caught (7) |

```
tb_top:   re-phased from raster line 50 position 0 (field 2, blanking) to line 50 (active)
tb_top:   link 1 bit-exact through the pull and the return (0 wrong)           ok
tb_top:   link 2 bit-exact through the pull and the return (0 wrong)           ok
tb_top: link pull and in-step return passed at 20.305 ms
```

The before run is the same bench built from the tree of 8f7332e, and it is the failing case for the new key-out rule. The CI set was run as `make tbtop-test` runs it, but five simulations at a time rather than twelve at once, and the tally was taken over those logs.

The spread of the program delay did not change, because neither fix acts before the first re-phase of a power-up. Within one run the delay moves by 194 to 327 ps over a frame, with the mixer wandering between about 4 and 10 ppm in this bench, so the three single measurements differ by the loop's phase error at the moment each was taken (94 ps is about 4 taps). That this is the whole cause, and why release 1.1 gave 18 ps, was not confirmed.

## Not run or not checked

The placed re-phase points of group `rephase_points`, the full case groups, place and route and the crossing check were not run on these changes. No test reads the counts during a pixel reset, so the new clear was checked only by reading the RTL.
