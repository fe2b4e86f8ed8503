# Acceptance runs

The acceptance scenario (`make tbtop-acceptance`, tb/top/README.md
"Acceptance") runs the card at 540 active lines and 59.94 fields on the fast
build of the top-level testbench. The clips in memory at the start fill more
than 90% of the three channels, with a raw noise clip at the top of memory.
Two-field clips are uploaded through the bridge the whole time and cued under
the write-before-cue rule, all four players play raw noise from field 40, and
the link is pulled and restored at a random point after field 88. Every field
of all three outputs is compared with the model. The run needs about 2,080
simulated milliseconds; run 13 took 5 h 48 min for them, at 4.8 to 6.9
simulated milliseconds a minute.

Run 13, the acceptance step of the release run of commit 4016f43, completed
the 120 fields with every field of all three outputs exact and no underrun
("Run 13" below). Runs 8 to 11 below were stopped when the
machine was shut down; run 12 was stopped at the end of its session. The runs below found four faults in the
scenario, each fixed before the next run. Runs 6 and 7 stopped when the
machine's disk filled with build folders, at 1,065 and 693 simulated
milliseconds.

| Run | Commit | Ended | Fields compared, all words exact | Cause and fix |
|---|---|---|---|---|
| 1 | 64c5622 | stopped at 450 ms | 21 | Upload 11 found no place clear of the six cued uploads in banked layout at 138 ms, so host writes stopped. Uploads are packed back to back since 09a4998. |
| 2 | 09a4998 | stopped | none at full size | The 4-line trial compared the first program field one field early, because the model started before the settings commit was applied. The scenario waits for the commit since 9b4f4c1. |
| 3 | 9b4f4c1 | stopped at 43 ms | none | The wait for the commit allowed 5 ms, less than a full field. It allows two fields since 6a3f053. |
| 4, 5 | 6a3f053, b928a09 | aborted at 272 ms | 14 (fields 0 to 13) | The simulator aborted without a message in a testbench coroutine (gdb: `abort` in a fork of the initial block). A newer upload had overwritten the upload waiting for its cue, which was not protected. Since d7bfb76 the newest upload is protected and a model failure prints its cause. |
| 6 | d7bfb76 | stopped at 1,065 ms (disk full) | 61 (fields 0 to 39, then 21 with four raw players) | Upload 23 again found no place at 93.4% fill, so host writes stopped from field 13. The lower noise clips are one field shorter since 2b5b90c, which fills 90.48% and leaves 2.68 M words for uploads. |
| 7 | 2b5b90c | stopped at 693 ms (disk full) | 39 (fields 0 to 38) | Upload 43 found no place at about field 26, so host writes stopped again. Seven protected two-field uploads, the zone plate among them, which compresses little, leave no gap large enough in 2.68 M words. Not fixed: uploads of one field, or protection of a cue's previous clip only until its boundary, would keep them going. |

Run 6 compared 49,453,800 words on each link through field 39 with none
wrong, then played four raw noise players at once for 21 more fields, which
brought the words compared on each link to 75,858,200, none wrong. The underrun counts
are read only at the end of the scenario, which neither run reached, but an
underrun keys its player out against the model, so none happened in the
compared fields.

Not shown by runs 1 to 12: the 120 fields, the link pull and restore at full
size in this scenario, and the upload read-back at the end. Run 13 shows them. The link pull at
full size was run in the top-level `link` group and the case groups at 4
active lines, and one full 540-line field pair in `make tbtop-full`.

## Runs 8 to 12

| Run | Commit of the bench | Ended | Fields compared, all words exact | Notes |
|---|---|---|---|---|
| 8 | 57d3abe | stopped after field 88 (machine shut down) | 88: fields 0 to 39, 24 with four raw noise players at once, 24 after | The uploads were placed in six slots since 57d3abe and ran the whole time (upload 134 cued at field 88). 29,673,600 words on each link after the raw stretch, none wrong. No underrun was shown before the link pull. The run was measuring the program delay before the link pull when the machine was shut down. |
| 9 | b8f35bb | stopped before the link pull (machine shut down) | not read | Started to show the bench that tells a re-phase onto the same or next raster line from a jump (commit 8764c98) at full length. |
| 10 | dc80676 | stopped (machine shut down) | not read | The acceptance step of the release run of commit dc80676 (release record, "Release run of commit dc80676"). |
| 11 | b8f35bb | stopped after a speed measurement | none | A build with profile-guided optimization ran 7 to 15% faster; not used. |
| 12 | bf685b4 | stopped at 1,206 ms at the end of its session | 71, 85,749,400 words on each link, none wrong, the last with four raw noise players | The acceptance step of the release run of commit bf685b4. |

The logs of runs 8 to 11 were lost with the machine; the figures of run 8 are
those read from its log while it ran. Run 8's bench predates commit 8764c98,
so it could have failed after the link pull on a re-phase onto the same
raster line (runs/rate_return.md); that was not reached.

Run 12 ran at 4.3 to 4.7 simulated milliseconds a minute beside the other
release steps, so the 2,080 simulated milliseconds need about eight hours, more
than a session. Verilator refuses `--savable` together with `--timing`, so the
run cannot be saved and continued in a later session. The run has to be
started at the beginning of a session with the machine otherwise idle, where
the 6.1 to 6.6 s of CPU per simulated millisecond measured in "Speed of the
testbench" of the top-level testbench record give about four hours.


## Run 13

`make release` on commit 4016f43 in a fresh clone, started at 17:27 on
2026-12-22 (release record "Release 1.0 runs", "Release run of commit
4016f43"). The acceptance run ran beside the other release steps until about
20:14 and alone after that, with no other job on the machine.

| Figure | Value |
|---|---|
| Result | 8 passed, 0 failed; `tb_top: acceptance passed at 2046.041 ms` |
| Wall time | 20,856 s (5 h 48 min) for 2,079.5 simulated ms, 20,835 s of CPU on one thread; 4.8 to 6.9 simulated ms a minute |
| Fields | 120 input fields from the first cue at 59.94, 540 active lines; four raw noise players at once from input field 40 for 24 fields |
| Words compared, all exact | link 0 (program) 144,656,591, link 1 and link 2 (clean) 144,656,590 each, 0 wrong |
| Lines between the pull and the relock | 148,893,531 words on link 0 with 283,465 differing, 148,893,529 on each clean link with 0 differing; these lines are not compared (see below) |
| Lane underruns | 0 on all four players, read before the link pull and at the end |
| Least slack (LEAST_SLACK) | players 0 to 3: 6,884, 6,397, 5,791 and 5,176 memory clocks |
| Host writes | 183 uploads sent through the bridge (33,392,676 memory words), 48 cued and played under the write-before-cue rule; the bridge moved 201,434,180 words to the card and 89,427 to the host |
| Read-back | 915,774 words of the 5 uploads left whole at the end found in the parts, 0 unwritten, 0 wrong |
| Link pull | pulled after input field 88 mid-line, holdover with steering held and no output line broken, relocked after 5.12 ms (limit two fields, 33.4 ms); `raster in step with the returned link at line 763, no re-phase` |
| Program delay | 3,460,233 to 3,460,571 ps before the pull; after the return 3,460,232 to 3,460,571 ps (256.666 to 256.691 pixel clocks), the same as after the first lock (3,460,402 ps) |
| SDRAM and bridge | 0 SDRAM timing violations, 0 bridge errors, 0 output line breaks since the return |

The link was restored 0 to 13 ns later than its own timeline, so the raster
stayed in step with it and no re-phase happened; returns at random phases
across the frame run in the case groups at 4 active lines
(`make tbtop-cases`, `make tbtop-cases-full`), not in this run. The words
between the pull and the relock carry the background input at no predicted
phase, so they are counted but not compared; the 283,465 differing words of
link 0 lie there; the clean links match in those lines too. The first two fields after the return were compared
(`after the link return`, 2,472,557 words on each link, none wrong), and
every field after them.

## What run 13 left out around the link pull

The totals that run 13 printed with the disturbed lines (148,893,531 words on
link 0, 283,465 of them differing) hold every word that the scoreboards
compared from the first cue, while the checked totals hold only the words
inside the windows of `run_and_check`. The scenario restarted the scoreboards
once, in the link pull, two lines after the line at which the raster was
found in step with the returned link (line 765). The 4,236,940 words between
the two totals (1,926 lines) are not the work of that restart. They are the
lines that the scoreboards compared outside any window:

| Stretch | Lines, from the log |
|---|---|
| Wait for the command window and the three cues before the raw stretch | about 190 |
| Program delay measurement before the pull (`FRAME_LINES` + 3) | 1,128 |
| Link pull, from its wait for input line 570 to the restart at line 765 | about 610 |

All 283,465 differing words lie in the link pull, between the loss and the
relock. The mixer model keeps making words on its own timeline while it is
disconnected, and the harness kept pushing them into the model, so the model
went on mixing the players over the input's background. The card replaced
the background with black from the loss until the link locked again, 5.12 ms
after the return. Every program word in those lines where the players do not
cover the background differed, and the clean links, which carry no
background, matched. Planted fault 13 of the top-level testbench restores
that behaviour of the model, and its run at 4 active lines shows the same
split (runs/link_pull.md).

The scenario now pulls the link for one to one and a half frames at a random
line and pixel after field 88 and returns it at a random line and pixel, so
the raster re-phases at full size, and pulls it for 12 lines after field 100
with a return in step with its own timeline. The scoreboards are never
restarted. The harness follows the pull, the holdover, the lock and the
re-phase word for word, as the specification's "Link loss and relock" says,
and the run prints the words that the specification leaves unknown. No full
run of the new scenario has been made. Its runs at 4 active lines are in
runs/link_pull.md.

## Run 14: commit 47bce49, a real link pull

`make tbtop-acceptance` on the profile-guided fast build of commit 47bce49 (the
chroma-key RTL of commit 8f5cc3e, the word-for-word link pull and the chroma
keys on layers 0 and 2 from field 20 to 104), started at 07:50 UTC with other
jobs on the machine. It ended with 11 passed, 0 failed after 10,394 s for
2,090.9 simulated ms.

```
tb_top: link pull for 1639 lines, returned at a random phase
tb_top:   relocked 22.10 ms after the return                                   ok
tb_top:   re-phased from raster line 246 position 325 (field 1, active video) to line 783 (active)
tb_top:   link 0: 141865126 words compared in the checked fields, 0 wrong; 149763126 since the first cue, 0 wrong, 299 unknown
tb_top:   link 1: 141865126 words compared in the checked fields, 0 wrong; 149763126 since the first cue, 0 wrong, 1 unknown
tb_top:   185 uploads sent (33585856 memory words), 46 cued, 119 input fields
tb_top: 0 SDRAM violations, 0 bridge errors at 2090.916 ms
```

Every word of all three links since the first cue was compared, through
both pulls (1,639 lines returned at a random phase in active video, and 12
lines returned in step), with 299 program words and one word on each clean
link left unknown. No lane underran, the least slack was 6,900, 6,397, 5,791
and 5,177 memory clocks, the program delay measured after each return was
unchanged, and 495,086 words of the 5 uploads left whole were found in the
parts. The relock took 22.10 ms, longer than in the short runs, and was not
traced. The run did not include the assertions or the RTL changes of commit
8922a4b.
