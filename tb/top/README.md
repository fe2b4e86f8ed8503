# Top-level testbench

The testbench runs the whole card (`rtl/top.sv` and everything under it) in Verilator 5 with timing, surrounded by models of the board, and compares the three output links word for word with the C++ stream model. Host software is played by a bridge chip model that carries packets built from the model's encoder, so the clips that the card plays are the ones that `clipenc` would load.

## Board models

| Model | File | Behaviour |
|---|---|---|
| VCXO | `tb/models/vcxo.sv` | 74.25 or 74.25/1.001 MHz from `vcxo_rate_select`, +12 ppm at mid steering, pulled linearly by ±50 ppm from `vcxo_steer` through an RC filter of 16 us. A scenario can move the centre (`centre_ppm`, `+vcxo_centre_ppm=`) or narrow the pull (`pull_ppm`). Feeds both video PLL inputs |
| System oscillator | `tb/models/oscillator.sv` | 25 MHz at -20 ppm, drifting ±15 ppm on a 900 us sine |
| Bridge chip | `tb/models/bridge_chip.sv` | FT600-class 245 synchronous FIFO, 100 MHz at +35 ppm drifting ±10 ppm, outputs 3 ns after its clock edge, random stalls of RXF_N and TXE_N, flags strobes that break the bus cycles of the interface guide. `send_partial` queues a word with one byte enable low, as the chip sends the last word of an odd number of bytes |
| Mixer link | `tb/models/link_source.sv` | Bit-level transmitter of the background link at 594 Mb/s a pair from its own clock (+7 ppm, drifting ±3 ppm in a sine of 3 ms), skews of 120, -210, 330, -60 and 0 ps on data pairs 0 to 3 and the clock pair. Words come from the model's `LinkFramer`. A scenario can set the offset from nominal (`offset_ppm`, `+mixer_offset_ppm=`), the wander (`drift_ppm`, `drift_period_us`), the skews (`+link_skew_ps=` with five figures) and a uniform edge jitter on every pair (`jitter_ps`, `+link_jitter_ps=`, peak to peak, drawn afresh for every bit of every pair), add a frequency offset (`extra_ppm`), make a data pair's bits come whole bits late (`slip_bits`), break a data pair, which then stays low (`broken`), stop the clock pair (`clock_stopped`) and flip bits in chosen words of chosen lines (`flip_mask`, `flip_first`, `flip_last`, `flip_lines`) |
| Output receivers | `tb/models/link_sink.sv` | Rebuild each word of the program and clean links from the bit centres that follow each rising edge of the clock pair, check the line length, record EAV times and the training run ahead of a restarted transmitter's first line |
| SDRAM | `tb/models/sdram_part.sv`, `sdram_channel.sv` | Three channels of two x16 parts that check every command against the part's timing. Read data returns 6.85 ns after the part's clock edge (assumed access time, trace and input buffer) |
| Configuration flash | `tb/unit/flash/flash_memory_model.sv` | SPI NOR flash with JEDEC identification 0xEF4018, write enable latch, page program of 20 us and erases of 100 to 300 us, clocked from the `USRMCLK` model's output. Counts selects, programs, erases, aborted and unknown commands and changes below 0x800000 or in the jump table. `reload_n` has the board's pull-up |

The ECP5 cells that the top instantiates have models of their own in `tb/models/ecp5/`. They are written from the published behaviour of the cells, not copied from a vendor library.

| Cell | Modelled behaviour |
|---|---|
| `EHXPLLL` | Locks after 200 steady input periods (`+pll_lock_cycles`). All outputs run from one VCO timebase that follows every input edge, with CPHASE and FPHASE applied. At every lock each output that is not the feedback output starts at a random one of its possible phases: a random feedback period when its divider is a multiple of the feedback divider, else a random VCO period |
| `CLKDIVF` | Divide by 2, starting on a random ECLK edge after every reset release, and holding one ECLK cycle on each rising edge of ALIGNWD |
| `DELAYF` | 128 taps of 25 ps (`+delay_tap_ps`). DIRECTION low adds a tap on a rising edge of MOVE, LOADN low returns to DEL_VALUE. Every input edge is delayed in its own process, so the line holds several edges above 67 taps (one bit) as the real delay line does |
| `IDDRX2F`, `ODDRX2F` | Sample or drive on both ECLK edges, four bits per SCLK cycle, bit 0 first |
| `ECLKSYNCB`, `ODDRX1F`, `BB`, `USRMCLK` | Clock gate, forwarded SDRAM clock, tristate pad, configuration clock |

## Fast build

Long runs use a build with the define `TBTOP_FAST`, which changes three board
models and leaves the card and every ECP5 cell model as they are. The bit-level
mixer link spends most of the simulation's time steps on pin edges that the
receiver never samples, so the fast build drives the receiver pins only on the
edges of the left ECLK, which are time steps anyway.

| Model | Bit-level build (CI) | Fast build (`tbtop-full`, `tbtop-acceptance`) |
|---|---|---|
| Mixer link into the card | Every bit edge of the five pairs at its own time, then delayed by DELAYF | At each left ECLK edge, each pin takes the level that its pair shows at the next ECLK edge, earlier by the pair's DELAYF delay. DELAYF passes its input straight through |
| SDRAM read data | Returns 6.85 ns after the part's clock edge | Returns at the part's next clock edge (8 ns). The card captures it on the same memory clock edge as after 6.85 ns |
| Bridge chip outputs | 3 ns after its clock edge | At its falling clock edge (5 ns). The card samples them at the next rising edge in both builds |

The jitter of the mixer link is a hash of the pair, the word and the bit, so
the fast build's sampled pairs see every jittered edge where the bit-level pins
have it, and `make tbtop-links` checks that with 300 ps on every pair. What the
fast build cannot carry is listed below.

The fast build leaves out the following, so a run on it shows none of them:

- the link pins between ECLK edges. The sampled levels equal what the bit-level
  DELAYF and IDDRX2F sample, except within two SCLK cycles after a tap step,
  where an edge in flight may take either tap. A pulled link goes low at the
  next sample rather than at the next bit. The data tap follower steps its
  taps in the filler words of every line, so the filler words next to each
  step can differ between the builds, and the receiver checks no parity there.
- the 6.85 ns SDRAM access time and the 3 ns bridge clock-to-output time.
  Both are assumed figures, and the CI build keeps them.

`make tbtop-links` compares the sampled receiver path with the bit-level DELAYF
and IDDRX2F over taps 0 to 127 while the source drifts through every sampling
phase. Outside the cycles next to a tap step every word must match, and a
sampling point planted one bit late must fail. `make tbtop-test
TBTOP_FLAVOUR=cifast` runs the CI scenario on the fast models.

The fast builds (`cifast` and `full`) are also compiled with Verilator's
`--no-sched-zero-delay`. Verilator 5.046 otherwise evaluates most processes of
the design in its active region, so that a `#0` wait can run between them, and
that region is evaluated several times in every time step. No wait in the fast
build's models or in the scenarios that it runs can round to zero (the mixer
link skips a wait that rounds to zero, and the link pull skips a pause of
zero). A `#0` reached at run time stops the run with a `ZERODLY` error, so it
can never pass unnoticed. If you add a computed delay to a scenario of the fast
build, make sure it can never be zero. The bit-level build keeps the zero-delay
scheduling.

The fast builds leave out the case and coverage groups, whose watchers and
waits are evaluated in every time step whether a case group runs or not.
Asking a fast build for one of them fails with `case and coverage groups run
on the bit-level build only`. They are also linked with link-time
optimization (`-flto`), which lets the compiler inline part of Verilator's
scheduler into the evaluation loop.

The full build is compiled twice. The first compile is instrumented and runs
the first 12 ms of the acceptance scenario (`TBTOP_PROFILE_MS`), and the second
is optimized with the profile that this run leaves (`-fprofile-use`). The
profile run must reach its time limit, or the build fails. The whole build
took nine minutes with three compile jobs on a loaded machine, about six more
than without the profile. The cifast build has no profile.
The run record "Acceptance run speed" gives the gain of each step.
`TBTOP_BUILD_JOBS` (8 by default) sets the compile jobs of every build.

## Scenarios

Every group starts from power-up. The host queues a resynchronization and a read of the identification register before the board reset ends, so the read meets the first cycles after the resets. The link is connected from time zero.

| Scenario | What it does and checks |
|---|---|
| power-up | IDENTIFICATION and VERSION at the pins |
| memory ready | STATUS bit 8 within 400 us, import lost set at power-on, cleared with the loss count |
| load clips | Four clips of four fields (keyshapes, bars, text and noise, which is stored raw) in 13,248 memory words, sent in 256-word packets with bridge stalls. IMPORT_WORDS counts them and every word is found in all three channels of the SDRAM models, with no timing violation |
| link lock | STATUS link locked, genlock locked and SCLK phase aligned |
| play four players | Sets every layer, the background and the clean sources, cues and loops all four players in the middle of a field, keeps host writes to a scratch area running at close to the bridge rate, and compares the program and both clean links with the model. Underrun counts must stay zero and every output line must keep its length |
| program delay | First bit of each input EAV at the receiver pins to the first bit of the matching program EAV, over one frame after each lock |
| resets | A reset of the bridge, decode, memory and pixel domain alone through RESET_REQUEST while clips play, with a resynchronization and STATUS read queued behind it. Checks the outcome given in the interface guide for each domain and compares the outputs again from the next field start. Across the pixel reset the comparison does not restart: the harness is told where the reset cuts the raster and the transmitters, where the link locks and where the raster is re-phased, and every word of the cut, the free-running raster and the re-phase is compared |
| resets_first | Resets the decode, bridge, pixel and memory domains in turn with host writes running. The host queues a resynchronization, a register write and read, a memory write burst and a STATUS read so that they wait at the port when the reset ends (and a cue after a loss, which must be refused). Checks the answers, the burst in the parts, the registers that the reset changes and the outputs after the decode and bridge resets, and counts every transfer that a port takes in reset |
| cueloop | As play, with the loop command written in the same field as the cue |
| delay | Power-up, lock and program delay only, run with seeds 2 and 3 so that the delay is compared over three sets of PLL and divider start phases, and once more with seed 2 and the right PLL locking 1,000 input periods after the left (`+right_pll_lock_cycles=1000`, log `delay_late`), so that the pixel reset ends before the right SCLK reset |
| link pull and return | Drops all five pairs at a random line and pixel for 12 lines while the players run and returns them 0 to 13 ns later than their own timeline, then pulls the link for one frame and returns it at a random line and pixel of the frame. Checks the loss, holdover, held steering, unbroken raster and output clock period, the relock and the first line check within two product fields, no underrun, and every word of all three links through both pulls (see "Link pull") |

### Clean output alignment

Every group watches the clean outputs against the program (`tb/top/clean_alignment.svh`). Each clean EAV is paired with the program's EAV of the same line, and every pair must lie within one pixel clock (13,468 ps, the shorter period of the two rates). The pairs are gathered in stretches, one from power-up (from the end of both the pixel and the right SCLK reset) and one after each pixel reset, leaving out the first three lines of each. A stretch is checked when the next pixel reset starts or the run ends, and must hold at least 8 pairs on each clean output.

At every pixel reset the watcher counts the pixel clocks that the reset spans, the clock in which it ends included, because the transmitters' word registers hold 0x55555555 until the first clock edge after the release. Two lines after the release it checks the training run ahead of each link's 27-word line. The program must send exactly that many words 0x55555555, and each clean output must be within one word of that number and of the program's run. Each clean run's 0x33333333 must arrive within one pixel clock of the program's. Where the run starts at a word that carries the cut line's own 0x55555555, that word cannot be told from the reset's first word, so the run may be one word longer. The same number goes to the harness, and the scoreboards apply the same rule (see the C++ model guide).

### Cases from the specification

The case groups (`tb/top/scenarios_cases.svh`, model glue in `tb/top/cases.cpp`) write the clips straight into the SDRAM models, lock the link and start the model, so they reach their cases about 7 ms after power-up. Every player command goes through a monitor that stamps it when it reaches the scheduler and hands it to the model at the boundary where the scheduler latches it, so a command near a boundary is compared at the boundary that the card chose, and the monitor reports a command lost in the latch clock. An underrun seen in the pixel path keys the player out of the model for the rest of the field, and the line of the underrun is left out of the comparison. While the link is away the model's players follow the card's own raster lines, and the model takes over again at the re-phase line. A re-phase onto the next line is a normal line step for the scheduler, so there the model keeps its players' fields and only keys them out up to the next first active line, as the pixel path does.

| Group | Cases |
|---|---|
| cases_commands | Cue in raster field 1 and in field 2, a play that keys out after its last field, a loop of three fields, a still, a cut, and commands that reach the scheduler 100, 30, 10 and 4 memory clocks before a boundary, compared over the whole sequence |
| cases_players | Play and loop on four players after a still on field 3 and on field 2 of an eight-field clip, after a stop, after a still and a stop, and after the end of a play of 8, 2, 3 and 5 fields with the loop taken on either parity (`tb/top/scenarios_players.svh`). A fourth stretch cues the eight-field clip on parity 1, so that field 0 waits, and stops it before field 0 goes on air, then plays and loops on parity 1 (players 0 and 1) and on parity 0 (players 2 and 3). In the last stretch player 0 plays the eight-field clip to its end, a second eight-field clip of other content (keygreen) is cued on parity 0 and stopped before its field 0 goes on air, and a still follows for six fields, which must show frame 0 of the second clip. Every clip's fields alternate in parity from parity 0. Every word of the three links is compared in five stretches of 13, 9, 10, 5 and 18 fields, with the clean outputs on two players under test, and STATE of all four players is read in the active lines of 38 fields against the value that the specification's "Player control" gives. The group simulates 53 ms and runs in about 15 minutes |
| cases_faults | A decode-domain reset aimed at the middle of an active line (keyed-out lines and the next fields exact), a playing row overwritten through the bridge with a two-word row and put back, then four raw noise players with every row in bank 0 crossing into bank 1 while the host keeps the bridge full of memory writes: the rate that the card takes at the bus against 492 words a line, every word counted at the scheduler, bus and buffer counters and `LEAST_SLACK` reported |
| cases_protocol | PC2 (a cue right behind the last write of its clip, over stale content, close before a boundary), PC9 (a bridge-domain reset with clip writes in the crossing, the rest sent without a resynchronization), stuffed 0xF5A5 words, a data pair 0xF5A5 0xC3C3 inside a memory write during a discard, a resynchronization inside a packet, and partial host words (from `scenarios_links.svh`): a register write whose high data word has only its low byte enable, a memory write of four words cut by a partial part in the third word (two words written and counted, two not), a register write header with one byte enable, and a partial 0xF5A5 followed by 0xC3C3 inside a discard, each followed by the protocol-error flag and its clear, and one compared field |
| cases_rephase | The link pulled and returned with the input moved by a random number of lines, `+returns=` times, each compared word for word from the pull on as "Link pull" describes and followed by four compared fields, with the re-phase line, the field and the position of the output recorded |
| cases_commit | Staged keyer settings with held commands, writes that straddle a boundary, commits mid-field, inside the guard window, a few clocks before a boundary and just before the window opens, and two commits before one boundary |
| cases_unsupported | A 60.00-field input from power-up: STATUS bit 11, no lock, held steering, never taken for 50, outputs kept on the local raster at 59.94 |
| cases_rate | Rate change from 59.94 to 50 and back, the clock pair back 9 ms before the data, and a 60.00-field input after a lock, each followed by compared fields |
| coverage | Every register of the map read once and checked against the value the group left in it, unnamed addresses and addresses from 0x400 (read zero, writes ignored), each player on both clean outputs through one commit a field, seven malformed packets each with a register write in the discard, and the flash writer with the SPI flash model: identification, a page programmed above the boundary and read back, a command and an address written while busy, programs and erases refused below the boundary and in the jump table, unlisted opcodes refused, a sector erase, and `FLASH_RELOAD` with a wrong key and the right one, measuring the pulse on `reload_n` |

### Chroma keys

The chroma groups (`tb/top/scenarios_chroma.svh`, model glue in `tb/top/chroma.cpp`) start like the case groups and reuse their command, commit and underrun monitors. Two keyed clips of two fields are written into the SDRAM models beside the case clips: `keygreen` (a subject with soft edges, hairlines, skin tones and a band of grain on a BT.709 green backing) on player 0 and `keyskin` (the same subject on a backing of Cb 450, Cr 590, close to its skin tones) on player 1. Players 2 and 3 show the bars and the zone plate. Every KEY_SOURCE and KEY_COLOUR write is staged in the model beside the other keyer settings and taken at the boundary of its commit.

| Group | Cases |
|---|---|
| chroma | The program delay and each clean output's EAV offset from the program's, measured over a frame with stored keys and again with chroma keys on all four layers. Both delays must lie within 500 ps of the 3,460,401 ps of release 1.0 and of each other, and each clean offset must stay within 100 ps of its value with stored keys and within one pixel clock of the program. Then stored and chroma keys side by side with the raw noise clip under a chroma key, every layer's source swapped by a commit six memory clocks before a boundary, a source and colour written a few clocks before a boundary without a commit (read back staged, no effect), a mid-field commit of that source with a held cue, then a mid-line underrun from a decode-domain reset and a stopped player under green chroma keys with clip 60 and gain 512. Every part is compared at all three links |
| chroma_links | The first part of `chroma`, then a rate change from 59.94 to 50 and back and a link pull and return, each followed by compared fields with chroma keys on all four layers |

The acceptance run turns chroma keys on for layers 0 and 2 (green and mid grey) from input field 20 to input field 104, so the raw stretch and the link pull run with chroma keys on those layers and stored keys on layers 1 and 3. The commit is written in the middle third of a field, and the model takes the new sources in the vertical blanking after the boundary.


The packets that the case groups build stuff every 0xF5A5 after the header with 0x0000. The planted faults of the case, chroma and link groups run in `make tbtop-cases-full`, and each must fail the check named in the table.

| Plant | Fault | Check that must fail |
|---|---|---|
| 11 | The model takes every command one boundary late | cases_commands: the whole command sequence bit-exact |
| 12 | The fenced word is left stale | cases_protocol: fenced clip, link 0 bit-exact |
| 21 | The model keys layer 1 on a colour one Cb code off the card's | chroma: chroma keys on four layers, link 0 bit-exact |
| 41 | The bridge chip sends its partial words with both byte enables set | cases_protocol: register write with a partial word not performed |
| 42 | Pair 3 stays one bit late when it should be put back | links_pairs: pair 3 back after slipping late, locked within two fields |
| 43 | Pair 0 is never broken | links_pairs: pair 0 broken, link lost and holdover |
| 44 | The VCXO pulls only ±40 ppm | links_range: locked after the return at +45 ppm |
| 45 | The left divider is not moved | links_aligner: aligner slipped CLKDIVF once |
| 51 | The model lets the players read a first active line again after a same-line re-phase cut it | rephase_points: same line, first active line: link 1 bit-exact |

### Link, bridge and genlock limits

The link groups (`tb/top/scenarios_links.svh`) start like the case groups, with the clips written into the SDRAM models and the model started after the lock. While the link is away, the model's players follow the card's raster as in the case groups, and the outputs are compared again from the next field start after the relock.

| Group | Cases |
|---|---|
| links_aligner | The left divider held for one ECLK after the lock, so that the SCLK aligner must slip it back with ALIGNWD, with the program delay measured before and after |
| links_pairs | Data pair 3 one bit late, data pair 3 one bit early and data pair 0 broken with the clock pair running, each for 8 ms from a lock. Each must end the lock, fail every training attempt with STATUS bit 4 set and the raster kept, and lock within two fields of the pair's return with two fields compared. Data pair 2 one bit late, which must end the lock through the line check, then the same |
| links_jump | The link pulled for 1,639 lines and returned with the mixer's timeline moved by 588 lines and 309 pixels of a full field (17.44 ms), as in the acceptance run 14. The mixer sends nothing until its moved timeline reaches its next word, so the relock is timed from the return and from the clock pair's first edges, and must come within 12.03 ms of the latter, with two fields compared |
| links_range | With the VCXO narrowed to ±50 ppm, the link moved to +45 and -45 ppm from the VCXO centre at both rates (the mixer drifts ±3 ppm on top), each locked within two fields and compared over two fields with the VCXO checked against the link. Beyond the pull, at +56 and -56 ppm at both rates for 12 ms each: no lock, STATUS bit 4 set, the output raster unbroken and its clock within the pull, and a lock without host action when a source inside the range returns |

| Group | Simulated | Wall time |
|---|---|---|
| links_aligner | 14 ms | 3.5 min |
| links_pairs | 75 ms | 20 min |
| links_range | 169 ms | 48 min |
| links_jump | 84 ms | 15 min |

The wall times are those of seed 1 with three simulations sharing a loaded machine. The partial words add 0.8 ms (about 15 s) to `cases_protocol`.

No case of these groups is listed in `known_misses.txt`. The run record "Link limit case runs" gives the causes and fixes of the misses that were listed before, the last being the lock of a slipped data pair on the part of its eye inside the delay line.

Short fields of 4 active lines are used in CI, so a frame has 53 lines of 2,200 clocks (1.57 ms).

### Input link tolerance

The tolerance groups (`tb/top/scenarios_tolerance.svh`) start like the case groups and run the link at the specification's "Input link tolerance": the mixer up to 10 ppm from nominal, the VCXO centre up to 20 ppm from nominal, a 3 ppm sine of wander at 3 ms or 30 ms, 300 ps of jitter on every pair and 250 ps of intersymbol interference, with data pairs at the usable skew of ±0.18 ns. The data pairs also carry 450 ps more jitter, which stands in for the receiver budget's sampler setup and hold, ECLK jitter and DELAYF drift, so the bench's data eye is the budget's. A corner is set by pulling the link, moving the mixer and the VCXO centre, and returning the link at a random phase of the wander, within 13 ns of its own timeline.

At a corner the return must lock at the first attempt within the relock budget (12.03 ms at 59.94, 12.04 ms at 50), and then, over three periods of a 3 ms wander or one period of a 30 ms wander, every word of all three links must be exact, every link count must stay zero and no loss may come. A watcher sees every data tap move at the DELAYF model while locked. Each move must fall while filler word 260 to T-1923 is at the pair's pin, and no pair may move by more than 3 taps in one input line. A second watcher sees every hop of the clock tracker (a move of the clock tap by more than 30 taps) and records the largest change of genlock's phase error in the eight clocks from the hop.

| Group | Cases |
|---|---|
| tolerance_corner | From power-up at the mixer -10 ppm and the VCXO centre +20 ppm, 3 ms wander, pairs 0 and 1 at +0.18 and -0.18 ns: trained at the first attempt, program delay within 500 ps of release 1.1, 12 compared fields with the counts and the taps checked |
| tolerance_counts | Single words damaged on a locked link (a data bit, a parity bit, a line check word, a SAV and a line number, each with good parity where the word is a control word), a clear with bit 0 low and with it set, three bad SAVs in a row (read at the loss and after the relock), resets of the bridge, decode and memory domains (counts kept) and of the pixel domain (counts zero), each against the counts that "Link counts" in the register map gives |
| tolerance_5994_3ms, tolerance_50_3ms, tolerance_5994_30ms, tolerance_50_30ms | The four corners (mixer ±10 ppm, VCXO centre ±20 ppm) at one rate and one wander period |
| tolerance_skew_5994, tolerance_skew_50 | Four returns at random phases of a 3 ms wander with the data pairs at +0.18 and -0.18 ns in turn, each trained at the first attempt and compared over a field, then a pair at +0.90 ns for 14 ms, which must fail every attempt with LINK_TRAINING counting them |
| tolerance_beyond | Twice the wander (6 ppm at 3 ms) for 9 ms, then phase steps of the input of 10 and 40 taps. Each is exact or declares losses that LINK_TIMING counts, the 40-tap step within two lines, and relocks with two compared fields |
| tolerance_limits_5994, tolerance_limits_50 | Without wander or jitter, the link 56 ppm above and below the VCXO centre for 16 ms: no lock, steering at its limit, a failed attempt about every 4 ms, the tracker hopping with the phase error moving at most a tap across a hop. Each is returned to the far corner of the tolerance and to the centre, and must relock within the budget |
| tolerance_sticky | A clock pair that flaps four times (one loss), a 60.00-field input with STATUS bits 11 and 12 and STICKY_CLEAR bit 12 while bit 11 holds, bit 12 kept after the return and cleared by STICKY_CLEAR, then a short unsupported stretch that no read sees, kept in bit 12 and cleared by a memory-domain reset with the counts kept |

`tolerance_corner` and `tolerance_counts` run in `make tbtop-cases`. The other groups and a planted fault in the counts (`tbtop-tolerance-plant`, a copy of the RTL under `build/` in which a clear is taken only in a clock with an event) run in `make tbtop-cases-full`. The plant must fail the check "a clear write". The acceptance run uses the same link as `tolerance_corner` for its whole length (`TBTOP_ACCEPTANCE_LINK` in `mk/tbtop.mk`), times each relock from the link's return against the budget and reads the link counts at its end.

What the top level does not check: the words that reach the program between a fault and the loss it causes are not compared (the model is not told of a loss that the card declares on its own), so the specification's allowance for damaged words before a loss is left to the link unit bench. The counts' saturation at 65,535 and a clear in the clock of an event run only in the link unit bench.

### Re-phase points

The group `rephase_points` (`tb/top/scenarios_rephase.svh`) starts like the case groups and places the raster's re-phase after a link pull exactly, where `cases_rephase` places it at random. The pull moves the input by the chosen number of words, so that every line check falls at the chosen word of a raster line, and by a whole line when the re-phase is to go one line back (by a frame less a line to go one line on). The input carries line numbers above the frame (a count from 1,024) from the pull until the line before the chosen one. The receiver locks on them, because it checks only that each number follows the one before, and the raster takes no line number outside the frame, so its first line check after the lock comes exactly at the chosen line. The program's active words stay open from the lock to that check, as they do up to the first line check of any relock, and the clean outputs are compared throughout.

| Re-phase | From raster line, after word | Onto input line |
|---|---|---|
| Same line, first active line | 21, 1,100 | 21 |
| Same line, first active line between the players' first samples | 21, 283 | 21 |
| Same line, first active line of field 2 | 48, 1,500 | 48 |
| Next line from the first active line | 21, 1,100 | 22 |
| Same line, blanking of the first active line | 21, 150 | 21 |
| Same line, second active line | 22, 1,000 | 22 |
| Same line, last active line | 24, 1,000 | 24 |
| One line back into the first active line | 22, 1,000 | 21 |
| One line back into the last active line | 25, 700 | 24 |
| Same line after a pixel-domain reset | 21, 1,100 | 21 |

For the last point the pixel domain is reset alone, the input is moved against the raster that restarts from line 1 by the delay measured while in step, and the relock is placed in the same way. Each re-phase must come exactly where it was placed (within 12 words), and is followed by three compared fields. `+points=first:last` runs only some of the points, counted from 1, and the CI group `rephase_first` runs the first (about 4 minutes). The whole group takes about 25 minutes and runs in `make tbtop-cases-full`. Every word of the three links is compared from the pull on, every player's underrun count must stay unchanged and every player's `LEAST_SLACK` must not be negative. The model keys a player out to the end of the field when a same-line re-phase cuts a field's first active line after that player took its first sample, as the specification's "Re-phase" describes, and lets the other players show the line again from its start.

### Acceptance

The acceptance scenario runs 120 full 540-line fields at 59.94 from the first
cue. Every field of all three outputs is compared with the model, and every
player's underrun count must stay zero.

| Part | What it does |
|---|---|
| Memory | Keyshapes, bars and text clips for players 0 to 2 (`+clip_fields`, 8 in the make target) and four noise clips, player 3's of `+noise_fields` fields (23) and the other three one field shorter, every noise row stored raw. Player 3's noise clip ends at the top of memory, so its index and rows use the top address bits. The clips are written straight into the SDRAM models (`+preload`) and fill 90.48% of the 2^25 words; the setup fails below 90% |
| Uploads | From the first cue to the last field, the host writes two-field clips (bars, keyshapes, text and zone plate in turn) through the bridge into the memory left free, one after the other, each in the next of six equal slots that holds no protected clip, packed from an offset that changes at each use of the slot so that no base repeats. Once an upload is complete in the packet stream, it is cued on players 0 to 2 in turn, at most every other field, in the middle third of a field and behind at most 600 queued bridge words, so the card takes it at the next boundary. The clip that a player shows or is cued to, the clip that it leaves until the model's next field boundary takes a pending cue, and the newest upload are protected: at most five, so a slot is always free. The largest upload, a two-field zone plate of 433,412 words, fits a slot of 447,146 |
| Four raw players | At field 40, players 0 to 2 are cued to their noise clips, so all four players play raw rows for `+noise_fields` fields while the uploads go on |
| Link pull | After field 88 and a program delay measurement, the link is pulled at a random line and pixel for one to one and a half frames while the four players run and the uploads go on, and returned at a random line and pixel of the frame, so the raster re-phases at full size. After field 100 it is pulled for 12 lines and returned in step with its own timeline. No upload is cued while the link is away. Every word of all three links is compared through both pulls as "Link pull" below describes, and the program delay is measured after each return |
| End | Underrun counts, least slack of every player, every word of the uploads that no later upload covered read back from the parts, output line lengths, SDRAM timing |

The testbench passes `ACTIVE_LINES` to the top, which hands it to every unit that counts lines.
`+acceptance_fields=` shortens the scenario, with the raw stretch, the long
pull and the short pull at the same fractions of the run (a third, 11/15 and
5/6). With short fields the clips need not fill 90% of the memory.

### Link pull

A link pull is compared word for word, with no restart of the scoreboards.
The testbench tells the harness when it pulls the link, and the harness
finishes the model's input line over black from the word that the pull tears
and runs the model's raster on holdover from there, one line over black with
key zero each time the card starts one. Because the mixer model makes each
word three words ahead of its pins, the torn word is the third before the
last one made. The program's words in the loss window of the specification's
"Link loss and relock" are left open, and the check "loss declared ... after
the pull" holds the card to that window. When the link locks, the program's
words that carry the background are left open up to the raster's first line
check. An in-step check hands the model back to the input at the next line.
At a re-phase the testbench gives the harness the raster's line and position,
and every link is cut after that word, with the players' keyed-out tail of the
specification's "Re-phase". Open words are counted apart and printed for each
link. The check "unknown words within the specified stretches" allows the
loss window and two lines' active words a pull on the program, and none on
the clean links.

Two planted faults show that the comparison catches a wrong prediction and a
wrong word on holdover. `+plant=13` makes the model follow the input through
the pull, as the acceptance bench of release 1.0 did, and `+plant=14` flips
one program bit 5,000 words after the pull. Each fails the check "bit-exact
through the pull and the return". `make tbtop-test` runs the second with the
link group.

### Assertions

`tb/top/assertions.svh` watches four rules of the specification in every group. The first three are sampled on the falling edge of the memory clock and the keyer set on the falling edge of the pixel clock. A broken rule is reported once as a failed check (`assertion: ...`), and the end of each run prints how close every rule came.

| Rule | What is watched |
|---|---|
| The packet decoder issues at most one register write every four memory clocks | `register_write` into the register bus |
| The register bus's direct-command queue never holds more than one command | `waiting_count` of the register bus, with the room from the queue's emptying to the next direct command |
| Every read issued before a raster jump has landed in its prefetch buffer before the lane flush two lines later | The scheduler's issue and return counts at `rephase`, and `lane_flush`. A read's last word must be counted at least two memory clocks before the flush, because it reaches the buffer a clock after the count |
| The applied keyer set changes only outside active video | The settings at the inputs of each keyer layer, which may change only in a clock in which the layer's player window, its input and its output are all inactive, and the background enable and clean selects, which may change only while no stage of the pixel path is active |

### Limits

The group `limits` (`tb/top/scenarios_limits.svh`) starts like the case groups, loops the four raw noise clips and drives each rule to its limit. Each case fails when the limit was not reached, so a rule can never pass on traffic that left it room.

| Case | Limit reached |
|---|---|
| 64 register writes queued behind a memory write | Every write 4 memory clocks after the one before |
| A commit held in the guard window and a train of 16 direct loop commands aimed at the window's tail, moved by the clocks it missed by and sent again at each boundary (up to 12) | A command queued in the tail's first clock beside the held commit, and the next one written in the first clock after the queue sent it (room 0) |
| Staged settings for every layer and a commit written in the middle of active line 22 | The commit performed while a layer holds active video, the set applied at the next boundary, two fields compared |
| A frame watched for the longest stretch in which row reads of all three lanes of a player are in flight, with the most reads in flight that such a stretch reaches, and a link return placed to re-phase the raster there, 5 lines back | The jump meets those reads, and the lanes are flushed only after every one has landed, with three fields compared from the pull |

The whole group takes 29 ms of simulated time. The scheduler measures the slack of a row that was in flight at the jump against the new raster line, so the jump case reports a negative `LEAST_SLACK` for the players whose rows were in flight, a miss that `known_misses.txt` lists.

Four faults are planted in a copy of the RTL under `build/tbtop/planted`, each live only under its own `+plant=` number, so that one build serves all four runs. `make tbtop-planted` builds the copy, checks that each fault was planted, and runs the limits group once for each fault. A planted run ends at its first assertion failure, which must be the one named for its fault.

| Fault | Planted in | Caught by |
|---|---|---|
| 31: the lane flush comes in the clock after a raster jump | `scheduler.sv` | The flush rule, at the jump with reads in flight |
| 32: the write strobe stays high a second clock when the next packet is already waiting | `packet_decoder.sv` | The write spacing rule |
| 33: the guard window's tail closes on a copy of the scheduler's boundary that is two clocks late | `register_bus.sv` | The queue rule, when a command comes in the tail's first clock and the next one four clocks later |
| 34: the pixel path takes and applies the committed set as soon as a commit is performed | `pixel_path.sv` | The keyer set rule, at the commit in an active line |

## Running

| Target | What it does | In CI |
|---|---|---|
| `make tbtop-test` | Builds the card with 4 active lines and runs the groups play, resets_bd, resets_mp, resets_first, link and cueloop and three delay runs side by side, with four planted faults beside them, and tallies them against `tb/top/known_misses.txt` | yes |
| `make tbtop-links` | Checks the link source, sinks and gearbox cells word for word, and fails on a skewed pair and on swapped gearbox bits | yes |
| `make tbtop-test TBTOP_FLAVOUR=cifast` | The same groups on the fast build, with their logs in `build/tbtop/cifast` | no |
| `make tbtop-full` | One full field of 540 active lines with two-field clips on the fast build, written straight into the SDRAM models (`+preload`) because their 949,000 words take about 100 ms of simulated time through the bridge | no |
| `make tbtop-acceptance` | The acceptance scenario on the fast build | no |
| `make tbtop-cases` | The CI case groups, the chroma group, the limits group, two tolerance groups and the coverage group, four at a time (`TBTOP_CASES_JOBS`), tallied against `known_misses.txt` | yes |
| `make tbtop-planted` | Builds the testbench on a copy of the RTL with the four assertion faults and runs the limits group once for each | yes |
| `make tbtop-cases-full` | Three more link-return groups with seeds 2 to 4 and four returns each, the rate group, the chroma_links group, the re-phase points, the three link groups, the tolerance groups, the planted faults of the case, chroma, link and re-phase groups and the planted fault in the link counts | no |

A failed check must match a line of `known_misses.txt` (group, check and reason), and a listed miss that no longer occurs fails the target, so the list always shows what is open. The planted faults are a flipped bit in one program word, which the scoreboard must report, a wrong word in the expected memory image, which the memory check must report, an idle window of 200 bridge clocks after a memory reset, which the check of the bridge bus must report at power-up, a flipped program bit on holdover (`+plant=14`), which the comparison through the link pull must report. The assertion faults run in `make tbtop-planted`.

`make release-coverage` builds the bench with `--coverage-line` and runs every
group of `tbtop-test` (the delay group with seeds 2 and 3), every CI case group
and the coverage group, six at a time, each from power-up with its own coverage
file. It merges the files with `verilator_coverage --write` and fails below 90%
of the line points of all `rtl/*.sv` files, or when a run stops early or leaves
no coverage file. Failed checks in these runs are listed but judged by
`tbtop-test` and `tbtop-cases`. The lines never hit are written to
`build/release/coverage/uncovered.txt`.

You can run a built bench alone, for example `build/tbtop/ci/tb_top +scenarios=play +seed=3 +verilator+seed+3`. The plusargs are `+scenarios=` (bringup, delay, play, resets_bd, resets_mp, resets_first, link, cueloop, full, acceptance, rephase_points, limits, or a case group), `+seed=`, `+returns=`, `+points=`, `+plant=`, `+clip_fields=`, `+noise_fields=`, `+acceptance_fields=`, `+preload`, `+limit_ms=`, `+pll_lock_cycles=` and `+delay_tap_ps=`. In the link group, `+pull_lines=` sets the length of the pull that returns at a random phase (one frame by default). `+genlock_trace=N` prints the receiver state, genlock's phase error, the clock and data taps and both clock offsets every N us, and at every receiver state change, with the sweep's passing steps and the parked taps. `+mixer_drift_ppm=` and `+mixer_drift_period_us=` change the mixer's wander (3 ppm over 3,000 us). `+right_pll_lock_cycles=` makes the right video PLL lock after that many input periods instead of 200. `+mixer_offset_ppm=`, `+vcxo_centre_ppm=`, `+link_jitter_ps=`, `+link_isi_ps=`, `+link_closure_ps=` and `+link_skew_ps=` (five figures, data pairs 0 to 3 and the clock pair) set the link at time zero in every build.
