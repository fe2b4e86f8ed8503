Genlock and link timing
=======================

The output raster runs on the pixel clock of the upper-left PLL, which takes
only the local dual-rate VCXO as its reference. Genlock steers the VCXO so that
the rising edge of the input link's clock pair sits at bit 0 of the local
pixel-clock word, at the fixed DELAYF tap 97 of the clock pair. The raster then
starts each line a fixed number of pixel clocks after the input's, and the
program delay is the same after every lock.

The loop has four parts: the edge tracker in ``link_rx``, the phase error and
the proportional-integral filter in ``genlock``, a first-order sigma-delta
modulator on the steering pin, and the board's RC filter in front of the VCXO.

Phase detector
--------------

The receiver deserializes the clock pair like a data pair, 8 samples per pixel
clock, and finds the rising edge as the one 0-to-1 step among them (the last
sample of the previous word counts as the step into sample 0). The edge
tracker then moves the clock pair's DELAYF one tap at a time so that the
delayed edge sits on the sampling instant of one bit, the tracked bit. When
the edge shows at the tracked bit, the tap goes up, and when it shows one bit
later, the tap goes down. The tracker waits for each move to settle and
decides about once every 12 pixel clocks.

The tracked bit and the tap together give the edge's position over the whole
word, in taps:

   phase error = 67 x (tracked bit) - (clock tap) + 97

Here 67 is the nominal number of taps in one bit (1,684 ps at 25 ps a tap),
and the tracked bit is signed (-4 to 3). A positive error means that the edge
is late against the local word, so the VCXO is slowed. The tracker hops one bit
at either end of the tap range, and prefers bit 0 whenever the tap that bit 0
needs lies 8 taps or more inside the range, so that a lock always ends at bit
0 and tap 97 rather than at the equivalent bit 7 and tap 30. Genlock follows
the tracked bit across word boundaries and saturates the count at 16 bits
either way, which keeps the error linear while the VCXO pulls in a frequency
offset.

Filter and steering
-------------------

The filter updates every fourth pixel clock (18.56 MHz at 59.94).

.. table:: Loop constants

   ===========================  ======================================  ===================================
   Constant                     Value                                   In loop units
   ===========================  ======================================  ===================================
   Steering word                16 bits, 32,768 at centre               0.001526 ppm a step (+-50 ppm)
   Proportional gain            128 steps a tap                         0.195 ppm a tap
   Integral gain                1/128 step a tap per update             221 ppm a tap per second
   Edge drift per ppm           594 bits a second                       39,800 taps a second
   Sigma-delta modulator        first order, one bit, pixel clock       
   RC filter (board)            16 us                                   pole at 9.9 kHz
   ===========================  ======================================  ===================================

With the VCXO as the integrator of frequency into phase, the loop is of type
two with

   wn = sqrt(39,800 x 221) = 2,970 rad/s (472 Hz)

   zeta = 39,800 x 0.195 / (2 x 2,970) = 1.31

Its closed-loop bandwidth is about 1.4 kHz, seven times below the RC pole,
which costs about 7 degrees of phase margin. The sigma-delta error after the
RC filter is bounded by one step in 1,190 pixel clocks, which is below 0.1 ppm
and moves the edge by about 1 ps, well under a tap.

Genlock reports phase lock when the error stays within 24 taps for 4,096
updates (0.22 ms), and drops it in any update in which the error reaches 30
taps either way.
"Lock and loss thresholds" below derives both.

The tracked bit and the clock tap are registered together, and a hop at an
end of the tap range changes both in the same clock. The error is formed from
that pair, so it never reads a bit off across a hop and moves by one tap at
most in every decision of the tracker. Genlock's bit count and the error that
the data tap follower uses are the same signal, the one that the GENLOCK
register shows in bits 31:16.

Data tap follower
-----------------

Every data pair is sampled through its own DELAYF, and the word is framed by
the clock pair. The loop follows slow wander of the link's clock and leaves
fast wander as phase error, which moves the edge of every pair against the
local word alike. Each data pair's DELAYF is therefore kept at its parked tap
minus the phase error, so that every pair keeps sampling the same bit at the
centre of its eye while the error moves. The receiver uses the error, not the
clock tap, because the tracker hops a bit at the ends of its range.

The error carries the tracker's dither around an edge that has the
transmitter's jitter on it, so the follower uses its average over one line.

.. table:: Follower rules

   ========================  ==============================================================
   Item                      Rule
   ========================  ==============================================================
   Average                   The sum of the error in each of the 2,048 pixel clocks that end
                             with the last clock before the move window, one sample a clock.
                             The average is (sum + 1,024) >> 11, shifted arithmetically, so
                             it is rounded to the nearest tap with halves rounded up
   Target                    Parked tap minus the average, formed once a line
   Move window               From the start of verification, only while filler words 260
                             to T-1923 are at the DELAYF (18 words at 59.94, 458 at 50).
                             The first and last filler words are kept clear because a
                             control edge can touch the word on either side of it. During
                             the sweep and the park a move can be made anywhere outside
                             the training burst that the step counts
   Cap                       From the start of verification, 3 taps a line at both rates.
                             A larger change of the target is finished in the lines
                             after. No cap applies during the sweep and the park
   Range                     From the start of verification, a target below 0 or above 127
                             declares the data lost. During the sweep such a tap is held
                             at 0 or 127 and its step is marked unmeasured
   Jump                      From the start of verification, two averages of lines in a
                             row that differ by more than 8 taps declare the data lost
   Active                    From the approach to sweep step 0 until the loss. While the
                             rate is measured every data delay is parked at tap 0
   ========================  ==============================================================

The stepper in ``link_rx_delay`` holds LOADN or MOVE for two pixel clocks and
leaves two clocks between steps, and it spends one clock choosing the next
step, so a move of k taps occupies 5k pixel clocks. Three taps take 15 of the
18 words of the window at 59.94, and four would take 20. The window at 50
would hold 91 taps, but the cap is the same, so both rates follow alike. Once
verification has started, no data tap moves while a training burst, a timing
word, a line check or an active word is in the delay line, because how the
cell treats bits in flight during a step is not known. Parity is therefore
not checked in the filler words. Before verification no word goes on air, so
the sweep and the park only keep the counted burst clear. A move across the
whole delay line (127 taps) then takes 635 pixel clocks, which fits in the
1,944 clocks outside the burst at 59.94.

One move is made outside these rules, in the clock in which genlock reports
phase lock. Every data pair's target is then set to the in-step centre less
the phase error of that clock (64 - e, limited to 0 to 127), which lies from
tap 35 to tap 93 while the error is within 30 taps. The pairs have stood at
tap 0 since the rate measurement, so this move takes up to 465 pixel clocks
and is made wherever in the line it falls. No word is on air then, because
verification has not started, as for the moves of the sweep. The move
brings every pair near its eye for the header search, and the line position
from before the move is dropped. The search takes the line again once every
data delay has settled, and from the next follow point the pairs walk to
sweep step 0 less the average.

The largest change of the error at the stated wander (3 ppm peak in a sine of
3 ms, see "Input link tolerance" in :doc:`../specification`) is 31,200 taps a
second, which is 0.92 taps a line at 59.94 and 1.11 taps a line at 50. The cap
exceeds it, so a follower that is behind closes on its target by at least
1.89 taps a line and its lag never grows. A capped line leaves the sampling
point no further from the edge than the target of that line would.

Within one line the sampling point departs from the true edge by the change
of the error since the middle of the average, by what is left of the dither,
and by the rounding. The oldest value is used at the end of the next line's
check word, 2,967 pixel clocks (40.0 us) after the middle of its average at
59.94 and 3,407 (45.9 us) at 50. The receiver budget in :doc:`../interface`
carries these items.

.. table:: Tracking residual of the follower, peak either way

   ====================================================  ===========  ===========  =========
   Item                                                  59.94        50           Source
   ====================================================  ===========  ===========  =========
   Change of the error over the age of the average       1.25 taps    1.43 taps    derived
   Dither and clock-pair jitter left by the average      3 taps       3 taps       measured
   Rounding of the average                               0.5 tap      0.5 tap      design
   Lag of a capped move                                  0            0            derived
   ====================================================  ===========  ===========  =========

The dither figure is measured. A bang-bang model of the tracker, with 300 ps
of jitter spread evenly over 12 taps and a decision every 12 pixel clocks,
gives a tap that wanders 1.7 taps (one sigma) about the edge with a
correlation of about six decisions, and an average of the 170 decisions in
2,048 clocks with a sigma of 0.44 taps. The link unit bench, whose link model
carries the whole eye closure of the receiver budget, measured the line
average 1.76 to 2.77 taps from the error's true mean in every corner test of
the tolerance (run record "Link unit bench at the input tolerance", receiver
of commit f9cbb4b). That is more than the model predicts, because the
sampler's setup and hold window adds random reads around the edge on which
the tracker dithers. The item is therefore 3 taps, and the rounding of the
average is carried on its own row.

Two line averages in a row differ at the tolerance by at most the wander's
change in one line, twice the dither left in an average and a tap of rounding
(0.5 tap in each). That is 0.92 + 6 + 1 = 7.9 taps at 59.94 and 1.11 + 6 + 1 =
8.1 taps at 50. The jump limit of 8 taps therefore leaves 0.1 tap at 59.94,
and at 50 this bound exceeds it by 0.1 tap. The bound adds two extreme
departures of opposite sign in successive lines, which the link unit bench
did not produce: none of its 8 runs of ``tolerance_50_3ms`` declared a loss.
Note that a jump loss at 50 inside the tolerance is not excluded by this
derivation. The rule is
checked against the average that the next move would use, and a loss that it
declares is declared in the move window, before any active word of that line.

An input phase step reaches the error at one tap per tracker decision (12
pixel clocks a tap), and the loop then draws the error back towards zero with
time constants of 0.16 and 0.73 ms. A step that comes while words 260 to
T-1789 of a line are at the sampler (260 to 411 at 59.94, 260 to 851 at 50)
falls between two averages and shows whole in one difference. A step that
comes inside an average is shared between two differences in proportion to
the part of the average that follows it. The residual below is the largest
difference that the link itself adds, 8.1 taps at the tolerance and about 1
tap (the rounding) on a link without wander or jitter.

.. table:: Phase step of a locked input of s taps

   ===================================  ====================================  ============================
   Step                                 Outcome                               Words that can go on air
                                                                              damaged
   ===================================  ====================================  ============================
   s + residual of 8 taps or less       Followed at 3 taps a line, no loss    None. A lag of 8 taps (200
                                                                              ps) lies inside the
                                                                              receiver budget's margin
   s + residual over 8 taps, between    Loss at the next move window          The active words after the
   two averages                                                               step in its own line
   s over 2.25 x (8 taps + residual)    Loss at the first or second move      The rest of the step's line
                                        window after the step                 and the next line (3,840
                                                                              words)
   s + residual over 8 taps, shared     Loss at either move window, or        The rest of the step's line
   between two differences of 8 taps    followed with a lag that the line     and three lines (7,680
   or less                              check ends after three bad lines      words)
   Error reaching 30 taps               Loss of phase lock in that update     The words sampled from the
                                                                              step until phase lock
                                                                              drops, at most 380 pixel
                                                                              clocks
   ===================================  ====================================  ============================

The factor 2.25 allows for the loop drawing back up to a fifth of the step
(the 0.16 ms pole over one line at 50) before the second average. On a link
without wander or jitter a step of up to 7 taps is therefore always followed,
and a step of more than 20 taps is always a loss by the second move window.
A whole bit (67 taps) always reaches 30 taps and ends the lock.

The time from a large step at the pins to the loss of phase lock is the
receiver's latency plus 30 decisions of the tracker. The step reaches
``edge_position`` after the gearbox, the byte transfer into the pixel domain,
the ``sample`` register and its own register, about 3 pixel clocks. The next decision of the
tracker comes 0 to 11 clocks later, because the tracker decides every 12
clocks (one clock to choose, a move of 5 clocks and 6 clocks to settle). On a
clean link the locked error lies within one tap of zero, so 29 to 31
decisions take the error to 30 taps, 12 clocks apart. The last one reaches
``phase_error`` a clock later and genlock's registered magnitude a clock after
that, and the next filter update, 1 to 4 clocks later, drops phase lock. The
loss therefore comes 3 + 12 x 28 + 3 = 342 to 3 + 11 + 12 x 30 + 6 = 380
pixel clocks after the step (4.6 to 5.1 us). The loop's own pull on the edge
in that time is about half a tap and leaves the edge ahead of the tracker, so
it does not change the count.

Lock and loss thresholds
------------------------

At the tolerance the error is the wander's 14.9 taps, the tracker's dither of
6 taps either way and the tracker's own step of one tap, 21.9 taps in all. The
lock threshold must admit that for 0.22 ms, and it is set to 24 taps. A lock
within 8 taps, as in release 1.1, would never come with 300 ps of jitter on
the clock pair at 3 ms of wander.

The loss threshold follows from the tap ranges. At bit 0 the clock tap is 97
minus the error, and the tracker can hop at an error of -30 (tap 127). Lock is
therefore dropped when the error reaches 30 taps either way, so that while the
link is locked the error lies from -29 to +29 taps, the clock tap from 68 to
126, and no hop can happen. The hop at the tap-0 end needs an error of +97 and
can come only during a pull-in. Every parked tap lies from 30 to 97 (see "Data
pair training"), so every data pair's target stays from 1 to 126 over the
same range of the average. The error at the tolerance stays 8.1 taps below
the threshold.

A pull-in ends with a transient of the loop's slow pole (time constant
0.73 ms), which the lock window does not exclude, because the wander can mask
up to 33 taps of it. The receiver therefore starts the sweep 111,375 pixel
clocks (1.50 ms) after phase lock, and the transient is then at most 4.2
taps. Phase lock that is lost in that time fails the attempt.

Lock time
---------

The relock budget is 2 ms to qualify, 10 ms to train and pull in, and one line
to re-phase, against two fields (33.4 ms at 59.94). The table gives the
sequence after the clock pair returns.

.. table:: Relock sequence

   ================================  ======================================  ===============
   Step                              Rule                                    Longest
   ================================  ======================================  ===============
   Qualify                           Clock pair toggles for 148,500 clocks   2.0 ms
   Rate                              One window of 65,536 clocks and five    2.1 ms
                                     lines, repeated once after a change of
                                     rate select
   Pull in                           Phase lock, including 0.22 ms quiet,    3.4 ms, 4.1 ms
                                     given up 5 ms after the pull-in         from a steering
                                     started                                 limit
   Settle                            111,375 pixel clocks after phase lock   1.5 ms
   Approach to sweep step 0          One line, and up to one line before     2 lines
                                     it to reach a training burst
   Sweep the data delays             64 steps of 2 taps relative to the      64 lines
                                     error, one line each
   Park                              Every pair at its parked tap, one line  1 line
   Verify                            4 good lines                            4 lines
   Re-phase                          Next input line number                  1 line
   ================================  ======================================  ===============

The rows from the approach to the re-phase take at most 72 lines, 2.56 ms at
50 and 2.14 ms at 59.94. The rate window overlaps the qualifying time unless
the rate changes, so the sum is at most 7.5 ms after qualifying at 50 (7.0 ms
at 59.94), and 9.6 ms with a change of rate select (9.1 ms at 59.94), inside
the 10 ms budget by 0.4 ms. Verification ends at most 71 lines (2.52 ms at
50) after the sweep starts, 1.48 ms inside the limit of 4 ms that fails an
attempt.

The pull-in figure is that of the linear loop of "Filter and steering" for a
step of 30 ppm (the mixer's 10 ppm and the VCXO centre's 20 ppm), with the
wander at the phase that hides most of the transient: the error must fall to
3 taps before the wander and the dither fit in the lock window. The same step
without wander takes 1.9 ms. A return from a steering limit to a link at the
far corner of the tolerance is a step of 80 ppm, which takes 2.6 ms without
wander and 3.9 ms plus the 0.22 ms quiet time (4.1 ms) with the wander at its
worst phase. The pull-in is given up after 5 ms so that this return locks at
the first attempt. The tests in the specification's test plan measure the
whole sequence on the RTL.

The relock budget from either steering limit is the same sum as from
holdover: 2 ms to qualify, 10 ms to train and pull in and one line, 12.03 ms
at 59.94 and 12.04 ms at 50. With the wander at its worst phase the return
from a limit takes 2.0 + 4.1 + 1.5 + 2.56 = 10.2 ms at 50 and 2.0 + 4.1 + 1.5
+ 2.14 = 9.7 ms at 59.94. A return from a limit that also changes the rate
select adds 2.1 ms and can reach 12.3 ms, which is inside two fields but not
inside the budget.

A training attempt fails for one of these causes:

* no eye on some pair, or an eye that breaks the rule in "Data pair
  training" (a run at an end of the delay line or beside an unmeasured step,
  or a parked tap outside 30 to 97),
* phase lock lost while settling, sweeping, parking or verifying,
* the follower's range or jump rule while verifying,
* bad timing words or a failed line check while verifying,
* verification still running 4 ms after the sweep started,
* a pull-in that has not reached phase lock 5 ms after it started,
* a rate decision that has not come 4 ms after the measurement started.

An attempt that fails in the pull-in or the rate decision is retried at
once. Any other failed attempt is retried 4 ms after the start of its sweep.
Retries go on for as long as the clock pair stays qualified, and every retry
decides the rate again first, with genlock on holdover, so a line length that
changed during training is caught. The interval is fixed, never growing,
because a link whose clock returns long before its data must still relock
within two fields of the data's return.

The worst case for a data pair that returns just after a sweep started is
4 ms to the next attempt, the rate decision (1.06 ms at 50), the pull-in
quiet time (0.22 ms), the settling time (1.5 ms) and 72 lines (2.56 ms), 9.3
ms at 50 and 8.9 ms at 59.94. With the wander on, the phase moves during the
rate decision on holdover and the pull-in can take up to its 3.4 ms, which
gives 12.5 ms at 50. Both leave more than 20 ms of the two fields, so the
relock still fits after one retry. The ``training_failed`` status bit is set
after every failed attempt and cleared by a lock, so the host can see a link
that does not train.

Link rate
---------

The receiver decides the link's rate from two measurements that need no
genlock: the frequency class of the clock pair and the line length carried by
the timing words. Only the two pairs in the table are supported.

.. table:: Rate decision

   =====================  ===========  ===========================
   Frequency class        Line length  Decision
   =====================  ===========  ===========================
   74.25 MHz              2,640        50 fields
   74.25/1.001 MHz        2,200        59.94 fields
   Any other pair                      Unsupported (STATUS bit 11)
   =====================  ===========  ===========================

A 60.00-field link (2,200 clocks at 74.25 MHz) has the class of 50 fields and
the line length of 59.94, so it is unsupported and is never taken for either.

Frequency class
~~~~~~~~~~~~~~~

The receiver counts the clock pair's rising edges over 65,536 local pixel
clocks. The two classes differ by 1,000 ppm (65.5 edges in the window), ten
times the VCXO's pull range, so the count tells them apart whatever the
steering.

.. table:: Edge count in one window

   ========================================  =========================================
   Count                                     Class
   ========================================  =========================================
   65,504 to 65,568                          The class of the local rate select
   65,569 to 65,695, local rate 59.94        74.25 MHz
   65,377 to 65,503, local rate 50           74.25/1.001 MHz
   Any other count                           Foreign, decided as unsupported
   ========================================  =========================================

The window restarts when the rate select changes and while the clock pair is
absent.

Line length
~~~~~~~~~~~

The line length is measured before genlock pulls in, so that a link in the
other frequency class can be judged while the outputs keep their rate. In
every pixel clock the receiver frames the link word at the clock pair's rising
edge and looks for the start of a line header on each data pair at that bit
and at one bit either side, which covers a skew of up to one unit interval on
every pair. A header is found when all of the following hold:

* Data pairs 0 to 2 read zero in the EAV, and pair 2 reads zero in the line
  number word. Each of these pairs may match at its own offset.
* Pair 3 reads the EAV pattern with its parity bit, the fixed bits of the line
  number word (bits 28:24 zero, bits 30:29 one), and the training bytes 0x0F
  and 0xF0 of words 5 and 6, all four at one bit position of the local word.
* That bit position is one of the three offsets around the clock edge of
  word 6.

The training bytes on pair 3 are what keep active video from being taken for
a header. An active word always has bit 30 at 0. If pair 3 is framed up to two
bits away from its true position, that bit lands at bit 0, 4, 5, 6 or 7 of the
byte read, and the four bytes checked hold a one at each of those places
(bit 7 only in 0xF0, bit 0 only in 0x0F). The EAV and line number word alone
do not suffice, because read one bit early, three active words (the first with
an odd number of ones in bits 30:0, the second with luma 0, chroma 0 and key
512, the third with chroma below 64 and key 768) give exactly those two
patterns. No other part of a line matches the header at a wrong offset
either, at both line lengths, which ``make link-header-check`` shows by trying
every start and offset of pair 3. The search reports a header once it has
seen word 6, which delays every EAV alike and leaves the distances unchanged.

The distance between two EAVs found in a row, counted in local pixel clocks,
falls in one of four classes.

.. table:: EAV distance

   ======================  =========================================
   Distance (clocks)       Class
   ======================  =========================================
   2,194 to 2,206          2,200
   2,634 to 2,646          2,640
   1,024 to 2,999 besides  Other
   Below 1,024, or 3,000   Ignored, as a missed or false EAV
   and above
   ======================  =========================================

The length is decided after four distances in a row of the same class (five
EAVs), and a distance of another class starts the count again. With the link
in the other frequency class, 2,200 link clocks last 2,197.8 or 2,202.2 local
clocks, and the pull range of the VCXO moves that by less than 0.3 clocks, so
the tolerance of 6 clocks holds. The measurement starts again when the clock
pair is absent, when the receiver declares the link lost, when the rate select
changes and at every retry.

Decision
~~~~~~~~

The receiver decides as soon as the length is decided and a window has given
a class. Genlock stays on holdover until then, and on an unsupported rate.

* A supported rate equal to the rate select starts the pull-in and the
  training.
* A supported rate that differs from the rate select changes
  ``vcxo_rate_select`` and the raster's line length. Both measurements then
  start again at the new rate select and the receiver decides once more.
* An unsupported rate sets STATUS bit 11 and leaves the rate select, the
  raster and the VCXO steering as they are. The outputs run on the local
  raster at the last supported rate, and link locked (STATUS bit 0) stays low.
  The decision is taken again with new measurements 4 ms (297,000 pixel
  clocks) after it was made, for as long as the clock pair stays qualified.

STATUS bit 11 is cleared by a supported decision and when the clock pair is
absent. If no decision is reached within 4 ms of the start of the measurement,
as with dead data pairs behind a running clock pair, the receiver sets
``training_failed`` (STATUS bit 4) and measures again. Bit 11 stays clear and
the rate select is kept, so a clock pair that returns long before its data
cannot move the outputs.

A decision takes one window (0.88 ms) and five lines (0.18 ms at 59.94), which
run side by side. A change of rate select adds one more window and five lines.

Holdover and loss
-----------------

The receiver declares the clock lost when a window of 64 pixel clocks holds
fewer than 60 or more than 68 rising edges, which takes less than 2 us. It
declares the data lost after three lines in a row with a bad EAV, line
number, SAV or line check, when genlock loses phase lock, or when the
follower's range or jump rule trips while verifying or locked. On either loss,
genlock holds its integral and drops the proportional term, so the steering
word keeps its last filtered value, and the raster runs on at the held
frequency. The loop, its integral and the steering output are reset only at
power-on.

The line check counts because a fault can spare the timing words. A slip of
data pair 2 by one bit, for example, damages every active word but leaves the
timing words of the vertical blanking lines whole, because their bits 23:16
and those of the words before them are zero. Without the line check, whether
such a slip ends the lock would depend on the picture. The check word of a
line covers the active words of the line before, so a slip ends the lock at
the end of the third line after the one in which it happened.

Faults on one data pair
~~~~~~~~~~~~~~~~~~~~~~~

A data pair whose bits arrive a whole bit late or early, because the mixer's
serializer slipped, fails the timing words or the line check, and the
receiver declares the data lost within three lines. Genlock holds over, and
the receiver trains again. The sweep finds the pair's eye a bit (67 taps)
lower or higher in its DELAYF, where the training bytes are whole again. That
eye is cut by an end of the delay line or centred more than half a bit from
the in-step centre, so every attempt fails by the rule in "Data pair
training". STATUS bit 4 is set after each failed attempt, and the attempt is
retried every 4 ms as given in "Lock time". Once the pair is back in its
place, the next attempt locks.

A data pair that breaks while the clock pair runs on has no eye at all. The
fault ends the lock in the same way, and every sweep then finds no eye on that
pair. The header search still decides the rate, because it accepts a pair one
bit off or stuck at zero. Once the pair is whole again, the next attempt
locks, within about 9.3 ms of its return (12.5 ms with the wander at its
worst phase), as "Lock time" derives.

Data pair training
~~~~~~~~~~~~~~~~~~

The word is framed by the clock pair, whose edge genlock holds at tap 97. A
data pair in step with the clock pair changes its bits at that edge, so its
eye is centred half a bit (33 taps) lower, at tap 64, and a pair with a skew
of s against the clock pair is centred at 64 - s / 25 ps.

The sweep is taken relative to the follower's average, so that the error no
longer widens the eye that the sweep sees. Step k (0 to 63) measures relative
tap 2k, and the data pair's DELAYF is set to 2k minus the average. The
approach to step 0, each step and the park take one line each: the move is
made outside the training burst, and the burst of the next line is counted.

The line position by which every step finds its burst comes from the header
search. It is taken once during the settling time, after the move to the
in-step centre, and then runs on without resynchronizing until parking ends,
because words read off the eye during the sweep often pass for an EAV. If
no header is found in the settling time, the attempt fails at its end. A
false header, which a pair sampled at the edge of its eye can give, would
misplace every step of that attempt. Each step would then count words other
than the burst, which fail unless they happen to hold 250 good transitions of
the training pattern, so no pair shows an accepted eye, and the attempt fails
and is retried 4 ms after its sweep started. Verification takes the line
again from every EAV and needs four good lines, so an attempt that still
parks from a misplaced line cannot lock. No test plants a false header in
the settling time.
A step whose tap would leave 0 to 127 is held at 0 or 127, is not measured
and is marked unmeasured. Verification starts once every pair has reached
its parked tap minus the average, and the follower then keeps it there under
the rules of "Data tap follower". The parked tap and the taps of the rule
below are relative taps. The receiver accepts a pair only when both
of the following hold, and otherwise fails the attempt as it does for a pair
without an eye:

* The longest passing run neither starts at step 0 (tap 0) nor ends at step
  63 (tap 126), and neither step beside it was left unmeasured. A run that
  reaches an end of the delay line or an unmeasured step hides that edge of
  the eye, so its centre is not known.
* The parked tap lies from tap 30 to tap 97 (``CLOCK_TAP - TAPS_PER_BIT`` to
  ``CLOCK_TAP``), which is within half a bit of tap 64. A pair further away
  cannot be told from a slipped serializer.

A clean eye can be a whole bit wide, and it must then end inside the measured
steps on both sides. Centred at 64 - s / 25 ps with 33.5 taps on either side,
it has 30.5 taps below it and 28.5 taps above it at an error of zero. During
a sweep at the tolerance the average reaches 22.1 taps either way: the
wander's 14.9, the follower's 3 taps of dither and the 4.2 taps left of the
pull-in transient after the settling time. That leaves 8.4 taps for a pair
that arrives late and 6.4 taps for one that arrives early, so the usable skew
between the clock pair and any data pair is -0.16 to +0.16 ns at the
tolerance.

A link at its nominal frequency without wander leaves only the pull-in
transient and the dither. Phase lock admits a transient while it stays
within 24 taps less the tracker's dither of 6 taps and its step of one tap,
so at most 17 taps, and the settling time of 1.5 ms leaves 17 x
exp(-1.5 / 0.73) = 2.2 taps of it. The average then reaches 2.2 + 3 = 5.2
taps during the sweep, which leaves 25.3 taps for a late pair and 23.3 taps
for an early one. Such a link trains at the first attempt from -0.58 to
+0.58 ns. This replaces the -0.70 to +0.70 ns of release 1.1, whose data
taps did not follow the error. A pair at 0.70 ns has the far edge of its eye
half a tap inside the last step, so an average of -1 or -2 taps near the end
of the sweep holds that step at tap 127 or leaves it unmeasured.

A clean eye between the first-attempt range and half a bit (0.84 ns) trains
only when the average is small at the steps that find its far edge.
Otherwise the run reaches an end of the sweep or an unmeasured step, the
attempt fails by the rule above, STATUS bit 4 is set, LINK_TRAINING 15:0
counts it, and the attempt is retried 4 ms after its sweep started, as
"Lock time" gives. Each retry adds 4 ms, so the lock can come after the
relock budget. A pair between the stated range at the tolerance and 0.84 ns
behaves in the same way with the wander on. A narrower eye can train up to
half a bit either way, and no eye trains beyond that.

These skew limits hold when the in-step centre lies at relative tap 64. The
window of parked taps (30 to 97) is fixed, so anything that delays the clock
pair's edge against the data, such as intersymbol interference on the clock
pair, moves the in-step centre and shifts the limits with it. In the link unit
bench the budget's interference delays every rising edge of the clock pair by
about 5 taps, the in-step centre lies near tap 69, and a pair at +0.90 ns
parks at tap 32 and trains.

Pull range
~~~~~~~~~~

The VCXO pulls +-50 ppm about its own centre over the steering range, and the
input tolerance needs +-33 ppm of it (the mixer's 10 ppm, the VCXO centre's 20
ppm and 3 ppm of wander), as the steering budget in :doc:`../interface`
derives. A link anywhere inside the pull locks as it would at the centre,
with the steering word further from 32,768 (about 655 steps a ppm).

A link beyond the pull cannot be followed. The integral saturates at the
values that alone give the steering limits (-32,768 and +32,767 steps about
the centre of 32,768), and the sum of the integral and the proportional term
is clamped to the steering range. The integral keeps integrating until it
reaches its own limit, so a large error near a limit never freezes it short
of the limit, and it never winds up beyond the steering range. Beyond the
pull the steering word stops at its limit, GENLOCK reads 65,535 for a fast
link and 0 for a slow one while the loop pulls, and on holdover it reads the
same, because the integral alone is at the limit. The clock pair's edge
keeps moving through the word, and genlock never reports phase lock. A
pull-in that has not reached phase lock 5 ms after it started therefore
counts as a failed training attempt. STATUS
bit 4 is set, genlock holds over at the limit while the rate is decided
again, and the next pull-in starts about 1 ms later, as given in "Lock time".
The outputs keep their raster at the limit of the pull. Link locked stays
low, and bit 11 stays clear because the rate is supported. When the link
comes back inside the pull, the next attempt starts from the limit with no
stored excess and locks within the relock budget of "Lock time", without any
action from the host.

Program delay
-------------

The raster starts output line L exactly 256 - 13 - (pixel path latency) pixel
clocks after the receiver delivers the EAV of input line L. The constant 13
(``LINK_LATENCY``) is the latency of ``link_rx`` and ``link_tx`` together with
gearboxes of one SCLK each, as the unit testbench models them. At the pins the
delay is then 256 whole pixel clocks plus a fixed fraction, which the I/O
cells set together with the clock pair's 97 taps that the edge aligned to
bit 0 has passed through. The fraction is the same after every lock, and the
top-level testbench measures the whole delay as 256.68 pixel clocks at 59.94
fields (run record "Re-phase at a line start and the counts in a pixel
reset"). The top level must add the
latencies of the real IDDRX2F and ODDRX2F cells beyond one SCLK to
``LINK_LATENCY``.

A re-phase moves the raster to the input's line and position when the link
locks again. The raster pulses ``restart`` and holds ``restart_hold`` until the
first field start (line 1 or 564) at least 40 lines later, and the scheduler
and pixel path restart their players there.

The clean transmitters take their words through an eight-word FIFO on the
right SCLK, which starts reading at a level of two words. The program transmitter delays its words by three pixel clocks to match
the FIFO's mean latency, so the clean outputs stay within one pixel clock of
the program at every phase of the right SCLK.

Ports
-----

.. table:: Genlock ports

   ======================  =====  ==================================================
   Port                    Dir    Meaning
   ======================  =====  ==================================================
   ``power_on_reset``      in     The only reset of the loop
   ``pull_enable``         in     From ``link_rx``: the link is qualified and at the
                                  local rate
   ``track_valid``,        in     Edge tracker output
   ``track_bit[2:0]``,
   ``clock_tap[6:0]``
   ``link_qualified``,     in     Rate measurement
   ``link_rate``,
   ``link_rate_valid``
   ``vcxo_steer``          out    Sigma-delta bit to the RC filter
   ``rate_select``         out    1 for 59.94, to the VCXO and the raster
   ``phase_locked``        out    Error within 24 taps for 0.22 ms, dropped at 30
   ``holdover``            out    Integral held
   ``steering[15:0]``      out    Steering word, for status
   ======================  =====  ==================================================

.. table:: Receiver status (``rx_status``)

   ===  ===============================
   Bit  Meaning
   ===  ===============================
   0    Clock pair present
   1    Clock qualified (2 ms)
   2    Measured link rate, 1 for 59.94
   3    Genlock phase locked
   4    Sweeping or parking the delays
   5    Verifying the timing words
   6    Locked
   7    Last training attempt failed
   ===  ===============================

The receiver also pulses ``crc_error``, ``parity_error`` and ``timing_error``
while locked, one clock for each bad line check, word parity and line, and
holds ``rate_unsupported`` (STATUS bit 11) as given in "Link rate". Parity is
checked in the EAV, the line number, the line check, the SAV and the active
words, and not in the training burst or the filler. The six link counts that
these events feed are given in "Link counts" in :doc:`registers`.

Assumed figures
---------------

The following figures are assumed and not yet checked against hardware or the
vendor's data: a DELAYF step of 25 ps, DIRECTION low to add delay, a DELAYF that
takes one step per MOVE pulse held for two pixel clocks, a VCXO pull of +-50
ppm over the steering range, and an RC filter of 16 us. If the tap is not 25
ps, change ``TAPS_PER_BIT`` in ``link_rx`` and ``genlock`` to the number of
taps in 1,684 ps. The usable skew in "Data pair training" and the thresholds
in "Lock and loss thresholds" hold at 25 ps a tap. The follower's dither
residual of 3 taps is measured in the link unit bench against its own model
of the eye, not on hardware, and a DELAYF is assumed
to damage at most the words in the delay line while a step is made.

Verification
------------

``make link-test`` builds a Verilator testbench of ``link_rx``, ``genlock``,
``raster`` and both kinds of ``link_tx``, with a 40-clock delay in place of the
pixel path. A C++ model serializes the mixer's link bit by bit with skews of
+120, -210, +330 and -60 ps on the data pairs and 25 ps of sampling jitter,
models the DELAYF taps, the VCXO with its RC filter, and a right SCLK at its
own phase, and rebuilds and checks both transmitters' words. For the tests of
the input tolerance the model also carries the eye closure of the receiver
budget (300 ps of transmitter jitter on every pair, the clock pair included,
250 ps of intersymbol interference, the sampler's 250 ps window and 100 ps of
ECLK jitter). DELAYF drift and uneven taps are not modelled. The CI tests run
in ``make link-test`` and the others in ``make link-test-full``.

Release 1.2
~~~~~~~~~~~

The figures below come from the run record "Link unit bench at the input
tolerance", seed 1, with the receiver of commit f9cbb4b and the bench of
commit 62e5457. The CI targets were run again on commit 8983cb4, where ``make
link-test`` gave 17 passed and 1 failed (``usable_skew``). The figures of the
earlier tests that changed come from the run record "Data tap follower and
link counts" (commit f9cbb4b), and the lock times of ``beyond_pull`` from the
run record "Genlock return from a steering limit" (commit a517c3c). The failed
tests have not been run again against the figures that this guide now derives.
The limit of 2 taps for the line average is the bench's, and this guide now
gives 3 taps. The bench now takes the 380 clocks of the 40-tap step (commit
ea1c50d), and ``phase_step_5994`` and ``phase_step_50`` passed with it on
commit 05c6b3e.

.. table:: Unit tests of the input tolerance, release 1.2

   ========================================  ===========================================================
   Test                                      Result
   ========================================  ===========================================================
   link_counts                               Passed in CI on commit 8983cb4
   counts_slip_and_stops                     A slip of data pair 2 counts exactly 3 line checks and one
                                             loss. The clock pair stopped at eight places in a line
                                             (every 275 words) counts one loss and nothing else each
                                             time. Passed (test commit 62e5457)
   tolerance_quick                           Mixer at +10 ppm, VCXO centre at -20 ppm, 3 ppm of wander
                                             at 3 ms: every word exact over 2 x 667,589 words, no loss,
                                             counts zero, line averages within 1.68 taps of the true
                                             mean. Passed. The planted follower sign is caught (two
                                             losses, 3,226 wrong words)
   eye_without_wander                        The eye closure of the receiver budget without wander:
                                             passed on every receiver compared
   tolerance_5994_3ms                        Four corners, 8 runs exact over 5,340,660 words. Over the
                                             corner tests the line average departs 1.76 to 2.77 taps
                                             from the true mean, and a departure over the bench's limit
                                             of 2 taps fails the test. Over this test, tolerance_50_3ms
                                             and usable_skew_5994, 4 of 32 locks need a second attempt,
                                             all within 12.03 ms, for a cause not traced, which also
                                             fails the test
   tolerance_50_3ms                          8 runs exact over 5,346,000 words. The same limits of the
                                             line average and of the first attempt apply
   tolerance_5994_30ms, tolerance_50_30ms    16 runs exact over 35,622,196 words. The same limit of the
                                             line average applies, and tolerance_5994_30ms failed on it
                                             (153 s)
   usable_skew_5994                          Pairs at -0.18 and +0.18 ns, 8 returns at phases of the
                                             wander: 7 of 8 train at the first attempt, all within 8.22
                                             ms. A pair at +0.90 ns trains and locks at the first
                                             attempt. Failed
   usable_skew_50                            A pair at +0.90 ns trains and locks at the first attempt.
                                             Failed
   beyond_wander_5994, beyond_wander_50      6 ppm of wander at 3 ms: passed
   phase_step_5994, phase_step_50            Steps of 6, 12 and 24 taps as stated. The 40-tap step at
                                             word 300 drops phase lock 364 clocks after the step at
                                             59.94 and 374 at 50, and at word 1200 after 356 and 358.
                                             Failed against the test's first limit of 360 clocks,
                                             passed against the 380 derived above (05c6b3e)
   exact_ratio                               A link at 50 against a VCXO at exactly 59.94: one of six
                                             starts locks only after 34.14 ms, because the exact ratio
                                             repeats the phase of every EAV against the local word. Half
                                             a ppm off, every start locks. Failed
   locked_hop_5994, locked_hop_50            8 ppm of wander drives the locked error past 30 taps: lock
                                             dropped at -30 taps at both rates, no hop. Passed
   steering_limit_5994, steering_limit_50    Returns from both steering limits, with and without wander:
                                             each relocks at its first attempt, 5.68 to 6.96 ms after
                                             the return. Passed
   ========================================  ===========================================================

.. table:: Earlier unit tests whose figures changed in release 1.2

   ========================================  ===========================================================
   Test                                      Result
   ========================================  ===========================================================
   lock_and_words                            Lock 7.15 ms after power-on
   unsupported_from_5994                     Lock at 50 13.19 ms after the mixer changes to 50
   usable_skew                               Pairs at -0.70 and +0.70 ns, outside the first-attempt
                                             range of "Data pair training": the first attempt fails and
                                             the lock comes 12.31 ms after power-on. Failed against the
                                             test's limit of 12 ms
   beyond_pull                               The error moves 0 taps across every hop, 29 hops at each
                                             end. Lock 5.34 and 5.52 ms after the return (commit
                                             a517c3c)
   wander_return                             Six returns lock 5.55 to 6.67 ms after the return
   ========================================  ===========================================================


The counts at the register bus (reads after a clear, a memory reset between a
clear's write and its arrival, STATUS bit 12) belong to the top-level
testbench and were not run in this bench. The tests of the test plan in
:doc:`../specification` at the top level have not been run.

Release 1.1
~~~~~~~~~~~

The results below are those of the receiver of release 1.1, before the data
tap follower, the new thresholds and the link counts, with the bench's
sampling jitter of 25 ps alone. They
come from the run on seed 1 at commit 2e866ea, those of the two imitation
tests from commit 8faa8e8, that of ``beyond_pull`` from commit a24b3bf, where
every other test gave the same figures, that of ``wander_return`` from the
receiver of commit 84ebb18, and those of ``pair_slip`` and ``usable_skew``
from commit 9dd819b, where every other test gave the same figures again.

.. table:: Unit test results of release 1.1

   ================================  ===========================================================
   Test                              Result
   ================================  ===========================================================
   lock_and_words                    Lock 6.70 ms after power-on, 57,200 words equal to the
                                     source, delay 256 clocks + 2,423 ps, clean lag 2.5 ns
   line_errors                       One flipped bit gives one parity and one line check error,
                                     two flipped bits one line check error, lock kept
   loss_and_return                   Loss seen after 0.24 us with no dead word marked valid,
                                     steering held for 20 ms, raster
                                     unbroken, relock and re-phase 5.76 ms after the return,
                                     players resume at line 563, delay unchanged (+2,425 ps)
   clock_before_data                 Clock pair alone: no rate decided, training failed after
                                     6.01 ms, rate select kept, genlock on holdover. One dead
                                     pair: training fails, genlock follows the clock. Lock
                                     2.67 ms after the pair returns
   rate_change                       59.94 to 50 and back, rate select after 2.0 ms, relock
                                     7.08 ms and 6.91 ms after each change (two fields are
                                     40.0 and 33.4 ms), delay unchanged
   unsupported_from_5994             60.00 fields after a lock at 59.94: unsupported after
                                     2.0 ms, kept over 20 ms of retries, rate select, raster
                                     and steering unchanged, outputs unbroken at 2,200
                                     clocks a line, no lock. Lock at 50 9.14 ms after the
                                     mixer changes to 50
   unsupported_from_50               The same after a lock at 50 (same frequency class),
                                     outputs at 2,640 clocks a line, relock at 50 12.02 ms
                                     after the return
   imitated_eav_every_line           Active words that read as an EAV and a line number word
                                     one bit early, at column 1,000 of every active line. The
                                     link returns at line 40 after a pull, at three phases a
                                     third of a bit apart. Rate decided as supported on
                                     qualifying (2.00 ms after the return), relock 5.70 to
                                     5.91 ms at 59.94 and 5.76 to 6.08 ms at 50 (limit 12.03
                                     ms), no unsupported rate
   imitated_eav_every_fourth_line    The same words in every fourth active line, one phase:
                                     rate decided on qualifying, relock 5.70 ms at 59.94 and
                                     6.08 ms at 50
   same_bit_any_phase                Six starts across the word and VCXO offsets of -18 to
                                     +15 ppm, every lock at bit 0 and tap 96 to 97, delay
                                     spread 11 ps, clean lag 0.9 to 6.1 ns
   pair_slip                         Pair 2 one bit late with every timing word whole: lock
                                     lost 4.0 lines after the slip on the line check alone,
                                     3 failed attempts in 12 ms with the slip in place, relock
                                     5.06 ms after the pair came back (tap 50), words equal
                                     to the source
   usable_skew                       Pairs 0 and 1 at -700 ps and pairs 2 and 3 at +700 ps:
                                     lock 6.14 ms at taps 92 and 38, every word exact, and
                                     the same with 400 ps of jitter on the data pairs. No
                                     lock and 4 failed attempts in 20 ms each for pair 3 a bit
                                     early (run up to tap 126), pair 2 a bit late (run from
                                     tap 0), and with 400 ps of jitter pair 1 at -1,000 ps
                                     (tap 103) and pair 2 at +1,000 ps (tap 23)
   beyond_pull                       Link at -56 and +56 ppm for 12 ms each: training failed
                                     6.01 ms after the move, 3 pull-in attempts in 12 ms,
                                     steering at the limit, no lock. Back at the centre:
                                     lock 5.93 and 6.05 ms after the return, held for 10 ms
   wander_return                     The mixer's clock wandering 3 ppm either way in a sine
                                     of 3 ms, six returns from -56 ppm to the centre at
                                     different phases of the wander: locks 5.49 to 7.24 ms
                                     after each return, each held for 10 ms with every word
                                     exact. A wander of 9 ppm never locks
   checker_catches_errors            A planted line check fault in the output checker is
                                     reported
   ================================  ===========================================================

Not covered by these tests: the real gearbox cells and their latency, the
ALIGNWD phase procedure, a DELAYF whose tap differs from 25 ps, resets of the
pixel or SCLK domains alone, and the interaction with the scheduler and pixel
path at a restart. The top-level testbench is the place for them. Foreign
clock classes (neither rate) and lengths other than 2,200 and 2,640 were not
run.

The header search has two limits that no test covers. If pair 3 slips by one
bit between words 5 and 6 of a header, which the 1,000 ppm between the
frequency classes causes about once in 125 words, the imitating words can pass
for that one line, and the count of four distances starts again. If the
sampling point of pair 3 stays within the jitter of a bit edge, the
training bytes can be read wrongly in every line, and no rate is decided while
it stays there. The receiver then retries every 4 ms as with dead data pairs.
