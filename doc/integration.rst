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
carry the supply mesh at a 10 um pitch, which the chip's bumps must feed
from above.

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

The block is not yet routed, so no GDS, LEF, Liberty, SPEF or final
netlist is handed over. The Makefile builds them once the routing stages
exist. The slice's LEF and Liberty views of the placed slice are written by
``make abstract-slice`` for the top's own placement. They are estimates,
because the slice is not routed and its macros have typical-only timing
views.
