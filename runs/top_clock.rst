Top clock tree against the slices
=================================

The top's ``core_clk`` tree must bring each slice's registers, which sit
between 237 and 309 ps behind the slice's clock pin at the slow corner
(the slow view's ``min_clock_tree_path`` and ``max_clock_tree_path`` at a
clock slew of 30 ps; the slice's own sign-off puts their mean at
264.6 ps), to the mean arrival of the top's own registers. The port budgets of the top count from
that mean, so a slice that is clocked early misses its west inputs and one
that is clocked late misses its east outputs. All runs below start from the
same placement (slices on the M4 track grid, WNS +20.7 ps with ideal
clocks) and end after hold repair, with estimated wires.

.. list-table::
   :header-rows: 1

   * - Clock tree stage
     - Slice clock pins (ps)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - Tree builder alone
     - 223 to 372
     - -125.9
     - -46,496
     - +10.0
   * - Early slices delayed before repair
     - 336 to 488 after repair
     - -100.5
     - -39,526
     - +0.8
   * - Slices hung from the clock port's net
     - 192 to 212, aim 197
     - -117.4
     - -32,989
     - +3.1
   * - Only nets over a limit repaired
     - 238 to 249, aim 242
     - -30.9
     - -6,718
     - +9.9
   * - Aim by the max path, 22 ps later
     - 357 to 374, aim 366
     - -29.4
     - -2,215
     - +1.0
   * - Aim by the middle of the paths
     - 383 to 394, aim 385
     - -2.3
     - -3.5
     - +4.1

Causes
------

The tree builder balances the slices' pins against the band's registers
with an insertion delay of its own. By the timer the slice pins then arrive
between 223 and 372 ps, which put ``u_slice4`` and ``u_slice5`` up to
95 ps early and ``u_slice3`` 26 ps late. Setup repair at this stage also
changes the tree, and it moved the band's mean by about 120 ps and the
slices by up to 170 ps, so a correction made before repair did not hold.

Repair_design, run on the whole top after placement, buffers the long nets
between the band and the slices again, in chains of up to 20 ``BUFx2``
cells that the legalizer can only put into the channels::

   u_move_engine.move_bin[6] -> u_slice4/move_bin[6]   -900.8 ps (before setup repair)

The same call resized the clock tree and made the band 120 ps later.
Setup repair then spent the tree on these paths.

A slice hung straight from the ``core_clk`` port's net loaded the port's
driver, and the whole tree became 120 ps later (136 ps at the port).

Fixes
-----

The clock tree stage of the top now runs in this order (flow/common/cts.tcl,
with the top's settings):

1. Nets that break a slew, load or fanout limit are repaired with every
   other net held (two nets after placement, both in the ``scan_en`` tree).
2. The tree is built, and ``fabric_clk`` gets three repeaters on its 265 um
   from the south pin to its tree.
3. Each slice pin that the tree reaches late is hung from a ``BUFx16f`` at
   the ``core_clk`` port, with a ``BUFx12f`` repeater every 80 um, and the
   old branch is removed. Each slice pin then gets ``BUFx4f`` cells until
   it is within half a cell's delay of its aim, the band's mean less the
   slice's insertion delay.
4. Setup repair leaves the tree as it stands, then hold repair, then the
   limits again on the nets that break them.

The insertion delay was first taken as the slow view's
``max_clock_tree_path``, 309 ps. The slices were then clocked about 40 ps
early: at the mean, the west inputs missed by up to 31 ps, and hold repair
put up to five buffers on each east output, which the east outputs then
paid for in setup. A later aim of 22 ps only shared the miss between the
two sides (:doc:`flat_timing` showed -33 ps on that layout). The aim now
takes the middle of the two clock tree paths, 273 ps, which is within 9 ps
of the slice's own mean. With it the routed top missed by 1.4 ps
(:doc:`top_route`).
