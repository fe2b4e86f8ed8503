Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone. The reviewers worked concrete cases through it and reported only faults
that they could show. The table keeps each finding with its failing case, its
severity, the fix, and the test or run that covers it. A second set of cases
(S1 to S6) came from a later reading of the plan and is kept in the same form.

The last column names what covers the finding today, and says where a
part of the test has not been run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 10 30 25 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - serious
     - Relock was sequenced as a PLL relock (up to 15 ms), a DELAYF sweep of
       one tap per line (3.8 ms) and a wait for the next input field (up to
       16.7 ms), more than 35 ms against two fields (33.4 ms at 59.94).
     - The video PLLs never relock. The raster is re-phased at the next input
       line from the line number that the link carries. Budget: 2 ms to
       qualify, 10 ms to train and pull in, one line to re-phase.
     - Link unit test ``loss_and_return`` (bit-level link model): relock and
       re-phase 5.64 ms after the link returns (run record "Link units out of
       context"). At the top level the link group relocks and re-phases 5.70
       and 5.76 ms after the return, and the case groups' 14 returns at
       random phases relock in 5.0 to 6.7 ms (``make tbtop-test``, ``make
       tbtop-cases-full``).
   * - R2
     - serious
     - On a cable pull the video PLLs lost their reference before the loss
       monitor switched the clock source, so all three outputs ran from an
       unlocked PLL for up to a field.
     - The video PLLs take only the local VCXO. Genlock steers the VCXO and
       holds its steering value on loss.
     - Top-level testbench, group ``link`` (run record "Top-level testbench
       runs"): the link is pulled mid-line, every output keeps its raster, the
       output clock period stays at 13,481 to 13,482 ps on holdover, the
       steering is held, and the outputs are bit-exact after the relock.
   * - R3
     - serious
     - A mixer change from 59.94 to 50 fields was never detected, so the
       outputs ran a wrong raster or looped between loss and recovery.
     - The receiver measures the link rate from the clock pair, and the raster
       and the VCXO rate select follow it. Failed training is retried at a
       fixed interval on holdover, and the host is told (see S4).
     - Link unit test ``rate_change``: the rate select follows 2.0 ms after
       the change and the receiver relocks within two fields. The broken data
       pair with a running clock is ``clock_before_data`` (see S4). At the
       top level (``make tbtop-cases-full``, group ``cases_rate``) the change
       to 50 and back relocks within two fields and plays bit-exact. A
       60.00-field input is reported in STATUS bit 11 and never taken for 50
       (group ``cases_unsupported``). After that input returns to 59.94 the
       card relocks within two fields and plays bit-exact (run record "Return
       from a 60.00-field input").
   * - R4
     - serious
     - After a late row the lane resumed at the next row, which is predicted
       from a row it never decoded, so garbage key went to air for up to 539
       lines.
     - An underrun keys the player out for the rest of the field and restarts
       its three lanes at the next field's first row.
     - Pixel path unit test with a starved lane (keyed-out lines, an underrun
       count of three for one underrun, exact next field). At the top level
       (``make tbtop-cases``, group ``cases_faults``) a decode-domain reset
       aimed at the middle of an active line underruns every player at
       position 1,201, and the keyed-out lines and the next two fields are
       bit-exact.
   * - R5
     - serious
     - The loss monitor sat in the memory domain, so a memory-domain reset
       alone moved the on-air clock.
     - The genlock loop, its integrator and the VCXO steering are reset only
       at power-on.
     - Unit tests of every area reset their domains in mid-traffic. At the
       top level (groups ``resets_bd``, ``resets_mp`` and ``resets_first``)
       a reset of the bridge, decode, memory and pixel domain alone in
       mid-traffic, with accesses waiting for the first cycle after it, is
       followed by bit-exact outputs, the pixel reset through its
       free-running raster and re-phase, and no port takes a transfer while
       in reset (run records "Domain reset runs" and "Re-phase runs").
   * - R6
     - serious
     - After a host overwrite changed a row's length, or a decode-domain reset
       moved the buffer's read pointer, the lane read data as headers and
       never found its row starts again.
     - The first word of every row is flagged in the prefetch buffer with its
       index length. A header that disagrees is an underrun. A reset of
       either side of a crossing flushes both sides.
     - Memory-path test ``overwrite`` (make memory-path-test): two header
       underruns as planned and a clean next field, at 8 and 540 lines. The
       lane's own header checks are in ``make lane-test`` (ten kinds of
       mismatch, restart and reset mid-row). The decode-domain reset at the
       top level is in the top-level testbench's reset scenarios. At the top
       level (group ``cases_faults``) a playing raw row overwritten through
       the bridge with a two-word row gives one luma underrun, and the next
       two fields are bit-exact.
   * - R7
     - serious
     - The context of sample n used sample n-2, so the loop through
       reconstruction, context, state read, Rice parameter and bit position
       took about 17 to 20 ns against 8.3 ns.
     - The context uses the previous row and current-row samples up to n-4,
       the same lag as the adaptive state.
     - Out-of-context place and route of each lane component on four seeds
       (run record "Decode lane out of context"): 11 of 12 runs meet 120 MHz,
       from 122.2 to 138.1 MHz. Chroma on seed 3 misses at 111.53 MHz.
   * - R8
     - serious
     - The pixel to left SCLK transfer was a free crossing, so the program
       word could leave one SCLK early or late after a lock, moving the
       program delay by half a pixel.
     - Both transfers between the left SCLK and the pixel clock are
       fixed-phase, with the ALIGNWD check after every lock and bounded routed
       delays.
     - Top-level testbench: the program delay measured pin to pin after three
       power-ups with random PLL and divider phases spreads by 18 ps at commit
       2292c30, and after the relock of the link group it is unchanged. The
       crossing check bounds both transfers with the skew of the two clock
       trees from the routed design (``make release-crossings``).
   * - R9
     - serious
     - At a field boundary the lanes had already decoded the old clip's next
       rows, so a cue or cut started with stale samples and shifted every
       later line.
     - Fetching and decoding stop at a field's last row. The scheduler
       latches each player's next field at the boundary and fetches its first
       rows in the vertical blanking.
     - Memory-path test ``commands``: cue, cut, still and stop written 4 to
       60 memory clocks before a boundary, and 100 clocks before, all take
       effect at that boundary with the expected fields fetched. At the top
       level (``make tbtop-cases``, group ``cases_commands``) cue, cut, still,
       play, loop and stop, with commands reaching the scheduler 102, 31, 11
       and 5 memory clocks before a boundary, are bit-exact at the pins
       (2,065,623 words).
   * - R10
     - minor
     - One 96-bit index word could not hold three 25-bit addresses and three
       8-bit lengths (99 bits).
     - Rows start on even words, so a lane entry is a 24-bit address and an
       8-bit length.
     - Model test of the clip layout with the index and rows at the top of
       memory (``make model-cpp-test``).
   * - R11
     - minor
     - The bandwidth budget used average page crossings and left out host
       writes.
     - The budget states the worst case: 3,329 of 3,707 memory clocks per
       line at 59.94, which leaves 10.2%.
     - Memory-path test ``worst_case`` at 540 lines, two frames (run record
       "Memory path runs"): four raw players, every row in one bank and crossing a
       page, host writes at 200 MB/s, no underrun, at most 6 refreshes owed,
       least measured slack 3,638 memory clocks (lane 11). At the top level
       (group ``cases_faults``, 4 active lines) four raw players with every
       row crossing from bank 0 into bank 1 play bit-exact with no underrun
       while the card takes 493.4 host words a line from a full bridge, a
       word at every bridge clock (run record "Host write rate runs").

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 10 30 25 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - S1
     - serious
     - The link returns with the input ten lines into the next field while the
       output is at row 530. Re-phasing to the input's line number shows rows
       531 to 539 at the top of the picture, then all twelve lanes underrun.
       A jump to just before active video skips the blanking in which the
       first rows are fetched.
     - Re-phase is a planned restart: every lane is flushed, every player
       keyed out, and playback resumes at the first field start at least 40
       lines after the re-phase.
     - Pixel path test of the re-phase and the model test
       ``player_rephase_resumes``. At the top level (``make tbtop-cases`` and
       ``make tbtop-cases-full``, groups ``cases_rephase``) 14 returns at
       random phases, into active video of the other field, a few lines
       before a field start and into the vertical blanking, are bit-exact
       after the planned restart with no underrun, since the lanes are
       flushed at every raster jump and a player resumes under the parity
       rule (run records "Top-level case runs" and "Re-phase runs").
   * - S2
     - serious
     - A clip cued during raster field 1 starts on field 2, so every field
       lands on the wrong lines for the whole clip. A loop with an odd number
       of fields does the same.
     - Every field entry carries its parity. A player starts, loops and
       resumes only on a raster field of matching parity, and a still
       alternates both fields of its frame.
     - Memory-path test ``parity`` (cues in both raster fields, an odd loop
       and a still) and the model's player tests. A planted fault that gives
       every field entry the wrong parity is caught. At the top level (group
       ``cases_commands``) cues in both raster fields, a loop of three fields
       and a still are bit-exact at the pins.
   * - S3
     - serious
     - The first release had no flash interface, so the host could not write
       the update into a card in the field, and a card that fell back to the
       golden image could not retry.
     - The first release carries a flash writer behind the register bus on
       the bank 8 configuration pins, with the golden area write-protected.
     - Field update testbench (``make flash-test``): a complete update, a
       memory reset in mid-program and mid-erase, a host that stops, retries
       that complete, and refused golden-area and jump-table commands. A
       configuration model boots the update through the reload pin, an
       interrupted update boots the golden image, and a retry then boots the
       update (run record "Field update runs"). The ECP5 multiboot behaviour
       that the model follows is assumed, not tested on a device.
   * - S4
     - serious
     - A retry back-off that doubles up to 320 ms turns a link whose clock
       returns a second before its data into a relock of about 20 fields.
     - Training is retried at a fixed interval of at most 8 ms.
     - Link unit test ``clock_before_data``: locked 2.19 ms after the data
       returns, with training retried every 4 ms. At the top level (group
       ``cases_rate``) the clock pair came back 9 ms before the data, training
       failed was reported, and the card locked 3.94 ms after the data
       returned.
   * - S5
     - serious
     - Genlock held the clock pair's edge at a DELAYF tap, which fixes the
       phase only within one bit, so the program delay could move by up to
       11.8 ns between locks.
     - The phase detector measures the edge over the whole pixel-clock word,
       and genlock pulls it to bit 0 at a fixed tap. The receiver never
       rotates words.
     - Link unit test ``same_bit_any_phase``: six starting phases all lock
       at bit 0, and the program delay spreads by 11 ps. At the top level
       the program delay measured pin to pin after three power-ups with
       random PLL and divider phases spreads by 6 ps (``make tbtop-test``).
   * - S6
     - serious
     - A memory-domain reset lost accepted host writes while the import DMA
       held them, and the following cue still played the clip over old rows.
     - A reset of either side of the bridge-to-memory crossing flushes both
       sides, discards the stream until the host resynchronizes, sets a
       sticky import-lost flag and refuses cues until the host clears it.
     - Murphi clip publication model (variants ``noflush``, ``norefuse`` and
       ``noepoch`` fail, the clean model passes) and the bridge unit tests PC1,
       PC3 and PC4.

Review of the later changes
---------------------------

The settings commit and status LEDs, the packet word stuffing with the import
DMA's bursts in flight, the link rate decision and the boot path were
reviewed in the same way from the requirements, the plan and their
specifications, with the RTL read to confirm each failing case. The review
found no fault in the stuffing, the DMA or the boot path. It noted that the
reload line needs an external pull-up on the board, because the pad's pull-up
is absent while the device reconfigures, and the field update specification
says so.

.. list-table::
   :header-rows: 1
   :widths: 5 10 30 25 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - N1
     - minor
     - A held stop and a commit are written in a field's last line, and a
       direct cue to the same player in the first three clocks after the
       boundary, the tail of the guard window. The cue was deferred in a
       one-entry slot and reached the scheduler after the commit's held
       stop, so the player cued instead of stopping. A direct command
       written four clocks later could also overwrite the deferred one, or
       overtake it.
     - Direct commands wait in a two-entry queue, oldest first, one a clock.
       A held commit is performed only when the queue is empty, and no two
       commands reach one player in one clock.
     - Bridge unit test "direct commands around a held commit in write
       order", which shows every failing order on the old register bus
       (run record "Settings commit, LEDs and least slack").
   * - N2
     - minor
     - After a memory-domain reset with an old underrun counted, the memory
       side's copy of the count restarted at zero while the pixel side kept
       its count, so the activity LED blinked for one second with no new
       underrun. A pixel-domain reset could also show a higher count for one
       clock, because the gray word cleared asynchronously.
     - The count crossing is cleared only by the synchronized pixel reset,
       and the LED no longer compares against a count that a reset cleared.
     - ``make leds-test`` with the real crossing and per-bit route delays,
       which fails four checks on the old RTL.
   * - N3
     - minor
     - Three active words (an odd-parity word, then Y = 0, C = 0, K = 512,
       then C below 64 with K = 768) in every line make pair 3, read one bit
       early, look like an EAV followed by a line-number word. The line
       length measurement sees false distances, decides an unsupported rate
       for a valid link and relocks only after about 130 ms.
     - Pair 3 must read the EAV, the line-number word and training words 5
       and 6 (0x0F, 0xF0) at one fixed bit of the local word, bytes that
       have a fixed one wherever an active word's zero bit 30 can land. The
       fixes first proposed (the line-check word, the 0x55 training byte, a
       common offset) were each shown insufficient by trying every start
       and bit offset of a line.
     - Link unit tests ``imitated_eav_every_line`` and
       ``imitated_eav_every_fourth_line`` at both rates (relock 5.70 to 6.08
       ms, against no decision within 40 ms on the old RTL) and ``make
       link-header-check``, which finds no false header at 2,200 and 2,640
       clocks (run record "Link rate decision").

Field update review
-------------------

Release 1.1 adds a chroma-key source to every keyer layer, two keyer
registers per layer and a second image in the configuration flash. The plan of
that change was reviewed from the requirements and the whole plan (U1 to U5),
and the specification of the chroma key was then reviewed in the same way
before its RTL was written (C1 to C3), with the 1.0 keyer RTL read for the
timing of the player samples. The second review found the sizes, widths,
latencies, pair phases, commits, flash map and boot addresses sound, and the
three faults below.

.. list-table::
   :header-rows: 1
   :widths: 5 10 30 25 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - U1
     - serious
     - The player leads the video below by 9 clocks, and the interpolated Cb
       and Cr are valid only there. A chroma key formed from them reaches
       alpha about 5 clocks after the mix needs it, and delaying the video
       below instead would move the program delay by 20 or more clocks and
       make it differ between the two images.
     - The distance is formed from the co-sited 4:2:2 pair at the layer
       input. The stored key is delayed four clocks in place of the alpha
       delay, so both sources reach alpha on the clock of release 1.0.
     - Group ``chroma`` of ``make tbtop-cases``: program delay 3,460,407 ps
       with chroma keys on four layers against 3,460,330 ps with stored keys
       in the same frame (release 1.0: 3,460,401 ps), clean EAVs 6,739 to
       6,742 ps after the program's with either source (run record
       "Chroma-key tests of release 1.1").
   * - U2
     - serious
     - A keyed-out player shows black fill (Cb 512, Cr 512), which lies at a
       distance of 579 from a green key colour, so a clip of 60 and a gain of
       2.0 would send opaque black to air for the rest of the field.
     - The key of either source is zero unless the pixel path took the
       player's samples (the registered take flag of each pixel).
     - Group ``chroma``: a stop and a mid-line underrun from a decode-domain
       reset under green chroma keys, exact at all three links. Keyer bench:
       a keyed-out player under a green key with clip 60 and gain 512.
   * - U3
     - serious
     - The larger difference plus half the smaller reaches 1,534 and wraps in
       a 10-bit key: magenta over a green key colour gives 1,159, which
       wraps to 135. Saturating it costs more LUTs than a tenth of a layer.
     - The distance enters a 12-bit clip subtraction whole (-1,023 to
       1,534). The magnitudes are one's complement and share one subtractor.
       Each mix output rounds in one carry chain, which a Yosys proof shows
       equal to the rounding of 1.0 and which saves the LUTs of the
       distance.
     - Distance bench (corners of the CbCr plane, seven key colours, a
       two's complement plant caught), keyer bench (clip stage from -1,023
       to 1,534, a distance cut to ten bits caught), ``make pixel-proof``.
       Out of context the layer is 687 LUT4, 773 FF, 6 MULT18X18D, no block
       RAM and 182.8 MHz, against 710 LUT4 in 1.0 and a bar of 781 (run
       record "Pixel units out of context").
   * - U4
     - moderate
     - The configuration model read a stand-in image format, so a real
       bitstream would fall back to the golden image, and a real update takes
       about 3.5 s of simulated SPI time.
     - The update tool and the configuration model walk the real ECP5
       command stream, check every CRC-16, decode compressed frames and read
       the boot address. The release bench writes the release's own update
       bitstream through the flash writer outside CI, and the CI bench boots
       short bitstreams of the same format.
     - ``make release-field-update`` with the update bitstream of the 1.1
       RTL (run record "Field update runs"), ``make flash-test`` and ``make
       flash-image-test`` in CI, each with a planted fault caught.
   * - U5
     - moderate
     - A PROGRAMN button pressed during an erase or page program makes the
       device read nothing, the jump table included, so it stays
       unconfigured with every output stopped.
     - The board has no button on PROGRAMN. FLASH_RELOAD is the only reload,
       and the writer refuses its key while the flash may be busy.
     - Release bench: a reload asked for during an erase and during a page
       program is refused, then taken once a status read shows the flash
       idle.
   * - C1
     - moderate
     - The field update specification still said that a PROGRAMN button
       could share the reload line, while the plan made a button a user
       input to the guarded reload for which neither image has a pin. A
       board built from the specification would fail as in U5.
     - The field update specification says that the board has no button on
       PROGRAMN and that FLASH_RELOAD is the only reload.
     - As U5.
   * - C2
     - minor
     - An underrun that begins on the odd pixel of a pair left the even
       pixel with the pair's distance formed with Cr 512. On a green backing
       with clip 60 and gain 512 that pixel went to air 68% opaque in an off
       colour.
     - Both pixels of a pair are gated by the take flags of both pixels.
     - Distance bench (a per-pixel gate planted, caught in 4 of 23 checks),
       pixel path bench (a row that stops player 0 on pixel 1,919 under a
       chroma key), keyer bench (samples that stop on pixel 1,001).
   * - C3
     - minor
     - The crossing table gave the keyer settings as 225 bits, but the
       holding register also carries 16-bit gain ports and the 8-bit commit
       count, so a bound taken from the table would miss bits of the
       netlist. Release 1.0 already crossed 165 bits against 141 documented.
     - The register map and the crossing list give the real width, 249 bits.
     - Crossing check of the routed seeds, which takes every endpoint of the
       holding register.

Input link review
-----------------

Release 1.2 gives the input link a stated tolerance, data pairs that follow
genlock's phase error and six link counts. The plan of that change was
reviewed from the requirements and the whole plan against the link
specification, the receiver budget and the receiver RTL (L1 to L5). The
specification of release 1.2 was then reviewed in the same way (T1 to T14).
The RTL of the link counts, the integral clamp and the phase error had been
written beside the specification, and it was brought to the reviewed rules
after the review. The RTL of the data tap follower was written from the
reviewed specification. The last column names the row of the test plan in
the specification that covers each finding and, where the link unit bench
ran it, the unit test and its result (run record "Link unit bench at the
input tolerance", receiver of commit f9cbb4b). No row has been run at the
top level.

.. list-table::
   :header-rows: 1
   :widths: 5 10 30 25 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - L1
     - serious
     - A VCXO 20 ppm low and a link at +45 ppm with 3 ppm of wander need +68
       ppm from the VCXO centre, 18 ppm past the pull. Phase lock never comes,
       and the program stays on black with a valid link present.
     - The tolerance is the mixer's 10 ppm of nominal with the VCXO centre
       anywhere in its 20 ppm and 3 ppm of wander, 33 ppm of the 50 ppm pull.
     - Test plan row "Input tolerance at both rates". Unit tests
       tolerance_5994_3ms, tolerance_50_3ms and the two 30 ms tests, with
       off-centre VCXOs at all four corners: every word exact, but the line
       average departs up to 2.77 taps against the bench's limit of 2 taps
       (tolerance_5994_30ms failed on it), and 4 of 32 locks need a second
       attempt. Not yet run at the top level.
   * - L2
     - serious
     - A sweep step passes only on 250 good transitions of the 255 in a
       256-word burst, and one tap move takes 5 pixel clocks. A move anywhere
       but the first or last 5 words of the burst fails every step, so the link
       never trains.
     - No move is made in the burst that a step counts. From the start of
       verification the data taps move only in filler words 260 to T-1923 (18
       words at 59.94, 458 at 50), by at most 3 taps a line.
     - Test plan rows "Input tolerance at both rates" and "Planted faults in
       the follower and the counts". In the unit tests of the tolerance every
       move reaches the DELAYF in filler words 262 to 272 and every word is
       exact. A follow point in the active words is planted and caught by
       tolerance_quick. A sweep move inside the counted burst is not planted.
       Not yet run at the top level.
   * - L3
     - serious
     - At an error of -30 the clock tap reaches 127 and hops to bit 7 and tap
       60, but the bit offset changed one update later, so the error read +37
       for up to 4 clocks. A follower sampling it moves every data pair a whole
       bit, and wrong words go on air for three lines.
     - The tracked bit and the clock tap are registered together, and lock is
       dropped at 30 taps (T13), so no hop comes while locked.
     - Test plan rows "Beyond the tolerance" and "Planted faults in the
       follower and the counts". Unit tests: the error moves 0 taps across
       each of 29 hops at either end in beyond_pull, and locked_hop_5994 and
       locked_hop_50 drop lock at -30 taps with no hop, all passed. An error
       formed from the tap a clock before the bit count is planted in make
       link-plants, and the run record gives no result for it. Not yet run at
       the top level.
   * - L4
     - moderate
     - A sweep that starts near a zero crossing of a 15-tap wander ends 2.1 to
       2.5 ms later at about 13.7 taps. A pair at -0.70 ns then needs absolute
       tap 140 to see its eye's edge, so about half of all attempts fail, or
       the pair parks 175 ps off centre.
     - The sweep is taken relative to the line average, and the usable skew is
       stated at the tolerance, -0.16 to +0.16 ns with the measured dither
       (T14).
     - Test plan row "Usable skew at both ends with the wander on". Unit test
       usable_skew_5994 at -0.18 and +0.18 ns, which lies outside the -0.16 to
       +0.16 ns now stated: 7 of 8 returns train at the first attempt, failed.
       Not yet run at the stated skew or at the top level.
   * - L5
     - moderate
     - With 300 ps of jitter (12 taps) on the clock pair, a tap sampled once a
       line wanders up to 6 taps either way, four times the tracking item, and
       a 5-tap move takes 25 clocks, more than the 20 filler words at 59.94.
     - The data taps follow the error averaged over 2,048 pixel clocks, moved
       by at most 3 taps (15 clocks) a line. The budget carries the dither
       (3 taps, measured), the change of the error over the average's age and
       the rounding.
     - Test plan row "Input tolerance at both rates". The unit tests of the
       tolerance measured line averages 1.76 to 2.77 taps from the true mean,
       over the 2 taps first budgeted, and the item is now 3 taps. The bench
       still checks 2 taps, on which tolerance_5994_30ms failed. Not yet run
       at the top level.
   * - T1
     - serious
     - The jump rule took the spread of the error within one average. A step
       while words 260 to 851 at 50 (260 to 411 at 59.94) were at the sampler
       lay outside every average and was never seen, and the spread that 300 ps
       of jitter gives could exceed the limit of 20 taps inside the tolerance.
     - Two line averages in a row that differ by more than 8 taps declare the
       data lost. With the measured dither of 3 taps they differ at the
       tolerance by at most 1.11 + 6 + 1 = 8.1 taps at 50, which exceeds the
       limit by 0.1 tap and is not resolved. The outcome of a step is given by
       its size and place, with the lines that can reach the program for each.
     - Test plan rows "Input tolerance at both rates" and "Beyond the
       tolerance". Unit tests: every tolerance run at either rate is exact. In
       phase_step_5994 and phase_step_50 the steps of 6, 12 and 24 taps behave
       as stated, and the 40-tap step drops phase lock after 364 and 374 clocks
       against the bench's first limit of 360, and passed against the derived
       380 on commit 05c6b3e. A follower without its jump
       rule is planted and caught by phase_step_5994 (make link-plants- full).
       Not yet run at the top level.
   * - T2
     - moderate
     - The integral stopped whenever the whole steering word would pass a
       limit. The proportional term alone passes a limit beyond 256 taps of
       error, so the integral froze far from the limit, and on holdover the
       steering left the limit.
     - The integral saturates at the values that alone give the steering
       limits, so on holdover after a link beyond the pull GENLOCK reads 0 or
       65,535.
     - Test plan rows "Offset beyond the pull" and "Planted faults in the
       follower and the counts". Unit tests: the integral stays from -32,767
       to 32,768 at a steering limit, and steering_limit_5994 and
       steering_limit_50 relock at the first attempt 5.68 to 6.96 ms after
       each return, passed. The integral frozen by the clamp of the whole word
       is not planted. Not yet run at the top level.
   * - T3
     - moderate
     - The lock-time table left out the approach to step 0 and the park. Moved
       at 3 taps a line, the park of 55 to 69 taps after step 63 takes 19 to 23
       lines, and verification had to wait for it.
     - The cap and the move window apply only from the start of verification.
       The approach, each step and the park take one line each, and
       verification starts once every pair is parked. The sequence is 72 lines,
       7.5 ms after qualifying at 50 and 9.6 ms with a change of rate select,
       and verification ends 1.48 ms inside the 4 ms limit.
     - Test plan rows "Input tolerance at both rates" and "Planted faults in
       the follower and the counts". Unit tests: 4 of 32 locks in the 3 ms
       tests and usable_skew_5994 need a second attempt, all within 12.03 ms,
       for a cause not traced. Verification before the park is not planted.
       Not yet run at the top level.
   * - T4
     - moderate
     - A return from a steering limit to the far corner (80 ppm) with the
       wander at its worst phase takes 3.9 + 0.22 = 4.1 ms to phase lock, past
       the pull-in give-up of 4 ms, and the second attempt ends at about 12.6
       ms, past the relock budget of 12.04 ms.
     - The pull-in is given up 5 ms after it starts and is retried at once. The
       return from a limit locks at the first attempt, 10.2 ms at 50 and 9.7 ms
       at 59.94. A return from a limit that also changes the rate select can
       reach 12.3 ms, which is inside two fields only.
     - Test plan rows "Offset beyond the pull" and "Planted faults in the
       follower and the counts". Unit tests steering_limit_5994 and
       steering_limit_50: each return from either limit, with and without
       wander, relocks at its first attempt 5.68 to 6.96 ms after the return,
       passed. A pull-in given up after 4 ms is not planted. Not yet run at
       the top level.
   * - T5
     - moderate
     - The range rule applied during the sweep. Step 0 with an average of +1
       gives a target of -1, so half of all attempts failed.
     - The range and jump rules apply from the start of verification. During
       the sweep a tap out of range is held at 0 or 127, its step is
       unmeasured, and a run beside an unmeasured step is refused. The causes
       of a failed attempt are listed once.
     - Test plan rows "Input tolerance at both rates" and "Planted faults in
       the follower and the counts". In the unit tests of the tolerance every
       word is exact. The range rule during the sweep is not planted.
       Not yet run at the top level.
   * - T6
     - moderate
     - A memory-domain reset returned the clear request to zero, so a request
       at one read as a toggle and cleared the counts.
     - A memory-domain reset never clears the counts. The request keeps its
       level through it, and a clear written before the reset is carried out.
     - Test plan rows "Link counts" (a memory reset between a clear's write
       and its arrival) and "Planted faults in the follower and the counts".
       This belongs to the top-level testbench and is not yet run.
   * - T7
     - minor
     - The worst case for a data pair that returns during an attempt, about 7.2
       ms, had no settling time and no one-line steps.
     - Derived again: 9.3 ms at 50 and 8.9 ms at 59.94, and 12.5 ms with the
       wander at its worst phase, so one retry still fits in two fields.
     - Test plan row "Link counts" (a dead pair) counts the attempts, but no
       row takes the relock time after the pair's return as a criterion. Not
       yet run.
   * - T8
     - minor
     - The counts during the up to 128 pixel clocks of dead words before a
       clock loss were not defined.
     - Only words marked valid are counted. Between the clock pair stopping and
       the loss, LINK_CHECKS and LINK_TIMING 15:0 gain nothing and LINK_TIMING
       31:16 gains exactly one.
     - Test plan rows "Link counts" and "Planted faults in the follower and
       the counts". Unit test counts_slip_and_stops: the clock pair stopped at
       eight places in a line counts one loss and nothing else each time,
       passed. Parity counted on words not marked valid is not planted. Not
       yet run at the top level.
   * - T9
     - minor
     - A read during a pixel-domain reset could return the counts from before
       it for as long as the reset lasted.
     - The synchronized pixel reset clears the memory copy of the counts within
       three memory clocks. Every read from the fourth memory clock of the
       reset to 32 memory clocks after it returns zero.
     - Test plan row "Link counts", which belongs to the top-level testbench
       and is not yet run. The RTL of commit f9cbb4b does not clear the memory
       copy of the counts during a pixel-domain reset (run record "Data tap
       follower and link counts").
   * - T10
     - minor
     - A slip in line n damages lines n to n+3, but LINK_CHECKS counts only the
       check words of lines n+1 to n+3, while the register map said that every
       damaged line counts.
     - The count reaches 3, and the damage to line n+3 is never checked,
       because the check word of line n+4 comes after the loss.
     - Test plan row "Link counts". Unit test counts_slip_and_stops: a slip of
       data pair 2 counts exactly 3 line checks and one loss, passed. Not yet
       run at the top level.
   * - T11
     - minor
     - Early and late were swapped in the usable skew, which leaves 9.5 taps
       for a late pair and 7.5 for an early one.
     - Corrected. The usable skew was unchanged by it, and it is now -0.16 to
       +0.16 ns with the measured dither (T14).
     - Test plan row "Usable skew at both ends with the wander on". Unit test
       usable_skew_5994 as in L4, failed. Not yet run at the top level.
   * - T12
     - minor
     - The tolerance test passed only if LINK_TRAINING stayed zero, but the
       first lock re-phases the raster, so every correct run would fail.
     - LINK_TRAINING 15:0 must read zero and 31:16 exactly one, and every such
       criterion was corrected.
     - Test plan rows "Input tolerance at both rates" and "Usable skew at both
       ends with the wander on". Unit test tolerance_quick passed with its
       counts as required. In the 4 of 32 locks at a second attempt
       LINK_TRAINING 15:0 reads 1, which fails the criterion. Not yet run at
       the top level.
   * - T13
     - minor
     - With lock dropped only beyond 30 taps, a locked error of -30 puts the
       clock tap at 127 at bit 0, where the tracker can hop.
     - Lock is dropped when the error reaches 30 taps either way, so a locked
       error lies from -29 to +29 and the clock tap from 68 to 126. The hop at
       the tap-0 end is tested during a pull-in.
     - Test plan rows "Beyond the tolerance" and "Planted faults in the
       follower and the counts". Unit tests locked_hop_5994 and locked_hop_50:
       lock dropped at -30 taps with no hop, passed. Lock dropped only beyond
       30 taps is not planted. Not yet run at the top level.
   * - T14
     - minor
     - The usable skew at the tolerance is -0.16 to +0.16 ns, under half the
       plan's estimate of about 0.35 ns, because the dither (3 taps, measured)
       and the pull-in transient (4.2 taps) are budgeted. A transmitter like
       the card's own (100 ps of pads and 100 ps of board, assumed) can put a
       data pair 200 ps from the clock pair, beyond what the receiver accepts
       at the tolerance.
     - None in this release. The interface guide states what a source must
       meet. The dither item, first assumed at 2 taps, was measured at up to
       2.77 taps in the link unit bench and raised to 3 taps.
     - Test plan rows "Usable skew at both ends with the wander on" and "Input
       tolerance at both rates". Unit tests: the dither measured as in L5 and
       the skew as in L4. Not yet run at the top level.
