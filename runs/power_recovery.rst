Power recovery
==============

Release 1.5 lays the 850 MHz grade out again from the 1.4 function in the released slot, as level ``ale_top_lp``, with the goal of at most 27.2 mW on the workload window (at most 11.60 mW of logic beside the 15.60 mW of SRAM estimates, 1.31 mW under 1.4).
The runs below took it from the breakdown of the 1.4 product to a layout that sign-off puts at 27.083 mW (run P-9, SIGNOFF PASS), 1.43 mW under 1.4. The project's own port-clock check still reads 0.9 ps over the 300 ps insertion target at the port registers, so the revision stays open and is not the product.
Power figures are at TT on the workload window, in mW of logic unless a total is named; sign-off's come from its per-instance power and activity, split by ``flow/power_breakdown.py``.

Breakdown of the 1.4 product
----------------------------

Read from sign-off's per-instance power of ``ale_top_metal`` in the release 1.4 run (28.511 mW, 12.911 mW of logic).
The clock network is every buffer and gate from the clock ports to the register and SRAM pins; a cell without a unit in its name is shared among the units whose registers, SRAMs or ports its output reaches.

.. list-table:: By class (mW)
   :header-rows: 1

   * - class
     - internal
     - switching
     - leakage
     - total
   * - ten SRAMs (estimate)
     -
     -
     -
     - 15.600
   * - clock network (tree buffers and gates)
     - 0.794
     - 1.171
     - 0.007
     - 1.972
   * - registers
     - 3.793
     - 0.599
     - 0.003
     - 4.395
   * - combinational logic
     - 2.146
     - 4.335
     - 0.019
     - 6.500
   * - hold buffers
     - 0.021
     - 0.023
     - 0.000
     - 0.044
   * - spares
     - 0.000
     - 0.000
     - 0.001
     - 0.000

.. list-table:: By unit (mW)
   :header-rows: 1

   * - unit
     - registers
     - combinational
     - hold buffers
     - total
   * - ingest and capture
     - 0.566
     - 0.835
     - 0.041
     - 1.442
   * - PLL
     - 0.931
     - 1.442
     - 0.000
     - 2.374
   * - LMS
     - 0.506
     - 0.295
     - 0.001
     - 0.802
   * - corrector
     - 2.181
     - 3.913
     - 0.001
     - 6.095
   * - coefficient store and APB
     - 0.211
     - 0.014
     - 0.000
     - 0.225
   * - clock network
     -
     -
     -
     - 1.972

Registers are split by how often their output toggles in a cycle of the window: over 0.5 changes in most cycles, under 0.02 holds.

.. list-table:: Registers (mW)
   :header-rows: 1

   * - registers
     - clock
     - count
     - internal
     - switching
     - total
   * - change in most cycles
     - free tree
     - 494
     - 0.772
     - 0.186
     - 0.958
   * - change in most cycles
     - behind a gate
     - 39
     - 0.067
     - 0.020
     - 0.087
   * - change in some cycles
     - free tree
     - 800
     - 1.135
     - 0.252
     - 1.388
   * - change in some cycles
     - behind a gate
     - 735
     - 0.899
     - 0.140
     - 1.040
   * - hold
     - free tree
     - 456
     - 0.460
     - 0.000
     - 0.460
   * - hold
     - behind a gate
     - 1,138
     - 0.460
     - 0.001
     - 0.462

A holding register costs about 1.0 uW on the free tree, nearly all in its clock pin, and a register behind the gates of the PLL, the LMS or the capture costs as much while that gate is open, which it is for most of the window.
The holders on the free tree are the corrector's active set (``coef0`` to ``coef4``, 100 bits, 101 uW), the coefficient store's valid flags (128 bits, 132 uW) and addresses, the capture's read registers (``rd_data``, ``rd_word``, 75 bits, 77 uW), the corrector's valid pipeline and the capture's trigger delay (20 bits, 21 uW, no enable), and the register file's status.
Behind the LMS gate the set ``a``, the write-back set ``wb_set``, ``delta`` and their counts hold in over 99.8% of the cycles (306 uW).
The PLL steps every second cycle, so its 532 step registers (738 uW) hold in every other cycle behind a gate that is always open while the PLL runs.
The breakdown is written by ``make lp-breakdown`` (files in ``build/lp/breakdown``).

Budget
------

Drawn from the breakdown before layout. Leakage (0.03 mW) and hold buffers (0.04 mW) together give under 0.1 mW, so threshold voltage follows timing and is not counted.

.. list-table:: Budget of each lever against 1.4 (mW)
   :header-rows: 1

   * - lever
     - from the breakdown
     - budget
   * - register clocking: gates on the held registers above that the RTL writes with an enable (610 bits, 617 uW)
     - about 95% of their clock-pin power
     - 0.59
   * - register clocking: gates on the PLL step registers (532 bits) and the LMS accumulators (108 bits, 134 uW)
     - half the clock-pin power of the step registers, 0.5 uW a bit
     - 0.30
   * - clock network: the leaves behind the new gates stop with their registers (0.54 uW a sink in 1.4)
     - 610 sinks stopped, 532 at half rate, four fifths of the tree's share
     - 0.39
   * - clock network: tree buffers sized to the insertion target and slew limit
     - the gated trees' leaves are SLVT BUFx12f and cost 3.5 uW of internal power each, the free tree's LVT BUFx8 3.3 uW
     - 0.00
   * - combinational sizing: downsizing on paths with slack, and synthesis priced for power where the clock allows
     - about 5% of 6.50 mW
     - 0.33
   * - total
     -
     - 1.61

The budget reaches the goal's 1.31 mW against 1.4. The baseline below came out 0.26 mW above 1.4, so against the baseline the levers had to give 1.57 mW.

Estimates and the baseline
--------------------------

``make lp-base-power`` and ``make lp-rev-power`` estimate each stage's database: the stage's netlist is run through the 1.4 workload in the simulator, its nets are dumped over the peak window (``flow/power_window.sv``), and a session at TT with the platform's typical wire values (placement, tree, global route) or its extraction rules (route) reads the dump and adds the fixed 15.6 mW of SRAMs (``flow/power_estimate.tcl``).
No SS or FF session is used, and the SRAM views carry no power.

Run P-1 is the baseline: the 1.4 netlist in the revision's flow with the 850 MHz settings (``flow/config_lp_base.mk``: the slot, the spares, 12 ps of hold kept after routing and the timing gate), taken to sign-off.

.. list-table:: Baseline P-1, estimate against sign-off (mW of logic)
   :header-rows: 1

   * - stage
     - estimate
     - sign-off less estimate
   * - placement (no tree)
     - 11.649
     - +1.518
   * - tree
     - 13.324
     - -0.157
   * - global route
     - 13.519
     - -0.352
   * - route
     - 13.373
     - -0.206
   * - sign-off
     - 13.167 (28.767 in all)
     -

From the tree on the estimate reads 0.16 to 0.35 mW high, so each lever is judged against the baseline at its own stage, and the route estimate less 0.21 mW foretells sign-off.

Runs
----

.. list-table:: Stage estimates (mW of logic)
   :header-rows: 1

   * - run
     - change
     - placement
     - tree
     - global route
     - route
     - sign-off
   * - P-1
     - baseline
     - 11.649
     - 13.324
     - 13.519
     - 13.373
     - 13.167
   * - P-2
     - power recovery after global routing, 1.4 netlist
     - 11.649
     - 13.324
     - 13.527
     - 13.381
     - not run
   * - P-3
     - the tree's clusters driven by LVT BUFx4 to BUFx8
     - 11.649
     - 13.611
     - not run
     - not run
     - not run
   * - P-4
     - power patch, 12 gates on 610 held bits, with the recovery
     - 11.002
     - 12.475
     - 12.261
     - 12.148
     - not run
   * - P-5
     - P-4 with synthesis priced for power
     - 10.693
     - 12.213
     - 12.352
     - 12.226
     - not run
   * - P-6
     - patch with the PLL step and LMS accumulator gates (18 gates, 1,250 bits), with the recovery
     - 10.729
     - 12.247
     - 12.398
     - 12.282
     - not run
   * - P-7
     - P-6 with synthesis priced for power
     - 10.299
     - 11.876
     - 11.732
     - 11.598
     - 11.388 (26.988), port skew failed
   * - P-8
     - P-7 with the PLL and LMS gates beside their unit's gate, the skew bound eased to 45 ps, BUFx24 trunk and root, and the scan chains' ends on ungated flops
     - 10.399
     - 12.163
     - 12.326
     - 12.194
     - not run
   * - P-9
     - P-8 with the recovery on the global route's parasitics, the spare flops held through it, and 22 ps of setup restored after routing
     - 10.399
     - 12.163
     - 11.852
     - 11.700
     - 11.483 (27.083)

Run P-2 held the cells on the handshake crossings and gave the rest of the design's slack to the router's power recovery on the global route.
It resized nothing and rebuilt 1,611 cones for 0.3% of area, so the recovery went into the later runs only as a step of its own after global routing on the placement estimate, where it trades (P-4: 8,475 cells resized, 1,744 down and 4,666 to a higher threshold).
It did not trade in P-5 and P-6, with the worst path at +19.4 and +10.1 ps on that estimate, and it did in P-7 (9,616 cells).
Where it traded it took 0.34 to 0.41 mW at global route against the baseline's step from tree to global route.

Run P-3 drove the tree's clusters with LVT BUFx4 to BUFx8. The tree builder still drove the gated trees with SLVT BUFx12f, and took 32 more leaves on the free tree, for +0.29 mW at the tree stage. It was not kept, and the tree's buffers stay as the tree builder sizes them for the insertion and slew targets.

Run P-7 was the first to reach the goal at sign-off, 26.988 mW, but failed one item of the clocks check: the port skew at SS in functional mode read 77.8 ps against 58.8 ps, and the port registers' mean arrival was 315.6 ps, over the 300 ps insertion target.
The last flop of scan chain 1 (``u_npll.sum_q[16]``, a port register of ``scan_out[1]``) hangs on the PLL's gate, whose tree also fed the five step gates. The tree builder balanced that tree to the gates, so the flops that it drives directly came 78 ps ahead of the other port registers.
Building the inner gates' trees first balanced the PLL's tree but made it the latest branch of the block (port registers 316.6 to 327.5 ps on the placement estimate), and was taken back.

Run P-8 put each inner gate beside its unit's gate on ``clk``, with the two enables ANDed, so that no register sits behind two gates, and had the scan stitch start and end every chain on a flop behind no gate.
The port registers then read 293.6 to 305.5 ps on the placement estimate, which the baseline had shown to read 17 ps later on extraction (301.2 against 318.4 ps).
The tree builder was delaying the west port registers through chains of single BUFx6f under its 20 ps bound on all skew, so the bound was eased to 45 ps (277.3 to 293.0 ps), and the trunk's second buffer and the tree's root became BUFx24 (276.9 to 289.5 ps, 298.1 ps on the flow's own extraction).
The recovery traded nothing in P-8 (worst path +21.6 ps on the placement estimate, where it keeps 17.9 ps in hand), and the route estimate of 12.194 mW foretold 11.99 mW at sign-off.

Run P-9 runs the recovery on the global route's parasitics, where it keeps about 12.5 ps: it resized 10,979 cells (2,415 down, 6,353 to a higher threshold) and left +11.1 ps there.
A first form of the run gave all 55 spare flops an RVT master, which the spare check failed, so the recovery now holds them; that form read 27.116 mW at sign-off and 299.2 ps at the port registers.
Routing read the worst path at +18.1 ps before the post-route repair, which restored 22 ps, and the timing gate passed with +21.8 ps in functional mode at SS. A setup repair to 14 ps in the recovery's own session swapped 8,361 cells to a lower threshold and undid it, so none is run there.
Rebuilt from scratch the flow gave the same DEF bit for bit (sha256 48386aa2).
The route estimate less 0.21 mW foretold 11.49 mW, and sign-off read 11.483 mW. The revision has 505 hold buffers against 307 in 1.4, drawing 0.045 mW.

The port registers read 284.4 to 300.9 ps at SS on sign-off's extraction, 0.9 ps over the target, with the latest at ``u_ingest.in_trig`` on the west side. The flow's own extraction read 301.7 ps, the placement estimate 289.5 ps.
Doubling the trunk's wire width gained 2.2 ps on the placement estimate in a trial whose later stages did not repeat (setup +113 ps and a spare cluster more), and was not taken further.

Gain of each lever
------------------

.. list-table:: Measured at the stage where each acts (mW of logic)
   :header-rows: 1

   * - lever
     - stage
     - runs
     - gain
     - budget
   * - gates on held registers (12 gates, 610 bits): registers and the leaves behind them
     - tree
     - P-1 to P-4
     - 0.849 (registers 0.532, clock network 0.346)
     - 0.98
   * - gates on the PLL step registers and the LMS accumulators (6 gates, 640 bits)
     - tree
     - P-4 to P-6
     - 0.228 (registers 0.314, clock network -0.052)
     - 0.30
   * - synthesis priced for power
     - placement, tree
     - P-6 to P-7
     - 0.430 and 0.371
     - 0.33 with the recovery
   * - power recovery after global routing
     - global route
     - P-4 and P-7 against P-1
     - 0.41 and 0.34
     -
   * - LVT cluster buffers of the tree
     - tree
     - P-1 to P-3
     - -0.287, not kept
     - 0.00

Against the 1.4 product
-----------------------

Against the 1.4 product
-----------------------

Both from sign-off in the release 1.4 run (``ale_top_metal``) and in run P-9 (``ale_top_lp``); the port registers' insertion, IR at 1.25 times and SLVT share from the project's own checks.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4 (``ale_top_metal``)
     - 1.5 (``ale_top_lp``)
   * - power on the workload window (logic)
     - 28.511 mW (12.911)
     - 27.083 mW (11.483), goal 27.2
   * - setup at SS, functional and shift
     - +23.1 ps, +833.1 ps
     - +36.8 ps, +819.2 ps
   * - hold at SS and FF, functional; FF, shift
     - +16.8 ps and +5.2 ps; +3.3 ps
     - +21.9 ps and +11.6 ps; +6.3 ps
   * - port budgets: mean clock arrival at the port registers, port skew
     - 272.1 ps, 13.2 ps
     - 274.0 ps, 12.2 ps
   * - port-register insertion and skew, SS (FF)
     - up to 299.3 ps, 11.9 ps (188.5 ps)
     - 284.4 to 300.9 ps, 16.5 ps (189.7 ps, 14.3 ps), 0.9 ps over the target
   * - skew over all registers (sign-off)
     - 26.7 ps
     - 28.5 ps
   * - largest clock-pin slew (sign-off)
     - 35.7 ps
     - 28.1 ps
   * - SLVT share
     - 6.5%
     - 6.4%
   * - standard-cell area, cells synthesized and placed
     - 4,275.9 um2, 26,754 and 30,312
     - 4,354.7 um2, 28,847 and 32,632
   * - hold buffers
     - 307
     - 505
   * - IR at 1.25 times the power, own check (VDD, VSS)
     - 0.47%, 0.41%
     - 0.45%, 0.43%
   * - worst crossing into ``hs_rdata`` (one-period bound)
     - +23.1 ps
     - +213.2 ps
   * - worst corrector path
     - +46.7 ps
     - +36.8 ps
   * - worst PLL path
     - +51.5 ps
     - +40.2 ps
   * - west input, east output
     - +370.0 ps, +205.4 ps
     - +266.3 ps, +178.5 ps
   * - endpoints under +110 ps at SS (baseline P-1 in brackets)
     - not read
     - 428: corrector 216 (181), LMS 57 (63), PLL 155 (108)

.. list-table:: Breakdown of the revision by class, against 1.4 (mW)
   :header-rows: 1

   * - class
     - 1.4
     - 1.5
     - change
   * - clock network
     - 1.972
     - 2.046
     - +0.074
   * - registers
     - 4.395
     - 3.605
     - -0.790
   * - combinational logic
     - 6.500
     - 5.787
     - -0.713
   * - hold buffers
     - 0.044
     - 0.045
     - +0.001
   * - leakage, in the above
     - 0.029
     - 0.034
     - +0.005

.. list-table:: By unit, against 1.4 (mW)
   :header-rows: 1

   * - unit
     - 1.4
     - 1.5
   * - ingest and capture
     - 1.442
     - 1.369
   * - PLL
     - 2.374
     - 1.968
   * - LMS
     - 0.802
     - 0.414
   * - corrector
     - 6.095
     - 5.595
   * - coefficient store and APB
     - 0.225
     - 0.090
   * - clock network
     - 1.972
     - 2.046

The holders on the free tree fell from 456 registers and 0.460 mW to 153 and 0.151 mW, and those behind gates from 0.462 to 0.136 mW although they rose from 1,138 to 1,440.
The clock network is 0.07 mW above 1.4 although the leaves behind the new gates stop: the tree now carries 27 gates, each with a tree of its own, and BUFx24 trunk and root for the insertion target, and the tree sizing line of the budget gave nothing.
The registers gave 0.79 mW against a budget of 0.89 mW, and the combinational logic 0.71 mW against 0.33 mW, where synthesis priced for power and the recovery both acted.

What was not checked or not met
-------------------------------

* The port registers' insertion misses the plan's 300 ps by 0.9 ps, so the revision is not handed off and stands in signoff/pending.
* The direct proof of the power patch against the 1.4 RTL with the gates taken as enables ended undecided after 30 minutes; the patch is proved through the 1.4 synthesis instead (tools/README.rst). On the wrong patch the proof against the 1.4 synthesis ended undecided too, and the direct proof proved the difference.
* The router's recovery is not steady: on the placement estimate it traded in three of six runs. The flow now runs it on the global route's parasitics, where it traded in P-9, and the post-route repair and the timing gate hold the floor whatever it does.
* The stage estimate is calibrated on one baseline only. It read 0.21 mW high at route in P-1 and P-7 and 0.22 mW in P-9.
* The spare clusters are placed after detailed placement, not after global placement as the plan asked, because the script cannot place on an unlegalized placement.
* Glitch power is left out, as in every release, and the SRAM power is the specification's estimate.
