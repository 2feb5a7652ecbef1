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
the edit stage and detailed routing in the route stage. Finishing is the 1.0 script, which
fills the rows, checks the taps against the 1.0 placement and writes the final database,
DEF and netlist.

Sign-off
--------

The frozen check of sign-off counts every removed cell as a change of placement. After
``eco1-timing``, ``build/eco1/removed_cells.txt`` lists them for the ``except`` list of the
frozen check.
