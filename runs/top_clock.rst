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

Release 1.3: a trunk of its own
-------------------------------

Release 1.2 left the slices' registers 5.3 to 12.2 ps after the top's at
the slow corner and -13.1 to +2.2 ps off them at the fast one
(runs/flat_timing.rst, "Release 1.2"). The cause was the tree builder's
choice of branch: ``u_slice0`` to ``u_slice3`` hung below a BUFx4f whose
delay is mostly cell, ``u_slice4`` and ``u_slice5`` below two BUFx12f with
about 40 ps of wire. Cell delay is 1.6 to 2.0 times slower at the slow
corner than at the fast one, wire delay the same at both, so chains aimed
at one corner could not hold the other.

The tree stage now builds the way to the slice pins itself
(flow/common/cts.tcl and flow/common/block_clock.tcl):

1. The six slice pins leave the ``core_clk`` net before the tree is built,
   and the tree builder reaches the top's registers alone.
2. A head buffer stands at the middle of the slice pins (127.3, 281.7 um,
   in the band), fed from the root buffer's net by one BUFx12f repeater.
   A trunk buffer (BUFx4f) at each slice pin drives the pin and the next
   trunk buffer on its side, 92 um on: three above the band, three below.
   No repeater can stand between them, since the way runs over a slice.
3. The register tree hangs from the head too, behind a delay line of
   BUFx4f, so that every path between a slice and the top's registers
   shares the root, the feed and the head.
4. The aim at both corners: the delay line grows while the latest slice is
   late by more than 8 ps at the slow corner; each slice pin then takes a
   chain of BUFx4f while the mean of its two corners' errors is more than
   7 ps early; last, every cell of the trunk, the line and the chains takes
   the threshold voltage (SLVT, LVT or RVT) that lowers the largest error
   of the twelve, one cell at a time. An error is the top's mean register
   arrival less the slice's mean register arrival, which is the pin's
   arrival plus the slice view's mean register arrival and what the pin's
   present clock slew costs on the view's clock tree paths.
5. The ECO stage aims again on the routed wires, by threshold voltage
   alone, which keeps every footprint and wire.

The trunk's cells are placed FIRM once aimed, so that repair and
legalizing do not move them. All figures below are from this session's
builds on one placement (commit ``cc98213`` and the steps that led to it);
errors are slow/fast in ps, positive for a slice that is early.

.. list-table::
   :header-rows: 1

   * - Build
     - Tree stage, largest error
     - Routed, largest error
     - Taken
   * - Trunk from the deepest net that all registers share, no delay
       line
     - the slices 125 to 193 ps late at the slow corner: without the
       slices the register tree is 246 ps deep, against the slices' own
       230 ps behind their pins
     - not routed
     - no
   * - BUFx12f trunk buffers, delay line at the root
     - 10.0 (the outer slices +7.8/-8.9 and +10.0/-9.5)
     - 18.4 (``u_slice5`` -4.3/-18.4)
     - no: the 92 um segments behind a BUFx12f are 1.4 to 1.5 times
       slower at the slow corner, the chains 1.7 times
   * - BUFx12f with a repeater every 32 um
     - 10.6; the repeaters over a slice were legalized into the channels,
       and the outer slices came 62 ps later
     - not routed
     - no
   * - BUFx4f trunk buffers, delay line at the root
     - 2.5
     - 9.6, after the ECO 2.8
     - no: ``make level-paths`` read the east outputs 8.1 ps worse on the
       views than flat (below)
   * - BUFx4f trunk buffers, register tree behind the head
     - 3.6
     - 5.3, after the ECO 3.8
     - yes
   * - The same, aimed 1.1/1.7 ps late at the tree stage for what
       routing added on average
     - 4.7
     - 13.7, after the ECO 4.7
     - no: routing moved each slice by a different amount

Two faults of the first aims were found on the way. The slices' insertion
was taken with the pin's slew before the chain stood, when a trunk buffer
drove the pin over its 92 um of wire; the chain's last buffer then
sharpened the slew, and the view's clock tree paths made the slice up to
10 ps earlier than aimed. The insertion is now taken at each pin's present
slew whenever an error is read. The top's mean was also carried from
before the delay line by the arrival at the first tree buffer, while the
line's last buffer drives the tree's first buffers from another place than
the root did; the mean is now measured again once the line stands.

Level paths and the reference register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's port budgets count from ``at_mean_arrival``, the register
nearest the mean at every corner. On the top with the slices' views that
is one of the top's own registers; in flat timing, where the slices'
76,398 registers count as well, it can be a slice's register. With the
delay line at the root, flat timing took ``u_slice2/u_heavy_list.live[40][16]``,
whose path shares the feed and the head with the east outputs of the
other slices: the hold check of ``east5_result[5]`` got 9.8 ps of
reconvergence pessimism back flat against 3.5 ps on the views, and read
+22.4 ps flat against +14.3 ps on the views. With the register tree behind
the head, every path between a slice and the top's registers shares those
stages, and the difference fell to what the two references' arrivals
differ by (below, and runs/flat_timing.rst, "Release 1.3").

Sign-off's reading
~~~~~~~~~~~~~~~~~~

The aims above and ``make clock-table`` are taken in the layout tool's
timer on the flow's extraction. Sign-off's timer reads the top's worst
hold path at the fast corner, ``west0_desc[139]`` into ``u_slice0``, at
+7.5 ps, where the layout tool reads it at +14.4 ps on the same final
layout. Of the 6.9 ps, 10.8 ps lie in the late arrival at the clock pin of
``u_slice0``, the outermost slice above the band (162.6 against 151.8 ps):
7.8 ps in the last trunk stage, whose input net is the 92 um wire over
``u_slice1`` (35.2 against 27.4 ps for the wire and ``block_clock_core_clk_up_2``),
and 4.0 ps in the feed. The two extractions give these nets the same
resistance and capacitance to 1% (1,371 and 1,364 ohm, 17.0 and 16.6 fF
for the wire into the last stage), so the timers differ in how they reduce
and delay a long unbuffered wire, which sign-off's extraction writes as
eight resistors and the flow's as thirty. Sign-off also takes another
reference register for the port budgets (``u_load_unit.loads[719]``,
274.2 ps early, against ``u_move_engine.arm_age[4]``, 270.1 ps), which
takes back 4.1 ps.

Each slice's lead in sign-off's timer was taken once, by hand and not by
a make target: the timer of the sign-off command read the release run's
layout and its extraction, one corner a session, and gave the mean
arrival at the top's registers and the arrival and slew at each slice
pin; the slice's mean is the pin's arrival plus the view's mean register
arrival at that slew, as in the clock table.

.. list-table:: Lead of the top's registers in sign-off's timer (ps)
   :header-rows: 1

   * - Corner
     - Top's mean
     - ``u_slice0``
     - ``u_slice1``
     - ``u_slice2``
     - ``u_slice3``
     - ``u_slice4``
     - ``u_slice5``
   * - slow
     - 490.2
     - -2.9
     - -0.3
     - +0.1
     - +1.5
     - -2.9
     - -2.1
   * - fast
     - 294.5
     - -4.0
     - +4.7
     - +4.7
     - +3.9
     - -0.3
     - -4.0

Sign-off's timer keeps every slice within 5 ps of the top's registers at
both corners, within 4.7 ps against the layout tool's 3.8 ps; the outer
slices, behind two wires over a slice, come later in it at the fast
corner by about 6 ps, and the west inputs of ``u_slice0`` lose that much
hold.

Release 1.3: the flow extracts as sign-off does
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The difference above was traced further on the candidate's final layout
(commit ``04c5b71``), by hand, at the fast corner in the func mode:

.. list-table:: Clock pin of ``u_slice0`` (late arrival) and the top's worst hold
   :header-rows: 1

   * - Timer
     - Extraction
     - ``u_slice0/core_clk``
     - Worst hold
   * - sign-off's
     - sign-off's (the release run's ``FF.spef``)
     - 162.6 ps
     - +7.5 ps
   * - sign-off's
     - the layout tool's, of the same layout
     - 151.7 ps
     - +12.0 ps
   * - the layout tool's
     - the layout tool's
     - 151.8 ps
     - +12.0 ps
   * - the layout tool's
     - sign-off's program, run on the final DEF with the cut resistances
       of the flow's database
     - 162.7 ps
     - +7.3 ps

The two timers agree to 0.1 ps on either extraction; the extractions
differ. Sign-off's extraction is made by an older build of the extractor
than the layout tool's. It keeps a straight wire that is longer than its
merging limit as one resistor: the 92 um wire over ``u_slice1`` into
``block_clock_core_clk_up_2`` is one resistor of 1,151.7 ohm between two
nodes of 2.5 fF, with 12.0 fF of coupling on the far node, where the
layout tool's extraction writes 30 resistors of about 45 ohm with the
capacitance spread along them. The lumped form puts most of the wire's
capacitance behind all of its resistance, so the wire's delay rose from
10.9 to 17.6 ps, its far end's slew from 35 to 38 ps and the last trunk
buffer's output slew from 44 to 60 ps; the feed's wire added 3.5 ps more.
The inner slices, whose trunk wires are shorter or broken by chains,
moved 2 to 3 ps, the outer ones 7 to 10 ps. Total resistance and
capacitance were the same to 1%, which is why the first reading (above)
put the difference in the timers.

The flow now extracts every routed layout with sign-off's program
(``extract_routed`` in flow/common/setup.tcl, flow/common/extract_def.tcl):
the route stage's repair, the ECO stage's aim of the trunk and its hold
margin, the timing views of both levels, and the netlists of flat timing,
the clock table, the level paths and the pin budgets. The session writes
its layout as DEF, the program reads it with the same LEF files and the
cut resistances of the session's database, and the session reads the
result back, once for each corner it has loaded. On the slice this
changed no cell or wire (its route stage repairs nothing on a routed
slice that meets timing, and its ECO stage found no failing endpoint);
only its views changed, by the extraction.

Clock slew at the typical corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The candidate's one failing item was the clock slew of
``u_regs.cmd_rdata[12]``: 60.6 ps against 60 ps at the typical corner.
Sign-off's timer read four clock pins over 55 ps at the typical corner
(60.6, 58.5, 57.7 and 55.8 ps) and 1,277 over 45 ps at the slow corner;
each of the four lies 93 to 98 um from the tree buffer that drives it,
where the placer had put it away from the other registers of its clock
gate (for ``cmd_rdata[12]``: four flops within 16 um of the buffer, the
fifth 95 um off). The tree builder gives the registers of one clock gate
one buffer wherever they stand.

The tree stage now groups the sinks of each tree buffer's net, each
group within 60 um of its first member (``clock_split_distance`` in
flow/ecmp_top/settings.tcl). The group nearest the buffer stays on it;
every other group of registers and clock gates alone that lies more than
60 um from the buffer gets a copy of the buffer at its centre, driven
from the buffer's own input, so that it keeps its depth in the tree
(``split_far_sinks`` in flow/common/cts.tcl). A first version moved every
far sink to one copy: on a net whose buffer stood between two groups
that put one copy 150 um from one of its registers, with 107 ps of slew
at the typical corner, so the groups were made.

Release 1.3's reading
~~~~~~~~~~~~~~~~~~~~~

On release 1.3 (commit ``31679f3``, runs/release.rst), whose flow extracts
with sign-off's program, the ECO stage read the top at setup +15.4 ps and
hold +12.0 ps after its edits, and sign-off's release run read setup
+15.5 ps and hold +12.0 ps; the worst hold is now a scan path inside the
band, and ``west0_desc[139]`` no longer limits it. The ECO stage's trunk
aim left every slice within 3.1 ps of the top's registers in its own
reading; ``make clock-table`` reads 3.0 ps (runs/flat_timing.rst,
"Release 1.3, sign-off's extraction"). Sign-off's clock slew at the
typical corner is 38.0 ps at most, on ``u_move_engine.projected[58]``;
the tree stage made three copies of tree buffers (``clock_split_0`` to
``clock_split_2``) for registers 74.5 to 89.5 um from theirs.
