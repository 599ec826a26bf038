IR sizing of the power grid
===========================

The grid was sized once, on the trial placement of the synthesized netlist with scan (25,535 cells in
the netlist, 218.70 x 109.35 um outline). It is not thinned later to recover routing.

Load and sources
----------------

We have no workload activity for the trial netlist yet, so the logic power was taken at TT 0.7 V with
every data input toggling in half the cycles and the activity propagated by the timer (scan enable and
test mode held low). The SRAM figures are the specification's estimates, not the macro views.

.. list-table::
   :header-rows: 1

   * - load
     - power at 1x
   * - logic, TT 0.7 V, input activity 0.5
     - 72.3 mW
   * - eight capture SRAMs at 1.4 mW (estimate)
     - 11.2 mW
   * - two coefficient SRAMs at 2.2 mW (estimate)
     - 4.4 mW
   * - total
     - 87.9 mW

The grid is fed at the bumps only. The array is centred on the outline with each 16 um landing inside
the die, which gives five columns (x = 9.35, 59.35, 109.35, 159.35, 209.35) and two rows (y = 29.675,
79.675) on this outline. Columns alternate from the west, starting with VDD, so VDD has six bumps and
VSS four. The plan's third row needs a die at least 116 um tall.

The solver reads M8 and M9 at the extraction rules' 8.4e-3 and 8.9e-3, since the platform gives them
no resistance. The 1.25x case scales the power of every instance, macros included.

Result
------

The limit is 3% at 1.25 times the peak power, which is 2.4% (16.8 mV) at 1x.

.. list-table::
   :header-rows: 1

   * - net
     - worst drop at 1x
     - worst drop at 1.25x
     - average at 1.25x
   * - VDD
     - 13.7 mV (1.96%)
     - 17.1 mV (2.45%)
     - 4.3 mV
   * - VSS
     - 12.0 mV (1.72%)
     - 15.0 mV (2.15%)
     - 4.0 mV

The drop map at 1.25x (VDD left, VSS right, blue 0 to red 21 mV) is ``ir_sizing.png``. The worst
VDD drop lies in the corrector at (156.7, 12.7) um, half way between the VDD columns at x = 109 and
209 and 17 um south of the lower bump row. The worst VSS drop is at (181.2, 8.1) um.

How the grid was sized
----------------------

The first grid had the stock M5 and M6 (0.12 um at 5.4 um, 0.288 um at 5.4 um) and M7 of 0.544 um at
10.8 um, under M8 at 2 um and M9 bundles of five 2 um straps. It dropped 6.0% on VDD at 1x. We then
lowered each layer's resistance a hundredfold in turn to see where the drop sat:

.. list-table::
   :header-rows: 1

   * - layer made nearly ideal
     - worst VDD drop at 1x
   * - none
     - 42.2 mV
   * - M1 or M2 (followpin rails)
     - 17.4 mV, 16.8 mV
   * - M5, M6, M7, M8
     - 30.4, 28.2, 34.8, 28.5 mV
   * - M9, any via layer
     - 39.6 mV or more

Most of the drop was along the rails between M5 straps, so M5 went to a 1.08 um pitch, and M6 and M7
went to 0.544 um at 2.7 um. M8 stays at its maximum width of 2 um, and the M9 bundles stay at five
2 um straps, since filling the landing with thirty 0.48 um straps gained only 0.04 points.

.. list-table::
   :header-rows: 1

   * - grid (M5, M6, M7)
     - placement density
     - VDD / VSS at 1.25x
   * - 5.4, 5.4 @ 0.288, 10.8
     - 0.62
     - 7.54% / 6.61%
   * - 1.8, 2.7 @ 0.544, 5.4
     - 0.62
     - 3.32% / 3.63%
   * - 1.08, 2.7 @ 0.544, 2.7
     - 0.62
     - 2.68% / 2.96%
   * - 1.8, 2.7 @ 0.544, 5.4
     - 0.40
     - 3.04% / 2.78%
   * - 1.08, 2.7 @ 0.544, 2.7 (kept)
     - 0.40
     - 2.45% / 2.15%

The kept grid takes about 22% of M5 and 40% of M6 and M7 for supply. Placement density 0.40 spreads
the corrector over the logic area instead of packing it at 62%, which takes 0.3 to 0.8 points off the
drop. It is part of the sizing and must stay.

What is open
------------

- The activity is assumed. The workload run will give the real figure, and sign-off's own ir check
  (with the kit's resistances and its own source points) has not been run.
- With two bump rows the margin on VDD is 0.55 points at 1.25x. A taller die with three rows would
  shorten the M9 spread from 30 um to 25 um.
- Routing of M5 to M7 with this much supply metal is untested. Detailed routing is the first place
  where the grid could be found too dense.
