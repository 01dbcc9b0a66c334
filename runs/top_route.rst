Top placed on the routed slice
==============================

The top was placed again from the LEF and timing views of the routed slice
(:doc:`slice_route`) and taken through the clock tree to detailed routing.
The slice is now 231.1 x 80.2 um, so the top grew to 254.4 x 563.2 um, with
a band of 34.56 um and channels of 11.88 um between slices and 11.66 um at
the edges. Placement met setup with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slices placed exactly
     - Slices snapped to tracks
   * - Placement WNS before and after repair
     - -503.2, +32.2
     - -503.2, +32.2
   * - Clock tree, ``core_clk``
     - latency 222 to 619 ps
     -
   * - WNS, TNS after the tree
     - -94.2, -26,087
     - -1.3, -2.6
   * - Hold after the tree, both corners
     - +10.0
     - +2.7
   * - Detailed route
     - stops at pin access
     - not finished
   * - Floorplan check
     - not run
     - 2 of 89 items failed

Pin access
----------

The router found no access point on 1,090 slice pins, every ``west_desc``,
``west_valid``, ``east_result`` and ``east_valid`` pin of the six slices.
These pins are on M4 at the slice's west and east edges, and stand on the
slice's own M4 tracks. The top places the slices exactly at y positions
that follow from the slice height, and 80.19 um is not a multiple of the
0.048 um M4 pitch, so the pins of most slices lie between the top's
tracks.

Left free to snap, placement moves each slice by 6 to 42 nm onto the
tracks, and the route then starts. But ``u_slice3`` then reaches 30 nm
into the band, the band's region still has its old edge, and three flops
of chains 52 and 53 end up outside the band by the floorplan check. The
work tree therefore keeps the exact placement. The fix is to compute the
slice positions on the M4 track grid in the top floorplan (for R0, y a
multiple of 0.048 um, and for MX, y plus the slice height 0.024 um above
one) and to derive the band from these positions.

Clock tree
----------

With the exact placement, the tree put the band's registers about 130 ps
after the slices' registers, counting the slices' own insertion of about
300 ps from their views. The port budgets count from the band's mean
arrival, so the west descriptor paths into ``u_slice4`` and ``u_slice5``
missed setup by up to 94 ps::

   west4_desc[132] -> u_slice4/west_desc[132]   -94.2   ref. 637.1 ps, slice clock pin 204.4 ps

With the slices snapped, the same tree ended at -1.3 ps. Whether the top
tree balances the slices' registers well enough was not settled, because
the route did not finish.

Not done at the top: routed timing, fill, GDS and sign-off.
