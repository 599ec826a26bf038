Release 1.4
===========

Commit 2b4b122 was cloned afresh beside the locked limits, with build/ an empty folder, and run as a release:

#. ``make signoff SIGNOFF_ARGS=--release``: both grades side by side, the 850 MHz chain (the 1.0 layout flow to GDS, the 1.1 ECO, the 1.3 spares and the 1.4 change in metal, each signed off with its own scripts) beside the 950 MHz chain (the grade's layout, its spares and its change in metal), then the pin and macro table against the rebuilt 1.0 layout, 100 minutes 40 seconds (125 minutes for five levels one after another in release 1.3),
#. ``make own-cases eco-own-cases g950-own-cases spare-850-own-cases spare-950-own-cases metal-850-own-cases metal-950-own-cases``: every own script on its bad inputs from every layout, each case in a folder of its own, run before the views, 9 minutes 35 seconds,
#. ``make eco-equivalence g950-equivalence spare-equivalence metal-equivalence``, beside the own cases and the views,
#. ``make views``, then ``make view-cases g950-view-cases same-slot-case path-classes metal-paths``: every hand-off view of both grades from the metal layouts, their checks and bad inputs, the path classes and the paths through the changed nets, 8 minutes 50 seconds and 7 minutes,
#. ``.ci/run`` in another fresh clone with no HOME, alone on the machine (section "CI" below).

Sign-off passed at every level with nothing open, and signoff/pending and tb/pending are empty.
The released layouts came out bit for bit: 1.0 (DEF sha256 68482a1c), the 1.1 ECO (9e97b02c), the 950 MHz grade (5cde75e2) and the spare layouts (ef51d0ed at 850 MHz, cdc0b26d at 950 MHz).
The metal layouts came out bit for bit those of run M-6 in "Metal-only change" (DEF 1705b283 at 850 MHz and ad276387 at 950 MHz, and the same netlists), and the record check found every figure of the seven levels within its bars.
The lines below are kept in full in excerpts/release_1_4.txt, and the equivalence verdicts as the checker printed them under tools/logs/

.. code-block:: text

   SIGNOFF PASS ale_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own-checks: 9 passed, 0 failed
   SIGNOFF PASS ale_top_950: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_950_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_950_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own-checks: 9 passed, 0 failed
   masks: PASS, 12 of 43 GDS layers differ, masks to remake: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7; special nets identical  (both grades)
   port-clock: PASS, slow skew 11.9 ps, insertion 299.3 ps, ...; fast skew 13.4 ps, insertion 188.5 ps  (850 MHz metal)
   port-clock: PASS, slow skew 18.2 ps, insertion 296.7 ps, ...; fast skew 16.0 ps, insertion 189.5 ps  (950 MHz metal)
   own-cases: 8 of 8 cases failed on their bad input          (every layout)
   spare-check-cases: 6 of 6 cases failed on their bad input  (both spare and both metal layouts)
   mask-check-cases: 2 of 2 cases failed on their bad input   (both grades)
   equivalence: PASS, build/m14/synth/ale_top.v equals the RTL of ale_top
   equivalence: PASS, build/m14/synth_950/ale_top.v equals the RTL of ale_top
   equivalence: PASS, build/metal/850/layout/final.v equals .../build/m14/synth/ale_top.v
   equivalence: PASS, build/metal/950/layout/final.v equals .../build/m14/synth_950/ale_top.v
   ir-report: PASS, worst 0.47% (VDD) at 1.25 times 28.51 mW by the own ir-peak check, margin 2.53 points against 3%; sign-off 0.33% (VDD) at 1x
   ir-report: PASS, worst 0.53% (VSS) at 1.25 times 32.55 mW by the own ir-peak check, margin 2.47 points against 3%; sign-off 0.38% (VDD) at 1x
   views: model PASS, worst differences SS ... clock-to-output max 0.57 ...; TT ... 0.36 ... (850 MHz)
   views: model PASS, worst differences SS ... clock-to-output max 0.55 ...; TT ... 0.33 ... (950 MHz)
   same-slot: PASS, the abstracts build/views/ale_top.lef build/views_950/ale_top.lef build/views_1_2/ale_top.lef build/views_1_3/ale_top.lef are identical

The figures of both metal levels equal those of run M-6 in "Metal-only change", which the README's table gives. ``make path-classes`` printed the same worst paths (crossing +23.1 ps at 850 MHz and +179.1 ps at 950 MHz), and ``make metal-paths`` the same paths through the changed nets as the record's table, which was written afterwards with the PLL, gate-enable and crossing rows added (commit 7a54b32).

The own cases ran before the views this time, and the IR reports of both grades passed, so the order that failed once in release 1.3 no longer changes a result.

CI
--

``.ci/run`` in a fresh clone of 5c37de5 (documents, run records, tools/ notes, the fuller path report and dropped file headers after 2b4b122), with no HOME and alone on the machine, passed 31 of 31 steps in 11 minutes 10 seconds (12 minutes 21 seconds for 22 steps in release 1.3). The groups ended after 662 s, set by the three bench runs of 472 to 489 s each::

  ci: all groups done in 662 s
  ci: 31 passed, 0 failed

Beside two metal-level sign-offs, a fresh clone of e8e9978 had passed 31 of 31 in 18 minutes 32 seconds.
