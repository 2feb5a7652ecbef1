Runs
====

One row per run that decided something. Slack is at the slow corner (SS, 0.63 V,
100 C) with 5% derates and 27 ps setup uncertainty, from the layout tool's timer
with wires estimated from placement, unless the row says otherwise. Overflow is global
route overflow in tracks. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 9 9 9 9 8 9 9

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Core util.
   * - trial-1
     - 7369503
     - placement
     - −18.2
     - −190
     - −5.9
     - –
     - –
     - 88,820
     - 74%
   * - trial-2
     - 8cef16a
     - placement, global route
     - −22.8
     - −194
     - −6.0
     - 13,810
     - –
     - 85,097
     - 73%
   * - freeze-1
     - 291ca0f
     - routing (445 x 89 um)
     - –
     - –
     - –
     - 0
     - 413 router
     - 85,097
     - 47%
   * - freeze-2
     - 291ca0f
     - routing (445 x 89 um)
     - –
     - –
     - –
     - 0
     - 743 router
     - 85,097
     - 47%
   * - freeze-3
     - 291ca0f
     - routing (445 x 89 um)
     - +14.6
     - 0
     - +6.4
     - 0
     - 0 router
     - 85,097
     - 47%
   * - freeze-4, final
     - 291ca0f
     - GDS (451 x 90 um)
     - +17.3
     - 0
     - +8.0
     - 0
     - 0 router
     - 85,097
     - 46.2%
   * - signoff-1
     - 291ca0f
     - full sign-off, SIGNOFF FAIL
     - +27.6
     - 0
     - −32.1 (shift), +6.9 (func FF)
     - 0
     - 0 (DRC deck)
     - 86,034
     - 46.8%
   * - signoff-2
     - 7ac59ae
     - full sign-off, SIGNOFF FAIL
     - +26.5
     - 0
     - −39.6 (shift), +7.2 (func FF)
     - 0
     - 0 (DRC deck)
     - 86,034
     - 46.9%
   * - eco-2
     - ECO on freeze-4
     - partial sign-off after the ECO
     - +26.5
     - 0
     - +7.2 (FF, both modes)
     - 0
     - 0 router
     - 86,034
     - 46.9%

   * - views-1
     - 19d405d
     - hand-off views of the ECO database
     - +21.2
     - 0
     - +7.6 (func FF)
     - –
     - –
     - –
     - –

   * - signoff-slack1
     - fbd78a9 (synthesis of 70b917d)
     - routed, ECO empty; sign-off slack
     - +34.3
     - 0
     - +3.7 (FF, both modes)
     - –
     - –
     - –
     - –

   * - signoff-slack2
     - f2a3331
     - ECO; sign-off slack and clocks
     - +39.0
     - 0
     - +11.7 (FF, both modes)
     - –
     - –
     - –
     - –

   * - signoff-3
     - f6db906
     - clean checkout, full sign-off: FAIL (die area goal)
     - +39.0
     - 0
     - +11.7 (FF, both modes)
     - –
     - 0
     - 97,398
     - 47.6%

   * - signoff-slack3
     - die 450.95 um, working tree
     - ECO; sign-off slack
     - +21.9
     - 0
     - +11.7 (FF, both modes)
     - –
     - –
     - –
     - –

   * - signoff-slack4
     - bf41157
     - ECO; sign-off slack
     - +43.1
     - 0
     - +12.0 (FF, both modes)
     - –
     - –
     - –
     - –

   * - signoff-4
     - 3e46f68
     - clean checkout, full sign-off: PASS
     - +43.1
     - 0
     - +12.0 (FF, both modes)
     - –
     - 0
     - 96,930
     - 47.4%

   * - views-3
     - bf41157
     - hand-off views of the signoff-4 database
     - –
     - –
     - –
     - –
     - –
     - –
     - –

   * - release-1
     - 43bfe11
     - clean checkout, make signoff: PASS
     - +43.1
     - 0
     - +12.0 (FF, both modes)
     - –
     - 0
     - 96,930
     - 47.4%

   * - release-2
     - 43bfe11
     - --release on the build of release-1: PASS
     - +43.1
     - 0
     - +12.0 (FF, both modes)
     - –
     - 0
     - 96,930
     - 47.4%

   * - eco1-full1
     - 2f7dc74
     - release 1.1, first full sign-off of the ECO database: FAIL (rebuilt, goals, record)
     - +43.1
     - 0
     - +11.9 (FF, both modes)
     - –
     - 0
     - 101,781
     - 48.7%

   * - eco1-slack4
     - 276fffd
     - release 1.1, slack and clocks after the margin stage: PASS
     - +43.1
     - 0
     - +12.1 (FF, both modes)
     - –
     - –
     - –
     - –

   * - views-4
     - 276fffd
     - release 1.1, hand-off views and port table of the ECO database
     - –
     - –
     - –
     - –
     - –
     - –
     - –

   * - release-3
     - 164b2e8
     - clean checkout, make signoff: both builds, own checks 12 of 12; sign-off refused the flags
     - –
     - –
     - –
     - –
     - –
     - –
     - –

   * - signoff-5
     - 164b2e8
     - release 1.1 on the build of release-3, --record: PASS
     - +43.1
     - 0
     - +12.1 (FF, both modes)
     - –
     - 0
     - 102,082
     - 48.8%

   * - signoff-6
     - 164b2e8
     - release 1.0 on the build of release-3: PASS
     - +43.1
     - 0
     - +12.0 (FF, both modes)
     - –
     - 0
     - 96,930
     - 47.4%

   * - release-4
     - 164b2e8
     - release 1.1, --release on the build of release-3: PASS
     - +43.1
     - 0
     - +12.1 (FF, both modes)
     - –
     - 0
     - 102,082
     - 48.8%

   * - compact-1
     - uncommitted, trial settings
     - compact derivative, placement at 357 x 89.91 um
     - –
     - –
     - –
     - –
     - –
     - –
     - 59.7%

   * - compact-2
     - uncommitted, settings before 66c8f44
     - compact derivative, 355.374 um, GDS; post-route hold repair pads near misses
     - +37.3 (layout)
     - 0
     - −3.8, then +12.0 with 1,209 buffers
     - 0 (18 edges full)
     - 0 router
     - –
     - 60.0%

   * - compact-3
     - uncommitted, settings before 66c8f44
     - as compact-2, post-route padding of misses only; partial sign-off
     - +43.6
     - 0
     - +11.0 (FF), 1 buffer after routing
     - 0
     - 0 router
     - –
     - 60.0%

   * - compact-4
     - 66c8f44
     - as compact-3 with the pins in release 1.1's order and layers, GDS
     - +35.5 (layout)
     - 0
     - +8.7, then +10.9 with 1 buffer (layout)
     - 0 (31 edges full)
     - 0 router
     - –
     - 60.0%

   * - signoff-7
     - 34b23cb
     - compact derivative (compact-4), --record: PASS
     - +48.1
     - 0
     - +7.5 (FF, both modes)
     - –
     - 0
     - 97,976
     - 61.4%

   * - release-5
     - 34b23cb
     - clean checkout, make signoff: PASS for limpkin, limpkin_eco1 and limpkin_compact, own checks 18 of 18
     - +48.1 (derivative)
     - 0
     - +7.5 (derivative, FF)
     - –
     - 0
     - 97,976
     - 61.4%

   * - release-6
     - 34b23cb
     - the derivative, --release on the build of release-5: PASS
     - +48.1
     - 0
     - +7.5 (FF, both modes)
     - –
     - 0
     - 97,976
     - 61.4%

   * - gating-1
     - 60a1b98
     - 1.2 power by unit and group, enable shares of trial gated netlists: logic estimated at 26.05 mW (all sets) and 26.19 mW (8 bits or more)
     - –
     - –
     - –
     - –
     - –
     - 78,406 and 78,699 (synthesis)
     - –

   * - gating-2
     - d5d8cde
     - the analysis's estimate for the planned gates: 88.34 mW, 26.09 mW of logic
     - –
     - –
     - –
     - –
     - –
     - 80,903 (synthesis)
     - –

   * - gated-1
     - c3db352
     - release 2.0, one gate per set of 8 bits or more, GDS; power 89.78 mW (sign-off power check)
     - +29.5 (layout)
     - 0
     - +10.5 (layout)
     - 0
     - 0 router
     - –
     - 56.5%

   * - gated-2
     - c3db352
     - as gated-1, sets split above 32 bits; 90.26 mW
     - +33.2 (layout)
     - 0
     - +10.6 (layout)
     - 0
     - 0 router
     - 80,948 (synthesis)
     - –

   * - gated-3
     - c3db352
     - as gated-1, sets split above 64 bits; 89.41 mW
     - +37.6 (layout)
     - 0
     - +10.1 (layout)
     - 0
     - 0 router
     - 81,196 (synthesis)
     - –

   * - gated-4
     - 2850ca1
     - sets of 2 bits or more, split above 64, no ICG*DC; 89.04 mW; full sign-off OPEN on the power goals only
     - +35.3 (layout)
     - 0
     - +10.5 (layout)
     - 0
     - 0 router
     - 80,903 (synthesis)
     - 57.1%

   * - gated-5
     - 2850ca1
     - as gated-4, split above 32 bits; 90.05 mW
     - +33.0 (layout)
     - 0
     - +10.2 (layout)
     - 0
     - 0 router
     - 80,770 (synthesis)
     - –

   * - gated-6
     - 25da3e3
     - as gated-4, pins centred on 1.2's rectangles; 90.12 mW
     - +38.5 (layout)
     - 0
     - +10.0 (layout)
     - 0
     - 0 router
     - 92,684
     - 57.0%

   * - signoff-8
     - 25da3e3
     - release 2.0 (gated-6), --record: OPEN, power goals only
     - +44.9
     - 0
     - +9.8 (FF, both modes)
     - –
     - 0
     - 92,684
     - 59.3%

   * - gated-7
     - 86ccf47
     - as gated-6, 45 registers per leaf buffer; 89.19 mW
     - +39.2 (layout)
     - 0
     - +10.2 (layout)
     - 0
     - 0 router
     - 91,640
     - 57.0%

   * - signoff-9
     - 86ccf47
     - release 2.0 (gated-7), --record: OPEN, power goals only (89.19 mW, 26.94 mW of logic)
     - +47.2
     - 0
     - +9.6 (FF, both modes)
     - –
     - 0
     - 91,640
     - 59.1%

   * - release-7
     - 27e9be3
     - clean checkout, make signoff: PASS for limpkin, limpkin_eco1 and limpkin_compact, own checks 7 of 7 each; limpkin_gated OPEN (power goals only) on the same build after the disk filled, own checks 8 of 8
     - +47.2
     - 0
     - +9.6 (FF, 2.0)
     - –
     - 0
     - 91,640 (2.0)
     - 59.1% (2.0)

   * - release-8
     - 27e9be3
     - 2.0, --release on the build of release-7: FAIL on the two power goals alone, 29 passed
     - +47.2
     - 0
     - +9.6 (FF, both modes)
     - –
     - 0
     - 91,640
     - 59.1%

   * - spares-1
     - 52cf0c3
     - release 2.0's flow with 792 spare cells (trial): all kept to the final database, routed with their ties
     - –
     - –
     - –
     - –
     - 0 router
     - –
     - 59.6%

   * - spares-2
     - 52cf0c3
     - sign-off's logic, equivalence, timing and clock checks on spares-1: PARTIAL, 13 checks passed, no spare named
     - +44.4
     - –
     - +8.9 (FF)
     - –
     - –
     - –
     - –

   * - base-5
     - (work tree)
     - release 2.1, first tree with taps by column and arms by half, spares; insertion 285.1 ps, 5,598 hold buffers
     - –
     - –
     - –
     - –
     - 0 router
     - –
     - –

   * - signoff-10
     - (work tree)
     - 2.1 (base-5), full sign-off: FAIL on the power goals alone (89.74 mW, 27.49 mW of logic), 28 passed
     - –
     - –
     - –
     - –
     - 0
     - –
     - –

   * - base-14
     - (work tree)
     - 2.1, balance on global route, lane feeds, leaves of 45, trunk at double width; insertion 282.3 ps, skew 53.7 ps, trunk slew 96.7 ps
     - –
     - –
     - –
     - –
     - 0 router
     - –
     - –

   * - signoff-11
     - (work tree)
     - 2.1 (base-14), --record: FAIL on the power goals alone (90.04 mW, 27.79 mW of logic), 28 passed
     - +51.4
     - 0
     - +6.0 (FF)
     - –
     - 0
     - –
     - –

   * - base-27
     - f12969c
     - release 2.1's layout: arms within 88 um, second leaves, gates in the balance; insertion 271.7 ps, skew 62.9 ps, slew 46.9 ps, 5,356 hold buffers
     - –
     - –
     - –
     - –
     - 0 router
     - 92,533
     - 57.2% placed

   * - signoff-12
     - f12969c
     - 2.1 (base-27), --record: FAIL on the power goals alone (90.34 mW, 28.09 mW of logic), 28 passed; own checks 9 of 10 (tree skew)
     - +41.3
     - 0
     - +5.8 (FF, both modes)
     - –
     - 0
     - 92,533
     - 59.7%

   * - release-9
     - a9c587e
     - clean checkout, make signoff (160 min): PASS for limpkin, limpkin_eco1 and limpkin_compact, OPEN for limpkin_gated and limpkin_base (power goals only); own checks 7, 7, 7, 8 of 8 and 9 of 10 (2.1's tree skew)
     - +41.3
     - 0
     - +5.8 (FF, 2.1)
     - –
     - 0
     - 92,533 (2.1)
     - 59.7% (2.1)

   * - release-10
     - a9c587e
     - 2.1, --release on the build of release-9: FAIL on the two power goals alone, 29 passed
     - +41.3
     - 0
     - +5.8 (FF, both modes)
     - –
     - 0
     - 92,533
     - 59.7%

   * - bench-eco2-1
     - 7ac4376
     - 2.2 bench on the first 2.2 RTL: 11 of 12 runs; dr1_claim_bound fails in the round with a deadline on the bound edge (the specification said the claim came after it)
     - –
     - –
     - –
     - –
     - –
     - –
     - –

   * - signoff-13
     - 559b0ea
     - 2.2, full sign-off on eco2-10's database (uncommitted cases): 26 passed; bench, gatesim, mutants, coverage and record failed on a missing case folder; goals 11 of 11, frozen 12 of 12
     - +41.3
     - 0
     - +5.1 (FF)
     - –
     - 0
     - 80,913 synth.
     - 59.7%

   * - eco2-1
     - working tree after 932658f
     - metal change, issue out of the stale decision and the pick: routed, 29 nets
     - −378.2
     - –
     - +4.8 (FF)
     - –
     - 0
     - 0 added
     - –

   * - eco2-2
     - working tree after 932658f
     - the issue kept in the stale decision, wait through a spare NOR2
     - −66.2
     - –
     - +4.7 (FF)
     - –
     - 0
     - 0 added
     - –

   * - eco2-4
     - working tree after 932658f
     - the wait through a spare AO22 of spare_09_0
     - +6.9
     - –
     - +4.7 (FF)
     - –
     - 0
     - 0 added
     - –

   * - eco2-5 to eco2-8
     - working tree after 932658f
     - the wait dropped; route fails four times: via stacks of nets on M6 and M7 moved
     - –
     - –
     - –
     - –
     - 0
     - 0 added
     - –

   * - eco2-9
     - working tree after 932658f
     - check stage's ORs in spare_10_0: routed, 24 nets
     - +11.4
     - –
     - +4.7 (FF)
     - –
     - 0
     - 0 added
     - –

   * - eco2-10
     - a2da9a8
     - release layout: ORs in spare_09_0, changed nets on M2 and M3; 22 nets rerouted, nothing above M5 changed
     - +31.0
     - –
     - +4.7 (FF)
     - –
     - 0
     - 0 added
     - –

   * - bench-eco2-2
     - cb85323
     - 2.2 bench, final model: 12 of 12 on the 2.2 RTL; dr1_claim_bound fails on the 1.1 RTL and on 2.1's netlist; coverage 99.38/99.19%, mutants 29 of 30
     - –
     - –
     - –
     - –
     - –
     - –
     - –

   * - release-11
     - d89b03e
     - clean checkout, make signoff: all six built in 21 min, stopped before the sign-offs on 2.2's scan-chain prerequisite (fixed in 2ea4eb7)
     - –
     - –
     - –
     - –
     - –
     - –
     - –

   * - release-12
     - 2ea4eb7
     - clean checkout, make signoff in two streams (141 min): PASS for limpkin, limpkin_eco1 and limpkin_compact, OPEN for limpkin_gated and limpkin_base (power goals), FAIL for limpkin_eco2 on record alone; own checks 7, 7, 7, 8 of 8, 9 of 10 and 9 of 10 (tree skew of 2.1 and 2.2)
     - +41.3 (2.2)
     - 0
     - +5.1 (FF, 2.2)
     - –
     - 0
     - 92,533 (2.2, 8 spares used)
     - 59.7% (2.2)

   * - release-13
     - 2ea4eb7
     - 2.2, --release beside release-12's streams: killed out of memory; a second try stopped before its end
     - –
     - –
     - –
     - –
     - –
     - –
     - –

   * - signoff-14
     - 2ea4eb7
     - 2.2, --record on the build of release-12: SIGNOFF PASS, 30 passed (record not applicable while recording); 2.2's row of runs/signoff.csv committed
     - +41.3
     - 0
     - +5.1 (FF)
     - –
     - 0
     - 80,913 synth.
     - 59.7%

   * - release-14
     - c2f46b7
     - 2.2, clean checkout, 2.1 and 2.2 built alone, --release: SIGNOFF PASS, 31 passed
     - +41.3
     - 0
     - +5.1 (FF)
     - –
     - 0
     - 80,913 synth.
     - 59.7%

   * - repair-0
     - dbb7e54
     - 2.2 RTL folded, 2.1 settings: final database
     - +39.4
     - 0
     - +10.1
     - –
     - 0
     - –
     - –

   * - repair-1
     - (cfd2df4 without the report copy)
     - guard and link mended: final database
     - +32.8
     - 0
     - +10.1
     - –
     - 0
     - 80,889 synth.
     - –

   * - repair-2
     - (57-bit report copy)
     - final database
     - +29.4
     - 0
     - +10.1
     - –
     - 0
     - 84,471 synth.
     - –

   * - repair-3
     - cfd2df4
     - final database, GDS and views of release 2.3
     - +33.6
     - 0
     - +10.1
     - –
     - 0
     - 83,068 synth.
     - 61.2%

   * - signoff-15
     - 98ed3fd (repair-3's database)
     - 2.3, --record: SIGNOFF PASS, 29 passed
     - +41.3
     - 0
     - +8.0 (FF)
     - –
     - 0
     - 83,061 synth.
     - 61.2%

   * - release-15
     - e663548
     - 2.3, clean checkout, make signoff --release: SIGNOFF PASS, 30 passed; own checks 10 of 11
     - +41.3
     - 0
     - +8.0 (FF)
     - –
     - 0
     - 83,061 synth.
     - 61.2%

The freeze and final rows use the flow's own extraction after routing; signoff-1 is
sign-off's timing on its own parasitics, with cells counted by sign-off.

The signoff rows are sign-off's timing on its own parasitics; the slack rows are partial
sign-off runs. The views-1 row is the layout tool's timing on its own extraction, one corner a session, in
the sessions that write the timing models.

Records: :doc:`eco1`, :doc:`eco1_layout`, :doc:`trial_placement`, :doc:`rtl_freeze`, :doc:`first_signoff`, :doc:`second_signoff`, :doc:`mutants`, :doc:`views`, :doc:`near_far`, :doc:`rtl_register_names`, :doc:`closing_signoff`, :doc:`release`, :doc:`compact`, :doc:`gating_analysis`, :doc:`gated`, :doc:`reset_trace`, :doc:`base`, :doc:`eco2`, :doc:`eco2_bench`, :doc:`repair`.
