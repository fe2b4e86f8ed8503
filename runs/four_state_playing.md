# Four-state run with the players playing

`make release-xcheck` used to stop at the first field after link lock, with
the players stopped, the bridge idle and the SDRAM pins pulled down. It now
loads four clips through the bridge, plays them on all four players, sends
host packets through the whole run, pulls the link once and stops at the
first field after the relock. Every output group must stay known from 2 us
after the last domain reset ends, as before.

## Bench

| Part | Before | Now |
|---|---|---|
| SDRAM | DQ pulled down, no part | `xcheck_memory` on each channel: the SDRAM part models of the top-level testbench, the bus split at the card's tristate register, read data returned 6.85 ns after the part's clock edge |
| Bridge | TXE_N and RXF_N high, 100 MHz clock | `bridge_chip`, which clocks the card, and a host that writes and reads registers and sends the encoder's packet files |
| Clips | none | keyshapes, bars, text and noise, two fields of 4 rows each (10,200 memory words in 39,866 bus words), loaded after memory ready, and a fifth clip (noise, 4,860 words) uploaded once the link has locked |
| Players | stopped | Cue and play on all four players, then in every field that ends a two-field clip a cue and play of the next clip in the rotation, a key gain change, a commit and reads of STATUS and SETTINGS_COMMIT |
| Keyers | defaults | Every layer enabled, layer 2 on the chroma key, background enabled, players 2 and 3 on the clean outputs |
| Link | always connected | Pulled after the first field after lock has shown its active lines, held away for 10 lines after holdover starts, and returned with its timeline moved by 7 lines |
| VCXO | pull of 100 ppm | pull of 50 ppm, centre +12 ppm, link +7 ppm |
| Qualifying time | 2 ms | 0.2 ms (`QUALIFY_CLOCKS` = 14,850), set by a `defparam` in `tb/xcheck/xcheck_parameters.sv` that reaches only the elaborated copy |
| DELAYF | `tb/models/ecp5/DELAYF.sv` | `tb/xcheck/DELAYF.v`, the same delay line as a nonblocking assignment per edge |
| Output groups | 17 | 18: the players' states, the lane underrun counts and the holdover flag are added |

The rate class window of `link_rx` lasts 65,536 pixel clocks (0.88 ms) and
starts again when the clock pair returns, so with the shorter qualifying time
the receiver waits in RATE_WAIT for the class instead of in QUALIFY. Each
qualification still costs 0.88 ms instead of 2 ms, which saves about 18
minutes of Icarus time over the two locks.

At the end the bench checks that the run did what it set out to do, and fails
otherwise: genlock locked, the link locked twice with a loss, holdover and two
re-phases, every player showed fields in play mode in each stage of the run
(before the first lock, locked, pulled and relocking, after the relock), the
host loaded, uploaded and cued with every read answered, the chip took every
word with no bus error, and the SDRAM saw reads and writes with no violation.
The lane underrun counts and the reads of unwritten words are printed.

## Findings

Three faults of the bench showed in the first trials, and a fourth was
changed before the full run. None is a fault of the card.

The bench's DELAYF model no longer compiles in Icarus 13. Since commit
c1a3106 it starts a process for every edge with automatic variables in an
`always` block, which Icarus refuses:

```
tb/models/ecp5/DELAYF.sv:52: sorry: Overriding the default variable lifetime is not yet supported.
```

So `make release-xcheck` could not have run on main since that commit. The
four-state run now takes `tb/xcheck/DELAYF.v`, which keeps every edge and its
order with one nonblocking assignment per edge. `make release-netlist` reads
the same models and was not changed here.

The second register read of the host had no answer. The card sent the three
answer words, but the chip never took them, because the PLL stand-in places
the card's bridge clock within a picosecond of the chip's, so WR_N changed in
the instant that the chip sampled it. The card now takes the chip's clock
1 ns late, which stands for the output time of its I/O registers. After that
every read was answered.

The holdover flag is set from power-up, so the first report counted it as the
holdover of the pull. Only a holdover after the first lock counts now.

A link returned on its own timeline after about 0.3 ms meets a raster that ran
on at the held steering, so it would most likely be in step, and the card
would not re-phase, which the end check requires. This was reasoned, not run.
The mixer now moves its timeline by 7 lines while the cable is out, as a mixer
that changed its reference would.

## Runs

Every run used the RTL of main at commit cc89c6a, elaborated with 4 active
lines, on a machine shared with other simulations and place-and-route jobs
(load 12 to 16 on 15 cores).

| Run | Bench commit | Simulated | Wall time | Reached | Unknown groups |
|---|---|---|---|---|---|
| `make release-xcheck-bad`, planted power-on counter | e6110c3 | 44 us | about 1 min | QUALIFY | `vcxo_steer` from 4,067 ns, with the link outputs |
| `make release-xcheck-bad`, planted reset requests | e6110c3 | 44 us | about 1 min | QUALIFY | `request_q` for one memory clock |
| Trial by hand, stopped at 1.7 ms | a234e18 | 1.7 ms | 23 min | players in play mode from 1.57 ms, genlock PULL_IN at 885 us | none |
| `make release-xcheck` | e6110c3 | 10.74 ms | 6,420 s | PASS: locked at 5,042 us, pulled at 6,231 us, returned at 6,528 us, locked again at 9,965 us, active lines of the first field after the relock at 10,739 us | none in 2,147,177 samples |

```
release: caught: tb_xcheck: vcxo_steer unknown at 4067 ns
release: caught: tb_xcheck: request_q (internal, every memory clock) 1 - FAIL
```

The trial showed the host steps as they happened:

```
tb_xcheck: host: memory ready at 104 us, STATUS 0x0000032e
tb_xcheck: host: 39866 bus words of packets.hex queued at 461 us
tb_xcheck: host: layers enabled, every player cued and playing from 461 us
tb_xcheck: host: round 2 at 803 us, STATUS 0x0000030e, SETTINGS_COMMIT 0x00000101, 0 words queued
tb_xcheck: 1604 us, input line 2, output line 2, players 001001001001, 0 unknown samples so far
```

The full run went through every stage with all four players in play mode:

```
tb_xcheck: receiver LOCKED at 5042 us
tb_xcheck: raster re-phased onto input line 12 at 5045 us
tb_xcheck: host: 29222 bus words of build/release/xcheck/upload_packets.hex queued at 5771 us
tb_xcheck: link pulled at 6231 us, the mixer moves its timeline by 7 lines
tb_xcheck: holdover  on at 6232 us
tb_xcheck: link returned at 6528 us on input line 16
tb_xcheck: link locked again at 9965 us, 3436 us after its return
tb_xcheck: raster re-phased onto input line 26 at 9968 us
tb_xcheck: Fields in play mode      player 0 player 1 player 2 player 3
tb_xcheck: before the first lock           4        4        4        4
tb_xcheck: locked                          2        2        2        2
tb_xcheck: pulled and relocking            4        4        4        4
tb_xcheck: after the relock                1        1        1        1
tb_xcheck: lane underruns 0, 0, 0 and 0
tb_xcheck: SDRAM 1842 reads and 1122 writes on three channels, 0 reads of unwritten words (0 unknown bits returned as zero), 0 violations
tb_xcheck: host 69088 memory packet words, 8 cue rounds, 19 answers, 0 lost, 0 words left in the chip, 0 bus errors
tb_xcheck: link locked 2 times, lost 1 times, holdover     seen, 2 re-phases
tb_xcheck: PASS, 18 output groups known in all 2147177 samples, 10735 us checked
release: four-state run took 6420 s
```

No word was read that the host had not written, so the zero returned for an
unknown read bit was never used.

| Figure | Release 1.1 run | This run |
|---|---|---|
| Simulated time checked | 6,227 us | 10,735 us |
| Samples | 1,245,542 | 2,147,177 |
| Output groups | 17 | 18 |
| Wall time | 3,900 s | 6,420 s |
| Players, host, link pull | stopped, idle, none | four playing, 69,088 packet words and 8 cue rounds, one pull |

## Speed

Icarus ran at 1.0 to 1.7 ms of simulated time per ten minutes, with a load of
11 to 17 on 15 cores, so the run took 1 h 47 min, inside the 11,106 s of the
acceptance run of release 1.1 beside which the release starts it. The target
stops it after 3 hours. With 2 ms of qualifying time the run would be about
2.2 ms longer.

## Not checked

The link runs at 59.94 fields only, with no rate change, no training failure,
no wander and no jitter. The cable is pulled once, in the vertical interval
or the active lines as the timeline falls, and not in mid-traffic of a
domain reset. The host never resets a domain, never writes the flash and
never reads a clip back. A read of a word that was never written returns zero
instead of an unknown, because a real part returns some value there. The
run checks only that outputs are known, not that they are right. The
qualifying time is shortened in the elaborated copy only, so the 2 ms of the
design is not run. `make release-netlist` was not run.
