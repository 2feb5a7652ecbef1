Release 2.1, designed clock tree and spare cells
================================================

Release 2.1 is release 2.0's netlist, the 1.1 source with the same 206 inferred clock
gates, laid out again as a drop-in for 1.2 and 2.0 with a clock tree of ``clk`` built by
structure (plan, section Clock tree of release 2.1) and 792 spare cells (plan, section
Spare cells). This record covers the layout runs base-1 to base-28, the power and
sign-off runs signoff-10 to signoff-12, and the trace of the four-state reset probe
(``runs/reset_trace.rst``). Every layout run is ``make base-final`` at six or eight
threads, from placement to GDS in about three minutes, and was judged at the tree stage
and on its final database by the tree check (``make check-clock-tree``: SS, extracted
wires, the constraints' derates taken out) before any sign-off run. The power figures
come from sign-off's power check on the final DEF.

Synthesis and spares
--------------------

The synthesis is release 2.0's, byte for byte (80,896 cells by sign-off's count, 21,989
registers, 206 inferred gates and the four lane gates). The placement stage adds the
spare cells after the scan chains: 36 groups of 22 cells on a 12 by 3 grid, each with
its own TIEHI and TIELO, 792 cells in all. The chains are 2.0's, 1,365 or 1,366 flops on
each ``clk`` chain and 139 on ``reg_clk``. The equivalence checker proves the placed
netlist, spares in it, equal to the 1.1 RTL.

Runs
----

The first runs (base-1 to base-4) were measured by a first version of the tree script,
which kept the constraints' derates; their insertion is that mean divided by 1.05, and
their skew was not read. The skew of base-5 and base-6 still carries the derates. From
base-7 on every figure is the tree check's as committed. Each change came from the tree
check's report, the slew check's report or the power report of the run before it.

.. list-table:: Layout runs of release 2.1 (own tree check at SS, extracted, derates out; hold buffers of all stages)
   :header-rows: 1
   :widths: 9 43 10 10 10 10

   * - Run
     - Change against the run before
     - Insertion (ps)
     - Skew (ps)
     - Register slew (ps)
     - Hold buffers
   * - base-1
     - first structure: taps by count, lane gates at the taps' level, gates as leaves, balance on placement estimates
     - 307 (1)
     - –
     - –
     - 5,394
   * - base-2
     - lane gates from the centre over a tap of their own, trunk on M6 and M7 at double width
     - 330 (1)
     - –
     - –
     - 9,198
   * - base-3
     - trunk at four times the width
     - –
     - –
     - –
     - 8,560
   * - base-4
     - taps by column, arms per half of at most 10 taps, lane gates on the arms driving their distribution
     - 281 (1)
     - –
     - –
     - 5,706
   * - base-5
     - base-4 with the spare cells (signoff-10: 89.74 mW)
     - 285.1
     - 75.1 (3)
     - 133.5 (4)
     - 5,598
   * - base-6
     - balance on the global route, hold after global route only, distribution BUFx24 over 8, lane gates from the centre over a tap
     - 274.8
     - 68.6 (3)
     - 64.9
     - 5,544
   * - base-7
     - a feed buffer for each lane gate
     - 284.0
     - 46.0
     - 68.9
     - 5,132
   * - base-8
     - leaves of at most 36 registers behind gates
     - 293.3
     - 120.5
     - 57.0
     - 6,755
   * - base-9
     - leaves of 45, the smallest size within 3 ps (power run: 89.77 mW)
     - 284.8
     - 46.1
     - 66.2
     - 5,231
   * - base-10
     - register slew held to 75% of the aim in the balance
     - 285.2
     - 48.7
     - 65.8
     - 5,281
   * - base-11
     - two leaves for sets over 48 registers, ICGx2 over them
     - 287.0
     - 78.3
     - 57.1
     - 5,572
   * - base-12
     - ICGx5 over two leaves
     - 285.0
     - 57.4
     - 56.9
     - 5,218
   * - base-13
     - no centre buffer (root drives the arms)
     - 276.5
     - 89.0
     - 57.2
     - 6,038
   * - base-14
     - centre again, trunk at double width (signoff-11: 90.04 mW; 5 trunk pins over 80 ps)
     - 282.3
     - 53.7
     - 57.4
     - 5,197
   * - base-15
     - every leaf within 30 um along x plus y
     - 286.6
     - 73.9
     - 41.1
     - 5,492
   * - base-16
     - every leaf within 45 um
     - 286.9
     - 66.9
     - 41.2
     - 5,474
   * - base-17
     - a copy of a gate for each further leaf
     - 287.5
     - 48.5
     - 41.0
     - 6,088
   * - base-18
     - only gated leaves within 45 um, no copies
     - 285.4
     - 74.9
     - 47.0
     - 5,704
   * - base-19
     - base-14 with the trunk at four times the width (trunk pin slew 101.3 ps)
     - 285.0
     - 57.4
     - 56.9
     - –
   * - base-20
     - arms within 88 um of the middle, lane feeds beside the centre, gates and BUFx2 leaves in the balance (tap slew 89.1 ps)
     - 273.2
     - 63.6
     - 56.1
     - 5,495
   * - base-21
     - arms of at most 6 taps (tree pins within 80 ps)
     - 270.4
     - 61.2
     - 55.7
     - 5,243
   * - base-22
     - register slew held to 70% of the aim
     - 269.8
     - 62.8
     - 55.9
     - 5,504
   * - base-23
     - gated leaves within 60 um (up to six a gate; leaf input slew 80.9 ps)
     - 271.8
     - 63.5
     - 47.4
     - 5,776
   * - base-24
     - a gate's own load slew held in the balance (64 ps)
     - 271.2
     - 64.0
     - 46.7
     - 5,795
   * - base-25
     - the same at 52 ps (leaf input slew 81.3 ps)
     - 271.2
     - 63.9
     - 46.9
     - 5,652
   * - base-26
     - wide rule on the nets of gates with several leaves
     - 273.3
     - 65.6
     - 47.6
     - 5,685
   * - base-27
     - at most two leaves a gate (tree pins within 69.5 ps); the release settings
     - 271.7
     - 62.9
     - 46.9
     - 5,356
   * - base-28
     - balance aimed 6 ps later than the mean
     - 272.9
     - 61.2
     - 47.9
     - 5,451

(1) the mean with the derates, divided by 1.05. (2) with the constraints' derates.
(3) the worst register is on ``reg_clk``, whose gated branches the tree builder left
without a tree when given only ``reg_clk``'s own net; from base-14 on it builds
``reg_clk`` whole, with ``clk``'s tree left out.

The runs fall into four attempts, each from a diagnosed cause:

- Structure (base-1 to base-5). Taps grouped by count gave the west half three taps for
  126 um of strip and the controller ten, and one arm spanned 260 um: the arms' and taps'
  wires, not their cells, set the insertion. Taps by column and arms by half brought the
  mean from about 330 to 281 ps.
- Balance (base-6 to base-12). The placement estimates misread the trunk's wires by up
  to 15 ps, differently by level, so the balance reads a global route. The lanes came
  20 ps early from the centre and gained a feed. Hold moved to after global route. The
  skew fell from 75 to 46 ps (base-7), but the slew at spread gate sets stayed over 55 ps.
- Power (base-9, base-14). Leaves of 45 registers and the smallest size within 3 ps,
  to cut the leaves' cost, left the power at 89.77 and 90.04 mW.
- Slew (base-13 to base-27). base-14 broke the clock path limit of 80 ps at the arms'
  inputs (97 ps), where the centre's net reached 145 um. Arms within 88 um of the middle
  and of at most 6 taps, feeds beside the centre, a second leaf for spread gate sets and
  the gates in the balance brought every tree pin within 69.5 ps and the registers within
  46.9 ps, and the insertion to 271.7 ps, with the skew at 62.9 ps.

base-27 is release 2.1's layout (final DEF sha256 38bc1cb3), and signoff-12 its full
sign-off. base-28 changed only the balance's aim and was not kept.

The tree of base-27
-------------------

The tree script reports 951 cells on ``clk``: the root, the centre, 5 arms, 4 lane feeds,
23 taps and 4 lane taps, 24 distribution buffers and 20 in the lanes, 204 inferred gates
and their 314 leaves, 180 free leaves, 156 lane leaves and 11 memory drivers (release
2.0: 1,072 on ``clk``). Arrivals and delays below are at SS on extracted wires, without
the derates, from a session of the layout tool on the final database.

.. list-table::
   :header-rows: 1
   :widths: 20 8 14 12 46

   * - Level
     - Cells
     - Arrival at input (ps)
     - Delay (ps)
     - Cells by size after the balance
   * - root
     - 1
     - 7.8
     - 28.1
     - BUFx24
   * - centre
     - 1
     - 46.6
     - 39.0
     - BUFx24
   * - arms; lane feeds
     - 5; 4
     - 103.2; 90.2
     - 40.9; 33.9
     - BUFx24
   * - lane gates
     - 4
     - 132.0
     - 27.3
     - ICGx5
   * - taps; lane taps
     - 23; 4
     - 154.4; 159.7
     - 39.2; 28.0
     - 13 BUFx24, 6 BUFx16f, 8 BUFx12
   * - distribution; in the lanes
     - 24; 20
     - 192.5; 194.3
     - 37.3; 34.9
     - 23 BUFx24, 14 BUFx16f, 7 BUFx12
   * - inferred gates
     - 204
     - 198.3
     - 31.6
     - 129 ICGx5, 39 ICGx3, 16 ICGx2, 17 ICGx1, 5 ICGx4 (``reg_clk``'s two included)
   * - free leaves; memory drivers
     - 180; 11
     - 233.3; 232.1
     - 36.1; 31.8
     - 84 BUFx24, 66 BUFx16f, 41 BUFx12
   * - leaves behind inferred gates; lane leaves
     - 314; 156
     - 234.1; 233.1
     - 34.8; 34.8
     - 134 BUFx24, 169 BUFx16f, 85 BUFx12, 31 BUFx8, 51 BUFx4

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Plan or aim
     - Release 2.0 (gated-7)
     - Release 2.1 (base-27)
   * - ``clk`` insertion at SS, tree check (sign-off's figure)
     - 283 ps planned, at most 280
     - 329.0 ps (325.5)
     - 271.7 ps (263.7)
   * - ``clk`` insertion at FF, tree check
     - –
     - 199.2 ps (derates in)
     - 176.8 ps
   * - Register skew at SS, tree check (sign-off's figure)
     - at most 20 ps
     - 40.1 ps (26.3)
     - 62.9 ps (53.2)
   * - Register skew at FF, tree check
     - –
     - –
     - 50.8 ps
   * - Slew at register clock pins, SS
     - at most 55 ps
     - 54.4 ps
     - 46.9 ps
   * - Slew at every tree pin, SS (own check, limit 80 ps)
     - at most 80 ps
     - 58.4 ps
     - 69.5 ps
   * - Gate enable setup at SS, hold at FF (worst gate)
     - –
     - +111.3 ps, +63.3 ps
     - +114.6 ps, +91.5 ps
   * - Gate clock ahead of its registers at SS, most
     - –
     - 143.4 ps
     - 148.0 ps
   * - Hold buffers, tree stage and after routing
     - fewer than 2.0
     - 4,965 (1.2: 2,514)
     - 5,356 (82 at the tree, 5,208 after global route, 66 after routing)
   * - Port registers from the mean arrival, sign-off (own check at FF)
     - within 30 ps
     - 13.3 ps (14.8)
     - 25.0 ps (27.5)

The insertion meets its aim by 8 ps and the slews theirs. The skew does not: by the
tree check it is 22.8 ps worse than 2.0's. The report's worst pairs lie in the
controller: the timebase's ``tick_position`` (late, 296.4 ps) against a slot's ``count``
behind its gate (early, 227.2 ps), and within one slot its ``count`` against its
``report_silent``. The gated sets that arrive early even on the smallest cells, and the
balance's steps, add to the timer's early and late difference of up to 20 ps at the
leaves (plan, section Timing at SS). The hold buffers rose by 391 against 2.0; the
lanes' early branches are one cause (review R-25), and the rest were not traced.

Power
-----

.. list-table:: Power on the sustained workload (sign-off, typical corner), mW
   :header-rows: 1
   :widths: 34 22 22 22

   * - Part
     - Analysis (gating-2)
     - Release 2.0 (signoff-9)
     - Release 2.1 (signoff-12)
   * - Block
     - 88.34
     - 89.19
     - 90.34
   * - Logic (block less the SRAMs' 62.25)
     - 26.09
     - 26.94
     - 28.09
   * - Flops
     - –
     - 15.84
     - 15.82
   * - Clock tree
     - –
     - 6.56
     - 7.71
   * - Combinational, leakage
     - –
     - 4.55, 1.05
     - 4.56, 1.04

.. list-table:: Clock tree of ``clk`` by part (``make tree-power`` on the same power runs), mW
   :header-rows: 1
   :widths: 34 33 33

   * - Part
     - Release 2.0
     - Release 2.1
   * - Trunk (buffers that drive no register and no gate)
     - 0.61 (71 cells)
     - 0.82 (31)
   * - Buffers that drive gates (2.0's gate feeds; 2.1's taps with gates)
     - 0.78 (59)
     - 0.70 (27)
   * - Free leaves and memory drivers
     - 4.06 (212; 40.2 registers each)
     - 4.84 (191; 44.9 registers each)
   * - Gates
     - 0.23 (208)
     - 0.16 (208)
   * - Behind the gates: buffers and leaves
     - 0.87 (522)
     - 1.17 (494)
   * - Total
     - 6.53
     - 7.69

Both power goals are missed, and 2.1 reads 1.15 mW over 2.0. The free leaves cost 0.60
uW a register against 2.0's 0.50, because the balance sized 150 of 191 free leaves to
BUFx16f or BUFx24 to meet the mean arrival, and the trunk and tap levels of a structure
that reaches every region at the same depth cost 0.13 mW more than the builder's
trunk and feeds together. The attempts from the power report (base-5: 89.74 mW in
signoff-10; base-9: 89.77 mW; base-14: 90.04 mW in signoff-11; base-27: 90.34 mW) did not
close it, so both goals are listed in ``signoff/pending`` with base-27's figures, and
release 2.1 is not signed off on them. The tree check's skew is listed there too.

Sign-off
--------

signoff-12 is ``signoff run signoff/limpkin_base.toml --record`` on base-27 (the scripts
of commit f12969c, views copied by ``make base-views-commit``): SIGNOFF FAIL before the
pending rows were written, 28 checks passed and only the goals failed (power_mw 90.34 mW,
logic_power_mw 28.09 mW); with the rows in ``signoff/pending`` those two are open. The
project's own checks on the same database passed 9 of 10 (``make signoff-checks-base``):
the floorplan and scan check, the abstract against 1.2's (equal to the nanometre), clock
slew at every corner and mode (69.5 ps at worst), port registers (27.5 ps at worst), the
spare check (792 spares, 2,052 inputs tied in their groups, 720 outputs open, every free
point within 32.5 um of a group), SLVT share, utilization (59.7%), scan shift and the
reset check on the netlist. The tree check failed on skew alone. The placed-stage
floorplan and scan check and the equivalence of the placed netlist with the 1.1 RTL
passed on the same settings (run base-27 in ``build/base_x``).

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  goals        7 of 9 items passed, 0 s
           fail power_mw: 90.34 (at most 88.34)
           fail logic_power_mw: 28.091 (at most 26.09)
   SIGNOFF FAIL limpkin_base (not signed off): 28 passed; failed: goals

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0 (signoff-9)
     - Release 2.1 (signoff-12)
   * - Setup at SS and FF, func and shift
     - +47.2, +243.6 ps; +2,460, +2,710 ps
     - +41.3, +256.8 ps; +2,493, +2,711 ps
   * - Hold at SS and FF, both modes
     - +25.4, +9.6 ps
     - +27.0, +5.8 ps
   * - Cells, synthesized and placed
     - 80,896 and 91,640
     - 80,896 and 92,533 (792 spares)
   * - Cell area, utilization final
     - 15,312 um2, 59.1%
     - 15,509 um2, 59.7%
   * - Static IR drop, worst rail
     - 2.16%
     - 2.16%
   * - Wire length
     - 552,653 um
     - 556,416 um
   * - DRC and router violations
     - 0 and 0
     - 0 and 0

Spare cells
-----------

The spare check counts every spare on base-27's final database against the settings:
each group has 2 SDFHx1, 4 INVx1, 2 NAND2x1, 2 NOR2x1, 1 AND2x2, 1 OR2x2, 2 AO22x1,
2 AO32x1, 1 AO221x1, 1 OA332x1, 2 BUFx2 and its TIEHI and TIELO, all RVT, and the regions
hold 3 groups (filter and each lane), 6 (FFT) and 15 (controller). The spares take
88.7 um2 and leak 71 nW at TT and 0.85 uW at SS; those two figures come from a
calculation on the Liberty made once (run spares-1), not from a committed script. Their
list is ``views/base/spare_cells.tsv`` (``make spare-list``). Run spares-1 placed them in
release 2.0's flow and spares-2 ran sign-off's logic, equivalence, timing and clock
checks on it, which passed without naming a spare.

Reset probe
-----------

The four-state ``reset_both`` probe is traced in ``runs/reset_trace.rst``: the unknown
comes from the register port's handshake before the first reset and the record writes
that it loses, not from a missing reset, and random starts pass on the 1.1 RTL and the
1.2 and 2.0 netlists. 2.1's netlist is 2.0's, and its reset check on the netlist passed.

.. figure:: ../doc/layout_base.png
   :alt: Floorplan of release 2.1, with the cells coloured by unit, the trunk and the spares

   The final DEF of base-27, drawn by ``make base-views``: cells by unit, the root,
   centre, arms, feeds, lane gates and taps joined by lines, and the spare cells in red.

What failed or went unchecked
-----------------------------

- Both power goals are open, as above, and 2.1 takes 1.15 mW more than 2.0.
- The tree's skew (62.9 ps) is over its aim of 20 ps and over 2.0's 40.1 ps; the own
  tree check fails on it alone. Sign-off's own skew figure rose from 26.3 to 53.2 ps.
- The hold buffers did not fall: 5,356 against 2.0's 4,965. Hold at FF is +5.8 ps
  against 2.0's +9.6 ps, and the port registers stand 25.0 ps from the mean arrival
  (limit 30 ps) against 13.3 ps.
- The power estimate by part was made with the first layouts in hand and was wrong in
  sign (review R-28).
- The spare flop and spare gate recipes were tried by the reviewer on copies of the
  database with placement estimates only; no metal-only change has been routed and
  signed off (review R-26, R-27).
- The spares' area and leakage come from a one-off calculation, as above.
- Of the layout runs only base-27 is reproduced by a commit (from f12969c on, final DEF
  38bc1cb3); the others were made on the work tree's scripts between commits, and
  their figures stand as measured.
- No chip has been placed around 2.1; its abstract equals 1.2's (``make check-abstract``)
  and its timing models are held to its build by sign-off.
