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
side, and closes with a line `N passed, N failed`. At commit bf685b4 it took
22 min 40 s in a fresh clone with an empty HOME, with 42 passed and 0 failed,
while a release run shared the machine. `make test-serial` runs the same
targets one after the other.

Outside CI:

| Command | What it runs |
|---|---|
| `make release` | Synthesis, place and route of the whole card on seeds 1 to 4 side by side, timing summary with hold, clock crossing check, pin, clock and I/O register checks, bitstream, four-state run, netlist smoke test, line coverage, and beside them the full field pair (`tbtop-full`) and the 120-field acceptance run (`tbtop-acceptance`). The acceptance run sets the time: 5 h 51 min for the whole release run of 4016f43 with no other job on the machine (run record "Release 1.0 runs") |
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

Release 1.0 is the release run of commit 4016f43 (run record "Release 1.0
runs", "Release run of commit 4016f43"): `make release` ran to its end in a
clean clone with an empty build folder and every step passed. Place and route
on seeds 1 to 4 met every clock with no hold violation on all four seeds;
crossings, pins, clocks, I/O registers, bitstream, four-state run, netlist
smoke test, line coverage, the full field pair and the 120-field acceptance
run passed. The RTL of commit 4016f43 is that of commit 98f4f94; the commits
after bf685b4 change only records and documents. The figures below come from
the runs named with them.

### Met

| Item | Evidence |
|---|---|
| Bit-exact C++ model and host encoder; every test clip (noise stored raw on all four players, bars, zone plate, key shapes, text, still) round-trips at full size | `make model-cpp-test` (CI, 109 passed at 2292c30), run record "Full-size clip round trips" |
| Both Murphi models clean, every failing variant stops on its property | `make model`, run record "Protocol model runs" |
| Every port of the top level has its pin and I/O standard (250 package pins, the reload pin among them), checked against the Trellis database; the pin and bank plan is written from the constraints and checked against them | `make check-pins check-pin-plan` (CI), planted pin faults caught, `doc/pin_plan.rst` |
| All four PLLs with real dividers, ECLKSYNCB, CLKDIVF with the ALIGNWD phase check, IDDRX2F, ODDRX2F, DELAYF | `make clock-test clock-skew-test` (CI), `doc/clock_reset_plan.rst` |
| All 171 SDRAM pins and the flash SPI pins registered in their I/O cells | `make check-ioregs-card` (CI) |
| Whole card synthesizes and packs for the device | `make pack` (CI) |
| Top-level testbench, CI groups: main path bit-exact at the pins with four players, twelve lanes and three channels, host writes, link pull and restore, every domain reset alone with accesses in the first cycle after it, no transfer taken in reset at the watched ports | `make tbtop-test` (CI, 50 passed, 0 failed, no listed miss, three planted faults caught, at 2292c30), run records "Top-level testbench runs", "Domain reset runs", "Re-phase runs" |
| Top-level cases from the specification: commands at field boundaries and parity (R9, S2), mid-line underrun (R4), overwrite of a playing row (R6), four raw players with page crossings and host writes at 493.4 words a line (R11), link returns at random phases (S1), 60.00 fields reported as unsupported, settings commit, word stuffing, PC2, PC9, every register and crosspoint selection, the flash writer through the pins | `make tbtop-cases` (CI, 42 passed, 0 failed at 2292c30), `make tbtop-cases-full` (14 link returns at seeds 1 to 4 exact, at b928a09), run records "Top-level case runs", "Host write rate runs" |
| Every word of all three outputs bit-exact through a pixel-domain reset, the free-running raster and the re-phase | group `resets_mp`, scheduler bench run `scheduler_rephase`, run record "Re-phase runs" |
| One full 1080i field pair (540 active lines) bit-exact on all three links, no underrun, on the bit-level and the fast build | `make tbtop-full`, run record "Top-level testbench runs" |
| Program delay constant at the pins: 18 ps spread over three power-ups with random PLL and divider phases | `make tbtop-test` at 2292c30 |
| Relock within two fields: 5.0 to 6.7 ms after a link pull, 6.0 and 6.7 ms after the rate changes 59.94 to 50 and back | top-level link and case groups (`cases_rate` at b928a09) |
| SDRAM budget at the worst case: four raw players, a page crossing in every row, host writes at 200 MB/s, 540 lines, no underrun | `make memory-path-full`, run record "Memory path runs" |
| Field update boots: a complete update boots the second image through the reload pin, an interrupted one boots the golden image, a retry boots the update, golden area and jump table refused | `make flash-test` (CI), run record "Field update runs" |
| Planted faults drawn by a script from a fixed list of operators, one in the constraints, each caught | `make faults` (CI), table `tests/cases/faults.tsv` |
| Four-state run: no unknown control output after reset | `make release-xcheck` in the release runs of bf685b4 and 4016f43 (16 output groups known in 8,000 samples), and its planted unknown caught |
| Netlist smoke test passes on the synthesized netlist (5 passed, 0 failed) and fails on a planted fault | `make release-netlist release-netlist-bad` in the release runs of bf685b4 and 4016f43 |
| Line coverage of the top-level testbench: 96.1% (688 of 716 line points) over fifteen CI groups | `make release-coverage` in the release runs of bf685b4 and 4016f43 |
| Release timing rule: all four seeds meet every clock with no hold violation (memory clock 134.77, 134.41, 129.43 and 128.60 MHz, decode clock 103.79, 99.22, 102.85 and 104.85 MHz on seeds 1 to 4) | release run of 4016f43 (`scripts/release/run_seeds.sh`, `scripts/release/timing_summary.py`); seeds 1, 3 and 4 give the figures of run J of "Whole-card closure runs" on commit 98f4f94 |
| 120-field acceptance run: every word of all three outputs exact in 120 fields at 59.94 (144,656,591 words on the program link, 144,656,590 on each clean link), no lane underrun, 24 fields with four raw noise players at once, 183 uploads through the bridge (33,392,676 words) with 48 cued and played, the link pulled and restored with relock after 5.12 ms and the program delay unchanged after the return | `make tbtop-acceptance` in the release run of 4016f43, 8 passed, 0 failed, run 13 of "Acceptance runs" |
| Clock crossings bounded from the routed seed 1 with the clock trees' arrival times; pins, 13 clocks and 171 SDRAM I/O registers checked; bitstream packed (1,259,363 bytes) | release runs of bf685b4 and 4016f43 |
| One full 1080i field pair bit-exact on all three links on the release commit | `make tbtop-full` in the release run of 4016f43, 5 passed, 0 failed |
| I/O budgets for the SDRAM, bridge, LVDS receiver and transmitters, configuration flash and VCXO steering, assumed figures marked | `doc/interface.rst`, `doc/spec/registers.rst` |

### Open

| Item | Best figure and cause |
|---|---|
| Out-of-context targets of a third above the clock | The scheduler reaches 151 to 161 MHz against 167 (run record "Deadline scheduler runs"), the bridge memory-side group 155.09 to 167 MHz against 167 (run records "Host write rate runs" and run J of "Whole-card closure runs", on the receive FIFO's block RAM output and the import DMA's buffer), `link_rx` 180 MHz against 200, and one lane run (chroma, seed 3) 111.53 MHz against 120. The whole card meets these clocks on all four seeds in the release run of 4016f43 all the same. |
| Link restored at a random phase across the frame in the 540-line acceptance run | The acceptance run restores the link 0 to 13 ns from its own timeline, so the raster stays in step and no re-phase happens at 540 lines (run 13 of "Acceptance runs"); returns at random phases across the frame pass only in the case groups at 4 active lines (`make tbtop-cases-full`, 14 returns) |

## Known issues

Each entry gives the weakness, what shows it, and its state. Entries found by
tests stay in as listed misses of those tests (`tb/top/known_misses.txt`).

1. The release timing rule is met at commit 98f4f94 on all four seeds
   (release run of 4016f43), but seed 2 took 5,315 s, 85 s inside the
   90-minute limit of `scripts/release/run_seeds.sh`, with 4,776 s in the
   router, on an otherwise idle machine; in the release run of bf685b4, with
   other jobs on the machine, it was stopped unrouted at that limit with
   183,019 of 212,816 arcs left, and seed 3 took 50 minutes. Some seeds
   route slowly or not at all under router1. On seed 3 of commit 57d3abe
   (1,531 s against 683 to 759 s for the other seeds) a
   router2 diagnosis put the last overused wires in the controller region's
   corner (X24-31, Y8-15), which the raster and totals logic shares with the
   controller, and beside the bridge receive FIFO. The memory clock's worst
   endpoints still sit within 0.7 ns of the period on every routed seed: the
   flash writer's opcode decode into its sequencer (7.72 ns), the
   controller's column and bank decision into its scan index (7.56 ns) and the
   underrun totals' gray conversion (7.48 ns). With the opcode decoded into
   registered flags (commit b3c5684, run K) seeds 2 to 4 met the memory clock
   at 138.58 to 141.24 MHz, but the committed seed did not finish routing in
   45 minutes, so the change was reverted (commit 4b3758e). The register bus's guard
   window still takes the scheduler's line flags and boundary, and its commit
   the decoder's write strobe, through logic without a register of its own,
   because a register there would move the window's tail or every write by a
   clock.
2. Out of context, the scheduler reaches 151 to 161 MHz, the bridge
   memory-side group 155 to 167 MHz and `link_rx` 180 MHz, short of the
   third above their clocks that the flow aims for, and one lane run
   (chroma, seed 3) 111.53 MHz against 120. `make bridge-ooc` stops at the
   flash writer, whose MISO register in its I/O cell cannot be packed out of
   context.
3. The 120-field acceptance run passed once (run 13 of "Acceptance runs",
   release run of 4016f43) and took 5 h 48 min, more than the five hours
   aimed for, so it fits a session only
   when started at its beginning on an idle machine; Verilator 5.046 refuses
   `--savable` with `--timing`, so it cannot be run in pieces. Its link pull
   restores the input 0 to 13 ns from its own timeline, so the raster stayed
   in step and no re-phase happened at 540 lines; the bench that tells a
   re-phase onto the same raster line from a jump (commit 8764c98) was
   therefore not exercised by it, and returns at random phases across the
   frame run only in the case groups at 4 active lines. The words between
   the pull and the relock are counted but not compared. Uploads are cued at
   most every other field, paused while a cue waits, and read back only where
   no later upload covered them (5 uploads, 915,774 words in run 13).
4. The case groups see a re-phase only when the raster line number changes,
   so after a re-phase that keeps the line number the model does not key its
   players out for the rest of that active field. Those lines lie outside
   every compared field. After a pixel-domain reset the harness takes every
   re-phase for a jump (`model_rephase`), so a re-phase onto the same or the
   next line there would hold the model's players 40 lines while the card's
   players play on. No run has hit that case.
5. A re-phase after a link pull is compared from a field start after the
   relock, and the active words between the lock and the re-phase that ends a
   free-running raster are not compared, because the background then carries
   the input at no known phase. A re-phase by less than a line keeps the
   raster's line number or moves it on by one, which the scheduler takes for
   a normal line, so the players are keyed out only up to the next first
   active line. The bound of two lines for reads in flight at
   the lane flush has no testbench assertion.
6. The rate decision keys on header words that active video cannot imitate.
   A one-bit slip of pair 3 between the last two header words can still let
   imitating words pass for one line, and if pair 3 samples within the
   jitter of a bit edge for a long time no rate is decided until it moves.
   Neither case was run. STATUS bit 11 clears when the clock pair goes, so a
   host can miss it on a flapping link. Genlock pull-in was tested to 25 ppm.
7. The fixed-phase crossing bounds add an assumed 0.5 ns for the clock cells
   that nextpnr does not model, and the crossing check reads seed 1 only.
8. Every SDRAM, FT600, DELAYF, VCXO, flash and board figure is assumed, not
   taken from a data sheet, and the I/O budgets rest on the Trellis cell
   model. The ECP5 multiboot behaviour of the field update (reload from the
   boot address, fallback through the jump table, a 10 us PROGRAMN pulse) is
   assumed; the configuration model of the bench is not the device. The bank
   8 I/O cell registers of the flash pins were not checked on a device.
9. A reload takes the card off air while the device loads (about 0.27 s at
   62 MHz), so it belongs to maintenance. The update boots only when the host
   runs the boot check after power-on. The golden image cannot be changed in
   the field, WP_N is tied high, and the board must pull PROGRAMN up itself.
10. The program delay measures 256.68 pixel clocks in the testbench, with an
    18 ps spread over three power-ups. The fraction comes from the
    testbench's gearbox cell latencies and clock position, which are
    assumptions; only its constancy is shown.
11. After a mid-line underrun the missing samples are black and the chroma of
    the last pixels before it is interpolated from black. A decode-domain
    reset in mid-field counts as an underrun. A memory-domain reset returns
    the keyer settings to their defaults and stops every player.
12. The settings commit applies the committed set when it reaches the pixel
    path, within the first line of a field, so a raster jump in those 0.3 us
    would apply it in another line. A commit held in the guard window takes
    the staged values and held commands written until it is performed. The
    register bus queues direct commands in two entries, which relies on the
    decoder's spacing between register writes. After a memory-domain reset
    SETTINGS_COMMIT shows the old count until the first field boundary. No
    bench checks how many clocks the window's tail stays open in the card.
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
    uses 50,835 of 83,640 logic cells (60%) and 81 block RAMs at commit
    bf685b4 (release run of bf685b4). The figure of 46,550 LUT4 given before
    for commit 2292c30 was the netlist's wire count, not its LUTs.
17. The field upgrade may grow a keyer layer by a tenth, about 70 LUTs of its
    710, which looks too small for a chroma keyer.
18. The host encoder's default banked placement holds 100 raw fields
    (1.67 s at 59.94) instead of 102; the packed placement gives 102.
19. The scheduler's Murphi model is scaled down (two lanes, three rows,
    postponement limit 2 in `make model`) and uses a one-clock select where
    the RTL takes four clocks. The models check no deadline.
20. Verilator 5.046 counts no line points inside functions, so 14 of the 29
    points that coverage misses are in functions that the benches exercise.
    The bridge chip model always drives both byte enables, so no top-level
    test sends a partial word, and the aligner's slip, a training failure and
    the genlock limits are not reached by the CI groups.
21. The four-state run lasts 40 us and never reaches lock or training. The
    memory units' four-state bench once showed an unknown output that went
    away with an unrelated edit of the bench; the cause was not found.
22. The fast build of the top-level testbench leaves out the link pins
    between edge-clock edges, edges in flight during a tap step, the SDRAM
    access time and the bridge output time. The bit-level DELAYF model drops
    pulses shorter than its delay, so the CI bench is wrong above 67 taps.
23. `make memory-equiv` proves the restructured SDRAM controller equal to the
    controller of commit 309dd8b, which needs that commit in the clone, so it
    is not part of `make test`.
24. Besides the drawn faults, each area plants hand-picked faults in its own
    tests. Two drawn faults were shown equivalent and are listed in the table.
25. CI took 22 min 40 s at commit bf685b4 while a release run shared
    the machine, against an aim of 20. The top-level area (its CI groups and case groups side by
    side) sets that time.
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
28. The crossing list ends with a catch-all row for pixel-to-memory
    endpoints, so a new crossing between those two clocks would pass the
    check under that row without a row of its own.
