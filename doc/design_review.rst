Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each row is a case that failed on the plan as it
then stood, the fix that the specification now carries, and the test or run
that covers it. The second table holds cases found later on the revised
plan, the third those found in the RTL while the testbenches were
strengthened, and the fourth those found in the layout.

.. list-table:: First review
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A counter clear sweep for word 40 landed at S+7, but descriptors that
       read the word at S+5 to S+7 wrote last interval's count back over it.
       A bin that restarted early in the interval was zeroed later by the
       sweep.
     - high
     - No sweep. A per-bin interval flag in flops makes a bin with a clear
       flag count from zero, and a forwarded sum of the previous interval
       counts as zero.
     - slice bench runs ``test=interval`` and ``test=same_bin``
   * - DR-2
     - The commit decision passed four registers after E and reached the
       slice after the first held descriptor had bound its member, so one
       new flowlet left on two links.
     - high
     - Hits from E on are held and bind at n+8; every slice-top path is one
       cycle with no padding; F = E + 3.
     - pipeline Murphi model; slice bench run ``test=move``
   * - DR-3
     - A one-cycle core reset during a write's handshake was missed by the
       fabric synchronizer, and the bridge replayed the write into freshly
       reset registers.
     - high
     - A reset of either side sets a flag held until the other side has
       seen it; the transfer ends with ERROR and is never replayed.
     - top bench runs ``test=reset_core`` and ``test=reset_fabric``
   * - DR-4
     - ``scan_en`` was registered at the partition boundary, so inside the
       slices it became chain data and every chain was corrupted.
     - high
     - Mode pins and chain ends are buffered nets, timed in every mode,
       never registered.
     - scan shift simulation through every chain of both levels
       (``make scan-sim-slice scan-sim-top``)
   * - DR-5
     - The east third of a 210 um slice could not hold the lists and link
       counters (about 7,100 scan flops at K = 56).
     - high
     - Regions are sized from synthesized area, the lists take about the
       east half, and the outline grows.
     - first slice placement (runs/trial_placement.rst)
   * - DR-6
     - A 2% share of IR drop at the top could not be met at 5 W/mm2, and
       rotated macros' M4 stripes ran parallel to the M5 straps.
     - high
     - Shares of 0.5% (slice) and 2.5% (top); macros are not rotated, so
       their M4 stripes cross the slice's M5 straps; the top mesh is sized
       by a grid-only IR run.
     - grid-only IR run (``make ir-top``, runs/top_grid_ir.rst); sign-off's
       ``ir`` not yet run
   * - DR-7
     - The next ARM overwrote the watch register while descriptors held for
       the previous move were still in flight, so one took the next move's
       member.
     - medium
     - Held descriptors carry the new member and a tag from n+4, and the
       next ARM comes at least 40 cycles after the previous one.
     - slice bench run ``test=two_moves``; pipeline Murphi model
   * - DR-8
     - A descriptor counted its bin in the old interval but inserted its
       old count into the new, empty list.
     - medium
     - The interval end travels down the pipeline as a marker from n+4,
       so one descriptor is the first of the new interval for its bin
       count and its list insert. Link counts change interval at each
       link's dump slot, link 0 with the marker, which moves at most 63
       descriptors between intervals.
     - slice bench run ``test=interval`` (exact for bin counts, the list
       and link 0)
   * - DR-9
     - An invalid group entry aliased another group's bins, and a move then
       crossed link sets; after BIST every group had count 0.
     - medium
     - Invalid writes end with ERROR; a descriptor of an invalid group gets
       the invalid bit and member 0 and is not counted.
     - slice bench run ``test=invalid``; top bench run ``test=regs``
   * - DR-10
     - Two saturated bins hitting each other's ranks left one bin in the
       list twice.
     - medium
     - The candidate goes above entries of equal weight; counts saturate.
     - slice bench run ``test=saturation``
   * - DR-11
     - The multiply stage summed twelve partial products, the base and a
       27-bit adder in one cycle, 89 ps short in LVT.
     - medium
     - Carry-save reduction with the base as one more row at n+2, the final
       adder alone at n+3.
     - placed timing of the slice, with the n+2 and n+3 worst paths
       (runs/trial_placement.rst)
   * - DR-12
     - ARM carried no old member, so a bin listed in two slices was moved
       twice.
     - low
     - ARM carries the old member; a lane that differs makes the slice
       report busy.
     - slice bench run ``test=duplicate``; top bench run ``test=move``
   * - DR-13
     - Eleven rotated macros did not fit a 210 um row with halos.
     - low
     - Macros are not rotated (see R2-3); the floorplan places them in rows
       with their pin edges facing the logic.
     - floorplan check (``make check-floorplan``)

.. list-table:: Second review
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Each move was projected with one slice's weight: 22 bins of weight 1
       in each of six slices on a link at 132 (over 100, under 85) were all
       moved, leaving the link at 0 and its partner at 182.
     - high
     - Each slice returns the bin's weight from its shadow list, popped
       entries included, and a commit moves the six-slice sum.
     - top bench run ``test=move``
   * - R2-2
     - A stamp left at its reset value read as busy for ever when the
       checks always fell a few ticks after it.
     - high
     - Ticks count modulo 255, stamp 255 means long idle, reset writes it,
       and a scan in free slots marks every stamp aged 128 ticks or more.
     - slice bench run ``test=idle``
   * - R2-3
     - The plan turned every macro by 90 degrees, which a FinFET process
       cannot make.
     - high
     - Macros are placed only as R0, R180, MX or MY, and the floorplan check
       rejects any other orientation.
     - floorplan check (``make check-floorplan``)
   * - R2-4
     - After power-up about a quarter of the unwritten group entries look
       valid.
     - medium
     - Initialization after core reset writes every group entry with count
       0; software writes the table after each core reset.
     - slice bench runs ``test=invalid`` and ``test=reset``
   * - R2-5
     - Bins sharing a counter word relied on the read of a word being
       written at the same edge, and a map write relied on the same for the
       other seven lanes.
     - medium
     - Forwarding compares word addresses and forwards whole words; map
       writes use only maintenance slots, in which the map is not read.
     - slice bench run ``test=same_bin``; register-file model gives an
       unknown value on such a read

.. list-table:: Found in the RTL
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Case
     - Severity
     - Outcome
     - Covered by
   * - L-1
     - When ``bist_mode`` falls while the stamp scan runs, up to three
       counter words are written back with the data that their macro last
       read under BIST. Found by reading the RTL, not seen in simulation.
     - low
     - No change. March C- ends by reading zeros, so the words hold zero
       as BIST leaves them; the interface states the case.
     - slice bench run ``test=bist`` ends its own BIST patterns by reading
       their background back

.. list-table:: Found in the layout
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P-1
     - The top's scan and BIST control pins (``scan_*``, ``mbist_*``) stood
       on the east edge at the band, while the requirements place them on
       the south edge with AHB-Lite.
     - medium
     - The pins are on the south edge on M7, each chain's ends under its
       slice pins. ``mbist_done`` and ``mbist_fail``, now about 280 um from
       their registers, are timed over two core cycles, which holds
       because ``mbist_fail`` stands still around ``mbist_done``. The
       shift paths get repeaters in the channels.
     - floorplan check (``make check-floorplan``); top bench run
       ``test=mbist`` and ``make mbist-status-bad``; routed top and
       sign-off timing (``runs/top_south_pins.rst``)
   * - P-2
     - The slice's static drop read 1.10% against its 0.5% share, and the
       top's 7.56% against 2.5%: rails fed the channels' clock buffers from
       stacks up to 3.4 um away, and each slice drew its current through
       0.12 um pin shapes between M8 straps 10 um apart.
     - high
     - Slice strap pairs every 1.8 um over the north half (every 5.4 um
       through the south pin half), M8 every 5.4 um at the top, so every
       slice pin gets a stack every 5.4 um.
     - sign-off ``ir`` of both levels (``runs/grid_ir.rst``)
   * - P-3
     - Via stacks that an M8 strap only grazes at the end of an M5 strap
       had fewer rows and broke the V7 enclosure (V7.M7.EN.1) in the first
       whole run of the top.
     - medium
     - The top's grid script removes such stacks.
     - sign-off ``drc`` of the top (windows) and the grid script's count
   * - P-4
     - Register-file inputs reached 573 ps of slew against the macros'
       227 ps limit, because the layout tool applies no library default
       limit to a macro's pins.
     - medium
     - The layout reads macro views with the limit on every input, so
       repair holds it.
     - flat timing's ``macro_slew`` rows (``make flat-timing``)
   * - P-5
     - The top missed setup by 3.7 ps at sign-off on three endpoints after
       routing, with no step left to mend a routed database.
     - medium
     - An ECO stage after routing at both levels swaps threshold voltages
       and repairs what is left on the failing paths, then routes the
       changed nets again.
     - ``runs/eco.rst``; sign-off ``slack`` of the top
