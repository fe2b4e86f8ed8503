# Player and clean link mends

Three faults were found at the card's pins on commit b14df77. A play or loop
after a still, a stop or an ended play advanced from the scheduler's
`planned` field, which after a still holds the frame's first field and after
a stop or an ended play need not be the field last shown. The player then
scheduled a field off parity, skipped it, and did the same at every later
boundary, so it stayed dark to the end of the clip. A loop after an ended
play took the wrap's `repeating` path, which forces field N-2 on air whatever
its parity. The clean transmitters' word FIFOs took the pixel reset on their
write side and the right SCLK reset on their read side, so a pixel reset
passed at most one training word and could leave the clean EAVs 2.25 pixel
clocks from the program's, and a power-up in which the pixel reset ended
first left them up to 3.5 pixel clocks late.

## Fixes

| Unit | Fix | Commit |
|---|---|---|
| `scheduler` | A play or loop that follows a still, a stop or an ended play steps from the field last shown (field 0 when the clip has shown none) and is taken as a resume, so a field off parity waits one field keyed out and a wrap forces no field N-2 | 78e6d2e |
| `link_tx` | The word FIFO is flushed on both sides by the right SCLK reset alone, which reaches its pixel side through `write_reset_sync`, so the pixel reset's training words pass at the latency of every other word | d6d1b32 |
| `clock_reset` | A loss of the left PLL's lock also asserts the right SCLK reset, because the FIFO's writer runs on the pixel clock, which has no set rate while that PLL is out of lock | 9e25210 |

The scheduler's case table and out-of-context figures are in the run record
"Deadline scheduler runs", and the clean FIFO's unit runs in "Clean transmitter FIFO
reset runs". The left PLL cause came from reasoning. The testbench's PLL model
runs its outputs at the locked ratio before it locks, so no simulation here
shows it, and the unit bench's stopped left clocks (which return at another
phase) are the nearest case that runs.

## Layout of commit 9e25210

`make release-timing release-crossings-bad` in the working checkout at commit
9e25210 (the RTL of every later commit of this change), started at 18:24 UTC
beside four top-level testbench jobs (load average 5 to 7). Synthesis gave
52,968 of 83,640 logic cells (63%) and 33,299 flip-flops.

```
timing_summary: Clock              Target (MHz)  Seed 1  Seed 2  Seed 3  Seed 4
timing_summary: bridge_clk_global  100.00        146.18  154.61  131.70  137.49
timing_summary: decode_clk         90.00         100.83  106.93  102.29  100.69
timing_summary: left_sclk          148.50        254.39  256.81  252.91  258.20
timing_summary: memory_clk         125.00        131.72  127.50  130.21  134.83
timing_summary: pixel_clk          74.25         101.32  103.51  99.19   93.14
timing_summary: right_sclk         148.50        211.91  196.08  216.03  224.92
timing_summary: Hold violations                  0       0       0       0
timing_summary: PASS, committed seed 1 and seed(s) 2, 3, 4 meet every clock with no hold violation
crossings: checked seeds: 1 2 3 4, failed: none, not routed: none
```

| Clock | Run U6, bb982c1, worst seed (MHz) | This run, worst seed (MHz) |
|---|---|---|
| `pixel_clk` | 92.97 | 93.14 |
| `memory_clk` | 132.66 | 127.50 |
| `bridge_clk_global` | 102.95 | 131.70 |
| `decode_clk` | 96.57 | 100.69 |

| Seed | Place and route (s) | Router1 (s) | Pixel reset, worst recovery / removal slack (ns) |
|---|---|---|---|
| 1 | 654 | 246 | 9.843 / 0.954 |
| 2 | 708 | 245 | 9.515 / 1.118 |
| 3 | 665 | 238 | 9.779 / 0.986 |
| 4 | 625 | 241 | 9.779 / 0.986 |

Every clock is met with no hold violation on all four seeds. The memory
clock's worst seed is 127.50 MHz, 2.0% above 125 MHz, the smallest margin of
the card. The 41 crossing rows passed on every seed, the new reset row at
0.86 to 1.90 ns of 13.47 ns:

```
check_crossings: right_sclk -> pixel_clk reset: 2 endpoints, worst 1.90 ns of 13.47 ns at core.clean2_tx.g_fifo.fifo.write_reset_sync_TRELLIS_FF_Q.LSR
```

nextpnr times the synchronizer's release into the FIFO's write-side
flip-flops as a pixel clock path into their LSR inputs, and the pixel clock
met it. The pixel reset release and its planted 2 ns period, the pin, clock
and I/O register checks passed, and seed 1 packed to 1,290,908 bytes. The
three crossing faults, each synthesized and routed on seed 1 from a copy of
the card, were caught:

```
release: caught status_skip: check_crossings: FAIL unlisted crossing pixel_clk -> memory_clk: 142 endpoints
release: caught reset_bypass: check_crossings: FAIL unlisted crossing memory_clk -> pixel_clk: 2773 endpoints
release: caught holding_load: check_crossings: FAIL unlisted crossing pixel_clk -> memory_clk: 1 endpoints, for example core.registers.holdover_copy_TRELLIS_FF_Q.M
```

The layout is a new place and route run on every seed. No ECO was made.

![Placement of seed 1](player_clean_faults_9e25210_seed1.png)
