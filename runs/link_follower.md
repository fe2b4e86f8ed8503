# Data tap follower and link counts

Release 1.2 changes the receiver in four steps, each a commit: the genlock integral stops at the steering limits (a517c3c), the phase error is formed in `link_rx` from a bit count that moves in the same clock as the tracker (3c53028), the six link counts and STATUS bit 12 are added (ba90ec0), and every data DELAYF follows the line average of the phase error, with the sweep taken relative to the same average (d0d813f, brought to the reviewed rules in e5704be and shortened for timing in f9cbb4b). The figures below come from `make link-lint link-test link-test-planted`, from `make link-ooc` and from the CI runs of `make tbtop-test`, each on an export of the named commit with the testbench built at `-j 3` and the simulations run three at a time. Checks of the follower itself come from a diagnostic copy of the link unit bench that is not committed.

## Follower

The receiver averages the phase error over the 2,048 pixel clocks that end at input word 252 and moves the data taps at input word 256 (the follow point). In the unit bench every move made while verifying or locked reached the data pair's DELAYF while filler words 262 to 272 passed it, at both rates, inside the window of words 260 to 277 at 59.94. The top level registers the delay controls once more in `io_link_rx`, so the range there should lie one word later, which was not measured. Before verification the moves are not capped and are made at the same point, so every step of the sweep and the park takes one line.

A sweep relative to the error needs the line position while the data pairs are far from their eyes, and words read off the eye often pass for an EAV. The receiver therefore places every data pair at the in-step centre less the phase error when phase lock is reached, takes the line from the header search during the 1.5 ms settling time (a header is reported at input word 7), and then runs the line position on without resynchronizing until parking ends. The sweep has no other source of line timing, so a header that the search finds at a wrong place would misplace every step of that attempt. The move to the in-step centre is the one move of a data tap outside the filler after the rate is measured, and no word is in use then.

At the corner of the stated tolerance at 59.94 (mixer +10 ppm, VCXO centre -20 ppm, 3 ppm of wander over 3 ms, 150 ps either way of uniform jitter on every pair, skew of 180 ps either way) the link locked after 7.98 ms and held its lock for 30 ms with 2,225,296 words checked and none wrong. The phase error ran from -20 to +21 taps, against the loss threshold of 30. At 50 fields the same corner locked after 8.68 ms and was exact over 2,227,521 words, with the error from -21 to +21 taps. The other fourteen corners were not run.

![Placement of link_rx out of context, seed 1, commit f9cbb4b](link_follower_ooc_seed1.png)

## Results

| Figure | cc89c6a | f9cbb4b |
|---|---|---|
| `link_rx` LUT4 and FF out of context | 2,672 and 1,176 | 4,248 and 1,535 |
| `link_rx` pixel clock, seed 1 | 184.91 MHz | 122.29 MHz |
| `link_rx` SCLK, seed 1 | 856.16 MHz | 889.68 MHz |
| `genlock` LUT4 and FF | 350 and 151 | 305 and 128 |
| `genlock` pixel clock | 141.82 MHz | 194.82 MHz |
| `lock_and_words`, lock after power-on | 6.70 ms | 7.15 ms |
| `wander_return`, six returns | 5.49 to 7.24 ms | 5.55 to 6.67 ms |
| `unsupported_from_5994`, relock at 50 | 9.14 ms | 13.19 ms |
| `usable_skew`, pairs at -700 and +700 ps | 6.14 ms | 12.31 ms (one failed attempt) |
| `make link-test` | 15 passed | 14 passed, 1 failed |
| `make tbtop-test` | 56 passed at 3c53028 and ba90ec0 | 55 passed, 2 failed |
| `make tbtop-test`, program delay spread over three power-ups | 18 ps | 94 ps |

The pixel clock of `link_rx` runs at 74.25 MHz, so 122.29 MHz is above the third over that clock but below the 200 MHz that `make link-ooc` asks of both clocks of the word logic, which release 1.1 missed as well. Its worst path runs from `clock_present` through the tracker's next bit and tap to the saturating bit count:

```
Info:   clk-to-q  0.40  0.40 Source clock_present_TRELLIS_FF_Q.Q
Info:      logic  0.18  5.80 Source track_bit_next_LUT4_Z_C_LUT4_C.F
Info:      setup  0.00  8.18 Source track_bit_next_..._TRELLIS_FF_DI_...
ERROR: Max frequency for clock 'clk_pixel': 122.29 MHz (FAIL at 200.00 MHz)
```

Before f9cbb4b the same unit reached 82.13 MHz, limited by the target arithmetic and by a multiplier that synthesis took for the bit count times 67. The growth of 1,576 LUT4 comes from the average, the four target paths with their caps and ends, the unmeasured-step marks beside each run and the six counts.

`make pack` on f9cbb4b synthesized and packed the whole card with 34,567 LUT4, 33,706 flip-flops, 81 DP16KD and 24 MULT18X18D. Release 1.1 had 25 multipliers, and the one fewer is the bit count that genlock formed with a multiplier before.

## What failed

`usable_skew` fails its first case. A pair at -700 ps has the upper edge of its eye half a tap below relative tap 126. When the average near the end of the sweep is -1 or -2 taps, the last step lands on tap 127 or is held there and marked unmeasured, the run then reaches the end and the attempt fails, and the retry locks 12.31 ms after the start against the test's limit of 12 ms. The narrow-eye case and the four cases that must not train pass.

At e5704be the in-step return of group `link` relocked 0.56 ms later than before and re-phased from line 50 position 0 onto line 50, the first active line of the short field. The clean links then showed 4 and 7 words of black (0x80080040) where the bench expected player samples, so `link 1` and `link 2 bit-exact through the pull and the return` failed. The run on f9cbb4b failed the same two checks with the same words, and every planted fault of the target was caught. The cause was not traced, and the two checks are not listed as known misses.

The program delay stayed within the target's check, but its spread over three power-ups grew from 18 ps to 94 ps (3,460,344 to 3,460,438 ps), about four taps. The likely cause is the wider lock window of 24 taps, which lets the delay be measured while the clock tap is still a few taps from 97. This was not confirmed.

## Not run or not checked

The move window was measured only in the unit bench. The top-level tolerance scenarios, the limit scenarios, the full case groups, the acceptance run, the four-state run and place and route of the whole card were not run on these commits. On these commits the memory copy of the counts was not cleared during a pixel-domain reset: it kept what the last status transfer brought, or zero if the handshake was mid-transfer, until the first transfer after the reset. Commit a8cae6b zeroes it while a synchronized copy of the pixel reset is set (run record "Re-phase at a line start and the counts in a pixel reset").
