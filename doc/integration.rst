Integration notes
=================

The block is placed twice on the router die, once for each half. Each
instance is one ``ecmp_top``, which holds its six slices. These notes give
what the chip must provide and what software must do. Ports, registers and
cycle numbers are in :doc:`interface`, sizes in :doc:`floorplan`.

Pins and neighbours
-------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Neighbour
   * - west
     - ``westN_valid``, ``westN_desc`` on M4, each beside its slice;
       ``core_clk`` and ``core_rst_n`` at the band
     - the six parser pipes and the clock source
   * - east
     - ``eastN_valid``, ``eastN_result`` on M4, each beside its slice
     - the traffic manager
   * - south
     - ``fabric_clk``, ``fabric_rst_n``, ``ahb_*`` on M7 in the middle;
       ``scan_*``, ``mbist_*`` on M7, each chain's pins under its slice
       stripe and the mode pins east of ``ahb_*``
     - the AHB-Lite fabric and the test controller

The west inputs must arrive within 364 ps of the core clock edge and the
east outputs are valid 400 ps after it (727 ps less the 327 ps that the
traffic manager is given). AHB-Lite signals have 1.1 ns each way on the
2.0 ns fabric clock. Every input is timed with a ``BUFx2`` driver and every
output with a 4 fF load. Signals use M1 to M7 inside the block. M8 and M9
carry the supply mesh, M9 every 10 um and M8 every 5.4 um. The M9 straps
are the supply pins, which the chip's bumps must feed from above. The LEF
also gives the M8 straps and the band's M1 and M2 rails as pin shapes,
which the chip need not reach. Sign-off takes
every M9 strap as fed; the top's own share of the static drop is 2.5%.

Clocks and resets
-----------------

``core_clk`` (1.375 GHz) and ``fabric_clk`` (500 MHz) are asynchronous to
each other, and each reset must be deasserted synchronously to its own
clock by the chip. Either reset may be asserted alone, for any length. A
core reset clears every counter, list and register and rewrites the group
table with invalid entries over 256 cycles, during which descriptors are
dropped and AHB-Lite transfers end with ERROR. STATUS.ready shows when the
core is ready. A fabric reset leaves the core forwarding.

In scan shift both clocks run at 10 ns. Memory BIST runs on ``core_clk`` at
speed.

Bring-up
--------

After a core reset, or after memory BIST, software must:

1. Wait for STATUS.ready.
2. Write the eight link sets (LINKSET), the thresholds (OVER, UNDER), the
   average weight (EWMA), the tick (TICK_DIV), the interval (INTERVAL) and
   the flowlet gap (GAP).
3. Write every group that is used (GROUP). An entry with count 0 or with
   base + count over 2,048 is refused with ERROR. Groups whose bin ranges
   overlap must share a link set.
4. Write the bin map (MAP) for every bin of every used group. The map is
   not cleared by a reset, but BIST overwrites it.
5. Set CTRL.timer_en, then CTRL.move_en.

A MAP write whose transfer ends with ERROR because of a core reset may
still have reached the bin maps, so software must write that entry again.

Test
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - ``mbist_en``
   * - functional
     - 0
     - 0
     - 0
   * - memory BIST
     - 0
     - 0
     - 1
   * - scan shift
     - 1
     - 1
     - 0

The block has 54 scan chains: ``scan_in[8s+i]`` to ``scan_out[8s+i]`` are
chain i of slice s (about 1,590 flops each at K = 72), chains 48 to 52 are
the top's core chains (1,486 flops each) and chain 53 is its fabric chain
(177 flops). The scan flops have only an inverted output, so a chain of
odd length inverts its data.

Memory BIST is started by writing MBIST_CTRL.start with ``mbist_en`` high.
It takes about 2,600 core cycles, after which ``mbist_done`` rises and
``mbist_fail`` and MBIST_FAIL0 to 2 give the result for each of the 66
macros. The two pins may reach the test controller one core cycle late,
so it must read ``mbist_fail`` only while it sees ``mbist_done`` high.

Views
-----

``make handoff`` builds the views in ``build/handoff`` from the final
layouts and lists each file's sha256 in ``MANIFEST``:

.. list-table::
   :header-rows: 1

   * - File
     - Made by
     - Note
   * - ``ecmp_top.gds``
     - the top's final stage, with the slice's GDS merged six times
     - the macros are drawn as their LEF draws them, since the kit has no
       layout for them
   * - ``ecmp_top.lef``, ``ecmp_slice.lef``
     - the timing view stage of each level
     - supply pins on M9 (top) and M5 (slice)
   * - ``ecmp_top_CORNER.lib``, ``ecmp_slice_CORNER.lib``
     - the timing view stage, slow, typical and fast, each corner in a
       session of its own and from the constraints without the port driver
     - figures through a macro rest on its typical-only view and are
       estimates
   * - ``ecmp_top.v``, ``ecmp_slice.v``
     - the final database of each level
     - the slice is instantiated six times in the top's netlist
   * - ``ecmp_top.spef``, ``ecmp_slice.spef``
     - the extraction of the timing view stage
     - the kit's extraction rules are the same at every corner, so one
       file serves all three
   * - ``ecmp_top.sdc``, ``ecmp_slice.sdc``
     - the constraints of each level
     - ``SIGNOFF_MODE`` (func, mbist, shift) chooses the mode; unset, the
       file gives all modes at once, as the layout used them

The slice's views come from its ECO stage, which is the routed slice
before fill, and the top was placed and routed on them. The top's views
come from its final stage. Flat timing of both levels with their
parasitics is ``make flat-timing`` (runs/flat_timing.rst).

Slice budgets
-------------

Each slice port is constrained in the slice's own SDC with an external
delay on ``core_clk`` (727 ps in func mode), so the slice has the rest of
the cycle inside. The west and east port registers stand at their pins, so
``west_*`` and ``east_*`` keep only what these registers and their pin
buffers need inside the slice (262 ps and 182 ps, uncertainty included)
and leave the rest to the channel and the top (doc/specification.rst).
The test pins pass straight to a top pin and get the top's budget at that
pin and 40 ps for the port buffers and channel wire in the top. The west
inputs take a minimum delay of 10 ps, which the top's port buffer and
channel wire cover, and the top checks hold at those pins on the slice's
views. Every other port is
registered on both sides of the boundary, and the top has 436 ps of the
cycle for the path from its own register to a slice input, or from a
slice output to its own register.

``make pin-budgets`` measures the worst setup slack at the slow corner and
the worst hold slack at the fast corner of every pin group in func mode,
with each level's final layout and the extraction that ``make
flat-timing`` writes into ``build/flat/inputs``. It reports three views:

* slice alone: the slice's final DEF, from its ports, in the timer that
  the slice's sign-off uses, with the extraction read before and after the
  constraints as sign-off reads them, so that the port delays count from
  the registers' mean clock arrival with the wires,
* top: the top's final database on the slices' slow and fast timing views,
  across the slice pins of all six instances,
* flat: both final netlists with their extraction, across the same pins.

The figures below come from ``make pin-budgets`` on the layouts of
release 1.3 (the build of commit ``2a5d638``) and are copied from
``build/pin_budgets/table.txt``. The run takes about five minutes at two
threads, four of them in the two sessions of the slice alone. Every
figure of the top column rests on the slices' timing views and is an
estimate. No worst path of the slice or flat columns passes through a
macro, so none of them rests on the macros' typical-only views.

.. list-table:: Slice pin groups in func mode (ps)
   :header-rows: 1
   :widths: 10 8 10 10 9 11 9 9 11 9

   * - Group
     - Direction
     - Outside the slice
     - Inside the slice
     - Setup, slice alone
     - Setup, top (estimate)
     - Setup, flat
     - Hold, slice alone
     - Hold, top (estimate)
     - Hold, flat
   * - ``west_*``
     - in
     - 465
     - 262
     - +19.5
     - +27.2
     - +28.4
     - +19.2
     - +13.6
     - +10.9
   * - ``east_*``
     - out
     - 545
     - 182
     - +47.1
     - +91.6
     - +92.0
     - +36.7
     - +15.3
     - +17.1
   * - ``cfg_*``
     - in
     - 436
     - 291
     - +41.3
     - +121.8
     - +121.7
     - +22.2
     - +98.6
     - +98.7
   * - ``tbl_*``
     - in
     - 436
     - 291
     - +41.0
     - +98.1
     - +98.0
     - +12.6
     - +63.3
     - +63.4
   * - ``tbl_*``
     - out
     - 436
     - 291
     - +65.9
     - +196.5
     - +196.6
     - +50.1
     - +32.1
     - +32.2
   * - ``ivl_*``
     - in
     - 436
     - 291
     - +42.5
     - +141.5
     - +141.5
     - +20.2
     - +95.6
     - +95.7
   * - ``link_*``
     - in
     - 436
     - 291
     - +39.1
     - +110.6
     - +110.6
     - +12.0
     - +93.7
     - +93.8
   * - ``link_*``
     - out
     - 436
     - 291
     - +57.4
     - +71.7
     - +72.1
     - +65.0
     - +47.1
     - +47.4
   * - ``list_*``
     - in
     - 436
     - 291
     - +49.8
     - +185.9
     - +185.8
     - +21.7
     - +77.2
     - +77.3
   * - ``list_*``
     - out
     - 436
     - 291
     - +71.3
     - +134.2
     - +134.7
     - +57.1
     - +54.2
     - +54.4
   * - ``move_*``
     - in
     - 436
     - 291
     - +39.2
     - +118.2
     - +118.1
     - +22.1
     - +90.0
     - +90.1
   * - ``move_*``
     - out
     - 436
     - 291
     - +94.8
     - +157.3
     - +157.4
     - +45.4
     - +35.1
     - +35.1
   * - ``bist_*``
     - in
     - 436, ``bist_mode`` 476 (436 + 40)
     - 291, ``bist_mode`` 251
     - +47.5
     - +105.0
     - +104.9
     - +14.7
     - +108.7
     - +108.8
   * - ``bist_*``
     - out
     - 436
     - 291
     - +78.8
     - +128.8
     - +129.0
     - +56.1
     - +47.3
     - +47.5
   * - ``scan_*``
     - in
     - 476 (436 + 40)
     - 251
     - +8,721.5
     - +8,049.9
     - +8,051.0
     - +15.2
     - +34.5
     - +31.8
   * - ``scan_*``
     - out
     - 476 (436 + 40)
     - 251
     - +8,717.3
     - +7,738.5
     - +7,738.9
     - +52.1
     - +60.7
     - +68.8
   * - ``core_clk``
     - in
     - clock
     - clock
     - no data path
     - no data path
     - no data path
     - no data path
     - no data path
     - no data path
   * - ``core_rst_n``
     - in
     - 436
     - 291
     - +62.8
     - +239.7
     - +239.6
     - +33.8
     - +101.4
     - +101.5

The slice column counts only the part inside the slice, against the
budget inside it. The top and flat columns count the whole path from a
register of one level to a register of the other, against the whole
cycle, and for ``west_*`` and ``east_*`` from or to the top pin. A pin
group whose inside part uses more than its budget would show negative
slack in the slice column even where the top has time to spare.

In func mode ``scan_en``, ``scan_mode`` and ``bist_mode`` are held by
case analysis and have no timed path at any level. The scan inputs still
reach the scan data pins of the first flops, whose setup and hold checks
do not depend on ``scan_en``, and the scan outputs are driven by the last
flops. Both are timed with the multicycle of 13 cycles, which gives the
large setup figures. The worst slack of the group is therefore that of
``scan_in`` and ``scan_out``.

Every group meets setup and hold flat and on the views. The west inputs
have the smallest setup margin in the slice alone (+19.5 ps) and the
smallest hold margin flat, +10.9 ps at ``u_slice5/west_desc[20]``, which
the top reads at +13.6 ps on the views. The slices' registers now arrive
within 3.8 ps of the top's at both corners (runs/flat_timing.rst, section
"Release 1.3"), so setup of every group reads the same flat and on the
views to 1.2 ps (the west inputs +27.2 against +28.4 ps, against +11.5
and +2.6 ps in release 1.2), except for the scan pins. Hold at the fast
corner reads the west inputs 2.7 ps higher on the views than flat, and
the east outputs 1.8 ps lower: flat timing takes a slice's register as the
reference of the port budgets, which arrives a little earlier than the
top's own reference at the fast corner.

The top and flat columns are timed by the layout tool. The east paths
there end at the top's east pins, whose output delays count from a
reference register as the slice's do (below), so these figures are read
the layout tool's way and were not compared with the top's sign-off.

Slice alone and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

The port delays of both levels name a reference register, whose clock
arrival lies nearest the mean (``at_mean_arrival``). The two timers read
this reference differently at an output. Sign-off's timer takes the
reference's arrival on the data's own side, late for setup and early for
hold, without pessimism credit. The layout tool times it as a capture
clock, early for setup and late for hold, with credit for the part of the
tree that it shares with the launching register. On one extraction of
these layouts, the layout tool reads every output group of the slice 28
to 34 ps lower than sign-off's timer at the slow corner and 14 to 20 ps
lower at the fast one, and the inputs the same to 1 ps. The slice alone
ran in the layout tool up to release 1.1, which gave the -7.0 and -1.2 ps
of the ``link_*`` and ``list_*`` outputs there while sign-off met them
(+23.1 and +37.1 ps on these layouts). It now runs in sign-off's timer.
The budgets and the constraints are unchanged.

.. list-table:: The worst ``link_*`` output, ``link_bytes[17]``, at the slow corner (ps)
   :header-rows: 1

   * - Line of the path
     - Layout tool, release 1.1 script
     - Sign-off's timer, this script
     - Sign-off
   * - reference register
     - ``u_heavy_list.shadow[51][20]``
     - ``u_heavy_list.shadow[50][3]``
     - ``u_heavy_list.weight_delay[1][19]``
   * - its clock arrival as read
     - 219.0 (early)
     - 262.8 (late)
     - 263.3 (late)
   * - pessimism credit
     - 9.7
     - 0
     - 0
   * - data required time
     - 497.7
     - 531.8
     - 532.3
   * - data arrival time
     - 474.6
     - 474.4
     - 468.2
   * - slack
     - +23.1
     - +57.4
     - +64.1

The rest of the difference lies in the extraction. The slice alone reads
the layout tool's extraction, as the top and flat views do, while sign-off
extracts the layout afresh. On ``link_bytes[17]`` the wire from
``rebuffer578`` to the port buffer ``output6351`` carries 18.9 fF in the
first and 17.4 fF in the second, so the inverter takes 43.3 against
40.4 ps, the buffer takes 104.0 against 100.4 ps behind the slower edge,
and the data arrive 6.2 ps later. The required times agree to 0.5 ps.
Read with the extraction of the sign-off run in its place, the slice alone
gives sign-off's figure of every group at both corners to 0.1 ps.

The sign-off figures below come from ``signoff run signoff/ecmp_slice.toml
--only slack`` on the same layouts, as the worst path from or to the ports
of each group. Sign-off's figure is the one that counts.

.. list-table:: Slice alone and the slice's sign-off in func mode (ps)
   :header-rows: 1

   * - Group
     - Direction
     - Setup, slice alone
     - Setup, sign-off
     - Hold, slice alone
     - Hold, sign-off
   * - ``west_*``
     - in
     - +19.5
     - +20.0
     - +19.2
     - +18.6
   * - ``east_*``
     - out
     - +47.1
     - +47.0
     - +36.7
     - +36.8
   * - ``cfg_*``
     - in
     - +41.3
     - +41.3
     - +22.2
     - +21.8
   * - ``tbl_*``
     - in
     - +41.0
     - +41.7
     - +12.6
     - +13.3
   * - ``tbl_*``
     - out
     - +65.9
     - +70.2
     - +50.1
     - +49.4
   * - ``ivl_*``
     - in
     - +42.5
     - +42.8
     - +20.2
     - +19.6
   * - ``link_*``
     - in
     - +39.1
     - +39.7
     - +12.0
     - +11.9
   * - ``link_*``
     - out
     - +57.4
     - +64.1
     - +65.0
     - +61.4
   * - ``list_*``
     - in
     - +49.8
     - +50.6
     - +21.7
     - +21.2
   * - ``list_*``
     - out
     - +71.3
     - +75.7
     - +57.1
     - +56.1
   * - ``move_*``
     - in
     - +39.2
     - +40.0
     - +22.1
     - +22.1
   * - ``move_*``
     - out
     - +94.8
     - +98.0
     - +45.4
     - +44.5
   * - ``bist_*``
     - in
     - +47.5
     - +44.7
     - +14.7
     - +14.0
   * - ``bist_*``
     - out
     - +78.8
     - +85.9
     - +56.1
     - +56.1
   * - ``scan_*``
     - in
     - +8,721.5
     - +8,722.0
     - +15.2
     - +14.0
   * - ``scan_*``
     - out
     - +8,717.3
     - +8,736.2
     - +52.1
     - +51.3
   * - ``core_rst_n``
     - in
     - +62.8
     - +65.4
     - +33.8
     - +32.6

The inputs agree to 1 ps but for ``bist_*`` and ``core_rst_n`` at setup
(2.8 and 2.6 ps) and ``scan_*`` and ``core_rst_n`` at hold (1.2 ps). In
the slice alone the outputs read up to 7.1 ps lower at setup (``bist_*``),
18.9 ps lower on the scan outputs, and up to 3.6 ps higher at hold
(``link_*``). All of it comes from the extraction, since the run on
sign-off's extraction leaves none of it.

The worst pin of every figure is listed under the table in
``build/pin_budgets/table.txt``. A group that matches no pin in a view, or
a slice port that belongs to no group, stops the run, and ``make
pin-budgets-bad`` shows it with a group named ``lnk_*``.
