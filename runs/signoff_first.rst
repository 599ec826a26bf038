First whole sign-off run
========================

The first routed layout (COEF_W = 20, 26,483 synthesized cells, outline 218.70 x 109.35 um) was saved and given to the whole sign-off run in both modes at SS, TT and FF.
It took 8.5 minutes.
Every check that reads the layout, the netlists or the constraints passed on this first layout.
Every check that runs the testbench failed, because sign-off's build of the bench did not compile.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or cause
   * - lock, design, size, structure, macros, grid, placement, routing
     - pass
     - 26,474 logic cells of the 96,000 ceiling; utilization 54.8%; 0 router violations
   * - equiv, rtl, crossings
     - pass
     - 569 of 12,129 rtl compare points rest on 20,000 random cycles; 10 crossing items
   * - slack, corners, parasitics, clocks, electrical, sdc, constrained, exceptions
     - pass
     - setup +36.7 ps (func, SS), hold +2.3 ps (shift, FF); insertion 310 ps, skew 25 ps, port skew 8.6 ps, clock slew 23 ps
   * - drc, lvs
     - pass
     - 0 violations beyond the 14 rules that stock blocks break; 49 of 242 windows checked
   * - bench, coverage, mutants, gatesim, power, ir
     - fail
     - the bench's C++ did not compile in sign-off's build (static class functions split into another file)
   * - goals
     - fail
     - no bench figures, for the same reason
   * - record
     - fail
     - no runs/signoff.csv yet

Setup and hold by mode and corner, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - func
     - +36.7
     - +30.8
     - +311.9
     - +15.5
     - +380.1
     - +7.9
   * - shift
     - +793.7
     - +30.8
     - +896.3
     - +15.5
     - +955.1
     - +2.3

Fix that followed: the bench's arithmetic helpers were moved out of the class so that sign-off's split build compiles them.
Power, the IR drop at the workload's power, gate-level simulation, coverage and mutants were therefore not judged in this run.
