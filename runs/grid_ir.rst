Power grids of the two levels
=============================

The slice and the top share the 3% static drop as 0.5% and 2.5%. The
whole sign-off runs of the first routed layouts read 1.10% in the slice
(VDD, 1.06% on VSS) and 7.56% at the top. Both grids were changed
together, because the slice's M5 straps are also its supply pins, where
the top's via stacks land.

Top: where the drop was
-----------------------

The sign-off solver takes each slice's power (128 mW, 183 mA) at one point
of every pin shape, the point nearest the slice's centre, so all of a
slice's current enters its 43 VDD straps on one row. The run's
``ir/VDD.current.csv`` gives the current of every segment. Along the worst
slice (``u_slice1``), each strap carried about 4.2 mA into that row, from
the two M8 straps 4.9 and 5.1 um above and below it. The drop at the row
splits as follows, with the kit's sheet and cut resistances that the run
uses (M5 0.463 ohm a square, V5 11.8 ohm and V6, V7 8.2 ohm a cut).

.. list-table::
   :header-rows: 1

   * - Segment
     - Current
     - Drop
   * - M9 and M8 mesh, V8 arrays
     - whole slice
     - about 1 mV
   * - M5-to-M8 stack, five cuts a level
     - 2.0 mA
     - about 11 mV
   * - slice M5 pin shape, 0.12 um wide, 5.1 um to the stack
     - 2.1 mA
     - 40.9 mV
   * - total at the row (sign-off)
     -
     - 52.9 mV, 7.56%

The band's own cells lost at most 6.9 mV in the same run. The thin pin
shape between two M8 straps 10 um apart held three quarters of the drop,
and the stacks most of the rest. The cure is more pin shapes, each with a
stack close to every point of it: M8 every 5.4 um over the slices and
slice strap pairs every 1.8 um over its north half.

Slice: where the drop was
-------------------------

The worst cells were the clock buffers of the register files in the top
rows of the channels between the macros, and two leaf clock buffers in the
core rows. With strap pairs every 5.4 um, a rail fed these cells from a
stack up to 3.4 um away, and each M2-to-M5 stack has a single row of
cuts at each level (46 ohm). A copy of the routed slice was given new grids, with the cells
and their powers from the sign-off run held, and the drop was read by the
same solver:

.. list-table::
   :header-rows: 1

   * - Strap pairs
     - VDD
     - VSS
     - Worst below 11 um
   * - every 5.4 um
     - 1.10%
     - 1.06%
     - 0.26%
   * - every 4.32 um
     - 0.72%
     - 0.68%
     - 0.23%
   * - every 2.7 um
     - 0.58%
     - 0.54%
     - 0.16%
   * - every 2.7 um, 0.216 um wide
     - 0.54%
     - 0.46%
     -
   * - every 2.16 um
     - 0.39%
     - 0.37%
     - 0.15%
   * - every 1.8 um
     - 0.38%
     - 0.33%
     - 0.12%

Wider straps help little, since the drop sits in the rails and stacks.
Denser straps cost M5 tracks, and the slice is dense: global placement
sees 86% of its free rows taken. The routes decided where the inner
pairs may run:

.. list-table::
   :header-rows: 1

   * - Grid
     - Router markers
     - Where
   * - pairs every 2.16 um, whole height
     - 898
     - south pins, 80 to 200 um
   * - every 4.32 um, inner pairs from 10.8 um
     - 726
     - south pins, 80 to 180 um
   * - every 5.4 um, two inner pairs from 21.6 um
     - 0
     -
   * - the same with the macro input slew limit
     - 799
     - south half, 80 to 140 um
   * - the same with the south pin groups in anchor order
     - 679
     - a column at 125 to 131 um, up to 50 um
   * - every 5.4 um, two inner pairs from 43.2 um (taken)
     - 0
     -
   * - every 5.4 um, two inner pairs from 54 um
     - 38
     -

Lowering the placement density or making global placement
routability-driven changed nothing, since the placer raises any target
under the 86% that the cells need. The grid that was taken keeps the old
pairs every 5.4 um over the whole height, so the south pins stand as
before, and adds two inner pairs in every 5.4 um over the north half,
where the macros, the channels and the worst clock buffers are. The south
half reads at most 0.35% with pairs every 5.4 um in the regridded copy.
The last two rows show how little margin the router has: the flow is
deterministic, but a change anywhere in the slice may need this step
again.

The grid script cut the inner pieces but left the lower parts of their
stacks (M3 and M4 pads and vias) under them, which sign-off's grid check
found cut off, 1,000 shapes a net, and 27 inner pieces over the macros'
halos met no via at all. Taking these out in the grid script changed the
placement, and the router left 142 markers (87 with the inner pairs from
48.6 um); calling the router twice more went to 66 and then 92. So the
grid script keeps its cut as it routed, and the route stage takes the
stacks under each cut piece and the pieces without a via out once the
routes are in, and checks that both supplies are in one piece.


Top: the new interface
----------------------

With the slice's new pins, the top grid was built again from the
floorplan and the drop read by the same solver, with each slice drawing
128 mW at its instance and no band cells:

.. list-table::
   :header-rows: 1

   * - Slice pins
     - M8 pitch
     - VDD
     - VSS
   * - every 5.4 um (sign-off run)
     - 10 um
     - 7.56%
     - 7.56%
   * - every 2.7 um
     - 10 um
     - 3.85%
     -
   * - every 2.7 um
     - 5.4 um
     - 2.37%
     - 2.22%
   * - every 2.7 um, 0.168 um wide, two cut columns
     - 5.4 um
     - 1.59%
     -
   * - every 2.16 um
     - 5.4 um
     - 1.90%
     - 1.78%
   * - every 5.4 um, inner pairs every 1.8 um from 21.6 um
     - 5.4 um
     - 1.59%
     - 1.46%
   * - every 5.4 um, inner pairs every 1.8 um from 43.2 um (taken)
     - 5.4 um
     - 1.58%
     - 1.45%

M9 at 2.0 um every 6 um changed the figure by 0.04%, so M9 stays. Wider
slice straps would allow two columns of cuts, but 0.168 um is not a width
that the kit allows on M5 (0.12 um, then 0.216 um), and the slice's own
drop does not need them.

Sign-off figures
----------------

The tables above come from scratch runs of the solver on copies of the
grids, not from sign-off. The whole sign-off runs of the closure layouts
(commit ``1ce6234``) read 0.42% (2.9 mV) in the slice and 1.79% (12.6 mV)
at the top, 2.21% together against the 3% per rail. The top's figure is
higher than the scratch estimate because the route stage drops the 27
inner pieces that meet no via, and sign-off then takes the slice's
current on fewer pin shapes. ``make ir-top``, the grid-only check with
bumps, was not run again on these grids.
