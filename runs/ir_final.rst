IR drop on the final layout
===========================

The own ir-peak check (static drop at 1.25 times the power, fed at the bumps, vectorless activity with
inputs toggling in half the cycles) passed on the trial placement and fails on the routed layout, on VSS
more than on VDD. We traced the rise to the activity estimate at one clock gate, landing in the part of
the die that is farthest from a VSS bump. The grid is unchanged. A fix is prepared below, to be applied
only if sign-off's ir check misses with the workload's own power.

.. list-table::
   :header-rows: 1

   * - layout
     - logic power at 1x
     - VDD at 1.25x
     - VSS at 1.25x
     - worst VSS pin (um)
   * - trial placement, grid sizing run
     - 72.3 mW
     - 2.45%
     - 2.15%
     - (181.2, 8.1)
   * - first routed layout
     - 105.6 mW
     - 2.73%
     - 3.37%
     - (4.1, 94.0)
   * - routed layout of "Layout fixes after the first sign-off", run 3
     - 106.1 mW
     - 2.72%
     - 3.20%
     - (3.9, 94.0)
   * - the same layout, each placed cell at its power before the clock tree
     - 85.3 mW
     - 2.67%
     - 2.63%
     - (198.5, 14.6)

The drop map of run 3 is ``ir_final.png`` (VDD left, VSS right, blue 0 to red 21 mV), drawn with
``make ir-map-final`` from the check's voltage files.

Why VSS rose
------------

- Power in the west 20 um of the die north of y = 60 um went from 2.8 mW on the placement to 8.3 mW on
  the routed layout at 1x. Almost all of it is the PLL's cone (``u_npll`` and the unnamed logic around
  it). 1,436 of the 1,714 cells placed there kept their masters and still tripled their power, so
  neither repair nor density explains it.
- The PLL's 679 flops sit behind ``u_npll.u_gate.u_icg``. Before the tree, the timer gives their clock
  pins the activity of the gate's enable (5.5e8 transitions/s, about a third of the clock). After the
  tree, with buffers behind the gate, it gives them the full clock rate (1.65e9), and the vectorless
  data activity below the flops scales with it. With the pre-tree power of each cell, the drop falls to
  2.63% and the NW hot spot disappears.
- The worst VSS pin lies 55 um west of the nearest VSS column (x = 59.35) and 14 um above the upper
  bump row, right under a VDD column (x = 9.35). VSS has four bumps in two columns, so both edge strips
  (x < 25 and x > 195) reach VSS only through the mesh. A run with the corner held at 20% density moved
  the worst VSS pin to the east strip (208.1, 23.2) at 3.12%, so a placement change only moves the spot.
- The VSS straps are whole: 17 M8 straps of 2 um across the die and M9 under both VSS columns. Each
  bump column has three M9 straps, though, not five (x = 52.35, 58.35 and 64.35 for the first VSS
  column). The grid builder keeps straps 6 um apart and drops the two between them without a message,
  with gaps from 1.0 to 2.0 um. The sizing run had the same three straps, so its figures stand.

Each layer made a hundred times less resistive in turn, on run 3:

.. list-table::
   :header-rows: 1

   * - layer made nearly ideal
     - VDD
     - VSS
   * - none
     - 2.72%
     - 3.20%
   * - M2 (followpin rails)
     - 1.43%
     - 1.85%
   * - M5, M6, M7
     - 1.87%, 1.23%, 1.82%
     - 1.93%, 1.42%, 1.91%
   * - M8, M9
     - 1.23%, 2.32%
     - 1.41%, 2.81%
   * - V5 to V8
     - 2.44%
     - 2.91%

No single layer holds the drop. M8 is already at its widest straps with the minimum spacing.

Prepared fix
------------

If the workload's power also misses, we would add metal in two places and leave the rest of the grid as
it is:

- M9 straps of both nets between the bump columns, four 2 um straps 8 um apart in each 34 um gap. M9
  carries no signal.
- M7 straps of 0.8 um in place of 0.544 um, at the same 2.7 um pitch. M7 carries 12 mm of signal wire
  against 44 mm on M6, and its supply share rises from 60% to 79%.

.. list-table::
   :header-rows: 1

   * - grid on run 3's cells
     - VDD at 1.25x
     - VSS at 1.25x
   * - as built
     - 2.72%
     - 3.20%
   * - M9 between the columns
     - 2.59%
     - 3.09%
   * - M9 between the columns, M7 at 0.8 um (proposed)
     - 2.41%
     - 2.85%
   * - M9 between the columns, M6 at 0.8 um
     - 2.35%
     - 2.81%

We prefer M7 to M6, because the global route already finds M6 the fullest layer.

What went unchecked
-------------------

- The workload's power was not available, so every figure here is vectorless.
- The proposed grid was built on the floorplan and merged into the routed DEF for the solver only. It
  was neither routed nor checked for DRC, and its cost to M7 routing is unknown.
- Sign-off's own ir check was not run.
