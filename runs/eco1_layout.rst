ECO 1 layout
============

This record covers the first run of the functional ECO stages on ``eco/eco1/rtl.patch``
(sha256 533d7fcd), from the 1.0 build of the release, with the flow of commit ba1a4ca.
The run was ``make eco1-final eco1-timing eco1-equivalence THREADS=8`` on an empty
``build/eco1``. The patch script of that run held one unused assignment that the commit
leaves out. A second run from an empty folder gave the same ``synth.v``, ``patch.json`` and
``final.def``, byte for byte.

Patch
-----

The patched synthesis has 89,027 cells and 21,989 registers, against 86,041 and 21,801
for 1.0. Every register of 1.0 is found under its name, 188 are new and none is removed.

.. code-block:: text

   patch: 10727 endpoints differ in structure, 0 registers change clock
   patch: the patch changes burst_slot.sv, ctrl.sv, record_engine.sv, which define burst_slot, ctrl, record_engine
   patch: 9911 endpoints agree on 4096 random patterns, 3593 of them in the changed modules: 3593 proved equal, 0 differ, 0 undecided
   patch: 1004 endpoints changed, 0 registers removed
   patch: 9911 endpoints differ in structure only and keep their 1.0 logic, 6318 of them outside the changed modules and left to the equivalence check
   patch: 68526 nets of 1.0 can be reused, 350 left out for another value in the layout
   patch: 6082 cells and 188 flops to add, 816 endpoints to reconnect, 0 clock pins to move, 0 flops to remove, 993 nets of 1.0 reused

Of the 1,004 changed endpoints, 188 belong to new registers and 816 read one. They lie in
``u_ctrl.u_record_engine`` (364) and the sixteen ``u_ctrl.g_slot[*].u_slot`` (40 each),
besides the four lane links' ``writeback``. The largest new cones feed the new
``late_stale`` registers (about 1,600 cells), the slots' ``buffer_phase`` and
``buffer_gain`` and the record engine's ``access_data``.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells added (188 flops, repair buffers included)
     - 7,428
   * - cells removed (1.0 logic that drove nothing)
     - 2,742
   * - cells of 1.0 resized
     - 0
   * - cells of 1.0 moved
     - 0
   * - nets rerouted (7,428 of them new)
     - 12,221
   * - violations after detailed routing
     - 0 (5,297 after the first pass)
   * - flops added to chains 11, 12 and 13
     - 93, 76 and 19

The figures come from ``scripts/eco_figures.py`` on the two final DEFs. Worst slack in ps,
from ``flow/eco_timing.tcl`` on extracted wires:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func, slow
     - 36.7
     - 31.9
     - 25.4
     - 24.3
   * - func, fast
     - 240.0
     - 215.2
     - 12.4
     - 11.1
   * - shift, slow
     - 2433.9
     - 2413.3
     - 25.4
     - 24.3
   * - shift, fast
     - 2682.2
     - 2668.5
     - 12.4
     - 11.1

Run times: synthesis 10 s, patch 38 s, edit 25 s, route 16 s, finishing 4 s, GDS 60 s,
timing 28 s in four sessions, equivalence 7 s, and 3 min 23 s in all.

Checks
------

The equivalence check (``make eco1-equivalence``) proved ``final.v`` equal to the patched
``synth.v`` register by register, with ``scan_en`` held at 0 and the scan outputs off both
copies. ``make check-scan-shift BUILD_DIR=build/eco1`` gave SCAN PASS on all seventeen
chains. The patch script stopped, as it should, on a netlist whose registers had been
renamed (``only 0 of the 21801 registers ... are found``).

Sign-off ran once on the database of the first run, with a draft configuration outside the
repository (``signoff/limpkin.toml``'s entries, the files of ``build/eco1`` and a frozen
table whose ``except`` lists the 2,742 removed cells), as
``--only equiv,structure,frozen,slack,electrical``. All five passed, with a setup slack of
43.1 ps and a hold slack of 4.15 ps. The hold figure is 7.9 ps under 1.0's 12.0 ps: its
worst path is new, from ``return_gain[1][10]`` to ``return_gain[2][10]`` in the record
engine, at FF, and the flow's own extraction read 11.1 ps there.

Faults met on the way
---------------------

- Proving every cone that differs in structure took the solver over 25 minutes on about
  7,000 whole-cone miters of the datapath, and it was stopped. Proofs are now made only
  inside the changed modules, with a limit of 2 s each.
- With the new cells only at the mean of their neighbours, global routing warned
  ``5% of the die asks for more than detailed routing can fill, up to 413% near (362.5,
  60.4) um`` and detailed routing ended with 69,528 violations. The incremental global
  placement of the new cells cured it.
- The first finished netlist was not equivalent: ``points that differ ... (251)``, with the
  suspect ``_095512_ (INVx1_ASAP7_75t_R) net _025467_, may have to be the complement of the
  golden's _021581_``. The 1.0 repairs had rebuilt logic under old cell names, so a reused
  net computed another function. Reused nets are now simulated in the routed netlist as well.
- In that unspread placement, the worst setup slack of the edit stage was -348 ps on global
  routes after repair. One late path ran through a reused 1.0 net that arrived at 870 ps,
  deeper in its logic than the new net that it stood for, which led to the rule on logic
  depth. The spread, not the rule, closed setup.

Not checked
-----------

The bench, the mutants, the RTL check, DRC, LVS, antennas, crossings and the other
sign-off checks were not run on the ECO database. The 6,318 cones outside the changed
modules rest on random agreement and the equivalence check alone. The chains are now of
unequal length (1,353 to 1,447 flops on clk). No views were built for release 1.1.
