Releases
========

Release 1.0
-----------

Release 1.0 of ``limpkin`` is commit 43bfe11. In a fresh clone of that commit with an
empty ``build/``, ``make signoff THREADS=8`` rebuilt the block from synthesis to GDS, the
views and the picture, ran the sign-off command and the six own checks (run release-1,
about 26 minutes). From that build, ``signoff run signoff/limpkin.toml -j 8 --release``
then applied the release bars (run release-2, 24 minutes).

.. code-block:: text

   make signoff (release-1)
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS limpkin: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff checks failed: none
   6 passed, 0 failed

   signoff run signoff/limpkin.toml -j 8 --release (release-2)
   PASS  rebuilt      3 of 3 items passed
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS limpkin: 30 passed; not applicable: frozen, antenna, levels, faults

The figures of both runs equal those of signoff-4 (``runs/closing_signoff.rst``): the
``record`` check found all 21 recorded figures of ``runs/signoff.csv`` within their
bounds, and the figure line of release-2 is the one of signoff-4. Neither run renewed
``runs/signoff.csv``. The views that release-1 built are equal to the committed ones in
``views/`` (``rebuilt``).

What stays open is listed in the README and, for the cell count, in ``signoff/pending``.

Release 1.1
-----------

Release 1.1 is commit 164b2e8. In a fresh clone of that commit with an empty ``build/``,
``make signoff THREADS=8 SIGNOFF_FLAGS="--release --record"`` (run release-3) rebuilt
release 1.0 from synthesis to GDS, applied functional ECO 1 to its routed database, built
the 1.1 views and picture, and ran the six own checks on both databases. All twelve
passed. The 1.0 final DEF is byte for byte the one of release-1, and the 1.1 final DEF
the one of run eco1-slack4. Sign-off refused the flags, since a run that renews the
record cannot also be judged against it:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
   signoff checks failed: none
   6 passed, 0 failed
   signoff checks failed: none
   6 passed, 0 failed
   make signoff failed: signoff-run signoff-run-eco1

So sign-off ran again on that build, one run at a time, each with ``-j 8``:

.. code-block:: text

   signoff run signoff/limpkin_eco1.toml --record (signoff-5, 24 minutes)
   PASS  frozen       6 of 6 items passed
   PASS  goals        17 of 17 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS limpkin_eco1: 30 passed; not applicable: antenna, levels, faults, record

   make signoff-run (signoff-6)
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS limpkin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/limpkin_eco1.toml --release (release-4)
   PASS  rebuilt      3 of 3 items passed
   PASS  goals        17 of 17 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS limpkin_eco1: 31 passed; not applicable: antenna, levels, faults

signoff-5 wrote the rows of ``limpkin_eco1`` in ``runs/signoff.csv``, which this record's
commit carries. signoff-6 found release 1.0's recorded figures unchanged. It counts 29
checks where release-1 counted 30, because the committed views now belong to release 1.1
and its configuration holds them. The views that release-3 built are the committed ones (``rebuilt`` in
signoff-5 and release-4).

Release 1.2
-----------

Release 1.2 is commit 34b23cb. It adds the compact derivative of release 1.1 and changes
nothing in 1.1. In a fresh clone of that commit with an empty ``build/``,
``make signoff THREADS=8`` (run release-5, 78 minutes) rebuilt release 1.0 from
synthesis to GDS, applied functional ECO 1 to its routed database, built the derivative
from a new synthesis of the 1.1 source, wrote the views and pictures of 1.1 and the
derivative, and ran sign-off and the own checks on all three databases:

.. code-block:: text

   SIGNOFF PASS limpkin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff checks failed: none
   6 passed, 0 failed
   SIGNOFF PASS limpkin_eco1: 31 passed; not applicable: antenna, levels, faults
   signoff checks failed: none
   6 passed, 0 failed
   SIGNOFF PASS limpkin_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff checks failed: none
   6 passed, 0 failed
   make signoff failed: none

The ``record`` check passed 21 of 21 items in each configuration, so the figures of 1.0
and 1.1 are those of their records, and the derivative's those of signoff-7. The final
DEFs are byte for byte those of the earlier builds: 1.0 sha256 363549ae, 1.1 f8c17dd9,
and the derivative 416ec10a, as in signoff-7. The committed views of 1.1 and of the
derivative are equal to the built ones (``rebuilt``). The derivative's own checks
include the placed-stage floorplan and scan check at 60.0%.

From that build, ``signoff run signoff/limpkin_compact.toml -j 8 --release`` applied the
release bars to the derivative (run release-6, 19 minutes):

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS limpkin_compact: 30 passed; not applicable: frozen, antenna, levels, faults

Neither run renewed ``runs/signoff.csv``. What stays open is listed in the README.

Release 2.0
-----------

Release 2.0 is commit 27e9be3. It adds the clock-gated drop-in for the 1.2 derivative and
changes nothing in 1.0, 1.1 or 1.2. In a fresh clone of that commit with an empty
``build/``, ``make signoff THREADS=8`` (run release-7) rebuilt release 1.0 from
synthesis to GDS, applied functional ECO 1 to its routed database, built the derivative
and release 2.0 from new syntheses of the 1.1 source, wrote the views and pictures of
1.1, the derivative and 2.0, and ran sign-off and the own checks on the databases in
turn:

.. code-block:: text

   SIGNOFF PASS limpkin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff checks failed: none
   7 passed, 0 failed
   SIGNOFF PASS limpkin_eco1: 31 passed; not applicable: antenna, levels, faults
   signoff checks failed: none
   7 passed, 0 failed
   SIGNOFF PASS limpkin_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff checks failed: none
   7 passed, 0 failed

The final DEFs are byte for byte those of the earlier builds: 1.0 sha256 363549ae, 1.1
f8c17dd9, the derivative 416ec10a, and 2.0 ea385fb8 as in signoff-9, and the committed
views of 1.1, the derivative and 2.0 equal the built ones. Sign-off's run on 2.0 then
stopped after 244 s with ERROR on the timing checks, because the machine's disk had
filled with earlier builds (``No space left on device``), and ``make signoff`` ended
without its last lines. After the old builds were removed, the rest ran on the same
build: the own checks on 2.0 (``make signoff-checks-gated``) passed 8 of 8, with the
abstract comparison, and the placed-stage floorplan, pin and scan check at 57.0%. A
second sign-off run on 2.0 and the release run below were started side by side; the
machine's memory ran out and the first was killed after 228 s, so it was run again
alone:

.. code-block:: text

   OPEN  goals        7 of 9 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF OPEN limpkin_gated (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, faults

The two open items are the power goals of ``signoff/pending``, at the figures of
signoff-9 (``record`` 22 of 22).

From the same build, ``signoff run signoff/limpkin_gated.toml -j 6 --release`` applied
the release bars to 2.0 (run release-8):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1358 s
   FAIL  goals        7 of 9 items passed, 0 s
           fail power_mw: 89.186 (at most 88.34) [open: ...]
           fail logic_power_mw: 26.937 (at most 26.09) [open: ...]
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL limpkin_gated (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults

The power and every other figure are those of signoff-9 (``record`` 22 of 22).

Release 2.0 is therefore not signed off: its two power goals are open (``signoff/pending``),
and the release bars allow nothing open. Neither run renewed ``runs/signoff.csv``. What
stays open is listed in the README.

Release 2.1
-----------

Release 2.1 is commit a9c587e. It adds release 2.0's netlist laid out again with a
designed clock tree and spare cells, and changes nothing in 1.0, 1.1, 1.2 or 2.0. In a
fresh clone of that commit with an empty ``build/``, ``make signoff THREADS=8`` (run
release-9) rebuilt release 1.0 from synthesis to GDS, applied functional ECO 1 to its
routed database, built the derivative, release 2.0 and release 2.1 from new syntheses of
the 1.1 source, wrote the views and pictures of 1.1, the derivative, 2.0 and 2.1, and ran
sign-off and the own checks on the five databases in turn. The builds took 16 min 40 s
(CI's run of ``.ci/run`` ran beside them and passed in 19 min 40 s), and the whole target
took 160 min 12 s and ended with exit status 2:

.. code-block:: text

   SIGNOFF PASS limpkin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff checks failed: none
   7 passed, 0 failed
   SIGNOFF PASS limpkin_eco1: 31 passed; not applicable: antenna, levels, faults
   signoff checks failed: none
   7 passed, 0 failed
   SIGNOFF PASS limpkin_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff checks failed: none
   7 passed, 0 failed
   SIGNOFF OPEN limpkin_gated (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, faults
   signoff checks failed: none
   8 passed, 0 failed
   SIGNOFF OPEN limpkin_base (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, faults
   clock tree: SS func clk insertion mean 271.74 min 242.15 max 298.87 ps over 21850 registers and 11 memory pins,
     skew setup 62.87 hold 61.72 ps (clk) setup 6.61 hold 6.39 ps (reg_clk), slew 46.93 ps registers ...:
     FAIL on clk setup skew, clk hold skew
   signoff checks failed: check-clock-tree
   9 passed, 1 failed
   make signoff failed: signoff-checks-base

The final DEFs are byte for byte those of the earlier builds: 1.0 sha256 363549ae, 1.1
f8c17dd9, the derivative 416ec10a, 2.0 ea385fb8 and 2.1 38bc1cb3 as in signoff-12, and
the committed views of the derivative, 2.0 and 2.1 (2.1's spare list included) equal the
built ones.

The open items of 2.0 and 2.1 are their power goals in ``signoff/pending``, at the figures
of signoff-9 and signoff-12 (``record`` 22 of 22 on each). The one failing own check is
2.1's tree check, on the skew alone, which ``signoff/pending`` lists as
``clock_tree_skew``; its other nine own checks passed, among them the abstract against
1.2's, the spare check, the clock slew at every corner and mode, and the reset check on
the netlist. Because ``make`` stopped 2.1's own checks at that failure, its placed-stage
floorplan, pin and scan check (``ci-checks``) did not run in this build; it passed in
CI's run at the same commit.

From the same build, ``signoff run signoff/limpkin_base.toml -j 4 --release`` applied the
release bars to 2.1 (run release-10). It ran beside ``make signoff``'s runs, with the
out-of-memory killer pointed at it first:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 2436 s
   FAIL  goals        7 of 9 items passed, 0 s
           fail power_mw: 90.34 (at most 88.34) [open: ...]
           fail logic_power_mw: 28.091 (at most 26.09) [open: ...]
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL limpkin_base (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults

Release 2.1 is therefore not signed off: its two power goals are open and its own tree
check fails on skew (``signoff/pending``), and the release bars allow nothing open.
Neither run renewed ``runs/signoff.csv``. What stays open is listed in the README.

Release 2.2
-----------

Release 2.2 is commit 2ea4eb7. It adds the metal-only change of release 2.2 on 2.1's
routed database, and changes nothing in 1.0, 1.1, 1.2, 2.0 or 2.1. A first clean-checkout
run at commit d89b03e (release-11) built all six in 21 min and stopped before the
sign-offs, because ``make signoff`` named 2.2's scan chains by a folder variable that was
still empty where the rule was read; commit 2ea4eb7 fixes that (and trims CI). In a fresh
clone of 2ea4eb7 with an empty ``build/``, ``make signoff THREADS=8`` (run release-12)
rebuilt release 1.0 from synthesis to GDS, applied functional ECO 1 to its routed
database, built the derivative, 2.0 and 2.1 from new syntheses of the 1.1 source,
synthesized the 2.2 source, checked and proved its mapping, made the metal-only change on
2.1's final database, wrote the views and pictures of 1.1, the derivative, 2.0, 2.1 and
2.2, and then ran sign-off and the own checks on the six databases in two streams of
three, side by side on 4 threads each:

The builds took 21 minutes and the whole target 141 min 39 s (8,499 s); it ended with exit
status 2:

.. code-block:: text

   SIGNOFF PASS limpkin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   7 passed, 0 failed
   SIGNOFF PASS limpkin_eco1: 31 passed; not applicable: antenna, levels, faults
   7 passed, 0 failed
   SIGNOFF PASS limpkin_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   7 passed, 0 failed
   SIGNOFF OPEN limpkin_gated (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, faults
   8 passed, 0 failed
   SIGNOFF OPEN limpkin_base (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, faults
   signoff checks failed: check-clock-tree
   9 passed, 1 failed
   SIGNOFF FAIL limpkin_eco2 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults
   signoff checks failed: check-clock-tree
   9 passed, 1 failed

2.2's sign-off failed on one item alone: ``runs/signoff.csv`` had no row for the new
configuration, which a run with ``--record`` writes. Every other item passed, among them
frozen (12 of 12: no cell added, removed, resized or moved, base layers, pins and the
layers V5 to M9 as in 2.1), goals (11 of 11, 22 nets rerouted against 40, power 90.34 mW
against 90.44, setup +41.3 ps against 25), equiv, rtl, bench (16 of 16), gatesim,
mutants and coverage. Its own checks passed but for the tree check, which fails on the
skew that it keeps from 2.1 (``signoff/pending``, row ``clock_tree_skew_eco2``). The final
DEFs are byte for byte those of the earlier builds (1.0 363549ae, 1.1 f8c17dd9, the
derivative 416ec10a, 2.0 ea385fb8, 2.1 38bc1cb3), 2.2's is 81b61789 as in run eco2-10,
and 2.2's committed views, spare list and picture equal the built ones.

The two streams ran side by side with up to 47 GB of the machine's 48 GB in use. A run of
``signoff run signoff/limpkin_eco2.toml --release`` started beside them at 2 threads, with
the out-of-memory killer pointed at it first, was killed at 21:35 (release-13); a second
one, at 4 threads, was stopped before its end, because it would fail on the same missing
row. From the same build, ``signoff run signoff/limpkin_eco2.toml -j 8 --record`` (run
signoff-14) wrote the row and gave ``SIGNOFF PASS limpkin_eco2: 30 passed; not applicable:
antenna, levels, faults, record``, the figures equal to release-12's; the row is committed.

A second clean checkout of commit c2f46b7, with that row committed, built 2.1 and 2.2 alone
(``make eco2-final eco2-views eco2-cases eco2-chains eco2-synth THREADS=8``, 5 minutes for
the first four; ``eco2-synth``, which gives sign-off's ``files.synth``, was left out at
first, and the first ``--release`` run was stopped once its ``equiv`` item had failed on the
missing netlist). ``signoff run signoff/limpkin_eco2.toml -j 8 --release`` on that build
(run release-14, 23 minutes) passed:

.. code-block:: text

   PASS  frozen       12 of 12 items passed
   PASS  goals        11 of 11 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS limpkin_eco2: 31 passed; not applicable: antenna, levels, faults

Its figures equal those of release-12 and signoff-14 (setup +41.3 ps, hold +5.1 ps at FF,
90.34 mW, 80,913 synthesized cells), and its final DEFs are those of the earlier builds
(2.1 38bc1cb3, 2.2 81b61789). The own checks on the same build (``make
signoff-checks-eco2``) passed 9 of 10, the tree check failing on the skew of 2.1 as before
(62.9 ps against 20 ps); the SLVT share is 8.3% and the worst clock-tree pin slew 69.5 ps
at SS. Release 2.2 is signed off by sign-off at commit c2f46b7; its own tree check stays
open (``signoff/pending``, row ``clock_tree_skew_eco2``).

Release 2.3
-----------

Release 2.3 is commit e663548. Its clean-checkout run (release-15) is described in
``runs/repair.rst``: ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` gave SIGNOFF PASS
for ``limpkin`` with the release bars (30 passed) and the own checks 10 of 11, the tree
check failing on skew (``signoff/pending``, row ``clock_tree_skew_23``). The target exits
with status 2 on that check. The build makes release 2.3 alone; releases 1.0 to 2.2 are
built and signed off at commit c2f46b7.

