Port-register insertion
=======================

Release 1.5 signed the low-power revision ``ale_top_lp`` off at 27.083 mW (run P-9 of the record "Power recovery", DEF 48386aa2), but the project's own port-clock check read 300.9 ps of clock insertion at ``u_ingest.in_trig`` at SS on sign-off's extraction, against the 300 ps target of the plan, so the revision was not the product.
This record gives the diagnosis on that layout, the one attempt that followed from it, and its figures from the placement estimate to sign-off.
Times are at SS in functional mode, from the clock port, on sign-off's extraction unless a line says otherwise; power is at TT on the workload window, in mW of logic unless a total is named.

Diagnosis on the release 1.5 layout
-----------------------------------

``make lp-clock-paths`` (``flow/clock_paths.tcl``) reads the layout with sign-off's SS parasitics and reports the clock path of the latest port register and of the tree's latest register, stage by stage, each gate's branch, and the levels between the tap and each west port register.
Its output for P-9 is kept in excerpts/clock_paths_p9.txt.

.. list-table:: Clock path of the latest port register, ``u_ingest.in_trig`` (P-9)
   :header-rows: 1

   * - part
     - cell
     - wire in (ps)
     - cell (ps)
     - arrival (ps)
   * - trunk, beside the port
     - BUFx24
     - 6.1
     - 29.8
     - 35.9
   * - trunk, at the tap
     - BUFx24
     - 14.1
     - 35.5
     - 85.5
   * - root
     - BUFx16f, 7 loads
     - 2.0
     - 30.3
     - 117.8
   * - level 3
     - BUFx16f, 7 loads
     - 10.1
     - 39.9
     - 167.7
   * - level 4
     - BUFx4, 1 load
     - 7.0
     - 37.2
     - 211.9
   * - level 5
     - BUFx6f, 1 load
     - 0.1
     - 19.1
     - 231.1
   * - level 6
     - BUFx16f, 4 loads
     - 0.2
     - 25.3
     - 256.6
   * - leaf
     - BUFx8, 10 loads
     - 5.1
     - 37.6
     - 299.3
   * - leaf wire to the clock pin
     -
     - 1.6
     -
     - 300.9

The tree's latest register was ``u_capture.mem_codes[24]`` at 312.2 ps, behind the capture gate (``u_capture.u_gate``): root at 117.8 ps, one BUFx6f with one load (14.2 ps of wire in, 159.4 ps), the gate (ICGx1, 33.6 ps, 193.2 ps), then four levels below it: BUFx12f with one load (214.2 ps), BUFx16f with 11 loads (248.2 ps), BUFx12f with 2 loads after 13.7 ps of wire (287.2 ps) and the leaf BUFx12f (310.1 ps), and 2.0 ps of leaf wire.

Branch latencies, from each gate's clock pin to its latest sink, for the deepest branches:

.. list-table:: Gates (P-9)
   :header-rows: 1

   * - gate
     - clock pin (ps)
     - latest sink (ps)
     - below the clock pin (ps)
     - levels
     - sinks
     - gate to its sinks' centre (um)
   * - ``u_capture.u_gate``
     - 159.6
     - 312.2
     - 152.6
     - 4
     - 89 (8 SRAMs)
     - 47.6
   * - ``u_regs.u_reg_gate``
     - 159.0
     - 301.4
     - 142.4
     - 3
     - 273
     - 53.1
   * - ``u_lms.u_write_back_gate``
     - 165.0
     - 297.2
     - 132.2
     - 4
     - 122
     - 46.9
   * - ``u_npll.g_step_gate[0]``
     - 176.9
     - 307.5
     - 130.6
     - 3
     - 107
     - 18.1

The branch that sets the tree's latency is the capture gate's.
Its clock pin is already at the tree's earliest point (the root and one buffer), so nothing above it can take up its depth, and the tree builder balances every free register to it (its report: "clock_trunk_1_out reaches a clock gate or divider 141.0 ps before its last register").
It is that deep because placement put the gate at (83.1, 83.7), beside its enable logic north of the capture bank, while its 89 sinks, the eight capture SRAMs' clock pins and 81 write registers, have their centre at (89.7, 42.4) and spread over x 18 to 113 um and y 6 to 86 um. The tree builder reached them with four levels and 535 um of wire (136.6 to 141.9 ps on its own estimate).
The register file's gate stood 53.1 um from its sinks in the same way (3 levels, 628 um), and seven of the 27 gates stood 34 to 58 um from theirs.

Below the tap the west port registers had 6 or 7 levels, of which 2 or 3 were buffers with one load (BUFx4 and BUFx6f): the tree builder's delay chains toward the gated branches' latency. They arrived at 289.4 to 300.9 ps.
The trunk was routed straight: 118.9 um from the port's buffer to the tap, 20.3 um from the tap to the root, so the time is not lost in the trunk.

Attempt A-1: gates at their sinks
---------------------------------

Cause: the gates that set the tree's latency stood far from their sinks, so their branches ran through extra levels and wire, and every free register, the port registers among them, was balanced to the deepest branch through delay chains.

Fix, in the revision's flow settings only (``flow/config_lp.mk``; every other layout leaves the options unset):

* each clock gate that stands further than 10 um from the centre of its sinks' clock pins is moved there and legalised before its tree is built (``CLOCK_GATES_AT_SINKS`` in ``flow/clock_tree.tcl``): 19 of 27 gates moved, by 10.6 to 57.4 um, the capture gate by 45.9 um and the register file's by 52.9 um;
* the port-register step aims at 280 ps on the placement estimate (``PORT_CLOCK_MAX``), the largest offset measured between the estimate and sign-off being 17.2 ps (the baseline of release 1.5), so 297 ps at sign-off;
* the port registers and the clock cells on their paths (171 cells) are held through the power recovery and the post-route repair (``PORT_CLOCK_HOLD``);
* the timing gate after the last repair also times the port registers on the flow's own extraction and stops above 300 ps or 30 ps (``PORT_GATE_MAX``, ``PORT_GATE_SKEW``), and stops when the route estimate is over 11.80 mW of logic (``route-power-gate``).

The fix moves cells and neither adds nor removes clock cells. It ran from the floorplan (its settings file is a dependency of that stage); placement came out identical to P-9's (the detailed placement database has the same hash), so the run differs from the tree stage on.

.. list-table:: A-1 against P-9
   :header-rows: 1

   * - figure
     - P-9 (release 1.5)
     - A-1
   * - port registers, placement estimate after the port-register step (ps)
     - 276.9 to 289.5 (aim 272)
     - 264.7 to 279.9 (aim 280), 1 step
   * - port registers, flow's extraction at the timing gate (ps)
     - not timed there
     - 279.7 to 293.5, skew 13.9
   * - port registers, sign-off's extraction, own port-clock check (ps)
     - 284.4 to 300.9, skew 16.5
     - 277.7 to 291.9, skew 14.2 (FF 174.1 to 185.2, skew 11.1)
   * - latest port register
     - ``u_ingest.in_trig`` (west)
     - ``u_corrector.g_lane[2].u_lane.y_out[0]`` (east)
   * - west port registers (ps); levels below the tap, of them with one load
     - 289.4 to 300.9; 6 or 7, 2 or 3
     - 279.5 to 287.0; 5, 1
   * - tree's latest register (ps)
     - 312.2, ``u_capture.mem_codes[24]``
     - 299.3, ``u_npll.u_a[10]``
   * - free tree latency below the tap, tree builder's estimate (ps)
     - 191.3 to 212.0
     - 177.5 to 204.0
   * - capture branch; register file branch, tree builder's estimate
     - 136.6 to 141.9 ps, 4 levels; 123.2 to 129.2 ps, 3 levels
     - 132.6 to 139.1 ps, 4 levels; 109.5 to 111.6 ps, 2 levels
   * - power at the tree stage, estimate
     - 12.163
     - 12.017
   * - recovery: worst setup before it, cells resized or swapped, worst after (ps)
     - 17.2, 10,979, 11.1
     - 16.0, 7,985, 11.5
   * - power on the route estimate; less 0.21 mW
     - 11.700; 11.49
     - 11.543; 11.33
   * - power at sign-off, logic and total
     - 11.483, 27.083
     - 11.329, 26.929 (clock network 1.884)
   * - setup, flow's timing gate, functional SS / FF, shift SS / FF (ps)
     - +21.8 at SS functional
     - +22.8 / +345.6, +822.1 / +965.3
   * - setup at sign-off, functional SS / FF, shift SS / FF (ps)
     - +36.8 at SS functional
     - +34.0 / +361.3, +831.3 / +968.6
   * - hold at sign-off, functional FF / shift FF (ps)
     - +11.6 / +6.3
     - +8.9 / +7.6
   * - largest clock-pin slew at sign-off (ps)
     - 28.1
     - 27.1
   * - hold buffers
     - 505
     - 548
   * - trunk routed length: port buffer to tap, tap to root (um)
     - 118.9, 20.3
     - 118.7, 27.7

Sign-off gave SIGNOFF PASS in a ``--release`` run on the A-1 layout (DEF f23f552d), and every own check passed (8 of 8); the release run of release 1.6 rebuilt that layout bit for bit from a fresh clone and gave the same figures (run record "Release 1.6"), the port-clock check at 291.9 ps with 14.2 ps of skew: 8.1 ps under the target and 5.1 ps under the 297 ps aim.
Power is 26.929 mW against the 27.2 mW goal, 0.271 mW in hand. The route estimate less 0.21 mW foretold 11.33 mW of logic and sign-off read 11.329 mW.
The placement estimate read the port registers 12.0 ps early against sign-off (279.9 against 291.9 ps), within the 17.2 ps allowed for; the flow's extraction read them 1.6 ps late (293.5 ps).
The recovery traded: its worst setup before it was 16.0 ps on the global route, above the slack that it keeps.

What the attempt leaves:

* The capture branch is still four levels: its sinks span the whole capture bank, and moving the gate took only 4 ps from it on the tree builder's estimate. The register file's branch lost a level, and the tree's latency is now set by branches of about the same depth (PLL step gate 0, the capture gate and the register file), so a later fix has no single branch to act on.
* One buffer with one load remains on every west port register's path (a BUFx4 after the level-3 buffer).
* Hold buffers rose from 505 to 548, and hold at FF in functional mode fell from +11.6 to +8.9 ps.
* Moving a gate lengthens the wire from its enable logic; the gates' enable pins carry setup and hold checks in the cells' Liberty, which sign-off's timing meets.

Not tried, since the first attempt met the target with the 3 ps in hand: gates cloned by placement cluster, stronger buffers on a gate's branch, and delay chains taken out before the port registers.

Bad inputs of the gate
----------------------

* ``make lp-gate-port-case``: two delay cells ahead of the clock pin of ``u_ingest.in_trig`` on the routed A-1 layout. The gate read the port registers at 279.7 to 447.8 ps, skew 168.1 ps, and stopped the flow ("gate: port registers ... FAIL").
* ``make lp-gate-power-case``: the baseline's routed layout (the 1.4 netlist with none of the levers) against the power gate's 11.80 mW.
* ``make lp-gate-case``, the delayed crossing of release 1.5, still stops the gate in functional mode at SS (setup -215.4 ps).
