RTL freeze and the first full pass
==================================

The RTL is frozen at commit 291ca0f. Runs freeze-1 to freeze-4 took that netlist through
routing at the outline that 46% starting utilization gives, and the ``final`` build of
the same commit went on to GDS, views and the full sign-off run. All were made with
``make`` at ``THREADS=8`` (freeze-1 to freeze-3 with ``BUILD_DIR=build/freeze``).

Outline
-------

The frozen netlist places at 15,165 um2 of cells, 126 um2 of taps and 2,889 um2 of SRAM
(``make ci-checks``). At 46% utilization that needs a core of 39,500 um2, which as a 5:1
rectangle with the 1.08 um core margin is 451 x 90 um. The outline is therefore
450.95 x 89.91 um (die 40,545 um2, core 39,381.7 um2), and the starting placement
measures 46.2% (``check: utilization 46.2% within 3 points of 46%``). ``OUTLINE`` in the
Makefile holds it.

Each region keeps its share of the plan's widths, scaled to the core: filter 93 um,
lanes 0 and 1 85 um, FFT and permutation 82 um, lanes 2 and 3 85 um, controller 104 um.

Routing faults at the delay-line pins
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Delay-line placement
     - Router violations
     - WNS / hold after routing (ps)
   * - freeze-1
     - 445 x 89
     - halo from the region edge
     - 413, all at lane 0's memory
     - not reached
   * - freeze-2
     - 445 x 89
     - pin stubs centred on an M3 track
     - 743, lanes 0, 1 and 2
     - not reached
   * - freeze-3
     - 445 x 89
     - at the phase that routed clean
     - 0
     - +14.6 / +6.4
   * - freeze-4
     - 451 x 90
     - at the phase that routed clean
     - 0
     - +17.0 / +7.9

The faults of freeze-1 were metal spacing, end-of-line and corner spacing on M4 between
signal nets and VDD, all within 50 nm inside the pin edge of ``u_lane0``'s
``fakeregfile_128x64``:

.. code-block:: text

   violation type: Corner Spacing
       srcs: net:_021984_ net:VDD
       bbox = (103.2700, 54.5040) - (103.2850, 54.5280) on Layer M4

The memory's signal pins are 24 nm stubs on its edge, and its M4 supply stripes begin
48 nm inside it at the same heights. A via landing on a stub brings an M4 enclosure
that reaches toward the stripe, and how far depends on where the vertical tracks cross
the stub. Lane 1's memory, in the same orientation at another x, had no faults.
Centring the stubs on M3 tracks (freeze-2) made it worse, so the cause is the phase of
the M3 and M5 tracks (a common period of 0.144 um) at the stub, not a missing track.
Freeze-3 moves each delay line by less than one period, away from its halo, to the
phase at which lane 1 (mirrored) and lane 2 (unmirrored) routed clean in freeze-1. All
four then routed clean, and so did freeze-4 at the final outline. The rule is empirical:
it rests on these runs, not on a model of the router.

Final build
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Cells (synthesis)
     - 85,097, 21,789 registers
     - synthesis log
   * - Placed WNS / TNS / hold, SS
     - −19.4 / −72 / −5.7 ps
     - placement, estimated wires
   * - After the clock tree
     - +19.6 / 0 / +5.3 ps
     - clock stage
   * - After routing, extracted by the flow
     - +17.3 / 0 / +8.0 ps
     - routing stage
   * - Router violations
     - 0
     - routing stage
   * - Worst clock-tree slew, SS / TT / FF
     - 50.2 / 36.6 / 31.5 ps, none of 23,374 pins over 80 ps
     - ``make signoff-checks``
   * - SLVT share
     - 7.7% of 95,004 cells
     - ``make signoff-checks``
   * - Final utilization
     - 46.8%
     - ``make signoff-checks``
   * - Scan
     - 17 chains hold all 21,801 scan flops; every chain shifts clean
     - ``make signoff-checks``
   * - Control outputs after reset
     - none unknown in 405 samples after both resets
     - ``make signoff-checks``

The full sign-off run on this build is recorded in :doc:`first_signoff`.
