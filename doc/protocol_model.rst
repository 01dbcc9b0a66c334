Move protocol model
===================

The move protocol is checked by two Murphi models in ``model/``. The
message model (``move_messages.m``) follows the messages between the move
engine, the table access engine and the slices. The pipeline model
(``move_pipeline.m``) follows the slice pipeline cycle by cycle, with its
bin map, counter word, watch register and the stalls and bypasses that the
plan states, and nothing more. Both run at the smallest size at which
requests collide: two slices and two bins that share one counter word and
one map word.

``make model`` generates, compiles and runs each checker on 4 threads and
fails on any error, on a deadlock, on a run longer than five minutes, and
when the checker cannot be built. It needs the Debian package ``rumur`` and
runs outside CI.

Pipeline model
--------------

Each slice holds its stages n+4 to n+9, the two lanes of the bin map, the
shared counter word with one stamp for each bin, the watch register, the
report and decision registers and the per-cycle slot count. Stages n to n+3
touch no protocol state, so a descriptor enters the model at n+4 with its
bin already known. Every cycle each slice takes a descriptor of bin 0, a
descriptor of bin 1 or a maintenance slot, with at least one slot in every
four cycles. Slice 1 carries only descriptors of the bin under move.

The counter word is read at n+4 and written at n+7. The word used at n+6
is the newest of the three writes in flight that match the word address,
or else the macro read data. A read at the edge of a write of the same
word gives an undefined value, and any use of it is an error. A free slot
runs the stamp scan on the modelled word, so every free slot is a
read-modify-write through the same forwarding.

The engine arms bin 0 (member 0 to 1) and, one ARM spacing later, either
bin 1 (member 0 to 2) or bin 0 again. The second case is a duplicate entry
and must fail the old-member check when the first move committed.

Time is scaled as below. Every ordering relation of the design is kept:
the check is judged before E, holding starts at E, binding at n+8 comes
after F, and the last held descriptor binds before the next ARM.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Design
     - Model
   * - Slot rule
     - one slot in every 8 cycles
     - one in every 4
   * - E - A
     - 16
     - 12
   * - F - E
     - 3
     - 3
   * - n+4 to n+8
     - 4
     - 4
   * - ARM spacing
     - 40
     - 30
   * - Latest map write slot (its cycle n)
     - F+8
     - F+4
   * - Last held descriptor at n+8
     - A+34
     - A+26
   * - Tick and gap
     - at least 256 cycles, gap in ticks
     - one cycle, gap 2

Stamps older than the gap are replaced by the long-idle value, as the
stamp scan does in the design, which keeps old stamps from multiplying the
states.

Message model
-------------

The top holds the move engine, the table access engine and the interval
timer. Each slice holds its phase (idle, watch, hold, override), its bin
map and a shadow list of at most one entry. Every path from the top to a
slice is one FIFO, as the boundary registers keep order. The model runs at
most two moves, one interval end and one software table access.

.. list-table::
   :header-rows: 1

   * - Message
     - Path
     - Expected in
   * - ARM
     - top to slice
     - idle
   * - DECIDE
     - top to slice
     - hold, with the tag of the open move
   * - TABLE_READ, TABLE_WRITE
     - top to slice
     - idle
   * - POP
     - top to slice
     - any phase, in the interval in which it was sent
   * - INTERVAL_END
     - top to slice
     - any phase
   * - REPORT
     - slice to top
     - while the engine waits for reports, once per slice and move
   * - TABLE_DONE
     - slice to top
     - while a table access is open, once per slice

Any other message is an error. Cycle timing is replaced by order. A
descriptor on the watched bin and the stamp judgement are free choices of
the slice. The one timing fact taken from the pipeline model is that every
slice has made its map write before the next ARM.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Model
     - Checked as
   * - Data
     - pipeline
     - the counter word used at n+6 equals the last write of that word
   * - Order
     - pipeline
     - two consecutive descriptors of one bin in one slice bind different
       members only if their stamps are more than the gap apart
   * - Ownership
     - pipeline
     - every descriptor of a committed bin whose n+4 is at or after E binds
       the new member, and a held descriptor binds with the decision of its
       own move (tag)
   * - Next ARM
     - pipeline
     - no override is on and no held descriptor is short of n+8
   * - Maps
     - both
     - all maps agree at the next ARM and whenever the engine is idle
   * - Duplicates
     - message
     - a bin is moved at most once in an interval unless software writes its
       map lane
   * - Weight
     - message
     - a report carries the weight of the interval in which ARM arrived
   * - Deadlock
     - both
     - no stuck state, every watch closes, and the engine can always return
       to idle

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time, 4 threads
     - Result
   * - ``move_messages.m``
     - 4,058,945
     - 15,173,883
     - 91 to 116 s
     - no error
   * - ``move_pipeline.m``
     - 8,592,655
     - 44,610,358
     - 176 s
     - no error

Each property was seen to fail on a changed copy of the models. These
changes are not kept in ``model/``, and each one is a testbench case.

.. list-table::
   :header-rows: 1

   * - Change
     - Failure
     - Testbench case
   * - Holding starts at E+1
     - a descriptor with n+4 = E binds the old member after a commit
     - hits on the watched bin at every n+4 from E-2 to F+2 in one slice,
       on commit and on abort (the DR-2 case)
   * - Hits from A+1 to E-1 do not make the slice busy
     - a member changes without an idle gap
     - one hit on the watched bin at n+4 = E-1 in one slice only, which
       must abort the move and keep the member
   * - Forwarding compares bins, not word addresses
     - a write of bin 2k restores a stale stamp of bin 2k+1
     - bins 2k+1 and 2k on consecutive cycles, then a move of bin 2k+1
       whose check falls within the gap, which must abort
   * - ARM spacing of 32 (24 in the model)
     - a held descriptor reaches n+8 at A+34, after the next ARM
     - hits on the moved bin up to the map write, with the slot placed at
       n = F+8, and the next ARM at A+40 for the other bin of the word
   * - Table reads take slots after F
     - the map write of one slice comes after the next ARM and the maps
       differ
     - a GROUP or MAP read issued at F of a committed move, with descriptors
       filling the other slots, then MAP reads from every slice
   * - Shadow search made at the report instead of at ARM
     - the report carries a weight of the next interval
     - an interval end between A and E while the bin is in every shadow
       list
   * - Table access started during the cooldown
     - a table access reaches a slice during a move
     - a software MAP write requested at every cycle from A to A+40
   * - One slice never makes its map write
     - deadlock, the engine never returns to idle
     - after every commit, MAP reads of the bin from each slice return the
       new member and ``move_busy`` falls
   * - No old-member compare
     - a bin is moved twice in one interval
     - one bin heavy in two slices (the DR-12 case)

Rules fixed by the models
-------------------------

The models rest on these rules.

1. A maintenance slot chooses its operation at its cycle n. The move check
   takes the first free slot whose n is after A, and the map write the
   first free slot whose n is after F, so the write is made by A+31 and the
   last held descriptor binds at A+34. The next ARM must therefore be more
   than 34 cycles after the previous one, and 40 is used.
2. Every table access, reads included, waits until 40 cycles after the
   last ARM. A table read in the first slot after F would delay the map
   write by up to eight cycles, past the next ARM.
3. The shadow list is searched once, at A+1, and the weight is held until
   E.
4. Holding starts at E exactly. A hit with n+4 in A+1 to E-1 makes the
   slice busy, and a hit from E on is held.
5. A slice whose check has not been judged by E-1 reports busy. This cannot
   happen under the slot rule and rule 2.
6. On abort the watch closes at the end of F. Held descriptors bind the
   member that they read at n+4.
7. A software MAP write between two shadow entries of one bin re-arms the
   old-member compare, so the bin can be moved twice in one interval. This
   is accepted. The projected loads are then only approximate.
8. The top sends no pop after an interval end until the new dump has
   ended. A pop sent before the interval end reaches the slice before the
   shadow copy, because both use the same registers.

Left out
--------

The models leave out the byte counts, interval flags, heavy-list insert,
link counts and the link dump, the load unit and the projection
arithmetic, the group table and invalid entries, memory BIST, resets, the
AHB-Lite bridge, and the interval marker in the pipeline. Sizes above two
slices and two bins, more than two moves, and the limit of K moves a slice
are not checked. Slice 1 of the pipeline model carries only the bin under
move, and the message model reduces descriptors and stamps to free
choices.
