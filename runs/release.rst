Releases
========

Release 1.3
-----------

Release 1.3 is commit ``31679f3``. It completes the clock aim of the
release 1.2 plan and mends the two items that kept its candidate
(``04c5b71``, below) from signing off: a clock slew of 60.6 ps at the
typical corner, and the top's hold read at +7.5 ps by sign-off where the
flow read +14.4 ps. The RTL, the constraints, the budgets and the
floorplans are those of release 1.2, and the slice's cells and wires are
those of release 1.2 to the byte (its final DEF).

* Commit ``b23cbb9``: the flow extracts every routed layout with the
  program that sign-off extracts with. The layout tool's own extraction
  cut the trunk's 92 um wires into 30 pieces where sign-off's keeps one
  lumped resistor, which put the outer slices' clock pins 7 to 10 ps later
  in sign-off (runs/top_clock.rst, "Release 1.3: the flow extracts as
  sign-off does"). The ECO stage's hold margin of 12 ps now holds in
  sign-off.
* Commit ``16f1a71``: the tree stage copies a tree buffer beside a group of
  registers or clock gates more than 60 um from it (three copies on the
  top; runs/top_clock.rst, "Clock slew at the typical corner").
* Commit ``bcab25a``: ``make level-paths`` builds the views first.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Candidate ``04c5b71``
     - Release 1.3
   * - Top's sign-off setup, hold
     - +11.3, +8.3 ps
     - +21.8, +7.5 ps
     - +15.5, +12.0 ps
   * - Top's clock slew at the typical corner, worst pin (sign-off)
     - under 60 ps
     - 60.6 ps (FAIL)
     - 38.0 ps
   * - Slices' register lead over the top's, slow / fast (``make
       clock-table``)
     - -12.2 to -5.3 / -13.1 to +2.2 ps
     - -2.8 to +3.8 / +1.7 to +3.7 ps (the layout tool's extraction)
     - -1.1 to +2.8 / -3.0 to +0.3 ps (sign-off's extraction)
   * - Top's hold on the views against flat, worst edge paths, fast
       corner (``make level-paths``)
     - west +12.8 / +15.3, east +15.6 / +14.9 ps
     - west +14.1 / +10.9, east +12.9 / +17.1 ps
     - west +13.1 / +14.2, east +21.8 / +19.8 ps
   * - Flat timing, setup and hold
     - +2.6, +8.5 ps
     - +15.1, +8.5 ps
     - +15.6, +8.6 ps
   * - ``make pin-budgets``, slice alone against the slice's sign-off
     - up to 7.1 ps apart (18.9 ps on the scan outputs)
     - the same
     - equal to 0.1 ps on every group
   * - Stages from ``core_clk`` to a top register, mean
     - 13.4
     - 19.0
     - 20.0

The level-paths and clock-table figures of release 1.3 are from the build
of ``bcab25a``, whose layouts the release commit keeps
(runs/flat_timing.rst, "Release 1.3, sign-off's extraction").

Sign-off run
~~~~~~~~~~~~

``SIGNOFF_ARGS='--release -j 8' make signoff`` ran on a clean clone of
``31679f3`` with an empty ``build/``, from 09:38 UTC: the flow rebuilt both
levels and the hand-off by 09:52, and the final DEF of each level came out
the same to the byte as the build of ``bcab25a``. The sign-off of each level
then ran with the release bars, one after the other
(``runs/excerpts/release_1_3_slice.txt``,
``runs/excerpts/release_1_3_top.txt``).

.. list-table::
   :header-rows: 1

   * - Level
     - From, to (UTC)
     - Verdict
   * - ``ecmp_slice``
     - 09:52:51, 10:18:50
     - SIGNOFF PASS, 29 passed, ``record`` among them; not applicable:
       frozen, antenna, rebuilt, levels, faults
   * - ``ecmp_top``
     - 10:19:09, 11:24:14
     - SIGNOFF PASS, 30 passed, ``record``, ``levels``, ``clocks`` and
       ``mutants`` among them; not applicable: frozen, antenna, rebuilt,
       faults

The top's figures: setup +15.5 ps (``west3_desc[67]`` into ``u_slice3``,
slow corner), hold +12.0 ps (a scan path inside the band, fast corner),
clock slew at the typical corner 38.0 ps at most (0 of 7,607 pins over
60 ps), cell area 6,686.5 um2, wire 719,450 um, power 789.4 mW, static
drop 1.79%, mutants 96.7% (survivor 26) and control 75% (survivors 92, 94,
104, 108 and 110), as in release 1.2. The design rule deck ran on 297 of
the top's 1,482 windows and 44 of the slice's 216, with no marker in a
judged rule. The slice's figures are those of release 1.2 (setup
+20.0 ps, hold +8.5 ps, drop 0.33%, mutants 90% and control 100%).
``runs/signoff.csv`` stays the record of release 1.2: the ``record``
check of both runs found every figure within its 2%.

The project's own checks in the same run: ``make scan-sim-slice`` and
``make scan-sim-top`` shifted 8 and 54 chains (PASS), both reset checks
passed (the top: 10 unknown before reset, none of 3,702 samples after),
flat timing passed in every mode and the floorplan check passed.
``make signoff`` ended at 11:26 with every verdict line a pass, in 108
minutes. Memory peaked at 44.8 GB used, at 10:27 in the top's run.

After it, ``signoff run signoff/<level>.toml --release -j 8`` of each
level ran on the same clean checkout, one after the other: the slice from
12:30:20 to 12:59:36 (SIGNOFF PASS, 29 passed) and the top from 12:59:36
to 14:07:04 (SIGNOFF PASS, 30 passed, ``levels`` reading the slice's
release run), with the same figures as above. A trial of the top's timing group (``signoff run --only timing``, on the
build of ``bcab25a``) was still in its constraint audits when the release
run started, and ran beside the slice's whole sign-off and the first five
minutes of the top's, on two cores and about 4 GB, until it was stopped
at 10:24. Its completed checks (parasitics, electrical, slack and corners)
passed with the same setup and hold as the release run.

Continuous integration: ``.ci/run`` on a clean clone of ``31679f3``, with
an empty ``HOME`` and no standard input, passed all 23 steps from 11:40 to
12:10 UTC (about 30 minutes; 24 minutes for ``201660b``).

Release 1.3 candidate
---------------------

Commit ``04c5b71`` is a candidate for release 1.3, not a release: its top
fails one item of sign-off. It completes the clock aim of the release 1.2
plan: the top's clock reaches the six slices by a trunk of its own, aimed
at both corners, and every slice's registers arrive within 3.8 ps of the
top's at the slow and the fast corner in the layout tool's timer, and
within 4.7 ps in sign-off's. The RTL, the constraints, the budgets and the
floorplans are those of release 1.2, and the slice's layout is that of
release 1.2 to the byte (its final DEF).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.3
     - Record
   * - Slices' register lead over the top's, slow/fast (``make
       clock-table``)
     - -12.2 to -5.3 ps / -13.1 to +2.2 ps
     - -2.8 to +3.8 ps / +1.7 to +3.7 ps
     - runs/flat_timing.rst, runs/top_clock.rst
   * - Top's mean register arrival, slow/fast
     - 509.6/313.2 ps
     - 485.6/289.8 ps
     - runs/flat_timing.rst
   * - Clock buffers of both trees, chains included
     - 302
     - 250
     - ``make clock-paths``
   * - Stages from ``core_clk`` to a top register, mean
     - 13.4
     - 19.0
     - runs/flat_timing.rst
   * - Flat timing, setup and hold
     - +2.6 ps, +8.5 ps
     - +15.1 ps, +8.5 ps
     - runs/flat_timing.rst
   * - Top's hold on the views against flat, worst edge paths, fast corner
       (``make level-paths``)
     - west +12.8 against +15.3 ps, east +15.6 against +14.9 ps
     - west +14.1 against +10.9 ps, east +12.9 against +17.1 ps
     - runs/flat_timing.rst
   * - Top's ECO hold, by the flow's timing
     - +10.2 ps, margin 10 ps
     - +12.0 ps, margin 12 ps, 42 buffers at scan-in endpoints
     - ``flow/common/eco.tcl``

The records of the clock are runs/top_clock.rst, section "Release 1.3"
(the structure, the builds tried and two faults of the first aims) and
runs/flat_timing.rst, section "Release 1.3" (the path to each slice, the
tree before and after, the level paths). doc/integration.rst has the pin
budget table of this build.

A first run of ``make signoff`` on commit ``2a5d638`` stopped in the top's
sign-off: the trunk's buffers and their nets had been created under one
name, so the netlist that sign-off writes held a wire and a cell named
``block_clock_core_clk_down_0``. Its reader refused the netlist, and power,
drop and gate simulation could not run (ERROR); its extraction left the
seven trunk nets without parasitics (``parasitics`` FAIL), and with the
slices' clock read early the top missed setup by 28.9 ps (``slack`` FAIL).
Commit ``04c5b71`` names every net of the trunk, the lines, the chains,
the feeds and the ECO's hold buffers apart from its driver, and the final
stage now stops on a net named as a cell; on the database of that build it
found the seven nets and stopped.

Sign-off run
~~~~~~~~~~~~

``SIGNOFF_ARGS='--release -j 8' make signoff`` ran on a clean clone of
``04c5b71`` with an empty ``build/``, from 06:10 UTC: the flow rebuilt both
levels and the hand-off by 06:23, then the sign-off of each level ran with
the release bars, one after the other (``runs/excerpts/release_1_3_candidate_slice.txt``,
``runs/excerpts/release_1_3_candidate_top.txt``).

.. list-table::
   :header-rows: 1

   * - Level
     - From, to (UTC)
     - Verdict
   * - ``ecmp_slice``
     - 06:23:49, 06:57:54
     - SIGNOFF PASS, 29 passed, ``record`` among them
   * - ``ecmp_top``
     - 06:58, 08:06
     - SIGNOFF FAIL, 29 passed, ``record``, ``levels`` and ``mutants``
       among them; ``clocks`` failed on its slew item at the typical
       corner, 60.638 ps against 60 ps at ``u_regs.cmd_rdata[12]`` in
       func, mbist and shift, 1 of 7,607 pins

The pin hangs on the tree that the tree builder made behind the clock
gate ``clockgate$_163``: one BUFx16f drives five flops over 110 um. The
flow repairs and judges clock slew at the slow and fast corners only,
where the pin meets the limit. ``signoff/pending`` lists the item; it is
not fixed. The top's figures in that run: setup +21.8 ps (release 1.2:
+11.3 ps), hold +7.5 ps (+8.3 ps, ``west0_desc[139]`` into ``u_slice0``,
runs/top_clock.rst), cell area 6,679.7 um2 (6,737.2), wire 716,460 um
(718,269), power 788.9 mW (789.4), mutants as in release 1.2 (survivor 26,
control 92 and 94). ``runs/signoff.csv`` stays the record of release 1.2:
the ``record`` check of both runs found every main figure within its 2%.
The project's own checks in the same run: ``make scan-sim-slice`` and
``make scan-sim-top`` shifted 8 and 54 chains (PASS), both reset checks
passed (the top: 10 unknown before reset, none of 3,702 samples after),
flat timing passed in every mode (setup +15.1 ps, hold +8.5 ps) and the
floorplan check its 99 items. ``make signoff`` ended at 08:10 with
``ecmp_slice: SIGNOFF PASS``, ``ecmp_top: SIGNOFF FAIL`` and every own
check PASS, and so failed. On the build of ``2a5d638``, whose layouts ``04c5b71`` keeps but for
the nets' names, ``make equiv-final-top`` found the top equivalent, and the
route gates and their bad cases passed.

Release 1.2
-----------

Release 1.2 is commit ``c4f0ca2``. It keeps every verdict of release 1.1
and fixes the weaknesses of its hand-off at their causes, except the
slices' clock aim at the fast corner. Two margins fell: flat setup from
+12.1 to +2.6 ps, for the clock cause below, and the top's hold on the
views from +10.0 to +8.3 ps. The RTL, the constraints, the budgets and
the floorplans' outlines are those of release 1.1. The
commits after ``c4f0ca2`` change only documents, records,
``runs/signoff.csv``, ``tools/README.rst`` and two checks that ``make
signoff`` does not run (``make pin-budgets`` and ``make clock-table``).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
     - Record
   * - Supply vias with a single cut, final DEF
     - 66 at the top (22 stacks at y = 80.364 um), 66 in the slice
     - 0 at both levels; the grid stages log the count, the route and
       final stages stop on any
     - doc/floorplan.rst
   * - Slice macros with pin ends within 12 nm of an M3 or M5 track
     - 2 of 11 (3 nm); the stepping loop did not test its last step
     - 0 of 11 (13 to 15 nm); ``make check-floorplan`` checks all 11 and
       fails on a macro moved onto a track
     - doc/floorplan.rst
   * - Top's scan enable tree, final layout
     - 2,482 buffers, 355.1 um2, 121.2 mm of wire
     - 776 buffers, 224.9 um2, 75.8 mm of wire
     - runs/top_added_cells.rst
   * - Top's wire and cell area (sign-off figures)
     - 769,264 um, 6,907.4 um2
     - 718,269 um, 6,737.2 um2
     - runs/signoff.csv
   * - Slices' register lead over the top's, slow/fast
     - -2.7 to +5.3 ps / +1.1 to +18.6 ps
     - -12.2 to -5.3 ps / -13.1 to +2.2 ps; traced, not fixed
     - runs/flat_timing.rst
   * - Top's hold on the views against flat, worst edge paths, fast corner
     - west +15.7 against +7.0 ps, east 9.3 ps pessimistic
     - west +12.8 against +15.3 ps, east +15.6 against +14.9 ps
     - runs/flat_timing.rst
   * - Flat timing, setup and hold
     - +12.1 ps, +7.0 ps
     - +2.6 ps, +8.5 ps
     - runs/flat_timing.rst
   * - ``make pin-budgets``, slice alone, link and list outputs, against
       the slice's sign-off
     - -7.0 and -1.2 ps against +23.0 ps, not traced
     - +57.4 and +71.3 ps against +64.1 and +75.7 ps in sign-off; the rest
       is the extraction
     - doc/integration.rst
   * - ``make clock-table``, west port registers
     - 158 on 158 ports, ``west_valid_q`` not traced
     - 159 on 159 ports, ``west_valid_q`` behind its reset gate
     - runs/flat_timing.rst
   * - Top's mutants in ``make signoff``, draw ``all``
     - 26 of 30, the screening step killed with signal 9
     - 29 of 30 (only 26 survives), the screening step complete
     - runs/mutants.rst
   * - ECO hold trim
     - nested ``lmap`` and ``continue`` expressions
     - plain loops; the ECO stage's DEF of both levels equal byte for
       byte
     - ``flow/common/eco.tcl``

Power grid
~~~~~~~~~~

The top's grid script took out the short VIA56 stacks, where an M8 strap
only grazes the south end of an M5 strap, by the row count in the via's
name. Where the overlap is under one row (72 nm above ``u_slice5``), the
grid command gives the kit's single-cut ``VIA56``, whose name has no row
count, so the 22 stacks stayed. The script now reads a plain ``VIA56`` as
one row. In the slice, 11 stacks where rows begin under a strap and 44
vias at the edge of a macro's supply pin had single cuts as well; the
route stage takes them out with their pads once the routes are in,
because taking them out before placement changed the routes and left a
short that the router could not clear. Each level's grid, route and final
stages log the count of supply vias with a single cut:

.. code-block:: text

   pdn: 286 shapes of short stacks removed                    (top)
   pdn: 0 supply vias with a single cut                        (top)
   pdn: 66 supply vias with a single cut (VIA45, 55, VIA34, 11) (slice)
   route: 99 shapes of grazing stacks removed                  (slice)
   route: 0 supply vias with a single cut                      (slice)
   final: 0 supply vias with a single cut                      (both)

Macros on their tracks
~~~~~~~~~~~~~~~~~~~~~~

The slice floorplan steps a macro one site towards its channel while its
pin ends lie within 12 nm of an M3 or M5 track. The loop stopped after its
fourth step without testing the last position. It now tests every
position and stops the stage after eight steps. Bin map 0 and bin counter
6 step five sites; every pin end of the 11 macros lies 13 to 15 nm from
its nearest M3 track. ``make check-floorplan`` reads the tracks from the
DEF and has one pin-end item for each macro (99 items, none failed), and
``make check-floorplan-bad`` moves bin map 0 21 nm west onto a track and
sees that item fail alone.

Clock arrival of the slices
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Not fixed. ``make clock-paths`` lists the top's clock path to each slice
pin stage by stage at both corners, and runs/flat_timing.rst, section
"Release 1.2", gives the table for both releases and the cause: the chains
aim at the slow corner only, and the branch of the tree that carries more
wire, whose delay does not scale with the corner, arrives up to 15 ps
later at the fast corner. On the routed layout the slices also arrive 5
to 12 ps after the top's registers at the slow corner, where the tree
stage had aimed them within 2 ps on estimated wires; flat setup keeps
+2.6 ps, against +12.1 ps in release 1.1. A tree of SLVT buffers with
each chain aimed at both corners was built to the routed layout; it
brought the fast corner within 5 ps but missed flat setup by 0.4 ps, and
is not in the release. The top's mean register arrival fell from 535.0 to
509.6 ps at the slow corner and from 330.3 to 313.2 ps at the fast one,
with 302 clock buffers against 279, delay chains included.

Cells and wire of the top
~~~~~~~~~~~~~~~~~~~~~~~~~

``make added-cells`` covers the top (runs/top_added_cells.rst). Of the
113.7 mm of wire and 240.2 um2 of cell area that the top gained from
release 1.0 to 1.1, 76.1 mm and 209.8 um2 were buffers that setup repair
at placement added to the ``scan_en`` tree, whose paths keep about 7 ns
of slack; they served no function. The top's placement now holds the
tree's nets during setup repair.
With the tree held, the top's
``scan_en`` tree has 776 buffers and 75.8 mm of wire, and the top's sign-off figures fall from
769,264 to 718,269 um of wire and from 6,907.4 to 6,737.2 um2 of cell area;
placement ends with +56.6 ps of setup where it had +34.4 ps on the same
inputs without the hold.

Integration notes and the clock table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make pin-budgets`` read the slice alone in the layout tool's timer,
which takes the reference register of an output delay with
``-reference_pin`` as a capture clock: early, with pessimism credit, at
setup. Sign-off's timer takes it on the data's own side and gives no
credit, so every output group of the slice read 28 to 34 ps lower in the
script than in sign-off at the slow corner. The slice alone now runs in
sign-off's timer on the final DEF and reads the extraction before and
after the constraints, as sign-off does; the rest of the difference is
the extraction (doc/integration.rst). ``make clock-table`` now follows a
west port through the one gate of its synchronous reset when buffers and
inverters lead to no register, and so finds ``west_valid_q``.

Mutants
~~~~~~~

The top bench's run ``deep_match`` fills every slice's heavy list past
entry 70, so survivor 28 is caught: 29 of 30 in ``make signoff``, with
the screening step complete (runs/mutants.rst). ``make signoff`` now
samples the machine's memory every 10 s into
``build/signoff_all/memory.log`` and keeps the kernel's kill messages for
each level. In this run the screening's two proof syntheses of the top
ran side by side from 22:20:49 to 22:28:40 UTC at 15.4 and 15.3 GB each,
and the machine had 2.7 GB of its 47 GB left at 22:26:54; the kernel
logged no kill. The three earlier runs that lost the step, one of them
with the slice's release run beside it, were stopped in the same
synthesis (``yosys exited with -9`` in its ``opt_expr`` step), where the
memory peaks. Their kernel logs were not kept, so an out-of-memory kill
is the likely cause, not a recorded one. ``make signoff`` runs nothing beside the
top's sign-off, and the release runs went one after the other.

ECO script
~~~~~~~~~~

The hold trim of ``flow/common/eco.tcl`` counts and selects with plain
loops. The ECO stage was run with the old and the new script on copies
of both routed levels, at four threads: the DEF and database of each
level are equal byte for byte, the top's with 555 hold buffers taken
off.

``make signoff`` with ``--record``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The main figures moved, so ``runs/signoff.csv`` was written anew:
``SIGNOFF_ARGS='--record -j 8' make signoff`` ran on a clean clone of
``c4f0ca2`` with an empty ``build/`` from 21:41 to 23:34 UTC, and the file
it wrote was committed as ``a20d90b``. The flow rebuilt both levels from
the RTL and wrote the hand-off in 9 minutes, and its final DEF files
equal those of the build on which the records of :doc:`flat_timing` and
doc/integration.rst were made, byte for byte. Nothing else ran beside the top's sign-off run; the
slice's two extra design rule draws ran beside the slice's.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/ecmp_slice.toml --record``
     - SIGNOFF PASS, 28 passed, ``record`` not applicable
   * - ``signoff run signoff/ecmp_top.toml --record``
     - SIGNOFF PASS, 29 passed, ``levels`` on the slice's verdict,
       ``record`` not applicable, mutant screening complete
   * - ``make scan-sim-slice``, ``make scan-sim-top``
     - 8 and 54 chains shifted, PASS
   * - ``make reset-check-slice``, ``make reset-check-top``
     - PASS
   * - ``make flat-timing``
     - PASS, 27 figures, none missed
   * - ``make check-floorplan``
     - 99 items, 0 failed, PASS

Design rule draws
~~~~~~~~~~~~~~~~~

The deck of design rules runs on a draw of 10 um windows. Two more draws
of each level ran on the same clone (``--only drc --seed 11`` and
``--seed 12``, ``runs/excerpts/drc_draws_1_2.txt``): no marker outside
the rules that stock blocks break too. Counted from where the shapes of
each window's clip lie, the sign-off run's draw and the two more held 83
of the slice's 216 windows and about 530 of the top's 1,482; the rest of each
die was not checked by the deck.

Release runs
~~~~~~~~~~~~

Each level was then judged with ``signoff run signoff/<level>.toml
--release`` on a clean checkout of ``a20d90b`` (the layouts of
``c4f0ca2`` and the recorded figures), one after the other at ``-j 8``;
the top's ``levels`` check read the slice's release run.

.. list-table::
   :header-rows: 1

   * - Level
     - From, to (UTC)
     - Verdict
   * - ``ecmp_slice``
     - 23:32:45, 00:06:06
     - SIGNOFF PASS, 29 passed, ``record`` among them
   * - ``ecmp_top``
     - 00:30:12, 01:42:29
     - SIGNOFF PASS, 30 passed, ``record`` and ``levels`` among them

Figures
~~~~~~~

Timing is at the slow corner with 5% on-chip variation, hold the worst
of all corners, and power at the typical corner on the testbench's
workload.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ecmp_slice``
     - ``ecmp_top``
     - Flat
   * - Setup, all modes (ps)
     - +20.0
     - +11.3
     - +2.6
   * - Hold (ps)
     - +8.5
     - +8.3
     - +8.5
   * - Static IR drop, VDD and VSS (limit 0.5% and 2.5%)
     - 0.33%, 0.29%
     - 1.79%, 1.61%
     -
   * - Power (mW)
     - 128.3
     - 789.4
     -
   * - Die (um2)
     - 18,547
     - 143,470
     -
   * - Cell area (um2), routed wire (um)
     - 9,172.4, 441,664
     - 6,737.2, 718,269
     -
   * - Lines and branches covered
     - 99.6%, 97.9%
     - 99.3%, 97.0%
     -
   * - Mutants caught, all (control)
     - 90% (100%)
     - 96.7% (75%)
     -

The slice's worst setup path is a west input (``west_desc[70]``), and
its outputs leave +47.0 ps (``east_result[55]``). The top's worst hold path
is ``west1_desc[0]`` into ``u_slice1`` at the fast corner (+8.3 ps on the
views, where release 1.1 read +10.0 ps), and flat timing reads the west
inputs at +15.3 ps of hold. The top's setup rose from +6.1 to +11.3 ps.
Flat setup fell from +12.1 to +2.6 ps, for the clock cause above.

The excerpts are ``runs/excerpts/release_1_2_record.txt``,
``runs/excerpts/release_1_2_slice.txt``,
``runs/excerpts/release_1_2_top.txt`` and
``runs/excerpts/drc_draws_1_2.txt``.

Release 1.1
-----------

Release 1.1 is commit ``b357c1d``. It closes flat timing, which release
1.0 left open, so the block signs off at both levels and flat in all three
modes. The RTL, the floorplans' outlines and the pins are those of release
1.0. What changed is the slice's placement of its west and east port
registers, its port budgets, the top's clock aim at the slices and the
top's ECO stage (:doc:`flat_timing`, section "Release 1.1"). The commits
after ``b357c1d`` change only documents, records, ``runs/signoff.csv`` and the
comments of the top's floorplan script, whose floorplan database stays
equal byte for byte.

The runs were made on a clean clone of ``b357c1d`` with an empty
``build/``, on the 15-core machine, in a folder from which the sign-off
command finds the specification's locked limits. The flow rebuilt both
levels from the RTL in 12 minutes, and the final DEF files equal those of
the build on which the records of :doc:`flat_timing` were made, byte for
byte.

``make signoff`` with ``--record``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The main figures of both levels moved, so ``runs/signoff.csv`` was written
anew: ``SIGNOFF_ARGS='--record -j 8' make signoff`` ran from 06:44 to
08:07 UTC, and the file it wrote was committed as ``f06e0d1``. The
``record`` check is then not applicable in these runs, and every other
check ran.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/ecmp_slice.toml --record``
     - SIGNOFF PASS, 28 passed, ``record`` not applicable
   * - ``signoff run signoff/ecmp_top.toml --record``
     - SIGNOFF PASS, 29 passed, ``levels`` on the slice's verdict,
       ``record`` not applicable
   * - ``make scan-sim-slice``, ``make scan-sim-top``
     - 8 and 54 chains shifted, PASS
   * - ``make reset-check-slice``, ``make reset-check-top``
     - PASS
   * - ``make flat-timing``
     - PASS, 27 figures, none missed
   * - ``make check-floorplan``
     - 88 items, 0 failed, PASS

The hand-off holds 18 files and their MANIFEST, the three new ones being
the slice's mean register arrival at each corner.

Release runs
~~~~~~~~~~~~

Each level was then judged with ``signoff run signoff/<level>.toml
--release``, which allows nothing open and holds the main figures to
within 2% of ``runs/signoff.csv``. The slice's run went beside the top's
run of ``make signoff`` at ``-j 6``, the top's alone at ``-j 8``, and the
top's ``levels`` check read the slice's release run.

.. list-table::
   :header-rows: 1

   * - Level
     - From, to (UTC)
     - Verdict
   * - ``ecmp_slice``
     - 07:18:41, 08:08:27
     - SIGNOFF PASS, 29 passed, ``record`` among them
   * - ``ecmp_top``
     - 08:17:22, 09:12:40
     - SIGNOFF PASS, 30 passed, ``record`` and ``levels`` among them

Figures
~~~~~~~

Timing is at the slow corner with 5% on-chip variation, hold the worst
of all corners, and power at the typical corner on the testbench's
workload. The runs with ``--record`` and the release runs gave the same
figures, except the top's mutant count (below).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ecmp_slice``
     - ``ecmp_top``
     - Flat
   * - Setup, all modes (ps)
     - +16.9
     - +6.1
     - +12.1
   * - Hold (ps)
     - +7.8
     - +10.0
     - +7.0
   * - Static IR drop, VDD and VSS (limit 0.5% and 2.5%)
     - 0.38%, 0.33%
     - 1.79%, 1.60%
     -
   * - Power (mW)
     - 127.9
     - 786.7
     -
   * - Die (um2)
     - 18,547
     - 143,470
     -
   * - Lines and branches covered
     - 99.6%, 97.9%
     - 99.1%, 96.3%
     -
   * - Mutants caught, all (control)
     - 90% (100%)
     - 93.3% (75%) in the release run; 86.7% in the run with ``--record``
     -
   * - DRC windows checked
     - 44 of 216
     - 297 of 1,482
     -

The slice's worst setup path is a west input (``west_desc[109]``), and
its outputs leave 23.0 ps at the worst (``link_bytes[20]``). The top's
worst setup path ends at a west pin of ``u_slice2`` (+6.1 ps on the
views); its east outputs leave 110.6 ps, where release 1.0 left 63.4 ps
on the views and missed by 18.2 ps flat. Flat timing passes in every mode
at both corners, with +12.1 ps of setup inside the top and +14.1 ps on
the west inputs, and +7.0 ps of hold on the west inputs at the fast
corner. In the top's run with ``--record``, the command's step that sets
aside survivors that no output can show was stopped again (the synthesis
it calls was killed), so every survivor counted: 26 of 30 (86.7%),
against the bar of 85%. Run alone in continuous integration on commit
``584a44e`` (``-j 7``), the same step's synthesis of the whole top took
367 s and 15.4 GB at its peak and completed, and only survivors 26 and 28
of the draw ``all`` were left (93.3%). In ``make signoff`` it runs beside
the top's other checks at ``-j 8``, and in all three runs of ``make
signoff`` so far it ended on signal 9. Both an out-of-memory kill and the
command's own time-out send that signal. The logs that would tell them
apart were not kept, so the cause is not determined, and ``make signoff``
was not changed. Survivor 28 (entry 70 of slice 0's heavy list lost when a
bin above it is hit again) still has no run of the top bench that makes
it. The deck of design rules runs on a draw of 10 um windows, as in
release 1.0; no extra draw was made for release 1.1.

Hand-over items
~~~~~~~~~~~~~~~

The items are those of release 1.0 below, made by the same targets, with
the slice's mean register arrival at each corner added
(``ecmp_slice_<corner>.clock``), which a chip's clock tree needs to aim
the slices' pins. The records are :doc:`timing_views`,
``doc/integration.rst`` (budgets), :doc:`flat_timing` and :doc:`bist`.

The excerpts are ``runs/excerpts/release_1_1_record.txt``,
``runs/excerpts/release_1_1_slice.txt`` and
``runs/excerpts/release_1_1_top.txt``.

Release 1.0
-----------

Release 1.0 is commit ``7c77ee6``. Its runs were made on a clean clone of
that commit with an empty ``build/``, on the 15-core machine, in a folder
from which the sign-off command finds the specification's locked limits,
so that its ``lock`` check ran. The flow rebuilt both levels from the RTL.
The final DEF files equal those of commit ``1ce6234``, on which the
closure runs were made, byte for byte, and the GDS files differ from them
only in their dates.

``make signoff``
~~~~~~~~~~~~~~~~

``make signoff`` ran from 23:53:32 to 00:54:46 UTC (61 minutes). The
largest process took 15.8 GB.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (min)
     - Result
   * - Both levels to GDS, timing views and the hand-off
     - 7.4
     - 15 files in ``build/handoff`` and their MANIFEST
   * - ``signoff run signoff/ecmp_slice.toml``
     - 17.9
     - SIGNOFF PASS, 29 passed
   * - ``signoff run signoff/ecmp_top.toml``
     - 34.5
     - SIGNOFF PASS, 30 passed, ``levels`` on the slice's verdict
   * - ``make scan-sim-slice``, ``make scan-sim-top``
     - 0.1
     - 8 and 54 chains shifted, PASS
   * - ``make reset-check-slice``, ``make reset-check-top``
     - 0.1
     - no unknown after reset, PASS
   * - ``make flat-timing``
     - 1.1
     - OPEN, 2 of 27 figures missed (func and mbist setup at SS)
   * - ``make check-floorplan``
     - 0.1
     - 88 items, 0 failed, PASS

The command ends with these verdict lines and exits with an error,
because flat timing is not a pass::

   ecmp_slice: SIGNOFF PASS
   ecmp_top: SIGNOFF PASS
   scan-sim-slice: PASS
   scan-sim-top: PASS
   reset-check-slice: PASS
   reset-check-top: PASS
   flat-timing: OPEN
   check-floorplan: PASS

Release runs
~~~~~~~~~~~~

Once the top's run of ``make signoff`` had ended, each level was judged
with ``signoff run
signoff/<level>.toml --release -j 8``, which allows nothing open and holds
the main figures to within 2% of ``runs/signoff.csv``. The top's
``levels`` check read the slice's release run.

.. list-table::
   :header-rows: 1

   * - Level
     - From, to (UTC)
     - Verdict
   * - ``ecmp_slice``
     - 00:53:50, 01:15:58
     - SIGNOFF PASS, 29 passed, ``record`` among them
   * - ``ecmp_top``
     - 01:16:31, 02:09:13
     - SIGNOFF PASS, 30 passed, ``record`` and ``levels`` among them

Figures
~~~~~~~

Both runs of each level gave the same figures, except the top's mutant
count (below). Timing is at the slow corner with 5% on-chip variation,
hold the worst of all corners, and power at the typical corner on the
testbench's workload.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ecmp_slice``
     - ``ecmp_top``
     - Flat
   * - Setup, all modes (ps)
     - +30.0
     - +8.6
     - -18.2 in func and mbist (TNS -180.3)
   * - Hold (ps)
     - +9.1
     - +10.0
     - +9.4
   * - Static IR drop, VDD and VSS (limit 0.5% and 2.5%)
     - 0.42%, 0.29%
     - 1.79%, 1.61%
     -
   * - Power (mW)
     - 128.4
     - 789.2
     -
   * - Die (um2)
     - 18,534
     - 143,379
     -
   * - Lines and branches covered
     - 99.6%, 97.9%
     - 99.1%, 96.3%
     -
   * - Mutants caught, all (control)
     - 90% (100%)
     - 93.3% (75%); 86.7% in ``make signoff``
     -
   * - DRC windows checked
     - 44 of 216
     - 297 of 1,482
     -

In the top's run of ``make signoff`` the command's step that sets aside
survivors that no output can show was stopped (the synthesis it calls was
killed), so every survivor counted: 26 of 30 caught (86.7%). In the release
run the step completed, two survivors proved equivalent, and 28 of 30 were
caught (93.3%), as in :doc:`mutants`. The bar of 85% is met either way.
The release run took 53 minutes at ``-j 8``. The design rule
deck runs on a draw of 10 um windows, as it does for every block of this
size. Two more draws of each level (``--only drc --seed 11`` and
``--seed 12`` on the same clone, ``runs/excerpts/drc_draws.txt``) found
no marker either. Together the three draws held about 560 of the top's
1,482 windows and about 80 of the slice's 216, counted from where the
shapes of each window's clip lie; the rest of each die was not checked by
the deck.

Flat timing is not closed (:doc:`flat_timing`): the east outputs of the
slices miss setup by up to 18.2 ps flat, while the same pins meet their
budgets at each level. The miss stands on ``signoff/pending`` after three
attempts, and the design as a whole is therefore not signed off.

Hand-over items
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Made by
     - Record
   * - Slice abstracts with budgets: LEF, Liberty at SS, TT and FF (one
       corner a session, without the port driver), SDC by mode
     - ``make handoff``, ``make pin-budgets``
     - :doc:`timing_views`, the budgets in ``doc/integration.rst``
   * - Top GDS with the six slices merged, the top's LEF, Liberty,
       netlist, SPEF and SDC
     - ``make handoff``
     - :doc:`top_signoff`, this record
   * - Flat timing of both levels on their extraction, all modes, SS and
       FF
     - ``make flat-timing``, ``make level-paths``
     - :doc:`flat_timing`
   * - BIST: March C- on all 66 macros, per-macro flags over AHB-Lite,
       planted faults, the same on the final netlists
     - ``make bist-runs``
     - :doc:`bist`

The excerpts are ``runs/excerpts/make_signoff.txt``,
``runs/excerpts/slice_release.txt`` and ``runs/excerpts/top_release.txt``.
