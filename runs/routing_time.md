# Routing time runs

Seed 2 of the card took 5,315 s to place and route in the release run of commit 4016f43, 4,776 s of it in router1, and the same seed was stopped unrouted at the 90-minute limit in the release run of commit bf685b4. These runs read where router1 spends that time and try three floorplans against it. Every run uses the netlist of commit 4016f43, synthesized again with `make synth` (its `top.json` has the same sha256 as that of the release run), nextpnr-ecp5 0.11.1 and the options of `scripts/pnr.sh`, on seeds 1 to 4 side by side with `scripts/release/run_seeds.sh`. The release run had the machine to itself. These runs shared it with other place-and-route and simulation jobs, at a load average of 20 to 42 on 15 cores, so their times are about 1.5 to 2 times those of an idle machine (placement alone took 399 to 1,166 s against 315 to 372 s).

## Reading the slow seed

Router1 prints a line per 1,000 arcs. In a heavy batch more than 500 of them need a rip-up, and the count of arcs left stops falling. Seed 2 spent almost all of its router time in such batches:

| Seed (release run of 4016f43) | Place and route (s) | Router1 (s) | Heavy batches | Their time (s) |
|---|---|---|---|---|
| 1 | 1,044 | 444 | 4 | 80 |
| 2 | 5,315 | 4,776 | 29 | 3,909 |
| 3 | 1,948 | 1,411 | 9 | 636 |
| 4 | 818 | 285 | 0 | 0 |

```
Info:      42000 |     9035      32964 |  700   300 |    186648|      53.07     245.20|
Info:      45000 |    11164      33835 |  709   291 |    186699|     149.05     565.68|
Info:      60000 |    19452      40547 |  763   237 |    183019|     234.74    2151.87|
```

Known issue 1 of the README placed the last overused wires of a slow seed in the controller region's corner (X24-31, Y8-15), from a router2 diagnosis of another seed and commit. The placement of the four release seeds, read with `scripts/region_usage.py`, shows why that corner is full. The die has three multiplier rows (10, 34 and 58), and the placer puts 20 of the 24 keyer multipliers on row 10 between columns 18 and 63, ten of them under the controller region (columns 26 to 46, rows 2 to 18). The keyer logic follows its multipliers, so the region holds 532 to 944 LUTs of the keyer layers (`core.video.layers`) beside the controller's 918, a LUT fill of 71 to 73% against 61% for the die. The README calls these cells the raster and totals logic, but they are the keyer layers.

```
region_usage: controller X26-46 Y2-18: 1965 LUTs on 336 logic tiles (73%), 10 multipliers, routing wires 50% in use
region_usage:      918  core.memory
region_usage:      853  core.video.layers[]
```

The keyer LUTs in the region do not follow the routing time, though (532, 712, 853 and 944 LUTs on seeds 4, 1, 2 and 3), so seed 2 was placed again with the release floorplan and routed with `--debug-router`, its output summarized by `scripts/ripup_summary.py` (the command is in the floorplan guide, "Reading a slow route"). The placement was that of the release run at every placer step (the same wire length from the first legalisation to the last refinement). The run was stopped at iteration 44,000, in the first long stall. In its heavy batches, 7,690 of the 7,909 arcs routed were arcs of `pixel_reset`, and 4,301 of the 5,346 rip-ups in the 60 most used bins lay in columns 104 to 123 and rows 0 to 31, the corner of the clean transmitters at the right edge. None lay in the controller's corner.

```
{"iteration": 42000, "with_ripup": 700, "seconds": 120.05, "remaining": 186648,
 "ripup_bins": [[[120, 12], 135], [[116, 12], 126], [[120, 20], 82], ...], "routed_nets": [["pixel_reset", 1000]]}
```

`pixel_reset` comes from one flip-flop of the pixel clock's reset synchronizer and has 2,288 users across the top third of the die (the keyer layers, the link receiver, the three transmitters), all on general routing, because nextpnr promotes only clocks to the global network. When another net takes a wire of its tree, every arc below that wire goes back into the queue, and router1 routes the same few hundred reset arcs into the right-hand corner over and over. `memory_reset` is built the same way, with 3,247 users.

## Floorplans tried

Three floorplans aimed at the controller's corner were run while the reading went on. Each is described here by the regions of its `scripts/floorplan.py`. None of them is committed, and the release floorplan stays.

- Run A put the keyer layers' logic cells, flip-flops and multipliers in a region of their own, columns 48 to 104 and rows 2 to 44 (48 multiplier sites on rows 10 and 34 for 24 cells), beside the unchanged controller region.
- Run B held only the 24 keyer multipliers in that rectangle and left the keyer logic free, so that no hard edge would form around it.
- Run C moved the controller region above the multiplier row (columns 18 to 46, rows 2 to 9, 232 logic tiles) and left the keyers free.

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Release run of 4016f43, idle machine, place and route (s) | 1,044 | 5,315 | 1,948 | 818 |
| Release, heavy batches (their time, s) | 4 (80) | 29 (3,909) | 9 (636) | 0 |
| Release, memory clock (MHz) | 134.77 | 134.41 | 129.43 | 128.60 |
| A, place and route (s) | 2,314 | 2,133 | 1,731 | 2,324 |
| A, heavy batches (their time, s) | 2 (134) | 0 | 4 (147) | 1 (199) |
| A, memory clock (MHz) | 105.93 FAIL | 115.67 FAIL | 119.03 FAIL | 121.51 FAIL |
| B, place and route (s) | 1,954 | 2,098 | stopped at 3,512 | 2,292 |
| B, heavy batches (their time, s) | 0 | 0 | 7 (1,196) | 0 |
| B, memory clock (MHz) | 119.88 FAIL | 113.33 FAIL | not routed | 125.05 |
| C, place and route (s) | 2,274 | 4,873 | 1,392 | 1,356 |
| C, heavy batches (their time, s) | 0 | 14 (1,886) | 0 | 0 |
| C, memory clock (MHz) | 126.50 | 123.15 FAIL | 131.67 | 126.14 |

Runs A and B moved most of the keyer logic out of the controller region, whose LUT fill fell to 63 to 69% (the freed tiles took the loop filter and the program transmitter instead), and its routing wires in use fell from 45 to 50% to 35 to 38%. Other clocks met on every routed seed. The memory clock failed on two paths that met the period on the release placements. Neither lies in the corner, and both lengthened with the placement as a whole.

```
Info:   clk-to-q  0.40  0.40 Source core.flash.held_opcode_TRELLIS_FF_Q_2.Q     (A seed 3, 13 LUTs, 8.40 ns)
Info: 2.39 ns logic, 6.01 ns routing
Info:   clk-to-q  0.40  0.40 Source clocks.memory_reset_TRELLIS_FF_Q.Q           (A seed 1, 9.44 ns)
Info:    routing  4.60  5.00 Net memory_reset (42,40) -> (99,89)
Info:      logic  0.18  5.18 Source core.bridge.answer_fifo.either_reset_LUT4_Z.F
Info:    routing  3.98  9.15 Net core.bridge.crossing_reset (99,89) -> (57,47)
```

The first is the flash writer's opcode decode into its sequencer, which known issue 1 already lists (7.72 ns at best before) and which commit b3c5684 takes apart with registered flags. The second is the memory reset, taken through a LUT beside the bridge pins to form the answer FIFO's crossing reset, and sent back to that FIFO's memory-side flip-flops in the middle of the die, all in one memory clock. The crossing reset reached its farthest user in 5.50 to 6.50 ns on release seeds 1, 2 and 4, and in 9.15 and 8.54 ns on seed 1 of run A and seed 2 of run B.

A router1 debug run on the placement of run B's seed 3, stopped at iteration 80,000, showed the same stall as the release seed 2: 2,982 of the 3,000 arcs in its heavy batches were `pixel_reset` arcs, and 1,192 of the 1,246 rip-ups in the listed bins lay in columns 88 to 123 and rows 0 to 31.

Run C met every clock with no hold violation on seeds 1, 3 and 4, with less memory-clock margin than the release seeds (126.14 to 131.67 MHz against 128.60 to 134.77 MHz). Its seed 2 stalled as the release seed 2 did, routed after 4,873 s, and missed the memory clock on the flash writer's opcode decode (123.15 MHz). The region above row 10 does not keep the keyers out either. Their logic fills the rows next to their multipliers, and the new region held 228 to 505 keyer LUTs at a LUT fill of 72 to 83%.

```
region_usage: controller X18-46 Y2-9: 1539 LUTs on 232 logic tiles (83%), 0 multipliers, routing wires 47% in use   (C seed 3)
region_usage:      918  core.memory
region_usage:      505  core.video.layers[]
```

## Cause and fix

The stalls come from `pixel_reset`, not from the controller's corner. It is a synchronous reset with 2,288 users, driven by one flip-flop on general routing, and its tree crosses the die to the clean transmitters' corner. Whether router1 falls into it changes from seed to seed. One seed in four stalled for long with the release floorplan and in runs B and C alike, so a floorplan that moves logic only moves the draw. The fix is to take the net off general routing: drive `pixel_reset` through a DCCA onto one of the eight global lines that can reach the fabric (the card uses seven for its clocks), which is a change of `rtl/clock_reset.sv`. `memory_reset` (3,247 users) is built the same way. nextpnr gives the clocks globals 0 to 6, which leaves only global 7 for a net that reaches the fabric, so the two resets cannot both be moved this way.

### Trial with the reset on a global line

To test that fix before it is made, a scratch copy of the sources was changed in one place: the output of the pixel clock's reset synchronizer goes through a DCCA (`pixel_reset_buffer`), whose output keeps the name `pixel_reset`. The copy was synthesized with `scripts/synth.tcl` and placed and routed with the release floorplan, seed 2 first with `scripts/pnr.sh` and then seeds 1, 3 and 4 side by side with `scripts/release/run_seeds.sh`, at a load average of 8 to 15. nextpnr put the net on global 7.

```
Info:     routing clock net pixel_reset using global 7
Info: Router1 time 269.72s
Info: Max frequency for clock        '$glbnet$memory_clk': 132.17 MHz (PASS at 125.00 MHz)
timing_summary: PASS, committed seed 1 and seed(s) 3, 4 meet every clock with no hold violation
```

| Clock or figure | Target | Release seed 1 | Seed 2 | Seed 3 | Seed 4 | Global reset seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|---|
| Place and route (s) | | 1,044 | 5,315 | 1,948 | 818 | 784 | 969 | 863 | 873 |
| Router1 (s) | | 444 | 4,776 | 1,411 | 285 | 257 | 270 | 299 | 280 |
| Heavy batches | | 4 | 29 | 9 | 0 | 0 | 0 | 0 | 0 |
| `memory_clk` (MHz) | 125.00 | 134.77 | 134.41 | 129.43 | 128.60 | 138.41 | 132.17 | 137.27 | 139.20 |
| `decode_clk` (MHz) | 90.00 | 103.79 | 99.22 | 102.85 | 104.85 | 104.19 | 104.93 | 106.34 | 105.12 |
| `pixel_clk` (MHz) | 74.25 | 106.84 | 112.45 | 108.73 | 97.30 | 96.14 | 97.62 | 92.77 | 112.30 |
| `left_sclk` (MHz) | 148.50 | 280.82 | 288.85 | 246.00 | 253.68 | 254.32 | 252.78 | 286.78 | 228.36 |
| `right_sclk` (MHz) | 148.50 | 211.51 | 187.30 | 199.04 | 191.72 | 227.58 | 209.38 | 185.53 | 209.25 |
| `bridge_clk_global` (MHz) | 100.00 | 147.45 | 145.20 | 148.26 | 136.31 | 145.24 | 136.18 | 115.35 | 150.67 |
| Hold violations | | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |

Every seed routed in 13 to 16 minutes on a loaded machine, with no heavy batch, and met every clock with no hold violation. The memory clock gained 3.6 to 10.6 MHz on seeds 1, 3 and 4 and lost 2.2 MHz on seed 2.

The trial was made on a scratch copy of the 1.0 sources. The netlist differs from the release one, so every seed is a new placement. The committed change and its tests follow in "Pixel reset on a global line".

## Not run or not checked in these runs

- The floorplan runs and the trial left the committed RTL unchanged. The trial netlist was not simulated, and its reset release, crossings and four-state run were not checked. These are taken up in the next section for the committed change.
- The crossing check, the pin, clock and I/O register checks and the bitstream were not run on any seed of runs A to C.
- Seed 3 of run B was stopped by hand at 3,512 s.
- The times of runs A to C and of the trial were taken on a shared machine and are not comparable one for one with the idle release run. Their load averages are given in the introduction and with the trial.
- The debug runs were stopped at iterations 44,000 (release seed 2) and 80,000 (run B seed 3), so the later stalls of those seeds were not read.

The placement of seed 1 of the trial with the reset on a global line is in `routing_time_trial_seed1.png`.

## Pixel reset on a global line

The change of the trial is now in `rtl/clock_reset.sv`. The pixel reset synchronizer drives `pixel_reset_local`, and a DCCA (`pixel_reset_buffer`) puts it on the global line as `pixel_reset`. The same commit series also restores the flash writer's registered opcode flags of commit b3c5684, which had been taken back only because the committed seed 1 stalled in routing. The netlist is that of the release 1.1 sources with both changes. It was synthesized with `make synth` and placed and routed with `make release-summary` on seeds 1 to 4 side by side, at a load average of 7 to 13 on 15 cores (8.7 when the seeds started, 12.8 while they routed, 7.3 when they finished).

```
Info:     routing clock net pixel_reset using global 7
Info: Router1 time 309.18s                                                                          (seed 2)
timing_summary: PASS, committed seed 1 and seed(s) 2, 3, 4 meet every clock with no hold violation
```

Every seed routed in 12.5 to 14.7 minutes without a heavy batch. The most rip-ups in any batch of 1,000 arcs was 465, on seed 2. The earlier columns are on other netlists (release 1.0 on an idle machine, and the trial on the 1.0 sources), so they show the routing time and not a like-for-like clock comparison.

| Clock or figure | Target | Release 1.0, seeds 1 to 4 | Trial, seeds 1 to 4 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| Place and route (s) | | 818 to 5,315 | 784 to 969 | 881 | 855 | 750 | 827 |
| Placement (s) | | | | 396 | 329 | 265 | 341 |
| Router1 (s) | | 285 to 4,776 | 257 to 299 | 265 | 309 | 270 | 274 |
| Heavy batches | | 0 to 29 | 0 | 0 | 0 | 0 | 0 |
| `memory_clk` (MHz) | 125.00 | 128.60 to 134.77 | 132.17 to 139.20 | 132.19 | 135.15 | 136.17 | 125.08 |
| `decode_clk` (MHz) | 90.00 | 99.22 to 104.85 | 104.19 to 106.34 | 103.44 | 109.35 | 103.31 | 103.92 |
| `pixel_clk` (MHz) | 74.25 | 97.30 to 112.45 | 92.77 to 112.30 | 104.44 | 86.16 | 100.76 | 98.64 |
| `left_sclk` (MHz) | 148.50 | 246.00 to 288.85 | 228.36 to 286.78 | 264.90 | 265.96 | 270.12 | 247.89 |
| `right_sclk` (MHz) | 148.50 | 187.30 to 211.51 | 185.53 to 227.58 | 191.57 | 207.81 | 212.40 | 181.36 |
| `bridge_clk_global` (MHz) | 100.00 | 136.31 to 148.26 | 115.35 to 150.67 | 150.08 | 136.00 | 126.97 | 127.78 |
| Hold violations | | 0 | 0 | 0 | 0 | 0 | 0 |

Seed 4 meets the memory clock by 0.08 MHz. Its critical path is the underrun totals' Gray decode of lane 9 (`core.video.totals.lanes[9].gray_second`), ten LUTs in 7.99 ns, and not the flash writer.

### Release of the reset

nextpnr still times the path from the synchronizer through the DCCA to every LSR pin, but it counts the DCCA and the global line as zero. This was seen first on a small design of one synchronizer, a DCCA and eight flip-flops, whose critical path read `routing 0.00 ... Net global_reset`, and `getNetinfoRouteDelay` gives zero for every user of the global line on the card. The new step `make release-reset` reads the routed pips of each leg on every seed and checks recovery and removal at each user, as the clock and reset plan describes. nextpnr's own figure for a global endpoint (1.09 to 1.48 ns, one value per seed) is larger than the routed pips (0.10 to 0.61 ns), and the check takes it late.

```
check_reset_release: worst recovery slack 9.723 ns at clocks.left_align.pixel_aligned_TRELLIS_FF_Q.LSR, period 13.468 ns   (seed 2)
check_reset_release: worst removal slack 0.624 ns at clocks.left_align.pixel_aligned_TRELLIS_FF_Q.LSR                        (seed 4)
release: caught: worst recovery slack -1.689 ns at clocks.left_align.pixel_aligned_TRELLIS_FF_Q.LSR, period 2.000 ns
```

| Seed | Users judged | Worst recovery slack (ns) | Worst removal slack (ns) | Left to the crossing check |
|---|---|---|---|---|
| 1 | 2,392 | 9.779 | 0.986 | 4 |
| 2 | 2,392 | 9.723 | 1.014 | 4 |
| 3 | 2,392 | 9.779 | 0.986 | 4 |
| 4 | 2,392 | 10.503 | 0.624 | 4 |

The four users left to the crossing check are the two memory-clock stages of `core.video.pixel_reset_sync` and two LUTs that form the asynchronous reset of the lane FIFO flush synchronizers and of `core.lane_reset_sync`. The first version of the check judged those two LUTs against the slack of the pixel clock's critical path and failed seed 2 (11.61 ns critical path, recovery short by 0.25 ns). Their flip-flops all take them on an asynchronous LSR, as synchronizers, so the check now leaves such users to the crossing list.

### Crossing check

The crossing check fails on every seed with one unlisted crossing. The reset cause `request_q[0]` is launched on the memory clock and reaches the pixel reset synchronizer through the LUT that forms its asynchronous reset. nextpnr labelled that LUT's net `<async>` in the routed 1.0 seed and labels it `posedge memory_clk` here, so the crossing was present before and is now reported. It is an asynchronous assertion released by the synchronizer, and a row for it was added to a scratch copy of the crossing list only. With it, all 34 rows pass on all four seeds (worst 5.47 to 7.87 ns against 13.47 ns). The committed list does not have the row yet.

```
check_crossings: FAIL unlisted crossing memory_clk -> pixel_clk: 6 endpoints, for example clocks.pixel_reset_local_TRELLIS_FF_Q.LSR at 7.87 ns
check_crossings: memory_clk -> pixel_clk reset: 6 endpoints, worst 7.87 ns of 13.47 ns at clocks.pixel_reset_local_TRELLIS_FF_Q.LSR   (scratch list, seed 1)
```

### Tests

A behavioural DCCA model in `tb/models/ecp5/` passes CLKI while CE is high and holds the output low otherwise. The top-level build, the four-state run and the netlist smoke test take every model in that folder. To see that a wrong model is noticed, the four-state run was compiled once by hand with a copy of the model whose output is tied low, so that the pixel reset never reaches its users. It failed as it must (`tb_xcheck: FAIL, 5 output groups unknown after reset in 8000 samples`, the program and clean links, the VCXO controls and the LEDs). That run is not a make target.

| Test | Command | Result |
|---|---|---|
| Flash writer | `make flash-test` | 40 passed, 0 failed |
| Top-level testbench, every CI group | the six groups, four planted faults and two delay seeds of `make tbtop-test`, run three at a time by hand with the target's command lines, then `tb/top/tally.py` | 53 passed, 0 failed, 4 planted faults caught, program delay spread 18 ps over 3 power-ups |
| Top-level case groups | `make tbtop-cases TBTOP_CASES_JOBS=3` (seven case groups and the coverage group) | 53 passed, 0 failed, no known miss |
| Resets alone and first access after each | groups `resets_mp`, `resets_first`, `resets_bd` of the above | 8, 10 and 8 passed, 0 failed |
| SCLK aligner and release checks' self-test | `make clock-test release-selftest` | PASS, all 8 aligner cases and all 17 self-test cases |
| Pack and I/O registers | `make pack check-ioregs-card` | PASS, all 171 SDRAM pins registered |
| Pins, clocks, placement picture | `make release-checks` | PASS |
| Four-state run | `make release-xcheck`, `make release-xcheck-bad` | PASS, 16 groups known in all 8,000 samples, both planted faults caught |
| Reset release | `make release-reset release-reset-bad` | PASS on seeds 1 to 4, planted period caught |
| Crossings | `make release-crossings` | FAIL, one unlisted crossing (above) |
| Netlist smoke test | `make release-netlist` | FAIL, 4 passed, 1 failed: VERSION reads 0x00010001 (release 1.1) and the bench still expects 0x00010000. The card came out of reset through the DCCA model and the other register checks passed. |

The placement of seed 1 is in `routing_time_global_seed1.png`.

### Not run or not checked

- The 1.1 sources without the DCCA were not placed and routed in this session, so there is no like-for-like comparison of the clocks on one netlist.
- The DCCA allowance of 0.5 ns is assumed, not measured, and the global line's delay is nextpnr's model.
- The crossing list lacks the `request_q[0]` row, so `make release-crossings` fails as committed.
- The planted faults of the case groups, the full-length runs, the coverage run, the golden and update images and `make release-netlist-bad` were not run on this netlist. The bitstream of seed 1 was packed (`make release-bitstream`, 1,263,409 bytes).
