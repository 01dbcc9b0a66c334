First sign-off of the routed slice
==================================

The slice of :doc:`slice_route` was taken through fill and GDS and judged
whole with ``signoff run signoff/ecmp_slice.toml``. That layout still had
its M5 strap pairs every 10.8 um. The run took about 50 minutes with four
cores. An earlier run of ``--only slack,electrical`` on the layout before
it had failed one item: ``bist_valid`` met logic with no buffer, because
setup repair at placement had removed the buffer that stood at the port
before the ports were buffered. Placement now buffers such inputs after
its repair, and the whole run found every port buffered.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Note
   * - slack
     - pass
     - setup +21.7 ps (func, SS), hold +8.8 ps (FF)
   * - electrical, corners, parasitics
     - pass
     -
   * - routing, drc, lvs
     - pass
     - no router marker, the macros are black boxes
   * - placement, grid, macros, power
     - pass
     -
   * - equiv, rtl, gatesim, crossings, bench, coverage
     - pass
     -
   * - ir
     - fail
     - 2.59% on VDD and 2.86% on VSS, against 0.5%
   * - structure
     - fail
     - ``scan_mode``, ``west_desc[158]`` and ``west_desc[159]`` are read
       by nothing
   * - mutants
     - open
     - 24 of 30 caught, on the pending list

The drop is worst in the top row of the channel between the bin map
macros, at the macro clock buffer of ``g_map[0]`` (18.2 mV at
(37.4, 78.8) um). Along that rail the drop falls from 18 mV at the buffer
to 2 mV at the strap 7.7 um away, so one cell that drives 50 fF of macro
clock pins every cycle is enough. Elsewhere the drop is 2 to 5 mV, which
is also over the slice's 3.5 mV, because a rail carries current up to
10.8 um.

The straps are back at 5.4 um, and each macro clock buffer now stands next
to a VDD strap. This layout routed clean, but the whole sign-off has not
been run on it, so the drop is not measured yet. By the rail resistance
above, a point load at most 2.7 um from a strap should drop about a third
of what it did, and the spread load about a quarter, which may still
leave the buffers over 0.5%.

The unread inputs come from the RTL and are not a layout matter. They are
either used in the RTL or listed under ``[[allow]]`` in the sign-off
configuration.
