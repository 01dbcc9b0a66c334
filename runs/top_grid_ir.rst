Top power grid alone
====================

The top's share of the static drop is 2.5%. Before placement the mesh on
M8 and M9 was sized by an IR run of the grid alone (``make ir-top``), with
each slice drawing 80 mW (about 5 W/mm2 over its area), 0.63 V, and the
supply fed at 16 um bumps every 50 um. The cells of the band were not yet
placed and draw nothing in this run.

.. list-table::
   :header-rows: 1

   * - Mesh pitch
     - VDD drop
     - VSS drop
   * - 20 um
     - 5.63%
     - 4.87%
   * - 12 um
     - 1.83%
     - 2.30%
   * - 10 um
     - 1.37%
     - 1.01%
   * - 8 um
     - 0.88%
     - 0.76%

The 10 um pitch was taken. Its straps are 1.6 um wide and 1.0 um apart on
both layers, and the vias onto every slice M5 strap are multi-cut. The
margin of about 1.1% to the share is left for the band's own cells and for
the slices' macros, which this run does not count. This run was made on
the K = 56 outline, and sign-off's ``ir`` check has not been run.
