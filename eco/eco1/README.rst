Release 1.1 testbench
=====================

Release 1.1 changes how a burst's reload outcome, its record release, its write-back and a
record command's claim are decided (interface specification, section "ONU records"). The 1.0
RTL, testbench and cases stay in the tree as signed off. The 1.1 sources are a copy in
``build/eco1/src`` with two patches applied: ``rtl.patch`` to the controller and
``bench.patch`` to the testbench, the case generator and the cases' README.

Building the sources
--------------------

``source.mk`` holds two targets for a makefile that includes it and runs from the project
root:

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

The 1.1 testbench reads ``build/eco1/src/tests/cases/NAME``, so you run it from the project
root, as sign-off does. ``design.json`` here describes the 1.1 design: the patched RTL and
testbench in the copy and the twelve runs. ``+messages=N`` lifts the testbench's limit of
twelve printed mismatches of each kind.

Runs
----

Release 1.1 keeps twelve runs. ``silent_levels`` and ``near_far`` share the run
``silent_near_far``, separated by both resets, and the new run ``handover_sweep`` sweeps the
gap g between one ONU's bursts A and B on two channels. It has ten rounds of eight pairs on
all sixteen channels: g = 12 to 20, each with every slot-position difference from -3 to 3 and
pairs inside one lane and across lanes, then g = 0 to 32. Each round has one pair with a
record read accepted while A holds the record, and in the last round that pair has g = 60, so
that B is detected after A's release. The generator stops unless every B reports status 1 up
to g = 15 and 0 from 16, and unless each read returns the state that the specification gives.

``dr3_shared_onu`` follows the 1.1 rules: the write to ONU 7 while it is live on channel 3
lands after channel 9's release, and the read of ONU 42 returns channel 0's state. Its burst
on channel 14 starts 48 frames later than in 1.0, so that the slowest register port finishes
before it. The resets of ``reset_swap`` follow the write-backs, which come two frames later.

Results
-------

Each figure is from one run of the 1.1 testbench on the patched RTL and on the 1.0 RTL, and of
the 1.0 testbench on the 1.0 RTL, all twelve runs of each set.

.. list-table::
   :header-rows: 1

   * - Set
     - Passed
     - Failed
   * - 1.1 testbench, patched RTL
     - 11
     - ``handover_sweep``: 40 output mismatches
   * - 1.1 testbench, 1.0 RTL
     - 10
     - ``handover_sweep``: 6 report, 10 record and 992 output mismatches;
       ``dr3_shared_onu``: 2 record and 204 output mismatches
   * - 1.0 testbench, 1.0 RTL
     - 12
     -

On the 1.0 RTL, ``handover_sweep`` gives a wrong status for B in six of its 80 pairs: status 0
at g = 15 with position differences 0, 1, 2 and 3, and at g = 14 with difference 2, and
status 1 at g = 16 with difference -1. Its reads at g = 16 to 20 return A's state where the
specification gives B's.

Known miss
----------

``handover_sweep`` fails on the patched RTL. Every status is right, but two B bursts at
g = 15 (channel 13 to 5, position difference 0, and channel 9 to 15, difference 2) report
status 1 and start from A's frozen state, which is A's write-back, instead of the record as it
stood before A's write-back. Their outputs differ from the reference model in all 20 samples
each. A wider sweep of every ordered channel pair at g = 11 to 16, outside the twelve runs,
found 127 of the 1,200 status 1 bursts at g = 11 to 15 started the same way (1 at g = 12, 9 at
13, 32 at 14 and 85 at 15), with every status right and every status 0 burst at g = 16 right.
