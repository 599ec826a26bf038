Release 1.3
===========

Commit 4f614aa was cloned afresh beside the locked limits, with build/ an empty folder, and run as a release:

#. ``make signoff SIGNOFF_ARGS=--release``: the 1.0 layout flow to GDS and its sign-off with the seven own scripts, the 1.1 ECO and its sign-off, the pin and macro table against the rebuilt 1.0 layout, the 950 MHz grade and its sign-off, then the spares on both product layouts and the sign-off of both spare levels, each with the eight own scripts (the spare check included), 125 minutes 3 seconds,
#. ``make spare-850-own-cases spare-950-own-cases``: each own script and the spare check on their bad inputs from both spare layouts, run while the spare levels were signed off,
#. ``make spare-850-equivalence spare-950-equivalence eco-equivalence g950-equivalence``: each grade's synthesis against the patched RTL, each spare netlist against its grade's synthesis, and the released ECO and grade netlists again,
#. ``make views``, then ``make view-cases g950-view-cases same-slot-case`` and ``make path-classes``: every hand-off view of both grades from the spare layouts, their checks and bad inputs, and the path classes of all five levels, 24 minutes in all,
#. ``.ci/run`` in another fresh clone with no HOME (section "CI" below).

Sign-off passed at every level with nothing open, and signoff/pending and tb/pending are empty.
The released layouts came out bit for bit: 1.0 (DEF sha256 68482a1c), the 1.1 ECO (9e97b02c) and the 950 MHz grade (5cde75e2).
The spare layouts came out bit for bit those of run S-7 in "Spare insertion" (DEF ef51d0ed at 850 MHz and cdc0b26d at 950 MHz, netlists 85a4b80e and 64b6021a), and the record check found every figure of the five levels within its bars.
The lines below are kept in full in excerpts/release_1_3.txt.

.. code-block:: text

   SIGNOFF PASS ale_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_950: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own-checks: 8 passed, 0 failed
   SIGNOFF PASS ale_top_950_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own-checks: 8 passed, 0 failed
   spare-check: PASS, 56 clusters (46 full, 10 channel), 632 spare cells, 29680 logic cells; farthest open logic cell 18.46 um ...
   spare-check: PASS, 55 clusters (45 full, 10 channel), 620 spare cells, 30537 logic cells; farthest open logic cell 17.96 um ...
   own-cases: 8 of 8 cases failed on their bad input          (both spare layouts)
   spare-check-cases: 5 of 5 cases failed on their bad input  (both spare layouts)
   equivalence: PASS, build/spare/850/layout/final.v equals .../build/eco1/synth/ale_top.v
   equivalence: PASS, build/spare/950/layout/final.v equals .../build/g950/synth/ale_top.v
   views: model PASS, worst differences SS ... clock-to-output max 0.58 ...; TT ... 0.37 ...; FF ... 0.32 ... (850 MHz)
   views: model PASS, worst differences SS ... clock-to-output max 0.55 ...; TT ... 0.33 ...; FF ... 0.29 ... (950 MHz)
   same-slot: PASS, the abstracts build/views/ale_top.lef build/views_950/ale_top.lef build/views_1_2/ale_top.lef are identical

The figures of both spare levels equal those of run S-7 in "Spare insertion", which the README's table gives, and ``make path-classes`` printed the same worst paths (crossing +23.5 ps at 850 MHz and +178.8 ps at 950 MHz).

A miss in the order of the steps
--------------------------------

In the first ``make views`` the 850 MHz IR report failed::

  ir-report: FAIL, the own ir-peak check solved another load (build/own_spare/ir_peak/run.log: vectorless estimate, ...)

The own cases of the 850 MHz spare layout had run before the views, and their bad IR input (no workload power) writes its log in the same folder as the own ir-peak check, which the report reads.
The IR report caught the wrong load as it must. ``make spare-850-own-checks`` was run again, which rewrote the log from the workload's power, and ``make ir-report`` then passed (below). Every other view check of that run passed. In release 1.2 the views ran before the own cases, which is the order to keep.

.. code-block:: text

   ir-peak: PASS, VDD 0.47%, VSS 0.41% at 1.25 times the power, limit 3% a rail
   own-checks: 8 passed, 0 failed
   ir-report: PASS, worst 0.47% (VDD) at 1.25 times 28.51 mW by the own ir-peak check, margin 2.53 points against 3%; sign-off 0.33% (VDD) at 1x against 2.4%

CI
--

``.ci/run`` in a fresh clone of 1b3fa9f (which adds documents and the spare-map picture script to 4f614aa), with no HOME, beside the release run on the same cores, passed 22 of 22 steps in 18 minutes 49 seconds.

Alone on the machine, ``.ci/run`` in a fresh clone of a9411eb (documents, run records and tools/ notes after 4f614aa), with no HOME, passed 22 of 22 steps in 12 minutes 21 seconds, against 21 minutes 22 seconds for the 16 steps run one after another in release 1.2. The groups ended after 731 s, set by the three bench runs (527 to 566 s each) and the grade's early check (397 s)::

  ci: all groups done in 731 s
  ci: 22 passed, 0 failed
