# Bus and flush assertions

Two bounds of the specification had no check in any bench. The scheduler
flushes the prefetch buffers, the lanes and their output FIFOs two lines after
a raster jump, on the claim that every read issued before the jump has landed
by then. The register bus queues direct commands in two entries, and the
specification says that the queue never holds more than one command because
the packet decoder issues at most one register write every four memory
clocks. `tb/top/assertions.svh` now watches all three rules in every group of
the top-level testbench.

## Assertions

The checks sample on the falling edge of the memory clock. The decoder's
`register_write` pulses must be at least four clocks apart, and the register
bus's `waiting_count` must stay at one or less. At the scheduler's `rephase`
the bench notes the issue count of the return queue (`return_write`, with a
read pushed in that clock), and at `lane_flush` the return count
(`return_read`) must have reached it at least two clocks earlier. A read's last
word is counted in the clock after it returns and reaches its buffer in the
clock after that, so a flush one clock after the count would still cut it off.
Each run ends with the figures:

```
tb_top: assertions: 69 register writes, least spacing 4 memory clocks (at least 4)
tb_top: assertions: 0 direct commands queued, queue held at most 0 (at most 1)
tb_top: assertions: 2 lane flushes, at most 0 reads in flight at a jump, least margin 14426 memory clocks
```

## Runs

The groups resets_mp and cases_commands ran on the CI build (4 active lines,
seed 1) with the three checks, and play, link, cases_rephase, resets_first and
resets_bd on the build with the final planted faults. Each planted fault ran on its own, and the planted runs end at their
first catch. A tally of the resets_mp and cases_commands logs and the three planted
runs against `tb/top/known_misses.txt` gave 16 passed and 0 failed, with all
three planted faults caught.

| Run | Result | Register writes, least spacing | Commands queued, most held | Lane flushes, reads in flight at a jump, least margin |
|---|---|---|---|---|
| resets_mp | 8 passed, 0 failed | 69, 4 clocks | 0, 0 | 2, 0, 14,426 clocks |
| cases_commands | 5 passed, 0 failed | 46, 4 clocks | 0, 0 | 0 |
| play | 6 passed, 0 failed | 34, 4 clocks | 0, 0 | 0 |
| link | 8 passed, 0 failed | 34, 4 clocks | 0, 0 | 0 |
| cases_rephase, two returns | 6 passed, 0 failed | 38, 4 clocks | 0, 0 | 2, 0, 20,663 clocks |
| resets_first | 10 passed, 0 failed | 50, 4 clocks | 0, 0 | 2, 0, 13,850 clocks |
| resets_bd | 8 passed, 0 failed | 38, 4 clocks | 0, 0 | 0 |
| bringup, `+plant=32` (write held a second clock) | caught at 0.111 ms | 1 clock apart | | |
| play, `+plant=31` (jump with reads in flight, flush in the next clock) | caught at 7.863 ms | | | 2 reads in flight at the flush |
| cases_commands, `+plant=33` (tail held open 256 clocks) | caught at 6.497 ms | | 2 commands held | |

```
tb_top: assertion failed at 0.111 ms: register writes 1 memory clocks apart, at least 4 expected
tb_top: assertion failed at 7.863 ms: lane flush with 2 reads from before the jump in flight
tb_top: assertion failed at 6.497 ms: register bus command queue holds 2 commands, at most 1 expected
```

## Not checked

`make tbtop-test` and `make tbtop-cases` were not run as a whole, and the
other CI groups (cueloop, the delay seeds and the other case groups) ran
without these checks. The link group restores the
link in step with its own timeline, so its raster never jumps. In the runs above no jump came with
a read in flight and no direct command was queued, so the two bounds were met
with room and the queue rule was seen only through its planted fault. With 4
active lines the rows of a field are fetched in a few lines of 53, so a jump
rarely meets a read. The full-field and acceptance runs, where rows are
fetched on every active line and the acceptance run re-phases the raster,
were not run with the checks. The flush check counts every read of the return
queue, index and field entry reads as well as rows, which is stricter than the
rule needs.
