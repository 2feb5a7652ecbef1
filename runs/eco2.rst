Metal-only change of release 2.2
================================

Release 2.1 let a record command wait for as long as bursts of its ONU kept the ONU busy,
so software that watched an ONU granted back to back could not tell a slow command from a
hung block. Release 2.2 bounds the wait (interface specification, section ONU records) and
is made on 2.1's routed database with 2.1's spare cells and new wires alone. The 1.1
source, bench and model stay as they are; ``eco/eco2/rtl.patch``, ``model.patch`` and
``bench.patch`` are applied to a copy in ``build/eco2/src`` after the 1.1 patches.

The rule
--------

A command is accepted at the edge after REC_STATUS first reads it busy. It claims its ONU
as in 1.1, at the first edge at which no burst of the ONU is pending or holds the record,
or at the latest at its bound edge: the first edge more than 512 cycles after acceptance
at which TIMEBASE steps to a multiple of 128 (edges 512n + 4), 513 to 1,024 cycles after
acceptance. From the claim on, a burst that holds the record or awaits its write-back
goes first, and every other burst of the ONU goes after the command: it reports 1 if its
deadline edge comes before the command's issue, and otherwise starts from the record as
the command left it. A command completes at most 32 cycles after the later of its claim
and the last write-back of a burst holding the record at the claim, so at most 1,056
cycles after acceptance when none holds it there.

The RTL adds one register (``command_armed``, set at the first mark after acceptance) and
two terms: the forced claim beside ``command_claimed``'s hold term, and the check stage's
refusal of early reloads for the ONU of any pending command, claimed or not (plan, section
Metal-only change of release 2.2).

Scope
-----

``make eco2-synth`` synthesizes the 2.2 source with the settings of 2.0 and 2.1 (80,920
cells against 2.1's 80,903; files.synth of sign-off). ``make eco2-scope`` compares it with
2.1's synthesis register by register on 4,096 random patterns of three stimuli:

.. code-block:: text

   scope: registers 21989 in 2.1, 21990 in 2.2; added 1, removed 0
   scope:   added u_ctrl.u_record_engine.command_armed
   scope: 2 registers of 2.1 whose next state differs on 4096 random patterns of any of 3 stimuli:
   scope:   u_ctrl.u_record_engine.candidate_conflict
   scope:   u_ctrl.u_record_engine.command_claimed
   scope: 2.2's synthesis holds 827 gates that feed only the changed and added registers:

Synthesis rebuilds the whole cone of these registers (827 gates, mostly AND, OR and AND-OR
gates of two to five inputs), so the change was mapped by hand onto 2.1's final netlist
instead: eight spares and two rewired pins (``eco/eco2/mapping.tsv``; the plan's table
gives each). Release 1.1's patch script, run on the same two netlists for comparison,
asked for 712 new cells. The nets of 2.1 that the change cuts into are the B2 input of
``_145237_``, the last gate before ``command_claimed`` (its hold term), and the B input
of ``_120459_``, whose OR5 driver ``_120458_`` is left driving nothing. Every other
input of the change is a new branch of a net of 2.1: the timebase's phase-3 and
frame-bits-6-to-0 terms, ``command_pending``, ``command_claimed``, three parts of the
check stage's ONU comparison, ``pick_stage_command`` and the free clock leaf
``clock_leaf_157``. The scope script checks each net of 2.1 for its function where a
register expression gives it, checks the mapped netlist's next state of the three
registers against 2.2's synthesis, and ``make eco2-scope-equivalence`` proves the mapped
netlist equal to 2.2's synthesis, register by register, before any layout. The script
failed on two earlier mappings against the RTL that followed them, and the proof on one
of them.

.. list-table:: Spares used, by group, with the distance (x plus y) to the nearest pin of
   each net of 2.1 that they join
   :header-rows: 1
   :widths: 18 14 68

   * - Spare
     - Type
     - Joins
   * - ``spare_09_0_10``
     - AND2
     - phase term 43.5 um, frame term 42.3 um
   * - ``spare_09_0_0``
     - SDFHx1
     - ``clock_leaf_157`` 1.8 um; SE and SI stay tied low
   * - ``spare_09_0_2``
     - INV
     - the flop's QN
   * - ``spare_09_0_12``
     - AO22
     - ``command_pending`` 1.8 um
   * - ``spare_09_0_14``
     - AO32
     - ``command_pending`` 1.8 um, ``command_claimed`` 17.7 um; output to ``_145237_``
   * - ``spare_09_0_4``
     - INV
     - ``command_pending``
   * - ``spare_09_0_17``
     - OA332
     - the three comparison parts, 21 to 22 um
   * - ``spare_09_0_16``
     - AO221
     - ``pick_stage_command``; output to ``_120459_``

Group ``spare_09_0`` has the least wire of all 36 groups (209 um in all); the list is in
``build/eco2/scope.txt``.

Review
------

An independent review worked the cases of the design review's rows R-31 to R-37 through
the requirements, the specification, the RTL patch and the first mapping. It found a
setup failure of the first mapping on ``command_claimed`` (-12.6 ps estimated at SS), a
write that overtook a stale read after a forced claim, the acceptance edge one edge off,
and no model yet. The fixes are in the design review's table; one of them, the command's
wait for deadline reads, was tried and dropped for timing (runs eco2-1 to eco2-4 below),
and the specification states the order instead.

Layout runs
-----------

Each run is ``make eco2-final eco2-timing eco2-equivalence`` on 2.1's final database
(build/base, DEF 38bc1cb3) at 8 threads, in under four minutes, GDS included. The edit
fails on a changed net with wires above M5, the route stage fails if any wire above M5
differs from 2.1's, and both were seen to fail.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Run
     - Change
     - Result (layout timer, SS setup and FF hold)
   * - eco2-0
     - first mapping (group ``spare_09_1``), OR5 rewired
     - edit fails: ``_040899_`` and ``_021213_`` have wires on M6 and M7
   * - eco2-1
     - issue taken out of the stale decision and the pick, command waits for deadline
       reads, off the M6 and M7 nets
     - routed, 29 nets; setup -378.2 ps through the pick logic
   * - eco2-2
     - issue kept in the stale decision; wait through a spare NOR2
     - setup -66.2 ps into ``command_done`` (a spare INV and NOR2 on ``pick_late``, and
       69 ps of clock skew against the path)
   * - eco2-3
     - the wait through a spare AO22 of ``spare_09_1``
     - route fails: the router moved two nets' via stacks on M6 and M7
   * - eco2-4
     - the wait through ``spare_09_0_13``
     - routed, 25 nets; setup +6.9 ps, under the flow's 25 ps margin
   * - eco2-5, eco2-6
     - the wait dropped (the specification states the order); INV ``spare_09_0_3``, then
       ``_4``
     - route fails: via stacks of ``_039314_`` and ``net5175`` moved on M6
   * - eco2-7
     - changed nets routed up to M4
     - route fails: ``net5192``'s via stack moved on M6
   * - eco2-8
     - nets with wires above M5 held dont_touch during routing
     - route fails as in eco2-7: the router moves them all the same
   * - eco2-9
     - the two ORs in ``spare_10_0``
     - routed, 24 nets; setup +11.4 ps through the ORs
   * - eco2-10
     - the two ORs in ``spare_09_0``, changed nets on M2 and M3 alone
     - routed, 22 nets, 0 violations, no wire above M5 changed; setup +31.0 ps (2.1's
       worst path, unchanged), hold +4.7 ps at FF; release layout

In eco2-10 the router rerouted the 20 nets of the mapping and moved two others
(``_039314_``, ``_070537_``) on M2 to M5. Against 2.1 the wires differ on M2, M3, M4 and
M5 and the vias V1 to V4: the changed nets gave up their old routes there and took new
ones on M2 and M3. M1, V5 and everything above are as in 2.1, and so are every cell,
fill and tap (cells added, removed, resized and moved: 0).

Timing
------

Layout timer on its own extraction, run eco2-10 (``make eco2-timing``):

.. code-block:: text

   side    mode   corner  setup_ps  hold_ps
   before  func   slow    31.0      25.3
   before  func   fast    248.0     10.1
   before  shift  slow    2459.5    25.3
   before  shift  fast    2703.5    10.1
   after   func   slow    31.0      25.3
   after   func   fast    242.0     4.7
   after   shift  slow    2453.0    25.3
   after   shift  fast    2696.7    4.7

The new path with the least setup slack at SS is the check stage's, through the two spare
ORs into ``candidate_conflict`` (+32.3 ps; 82.0 ps in 2.1). The forced claim's path into
``command_claimed`` has +357.7 ps, the armed flop's D +452 ps. The least hold slack of a
new path at FF is +41.1 ps (``command_claimed`` through the AO32). The FF hold of the
block fell from +10.1 to +4.7 ps on the layout's timer, on an input path of the grant
link that the change does not touch (``grant_data[18]``; sign-off: +5.8 to +5.1 ps on the
same path). The port budgets count from the clock arrival at the register pin nearest the
mean (sign-off's ``at_mean_arrival``), and the armed flop's pin joins the pins that the
mean is taken over; the reference pin itself was not compared. No hold or setup repair was needed, so no spare buffer is used.

Sign-off
--------

Run signoff-13 signed off the database of eco2-10 in full. Its function checks (bench,
gatesim, mutants and coverage, hence record) failed because the build's case folder
still held the first bench's runs; everything that reads the layout passed:

.. code-block:: text

   PASS  frozen       12 of 12 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  goals        11 of 11 items passed

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - 2.1 (signoff-12)
     - 2.2 (signoff-13)
   * - Setup at SS, FF (functional)
     - +41.3 ps, +256.8 ps
     - +41.3 ps, +256.2 ps
   * - Hold at SS, FF (both modes)
     - +27.0 ps, +5.8 ps
     - +27.0 ps, +5.1 ps
   * - Power, of which the SRAMs; logic
     - 90.34 mW, 62.25 mW; 28.09 mW
     - 90.34 mW, 62.25 mW; 28.09 mW (goals 90.44 and 28.19)
   * - Cells added, removed, resized, moved; nets rerouted
     - –
     - 0, 0, 0, 0; 22 (goal 40)
   * - Synthesized cells
     - 80,896
     - 80,913
   * - Register skew, port registers
     - 53.2 ps, 25.0 ps
     - 53.2 ps, 25.0 ps
   * - IR drop, worst rail
     - 2.16%
     - 2.16%

The release run's figures are in runs/release.rst (Release 2.2).

What failed or went unchecked
-----------------------------

- The command's wait for deadline reads (design review R-32) was dropped for timing; a
  burst decided stale one to three edges before a command's issue starts from the
  command's result, as the specification now says. No testbench round pins that window,
  because the model works in frames.
- The armed flop is on no scan chain: scan neither loads nor reads it, and its stuck-at
  faults and those of the INV, AO22 and AO32 around it are left to the functional bench.
- The OR5 ``_120458_`` is dead logic in 2.2.
- The random patterns of ``make eco2-scope`` do not reach every state of the changed cone
  (the late-stale decisions need rare combinations); the formal proofs of the mapped and
  the final netlist cover it.
