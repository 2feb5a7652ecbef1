Clock gating analysis
=====================

Release 2.0 is planned as the 1.1 function with clock gates inferred by synthesis, laid
out as a drop-in for the 1.2 derivative. This record gives the power of the 1.2 database
at the sustained workload, the enabled registers and their enable shares in the same
workload, the memories' access shares, and an estimate of what gating saves. Every
figure comes from ``make gating-analysis`` (run gating-1, four threads, about 20 s),
which you can repeat on any gated netlist:

.. code-block:: text

   make gating-analysis THREADS=4 GATED_NETLIST=<gated synth.v> GATING_DIR=build/gating/m1

It reads the sign-off run signoff-7 of the 1.2 database (``report.json`` gives 99.867
mW, so it is that run), its final netlist and the fresh synthesis of the 1.1 source that
1.2 was laid out from. Two trial netlists were analysed. Both are synthesized from the
1.1 source by the project's synthesis script with inferred clock gating (ICGx1, one gate
per enable and clock, no gate behind the four lane gates). Release 2.0's synthesis target
builds them with other set sizes, for example
``make gated-synth GATED_DIR=build/gating/m1 GATE_MIN_BITS=1 GATE_MAX_BITS=100000``. The first gates every enable
set (m1, 198 gates, 78,406 cells) and the second sets of 8 bits or more (m8, 158 gates,
78,699 cells). Figures are for m1 unless m8 is named.

Power of the 1.2 database
-------------------------

``scripts/power_breakdown.py`` classifies every instance of the final netlist and sums
sign-off's instance table (``power/instances.tsv``, typical corner). The clock tree is
every buffer, inverter and clock gate reached from ``clk`` or ``reg_clk`` through its
input: 721 cells on 723 clock nets, the four lane gates among them. Flops are the
sequential cells, memories the seven macros, and everything else is combinational.
Leakage is given apart from the dynamic power. Flops and memories take their unit from
their names. A combinational cell takes the unit of the first register or memory that
it feeds, found backwards from the data pins (scan pins left out), so that a unit's
logic is the logic in front of its registers.

The groups match sign-off's figures to 0.0001 mW. Sign-off's memory figure also adds a
fixed 4.0 mW to each macro instance, which the instance table leaves out (the limits
file, section power). The script adds it from that file, and stops if the total differs
by more than 0.01 mW.

.. list-table:: 1.2 at the workload (signoff-7), mW
   :header-rows: 1
   :widths: 28 12 12 12 12 12

   * - Group
     - This record
     - Sign-off
     - Dynamic
     - Leakage
     - Share
   * - Flops
     - 24.366
     - 24.366
     - 24.336
     - 0.030
     - 24.4%
   * - Clock tree
     - 8.381
     - 8.381
     - 8.378
     - 0.003
     - 8.4%
   * - Combinational
     - 4.872
     - 4.872
     - 4.771
     - 0.100
     - 4.9%
   * - Memories (views and fixed core power)
     - 62.248
     - 62.248
     - 33.346 + 28.000
     - 0.902
     - 62.3%
   * - Total
     - 99.867
     - 99.867
     - 98.831
     - 1.035
     -

The logic (power_mw less macro_power_mw) is 37.62 mW, and its leakage is only 0.13 mW
of the 1.035 mW, since 0.902 mW is the macros' own.

.. list-table:: By unit, mW (flops and logic dynamic, memories with their leakage and fixed core power, totals with all leakage)
   :header-rows: 1
   :widths: 30 12 12 12 14

   * - Unit
     - Flops
     - Logic
     - Memories
     - Total
   * - ``u_pfb``
     - 3.336
     - 0.669
     - –
     - 4.044
   * - ``u_fft``
     - 2.667
     - 0.504
     - –
     - 3.181
   * - ``u_perm``
     - 1.881
     - 0.421
     - –
     - 2.303
   * - ``u_lane0`` to ``u_lane3``, each
     - 1.26
     - 0.54 to 0.62
     - 10.20 (delay line)
     - 12.01 to 12.09
   * - ``u_ctrl.g_slot`` (per-channel stages)
     - 5.688
     - 0.173
     - –
     - 5.869
   * - ``u_ctrl.g_lane`` (lane links)
     - 1.631
     - 0.461
     - –
     - 2.093
   * - ``u_ctrl.u_record_engine``
     - 0.951
     - 0.009
     - 14.310 (two banks)
     - 15.279
   * - ``u_ctrl.u_grant_queue``
     - 0.301
     - 0.001
     - 7.155
     - 7.457
   * - ``u_ctrl.u_report_queue``
     - 1.367
     - 0.001
     - –
     - 1.370
   * - Rest of ``u_ctrl`` (timebase, dispatch, links, enables, tables, select)
     - 1.092
     - 0.149
     - –
     - 1.248
   * - ``u_regs`` and the reset synchronizers
     - 0.379
     - 0.004
     - –
     - 0.384
   * - Clock tree
     - –
     - 8.381
     - –
     - 8.381
   * - Logic that feeds no register (outputs only)
     - –
     - 0.078
     - –
     - 0.078

Of the clock tree's 8.378 mW, the 339 leaf stages of the free-running ``clk`` take
6.676 mW for 14,921 loads (0.447 uW a load), its 47 trunk stages 0.734 mW, the 316
stages behind the four lane gates 0.937 mW, and ``reg_clk`` 0.026 mW. The 14,910 flops on
the free-running ``clk`` take 21.254 mW (1.43 uW each), the 6,940 behind the lane gates
3.048 mW (0.44 uW each), and the 139 on ``reg_clk`` 0.034 mW.

Enabled registers and enable shares
-----------------------------------

``scripts/enable_share.sh`` runs the bench's ``+test=workload +period_ns=0.889`` on a
gated netlist in four-state gate-level simulation, with the kit's cell models
(``-nospecify``, threshold flavours mapped to RVT) and the memory models in ``sim/``.
Each flop sits behind a wrapper that delays its output by 1 ps, because without delays a
flop behind a clock gate sees its edge a step after the flops that feed it. A generated
monitor (``scripts/enable_monitor.py``) counts, for every clock gate, the rising edges of
its clock, those at which ENA is 1 or unknown, and the rising edges of GCLK. It counts
from the first release of ``rst_n`` (35.56 ns) to the end of the run (10,474.23 ns,
11,742 ``clk`` edges), and writes every count every 16 edges, so the traffic window that
the bench reports (5,704 to 7,062 ns, cut at 5,710.5 to 7,061.8 ns, 1,520 edges) comes
from the same run. The run takes 2 to 3 s, so no faster alternative was needed. Two runs
gave the same table byte for byte.

The script stops if the run does not end with ``BENCH PASS``, if a gate in a given list
(``EXPECT_GATES``) is missing from the netlist, if a gate sees no clock edge, if an
enable is unknown at an edge, or if the GCLK edges differ from the enabled edges. It was
seen to fail on a list that named ``clockgate$_999`` ("1 of 2 expected gates are not in
the netlist") and on ``+test=no_such_test`` ("the run printed BENCH FAIL"). The workload
passed on both trial netlists (m1 and m8), which is the only functional check of them
here.

The four lane gates were enabled at 21.5% to 21.8% of the edges over the run (100% in
the traffic window). Sign-off's activity of lane 0's gate in signoff-7 (the final
netlist in the other simulator, from time 0) gives 22.08%, against 21.84% here.

.. list-table:: Inferred gates of m1 by unit (shares over the run, weighted by bits)
   :header-rows: 1
   :widths: 34 10 10 14 16

   * - Unit
     - Gates
     - Bits
     - Enable share
     - Estimated saving, mW
   * - ``u_ctrl.g_slot``
     - 132
     - 4,096
     - 1.08%
     - 7.116
   * - ``u_ctrl.u_report_queue``
     - 17
     - 1,024
     - 0.02%
     - 1.823
   * - ``u_perm``
     - 2
     - 576
     - 24.9%
     - 0.783
   * - ``u_ctrl.u_record_engine``
     - 3
     - 153
     - 0.18%
     - 0.271
   * - ``u_ctrl.u_perm_control``
     - 4
     - 138
     - 0.03%
     - 0.243
   * - ``u_ctrl.u_grant_link``
     - 2
     - 122
     - 0.55%
     - 0.216
   * - ``u_ctrl.u_lane_enable``
     - 16
     - 128
     - 0.07%
     - 0.206
   * - ``u_ctrl.u_timebase``
     - 6
     - 128
     - 12.5%
     - 0.193
   * - ``u_ctrl.u_report_link``, ``u_grant_queue``, ``u_dispatch``
     - 3
     - 160
     - 0% to 0.27%
     - 0.283
   * - ``u_lane0`` to ``u_lane3``
     - 8
     - 280
     - 29.3%
     - 0.344
   * - ``u_regs`` (two gates on ``reg_clk``, one on ``clk``)
     - 3
     - 113
     - 5.7%
     - 0.079
   * - ``u_pfb``
     - 2
     - 11
     - 16.7%
     - 0.013
   * - Total
     - 198
     - 6,929
     - 4.26%
     - 11.572

The gates hold 1 to 512 bits (median 24). Of the 6,929 bits, 5,086 are behind gates
enabled in less than 0.1% of the edges (138 gates, mostly held burst and record fields),
1,040 behind gates enabled at 10% to 30%, and only 29 above 30% (the highest is 75.1%, a
6-bit set in each lane). In the traffic window the weighted share is 4.9%. Each gate's
registers, unit, size and shares are in ``runs/gating_analysis_gates.tsv``, generated by
``scripts/gating_estimate.py``.

Memory access shares
--------------------

.. list-table:: Over the run (11,742 ``clk`` edges), from the same simulation
   :header-rows: 1
   :widths: 36 20 20 24

   * - Memory
     - Enable
     - Share
     - Traffic window
   * - Delay lines (each of four)
     - write ``wen_in``
     - 49.98%
     - 50.0%
   * - Delay lines (each of four)
     - read ``ren_in``
     - 100%
     - 100%
   * - Grant queue
     - ``ce_in`` (writes)
     - 0.55% (0.27%)
     - 0%
   * - Record banks (each of two)
     - ``ce_in`` (writes)
     - 0.82% (0.41%)
     - 2.1% (1.05%)

The delay line's read enable is tied high in ``delay_line.sv``, so it reads every cycle,
although the plan's memory table gives one read every two cycles.

Saving and cost of a gate
-------------------------

``scripts/gate_cells.tcl`` takes the cells' figures from the kit's typical Liberty (RVT,
TT, 0.7 V) with OpenSTA at 20 ps clock slew and 1.125 GHz. The flop's clock figure is the
internal power of SDFHx1 with its clock running and its data held, since the layout swaps
every flop for a scan flop.

.. list-table:: Figures of the estimate
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Value
     - Source
   * - ICGx1 internal power, enable low / high
     - 0.379 / 1.054 uW
     - Liberty, OpenSTA
   * - ICGx1 CLK pin, 2.139 fF switched every cycle
     - 1.179 uW
     - Liberty
   * - ICGx1 area
     - 0.262 um2
     - Liberty
   * - SDFHx1 clock internal power
     - 1.359 uW
     - Liberty, OpenSTA
   * - Leaf clock stages and wire per flop
     - 0.447 uW
     - signoff-7, free-running ``clk`` leaves
   * - Hold cells before the gated flops in 1.2
     - 6,137 cells, 0.016 mW
     - signoff-7
   * - Cells and area, ungated / m1 synthesis
     - 89,027, 16,389 um2 / 78,406, 15,305 um2
     - synthesis reports

Per gate the estimate is: saving = bits x (1.359 + 0.447 uW) x (1 - share) + the hold
cells' internal and leakage power, and cost = 0.379 + 0.675 x share + 1.179 uW, both
scaled by 0.889/5 for ``reg_clk``. It assumes that the tree rebuilt behind a gate costs
what 1.2's leaves cost per flop and that the trunk is unchanged, and it leaves out the
enable logic, the datapath (whose toggling does not change) and glitches.

The hold cells are nearly free in power (0.002 uW a bit), because their inputs seldom
toggle, but synthesis removed 10,621 cells and 1,084 um2 with them, 0.164 um2 a bit
after the gates' own area. Power then breaks even at 0.87 bits at a share of 1%, 1.0 at
10%, 2.1 at 50%, 4.6 at 75% and 11.9 at 90%. At the typical share here (under 10% for
most gates) every enable set is worth a gate on power, down to a single bit, and from 2
bits on area as well (area breaks even at 1.6 bits). No gate of m1 has a negative
estimate. A set enabled in more than about 90% of the cycles needs 12 bits or more.

.. list-table:: Estimated power after gating sets of at least N bits (from 37.62 mW of logic, 99.867 mW in all)
   :header-rows: 1
   :widths: 14 12 12 16 16 16

   * - N
     - Gates
     - Bits
     - Saving, mW
     - Logic, mW
     - Total, mW
   * - 1 (m1)
     - 198
     - 6,929
     - 11.57
     - 26.05
     - 88.30
   * - 8 (m8)
     - 158
     - 6,772
     - 11.43
     - 26.19
     - 88.44
   * - 16
     - 137
     - 6,587
     - 11.15
     - 26.47
     - 88.72
   * - 32
     - 98
     - 5,835
     - 9.88
     - 27.74
     - 89.99
   * - 64
     - 25
     - 2,256
     - 3.67
     - 33.95
     - 96.20

The m8 netlist's own run gives the same 11.43 mW. Sets below 8 bits add 0.14 mW for 40
more gates, so m8 keeps 99% of the saving with fewer branches in the tree.

After gating, the logic's floor is the flops that load every cycle: 7,842 flops with no
enable (filter 2,145, FFT 1,749, permutation 716, lane links 1,024, record engine 556,
lanes 278 each and others) take 11.87 mW, and their leaves about 3.5 mW. Then come the
datapath logic (4.77 mW), the lane gates' domain (3.05 mW of flops and 0.94 mW of tree),
the trunk (0.76 mW), the new gates (about 0.31 mW) and the logic's leakage (0.13 mW).

Memory clocks
-------------

The kit's memory Liberty charges each clock pin 1.345 pJ at each rise and each fall, with
no condition on the chip enable, write enable or address, so each clock pin costs 3.03 mW
at 1.125 GHz whether the memory is accessed or not. Gating each memory clock by its
enable would save, by these views, 3.0 mW for each record bank and the grant queue and
1.5 mW for each delay line's write clock (none on its read clock, which reads every
cycle), 15.06 mW in all, apart from the logic's 11.57 mW. This saving is an artifact of
typical-only views without access-dependent power: a real memory with its chip enable low
draws little at its clock, and sign-off's fixed 4.0 mW a macro does not change. It is
not counted in the totals above.

Planned netlist
---------------

The plan (section Clock gating) takes the analysis's break-even: every set of two bits or
more gets a gate, and a set of more than 64 bits is split into gates of at most 64 bits
with copies of its enable, so that a gate drives about as many clock pins as a leaf
buffer. Run gating-2 repeats the estimate on that netlist, release 2.0's synthesis
(``build/gated/synth.v``, 206 gates for 6,913 bits, 236 bits in sets too small):

.. code-block:: text

   make gating-analysis THREADS=4 GATED_NETLIST=build/gated/synth.v GATING_DIR=build/gating/planned

.. list-table:: Estimate for the planned netlist (gating-2)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Logic, mW
     - Total, mW
     - Saving, mW
   * - Gates on every set of 2 bits or more, split above 64
     - 26.09
     - 88.34
     - 11.53

The split adds gates but no estimated cost beyond their own, since the estimate takes
the tree behind a gate to cost what 1.2's leaves cost. These two figures are the goals
of release 2.0's sign-off configuration.

What was not measured
---------------------

- No gated netlist was laid out, so every saving is an estimate from 1.2's tree and the
  kit's cells. The leaf and trunk after a new tree, the gates' placement and the enable
  paths were not built.
- Both trial syntheses miss the clock by their estimate of the layout (m1 by 169 ps, m8
  by 129 ps, on a lane tracker path), where the ungated synthesis met it with 3 ps to
  spare. Timing after gating is the main open risk.
- Equivalence of the trial netlists with the RTL was not checked, and the workload is the
  only bench run on them.
- The enable shares come from the workload alone. Their share outside it (long idle or
  full traffic) was not measured.
- Clock slew was taken as 20 ps for the cells' figures. From 5 to 40 ps the flop's figure
  moves by 3% and the gate's by 6%.
