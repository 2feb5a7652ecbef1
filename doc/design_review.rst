Design review
=============

The plan was reviewed before design work began, by reading the requirements and the
plan only and working concrete cases through them. A second reading of the plan added
the cases R-1 to R-4, and R-5 came from a failing testbench case. R-6 is the fault that
release 1.1 corrects, and R-7 to R-12 come from an independent review of that change,
which worked concrete schedules through the requirements, the plan and the change in
simulation. R-13 to R-18 come from an independent review of the compact derivative's
floorplan (plan, section Compact derivative), which worked track supply, macro pins, pin
pitch, the grid's drop and the clock tree's reach through the requirements, the plan and
the derivative's layout. R-19 to R-22 come from an independent review of release 2.0's
clock gating (plan, section Clock gating), which worked resets through the gates at
power-up and in traffic, the first access after each reset, the change between the
modes with gates closed, the shift through gated chains, the register port's clock,
enable setup at SS and hold at FF, and a swap of all sixteen channels through the
requirements, the plan and the gated netlist, in simulation and timing. R-23 to R-30 come
from an independent review of release 2.1's clock tree and spare cells (plan, sections
Clock tree of release 2.1 and Spare cells), which worked a gate at the east end of the
strip, hold at FF between gated and free branches, shift through the trunk, the memory
clock drivers at both ends, ``reg_clk``'s tree, a spare flop joined to a leaf and a spare
gate on a path of the controller corridor through the requirements, the plan and the
layout of run base-14, in timing and on copies of the database. R-31 to R-37 come from an
independent review of release 2.2's change (interface specification, sections ONU records
and Register port; plan, section Metal-only change of release 2.2), which worked a chain
of bursts longer than the bound, the forced claim on the edges of a detection, a deadline,
a release and a write-back, commands on idle ONUs, the clock leaf of the spare flop and the
new paths' timing through the requirements, the specification, the RTL patch and the first
mapping, in a directed simulation of its own and in timing on 2.1's extracted layout with
estimated wires for the changed nets, except R-35, which was found by reasoning on the RTL,
and R-36, which the 2.2 testbench found. R-38 to R-45 come from an independent review of
release 2.3's repair of the grant guard and the report link (interface specification,
sections Ports, Grants and Reports), which worked bursts on both sides of the hold, the
reload deadline while a slot searches and holds at once, report order at legal and
illegal spacing, resets in the middle of a hold, the lane's candidate after a passed-over
peak at ``TAPS`` = 3 and 6, the report link under every ready pattern and a full queue,
and the budget of ``report_ready`` through the requirements, the plan, the specification
and the RTL change, in directed simulations of its own and a timing estimate of the
report queue and link. Each row gives the
failing case, its severity, the fix that the design now carries and the test or run in
this repository that shows it. Test names
are runs of the top-level testbench (``tb/limpkin_tb.sv``, plusarg ``+test=``) unless
stated otherwise. In release 2.3's testbench, ``dr1_guard`` is the first segment of
``dr1_claim_bound``, and ``silent_levels`` and ``near_far`` are the first two segments of
``silent_near_far``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A channel carries B1 then B2 after the minimum guard with B3 queued. B2 is
       detected before B1 has left the delay line, so a single burst state let B2's
       ONU ID label B1's tail and its write-back.
     - high
     - Three stages per channel. Only the tracking stage drives write-back, reload and
       the outputs.
     - ``dr1_guard``; the controller pipeline model (see Protocol models)
   * - DR-2
     - Lane gates closed during power-up reset, so the lane's control flops never saw
       the synchronous reset and the first grant found a stale peak flag.
     - high
     - Each lane gate is forced open while its reset is asserted, and the minimum reset
       length covers the synchronizer, the reset stages and the gate.
     - the four-state reset simulation; ``reset_both``
   * - DR-3
     - ONU 7 leaves channel 3 and is granted channel 9 128 cycles later. Channel 9
       reloads the record before channel 3 writes it back, and a register write to the
       record is lost in the same way.
     - high
     - A reload or record command waits while its ONU is live or has a write-back
       pending. A burst whose reload cannot finish in time starts from the stored
       record and reports status 1.
     - ``dr3_shared_onu``; the message model
   * - DR-4
     - Cell and area estimates too small for the stated function (60,000 to 65,000
       cells against 50,000).
     - high
     - Estimates rederived per unit, correlator input quantized to 4 bits, alignment
       delay at the 33-bit input, outline recomputed. ``TAPS`` set at the first
       synthesis.
     - first synthesis, see the run table
   * - DR-5
     - A tree built to 60 ps of slew at the typical corner reads about 90 ps at the
       slow one.
     - medium
     - The SDC limits clock-path slew to 80 ps, and the tree is built to it at the slow
       corner. Each SRAM clock pin has its own driver.
     - the clock slew script (worst 50.2 ps at SS) and sign-off's clocks check, run
       signoff-1
   * - DR-6
     - The tracker kept updating through the guard on noise, and write-backs depended
       on arbitration order.
     - medium
     - The loop updates only on burst samples and is frozen two samples after the last
       one. Write-back reads the frozen copy.
     - ``workload`` (guard swap on all sixteen channels)
   * - DR-7
     - A permutation apply reached acquisition 64 frames before the delay lines, so
       outputs were mislabelled and a draining burst was written back from the wrong
       slot.
     - medium
     - Apply only with every affected slot idle and a one-to-one table, else refuse.
       The output side changes 64 frames later.
     - ``dr7_dr8``, first segment
   * - DR-8
     - A grant for a closed lane waited behind another channel's grant and was first
       seen 76 samples before its start, too late to fill the delay line.
     - medium
     - The lane gate is open while any grant for its channels is queued or active. A
       grant must arrive 128 frames ahead or is reported missed.
     - ``dr7_dr8``, second segment, after both resets
   * - DR-9
     - The controller region could not hold its three macros with halos and hold
       buffer channels.
     - medium
     - Region widened to 80 um, record banks face a shared channel, 2 um halos, 10 um
       channels.
     - floorplan check in CI, routing with no violations in run freeze-4
   * - DR-10
     - Densest logic at the congested centre, with the FFT off the lanes' centroid.
     - medium
     - Regions sized for equal density, FFT between lanes 1 and 2.
     - placed density per region and the congestion map in the trial placement record
   * - DR-11
     - MAC-link outputs against 490 ps with an ideal clock at the port.
     - none as stated
     - Budgets count from the mean clock arrival. Every port register must lie within
       30 ps of the mean.
     - sign-off's clocks and slack checks, run signoff-1 (port skew 8.0 ps)
   * - DR-12
     - The phase correction was placed in two units.
     - low
     - It belongs to the FFT's first stage.
     - bit-exact comparison with the model in every run
   * - R-1
     - A fixed scale for the 4-bit differential product loses a quarter-amplitude ONU
       (0.5 rounds to 0) or clips a full one to 45 degrees.
     - high
     - I and Q of each product are shifted together by their common bit length before
       quantization, and the threshold compares the normalized metric with the
       normalized energy.
     - ``silent_levels`` (full and quarter amplitude)
   * - R-2
     - A silent ONU's grant kept its channel's next stage, then blocked the queue for
       all channels.
     - high
     - A window that closes with no peak frees the next stage and sends a report with
       status 3.
     - ``silent_levels``
   * - R-3
     - After ``reg_rst_n`` alone, a record read that still waited on a live burst could
       acknowledge the next request.
     - high
     - Record commands are acknowledged at once and report completion in REC_STATUS, so
       every handshake is bounded, and each reset's minimum length covers it.
     - ``reset_reg``, ``reset_sweep``, ``dr3_shared_onu``
   * - R-4
     - The plan offered both the record and the acquisition estimate as the tracker's
       starting frequency.
     - medium
     - The tracker starts from the acquisition estimate. Phase, gain and timing come
       from the record.
     - ``silent_levels`` (ONU whose frequency drifted from its record)
   * - R-5
     - At ``TAPS`` = 3 a quarter-amplitude preamble was not detected beside a loud burst
       on channel 12 in the same frames. The bench's generator aimed preambles at the
       peak frame of ``TAPS`` = 4, so they reached their bins 31.7 dB too weak. The
       filter rejects channel 12 by at least 71.7 dB in bin 7.
     - high
     - The generator aims preambles at frame f + ``TAPS``. The level difference that
       detection serves is specified by channel distance. ``TAPS`` stays at 3.
     - ``near_far``, run near-far-1
   * - R-6
     - One ONU on channel 4 to 7 and then on another channel, the second burst starting
       15 frames after the first one's last sample. The 1.0 controller issued the first
       burst's write-back 4 to 7 cycles after the second burst's reload deadline in 24 of
       60 such schedules, so the status came from arbitration timing, and the interface
       specification defined neither the write-back cycle nor the order of waiting
       reloads and record commands.
     - high
     - Release 1.1 (functional ECO 1): each outcome is decided at the burst's deadline
       edge from the bursts that hold the ONU's record, a frozen state is released at an
       edge common to every slot and written back after it, a fresh reload may take a
       released state before its write-back, and a record command claims its ONU at a
       defined cycle. The status follows from the gap alone: 1 up to 15 frames, 0 from 16.
     - ``handover_sweep`` (1.1 bench), the protocol models (1.1 rules)
   * - R-7
     - A stale burst at a gap of 15 frames whose deadline edge came one edge before the
       earlier burst's release (both slots output in cycle 3) read the record after that
       burst's write-back, so its start state depended on write-back traffic in lane 0.
     - high
     - Write-backs of other slots wait while a read decided stale is still to be issued.
     - ``handover_sweep``, schedules with and without a lane-0 burst ending in the same frame
   * - R-8
     - The specification put a burst's detection event at edge 4F + k + 76, 12 edges
       before the controller sees it, so the rule for a waiting read gave the wrong state
       at gaps of 45 to 50 frames.
     - medium
     - The specification gives 4F + k + 88.
     - ``handover_sweep``, reads with the detection edge on both sides of the release
   * - R-9
     - A record command waiting through a chain of bursts of its ONU, each detected before
       the release of the one before, was served only after the last release (about 1,900
       cycles for twelve bursts), and the specification gave no bound.
     - medium
     - The specification states the wait and the gap in the grants that ends it.
     - ``handover_sweep``, a read through a chain of bursts
   * - R-10
     - A second burst of one ONU on one channel within 15 frames (a guard error) started
       fresh and was written back, because the deadline decision skipped the deciding
       slot's own tracking stage.
     - medium
     - The slot's tracked burst counts, and the specification describes the one-channel
       case.
     - ``handover_sweep``
   * - R-11
     - The protocol models still checked the 1.0 order.
     - low
     - The models follow the 1.1 rules, with counterexample runs for the new ones.
     - ``make model``
   * - R-12
     - The specification said that a released state is the ONU's state for every later
       burst, and also that ``rst_n`` drops a burst without write-back.
     - low
     - The ``rst_n`` row states that a state released but not yet written back is lost.
     - ``reset_swap`` (1.1 bench)
   * - R-13
     - The plan said that each delay line keeps its straps. How many M5 straps of a net
       cross a delay line depends on its place: in the derivative lane 1's has one VDD and
       one VSS strap (two VSS in 1.0), and in 1.0 one strap meant 16 mV of drop against
       10 mV with two.
     - medium
     - The plan counts the straps over each delay line and quotes sign-off's drop for
       each rail (2.03% VDD, 2.16% VSS, at lane 1's delay line). The layout is kept.
     - signoff-7, ``ir``
   * - R-14
     - The plan quoted the layout's own drop estimate as 5.35% on the derivative against
       5.58% on 1.0; the routed derivative reads 5.69% and 5.70%, and both are above 3%,
       so the estimate cannot decide.
     - low
     - The plan gives the figures of the final layout and decides on sign-off's drop.
     - signoff-7, ``ir``
   * - R-15
     - The centre's horizontal track supply counted 2,437 M2 tracks; M2 has seven per
       row with one under the rail, so 1,950, and 3,709 usable in all, which makes the
       centre crossing 28 to 31%, not 27%.
     - low
     - The plan's counts are corrected.
     - compact-4 (final DEF)
   * - R-16
     - All gcell edges over their reduced capacity lie in the controller, at the corridor
       between record bank 0 and the grant queue (M4 and M6 at 57%) and at bank 1's pin
       edge, which the plan did not name.
     - low
     - The plan names the corridor as the derivative's busiest cut. It routed with no
       overflow and no violations.
     - compact-4; signoff-7, ``routing`` and ``drc``
   * - R-17
     - Lane 0's distance to the bank channel was given to the channel's edge for the
       derivative and to its centre for 1.0.
     - low
     - Both centre to centre: 196 um against 284 um.
     - none (a figure of the plan)
   * - R-18
     - The plan put ``rst_n`` at the lanes' centroid; it lies 18 um east of it, within
       the FFT region.
     - low
     - The plan says that only ``clk`` is at the centroid.
     - the floorplan and scan check, pin rules
   * - R-19
     - The power goals stood at the analysis's estimate for a trial netlist that gates
       sets of eight bits or more, not for the planned gates, and the first layout of the
       planned netlist read 89.04 mW and 26.79 mW of logic, about 0.7 mW above them.
     - medium
     - The goals stand at the analysis's estimate for the planned netlist (88.34 mW and
       26.09 mW, run gating-2). The layout's miss after three attempts from the power
       report is listed as pending, with its cause, the clock tree that the estimate
       took as unchanged.
     - signoff-8, ``goals``; ``runs/gated.rst``
   * - R-20
     - The plan put all three of the register port's gates on ``reg_clk``. The gate of
       the read data register ``u_regs.u_file.read_data`` is on ``clk``, and both
       crossings of the port now capture through a gate rather than a multiplexer.
     - low
     - The plan names each gate's clock and the two crossings. Every gate's enable is
       launched on the gate's own clock (traced for all 210 gates), and sign-off's
       crossing check judges the gated netlist.
     - signoff-8, ``crossings``
   * - R-21
     - The plan said that the enables are one or two logic levels from their flops; 111
       of the 206 inferred enables are three to thirteen levels deep.
     - low
     - The plan gives the measured depth and the measured enable slack, +111.3 ps at SS
       at worst with the gate clocked 37.5 ps early.
     - ``make gated-gate-timing`` (gated-7)
   * - R-22
     - The plan quoted the trial netlist's enabled bits (6,929, 4,096 in the per-channel
       stages) for the planned netlist, which gates 6,913 bits behind 206 gates, 4,080 of
       them in the per-channel stages, and leaves 236 in small sets.
     - low
     - The plan quotes the planned netlist's synthesis.
     - release 2.0's synthesis log (gated-7)
   * - R-23
     - The centre drove its arms and lane feeds over up to 145 um of wire, and the arms'
       and feeds' inputs saw 85 to 97 ps of slew at SS, over the clock path limit of
       80 ps (the project's clock slew check failed on five pins).
     - high
     - Arms stand no further than 88 um from the middle and drive at most 6 taps, and the
       lane feeds stand beside the centre; the balance refuses sizes that leave a
       driver's own loads over 52 ps by its estimate. Worst tree pin 69.5 ps at SS.
     - ``make check-clock-slew`` (base-27)
   * - R-24
     - The balance left the tree's skew at 53.7 ps against the aim of 20 (2.0: 40.1 by
       the same check): a gate's set spread over up to 115 um on one leaf came 28 ps late
       on the largest leaf cell, small sets behind ICGx1 came 17 to 18 ps early with no
       smaller cell to take, and a driver that met no bound silently kept the largest
       size.
     - high
     - A set of more than 48 registers or over 60 um gets a second leaf and the ICGx5, the
       gates and BUFx2 leaves are in the balance's lists. The skew stays over the aim
       (62.9 ps in base-27) and is listed as open, with its causes; the fallback to the
       largest size stays and is stated in the plan.
     - ``make check-clock-tree`` (base-27); ``signoff/pending``
   * - R-25
     - The plan said a gated branch comes about 3 ps early at FF against a free one. The
       inferred gates' branches move by under 1 ps, but the lanes start 11 to 13 ps
       early at SS and are 14 to 18 ps early at FF; the worst lane-to-free hold path sees
       37 ps of clock skew and meets hold through two hold buffers.
     - medium
     - The plan gives the measured figures, and the record counts the hold buffers as a
       cost of the structure.
     - ``runs/base.rst``, hold buffers by stage (``make tree-power``)
   * - R-26
     - The plan's recipe for joining a spare flop fails as written: the leaf net is
       dont_touch (ODB-0373), the gate's output drives leaf buffers and is 40 ps early,
       the nearest leaf can be a lane's, and a spare gate's tie-high net is dont_touch
       too.
     - medium
     - The plan's recipe names the leaf to join (a free leaf, or a gated set's leaf
       buffer output), and every dont_touch to clear first.
     - a trial on a copy of the database (placement estimates); no scripted trial in the
       repository
   * - R-27
     - A spare RVT gate inserted on a corridor path with its 19 um detour cost 42 to 51 ps
       at SS, and took the corridor's worst path from +47.8 to -2.7 ps.
     - medium
     - The plan states that a change on a path under about 60 ps of slack needs cells
       resized along it, which is no metal-only change. The spares stay RVT for their
       leakage.
     - a trial on a copy of the database
   * - R-28
     - The plan estimated 2.1's tree 0.3 mW under 2.0's; measured at full activity its
       always-switching part is 0.55 mW over, since the taps and distribution buffers that
       carry the gates' clock pins cost more than 2.0's gate feeds.
     - medium
     - The plan states the estimate's error and that the power goals are not expected to
       be met by this tree; the goals stay and are listed open.
     - signoff-11 and signoff-12, ``power``; ``make tree-power``
   * - R-29
     - The plan's figures: insertion estimated at 283 ps against an aim of 280 with wires
       of 35 ps (measured 64), gates clocked one leaf (40 ps) ahead (measured 60 to 93),
       lane gates 10 ps less early than in 2.0 (measured more), 55 to 75 registers a
       micron (53 to 78), 2.0's tree parts adding to 6.48 mW, hold repaired after global
       route only (the tree stage's setup repair inserts some), and run names without a
       record.
     - low
     - The plan gives the measured figures; ``runs/base.rst`` records the runs.
     - ``runs/base.rst``
   * - R-30
     - No fault: the shift mode through the trunk (chain hold +10.25 ps at FF), the memory
       clock drivers at both ends (within 4 ps of their registers, hold at least
       +11.25 ps), ``reg_clk``'s tree (6.5 ps of skew, 48.7 ps of slew) and the plan's
       register, gate, memory and spare counts.
     - none
     - none needed
     - base-14, timing by the reviewer on copies of the database
   * - R-31
     - The first mapping put a spare AO32 in series on ``command_claimed``'s D pin, behind
       the busy logic, with 19 um of wire each way: the path went from +93.2 to -12.6 ps
       at SS on 2.1's extracted layout with estimated wires for the changed nets (the
       spare's RVT AO32 alone took 74 ps).
     - high
     - The forced claim joins the hold term of the register instead: the spare AO32 takes
       the place of ``command_claimed`` at the B2 pin of the last gate, whose late inputs
       keep their wires. The RTL sets the forced claim beside the hold term, before the
       clears.
     - ``make eco2-scope-equivalence``; the timing of the change (runs/eco2.rst)
   * - R-32
     - A write command claimed at the bound edge with no holder left was issued three edges
       later, and a burst of its ONU whose deadline fell between the claim and the issue was
       decided stale but read the record after the write, not as it stood at its deadline
       edge.
     - high
     - The specification now states the order: a command issued one to three edges after a
       burst's deadline edge reaches the banks before that burst's read, and the burst
       starts from the record as the command left it. Holding the command while a
       deadline read is on its way keeps the read first, but it joins the issue condition
       of every bank access: tried in runs eco2-2 (-66 ps at SS) and eco2-4 (+6.9 ps
       against the flow's 25 ps), it was dropped. Taking the issue out of the stale
       decision instead missed setup by 378 ps (run eco2-1).
     - ``dr1_claim_bound``, the round with a deadline on the bound edge and a write issued
       three edges later
   * - R-33
     - REC_STATUS reads a command busy one edge before the record engine takes it, so the
       bound edge lay 514 to 1,025 cycles after the edge that the specification called the
       acceptance, and a burst detected on the first edge after it held the command.
     - medium
     - The specification's acceptance edge is the edge after REC_STATUS first reads busy,
       and the Register port section bounds the claim at 1,025 cycles after that.
     - the review's directed simulation; ``dr1_claim_bound``
   * - R-34
     - The model and testbench patches were still empty at the review, so nothing checked
       a forced claim's outcome.
     - low
     - ``eco/eco2/model.patch`` adds the 2.2 rule to the model, and ``eco/eco2/bench.patch``
       the run ``dr1_claim_bound``.
     - ``dr1_claim_bound``
   * - R-35
     - With the forced claim taken from the armed state and the mark alone, an armed state
       left by a command in the cycle after its issue claimed for the next command if that
       command was accepted at a mark, at its acceptance edge.
     - medium
     - The forced claim needs the command pending.
     - ``make eco2-scope`` (the earlier mapping fails against the fixed RTL)
   * - R-36
     - The specification said that a burst whose deadline edge is the claim's edge is
       decided before the claim; the RTL counts the claim there, as it counts a release at
       the deadline edge.
     - medium
     - The specification says that a claim at a burst's deadline edge counts for that
       burst's outcome, and the model follows it.
     - ``dr1_claim_bound``
   * - R-37
     - No fault: a chain of bursts past the bound with a read accepted early (claim at the
       bound edge, the holder's write-back first, its state returned, the next burst after
       the command), detections, releases and write-backs on and next to the bound edge, an
       ONU falling idle on it, the timebase's steps at 512n + 4, the mapping's functions and
       tie levels, the rewired OR5's single load, and ``clock_leaf_162``, which is free
       (the join moves ``command_claimed``'s clock by 0.2 ps). The plan's 9 ps between a
       joined flop and its neighbours was 23 ps against ``command_pending``'s leaf.
     - none
     - none needed; the final mapping joins ``clock_leaf_157`` instead
     - the review's directed simulation and timing
   * - R-38
     - The report of a burst taken over read the acquisition stage's fields, which the
       next burst's detection overwrites; with the window now searched during the hold,
       that detection can come 0 to 7 ticks after the takeover, and a report that lost its
       first picks to other slots left with the next burst's ONU, estimate and peak
       (channel 5, bursts at the 32-frame guard, a lower lane reporting at the same edge).
     - high
     - The report keeps its own copy at the takeover: the estimate and peak of a burst
       taken over (the ONU and frame come from the tracking stage), or the ONU and start
       of one that found the tracking stage busy.
     - ``silent_near_far``, the minimum-guard segment (channel 12 failed on the first
       mend)
   * - R-39
     - The reference model, ``silent_near_far`` and the ctrl unit test still expected a
       grant whose window opens during a hold to be reported missed.
     - high
     - The model searches during the hold and passes over a peak found before the held
       burst's takeover; the cases and the unit test follow it.
     - ``make ci`` (model tests, unit benches, bench)
   * - R-40
     - Two bursts of one channel that are not at their granted starts (A 5 frames late,
       B 3 frames early at the minimum guard) reach the input 24 frames apart, inside the
       32-frame guard; B's peak, 40 frames after A's, is passed over while A is held, and
       B is reported not detected.
     - low
     - None in the RTL: the bursts break the guard at the input, and the specification's
       paragraph on guard errors (section ONU records) gives this outcome. With both
       bursts at their granted starts the later peak comes at least 48 frames after the
       earlier one's and is not passed over.
     - the review's directed simulation; ``silent_near_far`` (the boundary at S + 56 and
       S + 57)
   * - R-41
     - The specification said that a burst of a grant that breaks the guard reports 1 or
       is missed; with the pass-over it is reported not detected (status 3) unless its
       peak comes after the earlier burst's takeover.
     - medium
     - The specification's paragraph on guard errors says so.
     - ``silent_near_far``, channel 8
   * - R-42
     - The specification did not say that a confirmation clears the candidate, which now
       decides whether a grant's own peak is found after a passed-over one.
     - low
     - The specification says so (section Acquisition, Threshold and peak).
     - ``silent_near_far``, the rounds with a passed-over early peak
   * - R-43
     - Two reports of one channel decided at the same edge (a takeover and a not-detected
       window, at illegal spacing) left in the opposite order to the model's.
     - low
     - The specification leaves the order of two reports decided at the same edge free;
       at legal spacing they are at least 8 ticks apart.
     - none (reasoning and the review's directed simulation)
   * - R-44
     - ``report_ready`` now reaches the report queue's pointer and count through an adder
       (estimate: −122 ps at SS with RVT cells, no wires), and those registers join the
       port registers under the 30 ps skew bound.
     - medium
     - The queue forms both next pointers and counts beforehand and ``report_ready`` only
       selects between them; sign-off's port budgets and the own port skew check judge the
       layout.
     - sign-off ``slack`` and ``make check-port-skew`` (runs/repair.rst)
   * - R-45
     - The report queue keeps 17 words with the one on the port, the model 16, so the
       two differed in DROPPED (3 against 4 for 20 reports held).
     - medium
     - The specification states 16 words besides the one offered, and the model counts
       the port's word.
     - ``dr7_dr8``, the segment held low past the queue's depth (DROPPED 3)
