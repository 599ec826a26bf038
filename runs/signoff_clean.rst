Whole sign-off from a clean checkout
====================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit b34b7c8: synthesis, the layout flow to GDS, the whole sign-off in both modes at SS, TT and FF, and the project's own scripts.
It took 9 minutes 20 seconds and ended in SIGNOFF PASS, with all seven own scripts passing.
The layout is bit for bit the one judged in the second run (same figures), and the bench is the one with the PLL step model, built once for all checks from an unchanging tree.
The sign-off lines are kept in excerpts/signoff_clean.txt, and runs/signoff.csv holds the figures that sign-off's --record wrote.

.. list-table::
   :header-rows: 1

   * - figure
     - second run
     - this run
   * - checks passed
     - 26, with mutants, gatesim and record failing
     - 28, none failing
   * - mutants, all and control
     - 80%, 90%
     - 93.3%, 95%
   * - gate-level runs
     - 23 of 24
     - 24 of 24
   * - coverage, lines and branches
     - 97.9%, 95.7%
     - 97.9%, 96.7%
   * - setup at SS, hold at FF
     - +34.9 ps, +13.7 ps
     - +34.9 ps, +13.7 ps
   * - power, IR drop at 1x
     - 28.85 mW, 0.32%
     - 28.85 mW, 0.32%

The gate-level failure of the second run did not come from the netlist.
Sign-off compiles the testbench three times, and the testbench files changed between those builds, so the routed netlist ran a longer test than the RTL and the synthesized netlist.
That added check, a lock on a tone of 40 codes, fails on the RTL alike, because the lock detector's quadrature limit does not hold for so weak a tone; the PLL note gives lock only from about 400 codes.
The check was not kept. Sign-off is now run only on a tree that nobody edits during the run.

Two mutants still survive over all modules and one in control logic, within the bars:

* the handshake acceptance ignoring the core side's state, which needs an APB reset and a new request within one slow access of about 6 ns, not possible at the specified clocks,
* a loader read enable during a background load, whose only visible effect is one core cycle of delay on a foreground APB access, for which the interface note sets no cycle count,
* the memory completion condition, which the handshake state makes redundant, so its proof did not finish in time.
