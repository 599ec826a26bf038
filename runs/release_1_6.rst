Release 1.6
===========

Commit d09affd was cloned afresh beside the locked limits, with build/ an empty folder, and run as a release:

#. ``make signoff SIGNOFF_ARGS=--release``: three chains side by side, the 850 MHz chain (the 1.0 layout flow to GDS, the 1.1 ECO, the 1.3 spares and the 1.4 change in metal), the 950 MHz chain (the grade's layout, its spares and its change in metal) and the revision's chain (its synthesis priced for power, its flow with the gates at their sinks, the spares, the recovery and the timing gate with its port-register and power parts, then its sign-off), each level with its own scripts, then the pin and macro table against the rebuilt 1.0 layout, 113 minutes (120 minutes in release 1.5),
#. every own script's bad inputs from every layout, the spare check's on the spare, metal and revision layouts, and the timing gate's three (``make lp-gate-case``, ``make lp-gate-port-case``, ``make lp-gate-power-case``), run before the views,
#. the equivalence of the ECO, grade, spare, metal and revision netlists, and the power patch's proofs and bad input, beside the cases and the views,
#. ``make views``, then ``make view-cases g950-view-cases same-slot-case lp-handoff-cases path-classes lp-clock-paths``: the hand-off views of the 850 MHz product from the revision and of the 950 MHz grade from its metal layout, their checks and bad inputs, the hand-off gate's bad inputs, the path classes and the revision's clock paths,
#. ``.ci/run`` in another fresh clone with no HOME, alone on the machine (section "CI" below).

A first release run of commit 6b94652 was stopped after 38 minutes: in the fresh clone the revision's timing gate made its route estimate inside the revision's own make, whose command line gives the revision's RTL files, and rebuilding the 1.4 copy there failed ("cannot read build/m14/src/build/lp/src/rtl/ale_pkg.sv"). Commit d09affd makes that estimate by the top make's rules, and the run above started again from an empty build/.

Sign-off passed at all eight levels, with the record check of every level within its bars.
The released layouts came out bit for bit: 1.0 (DEF sha256 68482a1c), the 1.1 ECO (9e97b02c), the 950 MHz grade (5cde75e2), the spare layouts (ef51d0ed, cdc0b26d) and the metal layouts (1705b283, ad276387).
The revision's layout came out bit for bit that of run A-1 of the record "Port-register insertion" (DEF f23f552d).
Every own script passed on every layout, the revision's port-clock check at 291.9 ps of insertion and 14.2 ps of skew at SS on sign-off's extraction (185.2 ps and 11.1 ps at FF). Nothing of the revision stands in signoff/pending, and the 850 MHz views were written from it.
The lines below are kept in full in excerpts/release_1_6.txt, and the equivalence verdicts under tools/logs/.

.. code-block:: text

   SIGNOFF PASS ale_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_950: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_950_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_950_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own-checks: 7, 7, 8, 9 passed, 0 failed (850 MHz levels); 7, 8, 9 passed, 0 failed (950 MHz levels); 8 passed, 0 failed (revision)
   port-clock: PASS, slow skew 14.2 ps, insertion 291.9 ps, parasitics extracted; fast skew 11.1 ps, insertion 185.2 ps, ...  (revision)
   ir-peak: PASS, VDD 0.48%, VSS 0.43% at 1.25 times the power, limit 3% a rail                                               (revision)
   recovery: worst setup 16.0 ps before, 7985 cells resized or swapped                                                        (revision)
   gate: port registers, 115, insertion 279.7 to 293.5 ps (limit 300), skew 13.9 ps (limit 30), ..., ok                     (revision)
   gate: route estimate 11.543 mW of logic (limit 11.80), ok                                                                  (revision)
   own-cases: 8 of 8 cases failed on their bad input          (every layout, the revision's included)
   spare-check-cases: 6 of 6 cases failed on their bad input  (both spare and both metal layouts, the revision)
   mask-check-cases: 2 of 2 cases failed on their bad input   (both grades)
   lp-gate-case: the delayed crossing stopped the flow, as it must                (setup -215.4 ps at SS)
   lp-gate-port-case: the late port register stopped the flow, as it must        (279.7 to 447.8 ps, skew 168.1 ps)
   lp-gate-power-case: the baseline's route estimate stopped the flow, as it must (13.373 mW)
   lp-patch-equivalence-case: PASS, the wrong patch does not pass, and is proved different from the 1.4 RTL
   lp-bench-case: PASS, the bench fails on the wrong patch
   handoff: PASS, ale_top_lp layout f23f552d may be handed off
   views: model PASS (both grades: the 850 MHz views from the revision, the 950 MHz views from its metal layout)
   same-slot: PASS, the abstracts build/views/ale_top.lef build/views_950/ale_top.lef build/views_1_2/ale_top.lef build/views_1_3/ale_top.lef build/views_1_4/ale_top.lef are identical
   lp-handoff-cases: own_failed stopped make views before any view, as it must
   lp-handoff-cases: pending_row stopped make views before any view, as it must

Every netlist was proved equal to its reference: the ECO, grade, spare and metal netlists as in release 1.5, the revision's synthesis against its RTL and its final netlist against that synthesis, and the power patch's three proofs.
``make path-classes`` printed the released levels' worst paths as in release 1.5, and for the revision the corrector at +34.0 ps, the PLL at +40.2 ps, the crossing into ``hs_rdata`` at +148.3 ps, the west inputs at +357.0 ps and the east outputs at +180.8 ps.
``make lp-clock-paths`` on the release run's extraction gave the figures of A-1 in the record "Port-register insertion" (latest port register at 291.9 ps, trunk 118.7 um from the port's buffer to the tap, 27.7 um from the tap to the root).
The 850 MHz views were written from the revision after the hand-off gate passed, and the 950 MHz views from its metal layout; the edge, model (SS, TT and FF) and IR report checks passed on both, and the revision's abstract equals the four released abstracts.
``ale_top_metal`` was built and signed off again in the same run and stays the previous 850 MHz product.

CI
--

``.ci/run`` in a fresh clone of d09affd, with no HOME and alone on the machine after the release run, passed 38 of 38 steps in 10 minutes 24 seconds (14 minutes 46 seconds in release 1.5).
The groups ended set by the three bench runs of the released levels (446 to 477 s each); the revision's group took its bench in 135 s and its synthesis and placement through global placement in 172 s::

  ci: 38 passed, 0 failed
