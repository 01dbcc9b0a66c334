Timing views without the port driver
====================================

Each level's LEF and its Liberty views at the slow, typical and fast
corners are written by ``flow/common/abstract.tcl``, the slice's from its
routed database and the top's from its final one, with the level's own
extraction. The layout stages drive every input with a ``BUFx2`` from the
constraints, and the views are meant to be written without it.

One corner a session
--------------------

``flow/layout.mk`` starts a session of its own for each corner, and each
loads the cell libraries of that corner alone. Each of the six logs of the
current views reads 15 libraries of its corner and none of another, and
each of the top's reads the slice view of the same corner.
The fast view's clock-to-output of ``east_valid`` at its smallest table
point is 263.2 ps, against 326.8 ps in the typical view and 440.4 ps in
the slow one, so no view carries another corner's delays.

No port driver
--------------

The constraints set the driver only where ``TIMING_VIEWS`` is unset or 0,
and the view script sets it to 1 before it reads them. The script now also
writes the session's constraints out before it saves anything and stops
when they still hold a ``set_driving_cell``. ``make views-driver-bad`` runs
it with ``TIMING_VIEWS=0`` and must see it stop, which it does with "the
fast view would be written with 341 port drivers".

To see what the driver would change, the slice's fast view was written
twice more in scratch sessions from the routed slice and its fast
extraction, once with the driver and once without. The timing reports of
the two sessions differ as expected (with the driver the clock port arrives
5.4 ps later, and a ``west_valid`` setup path has 192.1 ps of slack
against 197.6 ps), but the two views do not. Their 3,104 timing tables are
equal to the last digit, and only pin capacitances differ, in the sixth
decimal. With this layout tool the views have therefore never depended
on the driver, and the check keeps it so should the view writer change.

.. list-table::
   :header-rows: 1

   * - Fast view, first table values (ps)
     - With driver
     - Without driver
   * - ``east_valid``, clock to output, rise
     - 263.16, 269.73, 313.66
     - 263.16, 269.73, 313.66
   * - ``west_valid``, setup, rise
     - -58.14, -56.56, -54.97
     - -58.14, -56.56, -54.97
   * - ``west_valid``, hold, rise
     - 97.46, 96.03, 94.60
     - 97.46, 96.03, 94.60
   * - ``west_desc[127]``, hold, fall
     - 102.83, 101.44, 100.04
     - 102.83, 101.44, 100.04
   * - Largest difference over all tables
     - 0
     -

The views of the build, written by the flow, differ from the scratch view
without the driver by 0.01 ps at most, from the rounding of the extraction
that each session reads.

Hold at the slice pins
----------------------

``make level-paths`` (:doc:`flat_timing`) times the worst flat hold paths
again in the top on the fast views. The worst are the west inputs of
``u_slice3``:

.. list-table::
   :header-rows: 1

   * - Path
     - Flat (ps)
     - Top on the views (ps)
   * - ``west3_desc[127]`` to ``west_handle_q[1]``
     - +1.6
     - +9.9
   * - ``west3_desc[115]`` to ``west_length_q[3]``
     - +2.4
     - +10.8
   * - ``west3_desc[157]`` to ``west_handle_q[31]``
     - +5.2
     - +13.5
   * - ``west3_desc[21]`` to ``west_key_q[21]``
     - +5.8
     - +14.2

The views read every one of these 8.3 to 8.4 ps better. The whole
difference lies in the point from which the input delays count, which is
the mean arrival of the registers. Flat it is 340.4 ps, taken over all
registers with the slices', and in the top alone it is 348.7 ps, taken over
the top's own. From the port on the two agree. The path reaches
``rebuffer16635`` 16.8 ps after the port flat and 16.9 ps on the views,
and the view's hold constraint of 107.4 ps at a clock slew of 35.0 ps
equals the slice's own clock path to the register (170.1 ps) less its
data path from the pin (67.6 ps) plus the register's hold time (4.9 ps).
The views therefore hide no hold miss at the slice pins, and the 8.3 ps
belong to the port budgets, which the top and flat timing count from
different registers.
