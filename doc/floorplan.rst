Floorplan
=========

The slice is a hard block about three times as wide as it is tall, with
its eleven macros in one row along the north edge and its logic in the
order of the pipeline from west to east. The top stacks six slices north
to south with the shared logic in a band between ``u_slice2`` and
``u_slice3``. Both levels are built by the scripts in ``flow/``, which find
macros by master name and pins by name pattern, so the sizes below follow
from each synthesis. The figures quoted are those of the current netlists.

Slice
-----

Outline
~~~~~~~

The core area is the footprint of the macro row plus the cell area divided
by the starting utilization of 62%. Flops are counted at the size of their
scan twins (``SDFHx1`` is 0.3645 um2 against 0.2916 um2 for ``DFFHQNx1``),
because they are swapped in after the floorplan. The core height is the
square root of a third of the core area, rounded up to a multiple of
2.16 um, which is the least common multiple of the 0.27 um rows and the
0.048 um M4 tracks. Macros flush against the core top then have their pins
on tracks. The die adds one row at the north and south edges and four sites
at the west and east edges, so that rails and straps stay inside it.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cell area with scan flops
     - 8,305 um2
   * - Die
     - 231.1 x 80.2 um (2.88 to 1)
   * - Row area outside macros and keep-outs
     - 13,328 um2
   * - Starting utilization
     - 62.3%

Macro row
~~~~~~~~~

The macros keep the orientation of their views or are mirrored (R0, MY),
and are never rotated by 90 degrees, because the kit's FinFET devices must
keep one direction. Their pins are all on the west edge of the view on M4,
so a macro in R0 faces west and one in MY faces east. The row stands along
the north edge, which leaves the south edge to the pins and the M2 and M4
tracks below the row to the west to east data flow. Over the row only M5 is
open to signals.

.. list-table::
   :header-rows: 1

   * - Position, west to east
     - Macro
     - Orientation
     - Pins face
   * - 1
     - group table (``fakeram7_256x32``)
     - R0
     - port registers at the west end
   * - 2, 3
     - bin map 0 and 1
     - MY, R0
     - channel 1
   * - 4 to 11
     - bin counters 0 to 7, in pairs
     - MY, R0
     - channels 2 to 5

Each pair of register files faces a channel of 18.36 um, less the steps of
its two macros towards it (18.11 to 18.33 um now). A register file has 144
inputs, and each input needs room for its collar multiplexer and about five
hold buffers, with the BIST comparator beside them. This is about 65 um2 a
macro, and two macros at 62% over the 33.6 um edge need 6.2 um of rows. The
rest of the channel carries the wires of 420 pins down to the logic below
the row, because M2 and M4 do not cross the macros and M5 over a macro
cannot reach its pins.

No row lies within 3 um of a macro's west or east edge, which keeps its pin
edge free for access, and none within 4.32 um below it, where the wires
from the channels turn west and east. Backs of neighbouring macros abut
before the steps. A macro whose pin ends lie within 12 nm of an M3 or M5
track steps one site at a time towards its channel, since the router would
put its vias half outside the pins. Every position is tested, and the
floorplan stops if a macro finds none within eight steps. Bin map 0 and
bin counter 6 step five sites, the others up to four, and every pin end
now lies 13 to 15 nm from the nearest M3 track. ``make check-floorplan``
checks the pin ends of all 11 macros against the tracks of the DEF. The group table stands at
least 14 um from the west edge, so that the rows in front of its pins are
long enough to carry taps.

M2 to M4 are blocked over every macro up to the north edge of the die.
The row between the macro tops and the die edge is otherwise free on
these layers, and the router crowds its few tracks as a path across the
whole macro row.

A cell in a channel reaches the rest of the slice only below the row,
because M2 and M4 do not cross the macros. Global placement therefore
fills the band of the row to at most 45%, which leaves the channels to the
collars, and the 8.64 um of rows below the row to 45% as well. Without the
first limit, global routing of the placed slice overflowed on 2,225 gcell
edges, and with it on 1,075, all by one or two tracks and mostly below the
counter macros. The causes that kept the detailed route from closing are
in ``runs/slice_route.rst``.

Regions
~~~~~~~

Registers, clock gates and macros are assigned to a region by their
instance names, and every gate to the region of the first register or
macro in its fan-out. The stage registers of ``ecmp_slice`` carry their
pipeline cycle in their names: cycles n to n+3 go west, n+4 to n+7 to the
centre, and n+8 and n+9 east. Each region is given the row area that its
cells need at 62%, so the lists take the east side of the slice at full
height and under the east end of the macro row.

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Cell area
     - Extent
   * - west
     - port registers, CRC-32, bin calculation, group table collar
     - 401 um2
     - 0 to 9.1 um
   * - centre
     - bin map and counter collars, counter update, interval flags, move
       watch
     - 1,823 um2
     - 9.1 to 75.4 um
   * - east
     - heavy and shadow lists, link counters, result register
     - 5,146 um2
     - 75.4 to 231.1 um

A further 936 um2 of cells that feed only ports or shared logic is shared
out between the regions in proportion. These regions set the floorplan's
proportions and the south pins' places. They are not fences, and the
placer is free to move logic across their borders.

Port registers
~~~~~~~~~~~~~~

The registers behind ``west_valid`` and ``west_desc`` and those that drive
``east_valid`` and ``east_result`` are fenced into strips along their own
edge. A path to the other level is then only the register's
clock-to-output or setup and its pin buffer, and the wire across the slice
falls on a register-to-register path with a whole cycle. The flow finds
each register by tracing its pin through buffers and inverters, and
through one gate where a synchronous reset stands in the way
(``west_valid``). ``west_desc[158]`` and ``west_desc[159]`` drive nothing.

Each strip is cut into bands of 20 rows (5.4 um), with a placement region
and group for each band, and a register is fenced into the band beside its
pin. The port buffer, and any hold buffer between the pin and the
register, joins the register's band at each stage, so the port's whole
path stands in the band.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registers
     - Pin pitch
     - Strip
   * - west
     - 159 for 161 pins
     - 0.49 um
     - 0 to 3.02 um
   * - east
     - 57
     - 1.37 um
     - 228.6 to 231.4 um

A strip is 2.808 um of rows wide, which is two ``SDFHx1`` widths
(1.35 um) and a tap cell. The west edge needs a register for about every
second row, so a band holds 11 or 12 registers with their buffers, a
third of its area, and two registers can share a row where pins crowd.
The strips take 450 um2, 3.4% of the rows. Other cells are kept out of a
fence, so the strip is no wider than that.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Position
   * - ``west_valid``, ``west_desc``
     - west
     - M4
     - spread over the edge, bit 0 at the south
   * - ``east_valid``, ``east_result``
     - east
     - M4
     - spread over the edge
   * - ``core_clk``
     - south
     - M5
     - middle of the edge
   * - ``tbl_*``
     - south
     - M5
     - from the west end, centred below the west region as far as room
       allows
   * - ``bist_*`` except ``bist_mode``
     - south
     - M5
     - below the middle of the macro row
   * - ``move_*``, ``cfg_*``, ``ivl_*``
     - south
     - M5
     - below the centre region
   * - ``core_rst_n``, ``scan_en``, ``scan_mode``, ``bist_mode``
     - south
     - M5
     - beside ``core_clk``
   * - ``link_*``, ``list_*``
     - south
     - M5
     - below the east region
   * - ``scan_in[i]``, ``scan_out[i]``
     - south
     - M5
     - middle of the i-th eighth of the edge, inside chain i's stripe or
       at its edge

Pins of a group stand at least 0.192 um apart. Scan pins and ``core_clk``
are placed before the groups and may stand one or two M5 tracks (0.048 or
0.096 um) from a group pin. Pins keep about 0.192 um clear of the M5 strap
pairs (0.17 um at the least), because a pin under a strap has no way up on
M5. The south edge faces the band at the top.

Power grid
~~~~~~~~~~

The rails are on M1 and M2. Pairs of M5 straps 0.12 um wide and 0.072 um
apart repeat every 5.4 um over the whole block, and two more pairs in every
5.4 um run from 43.2 um up to the north edge, so that over the north half,
with the macros, the channels and most clock buffers, a pair stands every
1.8 um. All of them are the block's supply pins, except 27 inner pieces in
the macros' halos that meet no via and are dropped. The south half keeps
the wider pitch because the south pins and their wires need the room
between the straps: with pairs every 2.16 um over the whole height, the
router left 898 markers around the pins, and with the inner pairs from 21.6
um it left 799 once the macro input slew limit was added (none before it).
Pairs every 5.4 um alone left the slice at 1.10% of static drop against its
share of 0.5%, since a rail then fed the clock buffers of the channels from
a stack up to 3.4 um away, and each stack from M2 to M5 has a single row of
cuts (three on V2, two on V3 and V4). The grid script cuts the inner pairs;
the route stage clears their stacks below the cut once the routes are in.
Where a strap only grazes the end of a rail (11 stacks where rows begin
under a strap at x = 28.4 um) or the edge of a macro's supply pin (44 vias
between the backs of bin counters 3 and 4), the grid has vias with a
single cut. The route stage takes these stacks out too, with their pads,
once the routes are in, because taking them out before placement changes
the routes; each rail and macro pin keeps its full stacks on other straps.
The grid stage logs the count of supply vias with a single cut, and the
route and final stages stop on any left.
The grid and its figures are in runs/grid_ir.rst.

The macros' M4 supply stripes run west to east across their full width, so
every M5 strap over a macro crosses all of them, and the macro grid only
adds the M4 to M5 vias. The flow stops if a macro gets no via of either
supply.

Placement
~~~~~~~~~

Every port gets a ``BUFx4`` at placement, so that the slice's timing views
hold for the load of the top's wires. An input whose first cell was a
buffer that setup repair removed gets its port buffer after the repair.
Setup is repaired with ideal clocks, and hold is left to the clock tree.

Scan
~~~~

Flops are swapped for their scan twins after the floorplan and stitched
after global placement. The flops are sorted west to east and cut into 8
stripes of equal count, one for each chain. A chain climbs the west half of
its stripe from the south edge and returns down the east half, so both of
its ends lie near its pins. ``SDFHx1`` has only the inverted output, so
every chain inverts at each flop.

Clock tree
~~~~~~~~~~

The tree of ``core_clk`` is built on LVT buffers (``BUFx16f`` at the root,
``BUFx12f`` to ``BUFx4f`` below), with clock wires estimated on M5 and
routed on M4 and M5. Its skew is bounded to 30 ps, so that the registers
on port paths stay within the 30 ps of the mean arrival that sign-off
allows, and its slew at the registers is aimed at 55 ps against the limit
of 60 ps. The macros' clock pins are taken off the clock net before the
tree is built, because the builder would give them a tree of their own.
Afterwards each macro gets a ``BUFx6f`` of its own, driven from the net
above the nearest leaf buffer. That puts the register files' clock pins 20
to 29 ps after the registers that feed them at the fast corner and 39 to
49 ps after them at the slow one (runs/added_cells.rst). A macro clock pin
loads 25 fF, as much as fifty flops, so the buffer stands next to a VDD
strap, where its current has the shortest way along the rails.

Once the tree stands, the constraints are read again, so that the port
budgets count from the tree's mean arrival. Setup and hold are then
repaired at the slow and fast corners together, hold with a margin of
10 ps, because hold inside a block reads 4 to 6 ps worse in flat timing
than alone. The stage fails if a net of the ``scan_en`` tree drives more
than 64 loads.

Routing and finish
~~~~~~~~~~~~~~~~~~

Signals are routed on M2 to M5 and clocks on M4 and M5. Timing is
repaired again on the global routes where it fails there, and once more on
the extracted routes, after which the changed nets are routed again. The
stage fails on any marker that the router leaves. Fillers of the three threshold
voltages close the rows after routing, without decap cells, which could
come too close to the wires. The GDS takes the cells' layouts from the
kit's GDS files. The kit has no layout for ``fakeram7_256x32`` and
``fakeregfile_128x64``, so these keep the pins of their LEF, and the pin
shapes of the top cell are repeated on the drawn metal layers for the
rule deck.

The slice's LEF and its Liberty views at the slow, typical and fast
corners are written from the routed slice, each corner in a session of
its own and from the constraints without the port driver, with
parasitics extracted.

Top
---

Stack
~~~~~

.. list-table::
   :header-rows: 1

   * - From the north
     - Orientation
     - Band-facing edge
   * - ``u_slice0`` to ``u_slice2``
     - R0
     - south
   * - band
     - 
     - 
   * - ``u_slice3`` to ``u_slice5``
     - MX
     - north

The band holds all synthesized top cells, which are kept in it by a
placement region. Its height is the top's cell area with scan flops,
divided by 60% and by the slice width, in whole rows (34.56 um now, which
leaves a region of 33.75 um between the slices' halos). The channels
between slices are 11.88 um, or 11.92 um once each slice is moved onto the
top's M4 tracks, and those at the west and east edges 11.66 um, all under
the limit of 12 um. The edge channels are a multiple of 0.432 um, so that
slice pins stay on the top's M3 and M5 tracks. At 5.94 um the channels left
too little room for the repeaters of the nets that cross the slices on M6
and M7, and a placement with them missed setup by 189 ps. The die is
254.4 x 563.5 um.

Cells that the flow adds on the band's own nets (clock, hold and repair
buffers) join the region. Port buffers, buffers on the nets to the slices
and the cells of the slices' clock trunk are placed outside it. All six
slice clock pins lie at x = 127.3 um, on the slices' band-facing edges,
92.1 um apart, and those of ``u_slice2`` and ``u_slice3`` on the band's
top and bottom edges. The trunk has a buffer at each pin and the chain
that delays a slice's clock stands at the pin too. A window of rows
21.6 um wide and 2.16 um high at each of the two band pins is therefore
left out of the region, so that these cells are legalized next to their
pin. Without it one of them was moved 80 um into the next channel after
its delay had been measured, and ``u_slice2`` was clocked 66 ps late
(``runs/top_south_pins.rst``). The trunk's cells are fixed once the
tree stage has aimed them (runs/top_clock.rst, "Release 1.3").

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Position
   * - ``westN_valid``, ``westN_desc``
     - west
     - M4
     - level with the slice pin that each feeds
   * - ``eastN_valid``, ``eastN_result``
     - east
     - M4
     - level with the slice pin that drives it
   * - ``core_clk``, ``core_rst_n``
     - west
     - M4
     - middle of the band
   * - ``fabric_clk``, ``fabric_rst_n``, ``ahb_*``
     - south
     - M7
     - together, in the middle of the edge
   * - ``scan_in``, ``scan_out`` 0 to 47
     - south
     - M7
     - under the pins of the slice chain that each carries
   * - ``scan_in``, ``scan_out`` 48 to 53
     - south
     - M7
     - under the middle of the chain's share of the band, and beside the
       AHB-Lite pins for 50 and 53, which aim at the middle of the edge
   * - ``scan_en``, ``scan_mode``, ``mbist_done``, ``mbist_fail``
     - south
     - M7
     - east of the AHB-Lite pins
   * - ``mbist_en``
     - south
     - M7
     - west of the AHB-Lite pins, under the slices' ``bist_mode``

Each south pin is aimed at an x: the AHB-Lite group at the middle of the
edge, a pin that reaches slice pins at their mean x, and the others as the
table gives. Pins are taken west to east by aim, 0.256 um apart, and a run
of pins that would overlap is centred on the mean of its aims, each group
counted by its number of pins. Chain k of every slice has its pins under
stripe k, six inputs followed by six outputs. The slices' ``scan_en`` and
``scan_mode`` stand just east of the middle and ``bist_mode`` just west of
it, so these nets run straight north on M7. The nets from the south edge
cross up to five slices (about 480 um to the pins of ``u_slice0``), and
their repeaters stand in the channels.

Power grid
~~~~~~~~~~

The band and the channels have M1 and M2 rails and M5 straps every 10.8 um.
The mesh is on M8 and M9, with straps 1.6 um wide and 1.0 um apart, M9
every 10 um and M8 every 5.4 um. The top's supply pins are its M9 straps,
and the grid also exports the M8 straps and the band's M1 and M2 rails as
pin shapes. Via stacks join every M8 strap to the slice M5 straps that it
crosses and to the top's M5 straps. Vias from M5 to M8 and from M8 to M9
use a cut pitch of 0.114 um, which the kit's spacing rules need, and the
stacks from M5 to M8 keep to five rows of cuts, since their M6 pads may be
at most 0.64 um tall. A stack that an M8 strap only grazes at the end of an
M5 strap would have fewer rows and break the V7 enclosure, so the grid
script removes it. Where the overlap is under one row, 72 nm at the south
ends of the top's M5 straps above ``u_slice5``, the grid command gives
the kit's own single-cut VIA56, whose name carries no row count; the
script now takes these 22 stacks out with the rest, and the grid and final
stages stop on any supply via with a single cut.

M8 runs nearly twice as often as M9 because each slice takes its current
from its M5 pin shapes only through these stacks. With M8 every 10 um and
slice pins every 5.4 um, the pin shape between two stacks held three
quarters of the top's drop in sign-off, which reads a slice's current at
the middle of every pin shape (runs/grid_ir.rst).

The mesh pitch of M9 was first chosen by a drop analysis of the grid
alone (``make ir-top``), before placement, with each slice drawing
5 W/mm2 over its outline at 0.63 V and bumps 16 um wide every 50 um for
each supply. The band's cells are not placed yet and draw nothing in this
run. The top's share of the drop is 2.5%.

.. list-table::
   :header-rows: 1

   * - Mesh pitch
     - VDD drop
     - VSS drop
   * - 20 um
     - 5.63%
     - 4.87%
   * - 12 um
     - 1.83%
     - 2.30%
   * - 10 um (used for M9)
     - 1.37%
     - 1.01%
   * - 8 um
     - 0.88%
     - 0.76%

Scan
~~~~

The top's flops form five chains on ``core_clk`` (``scan_in[52:48]``) and
one on ``fabric_clk`` (``scan_in[53]``), each by location across the band
as in the slice. No chain ends on the first stage of a synchronizer. The
slices' chains 0 to 47 pass through the top only as nets between pins.

Floorplan check
---------------

``make check-floorplan`` reads the placed DEF of both levels and the flow's
settings, prints one line for each item, and fails on any miss or on a
file or figure that it cannot read. It holds the design to these rules.

.. list-table::
   :header-rows: 1

   * - Level
     - Rule
   * - slice
     - utilization after the scan swap 62% within one point, and at most
       70% after placement
   * - slice
     - outline between 2.7 and 3.3 to 1, west to east
   * - slice
     - 11 macros in R0, R180, MX or MY, not overlapping, with no row within
       2 um of the pin edge and the pin edge facing the core
   * - slice
     - west pins on M4 at the west edge, east pins on M4 at the east edge,
       all others on M5 at the south edge, ``core_clk`` within 1 um of its
       middle
   * - both
     - signal layers end at the top layer of the limits (M5, M7), and no
       pin or wire lies above it
   * - both
     - every scan flop in exactly one chain from ``scan_in[i]`` to
       ``scan_out[i]``, all flops of a chain on its clock, and chain
       lengths on one clock within 10% of each other
   * - top
     - six slices north to south in R0, R0, R0, MX, MX, MX, channels
       between slices and at the west and east edges at most 12 um, and a
       band between ``u_slice2`` and ``u_slice3``
   * - top
     - pins on their edges and layers as listed above, and every chained
       top flop inside the band
