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
with each level's final database and the extraction that ``make
flat-timing`` writes into ``build/flat/inputs``. It reports three views:

* slice alone: the slice's final database, from its ports, with the
  constraints read again after the extraction so that the port delays
  count from the registers' mean clock arrival with the wires,
* top: the top's final database on the slices' slow and fast timing views,
  across the slice pins of all six instances,
* flat: both final netlists with their extraction, across the same pins.

The figures below come from ``make pin-budgets`` on the layouts of commit
``b357c1d`` and are copied from ``build/pin_budgets/table.txt``. The run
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
     - 465
     - 262
     - +15.6
     - +14.5
     - +14.1
     - +14.6
     - +14.8
     - +7.0
   * - ``east_*``
     - out
     - 545
     - 182
     - +6.7
     - +59.4
     - +59.8
     - +17.4
     - +14.7
     - +26.9
   * - ``cfg_*``
     - in
     - 436
     - 291
     - +28.4
     - +126.7
     - +126.6
     - +24.1
     - +89.5
     - +89.6
   * - ``tbl_*``
     - in
     - 436
     - 291
     - +37.6
     - +129.1
     - +129.0
     - +11.0
     - +65.0
     - +65.2
   * - ``tbl_*``
     - out
     - 436
     - 291
     - +31.4
     - +157.3
     - +157.6
     - +42.4
     - +37.9
     - +37.9
   * - ``ivl_*``
     - in
     - 436
     - 291
     - +18.2
     - +98.4
     - +98.2
     - +24.5
     - +99.6
     - +99.8
   * - ``link_*``
     - in
     - 436
     - 291
     - +39.4
     - +113.4
     - +113.2
     - +11.0
     - +102.0
     - +102.2
   * - ``link_*``
     - out
     - 436
     - 291
     - -7.0
     - +94.4
     - +94.8
     - +57.3
     - +39.3
     - +39.5
   * - ``list_*``
     - in
     - 436
     - 291
     - +53.7
     - +158.2
     - +158.0
     - +23.5
     - +79.7
     - +79.9
   * - ``list_*``
     - out
     - 436
     - 291
     - -1.2
     - +100.3
     - +100.8
     - +38.4
     - +36.1
     - +36.1
   * - ``move_*``
     - in
     - 436
     - 291
     - +23.5
     - +100.4
     - +100.2
     - +15.5
     - +91.0
     - +91.2
   * - ``move_*``
     - out
     - 436
     - 291
     - +63.2
     - +130.9
     - +131.6
     - +36.2
     - +59.3
     - +59.3
   * - ``bist_*``
     - in
     - 436, ``bist_mode`` 476 (436 + 40)
     - 291, ``bist_mode`` 251
     - +45.5
     - +125.9
     - +125.7
     - +20.7
     - +125.9
     - +126.1
   * - ``bist_*``
     - out
     - 436
     - 291
     - +12.2
     - +112.4
     - +112.9
     - +36.4
     - +54.3
     - +54.3
   * - ``scan_*``
     - in
     - 476 (436 + 40)
     - 251
     - +8,715.7
     - +7,651.8
     - +7,651.4
     - +15.2
     - +65.9
     - +58.2
   * - ``scan_*``
     - out
     - 476 (436 + 40)
     - 251
     - +8,687.1
     - +7,699.0
     - +7,721.6
     - +36.5
     - +32.7
     - +43.0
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
     - +81.9
     - +155.3
     - +155.1
     - +24.1
     - +113.5
     - +113.8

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
have the smallest margins, +14.1 ps of setup and +7.0 ps of hold flat.
The east outputs, which missed by 18.2 ps flat in release 1.0, now leave
59.8 ps. Setup across the slice edges reads the same flat and on the
views to 0.4 ps, since the slices' registers and the top's arrive
together at the slow corner. Hold at the fast corner differs by about
9 ps at the slice edges, where the slices' registers lead the top's, so
the views read the west inputs better than flat and the east outputs
worse.

In the slice alone, the ``link_*`` and ``list_*`` outputs read -7.0 and
-1.2 ps here, while the slice's sign-off run meets every path, with
+16.9 ps at its worst (a ``west_desc`` input). This view reads port paths
lower than sign-off does, as it did in release 1.0 (+14.5 ps on the east
outputs against a sign-off worst of +30.0 ps). The difference was not
traced, and sign-off's figure is the one that counts.

The worst pin of every figure is listed under the table in
``build/pin_budgets/table.txt``. A group that matches no pin in a view, or
a slice port that belongs to no group, stops the run, and ``make
pin-budgets-bad`` shows it with a group named ``lnk_*``.
