# Release 1.1 update image runs

The update image is the card with the chroma-key source in every keyer layer,
built by the release flow on the pins, I/O standards and clock targets of
release 1.0 (`constraints/clipstore.lpf` is unchanged). Each run below placed
and routed the whole card on seeds 1 to 4 side by side with
`scripts/release/run_seeds.sh` (nextpnr-ecp5 0.11.1, `--placer static`,
`scripts/floorplan.py`) and judged it with `scripts/release/timing_summary.py`.

## Run U6: release 1.2 work on main, commit bb982c1

`make release-timing release-crossings-bad` in a fresh clone of commit
bb982c1 with an empty build folder, started at 23:42 UTC beside a CI run and
the link unit bench (load average 13 to 16). Against run U5 the RTL adds the
bridge FIFO sides behind their own reset synchronizers, the pixel path's
keying at a cut near a line start and the zeroing of the link counts in a
pixel reset. Synthesis gave 52,879 of 83,640 logic cells (63%), 33,289
flip-flops placed, 81 DP16KD and 24 MULT18X18D.

```
timing_summary: Clock              Target (MHz)  Seed 1  Seed 2  Seed 3  Seed 4
timing_summary: bridge_clk_global  100.00        102.95  135.96  119.06  138.72
timing_summary: decode_clk         90.00         104.10  108.03  105.24  96.57
timing_summary: left_sclk          148.50        294.90  262.26  272.48  269.83
timing_summary: memory_clk         125.00        137.53  132.66  138.87  134.83
timing_summary: pixel_clk          74.25         105.60  105.44  96.96   92.97
timing_summary: right_sclk         148.50        206.83  215.52  212.00  188.29
timing_summary: Hold violations                  0       0       0       0
timing_summary: PASS, committed seed 1 and seed(s) 2, 3, 4 meet every clock with no hold violation
```

| Seed | Place and route (s) | Router1 (s) | Worst removal slack of the pixel reset (ns) |
|---|---|---|---|
| 1 | 704 | 233 | 1.103 |
| 2 | 714 | 235 | 0.885 |
| 3 | 752 | 289 | 0.840 |
| 4 | 683 | 237 | 0.986 |

Every clock is met with no hold violation on all four seeds. The bridge
clock's worst seed is 102.95 MHz (2.9% above 100), the memory clock's 132.66
MHz. The first crossing check failed on every seed:

```
check_crossings: FAIL unlisted crossing pixel_clk -> memory_clk: 96 endpoints, for example core.registers.read_value_LUT4_Z_19_D_PFUMX_Z_C0_LUT4_Z_D_LUT4_Z_2_B_TRELLIS_FF_Q.DI at 2.31 ns from core.receiver.g_count[3].counter.count_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_Z_67
```

The 96 endpoints are the count bits of the status transfer. Synthesis named
their holding flip-flops after the receiver's counters (the cell's source is
the `status_holding` block of `register_bus`, its input `link_counts`), and
the zeroing of the counts in a pixel reset puts a LUT between them and the
capture, so the row's launch pattern on the report's driver found nothing.
The check now lets a row name its launch by an always block, which must hold
every launching register of the source clock behind the net, and the status
row takes `status_holding <= status_vector;` that way. The crossing list and
check only changed, so the same routed seeds were checked again:

```
crossings: seed 1 PASS, 40 listed crossings within their bounds
crossings: PASS on seed(s) 1 2 3 4
```

The link count clear reached its synchronizer in 0.77 to 0.94 ns and the
pixel reset level reached `counts_reset_sync` in 1.30 to 1.57 ns over the
four seeds, against the 13.47 and 8.00 ns periods. The pixel reset release,
its planted 2 ns period, the pin, clock and I/O register checks passed, and
seed 1 packed to 1,287,225 bytes. Commit 3260b73 adds only a lint comment to
`register_bus`.

The three crossing faults, each synthesized and routed on seed 1 from a copy
of the card, were caught with the new rows:

```
release: caught status_skip: check_crossings: FAIL unlisted crossing pixel_clk -> memory_clk: 142 endpoints
release: caught reset_bypass: check_crossings: FAIL unlisted crossing memory_clk -> pixel_clk: 2807 endpoints
release: caught holding_load: check_crossings: FAIL unlisted crossing pixel_clk -> memory_clk: 1 endpoints, for example core.registers.holdover_copy_TRELLIS_FF_Q.M
```

![Placement of seed 1](update_image_bb982c1_seed1.png)

## Run U5: the receiver of release 1.2 on commit fe09bfd

`make release-summary` in a fresh clone of commit fe09bfd with an empty
build folder, started at 22:58 UTC beside testbench jobs (load average 7 to
14). The RTL adds to run U4 the receiver of release 1.2 (data tap follower,
sweep relative to the line average, settling time, link counts and STATUS bit
12, genlock integral clamped at the steering limits, VERSION 0x00010002) and
the scheduler's least-slack fix after a raster jump. Synthesis gave 52,779 of
83,640 logic cells (63%, 1,720 more than run U4, nearly all in `link_rx`),
33,283 flip-flops placed, 81 DP16KD and 24 MULT18X18D.

```
timing_summary: Clock              Target (MHz)  Seed 1  Seed 2  Seed 3  Seed 4
timing_summary: bridge_clk_global  100.00        128.73  138.62  156.49  148.15
timing_summary: decode_clk         90.00         100.90  97.57   106.36  106.43
timing_summary: left_sclk          148.50        224.72  247.34  225.07  247.46
timing_summary: memory_clk         125.00        142.63  128.72  136.05  134.63
timing_summary: pixel_clk          74.25         83.17   95.97   99.83   91.88
timing_summary: right_sclk         148.50        221.53  204.16  193.54  198.65
timing_summary: Hold violations                  0       0       0       0
timing_summary: PASS, committed seed 1 and seed(s) 2, 3, 4 meet every clock with no hold violation
```

| Seed | Place and route (s) | Router1 (s) |
|---|---|---|
| 1 | 718 | 251 |
| 2 | 809 | 253 |
| 3 | 777 | 250 |
| 4 | 730 | 253 |

Every clock is met with no hold violation on all four seeds. The pixel
clock's worst seed is 83.17 MHz (12% above 74.25, against 85.68 MHz in run
U4), and the memory clock's 128.72 MHz (3.0% above 125). The crossing check,
the reset release and the pin and I/O checks were not part of this run; the
run that follows the bridge synchronizer change takes them.

![Placement of seed 1](update_image_fe09bfd_seed1.png)

## Run U4: the training rule of link_rx on top of run U3

`make release-timing` in a fresh clone of commit 6277aac with branch
`rxlock` (commit 29b908d) merged into the working tree, started at 16:21 UTC
beside other testbench jobs (load average 6 to 8). Its `rtl/`,
`constraints/` and `scripts/` are byte for byte those of commit 4d544fc on
main. The receiver now refuses a data pair whose eye reaches an end of the
delay line or whose parked tap lies more than half a bit from the in-step
centre ("Link limit case runs"). Synthesis gave 51,059 of 83,640 logic cells
(61%, 116 more than run U3), 32,739 flip-flops, 81 DP16KD and 25
MULT18X18D.

```
timing_summary: Clock              Target (MHz)  Seed 1  Seed 2  Seed 3  Seed 4
timing_summary: bridge_clk_global  100.00        134.92  149.48  144.43  156.91
timing_summary: decode_clk         90.00         98.47   103.30  104.29  94.61
timing_summary: left_sclk          148.50        256.21  276.17  249.75  263.64
timing_summary: memory_clk         125.00        145.86  135.94  136.07  138.95
timing_summary: pixel_clk          74.25         101.06  102.76  85.68   102.67
timing_summary: right_sclk         148.50        210.93  180.31  190.62  180.47
timing_summary: Hold violations                  0       0       0       0
timing_summary: PASS, committed seed 1 and seed(s) 2, 3, 4 meet every clock with no hold violation
crossings: PASS on seed(s) 1 2 3 4
```

| Seed | Place and route (s) | Router1 (s) | Worst removal slack of the pixel reset (ns) |
|---|---|---|---|
| 1 | 915 | 333 | 0.986 |
| 2 | 944 | 319 | 0.986 |
| 3 | 901 | 330 | 0.986 |
| 4 | 902 | 303 | 1.118 |

Every clock is met with no hold violation on all four seeds. The decode
clock's worst seed is 94.61 MHz (5.1% above 90) and the pixel clock's 85.68
MHz. The 33 crossings, the pixel reset release and its planted period, the
pin, clock and I/O register checks passed, and seed 1 packed to 1,264,001
bytes.

![Placement of seed 1](update_image_4d544fc_seed1.png)

## Run U3: commit e450068, the re-phase fix after release 1.1

`make release-timing` in a fresh clone of commit e450068 with an empty build
folder, started at 15:36 UTC beside a CI run and two testbench jobs (load
average 11 to 17 while the seeds routed). This commit adds to the RTL of
release 1.1 the pixel path's handling of a same-line re-phase of the first
active line ("Re-phase runs"). Synthesis gave 50,943 of 83,640 logic cells
(60%, 25 more than release 1.1), 32,735 flip-flops, 81 DP16KD and 25
MULT18X18D.

```
timing_summary: Clock              Target (MHz)  Seed 1  Seed 2  Seed 3  Seed 4
timing_summary: bridge_clk_global  100.00        140.75  123.96  144.45  149.08
timing_summary: decode_clk         90.00         103.59  98.66   100.80  96.21
timing_summary: left_sclk          148.50        226.24  252.53  242.01  251.32
timing_summary: memory_clk         125.00        137.78  134.99  136.39  131.42
timing_summary: pixel_clk          74.25         97.79   100.57  106.11  85.43
timing_summary: right_sclk         148.50        205.59  210.97  223.46  233.70
timing_summary: Hold violations                  0       0       0       0
timing_summary: PASS, committed seed 1 and seed(s) 2, 3, 4 meet every clock with no hold violation
crossings: PASS on seed(s) 1 2 3 4
```

| Seed | Place and route (s) | Router1 (s) | Worst removal slack of the pixel reset (ns) |
|---|---|---|---|
| 1 | 1,211 | 478 | 0.986 |
| 2 | 1,160 | 464 | 0.986 |
| 3 | 1,171 | 455 | 1.261 |
| 4 | 1,138 | 461 | 0.986 |

Every clock is met with no hold violation on all four seeds. The pixel
clock's worst seed is 85.43 MHz (seed 4, 15% above 74.25), against 94.03
MHz in release 1.1. The seeds took about 19 minutes each against 11 in the
release run, with the machine about twice as loaded. The 33 crossings, the
pixel reset release (2,413 users) and its planted period, the pin, clock and
I/O register checks passed, and seed 1 packed to 1,264,389 bytes.

![Placement of seed 1](update_image_e450068_seed1.png)

## Run U2: commit 8922a4b

`make release-timing` in a fresh clone of commit 8922a4b with an empty build
folder, started at 09:25 UTC beside the acceptance run and a CI run (load
average 1 at the start, 8 to 19 while the seeds routed). This commit adds to
run U1's RTL the pixel reset on a global line through a DCCA, the flash
writer's registered opcode flags and the receiver's line-check loss and
pull-in limit. Synthesis gave 50,918 of 83,640 logic cells (60%), 81 DP16KD
and 25 MULT18X18D.

```
timing_summary: Clock              Target (MHz)  Seed 1  Seed 2  Seed 3  Seed 4
timing_summary: bridge_clk_global  100.00        152.28  149.28  158.25  151.22
timing_summary: decode_clk         90.00         104.13  102.50  95.87   101.16
timing_summary: left_sclk          148.50        256.67  240.27  258.93  250.56
timing_summary: memory_clk         125.00        138.97  133.94  131.82  138.43
timing_summary: pixel_clk          74.25         94.03   103.14  106.43  100.68
timing_summary: right_sclk         148.50        203.29  178.06  184.23  171.67
timing_summary: Hold violations                  0       0       0       0
timing_summary: PASS, committed seed 1 and seed(s) 2, 3, 4 meet every clock with no hold violation
crossings: PASS on seed(s) 1 2 3 4
```

| Seed | Place and route (s) | Router1 (s) | Worst removal slack of the pixel reset (ns) |
|---|---|---|---|
| 1 | 760 | 201 | 1.073 |
| 2 | 721 | 203 | 1.173 |
| 3 | 733 | 193 | 0.986 |
| 4 | 749 | 212 | 0.954 |

Every seed routed in under 13 minutes, against 818 to 5,315 s for release
1.0 and 1,512 to 5,232 s for run U1, and every clock is met with no hold
violation on all four. The memory clock keeps 5.5% on its worst seed
(131.82 MHz), against 2.1% in run U1. The decode clock keeps 6.5% on seed 3
(95.87 MHz). The crossing check passed all 33 listed crossings on every seed,
the pixel reset release passed on every seed (worst recovery slack 9.405 ns)
and its planted 2 ns period failed (`release: caught: worst recovery slack
-1.863 ns`). The pin check (250 package pins, 13 clocks), the clock check and
the I/O register check (171 of 171 SDRAM pins) passed, and seed 1 packed to a
1,265,236-byte bitstream. `constraints/clipstore.lpf` is that of release 1.0.

![Placement of seed 1](update_image_8922a4b_seed1.png)

## Run U1: RTL of commit 8f5cc3e, floorplan of release 1.0

`make release-summary` in a checkout of commit 8f5cc3e, started at 06:49 UTC
while other simulations and place-and-route runs shared the machine (load
average 19 to 48). Seed 3 was stopped by another job at 680 s and run again
alone from 07:23. Synthesis gave 50,884 of 83,640 logic cells (60%), 81
DP16KD and 25 MULT18X18D, against 50,835 cells at commit bf685b4.

```
timing_summary: Clock              Target (MHz)  Seed 1  Seed 2  Seed 3  Seed 4
timing_summary: bridge_clk_global  100.00        138.83  145.65  149.68  126.09
timing_summary: decode_clk         90.00         101.63  102.99  100.48  104.07
timing_summary: left_sclk          148.50        257.20  286.53  282.25  290.61
timing_summary: memory_clk         125.00        131.51  127.68  130.79  133.74
timing_summary: pixel_clk          74.25         107.11  113.58  102.41  103.43
timing_summary: right_sclk         148.50        210.97  169.64  175.25  207.04
timing_summary: Hold violations                  0       0       0       0
timing_summary: PASS, committed seed 1 and seed(s) 2, 3, 4 meet every clock with no hold violation
```

| Seed | Place and route (s) | Router1 (s) |
|---|---|---|
| 1 | 2,447 | 1,086 |
| 2 | 2,331 | 948 |
| 3 | 1,512 | 553 |
| 4 | 5,232 | 3,847 |

Every clock is met with no hold violation on all four seeds, so the release
timing rule holds for the update image. The memory clock keeps 2.1% on seed 2
(127.68 MHz). Seed 4 spent 3,847 s in the router, the stall on the pixel
reset tree that the run record "Routing time runs" describes. The times are
those of a loaded machine and do not compare one for one with release 1.0.
Seed 1 of this run is the update bitstream of the field update bench (run
record "Field update runs").

The crossing, pin, clock and I/O register checks were not run on this run.

![Placement of seed 1](update_image_8f5cc3e_seed1.png)
