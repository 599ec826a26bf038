Release 1.8
===========

Commit 6c8e2ea was cloned afresh beside the locked limits, with build/ an empty folder, and run as a release:

#. ``make signoff SIGNOFF_ARGS=--release``: four chains side by side, the 850 MHz chain (the 1.0 layout flow to GDS, the 1.1 ECO, the 1.3 spares and the 1.4 change in metal), the 950 MHz chain (the grade's layout, its spares and its change in metal), and the chains of the two revisions, each followed by its 1.8 change in metal (plan, edit, routing, splice and finish, then sign-off with the own scripts, the spare check on the used spares and the mask check against the revision), then the pin and macro table against the rebuilt 1.0 layout, 88 minutes. The cell models, the patched copies, both 1.8 syntheses and the design files were built before the chains started.
#. every own script's bad inputs from every layout, the spare check's on the spare, metal, revision and changed layouts, the mask check's on both metal and both changed layouts, and the timing gate's four on each revision, beside
#. the equivalence of the 1.0, ECO, grade, spare, metal, both revision and both changed netlists, the power patch's proofs and bad inputs, and the unchanged products against the 1.8 syntheses, beside
#. the LMS window test and its bad inputs, the plan's bad input and the paths through the changed nets before and after (``make lpm-lms-window lpm-lms-window-case lpm-plan-case lpm-paths``),
#. ``make views``, then ``make view-cases g950-view-cases same-slot-case handoff-cases path-classes lp-clock-paths lp950-clock-paths``: the views of each product through its own level's hand-off gate, their checks and bad inputs, the hand-off gates' bad inputs, the path classes and both revisions' clock paths, 112 minutes for the whole run,
#. ``.ci/run`` in another fresh clone with no HOME, alone on the machine (section "CI" below).

A first start of this run, 15 minutes in, lost two processes to the kernel's out-of-memory stop (the routing check of ``ale_top``'s sign-off and the whole sign-off of ``ale_top_lp``) with four chains running on 47 GB and no swap. It was stopped, a 32 GB swap file was added outside the project, and the run was started again from a fresh clone; the run below is that second start, in which no process was stopped.

Sign-off passed at all eleven levels, with the record check of every level within its bars.
The ten layouts built before release 1.8 came out bit for bit: 1.0 (DEF sha256 68482a1c), the 1.1 ECO (9e97b02c), the 950 MHz grade (5cde75e2), the spare layouts (ef51d0ed, cdc0b26d), the metal layouts (1705b283, ad276387) and the revisions (f23f552d, 91a17f7e).
The changed layouts came out as in the runs of the record "LMS window change in metal" (``ale_top_lp_metal`` 5e0f331b, ``ale_top_950_lp_metal`` 594eb9bc), with the figures of their revisions.
Every own script passed on every layout. Nothing stands in signoff/pending, and the views of both products were written from the changed levels after their hand-off gates passed.
The lines below are kept in full in excerpts/release_1_8.txt, and the equivalence verdicts under tools/logs/.

.. code-block:: text

   SIGNOFF PASS ale_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_950: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_950_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_950_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_lp_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_950_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ale_top_950_lp_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own-checks: 9 passed, 0 failed                                (ale_top_lp_metal and ale_top_950_lp_metal)
   masks: PASS, 8 of 43 GDS layers differ, masks to remake: V1 M2 V2 M3 V3 M4 V4 M5; special nets identical        (850 MHz)
   masks: PASS, 10 of 43 GDS layers differ, masks to remake: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6; special nets identical (950 MHz)
   own-cases: 8 of 8 cases failed on their bad input          (all eleven layouts)
   spare-check-cases: 6 of 6 cases failed on their bad input  (spare, metal, revision and changed layouts)
   mask-check-cases: 2 of 2 cases failed on their bad input   (both metal and both changed layouts)
   lms-window: PASS, 8 cases, 45 updates in 176505 core cycles
   lpm-lms-window-case: 3 of 3 bad inputs failed in their own cases
   lpm-plan-case: the plan's check failed against the 1.4 synthesis, as it must
   equivalence: PASS, build/lpm/850/layout/final.v equals build/lpm/synth_850/ale_top.v (verdict line under tools/logs/)
   equivalence: PASS, build/lpm/950/layout/final.v equals build/lpm/synth_950/ale_top.v (verdict line under tools/logs/)
   lpm-equivalence-case: the unchanged 850 MHz product is 'undecided' against the 1.8 synthesis, as it must be
   lpm-equivalence-case: the unchanged 950 MHz product is 'undecided' against the 1.8 synthesis, as it must be
   handoff: PASS, ale_top_lp_metal layout 5e0f331b may be handed off
   handoff: PASS, ale_top_950_lp_metal layout 594eb9bc may be handed off
   same-slot: PASS, the abstracts of both products, of both revisions and of ale_top_950_metal, and the released 1.1, 1.3 and 1.4 abstracts are identical
   handoff-cases: pending_row_950 stopped the 950 MHz views before any view, as it must
   handoff-cases: pending_row_950 left the 850 MHz views of ale_top_lp_metal written, as it must

The revisions' gate cases gave the figures of releases 1.6 and 1.7, and ``make handoff-cases`` also stopped the 850 MHz views on a failed own check and on a pending row of ``ale_top_lp_metal``.
Every netlist was proved equal to its reference, and the wrong power patch failed both of its proofs. The unchanged products against the 1.8 syntheses ended undecided in both grades, so they did not pass, but no difference was proved; the target's message says so from commit 4558a79.

Paths through the change
------------------------

``make lpm-paths`` times the worst path through every changed net and cut pin on each revision and on its changed layout, with each level's own sign-off parasitics, one corner a session.
In the run its functional-mode sessions at SS stopped at their second point, where a point on the ``LMS_CFG`` enable lies in two path groups, and the report still passed on the rows written.
Commit a47974d keeps the worst path group and makes the report fail on a session that did not finish (it fails on the run's own tables); the report was then run again on the release run's build (ps):

.. list-table::
   :header-rows: 1

   * - path
     - 850 MHz before
     - 850 MHz after
     - 950 MHz before
     - 950 MHz after
   * - into ``state[0]`` and ``state[1]``, setup at SS, functional mode
     - +244.3
     - +131.1
     - +143.5
     - +54.8
   * - through the ``LMS_CFG`` enable, setup at SS, functional mode
     - +409.5
     - +341.4
     - +148.8
     - +90.4
   * - through ``~state[2]``, setup at SS, functional mode
     - +310.1
     - +220.5
     - +283.4
     - +212.1
   * - into ``state[0]`` and ``state[1]``, hold at FF, functional mode
     - +67.3
     - +72.3
     - +64.2
     - +69.7
   * - into ``state[0]`` and ``state[1]``, hold at FF, shift mode (from the APB command registers after)
     - +67.3
     - +58.3
     - +64.2
     - +35.2
   * - through ``~state[2]``, hold at FF
     - +23.3
     - +31.3
     - +26.3
     - +31.1

The worst new path at 950 MHz runs from the PLL's ``locked`` through the old next-state logic and the two new gates into ``state[1]`` (+54.8 ps, against +52.5 ps on the edit's placement estimate), above the design's worst path of +35.7 ps.

``make path-classes`` gave the revisions' worst paths for both changed levels, but at 950 MHz the worst crossing moved from +157.6 to +159.8 ps and the endpoints below +124 ps grew from 580 to 584 (two in the LMS, two ``LMS_CFG`` flops behind the tapped enable).
The views of both products passed the edge, model (SS, TT and FF, both modes) and IR report checks; the models' clock insertion equals that of the revisions (``core_clk`` 197.89 / 278.92 ps at 850 MHz and 184.78 / 280.40 ps at 950 MHz, early and late at SS), and the model check's worst differences were 0.53 ps of setup and 0.74 ps of clock-to-output at 850 MHz and 0.18 and 0.66 ps at 950 MHz, at SS, with no hold difference.

CI
--

``.ci/run`` in a fresh clone of 6c8e2ea, with no HOME and alone on the machine after the release run (but for the one-minute path report run again beside it), passed 52 of 52 steps in 8 minutes 14 seconds (43 steps in 9 minutes 43 seconds in release 1.7).
The new group ``product``, the bench with coverage and mutants of the 1.8 copy, set the length at 480 s; the benches with mutants of the 1.0, 1.1 and 950 MHz copies took 336 to 359 s beside it, the 950 MHz product's bench 103 s. The make run took 490 s from the shared sources, now with both 1.8 syntheses and built three at a time, to the last group.
An earlier CI run of 3e2dea3, beside two sign-off runs, passed 52 of 52 steps in 18 minutes 29 seconds::

  ci: 52 passed, 0 failed
