Mutant survivors
================

Sign-off's mutant check (``--only bench,mutants``) on commit 8cef16a caught 26 of 30
mutants over all modules and 16 of 20 in control logic, with seven survivors. Better
tests in the DR-8 segment of ``dr7_dr8`` (a full grant queue with the link held for 588 cycles) and
``silent_levels`` (a miss next to a not-detected report on one channel) caught survivors
18 and 91. The rerun caught 28 of 30 and 17 of 20, one proved equivalent. The design was
not changed for any mutant.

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
   * - 11
     - ``rtl/record_engine.sv:236``, ``reading[candidate_slot]`` stuck at 0
     - Acts only after a stale read at the reload deadline, and shows at the ports only if
       a third burst of the same ONU reaches its deadline within about 4 cycles with a
       record command in one exact cycle. That needs several detections of one ONU within
       42 frames, which valid grants never give.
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
