Releases
========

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
