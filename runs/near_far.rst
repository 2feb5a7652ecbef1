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

The interface specification gives this table (section Acquisition, Levels between
simultaneous ONUs). The levels are far below those of the fitted preambles: a preamble
three channels from a burst 24 dB louder in the same frames is detected in 24 of 240
trials, and five apart in 4. With symbol offsets 1 to 7 drawn in turn (``--offsets 1-7``)
no level is served at any distance, because a burst alone already misses at offsets 1 and
7 from 6 dB down. Not run: shaped symbols, other thresholds than the reset value, larger
frequency offsets, and the RTL on these settings (the model is bit-exact with it on the
bench's runs).

Not run: shaped (root-raised-cosine) symbols, which would spread less; other
thresholds than the reset value.
