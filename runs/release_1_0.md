# Release 1.0 runs

The release run of commit 4016f43 below is release 1.0: `make release` ran
to its end in a clean clone with an empty build folder and printed
`release: PASS, every step passed`. The two earlier runs below it did not
complete: in both, every step but the 120-field acceptance run finished, and
the acceptance run was stopped first. The VERSION register reads 0x00010000
(1.0) at all three commits.

## Release run of commit 4016f43

`make release` was run on commit 4016f43 in a fresh clone of the repository
with an empty build folder, started at 17:27 on 2026-12-22, with no other job
on the machine. The RTL of commit 4016f43 is that of commit 98f4f94 (run J in
"Whole-card closure runs"); the commits after bf685b4 change only records and
documents. The VERSION register reads 0x00010000 (1.0), read back through the
bridge in the netlist smoke test.

### Timing

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `memory_clk` | 125.00 | 134.77 | 134.41 | 129.43 | 128.60 |
| `decode_clk` | 90.00 | 103.79 | 99.22 | 102.85 | 104.85 |
| `pixel_clk` | 74.25 | 106.84 | 112.45 | 108.73 | 97.30 |
| `left_sclk` | 148.50 | 280.82 | 288.85 | 246.00 | 253.68 |
| `right_sclk` | 148.50 | 211.51 | 187.30 | 199.04 | 191.72 |
| `bridge_clk_global` | 100.00 | 147.45 | 145.20 | 148.26 | 136.31 |
| Hold violations | | 0 | 0 | 0 | 0 |
| Place and route time | | 1,044 s | 5,315 s | 1,948 s | 818 s |

```
run_seeds: seed 2 finished with exit status 0 in 5315 s
Info: Router1 time 4775.76s
timing_summary: PASS, committed seed 1 and seed(s) 2, 3, 4 meet every clock with no hold violation
```

All four seeds meet every clock with no hold violation. Seeds 1, 3 and 4 give
the figures of the release run of bf685b4, as nextpnr gives the same result
for the same netlist, seed and options. Seed 2, which that run stopped at the
90-minute limit, finished here 85 s inside it, after 4,776 s in the router:
with the machine otherwise idle every seed ran faster (seed 1 in 1,044 s
against 1,344 s, seed 3 in 1,948 s against 3,015 s). Seed 2 is still the
slow seed that known issue 1 of the README describes, and a load like that of
the bf685b4 run would stop it again.

The utilization is that of the release run of bf685b4 (same netlist): 50,835
of 83,640 logic cells (60%), 81 DP16KD, 25 MULT18X18D, all 4 PLLs. The
placement picture of seed 1 written by this run is byte for byte the one
committed as `release_bf685b4_seed1.png`, so it is not committed again.

### Other steps

| Step | Result |
|---|---|
| Clock crossings, seed 1 | PASS, 33 listed crossings within their bounds, clock skew and 0.50 ns allowance included for the fixed-phase rows; 1,181 endpoints launched and captured on different clocks |
| Pins, clocks, I/O registers | PASS, 230 port bits placed, 13 clocks at their targets, 171 of 171 SDRAM pins in their I/O cells |
| Bitstream, seed 1 | packed, 1,259,363 bytes |
| Four-state run | PASS, 16 output groups known in all 8,000 samples; both planted unknowns caught (`vcxo_steer` 4,042 of 8,000 samples unknown, `request_q`) |
| Netlist smoke test | 5 passed, 0 failed on the synthesized netlist (IDENTIFICATION 0x434c5053, VERSION 0x00010000, a player register written and read back); the planted fault (bridge data bit 3 tied low) caught with 2 passed, 3 failed |
| Line coverage | PASS, 96.1% (688 of 716 line points); the fifteen runs' checks 94 passed, 0 failed; coverage runs 1,062 s |
| Full field pair (`tbtop-full`) | 5 passed, 0 failed, 1,006 s; 800,096 host words written during playback found in the parts, no underrun, no SDRAM timing violation |
| 120-field acceptance run (`tbtop-acceptance`) | 8 passed, 0 failed, 20,856 s: 120 input fields, every field of all three links exact, no underrun (run 13 of the acceptance record) |

The run ended at about 23:18, 5 h 51 min after it started:

```
tbtop: acceptance took 20856 s
tb_top: acceptance passed at 2046.041 ms
8 passed, 0 failed
release: PASS, every step passed
```

The acceptance run simulated 2,079.5 ms in 20,839 s of CPU on one thread,
about 6 simulated ms a minute. Its figures are in run 13 of "Acceptance
runs".

## Release run of commit bf685b4

`make release` was run on commit bf685b4 in a fresh clone of the repository
with an empty build folder, started at 11:26 on 2026-12-22. The RTL of commit
bf685b4 is that of commit 98f4f94, the netlist of run J in "Whole-card closure
runs". Commit bf685b4 stops a seed that has not finished in 90 minutes and
counts it as failed.

### Timing

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `memory_clk` | 125.00 | 134.77 | not routed | 129.43 | 128.60 |
| `decode_clk` | 90.00 | 103.79 | not routed | 102.85 | 104.85 |
| `pixel_clk` | 74.25 | 106.84 | not routed | 108.73 | 97.30 |
| `left_sclk` | 148.50 | 280.82 | not routed | 246.00 | 253.68 |
| `right_sclk` | 148.50 | 211.51 | not routed | 199.04 | 191.72 |
| `bridge_clk_global` | 100.00 | 147.45 | not routed | 148.26 | 136.31 |
| Hold violations | | 0 | not reported | 0 | 0 |
| Place and route time | | 1,344 s | stopped at 5,400 s | 3,015 s | 1,148 s |

```
run_seeds: seed 2 stopped after 5400 s without finishing
timing_summary: PASS, committed seed 1 and seed(s) 3, 4 meet every clock with no hold violation
```

The release timing rule is met: the committed seed 1 and seeds 3 and 4 meet
every clock with no hold violation. Seed 2 was still in the router after 90
minutes, with 183,019 of its 212,816 arcs still to route at router iteration
60,000, its last log line, and counts as failed; the same seed did not finish in 46
minutes in run J. The clock figures of seeds 1, 3 and 4 equal those of run J.

The card uses 50,835 of 83,640 logic cells (`TRELLIS_COMB`, 60%), 32,085
flip-flops (38%), 304 distributed RAM write ports, 81 of 208 DP16KD, 25 of 156
MULT18X18D and all 4 PLLs. The placement of seed 1 is in
`release_bf685b4_seed1.png`.

### Other steps

| Step | Result |
|---|---|
| Clock crossings, seed 1 | PASS, 33 listed crossings within their bounds, clock skew and 0.50 ns allowance included for the fixed-phase rows |
| Pins, clocks, I/O registers | PASS, 230 port bits placed, 13 clocks at their targets, 171 of 171 SDRAM pins in their I/O cells |
| Bitstream, seed 1 | packed, 1,259,363 bytes |
| Four-state run | PASS, 16 output groups known in all 8,000 samples; the planted unknown in the genlock power-on counter caught on `vcxo_steer` |
| Netlist smoke test | 5 passed, 0 failed on the synthesized netlist; the planted fault (bridge data bit 3 tied low) caught with 2 passed, 3 failed |
| Full field pair (`tbtop-full`) | 5 passed, 0 failed, 1,143 s |
| Line coverage | PASS, 96.1% (688 of 716 line points); the fifteen runs' checks 94 passed, 0 failed |
| 120-field acceptance run (`tbtop-acceptance`) | stopped at 1,206 simulated ms (about field 71) by the end of its session: 71 fields compared, 85,749,400 words on each link, none wrong, the last ones with four raw noise players at once (run 12 of the acceptance record) |

## Release run of commit dc80676

`make release` was run once on commit dc80676 in a fresh clone of the
repository with an empty build folder, started at 05:28 on 2026-12-22. It
synthesized the card, placed and routed it on seeds 1 to 4 side by side
(`--placer static`, the controller region, `--detailed-timing-report`), and
ran the timing summary with hold, the clock crossing check with the clock
trees' arrival times, the pin, clock and I/O register checks, the bitstream,
the four-state run and its planted unknowns, the netlist smoke test and its
planted fault, line coverage over the fifteen CI groups, and beside them the
full field pair and the 120-field acceptance run. The VERSION register reads
0x00010000 (1.0).

The RTL of commit dc80676 is that of commit ec9f1e9. An earlier release run
of commit 1e0e1d6 in a clean clone failed the crossing check, because the
catch-all pixel-to-memory row of the crossing list took the status holding
register's endpoints before its own row, which then found none. Commit
dc80676 puts that row first and runs the two simulations side by side; the
run of commit 1e0e1d6 was stopped.

### Timing

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `memory_clk` | 125.00 | 133.92 | 121.79 FAIL | 130.24 | 120.22 FAIL |
| `decode_clk` | 90.00 | 99.39 | 101.40 | 107.84 | 102.98 |
| `pixel_clk` | 74.25 | 102.66 | 107.42 | 94.14 | 96.09 |
| `left_sclk` | 148.50 | 267.59 | 258.80 | 247.40 | 274.73 |
| `right_sclk` | 148.50 | 207.86 | 175.38 | 211.01 | 193.35 |
| `bridge_clk_global` | 100.00 | 147.41 | 150.99 | 142.73 | 149.99 |
| Hold violations | | 0 | 0 | 0 | 0 |
| Place and route time | | 686 s | 605 s | 1,334 s | 613 s |

```
timing_summary: PASS, committed seed 1 and seed(s) 3 meet every clock with no hold violation
```

The release timing rule is met: the committed seed 1 and seed 3 meet every
clock with no hold violation, and all four seeds are reported. Seeds 2 and 4
miss the memory clock on the packet decoder's one-hot state fed from the
receive FIFO's data and on a prefetch buffer's pop pointer, the paths that
run J of "Whole-card closure runs" took apart after this run. The figures
equal those of the same netlist in that record's run of commit 57d3abe, as
nextpnr gives the same result for the same netlist, seed and options.

The card uses 50,843 of 83,640 logic cells (`TRELLIS_COMB`, 60%), 31,909
flip-flops after packing, 81 DP16KD, 25 MULT18X18D and all 4 PLLs. The
placement of seed 1 is the one in `release_ec9f1e9_seed1.png` (same netlist
and seed).

### Other steps

| Step | Result |
|---|---|
| Clock crossings, seed 1 | PASS, 33 listed crossings within their bounds, clock skew and 0.50 ns allowance included for the fixed-phase rows |
| Pins, clocks, I/O registers | PASS, 13 clocks at their targets, 171 of 171 SDRAM pins in their I/O cells |
| Bitstream, seed 1 | packed, 1,257,710 bytes |
| Four-state run | PASS, 16 output groups known in all 8,000 samples; both planted unknowns caught (`vcxo_steer`, `request_q`) |
| Netlist smoke test | 5 passed, 0 failed; the planted fault (bridge data bit 3 tied low) caught |
| Line coverage | PASS, 95.9% (683 of 712 line points); the fifteen runs' checks 94 passed, 0 failed |
| Full field pair (`tbtop-full`) | 5 passed, 0 failed, 703 s |
| 120-field acceptance run (`tbtop-acceptance`) | no result: stopped when the machine was shut down, log lost (run 10 of the acceptance record) |
