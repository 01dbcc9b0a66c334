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

Second run, straps at 5.4 um
----------------------------

The routed slice with its M5 strap pairs every 5.4 um (the layout that
the top is built on, commit ``755a089``) was judged whole with
``signoff run signoff/ecmp_slice.toml --record``, which also wrote the
run's figures to ``runs/signoff.csv``. It took 38 minutes on four cores
beside other runs. The verdict is SIGNOFF OPEN: 26 checks passed, and
mutants and ir failed with rows on the pending list.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup slack, func SS
     - +21.7 ps
     - +19.9 ps
   * - Hold slack, func FF
     - +8.8 ps
     - +12.4 ps
   * - Mean clock arrival, SS
     -
     - 264.6 ps, skew 18.2 ps
   * - Drop on VDD, VSS
     - 2.59%, 2.86%
     - 1.10%, 1.06%
   * - Power at the workload, TT
     -
     - 128 mW, 111 mW of it in the macros
   * - Router markers, deck markers judged
     - 0, 0
     - 0, 0
   * - Mutants caught
     - 24 of 30
     - 24 of 30 in this run; 27 of 30 (90%) with the strengthened
       ``test=bist`` (``--only mutants``, commit ``829e9d8``)

The drop fell by more than half with the narrower strap pitch but is still
twice the slice's 0.5%. Its worst points are again the macro clock
buffers in the top rows of the channels between the macros::

   fail drop/VDD: 1.0954 % (at most 0.5), 7.67 mV at macro_clock_buffer_0 (72.414, 77.22)
   fail drop/VSS: 1.0604 % (at most 0.5), 7.42 mV at g_counter[0].u_collar.u_rf.u_macro_6331 (72.279, 77.49)

The flow puts each such buffer at the nearest VDD strap, and for these
buffers that strap runs over the macro beside the channel, where it has no
via to the rows. The nearest strap that feeds the rows is 4.5 um away.
A flow change that only counted straps over rows moved eleven buffers; the
placement and repair that followed changed enough that the route left 606
markers, so the change was taken back.
Away from the buffers, the worst drop is 4.1 mV (0.59%), in the rows
between straps, so meeting 0.5% also needs a denser or wider grid.

The report lines are in ``runs/excerpts/slice_signoff.txt``.

Closure run
-----------

The slice with its new grid (strap pairs every 1.8 um over the north
half, runs/grid_ir.rst), the macro input slew limit, the south pin groups
in anchor order and the ECO stage was judged whole with ``signoff run
signoff/ecmp_slice.toml --record -j 6`` on the layout of commit
``1ce6234``. The run took 46 minutes.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Note
   * - slack
     - pass
     - setup +30.0 ps (SS), hold +9.1 ps (FF), the same in func and mbist;
       shift setup +3,740 ps
   * - ir
     - pass
     - 0.42% (2.9 mV) against 0.5%, fed over 113 VDD and 116 VSS pin
       shapes on M5
   * - grid, routing, drc, lvs
     - pass
     - no router marker; drc has no violation
   * - electrical, corners, parasitics, clocks
     - pass
     - clock skew 23.9 ps, port skew 9.1 ps, mean arrival 254 ps at SS
   * - bench, coverage, mutants, gatesim, rtl, equiv
     - pass
     - lines 99.6%, branches 97.9%, mutants 90% (control 100%)
   * - power
     - pass
     - 128.4 mW, 111.1 mW of it in the macros
   * - everything else
     - pass or not applicable
     - 28 passed; frozen, antenna, rebuilt, levels, faults and record
       not applicable

The verdict is SIGNOFF PASS. The excerpt is in
``runs/excerpts/slice_signoff.txt`` and the figures in ``runs/signoff.csv``.
Cells grew from 44,839 synthesized to 53,292 placed (taps and fill
excluded); the die is 231.12 x 80.19 um (18,534 um2 against the 18,600 um2
goal) at 67.5% utilization.

The same layout was then judged with ``signoff run
signoff/ecmp_slice.toml --release -j 6``, which allows nothing open and
compares the figures with ``runs/signoff.csv``. It said SIGNOFF PASS, 29
checks passed, the record check among them, in 43 minutes. The release
run on a clean checkout of commit ``7c77ee6`` (:doc:`release`) gave the
same verdict and figures in 22 minutes at ``-j 8``
(``runs/excerpts/slice_release.txt``). An earlier release run beside the
top's whole run was ended by the machine running out of memory.
