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

The first run on tracks aimed the slices by the maximum of their clock
tree paths and had the grid's first via stacks. The final one aims them by
the middle of the paths (:doc:`top_clock`) and has the mended grid
(:doc:`top_signoff`).

.. list-table::
   :header-rows: 1

   * - Figure
     - Exact slices
     - On tracks, first
     - On tracks, final
   * - Placement WNS before and after repair (ps)
     - -503.2, +32.2
     - -599.1, +20.7
     - -603.8, +16.9
   * - WNS, TNS after the tree (ps)
     - -94.2, -26,087
     - -29.4, -2,215
     - -2.3, -3.5
   * - Global route WNS, hold (ps)
     - not reached
     - -51.0, -3.0
     - -33.7, -0.5
   * - Extracted WNS, hold before repair (ps)
     -
     - -41.5, +6.7
     - -24.9, +9.0
   * - Routed WNS, TNS, hold (ps)
     -
     - -8.7, -51.1, +10.5
     - -1.4, -2.2, +10.0
   * - Router markers
     - stopped at pin access
     - 0
     - 0
   * - Limit violations (slew, load, fanout)
     -
     - 0
     - 0
   * - Signal wire
     -
     - 782,191 um
     - 767,005 um, 388,658 of it on M6 and M7
   * - Cells and their area after the tree
     -
     - 38,478, 6,717 um2
     - 38,272, 6,679 um2

The first route left twelve slew violations on the ``scan_en`` tree
(434 ps against 320 ps), made by setup repair at global route. The route
stage now repairs limits at a level with blocks only on the nets that
break them, as the clock tree stage does, and holds the clock tree during
setup repair.

Two paths still miss, both west descriptor inputs of ``u_slice3``::

   west3_desc[133] -> u_slice3/west_desc[133]   -1.4 ps
   west3_desc[103] -> u_slice3/west_desc[103]   -0.8 ps

On the first layout the slices were clocked about 40 ps early, and the
west inputs of ``u_slice1`` and ``u_slice3`` missed by up to 9.9 ps while
hold buffers on the east outputs left those only a few ps. A scripted ECO
stage that delayed one slice's clock by a single buffer (16.5 ps) made the
worst slack -13.7 ps and was taken out again; the cause was the aim of the
tree, which is now mended. The remaining miss is on the pending list.

.. image:: ecmp_top_final.png
   :width: 300
