Release 2.2 testbench
=====================

Release 2.2 bounds the wait of a record command: the command claims its ONU at its bound
edge, the first edge more than 512 cycles after its acceptance at which TIMEBASE steps to a
multiple of 128, whatever the ONU's bursts are doing (interface specification, section ONU
records). The reference model takes the rule as ``Block(taps, records="2.2")``, which is the
model's default in the 2.2 copy, as 1.1 was in the tree. The generator asks for the 2.2 rules
by name. ``eco/eco2/model.patch`` holds the model's rule and ``eco/eco2/bench.patch`` the
testbench's case folder, the generator and the cases' README.

Model
-----

At each edge the model first lets a command whose bound edge it is claim its ONU, whatever
the ONU's bursts are doing, then decides the bursts whose deadline has come, and then lets a
waiting command claim its ONU where no burst of it is pending or holds the record. A forced
claim therefore counts for the deadlines of its own edge, and those bursts report 1, as the
interface specification, section ONU records, now says. A claim made without the bound finds
no pending burst, so for it the order does not matter. A burst detected at the claim's edge
comes after the claim. A forced claim is never taken back when the model learns of a burst
detected at the claim's edge, and the command is issued once no burst of the ONU holds the
record and no released state of it waits for its write-back. The model works in frames, and
a bound edge is the last edge of a frame, so it decides the claim in the frame step that
already holds the release, deadline and detection events.

The acceptance is the clk edge after the one from which REC_STATUS first reads the command
busy. The model counts a command's acceptance in the frame in which the host's transfer
acts. An acceptance on the last edge of the frame before a mark therefore cannot be told from
one just before it, and the generator stops if a command whose claim is forced was accepted
in such a frame. That excluded frame also holds the one-edge step between the first busy read
and the acceptance.

The model issues a command by frame, not by edge. A write issued one to three edges after a
burst's deadline edge leaves that burst stale but still reaches its read, so the burst's start
state depends on an edge that the model cannot place. The generator keeps that case out: it
stops if the deadline of any burst that the command decides lies between the claim's own edge
and 60 edges after the model issues the command. A deadline that finds a holder of the ONU is
exempt, because the holder makes the burst stale whatever the command does.

New run
-------

Sign-off takes twelve runs at most, so the new rounds share a run with the ``dr1_guard``
traffic: ``dr1_claim_bound`` replaces ``dr1_guard`` in ``eco/eco2/design.json``. Its first
segment is ``dr1_guard``'s, followed by 100 quiet frames and both resets. Fifteen record
commands follow, each held by a chain of bursts of its ONU past its bound edge B, with a
detection, a deadline, a release or a write-back of the ONU on B or next to it, a write
dropped by ``rst_n`` while it waits, and reads of an idle ONU. The cases' README, section
Claim bound, lists the rounds and how each pins its edge. The commands are placed 200 frames
before their mark, so the register host's timing bounds move the acceptance by 16 frames at
most and never across a mark. The generator checks each claim edge in the model, every status,
read and start state, and that no deadline that the command decides falls between the claim's
edge and 60 edges after its issue.

Changed round
-------------

The round with P's deadline on the bound edge (segment 1, mark 3,072, B = edge 12,292, ONU 50,
a write command) failed on the 2.2 RTL in the first version of this testbench. There H released
59 edges before B and was written back before it, so no holder was left at B. The claim at B
makes P report 1, and the write is issued a few edges later. The RTL issued it three edges after
P's deadline, so the write reached P's read and P started from the written data, which the
specification now gives for a command issued one to three edges after a deadline. A command
issued later would leave P with the record as it stood at B. The outcome therefore depends on
the issue edge, which the model cannot place, and the generator's guard now stops on that
round.

P's deadline stays on B, but H now ends 14 frames before P's first sample, so H still holds the
record at B and releases 5 edges after it. P reports 1 because of H and starts from the record
as it stood at its deadline edge, the state of the chain's burst before H. The command is
issued after H's write-back, which the model places in the frame that ends 8 edges after B,
long after P's deadline. Q moves from channel 9 to channel 10 and is detected 10 edges before
B, so it goes after the command and starts from the written data. This is the layout of the
round with P's deadline at B + 1. The round with P's deadline at B - 1, decided fresh without
the claim, is unchanged.

Rules not exercised
-------------------

No round drives the case where a write is issued one to three edges after a deadline that it
decides, so the burst reports 1 and starts from the written data. The model issues a command by
frame, and the specification bounds the issue only by 32 cycles, so no round can place that
edge. No round has a burst's deadline on a forced claim's edge with no holder left either, so
the rule that such a claim counts for the deadline is not exercised. With a holder at B the
burst is stale whatever the claim does, and without one its start state depends on the issue
edge, as above. For a read command the start state would be the same either way, but the
specification does not say whether a command claimed at its bound edge can be issued at that
edge, which would leave the burst fresh.

Results
-------

Each row is one run of the 2.2 testbench (run bench-eco2-2, on the patches of commit cb85323, which later commits leave unchanged). The rows of the own targets ran in the simulator from
a random two-state start of the block (seed 1), the netlist on the kit's RVT cell models without
timing, each flop behind a 1 ps wrapper. The 1.1 RTL and the netlist ran ``dr1_claim_bound``
alone, with ``ECO2_RUNS=dr1_claim_bound`` on make's command line, and the 2.2 RTL all twelve
runs. Every simulation ran on 4 threads, the RTL ones with the simulator's thread count set on
make's command line. Sign-off's bench check runs the bench in Verilator on all twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Design
     - Command and folder
     - Result
   * - 2.2 RTL
     - sign-off ``--only lock,design,bench -j 4``, ``build/signoff-bench``
     - SIGNOFF PARTIAL with bench passed, 16 of 16 items. All twelve runs end with BENCH PASS.
   * - 2.2 RTL
     - ``make eco2-bench-rtl``, ``build/eco2/bench/rtl22``
     - all twelve runs pass
   * - 1.1 RTL
     - ``make eco2-bench-rtl11``, ``build/eco2/bench/rtl11``
     - ``dr1_claim_bound`` fails with 977 eq, 24 register and 4 record errors.
   * - 2.1 final netlist
     - ``make eco2-bench-netlist21``, ``build/eco2/bench/netlist21``
     - ``dr1_claim_bound`` fails with 977 eq, 24 register and 4 record errors, the same counts
       as the 1.1 RTL. The run took 21 minutes on 4 threads.

The eleven other runs were not run again on the 1.1 RTL or on the 2.1 netlist. Their case
files regenerate byte for byte, and equal those of the 1.1 copy (``make eco1-cases``), so the
first version's results on those designs (11 of 11 pass on each) hold for the same inputs.
The ``dr1_guard`` rows of segment 0 of ``dr1_claim_bound`` equal those of ``dr1_guard``, and in
``dr1_claim_bound`` only segment 1 changes (its input, 227 output rows, 5 reports and 4
grants). Two commands of ``dr3_shared_onu`` are claimed at their bound edge (the write to ONU 7
at edge 3,076 and the read of ONU 42 at edge 6,148), and none of that run's rows changes with
the new order of claim and deadlines.

Before the change, the sign-off bench check failed ``dr1_claim_bound`` with 1 report and 20
output mismatches, in the round above, and passed the other eleven runs.

Mutants and coverage
--------------------

Sign-off's mutant and coverage groups ran on the full case set, with every run passing,
``signoff run signoff/limpkin_eco2.toml --only lock,design,bench,mutants,coverage -j 4``, folder
``build/signoff-mutants``.

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - bench
     - 16 of 16 items
   * - coverage
     - lines 99.38% (1,285 of 1,293), branches 99.19% (487 of 491)
   * - mutants, all
     - 29 of 30 caught
   * - mutants, control
     - 17 of 20 caught, 1 more proved equivalent

The survivors are those of release 1.1 (3, 95, 97 and 98). The four uncovered branches lie in
the 1.1 logic (``record_engine.sv`` lines 117 and 122, ``report_queue.sv`` line 55 and
``track.sv`` line 421), and the eight uncovered lines are in them. The draw held no mutant of
the new logic, so the seven hand mutants of the first version were made again in copies of the
2.2 RTL and run on ``dr1_claim_bound``, ``dr3_shared_onu`` and ``handover_sweep`` with
``scripts/bench_runs.sh`` (``build/hand``, not committed).

.. list-table::
   :header-rows: 1

   * - Change
     - Errors in ``dr1_claim_bound``
   * - ``command_armed`` stuck at 0
     - 977 eq, 24 register, 4 record
   * - ``command_armed`` without its hold term
     - 977 eq, 24 register, 4 record
   * - ``command_forced`` stuck at 0
     - 977 eq, 24 register, 4 record
   * - ``command_armed`` inverted in ``command_forced``
     - 1,177 eq, 45 register, 4 record (``dr3_shared_onu`` and ``handover_sweep`` fail too)
   * - conflict term of 1.1 (``command_claimed`` required)
     - 137 eq, 6 register, 3 record
   * - ``timebase_mark`` at ``timebase[6:0] == 126``
     - 3 register
   * - ``timebase_mark`` at ``phase == 2``
     - 400 eq, 1 report, 7 register, 1 record

``dr1_claim_bound`` failed on all seven, and the unmutated 2.2 RTL passed all twelve runs in
the same simulator (``build/eco2/bench/rtl22``). A mark four frames early is caught only by three
register reads, so the run stays weak there. No hand mutant moves the forced claim after the
deadline decisions of its edge, because no round could catch it (section Rules not exercised).
