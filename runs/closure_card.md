# Whole-card closure runs

These runs place and route the whole card on seeds 1 to 4 side by side with `scripts/release/run_seeds.sh`, which calls `scripts/pnr.sh` with `--placer static` and `--detailed-timing-report` and no allow option. Tools were Yosys 0.69 (`read_slang`, `synth_ecp5`) and nextpnr-ecp5 0.11.1, on the LFE5U-85F, speed grade 8, CABGA756. The machine was shared with other jobs (load average 30 to 40 on 15 cores), so a seed took about 35 minutes where the release run of commit 24c50ed took 15.

nextpnr reports one critical path per clock. To read every failing group of a run at once, `make endpoint-report ENDPOINT_SEED=DIR` reloads a routed seed in nextpnr, writes the routed delay of every net user (`scripts/net_delays.py`) and adds fixed cell delays from nextpnr's own path reports to find the longest arrival at every register input (`scripts/endpoint_paths.py`). Its worst memory-clock arrival was 9.00 ns on seed 1 of the release run, where nextpnr reported 8.99 ns, and 9.55 ns on seed 1 of run A against nextpnr's 9.54 ns. The figures below marked "endpoint report" come from it, and the others are nextpnr's.

## Run A

Run A is the netlist of commit 5487597: the release tree with the scheduler's row issue registered per lane, the keep attributes on the decode lane's start flag and every FIFO's flush registers, and the scheduler's raster line compares formed a clock ahead.

### Cause and fix

On seed 1 of the release run of commit 24c50ed the memory clock failed on the controller's initialized flag, which ran through the scheduler's act decision (`issue_row`) into the room counts of all twelve lanes, each placed beside its buffer (9.0 ns, 7.1 ns of it routing). The act decision of stage 7 is now formed in stage 6 from the values that its terms will take, each lane has its own registered copy of the issued length, and the scheduler takes the initialized flag through its own register.

The decode clock failed on seed 3 (86.17 MHz) because synthesis had merged the start flag `running` of all twelve decode lanes into one flip-flop in lane 8, which then drove lane 0 across the die (11.61 ns, 9.84 ns of routing). The flag and the lane's restart synchronizer are now kept per lane with `(* keep *)` on their processes. A test on a four-instance design showed that `keep` on the signal does not stop the merge and `keep` on the process does. Every FIFO's flush registers are kept per instance for the same reason.

| Clock | Target (MHz) | Release seed 1 | Seed 2 | Seed 3 | Seed 4 | Run A seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|---|
| `memory_clk` | 125.00 | 111.28 | 92.11 | 101.76 | 112.87 | 104.79 | 95.37 | 111.63 | 113.13 |
| `decode_clk` | 90.00 | 105.08 | 103.93 | 86.17 | 100.58 | 99.63 | 105.01 | 101.57 | 108.91 |
| `pixel_clk` | 74.25 | 99.96 | 98.47 | 98.22 | 102.82 | 102.27 | 101.29 | 106.07 | 101.73 |
| `left_sclk` | 148.50 | 257.07 | 274.35 | 261.30 | 255.30 | 235.07 | 213.04 | 244.92 | 270.27 |
| `right_sclk` | 148.50 | 187.23 | 215.75 | 225.43 | 231.37 | 188.96 | 182.58 | 165.67 | 196.89 |
| `bridge_clk_global` | 100.00 | 158.28 | 167.95 | 170.88 | 165.76 | 173.40 | 159.41 | 170.30 | 161.52 |
| Hold violations | | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |

The decode clock now meets 90 MHz on every seed. The memory clock still fails on every seed. The endpoint report of run A shows these groups over or near 8 ns:

| Group | Worst (ns) | Seeds | Owner |
|---|---|---|---|
| Import DMA, packet decoder and bridge FIFOs, in a loop between them | 8.8 to 10.5 | all | bridge area |
| Controller queue head through the column, bank and timer decisions | 8.46 and 8.53 | 2, 3 | this area |
| Buffer level through the room compare into the select's ready flag | 7.7 to 8.35 | all | this area |
| Raster jump and refresh terms into the act decision and the lane issue flags | 7.6 to 7.95 | all | this area |
| Flash writer data index into its start flag | 7.7 to 8.1 | all | boot area |
| Register bus read address into the flash read register | 7.6 to 8.1 | 1, 2, 4 | control area |

```
ERROR: Max frequency for clock        '$glbnet$memory_clk': 104.79 MHz (FAIL at 125.00 MHz)
endpoint_paths: memory_clk, period 8.00 ns, 13971 endpoints, worst 9.55 ns, 81 over the period
    9.55 ns     1 endpoints  core.host_import.closing_count -> core.packets.partial
    7.95 ns     1 endpoints  core.buffers.lane_buffer[4] -> core.deadlines.row_ready
```

The room compare ran from the buffer's write level through its subtract and compare, which the placer put beside the buffer, and then 3.0 to 3.7 ns across the die into the scheduler. The controller path is eight gates deep, and the controller alone meets 189 MHz out of context, but in the card its logic is spread over 28 by 30 tiles.

The placement of run A seed 1 is in `closure_a_seed1.png`.

## Run B

Run B is the netlist of commit d161688: run A with the scheduler's select and act paths shortened (commit 6c1d681) and each lane's room compared beside its buffer (commit d161688). Every change but the room compare keeps the scheduler cycle for cycle, which the unchanged figures of `make memory-test` show.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `memory_clk` | 125.00 | 94.10 | 97.69 | 100.87 | 102.62 |
| `decode_clk` | 90.00 | 96.98 | 97.90 | 96.82 | 105.41 |
| `pixel_clk` | 74.25 | 100.23 | 96.14 | 94.37 | 100.21 |
| `left_sclk` | 148.50 | 252.72 | 239.98 | 256.02 | 205.25 |
| `right_sclk` | 148.50 | 207.90 | 210.35 | 219.11 | 190.88 |
| `bridge_clk_global` | 100.00 | 168.66 | 155.23 | 152.79 | 153.26 |
| Hold violations | | 0 | 0 | 0 | 0 |

The memory clock fell on every seed to the loop between the packet decoder, the import DMA and the bridge FIFOs, which limited all four seeds (9.75 to 10.63 ns, of which 7.7 to 8.6 ns routing). Run B was synthesized before the bridge area's rework of those units reached this branch.

```
Info:   clk-to-q  0.40  0.40 Source core.packets.register_read_TRELLIS_FF_Q_DI_LUT4_Z_1_D_LUT4_D_C_LUT4_C_Z_TRELLIS_FF_Q_1.Q
Info:      logic  0.18  1.39 Source core.bridge.receive_fifo.fetch_LUT4_D_Z_TRELLIS_FF_CE_Q_LUT4_Z_D_LUT4_Z_D_LUT4_Z.F
endpoint_paths: memory_clk, period 8.00 ns, 14050 endpoints, worst 10.57 ns, 157 over the period
    8.07 ns    10 endpoints  core.deadlines.lane_issue_length[2] -> core.deadlines.room_ready
```

The worst group of this area was the new room compare (8.07 to 8.67 ns). It added the issued length before comparing, and the placer put the per-lane length copies beside their common source, 50 tiles from the buffers, so the copy ran 3.65 ns across the die into the adder and the compare. Commit e3249bc compares the room alone beside each buffer in every clock and lets stage 1 take the result registered in stage 0, which is the compare that stage 0 made before, so the select is again cycle for cycle that of the release tree. The controller's decision logic reached 7.7 to 7.9 ns with its cells within 5 by 6 tiles: it is ten gates deep from the queue head through the column, bank and timer decisions.

The placement of run B seed 1 is in `closure_b_seed1.png`.

## Trial of a controller region

Run B's netlist was placed and routed once more on seed 1 with `scripts/floorplan.py` as a pre-place script, which constrains the controller's logic cells and flip-flops (all but its read data registers) to columns 26 to 46 and rows 2 to 18, where run A's placer had put it. The placement was legal, the 1,363 constrained cells stayed in the region, and the controller's worst path in the endpoint report was 7.38 ns. The memory clock reached 107.87 MHz against 94.10 MHz on the same seed and netlist without the region, still limited by the packet decoder loop. One seed is no proof that the region is worth its 13.77 MHz, because the whole placement changed with it, so the region went into run D on all four seeds.

## Run C

Run C is the netlist of commit 88136b1: the scheduler of commit e3249bc with main merged in, which brought the bridge area's rework of the packet decoder, import DMA and bridge FIFOs and the control area's settings commit and per-player commands.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `memory_clk` | 125.00 | 106.11 | not routed | 107.74 | 111.06 |
| `decode_clk` | 90.00 | 105.33 | | 105.34 | 106.53 |
| `pixel_clk` | 74.25 | 105.42 | | 102.29 | 101.54 |
| `left_sclk` | 148.50 | 267.59 | | 247.59 | 247.10 |
| `right_sclk` | 148.50 | 205.93 | | 206.87 | 217.58 |
| `bridge_clk_global` | 100.00 | 157.11 | | 157.80 | 160.75 |
| Hold violations | | 0 | | 0 | 0 |

Seed 2 was stopped after about 50 minutes of routing with about 630 overused wires still left, so it gives no figures. The loop between the packet decoder and the import DMA no longer leads. The memory clock is now limited on every seed by the settings commit in the register bus, which takes the scheduler's raster line (`field_line`) through the guard window compare, the commit and the release of held commands into the player registers and back into the scheduler's pending commands (8.9 to 9.3 ns), and then by the import DMA's descriptor logic (9.0 to 9.3 ns).

```
Info: clk-to-q 0.40 0.40 Source core.deadlines.line_TRELLIS_FF_Q_9.Q
Info: Sink core.registers.first_line_LUT4_Z_D_LUT4_Z_1_B_LUT4_D_Z_LUT4_D_Z_LUT4_Z_2.B
Info: Sink core.registers.perform_LUT4_Z.D
endpoint_paths: memory_clk, period 8.00 ns, 14908 endpoints, worst 9.30 ns, 171 over the period
    9.30 ns     8 endpoints  core.deadlines.line -> core.deadlines.mode
    9.06 ns     4 endpoints  core.host_import.descriptor_read -> core.host_import.descriptor
    8.22 ns    12 endpoints  core.memory.burst_last -> core.memory.address_q
```

Within this area only the controller's decision logic remains near the period (7.6 to 8.2 ns). The scheduler's worst path outside the settings commit is 7.4 ns. The first leg of the settings commit path, from the scheduler's `line` register to the register bus, is 0.87 ns, so it is not shortened by anything in the scheduler short of a registered line compare, which would move the guard window that the specification gives by a clock.

The placement of run C seed 1 is in `closure_c_seed1.png`.

## Run D

Run D is the netlist of commit 4acdeb3 (the scheduler that meets 167 MHz alone on all four seeds, with main merged) placed with the controller region of commit a11e28c on all four seeds. The region held 1,415 cells.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `memory_clk` | 125.00 | 105.41 | 113.37 | 107.61 | 118.15 |
| `decode_clk` | 90.00 | 103.50 | 97.58 | 98.43 | 98.46 |
| `pixel_clk` | 74.25 | 99.22 | 106.33 | 98.44 | 101.94 |
| `left_sclk` | 148.50 | 259.81 | 247.77 | 241.37 | 261.16 |
| `right_sclk` | 148.50 | 195.05 | 191.02 | 194.93 | 185.25 |
| `bridge_clk_global` | 100.00 | 156.49 | 135.21 | 164.53 | 162.23 |
| Hold violations | | 0 | 0 | 0 | 0 |

Every clock but the memory clock meets its target on every seed, with no hold violation. The memory clock is limited on seeds 1 and 3 by the register bus's decode of the packet decoder's header address into the player registers, the read value and the settings commit (9.31 to 9.50 ns), and on seeds 2 and 4 by the import DMA's descriptor logic (8.54 to 8.79 ns). nextpnr's critical path of seed 4 starts at the header address:

```
ERROR: Max frequency for clock        '$glbnet$memory_clk': 118.15 MHz (FAIL at 125.00 MHz)
Info:   clk-to-q  0.40  0.40 Source core.packets.header_address_TRELLIS_FF_Q_4.Q
endpoint_paths: memory_clk, period 8.00 ns, 14938 endpoints, worst 9.50 ns, 233 over the period
    9.50 ns   117 endpoints  core.packets.header_address -> core.registers.read_value
    8.73 ns     2 endpoints  core.deadlines.line -> core.registers.player_clip_address
endpoint_paths: 8.83 ns, core.memory.queue -> core.memory.bank_event
```

In this area the controller's decision logic is the one group left over 8 ns: 8.33 to 8.54 ns on seed 2 and 8.83 ns on seed 3, although its cells lay within 15 by 15 tiles of the region. The path runs through eleven gates from the queue head through the column decision, the bank slot, the precharge decision and the bank event into the bank timers, with 0.3 to 1.1 ns between gates. The region therefore did not shorten it enough, and only fewer gates will. Over runs C and D the memory clock moved from 106.11, 107.74 and 111.06 MHz to 105.41, 107.61 and 118.15 MHz on seeds 1, 3 and 4, which the region neither clearly helped nor harmed, and it was kept because it holds the controller together.

### Run E: the same netlist without the region

To tell whether the controller region earns its place, run D's netlist was placed and routed again on the same four seeds with the same options but without `scripts/floorplan.py` (nextpnr called directly with the options of `scripts/pnr.sh`).

| Seed | Memory clock with the region, run D (MHz) | Without, run E (MHz) | Controller's worst path with, without (ns, endpoint report) |
|---|---|---|---|
| 1 | 105.41 | not routed | below 7.6, not read |
| 2 | 113.37 | 107.70 | 8.54, 7.63 |
| 3 | 107.61 | 112.85 | 8.83, 7.93 |
| 4 | 118.15 | 108.67 | 7.72, 8.67 |

Every other clock met on seeds 2 to 4 of run E, with no hold violation. Seed 1 was stopped after its router had stayed at about 600 overused wires, as seed 2 of run C did. The controller's worst path is not shorter with the region, and the memory clock is higher with it on two seeds of three and lower on one, which is within the spread between seeds. The region is kept because it does not hurt, but its benefit is not shown, and the controller needs fewer gates rather than a place.

### Memory clock over the runs

| Run | Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 | What limited (endpoint report) |
|---|---|---|---|---|---|---|
| Release | 24c50ed | 111.28 | 92.11 | 101.76 | 112.87 | Initialized flag into the room counts, packet decoder loop |
| A | 5487597 | 104.79 | 95.37 | 111.63 | 113.13 | Packet decoder and import DMA loop, controller, room compare |
| B | d161688 | 94.10 | 97.69 | 100.87 | 102.62 | Packet decoder and import DMA loop |
| C | 88136b1 | 106.11 | | 107.74 | 111.06 | Settings commit in the register bus, import DMA descriptors |
| D | 4acdeb3 and a11e28c | 105.41 | 113.37 | 107.61 | 118.15 | Register bus address decode, import DMA descriptors |

The decode clock failed on seed 3 of the release run (86.17 MHz) and has met 90 MHz on every seed of every run since the lane's start flag was kept per lane (96.82 MHz at the least).

### Not run or not checked

- No run met the memory clock, so the release rule is not met and no bitstream was packed from these runs.
- The crossing check, the four-state run, the netlist smoke test and coverage were not run on these netlists. The kept flush registers keep the names that `constraints/crossings.tsv` lists, which was not checked against a routed report.
- The endpoint report's cell delays are fixed figures, so its arrivals are estimates, and its group names follow net names that Yosys kept.
- Seed 2 of run C did not finish routing.

The placement of run D seed 1 is in `closure_d_seed1.png`.

## Run F

Run F is the netlist of commit 64da958, placed and routed with the controller region on seeds 1 to 4 by `scripts/release/run_seeds.sh`, as `make release-seeds` does. Its starting point was run M1 of "Whole-card runs of the merged tree" (commit 309dd8b, the same flow), whose memory clock reached 113.71, 117.70 and 120.69 MHz on seeds 1, 3 and 4 while seed 2 was stopped in routing. The endpoint reports of that run showed three groups over or near the period:

```
endpoint_paths: memory_clk, period 8.00 ns, 15078 endpoints, worst 8.74 ns, 1 over the period
    8.74 ns     1 endpoints  core.flash.data_index -> flash_mosi
    7.94 ns     1 endpoints  core.flash.start -> reload_pad$IOL
    7.86 ns    12 endpoints  core.memory.queue -> core.memory.address_q
    8.23 ns     9 endpoints  core.memory.scan_index -> core.memory.activate_next   (seed 4)
```

### Cause and fix

The flash writer formed the next byte index, its compares against the header and byte count, and the page buffer byte in the same clock as the MOSI register, through two carry chains and the page buffer's LUT RAM. The index, the data index, the compares and the next byte are now registers that follow the byte index a few clocks late, which is safe because the index moves once a byte (64 clocks) and is read only at the end of the byte. MOSI, chip select and MISO are registered in the I/O cells of their bank 8 pins, which the packed netlist shows (`flash_mosi$tr_io$IOL`, `flash_cs_n$tr_io$IOL` and `flash_miso$tr_io$IOL` in SIOLOGIC). The MOSI cell register takes the sequencer's own next value, so MOSI and CCLK keep their timing. Chip select follows the sequencer a clock late, because the register write that starts a command cannot reach the pad in the same clock, so it now leads the first rising CCLK edge by three memory clocks instead of four.

The reload pad sits in the far corner of the die (A31) from the flash writer, and its I/O cell register took the inverted request through a LUT beside the writer. The request now crosses in two kept registers and reaches the I/O cell with no LUT, which starts the pulse of 1,250 clocks two clocks later.

The controller's command, bank and address and every bank timer waited for the column decision, which itself waited for the queue head, and the activate and precharge decisions then ran through the timers' compares. The bank engine, refresh and init commands and every candidate timer value are now formed from registers alone, and the column decision only selects among them at the end. `make memory-equiv` proves the new controller equal to that of commit 309dd8b register for register (984 equivalence cells proven), and its planted fault leaves 2 cells unproven. The figures of `make memory-test` are the same line for line as those of the tree before the change (183 lines compared).

| Group (endpoint report, ns) | 309dd8b seed 1 | 309dd8b seed 4 | Run F seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| Flash writer, worst | 8.74 | 7.64 | below 7.0 | 7.59 | 7.75 |
| Reload pad | 7.94 | 7.39 | below 7.0 | below 7.0 | below 7.0 |
| Controller, worst | 7.86 | 8.23 | 7.44 | 7.42 | 7.45 |
| Bridge answer path and flush level | 7.63 | 7.77 | 7.37 | 7.97 | 8.32 |

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `memory_clk` | 125.00 | 134.52 | 124.53 | 119.22 | not routed |
| `decode_clk` | 90.00 | 94.73 | 103.38 | 97.32 | |
| `pixel_clk` | 74.25 | 105.03 | 114.16 | 101.92 | |
| `left_sclk` | 148.50 | 263.50 | 282.09 | 286.70 | |
| `right_sclk` | 148.50 | 187.23 | 175.50 | 185.87 | |
| `bridge_clk_global` | 100.00 | 145.18 | 156.32 | 146.09 | |
| Hold violations | | 0 | 0 | 0 | |

Seed 1 met every clock. Seed 4 was stopped after 1,291 s, with its router at iteration 87,000 and about 151,000 arcs still queued, where seeds 1 to 3 had finished in 684 to 884 s. The flash writer's remaining group is the register write that starts a command (the packet decoder's data through the opcode check into the sequencer), which was 7.0 to 7.4 ns before the change. Two bridge paths limited seeds 2 and 3:

```
ERROR: Max frequency for clock        '$glbnet$memory_clk': 124.53 MHz (FAIL at 125.00 MHz)
Info:   clk-to-q  0.40  0.40 Source core.bridge.flush_level_TRELLIS_FF_Q.Q
Info:    routing  2.93  3.32 Net core.crossing_flush (67,83) -> (38,55)
ERROR: Max frequency for clock        '$glbnet$memory_clk': 119.22 MHz (FAIL at 125.00 MHz)
Info:    routing  1.98  4.14 Net core.bridge.answer_fifo.write_push (68,77) -> (93,84)
Info:      logic  0.33  4.82 Source core.bridge.answer_fifo.write_pointer_next_CCU2C_S1_1$CCU2_COMB0.F
```

On seed 2 the bridge's flush level, one flop beside the bridge pins, reached the packet decoder through 2.9 ns of routing. On seed 3 the answer FIFO's write side added the push to its pointer, subtracted the read pointer and compared the level with the depth before its ready flag, all behind the answer register's valid.

The placement of run F seed 1 is in `closure_f_seed1.png`.

## Run G

Run G is the netlist of commit cf17b91: run F with two fixes in the bridge path. Every crossing FIFO now judges its fullness from the level before the push, so the writer's valid only selects between two compares, and a register-for-register proof with Yosys (`equiv_simple`, 255 cells) showed the FIFO unchanged. The packet decoder and the import DMA each take their own kept copy of the flush level, with the same input and power-up value as the bridge side's. `make bridge-test` (16 passed) and the FIFO bench of `make memory-test` (the same lines as before) passed on it.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `memory_clk` | 125.00 | 129.02 | 131.46 | 136.50 | 132.75 |
| `decode_clk` | 90.00 | 102.23 | 104.64 | 99.45 | 104.72 |
| `pixel_clk` | 74.25 | 97.65 | 100.77 | 101.85 | 105.70 |
| `left_sclk` | 148.50 | 249.13 | 241.02 | 277.93 | 256.74 |
| `right_sclk` | 148.50 | 194.55 | 211.15 | 191.79 | 208.16 |
| `bridge_clk_global` | 100.00 | 151.68 | 153.19 | 156.32 | 160.77 |
| Hold violations | | 0 | 0 | 0 | 0 |

Every clock meets its target on all four seeds, hold too, with no allow option, and every seed finished with exit status 0 (723 to 970 s). `scripts/release/timing_summary.py` judged the four seeds:

```
timing_summary: PASS, committed seed 1 and seed(s) 2, 3, 4 meet every clock with no hold violation
```

No memory-clock endpoint is over 7.7 ns in the endpoint reports. The worst groups are now spread over units of other areas, and none of them belongs to the flash writer's byte logic, the controller's decisions or the answer FIFO:

```
endpoint_paths: memory_clk, period 8.00 ns, 15126 endpoints, worst 7.69 ns, 0 over the period   (seed 1)
    7.69 ns     3 endpoints  core.video.totals -> core.video.totals
    7.61 ns     1 endpoints  core.buffers.lane_buffer[5] -> core.deadlines.room_ready
    7.43 ns     2 endpoints  core.packets.value -> core.flash.next_is_last
endpoint_paths: memory_clk, period 8.00 ns, 15126 endpoints, worst 7.57 ns, 0 over the period   (seed 2)
endpoint_paths: memory_clk, period 8.00 ns, 15126 endpoints, worst 7.36 ns, 0 over the period   (seed 3)
endpoint_paths: memory_clk, period 8.00 ns, 15126 endpoints, worst 7.54 ns, 0 over the period   (seed 4)
    7.54 ns     2 endpoints  core.bridge.rx_data -> core.packets.last_word
```

| Group (endpoint report, ns) | Run F seeds 1 to 3 | Run G seeds 1 to 4 |
|---|---|---|
| Bridge flush level into the decoder and answer path | 7.37, 7.97, 7.05 | below 7.0 on every seed |
| Answer FIFO ready | below 7.0, 7.48, 8.32 | below 7.0 on every seed |
| Register write into the flash sequencer | below 7.0, 7.59, 7.75 | 7.43, 7.09, below 7.0, 7.36 |
| Controller, worst | 7.44, 7.42, 7.45 | below 7.0, 7.29, below 7.0, 7.12 |
| Worst of the clock | 7.44, 7.97, 8.32 | 7.69, 7.57, 7.36, 7.54 |

The margin is 0.3 to 0.6 ns on every seed. The groups nearest the period are the underrun totals in the pixel path (`core.video.totals`, 7.33 to 7.69 ns on seeds 1, 3 and 4), the scheduler's room compare from the lane buffers (7.28 to 7.61 ns), the packet decoder's word flags (7.14 to 7.54 ns) and the register write into the flash sequencer (up to 7.43 ns). The last one could be cut by decoding the command from the register address and data a clock before the write strobe, which the register bus holds stable, but the flash writer's own testbench drives them in the clock of the write, so that was not done.

The top-level testbench passed on commit cf17b91 (`make tbtop-test`, 50 passed, 0 failed, no listed miss, the three planted faults caught, program delay spread 18 ps over three power-ups).

The placement of run G seed 1 is in `closure_g_seed1.png`.

### Not run or not checked

- The crossing check, netlist smoke test, coverage and bitstream of `make release` were not run on the netlist of run G, so the release is not shown, only its timing rule.
- The four-state run of commit cf17b91 reports the output group `led`, `reload_n` unknown in all 8,000 samples from 4,042 ns, as it does at commit 83714c2, before any change of this run. A copy of the bench that checks `reload_n` alone, on the same elaborated card, found it known in every sample, so the unknown output is `led`.
- The flash pins' I/O cell registers are in the packed and routed netlists only. That the bank 8 configuration pins take their I/O registers in user mode on a real device was not checked.
- The flush level copies keep the power-up value and input of the original, but no Yosys proof was made of `bridge_fifo` with its new ports.
- Seed 4 of run F did not finish routing and gives no figures.

## Run H

Run H is the netlist of the merged tree after run G (commit be69192), whose RTL differs from run G's only by the link receiver's header search from main (`rtl/link_rx.sv`). It was placed and routed on seeds 1 to 4 with the same flow.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `memory_clk` | 125.00 | 119.46 | 131.87 | 137.95 | 129.07 |
| `decode_clk` | 90.00 | 104.07 | 96.53 | 94.43 | 102.76 |
| `pixel_clk` | 74.25 | 107.27 | 109.45 | 108.73 | 113.55 |
| `left_sclk` | 148.50 | 251.19 | 269.18 | 248.57 | 238.78 |
| `right_sclk` | 148.50 | 218.05 | 190.40 | 207.47 | 222.42 |
| `bridge_clk_global` | 100.00 | 140.94 | 136.33 | 143.91 | 135.01 |
| Hold violations | | 0 | 0 | 0 | 0 |

The committed seed fails the memory clock, so the release timing rule is not met on this tree although the three other seeds meet every clock. Seed 2 took 1,514 s against 781 to 933 s for the others. Seed 1 is limited by the scheduler's field latch, which selects a player's next mode, entry and field numbers from its pending command, mode and the field numbers formed a clock ahead (`still_pair`, `advance_end`, `repeat_allowed`), through nine LUTs:

```
ERROR: Max frequency for clock        '$glbnet$memory_clk': 119.46 MHz (FAIL at 125.00 MHz)
endpoint_paths: memory_clk, period 8.00 ns, 15126 endpoints, worst 8.38 ns, 3 over the period
    8.38 ns     1 endpoints  core.deadlines.mode -> core.deadlines.entry_ready
    8.08 ns    14 endpoints  core.deadlines.mode -> core.deadlines.still_pair[0]
    7.73 ns     4 endpoints  core.video.totals -> core.video.totals
endpoint_paths: memory_clk, period 8.00 ns, 15126 endpoints, worst 7.27 ns, 0 over the period   (seed 3)
endpoint_paths: memory_clk, period 8.00 ns, 15126 endpoints, worst 7.75 ns, 0 over the period   (seed 4)
    7.75 ns     1 endpoints  core.packets.value -> core.flash.select_n
```

The same group was 7.03 to 7.37 ns in run M1 and at most 7.34 ns in run G, so it is the next path to shorten: the field latch's decision can be formed in the clock before the latch from the registered pending command, as the field numbers already are. It is done in commit ee8df5f (run I). On seed 4 the register write into the flash sequencer reached 7.75 ns.

The placement of run H seed 1 is in `closure_h_seed1.png`.

### Not run or not checked

- `scripts/check_crossings.py` on seed 1 of run H bounds every listed crossing but fails on one that is not listed: the memory reset reaches the bridge strobes' I/O cell presets, which are clocked by the bridge clock (`bridge_wr_n$tr_io$IOL.LSR`, 6 endpoints, 6.60 ns). The preset came from main before this run and is not part of its changes.
- The netlist smoke test, coverage and bitstream were not run on runs G or H.
- `check_ioregs.py` passed on the routed seed 1 of run H (171 SDRAM pins in their I/O cells).
- `make tbtop-test` passed on commit 1c01728, which has the RTL of run H less the controller's unused slot bank (50 passed, 0 failed, no listed miss, the three planted faults caught).
- The merge at commit 03742b0 brought main's deeper bridge receive FIFO (4,096 words) with the word flags formed before it. That tree synthesizes and packs, and `make bridge-test` passed on it (16 passed), but it was not placed and routed.

## Run I

Run I is the tree of commit cf99666, which adds two changes to run H: the scheduler's field latch decision formed a clock ahead (`rtl/scheduler.sv`), and the memory reset's preset of the bridge strobe I/O registers released through `strobe_preset_sync` on the bridge clock (`rtl/top.sv`). Only seed 1 was placed and routed, with `scripts/pnr.sh` and `--detailed-timing-report`, and it took about 25 minutes on the shared machine.

| Clock | Target (MHz) | Run H seed 1 | Run I seed 1 |
|---|---|---|---|
| `memory_clk` | 125.00 | 119.46 | 129.18 |
| `decode_clk` | 90.00 | 104.07 | 90.83 |
| `pixel_clk` | 74.25 | 107.27 | 104.85 |
| `left_sclk` | 148.50 | 251.19 | 239.58 |
| `right_sclk` | 148.50 | 218.05 | 190.08 |
| `bridge_clk_global` | 100.00 | 140.94 | 152.95 |

`scripts/check_crossings.py` with the clock arrival times of this seed passed, and the memory reset now reaches the bridge clock only at the synchronizer:

```
check_crossings: memory_clk -> bridge_clk_global reset: 2 endpoints, worst 3.94 ns of 10.00 ns at strobe_preset_sync.chain_TRELLIS_FF_Q.LSR
check_crossings: PASS, 33 listed crossings within their bounds
```

The placement is in `closure_latch_seed1.png`.

### Not run or not checked

- Seeds 2 to 4 were not run, so the spread of run H is not known for this tree. The decode clock meets its target by 0.83 MHz only.
- `scripts/endpoint_paths.py` was not run, so whether the field latch still appears among the memory clock's worst groups was not read.
- Hold, the netlist smoke test, coverage and the bitstream were not run.

## Run J

Run J is the netlist of commit 98f4f94, synthesized with `make synth` and placed and routed on seeds 1 to 4 side by side with `scripts/release/run_seeds.sh build/top/top.json build/release/pnr 1 2 3 4`, as `make release-seeds` does. The machine was shared with other jobs (load average about 11 on 15 cores).

### Cause and fix

The starting point was commit 57d3abe (RTL of ec9f1e9), whose seeds 2 and 4 missed the memory clock at 121.79 and 120.22 MHz. Their worst paths both crossed the die between the bridge's receive FIFO and the packet decoder. On seed 2 the received word register lay at X87/Y74 and the decoder at X38/Y57, so the word reached the decoder's state after 3.25 ns of routing. One of the decoder's one-hot state flip-flops had been pulled to X94/Y76, because it drove the FIFO side's clock enables through the decoder's ready, and its path back into the decoder took 3.47 ns. On seed 4 the crossing flush reached the FIFO side's enables through the decoder's ready (3.26 ns for the one long hop):

```
endpoint_paths: memory_clk, period 8.00 ns, 15407 endpoints, worst 8.15 ns, 1 over the period   (seed 2)
    8.15 ns     1 endpoints  core.bridge.rx_data -> core.packets.last_word
    7.96 ns     1 endpoints  core.buffers.lane_buffer[5] -> core.buffers.lane_buffer[5]
    7.93 ns    11 endpoints  core.packets.last_word -> core.packets.last_word
endpoint_paths: memory_clk, period 8.00 ns, 15407 endpoints, worst 8.32 ns, 6 over the period   (seed 4)
    8.32 ns    16 endpoints  core.bridge.flush_level_decoder -> core.bridge.rx_data
    8.10 ns    20 endpoints  core.bridge.flush_level_decoder -> core.bridge.skid_data
```

The group name `last_word` is misleading. Synthesis recodes the decoder's state into eleven one-hot flip-flops and names them after neighbouring nets, so the 11 endpoints of `last_word -> last_word` are the state bits and not the last-word flag. Replicating `last_word` would not have helped.

The bridge FIFO now registers the word twice on the memory clock (`rtl/bridge_fifo.sv`), once beside the block RAMs and once beside the decoder, each with a skid register. The ready between the two stages is a flop, and the decoder's ready drives only the second stage. The second stage also decodes the header fields into seven flags, which the decoder's header and address states test in place of the 16-bit compares (`rtl/packet_decoder.sv`). The stage adds one memory clock between the FIFO and the decoder.

The lane buffer path ran from the synchronized pop pointer through its gray-to-binary conversion (three LUTs), the level subtraction and the ready compare. The prefetch buffers now convert the pointer in a register of its own (`REGISTER_POP_POINTER` of `rtl/async_fifo.sv`), so their write side sees each pop one memory clock later. The other FIFOs keep the direct conversion.

### Results

| Clock | Target (MHz) | 57d3abe seed 1 | Seed 2 | Seed 3 | Seed 4 | Run J seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|---|
| `memory_clk` | 125.00 | 133.92 | 121.79 FAIL | 130.24 | 120.22 FAIL | 134.77 | not routed | 129.43 | 128.60 |
| `decode_clk` | 90.00 | 99.39 | 101.40 | 107.84 | 102.98 | 103.79 | not routed | 102.85 | 104.85 |
| `pixel_clk` | 74.25 | 102.66 | 107.42 | 94.14 | 96.09 | 106.84 | not routed | 108.73 | 97.30 |
| `left_sclk` | 148.50 | 267.59 | 258.80 | 247.40 | 274.73 | 280.82 | not routed | 246.00 | 253.68 |
| `right_sclk` | 148.50 | 207.86 | 175.38 | 211.01 | 193.35 | 211.51 | not routed | 199.04 | 191.72 |
| `bridge_clk_global` | 100.00 | 147.41 | 150.99 | 142.73 | 149.99 | 147.45 | not routed | 148.26 | 136.31 |
| Hold violations | | 0 | 0 | 0 | 0 | 0 | | 0 | 0 |
| Seconds | | 759 | 683 | 1,531 | 683 | 867 | stopped at 2,792 | 1,670 | 728 |

`scripts/release/timing_summary.py` over the four seeds of run J ends with `PASS, committed seed 1 and seed(s) 3, 4 meet every clock with no hold violation` and lists seed 2 as FAIL (exit status 143, no report). The release timing rule is met at commit 98f4f94. The 57d3abe figures come from a clean clone of that commit, run at the same time. Its seed 3 finished routing after 1,531 s and met every clock, so that commit met the rule too, with seeds 1 and 3, and the decoder still led seed 3's list (`core.packets.last_word -> core.packets.last_word`, 7.68 ns). Run J adds a third seed and takes the decoder and the lane buffers off every list.

The decoder and the lane buffers no longer appear among the memory clock's groups within 1 ns of the period:

```
endpoint_paths: memory_clk, period 8.00 ns, 15639 endpoints, worst 7.36 ns, 0 over the period   (seed 1)
    7.36 ns     1 endpoints  core.video.totals -> core.video.totals
    7.36 ns     1 endpoints  core.registers.data_code_valid -> core.registers.data_code_valid
    7.32 ns     1 endpoints  core.flash.held_opcode -> flash_mosi
endpoint_paths: memory_clk, period 8.00 ns, 15639 endpoints, worst 7.67 ns, 0 over the period   (seed 3)
    7.67 ns     2 endpoints  core.flash.held_opcode -> flash_mosi
    7.56 ns     3 endpoints  core.deadlines.decide_next -> core.memory.scan_index
    7.48 ns     1 endpoints  core.video.totals -> core.video.totals
    7.45 ns     4 endpoints  core.bridge.receive_fifo -> core.bridge.receive_fifo
endpoint_paths: memory_clk, period 8.00 ns, 15639 endpoints, worst 7.72 ns, 0 over the period   (seed 4)
    7.72 ns     1 endpoints  core.flash.held_opcode -> flash_mosi
```

The remaining groups over 7.3 ns are the flash writer's opcode decode into the MOSI register (13 LUTs, short routing), the controller's column and bank decision into its scan index, and the underrun totals' gray conversion in `core.video.totals`. None was changed in this run.

### Seed 3 and seed 2 routing

Seed 3 of commit ec9f1e9 was stopped in routing after 25 minutes, and the same seed of commit 57d3abe (the same RTL) took 1,531 s where the other seeds took 683 to 759. Its placement was repeated alone (same wire length, 255,943, at the last refinement step) and routed with `--router router2 --router2-heatmap` as a diagnosis. Router2 routed it in 335 s, at 105.60 MHz on the memory clock, so it is not a replacement for router1. Its congestion maps put the overused wires of the first iterations over the whole die, and the last ones (iterations 15 to 32) in the controller region's corner at X24-31, Y8-15 and beside the bridge receive FIFO at X104-111, Y80-87. The nets overused last were the controller's scan and stage logic, the link receiver's byte registers and the receive FIFO's write level. In seed 1 of run J the controller region holds 1,905 logic cells and 1,670 flip-flops on 357 tiles (67% and 58%), 721 of those logic cells from the raster and totals logic (`core.video`). No change was made for it. Seed 2 of run J routed at about 2 minutes per 1,000 arcs with 183,000 arcs left after 46 minutes and was stopped, so its placement was not read.

### Checks on commit 98f4f94

`make tbtop-test` was run alone, and the other targets with `scripts/run_test_targets.sh 3` over the areas tbtop (`tbtop-cases`), memory_path, flash, bridge, memory (`memory-test`) and lint, which ended with `9 passed, 0 failed`.

| Check | Result |
|---|---|
| `make bridge-test` | 16 passed, 0 failed |
| `make bridge-test-planted` | every planted fault caught |
| `make memory-test` | passed |
| `make memory-path-test` | passed, worst case with no underrun and a least slack of 7,409 memory clocks |
| `make flash-test`, `make flash-test-planted` | passed, every planted fault caught |
| `make tbtop-test` | 50 passed, 0 failed, no listed miss, three planted faults caught |
| `make tbtop-cases` | 42 passed, 0 failed |
| `make lint` | passed |
| `scripts/check_crossings.py` on seed 1 | `PASS, 33 listed crossings within their bounds` |
| `scripts/check_ioregs.py` on seed 1 | all 171 SDRAM pins registered in their I/O cells |

The top-level testbench now measures the first host word at the packet decoder 16.0 memory clocks after a memory reset ends and 42.8 after a bridge reset, where it measured 14.0 and 36.8 before.

Out of context (`make bridge-ooc`, seed 1) the bridge FIFO reaches 172.00 MHz and the packet decoder 207.21 MHz on the memory clock against 166.67. The bridge memory-side group reaches 155.09 MHz and misses, on the receive FIFO's block RAM output (6.45 ns) and the import DMA's buffer, as before this change. `make bridge-ooc` stops at the flash writer, whose MISO register with `syn_useioff` cannot be packed out of context.

The prefetch buffers had no out-of-context target. `make memory-ooc-prefetch_buffer` now places and routes all twelve alone (36 block RAMs, 845 LUT4, 2,784 flip-flops) on seeds 1 to 4 at 167 MHz on the memory clock and 120 MHz on the decode clock, and `tb/unit/sdram_ctrl/ooc_clock_summary.py` judges each clock against its own constraint. The same synthesis and nextpnr options run by hand on the files of commit 57d3abe, at 166.67 MHz, gave the "before" column, and the summary script failed on those reports as it must (`ooc: FAIL, the committed seed misses a clock`).

| Clock | Target (MHz) | 57d3abe seed 1 | Seed 2 | 98f4f94 seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| `clk_memory` | 167.00 | 148.35 | 148.70 | 195.62 | 196.93 | 204.12 | 201.33 |
| `clk_decode` | 120.00 | 163.24 | 169.03 | 170.07 | 178.22 | 173.25 | 174.98 |

### Not run or not checked

- Line coverage was not run on this commit. The bitstream of seed 1 packed (`ecppack --compress`, 1,259,363 bytes). `make release-xcheck` and `make release-xcheck-bad` passed (16 output groups known in all 8,000 samples, both planted unknowns caught), and `make release-netlist` passed on this netlist (`5 passed, 0 failed`). `make release-netlist-bad` ran later on the netlist of run K and was stopped by a signal from outside during its compile, so the smoke test was not seen to fail on its planted fault at this commit.
- The crossing check read seed 1 only.
- `timing_summary.py` prints 0 hold violations for seed 2, which has no routed result, while it marks that seed FAIL.

The placement of seed 1 is in `closure_receive_stage_seed1.png`.

## Run K

Run K is the netlist of commit b3c5684, which adds one change to run J: the flash writer classifies the opcode into registered flags as it captures the held command (`rtl/flash_writer.sv`), so the sequencer's start and refusal take flags instead of the opcode decode. It was synthesized with `make synth` and placed and routed on seeds 1 to 4 with `scripts/release/run_seeds.sh build/top/top.json build/release/pnr_k 1 2 3 4`.

### Cause and fix

On seeds 3 and 4 of run J the worst memory-clock group was the flash writer's held opcode into the sequencer's registers (7.67 and 7.72 ns, 13 LUTs over short routing). The endpoint named `flash_mosi` in the report is a sequencer register named after the MOSI logic that it feeds. The opcode classification now sits between the packet decoder's held data and the flags, where the decoder already holds the word for at least two clocks before the write strobe. `make flash-test` (30 passed, 0 failed), `make flash-test-planted` (every planted fault caught) and `make bridge-test` (16 passed) passed on it.

### Results

| Clock | Target (MHz) | Run J seed 1 | Seed 2 | Seed 3 | Seed 4 | Run K seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|---|
| `memory_clk` | 125.00 | 134.77 | not routed | 129.43 | 128.60 | not routed | 139.70 | 141.24 | 138.58 |
| `decode_clk` | 90.00 | 103.79 | not routed | 102.85 | 104.85 | not routed | 102.98 | 100.05 | 104.88 |
| `pixel_clk` | 74.25 | 106.84 | not routed | 108.73 | 97.30 | not routed | 112.32 | 111.97 | 108.19 |
| `left_sclk` | 148.50 | 280.82 | not routed | 246.00 | 253.68 | not routed | 261.23 | 258.26 | 276.40 |
| `right_sclk` | 148.50 | 211.51 | not routed | 199.04 | 191.72 | not routed | 218.48 | 197.16 | 166.28 |
| `bridge_clk_global` | 100.00 | 147.45 | not routed | 148.26 | 136.31 | not routed | 150.53 | 136.20 | 148.15 |
| Hold violations | | 0 | | 0 | 0 |  | 0 | 0 | 0 |
| Seconds | | 867 | stopped at 2,792 | 1,670 | 728 | stopped at 2,703 | 700 | 708 | 739 |

Seeds 2 to 4 have about 1 ns of memory-clock slack, and no group is within 0.8 ns of the period:

```
endpoint_paths: memory_clk, period 8.00 ns, 15644 endpoints, worst 7.16 ns, 0 over the period   (seed 2)
    7.16 ns     5 endpoints  core.memory.next_command -> core.memory.address_q
    7.05 ns     1 endpoints  core.video.totals -> core.video.totals
endpoint_paths: memory_clk, period 8.00 ns, 15644 endpoints, worst 7.02 ns, 0 over the period   (seed 3)
endpoint_paths: memory_clk, period 8.00 ns, 15644 endpoints, worst 7.16 ns, 0 over the period   (seed 4)
    7.16 ns     1 endpoints  core.memory.activate_next -> core.memory.scan_index
```

The committed seed 1 did not finish routing. Router1 slowed to about 2 minutes per 1,000 arcs with 117,800 arcs left and was stopped after 45 minutes, so `scripts/release/timing_summary.py` ends with `FAIL` for seed 1 and the release timing rule is not met by this netlist, although the three other seeds meet every clock with more margin than any seed of run J. The flash writer change was therefore reverted in commit 4b3758e, and the branch keeps the netlist of run J, which meets the rule. The change is worth taking again together with a fix for the slow routing, which decides the result more than any path now.

The placement of seed 2 is in `closure_flash_flags_seed2.png`.

### Not run or not checked

- The top-level testbench, the crossing check, the four-state run and coverage were not run on commit b3c5684.
- `make release-netlist-bad` was started on this netlist and was stopped by a signal from outside during its compile.
- The bitstream and the netlist smoke test were not run on this netlist.
