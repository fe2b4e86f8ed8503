# Four-state run to the first field

`make release-xcheck` used to stop 40 us after reset, with random bits on the
link pins, so the receiver never qualified the link and nothing after reset
was checked. The run now goes on through qualification, the rate decision,
genlock pull-in, training and lock, and stops when the first output field
after lock has shown its active lines.

## Bench

Three models changed so that the card can lock in Icarus, which has no DPI
for the C++ link source of the top-level testbench:

| Part | Before | Now |
|---|---|---|
| Link input | Random bits, clock pair 11110000 | `tb/xcheck/xcheck_link.sv` sends the link's framing at 59.94 fields and +7 ppm: timing words, line number, line check over the active words of the line before, training pattern, filler and a ramp in the active lines |
| VCXO | Fixed 74.25 MHz | `tb/models/vcxo.sv`, steered by `vcxo_steer` through its RC filter, so that genlock can pull in |
| PLL stand-in | Locked once to the first input periods, then free | Every input edge anchors a common VCO timebase, so the outputs follow the steered VCXO and stay in phase with each other |
| Field size | 540 active lines | 4 (`XCHECK_ACTIVE_LINES`, passed to the top by `read_slang -G`), a frame of 53 lines |

The receiver's qualifying time of 2 ms is a parameter of `link_rx`
(`QUALIFY_CLOCKS`), but neither the core nor any bench sets it, so the run
keeps it. The training sweep of 64 lines is a fixed constant. The planted
runs of `make release-xcheck-bad` keep the 40 us window (`+through=reset`),
because both planted unknowns appear within a few microseconds.

## Findings

The first long runs showed two unknown groups, neither of them a fault of the
design.

At 102 us the SDRAM address group was unknown for one command. The controller
issues PRECHARGE ALL at initialization with A10 high and its bank register not
yet loaded, and a part ignores the bank on that command. The group now checks
only the bits that each command reads: none on NOP, REFRESH and BURST
TERMINATE, A10 on PRECHARGE with the bank only when A10 is low, and all of them
on ACTIVE, READ, WRITE and MODE REGISTER SET.

From 598 us, the first active line, the program output was unknown through
the active lines of every field (20,718 samples by the end of field 1, 82,871
by 3.4 ms). A probe of every pixel path signal showed the keyer settings
unknown (`settings_applied` and the layers' enable, clip, gain and opacity),
and a trace of the settings handshake gave the cause:

```
probe: 1034319 ps pixel_reset 0 memory_reset 1 pixel_reset_sync xx seen x send_wanted x request x ack 0
probe: 1074765 ps pixel_reset 0 memory_reset 1 pixel_reset_sync xx seen x send_wanted x request x ack x
probe: 2028000 ps pixel_reset 0 memory_reset 1 pixel_reset_sync x0 seen 0 send_wanted 0 request 0 ack x
```

The pixel domain leaves reset at 1.03 us, when its PLL has locked, and takes
the memory side's `settings_request` into its acknowledge. The memory domain
is held in reset from power-up, but its flops take an asynchronous reset only
on an edge, and the reset synchronizers power up asserted with no edge. So
`settings_request` stays unknown until the memory clock starts at 2.03 us,
and the unknown acknowledge never clears. In the device the global set and
reset leaves every such flop at its reset value. The bench now drops every
domain reset synchronizer for the first picosecond and raises it again, which
gives every asynchronous reset its edge. After that the handshake is known
from 1 ps:

```
probe: 1 ps pixel_reset 1 memory_reset 1 pixel_reset_sync 11 seen 0 send_wanted 0 request 0 ack 0
probe: 2108000 ps pixel_reset 0 memory_reset 0 pixel_reset_sync 00 seen 0 send_wanted 0 request 1 ack 0
probe: 2139799 ps pixel_reset 0 memory_reset 0 pixel_reset_sync 00 seen 0 send_wanted 0 request 1 ack 1
```

With that edge the register bus's reset requests are known from 1 ps, so the
old planted fault, which took `request_q` straight from the register bus, no
longer made an unknown. The second planted fault now leaves the register bus's
`reset_request` out of reset instead.

## Runs

Every run below used the card of this commit's RTL (that of release 1.0),
elaborated with 4 active lines, on a machine shared with other place-and-route
and simulation jobs.

| Run | Bench | Simulated | Wall time | Reached | Unknown groups |
|---|---|---|---|---|---|
| Release 1.0, 40 us | random link, fixed VCXO | 44 us | 28 s | not reported | none |
| Trial without the reset edge | this bench | 3.40 ms | 62 min | SWEEP (RATE_WAIT and PULL_IN at 2,003 us, genlock locked at 2,445 us) | program output from 598 us (82,871 samples) |
| Trial with the reset edge | this bench | 6.23 ms | 155 min | PASS: LOCKED at 4,745 us (genlock locked at 2,445 us, SWEEP to 4,588 us, PARK, VERIFY from 4,593 us), first output field from line 28 at 5,519 us, its active lines shown at 6,231 us | none in 1,245,542 samples |
| `make release-xcheck-bad`, planted power-on counter | this bench, 40 us | 44 us | about 1 min | QUALIFY | both link outputs, `vcxo_rate_select`, `vcxo_steer` and the lock flags from 4,067 ns |
| `make release-xcheck-bad`, planted reset requests | this bench, 40 us | 44 us | about 1 min | QUALIFY | `request_q` for one memory clock at 2,036 ns |

```
release: caught: tb_xcheck: vcxo_steer unknown at 4067 ns
release: caught: tb_xcheck: request_q (internal, every memory clock) 1 - FAIL
```

In the trial without the reset edge every group but the program output stayed
known through qualification, the rate decision, genlock pull-in and the first
half of the training sweep. With the reset edge every group, the program output
included, stayed known in every sample from 2 us after reset through
qualification, pull-in, the whole training sweep, PARK, VERIFY and link lock,
and through the active lines of the first output field after lock.

```
tb_xcheck: receiver PARK at 4588 us
tb_xcheck: receiver VERIFY at 4593 us
tb_xcheck: receiver LOCKED at 4745 us
tb_xcheck: link locked at 4745 us
tb_xcheck: first output field starts at line 28 at 5519 us
tb_xcheck: active lines of the first output field shown at 6231 us
tb_xcheck: PASS, 17 output groups known in all 1245542 samples, 6227 us checked
```

## Speed

Icarus runs the whole card at about 1 us of simulated time per second of
wall time once the link is active, and at half that on a machine with a load
of about 30 on 15 cores. The run from reset to the first field after lock is
6.23 ms, so it takes one and a half to three hours, beyond the hour
aimed for. `make release` therefore starts it beside the full-length
simulations, which take close to six hours, with a time-out of four hours.

## Not checked

`make release-xcheck` itself, with its four-hour time-out, was not run to its
end. The passing trial ran the same bench, card and plusargs by hand, once.
The bench was built and run on the elaborated card by hand with the same
commands as the target. The link runs at 59.94 fields only, with no rate
change, no training failure and no link pull. The players stay stopped and the
bridge idle, so no clip is played and no host packet arrives, and the SDRAM
sees only its initialization and refresh. The PLL stand-in locks once and
never loses lock. The change of the PLL stand-in also reaches
`make release-netlist`, which uses the same model. That smoke test passed
with it (5 passed, 0 failed, after a 32-minute compile on the shared
machine), and `make release-netlist-bad` was not run again.
