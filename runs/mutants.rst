Mutants caught by the testbenches
=================================

The sign-off command's ``mutants`` check plants faults in the RTL and runs
every run of a level's testbench against each. The bars are 85% of the
draw ``all`` and 70% of the draw ``control``. Both levels were below them
after the first full runs; each survivor was read against the
specification and a check was added where a test at the level's ports can
show it. The RTL was not changed. Figures are from ``signoff run
signoff/<level>.toml --only mutants -j 4``.

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
     - Runs added or changed
   * - slice
     - 24 of 30 (80%), control 19 of 20
     - 27 of 30 (90%), control 20 of 20
     - ``test=bist``: counts made to fall within an interval by BIST
       writes, all 72 shadow entries checked; every flag bank hit before a
       core reset and checked against a BIST background of ones
   * - top
     - 20 of 30 (67%), control 9 of 20 (45%)
     - 26 of 30 (86.7%), control 15 of 20 (75%); 93.3% and 75% in the
       run on commit ``a7daab3`` (-j 8), with 26 and 28 the only
       survivors of the draw ``all``
     - ``test=mbist``: the cycle at which ``mbist_done`` rises after a
       planted fault; ``test=lists``: moves of bins deep in three slices'
       lists, summed and carried counts, a link's exact load;
       ``test=stamp_age``: a move 88 ticks after a hit with GAP 127 after
       tick 128 must abort, one 130 ticks after must commit
   * - top
     - 28 of 30 (93.3%), control 15 of 20 (75%)
     - 29 of 30 (96.7%), control 15 of 20 (75%), with 26 the only
       survivor of the draw ``all``
     - ``test=deep_match``, run after ``test=lists`` in one simulation:
       six full lists whose four heaviest entries sink past entry 70
       after BIST zeroes the counts within the interval, a drain of all
       432 entries, and a lookup of every bin in every slice

Survivors left, with the reason no port-level test shows them:

- slice 10, 18 and 25 enable macro reads whose data nothing uses;
- top 0 keeps a flag bank's clock gate open, and the bank reloads its own
  value; 21, 26 and control 104 change values that nothing reads in those
  cycles; control 92 and 94 change only the next valid bits, and only
  where a packed list gives the same value; in control 98 the
  top's reset order hides the change, and in control 108 the first
  interval end clears the kept flags before any count is weighed.

In the -j 4 runs the command's step that sets aside equivalent survivors
was stopped by the memory of other runs on the machine, so every survivor
was counted; in the -j 8 run on commit ``a7daab3`` it ran, and survivors 0
and 21 no longer counted. There control 110 (a link counter's dump slot
held off) survived too. The last row comes from ``signoff run
signoff/ecmp_top.toml --only lock,design,bench,coverage,mutants -j 4``,
in which the step ran, 0, 21 and control 98 were proved equivalent, and
control 110 survived again. The top's run of ``make signoff`` for
release 1.2 (commit ``c4f0ca2``) gave the same: 29 of 30 with two proved
equivalent, and 15 of 20 in control with one, the screening step complete
(runs/release.rst).
The slice's whole sign-off run (:doc:`slice_signoff`) still
shows 24 of 30, from before the slice bench was strengthened.
