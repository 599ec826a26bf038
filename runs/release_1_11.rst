Release 1.11
============

Commit 44f5c9d was cloned afresh, with build/ an empty folder and the locked limits beside the clone, and run as a release:

#. ``make signoff SIGNOFF_ARGS=--release``: the four chains of release 1.11 (the 1.0 layout, the 950 MHz layout of release 1.2, and each grade's revision followed by its product), each level built from synthesis and signed off with the own scripts, then the pin and macro table against the rebuilt 1.0 layout; 74 minutes, the sources included.
#. ``make lp10-equivalence lp10_950-equivalence``: each product's synthesis against the 1.10 RTL and its final netlist against that synthesis,
#. ``make lms-example lms-example-netlist lms-example-case lms-tone lms-tone-case``, then ``make lpm-850-final`` and ``make lms-example-netlist-case`` on the final netlist of the release 1.8 product,
#. ``make lp10-own-cases lp10_950-own-cases`` and ``make lp10-gate-case lp10-gate-port-case lp10-trunk-case``,
#. ``make views``, then ``make view-cases g950-view-cases same-slot-case handoff-cases path-classes`` and ``make lp10-layout-image``.

CI (``.ci/run`` with an empty HOME) ran on a second fresh clone of the same commit beside the release run.

Sign-off
--------

The sign-off of ``ale_top_lp`` in the chain was killed by the kernel for memory (the machine had no swap, and three sign-offs and CI ran together), so ``make signoff`` ended with an error and its own ir-peak check found no power table.
Swap was added, and ``make lp-signoff SIGNOFF_ARGS=--release`` then ran alone on the same clone and layout: SIGNOFF PASS and its own checks 8 of 8.
Every other level passed in the chain. All six layouts came out bit for bit: 1.0 (DEF sha256 68482a1c), the 950 MHz grade (5cde75e2), the revisions (f23f552d, 91a17f7e) and the products (``ale_top_lp10`` 0941e846, the layout W-3 of the record "The 850 MHz product under its power goal", and ``ale_top_950_lp10`` 258e3bcc, the layout T-17 of release 1.10).
The lines below are kept in full in excerpts/release_1_11.txt, and the equivalence verdicts under tools/logs/.

.. code-block:: text

   SIGNOFF PASS ale_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_950: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults   (run again alone)
   SIGNOFF PASS ale_top_lp10: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_950_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_950_lp10: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own-checks: 7 passed, 0 failed          (ale_top, ale_top_950)
   own-checks: 8 passed, 0 failed          (ale_top_lp run again, ale_top_lp10, ale_top_950_lp, ale_top_950_lp10)
   pin_places: 219 signal pins and 10 macros of build/pnr/ale_top/final.def equal flow/places_1_0.tsv
   equivalence: 4 proofs passed (each product's synthesis against the 1.10 RTL, its final netlist against that synthesis)
   lms-example: 8 of 8 on the 1.10 RTL, 8 of 8 on the final netlist of ale_top_lp10
   lms-example-case, lms-example-netlist-case: 0 of 8 passed on the 1.8 RTL and on the final netlist of ale_top_lp_metal, as they must
   lms-tone: PASS, 16 of 16 cases; lms-tone-case: the 1.8 RTL failed, as it must
   own-cases: 8 of 8 cases failed on their bad input; spare-check-cases: 6 of 6   (both products)
   lp10-gate-case, lp10-gate-port-case, lp10-trunk-case: each stopped the flow, as it must
   views-850: PASS, the views of ale_top_lp10; views-950: PASS, the views of ale_top_950_lp10
   same-slot: PASS, the products' abstracts, both revisions' and the 1.0 layout's are identical
   views-cases: 4 of 4 bad views failed; model-check-case and ir-report-case (2 of 2) failed as they must   (both products)
   same-slot-case: the moved pin failed, as it must
   handoff-cases: own_failed and pending_row_850 stopped the 850 MHz views, pending_row_950 the 950 MHz views alone, as they must
   path-classes: func SS all +35.4 ps (ale_top_lp10), +46.9 ps (ale_top_950_lp10); crossings +158.9 and +155.7 ps

The products' figures are those of the README and of the note "Physical design", section "Release 1.10, the products laid out again": ``ale_top_lp10`` at 26.964 mW against its goal of 27.2 mW, setup +35.4 ps, port registers 274.4 ps; ``ale_top_950_lp10`` as in release 1.10.

CI
--

.. code-block:: text

   ci: all groups done in 1229 s
   ci: 48 passed, 0 failed

``lp10-bench-full`` set the length (1,031 s beside the release run's sign-offs).

Accuracy sweep
--------------

``python3 -m model.lms_sweep --jobs 4 --out runs/lms_accuracy.csv`` ran the programming example in the Python model on all 155 allowed bins: 1,240 cases at ``WIN = 6`` (eight start phases), 620 each at ``WIN = 8`` and ``WIN = 10`` and with a 2nd or a 4th harmonic in place of the 3rd (four phases), every case to 76 updates, in about 65 minutes on four cores. Its summary:

.. code-block:: text

   win6: ORTH3 -6.2% (bin 461) to +4.1% (bin 379); wander up to 50 codes (bin 461); ORTH2 within 56, ORTH4 within 60;
         3rd harmonic at most 21.5 codes (bin 379); 2nd at most 2.27, 4th at most 2.18
   win8: ORTH3 -6.1% (bin 461) to +4.0% (bin 379); wander up to 29 codes (bin 551); ORTH2 within 26, ORTH4 within 33;
         3rd harmonic at most 21.0 codes (bin 379)
   win10: ORTH3 -6.1% (bin 461) to +4.0% (bin 379); wander up to 24 codes (bin 551); ORTH2 within 24, ORTH4 within 33;
         3rd harmonic at most 20.8 codes (bin 379)
   h2, WIN 6: 2nd harmonic at most 13.4 codes (bin 497), 4th at most 15.2 (bin 527)
   h4, WIN 6: 4th harmonic at most 16.1 codes (bin 527), 2nd at most 13.8 (bin 497)

The bench on the RTL (``tests/lms_tone_tb.sv``) gave ``ORTH3`` -3,556 and -3,545 with 11.0 and 11.9 codes of 3rd harmonic on bin 461 at start phases 2.021 and 5.075.

Power gate
----------

Both runs below were made in the working tree at the release commit, beside the release run. ``make lp10-gate-power-case``, the power gate's case of the revisions run at the 850 MHz product's grade, failed: the 1.4 baseline, simulated under the release 1.10 bench's window (from 11,165 ns), read 11.243 mW at the route estimate, under the gate's 11.80 mW. That window was chosen on the 1.10 RTL, whose first update waits for the eight windows that step the canceller alone; the 1.4 netlist runs through the bench on another schedule, so the window does not hold the workload's peak there, and the baseline is no bad input at this grade. The case stays as it is and is listed as a miss.
``make lp10-gate-settings-case``, added after the release commit (4d82e13), lays the level out with the release 1.10 settings (no cell held out of the recovery, density 0.40) from the level's floorplan: the gate read 12.395 mW, T-16's figure, and stopped the flow, as it must.

What was not done
-----------------

* The changes on routed layouts (``ale_top_eco1``, the spare, metal and 1.8 levels) were not built or signed off in this release; the release 1.10 commit f5e70ef builds them. Only ``ale_top_lp_metal`` was built, for the netlist case.
* The clock paths of the products were not written again (``make lp-clock-paths``).
