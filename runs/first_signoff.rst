First full sign-off run
=======================

Run signoff-1: ``signoff run signoff/limpkin.toml -j 4`` on the routed GDS of the frozen
RTL (commit 291ca0f, flow as at commit 54b8887), both modes, SS, TT and FF. It took
39 minutes and 13 GB.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL limpkin (not signed off): 21 passed; failed: gatesim, equiv, rtl,
   structure, crossings, slack, record; open: sdc; not applicable: frozen, antenna,
   rebuilt, levels, faults

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +27.6 / +204.0 / +251.6 ps
   * - Hold slack, func, SS / TT / FF
     - +22.0 / +12.3 / +6.9 ps
   * - Hold slack, shift, SS / TT / FF
     - −32.1 / −25.1 / −23.4 ps (2 endpoints)
   * - Clock latency, skew, port skew
     - 258.7 ps, 19.8 ps, 8.0 ps
   * - Clock-pin slew
     - 35.0 ps
   * - Static IR drop
     - 2.26% (15.9 mV), against 3%
   * - Power (workload)
     - 95.0 mW, 57.5 mW of it the SRAMs' estimate
   * - Cells, registers
     - 86,034 synthesized, 21,801 registers, 95,004 placed
   * - Die, utilization
     - 450.95 x 89.91 um, 46.8%
   * - Router and DRC violations
     - 0 and 0 (72,982 markers in rules that stock blocks also break)
   * - Coverage
     - 99.7% of lines, 99.6% of branches
   * - Mutants
     - 93.3% caught, 85.0% in control logic

Failures, causes and fixes
--------------------------

gatesim
   .. code-block:: text

      fail synth/test=workload: fails from seed1: BENCH FAIL
      ERROR report: channel 5 report 6c022743d8fa9165, expected 19c012400182c055
      fail final/test=reset_clk: fails from seed1, seed2, seed3, ones: BENCH FAIL
      ERROR eq: segment 1 cycle 897 lane 2: got 1 000 004 9 1 04, expected 1 003 000 9 1 04

   From random start seed 1, the report link offered a word in the first clk edges, before
   the power-on reset had passed its synchronizer and tree, and the bench took it. The
   bench now takes no report until the power-on reset has acted. The final netlist's lane
   2 outputs were wrong on every start: see equiv.

equiv and rtl, macros
   .. code-block:: text

      fail macros: 2 of 808 macro inputs differ from the synthesised netlist:
      u_lane2.u_delay.u_sram.u_macro/rclk, u_lane2.u_delay.u_sram.u_macro/wclk

   The clock stage rehangs each SRAM clock pin on a driver fed from the nearest leaf
   buffer, and for lane 2 the nearest leaf lay behind the lane's clock gate, so the delay
   line stopped with the lane. The flow now searches only leaf buffers reached from the
   memory's own clock port through buffers.

rtl, registers
   2,284 registers of the controller's slot buffers have no one-to-one partner, because
   synthesis shares and recodes their bits. The flow's equivalence check proves the placed
   netlist equal to the RTL with registers free, so they are listed under
   ``[[retimed]]``.

structure
   ``report_data[63]`` is constant and ``grant_data[63:60]`` unread. Both are reserved by
   the interface specification and are now listed under ``[[allow]]``.

crossings
   The register port's handshake (request and acknowledge synchronizers, held address
   and data, held read data) had no ``[[crossing]]`` entries. They are now listed, as
   synchronizer and qualified schemes.

slack
   .. code-block:: text

      fail hold/shift/SS: -0.03214 ns (at least 0), scan_in[0] to
      u_pfb.u_line_b.stage[19][14]$_DFF_P_/SI; 2 of 44072 endpoints miss

   The flow repairs hold in the functional mode, where the scan inputs are unused. Each
   chain now begins with two buffers.

record
   No ``runs/signoff.csv`` existed. The next full run is made with ``--record``.

sdc (open)
   The locked limits give no ``[[timing.port]]`` entry for the clock, reset and scan
   ports in ``func``, nor for the functional ports in ``shift``. These stand in
   ``signoff/pending``.

Not run or not judged
---------------------

The SRAM timing and power views are typical only, so every figure that touches them is
an estimate. The antenna check has no rules on ASAP7. No [[fault]] entry exists. The
project's own checks ran separately (see :doc:`rtl_freeze`).
