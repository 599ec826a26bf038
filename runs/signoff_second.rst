Second whole sign-off run
=========================

The second run judged the layout after the scan-end, trunk and hold fixes (run "Layout fixes"), with the testbench building in sign-off's own C++ build.
It took 10.5 minutes on the saved layout and ran every check in both modes at SS, TT and FF.
26 checks passed. Three failed: mutants, gatesim and record.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or cause
   * - bench, goals
     - pass
     - 12 runs; 4 samples a cycle, latency 12 stages
   * - coverage
     - pass
     - lines 97.9%, branches 95.7%
   * - mutants
     - fail
     - 24 of 30 caught (80%, at least 85% needed); control logic 18 of 20 (90%)
   * - gatesim
     - fail
     - 23 of 24; run ``pll_lms`` on the routed netlist from every start: ``PLL_LOCKED`` read 0 at 64.3 us where the RTL and the synthesized netlist are locked
   * - power, ir
     - pass
     - 28.85 mW at TT over the peak window (13.25 mW logic, 15.60 mW SRAM estimates); 2.26 mV (0.32%) worst static drop
   * - slack, clocks, electrical, sdc, constrained, exceptions, corners, parasitics
     - pass
     - setup +34.9 ps (func, SS); hold +13.7 ps (shift, FF); insertion 273 ps, skew 28.0 ps, port skew 10.8 ps
   * - equiv, rtl, crossings, structure, size
     - pass
     - 569 of 12,129 rtl compare points rest on 20,000 random cycles
   * - placement, macros, grid, routing, drc, lvs
     - pass
     - utilization 55.0% after routing; 0 router and 0 DRC violations
   * - record
     - fail
     - runs/signoff.csv not written yet

The power window is the workload run's peak window (6,183 to 8,583 ns, 2,040 cycles), in which samples flow every cycle, capture writes, the PLL is locked, the LMS adapts and a swap occurs.
The SRAM power is the specification's estimate, since the macros' views were given to sign-off without their power groups.

The project's own scripts on the same layout, with this run's SS parasitics and instance power, all passed:

.. list-table::
   :header-rows: 1

   * - script
     - figure
   * - reset-x
     - no unknown control output after reset, on the RTL and the routed netlist
   * - scan-shift, scan-balance
     - 8 chains of 453 to 454 flops, 0.2% apart, shifted end to end
   * - slvt-share
     - 5.8% of cells
   * - utilization
     - 54.1% of the outline with the placed scan netlist, 2:1
   * - port-clock
     - SS insertion 299.0 ps, skew 8.2 ps at the port registers
   * - ir-peak
     - 0.43% (VDD) and 0.46% (VSS) at 1.25 times the workload's power, fed at the bumps

Surviving mutants: three in the PLL datapath (amplitude control, quadrature magnitude, the half-turn flip), one PLL input bit, one loader read enable, and three in the register file's handshake acceptance and memory completion.
