Runs
====

One row per run that decided something. Slack is at the slow corner (SS, 0.63 V,
100 C) with 5% derates and 27 ps setup uncertainty, from the layout tool's timer
with wires estimated from placement, unless the row says otherwise. Overflow is global
route overflow in tracks. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 9 9 9 9 8 9 9

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Core util.
   * - trial-1
     - 7369503
     - placement
     - −18.2
     - −190
     - −5.9
     - –
     - –
     - 88,820
     - 74%
   * - trial-2
     - 8cef16a
     - placement, global route
     - −22.8
     - −194
     - −6.0
     - 13,810
     - –
     - 85,097
     - 73%

Records: :doc:`trial_placement`.
