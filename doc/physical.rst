Physical design
===============

The block is placed and routed flat on the asap7 platform of OpenROAD-flow-scripts, with the team's own hooks for the floorplan, grid, pins, taps, scan, clock tree and repair (flow/).
``make final`` takes the synthesized netlist to GDS in about two minutes on eight threads, and every stage repeats bit for bit at a fixed thread count.
The figures below come from the runs named with them.

Floorplan
---------

The outline is a 2:1 rectangle, wide east to west, set from the synthesized netlist with its flops counted at the size of their scan twins.
At 54% utilization (cells, taps and macros over the core) the trial netlist gives 216.54 x 108.27 um.
The plan's topology needs more width than that:

* the capture bank is 4 x 16.72 + 2 x 15 = 96.88 um wide,
* the coefficient pair is 2 x 33.25 + 15 = 81.50 um wide,
* the corridor keeps at least 30 um,
* which leaves 8.16 um for the west strip, under its minimum of 10 um.

The west strip therefore shrinks from the plan's 20 um to 10 um first, and then the outline grows by whole rows.
The trial outline is 218.70 x 109.35 um (405 rows), at 53% planned and 54.1% placed with scan (run "Trial placement").

.. list-table::
   :header-rows: 1

   * - object
     - place (um)
     - orientation
   * - capture SRAMs 0 to 3, south row
     - x = 10.314, 42.034, 58.754, 90.474 at y = 0
     - MY, R0, MY, R0
   * - capture SRAMs 4 to 7, north row
     - the same x at y = 42.192
     - MY, R0, MY, R0
   * - foreground coefficient SRAM
     - (137.200, 62.544)
     - MY
   * - background coefficient SRAM
     - (185.450, 62.544)
     - R0
   * - corridor
     - x = 107.194 to 137.200, full height
     -

Each pair of capture SRAMs faces a 15 um channel with its pins, and the back edges abut.
The north capture row sits 0.192 um above the south one, so that the lowest pin of each upper SRAM keeps its M4 spacing.
Channel rows run to within 0.5 um of the macros and carry taps in every row, and soft blockages cover the channel mouths.
Placement uses region guidance for the units, not fences, at a density of 0.40.

Pins sit by prefix: ``smp_*``, ``clk`` and ``rst_n`` on the west edge, ``cor_*`` on the east edge, ``apb_*``, ``pclk`` and ``presetn`` on the north edge, and ``scan_*`` and ``test_mode`` on the south edge under the corrector.
Signals route on M2 to M7. M8 and M9 carry supply only.

Power grid
----------

The bump array is centred on the outline at a 50 um pitch, with every 16 um landing inside the die.
On 218.70 x 109.35 um that is five columns at x = 9.35, 59.35, 109.35, 159.35 and 209.35 and two rows at y = 29.675 and 79.675.
Columns alternate from the west starting with VDD, so VDD has six bumps and VSS four.
The plan's third row needs a die at least 116 um tall.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - straps
   * - M1, M2
     - horizontal
     - followpin rails
   * - M5
     - vertical
     - 0.12 um at a 1.08 um pitch
   * - M6
     - horizontal
     - 0.544 um at a 2.7 um pitch
   * - M7
     - vertical
     - 0.544 um at a 2.7 um pitch
   * - M8
     - horizontal
     - 2 um, the widest legal strap
   * - M9
     - vertical
     - five 2 um straps under each bump column

The grid was sized once, on the trial placement at 1.25 times its power, with the SRAMs at the specification's estimates of 1.4 mW and 2.2 mW each.
The limit is 3% at 1.25 times, 2.4% (16.8 mV) at 1x.
Most of the drop first sat in the M1 and M2 rails between M5 straps, so M5, M6 and M7 were made denser.
The sized grid dropped 2.45% on VDD and 2.15% on VSS at 1.25 times (run "IR sizing of the power grid").
It takes about 22% of M5 and 40% of M6 and M7, and routed with no violation.

Clock tree
----------

``clk`` enters on the west edge at y = 52 um. Four BUFx12 buffers carry it east on placeable rows, in the west strip, in both capture channels and in the corridor, with a rule of twice the width and spacing on M5 to M7.
The gated trees are built first, and the free trees are balanced against the delay behind each gate.
The SRAM clock pins stay on the register tree, clustered with the registers around them.
Clock nets route on M5 to M7.

The first routed layout gives 310 ps of insertion at SS (target 300 ps), 25.4 ps of skew (target 30 ps), 8.6 ps between the port registers and their mean, and 23 ps of slew at the clock pins (run "First routed layout").

Scan
----

Every flop except the four reset synchronizer flops is swapped to ``SDFHx1`` after the floorplan and stitched by location after global placement into eight chains of 453 or 454 flops.
The 87 ``apb_clk`` flops sit as one block inside one chain, between two ``DLLx1`` lockup latches, and every chain starts and ends on a ``core_clk`` flop.
``scan_en`` has its own buffer tree.
Hold in shift mode is repaired in a stage of its own after the tree, because in that mode both clocks come from the tester and the crossings are timed.
