Near-far detection
==================

At ``TAPS`` = 3 a quarter-amplitude preamble on channel 7 was not detected when a
full-amplitude burst on channel 12 fell in the same frames, so ``silent_levels`` had been
given 30 frames between the two. This record finds the cause and the level difference
that detection serves. The figures below come from the reference model driven by the
bench's stimulus generator, at commit 19d405d (before) and 70b917d (after), with noise
of deviation 1 LSB on the 8-bit input.

What reaches channel 7's bin
----------------------------

The filter and the FFT were measured apart from the stimulus. A steady tone at channel
12's centre leaves nothing in bin 7 at either ``TAPS``, and the prototype's response from
two channels away is at most −71.7 dB at ``TAPS`` = 3 and −68.0 dB at 4. The filter's
stopband is therefore not the cause, and ``TAPS`` = 4 would not remove it.

.. list-table::
   :header-rows: 1

   * - Figure (bin power, dB)
     - TAPS 3, before
     - TAPS 4, before
     - TAPS 3, after
   * - Bin 7 from the quarter-amplitude preamble alone
     - 4.3
     - 36.0
     - 36.0
   * - Bin 7 from noise alone
     - 23.9
     - 24.0
     - 23.9
   * - Bin 7 from channel 12's data symbols
     - 29.5
     - 29.8
     - 29.5
   * - Bin 12 from channel 12's data symbols
     - 47.8
     - 47.9
     - 47.8
   * - Detection ratio 16 M / max(E, 64) on channel 7, both in the same frames
     - 8.1 (M 67, E 133)
     - 14.7
     - 14.6

The quiet preamble reached its bin 31.7 dB too weak at ``TAPS`` = 3. The generator aims
each preamble symbol at output frame f + 4, which is the peak for ``TAPS`` = 4. At 3 a
symbol peaks in frame f + 3, so the channel gain was taken one frame off its peak (2.86
against 27.43) and every synthesized preamble was scaled down by that ratio and then
rounded to the 8-bit input, where most of it was lost. Because each product is scaled
by its own bit length, the 4-bit products of channel 7 followed whatever dominated the
bin, which was noise and channel 12's leakage. The energy term stays near 130 whatever
the level, so the metric alone fell, from 82 to 67, and the ratio dropped below the
threshold of 10. The design is bit-exact with the model in both cases, so the fault was
in the stimulus.

Fix
---

The generator now aims preamble symbols at frame f + ``TAPS``, and a detection's frame is
expected at S + ``TAPS`` + 16. All twelve runs were regenerated and pass on the RTL
(sign-off run signoff-bench, ``--only design,bench``). The near-far case has its own run,
``near_far``, with the levels and timing that failed (channel 7 at a quarter of channel
12's amplitude, in the same frames) and a second pair in which channel 0's quarter-level
preamble lies under the data symbols of channel 5. The loud bursts are synthesized apart
from the quiet ones, because the least-squares fit of the preambles would otherwise
cancel their leakage into the quiet bins. Sign-off allows twelve runs, so ``dr7_apply``
and ``dr8_lead`` now share the run ``dr7_dr8``, with both resets between them.

Levels served
-------------

``tests/near_far_levels.py`` (run near-far-1, commit 70b917d, six noise draws a setting)
gives the smallest detection ratio of a quiet preamble on channel 7 beside a
full-amplitude burst. A star marks a miss.

.. code-block:: text

   distance  loud preamble             0 dB       6 dB      12 dB      18 dB      24 dB
          1  same frames             5.8*       5.3*       8.7*      10.1       10.5
          1  30 frames ahead         7.2*       5.6*       6.8*       6.6*       7.3*
          2  same frames            13.7       12.0        9.1*       6.7*       5.7*
          2  30 frames ahead        12.3        9.4*       6.9*       5.9*       4.3*
          3  same frames            15.0       14.7       14.4       14.1       12.9
          3  30 frames ahead        13.2       11.7        6.7*       5.6*       5.5*
          4  same frames            15.0       14.8       14.6       13.8       12.6
          4  30 frames ahead        14.2       13.1       10.6        7.1*       5.2*
          5  same frames            15.0       14.8       14.6       14.1       12.3
          5  30 frames ahead        14.2       13.2       11.2        6.4*       6.8*
          8  same frames            15.0       14.7       14.5       13.6       12.3
          8  30 frames ahead        15.1       14.2       12.2       10.1        6.0*

With the loud burst's data under the quiet preamble, what limits detection is the
spread of its rectangular symbols, which falls off with distance. The margin at the
served levels is small (10.6 at four channels and 12 dB), and only six draws were run for
each setting.

These preambles are fitted into each channel's bin by least squares, which is not the
waveform that an ONU sends, so the table above does not hold for an ONU and the
specification no longer gives it.

Rectangular symbols
-------------------

``build/src/tests/near_far_levels.py --waveform rectangular`` (run levels-2, the script with
``patches/bench.patch`` applied) sends both bursts as
an ONU sends them: rectangular QPSK symbols of eight samples, random carrier phase, a
frequency offset drawn within 0.002 turn a symbol, the quiet burst on channel 7 with its
symbols changing 3, 4 or 5 samples after the frame boundary in turn, the loud one at
amplitude 80 LSB with its timing drawn from the same range, and noise of 1 LSB. Each
setting has 240 trials. It was run twice, with ``--seed 1`` and ``--seed 2`` (about 90 s
each on four processes). Of seed 1, for a setting, the trials detected in frame S + 19,
those detected earlier after the plus sign, and the smallest ratio 16 M / max(E, 64) in
frame S + 19:

.. code-block:: text

   distance  loud preamble              0 dB              12 dB              24 dB
          0  no loud burst    239/240+1 (12.7)*  239/240+1 (12.7)*  238/240+2 (12.3)*
          1  same frames        0/240+18( 2.1)*  183/240+0 ( 9.0)*  240/240+0 (11.4)
          3  same frames      240/240+0 (10.0)    0/240+5 ( 2.8)*   24/240+3 ( 5.0)*
          5  same frames      238/240+2 (11.1)*  56/240+5 ( 7.0)*    4/240+4 ( 3.3)*
          8  30 frames ahead  238/240+2 (12.5)*  240/240+0 (10.4)    2/240+3 ( 0.4)*

Noise alone makes about one preamble in 100 qualify before its own frame (the first row),
so no setting has every trial detected in its frame, and the table of levels served is
taken by the smallest level difference at which frame S + 19 fails to qualify in some
trial. The lower of the two seeds at each point (seed 2 was 3 dB lower at five channels in
the same frames and four channels under data, 3 dB higher at two and six channels under
data):

.. code-block:: text

   loud preamble            1       2       3       4       5       6       7       8
   same frames           none    3 dB    0 dB    9 dB    3 dB   12 dB    6 dB   12 dB
   30 frames ahead       none    0 dB    3 dB    6 dB    6 dB    9 dB    9 dB   12 dB

The interface specification gave this table (section Acquisition, Levels between
simultaneous ONUs) until run levels-3 below, which replaced it. The levels are far below those of the fitted preambles: a preamble
three channels from a burst 24 dB louder in the same frames is detected in 24 of 240
trials, and five apart in 4. With symbol offsets 1 to 7 drawn in turn (``--offsets 1-7``)
no level is served at any distance, because a burst alone already misses at offsets 1 and
7 from 6 dB down. Not run: shaped symbols, other thresholds than the reset value, larger
frequency offsets, and the RTL on these settings (the model is bit-exact with it on the
bench's runs).

Not run: shaped (root-raised-cosine) symbols, which would spread less; other
thresholds than the reset value.

Both sides
----------

Run levels-2 put the louder burst only above channel 7 (channel 7 + distance) and took
240 trials a seed, and its table sat on the edge of what detection gives: at three
channels apart in the same frames its smallest ratio was 10.0, the threshold. Run
levels-3 measures both sides. The script's rectangular mode (commit e532d71, in
``patches/bench.patch``) puts the louder burst 1 to 8 channels above and 1 to 7 below
(eight apart is channel 15 either way), at the levels 0 to 30 dB in steps of 3 dB, with
the conditions of levels-2 otherwise. Each setting counts the trials detected in frame
S + 19, those detected earlier, those missed (not detected by S + 19) and those in which
frame S + 19 does not qualify. Run levels-3 is ``THREADS=14
build/src/tests/near_far_levels.py --waveform rectangular --trials 4800 --seed 1,2``,
which adds the trials of both seeds: 9,600 on each side at each level (23 min 46 s on
14 processes). The trials of a seed are drawn from (seed, trial) alone, so seed 1's
first 240 are levels-2's.

Missed trials of 9,600, above / below channel 7, at the levels that decide the table:

.. code-block:: text

   distance  loud preamble      0 dB        3 dB        6 dB        9 dB       12 dB
          2  same frames       0 / 0       1 / 169   760 / 2337
          3  same frames      20 / 2     720 / 268
          4  same frames       0 / 0       0 / 0       0 / 0       1 / 10    135 / 498
          5  same frames       0 / 0       0 / 0     122 / 34
          6  same frames       0 / 0       0 / 0       0 / 0       0 / 0       7 / 23
          7  same frames       0 / 0       0 / 0       0 / 0    1379 / 1307
          8  same frames       0           0           0           0           1
          2  30 frames ahead   0 / 0      54 / 33
          3  30 frames ahead   0 / 0       0 / 0     127 / 104
          4  30 frames ahead   0 / 0       0 / 0       0 / 0      14 / 8     536 / 497
          5  30 frames ahead   0 / 0       0 / 0       1 / 0      68 / 56
          6  30 frames ahead   0 / 0       0 / 0       0 / 0       0 / 0      23 / 14
          7  30 frames ahead   0 / 0       0 / 0       0 / 0       3 / 3     430 / 431
          8  30 frames ahead   0           0           0           0           5

At one channel apart every level misses in most trials. With no louder burst, 31 and 33
of 9,600 trials were detected early (0 and 3 dB) and none was missed; at the levels of
the table at most 70 of 9,600 were detected early (seven apart below, under data, 0 dB).
An ad-hoc probe of three settings (no louder burst; seven below under data at 0 dB;
five above in the same frames at 3 dB), on the same trials and not kept, found those early
detections in frames S + 8 to S + 12.

The end of its output, by side (each title wrapped here before "at it"):

.. code-block:: text

   level difference served, no miss: every trial detected in frame S + 19 or earlier and frame S + 19 qualifying in every trial,
     at it and every smaller one, with the loud burst on the side given
   side           loud preamble            1       2       3       4       5       6       7       8
   above          same frames           none    0 dB    none    6 dB    3 dB    9 dB    6 dB    9 dB
   below          same frames           none    0 dB    none    6 dB    3 dB    9 dB    6 dB    9 dB
   either side    same frames           none    0 dB    none    6 dB    3 dB    9 dB    6 dB    9 dB
   above          30 frames ahead       none    0 dB    3 dB    6 dB    3 dB    9 dB    6 dB    9 dB
   below          30 frames ahead       none    0 dB    3 dB    6 dB    6 dB    9 dB    6 dB    9 dB
   either side    30 frames ahead       none    0 dB    3 dB    6 dB    3 dB    9 dB    6 dB    9 dB
   level difference served, 99 in 100: misses few enough that an exact binomial test rejects a miss rate of 1 in 100 or more at 5%,
     at it and every smaller one, with the loud burst on the side given
   side           loud preamble            1       2       3       4       5       6       7       8
   above          same frames           none    3 dB    0 dB    9 dB    3 dB   12 dB    6 dB   12 dB
   below          same frames           none    0 dB    0 dB    9 dB    6 dB   12 dB    6 dB   12 dB
   either side    same frames           none    0 dB    0 dB    9 dB    3 dB   12 dB    6 dB   12 dB
   above          30 frames ahead       none    3 dB    3 dB    9 dB    9 dB   12 dB    9 dB   12 dB
   below          30 frames ahead       none    3 dB    3 dB    9 dB    9 dB   12 dB    9 dB   12 dB
   either side    30 frames ahead       none    3 dB    3 dB    9 dB    9 dB   12 dB    9 dB   12 dB

The specification's table (section Acquisition, Levels between simultaneous ONUs) now
gives two rows for each case, both for either side:

.. code-block:: text

   loud preamble                 1       2       3       4       5       6       7       8
   same frames, no miss       none    0 dB    none    6 dB    3 dB    9 dB    6 dB    9 dB
   same frames, 99 in 100     none    0 dB    0 dB    9 dB    3 dB   12 dB    6 dB   12 dB
   under data, no miss        none    0 dB    3 dB    6 dB    3 dB    9 dB    6 dB    9 dB
   under data, 99 in 100      none    3 dB    3 dB    9 dB    9 dB   12 dB    9 dB   12 dB

"No miss" is the largest level at which, and at every smaller one, no trial on either
side was missed and frame S + 19 qualified in every trial; with none missed in 9,600 a
miss rate of 1 in 3,200 or more would leave none with probability below 5% (the rule of
three). "99 in 100" is the largest level at which, and at every smaller one, each side
missed at most 79 of 9,600, the largest count for which an exact binomial test rejects
a miss rate of 1 in 100 or more at 5%. The script prints both. Two earlier runs of
the same settings, one seed each (commit e22c1f2, 4,800 trials, seven processes each
side by side, 25 min), gave no-miss levels up to 3 dB apart at a few points (seed 1:
9 dB at eight apart in the same frames; seed 2: 12 dB there), so "no miss" lies within
one step of where misses begin. "99 in 100" is one step above it at nine points, equal
at four, and two steps above at five apart under data.

Below channel 7 the louder burst costs more at two and four apart in the same frames
(169 and 10 misses against 1 and 1), above it at three apart (20 against 2) and at
five apart (122 against 34). Not run: thresholds other than the reset value, offsets
outside 3 to 5, shaped symbols, levels between the 3 dB steps, and the RTL on these
settings.
