# Release run of commit 2292c30

Every release step was run on commit 2292c30 in a clean clone with an empty
build folder: synthesis, place and route on seeds 1 to 4 side by side
(`--placer static`, the controller region, `--detailed-timing-report`), the
timing summary with hold, the clock crossing check with the clock trees'
arrival times, the pin, clock and I/O register checks, the bitstream, the
four-state run and its planted unknowns, the netlist smoke test and its planted
fault, and line coverage over the fifteen CI groups of the top-level
testbench. The steps ran side by side on a machine shared with two acceptance
runs and the CI run of the same commit.

## Timing

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `memory_clk` | 125.00 | 123.72 FAIL | 129.30 | 120.89 FAIL | 127.37 |
| `decode_clk` | 90.00 | 96.00 | 103.31 | 101.95 | 92.38 |
| `pixel_clk` | 74.25 | 109.41 | 107.56 | 95.69 | 110.80 |
| `left_sclk` | 148.50 | 273.07 | 276.55 | 221.14 | 247.34 |
| `right_sclk` | 148.50 | 196.12 | 194.82 | 203.29 | 194.86 |
| `bridge_clk_global` | 100.00 | 142.23 | 143.97 | 156.89 | 143.25 |
| Hold violations | | 0 | 0 | 0 | 0 |
| Place and route time | | 1,707 s | 895 s | 1,358 s | 869 s |

```
timing_summary: FAIL, committed seed 1 fails, 2 of 3 other seeds pass
```

Seeds 2 and 4 meet every clock with no hold violation. The committed seed 1
misses the memory clock by 0.08 ns, so the release timing rule is not met at
this commit. Its endpoint report puts the flash writer's register writes at
the top, from the packet decoder's value register across the die into the
reload, sequencer and byte registers:

```
endpoint_paths: memory_clk, period 8.00 ns, 15386 endpoints, worst 8.09 ns, 2 over the period
    8.09 ns    18 endpoints  core.packets.value -> core.flash.reload_write
    7.94 ns     1 endpoints  core.packets.value -> core.flash.spi_state
    7.72 ns     1 endpoints  core.packets.value -> core.flash.clock_high
    7.63 ns     1 endpoints  core.packets.value -> core.registers.flash_space
```

A version of the flash writer that registered every write whole before
decoding it was tried and not kept, because it moved page writes and the
command start by a clock, and the field update bench and the bridge bench
each failed a test on it (a page read in the clock after a write, and a memory
reset aimed at a byte of the boot record). Decoding the held address and data
a clock ahead, which the packet decoder allows, is the next fix. Run G of
"Whole-card closure runs" (commit cf17b91) met every clock on all four seeds
before the field latch and strobe preset changes and the larger receive FIFO.

The card uses 46,550 LUT4 (55%), 32,311 flip-flops, 81 DP16KD, 25
MULT18X18D and all 4 PLLs. Correction: the figure of 46,550 was read from the wrong
line of the synthesis statistics, the netlist's wire count; the logic cells
of the same card are about 50,800 of 83,640 (60%), as the release runs of
commits dc80676 and bf685b4 report from nextpnr (run record "Release 1.0
runs").

## Other steps

| Step | Result |
|---|---|
| Clock crossings, seed 1 | PASS, 33 listed crossings within their bounds, clock skew and 0.50 ns allowance included for the fixed-phase rows |
| Pins, clocks, I/O registers | PASS, 171 of 171 SDRAM pins in their I/O cells |
| Bitstream, seed 1 | packed, 1,259,320 bytes |
| Four-state run | PASS, 16 output groups known in all 8,000 samples; both planted unknowns caught |
| Netlist smoke test | 5 passed, 0 failed; the planted fault (bridge data bit 3 tied low) caught |
| Line coverage | PASS, 95.9% (682 of 711 line points) |

The placement of seed 2 is in `release_2292c30_seed2.png`.

Not run in this release run: the full-length Verilator runs (the full field
pair and the 120-field acceptance run), which ran separately (run record
"Acceptance runs").

## Flash writer decode, commit ec9f1e9

The flash writer now decodes each register write from the address and data
that the packet decoder holds in the clock before the strobe (commit
29c18e2), which takes the decode off the path from the decoder. `make
flash-test` (30 passed), `make flash-test-planted` (all five faults caught),
`make bridge-test` (16 passed), `make tbtop-test` (50 passed, 0 failed) and
`make tbtop-cases` (42 passed, 0 failed) passed on it. The card was
synthesized and placed and routed again in a clean clone, on seeds 1, 2 and 4
side by side and then seed 3.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `memory_clk` | 125.00 | 133.92 | 121.79 FAIL | stopped | 120.22 FAIL |
| `decode_clk` | 90.00 | 99.39 | 101.40 | stopped | 102.98 |
| `pixel_clk` | 74.25 | 102.66 | 107.42 | stopped | 96.09 |
| `left_sclk` | 148.50 | 267.59 | 258.80 | stopped | 274.73 |
| `right_sclk` | 148.50 | 207.86 | 175.38 | stopped | 193.35 |
| `bridge_clk_global` | 100.00 | 147.41 | 150.99 | stopped | 149.99 |

The committed seed 1 now meets every clock, and the flash writer no longer
appears among the worst endpoints. Seeds 2 and 4 miss the memory clock, on
seed 2 at the packet decoder's last-word flag from the receive FIFO's data
and at a lane buffer:

```
endpoint_paths: memory_clk, period 8.00 ns, 15407 endpoints, worst 8.15 ns, 1 over the period   (seed 2)
    8.15 ns     1 endpoints  core.bridge.rx_data -> core.packets.last_word
    7.96 ns     1 endpoints  core.buffers.lane_buffer[5] -> core.buffers.lane_buffer[5]
    7.93 ns    11 endpoints  core.packets.last_word -> core.packets.last_word
```

Seed 3 was still routing after about 25 minutes with about 100,000 overused wires and was stopped, so the release timing rule (the committed seed and one other) is not shown at this commit either. The crossing check, the four-state run, the netlist test, coverage
and the bitstream were not run again on this commit; they passed on commit
2292c30, whose RTL differs only in the flash writer's write decode. The
placement of seed 1 is in `release_ec9f1e9_seed1.png`.
