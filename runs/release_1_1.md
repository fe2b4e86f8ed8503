# Release 1.1 run

Release 1.1 is the release run of commit 84ebb18 below. `make release` ran to
its end in a fresh clone of the repository with an empty build folder and
printed `release: PASS, every step passed`. The RTL of commit 84ebb18 is that
of commit 8922a4b (run U2 of "Release 1.1 update image runs"), and the
commits after it change only records and documents. The update image's
VERSION register reads 0x00010001 (1.1) and the golden image's 0x00010000
(1.0).

## Release run of commit 84ebb18

The run was started at 12:25 UTC on 2026-12-23 and ended 11,358 s later,
at about 15:35. Two other top-level testbench jobs shared the machine for
most of the run (load average 6 to 12), so the acceptance run, which sets
the time, took 11,106 s.

```
timing_summary: PASS, committed seed 1 and seed(s) 2, 3, 4 meet every clock with no hold violation
crossings: PASS on seed(s) 1 2 3 4
line_coverage: PASS, 96.0% of RTL lines covered
release: every field update case passed
tbtop: acceptance took 11106 s
release: PASS, every step passed
```

### Timing

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `memory_clk` | 125.00 | 138.97 | 133.94 | 131.82 | 138.43 |
| `decode_clk` | 90.00 | 104.13 | 102.50 | 95.87 | 101.16 |
| `pixel_clk` | 74.25 | 94.03 | 103.14 | 106.43 | 100.68 |
| `left_sclk` | 148.50 | 256.67 | 240.27 | 258.93 | 250.56 |
| `right_sclk` | 148.50 | 203.29 | 178.06 | 184.23 | 171.67 |
| `bridge_clk_global` | 100.00 | 152.28 | 149.28 | 158.25 | 151.22 |
| Hold violations | | 0 | 0 | 0 | 0 |
| Place and route time | | 671 s | 627 s | 660 s | 655 s |
| Router1 time | | 227 s | 225 s | 223 s | 235 s |
| Worst removal slack of the pixel reset | | 1.073 ns | 1.173 ns | 0.986 ns | 0.954 ns |

All four seeds meet every clock with no hold violation. The clock figures
equal those of run U2 on the same netlist, and the seed 1 bitstream is byte
for byte that of run U2 (SHA-256 b9920624...4f7709c), so the placement
picture of seed 1 is the one committed as `update_image_8922a4b_seed1.png`
and is not committed again. The card uses 50,918 of 83,640 logic cells
(`TRELLIS_COMB`, 60%), 32,715 flip-flops (39%), 304 distributed RAM write
ports, 81 of 208 DP16KD, 25 of 156 MULT18X18D, 8 of 56 DCCA and all 4 PLLs.

### Other steps

| Step | Result |
|---|---|
| Clock crossings, seeds 1 to 4 | PASS on every seed, 33 listed crossings within their bounds, 1,271 endpoints launched and captured on different clocks on seed 1 |
| Planted crossing | caught: `check_crossings: FAIL unlisted crossing pixel_clk -> memory_clk: 46 endpoints` |
| Pixel reset release, seeds 1 to 4 | PASS, 2,393 users released within the period, worst recovery slack 9.405 ns (seed 2) |
| Planted reset period | caught: `worst recovery slack -1.863 ns ... period 2.000 ns` |
| Pins, clocks, I/O registers | PASS, 230 port bits and 250 package pins, 13 clocks at their targets, 171 of 171 SDRAM pins in their I/O cells |
| Bitstream, seed 1 | packed, 1,265,236 bytes |
| Four-state run | PASS, 17 output groups known in all 1,245,542 samples (6,227 us through link lock, training and the first field), 3,900 s; both planted unknowns caught (`vcxo_steer` at 4,067 ns, `request_q`) |
| Netlist smoke test | 5 passed, 0 failed (IDENTIFICATION 0x434c5053, VERSION 0x00010001, KEY_GAIN and CLIP_ADDRESS read back); the planted fault (bridge data bit 3 tied low) caught |
| Line coverage | PASS, 96.0% (695 of 724 line points) over sixteen groups, their checks 107 passed, 0 failed, coverage runs 1,194 s |
| Golden image | commit 4016f43 exported and routed on seed 1 (774 s), plain pack equal to release 1.0's 1,259,363-byte bitstream, packed with next boot address 0x810000 (1,259,364 bytes) |
| Update image | seed 1 packed with next boot address 0x000000, 1,265,236 bytes, 13,294 compressed frames |
| Flash image | 16,777,216 bytes, eleven byte ranges and the three boot paths match the flash map, four planted misplacements caught; second image at 0x810100 to 0x944f53, image CRC-32 0x52053725 |
| Field update bench | every case passed: complete 8 passed (932 s), erase 7 (425 s), program 7 (457 s), record 7 (862 s), reload 4 (561 s) |
| Full field pair (`tbtop-full`) | 5 passed, 0 failed, 311 s; 800,096 host words written during playback found in the parts, no underrun, no SDRAM timing violation |
| 120-field acceptance run (`tbtop-acceptance`) | 11 passed, 0 failed, 11,106 s for 2,090.9 simulated ms |

### Acceptance run

The acceptance run gave exactly the figures of run 14 in "Acceptance runs",
with the receiver, reset and flash writer changes of commit 8922a4b in the
RTL and the bench's assertions in force:

```
tb_top:   returned 48.67 ms after the pull, moved by 588 lines and 309.0 pixels
tb_top:   relocked 22.10 ms after the return                                   ok
tb_top:   re-phased from raster line 246 position 325 (field 1, active video) to line 783 (active)
tb_top:   relocked 5.23 ms after the return                                    ok
tb_top:   link 0: 141865126 words compared in the checked fields, 0 wrong; 149763126 since the first cue, 0 wrong, 299 unknown
tb_top:   link 1: 141865126 words compared in the checked fields, 0 wrong; 149763126 since the first cue, 0 wrong, 1 unknown
tb_top:   link 2: 141865126 words compared in the checked fields, 0 wrong; 149763126 since the first cue, 0 wrong, 1 unknown
tb_top:   185 uploads sent (33585856 memory words), 46 cued, 119 input fields
tb_top: 0 SDRAM violations, 0 bridge errors at 2090.916 ms
```

Every word of all three links was exact from the first cue, with four raw
noise players, chroma keys on layers 0 and 2 from field 20 to 104, both
link pulls and host uploads. No lane underran (least slack 6,900, 6,397,
5,791 and 5,177 memory clocks), and the program delay was 3,460,402 ps after
the first lock and after both returns. Of the 22.10 ms relock after the
random-phase return, 17.44 ms is the bench's silence while the link source
model moves its timeline (it delays its next word by the move and sends
nothing, not even the clock pair), so the card locked about 4.66 ms after
the link's first edges ("Link limit case runs", group `links_jump`).

### What this run does not show

- The bench's DELAYF model before commit c1a3106 lost every edge that came
  within its delay of the one before, so every data eye of the CI build
  ended at tap 67. With the model fixed, a data pair one bit early trains
  on the part of its eye below tap 127 and locks where the specification
  says training must fail ("Link limit case runs"). Release 1.1 carries
  this fault.
- A re-phase onto the same first active line after the players began it
  makes every playing player count three lane underruns in the RTL of this
  release ("Re-phase runs"). No run of this release placed a re-phase there.
- The link slip, training failure and genlock range groups
  (`make tbtop-cases-full`) are not part of `make release`.
- Every figure comes from simulation and from nextpnr's timing model. No
  image was loaded into a device.

## After the release

Two faults that the release carries were fixed on main after it, each with
a test that fails on the release's RTL: the pixel path's handling of a
same-line re-phase of the first active line ("Re-phase runs") and the
training rule of `link_rx` ("Link limit case runs"). They are in no release
run.

| Run | Commit | Result |
|---|---|---|
| `make release-timing` (run U3 of "Release 1.1 update image runs") | e450068, re-phase fix | every clock met with hold 0 on seeds 1 to 4, crossings and reset release pass |
| `make release-timing` (run U4) | RTL of 4d544fc, both fixes | every clock met with hold 0 on seeds 1 to 4 (decode clock 94.61 MHz, pixel clock 85.68 MHz at worst), crossings and reset release pass |
| `.ci/run` in a fresh clone with an empty HOME | 4d544fc | 46 passed, 0 failed in 1,827 s, beside the full case groups |
| `make tbtop-cases-full TBTOP_CASES_JOBS=8`, first six groups | 63a774e | 57 passed, 0 failed in 1,846 s (`cases_rephase_2` to `_4`, `cases_rate`, `chroma_links`, `rephase_points`) |
| The same run, link groups | 63a774e | `links_aligner` 7 passed, `links_pairs` 8 passed, `links_jump` 5 passed, 0 failed and no listed miss; `links_range` had passed every section up to "beyond the pull range +56 ppm at 50" at 145 ms when this record was written and had not ended; the planted faults of the target had not started |

The acceptance run, the four-state run, line coverage, the netlist smoke
test and the field update bench were not run on the fixed RTL.
