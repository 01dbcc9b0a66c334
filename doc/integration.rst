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
the cycle inside. Ports that pass straight to a top pin (``west_*``,
``east_*`` and the test pins) get the top's budget at that pin and 40 ps
for the port buffers and channel wire in the top. Every other port is
registered on both sides of the boundary, and the top has 436 ps of the
cycle for the path from its own register to a slice input, or from a
slice output to its own register.

``make pin-budgets`` measures the worst setup slack at the slow corner and
the worst hold slack at the fast corner of every pin group in func mode,
with each level's final database and the extraction that ``make
flat-timing`` writes into ``build/flat/inputs``. It reports three views:

* slice alone: the slice's final database, from its ports, with the
  constraints read again after the extraction so that the port delays
  count from the registers' mean clock arrival with the wires,
* top: the top's final database on the slices' slow and fast timing views,
  across the slice pins of all six instances,
* flat: both final netlists with their extraction, across the same pins.

The figures below come from ``make pin-budgets`` on the layouts of commit
``1ce6234`` and are copied from ``build/pin_budgets/table.txt``. The run
takes under a minute at two threads. Every figure of the top column rests
on the slices' timing views and is an estimate. No worst path of the slice
or flat columns passes through a macro, so none of them rests on the
macros' typical-only views.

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
     - 404 (364 + 40)
     - 323
     - +55.3
     - +11.4
     - +31.9
     - +14.0
     - +18.7
     - +15.3
   * - ``east_*``
     - out
     - 367 (327 + 40)
     - 360
     - +14.5
     - +7.3
     - -18.2
     - +44.3
     - +54.6
     - +50.1
   * - ``cfg_*``
     - in
     - 436
     - 291
     - +61.3
     - +134.0
     - +133.9
     - +17.9
     - +86.8
     - +86.9
   * - ``tbl_*``
     - in
     - 436
     - 291
     - +34.3
     - +121.4
     - +121.4
     - +17.2
     - +56.1
     - +56.3
   * - ``tbl_*``
     - out
     - 436
     - 291
     - +48.0
     - +224.7
     - +225.2
     - +29.4
     - +47.9
     - +48.0
   * - ``ivl_*``
     - in
     - 436
     - 291
     - +59.4
     - +136.8
     - +136.8
     - +15.8
     - +88.0
     - +88.1
   * - ``link_*``
     - in
     - 436
     - 291
     - +29.3
     - +90.0
     - +89.9
     - +15.1
     - +93.1
     - +93.2
   * - ``link_*``
     - out
     - 436
     - 291
     - +25.6
     - +114.8
     - +115.3
     - +53.0
     - +50.2
     - +50.2
   * - ``list_*``
     - in
     - 436
     - 291
     - +41.9
     - +166.3
     - +166.2
     - +28.6
     - +81.5
     - +81.6
   * - ``list_*``
     - out
     - 436
     - 291
     - +43.6
     - +181.7
     - +182.2
     - +40.9
     - +39.3
     - +39.3
   * - ``move_*``
     - in
     - 436
     - 291
     - +44.4
     - +133.2
     - +133.1
     - +16.0
     - +72.2
     - +72.3
   * - ``move_*``
     - out
     - 436
     - 291
     - +63.9
     - +198.5
     - +199.1
     - +28.7
     - +53.3
     - +53.4
   * - ``bist_*``
     - in
     - 436, ``bist_mode`` 476 (436 + 40)
     - 291, ``bist_mode`` 251
     - +35.9
     - +102.0
     - +101.9
     - +14.7
     - +105.0
     - +103.6
   * - ``bist_*``
     - out
     - 436
     - 291
     - +36.6
     - +131.5
     - +131.4
     - +33.8
     - +46.2
     - +46.2
   * - ``scan_*``
     - in
     - 476 (436 + 40)
     - 251
     - +8,684.8
     - +7,986.6
     - +8,007.1
     - +13.3
     - +36.7
     - +33.3
   * - ``scan_*``
     - out
     - 476 (436 + 40)
     - 251
     - +8,699.0
     - +8,122.0
     - +8,092.3
     - +30.9
     - +65.8
     - +70.0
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
     - +75.1
     - +141.0
     - +140.9
     - +24.0
     - +125.0
     - +125.2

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

Only the east outputs miss, flat, by 18.2 ps at
``u_slice1/east_result[19]``, which stands on the pending list as
``flat:timing:setup`` (runs/flat_timing.rst). The same pin is the worst
of the group in the slice alone, where it leaves 14.5 ps of its 360 ps,
and on the views it reads +7.3 ps at ``u_slice3``. The views count the
top's port delays from the mean clock arrival of the top's own registers,
while flat timing takes the mean over the registers of both levels, which
is about 25 ps earlier at the slow corner, so the views read these pins
better than flat. The west inputs have the smallest hold margin at every
level, 14.0 ps in the slice alone and 15.3 ps flat.

The worst pin of every figure is listed under the table in
``build/pin_budgets/table.txt``. A group that matches no pin in a view, or
a slice port that belongs to no group, stops the run, and ``make
pin-budgets-bad`` shows it with a group named ``lnk_*``.
