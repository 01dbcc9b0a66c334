Synthesis derate
================

The first placement of the slice (K = 56) missed setup by 51.8 ps after
repair (TNS -481.6 ps, and -121.0 ps before repair). The worst path was the
final adder of the bin calculation at n+3, from ``u_bin_calc.rows_q`` to
``bin4``, and swapping in the scan flops had added about 20 ps of
clock-to-output on every path.

Synthesis had mapped against the same 5% derate that placement uses, so it
left no room for the scan flops and for wires. Synthesis now applies a late
cell derate of 10%. Placement and sign-off keep 5%. The netlist went from
39,647 to 39,560 cells, and nothing else changed between the two runs.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS before repair
     - WNS
     - TNS
     - Hold
   * - synthesis at 5%
     - -121.0
     - -51.8
     - -481.6
     -
   * - synthesis at 10%
     - -41.2
     - +14.7
     - 0
     - +26.2

The derate is set in the synthesis script only, so the constraints that
sign-off reads are unchanged.
