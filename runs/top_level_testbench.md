# Top-level testbench runs

The card was simulated whole in Verilator 5.046 with `--timing`, with the board models, the ECP5 cell models and the C++ stream model described in the testbench guide (`tb/top/README.md`). CI uses 4 active lines per field, so a frame has 53 lines of 2,200 pixel clocks at 59.94 fields. Every group starts from power-up with seed 1 unless a seed is given.

## Bring-up

The harness first ran against a stand-in core that held the bridge, memory and link units, because the core was not yet assembled. It read IDENTIFICATION (0x434C5053) and VERSION at the pins, loaded the four clips through the bridge into the SDRAM models, and locked the link and genlock through the bit-level models. Two findings of that stage were the testbench's own. The packet decoder discards everything from power-on until a resynchronization packet, so the host now sends one before its first read, as "Recovering from a loss" of the host interface guide asks. A clear of the import-lost flag sent before the memory-domain power-on reset ends (1,024 memory clocks after the system PLL locks) is lost, so the host waits for memory ready first. The stand-in was removed when the core landed.

## Findings on the core

| Finding | Reproduction | State |
|---|---|---|
| The top and core did not take `ACTIVE_LINES`, so every unit ran 540-line fields against the 53-line frames of the mixer model | `grep ACTIVE_LINES rtl/top.sv` at commit 3bdb274 | Fixed in ff32b84 |
| The program carried input sample n + 1 at active position n on every active word (first mismatch at word 280 of line 21, got 0x1134c0d7, expected 0x9124acd4) | `+scenarios=play`, first harness message of link 0 | Fixed in 7bd8abe |
| A cue followed by a loop command in the same field made every lane underrun at the start of the second field shown (pixels 285 to 294 of line 21), keying all four players out from then on. A cue alone, or a loop one field later, played bit-exact | `+scenarios=cueloop` | Passes at 37e4924 |
| A memory-domain reset repeated the 100 us power-up wait with no refresh, so each part counted more than eight refreshes owed (the part model reported it at cycle 2,294,708) | `+scenarios=resets_mp` | Fixed in ca3a52c |
| After a memory-domain reset, a clear with the new loss count and a new cue (both accepted), the outputs differ from the model in every field shown. On clean output 1, 6,655 of the 7,684 active words of each field are wrong | `+scenarios=resets_mp` | Open, listed miss |
| After a pixel-domain reset and the re-phase, the program differs from the model in every active word of one field while both clean outputs match | `+scenarios=resets_mp` | Open, listed miss |

## Results

`make tbtop-test` at commit 897dfd0, with the core of ca3a52c and the RTL committed up to that time. The groups ran side by side on a machine shared with other jobs. The tally was 37 passed, 0 failed, with 2 listed misses.

| Group | Scenarios | Result |
|---|---|---|
| play | power-up, memory ready, load clips, link lock, four players for 7 fields with host writes, program delay | all pass, 397,943 words bit-exact on each link, no underrun, 31,360 host words written during playback read back from the parts |
| resets_bd | playback, bridge reset, decode reset | all pass |
| resets_mp | playback, memory reset, pixel reset | two listed misses |
| link | playback, link pull and restore, program delay after the relock | all pass |
| cueloop | playback with the loop command in the cue's field | all pass |
| delay2, delay3 | power-up and program delay with seeds 2 and 3 | same delay as seed 1 |

| Figure | Value |
|---|---|
| Link locked and genlock locked after power-up | 6.13 ms (seed 1) |
| Relock after the link returns 0 to 13 ns off its own timeline | 5.60 ms at 897dfd0 (4.89 ms in an earlier run), against 33.4 ms for two product fields |
| Program delay, EAV first bit in to EAV first bit out | 3,460,401 ps (256.68 pixel clocks), spread 6 ps over three power-ups with different PLL and divider phases |
| Program delay wander within one frame | 231 to 336 ps with the mixer drifting ±3 ppm on a 3 ms sine |
| Output clock period on holdover | 13,481 to 13,482 ps |
| Host writes during playback | 31,360 words in 32-word bursts over 7 fields, all found in the parts, with no underrun |
| Wall time of `make tbtop-test` | 360 s of runs and 36 s of build at a load average of 12 to 15, and 558 s of runs at a load average near 100 |
| Simulation speed | about 15 s per simulated millisecond alone, 25 s when the machine is loaded |

The program delay exceeds 256 pixel clocks by 0.68 of a clock (9.2 ns). That part is set by the latencies of the gearbox cell models and the 97-tap clock position (2.4 ns), which are this testbench's assumptions and not figures from the vendor, so the run shows that the delay is constant, not that it is exactly 256 clocks.

## Full field

`make tbtop-full` ran once with seed 1 on the RTL of commit 7bd8abe and later (the build of 17:40), with 540 active lines and two-field clips of each type (948,762 memory words, written straight into the SDRAM models). The host wrote 32-word bursts to a scratch area throughout playback. It took 1,826 s of wall time for 83.6 ms of simulated time.

| Figure | Value |
|---|---|
| Link and genlock locked | 6.13 ms |
| Fields compared | one with every player keyed out while the cue waited for parity, then clip fields 0 and 1 on all four players |
| Words compared on each link | 3,706,766, none wrong |
| Underruns | 0 on every player |
| Host words written during playback | 800,096 (4,875,990 bridge words moved in all) |
| SDRAM timing violations | 0 |

The read-back of the host words was added to the testbench after this run, so it was not part of it.

## Speed of the testbench

The CI play group ran under `perf record -e cpu-clock` (the machine offers no
hardware counters), and the fast build's first 0.77 ms under `valgrind
--tool=callgrind`. Almost no time goes into the card's logic. It goes into
Verilator's scheduler, which evaluates every trigger of the design and scans the
whole active region once per time step, whatever happens in it.

```
33.64%  Vtb_top___024root___eval_act
16.62%  Vtb_top___024root___eval_triggers_vec__act
 8.26%  Vtb_top___024root___eval_nba
 2.23%  VlTriggerScheduler::resume
```

The callgrind run of the fast build counted 1,294,373 time steps, 5,867,023
trigger evaluations (1,480 instructions each) and 2,726,593 passes of the
active region (2,800 instructions each), about 24,600 instructions per time
step and 1,700 time steps per simulated microsecond. The cost therefore follows
the number of time steps. The bit-level mixer link made most of them: five pairs
that change at their own skewed times at up to 594 Mb/s, each edge delayed again
by its DELAYF to a new time. The receiver reads those pins only on the edges of
the left ECLK, which are time steps anyway, so the fast build drives the pins at
those edges with the level that the bit-level pair would show through its
DELAYF (tb/top/README.md, "Fast build"). The SDRAM read return and the bridge
chip outputs were also moved onto clock edges that already exist.

A run with the ECLK outputs of both video PLLs stopped, which kills the link
units, took 14.6 s of CPU for 2 ms of bring-up against 20.0 s with them, so
word-level gearbox models could save at most 27% more. They were not built.
Verilator 5.046 refuses `--savable` together with `--timing`, so a run cannot
be saved and continued.

| Run | Bit-level build | Fast build |
|---|---|---|
| CI play group, 14 ms, both at once at a load of about 45 | 142.1 s CPU | 85.5 s CPU |
| `make tbtop-test`, nine runs | 1,705 s CPU (ac911bf, load 28 to 60) | 667 s CPU (c6bc838, load 35 to 45) |
| `make tbtop-full`, 83.6 ms | 1,826 s wall (7bd8abe, record above) | 529 s CPU, 546 s wall (3cecf15) |
| Acceptance, first 57 ms including 40 s of set-up | | 414 s CPU |

That is 6.1 to 6.6 s of CPU per simulated millisecond for full fields on the
fast build, against 15 to 25 s before. The CPU figures depend on the load,
because the machine was shared with other jobs throughout. Compiling the fast
build with -O3 instead of -O2 gave no gain (74.8 s against 73.5 s of CPU for the
first 12 ms of the play group, run side by side).

### Same results on the fast build

`make tbtop-test TBTOP_FLAVOUR=cifast` at c6bc838 gave the tally of the
bit-level build at ac911bf: 37 passed, 0 failed, the same two listed misses with
the same counts (23,052, 19,976 and 23,052 wrong words after the memory reset,
7,684 after the pixel reset), the same program delays (3,460,401, 3,460,396 and
3,460,403 ps) and the same planted faults caught. Of the check lines, one
differs: link 0 after the memory reset compared 228,542 words instead of
228,541. Four per-field progress lines differ by one word in the same way.
These counts are taken at a moment set by the host's register answers, which
the bridge chip's later output edge can move by one bridge clock.

The bit-level build is unchanged by this work: `make tbtop-test` at acaffe3
gave 37 passed and 0 failed, and every check line of its nine logs equals the
run at ac911bf (runs took 300 s).

`make tbtop-full` on the fast build (3cecf15) compared 3,706,766 words on each
link with none wrong, as the bit-level run above did, with 0 underruns, 0 SDRAM
timing violations and 800,096 host words written during playback, which were now
also read back from the parts, all found. The bridge moved 4,875,994 words to
the card, four more than before, which are the register write and read of the
read-back.

`make tbtop-links` compares the sampled receiver path with the bit-level DELAYF
and IDDRX2F: 28,865 words with none wrong over taps 0 to 63, 32 that differ in
the two cycles after a tap step, and the planted one-bit offset caught with
26,180 wrong. Before the sampled level of a pin that changes exactly at the
sampling time was taken as the old level, 88 words differed. Taps above 67 are
not compared, because Verilator gives the bit-level DELAYF's delayed assignment
inertial timing, so a pulse shorter than the delay is swallowed. A four-line
test of `always @(a) z <= #(d) a` showed it: z never changed while d was longer
than the pulses.

## Acceptance scenario

The scenario is described in the testbench guide, "Acceptance". A first
120-field run on 4-line fields (`+clip_fields=4 +noise_fields=4`, a version that
cued an upload whenever one was complete) passed every compared field, but its
read-back of the uploads failed on the one upload still being sent at the end
(7,608 words unwritten), which the scenario now leaves out.

The same run at acaffe3, on the fast build with 4 active lines
(`+scenarios=acceptance +preload +clip_fields=4 +noise_fields=4`), passed with
8 passed and 0 failed, in 621 s of CPU for 103 ms:

| Figure | Value |
|---|---|
| Words compared in the checked fields | 6,403,725 on link 0, 6,403,724 on links 1 and 2, none wrong |
| Words in the lines of the link pull, not checked | 607,164 on link 0 and 607,165 on links 1 and 2, of which 46,104 on the program differ (black background on holdover) |
| Underruns | 0 on every player |
| Least slack | 3,248, 2,721, 2,115 and 1,500 memory clocks on players 0 to 3 |
| Uploads | 1,199 sent whole (1,568,604 memory words through the bridge), 58 cued and played, 1,567,752 words read back from the parts, none wrong |
| Link return | relocked after 4.66 ms, in step with the held raster, so no re-phase |
| Program delay after the return | 3,460,234 to 3,460,464 ps, the same as after the first lock |
| Output lines after the return, SDRAM violations, bridge errors | 0, 0, 0 |

With `+compare_rephase` on the 4-line link scenario, the model keyed its players
out from the card's re-phase line (line 23, 5.60 ms after the return) and the
23 lines after the restart matched. From the first active line of the next
field, 25 lines after the re-phase, the card's players showed their clips while
the model still kept them out: 18,950 wrong words on the program in three
fields. The specification ("Re-phase") holds the players off until the first
field start at least 40 lines after the re-phase. The raster computes that hold
(`restart_hold` in `rtl/raster.sv`), but `rtl/core.sv` leaves the output
unconnected, and the pixel path resumes reading at the next field start. At 540
lines this shows only when the re-phase falls within 40 lines before a field
boundary, which a random return phase hits about once in fourteen.

Later runs traced this mismatch to the testbench, not to the unconnected hold:
the link pull took a re-phase onto the same raster line (line 9 onto line 9
with seed 2) for a jump and held the model's players off for 40 lines, while
the card, as the specification gives for a step of less than a line, played
on. With the bench of commit 8764c98 the same run compared every word exact
(run record "Return from a 60.00-field input").

A second 4-line run stopped after the link return, because the returned link
was in step with the held raster, so the raster was not re-phased and the
testbench waited for a re-phase that never came. It now waits six lines after
the lock is seen and, without a re-phase, compares from two lines later with
the model's players left running, as the card's are.

The full-size run (`make tbtop-acceptance` at acaffe3) fills 93.41% of the
memory (31,342,660 words) with player 3's noise clip at 0x18b3000 to
0x1fffa5e, and leaves 0x1716000 to 0x18b2000 for the uploads. Set-up and
preload take about 40 s and 1.5 GB. It needs about 2,080 simulated
milliseconds, so about 3.8 hours at the speed above. Its result is not part of
this record.

## Not run or not built

- The lines of the link pull itself, from the pull to the re-phase, are not compared in the acceptance run. The card shows a black background with its players over it on holdover, and the harness does not yet drive the model's holdover lines (`ProgramModel::holdover_line`) in step with the card's free-running raster.
- Word-level models of the gearbox cells, which could save at most 27% more (see "Speed of the testbench").
- Review items R6 (overwrite of a playing row), R9 (commands at field boundaries), R11 (the scheduler's worst case) and S2 (field parity) are covered by the memory path bench with a lane consumer model, not at the top level. S4 (clock long before data) and R3 (rate change) run only in the link unit test.
- No underrun is forced at the top level other than by the decode-domain reset.
- The flash writer is not exercised at the top level (MISO is tied high).
- Bus contention on the bridge and SDRAM data buses cannot be seen in Verilator's two-state tristate resolution.
