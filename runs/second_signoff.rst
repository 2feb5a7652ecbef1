Second full sign-off run and the scan-head ECO
==============================================

Run signoff-2: ``signoff run signoff/limpkin.toml -j 4 --record`` on the routed GDS of
the frozen RTL with the fixes of commit 7ac59ae (memory clock drivers on their own clock,
bench power-on, configuration entries). It took 40 minutes and wrote
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL limpkin (not signed off): 25 passed; failed: slack, electrical;
   open: sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every fault of signoff-1 but the scan hold is gone: gatesim passes 24 of 24 runs from
three random starts and from all ones on both netlists, equiv and rtl pass, crossings
pass 6 of 6, structure 7 of 7.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
     - signoff-2
   * - Setup slack, func, SS
     - +27.6 ps
     - +26.5 ps
   * - Hold slack, func, SS / FF
     - +22.0 / +6.9 ps
     - +21.0 / +7.2 ps
   * - Hold slack, shift, SS
     - −32.1 ps
     - −39.6 ps
   * - Clock skew, port skew, clock-pin slew
     - 19.8, 8.0, 35.0 ps
     - 18.5, 8.5, 35.7 ps
   * - IR drop, power
     - 2.26%, 95.0 mW
     - 2.35%, 99.8 mW
   * - Placed cells, utilization
     - 95,004, 46.8%
     - 95,373, 46.9%
   * - DRC, router violations
     - 0, 0
     - 0, 0

The two remaining failures have one cause:

.. code-block:: text

   fail hold/shift/SS: -0.039606 ns (at least 0), scan_in[0] to
   u_pfb.u_line_b.stage[19][14]$_DFF_P_/SI; 2 of 44072 endpoints miss
   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1]

The chain-head buffers that the placement stage adds since commit 7ac59ae were present on
the other fifteen chains, but on chains 0 and 1 both had been removed again (and on chain
2 one of two), by the functional repairs, which see no timed path through the scan
inputs. ``eco/scan_hold.tcl`` now runs as the ECO stage on the routed database: it puts
hold buffers, marked do-not-touch, before every chain head that has none, reroutes the
touched nets, and finishing starts from its result. The router left 0 violations.

.. list-table::
   :header-rows: 1

   * - Run
     - ECO
     - Result of ``--only slack,electrical,equiv,structure,routing,placement,clocks``
   * - eco-1
     - two HB1xp67 buffers on ``scan_in[0]`` and ``scan_in[1]``
     - slack 35 of 36: ``hold/shift/FF: -0.003201 ns, scan_in[0] to
       u_pfb.u_line_b.stage[19][14]/SI``; electrical, equiv, structure, placement pass
   * - eco-2
     - three buffers on each
     - slack 36 of 36, electrical 13 of 13, equiv 6 of 6, structure 7 of 7, routing 6 of
       6, placement 4 of 4

Chain 0 starts at the west edge, far from its first flop in the filter, and two buffers
left it 3 ps short at FF; the third closed it. After eco-2 the worst hold slack in both
modes is the functional one, +21.0 ps at SS and +7.2 ps at FF.

Not rerun on the ECO database: the checks that the change cannot move (bench, coverage,
mutants, crossings, power, IR, DRC and LVS). The next full run covers them. The flow's
own fix, keeping the placement stage's buffers from repair, is not made yet, because it
would change the frozen database that ``make`` rebuilds.
