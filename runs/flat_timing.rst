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
     - Hold, slow (ps)
     - Setup, fast (ps)
     - Hold, fast (ps)
   * - func
     - -6.2
     - -39.9
     - +19.8
     - +89.0
     - +1.6
   * - mbist
     - -6.2
     - -39.9
     - +19.8
     - +89.0
     - +1.6
   * - shift
     - +4,959.8
     - 0
     - +19.8
     - +5,426.2
     - +1.6

No cell pin breaks a slew or capacitance limit of the libraries in any
mode at either corner (0 violators in all 12 counts). The macro inputs
are another matter. The timer holds no macro pin to a slew limit, and the
macros' libraries give only a ``default_max_transition`` of 227 ps, which
816 register file inputs exceed, 136 in each slice, the same in every
mode:

.. list-table::
   :header-rows: 1

   * - Register file pins of a slice
     - Above 227 ps
   * - ``wdata_in``
     - 101
   * - ``raddr_in``
     - 24
   * - ``waddr_in``
     - 10
   * - ``ren_in``
     - 1

The worst is ``raddr_in[1]`` of ``g_counter[7]``, 573.0 ps at the slow
corner. Its net runs from one ``BUFx4f`` (211.1 ps at its output, 84.6 fF)
to the register files along the slice, with 254.2 ps of wire delay, and
setup into the macro is still met by 154.0 ps in the slice alone. The slice's repair never saw
these nets, because no limit applies to their loads, and the sign-off
run's electrical check passed them as well. The count stands on the
pending list as ``flat:timing:macro_slew``.

The setup figures and the macro slews miss, so the check reports FLAT
TIMING OPEN only because ``flat:timing:setup`` and
``flat:timing:macro_slew`` stand on the pending list. A hold miss or a
cell limit miss would fail it. The worst setup path
runs from the top's ``mbist_done`` register to its port. Flat, the port
budgets count from the register nearest the mean of all registers, which
is a slice register, where the top alone counts from one of its own::

   mbist_done$_SDFF_PP0_ -> mbist_done   -6.2 ps
       clock 624.3, clk-to-q 46.9, buffers and inverter 165.0;
       required 727.0 + 539.9 - 22.0 + 27.1 - 436.0

The next paths are the west inputs of ``u_slice3`` (-3.5 ps), which the top
alone also misses (:doc:`top_route`), and the east outputs of ``u_slice5``
(-2.2 ps). Hold is worst on the west inputs of ``u_slice3`` at the fast
corner (+1.6 ps).

Before the slices were aimed by the middle of their clock tree paths
(:doc:`top_clock`), the same check gave -14.5 ps (TNS -1,195.6 ps) and
then, with the mended grid, -33.0 ps, on the east outputs through up to
five hold buffers and on ``mbist_done``, and hold -1.6 ps on
``core_rst_n``.

Closure layouts
---------------

The run was repeated on the layouts with the new grids, the south test
pins and the ECO stage at both levels (slice WNS +14.9 ps, top +8.0 ps
after its ECO, both by their own views). The table is the summary of
``make signoff`` on a clean checkout of commit ``7c77ee6``, whose final
DEF files equal those of commit ``1ce6234`` byte for byte (the GDS files
differ only in their dates):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow (ps)
     - Setup TNS (ps)
     - Hold, slow (ps)
     - Setup, fast (ps)
     - Hold, fast (ps)
   * - func
     - -18.2
     - -180.3
     - +17.5
     - +135.9
     - +9.4
   * - mbist
     - -18.2
     - -180.3
     - +17.5
     - +135.9
     - +9.4
   * - shift
     - +4,992.1
     - 0
     - +17.5
     - +5,483.6
     - +9.4

No slew, load or macro input limit is broken in any mode. ``mbist_done``
no longer misses, since its port now has two cycles. Every miss is an
east output of a slice, worst ``u_slice1/east_result[19]`` to
``east1_result[19]``::

   514.8  514.8   clock network delay (propagated)
    58.3  573.2 ^ u_slice1/east_result[19]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    67.2  640.4 ^ u_slice1/rebuffer12662/Y (BUFx2_ASAP7_75t_L)
    76.1  716.5 v u_slice1/rebuffer7549/Y (INVx3_ASAP7_75t_L)
    84.1  800.6 v u_slice1/output6473/Y (BUFx2_ASAP7_75t_L)
    45.9  846.4 v output11169/Y (BUFx2_ASAP7_75t_SL)
   440.3 1167.3   clock network delay (propagated)
  -327.0  832.7   output external delay
          -18.2   slack (VIOLATED)

The port budget counts from the mean register arrival. Flat, that is
440.3 ps at the slow corner; the top alone, over its own registers, takes
465.2 ps. The same pin meets its budget at each level: ``make
pin-budgets`` gives the east group +14.5 ps in the slice alone, inside
its 360 ps, and +7.3 ps at the top on the slice's views (an estimate, as
the views stand in for the slice), against -18.2 ps flat. The top's ECO
closes its paths to 12 ps and reached +8.0 ps. The flat figure is lower
by the earlier reference and by the slice register's arrival, 514.8 ps,
against the slice's own mean. No fix was found in this pass: the slice's
east budget would have to be tightened by the difference between the
references, which re-synthesizes the slice, or the top's tree would have
to bring the references together. The top's tree aims each slice's
clock pin with an insertion of 267.2 ps, the midpoint of the slice view's
shortest and longest clock tree paths, which the macros' late clock pins
raise, while the slice's registers arrive 254 ps after its pin on average
at the slow corner (its sign-off figure ``clock_arrival_core_clk``). That
puts the slices' registers ahead of the band's and pulls the flat mean
down.

Aiming the pins with the registers' own mean was tried on a copy of the
closure build: the top's tree was built again with an insertion of
254 ps, and the top routed, passed its ECO and was timed flat. It was not
taken.

.. list-table::
   :header-rows: 1

   * - Slice insertion
     - Top after ECO (ps)
     - Flat setup (ps)
     - Flat TNS (ps)
     - Reference, launch of ``east1_result[19]`` (ps)
   * - 267.2 (closure layouts)
     - +8.0
     - -18.2
     - -180.3
     - 440.3, 514.8
   * - 254.0 (trial)
     - -3.2
     - -17.6
     - -94.0
     - 451.6, 519.4

The later aim moved the flat reference up by 11 ps, but the slices'
registers, which launch these paths, moved with it, and the top alone
lost its margin.

A third attempt, on a copy of the build and not taken either, gave the
slice a 30 ps tighter east budget (``east_budget`` 397 ps in
``constraints/ecmp_slice.sdc``), which re-synthesized and re-routed the
slice: it routed with no marker at +26.0 ps, and the top on its views
reached +13.2 ps after its ECO. Flat timing then read -13.8 ps (TNS
-147.9 ps), hold +9.5 ps. The worst path, ``u_slice3`` to
``east3_result[34]``, now carries four hold buffers of the top (about
150 ps), which the top's hold repair adds because the east ports' minimum
output delay is zero and the fast corner's launch is early against the
reference. The east paths are squeezed between hold at the fast corner
and setup at the slow one by the skew between the slices' registers and
the reference, about 70 ps at the slow corner.

Three attempts leave the miss standing; its best figure is -13.8 ps
(third attempt, not taken, since both levels' whole runs would have to be
repeated). The miss stays on the pending list with the figure of the
committed layouts.

Paths at each level
-------------------

``make level-paths`` takes the eight worst flat paths of each check and
corner in func and shift, and the four worst that lie wholly inside a
slice, and times each of them again in the top on the slices' views and
in the slice alone, each corner in a session of its own. In func it also
takes the eight worst hold paths of the fast corner from the top's west
pins into the slices, and the eight worst from the slices to its east
pins. A path into a slice ends at the slice pin in the top and starts at
the slice port in the slice, and a path out of it the other way round.
The table gives the worst path of each kind in func (slack in ps), from
the same clean checkout of commit ``7c77ee6`` after ``make signoff``. The
two rows into and out of a slice come from a later run of the target on
the build of release 1.0 (the same layouts), which gave every other row
unchanged. Shift gives the same hold figures, and its setup slack is over
4.9 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12

   * - Path
     - Check
     - Flat
     - Top on views
     - Slice alone
   * - ``u_slice1/east_result[19]`` to ``east1_result[19]``
     - setup, slow
     - -18.2
     - +1.5
     - +12.3
   * - ``u_slice0/east_result[33]`` to ``east0_result[33]``
     - setup, slow
     - -14.2
     - +5.9
     - +166.0
   * - ``u_slice3/hold_tag8[0]`` to a clock gate enable (inside)
     - setup, slow
     - +15.4
     -
     - +15.4
   * - ``u_move_engine.best_load[13]`` to ``projected[291]`` (SI)
     - hold, slow
     - +17.5
     - +17.5
     -
   * - ``u_slice1/east_result[3]`` to ``east1_result[3]``
     - setup, fast
     - +135.9
     - +141.8
     - +154.3
   * - ``u_heavy_list.live[6][37]`` to ``live[11][40]`` (SI), each slice
     - hold, fast
     - +9.4
     -
     - +9.4
   * - ``u_load_unit.step[8]`` to ``projected[1378]`` (SI)
     - hold, fast
     - +10.1
     - +10.1
     -
   * - ``west1_desc[100]`` to ``u_slice1/west_key_q[100]`` (into a slice)
     - hold, fast
     - +15.3
     - +17.5
     - +18.2
   * - ``u_slice1/east_result[34]`` to ``east1_result[34]`` (out of a
       slice)
     - hold, fast
     - +50.1
     - +55.9
     - +34.8
   * - ``scan_in[5]`` to ``u_slice0/link_over_q[63]`` (shift)
     - setup, slow
     - +4,992.1
     - +4,984.0
     - +5,672.0

All figures come from the layout tool's timer on the levels' own
extraction, which reads the top's worst path on its views 7 ps lower than
the top's sign-off run does (+1.5 ps against +8.6 ps). Paths that stay
inside one level have the same slack flat and at that level, to 0.1 ps,
at both corners and for setup and hold. The slice's tree is fed from one
pin, so everything above that pin is common to both ends of such a path
and is taken back as reconvergence pessimism. The 4 to 6 ps by which hold
inside a block can read worse flat did not appear here.

Paths across a slice edge differ by the point from which the port delays
count. Flat, ``at_mean_arrival`` takes the mean over all registers, the
slices' included, 440.3 ps at the slow corner. The top alone takes it
over its own registers, 465.2 ps, 24.9 ps later. The eight worst east
outputs read 19.4 to 20.1 ps worse flat than on the views, so the flat
misses are the top's own margin on these pins less most of that shift. In the slice alone
the same ports count from the slice's own registers with the budgets of
the specification, so those figures only show how much of the budget the
slice leaves. The scan inputs read about 8 ps better flat, because their
input delays count from the same earlier reference.

Hold across the slice edges is met flat at the fast corner by 15.3 ps or
more on the west inputs (all eight worst in ``u_slice1``) and by 50.1 ps
or more on the east outputs. The top on the slices' views follows flat
there with a fixed offset at each edge and ranks the paths alike: every
west path reads 2.1 to 2.2 ps and every east path 5.7 to 5.9 ps better on
the views, so the views are slightly optimistic for hold at this corner.
The data arrivals agree to 0.1 ps, and the offset lies in the reference.
``report_checks`` of the worst path of each edge, on the same inputs,
shows that flat it is a slice register behind a clock gate
(``u_slice3/u_interval_flags.g_bank[17].bits_q[26]``, clock at 277.7 ps
early and 321.2 ps late), while the top on the views counts from one of
its own (280.0 ps and 319.2 ps), whose clock path has more in common with
the slices' and takes back 12.3 ps of reconvergence pessimism on the east
path against 8.4 ps flat. The slice alone does not follow flat for hold
(west +2.9 to +8.8 ps, east -18.1 to +0.7 ps against flat), since its
ports count from its own registers with the budgets of the specification.

The table lines are in ``runs/excerpts/flat_timing.txt``.

The first run's table, on the layouts of commit ``dfc4a2e``, had the same
pattern: paths inside a level agreed to 0.1 ps, and the worst cross-edge
paths were ``mbist_done`` (-6.2 ps flat, +22.5 ps on the views), the west
inputs of ``u_slice3`` (-3.5 ps, -1.7 ps) and the east outputs of
``u_slice5`` (-2.2 ps, +4.7 ps).

Clock arrivals at the slice edges
---------------------------------

``make clock-table`` gives the arrival of ``core_clk`` at each slice's
clock pin, at its registers and at its port registers, flat in func mode
with each corner in a session of its own. The run is on the layouts of
commit ``7c77ee6`` (the build of release 1.0). Each figure is the rising
edge midway between early and late, in ps. The mean is over the slice's
rising-edge registers without macros and clock gates, as the port budgets'
reference takes them, and the west and east columns span the port
registers that the trace from the slice pins reaches through buffers and
inverters alone.

.. list-table:: Slow corner
   :header-rows: 1

   * - Slice
     - Clock pin
     - Mean
     - West min
     - West max
     - East min
     - East max
   * - ``u_slice0``
     - 229.7
     - 471.7
     - 468.8
     - 471.9
     - 465.6
     - 479.9
   * - ``u_slice1``
     - 236.1
     - 478.6
     - 475.7
     - 478.8
     - 472.5
     - 486.8
   * - ``u_slice2``
     - 222.8
     - 465.3
     - 462.4
     - 465.5
     - 459.2
     - 473.5
   * - ``u_slice3``
     - 238.3
     - 480.4
     - 477.5
     - 480.6
     - 474.4
     - 488.6
   * - ``u_slice4``
     - 239.0
     - 481.5
     - 478.6
     - 481.7
     - 475.5
     - 489.7
   * - ``u_slice5``
     - 230.6
     - 473.0
     - 470.0
     - 473.2
     - 466.9
     - 481.2
   * - All 83,828 registers
     -
     - 477.3
     -
     -
     -
     -
   * - The top's own 7,430
     -
     - 499.6
     -
     -
     -
     -

.. list-table:: Fast corner
   :header-rows: 1

   * - Slice
     - Clock pin
     - Mean
     - West min
     - West max
     - East min
     - East max
   * - ``u_slice0``
     - 152.2
     - 300.1
     - 300.2
     - 303.1
     - 296.7
     - 306.8
   * - ``u_slice1``
     - 158.2
     - 306.4
     - 306.5
     - 309.4
     - 303.0
     - 313.0
   * - ``u_slice2``
     - 142.9
     - 291.1
     - 291.1
     - 294.0
     - 287.7
     - 297.7
   * - ``u_slice3``
     - 150.9
     - 298.9
     - 298.9
     - 301.9
     - 295.5
     - 305.5
   * - ``u_slice4``
     - 155.2
     - 303.4
     - 303.5
     - 306.4
     - 300.0
     - 310.1
   * - ``u_slice5``
     - 147.3
     - 295.4
     - 295.5
     - 298.4
     - 292.0
     - 302.0
   * - All 83,828 registers
     -
     - 299.4
     -
     -
     -
     -
   * - The top's own 7,430
     -
     - 300.8
     -
     -
     -
     -

Inside every slice the registers arrive 242.0 to 242.5 ps after the clock
pin at the slow corner and 147.9 to 148.2 ps after it at the fast one, so
the differences between the slices come from the top's tree, which
spreads their pins over 16.2 ps at the slow corner. The slices hold 76,398 of the 83,828
registers, and the flat mean lies within the band of their means. The
top's own registers arrive 22.3 ps after the flat mean at the slow corner
and 1.4 ps after it at the fast one. That is the shift between the
reference of the flat run and that of the top alone. The east outputs lose
it at the slow corner, and at the fast one it is small. The port registers stay close to their slice's mean: the west ones
within -2.9 to +0.2 ps of it and the east ones within -6.1 to +8.2 ps at
the slow corner.

The distances come from the slice's final database, which serves all six
instances, from the centre of each port register to the centre of its pin
shape (Manhattan):

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
     - Port registers
     - Buffers and inverters on the way
     - Min (um)
     - Median (um)
     - Max (um)
   * - West
     - 161
     - 158
     - 3 to 5
     - 1.0
     - 2.5
     - 26.3
   * - East
     - 57
     - 57
     - 2 to 4
     - 1.5
     - 152.3
     - 198.4

The west registers stand next to their pins. The east registers are
placed in the body of the slice, half of them more than 150 um from the
east edge of the 231 um wide slice, so most east outputs carry that wire
and its repeaters inside the slice's budget. Three west
ports have no port register: ``west_valid`` reaches ``west_valid_q``
through the AND gate of its synchronous reset, and ``west_desc[158]`` and
``west_desc[159]`` drive nothing in the slice. The trace found the same
registers in all six slices at both corners. Only the func mode was
measured. The table is in ``runs/excerpts/flat_timing.txt``.

Release 1.1
-----------

The table and the distances above give two causes of the 18.2 ps miss.
The east port registers stood in the body of the slice, so an east output
spent 227 ps of its budget on wire and repeaters inside the slice. And
the top aimed each slice's clock pin with an insertion of 267.2 ps, the
midpoint of the slice view's clock tree paths, while the slice's
registers arrive 242 ps after the pin. The slices' registers so ran about
25 ps ahead of the top's, and the flat reference, which the slices'
registers dominate, ran 22.3 ps ahead of the top's own. The port
registers themselves were at their slice's mean, not at its tail. The
74.5 ps between the launch of ``u_slice1/east_result[19]`` and the
reference in the report of release 1.0 is the launch's late arrival
against the reference's early one, about 5% each way of some 480 ps of
clock, on top of the 22.3 ps.

The fixes went into one rebuild (commits ``bb0ed57`` and ``b357c1d``):

- The west and east port registers and their buffers are fenced into
  bands of 20 rows along their own edge, each beside its pins
  (doc/floorplan.rst). The slice's port budgets are derived again from
  where the registers now stand, 465 ps outside for the west inputs and
  545 ps for the east outputs (doc/specification.rst). The top's 364 ps
  and 327 ps are unchanged.
- The slice's view session writes the mean arrival of the slice's
  registers after its clock pin at each corner (237.1 ps slow, 142.9 ps
  fast, from a pin with no slew). The top aims each slice's pin with that
  mean, plus 4.4 ps for the pin's clock slew of 15 ps, and ends each
  delay chain with the buffer size that brings the pin nearest its aim
  (all six within 3 ps at the tree stage).
- The slice takes a minimum delay of 10 ps at its west inputs, which the
  top's port buffer and channel wire cover (16 ps at the fast corner),
  and the top checks hold at the pin on the slice's views. With 0 ps, the
  slice and the top each padded the west inputs to their own margin:
  flat timing found 25 ps of hold to spare at the fast corner on paths
  that missed setup by 1.3 ps at the slow one.
- The top's ECO takes hold buffers off the paths between slice pins and
  top pins where the routed wires keep the hold margin without them
  (runs/eco.rst). The clock tree and route stages had repaired hold on
  estimated wires, on which the top's registers read about 20 ps later
  than routed, and left up to five hold buffers on an east output that
  the routed layout did not need. The ECO took 1,750 off.

Clock arrivals after the fix, from ``make clock-table`` on the build of
commit ``b357c1d``:

.. list-table:: Slow corner, after
   :header-rows: 1

   * - Slice
     - Clock pin
     - Mean
     - West min
     - West max
     - East min
     - East max
   * - ``u_slice0``
     - 289.2
     - 529.7
     - 527.1
     - 532.0
     - 524.1
     - 526.2
   * - ``u_slice1``
     - 296.7
     - 537.7
     - 535.1
     - 540.0
     - 532.0
     - 534.1
   * - ``u_slice2``
     - 293.9
     - 534.9
     - 532.4
     - 537.3
     - 529.3
     - 531.4
   * - ``u_slice3``
     - 291.2
     - 536.3
     - 533.7
     - 538.6
     - 530.7
     - 532.8
   * - ``u_slice4``
     - 291.9
     - 533.5
     - 530.9
     - 535.9
     - 527.9
     - 530.0
   * - ``u_slice5``
     - 292.6
     - 536.9
     - 534.3
     - 539.2
     - 531.2
     - 533.3
   * - All 83,828 registers
     -
     - 534.8
     -
     -
     -
     -
   * - The top's own 7,430
     -
     - 535.0
     -
     -
     -
     -

.. list-table:: Fast corner, after
   :header-rows: 1

   * - Slice
     - Clock pin
     - Mean
     - West min
     - West max
     - East min
     - East max
   * - ``u_slice0``
     - 178.1
     - 322.7
     - 323.1
     - 328.0
     - 321.3
     - 324.3
   * - ``u_slice1``
     - 180.1
     - 325.1
     - 325.4
     - 330.4
     - 323.7
     - 326.7
   * - ``u_slice2``
     - 184.2
     - 329.2
     - 329.6
     - 334.5
     - 327.8
     - 330.8
   * - ``u_slice3``
     - 168.9
     - 315.6
     - 315.9
     - 320.9
     - 314.2
     - 317.2
   * - ``u_slice4``
     - 166.5
     - 311.7
     - 312.1
     - 317.0
     - 310.3
     - 313.3
   * - ``u_slice5``
     - 171.7
     - 317.8
     - 318.1
     - 323.1
     - 316.4
     - 319.4
   * - All 83,828 registers
     -
     - 321.3
     -
     -
     -
     -
   * - The top's own 7,430
     -
     - 330.3
     -
     -
     -
     -

At the slow corner the flat mean and the top's own mean now coincide
(534.8 and 535.0 ps), and the slices' means lie 5.3 ps below to 2.7 ps
above them. At the fast corner the slices' registers arrive 1.1 to
18.6 ps before the top's own, 10.0 ps on average, because the top's tree
and the delay chains at the slices' pins scale differently between the
corners. Every port register lies within 5.7 ps of its slice's mean at
the slow corner.

The port registers now stand at their pins:

.. list-table::
   :header-rows: 1

   * - Side
     - Port registers
     - Min (um)
     - Median (um)
     - Max (um)
   * - West
     - 158
     - 1.0
     - 2.5
     - 6.7
   * - East
     - 57
     - 1.7
     - 3.4
     - 7.2

``make flat-timing`` on the same build:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow (ps)
     - Hold, slow (ps)
     - Setup, fast (ps)
     - Hold, fast (ps)
   * - func
     - +12.1
     - +17.7
     - +141.4
     - +7.0
   * - mbist
     - +12.1
     - +17.7
     - +141.4
     - +7.0
   * - shift
     - +4,636.4
     - +17.7
     - +5,339.7
     - +7.0

No slew, load or macro input limit is broken, and the check says FLAT
TIMING PASS, so the pending row of the flat setup miss is gone. The worst
setup path lies inside the top (``move_weight_q[49]`` to
``u_move_engine.weight_middle[23]``, +12.1 ps), then come the west inputs
(+14.1 ps on ``west0_desc[5]``). The east outputs, which missed by
18.2 ps, now leave at least 59.8 ps (``make pin-budgets`` on the same
build, flat column, doc/integration.rst). Hold is worst on the west inputs of
``u_slice1`` and ``u_slice2`` (+7.0 ps).

``make level-paths`` on the same build (func, slack in ps):

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12

   * - Path
     - Check
     - Flat
     - Top on views
     - Slice alone
   * - ``move_weight_q[49]`` to ``u_move_engine.weight_middle[23]``
     - setup, slow
     - +12.1
     - +12.1
     - 
   * - ``west0_desc[5]`` to ``u_slice0/west_key_q[5]``
     - setup, slow
     - +14.1
     - +13.9
     - +31.7
   * - ``west2_desc[137]`` to ``u_slice2/west_handle_q[11]``
     - hold, fast
     - +7.0
     - +15.7
     - +25.5
   * - ``u_slice4/east_result[28]`` to ``east4_result[28]``
     - hold, fast
     - +26.9
     - +17.6
     - +21.2

Setup at the slow corner now reads the same flat and on the views, to
0.2 ps, since the references coincide there. Hold at the fast corner
differs by about 9 ps either way at the slice edges, the amount by which
the slices' registers lead the top's at that corner: the views read the
west inputs 8.7 ps better than flat and the east outputs 9.3 ps worse.
The top's ECO keeps 13 ps of hold on the views, so the west inputs keep
+7.0 ps flat.

Release 1.2
-----------

The slices' means still miss the top's own by more than 5 ps, so the aim
of release 1.2 for the clock is not met. ``make clock-paths`` now lists
each stage of the top's clock path from ``core_clk`` to every slice's
clock pin at both corners, with the wire of each net by layer. Its
figures, and those of ``make clock-table``, are from the build of commit
``c4f0ca2``. The same script read the rebuilt release 1.1 top
(commit ``b357c1d``) for comparison.

.. list-table:: Clock path to each slice pin, release 1.2, ps at slow/fast
   :header-rows: 1

   * - Slice
     - Tree stages
     - Delay chain
     - Cells
     - Wire
     - Pin
     - Lead of the top's registers
   * - ``u_slice0``
     - BUFx16f, BUFx8, BUFx4f, BUFx8
     - 2 BUFx4f, 1 BUFx6f
     - 236.1/120.4
     - 53.4/45.6
     - 289.7/166.1
     - -9.8/+2.2
   * - ``u_slice1``
     - BUFx16f, BUFx8, BUFx4f, BUFx8
     - 1 BUFx4f, 1 BUFx4
     - 230.0/117.6
     - 59.2/50.9
     - 289.3/168.6
     - -11.2/-1.1
   * - ``u_slice2``
     - BUFx16f, BUFx8, BUFx4f, BUFx4f
     - 3 BUFx4f, 1 BUFx6f
     - 239.8/122.8
     - 50.8/43.3
     - 290.9/166.1
     - -11.0/+2.2
   * - ``u_slice3``
     - BUFx16f, BUFx8, BUFx4f, BUFx4f
     - 3 BUFx4f, 1 BUFx6f
     - 239.9/122.9
     - 52.0/44.4
     - 292.1/167.5
     - -12.2/+0.8
   * - ``u_slice4``
     - BUFx16f, BUFx8, BUFx12f, BUFx12f
     - 2 BUFx4f, 1 BUFx4
     - 206.7/111.8
     - 76.9/69.0
     - 283.5/180.7
     - -5.3/-13.1
   * - ``u_slice5``
     - BUFx16f, BUFx8, BUFx12f, BUFx12f
     - 4 BUFx4f
     - 213.7/114.8
     - 71.7/64.3
     - 285.4/178.9
     - -6.1/-10.9

Every cell of the path is LVT. The lead is the top's mean register
arrival (509.6 ps slow, 313.2 ps fast) less the slice's mean; a negative
lead means that the slice's registers arrive after the top's. The nets of
each path run 650 to 710 um, almost all on M6 and M7 over the slices.

The cause is the split at the tree's second level. ``u_slice0`` to
``u_slice3`` hang below a BUFx4f that drives a long net, so most of their
delay is in cells, which are 1.9 to 2.2 times slower at the slow corner
than at the fast one. ``u_slice4`` and ``u_slice5`` hang below a BUFx12f
whose two nets carry about 40 ps of wire, and wire delay is the same at
both corners. The chains aim each pin at the slow corner only, so at the
fast corner the wire-heavy branch arrives 13 ps later than the other. In
release 1.1 the branches were the other way round: ``u_slice0`` to
``u_slice2`` had 69 to 80 ps of wire and came 9 to 18 ps after the rest
at the fast corner, which is the spread of 1.1 to 18.6 ps in the table
above.

.. list-table:: The top's tree, before and after
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Mean arrival at the top's 7,430 registers, slow/fast (ps)
     - 535.0/330.3
     - 509.6/313.2
   * - Buffers of both clock trees, delay chains included
     - 279
     - 302
   * - Delay chain buffers at the slice pins
     - 24
     - 20
   * - Spread of the slices' leads, slow/fast (ps)
     - 8.0/17.5
     - 6.9/15.3

Two changes were tried at the tree stage and judged on the routed layout
with ``make clock-table`` and ``make flat-timing``; neither is in the
release. A tree of SLVT buffers, whose slow-to-fast ratio was closer to
that of the slice's own tree (1.58), with each chain aimed at the mean of
both corners, brought the fast corner within 5 ps (-1.7 to +5.0 ps) but
left the slow one at +2.5 to -19.4 ps, and flat setup missed by 0.4 ps
in func and mbist. The tree builder then ran a long unbuffered net over
the slices, and the mean arrival at the top's registers rose to 552.9 ps.
With the same tree, a first build had also shown that the rows at the
clock pins of ``u_slice2`` and ``u_slice3`` can fill with repair buffers
before the tree stage: two of the four chain buffers of ``u_slice3`` were
then legalized 80 um away, and that slice ran 48 ps late. A fix at the
cause needs each slice's branch built of matched stages, the same cells
and about the same wire below the common point, or a chain aimed at both
corners on extracted wires after routing. Neither was built in this
release.

``make level-paths`` on the same build reads the worst hold paths across
the slices' edges at the fast corner within 3 ps of flat timing: the west
inputs at +12.8 ps on the views against +15.3 ps flat, the east outputs at
+15.6 ps against +14.9 ps. Setup on the west inputs reads 10.7 ps better
on the views than flat (+13.3 against +2.6 ps on ``west4_desc[104]``),
because the slices' registers arrive 5 to 12 ps after the reference at
the slow corner.

Release 1.3
-----------

The top's clock reaches the slices by a trunk of its own, aimed at both
corners (runs/top_clock.rst, "Release 1.3"). Figures from ``make
flat-timing``, ``make clock-table``, ``make level-paths`` and ``make
clock-paths`` on the build of commit ``2a5d638``; the build of
``cc98213``, before the top's ECO hold margin, gave the same figures.

.. list-table:: Clock path to each slice pin, release 1.3, ps at slow/fast
   :header-rows: 1

   * - Slice
     - Stages from the root
     - Chain at the pin
     - Cells
     - Wire
     - Pin
     - Lead of the top's registers
   * - ``u_slice0``
     - BUFx16f, BUFx12f SLVT (feed), BUFx4f RVT (head), 3 BUFx4f (trunk)
     - none
     - 203.0/100.8
     - 49.0/41.8
     - 252.0/142.5
     - +2.5/+1.9
   * - ``u_slice1``
     - the same, 2 BUFx4f (trunk)
     - BUFx4f SLVT, BUFx4f RVT
     - 218.2/109.1
     - 39.1/32.5
     - 257.4/141.3
     - -2.8/+3.1
   * - ``u_slice2``
     - the same, 1 BUFx4f (trunk)
     - 4 BUFx4f LVT, 1 RVT
     - 225.3/116.8
     - 30.4/24.2
     - 255.9/141.0
     - -0.6/+3.7
   * - ``u_slice3``
     - the same, 1 BUFx4f (trunk)
     - 4 BUFx4f LVT, 1 SLVT
     - 223.1/116.7
     - 32.2/25.9
     - 255.5/142.6
     - -0.1/+2.1
   * - ``u_slice4``
     - the same, 2 BUFx4f (trunk)
     - BUFx4f LVT, BUFx4f SLVT
     - 214.3/107.8
     - 41.5/34.8
     - 255.8/142.4
     - -0.1/+2.3
   * - ``u_slice5``
     - the same, 3 BUFx4f (trunk)
     - none
     - 201.2/100.4
     - 49.7/42.4
     - 250.9/142.7
     - +3.8/+1.7

The lead is the top's mean register arrival (485.6 ps slow, 289.8 ps fast)
less the slice's mean from ``make clock-table``; positive where the slice's
registers arrive first. Every slice is within 3.8 ps at both corners. The
outer slices carry 49 ps of wire and no chain, the inner ones 30 ps of
wire and five chain buffers, and the paths' ratios of slow to fast delay
lie between 1.76 and 1.82.

.. list-table:: The top's tree, releases 1.2 and 1.3
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Mean arrival at the top's 7,430 registers, slow/fast (ps)
     - 509.6/313.2
     - 485.6/289.8
   * - Buffers of both clock trees, trunk, lines and chains included
     - 302
     - 250
   * - Buffer, inverter and clock gate stages from ``core_clk`` to a top
       register, mean
     - 13.4 (13 to 15)
     - 19.0 (18 to 20)
   * - Spread of the slices' leads, slow/fast (ps)
     - 6.9/15.3
     - 6.6/2.0
   * - Flat setup, slow corner, func and mbist
     - +2.6 ps
     - +15.1 ps
   * - Flat hold, fast corner
     - +8.5 ps
     - +8.5 ps (inside the slices, as before)

The insertion delay fell by 24 ps, and the tree has 52 fewer buffers, but
a top register now sits 5.6 stages deeper on average: the register tree's
delay line has 11 BUFx4f, where the tree builder had made its own branches
slower. The stage count was taken with a script that walks the final
database from the clock port (this session; it is not a make target).

``make level-paths`` at the fast corner reads the worst paths across the
slices' edges within 3 ps of flat on neither side, by a small margin:

.. list-table::
   :header-rows: 1

   * - Edge, hold at the fast corner
     - Flat
     - Top on the views
     - Slice alone
   * - West, ``west5_desc[20]`` into ``u_slice5``
     - +10.9 ps
     - +14.1 ps
     - +19.9 ps
   * - East, ``u_slice0/east_result[39]`` to ``east0_result[39]``
     - +17.1 ps
     - +12.9 ps
     - +29.6 ps

Both gaps are the reference register of the port budgets. Flat timing
takes the register nearest the mean of all 83,828 registers, which is
``u_slice4/u_interval_flags.g_bank[44].bits_q[13]``; the top on the views
takes ``u_move_engine.move_count[10]``, nearest the mean of its own 7,430.
The slices lead by 1.7 to 3.7 ps at the fast corner, so the flat mean is
2.3 ps earlier than the top's, and the flat reference arrives 3.3 ps
earlier (early arrival, west inputs) and 4.2 ps earlier (late arrival,
east outputs) than the top's. Reconvergence pessimism is the same in both
(0 and 9.5 ps). The views thus read the west inputs 3.2 ps better than
flat and the east outputs 4.2 ps worse. The ECO stage's aim by threshold
voltage could not bring the fast corner nearer without taking the slow
one past 3.8 ps, since a change of threshold voltage moves a BUFx4f about
three times as much at the slow corner as at the fast one.

Release 1.3, sign-off's extraction
----------------------------------

From commit ``b23cbb9`` every routed layout is extracted by sign-off's
program (runs/top_clock.rst, "Release 1.3: the flow extracts as sign-off
does"), and from ``16f1a71`` the tree stage copies a tree buffer beside
registers that stand more than 60 um from it. Figures from ``make
flat-timing``, ``make clock-table``, ``make level-paths`` and ``make
pin-budgets`` on the build of commit ``bcab25a``; the slice's cells and
wires are those of release 1.2.

.. list-table:: Lead of the top's registers over each slice's (``make clock-table``, ps)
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
     - 464.8
     - +2.8
     - -1.1
     - +0.6
     - +1.0
     - +0.9
     - +2.4
   * - fast
     - 282.2
     - -2.5
     - +0.3
     - +0.1
     - -0.8
     - -1.4
     - -3.0

Every slice is within 3.0 ps of the top's registers at both corners, in
the timer and on the extraction that sign-off uses. The ECO stage's own
reading on its last extraction was within 3.1 ps (``u_slice5`` -3.1 ps
fast). The top's mean register arrival is now 464.8 ps slow and 282.2 ps
fast, against 485.6 and 289.8 ps on the candidate read on the layout
tool's extraction; the two are not on one extraction, so the difference
is not all the layout's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Candidate (``04c5b71``)
     - ``bcab25a``
   * - Flat setup, slow corner, func and mbist
     - +15.1 ps
     - +15.6 ps (``u_slice3/west_desc[67]``)
   * - Flat hold, fast corner
     - +8.5 ps
     - +8.6 ps (inside the slices, as before)
   * - ``make level-paths``, worst west input hold, fast: flat, views
     - +10.9, +14.1 ps
     - +14.2, +13.1 ps (``west5_desc[76]``)
   * - ``make level-paths``, worst east output hold, fast: flat, views
     - +17.1, +12.9 ps
     - +19.8, +21.8 ps (``east1_result[54]``)
   * - Clock buffers of the top, counted by name in the final DEF (tree,
       trunk, line, chains, copies, ``fabric_clk`` feed)
     - 259
     - 261 (3 copies and one more line buffer, 2 fewer tree buffers)

``make level-paths`` now reads the worst paths across both edges within
3 ps of flat at the fast corner: the views 1.1 ps under flat on the west
inputs and 2.0 ps over it on the east outputs. A first run of it read the
east outputs 16.6 ps over flat because the top's views were from the
layout before; ``make level-paths`` now builds the views first.
