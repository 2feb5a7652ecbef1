Unknown equalizer data in reset_both
====================================

The ``reset_both`` case runs 1,600 clk cycles of samples, grants and register writes with no reset, then asserts
``rst_n`` for 40 clk cycles and ``reg_rst_n`` for 8 reg_clk cycles together, and checks everything after that.
From an all-unknown start in four states, the 1.1 RTL and the 1.2 and 2.0 netlists behave alike. Every control
output is known at every sample after the release, and only the data of the two bursts is unknown:
``eq0_i``/``eq0_q`` from segment 1 cycle 2533 (ONU 0x3c) and ``eq3_i``/``eq3_q`` from 2572 (ONU 0x3d), all 170
expected outputs. The watchdog ends the run at 39,247 clk cycles, waiting on the read of regops line 15.

You can repeat every run with ``make reset-trace`` (``scripts/reset_trace.sh``, with a probe beside the
locked testbench and a wrapper on each flop that lists the unknown flops at three snapshots). For a netlist,
``scripts/reset_trace.py`` walks back from the unknown data outputs through the flops that are unknown at the
first of them. The netlist runs below are at commit ecb5bde, the RTL runs at 06ad249.

The chain
---------

Before any reset the register port's handshake registers are unknown, so the testbench never sees ``reg_ack``
high in segment 0. Each transfer waits out its 64 reg_clk cycles, the fifth is abandoned at ``reg_rst_n``, and
the rest of segment 0 is passed over after the release. The testbench counts that release while they are still
pending, so the read of line 15, which waits for a release of ``reg_rst_n``, never starts. The record writes of
ONUs 0x3c and 0x3d behind it never run, and the record words that the two bursts reload stay unknown.

===== ============================================================ =============== ===========================
Stage Register (RTL name; the netlist adds ``[bit]$_DFF_P_``)      RTL             Unknown in the 1.2 run
===== ============================================================ =============== ===========================
\-    ``u_regs.u_port.port_req``, ``reg_ack``,                     ``regs_port``,  from the start to the
      ``u_regs.u_target.target_ack`` and both synchronizers        ``regs_target`` reset
\-    ``u_ctrl.u_record_engine.u_bank0.u_macro``, words 0x3c, 0x3d memory model    never written
12    ``u_ctrl.u_record_engine.u_bank0.rdata[59:24]`` (36 bits)    ``sram_record`` whole run
11    ``u_ctrl.g_slot[1].u_slot.buffer_phase``, ``buffer_gain``    ``burst_slot``  whole run
9, 10 ``u_ctrl.g_lane[0].u_link.data_out[1]``, ``[2]``             ``lane_link``   whole run
2-8   ``u_lane0.u_track.state_s1`` to ``real_s7``, ``imag_s7``     ``track``       more bits from 3,714.688 ns
1     ``u_lane0.eq_i``, ``eq_q``                                   ``lane``        from 3,717.355 ns
===== ============================================================ =============== ===========================

Stages count registers back from the ports. On both netlists the read data register is the cone's only source,
fed by the record memory alone. The first flop of the cone to turn unknown after the release (1,461.516 ns) is
``u_lane0.u_track.state_next[24]`` in 1.2 (3,714.688 ns) and ``imag_sum_s3[1]`` in 2.0 (3,712.021 ns), at the
burst's takeover; which bit comes first depends on the data, since a known zero masks an unknown factor.

Reading of the RTL
------------------

``port_req`` and ``reg_ack`` are reset by ``reg_rst`` alone, and ``target_ack`` has no reset by design. Before
any reset, ``accept``, ``complete`` and ``release_ack`` are unknown while either register is, so each keeps its
unknown value, and ``target_ack`` copies the unknown request. With concrete values the loop settles. ``rst`` is
low in segment 0, so ``target_ack`` follows ``port_req`` three clk edges later. A set ``port_req`` completes a
transfer and clears itself, and a set ``reg_ack`` clears while ``reg_req`` is low, as it is until cycle 20. No
state holds either register, so each transfer takes 35 to 50 ns, within the 89 ns between the operations. After
the reset both records are written before segment 1 cycle 2344 (the case's ``F`` line), and each register of the
chain is written before it is read (the words by the host, the buffers by the reload, the ring by the takeover).

The verdict is pessimism of the four-state run, not a missing reset: unknown feedback in the register port's
handshake before the first reset, which the testbench's sequencing turns into lost record writes. By the
reading above no start state of 0s and 1s makes an output differ, and the runs below found none.

=============================================== =========== ================ ================
Start of the four-state run                     1.1 RTL     1.2 netlist      2.0 netlist
=============================================== =========== ================ ================
All unknown                                     FAIL, 1 s   FAIL, 71 s       FAIL, 65 s
All unknown but ``u_regs.u_port``, seed 1       PASS, 1 s   PASS, 153 s      PASS, 120 s
All unknown but ``u_regs.u_port``, seeds 2 to 8 7 PASS      not run          not run
Whole block random, seeds 1 to 8                8 PASS, 1 s 8 PASS, 98-143 s 8 PASS, 77-104 s
=============================================== =========== ================ ================

The verdicts are the testbench's, and a netlist ran on two threads. The register outputs before the first clock
edge differ in all eight seeds (``reg_rdata`` 38070bd3, d8d1ba4b and so on), on the RTL and, in 5 ns runs at
06ad249, on both netlists, so each seed is a start of its own.

What was not checked
--------------------

- Only ``reset_both`` was traced. The other cases were not run from an all-unknown start.
- That every start settles rests on the reading of the RTL and on eight random starts, not on a proof.
- The testbench's weakness stays: an operation abandoned at a reset of an unchecked segment makes a later
  operation that waits for a release of ``reg_rst_n`` wait until the watchdog. The testbench is locked.
- The memory model turns the whole array unknown on an unknown enable, which was not separated from the
  unwritten words here, because the words that the bursts read are never written in the failing runs.
