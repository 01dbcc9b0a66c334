Cells and wire added to the top in release 1.1
==============================================

The top of release 1.1 (commit ``b357c1d``) has 769,264 um of routed wire
and 6,907.4 um2 of cell area, against 655,602 um and 6,667.2 um2 in release
1.0 (commit ``7c77ee6``). ``make added-cells`` sorts the top's cells by
kind at each stage from the floorplan to the final layout, with their area,
and its routed wire by kind of net. A connection is a net of the
synthesized netlist together with the repair, hold and port buffers that
the layout put into it. It belongs to the scan enable tree if it starts at
the ``scan_en`` port, and to the slice pins if one of its ends is a slice
pin. Of the nets of a slice pin connection, those that touch the slice pin
are counted apart from those behind it. Clock nets are traced from the
clock ports through buffers, inverters and clock gates, and the delay
chains at the slices' clock pins (``block_clock_delay``) are counted in the
clock tree.

Both tops were built from scratch for this record, and their final wire
and cell area equal the figures of ``runs/signoff.csv`` at either release
(commits ``78527df`` and ``f06e0d1``).

Figures
-------

.. list-table:: Cells of the final layout
   :header-rows: 1

   * - Kind
     - Cells, 1.0
     - Cells, 1.1
     - Area 1.0 (um2)
     - Area 1.1 (um2)
   * - Synthesized cells kept
     - 25,913
     - 25,885
     - 4,976.3
     - 4,969.8
   * - Logic remapped by repair
     - 630
     - 723
     - 71.0
     - 74.3
   * - Repair buffers
     - 9,613
     - 12,678
     - 1,179.4
     - 1,495.8
   * - Hold buffers
     - 3,209
     - 2,634
     - 264.8
     - 216.7
   * - Clock tree (delay chains)
     - 265 (7)
     - 289 (24)
     - 62.9 (0.8)
     - 67.0 (2.8)
   * - Clock feeds and taps
     - 3
     - 3
     - 0.8
     - 0.8
   * - Port buffers
     - 1,182
     - 885
     - 112.0
     - 82.8
   * - Tie cells
     - 4
     - 4
     - 0.2
     - 0.2
   * - Total
     - 40,819
     - 43,101
     - 6,667.2
     - 6,907.4

.. list-table:: Added buffers and wire of the final layout by connection
   :header-rows: 1

   * - Connection
     - Buffers, 1.0
     - Buffers, 1.1
     - Area 1.0 (um2)
     - Area 1.1 (um2)
     - Wire 1.0 (um)
     - Wire 1.1 (um)
   * - Scan enable tree
     - 1,357
     - 2,482
     - 145.3
     - 355.1
     - 45,108
     - 121,204
   * - Slice pins
     - 6,922
     - 6,947
     - 739.9
     - 743.0
     - 293,095
     - 319,907
   * - Top ports
     - 671
     - 772
     - 79.6
     - 98.9
     - 43,283
     - 43,634
   * - Other signals
     - 5,054
     - 5,996
     - 591.3
     - 598.4
     - 259,820
     - 270,229
   * - Clock, with feeds and taps
     - 268
     - 292
     - 63.7
     - 67.8
     - 14,296
     - 14,291
   * - Synthesized, remapped and tie cells
     -
     -
     - 5,047.5
     - 5,044.3
     -
     -
   * - Total
     -
     -
     - 6,667.2
     - 6,907.4
     - 655,602
     - 769,264

The buffers of the slice pin connections were 3,830 repair, 1,933 hold and
1,159 port buffers in release 1.0, and 4,732, 1,341 and 874 in release
1.1. Their nets at the slice pins hold 120,978 um of wire (113,408 um in
release 1.0), those behind the pins 198,929 um (179,687 um). Of the growth
of 26.8 mm, 12.1 mm lies on the ``east_result`` outputs (12.7 to 24.8 mm)
and 11.9 mm on the ``west_desc`` inputs (16.1 to 28.1 mm).

Causes
------

The scan enable tree accounts for 76.1 mm of the 113.7 mm and 209.8 um2 of
the 240.2 um2. The tree is built in the placement stage. Its repair of
limits leaves it at 697 buffers in release 1.1 (684 in release 1.0), and
the setup repair that follows (``repair_timing -setup`` in
``flow/common/place.tcl``) takes it to 2,482 (1,405 in release 1.0, 1,357
after the clock tree stage). Nothing in timing asks for these buffers. The
constraints hold ``scan_en`` static in each mode and bound it by a 10 ns
maximum delay in the merged view, and its paths into the slices and the
scan flops keep about 7 ns of slack. The step was run again on the stitched
database of release 1.1, once as the flow runs it, which gave the placement
database of the build byte for byte, and once with ``set_dont_touch`` on
the 698 nets of the tree before ``repair_timing -setup``:

.. list-table:: Placement stage of release 1.1
   :header-rows: 1

   * - Figure
     - As the flow runs it
     - Scan enable tree held
   * - Buffers of the scan enable tree
     - 2,482
     - 697
   * - Buffers inserted by setup repair
     - 4,313
     - 1,628
   * - Setup WNS after the repair (ps)
     - +31.1
     - +31.7
   * - Cell area after placement (um2)
     - 6,402.4
     - 6,257.3
   * - Placed wire length (HPWL, mm)
     - 781.0
     - 681.4
   * - Port buffer of a west and east data pin to its top pin, median (um)
     - 21.4 and 37.7
     - 6.5 and 24.8

The same held run on release 1.0 keeps the tree at 684 buffers and ends
at +28.8 ps, where the flow reaches +49.6 ps, both met. No slew, load or
fan-out limit is broken after the held run of release 1.1. The buffers
that setup repair adds to the scan enable tree therefore serve no
function, 1,785 of them in release 1.1 and 721 in release 1.0. They are
added by placement's ``repair_timing -setup``, which works on the whole
tree although its paths keep about 7 ns of slack, and they are to be
removed there, by holding the tree's nets during that repair. Why the
inputs of release 1.1 make the repair rebuild the tree so much more was
not determined. Up to placement the top's scripts and constraints act as
in release 1.0 (``join_port_groups`` finds no fence at the top). What
changed for it are the slice's views: the slice, synthesized again under its new budgets, is three sites
wider (231.282 um against 231.120 um, and so is the top's die), 160 of its
562 pins moved by up to 0.86 um, and its ``scan_en`` pin asks for 46 ps more
setup.

The ``west_desc`` and ``east_result`` pins account for 24.0 mm. Their
buffers stand farther from their top pins in release 1.1 from placement
on. After placement the median port buffer is 21.4 um from its west pin and 37.7 um
from its east pin (11.5 and 26.3 um in release 1.0), and in the final
layout 8.6 and 43.0 um (0.3 and 14.1 um). A west input now runs 17.6 um
beyond the straight distance between its top pin and its slice pin, an east
output 62.0 um (5.1 and 26.1 um in release 1.0). The edge channels, through
which these connections pass, hold 1,852 buffers of the scan enable tree
in release 1.1 against 729, and with the tree held the port buffers stand
at 6.5 and 24.8 um after placement. The detour of these pins is taken to
follow from the scan enable tree, but this was shown only at placement.

The route stage repairs hold on global routes. In release 1.1 it added
3,731 hold buffers (2,625 in release 1.0), after which 1,939 stood on the
west and east data pins, and the top's ECO took 1,750 off because the
routed wires keep the margin without them. They were surplus, and the ECO
already removes them. Each of their paths was routed again as one net, so
the slice pin connections lost only 0.6 mm of wire at the ECO. The same
stage also ran setup repair on global routes in release 1.1 (WNS
-48.3 ps, against -29.9 ps in release 1.0, where it only resized cells),
which removed 1,002 buffers and inserted 1,532. Other signals so gained
947 repair buffers, and carry 10.4 mm more wire. These buffers serve
setup.

The delay chains at the slices' clock pins grew from 7 to 24 buffers
(2.0 um2), since the slices are now aimed by the mean arrival of their
registers (aim 315.1 ps, 255.7 ps in release 1.0). They serve the flat
timing fix, and the clock wire did not grow (14,291 um against 14,296 um).
The port register fences lie inside the slice, and reach the top only
through the slice's views above.

Runs
----

Each release was built in a clean clone with an empty ``build/``, one after
the other, with the flow's own thread counts (four for the slice, eight
for the top):

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Command
     - Time
   * - 1.0
     - ``7c77ee6``
     - ``make final-top abstract-top``
     - 9.8 min
   * - 1.1
     - ``b357c1d``
     - ``make final-top abstract-top``
     - 14.6 min

``scripts/added_cells.py build ecmp_top``, as ``make added-cells`` runs it,
was then run from the root of each clone. The whole target ran on the
release 1.1 build in 31 s. Its output for the slice and the slice's chain
file equal, byte for byte, those of the script before the top was added,
on both builds. The trials ran the steps of ``flow/common/place.tcl`` up
to its setup repair in a session of their own on eight threads, read
``build/ecmp_top/stitch`` of each build and wrote nothing into it. The
figures on the west and east data pins (buffers of each connection, port
buffer distances and the channels) were counted from the same DEF files
outside the target.

Not checked
-----------

The held scan enable tree was tried at placement alone. It was not carried
through the clock tree, routing, the ECO and sign-off, so its routed wire,
its timing after the clock tree and its hold were not measured, and the
flow was not changed. Whether each of the 1,341 hold buffers left at slice
pins in release 1.1 is needed was not checked beyond the ECO's own test.
The final DEF files were compared with the sign-off figures, not with the
layouts of the release records, which were not kept.

Release 1.2
-----------

Release 1.2 (commit ``c4f0ca2``) holds the nets of the ``scan_en`` tree
during placement's setup repair (``hold_scan_enable_tree`` in the top's
settings). ``make added-cells`` on its clean build:

.. list-table:: Final layout of the top
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Buffers of the scan enable tree
     - 2,482
     - 776
   * - Their area (um2)
     - 355.1
     - 224.9
   * - Wire of the scan enable tree (um)
     - 121,204
     - 75,798
   * - Wire at and behind the slice pins (um)
     - 319,907
     - 321,612
   * - Cells, taps and fill apart
     - 43,101
     - 40,146
   * - Cell area (um2)
     - 6,907.4
     - 6,737.2
   * - Routed wire (um)
     - 769,264
     - 718,269

The tree keeps 776 buffers from the limit repair, where the flow now
stops; they are larger on average than release 1.0's, and the tree's wire
is still 30.7 mm above release 1.0's 45.1 mm. Why the limit repair
builds this tree longer than in release 1.0 was not traced. The top's
placement ended at +56.6 ps of setup where the same inputs without the
hold ended at +34.4 ps, and flat timing passes.
