IR drop on the final layout
===========================

This is the summary of the IR report at 1.25 times the peak workload, on the layout of "Closure on the frozen outline".
The figures come from that run's own power and ir checks. ``make views`` writes the full report into ``build/views/ale_top_ir_report.rst`` and its drop map beside it, and ``make ir-report-picture`` copies the map to ``ir_report.png`` here.
Power and drop are estimates, because the SRAM power is the specification's figure and not the macros' own.

Workload window
---------------

Power is taken over one window of the testbench's workload run, from 6,182.94 to 8,582.94 ns of its 9,557.35 ns (2,040 core cycles), starting at the capture trigger.
The run fails unless all of these coincide in the window:

* a full-scale two-tone input, valid in every cycle, which the capture writes into its SRAMs,
* the PLL locked and tracking the test tone,
* the LMS adapting (4 coefficient updates in the window),
* a coefficient-set swap, commanded 600 cycles after the trigger and not refused.

The activity comes from a simulation without cell delays, so glitch power is left out.

Power by group
--------------

At TT in functional mode, with the routed layout's parasitics.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - power at 1x (mW)
     - power at 1.25x (mW)
   * - clock network (tree and trunk buffers, clock gates, SRAM clock buffers)
     - 218
     - 1.96
     - 2.45
   * - registers (flops, scan flops, lockup latches)
     - 3,634
     - 4.35
     - 5.43
   * - combinational logic
     - 25,567
     - 6.29
     - 7.86
   * - capture SRAMs ``u_capture.g_sram[0]`` to ``[7]``, each (estimate)
     - 8
     - 1.40
     - 1.75
   * - coefficient SRAMs ``u_coef.u_fg`` and ``u_coef.u_bg``, each (estimate)
     - 2
     - 2.20
     - 2.75
   * - total
     - 29,429
     - 28.19
     - 35.24

The SRAM figures are the specification's estimates for an access in every cycle, 15.6 mW together, or 55% of the total.

Feed points and drop
--------------------

Supply enters only at the flip-chip bumps, columns at x = 9.35 + 50 n um (VDD at 9.35, 109.35 and 209.35, VSS at 59.35 and 159.35) and rows at y = 29.675 and 79.675 um.
Sign-off feeds the three M9 straps under each bump at the bump row and 6 um to either side, 54 points on ``VDD`` and 36 on ``VSS``.
The grid is linear and its sources ideal, so the drop at 1.25 times is the drop at 1x times 1.25 at the same pin.

.. list-table::
   :header-rows: 1

   * - net
     - worst at 1x
     - worst at 1.25x
     - margin to 3%
     - worst pin (um)
   * - ``VDD``
     - 2.32 mV (0.331%)
     - 2.90 mV (0.414%)
     - 2.59 points (18.1 mV)
     - ``clkbuf_1_0_0__04665_`` at (79.38, 62.37)
   * - ``VSS``
     - 2.08 mV (0.297%)
     - 2.60 mV (0.372%)
     - 2.63 points (18.4 mV)
     - ``clock_trunk_0`` at (4.91, 51.84)

The own ir-peak check, which solves the same grid in its own way with the run's instance power, read 0.47% on ``VDD`` and 0.41% on ``VSS`` at 1.25 times.
The drop in the bumps and the package is not included, so the chip must budget its own share on top.

.. image:: ir_report.png

The map shows the drop at every cell's supply pin at 1x, ``VDD`` left and ``VSS`` right, from blue at 0 to red at 3 mV. Macros are black.

Grid
----

The grid is the sized one, from "IR sizing of the power grid".
The report compares every layer of the grid script and the flow settings with the sizing run and fails if one differs.

.. list-table::
   :header-rows: 1

   * - layer
     - grid script and settings, width at pitch (um)
     - sizing run
   * - M1, M2
     - 0.018 at 0.54, followpin rails
     - the same
   * - M5
     - 0.12 at 1.08
     - the same
   * - M6
     - 0.544 at 2.7
     - the same
   * - M7
     - 0.544 at 2.7
     - the same
   * - M8
     - 2.0 at 6.0
     - the same
   * - M9
     - three straps of 2.0 under each bump column, 4 um apart
     - the same three straps

The sizing run asked for five 2 um straps with 1 um gaps under each column, and the grid generator built three of them, leaving out the second and fourth.
The drop of every later run was solved on the three, and the flow settings now ask for exactly them.

Vectorless power and the workload's
-----------------------------------

The earlier records of this file sized and checked the grid with vectorless power, before the workload run existed.
That estimate sets every data input toggling in half the cycles and lets the timer carry the activity through the logic, and it gave 72 mW of logic power on the trial placement and 85 to 106 mW on the first routed layouts, against 12.6 mW of logic power in the workload window here.
Its drop on the first routed layout reached 3.2% on ``VSS`` at 1.25 times, and a grid fix was prepared for the case that the workload's power missed too. It did not, and the fix was not applied.

The vectorless figure overstates the block for three reasons:

* half-rate toggling, carried through multipliers and adders as independent probabilities, gives nearly every net of the corrector and the PLL a high activity, while the real datapath toggles far less once the input is a two-tone signal,
* the PLL and LMS work at the decimated rate, one sample in eight, and their registers sit behind clock gates whose enables the estimate does not follow once the tree is built (the first routed layout gave the PLL's 679 flops the full clock rate),
* the coefficient and control registers hold still for most of the window.

Chip integration should budget the workload figure, 28.2 mW at 1x and 35.2 mW at 1.25 times, of which the SRAMs' 15.6 mW is the specification's estimate, and take the grid's margin (2.6 points against 3%) as the room for activity above the workload.
The vectorless figure is no operating point of the block, only a bound that the grid was sized against.
On the final layout the own ir-peak script, run once by hand on the vectorless load (118 mW in all), read 2.57% on ``VDD`` and 3.03% on ``VSS`` at 1.25 times that load, so the grid holds the specification's limit with the workload's power, not with the vectorless estimate.

What went unchecked
-------------------

* Glitch power, since the activity comes from a simulation without cell delays.
* The SRAMs' own power, for which the specification's estimates stand.
* Dynamic drop. Only the static drop at the window's average power is solved.
* Drop in the bumps and the package, and current density, for which the kit gives no limits.
