Release 1.5
===========

Commit 5fc407e was cloned afresh beside the locked limits, with build/ an empty folder, and run as a release:

#. ``make signoff SIGNOFF_ARGS=--release``: three chains side by side, the 850 MHz chain (the 1.0 layout flow to GDS, the 1.1 ECO, the 1.3 spares and the 1.4 change in metal), the 950 MHz chain (the grade's layout, its spares and its change in metal) and the revision's chain (its synthesis priced for power, its flow with the spares, the recovery and the timing gate, then its sign-off), each level with its own scripts, then the pin and macro table against the rebuilt 1.0 layout, 120 minutes (100 minutes 40 seconds for seven levels in two chains in release 1.4),
#. every own script's bad inputs from every layout, the spare check's on the spare, metal and revision layouts, and the timing gate's (``make lp-gate-case``), run before the views,
#. the equivalence of the ECO, grade, spare, metal and revision netlists, and the power patch's proofs and bad input, beside the cases and the views,
#. ``make views``, then ``make view-cases g950-view-cases same-slot-case path-classes``: every hand-off view of both grades from the metal layouts, their checks and bad inputs, and the path classes,
#. ``.ci/run`` in another fresh clone with no HOME, alone on the machine (section "CI" below).

The revision's sign-off first stopped with SIGNOFF ERROR: signoff/pending held the own check's miss under the key ``ale_top_lp:own:port-clock``, and sign-off refuses a row that names its level with a check it does not make.
The key became ``own:ale_top_lp:port-clock`` (commit c882e42, which changes signoff/pending alone after the documents of 454423a), the release clone took that commit, and ``make lp-signoff SIGNOFF_ARGS=--release`` signed the revision off again on the layout that the release run had built, in 37 minutes beside the other two chains.

In that first run the revision's own checks, which the chain runs after sign-off whatever its verdict, read "6 passed, 2 failed (port-clock ir-peak)" (explanation added in release 1.6).
Sign-off had stopped while reading its configuration, so in the fresh clone ``build/signoff/lp`` held neither parasitics nor per-instance power.
port-clock then found no SS parasitics and timed on wires estimated from placement (405.2 ps of insertion, 48.2 ps of skew, as its line says), and ir-peak could not open the power table that it was given (``build/signoff/lp/power/instances.tsv``) and stopped with no result; an ir-peak run with a missing power table, repeated in release 1.6, printed the same line ("ir-peak: FAIL, no result").
Once the revision was signed off again, ir-peak passed at 0.45% and 0.43%, and port-clock read 300.9 ps on the extracted parasitics.

Sign-off passed at all eight levels, with the record check of every level within its bars.
The released layouts came out bit for bit: 1.0 (DEF sha256 68482a1c), the 1.1 ECO (9e97b02c), the 950 MHz grade (5cde75e2), the spare layouts (ef51d0ed, cdc0b26d) and the metal layouts (1705b283, ad276387).
The revision's layout came out bit for bit that of run P-9 in "Power recovery" (DEF 48386aa2).
Every own script passed on the seven released layouts. On the revision every own script passed but port-clock, which read 300.9 ps against the 300 ps target, the figure of P-9; it stands in signoff/pending, and the 850 MHz views stay on ``ale_top_metal``.
The lines below are kept in full in excerpts/release_1_5.txt, and the equivalence verdicts of the power patch under tools/logs/.

.. code-block:: text

   SIGNOFF PASS ale_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_950: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_950_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_950_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own-checks: 7, 7, 8, 9 passed, 0 failed (850 MHz levels); 7, 8, 9 passed, 0 failed (950 MHz levels)
   SIGNOFF ERROR: signoff/pending: ale_top_lp:own:port-clock must name one check of this configuration (...)
   SIGNOFF PASS ale_top_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults   (again, at c882e42)
   own-checks: 7 passed, 1 failed (port-clock)                                           (revision)
   port-clock: FAIL, slow skew 16.5 ps, insertion 300.9 ps, ...; fast skew 14.3 ps, insertion 189.7 ps  (revision)
   ir-peak: PASS, VDD 0.45%, VSS 0.43% at 1.25 times the power, limit 3% a rail                        (revision)
   spare-check: PASS, 55 clusters (45 full, 10 channel), 620 spare cells, ...                          (revision)
   own-cases: 8 of 8 cases failed on their bad input          (every layout, the revision's included)
   spare-check-cases: 6 of 6 cases failed on their bad input  (both spare and both metal layouts, the revision)
   mask-check-cases: 2 of 2 cases failed on their bad input   (both grades)
   gate: func at slow, setup -23.9 ps (floor 20), hold 21.6 ps, FAIL
   lp-gate-case: the delayed crossing stopped the flow, as it must
   lp-patch-equivalence-case: PASS, the wrong patch does not pass, and is proved different from the 1.4 RTL
   lp-bench-case: PASS, the bench fails on the wrong patch
   views: model PASS (both grades, from the metal layouts)
   same-slot: PASS, the abstracts build/views/ale_top.lef build/views_950/ale_top.lef build/views_1_2/ale_top.lef build/views_1_3/ale_top.lef are identical

Every netlist was proved equal to its reference: the ECO, grade, spare and metal netlists as in release 1.4, the revision's synthesis against its RTL and its final netlist against that synthesis, and the power patch's three proofs (its synthesis against the patched RTL, against the 1.4 synthesis with the added gates taken as enables, and the 1.4 synthesis against the 1.4 RTL).
``make path-classes`` printed the released levels' worst paths as in release 1.4, and for the revision the corrector at +36.8 ps, the PLL at +40.2 ps, the crossing into ``hs_rdata`` at +213.2 ps, the west inputs at +266.3 ps and the east outputs at +178.5 ps.
The hand-off views of both grades come from the metal layouts, as in release 1.4, because the revision is open; the abstracts of the four released layouts are identical.

CI
--

``.ci/run`` in a fresh clone of c882e42 (the pending key and the documents after 5fc407e), with no HOME and alone on the machine, passed 38 of 38 steps in 14 minutes 46 seconds (31 steps in 11 minutes 10 seconds in release 1.4).
The revision's group took synthesis priced for power and placement through global placement in 248 s, the bench of the power patch in 207 s, the equivalence of its placed netlist in 76 s and its early check in 173 s; the groups ended set by the three bench runs of the released levels, 639 to 667 s each::

  ci: 38 passed, 0 failed
