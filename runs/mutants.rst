Mutant survivors
================

Sign-off's mutant check (``--only bench,mutants``) on commit 8cef16a caught 26 of 30
mutants over all modules and 16 of 20 in control logic, with seven survivors. Better
tests in the DR-8 segment of ``dr7_dr8`` (a full grant queue with the link held for 588 cycles) and
``silent_levels`` (a miss next to a not-detected report on one channel) caught survivors
18 and 91. The rerun caught 28 of 30 and 17 of 20, one proved equivalent. The design was
not changed for any mutant.

Survivor 11 (``rtl/record_engine.sv:236``, ``reading[candidate_slot]`` stuck at 0) lets a
reload issue while the slot's own record read is in flight. It had been listed as
unreachable, on the grounds that valid grants never give one ONU several detections
within 42 frames. The interface specification has no such rule. Its section ONU records
lets one ONU hold bursts on overlapping channels, with status 1 for the later one, and
``dr3_shared_onu`` already ran such bursts.

From the RTL, the mutant can act in one sequence only. A slot's reload deadline falls in
the cycle before its tick, and the slot raises its request again for that one tick cycle.
If a record command for the ONU is served in the cycle after the owner's write-back,
which is the cycle after the deadline, the read at the deadline still finds the command
waiting and goes stale. The request of the tick cycle then reaches the issue stage while
that read is in flight. The RTL drops it. The mutant issues it as a fresh read, so the
ONU looks owned for three cycles, and a third burst whose deadline falls two cycles after
the write-back starts stale. The command's arrival also sets the phase in which the
arbiter alternates it with the reloads, and only one phase in two puts it in that cycle.

``dr3_shared_onu`` now ends with ONU 42 on channel 4 and then on channels 11, 9 and 0,
from 10, 15 and 16 frames after channel 4's last sample, with a REC_CMD read issued while
channel 4 is live. Channel 11's stale read at its deadline sets the phase, and every read
arrival tried, from 30 frames before channel 4's takeover to 63 frames after it, puts the
command in that cycle. The run passes on the RTL and fails on the mutant applied by hand:

.. code-block:: text

   ERROR report: channel 0 report 168063c0015652a0, expected 168063c0015642a0
   ERROR record: record 42 word 0 e3ffbf44, expected 7b018f58 under mask ffffffff
   BENCH FAIL

The schedule went into the existing run because the bench may hold twelve runs at most
(``design`` failed with ``bench/runs: 13 runs (at most 12)`` for a run of its own). The
mutant check on commit 5b3b22f passed every bench run and caught mutant 11 in
``test=dr3_shared_onu``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - All modules
     - Control logic
     - Survivors
   * - Commit 8cef16a
     - 26 of 30
     - 16 of 20
     - 7
   * - Rerun with ``dr8_lead`` and ``silent_levels``
     - 28 of 30
     - 17 of 20, 1 equivalent
     - 5
   * - Commit 5b3b22f, ``dr3_shared_onu`` extended
     - 29 of 30
     - 17 of 20, 1 equivalent
     - 4
   * - Commit 79caec0, preambles aimed at frame f + ``TAPS``, ``near_far`` added
     - 29 of 30
     - 17 of 20, 1 equivalent
     - 4 (3, 95, 97, 98)

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Survivor
     - Mutant
     - Why no test catches it
   * - 3
     - ``rtl/perm.sv:21``, a bit of the reset value of ``first_delay`` inverted
     - One extra frame-start pulse three cycles after reset. It shifts the delay line's
       write position by a frame, which keeps the relative delay, and no window can arm
       and nothing can be tracked in the first 64 frames after a reset.
   * - 95
     - ``rtl/burst_slot.sv:116``, ``track_state == TRACK_FREE`` stuck at 1
     - A record read is issued only while the tracking stage is free, and the stage can
       leave free only with that read's return, so the condition always holds.
   * - 97, 98
     - ``rtl/burst_slot.sv:268``, ``freeze_event`` stuck or inverted for ``buffer_freq``
     - The buffer is read only by the slot's write-back, and the frozen state it would
       miss is on the bus one cycle earlier and cannot change before the write-back.

These arguments come from reading the RTL and from monitors in all twelve runs and eight
scratch stress runs, in none of which the mutants activated. They are not proofs.

Model and RTL disagreement near a write-back
--------------------------------------------

Scratch runs of schedules close to the new one, which are not kept, found reports on
which the model and the RTL disagree. With ONU 42 on one of channels 4 to 7 and then on
any other channel, 24 of the 60 schedules whose second burst starts 15 frames after the
first one's last sample failed, with status 1 from the RTL where the model gives 0. The
RTL issued the write-back 4 to 7 cycles after the second slot's deadline. None of the
120 schedules at 14 or 16 frames failed. With a REC_CMD read waiting and two later bursts
that start 15 or 16 frames after the first one's last sample, 365 of 448 schedules
failed.

The model lands a frame's write-backs before that frame's reloads and serves waiting
reloads in channel order. The RTL's write-back can come after the deadline of a reload
that the model places in the next frame, and its arbiter serves reloads in round-robin
order. The interface specification gives neither the write-back cycle nor that order, so
the report status of such schedules is not defined by it. The bench holds only a
schedule on which the two agree, and no run checks the others.
