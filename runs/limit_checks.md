# Limit checks

The assertions on the register write spacing, the direct-command queue and the
lane flush had held in every group, but only with room. No run had queued a
command or met a read in flight at a raster jump, and two of the three planted
faults forced signals inside the card from the testbench. Nothing checked that
the applied keyer set changes only outside active lines.

## Cause and fix

At 4 active lines the rows of a field are fetched in the first lines after the
boundary, and the only jumps came from link returns at random lines, so a jump
never met a read. Direct commands were written a few at a time, never in the
three clocks of the guard window's tail. The limits group now aims each case at
its limit and fails when the limit is not reached. The write train waits at the
decoder's fence behind a memory write, so the rest of it leaves at the
decoder's own pace. The command train is aimed at the tail from the register
bus's view of the last line and moved by the clocks it missed by, at most 12
times. The jump case watches a frame for the longest stretch in which row
reads of all three lanes of a player are in flight, and places a re-phase there
with the machinery of the re-phase points.

The forced plants were replaced by four faults planted with `sed` in one copy
of the RTL (`make tbtop-planted`), each live only under its own `+plant=`
number, and the keyer set is now asserted at the inputs of every layer.

## Runs

The limits group and the planted faults ran on the CI build (4 active lines,
seed 1) of commit 8a89c86, and the other groups on that of commit 16bafc1,
whose bench differs only in the limits group, three at a time on a loaded
machine. The limits group took 29.1 ms of simulated time in 485 s (442 s on
16bafc1, with the same figures).

```
tb_top:   64 writes, 63 of them 4 memory clocks after the one before
tb_top:   attempt 2: a command 0 clocks after the tail opened, queued beside the held commit
tb_top:   commit 5 written at memory-domain line 22, due at line 28
tb_top:   4 reads in flight at most with a whole player, for 107 memory clocks from line 1 word 494
tb_top:   raster jump with 4 reads in flight, row reads of lanes 0x078
tb_top: assertions: 153 register writes, least spacing 4 memory clocks (at least 4), 142 at 4
tb_top: assertions: 2 direct commands queued (1 in the tail's first clock, 2 beside a held commit), queue held at most 1 (at most 1), least room 0 memory clocks
tb_top: assertions: 1 lane flushes, at most 4 reads in flight at a jump (4 at any time), 1 jumps with every lane of a player in flight, least margin 6756 memory clocks
tb_top: assertions: 9 keyer set changes, 1 commits performed during active video
```

| Rule | Before (run record "Bus and flush assertions") | Limits group |
|---|---|---|
| Register write spacing | Least 4 clocks, never required | 63 of 63 train writes 4 clocks apart |
| Command queue | 0 commands queued, at most 0 held | 2 queued, one in the tail's first clock beside a held commit, at most 1 held, next command in the first clock after the send (room 0) |
| Lane flush | At most 0 reads in flight at a jump, least margin 14,426 clocks | 4 reads in flight at the jump (the most seen at any time in the run), row reads of lanes 3 to 6, so every lane of player 1, least margin 6,756 clocks |
| Keyer set | Not checked | 9 changes, all outside active video, one commit performed during an active line and applied at the next boundary |

Every planted fault was caught by its own assertion in the limits group.

| Fault | Caught at | Report |
|---|---|---|
| 31, flush in the clock after the jump | 26.733 ms | lane flush with 4 reads from before the jump in flight |
| 32, write strobe held while the next packet waits | 0.111 ms | register writes 1 memory clocks apart, at least 4 expected |
| 33, tail closed two clocks late | 9.435 ms, second attempt | register bus command queue holds 2 commands, at most 1 expected |
| 34, set applied when the commit is performed | 13.215 ms | keyer set of layer 0 changed during active video of line 22 |

The planted build took 689 s with one compile job. `make tbtop-planted`, with
two runs at a time and the build in place, took 7 min 32 s, and the runs of
plants 31 to 34 took 451, 3, 175 and 237 s.

Every other CI group ran with the new keyer set rule and none of the four rules
failed. Tallied against `known_misses.txt`, the groups of `make tbtop-test`
gave 51 passed and 0 failed (with the memory and reset port plants and the
program delay over three power-ups), and the other case groups 58 passed and 0
failed. Outside the limits group no direct command was queued and no jump met a
read in flight, and the most reads in flight at any time was 5.

| Group | Passed | Simulated | Wall time |
|---|---|---|---|
| play, resets_bd, resets_mp, resets_first, link, cueloop | 6, 8, 8, 10, 8, 6 | 14 to 32 ms | 174 to 473 s |
| delay, seeds 2 and 3 | 3, 3 | 7 ms | 97 and 105 s |
| chroma, cases_commands, cases_faults, cases_protocol, cases_rephase, cases_commit, cases_unsupported, rephase_first, coverage | 10, 5, 7, 8, 6, 5, 3, 5, 9 | 11 to 33 ms | 170 to 483 s |

## Failed

The jump case fails its least slack check for the players whose rows were in
flight:

```
tb_top:   jump of 5 lines back with reads in flight: player 1 least slack -4163 memory clocks FAILED
tb_top:   jump of 5 lines back with reads in flight: player 2 least slack -4365 memory clocks FAILED
```

A row issued before the jump lands after it, and the scheduler measures its
slack against the new raster line (line 49, the second active line of field
2), so a first row reads one line and a few hundred clocks late. Every such
row landed in time and was flushed, and all three links stayed bit-exact, but
the host reads a negative `LEAST_SLACK`. The miss is listed in
`tb/top/known_misses.txt`.

A fix was tried in a copy of the RTL under `build/fixcheck`, where the
scheduler measures no row while the players are held off after a jump:

```
slack_valid <= {slack_valid[2:0], back_valid && back_last && back.kind == RETURN_ROW && !held_off};
```

The limits group then passed with 9 passed and 0 failed, every player's least
slack between 5,218 and 7,036 clocks and the same assertion figures. Only the
limits group ran on that copy, and the scheduler in `rtl/` is unchanged.

A second jump case was tried with the shorter clips of the other groups, aimed
at the most reads in flight of any kind. Five reads were in flight for only 5
memory clocks of the frame, while a re-phase is placed to within 12 words, so
the jump met 4 of them and the case failed. It was taken out, and it showed the
same negative slack for the players whose rows were in flight (-5 and -127
clocks).

## Not checked

Plant 32 is caught at power-up, where the packets that the host queues before
the reset ends already follow each other at once, so it does not need the
write train. The queue case covers the window's tail and a held commit, but not
a command written in the clock in which a commit releases the mode behind its
player's held cue. The keyer set rule is sampled once a pixel clock, at the
inputs of each layer, and does not follow a setting down a layer's pipeline.
The jump meets 4 reads in flight, the most that a stretch with every lane of a
player reaches, but the card holds 5 for a few clocks at a time, when a short
index or entry read is still in flight beside the rows, and no jump has met 5.
The limits group runs at 59.94 with 4 active lines only. `make test` was not
run as a whole, so the added CI time is estimated. The limits group adds about
7 minutes of one core to the case groups, which run four at a time, and
`make tbtop-planted` needs a build of about 7 to 11 minutes and 7 minutes of
runs, beside `make tbtop-test` and `make tbtop-cases` in one make. The plants of
the scoreboard and of the holdover (`+plant=1` and `+plant=14`) were not run.
