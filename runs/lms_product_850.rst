The 850 MHz product under its power goal
=========================================

Release 1.10 mended the LMS in the RTL, and its 850 MHz layout ``ale_top_lp10`` (T-16, DEF c4f3a078, record "LMS fundamental canceller and the release 1.10 layouts") missed the 850 MHz power goal: 27.778 mW on the workload window against 27.2 mW, so the 850 MHz product stayed ``ale_top_lp_metal`` of release 1.8, which keeps the LMS fault.
These are the runs that took the same netlist, constraints and limits under the goal in release 1.11.
Power is sign-off's on the workload window at TT, or the flow's route estimate of logic (the SRAMs' 15.6 mW aside), which read 0.21 to 0.22 mW over sign-off in T-16 and W-3.

Breakdown against the 1.8 product
---------------------------------

T-16 was rebuilt bit for bit (DEF c4f3a078) and put through sign-off's power check alone (27.778 mW), and so was the 1.8 revision ``ale_top_lp`` (DEF f23f552d, 26.929 mW, the power of the 1.8 product, whose change in metal moves nothing that switches). ``flow/power_breakdown.py`` split both (mW of logic):

.. list-table::
   :header-rows: 1

   * - class
     - 1.8 (``ale_top_lp``)
     - T-16
     - difference
   * - clock network
     - 1.884
     - 2.077
     - +0.193
   * - registers
     - 3.582
     - 3.612
     - +0.030
   * - combinational logic
     - 5.773
     - 6.471
     - +0.698
   * - hold buffers
     - 0.089
     - 0.017
     - -0.072
   * - logic in all
     - 11.329
     - 12.178
     - +0.849

The LMS took 0.216 mW more (0.629 against 0.413 mW: the canceller's registers, its accumulator and the residual ahead of the mixers), the PLL 0.129 mW more (its ``u`` output), and the corrector 0.301 mW more with the same RTL.
By cell the difference lay in size, not in logic: the 1.8 layout held 3,228 ``INVxp33``, 739 ``NAND2xp33``, 697 ``NOR2xp33`` and 462 ``AOI21xp33`` among others, and T-16 none of the smallest sizes.
The flow's log gave the cause: the power recovery of T-16 had resized nothing. Its first step sized 7,294 cells at once, which took the worst of the corrector's product paths from +15.6 to -10.1 ps on the global route; the repair that followed did not bring it back over zero (-6.1 ps), and the whole recovery was taken back with no cell resized, where the 1.8 layout's had resized 7,985 cells.
The clock network's 0.19 mW is the lead of the port registers and the tree's seventh level (record "LMS fundamental canceller and the release 1.10 layouts").

Recovery trials on T-16
-----------------------

The recovery was run again on T-16's global route (``5_1_grt_repaired.odb``), in sessions of its own, and each result was estimated at the global route with T-16's route dump. ``flow/power_recovery.tcl`` gained ``RECOVERY_HOLD_SLACK``, which holds every cell whose output lies on a path with less setup slack than that:

.. list-table::
   :header-rows: 1

   * - trial
     - cells held
     - cells resized
     - worst setup after (global route)
     - global-route estimate
   * - as in T-16
     - none
     - 0, taken back
     - +15.6 ps
     - 12.515 mW
   * - held under 30 ps
     - 143
     - 8,845
     - +11.9 ps
     - 12.222 mW
   * - held under 45 ps
     - 506
     - 8,946
     - +11.6 ps
     - 12.165 mW

The 45 ps hold is the slack that the recovery keeps (about 17 ps on the global route) and the 25 ps that its first step had taken from the tightest paths.

Layout runs
-----------

Each run copies T-16's folder and runs the flow again from the stage that its setting changes, at 8 threads.

.. list-table::
   :header-rows: 1

   * - run
     - change on T-16
     - placement wire (HPWL)
     - cells resized by the recovery
     - timing gate, setup and port registers (flow's extraction)
     - route estimate
   * - W-1
     - cells under 45 ps held out of the recovery, from the global route
     - 259,642 um
     - 8,946
     - +24.5 ps; 271.7 to 283.9 ps
     - 12.016 mW (sequential 3.681, combinational 6.208, clock 2.127)
   * - W-2
     - W-1 with the tree builder's own cluster size (64 sinks) in place of 40, from the tree
     - 259,642 um
     - 8,372
     - +23.2 ps; 278.1 to 292.8 ps
     - 12.010 mW (clock 2.090)
   * - W-3
     - W-1 with the cells placed at a density of 0.55 in place of 0.40, from global placement
     - 242,826 um
     - 5,915 (640 held)
     - +22.8 ps; 260.8 to 274.7 ps
     - 11.572 mW (sequential 3.608, combinational 6.054, clock 1.910)
   * - W-4
     - W-1 at a density of 0.65
     - 228,610 um
     - 7,120 (2,762 held)
     - +22.2 ps; 254.1 to 273.2 ps
     - 11.546 mW

W-1 alone foretold about 27.40 mW at sign-off. W-2 saved 0.04 mW of clock power and took the latest port register 9 ps later, and was not kept.
The standard cells take about 31% of the rows (4,521 um2 of the 14,722 um2 that the SRAMs and taps leave), and the slot's density of 0.40, set for release 1.0, spread them over about four fifths of them. A denser placement shortens the nets, and the switching power follows the wire: at 0.55 the placement's wire fell 6.5% and the route estimate 0.44 mW, the clock network's share included (the tree's wire is shorter too, and the latest port register came 9 ps earlier).
W-4 gained 0.03 mW more at 0.65 and held four times the cells out of the recovery, with 11 hold buffers added after routing against none; W-3 was kept, with more room for the spare clusters and the router.
Both densities routed with no violation, and the spare clusters still reached every open logic cell within 18.07 um (W-4) and 17.90 um (W-3).

W-3's settings went into ``flow/config_lp10.mk`` (``RECOVERY_HOLD_SLACK = 45``, ``PLACE_DENSITY = 0.55``), and ``make lp10-rev-final`` in the level's own folder gave the same layout bit for bit (DEF 0941e846).

Sign-off
--------

Sign-off of W-3 with ``--record`` passed, and with ``--release`` on the same layout (figures at SS on sign-off's extraction):

.. list-table::
   :header-rows: 1

   * - figure
     - T-16 (release 1.10)
     - W-3 (release 1.11)
   * - verdict
     - SIGNOFF FAIL on the power goal alone
     - SIGNOFF PASS, own checks 8 of 8
   * - power on the workload window at TT; logic
     - 27.778 mW; 12.178 mW
     - 26.964 mW; 11.364 mW (goal 27.2 mW)
   * - clock network, registers, combinational logic, hold buffers
     - 2.077, 3.612, 6.471, 0.017 mW
     - 1.865, 3.575, 5.867, 0.057 mW
   * - wire length; cell area
     - 281,897 um; 4,654.9 um2
     - 260,939 um; 4,521.3 um2
   * - setup in functional mode; hold at FF, functional and shift
     - +43.3 ps; +12.4 and +8.0 ps
     - +35.4 ps; +11.7 and +8.0 ps
   * - port registers (own check); mean arrival at the ports, port skew
     - 281.9 ps, skew 12.0 ps; 280.0 ps, 27.8 ps
     - 274.4 ps, skew 14.9 ps; 268.2 ps, 26.1 ps
   * - worst crossing; west and east port slack
     - +126.8 ps; +344.5 and +213.6 ps
     - +158.9 ps; +337.1 and +197.5 ps
   * - SLVT share; static drop at 1.25 times (own check)
     - 4.2%; 0.46% and 0.44%
     - 6.9%; 0.42% and 0.39%
   * - hold buffers; spares
     - 308; 644 in 57 clusters
     - 353; 716 in 63 clusters (53 full, 10 channel), farthest open cell 17.90 um from a full one

Against the 1.8 product the new layout's logic is 0.035 mW higher (11.364 against 11.329 mW): the clock network 0.019 mW lower, the registers 0.007 mW lower, the combinational logic 0.094 mW higher and the hold buffers 0.032 mW lower.

Function on the layout
----------------------

``make lms-example-netlist`` ran the programming example at bins 149 and 389, four start phases each, on W-3's final netlist: 8 of 8 passed, with ``ORTH3`` at -3,724 to -3,736 on 149 and -3,887 to -3,901 on 389 (first-order -3,771), ``ORTH2`` and ``ORTH4`` within 13 codes of 0 at the last update, and the 3rd harmonic from 320 codes to 4 to 19.
On the final netlist of the 1.8 product (``ale_top_lp_metal``, rebuilt by ``make lpm-850-final``) all 8 cases failed (``make lms-example-netlist-case``): ``ORTH2`` and ``ORTH4`` swung by hundreds, up to -838, and ``ORTH3`` settled at -2,497 to -3,148 on bin 389. On the 1.8 RTL all 8 failed as well (``make lms-example-case``), and on the 1.10 RTL all 8 passed (``make lms-example``).

What was not done
-----------------

* No change to the RTL was needed, and none was tried. The clock network keeps the port registers' 25 ps lead and the seventh level of the tree.
* The densities between 0.55 and 0.65 and other hold thresholds were not tried; the runs above are all that were made.
