Cells added to the slice by the layout
======================================

The slice is synthesized to 44,839 cells and 11 macros, and leaves routing
with 54,588 cells, taps and fill apart. ``make added-cells`` sorts the
cells of every stage's DEF by how they came in: a cell of the synthesized
netlist keeps its name, and each step of the layout names its own cells
(``hold``, ``rebuffer``, ``load_slew``, ``remap``, ``clkbuf``,
``macro_clock_buffer``, ``input`` and ``output``). Tie cells are counted by
their master. The figures are from the stage databases of commit
``755a089``, the last that changed the slice's layout.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12

   * - Kind
     - Floorplan
     - Global placement
     - Placement
     - Clock tree
     - Route
   * - Synthesized cells kept
     - 44,839
     - 44,390
     - 41,617
     - 41,617
     - 40,636
   * - Logic remapped by repair
     - 0
     - 0
     - 2,914
     - 2,914
     - 4,435
   * - Repair buffers
     - 0
     - 4,034
     - 3,604
     - 3,605
     - 4,453
   * - Hold buffers
     - 0
     - 0
     - 0
     - 1,383
     - 3,427
   * - Clock tree
     - 0
     - 0
     - 0
     - 554
     - 554
   * - Port buffers
     - 0
     - 0
     - 554
     - 554
     - 554
   * - Tie cells
     - 0
     - 0
     - 529
     - 529
     - 529
   * - Total without macros
     - 44,839
     - 48,424
     - 49,218
     - 51,156
     - 54,588
   * - Taps (fill at final)
     - 3,262
     - 3,262
     - 3,262
     - 3,262
     - 3,262 (141,990)

The scan stages add no cell, since the scan flops replace the plain ones
under the same names. Of the 9,749 cells that the slice has gained by
routing, 3,427 are hold buffers and 4,453 repair buffers. By then 4,203
synthesized cells are gone and 4,435 remapped ones have come in, so the
logic rebuilt by repair adds only 232 cells. The clock tree has 543
buffers and 11 macro clock buffers, the ports 335 input and 219 output
buffers, and 511 of the tie cells hold the write mask inputs of the
register file macros.

Hold buffers
------------

The script follows each hold buffer through the chain it belongs to, to
the pins at its end, in the routed DEF.

.. list-table::
   :header-rows: 1

   * - Chain ends on
     - Hold buffers
     - Pins
   * - Scan input (SI) of a register
     - 2,260
     - 2,140
   * - Data input (D) of a register
     - 939
     - 371
   * - Macro input
     - 115
     - 141
   * - Other logic
     - 113
     - 83

The macro inputs behind hold buffers are all on the ten register file
macros: 119 ``wdata_in`` pins, 9 ``waddr_in``, 7 ``raddr_in``, 3
``wen_in``, 2 ``wmask_in`` and 1 ``ren_in``. The SRAM of the group collar
has none.

``scripts/hold_clocks.tcl`` times the routed slice with its extraction and
gives, for the worst hold path into each of these pins, the clock arrival
at the capturing pin less that at the launching register (each midway
between early and late), and the hold slack that is left. The fast corner
binds hold.

.. list-table::
   :header-rows: 1

   * - Chain end
     - Capture less launch (ps)
     - Hold slack after routing (ps)
   * - Scan input, from a register (2,125 pins)
     - -9.8 to +12.3, mean +1.1
     - +15.9 to +73.3, mean +28.0 (2,133 pins)
   * - Data input, from a register (51 pins)
     - -3.2 to +7.9, mean +3.0
     - +13.9 to +41.5, mean +24.7 (all 371 pins)
   * - Data input, from an input port (320 pins)
     - capture at 153.2 to 161.1
     -
   * - Macro input
     - +19.6 to +28.5, mean +24.3
     - +24.1 to +82.6, mean +46.4

Causes
------

The scan hops need no skew to need a buffer. A flop's ``QN`` drives the
next flop's ``SI`` directly, and two neighbours in a chain often hang on
different clock gates. The 5% early and late derates on the part of the
tree that they do not share, the 8 ps hold uncertainty and the 10 ps hold
margin of the flow then outweigh the clock-to-output. One such hop, after
routing::

   launch  u_heavy_list.live[5][35]/CLK  140.6 (early), QN 172.8
   capture u_heavy_list.live[3][33]/CLK  174.2 (late), uncertainty +8.0,
           reconvergence -10.5, hold time +7.2, required 178.9
   two hold buffers (hold12483, hold19021) 34.7 ps, slack 28.6

The data inputs fed from ports are held by the constraints. Their minimum
input delay is 0 ps from the registers' mean arrival, so nothing of the
top's side of the path is credited, neither a top register's
clock-to-output nor the top's buffer in front of each slice pin (16.9 ps
for the ``west3_desc`` inputs at the fast corner, :doc:`timing_views`).
The slice pads every such path on its own side.

The macros' clocks arrive late. The clock tree stage hangs each macro on a
``BUFx6f`` from the net above its nearest leaf buffer, placed beside the
nearest supply strap, and that buffer with the two 25 fF clock pins of a
register file arrives after the leaf buffers that clock the registers:

.. list-table::
   :header-rows: 1

   * - Corner
     - Macro clock pins (ps)
     - Registers that feed the macros (ps)
   * - fast
     - 178.7 to 184.4 (register files), 165.8 (SRAM)
     - 153.8 to 162.2
   * - slow
     - 305.1 to 311.9 (register files), 277.9 (SRAM)
     - 257.7 to 268.1

The register file's 50 ps hold time comes on top of the 24 ps by which its
clock is later, so short write paths into it are padded. The SRAM is
clocked 9 ps after its registers and has no hold buffer.

The hold slack after routing is above the 10 ps margin at every chain
end, and by more than one buffer's delay (12 to 22 ps at the fast corner)
at many of them, the scan hops having 28.0 ps on average. The clock tree
stage repairs hold on placement estimates and the route stage again on
global routes, and both read hold worse than the extraction does, so a
part of the 3,427 buffers is surplus.

Clock plan and fix
------------------

The macros account for 115 hold buffers, 3.4% of them. Bringing their
clocks onto the registers' time would take about 24 ps at the fast corner
off the requirement of those pins. With the slack now left there (mean
46.4 ps), most of the 115 could go, but the clock plan does not justify it
on that count alone: write paths into the macros would lose about 45 ps of
setup at the slow corner (worst now +81.7 ps, ``g_counter[7]``), and the
read paths gain as much (worst now +53.5 ps, ``g_counter[6]``).

Should the macros be brought onto the registers' time all the same, the
fix would be taken in the clock tree stage, not in the tree builder, with
a ``BUFx12f`` in place of the ``BUFx6f`` for each register file,
still beside its strap, so that the stronger buffer takes up the delay of
the 50 fF load. That is expected to bring the macro pins close to the
arrival of the registers at both corners and to remove up to 115 hold
buffers, with both setup figures above still met. The clock tree stage's
latency report and a new count by ``make added-cells`` would confirm it.

Larger savings lie elsewhere. Stitching each chain so that neighbours
share a clock gate where they can would shorten the unshared part of the
tree on most of the 2,140 scan hops, and a minimum input delay that
credits the top's clock-to-output would remove most of the 323 chains
behind the input ports. Both change what the flat timing and the
sign-off runs see, so they were not made here. The hold margin of 10 ps
was chosen because hold inside a block was expected to read 4 to 6 ps
worse flat than alone, but the paths inside the slice have the same slack
flat and alone (:doc:`flat_timing`), so a smaller margin is also open.
