Flat timing of the routed levels
================================

``make flat-timing`` times the top with its six slices as one design:
both levels' final netlists, each level's own extraction (the slice's read
with ``-path`` for each of the six instances), the top's constraints with
propagated clocks, at the slow and the fast corner, in each mode. Every
driven net was annotated. The run is on the layouts of commit ``755a089``
(top routed at WNS -7.3 ps by its own views, :doc:`top_route`).

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow (ps)
     - Setup TNS (ps)
     - Hold, fast (ps)
   * - func
     - -13.8
     - -1,143.5
     - +2.6
   * - mbist
     - -13.8
     - -1,143.5
     - +2.6
   * - shift
     - +4,972.9
     - 0
     - +2.6

The check fails, as it must with negative slack. The worst setup paths run
from the slices' ``east_result`` registers to the top's ``east*_result``
ports, and from ``mbist_fail`` to its port. The east path of ``u_slice4``
carries five hold buffers that the top's hold repair put between the slice
pin and the port (about 120 ps), because the output's hold bound of 0 ps
counts from the mean clock arrival and the slices are clocked 22 ps after
it (:doc:`top_clock`). Its required time counts from a slice register,
which flat timing takes as the register nearest the mean, where the top
alone takes one of its own::

   u_slice4/east_result[55]$_DFF_P_ -> east4_result[55]   -13.8 ps
       clock 633.4, clk-to-q 94.8, slice output buffer 45.5, five hold
       buffers 120.6, port buffer 20.8; required 1259.8 - 22.0 + 16.1 - 327.0

Hold is worst on the west inputs of ``u_slice3`` at the fast corner
(+2.6 ps), which already pass three of the slice's own hold buffers. Setup
and hold inside a slice, read flat, were not worse than the slice's own
sign-off run.

The paths between the top's port budgets and the slices leave no margin
either way: at the top alone, ``u_slice1`` had -9.9 ps on its west inputs
and +4.2 ps on its east outputs, a sum below zero, so no clock offset meets
both. This is on the pending list. The report lines are in
``runs/excerpts/flat_timing.txt``.
