Slice routing at K = 72
=======================

The slice was taken from placement through clock tree, hold repair at the
slow and fast corners, global and detailed routing with ``make
route-slice THREADS=8``. On the floorplan of :doc:`trial_placement` the
global route overflowed no gcell edge, but 16% of the die asked for more
tracks than detailed routing can fill, up to 134% at the west end of the
macro row. The router gave up after four rounds with 3,743 markers, all
on M2 to M4, the worst 71 of them in a box of 1.5 by 1.7 um at the
south-east corner of ``g_counter[2]``. The router's messages are kept in
``tools/logs/layout.txt``.

Cause
-----

The markers sat in three kinds of place, and the largest share was not
where the density was highest.

* The row between the macro tops and the north edge of the die (0.27 um)
  is free of obstructions on M2 to M4. The router used its few tracks as
  a west to east path across the whole macro row and could not leave it
  at the channels. Markers stood along the north edge and at the corners
  where the channels meet the row below the macros.
* Where a vertical track ran within a few nanometres of the outer end of
  the pins of a register file, the router put its vias half outside the
  pin. More than a hundred markers stood along the pin edge of one macro
  (``g_counter[3]`` in one floorplan, ``g_counter[1]`` in the next), and
  none on the other edges.
* Site snapping left a sliver of 10 nm between the backs of two macros,
  where their obstructions break the spacing rule. The router reports it
  over the whole height of the macros.

The rest were spread below the counter macros, at the mouths of the
channels, at the M2 to M5 via stacks of the straps and at the south pins
that stood under a strap.

Fix
---

The floorplan now blocks M2 to M4 over each macro up to the north edge
of the die, steps a macro by one site towards its channel where a
vertical track runs within 12 nm of the outer end of its pins, and lets
the backs of neighbouring macros abut exactly. Before these causes were
found, the floorplan had been given more room at the macro row, and
these changes stay in:

.. list-table::
   :header-rows: 1

   * - Setting
     - Before
     - Now
   * - Keep-out below the macros
     - 1.08 um
     - 4.32 um
   * - Channel between register files
     - 10.8 um
     - 18.36 um
   * - Keep-out at the pin edges
     - 2.0 um
     - 3.0 um
   * - Rows below the macro row filled to 45% in global placement
     - none
     - 8.64 um
   * - South pins clear of the strap pairs
     - no
     - 0.192 um on each side

The M5 strap pairs were also spread from 5.4 to 10.8 um for the runs in
the table below. The sign-off run of :doc:`slice_signoff` then found a
static drop of 2.6%, and the pitch went back to 5.4 um. The slice routed
clean at both pitches.

The starting utilization stays at 62%. With the three causes above left
in place, a starting utilization of 55%, 58% and 50% still left 904,
1,032 and 374 markers, so density was not what stopped the route.

Results
-------

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Start
     - Markers after detailed route
   * - trial placement
     - 62%
     - 3,743
   * - deeper keep-out below the macros
     - 62%
     - 2,542
   * - channels of 16.2 um
     - 62%
     - 2,080
   * - rows below the macro row at 45%
     - 62%
     - 1,443
   * - straps every 10.8 um
     - 62%
     - 810
   * - pin keep-out 3 um, channels 18.36 um, pins clear of straps
     - 62%
     - 983
   * - the same at 50%
     - 50%
     - 374
   * - vias off the pin ends
     - 50%
     - 276
   * - blocked north row
     - 50%
     - 6
   * - abutting backs
     - 50%
     - 0
   * - all of the above
     - 62%
     - 0
   * - straps back at 5.4 um, repair on extracted routes
     - 62%
     - 0

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless noted)
     - Before
     - After
   * - Die
     - 226.6 x 78.0 um
     - 231.1 x 80.2 um
   * - Clock tree
     - 
     - 543 buffers, latency 274 to 285 ps, skew 11 ps, slew 54 ps
   * - Hold buffers
     - 
     - 3,430
   * - WNS on global routes, before repair
     - -513 ps
     - -61.2 ps
   * - WNS on extracted routes, before and after repair
     - not reached
     - -72.0 ps, +4.7 ps
   * - Hold WNS on extracted routes, both corners
     - not reached
     - +12.7 ps
   * - Utilization after routing
     - 71.1%
     - 68.3%
   * - Router markers
     - 3,743
     - 0
   * - Signal wire
     - 
     - 454,876 um

Each row of the table of markers is one run of the whole flow from the
floorplan. The changes were not taken out again one at a time, so the
share of each is not known, and the keep-outs, channels and strap pitch
may be wider than routing needs. A time limit for the router changed
nothing, because it stops once the markers that are left stand at
obstructions, pins or supply wires.

The reports of the routed slice (``build/ecmp_slice/route/summary.rpt``)::

   global routes: wns -61.2 ps, hold 5.5 ps
   extracted routes before repair: wns -72.0 ps, hold 9.8 ps
   wns 4.7 ps, tns 0.0 ps
   hold wns 12.7 ps, tns 0.0 ps
   router markers 0
   signal wire 454876 um

The worst path on the extracted routes before repair ran from
``move_arm_q`` to ``u_move_watch.commit_pending`` through two nets of
23 and 26 fF with slews up to 196 ps, which the estimates on global
routes had not seen. The figures after repair are those of the flow's own
extraction at four threads. Sign-off has not timed this layout.
