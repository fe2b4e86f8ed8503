# Clean transmitter FIFO reset runs

These runs drive one program and one clean `link_tx` from a stand-in raster in the clean link reset testbench (`tb/unit/link/clean_reset.sv`, Verilator 5.046). The clocks are ideal. The pixel clock has a period of 13,468 ps, the left SCLK rises on every pixel edge, and the right SCLK rises 50 to 6,684 ps after it. Each run powers up in one of five ways: both resets ending together, the pixel reset ending 3 or 40 pixel clocks before the right SCLK reset, or ending 3 or 40 clocks after it. The right SCLK reset is released on either of two neighbouring right SCLK edges. Each run then resets the pixel domain seven times (at line positions 0, 2, 13, 26, 40, 700 and 2,150, for 1 to 40 clocks), resets the right SCLK domain alone, resets the pixel domain once more, and last stands in for a loss of left PLL lock. For that it asserts the pixel and left SCLK resets, stops both left clocks for 700 ns and starts them again at another phase. For every reset the judge (`clean_reset.py`) counts the 0x55555555 words on each link, checks that 0x33333333 follows, compares the clean words with the program words from 40 clocks before the reset to 3,000 after, and takes the distance of every clean EAV from the program's.

`make link-clean-reset` runs 30 cases (six offsets, five power-ups, alternate release edges). The table below comes from a wider sweep of the same bench, 18 offsets with every power-up and both release edges (180 runs per design), run from a copy outside the repository.

## Cause

`link_word_fifo` took the pixel reset on its write side and the right SCLK reset on its read side, and neither reset flushed the other side. A pixel reset zeroed the write pointer and its Gray copy while the reader ran on. The reader popped stale words of the cut line, and storage word 0 was written on every clock of the reset, so at most one training word reached the clean link. Whether the reader then resynchronized depended on where the pointers stood, which left the clean EAVs up to two pixel clocks early after some resets. At power-up with the pixel reset ending first, the writer filled the FIFO while the reader was held, so the reader started at a level of up to eight and the clean links stayed 1.5 to 3.5 pixel clocks late.

## Fix

The right SCLK reset now sets both sides of the FIFO. It reaches the write side through a two-flop synchronizer on the pixel clock (`write_reset_sync`), so the writer always starts after the reader and the reader starts at its level of two whichever reset ends last. The pixel reset no longer reaches the FIFO, and its training words pass through at the same latency as every other word. The branch that resynchronized the reader after a reset of one side alone was removed, because the pointers can no longer be reset apart. The program's delay of three pixel clocks (`ALIGN_CLOCKS`) stays as it was.

```
power      1  clean lag +0.09 to +0.09 pixel clocks  words differing 0 of 2780
pixel      0  reset  4 clocks, 0x55555555 program  5 clean  5  then 0x33333333  clean lag +0.09 to +0.09 pixel clocks  words differing 0 of 3020
pixel    700  reset 40 clocks, 0x55555555 program 41 clean 41  then 0x33333333  clean lag +0.09 to +0.09 pixel clocks  words differing 0 of 3020
left       0  clean lag +0.35 to +0.35 pixel clocks  words differing 0 of 2780
```

The program sends one 0x55555555 word more than the clocks that sample the reset, because the word register is set at once when the reset is asserted in the middle of a clock.

## Results

| Case (180 runs each) | Before (commit b14df77) | After (commit d6d1b32) |
|---|---|---|
| Clean 0x55555555 words after a pixel reset of 1 to 40 clocks | 1 (2 next to a training word of the line) | the program's count (2 to 41) after all 1,440 resets |
| Clean words that differ from the program's around a pixel reset | 2 to 48 per reset, in every reset | 0 |
| Clean EAV from the program's after a pixel reset (pixel clocks) | -2.00 to +0.50 | 0 to +0.50 |
| After power-up, both resets ending together | 0 to +0.50 | 0 to +0.50 |
| After power-up, pixel reset ending first | +1.50 to +3.50 | 0 to +0.50 |
| After power-up, right SCLK reset ending first | 0 to +0.50 | 0 to +0.50 |
| After a right SCLK reset alone | +0.92 to +2.53 | 0 to +0.50 |
| After the left clocks stop and return at another phase | +0.01 to +0.49 | +0.01 to +0.49 |

After the fix the clean EAV trails the program's by the offset of the right SCLK from the left SCLK, from 0 at 50 ps to half a pixel clock at 6,684 ps. These two offsets also stand for either resolution of a pointer bit that changes on the right SCLK edge, so the clean links stay within half a pixel clock of the program at every phase. A delay of four pixel clocks in the program path would put them 0.5 to 1 pixel clock ahead, so three is kept.

Synthesis of the card merges the chains of the two clean FIFOs into one pair of flops, named `core.clean1_tx.g_fifo.fifo.reset_write_TRELLIS_FF_Q` and `core.clean2_tx.g_fifo.fifo.write_reset_sync_TRELLIS_FF_Q`, and the crossing list takes both names. Out of context with `FIXED_PHASE` 0 at 200 MHz on seed 1, `link_tx` reached 302.5 MHz on the SCLK (250.3 MHz before) and 198.1 MHz on the pixel clock (198.0 MHz before), against the right SCLK's 148.5 MHz with a third of margin (198 MHz).

`make link-clean-reset` on the RTL of commit d6d1b32 passed 30 cases with none failed, and the same bench on the FIFO of commit b14df77 failed all 30:

```
clean-reset: clean EAV +0.00 to +0.50 pixel clocks after the program's over every case
clean-reset: 30 passed, 0 failed
```

`make link-clean-reset-planted` flushes the FIFO with the pixel reset as well (`reset_sclk | reset_pixel` on its read reset) and must fail every case on the training count. It did, with one clean 0x55555555 word against the program's five after the reset at line position 0.

## Whole card

The card with the RTL of commit d6d1b32 was placed and routed on seed 1 only (768 s, on a machine shared with other runs). Every clock met with no hold violation, and the crossing check passed all 41 rows, the new reset row among them:

```
check_crossings: right_sclk -> pixel_clk reset: 2 endpoints, worst 1.62 ns of 13.47 ns at core.clean1_tx.g_fifo.fifo.reset_write_TRELLIS_FF_Q.LSR
crossings: seed 1 PASS, 41 listed crossings within their bounds
check_reset_release: PASS, 2761 users released within the period
```

The right SCLK reached 181.85 MHz, against 148.5 MHz and short of the 198 MHz that a third of margin asks. Its critical path runs from the second stage of the write pointer synchronizer through the Gray decode and the level to the clock enable of the read pointer, 5.50 ns with 3.83 ns of routing. That path was there before the fix, and earlier routed runs gave the right SCLK 181.36 to 227.58 MHz (run record "Routing time runs").

## Not checked

The bench has no jitter and no metastability model. Of the top-level testbench only the groups `resets_first`, `resets_mp` and `link` were run on the RTL of commit d6d1b32 (seed 1, 4 active lines), and they passed 10, 8 and 10 scenarios with none failed. The other groups, the planted faults and the case groups were not run. The top-level scoreboard still takes any nonzero number of training words after a reset cut and checks the clean alignment only from power-up, so these groups do not show the fix. The bench's loss of left PLL lock stops the pixel clock, and the FIFO recovers from the underflow by starting again at its level of two. A pixel clock that runs faster than the right SCLK while its PLL is out of lock was not modelled. It could fill the FIFO, which no longer sees the pixel reset, and leave the clean links late until the next right SCLK reset.
