Functional ECO 1 and release 1.1
================================

Release 1.0 left the status of a burst undefined where one ONU's next burst starts on
another channel about 15 frames after its last one: the controller issued the first
burst's write-back a few cycles before or after the second burst's reload deadline,
depending on arbitration, and the interface specification gave neither the write-back
cycle nor the order of waiting reloads and record commands. Release 1.1 defines both
(interface specification, section ONU records) and brings the change into the routed
1.0 database as a functional ECO. Release 1.0 stays buildable: ``rtl/``, its bench and
the 1.0 flow are unchanged, and ``eco/eco1/rtl.patch`` and ``eco/eco1/bench.patch`` are
applied to a copy in ``build/eco1/src``.

The rule
--------

Each burst's outcome is decided at its deadline edge, 52 cycles before its first sample
is output, from the bursts of its ONU that hold the record there. A burst holds the
record from the decision that it starts fresh until it releases its frozen state, at an
edge common to every slot (4L + 337 for a last sample in frame L), and its write-back
comes after the release. A fresh burst may take a released state before its write-back.
A record command claims its ONU at the first cycle in which no burst of that ONU is
pending or holding. For two bursts of one ONU on two channels the later one reports
status 1 up to a gap of 15 frames and status 0 from 16, at every pair of slot positions.

Schedules before and after
--------------------------

The 1.1 bench (run bench-eco1-1: Verilator, ``+period_ns=0.889``, each run from the
project root, on the patches of commit 1c1ee1d, which later commits leave unchanged) has
twelve runs. ``silent_levels`` and ``near_far``
share one run there, so that ``handover_sweep`` fits. That run sweeps the gap between
one ONU's bursts on two channels from 12 to 20 frames at every slot-position difference
from -3 to 3, in one lane and across lanes, with and without a REC_CMD read waiting,
and adds the schedules that the review of the change found faults with (R-7 to R-10 in
the design review) and two commands accepted while a burst of their ONU is pending.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Bench and RTL
     - Runs passed
     - Misses
   * - 1.0 bench, 1.0 RTL
     - 12 of 12
     -
   * - 1.1 bench, 1.0 RTL
     - 10 of 12
     - ``handover_sweep``: 16 reports, 29 records, 2,225 output samples;
       ``dr3_shared_onu``: 2 records, 204 output samples
   * - 1.1 bench, 1.1 RTL
     - 12 of 12
     -

On the 1.0 RTL, 15 bursts report status 0 where the specification gives 1 (gap 14 at
a position difference of +2, gap 15 at 0 to +3, the four stale schedules at gap 15
without a competing write-back, and the six one-channel schedules), and one reports 1
where it gives 0 (gap 16 at -1). Every report differs in its status field alone. The
record and output mismatches follow from those bursts, since the run reuses eight ONUs.

Patch
-----

``eco/eco1/rtl.patch`` changes ``burst_slot.sv``, ``ctrl.sv`` and ``record_engine.sv``
(437 lines). The patched synthesis has 89,020 cells and 21,989 registers against 86,034
and 21,801 (sign-off's counts). Every register of 1.0 keeps its name and 188 are new,
each a scan flop stitched into chain 11, 12 or 13. The patch script found 1,004
changed endpoints: the 188 new registers and 816 that read one. 9,911 endpoints that
differ in structure only keep their 1.0 logic; the 3,593 of them inside the patched
modules were proved equal by the solver, and the other 6,318 rest on 4,096 random
patterns and on the equivalence of the finished netlist with the patched synthesis.

Layout
------

The ECO starts from the final database of 1.0, locks every cell, adds the new cones and
flops, sweeps the logic that no longer drives anything, places the new cells by an
incremental global placement, stitches the new flops into the nearest chains, clocks
them from leaf buffers of their own beside the nearest leaf, repairs the new nets,
routes the touched nets, repairs hold on the new nets after extraction, restores the
slack margins of 1.0, and fills. ``eco/README.rst`` lists the stages.

.. list-table:: Change figures (``make eco1-timing``, commit 276fffd)
   :header-rows: 1

   * - Figure
     - Value
   * - cells added (188 flops, 39 clock buffers and the repairs' cells)
     - 7,894
   * - cells of 1.0 removed, listed in the frozen exceptions
     - 2,742
   * - cells of 1.0 resized (threshold swaps in place)
     - 7
   * - cells of 1.0 moved
     - 0
   * - nets routed again (the stage's count)
     - 12,789
   * - router violations
     - 0

In run signoff-5, the full sign-off of release 1.1 from a clean checkout of commit 164b2e8
(``runs/release.rst``), sign-off counted the same change: 7,894 cells added, 2,742
removed, 7 resized, 0 moved, and 15,531 nets rerouted, which also counts 1.0 nets that
the router moved. Every goal of the configuration passed (17 of 17).

.. list-table:: Worst slack in ps, sign-off's timing on its own parasitics
   :header-rows: 1

   * - Mode, corner
     - Setup 1.0
     - Setup 1.1
     - Hold 1.0
     - Hold 1.1
   * - func, SS
     - 43.1
     - 43.1
     - 25.8
     - 25.8
   * - func, FF
     - 248.5
     - 250.8
     - 12.0
     - 12.1
   * - shift, SS
     - 2,445.5
     - 2,460.4
     - 25.8
     - 25.8
   * - shift, FF
     - 2,685.0
     - 2,693.0
     - 12.0
     - 12.1

The 1.0 column is run release-1 (commit 43bfe11), the 1.1 column run signoff-5 (commit
164b2e8), whose database equals that of run eco1-slack4 on commit 276fffd. The clock skew
among the registers rose from 32.0 to 43.5 ps and the worst port register lies 22.3 ps
from the mean arrival (11.9 ps in 1.0), within the 30 ps of the specification.

What the stage had to work around
---------------------------------

- Flat resynthesis restructured about half the design, and proving every differing cone
  equal took the solver over 25 minutes on the datapath. Proofs are now made only inside
  the patched modules, with 2 s each, and the equivalence of the finished netlist stands
  for the rest.
- New cells placed at the mean of their neighbours crowded the controller (global route
  up to 413% near (362.5, 60.4) um, 69,528 router violations). An incremental global
  placement of the new cells, with every 1.0 cell locked, cured it.
- The 1.0 repairs had rebuilt logic under old cell names, so some 1.0 nets that the patch
  meant to reuse carried another value, and the first result was not equivalent (251
  points). Reused nets are now simulated in the routed netlist too, which left out 350.
- New flops were created with brackets that the netlist reader escapes in 1.0's names, so
  sign-off's timing matched their parasitics to no instance (STA-1650) and read a new hold
  path at 4.2 ps instead of about 50. They are now named as the reader names them.
- Hold of the new nets was repaired on the placement's estimate; after routing, sign-off
  read 14.2 ps at SS against 1.0's 25.8. A hold repair on the extracted wires with twice
  1.0's margin (``eco/eco1/hold.tcl``) takes only the change's nets.
- Rerouted wires and clock loads moved 1.0 paths: an output at FF lost 8.1 ps, a scan
  input lost 0.7 ps of hold at SS. The margin stage swaps the threshold of six flops in
  place and adds eight delay cells where a path fell below its 1.0 figure.
- Hung on the 1.0 leaves, new clock pins read up to 80.9 ps of slew at SS, over the
  limit. Each group of new flops now has a copy of its leaf buffer beside the original.
  The worst pin of the tree reads 79.3 ps at SS (own check), against 70.8 ps in 1.0, on a
  tree net of 1.0 that carries some of the new buffers.
- Sign-off counts rerouted nets that the router moved around the new cells, which the
  first estimate of 14,000 left out (15,132 in run eco1-full1), so the target is 16,000.

Estimate and targets
--------------------

A first estimate from synthesizing the record engine alone gave about 2,200 more cells,
the net growth of the logic. The ECO copies whole cones, so the targets rest on the patch
computation of the first ECO run (6,082 cells and 188 flops to add, 816 endpoints to
reconnect) with a quarter added for repair: at most 8,000 cells added, 3,500 removed, 500
resized and, after run eco1-full1, 16,000 nets rerouted.

Not checked
-----------

- The 32-cycle completion bound of a claimed record command and the deadline leads of the
  interface specification are not shown by the protocol models, which run two slots with
  scaled timing (Record protocol models).
- Which of two overlapping bursts of one ONU starts fresh is left undefined, and the bench
  does not time one-channel guard errors of 6 frames or less.
- The ECO code that removes flops, moves clock pins, reconnects output ports or renames
  registers is not used by this patch and was tried only on a throwaway patch or not at
  all.
- The clock chains are now uneven (1,353 to 1,447 flops), and the shift time grows to 1,447
  cycles.
- Under sign-off the 1.0 bench runs ``reset_slow`` at the 0.889 ns clock that sign-off
  appends, not at its own 5 ns; the 1.1 bench takes the case's own clock.
