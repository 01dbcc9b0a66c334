Specification
=============

The block is the adaptive load-aware ECMP engine of one half of the router.
It takes one descriptor from each of six parser pipes, hashes the flow key
into a bin of the descriptor's ECMP group, maps the bin to one of 64 member
links and sends the result to the traffic manager. Every descriptor also
adds its length to a byte count of its bin and of its link. Once an interval
the shared logic averages the link loads, marks each link over, normal or
under, and moves the heaviest bins of overloaded links to underloaded links
of the same link set. A bin is rewritten only after it has been idle for the
programmed flowlet gap in every slice, so that the packets of a flow keep
their order.

Ports, registers and cycle numbers are given in :doc:`interface`.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
   * - ``ecmp_slice``
     - ``u_slice0`` to ``u_slice5``, north to south
     - one pipe: hash, group table, bin map, bin counters, link counters,
       heavy list and shadow list, move watch, BIST collars
   * - ``ecmp_top``
     - one
     - AHB-Lite slave and bridge, register block, table access engine,
       interval timer, load unit, move engine, MBIST sequencer

The slice is hardened once and placed six times. Its RTL has one sizing
parameter, K, the depth of the heavy list and of the shadow list (4 to 72).

Sizing
~~~~~~

K is set from the first synthesis of the slice, to the value whose cell
count comes nearest the slice estimate of 46,000 cells. The counts below
are from the synthesis of ``ecmp_slice`` by the project's synthesis script
on 2026-12-21, with the 11 macros counted as cells.

.. list-table::
   :header-rows: 1

   * - K
     - Cells
     - Flops
   * - 56
     - 39,560
     - 11,266
   * - 64
     - 41,975
     - 11,994
   * - 72
     - 44,850
     - 12,722

Each step of K adds about 330 cells and 91 flops, so even the top of the
range stays under the estimate, and K is 72. Nearly all of the growth is in
the lists, and the east half of the slice, which holds them, grows with K
(DR-5). The top, with the slices as black boxes, synthesizes to about
27,000 cells against its estimate of 28,000.

Slice
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Work
   * - ``ecmp_crc32``
     - CRC-32 of key and group over n and n+1
   * - ``ecmp_bin_calc``
     - carry-save reduction of hash x count with base as one more row, then
       the final adder
   * - ``ecmp_counter_update``
     - the counter loop: forwarding, half select, saturating add, stamp and
       stamp scan
   * - ``ecmp_interval_flags``
     - 2,048 interval flags
   * - ``ecmp_move_watch``
     - watch register, move check, report, decision and hold
   * - ``ecmp_heavy_list``
     - live list, shadow list and shadow search
   * - ``ecmp_link_counters``
     - 64 link counters and the link dump
   * - ``ecmp_collar_sram``, ``ecmp_collar_rf``
     - BIST collars

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Organisation
   * - Group table
     - ``fakeram7_256x32``, single port
     - 1
     - one entry a group
   * - Bin map
     - ``fakeregfile_128x64``, 1R1W with bit mask
     - 2
     - eight members a word, one a byte lane. Bin b is in macro b[10],
       word b[9:3], lane b[2:0].
   * - Bin counters
     - ``fakeregfile_128x64``
     - 8
     - two bins a word. Bin pair p = b >> 1 is in macro p[2:0], word
       p[9:3].

Each macro sits behind a wrapper and a BIST collar. The collar adds one 2:1
multiplexer on address, data, mask and enable, selected by ``bist_mode``, and
nothing on read data. It has a comparator, with the expected data
delayed to the read latency, and a sticky fail flag cleared by
``bist_clear``.

The counter update is a loop of one cycle. The sum register of n+7 feeds
the forwarding multiplexer of n+6. A descriptor reads its counter word at
n+4, three edges before the write of a descriptor one cycle ahead of it
lands, so the forwarding compare at n+4 covers the three writes in flight.
The macro's read data is never used when the same word is being written at
that edge, and the simulation models of the register file return an
unknown value in that case so that a testbench would see any such use.

Interval flags (2,048 flops) make a bin count from zero at its first
descriptor of an interval. No sweep of the counter macros is needed, and a
count that restarts early in an interval is never erased (DR-1). The flags
are held in 64 banks of 32, each behind a clock gate, and a flag is
read over n+4 and n+5 to keep the 2,048 to 1 select out of one cycle.

The heavy list is the hardest timing path of the slice. Every cycle the
candidate's weight is compared with all K entries, which gives a
thermometer code of the insertion point, and a bin compare with a
log-depth prefix OR gives the entry that the candidate replaces. Each entry
then keeps its value, takes the entry above or below it, or takes the
candidate. The candidate goes above entries of equal weight, so with counts
that only grow or saturate its new place is never below its old one
(DR-10). The shadow read pointer is one-hot, so the head select and the pop
need no decoder, and a shadow search takes four cycles.

The list registers its inputs once and the link counters register theirs
twice, to meet timing, with the interval marker delayed alike. Both
therefore see the same interval boundary as the bin counts, and only the
shadow copy and the link dump move later. The link counters have one
32-bit saturating adder, split into a read stage and an add stage with
forwarding between them.

Top
~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Work
   * - ``ecmp_ahb_slave``
     - AHB-Lite slave on ``fabric_clk``
   * - ``ecmp_bridge``
     - request and acknowledge handshake between the clock domains
   * - ``ecmp_regs``
     - register block, configuration, status and ready
   * - ``ecmp_table_engine``
     - GROUP and MAP accesses to the six slices, entry check
   * - ``ecmp_interval_timer``
     - ticks and the interval-end pulse
   * - ``ecmp_load_unit``
     - six-way sum of the link dumps, load average, over mask
   * - ``ecmp_move_engine``
     - merge of the six shadow heads, choice of link, move handshake,
       projected loads
   * - ``ecmp_mbist_seq``
     - March C- operations to all 66 collars

The bridge is a four-phase request and acknowledge handshake with held data
in each direction, each signal crossing through ``ecmp_sync``. Each side has
a reset flag, set by that side's reset, and a flag that follows the other
side's reset flag through the synchronizer. No request starts while either
flag is up or the other side's handshake is not idle, so a request that
lived across a reset is never served again (DR-3).

Every functional signal between a slice and the top is registered on both
sides of the boundary, with only buffers between. Each broadcast to the
slices comes from one register, so it reaches all six in the same cycle
with no padding register (DR-2). The link dumps run in lockstep, so the top
registers ``link_valid`` and ``link_index`` of ``u_slice0`` only, and
``link_bytes`` of all six.

The move engine projects each commit with the bin's weight summed over the
six slices. At ARM each slice looks the bin up in its shadow list, popped
entries included, and returns the weight with its report. Without this sum a
bin that is equally heavy in all six slices would be projected at one sixth
of its weight and moved far too often. After a pop the engine samples the
heads again 7 edges after its pop register loads. This needs each slice to
show its next head within 4 edges of its pop input register, which the
slice meets (see Heavy list in :doc:`interface`). The two arrays of 64
loads (averaged and projected) are most of the top's area.

A drain takes about 9 cycles for each skipped entry and about 50 for each
armed one. Six full shadow lists at K = 72 hold 432 entries, which need at
most about 21,600 cycles, well inside an interval at the reset values
(1,024,000 cycles). A shorter interval cuts the drain short.

Wrappers
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Contains
     - Ports
   * - ``ecmp_sram_group``
     - ``fakeram7_256x32``
     - ``clk``, ``enable``, ``write``, ``addr``, ``wdata``, ``rdata``
   * - ``ecmp_rf_128x64``
     - ``fakeregfile_128x64``, both clocks on ``core_clk``
     - ``clk``, ``read``, ``raddr``, ``rdata``, ``write``, ``waddr``,
       ``wdata``, ``wmask``
   * - ``ecmp_clock_gate``
     - ``ICGx1_ASAP7_75t_R``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
   * - ``ecmp_sync``
     - two flops
     - ``clk``, ``rst_n``, ``d``, ``q``

Floorplan
---------

The slice is about three times as wide as it is tall. Its eleven macros
stand in one row along the north edge, only mirrored and never rotated by
90 degrees, because the kit's devices must keep one direction. The logic
follows the pipeline from west to east below the row, and the lists and
link counters take the east end at full height. The west and east pins are
on M4 at those edges, and all other pins are on M5 at the south edge, which
faces the band.

The top stacks the slices north to south, with ``u_slice3`` to
``u_slice5`` mirrored about the x axis so that every slice faces the band.
The shared logic stands in the band between ``u_slice2`` and ``u_slice3``.
Descriptor pins are on the west edge and result pins on the east edge,
each level with its slice. ``core_clk`` and ``core_rst_n`` enter on the
west edge at the band, and the AHB-Lite, scan and BIST pins are on the
south edge.
Outlines, keep-outs, regions, pins, the power grid and scan stitching are
derived in :doc:`floorplan`.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Loads
   * - ``core_clk``
     - 727 ps (10 ns in shift)
     - west edge of the die, at the band
     - every register of the slices and of the top except the AHB-Lite
       slave, and every macro
   * - ``fabric_clk``
     - 2.0 ns (10 ns in shift)
     - south edge
     - the AHB-Lite slave and its side of the bridge

The two clocks are asynchronous. The bridge is the only crossing, and its
synchronizers are behind the wrapper ``ecmp_sync``. Every reset is
synchronous, because the ASAP7 scan flop has no asynchronous reset. The
core reset is registered at the top and again at each slice, so the slices
leave reset in the same cycle.

The top's clock brings each slice's registers to the mean arrival of the
top's own registers at both corners. The slice's flow writes the mean
arrival of its registers after its pin beside its timing views for each
corner, from a pin with no slew (227.5 ps at the slow corner and 144.5 ps
at the fast one), and the top adds what the pin's present clock slew costs
on the view's clock tree paths. The slices' clock pins are not on the
top's tree: each clock pin is at the middle of its slice's band-facing
edge, all six at the same x, and a trunk of its own reaches them. A head
buffer at the middle of the six pins, fed from the root buffer, drives a
trunk buffer at each pin, one after the other above and below the band,
and the top's register tree hangs from the same head behind a delay line
that makes up for the slices' own trees. A chain at each pin and the
threshold voltage of every cell of the trunk, the line and the chains
bring every slice's mean within 5 ps of the top's at both corners: within
3.0 ps by ``make clock-table`` in the build of commit ``bcab25a``
(runs/flat_timing.rst, section "Release 1.3, sign-off's extraction"). The
layout flow aims on estimated wires at the clock tree stage and again on
the routed wires in its ECO stage, which it extracts as sign-off does.

Within the slice, the west and east port registers arrive with the
slice's mean. The tree builder balances them with the rest, and its skew
bound of 30 ps holds them within the 30 ps of the mean that sign-off
allows on port paths.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - ``mbist_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 0
     - 727 ps and 2.0 ns
   * - ``mbist``
     - 0
     - 0
     - 1
     - 727 ps and 2.0 ns
   * - ``shift``
     - 1
     - 1
     - 0
     - 10 ns on both

The mode pins are held by case analysis in each mode. They and the scan
chain ends are buffered nets, never registered, because a scan flop in their
path would shift them as chain data (DR-4).

Test
----

Scan is full, with mux-D flops (``SDFHx*``), swapped in after the floorplan
and stitched by location after the first global placement. Each slice has 8
chains within 10% of each other, ending at its own scan pins. The top has
five chains on ``core_clk`` and one on ``fabric_clk``, and no chain crosses a
slice except at its pins.

Clock gates are ``ICGx1`` cells. Those in the RTL are placed through
``ecmp_clock_gate`` with the test enable driven by ``scan_en``. Synthesis
also gates banks of registers that share an enable, and scan insertion must
connect the test enable of each of these gates to ``scan_en`` as well, or
shift would stop at a closed gate.

The data flops of the heavy list and the shadow list have no reset. Only
their valid bits, the shadow read pointer and the pipeline valid bits are
reset, and the list outputs are 0 while no head is valid, except in the
first cycle in which a core reset has cleared the valid bit, when they can
still show the head from before the reset. No control output is unknown
after reset.

Memory BIST runs March C- on all 66 macros in parallel, one operation a
cycle over 256 addresses, which is 2,560 operations. The sequencer's done
follows its start pulse by 2,569 cycles, because it waits 8 cycles after the
last read, which is more than the fail flag needs to reach the top's fail
register. With the ``mbist_done`` pin register the run takes 2,570 cycles,
against the limit of 5,000.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Uncertainty
     - setup 22 ps on ``core_clk`` and 60 ps on ``fabric_clk``, hold 8 ps
   * - On-chip variation
     - 5% early and late on cells and nets, 10% on the macros, whose views
       are typical only
   * - Static IR drop
     - 0.5% in the slice and 2.5% at the top, 3% in all
   * - SLVT share
     - at most 35% of cells

Port budgets
~~~~~~~~~~~~

Delays outside the block, in ps, on the clock of the port. Minimum
delays are 0, except at the slice's west inputs, which take 10 ps. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs
drive 4 fF.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - ``func``, ``mbist``
     - ``shift``
   * - top
     - ``westN_valid``, ``westN_desc``
     - 364
     - 4,000
   * - top
     - ``eastN_valid``, ``eastN_result``
     - 327
     - 4,000
   * - top
     - ``ahb_*``, ``fabric_rst_n``, ``scan_in[53]``, ``scan_out[53]``
       (``fabric_clk``)
     - 1,100
     - 4,000
   * - top
     - ``core_rst_n``, mode pins, ``scan_in`` and ``scan_out`` 0 to 52,
       ``mbist_done``, ``mbist_fail``
     - 436
     - 4,000
   * - slice
     - ``west_valid``, ``west_desc``
     - 465
     - 4,040
   * - slice
     - ``east_valid``, ``east_result``
     - 545
     - 4,040
   * - slice
     - ``scan_en``, ``scan_mode``, ``bist_mode``, ``scan_in``,
       ``scan_out``
     - 476
     - 4,040
   * - slice
     - every other port, ``core_rst_n`` included
     - 436
     - 6,000

The west, east and AHB-Lite figures at the top's pins are the
specification's. Other top pins on ``core_clk`` get 60% of the cycle
(0.6 x 727 = 436 ps).

The slice's west and east port registers stand at their pins
(doc/floorplan.rst), so these ports keep inside the slice only what the
register and its pin buffer need, and leave the rest of the cycle to the
channel and the top. At the slow corner an east output needs the
register's clock-to-output (58 ps for ``SDFHx1``), its pin buffer (about
20 ps) and about 25 ps for on-chip variation between the launching
register's late clock and the reference register's early one. 182 ps
inside, 22 ps of it the uncertainty, covers these with room for the
register's place in the tree, so the east ports get 727 - 182 = 545 ps
outside. A west input needs its
pin buffer, the register's setup time (about 35 ps), the same 25 ps of
variation, and the hold buffers that its minimum delay asks for at the
fast corner, which take up to 70 ps at the slow one. It gets 262 ps inside
and 465 ps outside. The top drives each west pin through its port buffer
and channel wire, which take at least 10 ps at the fast corner (16 ps in
the build of release 1.1), and checks hold at the pin on the slice's
views. The slice therefore takes a minimum delay of 10 ps at its west
inputs, and its hold buffers there cover only what the top's path leaves.
With 0 ps, the slice and the top each padded these paths to their own
margin, and flat timing found 25 ps of hold to spare at the fast corner
on paths that missed setup by 1.3 ps at the slow corner. With the top's 364 ps and 327 ps and about 40 ps
for the channel's port buffers and wire, a whole west path has 61 ps to
spare and a whole east path 178 ps.

A slice test pin that passes straight to a top pin gets the top's budget
and those 40 ps, 436 + 40 = 476 ps. A
slice port that is registered on both sides of the boundary gets 436 ps
outside, which leaves 291 ps inside for the boundary register's
clock-to-output or setup, a few buffers and 22 ps of uncertainty. In shift
the top pins have 4,000 ps outside, a slice pin that passes to a top pin
40 ps more, and the other slice ports 60% of 10 ns.

Timing exceptions
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Paths
     - Exception
     - Reason
   * - from ``scan_in`` and to ``scan_out``, outside ``shift``
     - multicycle of 13 ``core_clk`` cycles (9,451 ps), or 5
       ``fabric_clk`` cycles for chain 53, with hold at the launching edge
     - see below
   * - between ``core_clk`` and ``fabric_clk``
     - maximum delay of one period of the receiving clock, clock latency
       ignored, and no hold check
     - the bridge holds its data until the other side has seen the
       synchronized request or acknowledge, which takes at least one
       receiving period, and the clocks have no phase relation
   * - from the mode pins, in the merged view of synthesis and layout
     - maximum delay of 10 ns and no hold check
     - the pins change only between tests and no faster than the 10 ns
       scan clock
   * - to ``mbist_done`` and ``mbist_fail``, outside ``shift``
     - multicycle of 2 ``core_clk`` cycles, with hold at the launching edge
     - see below

The chain ends carry data only in shift. The scan input of a chain reaches
its first flop only through the scan multiplexer, which selects it only
while ``scan_en`` is high, and the chain's last flop drives ``scan_out``
for the tester alone. Case analysis holds ``scan_en`` at 0 in ``func`` and
``mbist``, so no path from or to a chain end is exercised in those modes.
The bounds of 13 core cycles and 5 fabric cycles stay within the 10 ns
shift period at which the chain ends are timed in ``shift``.

The BIST status pins are on the south edge, about 280 um from their
registers in the band, and the route to them takes longer than the 269 ps
that their budget of 436 ps leaves in one cycle. ``mbist_fail`` holds
still around ``mbist_done`` as the Memory BIST section of :doc:`interface`
states, so a pair that a tester reads a cycle late is still one result.
The top testbench fails any run that breaks this rule, from the fourth
edge after a core reset is released. ``mbist_en`` has no exception of its
own. It is held by case analysis in every mode, and the merged view
bounds it with the other mode pins.

Power and intervals
~~~~~~~~~~~~~~~~~~~

The IR-drop limit is shared between the levels because their drops add. The
slice's M5 straps are short, so it gets 0.5%, which its grid meets with a
strap pair every 1.8 um over its north half. The rest, 2.5%, is the
top's, whose M8 and M9 mesh must carry about 5.5 W/mm2 over the die,
and 6.9 W/mm2 over each slice (whole sign-off runs of commit
``1ce6234``), from the bumps to the slices' M5 pins through a via stack
at every crossing of M8.

The shortest interval, one tick of 256 cycles, is longer than the link dump
and the load update together, so a new dump does not start before the over
mask of the last one is out.

Verification
------------

The reference model (``tb/ecmp_model_pkg.sv``) is written from this
specification and serves as the scoreboard of both testbenches. The move
protocol is model-checked with two Murphi models (:doc:`protocol_model`).
The findings of the design review and the test or run that covers each are
in :doc:`design_review`.
