Release 1.0
===========

Commit ffa1d1e was cloned afresh, with build/ an empty folder, and run as a release:

#. ``make signoff SIGNOFF_ARGS=--release``: synthesis, the layout flow to GDS with its ECO stage, the whole sign-off with the release bars (nothing open, signoff/pending empty) and the seven own scripts, 13 minutes 57 seconds,
#. ``make views``: every hand-off view, its checks, the top timed with the models and the IR report, 1 minute 44 seconds,
#. ``make view-cases``: each own check of the views on its bad input, 58 seconds,
#. ``.ci/run`` in another fresh clone of the same commit, with no HOME, 5 minutes 59 seconds.

Every step passed. The layout came out bit for bit the one of "Closure on the frozen outline", and sign-off's record check found all 19 figures within 2% of runs/signoff.csv.
The lines below are kept in full in excerpts/release_1_0.txt.

.. code-block:: text

   SIGNOFF PASS ale_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   reset-x: PASS (rtl PASS, 0 of 3675 samples with an unknown control output, 60 transfers; netlist PASS, ...)
   scan-shift: PASS, 8 chains of 453 to 454 flops, 256 bits each after exactly the chain length
   scan-balance: PASS, 8 chains of 453 to 454 flops (0.2% apart), 4 left out as reset synchronizer flops, 4 synchronizer first stages
   slvt-share: PASS, 6.6% SLVT (1956 of 29419 cells; 6295 LVT, 21168 RVT; 62913 taps, fillers and decaps left out)
   utilization: PASS, 54.9% (cells 4101.4, 3767 taps 109.8, 10 macros 8730.1 um2 over a core of 23561.7 um2), outline 218.70 x 109.35 um (2.000:1)
   port-clock: PASS, slow skew 13.4 ps, insertion 299.0 ps, parasitics extracted; fast skew 14.1 ps, insertion 188.3 ps
   ir-peak: PASS, VDD 0.47%, VSS 0.41% at 1.25 times the power, limit 3% a rail
   own-checks: 7 passed, 0 failed
   views: build/views/ale_top.gds top ale_top, 261 cells, extent 218.700 x 109.350 um, 0 layers past the die
   views: edges PASS, 92342 cells, 246053 supply shapes and 900090 signal route points held off the die edge ...
   views: model PASS, worst differences SS setup 0.02, hold 0.00, clock-to-output max 0.57, clock-to-output min 0.45 ps; FF ...
   ir-report: PASS, worst 0.41% (VDD) at 1.25 times 28.19 mW, margin 2.59 points against 3%
   views-cases: 4 of 4 bad views failed
   model-check-case: the damaged model failed as it must
   ir-report-case: failed on its bad input, as it must
   ci: 8 passed, 0 failed

A first release run, on commit be6d37b, passed sign-off but failed ``make views``: its ``final`` step copied the unchanged layout out again, and the IR report refused the sign-off run as older than the layout.
The report now matches the run to the layout by the hash that sign-off records for its inputs, and ``make final`` copies the layout out only where it changed (commit 1034bd9).

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, functional and shift
     - +47.2 ps, +834 ps
   * - hold, worst at SS and at FF
     - +16.2 ps, +3.5 ps (shift)
   * - port registers at SS, insertion and skew
     - 285.6 to 299.0 ps, 13.4 ps
   * - power on the workload window, IR drop at 1.25 times
     - 28.19 mW, 0.41% (VDD)
   * - die, core, utilization over the core
     - 218.70 x 109.35 um, 217.62 x 108.27 um, 54.9%
   * - cells synthesized, placed with scan and repair
     - 26,483, 29,419
   * - hold buffers
     - 290
   * - mutants, coverage of lines and branches
     - 93.3% (95% in control logic), 97.9% and 96.7%

What rests on estimates or was not checked
------------------------------------------

* The SRAMs have a typical-only timing view, taken with a 10% derate at SS and FF, and no power model; their power is the specification's estimate (15.6 mW of the 28.19 mW), so timing through them, power and drop are estimates.
* Sign-off's DRC deck ran on 49 of the die's 242 windows. Two further draws on the same layout (``signoff run --only drc --seed 2`` and ``--seed 3``, 49 windows each, which may overlap the first) were clean too. The kit has no deck beyond the flow's.
* ASAP7 has no LVS deck. Sign-off traced the GDS's wires and vias to the cells' pins and extracted no device, with the SRAMs as black boxes.
* Power comes from a zero-delay simulation, so glitch power is left out, and only static drop is solved.
* The design is 26,483 cells against the specification's estimate of about 48,000, at the widest accepted ``COEF_W`` (20); nothing was added to reach the estimate.
* Hold at FF in shift mode keeps 3.5 ps after the 8 ps uncertainty, and the port registers' clock meets the plan's 300 ps target by 1 ps.
* The timing models carry neither the reset paths nor the clock-domain crossings; the integration notes give the SDC lines that a top must add in their place. The TT models were not compared with the flat block.
