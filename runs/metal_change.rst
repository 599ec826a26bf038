Metal-only change
=================

Release 1.4 gates both lock events by ``CTRL.PLL_EN`` and sets ``ID`` to 0x414C4503 on the routed spare layout of each grade, with spare gates and signal wiring alone (note "Physical design", section "Release 1.4, a change in metal alone").
The runs below took the change from the first script to both metal levels signed off and recorded. The layouts of run M-6 are those of the release run, bit for bit (run record "Release 1.4").

Run M-1: finding the rewrites
-----------------------------

The first version of ``flow/metal_eco.py`` tried every cut pin and source pair by simulating the whole cone, and took 25 minutes at 850 MHz (478 rewrites of the ID bit alone) and 17 minutes at 950 MHz.
Two fixes brought both grades under 30 s with the same lists, compared line by line:

* Each cut pin is simulated twice, with 0 and with 1. The pin's value matters only where the two next states differ, so every candidate is then one comparison on that care set.
* The exhaustive input patterns are built by doubling in place of a loop over 2^21 blocks, which had taken 78 of the 92 s of a single cone.

Rewrites found, over every combination of the cones' 18 to 21 inputs::

  850 MHz: irq_status[1] 2, irq_status[4] 14, apb_prdata[0] 478 (5 by a wire)
  950 MHz: irq_status[1] 1, irq_status[4] 14, apb_prdata[0] 3

Run M-2: the choice by slack
----------------------------

The first choice at 850 MHz cut ``A1`` of the ``irq_status[4]`` event gate, the core reset, and fed it from a NOR2 of ``~pll_en`` and the reset's complement.
Its worst estimated path tied within 0.3 ps with the cut of ``A2`` (the PLL's ``locked``), because both were set by the same ``~pll_en`` net, but the reset net has 29 sinks, all of which would be routed again.
The tie-break now prefers, within 1 ps, the rewrite whose changed nets have fewer sinks to route, so ``A2`` is cut and the reset net is not touched.
The 850 MHz ID bit then takes the wire with the fewest sinks among the five that tie at the best slack: ``eco1_id_bit_zero/B`` from the APB reset's inverter (one sink).

The choice reads slack with wires estimated from placement. Routed and extracted, the taps cost more than the estimate said (run M-6): the worst path from the 850 MHz ``locked`` flop into the LMS lost 110 ps, not the 26 ps estimated, and kept 308 ps. Every path through a changed net keeps at least 219.7 ps at SS at 850 MHz and 225.3 ps at 950 MHz, so the choice stands, but the estimate is no bound on the cost of a tap.

Run M-3: routing
----------------

The changed and new nets were routed in the scratch session with every other net held as special wiring::

  metal: 33659 nets held as special wiring (643258 shapes), 10 changed nets to route
  metal: 10 changed nets routed, 0 without wire, 0 routing violations, 0 wiring faults, 0 antenna faults
  metal: 34592 nets held as special wiring (643160 shapes), 11 changed nets to route
  metal: 11 changed nets routed, 0 without wire, 0 routing violations, 0 wiring faults, 0 antenna faults

At 950 MHz the ID bit's old term ``_05149_`` is left with its driver alone and keeps no wiring. The spare check with the list of used spares passed on both layouts.

Run M-4: first sign-off
-----------------------

The first sign-off of both levels took 45 minutes each, side by side:

* ``ale_top_metal`` passed every check but record, which had no row yet.
* ``ale_top_950_metal`` also failed equiv: 201 of 3,662 registers (in the corrector's products) were undecided after 30 minutes. The level then took the synthesis of the 1.4 RTL at 850 MHz constraints as its reference, whose structure differs from the grade's own netlist.

Each grade's metal level now takes the 1.4 synthesis at its own grade's constraints. Against it the equivalence checker proved the 950 MHz metal netlist in 31 s, and sign-off's equiv passed in 240 s in run M-6.
The 950 MHz layout was made again with the new reference, with the same choices and the same DEF (sha256 ad276387).

Run M-5: masks and own checks
-----------------------------

The own mask check on both metal layouts, against their spare layouts::

  masks: PASS, 12 of 43 GDS layers differ, masks to remake: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7; special nets identical, 2 special nets (VDD VSS), 250637 wiring statements, 13 vias

M1 does not differ in either grade, so no V1 pad left its pin. Every own script passed on both layouts (9 of 9, the spare check with the used list and the mask check included), and every one failed on its bad inputs (``make metal-850-own-cases``: 8 of 8, spare cases 6 of 6, mask cases 2 of 2).

Run M-6: sign-off with the figures recorded
-------------------------------------------

Both levels were run with ``--record`` on the layouts of commit 2b4b122's scripts::

  SIGNOFF PASS ale_top_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ale_top_950_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's frozen check found 0 changes in ports, pins, pin order, outline, placement, base layers, clock tree and the V7, M8, V8 and M9 shapes. Its goals read 0 cells added, removed, moved and resized.
It counted 10 and 12 nets rerouted, the script's total in each grade. Sign-off therefore counts every changed net, the emptied net and the new nets included:

.. list-table::
   :header-rows: 1

   * - nets
     - 850 MHz
     - 950 MHz
   * - start nets rerouted (script)
     - 8
     - 8
   * - start nets emptied (script)
     - 0
     - 1
   * - new nets (script)
     - 2
     - 3
   * - nets_rerouted (sign-off), goal
     - 10, at most 10
     - 12, at most 12

Paths through the changed nets
------------------------------

``make metal-paths`` times the worst setup path at SS and the worst hold path at FF through every changed net and cut pin, and through each of them to the PLL's gate enable, the PLL's registers (cleared while ``PLL_EN`` is low) and the crossing into ``hs_rdata``, on the spare layout and on the metal layout, each with its own sign-off parasitics and one corner a session.
The full table is in ``runs/excerpts/metal_paths.txt``. Func and shift give the same figures on these paths within 0.3 ps. The worst of each kind, in func mode:

.. list-table::
   :header-rows: 1

   * - path (func)
     - 850 MHz before, after
     - 950 MHz before, after
   * - lock event into ``irq_status[1]``, setup SS
     - +830.4, +798.4 ps
     - +689.8, +580.6 ps
   * - lock event into ``irq_status[4]``, setup SS
     - +861.2, +668.6 ps
     - +723.2, +679.8 ps
   * - ID bit into ``apb_prdata[0]`` (``apb_clk``), setup SS
     - +5,698.0, +9,750.4 ps
     - +5,782.3, +5,712.9 ps
   * - changed nets to the PLL's registers, setup SS
     - +270.5, +219.7 ps
     - +231.2, +225.3 ps
   * - changed nets to the PLL's gate enable, setup SS
     - +723.0, +691.3 ps
     - +575.5, +505.4 ps
   * - changed nets to the crossing into ``hs_rdata``, setup SS
     - +645.8, +508.6 ps
     - +462.0, +427.0 ps
   * - worst through any changed net, setup SS
     - +270.5, +219.7 ps
     - +231.2, +225.3 ps
   * - worst through any changed net, hold FF
     - +21.9, +46.9 ps
     - +14.7, +21.8 ps

The taps slow their nets, so setup falls and hold rises on these paths. The worst setup path through a changed net keeps 219.7 ps at 850 MHz and 225.3 ps at 950 MHz, against the levels' worst paths of +23.1 ps and +100.5 ps, which pass through no changed net.

Every other path
----------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off, SS unless named)
     - 850 MHz: spare layout
     - 850 MHz: metal layout
     - 950 MHz: spare layout
     - 950 MHz: metal layout
   * - setup, func; shift
     - +23.5; +834.9 ps
     - +23.1; +833.1 ps
     - +100.5; +669.8 ps
     - +100.5; +669.8 ps
   * - crossing into ``hs_rdata``, worst
     - +23.5 ps
     - +23.1 ps
     - +178.8 ps
     - +179.1 ps
   * - corrector; PLL, worst
     - +46.7; +51.5 ps
     - +46.7; +51.5 ps
     - +100.5; +109.9 ps
     - +100.5; +109.9 ps
   * - west input; east output, worst
     - +371.8; +203.7 ps
     - +370.0; +205.4 ps
     - +216.6; +176.0 ps
     - +216.6; +176.0 ps
   * - hold: SS; FF func; FF shift
     - +18.5; +4.1; +3.4 ps
     - +16.8; +5.2; +3.3 ps
     - +22.2; +7.8; +4.6 ps
     - +22.2; +8.7; +4.6 ps
   * - port registers at SS: insertion, skew (own check)
     - 287.3 to 299.1 ps, 11.8 ps
     - up to 299.3 ps, 11.9 ps
     - 278.5 to 296.7 ps, 18.2 ps
     - up to 296.7 ps, 18.2 ps
   * - port registers at FF: insertion, skew (own check)
     - up to 188.4 ps
     - up to 188.5 ps, 13.4 ps
     - up to 189.5 ps, 16.0 ps
     - up to 189.5 ps, 16.0 ps
   * - power on the workload window, TT
     - 28.511 mW
     - 28.511 mW
     - 32.547 mW
     - 32.548 mW
   * - IR at 1.25 times (own check), VDD, VSS
     - 0.47%, 0.41%
     - 0.47%, 0.41%
     - 0.51%, 0.53%
     - 0.51%, 0.53%
   * - cell area; utilization of the core (own check)
     - 4,275.9 um2; 55.67%
     - 4,275.9 um2; 55.67%
     - 4,376.9 um2; 56.09%
     - 4,376.9 um2; 56.09%
   * - wire length
     - 259,334 um
     - 259,410 um
     - 266,132 um
     - 266,209 um

No path outside the changed nets moved by more than 1.8 ps, which is the coupling of the new wires in the extraction (the west input at 850 MHz, and the SS hold from ``smp_data[3]``, which lost 1.7 ps).
At 850 MHz the port registers' insertion rose by 0.2 ps to 299.3 ps, so they now meet the 300 ps target by 0.7 ps. The clock nets were held as fixed metal, and the figure moved by the coupling of the rerouted nets beside the tree.
The spare layouts' figures are those of the run record "Release 1.3".

What was not checked
--------------------

* The choice by slack rests on wires estimated from placement, which underestimated the routed taps' delay by up to 110 ps (run M-2).
* No spare flop was used, so the spare-flop clock procedure is still not exercised.
* The router could not be made to add a branch to a net's kept wiring in the scratch session, so the nets that only gain a pin were routed again whole.
* Sign-off's DRC ran on its sample of windows, as for every layout. The changed wires were not all in it.
