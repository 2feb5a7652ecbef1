Hand-off views
==============

Run views-3: ``make views`` (``THREADS=8``) and ``make port-table`` (``THREADS=4``) on the
final database of commit bf41157, the flow whose clean-checkout run is recorded in
``runs/closing_signoff.rst``. ``make views-commit`` copied the abstract and models into
``views/`` at commit 3e46f68. Run views-1 made the
first versions of these files and tables on the database of commit 19d405d, before the
hold repair of both modes; its figures are replaced here.

The views were built twice from the same database, and the abstract, both Liberty models
and both constraint files came out byte for byte the same. The models carry no date or
tool stamp, so sign-off's ``rebuilt`` check can hold the committed copies to the build:

.. code-block:: text

   signoff run signoff/limpkin.toml -j 4 --only rebuilt --out build/signoff-rebuilt
   PASS  rebuilt      3 of 3 items passed, 1 s

On a scratch copy of the project, a setup figure of ``fe_i0[0]`` in the committed SS
model moved by 0.3 ps still passed, and moved by 3 ps (5.5%) failed, as did one pin of
the abstract moved by one track:

.. code-block:: text

   fail views/limpkin_ss.lib: 1 entries differ from build/limpkin/views/limpkin_ss.lib:
        limpkin/bus/fe_i0[0]/timing/rise_constraint/values (-57.06 against -54.06)
   fail views/limpkin.lef: differs from build/limpkin/views/limpkin.lef

Abstract
--------

The layout tool's abstract kept every routed shape on all nine metals and the six
implant layers, 3.4 MB of obstructions with gaps between shapes that a router at the top
would read as free, and listed the M9 supply straps again as obstructions. ``flow/abstract.tcl``
now keeps only its pins and writes the obstructions itself.

.. list-table::
   :header-rows: 1

   * - Layer
     - Before
     - After
   * - Implants (LVT, RVT, SLVT)
     - 52,437 rectangles
     - none
   * - M1 to M3
     - 11,127 rectangles
     - closed over the outline
   * - M4 to M7
     - 18,991 rectangles
     - closed, with a notch of one minimum spacing around each of the 439 signal pins
   * - M8
     - 24 rectangles
     - closed over the outline, since the supply mesh runs on it
   * - M9
     - 62 rectangles, the supply straps again
     - none, only the 31 VDD and 31 VSS strap pins
   * - Size
     - 3,470,328 bytes
     - 87,925 bytes

The signal pins are where the floorplan put them: the front end, ``clk`` and ``rst_n``
on the north edge (M5, M7), the equalizer on the south edge (M5, M7), the MAC links and
the register port on the east edge (M4, M6), and the test port on the west edge (M4, M6).
The abstract now also states ``ORIGIN`` and ``SYMMETRY X Y``.

Timing models
-------------

Each model is written in a session of its own corner from the functional constraints
without ``set_driving_cell``. ``flow/views.tcl`` replaces the tool's comments with a
head that names the make target and states that the SRAM timing inside rests on
typical-only views, sets the area to the outline (40,544.9 um2, where the tool writes the
cell area), and adds the corner's leakage: 1.613 mW at SS and 0.964 mW at FF, of which
0.902 mW is the SRAMs' typical figure at either corner. The clock pin loads are 1.31 fF
(``clk``) and 1.47 fF (``reg_clk``) at SS, 1.54 fF and 1.70 fF at FF.

The port table compares, for a few ports of each interface and the port whose model
figure lies furthest from the flat one, three figures in ps, all counted from the rising
edge at the block's clock pin: *file* is the model as the Liberty file holds it, *model*
is the same model timed under the functional constraints with their 5% derates, and
*flat* is the routed block with its extracted parasitics in the layout tool's timer. Each
side and corner is a session of its own (``scripts/port_timing.tcl``), with the port
budgets and the clock uncertainty set to zero, so that slack reads directly as the
figure. ``scripts/port_table.py`` writes the table.

============= =================== ==================== ======= ======== ======= ======= ======== ======= ========================================
Interface     Port                Check                SS file SS model SS flat FF file FF model FF flat Register
============= =================== ==================== ======= ======== ======= ======= ======== ======= ========================================
Front end     ``fe_valid``        setup                -38.0   -38.0    -37.9   -42.7   -42.7    -42.6   ``u_pfb.input_valid``
Front end     ``fe_valid``        hold                 126.7   126.7    126.6   94.4    94.4     94.3    ``u_pfb.input_valid``
Front end     ``fe_i0[0]``        setup                -59.0   -59.0    -58.9   -55.7   -55.7    -55.6   ``u_pfb.input_data[0]``
Front end     ``fe_i0[0]``        hold                 153.3   153.3    153.2   107.1   107.1    107.0   ``u_pfb.input_data[0]``
Front end     ``fe_q1[7]``        setup                -50.2   -50.2    -50.1   -49.3   -49.3    -49.3   ``u_pfb.input_data[31]``
Front end     ``fe_q1[7]``        hold                 138.5   138.5    138.4   100.8   100.8    100.7   ``u_pfb.input_data[31]``
Front end     ``fe_i1[3]``        setup                -31.8   -31.8    -31.7   -43.6   -43.6    -43.6   ``u_pfb.input_data[19]``
Front end     ``fe_i1[3]``        hold                 122.8   122.8    122.7   93.6    93.6     93.6    ``u_pfb.input_data[19]``
Equalizer     ``eq0_valid``       clock to output, max 455.9   478.4    477.8   240.9   252.8    252.7   ``u_lane0.eq_valid``
Equalizer     ``eq0_valid``       clock to output, min 424.4   403.4    403.3   230.4   218.9    218.9   ``u_lane0.eq_valid``
Equalizer     ``eq1_i[11]``       clock to output, max 474.4   497.9    497.5   247.0   259.2    259.1   ``u_lane1.eq_i[11]``
Equalizer     ``eq1_i[11]``       clock to output, min 442.0   420.0    420.0   236.2   224.5    224.6   ``u_lane1.eq_i[11]``
Equalizer     ``eq3_onu[0]``      clock to output, max 479.8   503.6    503.2   248.8   261.1    261.0   ``u_lane3.eq_onu[0]``
Equalizer     ``eq3_onu[0]``      clock to output, min 443.1   421.1    421.0   236.7   225.0    225.1   ``u_lane3.eq_onu[0]``
Equalizer     ``eq0_i[9]``        clock to output, max 508.7   533.9    533.2   259.6   272.5    272.4   ``u_lane0.eq_i[9]``
Equalizer     ``eq0_i[9]``        clock to output, min 468.2   444.9    444.8   247.8   235.5    235.4   ``u_lane0.eq_i[9]``
Grant link    ``grant_valid``     setup                -54.1   -54.1    -54.0   -51.7   -51.7    -51.6   ``u_ctrl.u_grant_link.port_valid``
Grant link    ``grant_valid``     hold                 152.6   152.6    152.5   106.5   106.5    106.4   ``u_ctrl.u_grant_link.port_valid``
Grant link    ``grant_data[0]``   setup                -55.1   -55.1    -55.1   -60.2   -60.2    -60.2   ``u_ctrl.u_grant_link.port_data[0]``
Grant link    ``grant_data[0]``   hold                 147.7   147.7    147.6   108.8   108.8    108.8   ``u_ctrl.u_grant_link.port_data[0]``
Grant link    ``grant_ready``     clock to output, max 500.5   525.3    524.9   264.6   277.8    277.6   ``u_ctrl.u_grant_link.grant_ready``
Grant link    ``grant_ready``     clock to output, min 461.9   438.9    438.9   252.4   239.9    240.0   ``u_ctrl.u_grant_link.grant_ready``
Report link   ``report_ready``    setup                -71.1   -71.1    -71.1   -60.2   -60.2    -60.2   ``u_ctrl.u_report_link.ready_seen``
Report link   ``report_ready``    hold                 162.1   162.1    162.0   113.0   113.0    113.0   ``u_ctrl.u_report_link.ready_seen``
Report link   ``report_valid``    clock to output, max 473.7   497.2    496.8   253.3   265.9    265.7   ``u_ctrl.u_report_link.report_valid``
Report link   ``report_valid``    clock to output, min 435.3   413.6    413.8   239.3   227.4    227.5   ``u_ctrl.u_report_link.report_valid``
Report link   ``report_data[0]``  clock to output, max 455.3   477.9    477.4   244.7   256.9    256.7   ``u_ctrl.u_report_link.report_data[0]``
Report link   ``report_data[0]``  clock to output, min 421.4   400.4    400.6   233.1   221.5    221.6   ``u_ctrl.u_report_link.report_data[0]``
Report link   ``report_data[52]`` clock to output, max 475.4   499.0    498.4   264.1   277.2    276.8   ``u_ctrl.u_report_link.report_data[52]``
Report link   ``report_data[52]`` clock to output, min 450.7   428.3    428.5   253.5   240.9    241.0   ``u_ctrl.u_report_link.report_data[52]``
Register port ``reg_req``         setup                53.4    53.4     53.4    7.8     7.8      7.9     ``u_regs.u_port.req_pin``
Register port ``reg_req``         hold                 32.9    32.9     32.8    29.6    29.6     29.6    ``u_regs.u_port.req_pin``
Register port ``reg_wdata[0]``    setup                66.8    66.8     66.8    18.2    18.2     18.2    ``u_regs.u_port.wdata_pin[0]``
Register port ``reg_wdata[0]``    hold                 5.6     5.6      5.6     16.7    16.7     16.7    ``u_regs.u_port.wdata_pin[0]``
Register port ``reg_ack``         clock to output, max 330.2   346.5    346.1   163.4   171.5    171.3   ``u_regs.u_port.reg_ack``
Register port ``reg_ack``         clock to output, min 298.4   283.6    283.6   153.6   146.0    145.9   ``u_regs.u_port.reg_ack``
Register port ``reg_rdata[0]``    clock to output, max 342.9   359.8    359.5   168.1   176.4    176.2   ``u_regs.u_port.reg_rdata[0]``
Register port ``reg_rdata[0]``    clock to output, min 312.5   297.1    296.9   159.7   151.8    151.8   ``u_regs.u_port.reg_rdata[0]``
Register port ``reg_rdata[12]``   clock to output, max 350.2   367.5    367.0   171.4   179.9    179.8   ``u_regs.u_port.reg_rdata[12]``
Register port ``reg_rdata[12]``   clock to output, min 321.6   305.6    305.5   163.0   154.9    154.9   ``u_regs.u_port.reg_rdata[12]``
============= =================== ==================== ======= ======== ======= ======= ======== ======= ========================================

============= ===== ===== =================== ========== =================== =========
Interface     Ports Timed Model furthest      Model (ps) File furthest       File (ps)
============= ===== ===== =================== ========== =================== =========
Front end     33    33    ``fe_i1[3]``        0.1        ``fe_i1[3]``        0.1
Equalizer     152   152   ``eq0_i[9]``        0.7        ``eq3_chan[2]``     25.6
Grant link    66    62    ``grant_ready``     0.4        ``grant_ready``     24.4
Report link   66    65    ``report_data[52]`` 0.6        ``report_data[41]`` 25.3
Register port 83    83    ``reg_rdata[12]``   0.5        ``reg_rdata[1]``    18.8
============= ===== ===== =================== ========== =================== =========

Every timed port of every interface agrees between model and flat within 0.7 ps at both
corners (``eq0_i[9]``). The input checks agree as the file holds them, because
the setup and hold arcs carry the block's derates. The clock-to-output delays in the file
are nominal and lie up to 26 ps from the flat figures, which is the 5% derate on delays of
about 150 to 510 ps: at SS ``eq0_valid`` reads 455.9 ps in the file and 478.4 ps timed
under the constraints' derates, against 477.8 ps flat. Timed under the constraints'
derates, as the top times it, the model matches. The remaining tenths of a ps come from
the input slew, which the driving cell of the constraints sets into the model's pin load
on one side and into the routed net on the other. Ports that are not timed are the
reserved ``grant_data[63:60]``, which nothing reads, and ``report_data[63]``, which is
tied to 0.

Release 1.1
-----------

Run views-4: ``make eco1-views`` (``THREADS=8``) on the database of commit 276fffd, and
``make port-table BUILD_DIR=build/eco1 FLOW_STAGES=no`` (``THREADS=4``) on its views. The
abstract is byte for byte the one of views-3, since the change keeps the pins, outline and
supply pins. The timing models are new. Against the flat 1.1 block they agree as closely
as the 1.0 models did against theirs:

.. code-block:: text

   Interface     Ports Timed Model furthest      Model (ps) File furthest       File (ps)
   Front end     33    33    ``fe_q0[3]``        0.1        ``fe_q0[3]``        0.1
   Equalizer     152   152   ``eq0_i[9]``        0.7        ``eq3_chan[2]``     25.7
   Grant link    66    62    ``grant_ready``     0.4        ``grant_ready``     24.5
   Report link   66    65    ``report_data[46]`` 0.6        ``report_data[62]`` 25.3
   Register port 83    83    ``reg_rdata[12]``   0.6        ``reg_rdata[1]``    18.7

The clean-checkout run release-3 built the same views, and sign-off's ``rebuilt`` check
found them equal to the committed ones (``runs/release.rst``).

Not checked
-----------

- The flat figures come from the layout tool's timer on its own extraction. Sign-off's
  timer on its own extraction was not compared with the models.
- The models were built and compared at eight threads, the thread count of the flow.
- The model is written for the functional mode. ``scan_en`` has no arcs in it (case
  analysis holds it at 0), and no shift-mode model was written. The tool warns that it
  leaves out exceptions with ``-to``, which here are the idle bounds on ``scan_out``.
- OpenROAD reads the abstract and both models without a warning, but no top has been
  placed and routed against the abstract yet.
- Sign-off's ``rebuilt`` check on the clean-checkout run compares the committed views with
  the ones that run built (``runs/closing_signoff.rst``).
