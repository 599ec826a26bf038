Release 1.7
===========

Commit a9897b4 was cloned afresh beside the locked limits, with build/ an empty folder, and run as a release:

#. ``make signoff SIGNOFF_ARGS=--release``: four chains side by side, the 850 MHz chain (the 1.0 layout flow to GDS, the 1.1 ECO, the 1.3 spares and the 1.4 change in metal), the 950 MHz chain (the grade's layout, its spares and its change in metal), and the chains of the two low-power revisions (synthesis priced for power, the flow with its gates at their sinks, the spares, the recovery, the trunk check and the timing gate with its port-register and power parts, then sign-off and the own scripts), then the pin and macro table against the rebuilt 1.0 layout, 87 minutes (113 minutes for eight levels in three chains in release 1.6). The cell models, the patched copies and both revisions' design files were built before the chains started.
#. every own script's bad inputs from every layout, the spare check's on the spare, metal and revision layouts, and the timing gate's four on each revision (``make lp-gate-case lp-gate-port-case lp-gate-power-case lp-trunk-case`` and the same ``lp950-`` targets), beside
#. the equivalence of the 1.0, ECO, grade, spare, metal and both revision netlists, and the power patch's proofs and bad inputs,
#. ``make views``, then ``make view-cases g950-view-cases same-slot-case handoff-cases path-classes lp-clock-paths lp950-clock-paths``: the views of each product through its own level's hand-off gate, their checks and bad inputs, the hand-off gates' bad inputs, the path classes and both revisions' clock paths, 111 minutes for the whole run,
#. ``.ci/run`` in another fresh clone with no HOME, alone on the machine (section "CI" below).

Sign-off passed at all nine levels, with the record check of every level within its bars.
The eight released layouts came out bit for bit: 1.0 (DEF sha256 68482a1c), the 1.1 ECO (9e97b02c), the 950 MHz grade (5cde75e2), the spare layouts (ef51d0ed, cdc0b26d), the metal layouts (1705b283, ad276387) and the 850 MHz revision (f23f552d).
The 950 MHz revision came out bit for bit that of run A-3 of the record "950 MHz power recovery" (DEF 91a17f7e), with the same figures: 30.158 mW against the 31.0 mW goal, port registers at 294.7 ps and 18.2 ps of skew at SS on sign-off's extraction (186.9 ps at FF), setup +35.7 ps, hold +6.7 ps.
The own IR check of the 950 MHz revision read the grade's SRAM estimates from the grade's limits and used 17.44 mW (1.565 mW for each 256x64 and 2.459 mW for each 64x256).
Every own script passed on every layout. Nothing stands in signoff/pending, and the views of both products were written from the two revisions after their hand-off gates passed.
The lines below are kept in full in excerpts/release_1_7.txt, and the equivalence verdicts under tools/logs/.

.. code-block:: text

   SIGNOFF PASS ale_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_950: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_950_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_950_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_950_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own-checks: 7, 7, 8, 9 passed, 0 failed (850 MHz levels); 7, 8, 9 passed, 0 failed (950 MHz levels); 8 and 8 passed, 0 failed (revisions)
   port-clock: PASS, slow skew 18.2 ps, insertion 294.7 ps, parasitics extracted; fast skew 17.1 ps, insertion 186.9 ps, ...  (950 MHz revision)
   ir-peak: PASS, VDD 0.46%, VSS 0.49% at 1.25 times the power, limit 3% a rail                                               (950 MHz revision)
   trunk-route: clock_trunk_0_out 117.5 um on the global route (limit 128.7), ok                                             (950 MHz revision)
   recovery: worst setup 6.2 ps before, 6148 cells resized or swapped                                                        (950 MHz revision)
   gate: port registers, 115, insertion 277.5 to 296.2 ps (limit 300), skew 18.7 ps (limit 30), ..., ok                     (950 MHz revision)
   gate: route estimate 12.949 mW of logic (limit 13.78), ok                                                                  (950 MHz revision)
   own-cases: 8 of 8 cases failed on their bad input          (every layout, both revisions included)
   spare-check-cases: 6 of 6 cases failed on their bad input  (both spare and both metal layouts, both revisions)
   mask-check-cases: 2 of 2 cases failed on their bad input   (both grades)
   lp950-gate-case: the delayed crossing stopped the flow, as it must                (setup -185.8 ps at SS)
   lp950-gate-port-case: the late port register stopped the flow, as it must        (277.5 to 460.9 ps)
   lp950-gate-power-case: the baseline's route estimate stopped the flow, as it must (15.420 mW, limit 13.78)
   lp950-trunk-case: the detoured trunk stopped the flow before detailed routing, as it must (183.7 um)
   lp-trunk-case: the detoured trunk stopped the flow before detailed routing, as it must    (183.7 um)
   handoff: PASS, ale_top_lp layout f23f552d may be handed off
   handoff: PASS, ale_top_950_lp layout 91a17f7e may be handed off
   same-slot: PASS, the abstracts of both products, of both revisions and of ale_top_950_metal, and the released 1.1, 1.3 and 1.4 abstracts are identical
   handoff-cases: pending_row_950 stopped the 950 MHz views before any view, as it must
   handoff-cases: pending_row_950 left the 850 MHz views of ale_top_lp written, as it must

The 850 MHz revision's gate cases gave the figures of release 1.6 (setup -215.4 ps for the delayed crossing, 447.8 ps for the late port register, 13.373 mW for the baseline), and ``make handoff-cases`` also stopped the 850 MHz views on a failed own check and on a pending row of ``ale_top_lp``.
Every netlist was proved equal to its reference: the 1.0 placed netlist, the ECO, grade, spare and metal netlists, both revisions' syntheses against their RTL and their final netlists against their syntheses, and the power patch's three proofs; the wrong patch failed both of its proofs and the bench.
``make path-classes`` printed the released levels' worst paths as in release 1.6, and for the 950 MHz revision the corrector at +35.7 ps, the PLL at +35.9 ps, the crossing into ``hs_rdata`` at +157.6 ps, the west inputs at +217.7 ps and the east outputs at +118.8 ps.
``make lp950-clock-paths`` gave the figures of A-3 (latest port register ``u_ingest.in_data[21]`` at 294.7 ps, trunk 115.7 um from the port's buffer to the tap), and ``make lp-clock-paths`` those of release 1.6.
The views of both products passed the edge, model (SS, TT and FF, both modes) and IR report checks; the 950 MHz model check's worst differences were 0.18 ps of setup, 0.00 ps of hold and 0.66 ps of clock-to-output at SS.
``ale_top_metal`` and ``ale_top_950_metal`` were built and signed off again in the same run and stay the previous products.

The clock-path report's line for the skew over all core clock registers and the largest clock-pin slew was added after this run (commit 2158a08); its figures in the record "950 MHz power recovery" were read on the development build of the same layouts.

CI
--

``.ci/run`` in a fresh clone of 2b68c77, with no HOME and alone on the machine after the release run, passed 43 of 43 steps in 9 minutes 43 seconds (38 steps in 10 minutes 24 seconds in release 1.6).
The groups ended set by the bench runs of the released levels (422 and 444 s); the new group takes the 950 MHz revision through synthesis and global placement in 118 s, its equivalence in 75 s and its early check in 219 s, with the floorplan checks and their bad input::

  ci: 43 passed, 0 failed
