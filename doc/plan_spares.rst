Spare cells
-----------

Release 2.1 is release 2.0's netlist laid out again with groups of spare cells, so that a
later functional change can be made in the metal layers alone. The placement stage makes
them after the timed global placement and the scan stitching (``flow/spares.tcl``) from the
settings ``spare_cells`` (master, count and tie level of each type in a group),
``spare_grid``, ``spare_tie_cells`` and ``spare_reach``, which releases 1.0 to 2.0 leave
empty. The figures come from release 2.0's flow with the values below (run spares-1).

The mix follows functional ECO 1. Against 1.0's final netlist, 1.1's adds 5,801 cells of
patch logic (3,399 AND-OR and OR-AND gates, led by AO32, OA332 and AO221, then 1,188
inverters, 997 AND and OR gates and 216 NAND, NOR, AOI and OAI gates), 188 SDFH registers,
1,866 repair cells (1,183 of them buffers) and 39 clock buffers. That change restructured
half of the design, at 31 gates a register. A change that spares can serve adds a few
registers and some tens of gates mapped by hand, so a group holds two registers and 18
gates of ECO 1's kinds, with more NAND and NOR gates and multiplexers than ECO 1 used.
The block's registers are all SDFH (rising edge, mux scan, no reset), and the kit has no
multiplexer cell, so an AO22 takes an inverter on its select. Spares are RVT, the flavour
that leaks least, since a later swap would change the implant layers. Each type's inputs
are tied to the level with the lower SS leakage (NAND2 0.36 nW at 0, 1.93 nW at 1), but
the flops are tied low, so that their clock and scan enable rest idle.

=============================  =====  ===  =======================================
Cell, each group               Count  Tie  Use
=============================  =====  ===  =======================================
``SDFHx1_ASAP7_75t_R``             2  0    register
``INVx1_ASAP7_75t_R``              4  0    inversion, multiplexer select
``NAND2x1_ASAP7_75t_R``            2  0    any function
``NOR2x1_ASAP7_75t_R``             2  1    any function
``AND2x2_ASAP7_75t_R``             1  0    enable term
``OR2x2_ASAP7_75t_R``              1  1    enable term
``AO22x1_ASAP7_75t_R``             2  1    2:1 multiplexer
``AO32x1_ASAP7_75t_R``             2  1    hold multiplexer with a qualified load
``AO221x1_ASAP7_75t_R``            1  1    ECO 1's third most used gate
``OA332x1_ASAP7_75t_R``            1  1    ECO 1's second most used gate
``BUFx2_ASAP7_75t_R``              2  1    hold and load repair on the new nets
``TIEHIx1``, ``TIELOx1`` RVT    1, 1  -    drive the inputs tied to 1 and to 0
=============================  =====  ===  =======================================

The groups stand on a grid of 12 columns by 3 rows, every 29.4 um along the strip and
29.3 um across it: 36 groups and 792 cells, 1.0% of release 2.0's 80,896 synthesized
cells. The filter and each lane hold 3 groups, the FFT region 6 and the controller 15. A
point within 4 um of a memory moves to the nearest edge of that zone (5 points), and
detailed placement legalizes each group around its point. Every free point of the core is
then within 32.5 um of a group's centre along x plus y, and ``spare_reach`` is 33 um. The
spares take 88.7 um2 (0.29% of the core) and, in their tied states by the RVT Liberty,
leak 71 nW at TT and 0.85 uW at SS.

Inputs go to the group's own TIEHI or TIELO cell, and outputs stay open. Names are
``spare_CC_R_N`` for column ``CC`` and row ``R``, ties ``spare_CC_R_tie_high`` and
``_tie_low`` on nets ``spare_CC_R_high`` and ``_low``. Checks tell spares by this prefix,
and only where the settings place spares. Spares, flops included, and tie nets are
dont_touch against every repair, and the tree builder runs with them in place. In run
spares-1 all 792 reached the final database with their masters and connections, 67 moved
by at most 0.43 um, and routing ended with no violations. Before you reconnect a spare,
clear dont_touch on it and on its tie net, because the layout refuses to disconnect them.
The equivalence check of the placed netlist passes with the spares in it, since their open
outputs give it nothing to compare. Sign-off's logic and timing checks (run spares-2) pass
and name no spare. They count release 2.0's 21,996 clock pins and find no unclocked
register, unconstrained endpoint or unlisted constant output, so only the own check below
looks at the spares. The spares moved 2,346 cells by up to 1.6 um, and with the same
settings the tree builder then made 1,070 leaf buffers where release 2.0 has 759. Judge
2.1's tree and clock power on its own layout.

A spare flop's clock pin is tied low with D, SI and SE, so it takes no clock power and is
no sink of the tree. To use one, move its CLK to the nearest leaf net of its clock (the
output of the nearest leaf buffer that drives that clock's registers, or the GCLK net of
the gate whose set it joins), route that net and the tie net again, and list the register
under the frozen clock tree's exceptions. Spare flops are on no scan chain. They have no
clock in the base, so a chain through one would not shift, and the chains are stitched
before the spares exist, so every functional flop stays a scan flop on release 2.0's
balanced chains (1,365 or 1,366 flops on each ``clk`` chain, 139 on ``reg_clk``). A spare
flop put to use stays off the chains with SE and SI tied low. The floorplan check leaves
spare flops out of its chain and scan enable counts, and the clock slew check requires
only the spare clock pins that are on the tree. ``make check-spares`` holds the final
database to this plan, and ``make spare-list`` writes every spare's name, master, place,
orientation and region to ``spare_cells.tsv`` in the views.
