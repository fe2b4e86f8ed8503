# Clip store

Shipping image of a four-player clip and still store with alpha for production
switchers, on an ECP5 LFE5U-85F (speed grade 8, CABGA756), in SystemVerilog.
The card decodes twelve lanes of a lossless row codec from three SDR SDRAM
channels run in lockstep as one 96-bit memory, keys four players over a
background that arrives on an LVDS link, and sends the program and two clean
outputs on three LVDS links, at 1080i 50 and 59.94.

## Test command

```
make test
```

CI runs `.ci/run`, which installs the Debian packages it needs, checks that the
tools are on the path and calls `make test`. That runs the `TEST_TARGETS` of
every file in `mk/`: each file's targets in order, up to seven files side by
side, and closes with a line `N passed, N failed`. At commit e6f430b it took
54 min 6 s in a fresh clone with an empty HOME, with 49 passed and 0 failed,
with nothing else running after its first four minutes. At commit 3d7d660 it
took 41 min 23 s in the same way with nothing else running (41 min 47 s at commit 5a600ac beside one
top-level testbench build). At commit 3260b73 it took
40 min 30 s with 47 passed and 0 failed,
while the crossing faults of run U6 were routed beside it. At commit 4d544fc it took
30 min 27 s in a fresh clone with an empty HOME, with 46 passed and 0 failed,
while the full case groups (six to eight simulations) shared the machine; at
commit 8922a4b it took 19 min 57 s. `make test-serial` runs the same
targets one after the other.

Outside CI:

| Command | What it runs |
|---|---|
| `make release` | Synthesis, place and route of the whole card on seeds 1 to 4 side by side, timing summary with hold, clock crossing check on every seed with its planted fault, the pixel reset release check, pin, clock and I/O register checks, bitstream, netlist smoke test, line coverage, the golden image rebuilt from release 1.0, the update and flash images and the field update bench, and beside them the full field pair (`tbtop-full`), the 120-field acceptance run (`tbtop-acceptance`) and the four-state run, which set the time |
| `make full` | Every area's full-size target (full 540-line fields, out-of-context runs, coverage) |
| `make model` | The two Murphi models and their failing variants (needs the Debian package `rumur`) |
| `make tbtop-full`, `make tbtop-acceptance` | One full 1080i field, and the 120-field acceptance run, in the top-level testbench |

Make `build/` a link to a folder outside the checkout (for example under
`/var/cache`) before long runs. Stages are redone when the content of their
inputs changes.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | The design, formats, codec, link, genlock, player control, sizes and margins, test plan |
| `doc/interface.rst` | Every port and register, what is seen at them, and the outcome where requests meet |
| `doc/design_review.rst` | The review findings with their fixes and the tests that cover them |
| `doc/crossings.rst` | Every clock crossing with its synchronizer and routed bound |
| `doc/floorplan.rst` | The placement regions, the kept register copies and how to read every endpoint of a routed seed |
| `doc/pin_plan.rst` | The pin and bank plan, written from the constraints by `make pin-plan` |
| `doc/clock_reset_plan.rst` | The PLLs, clock nets and resets |
| `doc/spec/` | Protocol models, register map, C++ model, genlock, field update |
| `runs/` | Records of the runs that decided something, with placement pictures |

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the card |
| `constraints/` | Pin and clock constraints, and the list of clock crossings |
| `model/` | Bit-exact C++ model and host encoder (`clipenc`); Murphi models in `model/murphi/` |
| `tb/` | Unit testbenches, the memory-path bench, the top-level testbench, verification models, the four-state and netlist runs |
| `tests/cases/` | Test inputs that the project writes itself: the clip generator, the planted-fault table and bad constraint files |
| `scripts/` | Flow and check scripts |

## Status

Release 1.1 is the release run of commit 84ebb18 (run record "Release 1.1
run"): `make release` ran to its end in a clean clone with an empty build
folder and every step passed. Its RTL is that of commit 8922a4b, the update
image with a chroma-key source in every keyer layer, and its flash image
holds release 1.0 as the golden image. Release 1.0 is the release run of
commit 4016f43 (run record "Release 1.0 runs").

Main carries the work of release 1.2, which is not yet released: the input
link has a stated tolerance, and the data pairs follow genlock's phase error
(the genlock guide, "Data tap follower"), the receiver counts six kinds of
link fault in registers 0x00B to 0x00D with a sticky copy of the unsupported
rate in STATUS bit 12, genlock's integral stops at the steering limits, the
checks of the lane flush, the register bus and the keyer set are driven to
their limits, every crossing has its own row, and the update bench writes
release 1.2 over a card that holds release 1.1. VERSION reads 0x00010002.
Main also carries the two fixes made after release 1.1 (the re-phase onto a
first active line and the data pair training rule). The release run of 1.2
(`make release` from a clean checkout, with the full case groups beside it)
has not been made, so the acceptance run, coverage, the full field pair and
the full case groups below are figures of release 1.1 unless a row names a
later run. Figures name their run and commit.

Main also mends three faults found at the pins on commit b14df77 (run record
"Player and clean link mends"): a play or loop after a still, a stop or an
ended play now continues with the field after the last one shown, under the
parity rule, the clean transmitters' word FIFOs are flushed only by the right
SCLK reset, so a pixel reset sends the program's training words on every link
and the clean outputs stay within a pixel clock of the program after every
reset and power-up, and a loss of the left PLL's lock also resets the right
SCLK domain. The card was laid out again for them at commit 9e25210.

A still after a stop that came before a cued clip's field 0 went on air now
shows frame 0 of that clip, and STATE 31:16 reads 0 while a cued clip has
shown no field (run record "Still after a stop before a cued clip's field
0"). The card was laid out again for this: commit ab356ad meets every
clock with no hold violation on all four seeds, and its 41 crossing rows
pass on every seed with the three crossing faults caught. No ECO was made.
The RTL of main is that of commit ab356ad.

### Met

| Item | Evidence |
|---|---|
| Bit-exact C++ model and host encoder, with the chroma key; every test clip (noise stored raw on all four players, bars, zone plate, key shapes, text, still, and the keyed clips `keygreen` and `keyskin`) round-trips at full size | `make model-cpp-test` (CI, 138 passed at commit c45432f), run records "Full-size clip round trips" and "Chroma-key tests of release 1.1" |
| Both Murphi models clean, every failing variant stops on its property | `make model`, run record "Protocol model runs" |
| Every port of the top level has its pin and I/O standard (250 package pins, the reload pin among them), checked against the Trellis database; the pin and bank plan is written from the constraints and checked against them; the constraints are those of release 1.0 | `make check-pins check-pin-plan` (CI), planted pin faults caught, `doc/pin_plan.rst` |
| All four PLLs with real dividers, ECLKSYNCB, CLKDIVF with the ALIGNWD phase check, IDDRX2F, ODDRX2F, DELAYF, and the DCCA of the pixel reset | `make clock-test clock-skew-test` (CI), `doc/clock_reset_plan.rst` |
| Clean transmitters at every reset: after each pixel reset (1 to 40 clocks, seven points of a line), a right SCLK reset alone, stopped left clocks and power-up in five reset orders, at six right SCLK phases, both clean links send the program's count of 0x55555555 words and then its words exactly, and their EAVs trail the program's by 0 to 0.5 pixel clocks (commit d6d1b32); a copy whose FIFO the pixel reset flushes fails every case | `make link-clean-reset link-clean-reset-planted` (CI), run record "Clean transmitter FIFO reset runs" |
| All 171 SDRAM pins and the flash SPI pins registered in their I/O cells | `make check-ioregs-card` (CI) |
| Whole card synthesizes and packs for the device | `make pack` (CI) |
| Chroma-key source in every keyer layer: specified, modelled bit-exactly, reviewed before its RTL (findings C1 to C3 in the design review), and within the size bar: 687 LUT4, 773 FF, 6 MULT18X18D, no block RAM and 182.8 MHz a layer out of context, against 710 LUT4 in 1.0 and a bar of 781 | `make pixel-ooc`, run records "Pixel units out of context" and "Chroma-key tests of release 1.1" |
| Chroma key tested against the model: both sources, switches at and a few clocks before a boundary, every setting at its limits, the corners of the CbCr plane, the valid gate, and at the top level chroma keys on four layers, mixed sources, the clean outputs, a stop and an underrun, with the program delay (3,460,407 ps with chroma keys, 3,460,330 ps with stored keys, 3,460,401 ps in release 1.0) and the clean alignment equal with each source; planted faults in the chroma path caught | `make pixel-test pixel-chroma-planted pixel-proof tbtop-cases` (CI), `make tbtop-cases-full` (group `chroma_links`, plant 21) |
| Top-level testbench, CI groups: main path bit-exact at the pins with four players, twelve lanes and three channels, host writes, two link pulls compared word for word through the holdover, the lock and the re-phase, every domain reset alone with accesses in the first cycle after it, no transfer taken in reset at the watched ports, assertions on the lane flush, the register write spacing and the command queue | `make tbtop-test` (CI, seven planted faults caught), run records "Top-level testbench runs", "Domain reset runs", "Link pull runs", "Bus and flush assertions" |
| Top-level cases from the specification: commands at field boundaries and parity (R9, S2), mid-line underrun (R4), overwrite of a playing row (R6), four raw players with page crossings and host writes at 493.4 words a line (R11), link returns at random phases compared word for word (S1), 60.00 fields reported as unsupported, settings commit, word stuffing, partial host words, PC2, PC9, every register and crosspoint selection, the flash writer through the pins | `make tbtop-cases` (CI), `make tbtop-cases-full`, run records "Top-level case runs", "Host write rate runs", "Link pull runs", "Link limit case runs" |
| A link word slip, a data pair slipped a bit early or late and a broken pair, each failing training until it is back and then relocking, the SCLK aligner's slip, and the genlock pull range at ±45 ppm at both rates, each exact after the relock, with no lock and the training failure reported beyond the pull | `make tbtop-cases-full` (groups `links_aligner`, `links_pairs`, `links_range`, `links_jump`, plants 41 to 45), run record "Link limit case runs"; no listed miss since commit 4d544fc, whose groups were run one by one rather than through the target; not rerun on the receiver of release 1.2 |
| Every word of all three outputs bit-exact through a pixel-domain reset, the free-running raster and the re-phase, with one 0x55555555 on every link for each pixel clock that the reset spans (a clean link within a word of it) and every clean EAV within a pixel clock of the program's after power-up and after every pixel reset. Met since the clean FIFO mend (commit d6d1b32). On the FIFO of commit b14df77 the clean links send one training word, and a power-up with the pixel reset ending first leaves them 47.2 ns late | `make tbtop-test` (groups `resets_mp`, `resets_first`, `delay_late`), `make tbtop-cases` (`tolerance_counts`), scheduler bench run `scheduler_rephase`, run records "Re-phase runs" and "Clean output checks at a pixel reset" |
| Play and loop after a still on either field of its frame, after a stop, after a still and a stop, after the end of a play of 8, 2, 3 and 5 fields, and after a stop that came before a cued clip's field 0 went on air, and a still after such a stop: every word of the three links against the model and STATE of every player read 152 times in 38 fields (6 passed, 0 failed at commit 61b1e54, whose RTL is that of commit ab356ad; on the RTL of commit b14df77 the first stretches failed 25 checks, and on the RTL of commit 8481168 the still failed 6 STATE reads and 22,546 program and 45,762 clean words) | `make tbtop-cases` (group `cases_players`, CI), run records "Play and loop after a still, a stop and an ended play", "Still after a stop before a cued clip's field 0" and "Deadline scheduler runs" |
| One full 1080i field pair (540 active lines) bit-exact on all three links, no underrun, on the bit-level and the fast build | `make tbtop-full` (5 passed, 0 failed, 311 s in the release run of 84ebb18), run records "Release 1.1 run", "Top-level testbench runs" and "Acceptance run speed" |
| Program delay constant at the pins: 18 ps spread over three power-ups with random PLL and divider phases in release 1.1, 94 ps with the receiver of release 1.2 (known issue 10) | `make tbtop-test` |
| Relock within two fields: 4.62 to 8.26 ms after a link pull, 6.0 and 6.7 ms after the rate changes 59.94 to 50 and back | top-level link and case groups, run record "Link pull runs"; with the receiver of release 1.2, 4.79 and 5.27 ms in group `link` and 5.19 ms after a loss in `tolerance_counts` (run record "Input link tolerance at the top level") |
| SDRAM budget at the worst case: four raw players, a page crossing in every row, host writes at 200 MB/s, 540 lines, no underrun | `make memory-path-full`, run record "Memory path runs" |
| Receiver of release 1.2 at the input tolerance (mixer ±10 ppm, VCXO centre ±20 ppm, 3 ppm of wander at 3 ms and 30 ms, 300 ps of jitter on every pair, skew ±0.16 ns): in the link unit bench every word of both transmitters exact in all 32 corner runs (46.3 million words) with no loss, against 280 to 1,334 wrong words a run at 50 fields and two corners that never lock on the receiver of release 1.1; the phase error moves by 0 taps across a tracker hop (67 before); data taps move only in the filler, at most 3 taps a line; returns from either steering limit at both rates relock at the first attempt in 5.68 to 6.96 ms (budget 12.03 and 12.04 ms); at the top level the corner group `tolerance_corner` exact in 12 fields (67,574 wrong program words on the receiver of release 1.1) | `make link-test link-test-full` (CI and outside), `make tbtop-cases` (groups `tolerance_corner`, `tolerance_counts`), run records "Link unit bench at the input tolerance", "Input link tolerance at the top level", "Genlock return from a steering limit"; misses listed in `tb/unit/link/known_misses.txt` and `tb/top/known_misses.txt` |
| Link counts and STATUS bit 12: each count saturates, clears on a write to 0x00E, keeps its value through memory, decode and bridge resets and is zeroed by a pixel reset, as the register guide ("Link counts") states; bad timing lines, losses and training failures counted at the top level with errors planted on the link; planted faults (a wrapping count, a lost clear, a clear that drops its event) caught | `make link-test link-plants` (CI), `make tbtop-cases` (group `tolerance_counts`), `make tbtop-cases-full` (`tbtop-tolerance-plant`), run records "Data tap follower and link counts", "Input link tolerance at the top level" |
| Specification of the input link tolerance reviewed before the follower's RTL: findings L1 to L5 of the plan and T1 to T14 of the specification, each with its fix and its test in the design review | `doc/design_review.rst` ("Input link review") |
| Limits of the checks: the group `limits` drives the register write spacing (63 of 63 writes 4 clocks apart), the one-command queue, a commit in an active line and a raster jump with reads in flight on every lane of a player to their limits, each assertion holding there and failing on its fault planted in a copy of the RTL (plants 31 to 34); the applied keyer set is asserted constant while each layer holds active video | `make tbtop-cases tbtop-planted` (CI), run record "Limit checks" |
| Release timing rule for the update image: all four seeds meet every clock with no hold violation (memory clock 138.97, 133.94, 131.82 and 138.43 MHz, decode clock 104.13, 102.50, 95.87 and 101.16 MHz on seeds 1 to 4), each seed placed and routed in 627 to 671 s | `make release` on commit 84ebb18, run record "Release 1.1 run"; the same figures in run U2 of "Release 1.1 update image runs"; on main every clock met with hold 0 on all four seeds (pixel clock 89.85 MHz, memory clock 128.75 MHz, bridge clock 111.02 MHz, decode clock 98.13 MHz, right SCLK 176.58 MHz at worst), commit ab356ad in "Still after a stop before a cued clip's field 0" |
| Clock crossings: every crossing has its own row, the reset requests of the decode and bridge domains among them, with launch clocks of logic-driven nets traced through the routed netlist and rows narrowed to their capture blocks; the bridge FIFO's two sides each behind a reset synchronizer of their own; 41 rows, the clean FIFOs' reset synchronizer among them, checked on every routed seed of commit ab356ad; three planted crossing faults (a status path without its holding register, a pixel reset request beside its synchronizer, a new load of the status holding register) each fail the check on seed 1; the pixel reset release bounded on every seed | `make release-timing release-crossings-bad` on commit ab356ad, run record "Still after a stop before a cued clip's field 0"; on commit 9e25210, "Player and clean link mends"; run records "Crossings without exceptions", "Release 1.1 update image runs" |
| Golden image: release 1.0 rebuilt from commit 4016f43 by the release flow, equal to release 1.0's bitstream, packed with the boot address of the second image; the update bitstream (1,265,236 bytes) and the 16 MB flash image written and checked against the flash map with four planted misplacements caught | `make release-golden release-images` in the release run of 84ebb18, `make flash-image-test` (CI), run records "Release 1.1 run" and "Field update runs" |
| Field update with the real update bitstream of release 1.1 (release run of 84ebb18): written through the flash writer and compared byte for byte, the boot check and the reload boot it, every interruption boots the golden image and a retry the update, a reload during an erase or page program is refused until the flash is idle (five cases, 33 checks, all passed); CI boots short bitstreams of the real format | `make release-field-update` in the release run of 84ebb18, `make flash-test flash-test-planted` (CI), run records "Release 1.1 run" and "Field update runs" |
| Field update of release 1.2 over release 1.1: release 1.1 rebuilt from commit 84ebb18 by the release flow (1,265,236 bytes, the recorded size and SHA-256 digits, update image CRC-32 0x52053725 as in release 1.1's flash image); the update bitstream of release 1.2 written over a card that holds golden 1.0, its boot record and 1.1, the flash equal byte for byte, VERSION 0x00010002; interrupted mid erase, mid page program, before the boot record and before the reload, and corrupted once, each boots golden and a retry boots 1.2 (ten cases, 71 checks passed, five planted faults caught) | `make release-images release-field-update RELEASE_SEEDS=1` on commit 1b4cc85 (RTL before the receiver of release 1.2), run record "Field update runs", section "Release 1.2 update over release 1.1" |
| Planted faults drawn by a script from a fixed list of operators, one in the constraints, each caught | `make faults` (CI), table `tests/cases/faults.tsv` |
| Four-state run from reset through link lock, training and the first field: no unknown control output (17 output groups known in all 1,245,542 samples, 3,900 s), both planted unknowns caught | `make release-xcheck release-xcheck-bad` in the release run of 84ebb18, run records "Release 1.1 run" and "Four-state run to the first field" |
| Four-state run with the players playing: lock, the first field, a 10-line link pull with holdover, the relock, the re-phase and the first field after it, four clips loaded through the bridge and played, host packets throughout; 18 output groups known in all 2,147,177 samples (6,420 s), both planted unknowns caught | `make release-xcheck release-xcheck-bad` on the RTL of cc89c6a (before the receiver of release 1.2), run record "Four-state run with the players playing" |
| Netlist smoke test passes on the synthesized netlist (5 passed, VERSION 0x00010001) and fails on a planted fault | `make release-netlist release-netlist-bad` in the release run of 84ebb18 |
| Netlist smoke test on the synthesized netlist of commit fe09bfd (receiver of release 1.2): 5 passed, VERSION 0x00010002 | `make release-netlist` in the clone of run U5, with the Icarus DELAYF stand-in |
| Line coverage of the top-level testbench: 96.0% (695 of 724 line points) over sixteen CI groups, whose checks gave 107 passed, 0 failed | `make release-coverage` in the release run of 84ebb18 |
| 120-field acceptance run with a real link pull: every word of all three links exact from the first cue (149,763,126 words a link, 141,865,126 in the checked fields), 299 program words and 1 word on each clean link left unknown as the specification states, no lane underrun, four raw noise players, chroma keys on layers 0 and 2 from field 20 to 104, 185 uploads (33,585,856 words) with 46 cued, the link pulled for 1,639 lines and returned at line 246, position 325 (active video), re-phased to line 783 and relocked 22.10 ms after the return (17.44 ms of it the link model's silence while it moves its timeline), a second 12-line in-step pull, the program delay unchanged after both; 11 passed, 0 failed in 11,106 s | `make tbtop-acceptance` in the release run of 84ebb18 (RTL of 8922a4b), run record "Release 1.1 run"; run 14 of "Acceptance runs" on commit 47bce49 gave the same figures |
| I/O budgets for the SDRAM, bridge, LVDS receiver (with the follower's tracking items, margin 159 ps at 59.94 and 140 ps at 50, the dither item measured) and transmitters, configuration flash and VCXO steering, assumed figures marked | `doc/interface.rst`, `doc/spec/registers.rst` |

### Open

| Item | Best figure and cause |
|---|---|
| Out-of-context targets of a third above the clock | The scheduler reaches 158.63 to 173.55 MHz against 167, seed 4 of four short (commit ab356ad, run record "Deadline scheduler runs"), the bridge memory-side group 155.09 to 167 MHz against 167 (run records "Host write rate runs" and run J of "Whole-card closure runs"), `link_rx` 122.29 MHz against the 200 MHz that `make link-ooc` applies (184.91 MHz at commit 4d544fc, before the follower; run record "Data tap follower and link counts"), and one lane run (chroma, seed 3) 111.53 MHz against 120. The whole card meets these clocks on all four seeds all the same |
| Release 1.2 run | Not made. `make release` of a release commit from a clean checkout (with the full case groups beside it) must still give the acceptance run at a corner of the tolerance, coverage, the full field pair, the four-state run and the field update bench on the receiver of release 1.2 |
| Input link tolerance tests | Passing with listed misses (known issue 6). Not run at the top level: the groups at 50 fields, with the 30 ms wander, the skew groups, `tolerance_limits_50`, `tolerance_sticky`, the acceptance run at the tolerance and the other full case groups on the receiver of release 1.2 |

## Known issues

Each entry gives the weakness, what shows it, and its state. Entries found by
tests stay in as listed misses of those tests (`tb/top/known_misses.txt`).

1. Slow routing came from the pixel-domain reset net, not from the controller
   region. In the release runs of 4016f43 seed 2 took 5,315 s, 3,909 s of its
   router time in batches where most arcs needed a rip-up, and a debug route
   of its placement showed 7,690 of 7,909 arcs in those batches on
   `pixel_reset` (2,288 users on general routing) and most rip-ups in the
   clean transmitters' corner (X104-123, Y0-31) (run record "Routing time
   runs"). Three floorplans did not remove the stall. Since commit 8922a4b
   the net runs through a DCCA on a global line, and every seed placed and
   routed in 721 to 760 s (run U2 of "Release 1.1 update image runs"). The memory
   reset (3,247 users) stays on general routing, because no global line is
   left for a net that reaches logic. The controller region is crowded by the
   keyer layers (532 to 944 LUTs) and ten keyer multipliers under it, and
   carry cells escape every region because nextpnr renames them
   (`$nextpnr_CCU2C_*`). The register bus's guard window still takes the
   scheduler's line flags and boundary, and its commit the decoder's write
   strobe, through logic without a register of its own, because a register
   there would move the window's tail or every write by a clock.
2. Out of context, the scheduler reaches 158.63 to 173.55 MHz (seed 4
   short of 167 MHz, on the field latch flag into the player tables; commit
   ab356ad, run record "Deadline scheduler runs"), the bridge
   memory-side group 155 to 167 MHz and `link_rx` 122.29 MHz (against 200 in
   `make link-ooc`, 4,248 LUT4 since the follower, 2,672 before), short of the
   third above their clocks that the flow aims for, and one lane run
   (chroma, seed 3) 111.53 MHz against 120. `make bridge-ooc` stops at the
   flash writer, whose MISO register in its I/O cell cannot be packed out of
   context.
3. The acceptance run took 11,106 s in the release run of 84ebb18 and
   10,394 s as run 14, on the profile-guided fast build with other jobs on
   the machine (run record "Acceptance run speed": 3.71 s of CPU a simulated
   millisecond, about 2 h 11 min projected on an idle machine). Verilator
   5.046 refuses `--savable` with `--timing`, so it cannot be run in pieces.
   Of the 22.10 ms relock after its random-phase return, 17.44 ms is the
   link source model's silence: it applies the move of its timeline by
   delaying its next word and sends nothing, not even the clock pair, so the
   card locks about 4.66 ms after the link's first edges (group `links_jump`
   in "Link limit case runs"). Since commit 4d544fc the scenario sets the move
   when the link is pulled and returns the link after the moved timeline's
   silence, so the relock is timed from the link's return (5.49 ms in a
   cut-down acceptance run); the full run was not repeated with it. Uploads are cued
   at most every other field, paused while a cue waits or the link is away,
   and read back only where no later upload covered them (5 uploads, 495,086
   words). The scenario now sets the mixer at a corner of the input tolerance
   for the whole run (offset, wander and jitter), which ran only as an
   8-field copy on the cifast build (11 passed, 0 failed, 247 s) and at full
   size up to 191 ms. A shortened copy at full size still runs the raw
   stretch of `noise_fields` + 1 fields (about 34 fields), whatever
   `+acceptance_fields` says.
4. The link pull is compared word for word, with a few program words left
   unknown by the specification ("Link loss and relock"), but some of its
   predictions rest on reading rather than on a run. Player 1's keyed-out tail
   of a re-phase cut (2 words) is derived from the RTL and never seen, and the
   program's tails always fall in the open stretch after the lock, so only
   the clean links check tails. The torn word at the loss is placed 4 words
   back (`kTornBack`) from the mixer model's lead over its pins. The check of
   unknown words allows 2 x 1,920 + 2 x 136 program words a pull. No cue lands
   while the link is away. The held VCXO drifts about a pixel in 5 ms, so a
   return "in step" often re-phases onto the same line. A line check after
   open words is taken from the words sent. In release 1.1 a re-phase onto the
   same first active line after the players began it makes every playing
   player count three lane underruns; main fixes this after the release
   (group `rephase_points`, "Re-phase runs"), and the fix is tested only at
   the top level, at 59.94 and 4 active lines, with the tail case (a cut
   within 3p - 1 words of the first active pixel) placed only at word 283.
   To place a re-phase exactly, that group sends line numbers above the frame
   until the chosen line, so the program's active words stay open from the
   lock to the re-phase (up to 8,901 words a point), longer than the
   specified stretch, and the hidden count gives one bad line each time it
   wraps. The bench still masks lines that underran, so an underrun shows
   only in the counts.
5. The lane flush bound, the register write spacing, the one-command queue
   and the keyer set's change outside active video have assertions, and the
   group `limits` drives each to its limit, with its faults planted in a copy
   of the RTL (`make tbtop-planted`, run record "Limit checks"). No jump met
   the 5 reads in flight that the card briefly holds, because a re-phase can
   be placed only to within 12 words; the queue case leaves out a command
   written in the clock in which a commit releases a held cue, and the keyer
   rule checks the layer inputs once a pixel clock without following a
   setting down the layer pipeline. The group runs only at 59.94. Plant 32 is
   caught at power-up by back-to-back packets, not by the dense write train.
   The group found that a row read issued before a raster jump had its slack
   measured against the new raster (LEAST_SLACK about one line negative);
   the scheduler now skips rows held off across a jump (commit fe09bfd).
6. The rate decision keys on header words that active video cannot imitate.
   A one-bit slip of pair 3 between the last two header words can still let
   imitating words pass for one line, and if pair 3 samples within the
   jitter of a bit edge for a long time no rate is decided until it moves. A
   link at exactly 50 fields against a VCXO at exactly 59.94 (the exact 1.001
   ratio) locked after 34.14 ms in one of six starts (`exact_ratio`, listed
   miss); half a ppm off, every start locks. The input tolerance rests on the
   link unit bench's eye model and, at the top level, on a stand-in of 450 ps
   of jitter on the data pairs for the sampler window, the ECLK jitter and
   the DELAYF drift that the bench's ideal sampler leaves out (without it
   release 1.1 stays exact at the corner). Against the specification (run
   records "Link unit bench at the input tolerance" and "Input link tolerance
   at the top level"): the line average departs up to 2.77 taps from the true
   error where the first budget assumed 2, so the budget now carries the
   measured 3 taps (listed misses of the 2-tap check); the usable skew is
   -0.16 to +0.16 ns at the tolerance and -0.58 to +0.58 ns at the first
   attempt at nominal frequency, below the plan's estimate of about 0.35 ns,
   because the dither and the pull-in transient are budgeted, and below the
   200 ps between pairs assumed for the card's own transmitters; pairs at
   ±0.70 ns without wander lock only after a retry (listed miss of
   `usable_skew` in CI); a pair at +0.90 ns trains in the unit bench, whose
   interference on the clock pair moves the in-step centre to about tap 69
   while the training window stays at 30 to 97; some tolerance corners lock
   only at the second attempt, within the budget, cause not traced; and at 50
   fields the derived difference of two line averages reaches 8.1 taps
   against the jump limit of 8, so a false jump loss inside the tolerance is
   not ruled out by derivation (none was seen in 32 corner runs). `link_rx`
   takes as its SAV any control word of type 0 with H set and good parity, so
   SAVs with a wrong F, V or reserved bit count no bad line and declare no
   loss, and a line number with two bits flipped keeps good parity and
   re-phases the locked raster twice, keying every player out (listed misses
   of `tolerance_counts`; release 1.1 probably behaves the same). Beyond the
   pull the bit count holds at 16 bits, so the phase error jumps 67 taps at
   every hop once the edge is 16 bits away (listed miss of
   `tolerance_limits_5994`). At settling every data pair is moved once to the
   in-step centre less the error, and the sweep's line position comes from
   one header found then, unchecked until parking ends (a false header fails
   the attempt; no test plants one). What a read of the counts returns during
   a pixel reset follows the register guide by reading of the RTL only. The
   aligner slip of `links_aligner` is forced by holding the divider model,
   not by a real start in the wrong phase. Tap figures in run records before
   commit c1a3106 were measured with eyes cut at tap 67.
7. The fixed-phase crossing bounds add an assumed 0.5 ns for the clock cells
   that nextpnr does not model, and the reset release bound adds an assumed
   0.5 ns for the DCCA, whose global line nextpnr gives as 1.09 to 1.48 ns
   against 0.10 to 0.61 ns from the routed pips. The worst removal slack of
   the pixel reset is 0.62 ns (seed 4 of the run in "Pixel reset on a global
   line"). The check compares each endpoint's delay from nextpnr's report, which may
   be the delay of the last net only on paths through logic; this was not
   confirmed. The check takes the launch clocks of logic-driven nets from
   the routed netlist and bounds each endpoint by nextpnr's largest arrival
   over its launches. A holding-register or receiver row takes every register
   of its capture always block, so a new load inside that block passes, rows
   without a launch pattern take any driver of their capture cells, and the
   capture blocks rest on Yosys `src` attributes (run record "Crossings
   without exceptions").
8. Every SDRAM, FT600, DELAYF, VCXO, flash and board figure is assumed, not
   taken from a data sheet, and the I/O budgets rest on the Trellis cell
   model. The ECP5 multiboot behaviour of the field update is assumed: a
   reload from PROGRAMN starts at the running image's boot address only with
   the multiboot flag set, the device finds a bitstream behind an erased
   page, a missing preamble, bad CRC-16, wrong IDCODE, unknown command or
   erased tail sends it to the jump table, address 0 is accepted there, and
   a 10 us pulse is taken. The configuration model's limit of 4,096 dummy
   bytes and its refusal of unknown commands are its own choices. No image
   was loaded into an ECP5, and the bank 8 I/O cell registers of the flash
   pins were not checked on a device.
9. A reload takes the card off air while the device loads (about 0.27 s at
   62 MHz), so it belongs to maintenance. The update boots only when the host
   runs the boot check after power-on. The golden image cannot be changed in
   the field, WP_N is tied high, and the board must pull PROGRAMN up itself.
   The golden rebuild checks the SHA-256 of release 1.0's bitstream, so it
   stops with other Yosys or nextpnr versions.
10. The program delay measures 256.68 pixel clocks in the testbench, with an
    18 ps spread over three power-ups in release 1.1 and 94 ps with the
    receiver of release 1.2 (3,460,344 to 3,460,438 ps), where within one run
    it wanders 194 to 327 ps over a frame with the bench's mixer drifting; the
    spread is probably genlock's phase error at the moment of each reading
    (about 4 taps), which was not confirmed. At the tolerance corner the
    delay moves with the phase error, 3,460,092 to 3,460,715 ps over a frame
    (group `tolerance_corner`), so the test plan's criterion of release
    1.1's 18 ps spread fails there; whole pixel clocks never change. The fraction comes from the
    testbench's gearbox cell latencies and clock position, which are
    assumptions; only its constancy is shown. The delay with chroma keys was
    measured at 59.94 only.
11. After a mid-line underrun the missing samples are black and the chroma of
    the last pixels before it is interpolated from black. A decode-domain
    reset in mid-field counts as an underrun. A memory-domain reset returns
    the keyer settings to their defaults and stops every player.
12. The settings commit applies the committed set when it reaches the pixel
    path, within the first line of a field, so a raster jump in those 0.3 us
    would apply it in another line. Since release 1.1 clip, gain, opacity and
    enable act four clocks later along the pixel stream than in 1.0, which
    shows only when a set is applied in an active line after a pixel reset;
    no test compares that. A commit held in the guard window takes the staged
    values and held commands written until it is performed. After a
    memory-domain reset SETTINGS_COMMIT shows the old count until the first
    field boundary. No bench checks how many clocks the window's tail stays
    open in the card.
13. The LEDs see an underrun only as a rise of UNDERRUN_COUNT, so a saturated
    count starts no blink, and an underrun during a memory-domain reset
    starts none either.
14. LEAST_SLACK is taken from the scheduler's view of the raster, 7 to 10
    memory clocks behind the pixel raster. Its deadline is the start of the
    line that shows the row, earlier than the lane's real need by the
    horizontal blanking.
15. The bridge receive FIFO holds 4,096 words, sized from the longest wait
    for a host burst measured at 4 active lines (54.3 us at a field start,
    when the scheduler prefetches every lane); the wait is not derived from
    the scheduler. Register reads and commands behind memory writes can wait
    up to about 71 us, and a bridge reset can drop up to 4,096 words, which
    the import-lost flag reports. Answers leave at one word per six bridge
    clocks.
16. The link units use about 3,900 LUTs against 3,200 planned, the bridge
    unit 8 block RAMs against 4 and about 3,300 LUTs against 2,500, and the
    scheduler with its buffers about 7,000 LUTs against 3,000. The whole card
    uses 50,918 of 83,640 logic cells (60%), 81 block RAMs and 25
    multipliers in release 1.1, 51,059 at commit 4d544fc, and 52,779 (63%),
    81 block RAMs and 24 multipliers with the receiver of release 1.2 at
    commit fe09bfd (run record "Release 1.1 run", runs U4 and U5 of "Release
    1.1 update image runs"), 52,968 at commit 9e25210 (run record
    "Player and clean link mends") and 52,979 at commit ab356ad (run record
    "Still after a stop before a cued clip's field 0"). `link_rx` alone grew from 2,672 to 4,248 LUT4
    with the follower; a cheaper sweep store (the best run kept as the sweep
    goes) was seen but not tried.
17. The chroma key fits the size bar (687 LUT4 a layer against 781) only
    because each mix output now rounds in one carry chain, which saves 70
    LUT4; the distance alone takes 90. The key is formed once a co-sited
    pair, so its edges step two pixels at a time. The negative clamp of
    `keyer_mix` is never hit and looks unreachable. The settings crossing
    carries the 16 unused upper gain bits (249 bits). The applied set is
    asserted constant while each layer holds active video (group `limits`,
    plant 34). Plant 21 of the chroma path runs in
    `make tbtop-cases-full`, not in CI, and `chroma_links` runs one link
    return. The acceptance scenario's chroma task reads SETTINGS_COMMIT from a
    forked process, which is safe only because nothing else reads registers
    at fields 20 and 104.
18. The host encoder's default banked placement holds 100 raw fields
    (1.67 s at 59.94) instead of 102; the packed placement gives 102.
19. The scheduler's Murphi model is scaled down (two lanes, three rows,
    postponement limit 2 in `make model`) and uses a one-clock select where
    the RTL takes four clocks. The models check no deadline.
20. Verilator 5.046 counts no line points inside functions, so 14 of the 29
    points that coverage misses are in functions that the benches exercise.
    The link slip, training failure and genlock limit groups run outside CI
    (`make tbtop-cases-full`), and only the partial host words run in CI.
21. The four-state run goes through link lock, the first field, a link pull
    of 10 lines with holdover, the relock and the first field after it, with
    all four players cued and playing clips loaded through the bridge and host
    packets throughout (run record "Four-state run with the players
    playing"), but it ran on the RTL of cc89c6a, before the receiver of
    release 1.2. It runs at 59.94 only, with no wander, jitter, rate change,
    training failure, domain reset or flash traffic, with the receiver's
    qualifying time cut to 0.2 ms in the elaborated copy, and an unwritten
    SDRAM word would read as zero. It checks that outputs are known, not that
    they are right, and took 6,420 s on a loaded machine. Each domain reset is
    raised at 1 ps, which assumes that the power-up reset leaves every
    asynchronous-reset flop at its reset value. The memory units' four-state
    bench once showed an unknown output that went away with an unrelated edit
    of the bench; the cause was not found. Since commit c1a3106 the bench's
    DELAYF model does not elaborate in Icarus 13, so the four-state and
    netlist runs use an Icarus stand-in (`tb/xcheck/DELAYF.v`).
22. The fast build of the top-level testbench leaves out the link pins
    between edge-clock edges, edges in flight during a tap step, the SDRAM
    access time and the bridge output time. Before commit c1a3106 the
    bit-level DELAYF model lost every edge that came within its delay of the
    one before, so every data eye of the CI bench ended at tap 67; it now
    delays each edge in its own process and keeps them in order, which is
    checked up to tap 127, but how a real DELAYF treats edges in flight when
    its tap is loaded is not known.
    The fast builds run without zero-delay scheduling, so a computed wait
    that reaches zero stops them with a ZERODLY error, and they leave out the
    case, coverage, chroma and link groups. The full build is optimized with
    the profile of the first 12 ms of the acceptance run and fails when that
    run stops early; the cifast build has no profile.
23. `make memory-equiv` proves the restructured SDRAM controller equal to the
    controller of commit 309dd8b, which needs that commit in the clone, so it
    is not part of `make test`.
24. Besides the drawn faults, each area plants hand-picked faults in its own
    tests. Two drawn faults were shown equivalent and are listed in the table.
25. CI took 54 min 6 s at commit e6f430b, after the group `cases_players`
    grew from 39 to 53 ms of simulation and 977 s. The case runs took
    1,920 s, and their 6,726 s of simulation cannot end sooner than about
    1,680 s at four groups at a time. It took 41 min
    23 s at commit 3d7d660 with nothing else running, with
    the group `cases_players` (about 9 minutes of simulation) added to the
    top-level cases, 40 min 30 s at commit 3260b73 beside the routing of three
    crossing faults, 30 min 27 s at commit 4d544fc beside the full case groups and
    19 min 57 s at commit 8922a4b beside place and route and the acceptance
    run, against an aim of 20. The group `rephase_first` added about 4
    minutes to the top-level cases, and the groups `limits`,
    `tolerance_corner` and `tolerance_counts` with the planted build of
    `tbtop-planted` brought the top-level chain to 2,289 s at commit bb982c1
    on a loaded machine. The top-level
    area (its CI groups and case groups side by side) sets that time.
26. `scripts/endpoint_paths.py` names a group after the cells that synthesis
    named. Yosys recodes a state machine into one-hot flip-flops named after
    neighbouring nets, so the packet decoder's state showed as `last_word`,
    and the group's endpoints must be traced before a fix is chosen.
    `scripts/release/run_seeds.sh` stops a seed after 90 minutes, so a
    seed that routes slowly but would finish is counted as failed.
27. Since commit 98f4f94 a host word reaches the packet decoder one memory
    clock later, and the prefetch buffers report room one memory clock after
    each pop. The first host word after a memory reset is taken after 16.0
    memory clocks (14.0 before).
28. The CI flash bench takes about 6 minutes, because every power-on reads a
    real 280,428-byte bitstream. Its update images are short bitstreams (99
    and 741 frames) that the model and the tool accept only with
    `+short_images` and `--short`, and the model's path for uncompressed
    frames runs in no bench. `make release` runs `release-images` twice, as
    a step and as a prerequisite of the bench, and rebuilds release 1.1 for
    the update over it (10 to 12 minutes more).
29. The rebuilt release 1.1 is shown equal to release 1.1's bitstream only by
    its size, the 15 SHA-256 digits that the record keeps and the update
    image's CRC-32. The update bench runs the current flash writer whatever
    image is loaded; 1.1 has the same writer source, but the golden 1.0
    writer registers its opcode flags differently and is not simulated. No
    simulation reads VERSION from the routed image, only from the register
    bus source. The update image of release 1.2 that the bench wrote came
    from commit 7928cf1, before the receiver of release 1.2, and its seed 1
    route met the memory clock at 127.28 MHz, 1.8% above its target.
30. The player and clean link mends rest on these tests and leave these gaps.
    The group `cases_players` checks play and loop after a still, a stop and
    an ended play, but not with held commands or commands near a boundary,
    and by design some of its checks (a still on the frame's first field, a
    loop started on field 0's parity) pass on the faulty RTL as well.
    The group leaves STATE 31:16 unchecked while a cued clip waits for its
    field 0 and after a stop before it, where the interface guide leaves
    those bits unspecified. The still after such a stop is tested only with
    commands in the middle of a field and a clip whose field 0 has parity 0.
    The scheduler forms the still's frame, like the next field of a play, a
    clock ahead of the field latch, so a field entry that landed in the
    latch clock or the clock before would leave the latch with the field
    before it. Entries are fetched when their field starts and land long
    before the next latch. That rests on reasoning, and no assertion checks
    it. A clip whose fields do
    not alternate in parity still skips a field that is off parity during
    continuous play. The clean alignment check at the pins was seen to fail
    only on a copy outside the repository whose program path waits five
    clocks; the power-up with the pixel reset ending first shows only when
    the right PLL is forced to lock late (`+right_pll_lock_cycles`, group
    `delay_late`), because both PLL models lock after the same count; the
    2.25-clock offset after a pixel reset was shown in the unit bench, never
    at the top level; a 0x55555555 that the cut line carries itself cannot
    be told from the first reset word, so the checks allow one word more
    there; and the EAV pairing skips the first three lines after each cut.
    The left PLL's lock was added to the right SCLK reset from reasoning,
    because the testbench's PLL model runs at the locked ratio before it
    locks. Of `make tbtop-cases-full`, only the groups `rephase_points` and
    `tolerance_sticky` ran with the restored checks (both passed, commit
    3d7d660), and the fast builds did not run them. The right SCLK meets
    176.58 MHz at worst on the card (commit ab356ad), a third above
    148.5 MHz only out of context.
