Hand-off views of the pre-closure database
==========================================

Run views-1: ``make views`` and ``make port-table`` with ``THREADS=4`` on the final
database of commit 19d405d, which is the ECO database of run eco-2 before timing
closure. Every figure below will be refreshed on the closed design by the same two
targets, and ``make views-commit`` then copies the new abstract and models into
``views/``.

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
typical-only views, sets the area to the outline (40,545.3 um2, where the tool wrote the
cell area of 18,274.6 um2), and adds the corner's leakage: 1.479 mW at SS and 0.951 mW
at FF, of which 0.902 mW is the SRAMs' typical figure at either corner. The clock pin
loads are 3.45 fF (``clk``) and 4.89 fF (``reg_clk``) at SS.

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
Front end     ``fe_valid``        setup                -50.0   -50.0    -49.9   -55.0   -55.0    -54.8   ``u_pfb.input_valid``
Front end     ``fe_valid``        hold                 138.8   138.8    138.6   101.2   101.2    101.0   ``u_pfb.input_valid``
Front end     ``fe_i0[0]``        setup                -58.8   -58.8    -58.7   -59.8   -59.8    -59.6   ``u_pfb.input_data[0]``
Front end     ``fe_i0[0]``        hold                 143.2   143.2    143.0   104.2   104.2    104.0   ``u_pfb.input_data[0]``
Front end     ``fe_q1[7]``        setup                -58.1   -58.1    -58.0   -59.1   -59.1    -59.0   ``u_pfb.input_data[31]``
Front end     ``fe_q1[7]``        hold                 142.3   142.3    142.1   103.5   103.5    103.2   ``u_pfb.input_data[31]``
Front end     ``fe_q0[3]``        setup                -37.3   -37.3    -37.1   -49.6   -49.6    -49.5   ``u_pfb.input_data[11]``
Front end     ``fe_q0[3]``        hold                 126.3   126.3    126.0   95.7    95.7     95.4    ``u_pfb.input_data[11]``
Equalizer     ``eq0_valid``       clock to output, max 399.4   418.9    418.4   218.8   229.5    229.0   ``u_lane0.eq_valid``
Equalizer     ``eq0_valid``       clock to output, min 373.7   355.4    355.2   208.6   198.4    198.2   ``u_lane0.eq_valid``
Equalizer     ``eq1_i[11]``       clock to output, max 436.2   457.5    457.0   233.3   244.7    244.4   ``u_lane1.eq_i[11]``
Equalizer     ``eq1_i[11]``       clock to output, min 412.6   392.4    392.2   223.6   212.6    212.4   ``u_lane1.eq_i[11]``
Equalizer     ``eq3_onu[0]``      clock to output, max 403.8   423.4    422.9   222.0   232.9    232.5   ``u_lane3.eq_onu[0]``
Equalizer     ``eq3_onu[0]``      clock to output, min 379.0   360.5    360.4   212.1   201.7    201.5   ``u_lane3.eq_onu[0]``
Equalizer     ``eq1_i[0]``        clock to output, max 413.4   433.5    432.8   221.2   232.0    231.7   ``u_lane1.eq_i[0]``
Equalizer     ``eq1_i[0]``        clock to output, min 387.0   368.1    367.9   211.2   200.9    200.7   ``u_lane1.eq_i[0]``
Grant link    ``grant_valid``     setup                -53.4   -53.4    -53.3   -57.8   -57.8    -57.6   ``u_ctrl.u_grant_link.port_valid``
Grant link    ``grant_valid``     hold                 147.8   147.8    147.5   108.6   108.6    108.3   ``u_ctrl.u_grant_link.port_valid``
Grant link    ``grant_data[0]``   setup                -64.8   -64.8    -64.6   -63.7   -63.7    -63.5   ``u_ctrl.u_grant_link.port_data[0]``
Grant link    ``grant_data[0]``   hold                 151.7   151.7    151.5   110.6   110.6    110.3   ``u_ctrl.u_grant_link.port_data[0]``
Grant link    ``grant_ready``     clock to output, max 372.4   390.5    389.9   218.8   229.5    229.1   ``u_ctrl.u_grant_link.grant_ready``
Grant link    ``grant_ready``     clock to output, min 353.1   335.9    335.9   208.9   198.7    198.4   ``u_ctrl.u_grant_link.grant_ready``
Report link   ``report_ready``    setup                -44.3   -44.3    -44.1   -55.0   -55.0    -54.8   ``u_ctrl.u_report_link.ready_seen``
Report link   ``report_ready``    hold                 152.1   152.1    151.8   108.7   108.7    108.4   ``u_ctrl.u_report_link.ready_seen``
Report link   ``report_valid``    clock to output, max 380.9   399.4    398.9   224.0   234.9    234.5   ``u_ctrl.u_report_link.report_valid``
Report link   ``report_valid``    clock to output, min 359.3   341.7    341.8   212.3   201.9    201.7   ``u_ctrl.u_report_link.report_valid``
Report link   ``report_data[0]``  clock to output, max 368.9   386.8    386.3   215.6   226.1    225.6   ``u_ctrl.u_report_link.report_data[0]``
Report link   ``report_data[0]``  clock to output, min 350.0   332.9    332.8   205.3   195.2    195.1   ``u_ctrl.u_report_link.report_data[0]``
Report link   ``report_data[42]`` clock to output, max 366.7   384.5    383.9   214.5   224.9    224.6   ``u_ctrl.u_report_link.report_data[42]``
Report link   ``report_data[42]`` clock to output, min 347.6   330.7    330.5   205.5   195.4    195.3   ``u_ctrl.u_report_link.report_data[42]``
Register port ``reg_req``         setup                15.6    15.6     15.8    0.8     0.8      1.1     ``u_regs.u_port.req_pin``
Register port ``reg_req``         hold                 39.4    39.4     39.0    27.7    27.7     27.2    ``u_regs.u_port.req_pin``
Register port ``reg_wdata[0]``    setup                66.8    66.8     67.1    17.9    17.9     18.2    ``u_regs.u_port.wdata_pin[0]``
Register port ``reg_wdata[0]``    hold                 18.1    18.1     17.7    19.2    19.2     18.8    ``u_regs.u_port.wdata_pin[0]``
Register port ``reg_ack``         clock to output, max 249.1   260.8    260.1   126.0   131.9    131.3   ``u_regs.u_port.reg_ack``
Register port ``reg_ack``         clock to output, min 228.8   218.0    217.7   119.2   113.6    113.2   ``u_regs.u_port.reg_ack``
Register port ``reg_rdata[0]``    clock to output, max 285.8   299.4    298.8   142.8   149.6    148.9   ``u_regs.u_port.reg_rdata[0]``
Register port ``reg_rdata[0]``    clock to output, min 269.6   256.7    256.4   136.4   129.8    129.5   ``u_regs.u_port.reg_rdata[0]``
Register port ``reg_rdata[13]``   clock to output, max 309.2   324.0    323.3   152.2   159.5    158.8   ``u_regs.u_port.reg_rdata[13]``
Register port ``reg_rdata[13]``   clock to output, min 291.0   277.1    276.8   145.9   138.9    138.6   ``u_regs.u_port.reg_rdata[13]``
============= =================== ==================== ======= ======== ======= ======= ======== ======= ========================================

============= ===== ===== =================== ========== =================== =========
Interface     Ports Timed Model furthest      Model (ps) File furthest       File (ps)
============= ===== ===== =================== ========== =================== =========
Front end     33    33    ``fe_q0[3]``        0.3        ``fe_q0[3]``        0.3
Equalizer     152   152   ``eq1_i[0]``        0.7        ``eq0_i[3]``        21.6
Grant link    66    62    ``grant_ready``     0.5        ``grant_ready``     17.6
Report link   66    65    ``report_data[42]`` 0.6        ``report_data[14]`` 18.5
Register port 83    83    ``reg_rdata[13]``   0.7        ``reg_rdata[6]``    14.7
============= ===== ===== =================== ========== =================== =========

Every timed port of every interface agrees between model and flat within 0.7 ps at both
corners. The input checks agree as the file holds them, because the setup and hold arcs
carry the block's derates. The clock-to-output delays in the file are nominal and lie
10 to 22 ps from the flat figures, which is the 5% derate on delays of 200 to 470 ps:
at SS ``eq0_valid`` reads 399.4 ps, of which 8.5 ps is the driving cell at the clock
port, and 8.5 + 1.05 x 390.9 = 418.9 ps against 418.4 ps flat. Timed under the
constraints' derates, as the top times it, the model matches. The remaining few tenths of a ps come
from the input slew, which the driving cell of the constraints sets into the model's pin
load on one side and into the routed net on the other. Ports that are not timed are the
reserved ``grant_data[63:60]``, which nothing reads, and ``report_data[63]``, which is
tied to 0.

Not checked
-----------

- The flat figures come from the layout tool's timer on its own extraction. Sign-off's
  timer on its own extraction was not compared with the models.
- The models were built and compared at four threads only.
- The model is written for the functional mode. ``scan_en`` has no arcs in it (case
  analysis holds it at 0), and no shift-mode model was written. The tool warns that it
  leaves out exceptions with ``-to``, which here are the idle bounds on ``scan_out``.
- While the port table target was written, one call of ``make`` in a build folder that
  held only the final database rebuilt the stages from synthesis to the ECO. The rebuilt
  ECO database was byte for byte the one of the original run, so its content key matched
  and the final database was not rebuilt. The table's sessions no longer depend on the
  database.
- OpenROAD reads the abstract and both models without a warning, but no top has been
  placed and routed against the abstract yet.
- The scan shift simulation (``make check-scan-shift``) ran on this final netlist and
  passed on all 17 chains. No other own check or sign-off check was rerun for this record.
