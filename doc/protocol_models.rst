Record protocol models
======================

The ONU records are shared by all sixteen slots and by the register port. Every
tracked burst takes its ONU's state at takeover and, unless it started stale,
writes its frozen state back after its last sample. The order of these
accesses, with resets in the middle of a swap, is checked with two Murphi
models against the rules of the interface specification (ONU records, and the
REC_CMD paragraph of Registers) as they stand for release 1.1. The models are
in ``model/murphi/``. You run them with ``make model``, which builds each
verifier with rumur, compiles it with ``-O2 -mcx16`` and runs it on four
threads. The run takes about 16 minutes, of which about 3 go to building the
verifiers, and it is not part of CI.

What the models check
---------------------

The message model (``records_messages.m``) describes the slots, the record
banks, the record command of the register block and the register port
crossing as agents that exchange messages with arbitrary delays. A message
that arrives in a state that does not expect it stops the run with an error.
A burst is pending from its detection until its outcome is decided. Its
reload is served early only while no other burst of its ONU is pending or
holds the record, no write-back of the ONU is left and no command has claimed
the ONU. Otherwise the outcome is decided at the deadline, which may come at
any time, and a burst decided fresh takes a released state that is not yet
written back straight from its slot. The controller takes a frozen state at
its release, and the write-back is issued after it. A record command claims
its ONU once no burst of the ONU is pending or holds the record, and it is
issued once the ONU's last write-back has been issued. The model is checked in
two parts. The first covers bursts, reloads, write-backs, record commands and
``rst_n`` at any point. The second covers the four-phase register handshake
with a host that makes three transfers, each reset at any point, and power-up
from any state of the crossing.

The pipeline model (``records_pipeline.m``) describes the controller cycle by
cycle: the frame phase, the acquisition stage with its preload table entry,
the deadline decision, the tracking stage through freeze and release, the
write-back turns, the arbiter, the three registers of the record bank
pipeline, the record command with its claim, and ``rst``. Each cycle the
environment may detect a burst in either slot, end one or two bursts, write a
record command or reset the controller, each slot only in the cycle of its
own position. The arbiter serves deadline reads first, then write-backs at
their turn, then an early reload or the command. The model tries every order
within a class, and it may leave an early reload unserved for any number of
cycles. Alongside the controller, the environment keeps its own account of
which bursts hold each record, from its own events and the release edge, and
derives the outcome that the rules give to every burst at its deadline. Each
takeover compares the controller's outcome with it. The model is run with two
placements of the two slots: on lanes 0 and 1 at the same position, so that
their deadlines and write-back turns can fall in one cycle, and on lane 0 at
positions 0 and 1, so that a write-back turn can fall between a freeze and
the release.

.. list-table::
   :header-rows: 1
   :widths: 16 66 18

   * - Property
     - Meaning
     - Model
   * - Ownership
     - At most one burst holds a record, and at most one released state of a
       record waits for its write-back.
     - both
   * - Outcome
     - Every burst reports the status that the rules give from the slots'
       events alone, whatever order the arbiter serves requests in and
       whenever it serves an early reload.
     - pipeline
   * - Data
     - A burst with status 0 starts from the ONU's last released state or the
       host's last write. No write-back overwrites a register write or a newer
       released state. In the pipeline model, a burst with status 1 never
       starts from the state of a burst that still holds the record.
     - both
   * - Claim
     - A record command reads the ONU's current state, and no burst detected
       after the claim releases a state before the command is served. A burst
       detected after the claim of a write starts from the written data.
     - pipeline
   * - Order
     - No response reaches a receiver that does not expect it. The register
       port returns each transfer's own result, never performs an older
       transfer after a newer one, and never performs an access that no host
       made.
     - both
   * - Timing
     - Every takeover finds its record data in the preload table. A
       write-back is issued a bounded number of cycles after its release, and
       a claimed command completes a bounded number of cycles after its ONU's
       last write-back.
     - pipeline
   * - Deadlock
     - From every state a record command can complete, every tracking stage
       can drain and every register transfer can complete.
     - message

Sizes and run times
-------------------

Every run uses two slots and two ONUs, the smallest size at which two slots
and the register port can meet on one record. Idle fields are undefined so
that states differing only in dead data are merged. The counterexample runs
turn one rule off each and must stop on the named error. The figures are from
one ``make model`` run on four threads (one thread for the counterexample runs
of the message model).

.. list-table::
   :header-rows: 1
   :widths: 26 34 14 14 12

   * - Run
     - Size
     - States
     - Rules fired
     - Time (s)
   * - Messages, records
     - 2 slots, 2 ONUs, bank queue of 5
     - 8,120,949
     - 44,272,930
     - 216
   * - Messages, crossing
     - 3 host transfers, both resets
     - 6,262
     - 26,083
     - 0
   * - Pipeline, two lanes
     - 2 slots on lanes 0 and 1 at position 0, 2 ONUs
     - 2,750,916
     - 12,452,016
     - 154
   * - Pipeline, one lane
     - 2 slots on lane 0 at positions 0 and 1, 2 ONUs
     - 2,576,292
     - 11,569,068
     - 148
   * - Twenty-two counterexample runs
     - as above, one rule off each
     - 45 to 1,831,116
     - up to 7,430,370
     - 284 in all

The pipeline model scales the timing down. A frame takes 2 cycles instead of
4, and each slot has its detection, last sample and write-back turn in the
cycle of its position. Detection comes 15 cycles before takeover instead of
185, and the deadline 5 cycles before takeover instead of 52. The state is
frozen 3 cycles after the last sample instead of 6, and it is released at the
first cycle of phase 0 that is at least 2 cycles after the freeze, so the
release comes 5 or 6 cycles after the last sample in both positions, where the
design takes 9 to 12. A read reaches the preload table 4 cycles after it wins
arbitration. The orderings that matter are kept: a write-back turn can fall
between a freeze and its release, a deadline can fall on a release edge (in
the one-lane placement), and a burst detected after a claim reaches its
deadline only after the command has completed.

What the models leave out
-------------------------

- The grant queue, the next stage, the search window, missed grants that
  never reach detection, and bursts that are not detected, because none of
  them touches a record.
- The permutation table and its apply, the lane clock gates and the report
  queue.
- Record contents. Ghost flags mark every copy that a later release or write
  has made out of date, in place of data values.
- Sixteen slots, four lanes and 256 ONUs. A tie of more than two lanes, a turn
  lost to more than one lower lane, and the bounds for sixteen slots are not
  checked. Bounds, below, gives what the two-slot runs show.
- Four positions in a frame. The pipeline model has two, so the status table
  of the interface specification (which follows from the gap alone) is shown
  for two positions, and only through the outcome check, not as a table of
  gaps.
- The two register stages in which the controller picks and checks a request
  before it issues. The pipeline model decides and issues in one cycle.
- A burst decided fresh and then reported missed at takeover. Both models end
  its hold at the takeover, as the interface specification now states.
- The end of a command's claim. The models end it when the command completes,
  the controller when the command is issued to the banks, three cycles
  earlier for a read. The two differ only for a deadline in those cycles, which
  a burst detected after the claim cannot reach, because its detection comes
  about 110 cycles ahead of its deadline edge.
- In the message model, bounded delays and the outcome. It assumes, as the
  pipeline model shows, that a read issued at the deadline returns before
  takeover and that a write-back is issued before the next burst of its ONU
  is released. A burst may reach its deadline while a claimed command waits,
  so the promise that a burst detected after a claim starts from the
  command's result is checked only in the pipeline model.
- In the pipeline model, the register crossing and deadlock. A record command
  arrives as a single ``clk`` cycle event, and the host writes no command
  while one is busy.
- Reset lengths. The models assume that each reset lasts as long as the rules
  below require.
- Minimum burst length and guard. The environment may end a burst one frame
  after takeover and detect the next burst at once.

Rules from the models
---------------------

Each rule below either replaced or completed a rule of the plan (Burst control
and the guard interval) after a counterexample in release 1.0, or came with the
record hand-over rules of release 1.1. The column on the right names the
counterexample run that stops when the rule is turned off.

.. list-table::
   :header-rows: 1
   :widths: 18 44 18 20

   * - Rule
     - Statement
     - Release
     - Counterexample run
   * - Holding from decision
     - A burst holds its ONU's record from the decision that it starts fresh,
       by an early reload or at its deadline, until its release.
     - 1.1, replaces ownership from reload
     - ``no_owner_from_reload``: two bursts hold one record.
   * - Outcome at the deadline edge
     - A burst not served early is decided at its deadline edge. It reports
       status 1 if another burst of its ONU holds the record there or a
       command has claimed the ONU and not completed. A release at the same
       edge counts as done. Of two deadlines in one edge the lower lane is
       decided first, which the controller does and the interface
       specification leaves undefined, since it needs overlapping bursts.
     - 1.1, replaces the stale read at the deadline
     - ``outcome_at_check``, ``tie_by_arbiter``: the status depends on the
       order of service.
   * - Deadline read
     - The read of a burst at its deadline is issued ahead of every write-back
       and early reload. The lead from the deadline to takeover covers the
       other deadline reads and the bank latency.
     - 1.0, kept
     - ``read_at_takeover``, ``short_reload_lead``: takeover without record
       data.
   * - Release edge
     - A frozen state is released at an edge common to all slots, a fixed
       number of frames after the last sample, whatever the slot's position.
     - 1.1, new
     - ``release_at_freeze``: the status depends on the slot's position.
   * - Write-back after release
     - A write-back is issued at the slot's first turn after the release.
     - 1.1, replaces the end of ownership at the write-back
     - ``write_back_before_release``: a status 1 burst starts from the state
       of the burst that still holds the record.
   * - Forwarding
     - A burst decided fresh while the ONU's last state is released but not
       written back takes that state directly.
     - 1.1, new
     - ``no_forwarding``, ``messages_no_forwarding``: a status 0 burst starts
       from an out-of-date record.
   * - Early reload
     - A reload is served before the deadline only while no other burst of
       its ONU is pending or holds the record, no write-back of the ONU is
       left and no command has claimed the ONU. A command that has not
       claimed holds no reload back.
     - 1.1, replaces the reload wait for an owner or a waiting command
     - ``reload_ignores_pending``, ``reload_waits_for_command``: the status
       depends on the order of service. ``reload_ignores_write_back``: a
       status 0 burst starts from an out-of-date record.
   * - Command claim
     - A record command claims its ONU in the first cycle in which no burst
       of the ONU is pending or holds the record, and it is served once the
       ONU's last write-back has been issued. A burst detected at the edge of
       the claim counts as detected after it.
     - 1.1, replaces the command wait for an owner
     - ``command_without_claim``: a burst detected after the claim starts
       from data older than the write.
   * - Detection lead
     - Detection leads the deadline by more than a claimed command can take
       to complete, so that a burst detected at a claim reaches its deadline
       after the command has completed.
     - 1.1, new
     - ``short_detection_lead``: the status depends on when the command
       completes.
   * - No write-back after status 1
     - A burst that started stale is tracked and reported but never holds the
       record and is never written back.
     - 1.0, kept
     - ``stale_write_back``: a register write to a record that a stale burst
       writes back later.
   * - Busy tracking stage
     - A burst whose takeover finds its tracking stage still waiting for its
       write-back is reported missed and not tracked.
     - 1.0, kept
     - ``takeover_on_busy_tracker``: two bursts in one tracking stage.
   * - Record pipeline reset
     - Every valid bit and tag of the record request, read return and
       write-back event pipelines is reset by ``rst``. A request already in
       the bank's input register completes. Both banks share that register.
     - 1.0, kept
     - ``record_pipe_kept_in_reset``: a read response after reset reaches a
       cleared preload table.
   * - Acknowledge and ``rst``
     - The clk side's acknowledge has no reset and falls only when the
       synchronized request is low. ``rst`` only holds off the start of an
       access.
     - 1.0, kept
     - ``ack_cleared_by_rst``: one transfer is performed twice, and the next
       one is acknowledged with its result and never performed.
   * - Reset lengths
     - ``reg_rst_n`` low for at least 8 ``reg_clk`` cycles, and ``rst_n`` for
       at least 40 ``clk`` cycles, so that at power-up ``rst`` is still
       asserted when the cleared request reaches the clk side.
     - 1.0, kept
     - ``short_reg_reset``: an old acknowledge completes a new transfer.
       ``short_power_up_rst``: the clk side performs an access that no host
       made.

``short_write_back_wait`` and ``short_command_wait`` lower the two waiting
bounds below by one cycle and must stop on them.

Bounds
------

In the pipeline model a write-back is issued at most 6 cycles after its
release, and 1 or 2 cycles after it when nothing else competes. The rest is
one turn lost to the lower lane and one to a deadline read. A claimed command
completes at most 7 cycles after its ONU's last write-back is issued, of which
4 are the bank latency and 3 go to deadline reads, write-backs and an early
reload served first. The deadline must lead takeover by 5 cycles, one for a
second deadline read in the same cycle and 4 for the bank. Detection leads the
deadline by 10 cycles, which covers a write-back that loses its turns after the
claim and the command's own wait and latency. With 8, the next lead that keeps
the deadline in the same phase, a burst detected at a claim reaches its
deadline before the command has completed and reports status 1.

The models check none of the figures for sixteen slots. Up to four deadline
reads fall in one edge and up to sixteen in one frame, so the 52-cycle lead
must cover fifteen deadline reads ahead of a read and the read latency. A
write-back can lose its turn to each lower lane and to deadline reads, so it
waits longer than the 1 to 4 cycles of an uncontended turn when channels turn
over together. The 133 cycles from detection to deadline must cover that wait
and the command's completion, so that a claimed command never makes a burst
stale. The 32 cycles in which a command completes once its ONU's last
write-back has been issued are not shown by the models.
