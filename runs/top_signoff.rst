Sign-off of the routed top
==========================

The routed and filled top, with the slices merged into its GDS, was judged
with ``signoff run signoff/ecmp_top.toml --record`` in all three modes. The
slices are timed by their Liberty views and enter the layout checks by
their LEF and GDS. The first run, on the first routed top of
:doc:`top_route`, was stopped after its design rule and mutant checks,
before the timing audits, once its failures were known. The second run is
whole, on the final layout (commit ``dfc4a2e``).

First run
---------

It took 57 minutes to the mutant check beside other runs; design rule
checking took 40 of them.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Note
   * - lock, size, design, grid, macros, placement, corners, parasitics
     - pass
     -
   * - bench, coverage, equiv, rtl
     - pass
     - 14 runs, lines 98.9%, branches 96.1%
   * - electrical, routing, lvs, power
     - pass
     - no slew, load or fanout violation; 0 router markers
   * - slack
     - open
     - setup -15.3 ps in func and mbist at SS, 76 of 17,492 endpoints,
       TNS -338 ps; hold met at every corner
   * - structure
     - fail
     - ``ahb_htrans[0]`` is read by nothing
   * - crossings
     - fail
     - 88 crossings of the register bridge had no entry
   * - gatesim
     - fail
     - every run stopped at the first edge on a slice assertion
   * - ir
     - fail
     - 6.13% on VDD and 6.12% on VSS, against 2.5%
   * - drc
     - fail
     - 899 markers of M6.W.2 and 6 of V7.M7.EN.1 in the windows checked
   * - mutants
     - open
     - both bars missed, on the pending list then; the bench was being
       strengthened while the run went on

Causes and fixes
----------------

Structure and crossings had never been run at the top. ``ahb_htrans[0]``
tells NONSEQ from SEQ, which an AHB-Lite slave without bursts does not
need; it is allowed with that reason. The bridge's request, acknowledge
and reset flags pass two-flop synchronizers and are listed as such, and its
command and response words are listed as qualified data, held while the
request or acknowledge that enables their capture is synchronized.

In the gate-level runs the top's netlist starts from random values while
the slices stay RTL. The top's registered core reset can then read high at
the first edge, which enables the heavy list's order assertions on a list
that no reset has cleared::

   %Error: ecmp_heavy_list.sv:225: Assertion failed in ecmp_top_tb.dut.u_u_slice1.u_heavy_list.g_order[2].live_packed

The testbench now turns assertions on four core cycles after power-up,
while the core reset is still held.

The M6 markers are the pads of the power grid's via stacks from M5 to M8.
An M5 strap meets a 1.6 um M8 strap in a 0.12 x 1.6 um area, and the
stack's M6 pad took the full 1.6 um, where M6 allows 0.64 um across its
direction. The stacks now keep to five rows of cuts (0.51 um pads). The
V7 enclosure markers lie on stacks cut short where an M8 strap crosses the
end of a slice strap near the slice's edge; they were not mended.

The drop is reported at one point of each slice, its centre, 30 to 43 mV
below the supply, while the band's cells under the same mesh lose at most
6.9 mV. The largest currents of the grid run on the slices' M5 pin shapes
towards the middle of each slice, about 3.4 mA a strap, where the solver
takes a slice's current. Inside a slice, every row's rails draw from its
straps along their whole length. The grid-only analysis of the flow, with
each slice's power spread over its straps and bumps 16 um wide at 50 um,
gives 0.90% on VDD and 1.27% on VSS (``make ir-top``). How much of the
sign-off figure a real slice would see was not found, so the row on the
pending list gives both.

Second run
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Note
   * - lock, size, structure, design, crossings, equiv, bench, rtl,
       placement, coverage, grid, parasitics, electrical, corners, macros,
       power, lvs, drc, routing, clocks, constrained, exceptions, sdc, goals
     - pass
     - structure and crossings with the entries above; drc on 297 of the
       die's 1,482 windows; 787 mW at the workload
   * - slack
     - open
     - setup -3.7 ps in func and mbist at SS, 3 of 17,492 endpoints,
       TNS -6.4 ps; hold met at every corner
   * - gatesim
     - fail
     - 22 of 24 runs pass; ``test=lists`` fails from three random starts
       on both netlists (mended in the bench, see below)
   * - ir
     - fail
     - 7.56% on VDD and VSS, against 2.5%
   * - mutants
     - fail
     - 26 of 30 caught (bar met) and control 15 of 20 (bar met); the
       check failed only because the pending row for it was still there
       when the run read the list
   * - levels
     - open
     - the slice's own run says OPEN

The verdict is SIGNOFF FAIL: 24 checks passed, mutants, gatesim and ir
failed, and slack and levels are open. The run took 64 minutes beside
other runs and wrote its figures to ``runs/signoff.csv``.

The three setup misses are ``core_rst_n`` into its register
(-3.7 ps, through three hold buffers) and two west inputs of ``u_slice0``
(-1.4 ps)::

   fail setup/func/SS: -0.00372 ns (at least 0), core_rst_n to core_rst_q$_DFF_P_/D; 3 of 17492 endpoints miss, by 0.006409 ns in all

The drop rose from 6.13% to 7.56% when the via stacks from M5 to M8 were
cut from up to fourteen rows of cuts to five, which confirms that the
stacks into the slices carry most of it. The V7 enclosure markers of the
first run did not come back in the windows checked.

``test=lists`` stops BIST with ``mbist_en`` about 190 cycles into the
march and then writes its tables. From random starts, at both the
synthesized and the final netlist, slice 3 returned link 0 for bin 0 where
the model had link 1, and later a link load and a register read came back
zero. The RTL bench, run from the same random starts
(``+verilator+rand+reset+2``, seeds 1 to 3), failed in the same way, so the
netlists were not at fault: the run took the macros to hold zeros after
the stopped march, which holds only when they start at zero. A whole
March C- now runs first, and the stopped march and its checks stay. After
that change the RTL bench passed from random, zero and one starts, and
``--only gatesim`` passed all 24 runs on both netlists.

The report lines of both runs are in ``runs/excerpts/top_signoff.txt``.

Closure run
-----------

The top on the slice's closure layout, with M8 every 5.4 um, short
stacks removed (runs/grid_ir.rst), the scan and BIST pins on the south
edge (runs/top_south_pins.rst) and the ECO stage (runs/eco.rst), was judged
whole with ``signoff run signoff/ecmp_top.toml --record -j 8`` on the
layouts of commit ``1ce6234``, after the slice's own whole run had said
SIGNOFF PASS on the same GDS and RTL. The run took 50 minutes.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Note
   * - slack
     - pass
     - setup +8.6 ps (SS), hold +10.0 ps (FF), the same in func and
       mbist; shift setup +4,958 ps; timed on the slice's views
   * - ir
     - pass
     - 1.79% (12.6 mV) against 2.5%, fed over the 25 M9 pin shapes of
       each supply
   * - routing, drc, lvs
     - pass
     - no router marker; the deck ran on 297 of the 1,482 windows
   * - levels
     - pass
     - the slice's whole run says SIGNOFF PASS on the same GDS and RTL
   * - electrical, corners, parasitics, clocks
     - pass
     - clock skew 25.7 ps, port skew 6.9 ps
   * - bench, coverage, mutants, gatesim, rtl, equiv
     - pass
     - lines 99.1%, branches 96.3%, mutants 93.3% (control 75%), March C-
       2,581 cycles
   * - power
     - pass
     - 789.2 mW with the six slices
   * - everything else
     - pass or not applicable
     - 29 passed; frozen, antenna, rebuilt, faults and record not
       applicable

The verdict is SIGNOFF PASS. The excerpt is in
``runs/excerpts/top_signoff.txt`` and the figures in ``runs/signoff.csv``.
The static drops of the two levels add to 2.21% against the 3% per rail.
Flat timing of the same layouts still misses by 18.2 ps
(runs/flat_timing.rst), and it is not part of this verdict.
