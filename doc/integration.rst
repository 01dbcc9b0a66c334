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
release 1.3 (the build of commit ``bcab25a``, with the extraction of
sign-off's program) and are copied from ``build/pin_budgets/table.txt``. The run takes about five minutes at two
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
     - +20.0
     - +15.5
     - +15.6
     - +18.6
     - +13.5
     - +14.2
   * - ``east_*``
     - out
     - 545
     - 182
     - +47.0
     - +113.7
     - +111.7
     - +36.8
     - +21.2
     - +19.8
   * - ``cfg_*``
     - in
     - 436
     - 291
     - +41.3
     - +127.3
     - +127.3
     - +21.8
     - +90.8
     - +90.9
   * - ``tbl_*``
     - in
     - 436
     - 291
     - +41.7
     - +99.3
     - +99.2
     - +13.3
     - +68.5
     - +68.6
   * - ``tbl_*``
     - out
     - 436
     - 291
     - +70.2
     - +196.5
     - +196.7
     - +49.4
     - +31.0
     - +31.2
   * - ``ivl_*``
     - in
     - 436
     - 291
     - +42.8
     - +127.8
     - +127.7
     - +19.6
     - +92.8
     - +92.9
   * - ``link_*``
     - in
     - 436
     - 291
     - +39.7
     - +104.3
     - +104.3
     - +11.9
     - +117.4
     - +117.5
   * - ``link_*``
     - out
     - 436
     - 291
     - +64.1
     - +118.2
     - +118.7
     - +61.4
     - +40.7
     - +40.9
   * - ``list_*``
     - in
     - 436
     - 291
     - +50.6
     - +140.1
     - +140.0
     - +21.2
     - +67.0
     - +67.0
   * - ``list_*``
     - out
     - 436
     - 291
     - +75.7
     - +143.2
     - +143.6
     - +56.1
     - +34.8
     - +34.7
   * - ``move_*``
     - in
     - 436
     - 291
     - +40.0
     - +135.3
     - +135.2
     - +22.1
     - +69.6
     - +69.7
   * - ``move_*``
     - out
     - 436
     - 291
     - +98.0
     - +162.2
     - +162.4
     - +44.5
     - +42.2
     - +42.3
   * - ``bist_*``
     - in
     - 436, ``bist_mode`` 476 (436 + 40)
     - 291, ``bist_mode`` 251
     - +44.7
     - +79.9
     - +82.9
     - +14.0
     - +109.1
     - +109.2
   * - ``bist_*``
     - out
     - 436
     - 291
     - +85.9
     - +124.9
     - +125.1
     - +56.1
     - +44.0
     - +44.1
   * - ``scan_*``
     - in
     - 476 (436 + 40)
     - 251
     - +8,722.0
     - +7,842.5
     - +7,842.5
     - +14.0
     - +59.6
     - +60.4
   * - ``scan_*``
     - out
     - 476 (436 + 40)
     - 251
     - +8,736.2
     - +7,712.4
     - +7,711.0
     - +51.3
     - +49.8
     - +54.1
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
     - +65.4
     - +212.8
     - +212.7
     - +32.6
     - +110.3
     - +110.4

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
have the smallest setup margin flat, +15.6 ps at ``u_slice3/west_desc[67]``
(+15.5 ps on the views), and the smallest hold margin flat, +14.2 ps at
``u_slice5/west_desc[76]``, which the top reads at +13.5 ps on the views.
The slices' registers arrive within 3.0 ps of the top's at both corners
(runs/flat_timing.rst, section "Release 1.3, sign-off's extraction"), so
setup of every group reads the same flat and on the views to 3 ps, except
for the scan pins. Hold at the fast corner reads the west inputs 0.7 ps
lower on the views than flat, and the east outputs 1.4 ps higher.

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

The rest of the difference lay in the extraction. Up to commit
``04c5b71`` the slice alone read the layout tool's extraction, as the top
and flat views did, while sign-off extracts the layout afresh with a
program of its own. On ``link_bytes[17]`` the wire from ``rebuffer578`` to
the port buffer ``output6351`` carried 18.9 fF in the first and 17.4 fF in
the second, so the inverter took 43.3 against 40.4 ps, the buffer 104.0
against 100.4 ps behind the slower edge, and the data arrived 6.2 ps
later. Every routed layout is now extracted by sign-off's program
(runs/top_clock.rst, "Release 1.3: the flow extracts as sign-off does"),
and the slice alone gives sign-off's figure of every group below.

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
     - +20.0
     - +20.0
     - +18.6
     - +18.6
   * - ``east_*``
     - out
     - +47.0
     - +47.0
     - +36.8
     - +36.8
   * - ``cfg_*``
     - in
     - +41.3
     - +41.3
     - +21.8
     - +21.8
   * - ``tbl_*``
     - in
     - +41.7
     - +41.7
     - +13.3
     - +13.3
   * - ``tbl_*``
     - out
     - +70.2
     - +70.2
     - +49.4
     - +49.4
   * - ``ivl_*``
     - in
     - +42.8
     - +42.8
     - +19.6
     - +19.6
   * - ``link_*``
     - in
     - +39.7
     - +39.7
     - +11.9
     - +11.9
   * - ``link_*``
     - out
     - +64.1
     - +64.1
     - +61.4
     - +61.4
   * - ``list_*``
     - in
     - +50.6
     - +50.6
     - +21.2
     - +21.2
   * - ``list_*``
     - out
     - +75.7
     - +75.7
     - +56.1
     - +56.1
   * - ``move_*``
     - in
     - +40.0
     - +40.0
     - +22.1
     - +22.1
   * - ``move_*``
     - out
     - +98.0
     - +98.0
     - +44.5
     - +44.5
   * - ``bist_*``
     - in
     - +44.7
     - +44.7
     - +14.0
     - +14.0
   * - ``bist_*``
     - out
     - +85.9
     - +85.9
     - +56.1
     - +56.1
   * - ``scan_*``
     - in
     - +8,722.0
     - +8,722.0
     - +14.0
     - +14.0
   * - ``scan_*``
     - out
     - +8,736.2
     - +8,736.2
     - +51.3
     - +51.3
   * - ``core_rst_n``
     - in
     - +65.4
     - +65.4
     - +32.6
     - +32.6

On the build of commit ``bcab25a`` the slice alone gives sign-off's
figure of every group, inputs and outputs, to 0.1 ps at both corners. The
slice's cells and wires are those of release 1.2, so its sign-off figures
stand for these layouts.

The worst pin of every figure is listed under the table in
``build/pin_budgets/table.txt``. A group that matches no pin in a view, or
a slice port that belongs to no group, stops the run, and ``make
pin-budgets-bad`` shows it with a group named ``lnk_*``.
