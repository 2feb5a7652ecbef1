Functional ECOs
===============

A functional ECO brings an RTL change into the routed database of a release without
placing or routing the block again. The RTL change is a unified diff against ``rtl/``. The
flow synthesizes the patched RTL with the script and settings of the release, compares the
two synthesized netlists, copies the cones that changed into the release's final database,
and routes only the nets that the change touched. Every other cell stays where it is.

ECO 1 is described by ``eco/eco1.mk``, which the ``Makefile`` includes after
``eco/eco1/source.mk``. The 1.0 build folder (``ECO1_BASE``, by default ``build/limpkin``)
is only read, and everything is written to ``build/eco1``.

Stages
------

Each stage has a content key, like the stages of the flow, so it runs again only when the
content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Script
   * - ``eco1-source``
     - ``build/eco1/src``: copies of ``rtl/`` and the testbench with the patches applied
       without fuzz (``eco/eco1/source.mk``)
     -
   * - ``eco1-synth``
     - ``synth.v`` of the patched copy, by ``tools/synth.tcl`` with the 1.0 settings; the
       file list is ``design.json``'s with ``rtl/`` moved into the copy
     - ``scripts/eco_design.py`` checks ``eco/eco1/design.json``
   * - ``eco1-patch``
     - ``patch.json`` and its Tcl rendering ``patch.tcl``
     - ``scripts/eco_patch.py``
   * - ``eco1-edit``
     - ``edited.odb`` and ``scan_chains.txt``
     - ``flow/eco_edit.tcl``
   * - ``eco1-route``
     - ``routed.odb``
     - ``flow/eco_route.tcl``
   * - ``eco1-hold``
     - ``eco.odb``: hold repair of the change's own nets on the extracted wires, with every
       other net held, by the 1.0 change script with its own edits
     - ``flow/eco.tcl``, ``eco/eco1/hold.tcl``
   * - ``eco1-margin``
     - ``margin.odb``, with ``budget_func.txt``, ``budget_shift.txt``, ``swap_func.odb`` and
       ``swap_shift.odb`` on the way
     - ``flow/eco_budget.tcl``, ``flow/eco_swap.tcl``, ``flow/eco_margin.tcl``
   * - ``eco1-final``
     - ``final.odb``, ``final.def``, ``final.v`` and ``final.gds``
     - ``flow/finish.tcl``, ``flow/stream_gds.py``
   * - ``eco1-timing``
     - ``timing.rpt``: worst slack before and after in each mode and corner, the change
       figures, and ``removed_cells.txt``
     - ``flow/eco_timing.tcl``, ``scripts/eco_figures.py``
   * - ``eco1-equivalence``
     - ``equivalence.pass``: the finished netlist proved equal to the patched synthesis
     - ``eco_equivalence`` in ``tools/tools.mk``

You run the whole change with ``make eco1-final eco1-timing eco1-equivalence``. When
``design.json`` gains or loses a source, ``make eco1-design`` renews the source lists of
``eco/eco1/design.json`` and keeps its other keys. Synthesis stops while the two are out of
step.

Patch computation
-----------------

Register names match between the two synthesized netlists, while gate and net names do
not. A register that synthesis names after another kind (``$_DFF_P_`` and ``$_DFFE_PP_``)
is taken as the same register and renamed in the database.

The endpoints are the inputs of registers, memories and clock gates, and the output
ports. Each endpoint's cone is compared by structure: cell functions and connections, with
the leaves named by register, port, memory pin or clock gate. An endpoint is changed when
it belongs to a new register, reads a new or removed register, or gives another value on
4,096 random patterns. Flat synthesis rebuilds logic all over the block, so many cones
differ in structure and agree in value. Inside the modules that the patch changes, each of
these is proved equal by the solver or taken as changed. Outside them, the cone keeps its
1.0 logic on the random agreement, and the equivalence check of the finished netlist is its
proof.

The changed cones are copied from the patched netlist back to their leaves. A net of 1.0
is reused instead where its signature is the same, or where its value is the same and the
solver proves it. A reused net must give the same value in the routed netlist too, because
the layout's repairs rebuild logic under old names (350 nets of 1.0 failed that test in
ECO 1), and it must lie no deeper in its logic than the new net, so that it does not
lengthen the new paths.

Edit of the routed database
---------------------------

``flow/eco_edit.tcl`` starts from ``final.odb`` of 1.0, removes the fill and locks every
placed cell. It adds the new cells and nets, moves the changed endpoints onto their new
cones, takes the removed flops out of their chains and sweeps the logic that drives nothing
any more. Taps, fill, the clock tree, memories and ports are never swept.

The new cells start at the mean of the cells that they connect to, and an incremental
global placement then spreads them, since every other cell is locked. Without the spread,
the cones of ECO 1 piled up beside the record engine at up to four times the routing
capacity, and detailed routing ended with 69,528 violations.

New flops become the scan flop of the same drive and threshold. Each takes the clock leaf
net of its clock that is nearest, the scan enable of the chain flop that is nearest, and
the place just ahead of that flop in its chain, so that each flop's QN still drives the
next flop's SI. The second stage of a synchronizer is never chosen, which keeps it right
behind its first stage. The chains are written to ``scan_chains.txt`` in the format of the
placement stage, so ``make check-scan-shift BUILD_DIR=build/eco1`` simulates them.

For the timing repair, every 1.0 cell and every net that the change did not touch is held
with dont-touch. The repairs therefore size and buffer only the new cells and the touched
nets, with the margins of the flow (25 ps setup, 10 ps hold). A second setup pass may
swap 1.0 cells to another threshold, which keeps their width. The edit fails if any 1.0
cell has moved.

The touched nets lose their wires and are routed again by incremental global routing in
the edit stage and detailed routing in the route stage. The margin stage follows the hold
repair of the change's own paths. Finishing is the 1.0 script, which
fills the rows, checks the taps against the 1.0 placement and writes the final database,
DEF and netlist.

Margins of 1.0
--------------

The change reroutes wires and loads the clock tree, so a few paths of 1.0 that it does not
touch come out slower or faster than in 1.0. The margin stage brings every worst slack of
sign-off back to at least the 1.0 figure, without moving or removing a 1.0 cell.

The setup part works in one mode at a time. ``flow/eco_budget.tcl`` reads the 1.0 database
and writes its worst setup slack at each corner and the required time of each output.
``flow/eco_swap.tcl`` then takes each endpoint of the changed database that lies below the
1.0 figure and tries every cell of its worst path one threshold faster (R to L to SL, same
width). It keeps the swap that gains most and repeats until the endpoint meets the figure.
An output is judged against its 1.0 required time. The layout takes the port budgets from
a register at the mean clock arrival, and in ECO 1 that reference moved by up to 20 ps in
the layout, while in sign-off it moved by under 1 ps. The slow corner of functional mode is
left out, because the layout reads the change's own record engine paths 5 ps below the 1.0
figure there, and sign-off reads them above it.

``flow/eco_margin.tcl`` repairs hold on every net, with every placed cell locked, to a
margin of 12.6 ps. That is the layout's fast-corner slack (12.595 ps) of the path that
sign-off rates as the worst hold path of 1.0. Only paths that the change or the swaps
pushed below it get delay cells. The stage fails if the repair changes an earlier cell.
The new cells are placed, their nets are routed again, and the rows are filled.

In ECO 1 the stage swapped 6 flops and added 8 delay cells. The slack check of sign-off
then gave these worst slacks, in ns:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1 without the stage
     - 1.1 with the stage
   * - setup, func, SS
     - 0.043071
     - 0.043071
     - 0.043071
   * - hold, func, SS
     - 0.025769
     - 0.025090
     - 0.025769
   * - setup, func, FF
     - 0.248493
     - 0.240375
     - 0.248662
   * - hold, func, FF
     - 0.012017
     - 0.011852
     - 0.012085
   * - setup, shift, SS
     - 2.445470
     - 2.445357
     - 2.461779
   * - hold, shift, SS
     - 0.025769
     - 0.025090
     - 0.025769
   * - setup, shift, FF
     - 2.685026
     - 2.685235
     - 2.693874
   * - hold, shift, FF
     - 0.012017
     - 0.011852
     - 0.012085

Sign-off
--------

The frozen check of sign-off counts every removed cell as a change of placement. After
``eco1-timing``, ``build/eco1/removed_cells.txt`` lists them for the ``except`` list of the
frozen check.

Metal-only change of release 2.2
--------------------------------

Release 2.2 changes release 2.1's final database with its spare cells and metal alone.
No cell is added, removed, moved or resized, fill and taps stay, and only the layers up to
M5 may change, so the clock trunk on M6 and M7 and the supply straps on M8 and M9 stay as
they are. The change is described by ``eco/eco2.mk``, which the ``Makefile`` includes after
the release 2.2 settings. Release 2.1's build folder (``ECO2_BASE``, ``build/base``) is only
read, and everything is written to ``build/eco2``.

The change is given by hand in ``eco/eco2/mapping.tsv``. Each row joins one pin of a spare
or of a release 2.1 cell to one net, which takes the pin off its tie or its old net. Nets
named ``eco2_*`` are created, and every other net must exist. The stages read the file, so
a new mapping needs no change to the scripts.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Script
   * - ``eco2-synth``
     - ``synth.v`` of the 2.2 source with the settings of 2.0 and 2.1
     - ``tools/synth.tcl``
   * - ``eco2-edit``
     - ``edited.odb`` with the global routes of the changed nets, ``changed_nets.txt``,
       ``joins.tsv`` and ``start_wires.tsv``
     - ``flow/eco2_metal.tcl``, ``flow/eco2_wires.tcl``
   * - ``eco2-route``
     - ``routed.odb`` and ``rerouted_nets.txt``
     - ``flow/eco2_route.tcl``
   * - ``eco2-final``
     - ``final.odb``, ``final.def``, ``final.v`` and ``final.gds``
     - ``flow/finish.tcl``, ``flow/stream_gds.py``
   * - ``eco2-timing``
     - ``timing.rpt``: worst slack before and after in each mode and corner, the slack of
       the paths through every joined pin (setup at SS, hold at FF), and the change figures
     - ``flow/eco_timing.tcl``, ``flow/eco2_paths.tcl``, ``scripts/eco_figures.py``
   * - ``eco2-equivalence``
     - ``equivalence.pass``: ``final.v`` proved equal to ``synth.v``
     - ``eco_equivalence`` in ``tools/tools.mk``
   * - ``eco2-views``
     - the views, picture and spare list of ``build/eco2``, by the release 2.1 targets
       with ``SPARE_USAGE=yes``
     - ``flow/picture.py``, ``scripts/spare_list.tcl``
   * - ``eco2-views-commit``
     - ``views/eco2/`` and ``doc/layout_eco2.png``
     -

The edit checks every row before it changes anything. It stops on an instance, pin or net
that is missing, on a new net that already exists, on a spare whose master differs from
the settings' mix, whose tie cell or tie net is wrong or whose pin is not on its tie net,
on an output joined to a net that has a driver, and on a clock pin that does not join a
free or gated clock leaf (``clock_leaf_*``, ``clock_gated_leaf_*``). A spare put to use must
drive a net, and a spare flop keeps SE and SI tied low. Dont-touch is cleared on the
spares used, their tie nets and the clock leaf nets before the pins are moved, and set
again after routing. A spare input may move to the other tie net of its own group, for a
constant of the other level. After the change each changed net must have one driver and a
load, except a net that a row with the function ``left without a load`` names: that row
joins nothing, and its driver's logic is left dead.

A changed net is every net that gains or loses a pin, tie nets included. The layout tool
takes the wires off every such net, so a changed net that has wires above M5 would lose
them. The edit stops on such a net. The changed nets are routed by incremental global
routing on M2 up to ``ECO2_ROUTE_TOP_LAYER`` (M3): with M4 and M5 open to them, their vias
met the via stacks of nets that run on M6 and M7, and the router moved those stacks. The
route stage runs detailed routing over the whole block with release 2.1's layer range,
because the router routes anew every net that has wire above its top layer, and holds the
nets with wires above M5 dont_touch while it runs, although the router moved them all the
same in run eco2-8. The route stage then compares every net's wire with release 2.1's. It fails on a
violation, on a changed net without a wire, or on any change above M5, and it lists every
net whose wire differs in ``rerouted_nets.txt``, the changed ones and any that the router
moved to make way.

``ECO2_UPPER_WIRES=reroute`` lets the edit route such nets anew on M2 to M5 for a trial,
which breaks sign-off's frozen layers. The route stage then requires that they keep no
shape above M5, and that no other net changed there.

If a new path misses hold, only spare ``BUFx2`` cells and wiring may repair it, as a further
stage. None is built: release 2.2's new paths have at least 41.1 ps of hold at FF and
32.3 ps of setup at SS on the layout's timer (run eco2-10, ``runs/eco2.rst``).
