Memory BIST at RTL and on the final netlists
============================================

March C- runs on all 66 macros in parallel when MBIST_CTRL.start is written
with ``mbist_en`` high. The top testbench counts the core cycles from the
address phase of that write to the rise of ``mbist_done``, reads the 66
per-macro flags from MBIST_FAIL0 to 2 over AHB-Lite and compares them with
the flags that it expects. ``make bist-runs`` runs the testbench seven
times at RTL and on the final netlists of both levels. The first run is
``test=workload``, whose march has no fault. The other six are
``test=mbist`` with a stuck read bit planted in one macro of each slice.
All 21 runs passed. The figures are from ``make bist-runs`` on commit
``f635c99`` of branch ``bist``, and the lines below are from
``build/bist/summary.txt``.

Netlists
--------

The netlists were written by ``checks/write_netlist.tcl``, without
physical cells, from ``build/ecmp_slice/final/ecmp_slice.odb`` and
``build/ecmp_top/final/ecmp_top.odb``. These are the layouts of commit
``1ce6234``. The input stamp of every layout stage of both levels matches
the sources of that commit, and the commits after it change run records
alone. The netlists are byte for byte those of ``make scan-sim-top``.

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``build/ecmp_slice/final/ecmp_slice.odb``
     - ``e03f4b26e09a65602b3d048f8c5491fbd9ab0dba9cac5a6ae7b31071e14ad6e2``
   * - ``build/ecmp_top/final/ecmp_top.odb``
     - ``ad9db56549c8e304e9e2bcd7a21f8e7b8255bd2e0e6ad7d2d46fcbe666f38087``
   * - ``build/bist/ecmp_slice.v``
     - ``e92c1c93881d5f1478766ba7d2ef66be3eba99b6594d29a154a5779bbf84df18``
   * - ``build/bist/ecmp_top.v``
     - ``a7b99e2a11aca87dcd9465f6a654928e98bc858942e8953300978aaa2b8bda51``

The file set is that of the scan shift simulation of the top: the
platform's cell models from ``build/checks/cell_models``, the macro
models in ``sim/``, both netlists and the testbench files, simulated in
four states from X without specify blocks. The six slice instances of the
top run on the slice netlist.

Core period of the netlist runs
-------------------------------

The cell models change a register's output 1 ns after its clock edge, so
the netlists run with ``+period_ns=1.5``. At the design period of 727 ps
every register stage takes two cycles. The workload run on the same
netlists with ``+period_ns=0.727`` took 5,157 cycles for the march,
against the limit of 5,000, and then missed its results until the
600-second time-out (log in ``build/bist_period``). The fabric clock
stays at 2 ns. The RTL runs at 727 ps and again at 1.5 ns, so that the
netlist has an RTL result at the same period.

The count is 2,581 cycles at 727 ps and 2,578 at 1.5 ns, at RTL and on
the netlist alike. It starts at the address phase of the start write, and
the write crosses from the fabric clock to the core clock before the
march begins, so the count depends on the ratio of the two clocks. The
march itself is 2,560 operations.

Planted faults
--------------

The macro models take ``+fault_macro``, ``+fault_bit`` and
``+fault_value`` and force one bit of every read of the macro whose
instance path matches the pattern, where ``*`` stands for any text. The
testbench takes ``+fault_index`` (11 times the slice plus the macro) and
expects exactly that flag. The same patterns reach the netlist macros,
whose instance names (such as ``\g_map[0].u_collar.u_rf.u_macro``) are
escaped in the netlist but print without the backslash, so no pattern of
escaped names was needed. Every fault run printed exactly one planted
macro, and the summary requires it to be the macro that the index names.

.. list-table::
   :header-rows: 1

   * - Run
     - Pattern
     - Macro
     - Index
     - Bit
     - Stuck at
   * - ``slice0_group``
     - ``u_slice0.*u_group_collar``
     - group table (SRAM 256x32)
     - 0
     - 5
     - 1
   * - ``slice1_map0``
     - ``u_slice1.*g_map[0]``
     - bin map 0 (register file 128x64)
     - 12
     - 9
     - 0
   * - ``slice2_counter3``
     - ``u_slice2.*g_counter[3]``
     - counter 3 (register file 128x64)
     - 28
     - 40
     - 1
   * - ``slice3_group``
     - ``u_slice3.*u_group_collar``
     - group table
     - 33
     - 17
     - 0
   * - ``slice4_map1``
     - ``u_slice4.*g_map[1]``
     - bin map 1
     - 46
     - 3
     - 1
   * - ``slice5_counter7``
     - ``u_slice5.*g_counter[7]``
     - counter 7
     - 65
     - 63
     - 0

The flags cover all three registers (MBIST_FAIL0 for 0, 12 and 28,
MBIST_FAIL1 for 33 and 46, MBIST_FAIL2 for 65).

Results
-------

A run passes when the simulator exits 0, the testbench ends with
``BENCH PASS``, the march takes from 2,560 to 5,000 cycles and the first
MBIST_FAIL0 to 2 read after it has exactly the planted flag set, or none
for the run without a fault. The flags are taken from the bus by
``checks/mbist_flag_log.sv``, which is bound into the testbench and
changes none of its checks.

::

   rtl 0.727 ns     no fault                                     cycles 2581 of 5000  flags none   PASS
   rtl 0.727 ns     slice 0 group table (0) bit 5 stuck-at-1     cycles 2581 of 5000  flags 0      PASS
   rtl 0.727 ns     slice 1 bin map 0 (12) bit 9 stuck-at-0      cycles 2581 of 5000  flags 12     PASS
   rtl 0.727 ns     slice 2 counter 3 (28) bit 40 stuck-at-1     cycles 2581 of 5000  flags 28     PASS
   rtl 0.727 ns     slice 3 group table (33) bit 17 stuck-at-0   cycles 2581 of 5000  flags 33     PASS
   rtl 0.727 ns     slice 4 bin map 1 (46) bit 3 stuck-at-1      cycles 2581 of 5000  flags 46     PASS
   rtl 0.727 ns     slice 5 counter 7 (65) bit 63 stuck-at-0     cycles 2581 of 5000  flags 65     PASS
   rtl 1.5 ns       no fault                                     cycles 2578 of 5000  flags none   PASS
   ...
   netlist 1.5 ns   no fault                                     cycles 2578 of 5000  flags none   PASS
   netlist 1.5 ns   slice 0 group table (0) bit 5 stuck-at-1     cycles 2578 of 5000  flags 0      PASS
   netlist 1.5 ns   slice 1 bin map 0 (12) bit 9 stuck-at-0      cycles 2578 of 5000  flags 12     PASS
   netlist 1.5 ns   slice 2 counter 3 (28) bit 40 stuck-at-1     cycles 2578 of 5000  flags 28     PASS
   netlist 1.5 ns   slice 3 group table (33) bit 17 stuck-at-0   cycles 2578 of 5000  flags 33     PASS
   netlist 1.5 ns   slice 4 bin map 1 (46) bit 3 stuck-at-1      cycles 2578 of 5000  flags 46     PASS
   netlist 1.5 ns   slice 5 counter 7 (65) bit 63 stuck-at-0     cycles 2578 of 5000  flags 65     PASS
   21 passed, 0 failed
   BIST RUNS PASS

The rows at RTL and 1.5 ns match those on the netlist. Each fault run
also passed the testbench's own checks after the march: ``mbist_done``
rose 2,306 cycles after ``mbist_fail`` for a stuck-at-1 bit and 1,794
for a stuck-at-0 bit, as the first failing read of March C- gives, a new
start dropped ``mbist_done``, and a core reset cleared the flags and both
pins. In the group table and bin map runs the stuck bit was also read
back over AHB-Lite, from the faulty slice alone. The whole target took
about 50 seconds.

``make bist-runs-bad`` plants the fault of ``slice1_map1_as_map0``
(``tests/cases/bist_fault_bad.txt``) in bin map 1 of slice 1 (index 13)
while the run expects index 12. It passed, because the run failed as it
should::

   rtl 0.727 ns     slice 1 bin map 0 (12) bit 9 stuck-at-0      cycles 2581 of 5000  flags 13     FAIL exit 1; no BENCH PASS;
       MBIST_FAIL 00000000000002000, expected 00000000000001000; fault planted in
       ecmp_top_tb.dut.u_slice1.g_map[1].u_collar.u_rf.u_macro; flags 13, expected 12

Not checked
-----------

- A fault was planted in 6 of the 66 macros. The other 60 were checked
  only for a flag that stays clear.
- The fault is one stuck bit on the read path of a behavioural macro
  model. Address decoder, coupling and write faults, faults in the
  collars, comparators and flag registers, and two faulty macros in one
  run were not simulated.
- The testbench's ``test=mbist`` needs a fault index, so the march
  without a fault comes from ``test=workload`` alone.
- The netlists ran without delays and at a core period of 1.5 ns, not
  727 ps, with seed 1 and from X alone. Timing at the design period is the
  sign-off timing checks' result, and the random and all-ones start
  states are those of the sign-off's gate-level runs.
- The sign-off's own gate-level runs of the two ``test=mbist`` entries of
  ``designs/ecmp_top.json`` were not repeated here.
