Release 2.3: layout of the repaired RTL
=======================================

Release 2.3 repairs the grant guard and the report link (plan, section Release 2.3) and is
laid out afresh from its own synthesis with release 2.1's settings,
``flow/settings/limpkin_base.tcl``, unchanged. Every run below is ``make finish`` (and for
the last ``make gds views picture``) in ``build/limpkin`` at 4 or 6 threads; one run from
synthesis to the final database takes about three minutes. Slack is the layout tool's, at
SS, after routing with the flow's extraction; hold is after the flow's ``eco`` stage.

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 12 12 12

   * - Run
     - RTL
     - Synthesized cells
     - Placement WNS (ps)
     - Setup (ps)
     - Hold (ps)
   * - repair-0
     - release 2.2's, folded into ``rtl/``
     - –
     - −56.0
     - +39.4
     - +10.1
   * - repair-1
     - the guard's two counters and the report link's held word
     - 80,889
     - −48.4
     - +32.8
     - +10.1
   * - repair-2
     - and the held burst's report copied at the takeover, 57 bits a slot
     - 84,471
     - –
     - +29.4
     - +10.1
   * - repair-3
     - the copy cut to the 32 bits that the tracking stage does not keep, and the report
       queue's pointer and count selected by ``report_ready``
     - 83,068
     - −80.2
     - +33.6
     - +10.1

repair-0 showed that 2.2's function closes in the flow of 2.1 from a new synthesis. The
mend of repair-1 passed the old bench but for the one case that expected the old miss, and
the new testbench then failed on it (``silent_near_far``, channel 12): the report of a burst
taken over read the acquisition stage's fields, which the next detection now overwrites
before the report leaves when it loses its first picks to other slots (design review
R-38). repair-2 kept a copy of all four report fields at the takeover and cost 3,582
cells; repair-3 keeps only the estimate and peak, or the ONU and start of a burst that
found the tracking stage busy, since the tracking stage holds the ONU and frame of a burst
that it takes over. The queue's change follows the review's estimate of ``report_ready``'s
path (R-44). Routing ended with 0 violations in every run.

The testbench's check of the report link fails on the unmended RTL for a withdrawn
``report_valid``. Its branch for a word that changes while it waits was seen to fail on a
copy of the mended RTL whose port register loads the queue's head whenever the queue
holds a word (run probe-data, ``dr7_dr8`` alone): ``ERROR protocol: report_data changed
from 000000000007a0ad to 000000000007e0b2 while it was not taken``, BENCH FAIL.

Sign-off
--------

``signoff run signoff/limpkin.toml -j 8 --record`` on repair-3's database and views (run
signoff-15) wrote the configuration's row of ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        10 of 10 items passed
   SIGNOFF PASS limpkin: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup slack +41.3 ps at SS and +208.2 ps at FF, hold +23.9 ps at SS and +8.0 ps at FF
(both modes), 83,061 synthesized and 95,625 placed cells, 61.2% utilization, register skew
63.4 ps and port registers 27.0 ps from the mean in functional mode (31.1 ps in shift mode
at SS, against sign-off's 250 ps there), IR drop 2.15%, power 90.46 mW with 28.22 mW of
logic against the goals of 91.34 and 29.09 mW, coverage 99.5% of lines and 99.4% of
branches, mutants 29 of 30 and 17 of 20 (survivors 3, 94, 97 and 98, those of 2.2), DRC
0. The run took 24 minutes.

The own checks on the same database (``make signoff-checks``) passed 10 of 11:

.. code-block:: text

   clock slew:  SS  func   worst  73.52 ps at clock_tap_18/A, 0 of 24734 pins over 80 ps
   port skew:  FF  func   clk      mean  184.28 ps over 22447 registers, worst port register +29.48 ps at u_ctrl.u_grant_link.port_data[57]$_DFF_P_/CLK, 0 of 317 over 30.0 ps
   check: SLVT cells are 7.4% of 95625, within 32%
   utilization: 61.2% of the core
   view constraints: PASS: build/limpkin/views/limpkin_shift.sdc holds the clocks, case analysis, exceptions and port delays of constraints/shift.sdc
   ABSTRACT PASS
   spare check: pass
   clock tree: SS func clk insertion mean 272.17 min 237.61 max 306.92 ps over 22440 registers and 11 memory pins, skew setup 76.16 hold 69.68 ps (clk) setup 7.19 hold 7.15 ps (reg_clk), slew 51.40 ps registers 41.19 memories 60.63 gates: FAIL on clk setup skew, clk hold skew

The tree check fails on skew, as it does on 2.1 and 2.2 (62.9 ps), and the settings were
taken as they are (``signoff/pending``, row ``clock_tree_skew_23``). The port registers
now include the report queue's pointer and count behind ``report_ready``; the worst is
still a grant link register, 29.5 ps from the mean at FF, 0.5 ps inside the bound. The
layout took 6,200 hold buffers over its stages (cts 60, route 6,051, eco 89), against
2.1's 5,356.

Clean checkout
--------------

A clean clone of commit e663548 (the row of signoff-15 committed) ran ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` (run release-15) in 31 minutes: the flow, GDS and
views in about 5, sign-off with the release bars in 24, the own checks in the rest. The
final DEF and the abstract are byte for byte repair-3's (sha256 06664d52), and the own
checks gave the same figures and the same failure of the tree check:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS limpkin: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff checks failed: check-clock-tree
   10 passed, 1 failed
   make signoff failed: signoff-checks

