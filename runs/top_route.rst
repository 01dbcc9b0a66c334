Top routed on the slice's views
===============================

The top is placed from the LEF and timing views of the routed slice, with
the six slices on the top's M4 track grid, and taken through its clock tree
(:doc:`top_clock`), routing on M2 to M7, fill and the GDS merge with the
slice's own GDS (``make final-top``, eight threads).

Pin access
----------

An earlier pass placed the slices at the y positions that follow from the
slice height. 80.19 um is not a multiple of the 0.048 um M4 pitch, so the
M4 pins of most slices lay between the top's tracks, and the router found
no access point on 1,090 slice pins. The floorplan now puts each slice at
the lowest y at or above its place where its pins meet the top's tracks
(y a multiple of the pitch for R0, y plus the height 0.024 um above one for
MX), in database units, and derives the band's region from the placed
slices. The die grew by 0.27 um to 254.4 x 563.5 um, the band is 33.75 um,
and the floorplan check passes 89 of 89 items.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Exact slices
     - Slices on tracks
   * - Placement WNS before and after repair (ps)
     - -503.2, +32.2
     - -599.1, +20.7
   * - WNS, TNS after the tree (ps)
     - -94.2, -26,087
     - -29.4, -2,215
   * - Global route WNS, hold (ps)
     - not reached
     - -51.0, -3.0
   * - Extracted WNS, hold before repair (ps)
     -
     - -41.5, +6.7
   * - Routed WNS, TNS, hold (ps)
     -
     - -8.7, -51.1, +10.5
   * - Router markers
     - stopped at pin access
     - 0
   * - Limit violations (slew, load, fanout)
     -
     - 0
   * - Signal wire
     -
     - 782,191 um, 390,483 of it on M6 and M7
   * - Cells, core area
     - 
     - 38,478 after the tree, 6,717 um2

The first route left twelve slew violations on the ``scan_en`` tree
(434 ps against 320 ps), made by setup repair at global route. The route
stage now repairs limits at a level with blocks only on the nets that
break them, as the clock tree stage does, and holds the clock tree during
setup repair. That run is the one in the table.

The paths that still miss are the west descriptor inputs of ``u_slice1``
and ``u_slice3``::

   west1_desc[131] -> u_slice1/west_desc[131]   -8.7 ps

A slice clocked later would meet them, but its east outputs keep only a
few ps (+4.2 ps on ``u_slice1`` against -9.9 ps on its inputs in an ECO
trial on the routed top), so the sum of the two is below zero and no clock
offset of one slice meets both. A scripted ECO stage that delayed a slice's
clock by one buffer was tried and made the worst slack -13.7 ps, since one
buffer adds 16.5 ps, and it was taken out again. The miss is on the
pending list. Flat timing (:doc:`flat_timing`) shows the other side of the
same budget: the east outputs miss by up to 14.5 ps there.

.. image:: ecmp_top_final.png
   :width: 300
