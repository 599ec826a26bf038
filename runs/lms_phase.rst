LMS accuracy over the start phase
=================================

The accuracy table of the note "Numerical PLL and LMS adaptation", section "LMS adaptation", gave ``a3`` on bins 461 and 379 from eight start phases at ``WIN = 6`` and four at ``WIN = 8`` and ``WIN = 10``, and runs of the programming example on the RTL at other phases went past its rows: 7.1% low on bin 461 at ``WIN = 6`` with 79 codes of wander where the row gave 6.2% and 55 codes, 6.7% low at ``WIN = 8`` and ``WIN = 10``, and 4.2% high on bin 379.
The runs below sweep those bins densely in phase, in the model and on the RTL, and the table now gives each range by the tone's start phase.
They change no RTL, test, constraint, flow or layout; every level and figure of release 1.11 stands.
The model runs used ``model/lms_sweep.py`` of this release, the RTL runs the products' copy of the release 1.10 RTL (``build/lp10/src/rtl``, the RTL that both products ship), all in the working tree, the simulator at one thread a run.
CI (``.ci/run`` with an empty ``HOME``) of a fresh clone of 0be357c passed 50 of 50 steps in 728 s.

Run P-1: the phase sweep in the model
-------------------------------------

``python3 -m model.lms_sweep --dense --sets dense_win10 dense_win8 dense_win6 dense_win6_next --jobs 12 --out runs/lms_phase.csv``, 10,800 cases in about two hours on twelve cores: bins 461 and 379 at 720 start phases for ``WIN = 10`` and ``WIN = 8`` and 2,880 for ``WIN = 6``, and bins 191, 311, 323, 325, 329 and 389 at 360 for ``WIN = 6``.
The phases lie on an even grid over one turn from 0, and the summary gives each bin's range over the grid and over every 2nd, 4th and 8th phase of it. Its figures, condensed (``ORTH3`` against -3,770.6):

.. code-block:: text

   dense_win10 bin 461:  90 phases: -6.72% to -4.01%;  180: -6.97% to -4.01%;  720: -6.97% to -4.01%; wander up to 12
   dense_win10 bin 379:  90 phases: +3.22% to +4.31%;  180: +3.22% to +4.39%;  720: +3.22% to +4.39%; wander up to 5
   dense_win8 bin 461:   90 phases: -6.73% to -4.01%;  360: -6.91% to -4.01%;  720: -6.96% to -4.01%; wander 27, 28, 47
   dense_win8 bin 379:   90 phases: +3.24% to +4.32%;  180: +3.24% to +4.41%;  720: +3.23% to +4.41%; wander up to 18
   dense_win6 bin 461:  360 phases: -6.77% to -4.02%; 1440: -6.77% to -4.02%; 2880: -7.22% to -4.01%; wander 73, 91, 100
   dense_win6 bin 379:  360 phases: +3.25% to +4.40%; 1440: +3.23% to +4.40%; 2880: +3.23% to +4.40%; wander up to 35
   dense_win6_next, 360 phases: 191 -3.60% to -2.61%, 311 -3.17% to -2.60%, 323 -3.47% to -2.71%,
                                325 -4.01% to -2.82%, 329 -3.72% to -3.10%, 389 +2.83% to +3.73%

``ORTH2`` and ``ORTH4`` stayed within 26 codes of 0, the 3rd harmonic at most 21.9 codes (bin 379), the 2nd and 4th at most 1.23 and 1.60 codes.
The ranges on bin 461 at ``WIN = 6`` and ``WIN = 8`` and the wander there still moved at the last doubling of phases, so runs P-2 to P-4 followed.

Run P-2: bin 461 at 11,520 phases
---------------------------------

``python3 -m model.lms_sweep --dense --sets dense_win6_461 --jobs 11 --out runs/lms_phase_461.csv``, 53 min on eleven cores (excerpt):

.. code-block:: text

   dense_win6_461 bin 461: 11520 phases; 0 with fewer than 76 updates
     1440 phases: ORTH3 -6.77% (phase 4.81711, mean -3515.2) to -4.02% (phase 4.95674, mean -3619.2); wander up to 91
     2880 phases: ORTH3 -7.22% (phase 3.03905, mean -3498.3) to -4.01% (phase 2.50237, mean -3619.3); wander up to 100
     5760 phases: ORTH3 -7.22% (phase 3.03905, mean -3498.3) to -4.01% (phase 2.50237, mean -3619.3); wander up to 100
     11520 phases: ORTH3 -7.30% (phase 1.9335, mean -3495.5) to -4.01% (phase 2.50237, mean -3619.3); wander up to 100

From 2,880 to 11,520 phases the high end and the wander stayed, and the low end moved by 3 codes.
The values crowd at two ends: the five phases with ``ORTH3`` farthest from its equilibrium gave -3,495.5 to -3,498.5 (7.2% to 7.3% low), the three nearest to it -3,619.2 to -3,619.3 (4.0% low), against a mean of -3,547 (5.9% low) over the 11,520; the 3rd harmonic was about 16 codes at the first end and 5 at the second.
``ORTH2`` and ``ORTH4`` stayed within 31 and 22 codes of 0, the 3rd harmonic at most 16.7 codes.

Run P-3: the extremes at the longer windows
-------------------------------------------

``python3 -m model.lms_sweep --dense --sets extremes_win8 extremes_win10 --jobs 3 --out runs/lms_phase_extremes.csv`` ran those eight phases at ``WIN = 8`` and ``WIN = 10``: each gave the same end as at ``WIN = 6``, -3,498.0 to -3,500.6 and -3,619.0 to -3,619.4 (7.23% to 4.01% low), with at most 4 codes of wander.
The 720 phases of P-1 at these windows had missed the first end (6.96% and 6.97% low).
So the state that a run reaches is set by its start phase, whatever the window length.

Run P-4: bin 461 at 2,880 phases for WIN 8
------------------------------------------

``python3 -m model.lms_sweep --dense --sets dense_win8_461 --jobs 12 --out runs/lms_phase_461_win8.csv``:

.. code-block:: text

   dense_win8_461 bin 461: 2880 phases; 0 with fewer than 76 updates
     360 phases: ORTH3 -6.91% (phase 5.89921, mean -3510.0) to -4.01% (phase 4.95674, mean -3619.4); wander up to 28
     720 phases: ORTH3 -6.96% (phase 6.03011, mean -3508.3) to -4.01% (phase 4.95674, mean -3619.4); wander up to 47
     1440 phases: ORTH3 -6.97% (phase 6.09556, mean -3507.9) to -4.01% (phase 4.89129, mean -3619.5); wander up to 47
     2880 phases: ORTH3 -7.17% (phase 3.03905, mean -3500.1) to -4.01% (phase 4.89129, mean -3619.5); wander up to 82

It took 56 min on twelve cores. The low end reached the -3,498 state at phase 3.03905, where P-2's 2,880 phases found it.
The wander grew from 47 to 82 codes at the last doubling. The run of 82 codes (phase 2.82962) sits near -3,545 up to update 53 and then moves to -3,619 by update 70; the run of 100 codes at ``WIN = 6`` (P-2, phase 2.37147) does the same from update 60.
So a run can move to the quieter -3,619 state late, and the largest wanders are such moves; over all runs of bin 461 single updates spanned -3,624 to -3,488 at ``WIN = 6`` (136 codes), -3,621 to -3,496 at ``WIN = 8`` (125) and -3,620 to -3,498 at ``WIN = 10`` (122), which bounds the wander of any run that stays within them.
``ORTH2`` and ``ORTH4`` stayed within 23 and 17 codes of 0, the 3rd harmonic at most 15.9 codes.

Run P-5: the RTL at WIN 6
-------------------------

``make lms-tone LMS_TONE_BINS=461 LMS_TONE_PHASES="<the 720 phases of the grid>" LMS_TONE_ARGS= LMS_TONE_JOBS=3`` ran the project's bench at bin 461, ``WIN = 6``, on the 720 phases of P-1's 720-phase grid, without the window arithmetic.
Each case gives the mean of ``ORTH3`` over updates 47 to 76: -3,498 (7.23% low, phase 5.16617) to -3,584 (4.95% low, phase 2.889), and 1 of the 720 cases failed the bench's band of 7% (``lms-tone: FAIL, bin 461 phase 5.166: ORTH3 -3498 over updates 47 to 76, -3771 +-7%``); the bench runs bins 149, 307, 383 and 389 alone, so no project test runs this case.
A phase of 5.16578, 0.0004 rad from the first, gave -3,550.
The bench's phase counts from the first simulated sample and the model's from the PLL's first step, so a phase of one is not a phase of the other.

A copy of the bench in the build folder then printed ``ORTH3``'s range, ``ORTH2`` and ``ORTH4`` over the same updates and took ``WIN`` from ``+win``; it skipped the restart from the adapted set, which comes after the figures. Its changes to ``tests/lms_tone_tb.sv``:

.. code-block:: text

   int probe_win = 6;                                  after the declaration of failures
   void'($value$plusargs("win=%d", probe_win));        after the phase plusarg
   wr(A_LMS_CFG, 32'h100 | probe_win);                 for the write of 32'h106
   deadline = cycle + (3_000 << (probe_win - 6)) * UPDATES;
   if (0) begin                                        for the restart's condition
   $display("probe: win ... ORTH3 mean %0.1f min %0d max %0d ORTH2 within %0d ORTH4 within %0d h3 ... h2 ... h4 ...")
                                                       before the final lms-tone line, over updates 47 to 76

It reproduced the make target's -3,498.2 at phase 5.16617. At ``WIN = 6`` on the same 720 phases:

.. code-block:: text

   bin 461: ORTH3 -7.22% (-3498.2, phase 5.16617) to -4.94% (-3584.5, phase 3.15032); wander up to 69; ORTH2 30, ORTH4 21;
            3rd harmonic at most 16.2, 2nd 1.27, 4th 1.44
   bin 379: ORTH3 +3.23% (-3892.3, phase 0.62832) to +4.40% (-3936.5, phase 1.78896); wander up to 34; ORTH2 24, ORTH4 20;
            3rd harmonic at most 22.1, 2nd 1.14, 4th 1.03

The range of bin 379 moved by under 1 code from 90 to 360 phases and by 3 codes at 720; that of bin 461 did not move at its low end from 90 phases.

Run P-6: the RTL at WIN 8 and WIN 10
------------------------------------

The same copy at ``WIN = 8`` on 90 phases (every 8th of the 720) and at ``WIN = 10`` on 45 (every 16th):

.. code-block:: text

   WIN 8,  bin 461: ORTH3 -7.18% (-3499.7, phase 5.16617) to -5.46% (-3564.8, phase 3.49066); wander up to 24; ORTH2 26, ORTH4 15;
                    3rd harmonic at most 16.0
   WIN 8,  bin 379: ORTH3 +3.24% (-3892.7, phase 0.62832) to +4.32% (-3933.5, phase 5.58505); wander up to 15; ORTH2 17, ORTH4 14;
                    3rd harmonic at most 21.6
   WIN 10, bin 461: ORTH3 -7.18% (-3500.0, phase 5.16617) to -5.49% (-3563.7, phase 3.49066); wander up to 7; ORTH2 24, ORTH4 14;
                    3rd harmonic at most 16.0
   WIN 10, bin 379: ORTH3 +3.33% (-3896.0, phase 5.86431) to +4.31% (-3933.0, phase 5.58505); wander up to 5; ORTH2 16, ORTH4 12;
                    3rd harmonic at most 21.6

The 2nd and 4th harmonics stayed under 1.5 codes in every RTL run.

Phase 5.16617 gave the low end of bin 461 at every window, as the model's extreme phases did in P-3.

The table
---------

Each figure of bins 461 and 379 is the farthest of P-1 to P-6 at any window, since the extremes do not depend on it, widened by 10 codes at each end:

* bin 461: -3,495.5 (P-2) and -3,619.4 (P-3) give 3.7% to 7.6% low;
* bin 379: -3,892.0 (P-1, ``WIN = 10``) and -3,936.8 (P-1, ``WIN = 8``) give 2.9% to 4.7% high;
* the wander of bin 461: the span of single updates (P-4, over P-1 to P-4) gives at most 146, 135 and 132 codes at ``WIN = 6``, 8 and 10, against the largest wanders seen, 100 (P-2), 82 (P-4) and 12 (P-1).

Model and RTL cannot be compared case by case, since they start the PLL at other points of the tone and a phase 0.0004 rad away gives another bias.
Their ranges agree: the RTL's fell within the model's to 0.1 code on bin 379 at ``WIN = 6``, and within the model's on bin 461 once P-3's phases are counted, though over P-1's 720 phases at ``WIN = 10`` the model reached 6.97% low where the RTL's 45 phases reached 7.18%.
The 10 codes cover that difference of 8 codes.
The other columns take the largest value of the runs, rounded up: the 3rd harmonic 22.1 codes at ``WIN = 6`` (P-5, bin 379) gives 23.
The other bins keep the full sweep's figures (run record "Release 1.11", section "Accuracy sweep"), now stated as holding at its phases; P-1's 360 phases moved bin 325 by 0.3% past its eight.

What was not done
-----------------

* The other bins were not swept densely at ``WIN = 8`` and ``WIN = 10``, nor any bin with a 2nd or a 4th harmonic; their figures rest on four start phases, and P-1 shows that a denser sweep may move such a range by a few tenths of a percent.
* The low end of bin 461 at ``WIN = 6`` moved by 3 codes at the last doubling of phases (P-2), so a denser sweep may find a little more; the margin of 10 codes stands for it and for the model against the RTL.
* No synthesized or routed netlist was run at these bins; ``make lms-example-netlist`` holds bins 149 and 389 on the 850 MHz product's final netlist.
* The bench's band of 7% is not met on bin 461 at one start phase in 720 (P-5); the bench does not run bin 461.
* The wander bounds assume that single updates stay within the span that the sweeps found; that span moved by 4 codes from 2,880 to 11,520 phases at ``WIN = 6``.
* The probe copy of the bench is not kept in the repository; its changes are those listed in P-5.
