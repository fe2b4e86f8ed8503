# Chroma-key tests of release 1.1

The chroma key was checked at three levels against the model, which was written from "Chroma key" in the specification and not from the RTL. The model forms the distance of each co-sited pair, gives both pixels of a pair zero unless the pixel path took both, and passes the key into the clip subtraction whole. The RTL under test is the keyer layer of commit 995a0e4, merged into the test branch at commit d0d3a46. The runs below are on commit 6ed8c62 unless a row says otherwise, with 4 active lines and seed 1 at the top level.

## Results

| Run | Result |
|---|---|
| `make model-cpp-test` (runner with `--jobs 3`, commit 1e3c045) | 136 passed, 0 failed. The unit tests give 54 passed, with nine chroma cases (every Cb, Cr pair against seven key colours, the corners of the plane, the valid gate, a stop on the odd pixel of a pair, the clip stage from -1,023 to 1,534 and the keyed clips). The ten chroma faults of `model/tests/mutants.txt` are all killed |
| `make pixel-test` | 366 passed, 0 failed: filters 61, keyer 146, distance 23, crosspoint 32, pixel path 100, four-state run 4 |
| `make pixel-test-corrupt` | every bench catches its spoiled expected value |
| `make pixel-chroma-planted` | three planted faults caught (table below) |
| `make pixel-coverage` (commit 1e3c045) | 96.0% of the pixel RTL's lines (317 of 327). Every line of `chroma_distance` and `keyer_layer` is hit. The negative clamp of `keyer_mix` is never hit |
| `tb_top +scenarios=chroma +limit_ms=40` | 10 passed, 0 failed, 33 ms simulated in 511 s of CPU |
| `tb_top +scenarios=chroma_links +limit_ms=160 +returns=4` (commit 5ea22b3) | 10 passed, 0 failed, 50 ms simulated in 832 s |
| `make tbtop-cases TBTOP_CASES_JOBS=3` | 52 passed, 0 failed, no listed miss, 1,596 s of runs three at a time on a shared machine, the chroma group among them |
| The acceptance run on the full-field build (`tb_top +scenarios=acceptance +preload +clip_fields=8 +noise_fields=23`), stopped at 461 ms | input fields 0 to 24 exact at all three links with no mismatch. Chroma keys on layers 0 and 2 were committed in input field 20 for line 564 and applied there (SETTINGS_COMMIT 0x00000200), and fields 21 to 24 were compared with them on (30,907,756 program words compared in all) |
| The groups, planted faults and delay seeds of `make tbtop-test`, run three at a time from the same build and tallied with `tb/top/tally.py` | 50 passed, 0 failed, no listed miss, three planted faults caught, program delay 3,460,402 to 3,460,420 ps over three power-ups (spread 18 ps) |

The keyer bench drives rows of the `keygreen`, `keyskin`, bars, zone plate and noise clips through the chroma key, key colours and fills at the corners of the CbCr plane, clip, gain and opacity at their limits, samples that stop on pixel 700 and on pixel 1001, a keyed-out player under a green key with clip 60 and gain 512, and source and colour changes one and three clocks before a line. The pixel path bench adds four fields with chroma keys: all four layers, a starved and a stopped player, a short luma row that stops player 0 on pixel 1,919 under a chroma key, and the sources swapped at each boundary, the last set loaded a few clocks before the scheduler's latch.

## Timing with each source

The chroma group measures the program delay and the offset of each clean output's EAV from the program's over one frame, first with stored keys and then with chroma keys on all four layers.

```
tb_top:   52 lines, delay 3460233 to 3460428 ps, 256.666 to 256.680 pixel clocks
tb_top:   stored keys: clean 1 EAV 6739 to 6742 ps from the program's over 53 lines
tb_top:   52 lines, delay 3460244 to 3460569 ps, 256.666 to 256.691 pixel clocks
tb_top:   chroma keys: clean 1 EAV 6739 to 6742 ps from the program's over 53 lines
tb_top:   chroma keys: program delay 3460407 ps, release 1.0 gave 3460401 ps     ok
```

| Figure | Release 1.0 layer (commit 0c10ca1) | Stored keys | Chroma keys |
|---|---|---|---|
| Program delay, middle of the frame's spread | 3,460,330 ps | 3,460,330 ps | 3,460,407 ps |
| Clean 1 and clean 2 EAV after the program's | 6,739 to 6,742 ps | 6,739 to 6,742 ps | 6,739 to 6,742 ps |

The release 1.0 column comes from the same group run on the bench before the chroma layer was merged. The spread of the program delay follows the PLL start phases and stays within the 500 ps that the group allows around the 3,460,401 ps of the release 1.0 record.

## Planted faults

| Fault | Where | Caught by |
|---|---|---|
| Magnitudes in two's complement | copy of `rtl/chroma_distance.sv` | distance bench, 19 of 23 checks |
| Each pixel of a pair gated by its own take flag | copy of `rtl/chroma_distance.sv` | distance bench, 4 of 23 checks. The first distance module (commit 90df957) in the pixel path bench fails field 12 at pixel 1,918 (got 709, want 554) |
| Distance cut to ten bits before the clip | copy of `rtl/keyer_layer.sv` | keyer bench, 52 of 146 checks |
| Model keys layer 1 on a Cb one code off the card's (`+plant=21`) | top-level glue | `chroma keys on four layers: link 0 bit-exact (275 wrong)` and every later part of the group |

## Before and after the chroma layer

The chroma group was first run on the release 1.0 layer, which ignores KEY_SOURCE and KEY_COLOUR. The program then differed from the model in 7,684 of 56,940 words of the first field with chroma keys, and the whole sequence in 46,104 of 1,497,418 words, while both clean outputs stayed exact. This shows that the chroma keys change the program and that the group sees it.

| Check in group chroma | Release 1.0 layer | Chroma layer (commit 995a0e4) |
|---|---|---|
| Chroma keys on four layers, words wrong at all three links | 46,104 of 1,497,418 | 0 of 1,147,618 |
| KEY_SOURCE and KEY_COLOUR read back | 0 | staged values |
| Source switches at boundaries, stop and underrun under chroma keys | failed or not reached | exact |

## Not run or not checked

The acceptance run was stopped by hand after input field 24, about an hour into the run, because the whole run takes about six hours. Its raw stretch, link pull, the return to stored keys at input field 104 and its end checks were not reached with the chroma keys. `make tbtop-test` was not run as a target, because it starts eleven simulations at once, and `make tbtop-cases-full` and `make release-coverage` were not run on this branch. The chroma_links group and plant 21 were run directly from the CI build instead. The chroma_links group ran one link return, not four, because the group calls `case_return` once. The clean outputs' alignment was measured at 59.94 only, and at 50 fields the chroma_links group compares the words but does not measure the delay.
