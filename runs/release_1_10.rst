Release 1.10
============

Commit f5e70ef was cloned afresh, with build/ an empty folder, and run as a release:

#. ``make signoff SIGNOFF_ARGS=--release``: the four chains of release 1.8, with the 850 MHz chain of the revision now ending on ``ale_top_lp10`` and the 950 MHz one on ``ale_top_950_lp10``, each built from synthesis of the 1.10 copy and signed off with the own scripts, then the pin and macro table against the rebuilt 1.0 layout; 109 minutes, the sources included.
#. the 1.8 window test and its cases, the 1.10 window test (``make lp10-lms-window``), the programming example and its two bad inputs (``make lms-tone lms-tone-case lms-tone-window-case``), the timing gate's cases and the trunk case on both revisions and on both release 1.10 levels, the power gate's case on both revisions, the paths through the 1.8 change, and the equivalence of every netlist with its reference, the power patch's proofs and bad input and the unchanged 1.8 products against the 1.8 syntheses,
#. every own script's bad inputs from all thirteen layouts, the spare check's on the ten that carry spares and the mask check's on the four changed in metal,
#. ``make views``, then ``make view-cases g950-view-cases same-slot-case handoff-cases path-classes`` and the clock paths of both revisions and both release 1.10 levels,

The first sign-offs of the run found no locked limits beside the clone and gave the lock check as not applicable (``ale_top``, ``ale_top_eco1``, ``ale_top_950``, ``ale_top_950_spare``, ``ale_top_lp`` and ``ale_top_950_lp``). The locked limits were then placed beside the clone, every later sign-off of the run passed the lock check, and a run of the lock check alone (``--only lock``) passed for each of those six levels on the same clone.
The step list that the run's script wrote gives every exit status as 0, because the status was read after the time stamp was taken; each step's verdict below is read from its own log instead. ``make signoff`` itself ended with an error, as it must while ``ale_top_lp10`` fails its goal.

Sign-off passed at twelve levels and failed at ``ale_top_lp10`` on the power goal alone, the row that stands in signoff/pending (27.778 mW against 27.2 mW). The record check of every level passed within its bars.
All thirteen layouts came out bit for bit: 1.0 (DEF sha256 68482a1c), the 1.1 ECO (9e97b02c), the 950 MHz grade (5cde75e2), the spare layouts (ef51d0ed, cdc0b26d), the metal layouts (1705b283, ad276387), the revisions (f23f552d, 91a17f7e), the 1.8 products (5e0f331b, 594eb9bc) and the release 1.10 levels (``ale_top_lp10`` c4f3a078, ``ale_top_950_lp10`` 258e3bcc, the layouts T-16 and T-17 of the record "LMS fundamental canceller and the release 1.10 layouts").
Every own script passed on every layout. The lines below are kept in full in excerpts/release_1_10.txt, and the equivalence verdicts under tools/logs/: the synthesis of each release 1.10 level was proved equal to the 1.10 RTL, and its final netlist equal to that synthesis.

.. code-block:: text

   SIGNOFF PASS ale_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_950: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_950_spare: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_950_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_lp_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL ale_top_lp10 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_950_lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_950_lp_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_950_lp10: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  lock  (--only lock, each of the six levels above with lock not applicable)
   own-checks: 8 passed, 0 failed                                (ale_top_lp10 and ale_top_950_lp10)
   own-cases: 8 of 8 cases failed on their bad input          (all thirteen layouts)
   spare-check-cases: 6 of 6 cases failed on their bad input  (spare, metal, revision, 1.8 and 1.10 layouts)
   mask-check-cases: 2 of 2 cases failed on their bad input   (both metal and both 1.8 layouts)
   lms-tone: PASS, 16 of 16 cases
   lms-tone-case: the 1.8 RTL failed the programming example, as it must
   lms-tone-window-case: the wrong product failed the window arithmetic, as it must
   lms-window: PASS, 8 cases, 45 updates in 176505 core cycles    (1.8 copy, and 1.10 copy with the warm windows)
   lp10-gate-case: the delayed crossing stopped the flow, as it must
   lp10-gate-port-case: the late port register stopped the flow, as it must
   lp10-trunk-case: the detoured trunk stopped the flow before detailed routing, as it must
   lp10_950-gate-case: the delayed crossing stopped the flow, as it must
   lp10_950-gate-port-case: the late port register stopped the flow, as it must
   lp10_950-trunk-case: the detoured trunk stopped the flow before detailed routing, as it must
   handoff: PASS, ale_top_lp_metal layout 5e0f331b may be handed off
   handoff: PASS, ale_top_950_lp10 layout 258e3bcc may be handed off
   views: model PASS, worst differences SS setup 0.10, hold 0.00, clock-to-output max 0.70, clock-to-output min 0.42 ps (ale_top_950_lp10)
   ir-report: PASS, worst 0.59% (VSS) at 1.25 times 30.88 mW by the own ir-peak check; sign-off 0.39% (VSS) at 1x (ale_top_950_lp10)
   same-slot: PASS, the abstracts of both products, of both revisions, of ale_top_950_metal, ale_top_950_lp_metal and ale_top_lp10, and the released 1.1, 1.3 and 1.4 abstracts are identical
   views-cases: 4 of 4 bad views failed; model-check-case and ir-report-case failed as they must (both products)
   same-slot-case: the moved pin failed, as it must
   handoff-cases: pending_row_950 stopped the 950 MHz views before any view, as it must
   handoff-cases: pending_row_950 left the 850 MHz views of ale_top_lp_metal written, as it must
   path-classes: func SS all +46.9 ps (ale_top_950_lp10), +43.3 ps (ale_top_lp10); crossings +155.7 and +126.8 ps

The views of the 950 MHz product are those described in the integration notes, section "The 950 MHz product of release 1.10": its SS model and abstract are byte for byte those written from the same layout in the development checkout, from which the notes' figures were read.
The 850 MHz views are those of ``ale_top_lp_metal`` as in release 1.8 (model check within 0.53 ps of setup and 0.74 ps of clock-to-output at SS, IR report 0.48% at 1.25 times).

The revisions' gate and trunk cases, the 1.8 change's window test, plan case and equivalence case gave the same verdicts as in release 1.8, and every netlist of the earlier levels was proved equal to its reference.
The power gate's case was not run on the release 1.10 levels: it lays out a baseline without the recovery, and the gate is the revisions' (at 850 MHz it reports the estimate for ``ale_top_lp10`` rather than stopping, ``ROUTE_POWER_REPORT``).

CI
--

``.ci/run`` in a fresh clone of 0c9f813 (the run record's own commits on top of f5e70ef, documents and logs alone), with an empty HOME and alone on the machine, passed 68 of 68 steps in 12 minutes 8 seconds (52 of 52 in 8 minutes 14 seconds in release 1.8).
The benches with coverage and mutants of the 1.8 and 1.10 copies set the length (708 and 709 s), beside the fourteen groups now run side by side; the 1.0, 1.1 and 950 MHz benches took up to 541 s.
An earlier CI run of 95957d9, beside the 950 MHz level's release sign-off, passed 68 of 68 steps in 916 s.
After the run, ``make lms-tone-mutant-case`` was added for sign-off's surviving mutant 30 of the 1.10 copy (run record "LMS fundamental canceller and the release 1.10 layouts"); CI of fb77577 in a fresh clone, alone, passed 69 of 69 steps in 12 minutes 59 seconds. The case changes no build result.
