Hand-off views of the final layout
==================================

``make layout-views`` and ``make view-cases`` ran on the layout of "Closure on the frozen outline" (commit c438fff), after its whole sign-off, whose power and drop the IR report reads.
Every check of the views passed, and each own check of the views failed on its bad input.

.. code-block:: text

   views: supply pin VDD (USE POWER) has 9 shapes, for 3 M9 straps under each VDD column at x = 9.35, 109.35, 209.35 um
   views: supply pin VSS (USE GROUND) has 6 shapes, for 3 M9 straps under each VSS column at x = 59.35, 159.35 um
   views: netlist, abstract and 3 timing models agree on 219 pins
   views: build/views/ale_top.gds top ale_top, 261 cells, extent 218.700 x 109.350 um, 0 layers past the die
   views: edges PASS, 92342 cells, 246053 supply shapes and 900090 signal route points held off the die edge by 0.077 um (cells), 0.02 um (wires) and 0.5 um (M8 M9), signal wires closer only where their net has a pin
   views: model PASS, worst differences SS setup 0.02, hold 0.00, clock-to-output max 0.57, clock-to-output min 0.45 ps; FF setup 0.04, hold 0.01, clock-to-output max 0.33, clock-to-output min 0.23 ps
   ir-report: PASS, worst 0.41% (VDD) at 1.25 times 28.19 mW, margin 2.59 points against 3%
   views-cases: 4 of 4 bad views failed
   model-check-case: the damaged model failed as it must
   ir-report-case: failed on its bad input, as it must

Timing models
-------------

A top that holds ``ale_top`` as one Liberty cell (the abstract for its outline, no netlist inside) was timed at SS and FF in both modes and compared port by port with the flat routed block under its own SDC and SPEF.
The limit is 2% of the clock period or 5 ps, whichever is larger (23.5 ps on ``core_clk`` in functional mode).

.. list-table::
   :header-rows: 1

   * - corner, mode
     - figures, ports
     - setup
     - hold
     - clock-to-output, latest
     - clock-to-output, earliest
   * - SS, func
     - 424, 214
     - 0.02 ps
     - 0.00 ps
     - 0.57 ps
     - 0.45 ps
   * - SS, shift
     - 420, 212
     - 0.02 ps
     - 0.00 ps
     - 0.57 ps
     - 0.45 ps
   * - FF, func
     - 424, 214
     - 0.04 ps
     - 0.01 ps
     - 0.33 ps
     - 0.23 ps
   * - FF, shift
     - 420, 212
     - 0.04 ps
     - 0.01 ps
     - 0.33 ps
     - 0.23 ps

``apb_penable`` and ``apb_paddr[1:0]`` are unconnected in the block and have no arc, and ``scan_en`` and ``test_mode`` are held in shift on both sides.
The bounds that ignore clock latency (the resets, and the test ports into ``apb_clk``) came out 12 to 107 ps tighter at the top than in the block at SS once the top takes the lines that the integration notes give; carried unchanged they would be looser.
The damaged model (every arc of ``smp_trig`` removed, ``cor_data[5]`` a tenth slower) failed on both faults.

Not checked: the TT models, and input transitions other than the ideal edges of the comparison. The SRAM paths rest on their typical view.
