K from the first synthesis
==========================

The heavy list and the shadow list hold K entries each, and K was to be set
from the first synthesis of the slice so that the slice comes nearest the
planned 46,000 cells. The slice was synthesized at three values of K with
the project's script at the slow corner.

.. list-table::
   :header-rows: 1

   * - K
     - Cells
     - Flops
     - Area (um2)
     - LVT / RVT / SLVT
     - Estimate at 727 ps
   * - 56
     - 39,560
     - 11,266
     - 9,568
     - 40.0 / 49.4 / 10.5%
     - met, 4 ps spare
   * - 64
     - 41,975
     - 11,994
     - 9,992
     - 38.0 / 53.0 / 9.0%
     - met, 1 ps
   * - 72
     - 44,850
     - 12,722
     - 10,474
     - 40.4 / 49.8 / 9.8%
     - met, 1 ps

Each step of K adds about 330 cells and 91 flops. K = 72, the top of the
planned range, is 2.5% under the estimate and was chosen. It adds about
9.5% of area, nearly all in the east half, which the floorplan script
sizes from the synthesized area of the lists (DR-5). The heavy-list insert
path, which compares the candidate with every entry, kept its margin at
placement (see :doc:`trial_placement`).

The cell count includes the 11 macros. Placement adds about 4,300 cells
of port buffers and timing repair.
