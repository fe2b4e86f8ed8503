C++ model and host encoder
==========================

The C++ model is the bit-exact reference for the row codec, the clip layout,
the keyer layers, the filters and the link framing. Its encoder is the one that
the host runs to load clips, and the RTL testbenches compare the card against
it. The model is a static library (``libclipmodel.a``) with the header
``model/clipstore_model.hpp``, a test clip generator (``libclipgen.a``, sources
in ``tests/cases/``), and five command-line tools. Everything builds with
``g++`` in C++17 into ``build/model/``. A source, header or flag change
rebuilds the library, because the build compares a hash of its inputs rather
than their dates.

Building and testing
--------------------

.. table:: Make targets

   ==========================  ====================================================  =====
   Target                      What it does                                          In CI
   ==========================  ====================================================  =====
   ``make model-cpp``          Builds the libraries, the tools and the unit tests    no
   ``make model-cpp-test``     Runs the unit tests, a tool round trip, a vector      yes
                               check and every planted fault
   ``make model-cpp-vectors``  Writes eight rows of every clip type and lane         no
                               into ``build/model/vectors/``
   ``make model-cpp-full``     Runs the tests without planted faults, then every     no
                               full-size clip round trip and the compression report
   ==========================  ====================================================  =====

``make model-cpp-test`` runs ``model/tests/run_tests.py``. It prints each test
as it finishes and closes with a line of the form ``N passed, N failed``, and it
exits non-zero on any failure. A check that can't run (a missing tool, a crash,
a time-out or a missing tally) counts as a failure. The unit tests alone take
about 3 s, and the whole target about 30 s on 15 cores, most of it in building
the planted faults.

Row codec
---------

``encode_row`` turns the 1,920 samples of one lane row into the words stored in
memory, header first, and ``decode_row`` rebuilds them and checks the header
against the lane's row number, parity, component and index length. You pass
the decoded previous row, or a null pointer for the first row of a field.
``code_samples`` and ``decode_samples`` work on the bit stream alone, and
``code_samples`` can also return a trace of every sample's prediction,
context, Rice parameter, mapped residual and code length.

The sizes below follow from the format. The model checks the accumulator
bound on every update, and ``codec_accumulator_bound`` drives one context to
exactly 32,735.

.. table:: Codec sizes

   ==================  ============  ========================================================
   Figure              Value         Derivation
   ==================  ============  ========================================================
   Longest code        22 bits       Escape of 12 zeros and 10 bits
   Shortest coded row  22 words      1,920 one-bit codes fill 20 words, plus header and pad
   Longest coded row   200 words     A row of 202 coded words is stored raw
   Accumulator A       32,735        8 + 31 x 1,023 = 31,721 before the first halving, then
                                     at most 16,367 + 16 x 1,023 before each later one
   Count N             32            Reset to 16 in the update that reaches 32
   ==================  ============  ========================================================

The decoder in the model is stricter than the lane needs to be. It refuses a
nonzero bit after the last code, a nonzero padding word in a raw row and a raw
row whose length is not 202, so that an encoder fault can't hide in bits that
the lane ignores.

Decode-lane vectors
~~~~~~~~~~~~~~~~~~~

``codec_vectors`` writes the rows of one lane of one field for the decode-lane
testbench::

   build/model/codec_vectors --type text --lane chroma --field 1 --rows 8 --out DIR

The rows are the first rows of the field, so a short field is a prefix of a
full one. The ``.hex`` files can be read with ``$readmemh``.

.. table:: Files written by ``codec_vectors``

   ===============  ==============  ====================================================
   File             Line width      Contents
   ===============  ==============  ====================================================
   ``rows.hex``     24 hex digits   Memory words of every row, header first, bit 95 on
                                    the left
   ``buffer.hex``   27 hex digits   The same words as prefetch buffer words, with the
                                    row-start flag and index length in bits 107:96
   ``index.hex``    8 hex digits    One lane entry per row, its address counted in even
                                    words from the start of ``rows.hex``
   ``samples.hex``  3 hex digits    Decoded samples, 1,920 per row
   ``fifo.hex``     5 hex digits    Output FIFO entries with the first-of-row and
                                    first-of-field flags
   ``trace.txt``    text            Per sample of coded rows: value, prediction,
                                    context, Rice parameter, mapped residual, code
                                    length (only with ``--trace``)
   ``summary.txt``  text            Clip type, seed, lane, parity, rows, words, raw
                                    rows and escapes
   ===============  ==============  ====================================================

Host encoder
------------

``clipenc`` encodes a clip and places it in a memory image with its
descriptor, field entries and row indexes. ``clipdec`` reads an image back the
way a player does, checking every descriptor, index entry and row header, and
writes the decoded fields. ``clipgen`` writes a test clip. All three exchange
fields as field plane files, which hold, for each field in turn, the luma,
chroma and key planes as 16-bit little-endian samples in raster order.

::

   build/model/clipgen --type keyshapes --fields 8 --out clip.planes
   build/model/clipenc --input clip.planes --base 0x200000 --out clip.hex
   build/model/clipdec --image clip.hex --base 0x200000 --out back.planes
   cmp clip.planes back.planes

.. table:: ``clipenc`` options

   ===========================  ========================================================
   Option                       Meaning
   ===========================  ========================================================
   ``--out FILE``               Image to write, as ``$readmemh`` text with ``@address``
                                lines when the name ends in ``.hex`` and as binary runs
                                otherwise
   ``--base ADDR``              Even word address of the clip descriptor (default 0)
   ``--top``                    Place the clip as high in memory as the placement allows
   ``--placement P``            ``banked`` (default) or ``packed``
   ``--input FILE``             Field plane file to encode
   ``--first-parity P``         Parity of the first field in ``--input`` (default 0),
                                after which the fields alternate
   ``--generate TYPE``          Encode a generated clip instead, with ``--seed`` and
                                ``--fields``
   ``--rows N``                 Rows per field, 540 unless short simulation fields are
                                wanted
   ``--append IMAGE``           Start from an existing image, so that several clips share
                                one image. A clip that overlaps a written word is refused
   ``--packets FILE``           Also write the bridge packets that load the whole image,
                                one 16-bit word a line. A resynchronization packet is
                                followed by memory writes of up to 256 words in address
                                order
   ===========================  ========================================================

The binary image starts with the eight bytes ``CLIPIMG1`` and a 32-bit count of
runs. Each run is a 32-bit word address, a 32-bit word count and then three
32-bit values per word (channels A, B and C), all little-endian.

The same packets are available to a testbench from ``memory_write_packets``,
with ``register_write_packet`` and ``resync_packet`` for the rest of the
stream.

Layout
~~~~~~

The descriptor and the field entries sit at the base, padded to an even
number of words. Each field then takes its row index, padded to an even length
when a short field has an odd number of rows, and its rows in fetch order
(luma, chroma and key of row 0, then row 1 and so on).

With ``banked`` placement, every allocation goes to the bank after the one
before it, and a row never crosses a 1,024-word page. Consecutive fetches of
one player therefore fall in different banks and no row needs a second
activate. The price is the unused end of each page. A raw field takes about
332,700 words instead of 327,780, so the memory holds 100 raw fields (1.67 s at 59.94)
instead of the 102 that ``packed`` placement fits. ``packed`` placement puts
everything back to back, with page crossings and bank repeats.

``--top`` places a ``packed`` clip so that its last row ends on the last word
of memory. A ``banked`` clip is moved up by whole four-page steps so that its
bank pattern is kept, and ends within 4,096 words of the top.

Test clips
----------

The generator is seeded and computes any row of any field on its own, so that
fields are made on the fly and no clip is committed. Field f has parity
f mod 2 and shows frame lines 2r + f mod 2. A short field takes the top rows
of the frame.

.. table:: Clip types

   =============  ======  ===========================================================
   Type           Fields  Content
   =============  ======  ===========================================================
   ``noise``      8       Uniform 10-bit noise in fill and key, stored raw in every row
   ``bars``       8       75% colour bars, luma and chroma ramps, key ramps and steps
   ``zoneplate``  8       Moving circular zone plate up to the Nyquist limit, soft
                          round key
   ``keyshapes``  8       Five moving soft-edged ellipses in fill and key over a
                          gradient
   ``text``       8       Crawling glyph rows with anti-aliased edges over a
                          translucent key band
   ``still``      2       One frame of layered value noise with grain and a soft
                          rounded-rectangle key
   ``keygreen``   8       Two figures of skin tones and a shirt, one with soft and
                          one with hard edges, drifting hairlines of one and two
                          pixels and a band of grain, on a BT.709 green backing
                          (Cb 167, Cr 105) with uneven light and chroma grain. The
                          key is the subject's matte
   ``keyskin``    8       The same subject on a backing of Cb 450, Cr 590, close to
                          its skin tones
   =============  ======  ===========================================================

The subject of the keyed clips is laid out across the width and spans every
line, so a short field of four rows still crosses its edges, hairlines and
skin. Their backings are the key colours that the tests set.

Compression
~~~~~~~~~~~

``clip_report`` encodes every clip type, decodes every field from the image
and compares it with the generator, and writes its table to
``build/model/compression.txt``. The figures below come from
``make model-cpp-full``, which runs it, on the model at commit
a1fd7ef, seed 1. The raw size of a row is 202 words, the ratio is raw words
over stored words, and escapes are counted in coded rows only. Every field of
every clip round-tripped exactly through a banked memory image. The last set
places four noise clips of two fields (seeds 101 to 104) in one image, as
the four players would play them, and every one of their rows is raw. The
report took 8.6 s on 15 cores, and the whole target 22 s. The rows of the
keyed clips come from ``clip_report`` run alone at commit b54f341, seed 1,
which gave every other row unchanged and round-tripped every field exactly.

.. table:: Compression per lane (run ``make model-cpp-full``, seed 1)

   ==========  ======  ======  ============  =====  ========  =======
   Clip        Fields  Lane    Stored words  Ratio  Raw rows  Escapes
   ==========  ======  ======  ============  =====  ========  =======
   noise       8       luma    872,640       1.00   100%      0
   noise       8       chroma  872,640       1.00   100%      0
   noise       8       key     872,640       1.00   100%      0
   bars        8       luma    95,296        9.16   0%        104
   bars        8       chroma  95,504        9.14   0%        176
   bars        8       key     95,264        9.16   0%        64
   zoneplate   8       luma    849,484       1.03   80.1%     6,452
   zoneplate   8       chroma  762,646       1.14   0%        35,122
   zoneplate   8       key     117,216       7.44   0%        3,560
   keyshapes   8       luma    121,886       7.16   0%        857
   keyshapes   8       chroma  116,694       7.48   0%        693
   keyshapes   8       key     125,380       6.96   0%        6,946
   text        8       luma    199,602       4.37   0%        41,964
   text        8       chroma  141,492       6.17   0%        30,040
   text        8       key     202,078       4.32   0%        41,991
   still       2       luma    88,148        2.47   0%        2
   still       2       chroma  30,042        7.26   0%        4
   still       2       key     24,362        8.95   0%        166
   keygreen    8       luma    197,006       4.43   0%        67,671
   keygreen    8       chroma  387,240       2.25   0%        62,924
   keygreen    8       key     198,204       4.40   0%        60,500
   keyskin     8       luma    197,006       4.43   0%        67,671
   keyskin     8       chroma  370,466       2.36   0%        50,444
   keyskin     8       key     198,204       4.40   0%        60,500
   noise x4    8       each    872,640       1.00   100%      0
   ==========  ======  ======  ============  =====  ========  =======

The smallest coded row is 22 words (a flat row), so 9.18 is the highest ratio
that any clip can reach.

Pixel path model
----------------

The pixel path model follows the keyer arithmetic of the specification line
by line. ``compose_program`` takes the background line, a flag for a lost link
and the four players' lines, and returns the program line in 4:2:2 with its
key. ``clean_output`` gives a clean output line. The steps are also available
on their own.

Each layer's key enters the clip stage through ``layer_key``. With the stored
source it is the player's key lane. With the chroma source it is the distance
of each co-sited Cb, Cr pair from the layer's key colour, given to both pixels
of the pair, and zero on both unless the pixel path took both samples. A
``PlayerLine`` can stop in mid-line (``taken``), as after an underrun, and
``taken_samples`` gives its samples as the layer and the clean outputs receive
them, black with key zero from that pixel on. The key colour of
``LayerSettings`` resets to Cb 167, Cr 105, and the source to the stored key.

.. table:: Pixel path functions

   ==============================  ============================================================
   Function                        Result
   ==============================  ============================================================
   ``interpolate_chroma``          Co-sited 4:4:4 Cb and Cr from 4:2:2 chroma
   ``program_filter``              4:2:2 chroma from 4:4:4 with the (1, 2, 1) filter
   ``key_gain``, ``key_alpha``     Gained and clipped key, and alpha with opacity
   ``mix_sample``, ``mix_key``     One mixed fill sample and key sample
   ``chroma_distance``             Distance of a Cb, Cr pair from the key colour, 0 to 1,534
   ``layer_key``                   Key of every pixel of a player line that enters the clip
   ``taken_samples``               A player's samples, black where they were not taken
   ``keyer_layer``                 One layer over the line below, in place
   ``compose_program``             Background, four layers and the program filter
   ``clean_output``                A player's fill and key, or black with key zero
   ==============================  ============================================================

Link framing
~~~~~~~~~~~~

``LinkFramer`` builds whole lines of link words (EAV, line number, line check,
training, filler, SAV and active words) and carries the line check from one
line to the next. ``LinkChecker`` takes a link stream word by word, locks on
the first EAV, checks every word of the layout, the parity of every word that
has one, the line sequence and the line check, and returns each line's active
words. Both take the rate (2,200 or 2,640 clocks per line) and the number of
active lines per field, which is 540 unless short simulation fields are used.

Use in a testbench
~~~~~~~~~~~~~~~~~~

``ProgramModel`` gives the expected program and clean output words of a
Verilator testbench. You push every input link word into it, and whenever an
input line is complete it queues the T words of the matching output line for
all three outputs. Players are supplied by a callback that fills a player's
line for a raster line and returns false when the player is keyed out.
``settings`` holds the register values (clip, gain and opacity of each layer,
and the two clean sources) and applies to every line built after it changes.

.. code-block:: c++

   #include "clipstore_model.hpp"
   using namespace clipstore;

   ProgramModel model(Rate::fields5994, [&](int player, int line, Line422& samples) {
       int row, parity;
       if (!active_row(line, row, parity, ACTIVE_LINES) || !playing(player, parity))
           return false;
       copy_row(player, row, samples);
       return true;
   }, ACTIVE_LINES);
   LinkScoreboard program;

   // every pixel clock
   model.push_input(input_word);
   program.actual(program_word_at_pins);
   OutputWords expected;
   while (model.pop(expected))
       program.expect(expected.program);

The model queues output line L only after input line L has ended, while the
card sends it 256 clocks after the input EAV, so expected words arrive later
than the design's. ``LinkScoreboard`` holds both streams, aligns them at the
first expected EAV and line number, and compares them in order under each
word's mask. The line check of the first output line is masked, because the
model never saw the line before it. The program delay itself is a timing
figure that the testbench measures at the pins. Link with
``-Lbuild/model -lclipmodel -lclipgen`` and add ``-Imodel -Itests/cases`` to
the include path. The headers also compile as C++20.

Player sequencing
~~~~~~~~~~~~~~~~~

``FieldSequencer`` decides which clip field a player shows in each raster
field under the parity rules of the field boundary. A cue waits for field 0's
parity, a loop that would put field 0 on the wrong parity shows field N-2 once
more, a still alternates the two fields of its frame, and a stop keys the
player out. A cue alone plays the clip once and keys the player out after the
last field. A command is latched and takes effect at the next boundary, and
commands before one boundary combine as in the scheduler.

A play or loop that reaches a player that shows a still, was stopped or has
ended its play continues with the field after the one last shown (field 0 under
a loop after the last field). A clip that was cued but stopped before its
field 0 went on air has shown no field, and continues with field 0. When that
field's parity does not fit the next raster field, the player stays keyed out
for one field and shows it at the boundary after. Field N-2 is repeated only when field N-1 was on air in the
raster field before. A play after the end of a play leaves the player keyed
out. ``FieldSequencer::state`` gives the STATE register that goes with this,
the mode in bits 2:0 and the field last on air in bits 31:16.
``ClipPlayers`` runs four sequencers over clips in a memory image, decodes
each field that it needs, and serves as the stream model's player source. Set
``ProgramModel::line_hook`` to its ``raster_line`` so that it sees the field
boundaries at lines 1 and ``ACTIVE_LINES`` + 24. Because commands apply at the
model's next boundary, you issue each one at the raster line where the card
receives it, and keep clear of the 64 memory clocks before a boundary in
which the card may take either boundary.

.. code-block:: c++

   ClipPlayers players(image, ACTIVE_LINES);
   players.command(0, PlayerCommand::cue, clip_base);
   ProgramModel model(Rate::fields50, [&](int player, int line, Line422& samples) {
       return players.line(player, line, samples);
   }, ACTIVE_LINES);
   model.line_hook = [&](int line) { players.raster_line(line); };

Link loss and re-phase
~~~~~~~~~~~~~~~~~~~~~~

When the testbench pulls the input link, you call ``lose_input`` with the
number of words that the source runs ahead of its pins, the longest time the
card may take to declare the loss and the reach of the chroma filters. The
model finishes the input line in progress over black from the torn word on,
opens the program's active words across that window and the next line check,
and forgets the input, so that it relocks at the next EAV without an error.
It returns the number of words at the end of the line before that the window
also covers, which you open in the program's scoreboard with
``LinkScoreboard::open_last``. While the link is away, ``holdover_line``
queues the next line of the output raster over black with key zero, each once
the card has started it, and the players go on with their fields.

When the link locks, the program's scoreboard leaves the active words open
(``unknown_active``) up to the raster's first line check. If that check is in
step, the harness queues the holdover lines up to it, marks the point with
``expect_cut(Cut::in_step)`` and follows the input from the EAV of the next
line, with nothing cut. Otherwise the card re-phases, and the harness treats
it as after a pixel-domain reset (below). When the re-phase is a jump, it
calls ``ClipPlayers::rephase``, so every player is keyed out, a playing player
resumes with the field after the one that it abandoned, and no player shows a
field before the first field start at least 40 lines after the re-phase line,
under the parity rule. A re-phase that keeps the line number or moves the
raster on to the next line is no jump for the scheduler. The harness then
leaves the players alone and keys every player out from the re-phase line to
the next first active line of a field, as the pixel path does.

The model does not know when the card declares the loss, locks or re-phases,
so the testbench takes each moment from the card. An open word counts as
compared, and ``LinkScoreboard::unknown`` counts it apart. A line check that
follows open active words is taken from the words sent (``sent_check``).

A pixel-domain reset is followed word for word. The testbench tells the
harness the raster line that the reset cut and, at the re-phase, the line that
the raster leaves and the line that it jumps to. The harness lets the model
finish the cut line from the input, calls ``ClipPlayers::rephase`` and
``ProgramModel::free_run``, and builds the free-running lines from line 1 over
black with key zero, each once the card has started it. At the re-phase it
builds the free-running lines up to the one that was cut, calls
``ClipPlayers::rephase`` again and follows the input from the EAV of the new
line, replaying the words of that line that the mixer has already sent.

Each ``LinkScoreboard`` is told where a segment of expected lines ends
(``expect_cut``). The first word that differs before that point is the cut, and
the rest of the expected segment is dropped. After a reset cut the design must
send the training word 0x55555555 once for every pixel clock that the reset
spans, counting the clock in which it ends, then one training word 0x33333333
and the 27-word line of the restarted transmitter (EAV and line number of
line 1, line check 0xFFFF, training words 0 to 23). The testbench counts the
clocks and gives the number to the harness (``model_pixel_reset_length``),
which hands it to each scoreboard (``LinkScoreboard::reset_training``). The
program must send exactly that many, and each clean output may differ by one
word. After a re-phase cut the
next line follows at once. The reset cuts the output line at the transmitters,
which run 27 pixel clocks behind the raster, so the harness places the cut
after that output line as soon as it is built and takes back any line built
after it. When the link locks while the raster runs free, the harness calls
``LinkScoreboard::unknown_active`` on the program's scoreboard: the active
words up to the re-phase are left open, a control word in an active position
is taken as the cut, and the line checks are taken from the words sent. The
clean outputs do not carry the background, so their words stay specified.
The scoreboard gives the first line check of the new segment from the words
sent before the cut: 0xFFFF after a reset, and after a re-phase the check of
the active words of the cut line that were sent, or of the whole line before
it when the cut came ahead of the first active word.

Decisions on open points
------------------------

The specification leaves the points below open. The model implements them as
written here.

* The line check register shifts left, takes bits 29:0 of each active word
  bit 0 first, starts at 0xFFFF and has no final inversion. Bit 15 of the
  register is bit 15 of the line check word. The first line after a reset
  carries 0xFFFF, the value for no words, and a checker does not check the
  first line that it sees.
* Training words are the pattern alone. Bits 30 and 31 follow the pattern,
  so a training word may have even parity, and parity is not checked on them.
* Bits of a control word that the line layout does not name are zero.
* A keyed-out player feeds its layer and both clean outputs with black
  (luma 64, chroma 512) and key zero. A lost link gives the same black with
  key zero as the background.
* An arithmetic right shift rounds toward minus infinity, so
  ``mix_sample(940, 64, 512)`` is 502.
* The gain G is a 16-bit unsigned value and the clip C a 10-bit value. The
  opacity O is an 11-bit value, and values above 1024 act as 1024.
* In the chroma lane, the context term x[n-4] is the same component two pairs
  back, because the lag is counted in samples.
* After a re-phase, a player that was playing resumes with the field after the
  abandoned one, wrapping to field 0 after the last field, and waits for a
  boundary of that field's parity. A still or a cue keeps its state and is
  held off in the same way.
* A one-field clip shows its field on its own parity and is keyed out on the
  other. A clip whose fields do not alternate in parity is refused by the
  sequencer as soon as a field would land on the wrong parity.
* A clip's fields all have the same number of rows, and the descriptor's rows
  per field may be 1 to 540 so that short simulation fields use the same
  layout.

Unit tests
----------

Every test prints its name, its number of checks and its time. Each one is
seen to fail on a bad input. A fault is planted in a copy of the sources
(``model/tests/mutants.txt``), the copy is built, and every test named in
that row must fail when it is run alone. ``make model-cpp-test`` does this
for every row on every run, so a test that stops catching its fault fails CI.
The rows were chosen by hand, one or more for each test, and are not drawn by
a script from a list of operators.

.. table:: Unit tests and the faults that they catch

   =====================================  ====================================================  ========================
   Test                                   What it checks                                        Fault that makes it fail
   =====================================  ====================================================  ========================
   ``codec_state_lag_directed``           Hand-worked codes of six samples, whose Rice          ``lag3``, ``lag5``
                                          parameters differ with a lag of 3 or 5
   ``codec_context_lag_directed``         Context from x[n-4] and from the previous row         ``context_order``
   ``codec_prediction_directed``          Median predictor branches and the row start           ``left_edge``
   ``codec_escape_directed``              Escape bits, the longest normal code (q = 11)         ``escape13``
                                          and a wrapped residual
   ``codec_accumulator_bound``            One context driven to the accumulator bound           ``accumulator_bound``
   ``codec_header_directed``              Header bits of a known row                            ``header_parity``
   ``codec_raw_row_directed``             Raw sample bits across channel and word edges         ``raw_bits``
   ``codec_first_row_zero_previous``      First row predicted from zeros                        ``first_row_previous``
   ``codec_raw_limit``                    A 200-word coded row stays coded, a 202-word one      ``raw_limit``
                                          is stored raw
   ``codec_raw_choice``                   Raw or coded choice over zone plate rows              ``raw_limit``
   ``codec_rejects_bad_rows``             Wrong length, row, parity, component, marker,         ``trailing_bits``
                                          flipped data bits, trailing bits
   ``codec_random_rows``                  300 random rows reaching every context and Rice       ``residual_wrap``
                                          parameter, escapes and raw rows
   ``codec_round_trip_*``                 Six rows of each field, each lane, every clip type    ``unmap_sign``,
                                                                                                ``raw_read``
   ``clip_entry_formats_directed``        Lane entry, field entry and descriptor words          ``index_top_bit``
   ``clip_index_at_top_of_memory``        A clip whose last row ends on word 2^25 - 1           ``index_top_bit``
   ``clip_banked_placement``              No bank repeats or page crossings                     ``bank_rotation``
   ``clip_noise_stored_raw``              Every noise row is raw                                ``noise_six_bits``
   ``clip_image_files``                   Hex and binary images load back exactly               ``binary_image``
   ``clip_reader_rejects_bad_layouts``    Swapped or odd index entries, bad descriptor,         ``header_row_check``
                                          unwritten memory
   ``clip_short_fields``                  Five-row fields and their padded index                ``odd_index``
   ``clip_host_packets``                  Packet split at 256 words, address and channel order  ``packet_count``
   ``keyer_arithmetic_directed``          Gain, clip, alpha, mix and key values                 ``mix_truncate``,
                                                                                                ``alpha_round``,
                                                                                                ``opacity_saturation``
   ``keyer_layers_directed``              Layer order, keyed-out player, lost link              ``layer_order``
   ``chroma_defaults``                    Reset source and key colour (0x006900A7)              ``chroma_default_colour``
   ``chroma_distance_directed``           On and next to the key colour, black and magenta      ``chroma_twos_complement``,
                                          over green, the corners of the CbCr plane             ``chroma_quarter``
   ``chroma_distance_whole_plane``        Every Cb, Cr pair against seven key colours,          ``chroma_twos_complement``,
                                          checked with an 11-bit form of the formula            ``chroma_quarter``
   ``chroma_key_pairs``                   Pixels 2k and 2k+1 share the distance of their pair,  ``chroma_pair_order``,
                                          stored source passes the key lane                     ``chroma_source_select``
   ``chroma_valid_gate``                  Keyed-out black fill over green, samples that stop    ``chroma_ungated``,
                                          in mid-line, a keyed-out player with chroma keys      ``chroma_program_gate``,
                                                                                                ``chroma_wrap``,
                                                                                                ``chroma_half_pair``,
                                                                                                ``chroma_default_colour``
   ``chroma_clip_stage``                  The distance whole in the clip subtraction, both      ``chroma_wrap``
                                          clamps, magenta opaque and green clear
   ``chroma_sources_mixed``               Stored and chroma keys on alternate layers against    ``chroma_pair_order``,
                                          the layers one by one, clean outputs' stored key      ``chroma_source_select``
   ``chroma_keyed_clips``                 Backing, edge, hairline and skin pixels of both       ``chroma_clip_backing``
                                          keyed clips, and the same clip from the same seed
   ``chroma_underrun_in_pair``            Samples that stop on pixel 2k+1 give both pixels      ``chroma_half_pair``
                                          key zero
   ``filter_interpolation_edges``         Taps, clipping and repeated ends                      ``interpolation_wrap``
   ``filter_program_edges``               (1, 2, 1) filter at both ends                         ``filter_edge``
   ``link_words_directed``                Control words, parity and CRC values                  ``crc_polynomial``,
                                                                                                ``crc_bit_order``,
                                                                                                ``even_parity``
   ``link_line_layout``                   Word positions at both rates                          ``training_order``
   ``link_checker_catches_errors``        Parity, line check, training and sequence errors      ``checker_crc``
   ``program_model_stream``               Stream model against the line arithmetic, and the     ``program_background``
                                          scoreboard with a flipped bit
   ``link_short_raster``                  Raster of four active lines                           ``short_frame``
   ``player_cue_waits_for_parity``        Cue on either parity, clips starting on either        ``cue_parity``
                                          parity
   ``player_odd_loop_repeats``            Field N-2 repeated in an odd loop, one-field clip     ``loop_repeat``
   ``player_still_and_stop``              Still frame alternation, stop at the boundary         ``still_parity``
   ``player_play_ends_and_continues``     A cue alone keys out after the last field, a play     ``play_end``
                                          after the end stays out, loops after the end of
                                          clips of 2, 3 and 4 fields on either parity
   ``player_after_still_and_stop``        Play and loop after a still on either field of its    ``continue_field``
                                          frame, after a stop, and after a still and a stop
   ``player_after_stop_before_field_0``   Play and loop after a stop that came while a cued     ``none_shown``
                                          field 0 waited for its parity, started on either
                                          parity, and a clip that starts on parity 1
   ``player_clips_through_stream_model``  Two players from one image through the stream         ``boundary_line``
                                          model, checked against generated fields
   ``player_rephase_resumes``             Abandoned field, held boundary, resume on parity      ``resume_field``
   ``program_holdover_and_rephase``       Holdover over black, 40-line hold after a             ``rephase_hold``,
                                          re-phase, masked first line check                     ``holdover_background``,
                                                                                                ``check_mask_once``
   ``scoreboard_follows_cuts``            Reset cut with training and the 27-word line, then    ``cut_crc_first``
                                          a re-phase cut and its line check; a missing
                                          training word and a whole-line check are caught
   =====================================  ====================================================  ========================

The expected values of the directed tests were worked by hand or with a
separate short script. The exceptions are the two rows of
``codec_raw_limit``, which were found by a search with the model, because
that test checks the rule at the limit rather than the coded length. The fault
``noise_nine_bits`` is listed as equivalent, because nine-bit noise still
codes above 202 words and is stored raw. It stays in the table and is reported
on every run without being counted. ``noise_six_bits`` was drawn in its place.
``cut_check`` is equivalent too, because it clears the scoreboard's line check
register one word earlier, at the SAV, which the register never takes in, and
``cut_crc_first`` was added in its place.

A second decoder, ``model/tests/reference_decoder.py``, is written in Python
from the specification alone and shares no code with the model. The runner
writes twelve rows of field 1 of every clip type and lane with
``codec_vectors`` and decodes them again with it, which in the current run
covers 48 raw rows and 490 escapes. The same check is run once more with a
lag of 3 planted in the Python decoder, and must fail.

Besides the unit tests, the runner encodes a two-field text clip with
``clipenc`` at the top of memory and at a base inside a page, decodes both
images with ``clipdec`` and compares them with the input. It appends a second
clip to one image and checks that an overlapping one is refused. It also
flips one bit in a hex image, which must be refused or change the decoded
clip, checks the line counts of a vector set, and builds a small program
against the header and both libraries in C++20, as a Verilator testbench
would.

What was not run
----------------

* The model has not been compared with the decode-lane, keyer or link RTL in
  this document. Those comparisons belong to the RTL testbenches.
* The full-size report covers 42 fields of seed 1. Other seeds and longer
  clips were not run.
* ``ProgramModel`` does not time the loss of the input link or the re-phase.
  The testbench tells it both, and its expected words around them are only as
  good as that timing. The holdover and re-phase after a link pull are not
  followed word for word at the top level, only those of a pixel-domain reset.
* A pixel reset in the first few pixel clocks of a field's first line can be
  seen by the model as after that line's boundary while the scheduler missed
  the line. The top-level testbench resets in mid-field, away from that race.
