Limpkin-CHN integration guide
=============================

Limpkin-CHN is a flat hard macro on ASAP7, closed at 1.125 GHz (888.9 ps) with seven
SRAM macros inside. The OLT carries eight instances, one per polarization of four ports.
Each instance takes samples from its front end on the north edge, hands corrected
samples to the equalizer on the south edge, talks to the MAC and the host on the east
edge, and has its test port on the west edge. This guide gives you what you need to
place the instances, join them to the chip's grid and clock tree, and time them.

The current release is 2.3 (section Grant guard and report link), whose views are in
``views/``. It is signed off: the release run release-15, made from a clean checkout of
commit e663548, gave SIGNOFF PASS, and its own tree check fails on skew
(``signoff/pending``). The sections on earlier releases give their own figures, and
each table names its run. The figures of the sections from Views on come from release
1.0's sign-off run signoff-4 (commit 3e46f68) and from views-3, which wrote the views and
the port timing of the same design, unless a table names a later run. The records Closing
sign-off and Hand-off views in ``runs/`` describe both runs.

Releases
--------

Seven releases exist. Release 1.1 changes how the block hands an ONU's record from one
burst to the next when the ONU moves between channels, and is built as a functional
ECO on the routed database of release 1.0. Release 1.2 adds a derivative of 1.1 in a
narrower outline (section Compact derivative). Release 2.0 is a clock-gated drop-in for
the derivative (section Clock-gated netlist). Release 2.1 is 2.0's netlist with a
designed clock tree and spare cells, the base for later metal-only changes (section
Designed clock tree and spare cells). Release 2.2 bounds the wait of a record command,
made on 2.1's routed database with its spare cells and metal alone (section Bounded record
commands). Release 2.3 is 2.2's function with two repairs, laid out afresh with 2.1's
settings in the same outline and pins (section Grant guard and report link). Use release
2.3: releases 1.0 to 2.2 report a grant at the minimum guard after a short burst as
missed, withdraw ``report_valid`` before its word is taken, and hand off shift-mode
constraints that are the layout view (``clk`` at 888.9 ps, ``scan_en`` free).

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Release
     - What it is
   * - 1.0
     - The first signed-off block. The status of a burst whose ONU's previous burst on
       another channel ended about 15 frames earlier depends on arbitration inside the
       block, and a waiting record command can make such a burst stale.
   * - 1.1
     - The record hand-over rule of the interface specification, section ONU records: a
       burst's status follows from the gap to its ONU's previous burst alone (status 1 up
       to 15 frames between the last sample and the next first sample, status 0 from 16),
       and a record command claims its ONU at a defined cycle and waits for the bursts of
       that ONU that are busy at that cycle. The record commands' register interface is
       unchanged.
   * - 1.2
     - Release 1.1 unchanged, and the compact derivative of 1.1 beside it: the same
       function, pins and pin order in an outline of 355.374 x 89.91 um.
   * - 2.0
     - The function of 1.1 with clock gates on its enabled registers, in the derivative's
       outline with its pins and supply pins. Not signed off on its two power goals
       (89.19 mW against the estimate of 88.34 mW).
   * - 2.1
     - 2.0's netlist laid out again with a designed clock tree and 792 spare cells, in the
       same outline and pins. Not signed off on its power goals (90.34 mW against 88.34 mW)
       and its tree's skew.
   * - 2.2
     - 2.1 with record commands bounded: a command claims its ONU at most 1,025 cycles
       after REC_STATUS first reads it busy, whatever the ONU's bursts are doing. Made on
       2.1's database in metal alone.
   * - 2.3
     - 2.2's function with the grant guard and the report link repaired, laid out afresh
       in the same outline and pins; the mode constraints of its views are each mode's own.

Release 1.1 changes nothing at the ports: the pins, the outline and the power pins are
those of 1.0, and the abstract that ``make eco1-views`` writes from the 1.1 database is
byte for byte that of 1.0. The timing models are rebuilt from the 1.1 database, and
sign-off holds its slack at SS and FF, in both modes, to no less than 1.0's. The scan
chains 11, 12 and 13 are longer (section Scan). The figures in the rest of this guide
come from the 1.0 runs that each table names, unless a table names a 1.1 run.

Compact derivative (release 1.2)
--------------------------------

Release 1.2 adds a derivative of release 1.1 for a chip floorplan that keeps the row
height of the eight instances and takes width back. It has 1.1's function, bench,
ports, pin edges, pin order along each edge and pin layers, in an outline of
355.374 x 89.91 um (31,951.7 um2) instead of 450.95 x 89.91 um. Release 1.2 changes
nothing in 1.1: its database, views and figures are those of 1.1. Use the derivative
where the narrower outline is wanted, and treat it as a block of its own: its layout is
new, so its internal timing differs from 1.1's. Its figures below come from sign-off run
signoff-7 and the views written on the same database.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.1
     - Derivative
   * - Abstract and timing models
     - ``views/limpkin.lef``, ``views/limpkin_ss.lib``, ``views/limpkin_ff.lib``
     - ``views/compact/limpkin.lef``, ``views/compact/limpkin_ss.lib``,
       ``views/compact/limpkin_ff.lib``
   * - Outline
     - 450.95 x 89.91 um
     - 355.374 x 89.91 um
   * - Supply pins (M9 straps, 1.6 um, y 1.071 to 88.839 um)
     - 31 per net, VDD at x = 7.88 + 14.4 k, VSS at x = 4.28 + 14.4 k
     - 25 per net (k = 0 to 24), at the same x
   * - ``clk`` pin load, SS and FF
     - 1.31 and 1.54 fF
     - 1.95 and 2.18 fF
   * - ``reg_clk`` pin load, SS and FF
     - 1.47 and 1.70 fF
     - 1.51 and 1.74 fF
   * - ``clk`` insertion, mean arrival at the registers, SS, TT, FF
     - 272.8, 201.3, 160.5 ps (1.0, signoff-4)
     - 312.1, 230.1, 183.2 ps
   * - ``reg_clk`` insertion, SS, TT, FF
     - 99.7, 74.7, 60.1 ps (1.0, signoff-4)
     - 128.2, 95.7, 76.9 ps
   * - Register skew on ``clk``, port registers from the mean arrival
     - 43.5 ps, 22.3 ps
     - 21.0 ps, 11.4 ps
   * - Setup at SS, hold at FF (both modes)
     - +43.1 ps, +12.1 ps
     - +48.1 ps, +7.5 ps
   * - Static IR drop inside the block, VDD and VSS
     - 2.31%, 2.35%
     - 2.03%, 2.16%

Every signal pin keeps its edge, its layer and its place in the order along the edge,
but the pins stand at other positions. Each interface's pins are one every 0.192 um,
where 1.1 packed them at about 0.054 um. The spans in um from the lower left corner, from
``views/compact/limpkin.lef``:

.. list-table::
   :header-rows: 1
   :widths: 10 12 48 30

   * - Edge
     - Layers
     - Ports
     - Position along the edge
   * - North
     - M5, M7
     - ``fe_valid``, ``fe_i0``, ``fe_q0``, ``fe_i1``, ``fe_q1`` (33 pins)
     - x 8.06 to 14.24
   * - North
     - M5
     - ``clk``
     - x 120.58 to 120.60
   * - North
     - M5
     - ``rst_n``
     - x 137.66 to 137.69
   * - South
     - M5, M7
     - ``eq0_*``, ``eq1_*``, ``eq2_*``, ``eq3_*`` (38 pins each)
     - x 58.18 to 65.31, 94.27 to 101.40, 154.37 to 161.50, 184.70 to 191.84
   * - East
     - M4, M6
     - ``grant_*``, ``report_*``, ``reg_*`` with ``reg_clk`` (M4, y 45.12) and
       ``reg_rst_n`` (M4, y 43.78) (217 pins)
     - y 17.47 to 58.97, in 1.1's order
   * - West
     - M4, M6
     - ``scan_in[16:0]``, ``scan_out[16:0]``, ``scan_en`` (M6, y 18.07)
     - y 11.52 to 14.62, 14.78 to 17.88

Mirroring, the closed layers (M1 to M8), the keep-out of 2 um and the chip grid's rules
are as for 1.1 (sections Outline and placement, Power pins and the chip grid). The
derivative's scan chains are 1,365 or 1,366 flops on ``clk`` and 139 on ``reg_clk``,
where 1.1's chains 11 to 13 are longer, so its shift takes 1,366 cycles. The
derivative's internal hold margin at FF is 7.5 ps against 1.1's 12.1, so leave the
margin of section Clocks for flat timing at the chip.

Clock-gated netlist (release 2.0)
---------------------------------

Release 2.0 is release 1.1's function with clock gates on its enabled registers, laid
out as a drop-in for the compact derivative. Where a chip holds the derivative, release
2.0 goes into the same place without a change to the chip's floorplan, grid or routing
at the block's edge: its outline, its signal pins and its supply pins are those of 1.2,
and ``make check-abstract`` holds its abstract to ``views/compact/limpkin.lef`` to the
nanometre. Its timing is its own, so time the chip again with its models. Its figures
below come from sign-off run signoff-9 and the views and port table written on the same
database (views-6); 1.2's come from signoff-7 and views-5.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Derivative (1.2)
     - Release 2.0
   * - Abstract and timing models
     - ``views/compact/limpkin.lef``, ``limpkin_ss.lib``, ``limpkin_ff.lib``
     - ``views/gated/limpkin.lef`` (equal to 1.2's), ``limpkin_ss.lib``, ``limpkin_ff.lib``
   * - Outline, signal pins, supply pins
     - 355.374 x 89.91 um; 439 pins; 25 M9 straps per net
     - the same, every shape equal
   * - ``clk`` pin load, SS and FF
     - 1.95 and 2.18 fF
     - 4.10 and 4.33 fF
   * - ``reg_clk`` pin load, SS and FF
     - 1.51 and 1.74 fF
     - 1.66 and 1.89 fF
   * - ``clk`` insertion, mean arrival at the registers, SS, TT, FF
     - 312.1, 230.1, 183.2 ps
     - 325.5, 240.0, 190.8 ps
   * - ``reg_clk`` insertion, SS, TT, FF
     - 128.2, 95.7, 76.9 ps
     - 192.4, 143.3, 115.2 ps
   * - Register skew on ``clk``, port registers from the mean arrival
     - 21.0 ps, 11.4 ps
     - 26.3 ps, 13.3 ps
   * - Setup at SS, hold at FF (both modes)
     - +48.1 ps, +7.5 ps
     - +47.2 ps, +9.6 ps
   * - Static IR drop inside the block, VDD and VSS
     - 2.03%, 2.16%
     - 2.03%, 2.16%
   * - Power on the workload, of which the SRAMs (estimate)
     - 99.87 mW, 62.25 mW
     - 89.19 mW, 62.25 mW

The ports' timing moves by up to a few tens of picoseconds, since the tree is new. The
table gives the timing models' arcs for the same ports, at the block's clock pin with
its 5% derates, from ``make port-table`` (setup and hold of inputs, clock to output late
and early of outputs, in ps).

.. list-table::
   :header-rows: 1
   :widths: 16 18 22 11 11 11 11

   * - Interface
     - Port
     - Arc
     - 1.2 SS
     - 2.0 SS
     - 1.2 FF
     - 2.0 FF
   * - Front end
     - ``fe_valid``
     - setup
     - -123.9
     - -116.3
     - -87.0
     - -85.8
   * - Front end
     - ``fe_valid``
     - hold
     - 211.9
     - 204.2
     - 138.5
     - 138.5
   * - Front end
     - ``fe_i0[0]``
     - setup
     - -127.1
     - -112.5
     - -89.6
     - -85.9
   * - Front end
     - ``fe_i0[0]``
     - hold
     - 214.6
     - 201.9
     - 140.5
     - 139.3
   * - Front end
     - ``fe_q1[7]``
     - setup
     - -126.3
     - -111.5
     - -89.3
     - -85.2
   * - Front end
     - ``fe_q1[7]``
     - hold
     - 214.0
     - 200.9
     - 140.3
     - 138.6
   * - Equalizer
     - ``eq0_valid``
     - clock to output, max
     - 484.2
     - 496.7
     - 262.2
     - 269.7
   * - Equalizer
     - ``eq0_valid``
     - clock to output, min
     - 415.8
     - 426.2
     - 228.8
     - 235.5
   * - Equalizer
     - ``eq1_i[11]``
     - clock to output, max
     - 493.7
     - 497.1
     - 268.9
     - 270.5
   * - Equalizer
     - ``eq1_i[11]``
     - clock to output, min
     - 424.1
     - 427.9
     - 234.3
     - 236.2
   * - Equalizer
     - ``eq3_onu[0]``
     - clock to output, max
     - 528.5
     - 529.1
     - 279.8
     - 283.5
   * - Equalizer
     - ``eq3_onu[0]``
     - clock to output, min
     - 452.6
     - 455.0
     - 243.8
     - 248.1
   * - Grant link
     - ``grant_valid``
     - setup
     - -135.8
     - -108.8
     - -97.7
     - -83.1
   * - Grant link
     - ``grant_valid``
     - hold
     - 239.9
     - 212.4
     - 149.6
     - 137.1
   * - Grant link
     - ``grant_data[0]``
     - setup
     - -131.5
     - -126.7
     - -92.2
     - -89.9
   * - Grant link
     - ``grant_data[0]``
     - hold
     - 217.2
     - 232.1
     - 143.6
     - 145.3
   * - Grant link
     - ``grant_ready``
     - clock to output, max
     - 578.2
     - 563.6
     - 311.7
     - 307.2
   * - Grant link
     - ``grant_ready``
     - clock to output, min
     - 502.8
     - 478.9
     - 272.3
     - 266.5
   * - Report link
     - ``report_ready``
     - setup
     - -129.3
     - -97.0
     - -89.2
     - -78.2
   * - Report link
     - ``report_ready``
     - hold
     - 216.5
     - 193.9
     - 142.6
     - 133.0
   * - Report link
     - ``report_valid``
     - clock to output, max
     - 510.3
     - 523.4
     - 277.6
     - 284.7
   * - Report link
     - ``report_valid``
     - clock to output, min
     - 434.4
     - 444.2
     - 241.1
     - 245.7
   * - Report link
     - ``report_data[0]``
     - clock to output, max
     - 530.1
     - 515.3
     - 285.3
     - 280.2
   * - Report link
     - ``report_data[0]``
     - clock to output, min
     - 450.4
     - 440.1
     - 248.0
     - 241.7
   * - Register port
     - ``reg_req``
     - setup
     - 1.6
     - -53.8
     - -14.1
     - -44.6
   * - Register port
     - ``reg_req``
     - hold
     - 74.7
     - 130.7
     - 51.5
     - 85.1
   * - Register port
     - ``reg_wdata[0]``
     - setup
     - 19.8
     - -25.5
     - -6.4
     - -32.7
   * - Register port
     - ``reg_wdata[0]``
     - hold
     - 64.6
     - 122.7
     - 45.7
     - 76.9
   * - Register port
     - ``reg_ack``
     - clock to output, max
     - 424.3
     - 431.6
     - 212.6
     - 223.7
   * - Register port
     - ``reg_ack``
     - clock to output, min
     - 361.3
     - 366.7
     - 184.7
     - 193.2
   * - Register port
     - ``reg_rdata[0]``
     - clock to output, max
     - 450.5
     - 416.3
     - 222.2
     - 219.4
   * - Register port
     - ``reg_rdata[0]``
     - clock to output, min
     - 393.1
     - 355.4
     - 195.2
     - 190.6

Scan is as in 1.2: 17 chains, 1,365 or 1,366 flops on ``clk`` and 139 on ``reg_clk``,
with every gate's test enable on ``scan_en``, so that shifting clocks every flop. The
block's internal hold margin at FF is 9.6 ps, against 1.2's 7.5 ps, so leave the
margin of section Clocks for flat timing at the chip.

Designed clock tree and spare cells (release 2.1)
-------------------------------------------------

Release 2.1 is release 2.0's netlist laid out again with a clock tree of ``clk`` built
by structure and 792 spare cells for later metal-only changes (plan, sections Clock tree
of release 2.1 and Spare cells; ``runs/base.rst``). It goes into the place of 1.2 or 2.0
without a change to the chip's floorplan, grid or routing at the block's edge: its
outline, signal pins and supply pins are 1.2's, and ``make check-abstract`` holds its
abstract to ``views/compact/limpkin.lef`` to the nanometre. Its timing is its own, so time
the chip again with its models (``views/base/``). Its figures come from sign-off run
signoff-12 and the views and port table written on the same database (base-27); 2.0's
from signoff-9 and views-6. It is not signed off on its power goals, and it draws more
power than 2.0.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 2.0
     - Release 2.1
   * - Abstract and timing models
     - ``views/gated/limpkin.lef``, ``limpkin_ss.lib``, ``limpkin_ff.lib``
     - ``views/base/limpkin.lef`` (equal to 1.2's), ``limpkin_ss.lib``, ``limpkin_ff.lib``
   * - Outline, signal pins, supply pins
     - 355.374 x 89.91 um; 439 pins; 25 M9 straps per net (1.2's)
     - the same, every shape equal
   * - ``clk`` pin load, SS and FF
     - 4.10 and 4.33 fF
     - 2.48 and 2.94 fF (one BUFx24 at the pin)
   * - ``reg_clk`` pin load, SS and FF
     - 1.66 and 1.89 fF
     - 9.31 and 9.54 fF (the tree builder's first level on the pin)
   * - ``clk`` insertion, mean arrival at the registers, SS, TT, FF
     - 325.5, 240.0, 190.8 ps
     - 263.7, 205.4, 172.1 ps
   * - ``reg_clk`` insertion, SS, TT, FF
     - 192.4, 143.3, 115.2 ps
     - 175.7, 126.7, 98.4 ps
   * - Register skew on ``clk``, port registers from the mean arrival
     - 26.3 ps, 13.3 ps
     - 53.2 ps, 25.0 ps
   * - Setup at SS, hold at FF (both modes)
     - +47.2 ps, +9.6 ps
     - +41.3 ps, +5.8 ps
   * - Static IR drop inside the block, worst rail
     - 2.16%
     - 2.16%
   * - Power on the workload, of which the SRAMs (estimate)
     - 89.19 mW, 62.25 mW
     - 90.34 mW, 62.25 mW
   * - Spare cells
     - none
     - 792 in 36 groups, listed by name, cell and place in ``views/base/spare_cells.tsv``

The ports' timing moves against 2.0, since the tree is new and shorter: at SS the outputs
come out 11 to 80 ps earlier and the inputs' setup and hold requirements fall by 16 to
75 ps; at FF they move by up to 21 ps either way. The port registers now stand up to 25 ps from the mean
arrival (sign-off), within the 30 ps that the chip's budgets allow for, but closer to it
than 2.0's 13.3 ps, and the block's internal hold margin at FF is 5.8 ps, against 9.6 ps
in 2.0, so keep the margin of section Clocks for flat timing at the chip. The table
gives the timing models' arcs for the same ports as 2.0's table, at the block's clock
pin with its 5% derates, from ``make base-port-table`` (in ps).

.. list-table::
   :header-rows: 1
   :widths: 16 18 22 11 11 11 11

   * - Interface
     - Port
     - Arc
     - 2.0 SS
     - 2.1 SS
     - 2.0 FF
     - 2.1 FF
   * - Front end
     - ``fe_valid``
     - setup
     - -116.3
     - -95.4
     - -85.8
     - -85.2
   * - Front end
     - ``fe_valid``
     - hold
     - 204.2
     - 187.8
     - 138.5
     - 138.9
   * - Front end
     - ``fe_i0[0]``
     - setup
     - -112.5
     - -68.1
     - -85.9
     - -75.8
   * - Front end
     - ``fe_i0[0]``
     - hold
     - 201.9
     - 156.9
     - 139.3
     - 130.0
   * - Front end
     - ``fe_q1[7]``
     - setup
     - -111.5
     - -80.9
     - -85.2
     - -80.9
   * - Front end
     - ``fe_q1[7]``
     - hold
     - 200.9
     - 166.8
     - 138.6
     - 134.9
   * - Equalizer
     - ``eq0_valid``
     - clock to output, max
     - 496.7
     - 463.2
     - 269.7
     - 270.9
   * - Equalizer
     - ``eq0_valid``
     - clock to output, min
     - 426.2
     - 391.7
     - 235.5
     - 232.7
   * - Equalizer
     - ``eq1_i[11]``
     - clock to output, max
     - 497.1
     - 441.5
     - 270.5
     - 258.1
   * - Equalizer
     - ``eq1_i[11]``
     - clock to output, min
     - 427.9
     - 373.1
     - 236.2
     - 221.8
   * - Equalizer
     - ``eq3_onu[0]``
     - clock to output, max
     - 529.1
     - 449.0
     - 283.5
     - 264.7
   * - Equalizer
     - ``eq3_onu[0]``
     - clock to output, min
     - 455.0
     - 378.4
     - 248.1
     - 226.9
   * - Grant link
     - ``grant_valid``
     - setup
     - -108.8
     - -74.8
     - -83.1
     - -81.9
   * - Grant link
     - ``grant_valid``
     - hold
     - 212.4
     - 177.3
     - 137.1
     - 134.5
   * - Grant link
     - ``grant_data[0]``
     - setup
     - -126.7
     - -51.3
     - -89.9
     - -70.2
   * - Grant link
     - ``grant_data[0]``
     - hold
     - 232.1
     - 158.1
     - 145.3
     - 129.6
   * - Grant link
     - ``grant_ready``
     - clock to output, max
     - 563.6
     - 492.1
     - 307.2
     - 292.2
   * - Grant link
     - ``grant_ready``
     - clock to output, min
     - 478.9
     - 410.8
     - 266.5
     - 249.6
   * - Report link
     - ``report_ready``
     - setup
     - -97.0
     - -53.8
     - -78.2
     - -80.1
   * - Report link
     - ``report_ready``
     - hold
     - 193.9
     - 151.1
     - 133.0
     - 141.5
   * - Report link
     - ``report_valid``
     - clock to output, max
     - 523.4
     - 477.6
     - 284.7
     - 291.8
   * - Report link
     - ``report_valid``
     - clock to output, min
     - 444.2
     - 396.0
     - 245.7
     - 247.2
   * - Report link
     - ``report_data[0]``
     - clock to output, max
     - 515.3
     - 462.1
     - 280.2
     - 267.8
   * - Report link
     - ``report_data[0]``
     - clock to output, min
     - 440.1
     - 387.5
     - 241.7
     - 227.6
   * - Register port
     - ``reg_req``
     - setup
     - -53.8
     - -32.6
     - -44.6
     - -30.1
   * - Register port
     - ``reg_req``
     - hold
     - 130.7
     - 104.7
     - 85.1
     - 68.6
   * - Register port
     - ``reg_wdata[0]``
     - setup
     - -25.5
     - -5.9
     - -32.7
     - -14.2
   * - Register port
     - ``reg_wdata[0]``
     - hold
     - 122.7
     - 102.9
     - 76.9
     - 56.4
   * - Register port
     - ``reg_ack``
     - clock to output, max
     - 431.6
     - 417.3
     - 223.7
     - 212.6
   * - Register port
     - ``reg_ack``
     - clock to output, min
     - 366.7
     - 355.6
     - 193.2
     - 184.0
   * - Register port
     - ``reg_rdata[0]``
     - clock to output, max
     - 416.3
     - 399.4
     - 219.4
     - 202.8
   * - Register port
     - ``reg_rdata[0]``
     - clock to output, min
     - 355.4
     - 340.1
     - 190.6
     - 175.5

Scan is as in 1.2 and 2.0: 17 chains, 1,365 or 1,366 flops on ``clk`` and 139 on
``reg_clk``. The spare flops are on no chain and take no clock until a change joins one
to a leaf of the tree (plan, section Spare cells).

Bounded record commands (release 2.2)
-------------------------------------

Release 2.2 is release 2.1 with one change that users of the register port see: a record
command claims its ONU at the latest at its bound edge, 513 to 1,024 cycles after its
acceptance (1,025 after REC_STATUS first reads it busy), so REC_STATUS shows every command
done within a bound that the grants fix (interface specification, sections ONU records
and Register port). A command that claims its ONU before the bound edge behaves as in
1.1 to 2.1. At the bound edge a burst of the ONU that holds the record still goes first;
the others go after the command, and one whose deadline comes before the command's issue
reports status 1. A chain of bursts of one ONU granted back to back, each detected before
the previous one's release, no longer holds a command: it is served after the write-back
of the burst that holds the record at the bound edge. No other register, port or timing
rule changes, and the burst reports, equalizer outputs and records of every other
schedule are those of 2.1.

The change is made on 2.1's routed database with eight of its spare cells and new wires
on M2 and M3 (plan, section Metal-only change of release 2.2; ``runs/eco2.rst``). Every
cell, fill cell and tap of 2.1 keeps its master and place, so the base layers are 2.1's.
The masks that differ from 2.1 are M2 to M5 and the vias V1 to V4, where 22 nets were
rerouted; M1, V5 and everything above, the clock trunk's M6 and M7 and the supply's M8 and
M9 among them, are 2.1's, which sign-off's frozen check holds. The boundary is 1.2's, 2.0's
and 2.1's: ``make check-abstract`` holds ``views/eco2/limpkin.lef`` to 1.2's to the
nanometre, and it is byte for byte 2.1's. Its timing models (``views/eco2/``) are written
from its own database. The figures come from sign-off run signoff-13 on the database of
run eco2-10; 2.1's from signoff-12.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 2.1
     - Release 2.2
   * - Abstract and timing models
     - ``views/base/``
     - ``views/eco2/limpkin.lef`` (equal to 2.1's and 1.2's), ``limpkin_ss.lib``,
       ``limpkin_ff.lib``
   * - Outline, signal pins, supply pins
     - 1.2's
     - the same, every shape equal
   * - Clock tree
     - the designed tree
     - 2.1's, with one more register on the free leaf ``clock_leaf_157``
   * - Register skew on ``clk``, port registers from the mean arrival
     - 53.2 ps, 25.0 ps
     - 53.2 ps, 25.0 ps
   * - Setup at SS, hold at FF (both modes)
     - +41.3 ps, +5.8 ps
     - +41.3 ps, +5.1 ps
   * - Static IR drop inside the block, worst rail
     - 2.16%
     - 2.16%
   * - Power on the workload, of which the SRAMs (estimate)
     - 90.34 mW, 62.25 mW
     - 90.34 mW, 62.25 mW
   * - Spare cells
     - 792, all tied
     - 8 used, 784 left (``views/eco2/spare_cells.tsv`` gives each with its use, area and
       leakage)

The block's hold margin at FF falls from 5.8 to 5.1 ps on the input path that limits 2.1
too (``grant_data[18]``), which the change does not touch: port budgets count from the
clock arrival at the register pin nearest the mean, and the new register's clock pin
joins the pins that the mean is taken over. Keep the margin of section Clocks for flat
timing at the chip. The one new register, ``command_armed`` on spare flop
``spare_09_0_0``, is on no scan chain, so the chains are 2.1's.

Grant guard and report link (release 2.3)
-----------------------------------------

Release 2.3 changes two behaviours that the MAC sees (interface specification, sections
Ports, Grants and Reports). A grant at the minimum guard of 32 frames after a burst of any
legal length is now searched, detected and tracked; in releases 1.0 to 2.2 a grant whose
window opened while the slot still held the previous burst for its takeover, which every
first burst of 17 to 26 samples caused at that guard, was reported missed. A peak found
while the previous burst is still held is passed over. Bursts at their granted starts
and the guard put the next peak at least 48 frames after the held one, where it is never
passed over; only bursts that reach the input closer than the guard, which is a guard
error, are reported not detected for it (interface specification, section ONU records).
And
``report_valid`` stays high with its word until an edge where ``report_ready`` is high,
so a sink may wait for ``report_valid`` before it raises ``report_ready``; releases 1.0
to 2.2 offered each word for one cycle and withdrew it for one, and a sink whose ready
followed valid a cycle late took one report in twenty. The report queue and DROPPED are
unchanged: 16 words besides the one offered on the port.

``report_ready`` is now the one port that reaches logic before a register: it selects the
report queue's next read pointer and count and the load of the port register in the cycle
in which it is sampled. Its budget is still 490 ps, and its setup at the block's pin is
the one port figure that moves much (``make port-table`` on the 2.3 views):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - ``report_ready``
     - SS (ps)
     - FF (ps)
     - Register
   * - setup, release 2.3
     - 39.6
     - −18.0
     - ``u_ctrl.u_report_queue.count[4]``
   * - setup, release 1.0 (views-3)
     - −71.1
     - −60.2
     - ``u_ctrl.u_report_link.ready_seen``
   * - hold, release 2.3
     - 159.7
     - 138.8
     - ``u_ctrl.u_report_queue.count[4]``

Under the constraints' derates the timing models agree with the flat block to 0.6 ps on
every port; the figures as the Liberty files hold them, without derates, lie up to 27.2 ps
from it (``reg_ack``).

The block is laid out afresh from its own synthesis with the settings of 2.1, so every
cell may have moved. Its boundary is 1.2's to 2.2's: ``make check-abstract`` holds
``views/limpkin.lef`` to 1.2's to the nanometre. The mode constraints in
``build/limpkin/views`` are now each mode's own (section Views). The 16 chains on ``clk``
hold 1,402 or 1,403 flops each (22,440 in all) and the chain on ``reg_clk`` 139, with the
spare flops off the chains. The figures come from sign-off run signoff-15
on the database of run repair-3 and from its own checks; 2.2's from signoff-13 and
release-14.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 2.2
     - Release 2.3
   * - Abstract and timing models
     - ``views/eco2/``
     - ``views/limpkin.lef`` (equal to 1.2's), ``limpkin_ss.lib``, ``limpkin_ff.lib``
   * - Outline, signal pins, supply pins
     - 1.2's
     - the same, every shape equal
   * - Register skew on ``clk``, port registers from the mean arrival
     - 53.2 ps, 25.0 ps
     - 63.4 ps, 27.0 ps
   * - Setup at SS, hold at FF (both modes)
     - +41.3 ps, +5.1 ps
     - +41.3 ps, +8.0 ps
   * - Static IR drop inside the block, worst rail
     - 2.16%
     - 2.15%
   * - Power on the workload, of which the SRAMs (estimate)
     - 90.34 mW, 62.25 mW
     - 90.46 mW, 62.25 mW
   * - Spare cells
     - 8 used, 784 left
     - 792, all tied (``views/spare_cells.tsv``)

Views
-----

``make views`` writes every view from the final database, and ``make views-commit``
copies the abstract and the timing models into ``views/``, where sign-off's ``rebuilt``
check holds them to the build.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - ``views/limpkin.lef``
     - abstract: outline, pins, obstructions, supply pins
   * - ``views/limpkin_ss.lib``, ``views/limpkin_ff.lib``
     - timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - ``build/limpkin/final.gds``
     - layout, with the SRAMs as empty cells under their names
   * - ``build/limpkin/views/limpkin.v``, ``limpkin_physical.v``
     - netlist, and netlist with supply pins and physical cells
   * - ``build/limpkin/views/limpkin_ss.spef``, ``limpkin_ff.spef``
     - extracted parasitics
   * - ``build/limpkin/views/limpkin_func.sdc``, ``limpkin_shift.sdc``
     - the block's constraints of each mode, with propagated clocks and the port budgets
       of the built tree. The functional file holds ``scan_en`` low. The shift file holds
       it high and times both clocks at the shift period (section Scan).

``make check-view-sdc`` compares each written mode file with the constraints that it was
written from. It fails unless the period and waveform of every clock, the case analysis,
every exception and every port budget agree.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Outline
     - 450.95 x 89.91 um (40,544.9 um2), origin at the lower left corner
   * - LEF class and symmetry
     - ``CLASS BLOCK``, ``SYMMETRY X Y``
   * - Routing layers used inside
     - M1 to M7 for signals, M5 to M9 for the supply mesh
   * - Closed in the abstract
     - M1 to M8 over the whole outline, except a notch of one minimum spacing around
       each signal pin
   * - Open in the abstract
     - M9, apart from the 62 supply pins

In ``R0`` the front end faces north. A copy mirrored with ``MX`` swaps the north and
south edges and leaves the M9 straps where they are. A copy mirrored with ``MY`` swaps
the east and west edges and moves the M9 straps (see `Power pins and the chip grid`_).

You must not route signals over the block on any layer: M1 to M8 are closed, and M9
carries the block's supply straps, which the chip's own straps continue. Keep the chip's
standard cells 2 um from the outline, the halo that the block keeps around its own
SRAMs, so that the chip's rows end in end caps there. The pins on each edge are dense
(see the next section), so place the logic that they talk to right at their edge.

Pins
----

Every signal pin sits on the edge that the floorplan gives its interface, on the layers
below. The M4 and M5 pins are 0.024 um wide and the M6 and M7 pins 0.032 um, and each
reaches 0.069 to 0.084 um into the outline. Exact positions are in the LEF. The table
gives the span of each group's pin shapes in the abstract of views-3, in um from the
lower left corner along the edge.

.. list-table::
   :header-rows: 1
   :widths: 10 12 48 30

   * - Edge
     - Layers
     - Ports
     - Position along the edge
   * - North
     - M5, M7
     - ``fe_valid``, ``fe_i0``, ``fe_q0``, ``fe_i1``, ``fe_q1`` (33 pins)
     - x 48.4 to 79.4
   * - North
     - M5
     - ``clk``
     - x 221.28 to 221.30
   * - North
     - M5
     - ``rst_n``
     - x 261.02 to 261.05
   * - South
     - M5, M7
     - ``eq0_*`` (38 pins)
     - x 134.8 to 136.9
   * - South
     - M5, M7
     - ``eq1_*`` (38 pins)
     - x 177.5 to 179.5
   * - South
     - M5, M7
     - ``eq2_*`` (38 pins)
     - x 261.1 to 303.7
   * - South
     - M5, M7
     - ``eq3_*`` (38 pins)
     - x 316.0 to 342.0
   * - East
     - M4, M6
     - ``grant_valid``, ``grant_ready``, ``grant_data`` (66 pins)
     - y 0.8 to 35.5
   * - East
     - M4, M6
     - ``report_valid``, ``report_ready``, ``report_data`` (66 pins)
     - y 13.3 to 41.8
   * - East
     - M4, M6
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``,
       ``reg_clk`` (M4, y 40.81), ``reg_rst_n`` (M4, y 39.76) (85 pins)
     - y 38.6 to 44.8
   * - West
     - M4, M6
     - ``scan_in[16:0]``
     - y 0.8 to 1.8
   * - West
     - M6
     - ``scan_en``
     - y 51.73
   * - West
     - M4, M6
     - ``scan_out[16:0]``
     - y 41.8 to 43.7

The east-edge groups overlap along the edge, since the pins of each interface are
spread in the order that the placer chose. ``grant_data[63:60]`` are reserved and read
by nothing, and ``report_data[63]`` is tied to 0.

Power pins and the chip grid
----------------------------

The block's grid has rails on M1 and M2, straps on M5 to M8, and its supply pins on M9.
Both pins are 31 vertical M9 straps, 1.6 um wide, from y 1.071 to 88.839 um, repeating
every 14.4 um. The positions below are those of the abstract of views-3 and the final DEF
of signoff-4, which agree.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Net
     - Left edges of the straps in ``R0`` (k = 0 to 30)
     - Left edges in ``MY``
   * - VDD
     - x = 7.88 + 14.4 k
     - x = 441.47 − 14.4 k
   * - VSS
     - x = 4.28 + 14.4 k
     - x = 445.07 − 14.4 k

M8 is closed over the block, so the chip's grid reaches it through M9 alone. Run the
chip's M9 straps vertically across each instance, 1.6 um wide, on exactly these
positions and nets, and on into the chip's mesh north and south of it. Place each
instance so that its straps fall on the chip's M9 pitch. Strap all 31 pins of each net:
the block's drop below was computed with the supply held at every one of them. Where
the chip's grid joins M8 to M9 outside the block, the via arrays need a cut pitch of
0.114 um to keep the deck's spacing, as inside the block.

Clocks
------

``clk`` enters on the north edge at x 221.29 um, over the FFT, which sits at the
centroid of the four lanes. ``reg_clk`` enters on the east edge at y 40.81 um. The
block was closed with a BUFx2_ASAP7_75t_L driving each clock port, which gives 13.0 ps of
transition at ``clk`` and 13.9 ps at ``reg_clk`` at SS, timed on the final database of
signoff-4 with its SS parasitics. The timing models take the transition at the pin as an
input, so a slower clock at the pin shows in your timing as a longer insertion delay.
The block's constraints limit clock-path slew to 80 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk`` insertion, mean arrival at the registers (signoff-4)
     - 272.8 ps
     - 201.3 ps
     - 160.5 ps
   * - ``clk`` clock tree path in the model, earliest to latest, at 20 ps pin slew (views-3)
     - 248.8 to 292.7 ps
     - –
     - 148.4 to 172.4 ps
   * - ``reg_clk`` insertion, mean arrival at the registers (signoff-4)
     - 99.7 ps
     - 74.7 ps
     - 60.1 ps
   * - ``reg_clk`` clock tree path in the model, at 20 ps pin slew (views-3)
     - 94.9 to 100.3 ps
     - –
     - 59.1 to 62.5 ps
   * - ``clk`` pin load (views-3)
     - 1.31 fF
     - –
     - 1.54 fF
   * - ``reg_clk`` pin load (views-3)
     - 1.47 fF
     - –
     - 1.70 fF

The skew among the block's registers is 32.0 ps (``clk`` at SS), and every port register
lies within 11.9 ps of the mean arrival, against the specification's 30 ps (signoff-4).
Balance the chip's tree to the clock pins with the mean insertion delay counted below
each pin, and budget the block's 32.0 ps of skew on top of the chip's own. The model
ranges include the block's 5% derates, so they are wider than the skew. Inside the
block, setup has 43.1 ps of margin at SS and hold has 12.0 ps at FF in both modes
(signoff-4). Time hold again in the chip's flat timing, because the chip's clock adds its
own variation at the pin.

Resets
------

Each reset is asserted and released asynchronously at its pin, passes a two-flop
synchronizer in its own domain, and is spread through two register stages as a
synchronous reset. Datapath registers have no reset.

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 50

   * - Reset
     - Clock
     - Minimum length
     - Outputs while asserted
   * - ``rst_n``
     - ``clk``
     - 40 ``clk`` cycles (35.6 ns)
     - ``grant_ready``, ``report_valid`` and every ``eqL_valid`` low from the fifth
       ``clk`` edge after the pin falls
   * - ``reg_rst_n``
     - ``reg_clk``
     - 8 ``reg_clk`` cycles (40 ns)
     - ``reg_ack`` low from the fifth ``reg_clk`` edge after the pin falls

At power-up, assert both resets together and hold each for at least its minimum, with
both clocks running. The 40 cycles of ``rst_n`` cover the register side: its request
register is cleared up to 6 ``reg_clk`` edges (30 ns) after ``reg_rst_n`` falls, and
the ``clk`` side must still be in reset when that cleared request has passed its
synchronizer. After power-up either reset can be asserted alone, with the effects that
the interface specification gives in its section Resets. ONU records are not reset, so
write them through the register port before each ONU's first burst.

Inside the block, each reset pin is bounded by one period of its clock to the first
synchronizer stage, with no hold check. The models carry that bound as a setup arc
against the clock. Time the reset nets of the chip the same way, as asynchronous
inputs.

Ports and budgets
-----------------

Every port is registered next to its pin, except ``report_ready`` in release 2.3 (section
Grant guard and report link). The outside budget is what the block's
constraints leave to the chip: the delay from the chip's launching clock edge to an input
pin, or from an output pin to the chip's capturing edge, counted from the mean clock
arrival at the block's registers, with every minimum at 0. The block figures are those
of the timing models, counted from the rising edge at the block's clock pin and timed
under the block's functional constraints with their 5% derates, as your timer will read
them (views-3, worst port of each group). For inputs they are setup and hold, for outputs
the clock-to-output delay, late and early.

.. list-table::
   :header-rows: 1
   :widths: 17 17 8 9 27 11 11

   * - Interface
     - Ports
     - Clock
     - Budget (ps)
     - Registers behind the pins
     - SS (ps)
     - FF (ps)
   * - Front end
     - ``fe_valid``, ``fe_i0``, ``fe_q0``, ``fe_i1``, ``fe_q1`` in
     - ``clk``
     - 355
     - ``u_pfb.input_valid``, ``u_pfb.input_data[31:0]``
     - setup −31.8, hold 169.2
     - setup −42.7, hold 116.0
   * - Equalizer
     - ``eqL_valid``, ``eqL_start``, ``eqL_chan``, ``eqL_i``, ``eqL_q``, ``eqL_onu`` out
     - ``clk``
     - 355
     - ``u_laneL.eq_valid``, ``eq_start``, ``eq_chan``, ``eq_i``, ``eq_q``, ``eq_onu``
     - 403.4 to 550.3
     - 215.2 to 279.2
   * - Grant link
     - ``grant_valid``, ``grant_data`` in
     - ``clk``
     - 490
     - ``u_ctrl.u_grant_link.port_valid``, ``port_data``
     - setup −46.8, hold 163.1
     - setup −51.7, hold 113.0
   * - Grant link
     - ``grant_ready`` out
     - ``clk``
     - 490
     - ``u_ctrl.u_grant_link.grant_ready``
     - 438.9 to 525.3
     - 239.9 to 277.8
   * - Report link
     - ``report_ready`` in
     - ``clk``
     - 490
     - ``u_ctrl.u_report_link.ready_seen``
     - setup −71.1, hold 162.1
     - setup −60.2, hold 113.0
   * - Report link
     - ``report_valid``, ``report_data`` out
     - ``clk``
     - 490
     - ``u_ctrl.u_report_link.report_valid``, ``report_data``
     - 397.0 to 548.6
     - 220.1 to 294.9
   * - Register port
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` in
     - ``reg_clk``
     - 2000
     - ``u_regs.u_port.req_pin``, ``we_pin``, ``addr_pin``, ``wdata_pin``
     - setup 71.2, hold 39.4
     - setup 18.2, hold 30.7
   * - Register port
     - ``reg_ack``, ``reg_rdata`` out
     - ``reg_clk``
     - 2000
     - ``u_regs.u_port.reg_ack``, ``reg_rdata``
     - 283.6 to 409.4
     - 146.0 to 197.8
   * - Test port (shift mode)
     - ``scan_en``, ``scan_in`` in, ``scan_out`` out
     - ``clk``, ``reg_clk`` (chain 16)
     - 2000
     - first and last flop of each chain
     - –
     - –

The block's constraints drive every input with a BUFx2_ASAP7_75t_L and load every output
with 5 fF. Every input meets a buffer next to its pin (signoff-4), so the functional
inputs load their pins with at most 1.1 fF, the ``scan_in`` pins with 0.5 to 1.3 fF and
``scan_en`` with 5.0 fF (views-3, SS).

The models' setup and hold arcs already include the block's 5% derates, and their delays
are nominal. Give the block's cell the same 5% cell-delay derate, early and late, as
every other cell of the chip, and no derate on checks. Timed that way, the models agree
with the flat block within 0.7 ps on every port at both corners (views-3, in the record
Hand-off views).

Scan
----

Release 1.1 has 17 chains of scan flops, 21,989 flops in all; the change stitched its
188 new flops into chains 11, 12 and 13. Each flop's QN drives the next flop's scan
input, so a chain returns its input inverted once for each flop.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Flops
     - Output
   * - 0 to 6, 8 to 10, 14
     - ``clk``
     - 1,354 each
     - as shifted in
   * - 7 and 15
     - ``clk``
     - 1,353 each
     - inverted
   * - 11
     - ``clk``
     - 1,447
     - inverted
   * - 12
     - ``clk``
     - 1,430
     - as shifted in
   * - 13
     - ``clk``
     - 1,373
     - inverted
   * - 16
     - ``reg_clk``
     - 139
     - inverted

In release 1.0 chains 11, 12 and 13 have 1,354 flops each, 21,801 in all. Chain *i* runs
from ``scan_in[i]`` to ``scan_out[i]``. The order of the flops is in
``build/eco1/scan_chains.txt`` for 1.1 and ``build/limpkin/scan_chains.txt`` for 1.0,
written by the ECO and the layout flow.

To shift, hold ``scan_en`` high, which also opens the four lane clock gates, and run
``clk`` and ``reg_clk`` at 5 ns, the period at which the shift mode is signed off. Change
``scan_in`` on the falling edge and sample ``scan_out`` on the falling edge. 1,447
``clk`` cycles load every ``clk`` chain of 1.1 (1,354 in 1.0), and 139 ``reg_clk``
cycles load chain 16. Lower
``scan_en`` for the capture cycle, which the functional mode times. With both resets
held asserted, this procedure shifted 64 random bits and then zeros through all 17
chains of the final netlist of signoff-4, and of release 1.1 in run release-3, without
a wrong or unknown bit (``make check-scan-shift``).

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - One instance
     - Eight instances
     - Run
   * - Power on the workload test, func mode, TT
     - 99.5 mW
     - 796 mW
     - signoff-4
   * - of which the SRAMs (estimate)
     - 62.3 mW
     - 498 mW
     - signoff-4
   * - of which the clock tree
     - 8.1 mW
     - 65 mW
     - signoff-4
   * - of which leakage
     - 1.0 mW
     - 8 mW
     - signoff-4
   * - Leakage at SS, 100 C (SRAMs 0.90 mW of it, estimate)
     - 1.61 mW
     - 12.9 mW
     - views-3
   * - Leakage at FF, 0 C (SRAMs 0.90 mW of it, estimate)
     - 0.96 mW
     - 7.7 mW
     - views-3
   * - Static IR drop, VDD
     - 2.31% (16.2 mV)
     - –
     - signoff-4
   * - Static IR drop, VSS
     - 2.35% (16.4 mV)
     - –
     - signoff-4

The SRAMs have typical views only, and their power is what those views and the
configured macro figures give, so every SRAM figure is an estimate. The workload power
was taken from a simulation without cell delays, so glitch power is left out.

The drop was computed with the supply held ideal at the block's 31 M9 pins of each
rail. Its worst point is the delay-line SRAM of lane 2, near (297.5, 72) um. It is
therefore the block's own share, and it adds to whatever the chip's grid loses between
the bumps and those pins. The specification allows 3% per rail, so the block takes 2.35
points of it and leaves 0.65 points for the chip's grid if the chip works to the same
3%.

Open items
----------

- The block has 86,034 cells by sign-off's count in signoff-4, against the about 50,000
  of the statement of work. The project lists this as its own pending row ``cells``.
- The SRAMs' timing and power rest on typical-only views, derated by 10% for timing, so
  every SRAM figure in this guide is an estimate.
- No shift-mode timing model has been written. Time scan shift at the chip flat, with the
  block's shift constraints.
- No chip has been placed and routed against the abstract yet.
- For schedules in which the second burst of one ONU starts about 15 frames after its
  first burst ends, the model and the RTL disagree on the report status. The interface
  specification does not define that status (Mutant survivors, section Model and RTL
  disagreement near a write-back).
- Detection serves only a limited level difference between ONUs that send at the same
  time, and how much depends on how many channels apart they are. Bursts on adjacent
  channels at the same time are not served (interface specification, section Levels
  between simultaneous ONUs).
