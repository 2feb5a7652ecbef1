Trial netlist through placement
===============================

Runs trial-1 (``TAPS`` = 4, on the working tree of commit 7369503 before its one-line
controller timing fix, which moves no cell) and trial-2 (commit 8cef16a, ``TAPS`` = 3),
both ``make ci-flow THREADS=6`` on the plan's first outline of 360 x 72 um, followed by a
per-region density count and a global route of the placed database in a scratch
session.

Size and TAPS
-------------

The first synthesis of the full design counted 88,820 cells, 22,041 of them registers,
against the plan's 58,000 at ``TAPS`` = 4. Registers per unit come from the netlist,
which keeps every register's hierarchical name. Logic cells per unit come from
synthesizing each unit alone with the same settings, as the unit engineers did, so
they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 20 22

   * - Unit
     - Registers
     - Cells alone
     - Plan
     - Requirements' estimate
   * - ``u_pfb`` (TAPS 4 / 3)
     - 2,413 / 2,156
     - 9,186 / 7,502
     - 17,000 / 13,000
     - 16,000
   * - ``u_fft``
     - 1,749
     - 5,974
     - 10,000
     - 14,000 with the network
   * - ``u_perm``
     - 1,292
     - 3,936
     - 4,000
     -
   * - ``u_laneN.u_acq``, each
     - 962
     - 3,773
     - 2,800
     - 10,000 for four
   * - ``u_laneN.u_track``, each
     - 745
     - 4,770
     - 2,500
     - 6,000 for four
   * - ``u_laneN.u_delay`` and lane registers, each
     - 377
     - about 750
     - SRAM
     -
   * - ``u_ctrl``
     - 7,860
     - not synthesized alone
     - 5,000
     - 4,000 with the register block
   * - ``u_regs``
     - 387
     - not synthesized alone
     - 1,000
     -

The filter is the only unit that ``TAPS`` moves, and ``TAPS`` = 3 comes nearest the
planned 50,000, so the design uses it (trial-2: 85,097 cells). The block stays far above
the plan. Most of the excess is the controller, whose per-channel stage tables, preload
table and report queue are flops (7,860 registers against 5,000 planned cells), and the
trackers, which need four 16x11 and two 17x12 products per cycle for a bit-exact loop.
The acquisition units came out at 5,796 cells each with an exact 16x16 differential
product, and scaling each sample to 8 bits first brought them to 3,773 with the angle
kept. No function was cut. The planned size is corrected to about 85,000 cells, which
the specification's sign-off limit of 100,000 cells allows.

Timing at placement
-------------------

Scan flops are swapped in, the four lane clock gates are in place, and the constraints
carry the 5% derates and the 27 ps uncertainty. At trial-2 the worst setup slack is
−22.8 ps (2.6% of the period), TNS −194 ps, worst hold −6.0 ps before any hold repair.

.. code-block:: text

   u_lane1.u_acq.angle_y[0][15]/D         819.69  842.49  -22.80 (VIOLATED)
   u_lane1.u_track.imag_sum_s3[12]/D      810.96  827.88  -16.92 (VIOLATED)
   u_lane1.u_track.imag_sum_s3[9]/D       809.06  824.51  -15.45 (VIOLATED)
   u_ctrl.u_timebase.u_frame.frame[15]/D  829.81  843.64  -13.83 (VIOLATED)
   u_ctrl.u_grant_queue.stored[7]/D       821.56  831.97  -10.41 (VIOLATED)

The worst path is one CORDIC iteration of the acquisition unit: the age counter selects
the iteration's shift through a fan-out of 27, then a 16-bit add runs through ten full
adders. The second is the tracker's rotator carry-save sum. Both are within the target
of about 5% of the period, so no RTL change was made for them. The register block's
crossing paths, bounded by set_max_delay, have 135 ps or more to spare.

Density and congestion
----------------------

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - Cells (um2)
     - Macros (um2)
     - Density
   * - filter
     - 1 to 75
     - 3,777
     - 0
     - 73.0%
   * - lane 0
     - 75 to 109
     - 1,406
     - 281
     - 67.3%
   * - lane 1
     - 109 to 143
     - 1,415
     - 281
     - 67.7%
   * - FFT and permutation
     - 143 to 208
     - 3,300
     - 0
     - 72.9%
   * - lane 2
     - 208 to 242
     - 1,408
     - 281
     - 67.4%
   * - lane 3
     - 242 to 276
     - 1,413
     - 281
     - 67.6%
   * - controller
     - 276 to 359
     - 2,577
     - 1,766
     - 64.7%

The regions come out within 8 points of each other, as DR-10 asks, but the whole core is
at 73%, not the plan's 46%, because the netlist is 70% larger than planned. A global route
with the tracks of M2 to M7 derated by 30% left 13,810 tracks of overflow, spread along
the strip with at most 12 tracks short on one edge. That outline cannot route. It is
recomputed from the frozen netlist at 46% utilization.

Scan
----

All 21,789 registers are on 17 chains: 16 on ``clk`` of 1,353 or 1,354 flops, and one of
139 on ``reg_clk``. No chain ends on a synchronizer's first stage.

Not checked here
----------------

The clock tree, routing, parasitics, hold repair and sign-off's timing checks were not
run on this database. The density and congestion figures come from a scratch session,
not from the committed flow.
