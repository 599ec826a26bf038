Trial placement
===============

This run took the synthesized netlist (25,535 cells, COEF_W = 20) through floorplan, scan swap, taps,
grid, global placement with scan stitching, repair and detailed placement, with eight threads.

Outline
-------

The outline comes from the netlist by query. Cells are counted with every flop at the size of its
scan twin, and taps at one per 25 um of row plus one.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cells with scan
     - 3,758.7 um2
   * - macros
     - 8,730.1 um2
   * - taps (estimate of 4,050, 3,788 placed)
     - 118 um2
   * - outline at 54%
     - 216.54 x 108.27 um
   * - outline after the topology rule
     - 218.70 x 109.35 um (405 rows)
   * - utilization of the outline
     - 52.7% planned, 53% placed

At 54% the outline is too narrow for the plan's floorplan. The capture bank takes 96.88 um
(4 x 16.72 + 2 x 15) and the coefficient pair 81.50 um (2 x 33.25 + 15), which leaves 38.16 um for
the west strip and the corridor. The corridor keeps its 30 um, so the west strip gives way first, from the
plan's 20 um down to its minimum of 10 um. Past that the outline grows in whole rows (four here) and the
utilization falls below the target.

Macros
------

.. list-table::
   :header-rows: 1

   * - macro
     - x (um)
     - y (um)
     - orientation
   * - capture 0, 4
     - 10.314
     - 0, 42
     - MY
   * - capture 1, 5
     - 42.034
     - 0, 42
     - R0
   * - capture 2, 6
     - 58.754
     - 0, 42
     - MY
   * - capture 3, 7
     - 90.474
     - 0, 42
     - R0
   * - foreground set (u_coef.u_fg)
     - 137.200
     - 62.544
     - MY
   * - background set (u_coef.u_bg)
     - 185.450
     - 62.544
     - R0

The corridor runs from x = 107.194 to 137.200 (30.006 um) over the full height. The coefficient pair
sits 6 nm below the north edge, since its origin is rounded down to the M4 track pitch.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS at SS, placed, ideal clocks
     - +1.5 ps (target no worse than -59 ps)
   * - setup TNS
     - 0 ps
   * - SLVT share
     - 5.9% (1,651 of 27,872 cells)
   * - scan chains
     - 440, 440, 440, 440, 439, 439, 439, 439 flops
   * - lockup latches
     - 2 (one chain passes the 87 apb_clk flops)
   * - scan enable tree
     - 8 branch and 104 leaf buffers
   * - taps
     - every channel row tapped, worst site 24.95 um from a tap in its row
   * - run time, floorplan to detailed placement
     - 28 s

Timing was read with the committed SDC in functional mode (5% derates, 35 ps setup uncertainty, 10%
on the SRAMs). The worst paths are the partial-product registers of lane 3, Horner step 2::

  u_corrector.g_lane[3].u_lane.product2[19]$_DFF_P_/D   1099.4  1097.9    1.5 (MET)
  u_corrector.g_lane[3].u_lane.product2[16]$_DFF_P_/D   1099.0  1095.5    3.5 (MET)
  u_corrector.g_lane[3].u_lane.product2[20]$_DFF_P_/D   1095.9  1090.3    5.6 (MET)

Failure checks
--------------

The first global placement with the committed SDC stopped in the flow's own check::

  check: 2 unconstrained endpoints
  check:   unconstrained: u_apb_rst.stage1_n$_DFF_P_/D
  check:   unconstrained: u_core_rst.stage1_n$_DFF_P_/D
  [ERROR FLW-0931] 5 layout checks failed

Both are the first stages of the reset synchronizers, bounded by set_max_delay from ``rst_n`` and
``presetn`` alone, which sign-off accepts ("timed by set_max_delay alone"). The check now accepts
exactly those two and nothing else. The same run also failed the supply check, because cells are not
on rows after global placement. That stage now checks the grid alone, and detailed placement checks
every cell's supply pins.

Placement density
-----------------

.. list-table::
   :header-rows: 1

   * - placement density
     - WNS at SS
     - IR drop at 1.25x, VDD / VSS
   * - 0.62
     - +22.1 ps
     - 2.68% / 2.96%
   * - 0.40 (kept)
     - +1.5 ps
     - 2.45% / 2.15%

At 0.62 the placer packed the corrector and the PLL into two dense patches and left the west and east
strips empty. Spreading it to 0.40 cost 21 ps of slack and took the drop clear of the limit on both
nets.

Not run
-------

Clock tree, routing and sign-off's full timing are not part of this run, so the slack rests on ideal
clocks and placement estimates, with typical-only SRAM timing. ``signoff run --early`` on the placed
DEF passed (lock, placement taps, constrained, sdc, exceptions).
