Runs
====

Each row is a run that decided something. Times are in ps at the slow
corner (SS, 0.63 V, 100 C) with ideal clocks, 22 ps of setup uncertainty,
5% on-chip variation, scan flops and clock gates in. No run has reached
the clock tree yet, so hold is with ideal clocks, and no run has been
detail-routed, so there is no DRC count. The records give the paths and
the cause.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 9 9 9 12 19

   * - Run
     - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - Area (um2)
   * - :doc:`k_from_synthesis`
     - slice
     - synthesis
     - met (estimate)
     -
     -
     -
     - 9,568 to 10,474
   * - :doc:`synthesis_derate` (before)
     - slice
     - placement
     - -51.8
     - -481.6
     -
     -
     -
   * - :doc:`synthesis_derate` (after)
     - slice
     - placement
     - +14.7
     - 0
     - +26.2
     -
     -
   * - :doc:`top_channels` (before)
     - top
     - placement
     - -189
     -
     -
     -
     -
   * - :doc:`top_channels` (after)
     - top
     - placement
     - +20.0
     - 0
     - +25.1
     - 0
     -
   * - :doc:`top_grid_ir`
     - top
     - grid only
     -
     -
     -
     -
     - 1.37% VDD, 1.01% VSS
   * - :doc:`trial_placement` slice
     - slice
     - placement
     - +28.3
     - 0
     - +25.9
     - not run
     - die 17,680, cells 8,644
   * - :doc:`trial_placement` top
     - top
     - placement
     - +11.4
     - 0
     - +26.5
     - not run
     - die 137,651, band cells 5,457
