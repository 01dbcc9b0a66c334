Runs
====

Each row is a run that decided something. Times are in ps at the slow
corner (SS, 0.63 V, 100 C), with 22 ps of setup uncertainty, 5% on-chip
variation, scan flops and clock gates in. Up to placement the clocks are
ideal. From the clock tree on they are propagated, hold is the worse of the
slow and fast corners, and routed figures are on extracted wires. Markers
are those that the router leaves after detailed routing. The records give
the paths and the cause.

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 8 8 8 10 8 20

   * - Run
     - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - Markers
     - Area (um2)
   * - :doc:`k_from_synthesis`
     - slice
     - synthesis
     - met (estimate)
     -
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
     -
   * - :doc:`synthesis_derate` (after)
     - slice
     - placement
     - +14.7
     - 0
     - +26.2
     -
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
     -
   * - :doc:`top_channels` (after)
     - top
     - placement
     - +20.0
     - 0
     - +25.1
     - 0
     -
     -
   * - :doc:`top_grid_ir`
     - top
     - grid only
     -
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
     -
     -
   * - :doc:`trial_placement` top
     - top
     - placement
     - +11.4
     - 0
     - +26.5
     - not run
     -
     -
   * - :doc:`slice_route` (before)
     - slice
     - detailed route
     -
     -
     -
     - 0 edges, 16% of the die over 100%
     - 3,743
     -
   * - :doc:`slice_route` (after)
     - slice
     - detailed route
     - +4.7
     - 0
     - +12.7
     -
     - 0
     - die 18,533
   * - :doc:`top_route` (exact slices)
     - top
     - clock tree
     - -94.2
     - -26,087
     -
     -
     - pin access
     - die 143,309
   * - :doc:`top_clock` (tree builder alone)
     - top
     - clock tree
     - -125.9
     - -46,496
     - +10.0
     -
     -
     -
   * - :doc:`top_clock` (aim by the max path)
     - top
     - clock tree
     - -29.4
     - -2,215
     - +1.0
     -
     -
     - cells 38,478, 6,717
   * - :doc:`top_clock` (aim by the middle)
     - top
     - clock tree
     - -2.3
     - -3.5
     - +4.1
     -
     -
     - cells 38,272, 6,679
   * - :doc:`top_route` (first on tracks)
     - top
     - detailed route
     - -8.7
     - -51.1
     - +10.5
     -
     - 0
     - die 143,379
   * - :doc:`top_route` (final)
     - top
     - detailed route
     - -1.4
     - -2.2
     - +10.0
     -
     - 0
     - die 143,379
   * - :doc:`slice_signoff`
     - slice
     - sign-off
     - +21.7
     - 0
     - +8.8
     -
     - 0
     - die 18,533
   * - :doc:`slice_signoff` (second)
     - slice
     - sign-off
     - +19.9
     - 0
     - +12.4
     -
     - 0
     - die 18,533
   * - :doc:`flat_timing`
     - both
     - flat timing
     - -6.2
     - -39.9
     - +1.6
     -
     -
     -
   * - :doc:`timing_views`
     - both
     - timing views
     -
     -
     - +9.9 (views), +1.6 (flat)
     -
     -
     -
   * - :doc:`added_cells`
     - slice
     - all stages
     -
     -
     -
     -
     -
     - cells 44,839 to 54,588
   * - :doc:`top_signoff` (first)
     - top
     - sign-off
     - -15.3
     - -338
     - met
     -
     - 0
     - die 143,379
   * - :doc:`top_signoff` (second)
     - top
     - sign-off
     - -3.7
     - -6.4
     - met
     -
     - 0
     - die 143,379
   * - :doc:`top_south_pins` (first)
     - top
     - detailed route
     - -45.1
     - -599.3
     - +1.3
     -
     - 0
     - cells 38,113, 6,363
   * - :doc:`top_south_pins` (final)
     - top
     - detailed route
     - -0.6
     - -1.4
     - +10.0
     -
     - 0
     - cells 38,306, 6,342
   * - :doc:`top_south_pins` (final)
     - top
     - sign-off timing
     - +1.4
     - 0
     - +9.3
     -
     -
     -
   * - :doc:`mutants`
     - both
     - function
     -
     -
     -
     -
     -
     - slice 27 of 30, top 26 of 30
   * - :doc:`grid_ir` (slice, pairs every 2.16 um)
     - slice
     - detailed route
     -
     -
     -
     -
     - 898
     -
   * - :doc:`grid_ir` (slice, inner pairs from 43.2 um)
     - slice
     - detailed route
     - +14.8
     - 0
     - +9.4
     -
     - 0
     - die 18,534
   * - :doc:`grid_ir` (top, M8 every 5.4 um)
     - top
     - scratch ir
     -
     -
     -
     -
     -
     - 1.58% VDD, 1.45% VSS (sign-off 1.79%)
   * - :doc:`eco` (top)
     - top
     - ECO
     - +8.0
     - 0
     - +10.1
     -
     - 0
     - routed -0.7
   * - :doc:`slice_signoff` (closure)
     - slice
     - sign-off
     - +30.0
     - 0
     - +9.1
     -
     - 0
     - IR 0.42%, SIGNOFF PASS
   * - :doc:`flat_timing` (closure)
     - both
     - flat timing
     - -18.2
     - -180.3
     - +9.4
     -
     -
     -
   * - :doc:`bist`
     - both
     - function
     -
     -
     -
     -
     -
     - March C- 2,581 cycles (RTL), 2,578 (final netlists at 1.5 ns), 21
       of 21 runs
   * - :doc:`top_signoff` (closure)
     - top
     - sign-off
     - +8.6
     - 0
     - +10.0
     -
     - 0
     - IR 1.79%, SIGNOFF PASS
   * - :doc:`release` (slice)
     - slice
     - release
     - +30.0
     - 0
     - +9.1
     -
     - 0
     - clean checkout of ``7c77ee6``, ``make signoff`` and ``--release``
       both SIGNOFF PASS
   * - :doc:`release` (top)
     - top
     - release
     - +8.6
     - 0
     - +10.0
     -
     - 0
     - clean checkout of ``7c77ee6``, ``make signoff`` and ``--release``
       both SIGNOFF PASS, ``levels`` on the slice's release run
   * - :doc:`release` (flat)
     - both
     - flat timing
     - -18.2
     - -180.3
     - +9.4
     -
     -
     - ``make signoff``: flat timing OPEN
   * - :doc:`top_added_cells` (1.1)
     - top
     - final
     -
     -
     -
     -
     -
     - 6,907.4; 769 mm of wire, 121 mm of it on the ``scan_en`` tree
   * - :doc:`top_added_cells` (1.2)
     - top
     - final
     - +11.3
     - 0
     - +8.3
     -
     - 0
     - 6,737.2; 718 mm of wire, ``scan_en`` tree held in setup repair
   * - :doc:`release` 1.2 (slice)
     - slice
     - release
     - +20.0
     - 0
     - +8.5
     -
     - 0
     - clean checkout of ``c4f0ca2``, ``make signoff`` and ``--release``
       both SIGNOFF PASS, IR 0.33%
   * - :doc:`release` 1.2 (top)
     - top
     - release
     - +11.3
     - 0
     - +8.3
     -
     - 0
     - clean checkout of ``c4f0ca2``, ``make signoff`` and ``--release``
       both SIGNOFF PASS, IR 1.79%, mutants 29 of 30
   * - :doc:`release` 1.2 (flat)
     - both
     - flat timing
     - +2.6
     - 0
     - +8.5
     -
     -
     - ``make signoff``: flat timing PASS; slices' clock aim at the fast
       corner open (:doc:`flat_timing`)
