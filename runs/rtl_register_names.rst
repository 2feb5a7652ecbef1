Register names of the lane links and the rtl check
==================================================

Sign-off's ``rtl`` check compares the final netlist with the RTL register by register. Since
the first sign-off run, every controller register was taken out of that comparison by a
``[[retimed]]`` entry (``u_ctrl.*``), on the belief that synthesis shares and recodes bits of
the slot buffers. The runs below show that synthesis changes none of them, and that the
2,284 failing registers all follow from eight flops of the lane links whose names the check
read as other stages. The entry is now removed.

Cause
-----

With the entry removed, ``signoff run signoff/limpkin.toml -j 4 --only rtl`` on the final
layout of the current flow (synthesis identical to that of the shared build) reported:

.. code-block:: text

   fail registers: 2284 of 21761 registers' next states differ from the RTL:
   u_ctrl.g_lane[0].u_link.writeback, ..., u_ctrl.g_slot[0].u_slot.buffer_freq[0] and 2279 more
   note: 84 registers of the RTL have no partner: u_ctrl.g_slot[5].u_slot.track_state[1], ...
   note: 84 registers of the final netlist have no partner:
   u_ctrl.g_lane[0].u_link.detect_valid_in[1], u_ctrl.g_lane[0].u_link.detect_valid_in[2],
   u_ctrl.g_lane[0].u_link.freeze_valid_in[1], ...

The synthesis record of that build lists all 21,801 registers as kept under their own names,
and 19 unread bits as removed. No register was joined, found constant, inverted in what it
stores, retimed or re-encoded.

The lane link (``rtl/lane_link.sv``) passes the detection and frozen-state valid bits
through one-bit unpacked arrays, ``detect_valid_in [DETECT_STAGES+1]`` and
``freeze_valid_in [FREEZE_STAGES+1]``, whose element 0 is the input port. Synthesis names
each flop by its element. The check's RTL reader turns such an array into a vector numbered
from the far end, so its names point at other flops:

.. list-table::
   :header-rows: 1

   * - Flop
     - Name in the netlist
     - What that name is in the check's RTL
   * - last detection stage
     - ``u_link.detect_valid_in[2]``
     - element 0, the lane's ``det_valid`` flop two stages earlier
   * - middle detection stage
     - ``u_link.detect_valid_in[1]``
     - the same flop
   * - frozen-state stage
     - ``u_link.freeze_valid_in[1]``
     - element 0, the tracker's ``wb_valid`` flop one stage earlier

The check could then pair neither these flops nor the lane and tracker flops before them.
In the check's names the two ends are ``u_ctrl.detect_valid`` and ``u_ctrl.freeze_valid``,
and their next states failed, together with everything that reads them: in each of the 16
slots of ``rtl/burst_slot.sv`` the registers ``held``, ``count``, ``held_onu``,
``held_length``, ``held_start``, ``held_freq``, ``held_peak``, ``buffer_phase``,
``buffer_freq``, ``buffer_gain`` (140 bits), ``next_state`` and ``track_state``, and the
``writeback`` flop of each lane link. That is 16 x 140 + 16 + 16 + 4 + 4 + 4 = 2,284.

Fix
---

Synthesis now names the last flop of each of the two arrays after the output port that it
drives (``u_ctrl.g_lane[N].u_link.detect_valid`` and ``u_ctrl.g_lane[N].u_link.freeze_valid``),
so that no netlist name points at another stage. The netlist is otherwise the same: with
the eight names put back, it equals the earlier one byte for byte. The RTL is unchanged.

Naming every unpacked array as the check's reader does was tried first. It renamed flops in
many other arrays (``u_acq.history``, ``u_acq.age``, ``u_lane_enable.queued`` and more), and
the check then failed with 1,275 of 20,646 next states different and 1,160 RTL registers
without a partner.

Results
-------

The first run used the existing layout of commit 19d405d, whose synthesis netlist is
identical to the current one. The other two are full layouts (floorplan to final) of their
own synthesis. Every run used 4 threads.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (no ``[[retimed]]``)
     - Every array named as the check reads it
     - After
   * - Synthesis cells (registers)
     - 86,041 (21,801)
     - 85,677 (21,801)
     - 86,041 (21,801)
   * - ``rtl``
     - FAIL, 2,284 of 21,761 next states differ
     - FAIL, 1,275 of 20,646 next states differ
     - PASS, 7 of 7 items
   * - ``equiv``
     - PASS, 6 of 6
     - PASS, 6 of 6
     - PASS, 6 of 6
   * - flow equivalence (``make equivalence``)
     - not run
     - equivalent
     - equivalent

The passing ``rtl`` run proves 21,296 of 21,789 next states. The other 493, none of them in
the controller, rest on random simulation:

.. code-block:: text

   random pass 0 differences from the RTL in 64 random runs of 20000 cycles
   note: not a full proof: 493 of 66426 compare points rest on 20000 random cycles
   (u_fft.u_corner_turn.u_diagonal.multiplicand_q[17], u_fft.u_corner_turn.u_diagonal.out_i[0], ...)

They are the products, correlations and levels of the four acquisition units, the held
products of the filter branches and the outputs of the corner turn's twiddle multipliers,
which were undecided before the change too (501 points).

Synthesis gives the same cell count as before, 86,041, against the planned 50,000.

The new layout also passed ``--only slack,electrical`` (36 of 36 and 13 of 13 items, setup
slack +22.8 ps, hold slack +5.7 ps). No other sign-off check was run on it.
