ECO stage on the routed levels
==============================

Both levels now pass through an ECO stage between routing and fill
(``flow/common/eco.tcl``, ``make eco-slice``, ``make eco-top``, four threads
at either level). It reads the routed database, extracts it with the
flow's rules and times the merged mode at the slow and fast corners, so
that every mode is covered. Where no setup or hold endpoint fails, the
routed database is copied through unchanged and the stage says so. Fill,
the GDS and the timing views read the ECO database.

Where endpoints fail, or a hold buffer can be taken off a path between a
slice pin and a top pin, the stage works in this order:

1. At the top, the clock tree and route stages repair hold on estimated
   wires, on which the top's registers read later against the slices'
   clock pins than they do once routed. A path between a slice pin and a
   top pin can so carry more hold buffers than the routed wires need.
   Each hold buffer on such a path is taken off where the path keeps the
   10 ps hold margin and 3 ps more at both corners without it, judged by
   the slack through the buffer less its delay. In the build of release
   1.1 this took 1,750 buffers off, most of them on the east outputs,
   which had carried up to five, and left the top's worst hold at
   +10.1 ps.
2. Each cell on the worst path of an endpoint under the setup margin
   (5 ps, the flow's ``setup_margin``) takes the next faster threshold
   voltage of the same footprint. A swap is kept if the endpoint gains,
   the worst setup slack stays where it was or above the margin, and hold
   through the cell keeps the 10 ps hold margin. This is done for up to
   three rounds, since a swap can slow another path off the same driver.
3. Setup repair sizes or buffers what is still under the margin. Hold
   repair runs only if the edits took hold below both the margin and the
   routed figure.
4. Cells that kept their footprint and place are locked while the changed
   ones are legalized, and are placed again afterwards.
5. The wires of every net whose pins changed or moved are taken off, and
   global and detailed routing run incrementally. If the router stops on
   a pin without access (DRT-1231), the wires of the nets that it names
   are taken off too and the route is run once more.
6. The layout is extracted and timed again, and router markers that
   ``signoff/pending`` does not list stop the stage, as the route gate does.

Cause
-----

The routed top missed setup by 1.4 ps on two west inputs of ``u_slice3``
in the flow's own timing. Sign-off, which extracts the layout afresh and
times each mode and corner in a session of its own, missed on three
other endpoints: by 3.7 ps at ``core_rst_q`` and by 1.4 ps at two west
inputs of ``u_slice0``, which the flow timed at +0.7 and +0.8 ps. Every one of them is a path from an input
port through one to three hold buffers and a port buffer, most of them RVT::

   west0_desc[134] (in)                              986.6 + 1.9
   hold66897/Y (BUFx2_ASAP7_75t_R)                  28.1
   input9631/Y (BUFx4_ASAP7_75t_R)                  40.9
   u_slice0/west_desc[134], required 1058.5, slack   0.8 ps

Such paths have 25 to 40 ps of hold slack at the fast corner, so a faster
threshold voltage on their buffers costs little hold.

Fix
---

A first version used only setup repair with the 5 ps margin. It swapped
30 cells and resized 7, but stopped at +0.35 ps, since it judged further
steps to cost more area than they gained. It also took the wires off 134
nets, and a hold repair of one endpoint at 9.99 ps reported 900 more. Sign-off then still missed by 0.14 ps on ``west0_desc[134]`` (two
endpoints, TNS -0.18 ps).

The stage as committed (commit ``5b0e978``) swaps first. On the top it gave 76 buffers a faster
threshold voltage (66 from RVT to LVT, 10 from LVT to SLVT), which need no
new wires. One of these swaps slowed ``east4_result[4]`` from above the
margin to 2.5 ps through a shared driver, and setup repair then took one
cell from ``BUFx4f_ASAP7_75t_SL`` to ``BUFx6f_ASAP7_75t_SL``. No hold repair
ran. Two nets were routed again, and no cell moved. The stage took 28 s.

Results
-------

Flow figures are from the stage's own timing on extracted wires
(``build/ecmp_top/eco/summary.rpt``). Sign-off figures are from
``signoff run signoff/ecmp_top.toml --only slack`` on the final layout, or,
before the ECO, from the whole run of :doc:`top_signoff`.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed top
     - After the ECO
   * - Flow setup WNS, TNS at the slow corner (ps)
     - -1.4, -2.2
     - +5.1, 0
   * - Flow setup WNS at the fast corner (ps)
     - +114.2
     - +116.4
   * - Flow hold WNS at the slow and fast corners (ps)
     - +19.8, +10.0
     - +19.8, +10.0
   * - Endpoints under 5 ps of setup slack
     - 75
     - 0
   * - Sign-off setup in func and mbist at SS (ps)
     - -3.7 (3 endpoints, TNS -6.4)
     - +5.8
   * - Sign-off setup at TT and FF (ps)
     - not recorded
     - +78.1, +115.4
   * - Sign-off hold, worst of all modes (ps)
     - +8.2 at FF
     - +8.2 at FF
   * - Flat setup in func and mbist at SS (ps)
     - -6.2, TNS -39.9
     - -6.2, TNS -6.2
   * - Flat hold at FF (ps)
     - +1.6
     - +1.6
   * - Router markers
     - 0
     - 0
   * - Signal wire (um)
     - 767,005
     - 767,005

The slice's routed figures (setup +4.7 ps at the slow corner, hold
+12.7 ps at the fast one, no marker) fail nothing, so its stage copied the
routed database through, and the slice's timing views written from it were
byte for byte those written from the routed database.

With the slack check of the top met, sign-off asked for the row
``ecmp_top:slack`` to be removed from ``signoff/pending``, which was done.
A run of ``--only slack,electrical`` then passed both checks::

   PASS  electrical   19 of 19 items passed, 678 s
   PASS  slack        54 of 54 items passed, 679 s
   figures: period_ns=0.727 setup_slack_ns=0.005818 hold_slack_ns=0.008151

The flat miss that is left is the top's ``mbist_done`` register to its
port, whose budget counts from a slice register when timed flat
(:doc:`flat_timing`). The west inputs of ``u_slice3`` and the east outputs
of ``u_slice5`` now meet flat as well.

Checks
------

The equivalence of both final netlists with the RTL passed (``make
equiv-final-slice equiv-final-top``), as did ``make flat-timing`` with its
row in ``signoff/pending``, ``make handoff``, the route gates on the ECO
summaries and the scan shift of all 54 chains through the final netlists
(``make scan-sim-top``). A run of the stage on a copy of the routed slice, with two
markers written into its route report, stopped with::

   FAIL ecmp_slice markers: 2 router markers, not listed in signoff/pending

Not checked
-----------

The router did not stop on pin access in these runs, so the second route
after DRT-1231 has not run. The ECO layout had no design rule check, LVS or
gate-level simulation, and no whole sign-off run. The swapped cells keep their footprint, but the boundaries of
their threshold-voltage implants changed and were not checked against
the deck.

Closure layouts
---------------

On the closure layouts (commit ``1ce6234``) the top's stage works to a
margin of its own, 12 ps, because flat timing reads paths across a slice's
edge worse than the top does on the views. The routed top stood at
-0.7 ps with 281 endpoints under the margin; after the stage it reads
+8.0 ps at the slow corner and hold +10.1 ps, with no router marker. The
slice had no endpoint under its 5 ps margin and passed through. Both
whole sign-off runs of these layouts, DRC and LVS included, said SIGNOFF
PASS (runs/slice_signoff.rst, runs/top_signoff.rst). The top's DRC ran on
297 of its 1,482 windows, so the swapped cells' implant edges were checked
only where a window fell.
