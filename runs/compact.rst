Compact derivative
==================

The compact derivative is release 1.1 in an outline of 355.374 x 89.91 um, fixed by
60% starting utilization on a fresh synthesis of the 1.1 source. This record covers the
layout runs compact-1 to compact-4 and the sign-off run signoff-7. The derivation of the
outline and each floorplan decision are in the plan, section Compact derivative. Every
layout run is ``make compact-final`` at eight threads, so from synthesis to GDS in about
three minutes, and figures marked "layout" come from the layout tool's own extraction at
SS, those marked "sign-off" from the sign-off command.

Synthesis
---------

The derivative is synthesized from the RTL with ``eco/eco1/rtl.patch`` and the 1.0
synthesis script and settings. Its netlist is byte for byte the one that ECO 1
synthesizes for its patch (89,027 cells and 21,989 registers by synthesis, 89,020 cells
by sign-off's count). No RTL changed. The layout swaps every flop for a scan flop, and
the sixteen ``clk`` chains hold 1,365 or 1,366 flops each, the ``reg_clk`` chain 139.

Shared flow scripts
-------------------

The flow's outline, regions, grid, clock tree and repair margins moved from the scripts
into a settings file per block, and three options of the layout tool came in through
hooks. Release 1.0 is ECO 1's base, so both were rebuilt with the changed scripts and
compared: the 1.0 final DEF (sha256 363549ae...) and the ECO 1 final DEF (f8c17dd9...)
are byte for byte those of the clean-checkout build of release 1.1, with
``flow/settings/limpkin.tcl``.

Runs
----

compact-1 placed the netlist in a trial outline of 357 x 89.91 um, with region weights
from the units' areas in the routed 1.1 database. Placed cells, taps and memories came to
18,596 um2 (59.7% of the core), which fixed the outline at 355.374 um (plan, section
Outline). That run also gave each unit's placed area, with which the regions were sized
for equal density.

compact-2 was the first full run in the final outline, with the pin placer's own order.
It placed at 60.0% and routed with no violations, setup +37.3 ps and hold −3.8 ps
(layout). Global routing left 18 gcell edges above their reduced capacity by 18 tracks,
with no overflow. Its post-route hold stage added 1,209 buffers, as 1.0's added 1,416,
although only one end missed hold. The layout tool's hold repair also pads ends that
meet the margin narrowly, by an allowance of its own for the wires. The estimates before
routing follow the extraction rules in this flow, and on compact-2's routed database the
estimated and extracted hold slack of the 4,129 ends within 30 ps differed by 0.06 ps on
average (at most 7.3 ps), so that allowance was not needed after routing.

compact-3 padded after routing only the ends that miss the margin
(``routed_hold_missed_only``). The stage added one buffer. A partial sign-off
(slack, electrical and clocks) read setup +43.6 ps at SS and hold +11.0 ps at FF.

compact-4 is compact-3 with every pin in the order and on the layer of release 1.1's
abstract. compact-2 and compact-3 had the same pins on the same edges and within their
regions, but in the order that the pin placer chose, which differed from 1.1 at 401 of
439 places. The order check in ``scripts/floorplan.tcl`` was seen to fail on a
reference abstract with two ``eq0_`` ports exchanged. compact-4 is the derivative of
commit 66c8f44 and later.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - compact-2
     - compact-3
     - compact-4
   * - Placed utilization
     - 60.0%
     - 60.0%
     - 60.0%
   * - Gcell edges over reduced capacity (no overflow)
     - 18
     - 18
     - 31, by 32 tracks
   * - Setup after routing (layout)
     - +37.3 ps
     - +37.3 ps
     - +35.5 ps
   * - Hold after routing, before its repair (layout)
     - −3.8 ps
     - −3.8 ps
     - +8.7 ps
   * - Post-route hold buffers
     - 1,209
     - 1
     - 1
   * - Router violations
     - 0
     - 0
     - 0

The worst setup paths of compact-4 after routing (layout) are lane 2's energy sum in
acquisition (+35.5 ps) and a filter branch's multiply and sum (+39.8 ps). Those of 1.0
by the same measure are the FFT corner turn's multiply (+36.7 ps) and the same filter
branch. None crosses a region, so the narrower strip does not set the clock.

Sign-off
--------

signoff-7 is ``signoff run signoff/limpkin_compact.toml --record`` on compact-4 (commit
66c8f44 with the settings of 34b23cb): SIGNOFF PASS, 29 checks, with lock, bench,
mutants, coverage, equivalence, DRC and LVS among them, and goals die area at most
31,951.7 um2 and power at most 100.19 mW. The project's own checks on the same database
(``make signoff-checks-compact``) passed 6 of 6, and the placed-stage floorplan and scan
check passed with 60.0%.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 392 s
   PASS  clocks       16 of 16 items passed, 834 s
   PASS  ir           2 of 2 items passed, 848 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS limpkin_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (signoff-5)
     - Derivative (signoff-7)
   * - Outline
     - 450.95 x 89.91 um, 40,544.9 um2
     - 355.374 x 89.91 um, 31,951.7 um2
   * - Utilization, placed and final
     - 46.2% (1.0), 48.8%
     - 60.0%, 61.4%
   * - Setup at SS, func and shift
     - +43.1 ps, +2,460 ps
     - +48.1 ps, +2,477 ps
   * - Setup at FF, func and shift
     - +250.8 ps, +2,693 ps
     - +255.9 ps, +2,715 ps
   * - Hold at SS, both modes
     - +25.8 ps
     - +25.8 ps
   * - Hold at FF, both modes
     - +12.1 ps
     - +7.5 ps
   * - Cells, synthesized and placed
     - 89,020 and 102,082
     - 89,020 and 97,976
   * - Cell area
     - 16,204 um2
     - 16,010 um2
   * - Post-route hold buffers
     - 1,416 (1.0), then the change's own
     - 1
   * - Clock skew, sign-off
     - 43.5 ps
     - 21.0 ps
   * - Clock-path slew at SS, own check on every tree pin
     - 79.3 ps
     - 55.1 ps
   * - Port registers from the mean clock arrival
     - 22.3 ps
     - 11.4 ps
   * - ``clk`` insertion, mean at SS
     - 272.8 ps (1.0, signoff-4)
     - 312.1 ps
   * - Power, sustained workload
     - 100.19 mW
     - 99.87 mW, of which the SRAMs 62.2 mW (estimate)
   * - Static IR drop, VDD and VSS
     - 2.31%, 2.35%
     - 2.03%, 2.16%
   * - Wire length
     - 682,454 um
     - 585,729 um
   * - SLVT share
     - 9.9%
     - 8.7%
   * - DRC and router violations
     - 0 and 0
     - 0 and 0
   * - Coverage, lines and branches
     - 99.4% and 99.2%
     - 99.4% and 99.2%
   * - Mutants caught
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20

Hold at FF is 4.6 ps below 1.1's, because the derivative's hold repair aims at 12 ps
before routing and pads after routing only the ends under 10 ps, where 1.1 kept 1.0's
padding of every end near the margin. It is positive at every corner and mode. The IR
drop is lower than 1.1's although the cells' current per area is 1.27 times higher, in
line with the plan: the worst point is still at an SRAM.

.. figure:: ../doc/layout_compact.png
   :alt: Floorplan of the compact derivative, with the cells coloured by unit

   The final DEF of compact-4, drawn by ``make compact-views``, cells coloured by unit.

What failed or went unchecked
-----------------------------

- compact-2's post-route hold repair added 1,209 buffers to a layout that missed hold
  at one end. The cause and the fix are above.
- The pin order of compact-2 and compact-3 differed from release 1.1. They were not
  signed off.
- The derivative's drop was judged by sign-off with the supply held at its M9 pins, as
  for 1.1. No chip grid above it was modelled.
- The derivative has not been placed in a chip, and its abstract and timing models are
  only held to its build by sign-off's ``rebuilt`` check.
- The ``port-register skew`` figure is sign-off's (``clocks`` check, 11.4 ps); the
  project writes no check of its own for it.
