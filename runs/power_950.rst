950 MHz power recovery
======================

The 950 MHz product of release 1.4, ``ale_top_950_metal``, read 32.55 mW on the workload window at TT, of which 17.438 mW are the specification's SRAM estimates and 15.11 mW logic.
Release 1.7 lays the grade out again from the 1.4 function with the power patch and the method of the 850 MHz revision, as level ``ale_top_950_lp``, against a goal of 31.0 mW (13.56 mW of logic).
This record gives the breakdown and budget, the baseline B-1, the three runs of the revision and what was not kept.
Power is at TT on the workload window at 1052.63 ps, in mW of logic unless a total is named; times are at SS in functional mode from the clock port.

Breakdown and budget
--------------------

``make lp950-breakdown`` (``flow/power_breakdown.py`` on sign-off's per-instance power) splits the 1.4 product by class and unit:

.. list-table:: ``ale_top_950_metal``, release 1.4 layout (mW)
   :header-rows: 1

   * - class
     - internal
     - switching
     - total
   * - clock network
     - 1.109
     - 1.333
     - 2.449
   * - registers
     - 4.231
     - 0.717
     - 4.950
   * - combinational
     - 2.652
     - 4.959
     - 7.655
   * - hold buffers
     - 0.030
     - 0.024
     - 0.055

By unit the corrector holds 7.06 mW, the PLL 2.82, ingest and capture 1.61, the LMS loop 0.92 and the coefficient store and APB 0.25.
Registers that hold their value in most cycles draw 1.05 mW (465 on the free tree, 1,148 behind the 1.4 gates), and those that change in some cycles 2.62 mW.

The levers are those of the 850 MHz revision. Each budget is its 850 MHz gain, read at the stage where it acts, scaled by the clock (times 1.118):

.. list-table:: Budget against the baseline
   :header-rows: 1

   * - lever
     - 850 MHz gain
     - budget at 950 MHz
   * - gates on held registers (power patch)
     - 0.85
     - 0.95
   * - PLL step and LMS accumulator gates (power patch)
     - 0.23
     - 0.26
   * - synthesis priced for power
     - 0.37
     - 0.41
   * - recovery after global routing
     - 0.34 to 0.41
     - 0.38 to 0.46
   * - total
     - 1.79 to 1.86
     - 2.00 to 2.08

The budget adds up to the 2.0 mW that the method should take from the baseline, which puts the revision near 30.5 mW.

Baseline B-1
------------

B-1 is the 1.4 netlist, synthesized at 1052.63 ps with no power pricing, through the revision's flow with the grade's settings (``flow/config_lp_base.mk``, the 950 MHz constraints) and no lever, to a routed layout, and signed off with the revision's limits (``make lp950-base-final lp950-base-signoff``).
The stage estimates (``make lp950-base-power``) simulate each stage's own netlist on the grade's window at 1052.63 ps and add the 17.438 mW of SRAMs.

.. list-table:: B-1 stage estimates against sign-off
   :header-rows: 1

   * - stage
     - placement
     - tree
     - global route
     - route
     - sign-off
   * - logic
     - 13.168
     - 15.094
     - 15.531
     - 15.420
     - 15.188
   * - total
     - 30.606
     - 32.532
     - 32.969
     - 32.858
     - 32.626

Sign-off reads 0.232 mW under the route estimate (0.21 mW at 850 MHz), so the power gate of the revision stops above 13.56 + 0.232 - 0.01 = 13.78 mW on the route estimate.
B-1's routed layout reads 15.420 mW there and stops the gate (``make lp950-gate-power-case``).
B-1 signed off with every check but the goal (32.626 mW) and the record; setup +111.9 ps, hold +6.9 ps.
Its port registers read 290.6 ps on the placement estimate and 300.3 ps on sign-off's extraction (own port-clock check), an offset of 9.7 ps, less than the 17.2 ps measured at 850 MHz, so the step's aim stays 280 ps.

Runs of the revision
--------------------

Every run is the 1.4 RTL with ``eco/rtl_1_5.patch``, synthesized at 1052.63 ps priced for power by the ports' activity at the grade's clock (29,013 cells), through ``flow/config_lp.mk`` with the 1.6 rules: gates moved to their sinks' centre (19 moved), the port-register step aimed at 280 ps, the port registers and their clock cells held through the recovery and the repairs, the timing gate on both modes at both corners with the +20 ps floor, the port registers on the flow's extraction and the route estimate.
The trunk check of finding 52 ran in every run.

A-1, the 850 MHz revision's settings.
The recovery read -60.2 ps before it ran and resized nothing: at 1052.63 ps the scan enable reaches the registers' scan inputs through a tree that only the post-route repair sizes, and the worst path ran from ``scan_en`` to ``u_apb.apb_prdata[13]`` SE.
The port registers read 284.1 to 300.4 ps on the placement estimate (the step stopped after one step) and 295.2 to 314.7 ps on the flow's extraction, and the gate stopped the flow.
``make lp950-clock-paths`` on the routed layout with the flow's extraction showed the cause: the tree builder gave the free tree a root with two loads, one level more than at 850 MHz, so the capture gate's clock pin came at 159.9 ps (132.6 ps at 850 MHz) and its four levels across the bank ended at 316.9 ps; every free register, the port registers among them, was balanced to that.

A-2, the recovery fixed and gate copies allowed.
The recovery now times the functional mode with scan enable and test mode held low and holds the 343 buffers of their trees (``RECOVERY_FUNCTIONAL`` in ``flow/config_lp_950.mk``); it read +85.0 ps before it ran and resized 6,096 cells, a fix at the recovery and not an attempt.
The tree builder was allowed to copy clock gates, to cut the capture branch; it made no copy, and the port registers read 293.8 to 314.3 ps on the flow's extraction. This was the second attempt at the insertion.

A-3, sink clusters.
Trials of the tree stage alone on A-2's placement (one minute each) showed the cause of the extra level: the tree builder's own clusters. Clusters of up to 30 sinks within 60 um took the free tree from 200.6-219.6 ps to 181.8-204.9 ps and the capture branch from 127.9-133.2 ps to 118.0-122.5 ps, with the largest slew at a register 33.1 ps (38.7 ps before); a 60 um bound alone gave 292.8 ps at the port registers, 30 sinks alone 285.9 ps, both 284.6 ps, and 80 um with 40 sinks 282.9 ps at 39.7 ps of slew.
The run took 30 sinks within 60 um (``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``).
Its first pass stopped at the trunk check: the global router ran the trunk 5.7 um off its line over the capture bank between x = 24.5 and 82 um, 130.0 um against the 128.7 um limit.
Held to 120 um and routed first (``set_net_routing -max_length``) it still came out 130.0 um, since the wide trunk needs more of a gcell than the two M6 straps beside it leave where the channels between the SRAMs are full.
The trunk's guide is now laid straight across the bank in the free M6 track between the straps (``flow/trunk_guide.tcl``, ``TRUNK_GUIDE``), a fix at the trunk's route and not an attempt; the check then read 117.5 um.
The run passed the gate and was signed off (DEF 91a17f7e): SIGNOFF PASS but for the record check, which asked for the level's first ``--record`` run; that run followed on the same layout.

.. list-table:: Runs against the product and the baseline
   :header-rows: 1

   * - figure
     - ``ale_top_950_metal``
     - B-1
     - A-1
     - A-2
     - A-3
   * - logic, placement / tree / global route / route estimate
     - n/a
     - 13.168 / 15.094 / 15.531 / 15.420
     - 11.628 / 13.439 / 13.754 / 13.659
     - not estimated
     - 11.628 / 13.321 / 13.072 / 12.949
   * - power at sign-off, total (logic)
     - 32.548 (15.110)
     - 32.626 (15.188)
     - not signed off
     - not signed off
     - 30.158 (12.720)
   * - recovery: worst setup before, cells resized
     - n/a
     - not run
     - -60.2 ps, 0
     - +85.0 ps, 6,096
     - +6.2 ps, 6,148
   * - gate, func SS / FF setup, hold (flow's extraction)
     - n/a
     - +102.6 / +267.6, +38.5 / +12.7 ps
     - +95.4 / +286.4, +31.4 / +12.1 ps
     - +22.0 / +271.4, +31.1 / +12.4 ps
     - +21.9 / +261.9, +30.3 / +12.3 ps
   * - gate, shift SS / FF setup, hold
     - n/a
     - +706.2 / +847.0, +38.5 / +12.7 ps
     - not reached
     - not reached
     - +702.6 / +849.6, +30.3 / +12.3 ps
   * - worst gate-enable path, SS (flow's extraction)
     - n/a
     - +250.4 ps, ``u_lms.u_gate``
     - +250.8 ps, ``u_lms.u_orth_gate``
     - +249.6 ps, ``u_lms.u_orth_gate``
     - +193.5 ps, ``u_npll.g_step_gate[3]``
   * - port registers, placement estimate after the step
     - n/a
     - 275.0 to 290.6 ps (aim 272)
     - 284.1 to 300.4 ps
     - 284.1 to 300.4 ps
     - 270.7 to 284.6 ps
   * - port registers, global route
     - n/a
     - n/a
     - 323.6 to 346.9 ps
     - 323.6 to 346.9 ps
     - 307.6 to 331.4 ps
   * - port registers, flow's extraction
     - n/a
     - n/a
     - 295.2 to 314.7 ps, stopped
     - 293.8 to 314.3 ps, stopped
     - 277.5 to 296.2 ps
   * - port registers, sign-off's extraction: insertion, skew (FF)
     - 296.7, 18.2 ps (189.5 ps)
     - 300.3, 7.5 ps (190.4 ps)
     - n/a
     - n/a
     - 294.7, 18.2 ps (186.9 ps)
   * - trunk, global route (guides)
     - n/a
     - 135.7 um
     - 124.3 um
     - 124.3 um
     - 130.0 um, stopped; 117.5 um with the guide
   * - setup SS func, hold (sign-off)
     - +100.5 ps, +4.6 ps FF shift
     - +111.9 ps, +6.9 ps
     - n/a
     - n/a
     - +35.7 ps, +6.7 ps
   * - SLVT share, cells placed, hold buffers
     - 12.4%, 31,157, 481
     - n/a, n/a, 464
     - n/a
     - n/a
     - 10.7%, 32,822, 462
   * - core_clk registers at SS on sign-off's extraction: skew over all, largest clock-pin slew
     - 25.5 ps, 30.9 ps
     - 20.1 ps, 36.9 ps
     - n/a
     - n/a
     - 36.2 ps, 30.6 ps
   * - trunk, routed: port buffer to tap, tap to root
     - 134.9 um, 31.8 um
     - 134.9 um, 23.3 um
     - n/a
     - n/a
     - 115.7 um, 25.9 um
   * - worst path at SS: crossing, corrector, PLL, west inputs, east outputs
     - +179.1, +100.5, +109.9, +216.6, +176.0 ps
     - +190.5, +111.8, +113.9, +224.3, +157.3 ps
     - n/a
     - n/a
     - +157.6, +35.7, +35.9, +217.7, +118.8 ps
   * - static drop at 1.25 times (own check)
     - 0.51% VDD, 0.53% VSS
     - n/a
     - n/a
     - n/a
     - 0.46% VDD, 0.49% VSS

The port registers on the global route are timed on the global router's own route, before the trunk's guide is laid, and read 13 to 35 ps later than on the flow's extraction.
The clock figures come from ``make lp950-clock-paths`` (``flow/clock_paths.tcl``) on each layout with its sign-off SPEF at SS; A-3's are kept in excerpts/clock_paths_950_a3.txt.
The recovery spends the slack down to the gate's floor, so the corrector and the PLL fall from about +100 ps to +36 ps at SS, and 580 endpoints stand below +124 ps (94 in the 1.4 product).

Levers
------

.. list-table:: Gains on the route estimate against B-1
   :header-rows: 1

   * - lever
     - measured at
     - gain
     - 850 MHz gain scaled
   * - power patch and synthesis priced for power, together
     - tree (B-1 against A-1)
     - 1.655
     - 1.62
   * - recovery after global routing
     - tree to global route (A-1 rose 0.315, A-3 fell 0.249)
     - 0.564
     - 0.38 to 0.46
   * - sink clusters
     - tree (A-1 against A-3)
     - 0.118
     - none at 850 MHz
   * - all, route estimate
     - B-1 against A-3
     - 2.471
     - 2.00 to 2.08

The power patch and the power pricing were run together and are read together; no lever gave less than half of its scaled gain.

Sign-off's breakdown of A-3 against the 1.4 product: clock network 2.017 mW (2.449), registers 4.003 (4.950), combinational 6.581 (7.655), hold buffers 0.118 (0.055).
By unit the corrector fell from 7.06 to 6.35 mW, the PLL from 2.82 to 2.22, the LMS loop from 0.92 to 0.46, the coefficient store and APB from 0.25 to 0.10, ingest and capture from 1.61 to 1.57, and the clock network from 2.45 to 2.02.
The only lever under its budget in a run was the recovery of A-1, which gave nothing; it was diagnosed (above) and fixed before the next run.
Sign-off read 0.229 mW under A-3's route estimate (12.949 mW), against 0.232 mW for B-1.

Not kept
--------

- A first sign-off of A-3 ran while the revision's flow settings were being edited: the sign-off's make rebuilt the layout in part (global route and detailed route again, without the recovery and the post-route repair), and that layout failed hold in shift mode by 66 ps from ``u_apb.hs_req`` into the request synchronizer. It was discarded; the layout was rebuilt from an empty folder and signed off again (the figures above), and the release run repeated it bit for bit.

- Copies of clock gates by the tree builder (A-2): none was made.
- The trunk held to 120 um and routed first: the global router still ran it 130.0 um.
- 80 um clusters of 40 sinks: 1.7 ps earlier at the port registers than the chosen clusters, at 39.7 ps of slew at a register.

Open
----

- The port registers keep 5.3 ps under the 300 ps target at SS on sign-off's extraction; setup keeps +35.7 ps at SS.
- The port registers on the global route are timed before the trunk's guide is laid.
- Power keeps 0.84 mW in hand under the 31.0 mW goal; it rests on the specification's SRAM estimates.
