Flat timing of the routed levels
================================

``make flat-timing`` times the top with its six slices as one design:
both levels' final netlists, each level's own extraction (the slice's read
with ``-path`` for each of the six instances), the top's constraints with
propagated clocks, at the slow and the fast corner, in each mode. Every
driven net was annotated. The run is on the layouts of commit ``27f1fd5``
(top routed at WNS -8.7 ps by its own views, :doc:`top_route`).

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow (ps)
     - Setup TNS (ps)
     - Hold, fast (ps)
   * - func
     - -14.5
     - -1,195.6
     - +1.6
   * - mbist
     - -14.5
     - -1,195.6
     - +1.6
   * - shift
     - +4,978.4
     - 0
     - +1.6

The figures are negative, so the check reports FLAT TIMING OPEN only
because ``flat:timing`` stands on the pending list. The worst setup paths
run from the slices' ``east_result`` registers to the top's
``east*_result`` ports. The east path of ``u_slice0`` carries five hold
buffers that the top's hold repair put between the slice pin and the port
(about 155 ps), because the output's hold bound of 0 ps
counts from the mean clock arrival and the slices are clocked 22 ps after
it (:doc:`top_clock`). Its required time counts from a slice register,
which flat timing takes as the register nearest the mean, where the top
alone takes one of its own::

   u_slice0/east_result[52]$_DFF_P_ -> east0_result[52]   -14.5 ps
       clock 608.0, clk-to-q 93.2, slice output buffer 44.8, five hold
       buffers 155.0, port buffer 28.2; required 1259.7 - 22.0 + 26.0 - 327.0

Hold is worst on the west inputs of ``u_slice3`` at the fast corner
(+1.6 ps), which already pass the slice's own hold buffers. Paths wholly
inside a slice were not reported apart, so the flat run was not compared
with the slice's own sign-off path by path.

The paths between the top's port budgets and the slices leave no margin
either way: at the top alone, ``u_slice1`` had -9.9 ps on its west inputs
and +4.2 ps on its east outputs, a sum below zero, so no clock offset meets
both. This is on the pending list. The report lines are in
``runs/excerpts/flat_timing.txt``.
