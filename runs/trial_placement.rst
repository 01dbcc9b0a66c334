Trial placement at K = 72
=========================

Both levels were placed from the netlists of commit ``ac282be`` with
``make place-slice place-top`` at four threads. The slice takes its outline
from the synthesized area, so the K = 72 lists widened it from 217.7 to
226.6 um and raised it from 73.7 to 78.0 um. The top grew with it to
249.9 x 550.8 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ecmp_slice``
     - ``ecmp_top``
   * - Die
     - 226.6 x 78.0 um (2.9 to 1)
     - 249.9 x 550.8 um
   * - Starting utilization
     - 62.1%
     - band 63.1% placed
   * - WNS before, after repair
     - -84.2, +28.3
     - -299.5, +11.4
   * - TNS after repair
     - 0
     - 0
   * - Hold, ideal clocks
     - +25.9
     - +26.5
   * - Cells after placement
     - 49,169
     - 40,118 and six slices
   * - RVT / LVT / SLVT
     - 47.6 / 37.9 / 14.6%
     - 65.9 / 26.0 / 8.2%
   * - Scan chains
     - 8 of 1,590 to 1,591 flops
     - 5 core chains of 1,486, 1 fabric chain of 177

The slice's regions were placed at 71.1% (west, the port registers and
their buffers in a strip 9.3 um wide), 62.7% (centre) and 64.9% (east, the
lists and link counters).

Worst paths of the slice:

.. code-block:: text

   u_heavy_list.cand_q[37] -> u_heavy_list.live_valid[70]     +28.3  insert
   link_bytes[25] -> link_bytes[25] (port)                      +30.8
   u_link_counters.add_marker -> add_current[14]                +31.9
   u_bin_calc.rows_q -> bin4[10]                                +39.2  n+3 final adder (DR-11)
   ... -> u_bin_calc.rows_q[0][5]                               +43.0  n+2 carry-save rows

Worst paths of the top:

.. code-block:: text

   u_regs.over_threshold[4] -> u_move_engine.state[1]           +11.4
   u_move_engine.pair_weight_q[26] -> head_slice_q[0]           +18.6
   link_index_q[3] -> u_regs.cmd_rdata[13]                      +19.9

The floorplan check passed all 89 items on both placed databases.
Global routing was not run on these databases. On the K = 56 slice a trial
global route overflowed 1,075 gcell edges by one or two tracks, mostly
below the counter macros, and that remains to be checked at K = 72.

The pictures below are those of the current flow (runs/slice_route.rst),
whose floorplan has wider channels than this run's.

.. image:: ecmp_slice_place.png

.. image:: ecmp_top_place.png
