Hand-off views
==============

Run views-2: ``make views`` and ``make port-table`` with ``THREADS=8`` on the final
database of commit fbd78a9 with the hold margins of commit f2a3331, the flow whose
clean-checkout run is recorded in ``runs/closing_signoff.rst``. ``make views-commit``
copied the abstract and models into ``views/`` at commit f6db906. Run views-1 made the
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
typical-only views, sets the area to the outline (40,545.3 um2, where the tool writes the
cell area), and adds the corner's leakage: 1.634 mW at SS and 0.966 mW at FF, of which
0.902 mW is the SRAMs' typical figure at either corner. The clock pin loads are 2.89 fF
(``clk``) and 7.91 fF (``reg_clk``) at SS, 3.12 fF and 8.14 fF at FF.

The port table compares, for a few ports of each interface and the port whose model
figure lies furthest from the flat one, three figures in ps, all counted from the rising
edge at the block's clock pin: *file* is the model as the Liberty file holds it, *model*
is the same model timed under the functional constraints with their 5% derates, and
*flat* is the routed block with its extracted parasitics in the layout tool's timer. Each
side and corner is a session of its own (``scripts/port_timing.tcl``), with the port
budgets and the clock uncertainty set to zero, so that slack reads directly as the
figure. ``scripts/port_table.py`` writes the table.

============= ================== ==================== ======= ======== ======= ======= ======== ======= =======================================
Interface     Port               Check                SS file SS model SS flat FF file FF model FF flat Register
============= ================== ==================== ======= ======== ======= ======= ======== ======= =======================================
Front end     ``fe_valid``       setup                -70.6   -70.6    -70.4   -60.5   -60.5    -60.3   ``u_pfb.input_valid``
Front end     ``fe_valid``       hold                 152.6   152.6    152.2   104.8   104.8    104.5   ``u_pfb.input_valid``
Front end     ``fe_i0[0]``       setup                -73.1   -73.1    -72.9   -62.8   -62.8    -62.6   ``u_pfb.input_data[0]``
Front end     ``fe_i0[0]``       hold                 154.4   154.4    154.0   106.4   106.4    106.1   ``u_pfb.input_data[0]``
Front end     ``fe_q1[7]``       setup                -65.5   -65.5    -65.2   -59.5   -59.5    -59.3   ``u_pfb.input_data[31]``
Front end     ``fe_q1[7]``       hold                 148.7   148.7    148.3   104.1   104.1    103.8   ``u_pfb.input_data[31]``
Front end     ``fe_i0[1]``       setup                -48.6   -48.6    -48.4   -50.4   -50.4    -50.2   ``u_pfb.input_data[1]``
Front end     ``fe_i0[1]``       hold                 134.0   134.0    133.6   97.0    97.0     96.7    ``u_pfb.input_data[1]``
Equalizer     ``eq0_valid``      clock to output, max 453.4   475.6    475.1   241.3   253.1    252.8   ``u_lane0.eq_valid``
Equalizer     ``eq0_valid``      clock to output, min 422.7   402.0    401.7   230.9   219.6    219.3   ``u_lane0.eq_valid``
Equalizer     ``eq1_i[11]``      clock to output, max 467.6   490.5    490.0   244.8   256.8    256.4   ``u_lane1.eq_i[11]``
Equalizer     ``eq1_i[11]``      clock to output, min 434.8   413.4    413.2   233.6   222.1    221.9   ``u_lane1.eq_i[11]``
Equalizer     ``eq3_onu[0]``     clock to output, max 487.6   511.5    511.0   252.8   265.2    264.8   ``u_lane3.eq_onu[0]``
Equalizer     ``eq3_onu[0]``     clock to output, min 450.6   428.5    428.3   240.8   228.9    228.8   ``u_lane3.eq_onu[0]``
Equalizer     ``eq1_i[1]``       clock to output, max 468.3   491.2    490.4   244.8   256.8    256.5   ``u_lane1.eq_i[1]``
Equalizer     ``eq1_i[1]``       clock to output, min 435.4   414.0    413.7   233.5   222.0    221.9   ``u_lane1.eq_i[1]``
Grant link    ``grant_valid``    setup                -48.5   -48.5    -48.2   -55.2   -55.2    -54.9   ``u_ctrl.u_grant_link.port_valid``
Grant link    ``grant_valid``    hold                 147.3   147.3    146.9   107.9   107.9    107.7   ``u_ctrl.u_grant_link.port_valid``
Grant link    ``grant_data[0]``  setup                -28.1   -28.1    -27.9   -48.8   -48.8    -48.5   ``u_ctrl.u_grant_link.port_data[0]``
Grant link    ``grant_data[0]``  hold                 123.2   123.2    122.8   98.9    98.9     98.6    ``u_ctrl.u_grant_link.port_data[0]``
Grant link    ``grant_ready``    clock to output, max 483.8   507.6    506.9   261.2   274.1    273.5   ``u_ctrl.u_grant_link.grant_ready``
Grant link    ``grant_ready``    clock to output, min 448.6   426.6    426.6   249.5   237.2    237.1   ``u_ctrl.u_grant_link.grant_ready``
Report link   ``report_ready``   setup                -46.6   -46.6    -46.4   -55.2   -55.2    -55.0   ``u_ctrl.u_report_link.ready_seen``
Report link   ``report_ready``   hold                 135.8   135.8    135.4   103.0   103.0    102.7   ``u_ctrl.u_report_link.ready_seen``
Report link   ``report_valid``   clock to output, max 441.4   463.1    462.5   244.5   256.5    256.2   ``u_ctrl.u_report_link.report_valid``
Report link   ``report_valid``   clock to output, min 407.9   387.9    387.9   232.2   220.8    220.7   ``u_ctrl.u_report_link.report_valid``
Report link   ``report_data[0]`` clock to output, max 451.1   473.2    472.7   246.1   258.2    257.8   ``u_ctrl.u_report_link.report_data[0]``
Report link   ``report_data[0]`` clock to output, min 416.9   396.4    396.4   234.5   222.9    222.8   ``u_ctrl.u_report_link.report_data[0]``
Report link   ``report_data[6]`` clock to output, max 450.9   473.0    472.2   247.8   259.9    259.5   ``u_ctrl.u_report_link.report_data[6]``
Report link   ``report_data[6]`` clock to output, min 416.9   396.4    396.4   236.0   224.4    224.2   ``u_ctrl.u_report_link.report_data[6]``
Register port ``reg_req``        setup                66.6    66.6     67.3    18.3    18.3     19.2    ``u_regs.u_port.req_pin``
Register port ``reg_req``        hold                 12.3    12.3     11.4    16.6    16.6     15.5    ``u_regs.u_port.req_pin``
Register port ``reg_wdata[0]``   setup                41.7    41.7     42.4    10.0    10.0     10.8    ``u_regs.u_port.wdata_pin[0]``
Register port ``reg_wdata[0]``   hold                 27.2    27.2     26.3    23.9    23.9     22.9    ``u_regs.u_port.wdata_pin[0]``
Register port ``reg_ack``        clock to output, max 351.5   367.9    366.7   168.1   176.0    174.8   ``u_regs.u_port.reg_ack``
Register port ``reg_ack``        clock to output, min 313.4   298.7    297.9   158.6   151.1    150.2   ``u_regs.u_port.reg_ack``
Register port ``reg_rdata[0]``   clock to output, max 338.2   354.0    352.8   161.7   169.2    168.0   ``u_regs.u_port.reg_rdata[0]``
Register port ``reg_rdata[0]``   clock to output, min 303.2   289.0    288.2   152.7   145.6    144.7   ``u_regs.u_port.reg_rdata[0]``
Register port ``reg_rdata[6]``   clock to output, max 407.0   426.2    424.8   192.0   201.1    199.8   ``u_regs.u_port.reg_rdata[6]``
Register port ``reg_rdata[6]``   clock to output, min 380.4   362.4    361.6   184.1   175.3    174.4   ``u_regs.u_port.reg_rdata[6]``
============= ================== ==================== ======= ======== ======= ======= ======== ======= =======================================

============= ===== ===== ================== ========== =================== =========
Interface     Ports Timed Model furthest     Model (ps) File furthest       File (ps)
============= ===== ===== ================== ========== =================== =========
Front end     33    33    ``fe_i0[1]``       0.4        ``fe_i0[1]``        0.4
Equalizer     152   152   ``eq1_i[1]``       0.8        ``eq3_chan[1]``     25.9
Grant link    66    62    ``grant_ready``    0.7        ``grant_ready``     23.1
Report link   66    65    ``report_data[6]`` 0.8        ``report_data[42]`` 24.4
Register port 83    83    ``reg_rdata[6]``   1.5        ``reg_rdata[6]``    18.8
============= ===== ===== ================== ========== =================== =========

Every timed port of every interface agrees between model and flat within 1.5 ps at both
corners (``reg_rdata[6]`` at SS). The input checks agree as the file holds them, because
the setup and hold arcs carry the block's derates. The clock-to-output delays in the file
are nominal and lie up to 26 ps from the flat figures, which is the 5% derate on delays of
about 150 to 510 ps: at SS ``eq0_valid`` reads 453.4 ps in the file and 475.6 ps timed
under the constraints' derates, against 475.1 ps flat. Timed under the constraints'
derates, as the top times it, the model matches. The remaining tenths of a ps come from
the input slew, which the driving cell of the constraints sets into the model's pin load
on one side and into the routed net on the other. Ports that are not timed are the
reserved ``grant_data[63:60]``, which nothing reads, and ``report_data[63]``, which is
tied to 0.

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
