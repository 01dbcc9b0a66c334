Top channels
============

The first placement of the top had channels of 5.94 um between the slices
and 9.94 um at the west and east edges, and missed setup by 189 ps after
repair. The failing paths were nets from the band to the far slices, whose
repeaters can stand only in the channels, because the slices leave no
room for cells over them. The channels were widened to the limit of 12 um:
11.88 um between slices and 11.66 um at the edges, where the width is a
multiple of 0.432 um so that the slice pins stay on the M3 and M5 tracks.

The same run showed the slice outputs driven by weak inverters, which gave
748 ps of clock-to-output on ``bist_fail`` at the top. Every slice port now
gets a buffer.

The chain ends were also missed, by 226 ps from a slice's ``scan_out`` to
the top's ``scan_out`` and by 148 ps from ``scan_in`` into a slice, when
timed at the core clock in the merged view. A chain end is used only while
``scan_en`` is high, which case analysis holds at 0 in ``func`` and
``mbist``, so outside shift these paths get 13 core cycles (the 10 ns shift
period) with hold checked at the launching edge. In ``shift`` they are
timed at 10 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Channels
     - WNS
     - TNS
     - Hold
     - Global route overflow
   * - before
     - 5.94 / 9.94 um
     - -189
     -
     -
     -
   * - after
     - 11.88 / 11.66 um
     - +20.0
     - 0
     - +25.1
     - 0 (trial route, 9.8% usage)
