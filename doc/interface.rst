Limpkin-CHN interface specification
===================================

Limpkin-CHN takes complex IF samples from the receiver front end at two samples per
cycle, splits them into sixteen subcarrier channels, finds each granted ONU burst by
its preamble, corrects its carrier phase and frequency, and passes the samples to the
subcarrier equalizer. This page gives everything that is visible at the ports and
registers, to the bit and to the cycle, so that you can verify the block from it.

All arithmetic is two's complement. Where a value is rounded, the rounding is
convergent (round half to even) and is written ``rne(v, s)``, meaning ``v / 2^s``
rounded to the nearest integer with ties to even. ``sat(v, w)`` clamps ``v`` to a
``w``-bit signed range. A right shift of a signed value is arithmetic (floor). A
complex sample is written (I, Q). Where it is packed into a word, I is in the low half.

Ports
-----

Every port is registered next to its pin with no logic in between, so each input is
sampled at a rising edge of its clock and each output changes just after one. The one
exception is ``report_ready``, which reaches the report port's registers and the report
queue's read pointer and count through logic in the cycle in which it is sampled.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - 1
     -
     - compute clock, 888.9 ps
   * - ``rst_n``
     - 1
     - async
     - compute reset, active low
   * - ``reg_clk``
     - 1
     -
     - register port clock, 5 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - 1
     - async
     - register port reset, active low
   * - ``fe_valid``
     - 1
     - ``clk``
     - both samples of this cycle are valid
   * - ``fe_i0``, ``fe_q0``
     - 8, 8
     - ``clk``
     - first sample of the cycle (the earlier one)
   * - ``fe_i1``, ``fe_q1``
     - 8, 8
     - ``clk``
     - second sample of the cycle
   * - ``eqL_valid``
     - 1
     - ``clk``
     - lane L (0 to 3) carries a burst sample
   * - ``eqL_i``, ``eqL_q``
     - 12, 12
     - ``clk``
     - corrected sample
   * - ``eqL_chan``
     - 4
     - ``clk``
     - channel of the sample
   * - ``eqL_start``
     - 1
     - ``clk``
     - first sample of a burst
   * - ``eqL_onu``
     - 8
     - ``clk``
     - ONU ID of the burst
   * - ``grant_valid``, ``grant_ready``, ``grant_data``
     - 1, 1, 64
     - ``clk``
     - burst grants from the MAC
   * - ``report_valid``, ``report_ready``, ``report_data``
     - 1, 1, 64
     - ``clk``
     - burst reports to the MAC
   * - ``reg_req``, ``reg_we``
     - 1, 1
     - ``reg_clk``
     - register request and write enable
   * - ``reg_addr``, ``reg_wdata``
     - 16, 32
     - ``reg_clk``
     - register address (word address) and write data
   * - ``reg_ack``, ``reg_rdata``
     - 1, 32
     - ``reg_clk``
     - acknowledge and read data
   * - ``scan_en``
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - 17, 17
     - both
     - chains 0 to 15 on ``clk``, chain 16 on ``reg_clk``

Both links use valid and ready in the usual way: a word moves at a rising edge where
both are high. Once ``report_valid`` is high, it stays high and ``report_data`` stays
unchanged until the word moves, and ``report_ready`` may wait for ``report_valid``. The
block accepts no grant and offers no report while ``rst_n`` is asserted.

Cycle numbering and latency
---------------------------

Call edge 1 the first rising edge of ``clk`` at which ``rst_n`` is sampled high after
a reset. The reset reaches the logic four edges later, so input cycle 0 is the pair of
samples on the ``fe_`` pins at edge 5, and input cycle t is sampled at edge 5 + t.
Samples from before input cycle 0 count as invalid.

In input cycle t, ``fe_i0``/``fe_q0`` is sample x[2t] and ``fe_i1``/``fe_q1`` is
x[2t+1]. Frame m is input cycles 4m to 4m+3, which carry x[8m] to x[8m+7]. The frame
number m is the block's timebase (32 bits, modulo 2^32).

The latency is exactly 320 cycles: the output of input cycle t is in the output
registers right after edge 5 + t + 320. Output cycle k (0 to 3) of frame m therefore
shows, on lane L, slot 4L+k of frame m. A frame leaves every four cycles, without
stall.

If ``fe_valid`` is low, both samples of that cycle enter as zero and are invalid. A
frame is valid only if every sample in its filter window (section `Filter`_) is valid.
Outputs of an invalid frame show ``eqL_valid`` low.

Filter
------

The filter is a 2x oversampled polyphase filterbank of 16 branches with ``TAPS`` taps
each, and ``TAPS`` = 3 in this design. Its prototype h[n], n = 0 to 16·TAPS−1, holds
12-bit signed coefficients: h[n] is 2047·v[n] / max\|v\| rounded half away from zero,
where v[n] = sinc((n − (16·TAPS − 1)/2) / 8), with sinc x = sin(πx)/(πx), under a Kaiser
window of length 16·TAPS and beta 7. No branch's sum of magnitudes then exceeds 4095.
``model/coefficients.py`` generates them and commits them to
``rtl/pfb_coefficients.svh``.

For branch p (0 to 15) of frame m, with I and Q taken separately::

   acc = sum over t = 0 .. TAPS-1 of h[16t + p] * x[8m + 7 - p - 16t]
   u[m][p] = rne(acc, 5)                                   16-bit signed

The window of frame m is x[8m + 8 − 16·TAPS] to x[8m + 7].

FFT and phase correction
------------------------

The FFT is a 16-point radix-4 transform in two stages. Because the window slides by
half the number of branches, odd frames need a phase correction of (−1)^k on bin k.
The block applies it at the FFT input: on odd frames (m odd) the FFT takes
v[p] = u[m][(p + 8) mod 16], on even frames v[p] = u[m][p].

With n = n1 + 4·n2 and k = k1 + 4·k2 (each 0 to 3)::

   B[n1][k1]   = sum over n2 of v[n1 + 4 n2] * (-j)^(n2 k1)          exact
   s1[n1][k1]  = rne(B[n1][k1] * W[n1 k1], 16)                         16-bit signed
   C[k1][k2]   = sum over n1 of s1[n1][k1] * (-j)^(n1 k2)             exact
   X[k1 + 4 k2] = rne(C[k1][k2], 2)                                    16-bit signed

The twiddle W[e] for e = 0 to 9 has I = round(16384·cos(2πe/16)) and
Q = round(−16384·sin(2πe/16)), with halves rounded away from zero, and the complex
product is exact. Multiplying (a, b) by (−j)^e gives (a, b), (b, −a), (−a, −b) or
(−b, a) for e mod 4 = 0, 1, 2, 3. Channel c is bin X[c]. The coefficient generator
checks that no stage can overflow 16 bits.

Slots and the permutation table
-------------------------------

A slot is an acquisition and tracking context, 4L+s for lane L and position s. The
active permutation table maps each slot to a channel, one to one, and after reset it
maps slot i to channel i. Lane L carries in cycle s of every frame the sample of the
channel that the table gives for slot 4L+s. Outputs carry the channel in ``eqL_chan``.

The table is changed through registers (section `Permutation apply`_).

Acquisition
-----------

Each slot looks for the preamble of the burst that a grant announces. Let y[n] be the
slot's sample of frame n.

An ONU sends its preamble and data as rectangular QPSK symbols of eight samples, one a
frame. Detection serves symbols that change 1 to 7 samples after a frame boundary, best 4
(the levels below hold for 3 to 5). A preamble whose symbols change at the boundary is
not detected. At the served timing, a preamble whose first symbol is in frame S is
detected in frame S + TAPS + 16 (S + 19), and its first tracked sample is in frame
S + TAPS.

Differential product and quantization
   Each sample is first scaled to 8 bits by its own size: with a = max(\|yI\|, \|yQ\|),
   b the bit length of a (0 for a = 0) and s = max(0, b − 7), w[n] = (yI >> s,
   yQ >> s). The product d[n] = w[n]·conj(w[n−1]) is exact (17 bits). Let a =
   max(\|dI\|, \|dQ\|) and b its bit length. With s = max(0, b − 3), qI = dI >> s and
   qQ = dQ >> s, both in −8 to 7. Scaling I and Q together keeps the angle at every
   signal level, so weak and strong ONUs are detected alike.

Preamble
   17 QPSK symbols P[0] to P[16], P[0] = 1 + j, P[i+1] = P[i]·j^e[i], with
   e = 3, 0, 1, 1, 2, 2, 1, 3, 2, 2, 1, 1, 0, 3, 1, 3. The differential pattern is
   r[i] = j^e[i]. It was chosen for low correlation with every partial overlap of
   itself, so that a window holding only part of the preamble stays below the
   threshold.

Correlation, metric and energy
   C[n] = sum over i = 0..15 of q[n−15+i]·(−j)^e[i]. M[n] = \|CI\| + \|CQ\|
   (0 to 256). E[n] = sum over the same 16 terms of \|qI\| + \|qQ\|. The floor of 64
   on E in the threshold test keeps a window that holds only a few preamble terms after
   silence from qualifying.

Search window
   For a grant with start frame S on the slot's channel, the slot is armed in frames
   S+8 to S+24. When the window opens, any earlier candidate is cleared.

Threshold and peak
   Frame n qualifies if the slot is armed, M[n] ≥ 1, 16·M[n] ≥ T·max(E[n], 64) with T
   from the THRESHOLD register, and M[n] is greater than the candidate held (if any). A
   qualifying frame becomes the candidate. If the four frames after the candidate bring
   no qualifying frame, the peak is confirmed four frames after it (up to S+28), and its
   frame is the detection frame. A confirmation clears the candidate.

Levels between simultaneous ONUs
   The scaling makes detection independent of a burst's own level, so a quiet burst
   is limited only by what other channels put into its bin. The prototype passes the
   centre of the neighbouring channel at −6 dB and rejects everything from two
   channels away by at least 71.7 dB. An ONU's rectangular symbols spread much
   further than the filter does, with nulls at even channel distances, so the level
   difference that detection serves depends on the distance and on what of the louder
   burst lies under the preamble. The table gives it at the reset threshold of 10,
   for symbols that change 3 to 5 samples after a frame boundary, frequency offsets
   up to 0.002 turn a symbol, the louder burst near the top of the input range and
   noise of 1 LSB, measured on the reference model with the louder burst above and
   below the quieter channel, in 9,600 trials on each side at each level in steps of
   3 dB (run levels-3). A preamble counts as detected if it is detected in frame
   S + 19 or earlier. "No miss" gives the level at which, and at every smaller one,
   every trial on both sides was detected and frame S + 19 qualified; a miss there is
   rarer than 1 in 3,200 (95% confidence). "99 in 100" gives the level at which, and
   at every smaller one, the misses on each side were few enough (at most 79 of 9,600)
   to put the share detected at 99 in 100 or more (95% confidence). Noise alone makes
   about 4 preambles in 1,000 qualify earlier, at S + 8 to S + 14, where they are then
   detected; at the levels of the table fewer than 1 in 100 do. Bursts on adjacent
   channels at the same time are not served.

   .. list-table::
      :header-rows: 1

      * - Channels apart
        - 1
        - 2
        - 3
        - 4
        - 5
        - 6
        - 7
        - 8
      * - Preambles in the same frames, no miss
        - none
        - 0 dB
        - none
        - 6 dB
        - 3 dB
        - 9 dB
        - 6 dB
        - 9 dB
      * - Preambles in the same frames, 99 in 100
        - none
        - 0 dB
        - 0 dB
        - 9 dB
        - 3 dB
        - 12 dB
        - 6 dB
        - 12 dB
      * - Preamble under the louder burst's data, no miss
        - none
        - 0 dB
        - 3 dB
        - 6 dB
        - 3 dB
        - 9 dB
        - 6 dB
        - 9 dB
      * - Preamble under the louder burst's data, 99 in 100
        - none
        - 3 dB
        - 3 dB
        - 9 dB
        - 9 dB
        - 12 dB
        - 9 dB
        - 12 dB

Frequency estimate
   An 8-step CORDIC gives the angle of C at the peak as a 16-bit signed value F in
   units of 2^−16 turn per sample::

      x = CI << 6; y = CQ << 6; z = 0
      if x < 0: x = -x; y = -y; z = 32768
      for i in 0..7:
          if y >= 0: x, y, z = x + (y >> i), y - (x >> i), z + A[i]
          else:      x, y, z = x - (y >> i), y + (x >> i), z - A[i]
      F = z mod 65536, read as signed

   with A = 8192, 4836, 2555, 1297, 651, 326, 163, 81.

Tracking and the outputs
------------------------

Samples reach the tracker through a delay line of exactly 64 frames, so tracking
starts at the burst's first preamble sample, first = detection frame − 16, and covers
the grant's length in samples, preamble included.

Each slot has a phase φ (24 bits, unit 2^−24 turn), a frequency f (24-bit signed,
2^−24 turn per sample) and a gain g (12-bit unsigned, 256 is 1.0). At the burst's first
sample φ and g are loaded from the ONU's record and f is loaded from the acquisition
estimate, f = F << 8. The record's own frequency is not used, because the laser may
have drifted since the ONU's last burst and the new estimate is the better start.

For each burst sample y::

   a  = phi[23:16]
   c  = round(2047 cos(2 pi a / 256)),  s = round(2047 sin(2 pi a / 256))   halves away from zero
   rI = rne(yI*c + yQ*s, 11),           rQ = rne(yQ*c - yI*s, 11)
   outI = sat(rne(rI*g, 12), 12),       outQ = sat(rne(rQ*g, 12), 12)
   dI = +1 if outI >= 0 else -1,        dQ = +1 if outQ >= 0 else -1
   e  = dI*outQ - dQ*outI

The loop applies the error of sample n to sample n+2 of the same burst. With e[−1] = 0
and n = 0 the first burst sample::

   phi[n+1] = (phi[n] + f[n] + (e[n-1] << KP)) mod 2^24
   f[n+1]   = sat(f[n] + (e[n-1] << KI), 24)

KP and KI come from the LOOP register. After the last burst sample L two more updates
run, with e[L−1] and e[L]. The result is the slot's frozen state, which is written back
to the ONU's record. Between bursts the state does not change.

The tracker runs on every burst sample, those of invalid frames included, whose bins
are computed with the invalid input samples taken as zero. Only the outputs show them
as 0. Where the whole filter window is invalid the sample is 0 and its error 0.

The output for a burst sample of a valid frame has ``eqL_valid`` = 1, ``eqL_i`` = outI,
``eqL_q`` = outQ, ``eqL_chan`` the slot's channel, ``eqL_onu`` the burst's ONU and
``eqL_start`` = 1 on the first sample. In every other output cycle all ``eqL_`` outputs
are 0.

Grants
------

.. list-table:: Grant word
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - channel
     - channel of the burst
   * - 11:4
     - ONU
     - ONU ID
   * - 43:12
     - start
     - frame S of the burst's first preamble sample at the input
   * - 59:44
     - length
     - burst length in samples, preamble included, at least 17
   * - 63:60
     - reserved
     - ignored

The MAC sends grants in start order. A grant arrives in the frame of the input cycle
sampled at the edge where it moves (edge 5 + t is in frame t div 4), which is the frame
before TIMEBASE steps at that edge. S − arrival frame, read as a signed 32-bit number,
must be at least 128 and less than 2^31 − 32. A smaller value, a start in the past
included, makes the grant late, and larger values are not allowed. The queue holds 129
grants in arrival order, which QUEUE counts, and the port two more, so ``grant_ready``
falls once 131 grants wait behind the next stages (132 grants of one channel). Grants of
one channel must be at least 32 frames apart (end of one burst to the start of the
next), which is the 128-cycle guard.

Each channel has three stages: next, acquisition and tracking. The grant at the head of
the queue moves to its channel's next stage when that stage is empty, so a grant can
wait behind another channel's. A grant that is late, or that reaches the head after its
window has opened, is reported missed. A late grant, like any other, waits at the head
for its channel's next stage, which frees at detection or when the previous grant is
decided not detected, so it holds up the grants behind it meanwhile. The acquisition
stage takes the grant from the next stage and arms the window. On detection it holds the
burst's data and frees the next stage. The next grant's window opens and is searched
while the acquisition stage still holds a burst. A peak that is confirmed then, with a
detection frame no later than 40 frames after that of the burst held, is passed over and
the search goes on. If the window closes with no peak, the block decides the grant not
detected after frame S + 28, where a peak of frame S + 24 would be confirmed (edge 4S +
k + 187 for a slot output in cycle k), reports it, frees the next stage and starts no
tracking. The tracking stage takes the burst over at its first sample and drives the
outputs and the record write-back.

Reports
-------

.. list-table:: Report word
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - channel
     -
   * - 11:4
     - ONU
     -
   * - 13:12
     - status
     - 0 detected, 1 detected but started from a stale record, 2 missed, 3 not detected
   * - 37:14
     - frame
     - detection frame, low 24 bits (for status 2 and 3: the grant's start frame)
   * - 53:38
     - frequency
     - estimate F (0 for status 2 and 3)
   * - 62:54
     - peak
     - M at the peak (0 for status 2 and 3)
   * - 63
     - reserved
     - 0

A detected burst is reported when tracking takes it over. Missed and not-detected
grants are reported when the block decides. Reports of one channel leave in that order,
and two decided at the same edge in either order. The order across channels is free.
With the report queue empty, a report decided at takeover edge T can move at edge T + 5,
and each further report decided at the same edge follows 4 cycles later. The report
queue holds 16 words besides the one offered on the port, so with ``report_ready`` low
the 18th report held is dropped and counted in DROPPED.

ONU records
-----------

Each of the 256 ONU IDs has a 128-bit record:

.. list-table:: Record
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 23:0
     - frequency f (frozen state of the ONU's last burst)
   * - 47:24
     - phase φ (frozen state)
   * - 59:48
     - gain g
   * - 63:60
     - 0 after a write-back, otherwise as a write command last stored it
   * - 95:64
     - timing: detection frame of the ONU's last tracked burst
   * - 127:96
     - 0 after a write-back, otherwise as a write command last stored it

Records are not reset. Write them through the register port before the ONU's first
burst.

Each tracked burst starts from its ONU's state (phase and gain) and, unless it started
stale, writes its own state back after its last sample. Bursts of one ONU may follow
each other on any channels. The rules below decide from which state each burst starts,
and they follow from the grants and the register accesses alone, never from the order
in which the block serves its requests. Edges are counted as in section `Cycle numbering
and latency`_. For a burst whose first tracked sample is in frame S (detection frame
− 16) and whose last is in frame L = S + length − 1, on a slot that is output in cycle k
of each frame:

.. list-table:: Record events of one burst
   :header-rows: 1
   :widths: 22 78

   * - Event
     - Edge and meaning
   * - detection
     - The burst is pending from its detection event, edge 4F + k + 88 for detection
       frame F, until its outcome is decided.
   * - deadline
     - Edge 4S + k + 273, which is 52 cycles before the edge after which its first sample
       is in the output registers. The outcome is decided here at the latest.
   * - freeze
     - Edge 4L + k + 331, 6 cycles after its last sample is output. The state is final.
   * - release
     - Edge 4L + 337 in every slot. From here on the frozen state is the ONU's state
       for every later burst and command.
   * - write-back
     - At the slot's first write-back turn after the release. Turns come every four
       cycles. A turn is lost to a write-back of a lower-numbered lane in the same cycle
       or to a deadline read, so the write-back comes 1 to 4 cycles after the release
       when nothing else competes, and later when it does.

A burst decided fresh *holds* its ONU's record from that decision until its release. A
burst's outcome is decided at its deadline edge, or earlier if its reload can be served
before it:

- The burst reports status 1 (stale) if, at its deadline edge, another burst of the
  same ONU holds the record, or a record command has claimed the ONU and not yet been
  issued to the record banks. A release at the deadline edge itself counts as done.
  It then starts from the record as it stood at its deadline edge, is tracked and
  reported, never holds the record and is never written back. Write-backs of other slots
  wait until its read has been issued, so a state released after the deadline edge is
  never seen.
- Otherwise it reports status 0 and starts from the ONU's state: the record, or the
  frozen state of the ONU's last burst if that has been released but not yet written
  back. If such a burst is then reported missed at its takeover (41 cycles after its
  deadline edge), it holds the record until that takeover and writes nothing back.
- A reload is served before the deadline only while no other burst of its ONU is
  pending or holds the record, no write-back of the ONU remains to be issued, and no
  record command for the ONU is waiting, claimed or not. Such a burst starts fresh, and
  this never changes an outcome that the deadline rule gives.

For two bursts A and B of one ONU on two channels, with B's first sample g frames after
A's last (g = S − L, A not stale), the status of B follows from g alone:

.. list-table:: Status of the later burst
   :header-rows: 1
   :widths: 18 14 68

   * - Gap g
     - Status
     - B starts from
   * - 0 to 15
     - 1
     - the record as it stood at B's deadline edge, before A's write-back. The record then
       holds A's state.
   * - 16 or more
     - 0
     - A's frozen state. The record then holds B's state.

If bursts of one ONU overlap (the next one starts before the last sample of the one
before), which is a grant error, at most one of them starts fresh and the others report
1. Which one starts fresh is not defined.

On one channel the guard keeps bursts at least 32 frames apart at the input, so that the
later burst's peak comes at least 48 frames after the earlier one's and is never passed
over. If a grant breaks the guard, or two bursts reach the input closer than it because
they are not at their granted starts (one 5 frames late followed at the minimum guard by
one 3 frames early reaches it 24 frames after the first), the later burst's peak is
passed over while the earlier burst is held (section `Grants`_), and the later grant is
reported not detected unless its peak comes after that. A later burst of the same ONU within 15 frames that is detected reports 1 as
above, but it starts from the earlier burst's state, because the slot writes that back
before it can read the record. If the slot has not issued that write-back when the new
burst is due to start, the new burst is reported missed instead, and which of the two
happens for such a grant is not defined.

A record command is accepted at the ``clk`` edge after the one from which REC_STATUS
reads it busy. It claims its ONU at the first edge after its acceptance at which no
burst of that ONU is pending or holds the record, and at the latest at its bound edge:
the first edge more than 512 cycles after the acceptance edge at which TIMEBASE steps to
a multiple of 128. Those steps come at edges 512n + 4, so the bound edge lies 513 to
1,024 cycles after the acceptance edge, and it depends on the acceptance edge alone. At
the bound edge the command claims its ONU whatever the ONU's bursts are doing. A burst
detected at the claim's edge counts as detected after it, and a claim at a burst's
deadline edge counts for that burst's outcome, as a release at that edge does.

From its claim on, a command is served once the ONU's last write-back has been issued,
and every burst of the ONU falls under one of these rules:

- A burst that holds the record at the claim, or has released its state and not yet been
  written back, goes first. The command is issued after its write-back, so a read
  returns, and a write replaces, the state that the burst releases.
- A burst that is pending at the claim, or is detected after it, goes after the command.
  If its deadline edge comes while the command has not been issued, it reports 1 and
  starts from the record as it stood at its deadline edge. Otherwise it is decided at its
  deadline edge as usual and starts from the record as the command left it, which a write
  has replaced. A command issued one to three edges after a burst's deadline edge has not
  been issued at that edge, so the burst reports 1, but the command reaches the record
  banks before the burst's read, and the burst starts from the record as the command left
  it.

A claim before the bound edge finds no burst of the ONU pending or holding the record, so
the command behaves as in release 1.1.
With a command waiting through bursts A and B as in the table, and claiming before its
bound edge, a read therefore returns B's state if g is at least 16 and B's detection edge
is no later than A's release (4F + k + 88 no later than 4L + 337), and A's state
otherwise.

A command completes at most 32 cycles after the later of its claim and the last
write-back of a burst that holds the ONU's record, or has released its state, at the
claim. Such a burst, with its last sample in frame L, releases its state at edge 4L + 337,
and its write-back follows as the table of record events says. A command accepted at edge
a whose ONU has no such burst at the bound edge therefore completes by edge a + 1,056, and
a read then returns the record as the last burst decided fresh before the claim wrote it
back. Where each burst of an ONU is detected before the previous one releases its state,
the bound edge ends the wait: the command is served after the write-back of the burst that
holds the record at the bound edge, a read returns that burst's state, and the bursts
detected after that burst go after the command.

Releases 1.1 to 2.1 have no bound edge. There a command waits for as long as its ONU
stays busy, from the first detection to the last release of such a chain.

A ``rst_n`` reset drops a command that has not been issued: REC_STATUS reads 0 after it,
and the record keeps its contents.

If a channel's tracking stage has not issued its write-back when the next burst on that
channel is due to start, the new burst is reported missed (status 2) and is not tracked.
A record is always written whole, in one cycle on both banks, so ``rst_n`` never
leaves half a record.

Permutation apply
-----------------

Write the new table into PERM_LO and PERM_HI, then write 1 to PERM_APPLY. At the next
frame boundary the block applies the table if it is one to one, if every slot whose
channel changes is idle in all three stages for both its old and its new channel, and
if no earlier apply is still on its way to the outputs. Otherwise the request is
refused and the active table stays. An applied table acts on acquisition from the frame
of the boundary, and on the outputs (``eqL_chan``) 64 frames later, when that frame
leaves the delay line. PERM_STATUS shows the request until then.

Lane clock gating
-----------------

Each lane has one clock gate for its acquisition and tracking logic. It is open while
any grant for the lane's four channels is queued or in a stage, and while the lane's
reset is asserted, so that the synchronous reset reaches every flop. The delay line and
the output registers run on the free clock, and a closed lane shows ``eqL_valid`` low.

Register port
-------------

The port uses a four-phase handshake. Set ``reg_addr``, ``reg_we`` and ``reg_wdata``,
raise ``reg_req`` and hold all of them until ``reg_ack`` rises. Then lower ``reg_req``.
``reg_ack`` falls after it, and the next request may rise once ``reg_ack`` is low.
``reg_rdata`` is valid while ``reg_ack`` is high. Every access completes in bounded
time, because no access waits for a burst. No read has a side effect.

.. list-table:: Register map (word addresses)
   :header-rows: 1
   :widths: 12 16 8 64

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x4C4B4348
   * - 0x0001
     - THRESHOLD
     - RW
     - [4:0] T, reset 10
   * - 0x0002
     - LOOP
     - RW
     - [3:0] KP, reset 7; [7:4] KI, reset 2
   * - 0x0003
     - PERM_LO
     - RW
     - new table for slots 0 to 7, slot i in [4i+3:4i], reset identity
   * - 0x0004
     - PERM_HI
     - RW
     - new table for slots 8 to 15, reset identity
   * - 0x0005
     - PERM_APPLY
     - WO
     - write 1 to bit 0 to request an apply
   * - 0x0006
     - PERM_STATUS
     - RO
     - [0] busy, [1] last request refused, [2] last request applied
   * - 0x0007
     - TIMEBASE
     - RO
     - current frame
   * - 0x0008
     - DROPPED
     - RO
     - reports dropped, 16-bit saturating
   * - 0x0009
     - QUEUE
     - RO
     - [7:0] grants in the queue, up to 129 (not those in the port or the next stages)
   * - 0x0010
     - REC_CMD
     - WO
     - [7:0] ONU, [8] 1 write, 0 read: starts a record command
   * - 0x0011
     - REC_STATUS
     - RO
     - [0] busy, [1] last command done, [2] last command was a write, [15:8] its ONU
   * - 0x0012 to 0x0015
     - REC_DATA0 to 3
     - RW
     - record bits [31:0] to [127:96]: data for a write, result of a read

Unlisted addresses read 0 and ignore writes. The ``clk`` side performs each access at one
edge E, once the request has passed its synchronizer, and a read from E on returns a
write's new value. A THRESHOLD write acts at once on every slot, bursts in progress
included: it decides acquisition frames n with 4n + 65 ≥ E. A LOOP write acts on every
loop update made from edge E + 2 on, in every slot and burst, because each update takes
KP and KI when it forms its error term. The update that forms φ[n+1] and f[n+1] for a
sample in frame m, on a slot output in cycle k, is made at edge 4m + k + 321.

A record command is acknowledged at once.
It then claims its ONU, at most 1,025 cycles after REC_STATUS first reads it busy, and
waits for the ONU's bursts as section `ONU records`_ describes,
and REC_STATUS shows it busy, so poll REC_STATUS before you read REC_DATA or start the
next command. A write command takes its data from REC_DATA0 to 3 when REC_CMD is written.
While a command is busy, writes to REC_CMD and REC_DATA0 to 3 are ignored. Once it has
claimed its ONU and the ONU's last write-back has been issued, a command completes within
32 cycles.

Resets
------

Each domain has its own reset, asserted and released asynchronously at the pin,
synchronized by two flops and spread through two register stages as a synchronous
reset. Datapath registers have no reset.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Reset
     - Minimum
     - Effect of this reset alone
   * - ``rst_n``
     - 40 ``clk`` cycles
     - Timebase, grant queue, stages, report queue, tables and registers return to their
       reset state. Records keep their contents, and a burst in progress is dropped
       without write-back. ``grant_ready``, ``report_valid`` and every ``eqL_valid`` are
       low from the fifth ``clk`` edge after the pin falls until input cycle 0. A state
       released but not yet written back is lost with its burst. A register transfer that the ``clk`` side has already performed is not
       repeated, so the reset undoes a write it made. One not yet performed waits and is
       performed after the reset, against the reset state.
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - ``reg_ack`` is low from the fifth ``reg_clk`` edge after the pin falls, when the
       reset has passed its synchronizer and tree, and the register port accepts nothing. The ``clk`` side sees
       the request fall and ends its half of the handshake. Configuration, records and
       traffic are unaffected.

The minimum length of ``rst_n`` alone would be 9 cycles: two synchronizer flops, two
reset stages, and the lane gate, which opens one cycle after the reset reaches it, while
the controller's pipelines clear in one cycle of reset. The 40 cycles come from power-up,
when both resets are asserted together from an unknown state. The register side's
request register is cleared up to 6 ``reg_clk`` edges (30 ns) after ``reg_rst_n`` falls,
and the ``clk`` side must still be in reset when that cleared request has passed its
synchronizer, or it would perform a transfer from whatever the held address and data
registers contained.

The minimum length of ``reg_rst_n`` covers the four stages on ``reg_clk`` and the
acknowledge of a transfer cut by the reset. The ``clk`` side sees the request fall
within 3 ``clk`` edges and drops its acknowledge on the next, and the register side sees
that within 3 ``reg_clk`` edges. That is under 4 ``reg_clk`` cycles, and the register
side accepts a new request only while its synchronized acknowledge is low. A transfer
cut by ``reg_rst_n`` may or may not have been performed. Every access is idempotent,
except that a REC_CMD repeated after its first command has finished starts a second,
identical command.

The protocol models (see :doc:`protocol_models`) check these rules, including each reset
at every point of a transfer and of a record swap.
