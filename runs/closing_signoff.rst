Closing sign-off
================

This record follows the block from the second full run (``runs/second_signoff.rst``) to
SIGNOFF PASS. Sign-off runs named ``signoff-slack*`` are partial runs (``--only slack,
electrical``, with ``clocks`` in signoff-slack2) on the database of a working tree; the
full runs signoff-3 and signoff-4 are ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
in a fresh clone with an empty ``build/``.

Limits
------

The locked limits now give port entries for the clocks, resets and scan ports in
``func`` and for the functional ports in ``shift``, and the goal ``die_area_um2`` of at
most 40,545 um2. With them, sign-off's early run on the placed database failed only on
its own pending rows (``nothing fails under the pending row``), so the twelve ``sdc``
rows left ``signoff/pending``. The ``sdc`` check passes 21 of 21 items in both full runs.

Shift hold at its cause
-----------------------

In signoff-2 the first flops of chains 0 and 1 missed shift hold by 39.6 ps at SS, and an
ECO added three HB1xp67 buffers at every chain head, a cell that the layout's own
dont-use list excludes. The flow's repairs read only the functional mode, where
``scan_en`` is held at 0 and the scan inputs carry no hold check, so they never saw the
shift paths and took out the two buffers that stitching had put at each head.

The layout flow now reads ``constraints/layout.sdc``, a view of both modes with
``scan_en`` free, the scan ports timed for hold from 0 at the mean clock arrival and
bounded by shift mode's 2 ns. Its hold repairs see the functional paths and the chains
together. The stitching no longer adds buffers, and the ECO stage (``eco/hold.tcl``)
repairs hold on the extracted routed wires with the layout's own cells, so it adds
BUFx2-class buffers and no HB cells. In signoff-slack1 (flow of commit fbd78a9 on the
synthesis of commit 70b917d), the ECO stage added nothing, because it still timed wires
without parasitics, so the database was the routed one:

.. code-block:: text

   hold/shift/SS  0.012106 ns (at least 0), u_pfb.u_line_b.stage[17][3]$_DFF_P_/QN to u_pfb.u_line_b.stage[13][1]$_DFF_P_/SI
   hold/shift/FF  0.00374 ns (at least 0), reg_wdata[25] to u_regs.u_port.wdata_pin[25]$_DFF_P_/D
   PASS  slack        36 of 36 items passed

The routed database met shift hold at SS and FF before any ECO. Its hold margin at FF
(3.7 ps, on a register port input) was below the 7.2 ps of the ECO database of
signoff-2, so the repairs after the tree, after global routing and in the ECO now aim
at 10 ps, and the ECO times extracted wires (``extract_parasitics -for_timing``).

Controller equivalence
----------------------

The ``[[retimed]]`` entry for ``u_ctrl.*`` is gone. The 2,284 unmatched registers were
no merge or recoding: the register check read two one-bit unpacked arrays in the lane
links with their elements numbered from the other end, so eight valid flops met the
wrong partners and everything that reads them failed with them. Synthesis now names the
last flop of each array after the port that it drives (``runs/rtl_register_names.rst``).
In signoff-4, ``rtl`` proves 21,294 of 21,789 next states, every clock, reset, output
and macro input, and 64 random runs of 20,000 cycles find no difference for the other
495, which are datapath registers (acquisition, filter and corner turn), none in the
controller. ``equiv`` proves all 21,801 registers.

Run signoff-3
-------------

Commit f6db906. Every check passed but one goal:

.. code-block:: text

   FAIL  goals        4 of 5 items passed, 0 s
           fail die_area_um2: 40545 (at most 40545)
   SIGNOFF FAIL limpkin (not signed off): 28 passed; failed: goals

The floorplan took whole rows and sites from a target of 451 x 90 um and made the die
450.954 x 89.91 um, 40,545.27 um2. The frozen outline is 450.95 x 89.91 um. The
floorplan now makes the die exactly the outline, with the same core of 8,311 sites and
325 rows, so the right margin is 1.076 um in place of 1.080 um.

That moved every placement a little, and setup fell from +39.0 ps to +21.9 ps in
signoff-slack3, on a path through the FFT's corner turn multiplier. The repairs after
the tree and after global routing now aim at 25 ps of setup, which gave +43.1 ps in
signoff-slack4.

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - Setup margin of the repairs
     - Setup, func SS
     - Hold, FF (both modes)
   * - signoff-slack2
     - 450.954 x 89.91
     - 0
     - +39.0 ps
     - +11.7 ps
   * - signoff-slack3
     - 450.95 x 89.91
     - 0
     - +21.9 ps
     - +11.7 ps
   * - signoff-slack4
     - 450.95 x 89.91
     - 25 ps
     - +43.1 ps
     - +12.0 ps

Run signoff-4
-------------

Commit 3e46f68, from a fresh clone with an empty ``build/``: the flow to GDS, the views,
the picture, then the sign-off command with ``--record`` and the six own checks. It took
about 26 minutes, 21 of them in the sign-off command.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 294 s
   PASS  sdc          21 of 21 items passed, 865 s
   PASS  mutants      2 of 2 items passed, 1228 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS limpkin: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff checks failed: none
   6 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2
     - signoff-4
   * - Setup slack, func, SS
     - +26.5 ps
     - +43.1 ps
   * - Hold slack, func, SS / FF
     - +21.0 / +7.2 ps
     - +25.8 / +12.0 ps
   * - Hold slack, shift, SS / FF
     - −39.6 ps / –
     - +25.8 / +12.0 ps
   * - Clock skew, port skew
     - 18.5, 8.5 ps
     - 32.0, 11.9 ps
   * - Clock slew, own check at SS
     - 50.2 ps
     - 70.8 ps (limit 80 ps)
   * - IR drop, power
     - 2.35%, 99.8 mW
     - 2.35%, 99.5 mW
   * - Placed cells, utilization
     - 95,373, 46.9%
     - 96,930, 47.4%
   * - Coverage, lines and branches
     - 99.7%, 99.6%
     - 99.7%, 99.6%
   * - Mutants, all and control
     - 28 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - DRC, router violations
     - 0, 0
     - 0, 0

``runs/signoff.csv`` holds the figures that this run recorded. The block has 1,557 more
placed cells than in signoff-2, most of them the 1,416 hold buffers that the ECO stage
added (``eco: 1416 cells added and 0 resized, 2807 nets to route again``), and the own clock slew check reads a leaf
buffer at 70.8 ps at SS, 9 ps under the limit.

Not run or not judged
---------------------

- Sign-off's ``antenna`` check does not apply to the kit, and ``frozen``, ``levels`` and
  ``faults`` have nothing to judge here.
- Four mutants survive (``runs/mutants.rst``), within the bars.
