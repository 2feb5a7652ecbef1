Release 2.0, clock gating
=========================

Release 2.0 is release 1.1's function with clock gates inferred by synthesis on its
enabled registers, laid out as a drop-in for the 1.2 derivative. This record covers the
layout runs gated-1 to gated-7 and the sign-off runs signoff-8 and signoff-9. The
analysis before them is ``runs/gating_analysis.rst`` (runs gating-1 and gating-2) and
the design is in the plan, section Clock gating. Every layout run is ``make gated-final``
at eight threads, from synthesis to GDS in about two and a half minutes, and its power
comes from ``signoff run ... --only power`` on its final DEF (sign-off's workload, typical
corner). Figures marked "layout" come from the layout tool's own extraction at SS. The
runs went on to GDS, since the whole flow takes less time than the power check and the
power needs the final DEF; each was read at the clock tree stage (the tree builder's
buffers, skew and slew) before its power was measured.

Synthesis
---------

The 1.1 source synthesizes with the 1.0 script and settings plus clock gating:
one ICGx1 per enable and clock on every set of two register bits or more, sets above 64
bits split, and no gate behind the four lane gates. Synthesis reports 206 gates for
6,913 bits, 236 bits in sets too small, and no enable that it found late. The netlist
has 80,896 cells by sign-off's count (1.2: 89,020), since the hold multiplexers are gone,
and the same 21,989 registers. The floorplan joins the 206 test enables to ``scan_en``.
The layout swaps every flop for a scan flop, and the chains hold 1,365 or 1,366 flops on
``clk`` and 139 on ``reg_clk``, as in 1.2.

.. list-table:: Gates of the release netlist by unit (gate timing of gated-7, enable shares of gating-2)
   :header-rows: 1
   :widths: 30 10 12 16 16

   * - Unit
     - Gates
     - Registers
     - Enable share
     - Estimated saving, mW
   * - ``u_ctrl.g_slot`` (per-channel stages)
     - 132
     - 4,080
     - 1.08%
     - 7.09
   * - ``u_ctrl.u_report_queue``
     - 17
     - 1,024
     - 0.02%
     - 1.82
   * - ``u_perm``
     - 9
     - 576
     - 24.9%
     - 0.77
   * - ``u_ctrl.u_record_engine``
     - 4
     - 153
     - 0.18%
     - 0.27
   * - ``u_ctrl.u_perm_control``
     - 4
     - 138
     - 0.03%
     - 0.24
   * - ``u_ctrl.u_lane_enable``
     - 16
     - 128
     - 0.07%
     - 0.21
   * - ``u_ctrl.u_timebase``
     - 6
     - 128
     - 12.5%
     - 0.19
   * - ``u_ctrl.u_grant_link``, ``u_grant_queue``, ``u_report_link``, ``u_dispatch``
     - 5
     - 282
     - 0% to 0.55%
     - 0.50
   * - ``u_lane0`` to ``u_lane3``, inferred (free registers)
     - 8
     - 280
     - 29.3%
     - 0.34
   * - ``u_regs`` (two gates on ``reg_clk``, one on ``clk``)
     - 3
     - 113
     - 5.7%
     - 0.08
   * - ``u_pfb``
     - 2
     - 11
     - 16.7%
     - 0.01
   * - Lane gates of the RTL, one a lane
     - 4
     - 1,735 each
     - 21.7%
     - –

Runs
----

gated-1 took the first rule of the plan: one gate per enable, sets of eight bits or
more, gates unsplit. Its power report showed the clock tree's trunk at 1.54 mW against
1.2's 0.73 mW, and 1,543 clock buffers against 691. A gate is clocked earlier than its
registers by the tree behind it, and the deep trees behind the largest sets (up to 512
bits) took the gates far ahead of the free leaves, each on a branch of its own.

gated-2 and gated-3 split every set above 32 and 64 bits, so that a gate sits about
where a leaf buffer would. At 64 bits the trunk fell to 1.27 mW and the block to 89.41
mW. At 32 bits the gates drove their registers themselves, and the layout sized over
100 of them up to the ``ICG*DC`` cells, whose clock pin is 5.9 fF against 2.2 fF: the buffers
that feed the gates then took 1.23 mW and the block 90.26 mW.

gated-4 keeps the split at 64, bars the ``ICG*DC`` cells from the layout, and gates every
set of two bits or more, which the analysis found to pay (gating-2). It read 89.04 mW,
the lowest of these runs, and 26.79 mW of logic. A full sign-off of its database passed
every check but the two power goals. Its 89 east pins ended 1 nm short of 1.2's, which
the abstract check found (pins of 1.2 stand 1 nm out of the die), so the flow now centres
each pin on the reference's own rectangle.

gated-5 split at 32 bits on gated-4's rules, to make the gates the leaves with small
clock pins. It needed 310 gates, and the buffers that feed them took 1.16 mW: 90.05 mW,
so the split stays at 64.

gated-6 is gated-4 with the pins centred on 1.2's rectangles. The tree builder then
made 434 free leaves of 18.6 registers each, against 179 of 45.1 in gated-4 and 328 of
45.5 in 1.2, and the free leaves took 4.79 mW against 4.04 mW: 90.12 mW. A change of
1 nm at the pins moved the clock power by 1 mW, so single runs differ by that much.
signoff-8 is the full sign-off of gated-6.

gated-7 gives the tree builder 45 registers per leaf, 1.2's mean
(``clock_leaf_loads``). It made 201 free leaves of 40.2 registers, and the block read
89.19 mW, 26.94 mW of logic. gated-7 is release 2.0's layout, and signoff-9 its full
sign-off.

.. list-table:: Power of the layout runs, mW (sign-off's power check; tree stages by ``scripts/power_breakdown.py``)
   :header-rows: 1
   :widths: 12 30 9 9 9 9 11 11

   * - Run
     - Change
     - Gates
     - Block
     - Logic
     - Flops
     - Clock tree
     - ``clk`` tree cells
   * - 1.2
     - signoff-7
     - 4
     - 99.87
     - 37.62
     - 24.37
     - 8.38
     - 706
   * - gated-1
     - one gate per set of 8 bits or more
     - 162
     - 89.78
     - 27.53
     - 15.98
     - 6.78
     - 1,714
   * - gated-2
     - sets split above 32 bits
     - 290
     - 90.26
     - 28.01
     - 15.98
     - 7.46
     - 1,033
   * - gated-3
     - sets split above 64 bits
     - 186
     - 89.41
     - 27.16
     - 15.88
     - 6.60
     - 1,785
   * - gated-4
     - 2 bits or more, split above 64, no ``ICG*DC``
     - 210
     - 89.04
     - 26.79
     - 15.72
     - 6.54
     - 1,025
   * - gated-5
     - gated-4 split above 32
     - 314
     - 90.05
     - 27.80
     - 15.86
     - 7.36
     - 1,224
   * - gated-6
     - gated-4, pins on 1.2's rectangles
     - 210
     - 90.12
     - 27.88
     - 15.74
     - 7.52
     - 1,282
   * - gated-7
     - gated-6, 45 registers per leaf
     - 210
     - 89.19
     - 26.94
     - 15.84
     - 6.56
     - 1,072

The gate counts include the four lane gates. The power goals stand at the analysis's
estimate for the planned netlist, 88.34 mW and 26.09 mW of logic (gating-2), and every
run misses them. The estimate took the clock tree as 1.2's: the trunk unchanged and
0.447 uW of leaf a register. In gated-7 the buffers that feed the gates take 0.78 mW,
which 1.2's tree does not have, and the free leaves 0.50 uW a register, 0.45 mW more
than the estimate allows them. Together these exceed the 0.85 mW by which the goals are
missed; the rest of the logic came in about 0.4 mW below the estimate. Four changes from the
power report (gated-3, gated-4, gated-5 and gated-7) did not close it, so both goals are
listed in ``signoff/pending`` with gated-7's figures, and release 2.0 is not signed off
on them. The bounds of 95.0 mW and 32.0 mW of logic that the release was set are met.

Timing at the gates
-------------------

``make gated-gate-timing`` times every gate of the final database at SS and FF in both
modes. The inferred gates are clocked up to 112.7 ps before their registers at SS,
and the lane gates up to 143.4 ps. The worst enable has 111.3 ps of setup
slack at SS (``clockgate$_139``, a 7-bit set of the permutation control clocked 37.5 ps early) and 63.3 ps of hold slack at FF (``clockgate$_120`` in the timebase).
Shift mode reads the same hold, and setup of 4.2 ns and more at its 5 ns clock. The
placer puts each inferred gate beside its registers: the distance from a gate to the
centre of its registers (x plus y) is 1.8 um at the median, 10.6 um for nine gates in
ten and 27.8 um at most (gated-7's final DEF).

Sign-off
--------

signoff-9 is ``signoff run signoff/limpkin_gated.toml --record`` on gated-7 (commit
86ccf47): SIGNOFF OPEN, 28 checks passed, with lock, bench, mutants, coverage, gate-level
simulation, equivalence, the register check, crossings, DRC and LVS among them, and
goals die area at most 31,951.7 um2 and cells at most 85,000. The two power goals are
open, as listed in ``signoff/pending``. The project's own checks on the same database
(``make signoff-checks-gated``) passed 8 of 8, the abstract comparison with 1.2's among
them, and the placed-stage floorplan, pin and scan check passed at 57.0%. signoff-8, on
gated-6, gave the same verdict with the same 28 checks.

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 127 s
   PASS  equiv        6 of 6 items passed, 225 s
   PASS  rtl          7 of 7 items passed, 1163 s
   OPEN  goals        7 of 9 items passed, 0 s
   SIGNOFF OPEN limpkin_gated (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Derivative, 1.2 (signoff-7)
     - Release 2.0 (signoff-9)
   * - Outline, pins, supply pins
     - 355.374 x 89.91 um, 439 pins, 25 straps a net
     - the same; the abstract equals 1.2's
   * - Clock gates, registers behind them
     - 4, 6,940
     - 210, 13,853
   * - Cells, synthesized and placed
     - 89,020 and 97,976
     - 80,896 and 91,640
   * - Cell area, utilization placed and final
     - 16,010 um2, 60.0%, 61.4%
     - 15,312 um2, 57.0%, 59.1%
   * - Setup at SS, func and shift
     - +48.1 ps, +2,477 ps
     - +47.2 ps, +2,460 ps
   * - Setup at FF, func and shift
     - +255.9 ps, +2,715 ps
     - +243.6 ps, +2,710 ps
   * - Hold at SS and FF, both modes
     - +25.8 ps, +7.5 ps
     - +25.4 ps, +9.6 ps
   * - Enable setup at SS, hold at FF, at the gates
     - (lane gates only)
     - +111.3 ps, +63.3 ps
   * - Hold buffers, before and after routing (layout)
     - 2,514
     - 4,965
   * - Clock skew, sign-off
     - 21.0 ps
     - 26.3 ps
   * - Port registers from the mean arrival, sign-off and own check at SS
     - 11.4 ps, 12.78 ps
     - 13.3 ps, 14.81 ps
   * - ``clk`` insertion, mean at SS, TT and FF
     - 312.1, 230.1, 183.2 ps
     - 325.5, 240.0, 190.8 ps
   * - Clock-path slew at SS, own check on every tree pin, gates included
     - 55.1 ps
     - 58.4 ps
   * - Power, sustained workload
     - 99.87 mW
     - 89.19 mW
   * - of which flops, clock tree, combinational, leakage
     - 24.37, 8.38, 4.87, 1.04 mW
     - 15.84, 6.56, 4.55, 1.05 mW
   * - of which the SRAMs (estimate)
     - 62.25 mW
     - 62.25 mW
   * - Logic (power less the SRAMs)
     - 37.62 mW
     - 26.94 mW
   * - Energy of the workload run
     - 1,046 nJ
     - 934 nJ
   * - Static IR drop, VDD and VSS
     - 2.03%, 2.16%
     - 2.03%, 2.16%
   * - Wire length
     - 585,729 um
     - 552,653 um
   * - SLVT share
     - 8.7%
     - 9.1%
   * - DRC and router violations
     - 0 and 0
     - 0 and 0
   * - Coverage, lines and branches; mutants
     - 99.4%, 99.2%; 29 of 30, 17 of 20
     - the same (same RTL and bench)

The flops fall by 8.5 mW and the clock tree by 1.8 mW, while the trunk and the buffers
that feed the gates rise by 0.65 mW against 1.2. The port registers stay well within
sign-off's 30 ps. Hold at FF is 2.1 ps better than 1.2's, with twice the hold buffers,
because the gated branches are clocked apart from the free ones.

.. figure:: ../doc/layout_gated.png
   :alt: Floorplan of release 2.0, with the cells coloured by unit

   The final DEF of gated-7, drawn by ``make gated-views``, cells coloured by unit.

What failed or went unchecked
-----------------------------

- Both power goals are open, as above.
- The clock power of single runs moves by about 1 mW with small changes (gated-4 against
  gated-6), so the differences between the runs above are of that order, and only one
  run of each change was made.
- Hold buffers: the layout added 4,965 hold buffers before and after routing, against
  2,514 in 1.2, since the gated branches are clocked apart from the free ones. They are
  in the combinational power.
- The enable shares come from the workload of the bench alone. A four-state run of the
  ``reset_both`` case from an all-unknown start ends in unknown equalizer data and the
  watchdog on the gated synthesized netlist, and in the same way on 1.2's ungated one,
  so it does not come from the gates. Sign-off's gate-level simulation, from random and
  all-one starts, passes every case on both netlists. (The probe was traced after this
  release, in ``runs/reset_trace.rst``.)
- The reset check on the gated netlist watches the control outputs only, and passed
  with one inferred gate's enable tied low, which left registers behind it unknown
  without reaching an output in its window.
- The clock slew check walks the tree through the gates and requires a slew at every
  register and gate clock pin. In the layout tool's timer the gates kept their clock in
  shift mode, so its branch for a gate that passes no edge never ran on a real case. A
  memory's write clock is counted among the tree's pins but not required.
- The port-register check takes the registers on the timer's paths from or to every
  functional port, resets included, against the mean arrival of all registers and
  memories of the clock, at the latest rising edge; it reads 14.81 ps at SS where
  sign-off reads 13.3 ps.
- No chip has been placed around release 2.0. Its abstract equals 1.2's, checked by
  ``make check-abstract``, and its timing models are held to its build by sign-off.
- The memories' clocks are not gated, and their saving by the typical-only views (15.1
  mW) is an estimate only (plan, section Memory clocks).
