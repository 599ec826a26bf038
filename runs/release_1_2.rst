Release 1.2
===========

Commit 395bda0 was cloned afresh beside the locked limits, with build/ an empty folder, and run as a release:

#. ``make signoff SIGNOFF_ARGS=--release``: synthesis and the 1.0 layout flow to GDS and its whole sign-off with the seven own scripts, then the 1.1 ECO on that layout and its sign-off and own scripts, then the comparison of the pin and macro table with the rebuilt 1.0 layout, the 950 MHz grade from its synthesis to GDS and its sign-off and own scripts, 36 minutes 17 seconds,
#. ``make views``: every hand-off view of both grades, their checks, the top timed with each grade's models at SS, TT and FF, each IR report, and the comparison of the two abstracts, 4 minutes 10 seconds,
#. ``make view-cases g950-view-cases same-slot-case`` and ``make own-cases eco-own-cases g950-own-cases``: each view check and each own script on its bad input, on both grades and on all three layouts, 75, 71 and 0.4 seconds, and 23, 27 and 25 seconds,
#. ``make eco-equivalence g950-equivalence``: the ECO netlist in two steps and the grade's placed netlist against the patched RTL, 20 seconds each,
#. ``.ci/run`` in another fresh clone of the same commit, with no HOME, while the release run went on: 16 steps passed in 14 minutes 31 seconds.

Every step passed, with nothing open and signoff/pending and tb/pending empty.
The 1.0 layout came out bit for bit the released one (DEF sha256 68482a1c), the ECO layout bit for bit that of release 1.1 (9e97b02c), and the grade's layout bit for bit that of run 950-7 in "950 MHz grade closure" (5cde75e2).
Sign-off's record check found every figure of the three levels within its bars of runs/signoff.csv.
The lines below are kept in full in excerpts/release_1_2.txt.

.. code-block:: text

   SIGNOFF PASS ale_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own-checks: 7 passed, 0 failed
   SIGNOFF PASS ale_top_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own-checks: 7 passed, 0 failed
   pin_places: 219 signal pins and 10 macros of build/pnr/ale_top/final.def equal flow/places_1_0.tsv
   SIGNOFF PASS ale_top_950: 30 passed; not applicable: antenna, rebuilt, levels, faults
   scan-balance: PASS, 8 chains of 457 to 457 flops (0.0% apart), 4 left out as reset synchronizer flops, ...
   slvt-share: PASS, 12.7% SLVT (3877 of 30537 cells; 8617 LVT, 18043 RVT; ...), limit 28%
   utilization: PASS, 55.30% (cells 4190.5, 3767 taps 109.8, 10 macros 8730.1 um2 ...), on the frozen die
   port-clock: PASS, slow skew 18.2 ps, insertion 296.7 ps, parasitics extracted; fast skew 16.0 ps, insertion 189.5 ps ...
   ir-peak: PASS, VDD 0.51%, VSS 0.53% at 1.25 times the power, limit 3% a rail
   own-checks: 7 passed, 0 failed
   views: model PASS, worst differences SS ... clock-to-output max 0.58 ...; TT ... 0.36 ...; FF ... 0.32 ... (850 MHz)
   views: model PASS, worst differences SS ... clock-to-output max 0.55 ...; TT ... 0.33 ...; FF ... 0.29 ... (950 MHz)
   ir-report: PASS, worst 0.53% (VSS) at 1.25 times 32.55 mW by the own ir-peak check, margin 2.47 points against 3%; ...
   same-slot: PASS, the abstracts build/views/ale_top.lef build/views_950/ale_top.lef are identical
   ci: 16 passed, 0 failed

The two grades
--------------

Timing is sign-off's, extracted, in ps after the uncertainty. The 850 MHz figures are those of the 1.1 level, with the 1.0 level's where they differ.

.. list-table::
   :header-rows: 1

   * - figure
     - 850 MHz (``ale_top_eco1``; ``ale_top``)
     - 950 MHz (``ale_top_950``)
   * - period
     - 1176.47 ps
     - 1052.63 ps
   * - setup, func: SS, TT, FF
     - +23.5, +308.3, +366.9 (1.0: +47.2 at SS)
     - +100.5, +235.8, +282.9
   * - setup, shift: SS, FF
     - +835.2, +972.5
     - +669.8, +827.2
   * - hold, func: SS, FF
     - +18.8, +4.4 (1.0: +16.2, +4.8)
     - +22.2, +8.0
   * - hold, shift: SS, FF
     - +18.8, +3.4 (1.0: +16.2, +3.5)
     - +22.2, +4.5
   * - crossing bound, worst (``u_apb.hs_addr`` to ``u_regs.hs_rdata``)
     - +23.5 against 1176.47 ps
     - +178.9 against 1052.63 ps
   * - corrector, worst (Horner products)
     - +46.7
     - +100.5
   * - PLL, worst
     - +51.5
     - +109.9
   * - west input, worst (530 ps outside)
     - +372.1
     - +216.6
   * - east output, worst (590 ps outside)
     - +203.4
     - +176.0
   * - port registers at SS: insertion, skew (own check)
     - 287.3 to 299.1 ps, 11.8 ps
     - 278.5 to 296.7 ps, 18.2 ps
   * - port registers at FF: insertion, skew (own check)
     - up to 188.4 ps, 13.3 ps
     - up to 189.5 ps, 16.0 ps
   * - mean arrival at the port registers, port skew (sign-off, SS)
     - 271.9 ps, 13.2 ps
     - 265.7 ps, 14.2 ps
   * - clock skew over all registers (sign-off, SS)
     - 26.6 ps
     - 34.3 ps
   * - SLVT share
     - 6.6%
     - 12.7%
   * - cells: synthesized, placed; cell area
     - 26,671, 29,680; 4,202.3 um2 (1.0: 26,483, 29,419)
     - 27,341, 30,537; 4,304.7 um2
   * - utilization of the frozen core: placed, final
     - 54.93% (1.0), 55.35% (ECO layout)
     - 55.30%, 55.79%
   * - power on the workload window, TT
     - 28.51 mW (1.0: 28.19 mW)
     - 32.55 mW
   * - SRAM estimates
     - 1.4 and 2.2 mW
     - 1.565 and 2.459 mW
   * - IR at 1.25 times (own check); at 1x (sign-off)
     - 0.47% VDD, 0.41% VSS; 0.33%
     - 0.51% VDD, 0.53% VSS; 0.38%
   * - scan chains
     - 8 of 453 to 462 flops (1.0: 453 to 454)
     - 8 of 457 flops
   * - mutants; coverage of lines and branches
     - 93.3% (95%); 97.9%, 96.8%
     - 93.3% (95%); 98.2%, 97.1%
   * - timing models against the flat block, worst
     - 0.58 ps (SS), 0.36 ps (TT), 0.32 ps (FF)
     - 0.55 ps (SS), 0.33 ps (TT), 0.29 ps (FF)
   * - abstract
     - ``ale_top.lef``
     - identical file

The path figures (crossing, corrector, PLL, west and east) were first read from sign-off's SS extraction of each layout by a short timer script that was not kept. They are now read from the per-endpoint slack table that sign-off writes for each mode and corner, by ``make path-classes`` (flow/path_classes.py), which printed every one of them again, to the tenth of a ps, on the repeated run below. Its worst figures are sign-off's setup figures (+23.5 and +100.5 ps).
The grade's worst path is now a Horner product, and the crossing has 178.9 ps to spare: it carries no shift-mode hold buffers on its long leg, while on the 1.1 layout four of them took 333 ps of it.
Hold at FF in shift mode remains the tightest hold figure in both grades.

What was not checked
--------------------

* The SRAM timing rests on their typical-only views, and their power in every power and drop figure is an estimate, in both grades.
* The release run did not repeat the development runs of the grade; their figures are in "950 MHz grade closure".
* The port registers' insertion in the grade keeps 3.3 ps to the 300 ps target, and depends on the trunk's route across the capture bank.

Repeated on the replaced build machine
--------------------------------------

The build machine was replaced after the release run, with the same versions of every tool (``make check-tools``).
Main at 6a78b00, which differs from 395bda0 in documents, run records and tools/ log excerpts only, was cloned afresh beside the locked limits and run again the same way:

#. ``make signoff SIGNOFF_ARGS=--release``: SIGNOFF PASS at ``ale_top`` (29), ``ale_top_eco1`` (30) and ``ale_top_950`` (30), the record check within its bars at each, all seven own scripts on each of the three layouts, the pin and macro table equal to the rebuilt 1.0 layout; 79 minutes 44 seconds, beside the CI run below on the same cores,
#. ``make views``, ``make view-cases g950-view-cases same-slot-case``, ``make own-cases eco-own-cases g950-own-cases`` and ``make eco-equivalence g950-equivalence``: every step passed, the abstracts of the two grades identical, each check failing on its bad input; 8 minutes 34 seconds, 4 minutes 34 seconds, 2 minutes 16 seconds and 1 minute 15 seconds,
#. ``.ci/run`` in another fresh clone with no HOME: 16 steps passed in 27 minutes 21 seconds beside the release run (12.5 minutes alone on the earlier machine),
#. ``make path-classes`` on the release run's folders.

The three layouts came out bit for bit as before (DEF sha256 68482a1c, 9e97b02c and 5cde75e2), and every figure of this record and of the README came out the same.
The lines are kept in excerpts/release_1_2_repeat.txt, and the equivalence verdicts in tools/logs/.
``.ci/run`` on a fresh clone of 238e413, which adds ``make path-classes`` and its model tests, passed all 16 steps alone in 21 minutes 22 seconds, with 180 model tests passing and 2 skipped (corrector widths whose last step has no rounding).
The slower run is the machine's: the same steps, with the same thread counts, took about twice as long as on the earlier machine.
