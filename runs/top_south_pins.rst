Test pins on the top's south edge
=================================

The requirements put scan and BIST control on the top's south edge with
AHB-Lite, and the floorplan had spread ``scan_*`` and ``mbist_*`` over the
east edge at the band. The pins now stand on the south edge on M7, so
their nets run from the band and from the slices' band-facing edges down
to the die's edge, about 280 um from the band and 480 um from the pins of
``u_slice0``. Figures are from ``make route-top`` and ``make final-top``
on this branch (eight threads), and from ``signoff run
signoff/ecmp_top.toml --only timing`` on the final layout.

Cause and fix
-------------

The chain ends and mode pins are timed at 10 ns in ``shift`` and by the
chain ends' multicycle of 13 core cycles elsewhere, so the longer nets only
needed repeaters. Repair put chains of ``BUFx2`` cells into the channels,
for example 20 of them between ``u_slice0/scan_out[2]`` and its port
buffer, with no slew, load or fanout violation left.

``mbist_done`` and ``mbist_fail`` are timed at speed against a budget of
436 ps outside, which leaves 269 ps from their registers in the band.
The routed path of ``mbist_done`` takes about 730 ps from its register's
clock to the pin at SS, and sign-off gives it +265.7 ps over two cycles,
which is -461 ps in one. The two pins therefore get two core cycles for
setup outside ``shift``, with hold at the launching edge. The reason is in
the SDC, and the rule it rests on is checked by the top testbench on every
core edge after reset:
``mbist_fail`` must not change while ``mbist_done`` is high, nor at the
edges where ``mbist_done`` rises or falls. All twelve bench runs pass with
the check, and ``make mbist-status-bad`` shows it failing on a copy of the
RTL whose fail pin clears at a start::

   ERROR run mbist at 2590.664 ns, core edge 3564: mbist_fail changed to 0 beside mbist_done 0, 1 before

The first run with the pins moved ended at -45.1 ps on the east outputs
of ``u_slice2``. The pin move changed the placement and with it the clock
tree, and the buffer that delays ``u_slice2``'s clock to the registers'
mean arrival was inserted at the slice's clock pin, on the band's top
edge. Cells added by the flow may not stand in the band's region, so
legalizing moved it 80 um into the next channel after its delay had been
measured::

   block_clock_delay17314 BUFx4f_ASAP7_75t_L 127.116 379.62 in:clknet_leaf_4_core_clk
   u_slice2/core_clk 127.2 299.04 net block_clock_delay17132

and the slice's clock pin was reached at 283.4 ps, 66 ps after the
216.9 ps that alignment had measured. A window of rows at the clock pins of ``u_slice2`` and
``u_slice3`` is now left out of the region. At 10.8 x 1.08 um it held only
the first of two buffers of ``u_slice3`` and the route ended at -20.5 ps,
at 21.6 x 2.16 um every delay buffer stays at its pin.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - East pins (commit ``dfc4a2e``)
     - South pins, first run
     - Window 10.8 x 1.08 um
     - Window 21.6 x 2.16 um
   * - Placement WNS before and after repair (ps)
     - -603.8, +16.9
     - -338.3, +34.9
     - -554.5, +17.5
     - -176.4, +20.4
   * - WNS, TNS after the tree (ps)
     - -2.3, -3.5
     - -57.4, -1,104
     - -16.6, -34.5
     - +17.3, 0
   * - Global route WNS, hold (ps)
     - -33.7, -0.5
     - -62.4, -4.1
     - -22.1, -5.9
     - -36.0, -11.7
   * - Routed WNS, TNS, hold (ps)
     - -1.4, -2.2, +10.0
     - -45.1, -599.3, +1.3
     - -20.5, -539.3, +10.2
     - -0.6, -1.4, +10.0
   * - Router markers
     - 0
     - 0
     - 0
     - 0
   * - Signal wire (um)
     - 767,005
     -
     -
     - 679,806
   * - Cells and their area after the tree
     - 38,272, 6,679 um2
     - 38,113, 6,363 um2
     - 38,708, 6,456 um2
     - 38,306, 6,342 um2

The routed top of the last run misses by 0.6 ps on the east outputs of
``u_slice5`` and ``u_slice1`` and on one path inside ``u_regs``, none of
them a moved pin. The floorplan check passes 88 of 88 items, the scan
shift simulation passes all 54 chains through the final netlists, and the
final netlist is equivalent to the RTL.

Sign-off timing
~~~~~~~~~~~~~~~

The sign-off command's timing group on the final layout passes every
check but slack. Setup and hold are met at every corner: +1.4 ps setup at
SS in ``func`` and ``mbist`` and +4,616 ps in ``shift``, and +9.3 ps hold
at FF in every mode. The slack check fails only because
``signoff/pending`` still lists ``ecmp_top:slack``, which nothing fails
now::

   FAIL  slack        54 of 55 items passed, 787 s
           fail pending/*: nothing fails under the pending row ecmp_top:slack: remove the row
   PASS  exceptions   3 of 3 items passed, 3430 s
   PASS  constrained  26 of 26 items passed, 3430 s
   PASS  clocks       24 of 24 items passed, 3430 s
   PASS  sdc          30 of 30 items passed, 3432 s
   figures: period_ns=0.727 setup_slack_ns=0.001399 hold_slack_ns=0.00927 timed_endpoints=53792 exceptions=17 excepted_endpoints=968 max_delays_ns=12.727 multicycles=37

The exceptions check names the two new multicycle lines among those that
need the project's own proof or assertion, which the testbench check
gives. The sign-off ``bench`` (16 items) and ``gatesim`` (24 items, on
this branch's synthesized netlist) checks pass with the new testbench.

The worst paths of the moved pins, from the same run, in ps:

.. list-table::
   :header-rows: 1

   * - Pins
     - Mode
     - Setup at SS
     - Hold at FF
   * - ``mbist_done``, ``mbist_fail``
     - ``func``, ``mbist``
     - +265.7 (``mbist_done``, two cycles)
     - +352.3 (``mbist_fail``)
   * - ``mbist_done``, ``mbist_fail``
     - ``shift``
     - +5,247.7
     - +352.3
   * - ``scan_in``
     - ``func``, ``mbist``
     - +7,631.1 (``scan_in[5]``)
     - +61.4 (``scan_in[44]`` into ``u_slice5``)
   * - ``scan_in``
     - ``shift``
     - +4,616.1 (``scan_in[5]`` into ``u_slice0``)
     - +61.4
   * - ``scan_out``
     - ``func``, ``mbist``
     - +7,784.8 (``scan_out[2]``)
     - +98.5 (``scan_out[47]``)
   * - ``scan_out``
     - ``shift``
     - +4,769.8 (``scan_out[2]`` from ``u_slice0``)
     - +98.5

``scan_en``, ``scan_mode`` and ``mbist_en`` start no timed path in any
mode, since case analysis holds them. In the merged view of the flow they
are bounded by 10 ns.

Flat timing
~~~~~~~~~~~

``make flat-timing`` on the final levels gives -16.7 ps setup (TNS
-506.1 ps) at SS in ``func`` and ``mbist``, against -6.2 ps on the layout
of commit ``dfc4a2e``, and +10.0 ps hold at FF, against +1.6 ps. The
worst paths are now the east outputs of ``u_slice5`` and ``u_slice4``::

   u_slice5/east_result[54]$_DFF_P_ -> east5_result[54]   -16.7 ps
   u_slice4/east_result[54]$_DFF_P_ -> east4_result[54]   -16.2 ps

``mbist_done``, the worst flat path before, no longer misses. ``shift``
meets with +4,610.8 ps setup and +10.0 ps hold. The verdict stays FLAT
TIMING OPEN under the row ``flat:timing`` of ``signoff/pending``.

Not run
-------

The whole sign-off of the new layout was not run, so its IR drop, design
rule, layout and function checks, and the figures of
``runs/top_signoff.rst``, still belong to the layout of commit
``dfc4a2e``. The pictures in ``runs/`` were not made again, and the rows
``ecmp_top:slack`` and ``flat:timing`` of ``signoff/pending`` still give
the figures of that layout.
