Flat timing of the routed levels
================================

``make flat-timing`` times the top with its six slices as one design:
both levels' final netlists, each level's own extraction (the slice's read
with ``-path`` for each of the six instances), the top's constraints with
propagated clocks, at the slow and the fast corner, in each mode. Every
driven net was annotated. The run is on the layouts of commit ``dfc4a2e``
(top routed at WNS -1.4 ps by its own views, :doc:`top_route`).

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow (ps)
     - Setup TNS (ps)
     - Hold, fast (ps)
   * - func
     - -6.2
     - -39.9
     - +1.6
   * - mbist
     - -6.2
     - -39.9
     - +1.6
   * - shift
     - +4,959.8
     - 0
     - +1.6

The figures are negative, so the check reports FLAT TIMING OPEN only
because ``flat:timing`` stands on the pending list. The worst setup path
runs from the top's ``mbist_done`` register to its port. Flat, the port
budgets count from the register nearest the mean of all registers, which
is a slice register, where the top alone counts from one of its own::

   mbist_done$_SDFF_PP0_ -> mbist_done   -6.2 ps
       clock 624.3, clk-to-q 46.9, buffers and inverter 165.0;
       required 727.0 + 539.9 - 22.0 + 27.1 - 436.0

The next paths are the west inputs of ``u_slice3`` (-3.5 ps), which the top
alone also misses (:doc:`top_route`), and the east outputs of ``u_slice5``
(-2.2 ps). Hold is worst on the west inputs of ``u_slice3`` at the fast
corner (+1.6 ps). Paths wholly inside a slice were not reported apart, so
the flat run was not compared with the slice's own sign-off path by path.

Before the slices were aimed by the middle of their clock tree paths
(:doc:`top_clock`), the same check gave -14.5 ps (TNS -1,195.6 ps) and
then, with the mended grid, -33.0 ps, on the east outputs through up to
five hold buffers and on ``mbist_done``, and hold -1.6 ps on
``core_rst_n``.

The report lines are in
``runs/excerpts/flat_timing.txt``.
