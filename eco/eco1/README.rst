Release 1.1 testbench
=====================

Release 1.1 changes how a burst's reload outcome, its record release, its write-back and a
record command's claim are decided (interface specification, section "ONU records"). The 1.0
RTL, testbench and cases stay in the tree as signed off. The 1.1 sources are a copy in
``build/eco1/src`` with two patches applied: ``rtl.patch`` to the controller and
``bench.patch`` to the testbench, the case generator and the cases' README.

Building the sources
--------------------

``source.mk`` holds two targets, which the project Makefile includes, together with the
ECO's own stages in ``eco/eco1.mk``. It takes the ``content_key`` function from the
Makefile::

    make eco1-source eco1-cases

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``eco1-source``
     - ``build/eco1/src`` with ``rtl/``, ``tb/``, ``tests/`` and ``model/`` copied and both
       patches applied without fuzz. A patch that does not apply stops the build.
   * - ``eco1-cases``
     - The twelve cases in ``build/eco1/src/tests/cases``, generated from the reference model
       with the 1.1 record rules (``Block(taps, records="1.1")``, the model's default).

Both stages are keyed by content, as the flow's stages are. The copy is rebuilt only when the
content of the patches, ``source.mk`` or the 1.0 sources changes, and the cases only when the
copy's generator or model changes, or a case folder is missing. A rebuilt copy keeps the cases
generated before. Generating all twelve cases takes 13 to 20 s.

The 1.1 testbench reads ``build/eco1/src/tests/cases/NAME``, so you run it from the project
root, as sign-off does. ``design.json`` here describes the 1.1 design: the patched RTL and
testbench in the copy and the twelve runs. ``+messages=N`` lifts the testbench's limit of
twelve printed mismatches of each kind.

Runs
----

Release 1.1 keeps twelve runs. ``silent_levels`` and ``near_far`` share the run
``silent_near_far``, separated by both resets, and the new run ``handover_sweep`` sweeps the
gap g between one ONU's bursts A and B on two channels. Its first ten rounds of eight pairs
cover all sixteen channels: g = 12 to 20, each with every slot-position difference from -3 to
3 and pairs inside one lane and across lanes, then g = 0 to 32. Each of these rounds has one
pair with a record read accepted while A holds the record, and in the last of them that pair
has g = 60, so that B is detected after A's release.

Fourteen more rounds each have one such read. In twelve, B follows at g = 45 to 47 on each
slot position k, so that its detection edge 4F + k + 88 lies from 5 edges before A's release
edge 4L + 337 to 6 edges after it, and the read returns B's state exactly when the detection
edge is no later than the release. In the last two the read waits through a chain of three
and of four bursts of one ONU (gaps 20 and 30, and 16, 30 and 45), each detected before the
previous release, and returns the last burst's state.

Beside the reads, these rounds carry two kinds of schedule. In eight, B follows A at g = 15 on
position 3 with A also on position 3 (channels 7 and 11, 11 and 7, or 3 and 15), so that B's
deadline edge is one edge before A's release. Four of them have a burst of another ONU on
channel 3 (lane 0) that ends in A's last frame, so that its write-back takes the turn before
A's. B must report status 1 and start from the record as it stood at its deadline, which is
the state that A started from. In six, one ONU follows itself on one channel after 10 to 15
frames, which breaks the grant guard. The slot writes A back long before B's takeover, so B
must report status 1 and start from A's state.

Two last rounds have a record command accepted while a burst B of its ONU is pending, with no
other burst of that ONU holding the record. B follows a burst of another ONU on its channel at
the 32-frame guard, so B is detected 57 - k edges before that burst's release and its reload
waits until the slot has written that burst back. The command starts 16 edges after B's
detection, and the generator checks that it is accepted at least 12 edges before the release.
In the first round a read of ONU 18 on channel 6 must return B's state. In the second a write
to ONU 21 on channel 13 must leave B starting from the record as it was, and the record must
hold the written data at the end. The four data words of the write go out before B's
detection, so that the command alone is placed in the window.

The generator stops unless every status, read and start state is the one that the
specification gives. It computes the edges from the reports, not from the model.

``dr3_shared_onu`` follows the 1.1 rules: the write to ONU 7 while it is live on channel 3
lands after channel 9's release, and the read of ONU 42 returns channel 0's state. Its burst
on channel 14 starts 48 frames later than in 1.0, so that the slowest register port finishes
before it. The resets of ``reset_swap`` are placed from the release edge of the first bursts,
at -2, 0, 8, 16, 25 and 34 cycles. After the reset at -2, ONUs 13 and 14 must read back their
records from before the swap: their slots are on lane 3, whose write-backs go out after those
of the lower lanes and after the reset has reached the controller, so their released states
are lost.

``reset_slow`` runs ``clk`` at 5 ns. Sign-off appends ``+period_ns`` with the design's period
to every run, so the 1.1 testbench takes a case's own ``clock_period_ps`` over the plusarg
whenever it differs from the default of 889 ps. The 1.0 testbench lets the plusarg win, so under
sign-off its ``reset_slow`` has run at 0.889 ns and has never checked the slow clock.

Results
-------

Each figure is from one run of the 1.1 testbench on the patched RTL and on the 1.0 RTL, and of
the 1.0 testbench on the 1.0 RTL, all twelve runs of each set, built with Verilator 5.046 and
run one after the other from the project root with ``+period_ns=0.889``.

.. list-table::
   :header-rows: 1

   * - Set
     - Passed
     - Failed
     - Wall time of the twelve runs
   * - 1.1 testbench, patched RTL
     - 12
     -
     - 1.7 s
   * - 1.1 testbench, 1.0 RTL
     - 10
     - ``handover_sweep``: 16 report, 29 record and 2,225 output mismatches;
       ``dr3_shared_onu``: 2 record and 204 output mismatches
     - 1.4 s
   * - 1.0 testbench, 1.0 RTL
     - 12
     -
     - 1.0 s

``handover_sweep`` takes 0.3 s of the 1.1 set. The full sign-off run of release 1.1 from a
clean checkout (signoff-5, ``runs/release.rst``) passed the design, bench, coverage and mutant
groups on the final cases, and an earlier ``--only design,bench`` run reported that the runs
applied ``clk`` periods of 0.889 and 5.0 ns. On the 1.0 RTL the testbench gives a wrong status
for B in 16 schedules:

.. list-table::
   :header-rows: 1

   * - Schedule
     - Gap and position difference of B
     - Status, 1.0 RTL and intended
   * - Sweep pairs
     - g = 14, difference 2; g = 15, differences 0, 1, 2 and 3
     - 0, intended 1
   * - Sweep pair
     - g = 16, difference -1
     - 1, intended 0
   * - Deadline one edge before the release, alone
     - g = 15, difference 0 (7 to 11 twice, 3 to 15 twice)
     - 0, intended 1
   * - One channel
     - g = 10 to 15, difference 0 (all six)
     - 0, intended 1

The four schedules with a competing write-back on channel 3 report status 1 on the 1.0 RTL.
The ten two-channel bursts with a wrong status also start from a state other than the intended
one, while the six one-channel bursts start from A's state as intended. The sweep reuses eight
ONUs, so after an ONU's first mismatch every later burst and read of that ONU differs as well,
and the output and record counts above are mostly that consequence. Each ONU's first mismatch
is at a sweep pair (g = 14 with difference 2, or g = 15 with difference 0, 2 or 3: status and
start), at a deadline schedule on channels 3 and 15 (status and start), or at a one-channel
schedule (three ONUs, status only).

The mutant group of the sign-off command on the 1.1 configuration (``signoff run
signoff/limpkin_eco1.toml --only mutants -j 4``), run with the two pending rounds in place,
passed with 29 of 30 mutants caught over all modules and 17 of 20 in control logic. The
survivors are:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
   * - 3
     - a constant bit in the reset branch of the permutation's first delay
   * - 95
     - ``track_state == TRACK_FREE`` stuck at 1 in a slot's ``reload_accept``
   * - 97, 98
     - ``freeze_event`` stuck at 1 and inverted as the enable of a slot's ``buffer_freq``

Mutant 100 (``held_onu[8*i +: 8] == onu`` inverted in ``command_claimed``) fails
``handover_sweep`` at the read of ONU 23 that waits through the chain of four bursts. It fails
there with the cases generated before the pending rounds as well, and the read and write of
the pending rounds pass with it.
