Interface
=========

``ecmp_top`` holds six instances of the hardened partition ``ecmp_slice``
and the logic that they share. Both levels are specified here at their
ports and registers. Cycle counts are core cycles (727 ps) unless a fabric
cycle is named. An edge is a rising edge of the clock named, and cycle c is
the cycle that follows edge c, so a register loaded at edge c holds its new
value in cycle c.

Descriptor and result
---------------------

The descriptor is 160 bits wide and is presented with ``west_valid`` (slice)
or ``westN_valid`` (top) for exactly one core cycle. There is no back
pressure.

.. list-table:: Descriptor ``west_desc``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 103:0
     - key
     - flow key, hashed
   * - 111:104
     - group
     - ECMP group, index into the group table
   * - 125:112
     - length
     - bytes, added to the bin and link counts
   * - 157:126
     - handle
     - returned unchanged
   * - 159:158
     - spare
     - ignored

.. list-table:: Result ``east_result``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - handle
     - from the descriptor
   * - 37:32
     - member
     - member link, 0 when the group entry is invalid
   * - 51:38
     - length
     - from the descriptor
   * - 52
     - invalid
     - the group entry was invalid and nothing was counted
   * - 53
     - moved
     - the member came from a committed move override (late binding)
   * - 55:54
     - spare
     - always 0

Every accepted descriptor gives exactly one result, in order. The slice's
latency is 9 cycles: a descriptor loaded into the west port register at
edge 0 has its result loaded into the east result register at edge 9. At the
top the west pins are sampled directly by the slice's west port register and
the east pins are driven by the slice's east result register, so the latency
from the sampling edge to the edge after which the result stands at the east
pins is also 9. The limits are 10 (slice) and 12 (top).

Lookup
------

The hash is CRC-32 with the IEEE 802.3 polynomial in its reflected form
(0xEDB88320), initial value 0xFFFFFFFF and final inversion, over 14 bytes.
Bytes 0 to 12 are the key, least significant byte first (byte 0 is
``key[7:0]``), and byte 13 is the group. For a key of zero and group 0 the
hash is 0xD1BB79C7, and for key bytes 1 to 13 (byte 0 is 1) and group 7 it
is 0xDFD8A5DA.

.. list-table:: Group table entry (32 bits, 256 entries)
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - base, first bin of the group
   * - 22:11
     - count, number of bins (1 to 2,048)
   * - 25:23
     - link set, index of one of eight 64-bit link masks
   * - 31:26
     - reserved, written as given and read back

An entry is valid when count is not zero and base + count is at most 2,048.
The bin is ``base + ((hash[15:0] * count) >> 16)``, which lies in
``base`` to ``base + count - 1``.

The bin map holds one 6-bit member for each of the 2,048 bins. The member
is the result's member, unless a move overrides it (see Move protocol).

A descriptor whose group entry is invalid gets member 0 and the invalid
bit, and changes no count, stamp, interval flag, link count or heavy list.
Groups whose bin ranges overlap must share a link set, which the hardware
does not check.

Counts and stamps
-----------------

Each bin has a 24-bit byte count and an 8-bit last-seen stamp. Every valid
descriptor adds its length to its bin's count, saturating at 16,777,215,
and sets the stamp to the current tick. The count restarts from zero at the
first descriptor of the bin in each interval. Each slice also keeps a 32-bit
byte count for each of the 64 links, saturating, to which every valid
descriptor adds its length under its final member.

Ticks are counted modulo 255 (0 to 254). The stamp value 255 means long
idle. A bin is idle for a move when its stamp is 255 or when
``(tick - stamp) mod 255`` is greater than the programmed gap (0 to 127).
The tick that a descriptor stamps at n+6 is ``ivl_tick`` registered twice,
and the idle test and the stamp scan use the same tick.

Maintenance slots that nothing else uses run a stamp scan over the 1,024
counter words in turn, starting from word 0 after reset. Each such slot
reads one whole word and writes it back through the same forwarding path as
a descriptor, even when nothing changes, with 255 in each stamp whose age
is 128 ticks or more. The counts are kept as they are. A full scan takes at
most 1,024 free slots, which is at most 16,384 cycles when every other slot
is taken, and the tick is at least 256 cycles long, so an age never passes
192 before it is marked and a stamp never wraps.

Slice pipeline
--------------

Cycle n is the cycle in which a descriptor sits in the west port register.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - n
     - group table read, first half of CRC-32
   * - n+1
     - group entry returns, CRC-32 completes
   * - n+2
     - carry-save reduction of hash x count with base as one more row
   * - n+3
     - final adder gives the bin, entry validity
   * - n+4
     - bin map and counter word read, interval flag read and set, move
       watch compare, forwarding compare, interval marker enters
   * - n+5
     - map word and counter word registered
   * - n+6
     - member lane and counter half selected, forwarding, length added,
       stamp set
   * - n+7
     - sum written to the counter macro
   * - n+8
     - late binding of the member, link count, heavy-list insert
   * - n+9
     - east result register

A maintenance slot is a cycle after initialization in which the west port
register holds no descriptor. The parser leaves at least one in every eight
cycles. A maintenance operation rides the pipeline in that position, so it
keeps its order with the descriptors around it.

Table access
------------

The top sends one table request at a time on ``tbl_valid``. The slice makes
it in its first maintenance slot after the cycle in which the request
stands in its input register, and answers with ``tbl_done`` for one cycle.
No maintenance slot occurs during initialization, so a request made then
waits.

.. list-table::
   :header-rows: 1

   * - Operation
     - Made
     - ``tbl_done`` in the output register
   * - group write
     - at the end of the slot's cycle n
     - cycle n+1
   * - group read
     - read at n
     - cycle n+2, entry in ``tbl_rdata``
   * - map write
     - at the end of the slot's cycle n+4
     - cycle n+5
   * - map read
     - read at n+4
     - cycle n+6, member in ``tbl_rdata[5:0]``, other bits 0

Interval
--------

The interval timer counts ticks of 256 x (TICK_DIV + 1) core cycles from
reset, whether or not CTRL.timer_en is set, so ``ivl_tick`` always runs.
While CTRL.timer_en is set, an interval ends on the tick that completes
INTERVAL ticks. Clearing timer_en restarts the count of ticks. A lower
TICK_DIV ends the running tick at its new length or, if the tick is already
longer, at the next multiple of 256 cycles from its start, so no tick is
shorter than 256 cycles. A lower INTERVAL ends the running interval on the
tick that completes the new number of ticks or, if that many have already
passed, on the next tick. A new INTERVAL applies to ticks from the cycle
after the one in which it first stands in the core's register.

The interval-end pulse reaches every slice in the same cycle. Let p be the
cycle in which it stands in the slice's input register. The descriptor or
empty position at n+4 in cycle p is marked, and it is the first of the new
interval for its bin count and its heavy-list insert. Descriptors ahead of
it count in the old interval.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - p
     - the interval flags are cleared, and the marked position is at n+4
   * - p+4
     - the marked position is at n+8
   * - end of p+5
     - the live list is copied to the shadow list, the shadow read pointer
       returns to the head, and the live list restarts holding only the
       marked descriptor's candidate, if it has one
   * - p+6+i
     - dump slot of link i (0 to 63), in which its count is read and
       cleared
   * - p+7
     - the first head of the new shadow list stands in the output register
   * - p+8+i
     - link i stands in the output register (``link_valid``,
       ``link_index`` = i, ``link_bytes``)
   * - p+82
     - at the top, the new over mask stands in the slices' input registers

The 64 link counts are sent in 64 consecutive cycles, link 0 first, in
lockstep in all six slices. An update of a link in its dump slot is the
first of the new interval for that link. Link i therefore changes interval
i cycles after link 0, and an update of link i in those cycles still counts
in the old interval. This moves at most 63 descriptors an interval between
intervals, which the load average tolerates, and it saves a second bank of
64 counters.

The load unit adds the six counts of each link and updates the link's load
as ``load += (sum - load) >> EWMA.shift`` (arithmetic on 36 bits, load kept
as 32 bits saturating). A link is over when its load is above OVER, and
under when it is below UNDER. Loads start from 0 after a core reset.

Heavy list
----------

The live list holds up to K entries (bin, weight, member, link set), sorted
by weight, heaviest first. At n+8 each valid descriptor whose final member is
marked over is a candidate, with its bin's new count as weight. An entry of
the same bin is removed, and the candidate is inserted above every entry of
equal or smaller weight. When the list is full, the last entry drops. A
descriptor whose member is not over changes nothing.

The top reads the shadow list from the head with ``list_pop``. Popping
moves a read pointer and keeps the entries, so a move can still find a
popped entry's weight. A pop that stands in the slice's input register in
cycle c shows the next head in the output register from cycle c+2, and a
pop while ``list_valid`` is low does nothing. While ``list_valid`` is low,
``list_bin``, ``list_weight``, ``list_member`` and ``list_set`` are 0, except
in the first cycle in which a core reset has cleared ``list_valid``, when
they can still show the head from before the reset. They are 0 from the
next cycle.

Move protocol
-------------

The move engine starts a drain of the shadow lists when the load update of
an interval ends, with projected loads copied from the new loads. It takes
the heaviest of the six shadow heads, the lowest slice index on equal
weights, and pops it. It skips the entry when the projected load of the
entry's member is not above OVER. Otherwise it picks the link of the
entry's link set that is under on its projected load, is not the entry's
member, and has the lowest projected load (the lowest index on a tie).
With no such link the entry is skipped.

Cycles are counted at the slice's boundary registers.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - A
     - ARM (bin, old member, new member, tag) stands in the slice's input
       register, and the watch register loads at the end of A.
   * - A+1
     - the slice searches its shadow list, popped entries included, for
       the bin as the list stands in this cycle, and keeps that entry's
       weight, or 0.
   * - A+1 to E-1
     - every descriptor whose n+4 falls here and whose bin is the watched
       bin makes the slice busy. The move check reads the bin's map lane
       and counter word, judges the stamp as in Counts and stamps, and
       requires the lane to hold the old member.
   * - E = A + 16
     - the report (idle, weight) stands in the slice's output register
   * - E+1, E+2
     - the top's input register, then its decision register: commit when
       all six slices report idle, else abort
   * - F = E + 3
     - the decision stands in the slice's input register
   * - from E
     - a descriptor whose n+4 is at or after E and whose bin is watched is
       held. At n+8 (never before E+4, so after F) it takes the new member
       on commit and the map member on abort.
   * - after F
     - on commit, the next free maintenance slot writes the new member into
       the map lane. Held descriptors keep being held until that write is
       made, and lookups after it read the new member from the map.

The move check uses the first free maintenance slot whose cycle n is
after A. It counts only if that cycle n is at most A+8, because its result
must be registered before E. A later check makes the slice report busy.
The parser's idle cycle in every eight guarantees such a slot unless a
table request is waiting, so the top never arms a move while a table
access is pending.

A descriptor whose group entry is invalid never makes the watch busy and is
never held. Held descriptors take the decision whose tag matches theirs,
and the slice keeps the last decision until the next one arrives. After an
abort the watch ends at the end of F, so a hit whose n+4 is F is still held
and takes the map member. The ``moved`` bit is set only for a held
descriptor that takes the new member.

The tag counts ARMs modulo 4 and is 1 for the first ARM after reset. The
next ARM is at least 40 cycles after the previous one. A committed move's
map write is made by A+31 at the latest (the first free slot after F, whose
n is at most A+27), so the last held descriptor passes n+8 by A+35. On
commit the projected load of the old member falls, and that of the new
member rises, by the sum of the six reported weights, saturating at 0 and
2^32 - 1.

A second entry of a bin already moved is armed, fails the old-member check
and aborts. A software MAP write of the bin between two of its shadow
entries can set the map lane back to the member that the second entry
holds, which then passes the old-member check: the bin can be moved twice
in one interval, and the projected loads are then only approximate. With
CTRL.move_en low the engine still arms moves and aborts them, and ABORTS
counts them. A pulse of the interval end while the shadow
lists are still draining discards what is left of them. A move already
armed then ends with its decision, its projection and its count.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two descriptors on one bin, back to back or up to three cycles apart
     - The second adds to the first's sum. Forwarding compares counter word
       addresses (bin pairs) and forwards whole words, the newest write
       winning, so the other bin of the word is never read from a word that
       is being written in the same cycle.
   * - A counter read and a counter write of one word at one edge
     - The read data of the macro is not used, and the forwarded word is.
   * - A bin map write against a lookup
     - Map writes are made only in maintenance slots, in which the map's
       read port is idle. A lookup before the write's slot reads the old
       member, a lookup after it the new one.
   * - Group table write against a lookup of the same group
     - The write is made in a maintenance slot at the lookup stage. Lookups
       before it use the old entry, those after it the new.
   * - Several maintenance operations waiting for one slot
     - The slot takes the first of table access, move check, map write of a
       committed move and stamp scan, and the others wait.
   * - A table access (read or write) against a move
     - A table access waits until 40 cycles after the last ARM, when the
       move has ended and its map write is done. No ARM is issued while a
       table access is pending.
   * - The interval end against descriptors in flight
     - The marked position divides the bin counts and list inserts, and
       each link's dump slot divides its link counts (see Interval).
   * - A write of GAP, EWMA, OVER, UNDER or LINKSET during a move check,
       load update or drain
     - Each value is read where it is used: by the move check when it
       judges the stamp, by the load unit link by link, and by the drain
       entry by entry (UNDER link group by link group). The write can apply
       to part of the work in progress, and applies fully from the next
       check, update or drain.

Memory BIST
-----------

With ``mbist_en`` high, a write of 1 to MBIST_CTRL.start runs March C- on
all 66 macros in parallel over addresses 0 to 255. Macros of 128 words
ignore addresses from 128 on. Each macro has its own comparator and a
sticky fail flag, and the flags are cleared at the start. A read that
stands in a slice's BIST input register in cycle c shows in ``bist_fail`` in
the slice's output register from cycle c+3. Macro m of slice s has fail
index 11s + m, where m is 0 for the group table, 1 and 2 for the bin map
macros and 3 to 10 for the counter macros.

The top registers each slice's ``bist_fail`` once, and MBIST_FAIL0 to 2
read these registers. The ``mbist_fail`` pin is the OR of the 66 flags,
registered once more. ``mbist_done`` rises when the run ends, after the
flags of its last read have reached both, and stays high until the next
start or a core reset. STATUS.mbist_done and STATUS.mbist_fail read the two
pins.

The two pins are timed to the block's edge over two core cycles, so a
change reaches the tester up to one cycle late. ``mbist_fail`` does not
change while ``mbist_done`` is high, nor at the edges where ``mbist_done``
rises or falls, so a pair read while ``mbist_done`` is high is the result
of one whole run.

A start during a run restarts the march. With ``mbist_en`` low, a write of
MBIST_CTRL.start is ignored, and a fall of ``mbist_en`` during a run stops
it with ``mbist_done`` low. BIST overwrites every macro, so the group table
must be written again after it. The counter words keep what the march
leaves, which is zero. The stamp scan can be between its read (n+4) and its
write (n+7) of up to three counter words when ``bist_mode`` falls, and those
words then take the data that their macro last read under BIST. After March
C- that data is zero as well, but a slice driven by other BIST patterns can
keep non-zero counts there until the next core reset.

Initialization after core reset
-------------------------------

Let edge 0 be the first edge at which the slice samples ``core_rst_n``
high. The slice ignores every input that it samples at edge 0, since
every register behind its reset register is still being reset then; a
table request sampled later waits for the end of initialization. For the
next 256 cycles the slice writes all group table entries with
zero (count 0, so invalid) and all counter words with count 0 and stamp
255. The reset itself clears the interval flags, the link counts and both
heavy lists. The bin map is not cleared. Descriptors loaded into the west
port register before edge 258 are dropped and give no result. From edge 258
on every descriptor is accepted.

At the top, the slice's ``core_rst_n`` is the top's reset register, one
edge behind the pin. Counted from the first edge at which the top samples
``core_rst_n`` high, the first accepted descriptor is sampled at the west
pins at edge 259 or later, and STATUS.ready is set at edge 259. AHB-Lite
transfers before that end with ERROR, so a table request reaches a slice's
input register at edge 264 at the earliest. Software must write the group
table again after every core reset.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low and deasserted
synchronously to their own clocks.

During a core reset alone, descriptors are dropped, no result is given,
the registers of the core domain return to their reset values, and every
AHB-Lite transfer ends with ERROR. Initialization then runs as above.

During a fabric reset alone, the core keeps forwarding descriptors and keeps
its registers. The AHB-Lite slave starts no transfer and holds
``ahb_hreadyout`` high with an OKAY response, and the bridge returns to idle
on both sides.

A reset of either side, however short, sets a flag that holds until the
other side has seen it through its synchronizer and has returned its
request or acknowledge to idle. No transfer starts while a flag is up.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Transfer in flight when the core resets, before the core has
       served it
     - ends with ERROR and is never replayed
   * - Transfer that the core served before its reset, while the
       acknowledge is still crossing
     - ends with OKAY (read data from before the reset)
   * - Transfer that starts while the fabric side still sees the core's
       reset flag
     - ends with ERROR after three wait states, without reaching the core
   * - Transfer after a fabric reset
     - held with wait states until both flags have cleared (a few fabric
       cycles), then served normally

No transfer is made twice. A transfer that ends with ERROR because of
a core reset may still have been made. The registers and the group table
are reset anyway, but a MAP write can have reached the bin maps, so
software must write that MAP entry again.

AHB-Lite
--------

The slave answers every transfer with at least one wait state. A register
access typically takes 7 or 8 and a table access 11 to 15, more while a
move or a load update is in progress. HTRANS IDLE and BUSY are ignored.
Only word transfers (HSIZE = 2) to word-aligned addresses listed below are
accepted. Any other transfer, and any transfer while the core is in reset
or initializing, ends with a two-cycle ERROR. Writes to read-only registers
are ignored and answered OKAY. Bits that the table does not name read 0 and
ignore writes.

.. list-table:: Registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0xEC3D0100
     -
   * - 0x0004
     - CTRL
     - RW
     - 0
     - [0] timer_en, [1] move_en
   * - 0x0008
     - STATUS
     - RO
     - 0
     - [0] ready (core out of reset and initialized), [1] mbist_done,
       [2] mbist_fail, [3] move_busy (from the start of a drain until the
       move engine is idle)
   * - 0x000C
     - TICK_DIV
     - RW
     - 3
     - [7:0] tick period is 256 x (TICK_DIV + 1) cycles
   * - 0x0010
     - INTERVAL
     - RW
     - 1000
     - [15:0] ticks per interval, 0 acts as 1
   * - 0x0014
     - GAP
     - RW
     - 8
     - [6:0] flowlet gap in ticks
   * - 0x0018
     - OVER
     - RW
     - 0xFFFFFFFF
     - [31:0] over threshold
   * - 0x001C
     - UNDER
     - RW
     - 0
     - [31:0] under threshold
   * - 0x0020
     - EWMA
     - RW
     - 2
     - [2:0] shift
   * - 0x0024
     - TBL_SLICE
     - RW
     - 0
     - [2:0] slice that answers GROUP and MAP reads (0 to 5)
   * - 0x0030
     - MBIST_CTRL
     - RW
     - 0
     - [0] start, reads 0
   * - 0x0034 to 0x003C
     - MBIST_FAIL0 to 2
     - RO
     - 0
     - fail flags 31:0, 63:32 and 65:64
   * - 0x0040
     - MOVES
     - RO
     - 0
     - committed moves, wrapping
   * - 0x0044
     - ABORTS
     - RO
     - 0
     - aborted moves, wrapping
   * - 0x0080 + 8s
     - LINKSET_LO s
     - RW
     - 0
     - links 31:0 of link set s (0 to 7)
   * - 0x0084 + 8s
     - LINKSET_HI s
     - RW
     - 0
     - links 63:32 of link set s
   * - 0x0100 + 4i
     - LOAD i
     - RO
     - 0
     - load of link i (0 to 63)
   * - 0x1000 + 4g
     - GROUP g
     - RW
     - 0
     - group table entry g (0 to 255)
   * - 0x2000 + 4b
     - MAP b
     - RW
     - none
     - [5:0] member of bin b (0 to 2,047)

A GROUP write is checked first, and an invalid entry ends with ERROR and is
not written. A valid one is written into all six slices. A MAP write is
written into all six bin maps. GROUP and MAP reads come from the slice that
TBL_SLICE names, and with TBL_SLICE 6 or 7 they end with ERROR without
reaching a slice. A table access holds HREADYOUT low until all six slices
have done it. A LOAD read during a load update waits until the update is
written and returns the new load.

Ports of ``ecmp_top``
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     -
   * - ``fabric_clk``, ``fabric_rst_n``
     - in
     - 1
     -
   * - ``westN_valid``, ``westN_desc`` (N = 0 to 5)
     - in
     - 1, 160
     - core
   * - ``eastN_valid``, ``eastN_result``
     - out
     - 1, 56
     - core
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 16, 2, 1, 3, 32, 1
     - fabric
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - out
     - 1, 32, 1
     - fabric
   * - ``scan_en``, ``scan_mode``, ``mbist_en``
     - in
     - 1
     - static in each mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 54
     - chains 0 to 47 are the slices' (8 each), 48 to 52 the top's core
       chains, 53 the top's fabric chain
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1
     - core

Ports of ``ecmp_slice``
-----------------------

Every functional port is registered inside the slice, and the top registers
the other side. ``scan_*`` and ``bist_mode`` are not registered.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Use
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - clock, and reset from the top's reset register
   * - ``west_valid``, ``west_desc``
     - in
     - 1, 160
     - descriptor
   * - ``east_valid``, ``east_result``
     - out
     - 1, 56
     - result
   * - ``cfg_gap``
     - in
     - 7
     - flowlet gap in ticks
   * - ``tbl_valid``, ``tbl_op``, ``tbl_addr``, ``tbl_wdata``
     - in
     - 1, 2, 11, 32
     - table request, one cycle. Op 0 is group read, 1 group write,
       2 map read, 3 map write.
   * - ``tbl_done``, ``tbl_rdata``
     - out
     - 1, 32
     - one cycle when the request has been made, with read data
   * - ``ivl_end``, ``ivl_tick``
     - in
     - 1, 8
     - interval-end pulse, current tick (0 to 254)
   * - ``link_over``
     - in
     - 64
     - over mask
   * - ``link_valid``, ``link_index``, ``link_bytes``
     - out
     - 1, 6, 32
     - link dump
   * - ``list_pop``
     - in
     - 1
     - advance the shadow read pointer
   * - ``list_valid``, ``list_bin``, ``list_weight``, ``list_member``,
       ``list_set``
     - out
     - 1, 11, 24, 6, 3
     - shadow head
   * - ``move_arm``, ``move_bin``, ``move_old``, ``move_new``, ``move_tag``
     - in
     - 1, 11, 6, 6, 2
     - ARM
   * - ``move_report``, ``move_idle``, ``move_weight``
     - out
     - 1, 1, 24
     - report, in cycle E
   * - ``move_decide``, ``move_commit``
     - in
     - 1, 1
     - decision, in cycle F
   * - ``bist_mode``
     - in
     - 1
     - ``mbist_en``, buffered
   * - ``bist_valid``, ``bist_write``, ``bist_addr``, ``bist_data``,
       ``bist_clear``
     - in
     - 1, 1, 8, 1, 1
     - BIST operation, with data as the background bit repeated
   * - ``bist_fail``
     - out
     - 11
     - sticky fail flags
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - scan
