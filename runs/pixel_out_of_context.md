# Pixel units out of context

The keyer layer, both chroma filters, the crosspoint and the whole pixel path were synthesized with Yosys 0.69 (`synth_ecp5`) and placed and routed alone with nextpnr-ecp5 0.11.1 (`--85k --package CABGA756 --speed 8 --out-of-context`). The pixel clock is constrained at 100 MHz, a third above 74.25 MHz, and the memory clock of the pixel path at 125 MHz. You can repeat the runs with `make pixel-ooc` (seed 1, every unit) and `make pixel-ooc-seeds` (the pixel path on seeds 2 to 4). The figures below come from those two targets on the RTL of commit 4bb52e2.

## Results

| Unit | Seed | Clock | Fmax (MHz) | Target (MHz) | LUT4 | FF | EBR | MULT18X18D | LUTRAM cells |
|---|---|---|---|---|---|---|---|---|---|
| keyer_layer | 1 | clk | 154.8 | 100 | 710 | 725 | 0 | 6 | 0 |
| chroma_interpolator | 1 | clk | 243.1 | 100 | 382 | 491 | 0 | 0 | 0 |
| chroma_decimator | 1 | clk | 188.2 | 100 | 121 | 154 | 0 | 0 | 0 |
| crosspoint | 1 | clk | 236.3 | 100 | 476 | 75 | 0 | 0 | 32 |
| pixel_path | 1 | clk_pixel | 134.2 | 100 | 4,904 | 5,660 | 0 | 24 | 32 |
| pixel_path | 1 | clk_memory | 177.1 | 125 | | | | | |
| pixel_path | 2 | clk_pixel | 141.7 | 100 | | | | | |
| pixel_path | 2 | clk_memory | 178.3 | 125 | | | | | |
| pixel_path | 3 | clk_pixel | 129.9 | 100 | | | | | |
| pixel_path | 3 | clk_memory | 170.4 | 125 | | | | | |
| pixel_path | 4 | clk_pixel | 132.5 | 100 | | | | | |
| pixel_path | 4 | clk_memory | 178.3 | 125 | | | | | |

LUT4 counts the logic cells that nextpnr reports as TRELLIS_COMB, which includes the halves of carry cells and the logic cells of distributed RAM. The pixel path holds the background interpolator, four keyer layers, the program decimator and the crosspoint. Against the budget of four layers (6,000 LUTs, 16 EBRs and 64 multipliers) and the filters with the crosspoint (2,000 LUTs and 16 multipliers), it uses 4,904 LUTs, no EBR and 24 multipliers. About 280 of those LUTs add up the three lane counts of each player on the memory side. Each layer uses 6 multipliers: the gain, the opacity, and the mix of Y, Cb, Cr and key. The alignment that the budget had given EBRs is done by staggering the lane reads, so only the crosspoint needs storage, and it fits in 32 distributed RAM cells.

The latency from the background at the pixel path's inputs to the program at its outputs is 26 pixel clocks, in both rates. The pixel path unit test measures it on every run.

## Crossings in the pixel path

| Crossing | From | To | Method | Routed delay (seed 1) |
|---|---|---|---|---|
| Layer, background and clean settings | memory | pixel | Holding register and toggle handshake, resent on every round trip | 1.19 ns |
| Underrun counts | pixel | memory | Gray-coded counter per lane, two flops, then summed per player | 1.19 ns |
| Playing flags (`player_playing`) | memory | pixel | Two flops per level, sampled at each player's first active line | |
| Restart (`player_restart`) | pixel | decode | Toggle from a flop, synchronized by the lanes | |

The holding register changes only while the request and acknowledge toggles agree, and the pixel side captures it at least one pixel clock after the request has passed its two flops. The 1.19 ns of routed delay on those bits is far inside that 13.5 ns window.

```
Info: Max frequency for clock  'clk_pixel': 134.21 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'clk_memory': 177.15 MHz (PASS at 125.00 MHz)
Info: Max delay posedge clk_memory -> posedge clk_pixel : 1.19 ns
Info: Max delay posedge clk_pixel  -> posedge clk_memory: 1.19 ns
```

## Crosspoint multipliers

The first run of the whole pixel path reached only 109.8 MHz. Its critical path ran from the clean select register through a MULT18X18D into the crosspoint's read address and the distributed RAM. The read offset had been written as a product of the select and the layer step, and Yosys mapped that 5-bit product to a DSP block with 3.07 ns of delay. The offsets now come from a case table into a register, so the read address is one 5-bit subtraction.

| Run (seed 1) | pixel_path clk_pixel (MHz) | MULT18X18D |
|---|---|---|
| Offset as a product (commit 1d1dc40) | 109.8 | 26 |
| Offset from a registered table (commit a53af95) | 139.1 | 24 |

The critical path of the pixel clock is now in a keyer layer. On seed 1 of commit 4bb52e2 it is the rounding, addition and clip of the mix (7.45 ns), and on commit a53af95 it was the opacity limit feeding the unregistered opacity multiplier (7.19 ns, of which 3.07 ns in the multiplier). Both have more than 2.5 ns of slack at 100 MHz.

## Chroma-key distance for release 1.1

A keyer layer of release 1.1 may use at most 781 LUT4, 6 multipliers and no EBR, a tenth above the 710 LUT4 of release 1.0, and must still reach 100 MHz alone. The distance of the chroma key was synthesized alone before the layer was changed, with the same Yosys and nextpnr-ecp5 commands as the other units. You can repeat the committed row with `make pixel-ooc`, or with the single target `build/pixel/ooc/seed1/chroma_distance.report.json`, on commit 90df957.

The first form kept one subtractor for Cb and one for Cr. It took 105 LUT4, far over what a tenth leaves for the distance and the source select together. nextpnr adds about four logic cells to every carry chain (carry in and carry out), so each chain that is saved counts more than its bits. Because Cb and Cr reach the layer on alternate clocks, the committed `chroma_distance` shares one subtractor between them and keeps the Cb magnitude for a clock. This gives the same D on every pixel and saves 16 LUT4.

| Form (seed 1) | LUT4 | FF | Fmax (MHz) |
|---|---|---|---|
| max + min/2, two subtractors | 105 | 47 | 208.9 |
| max + min/2, one shared subtractor (committed) | 89 | 47 | 215.5 |
| max + min/4, two subtractors | 104 | 47 | 208.1 |
| max only, one shared subtractor | 64 | 45 | 269.2 |
| mb + mr, one shared subtractor | 56 | 47 | 262.1 |

Only the committed row comes from `make pixel-ooc`. The other rows come from edited copies of the module, which are not kept, run through the same `synth_ecp5` and `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed 1` commands. A quarter of the smaller magnitude costs the same as a half, so it is no cheaper alternative. The larger magnitude alone and the sum of both are cheaper, but they change the shape of the tolerance from a near circle to a square or a diamond.

The layer can pay for the distance itself. Each mix output rounds with `(w + 512) >>> 10` and then adds the video below, which is two carry chains. Adding `w >>> 10` and bit 9 of `w` to the video below gives the same value in one chain. A Yosys `sat -prove` over every fill, below, alpha and key input showed both forms equal for Y, Cb, Cr and the key, and failed as expected when the rounding bit was removed. The proof was run from a throwaway file and is not yet a project check. Trial layers, also from edited copies, gave the figures below.

| Layer trial (seed 1) | LUT4 | FF | MULT18X18D | Fmax (MHz) |
|---|---|---|---|---|
| Release 1.0 layer | 710 | 725 | 6 | 154.8 |
| 1.0 layer, one chain per mix output | 640 | 725 | 6 | 184.8 |
| Chroma key added, two chains per mix output | 810 | 774 | 6 | 162.5 |
| Chroma key added, one chain per mix output | 741 | 774 | 6 | 181.0 |

The trial with the chroma key had the distance, a four-clock delay on the stored key in place of four stages of the alpha delay, the source select and the 12-bit clip subtraction. It is under the bar by 40 LUT4 only with the single-chain mix. Its stored-key path was not simulated, so the trial says nothing yet about bit-exactness.

The committed module was compared with the formula in a throwaway Verilator testbench, over 119,000 pixels with random key colours, keyed-out lines and samples that stop on either pixel of a pair. It found no mismatch, and a copy that took the magnitude in two's complement failed on 71,069 pixels. The pixel unit benches do not yet test the module.

## Keyer layer with the chroma key (release 1.1)

The layer of release 1.1 takes its key from the stored key lane or from `chroma_distance`, which forms D from the co-sited pair at the layer input. Both pixels of a pair get D only when the take flags of both were set. The source select sits four clocks after the player register, where the distance is ready. The stored key is delayed by those four clocks, and the four-stage alpha delay of release 1.0 is gone, so both sources reach alpha on the clock that release 1.0 used. The clip subtraction is 12 bits wide. Each mix output adds the video below and rounds in one carry chain (`keyer_mix_video` and `keyer_mix_key`), because the rounding bit enters as a carry below the low bit.

The release 1.1 rows come from `make pixel-ooc` (seed 1) on commit 2f6dbed. The release 1.0 rows were made with the same Yosys and nextpnr commands on the pixel RTL of commit 4016f43, copied out of git into a scratch folder. Its keyer layer gives exactly the figures of the results table above.

| Unit (seed 1) | Release | LUT4 | FF | MULT18X18D | EBR | Fmax (MHz) |
|---|---|---|---|---|---|---|
| keyer_layer | 1.0 | 710 | 725 | 6 | 0 | 154.8 |
| keyer_layer | 1.1 | 687 | 773 | 6 | 0 | 182.8 |
| Four layers | 1.0 | 2,840 | 2,900 | 24 | 0 | |
| Four layers | 1.1 | 2,748 | 3,092 | 24 | 0 | |
| chroma_distance | 1.1 | 90 | 47 | 0 | 0 | 209.6 |
| pixel_path, pixel clock | 1.0 | 4,914 | 5,688 | 24 | 0 | 122.8 |
| pixel_path, pixel clock | 1.1 | 4,829 | 6,136 | 24 | 0 | 125.1 |
| pixel_path, memory clock | 1.0 | | | | | 177.1 |
| pixel_path, memory clock | 1.1 | | | | | 171.2 |

The bar of a layer is 781 LUT4 (3,124 for four), 6 multipliers, no EBR and 100 MHz. The layer meets it with 94 LUT4 to spare and is 23 LUT4 smaller than the layer of release 1.0. Yosys maps it to 129 CCU2C and 347 LUT4, against 159 CCU2C and 294 LUT4 in release 1.0, so the carry chains saved by the mix pay for the distance and the select. The layer gains 48 flip-flops: 47 in the distance and one bit of the clip subtraction. The stored-key delay takes the 40 flip-flops of the old alpha delay. The pixel path gains 448 flip-flops, of which 252 are the 84 new setting bits in its three copies of the keyer set (boundary capture, holding register and applied set).

The critical path of the layer is unchanged in kind. It runs from the alpha register through the Y mix multiplier:

```
Info: Max frequency for clock 'clk': 182.85 MHz (PASS at 100.00 MHz)
Info:      logic  3.07  4.61 Source difference_y_MULT18X18D_A9.P20
Info:      setup  0.00  5.47 Source weighted_y_TRELLIS_FF_Q_11.M
```

On the three other seeds (`make pixel-ooc-seeds`) the pixel path reaches 125.8, 115.7 and 119.6 MHz on the pixel clock and 173.4, 185.7 and 181.0 MHz on the memory clock. In the pixel path the worst pixel-clock path on seed 1 runs from the raster line register through the first-line compare and a player's take flag into the reset input of its sample register (7.99 ns). The settings crossing has 1.59 ns of routed delay into the pixel domain on seed 1.

The one-chain rounding is now a project check. `make pixel-proof` runs a Yosys `sat -prove` of `keyer_mix_video` and `keyer_mix_key` against the rounding of release 1.0 over every fill, below, alpha and key input. `make pixel-proof-planted` moves the rounding bit of each form in a copy and requires a counterexample. Both are in CI.

## Not checked

nextpnr-ecp5 reports no hold analysis for these runs, so hold was not checked. The units were placed alone, without the lanes, the raster or the I/O ring around them, so the figures say nothing about routing congestion in the full design.
