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

At each edge the model decides the bursts whose deadline has come and then lets a waiting
command claim its ONU, so a burst whose deadline edge is the claim's edge is decided before
it, and a burst detected at that edge comes after it. At the bound edge the claim is made
whatever the ONU's bursts are doing. A forced claim is never taken back when the model learns
of a burst detected at the claim's edge, and the command is issued once no burst of the ONU
holds the record and no released state of it waits for its write-back. The model works in
frames, and a bound edge is the last edge of a frame, so it decides the claim in the frame
step that already holds the release, deadline and detection events. It counts a command's
acceptance in the frame in which the host's transfer acts. An acceptance on the last edge of
the frame before a mark therefore cannot be told from one just before it, and the generator
stops if a command whose claim is forced was accepted in such a frame.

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
read and start state, and that no deadline that the command decides falls within 60 edges of
its issue.

Results
-------

Each row is one run of the 2.2 testbench, all twelve runs of the set. The rows of the own
targets ran in the simulator from a random two-state start of the block (seed 1), the netlist
on the kit's RVT cell models without timing, each flop behind a 1 ps wrapper. Sign-off's bench
check runs the same bench in Verilator.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Design
     - Command and folder
     - Result
   * - 2.2 RTL
     - sign-off ``--only lock,design,bench``, ``build/signoff-bench-final``
     - 11 of 12 runs pass. ``dr1_claim_bound`` fails with 1 report and 20 output mismatches,
       the round with P's deadline on B, below.
   * - 2.2 RTL
     - ``make eco2-bench-rtl``, ``build/eco2/bench/rtl22``
     - the same: 11 pass, ``dr1_claim_bound`` fails with 20 eq and 1 report errors
   * - 1.1 RTL
     - ``make eco2-bench-rtl11``, ``build/eco2/bench/rtl11``
     - 11 pass. ``dr1_claim_bound`` fails with 977 eq, 24 register and 4 record errors.
   * - 2.1 final netlist
     - ``make eco2-bench-netlist21``, ``build/eco2/bench/netlist21``
     - 11 pass. ``dr1_claim_bound`` fails with 977 eq, 24 register and 4 record errors, the
       same counts as the 1.1 RTL. The twelve runs took 76 minutes on 8 threads (the target
       now pins 4), ``dr1_claim_bound`` alone 20 minutes; a second run of that case on 4
       threads (``build/eco2/bench/netlist21-claim``) gave the same counts.

Every 1.1 run keeps its expected results. The eleven other runs regenerate byte for byte
under the 2.2 rules, and the ``dr1_guard`` rows of the first segment of ``dr1_claim_bound``
equal those of ``dr1_guard``. Two commands of ``dr3_shared_onu`` are claimed at their bound
edge under the 2.2 rules (the write to ONU 7 at edge 3,076, while channel 9 holds the record,
and the read of ONU 42 at edge 6,148, while channel 0 holds it). In both the holder is the last
burst of the chain, so the outcome is the one of release 1.1 and no row changes.

The model and the RTL disagree in one round, which stays in the run as a listed miss. In the
round with P's deadline on the bound edge (segment 1, mark 3,072, B = edge 12,292, ONU 50 on
channel 15, a write command), H released at B - 59 and P's deadline edge is B itself. The
specification says that a burst whose deadline edge is the claim's edge is decided before
the claim, so P reports 0, holds the record and goes first, and the write lands after P's
write-back. The model does this. The RTL reports P with status 1 and P starts from the
written data: its 20 outputs equal those of a model run in which P is stale and takes the
written record. Where P is stale the specification would still have it start from the record
as it stood at its deadline edge, H's state, not the written data. One edge earlier (P's
deadline at B - 1, ONU 53) the RTL agrees with the model.

Mutants and coverage
--------------------

Sign-off's mutant and coverage groups need every run to pass, so they ran on a copy of the
project (``build/measure-root``, not committed) whose ``dr1_claim_bound`` case was generated
without the disputed round, ``signoff run signoff/limpkin_eco2.toml --only
lock,design,bench,mutants,coverage -j 4``, folder ``build/signoff-mutants-measure``.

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

The survivors are those of release 1.1 (3, 95, 97 and 98). The draw held no mutant of the new
logic, so seven were made by hand in copies of the 2.2 RTL and run on ``dr1_claim_bound``,
``dr3_shared_onu`` and ``handover_sweep`` of the same case set with ``scripts/bench_runs.sh``
(``build/hand_mutants.sh``, not committed).
``dr1_claim_bound`` failed on all seven.

.. list-table::
   :header-rows: 1

   * - Change
     - Errors in ``dr1_claim_bound``
   * - ``command_armed`` stuck at 0
     - 735 eq, 26 register, 4 record
   * - ``command_armed`` without its hold term
     - 735 eq, 26 register, 4 record
   * - ``command_forced`` stuck at 0
     - 735 eq, 26 register, 4 record
   * - ``command_armed`` inverted in ``command_forced``
     - 917 eq, 44 register, 4 record (``dr3_shared_onu`` and ``handover_sweep`` fail too)
   * - conflict term of 1.1 (``command_claimed`` required)
     - 137 eq, 6 register, 3 record
   * - ``timebase_mark`` at ``timebase[6:0] == 126``
     - 3 register
   * - ``timebase_mark`` at ``phase == 2``
     - 200 eq, 1 report, 3 register

A mark four frames early is caught only by three register reads, so the run is weak there.
The full run with the disputed round left in was not taken through mutants and coverage.
