Record protocol models
======================

The ONU records are shared by all sixteen slots and by the register port, and
every burst reads a record at takeover and writes it back after its last
sample. The order of these accesses, with resets in the middle of a swap, was
checked with two Murphi models before the controller was written. The models
are in ``model/murphi/``. You run them with ``make model``, which builds each
verifier with rumur and compiles it with ``-O2 -mcx16``. The run takes about
six minutes on four threads and is not part of CI.

What the models check
---------------------

The message model (``records_messages.m``) describes the slots, the record
banks, the record command of the register block and the register port
crossing as agents that exchange messages with arbitrary delays. A message
that arrives in a state that does not expect it stops the run with an error.
It is checked in two parts. The first covers bursts, reloads, write-backs,
record commands and ``rst_n`` at any point. The second covers the four-phase
register handshake with a host that makes three transfers, each reset at any
point, and power-up from any state of the crossing.

The pipeline model (``records_pipeline.m``) describes the controller cycle by
cycle: the acquisition stage with its preload table entry, the tracking stage,
the write-back requests, the arbiter, the three registers of the record bank
pipeline, the record command and ``rst``. Each cycle the environment may
detect a burst, end one or two bursts, write a record command or reset the
controller. The arbiter serves write-backs, then reloads, then the record
command, and the model tries every order among slots in every cycle.

Both models check these properties.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Property
     - Meaning
   * - Ownership
     - At most one slot will write back a given record.
   * - Data
     - A burst with status 0 starts from the record as last written. No
       write-back overwrites a register write or a newer write-back.
   * - Order
     - No response reaches a receiver that does not expect it. The register
       port returns each transfer's own result, never performs an older
       transfer after a newer one, and never performs an access that no host
       made.
   * - Timing
     - Every takeover finds its record data in the preload table. A write-back
       and a record command whose ONU is free wait a bounded number of cycles.
   * - Deadlock
     - From every state a record command can complete, every tracking stage
       can drain and every register transfer can complete.

Sizes and run times
-------------------

Every run uses two slots and two ONUs, the smallest size at which two slots
and the register port can meet on one record. Idle fields are undefined so
that states differing only in dead data are merged. The counterexample runs
turn one rule off each and must stop on the named error.

.. list-table::
   :header-rows: 1
   :widths: 28 36 12 12 12

   * - Run
     - Size
     - States
     - Rules fired
     - Time (s)
   * - Messages, records
     - 2 slots, 2 ONUs, bank queue of 5
     - 2,875,359
     - 18,801,410
     - 73
   * - Messages, crossing
     - 3 host transfers, both resets
     - 5,084
     - 20,873
     - 1
   * - Pipeline
     - 2 slots, 2 ONUs, 9 cycles from detection to takeover
     - 6,633,774
     - 29,779,480
     - 197
   * - Eleven counterexample runs
     - as above, one rule off each
     - 45 to 969,825
     - up to 3,002,971
     - 25 in all

The pipeline model scales the timing down. Detection comes 9 cycles before
takeover instead of 168, the reload deadline is 7 cycles before takeover, the
write-back event follows the last burst sample by 2 cycles instead of 12, and
a read reaches the preload table 4 cycles after it wins arbitration. The
orderings that matter are kept: a read issued at the deadline is back before
takeover only if the lead covers every write-back and reload that can be
served ahead of it.

What the models leave out
-------------------------

- The grant queue, the next stage, the search window, missed grants that
  never reach detection, and bursts that are not detected, because none of
  them touches a record.
- The permutation table and its apply, the lane clock gates and the report
  queue.
- Record contents. Ghost flags mark every copy that a later write has made out
  of date, in place of data values.
- Sixteen slots and 256 ONUs. The bounds below are derived for sixteen slots
  from the two-slot runs.
- In the message model, bounded delays. It assumes, as the pipeline model
  shows, that a read issued by the deadline returns before takeover.
- In the pipeline model, the register crossing. A record command arrives as a
  single clk cycle event.
- Reset lengths. The models assume that each reset lasts as long as the rules
  below require.
- Minimum burst length and guard. The environment may end a burst one cycle
  after takeover and detect the next burst at once.

Rules from the models
---------------------

Each rule below replaced or completed a rule of the plan (Burst control and
the guard interval) after a counterexample. The counterexamples are also
testbench cases.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Rule
     - Statement
     - Counterexample without it
   * - Ownership from reload
     - An ONU is owned by a slot from the issue of its reload to the issue of
       its write-back. A reload waits while its ONU is owned or has a record
       command waiting. A record command waits while its ONU is owned.
     - Two slots reload one record, or a register write between reload and
       takeover is overwritten at write-back.
   * - Reload deadline
     - A reload still waiting ``W + R + V`` cycles before takeover is issued at
       once as a plain read, and the burst reports status 1. ``W`` = 16
       write-backs and ``R`` = 15 reloads can be served ahead of it, and ``V``
       is the number of cycles from arbitration to a readable preload table
       entry.
     - A read issued at takeover returns after the tracker has loaded its
       state.
   * - No write-back after status 1
     - A burst that started without a completed reload is tracked and reported
       but not written back, and it owns nothing.
     - Two slots write back one record.
   * - Busy tracking stage
     - A burst whose takeover finds the tracking stage not free at the start
       of the cycle is reported missed and not tracked.
     - Two bursts in one tracking stage.
   * - Record pipeline reset
     - Every valid bit and tag of the record request, read return and
       write-back event pipelines is reset by ``rst``. A request already in
       the bank's input register completes. Both banks share that register.
     - A read response after reset reaches a cleared preload table.
   * - Acknowledge and ``rst``
     - The clk side's acknowledge has no reset and falls only when the
       synchronized request is low. ``rst`` only holds off the start of an
       access.
     - One transfer is performed twice, and the next one is acknowledged with
       its result and never performed.
   * - Reset lengths
     - ``reg_rst_n`` low for at least 8 ``reg_clk`` cycles, and ``rst_n`` for
       at least 40 ``clk`` cycles, so that at power-up ``rst`` is still
       asserted when the cleared request reaches the clk side.
     - A short ``reg_rst_n`` lets an old acknowledge complete a new transfer.
       A 16-cycle ``rst_n`` at power-up lets the clk side perform an access
       that no host made.

With a valid schedule (a guard of at least 128 cycles and bursts of at least
17 samples) the write-back of an ONU's burst issues within 28 cycles of its
last sample, and the deadline of the ONU's next burst comes at least 84 cycles
after that sample, so no burst starts with status 1 even when all sixteen
channels turn over in one guard. A record command whose ONU is free issues within 32
cycles, and a write-back waits at most 15.
