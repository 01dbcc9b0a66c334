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
carry the supply mesh, M9 every 10 um and M8 every 5.4 um, with M9 as the
supply pins, which the chip's bumps must feed from above. Sign-off takes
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
