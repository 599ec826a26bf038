Runs
====

One row for each run that decided something. runs/signoff.csv is written by the sign-off command's --record option and holds the figures that later runs are compared with. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 35 ps setup uncertainty unless a record says otherwise.
WNS and TNS are in ps, area is the standard-cell area in um2 (macros excluded; for synthesis, the estimate less the 8,730 um2 of macros).

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
     - record
   * - synthesis, COEF_W = 18
     - synthesis
     - +8 (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 3,312
     - synth_trial.rst
   * - synthesis, COEF_W = 20
     - synthesis
     - +9 (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 3,531
     - synth_trial.rst
   * - placement, trial
     - detailed placement
     - +1.5 (ideal clocks)
     - 0
     - not timed
     - n/a
     - n/a
     - 4,210
     - placement_trial.rst, ir_sizing.rst
   * - route, capture rows abutted
     - detailed route
     - +1.5 (global route)
     - 0
     - +10.1 (global route)
     - 37 edges, 1 track over the derated capacity
     - 4
     - 4,355
     - route_trial.rst
   * - route, no shift-mode hold repair
     - GDS
     - +59.5
     - 0
     - -103.4 (shift)
     - 39 edges, 1 track over the derated capacity
     - 0
     - 4,370
     - route_trial.rst
   * - route, shift-mode hold repaired
     - GDS
     - +36.7
     - 0
     - +2.3 (shift, FF)
     - 39 edges, 1 track over the derated capacity
     - 0
     - 4,369
     - route_trial.rst
   * - whole sign-off, first routed layout
     - sign-off
     - +36.7
     - 0
     - +2.3 (shift, FF)
     - n/a
     - 0
     - 4,259
     - signoff_first.rst
   * - layout fixes, run 1: chain ends, two trunk buffers, hold margin 20
     - GDS
     - +33.2
     - 0
     - +3.8 (shift, FF)
     - 21 edges, 1 track over the derated capacity
     - 0
     - 4,301
     - layout_fixes.rst
   * - layout fixes, run 2: 30 ps margin on every shift path
     - GDS
     - not timed
     - n/a
     - not timed
     - n/a
     - n/a
     - n/a
     - layout_fixes.rst
   * - layout fixes, run 3: crossing hold uncertainty, skew bound 20 (kept)
     - GDS
     - +34.9
     - 0
     - +13.7 (shift, FF)
     - 25 edges, 1 track over the derated capacity
     - 0
     - 4,309
     - layout_fixes.rst, ir_final.rst
   * - whole sign-off, after the layout fixes
     - sign-off
     - +34.9
     - 0
     - +13.7 (shift, FF)
     - n/a
     - 0
     - 4,309
     - signoff_second.rst
   * - whole sign-off, clean checkout (SIGNOFF PASS)
     - sign-off
     - +34.9
     - 0
     - +13.7 (shift, FF)
     - n/a
     - 0
     - 4,309
     - signoff_clean.rst
   * - closure, trial: SRAM clock pins moved onto a net three levels up
     - GDS
     - +70.3 (ECO stage's extraction)
     - 0
     - +9.7 (func, FF, after the ECO stage)
     - not read
     - 0
     - not read
     - hold_repair.rst
   * - closure, trial: own SRAM clock buffers fed from below the gate or tap
     - sign-off
     - +45.0
     - 0
     - +3.9 (shift, FF)
     - not read
     - 0
     - 4,228
     - hold_repair.rst, outline_closure.rst
   * - closure, trial: SRAM buffers below the root buffer, stronger trunk and tree buffers (first inset layout)
     - sign-off
     - +46.3
     - 0
     - +1.3 (shift, FF)
     - 75 edges, 1 track over the derated capacity
     - 0
     - 4,164
     - outline_closure.rst, hold_repair.rst
   * - closure, trial: M8 pattern shifted 0.5 um off the south edge
     - GDS
     - +19.6 (ECO stage's extraction)
     - 0
     - +6.5 (shift, FF, ECO stage)
     - not read
     - 0
     - not read
     - outline_closure.rst (port registers at 322 ps)
   * - closure, trials: tree slew aim 45 and 55 ps, skew bound 25 and 30 ps
     - GDS
     - +21.7 to +53.8 (ECO stage's extraction)
     - 0
     - not read
     - not read
     - 0
     - not read
     - outline_closure.rst (port registers at 318 to 324 ps)
   * - Closure on the frozen outline (SIGNOFF PASS)
     - sign-off
     - +47.2
     - 0
     - +3.5 (shift, FF)
     - 28 edges, 1 track over the derated capacity
     - 0
     - 4,171
     - outline_closure.rst, hold_repair.rst, ir_final.rst, views_final.rst
   * - Release 1.0, clean clone of ffa1d1e (SIGNOFF PASS with --release)
     - sign-off, views, CI
     - +47.2
     - 0
     - +3.5 (shift, FF)
     - 28 edges, 1 track over the derated capacity
     - 0
     - 4,171
     - release_1_0.rst
   * - 1.1 ECO, first layout: netlist change and one repair round
     - sign-off
     - -86.5
     - not read
     - +3.4 (shift, FF)
     - n/a (incremental)
     - 0
     - 4,200.9
     - eco_release_1_1.rst (99 pins over the slew limit)
   * - 1.1 ECO, lane buffers for the source and a second repair round, wires taken off whole cells
     - sign-off
     - +25.0
     - 0
     - +3.4 (shift, FF)
     - n/a (incremental)
     - 0
     - 4,202.2
     - eco_release_1_1.rst (1,421 nets rerouted)
   * - 1.1 ECO, nets compared pin by pin, new flops at most four a chain
     - sign-off
     - +27.6
     - 0
     - +3.3 (shift, FF)
     - n/a (incremental)
     - 0
     - 4,202.4
     - eco_release_1_1.rst
   * - 1.1 ECO, new flops where they add the least scan wire (SIGNOFF PASS)
     - sign-off
     - +23.5
     - 0
     - +3.4 (shift, FF)
     - n/a (incremental)
     - 0
     - 4,202.3
     - eco_release_1_1.rst, ir_solvers.rst
   * - Release 1.1, clean clone of f21f160 (SIGNOFF PASS with --release at both levels)
     - sign-off, views, CI
     - +23.5
     - 0
     - +3.4 (shift, FF)
     - n/a (incremental)
     - 0
     - 4,202.3
     - release_1_1.rst, eco_release_1_1.rst
   * - 950 MHz grade, run 950-1: the released flow with the frozen outline and the 1.0 pins
     - sign-off
     - +92.9
     - 0
     - +6.1 (shift, FF)
     - 45 edges, 1 track over the derated capacity
     - 0
     - 4,301.8
     - grade_950_closure.rst (port registers 307.5 ps)
   * - 950-2: port registers' clock buffers sized after the tree
     - sign-off extraction, own port-clock check
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - grade_950_closure.rst (port registers 300.3 ps)
   * - 950-3 to 950-5: wider trunk, larger leaf clusters, SLVT tree (dropped)
     - sign-off (950-5)
     - +88.7 (950-5)
     - 0
     - -5.1 (shift, FF, 950-5)
     - not read
     - 0
     - 4,296.1 (950-5)
     - grade_950_closure.rst (port registers 300.7 and 304.6 ps)
   * - 950-6: 12 ps of hold margin after routing
     - sign-off slack, own port-clock check
     - met
     - 0
     - met
     - not read
     - not read
     - not read
     - grade_950_closure.rst (port registers 318.3 ps, trunk round the bank)
   * - 950-7: trunk at the minimum spacing (SIGNOFF PASS, recorded)
     - sign-off, own scripts
     - +100.5
     - 0
     - +4.5 (shift, FF)
     - not read
     - 0
     - 4,304.7
     - grade_950_closure.rst (port registers 296.7 ps)
   * - Release 1.2, clean clone of 395bda0 (SIGNOFF PASS with --release at all three levels)
     - sign-off, views, CI
     - +23.5 (850 MHz), +100.5 (950 MHz)
     - 0
     - +3.4 and +4.5 (shift, FF)
     - 40 edges, 1 track over the derated capacity (950 MHz)
     - 0
     - 4,202.3 and 4,304.7
     - release_1_2.rst, grade_950_closure.rst
   * - Release 1.2 repeated on the replaced build machine, clean clone of 6a78b00 (SIGNOFF PASS with --release at all three levels)
     - sign-off, views, CI, path classes
     - +23.5 (850 MHz), +100.5 (950 MHz)
     - 0
     - +3.4 and +4.5 (shift, FF)
     - not read
     - 0
     - 4,202.3 and 4,304.7
     - release_1_2.rst (section "Repeated on the replaced build machine"; the same three DEF hashes)
   * - S-1: spare grid and channel sites (three sites a capture channel)
     - spare script
     - not timed
     - n/a
     - not timed
     - n/a
     - n/a
     - n/a
     - spare_insertion.rst (channel logic 20.89 um from a channel cluster; four sites taken)
   * - S-2 to S-5: spare pin access on the routed layout
     - tie-net routing in the scratch session
     - not timed
     - n/a
     - not timed
     - n/a
     - 68, 64, stopped, 0
     - n/a
     - spare_insertion.rst (M2 track, own-M2 and pin rules)
   * - S-6: first sign-off of the spare levels
     - sign-off
     - +23.5 (850 MHz)
     - 0
     - +3.4 (shift, FF)
     - not read
     - 0
     - 4,275.9
     - spare_insertion.rst (frozen clock tree counted the spare flops; reference netlist not built)
   * - S-7: both spare levels (SIGNOFF PASS, recorded)
     - sign-off, own scripts, own cases, equivalence
     - +23.5 (850 MHz), +100.5 (950 MHz)
     - 0
     - +3.4 and +4.6 (shift, FF)
     - not read
     - 0
     - 4,275.9 and 4,376.9
     - spare_insertion.rst
   * - Release 1.3, clean clone of 4f614aa (SIGNOFF PASS with --release at all five levels)
     - sign-off, own scripts and cases, equivalence, views, CI
     - +23.5 (850 MHz), +100.5 (950 MHz)
     - 0
     - +3.4 and +4.6 (shift, FF)
     - not read
     - 0
     - 4,275.9 and 4,376.9 (spare layouts)
     - release_1_3.rst (released layouts bit for bit; CI alone 12 min 21 s)
   * - M-4: both metal levels, first sign-off
     - sign-off
     - +23.1 (850 MHz), +100.5 (950 MHz)
     - 0
     - +3.3 and +4.6 (shift, FF)
     - not read
     - 0
     - 4,275.9 and 4,376.9
     - metal_change.rst (no record rows yet; 950 MHz equiv undecided against the 850 MHz synthesis)
   * - M-6: both metal levels (SIGNOFF PASS, recorded)
     - sign-off, own scripts, own cases, mask check, equivalence, paths of the change
     - +23.1 (850 MHz), +100.5 (950 MHz)
     - 0
     - +3.3 and +4.6 (shift, FF)
     - not read
     - 0
     - 4,275.9 and 4,376.9
     - metal_change.rst
   * - Release 1.4, clean clone of 2b4b122 (SIGNOFF PASS with --release at all seven levels)
     - sign-off, own scripts and cases, equivalence, views, paths of the change, CI
     - +23.1 (850 MHz), +100.5 (950 MHz)
     - 0
     - +3.3 and +4.6 (shift, FF)
     - not read
     - 0
     - 4,275.9 and 4,376.9 (metal layouts)
     - release_1_4.rst (released layouts bit for bit; metal layouts equal to M-6)
   * - 1.5 P-1, baseline: the 1.4 netlist in the revision's flow with the 850 MHz settings (28.767 mW, goal failed)
     - sign-off
     - +42.6
     - 0
     - +8.2 (shift, FF)
     - not read
     - 0
     - 4,296.5
     - power_recovery.rst
   * - 1.5 P-7, power patch with nested gates, synthesis priced for power, recovery (26.988 mW; port skew 77.8 ps failed)
     - sign-off
     - +38.0
     - 0
     - +8.3 (shift, FF)
     - not read
     - 0
     - not read
     - power_recovery.rst
   * - 1.5 P-9, the revision: gates beside their unit's gate, tree for the insertion target, recovery on the global route (27.083 mW, SIGNOFF PASS; port-register insertion 300.9 ps, own check failed)
     - sign-off, own scripts
     - +36.8
     - 0
     - +6.3 (shift, FF)
     - not read
     - 0
     - 4,354.7
     - power_recovery.rst
   * - Release 1.5, clean clone of 5fc407e (SIGNOFF PASS with --release at all eight levels; the revision again at c882e42)
     - sign-off, own scripts and cases, equivalence, views, CI
     - +23.1 (850 MHz product), +100.5 (950 MHz), +36.8 (revision)
     - 0
     - +3.3, +4.6 and +6.3 (shift, FF)
     - not read
     - 0
     - 4,275.9, 4,376.9 and 4,354.7
     - release_1_5.rst (released layouts bit for bit; the revision equal to P-9; its port-register insertion 300.9 ps, open)
   * - 1.6 A-1, the revision: clock gates at their sinks, port registers aimed at 280 ps and held, port and power gate (26.929 mW, SIGNOFF PASS with --release; port registers 291.9 ps, own checks 8 of 8)
     - sign-off, own scripts, views
     - +34.0
     - 0
     - +7.6 (shift, FF)
     - not read
     - 0
     - 4,358.8
     - port_insertion.rst
   * - Release 1.6, clean clone of d09affd (SIGNOFF PASS with --release at all eight levels; the revision handed off)
     - sign-off, own scripts and cases, gate cases, equivalence, views and the hand-off gate, CI
     - +23.1 (850 MHz 1.4), +100.5 (950 MHz), +34.0 (revision, product)
     - 0
     - +3.3, +4.6 and +7.6 (shift, FF)
     - not read
     - 0
     - 4,275.9, 4,376.9 and 4,358.8
     - release_1_6.rst (released layouts bit for bit; the revision equal to A-1; a first run of 6b94652 stopped at the power gate's estimate)
   * - 1.7 B-1, 950 MHz baseline: the 1.4 netlist through the revision's flow, no lever, power gate off (32.626 mW; sign-off fails only the power goal and the record)
     - sign-off
     - +111.9
     - 0
     - +6.9
     - not read
     - 0
     - 4,383.0
     - power_950.rst
   * - 1.7 A-1, 950 MHz revision with the 850 MHz revision's settings (recovery traded nothing; port registers 314.7 ps, gate stopped)
     - routed, timing gate
     - +95.4 (flow's extraction)
     - 0
     - +12.1 (FF, flow)
     - not read
     - not run
     - n/a
     - power_950.rst
   * - 1.7 A-2, recovery in functional mode, gate copies allowed (none made; port registers 314.3 ps, gate stopped)
     - routed, timing gate
     - +22.0 (flow's extraction)
     - 0
     - +12.4 (FF, flow)
     - not read
     - not run
     - n/a
     - power_950.rst
   * - 1.7 A-3, sink clusters of 30 within 60 um (trunk 130.0 um on the global route, stopped by the trunk check)
     - global route
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - power_950.rst
   * - 1.7 A-3, with the trunk's guide straight across the bank (30.158 mW, SIGNOFF PASS, recorded with --record; port registers 294.7 ps, own checks 8 of 8)
     - sign-off, own scripts
     - +35.7
     - 0
     - +6.7 (shift, FF)
     - not read
     - 0
     - 4,382.2
     - power_950.rst
   * - Release 1.7, clean clone of a9897b4 (SIGNOFF PASS with --release at all nine levels; the 950 MHz revision handed off)
     - sign-off, own scripts and cases, gate and trunk cases, equivalence, views and both hand-off gates, CI
     - +23.1 (850 MHz 1.4), +100.5 (950 MHz 1.4), +34.0 (850 MHz product), +35.7 (950 MHz product)
     - 0
     - +3.3, +4.6, +7.6 and +6.7 (shift, FF)
     - not read
     - 0
     - 4,275.9, 4,376.9, 4,358.8 and 4,382.2
     - release_1_7.rst (released layouts bit for bit; the 950 MHz revision equal to A-3)
   * - LMS window change in metal, runs L-1 to L-3 (plan, edit and routing of both products, proofs, SIGNOFF PASS of ``ale_top_lp_metal`` and ``ale_top_950_lp_metal`` with --record)
     - sign-off and own scripts
     - +34.0 (850 MHz), +35.7 (950 MHz)
     - 0
     - +7.6 and +6.7 (shift, FF)
     - not read
     - 0
     - 4,358.8 and 4,382.2
     - lms_window.rst
   * - Release 1.8, clean clone of 6c8e2ea (SIGNOFF PASS with --release at all eleven levels; the changed products handed off)
     - sign-off, own scripts and cases, gate and trunk cases, equivalence, the 1.8 window test and cases, paths through the change, views and both hand-off gates, CI
     - +34.0 (850 MHz product), +35.7 (950 MHz product); the earlier levels as in release 1.7
     - 0
     - +7.6 and +6.7 (shift, FF)
     - not read
     - 0
     - 4,358.8 and 4,382.2
     - release_1_8.rst (the ten earlier layouts bit for bit; the products as in the record "LMS window change in metal")
   * - LMS fundamental canceller, layouts T-1 to T-17 of the release 1.10 levels (``ale_top_lp10`` SIGNOFF FAIL on power, 27.778 mW against 27.2 mW; ``ale_top_950_lp10`` SIGNOFF PASS, 30.877 mW; both recorded with --record, own checks 8 of 8)
     - sign-off, own scripts
     - +43.3 (850 MHz), +46.9 (950 MHz)
     - 0
     - +8.0 and +10.2 (shift, FF)
     - not read
     - 0
     - 4,654.9 and 4,624.3
     - lms_canceller.rst
   * - Release 1.10, clean clone of f5e70ef (SIGNOFF PASS with --release at twelve levels, SIGNOFF FAIL at ``ale_top_lp10`` on its power goal alone; the 950 MHz product handed off from ``ale_top_950_lp10``)
     - sign-off, own scripts and cases, gate and trunk cases, equivalence, the 1.8 and 1.10 window tests, the programming example and its cases, views and both hand-off gates
     - +46.9 (950 MHz product), +43.3 (``ale_top_lp10``); the earlier levels as in release 1.8
     - 0
     - +10.2 and +8.0 (shift, FF)
     - not read
     - 0
     - 4,624.3 and 4,654.9
     - release_1_10.rst (all thirteen layouts bit for bit)
   * - Core reset against the command register, runs C-1 to C-5 (``make reset-cmd`` 35 of 35 runs on the RTL of the tree and of the products; ``make reset-cmd-case`` failing all three sweeps and 4 random starts with the reset of ``cap_arm`` removed)
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - reset_cmd.rst
   * - LMS accuracy over the start phase, runs P-1 to P-6 (the model at up to 11,520 start phases on bins 461 and 379, the RTL at 45 to 720; the table's ranges of ``a3`` on these bins by start phase)
     - model and RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lms_phase.rst
