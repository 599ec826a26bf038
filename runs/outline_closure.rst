Closure on the frozen outline
=============================

This run took the frozen RTL and outline to a layout that lies wholly inside its die and keeps its clearance from every edge, added the ECO stage after routing, and cut the hold buffers from 1,818 to 290.
``make signoff SIGNOFF_ARGS=--record`` on commit c438fff (layout flow, whole sign-off and the seven own scripts) ended in SIGNOFF PASS with the outline goal, and every own script passed.
It took 10 minutes 51 seconds, the layout being up to date. The sign-off lines are in excerpts/outline_closure.txt, and runs/signoff.csv holds the figures that --record wrote.
The layout flow from the synthesized netlist to GDS took 1 minute 44 seconds on eight threads, and two runs from an empty folder gave the same DEF bit for bit.

Outline inside the die
----------------------

The clean-checkout layout had its core on the die edge, so the followpin rails of the first and last rows, the cells' own layers in those rows and the M5 ends of the grid reached up to 23 nm past the north and south edges, and the macros sat flush on the edge.
The views' GDS check, extended to fail when the top cell's extent differs from the die, failed on that layout::

  views: FAIL top cell ale_top extent (0,-0.023;218.7,109.373) differs from the die (0,0;218.7,109.35), 23 nm past the south edge, 23 nm past the north edge

The core now stands 0.54 um (two rows, ten sites) inside the die on every side, and the macros sit on the core's edges (the derivation is in the note "Physical design", section "Core inset").
The die stays 218.70 x 109.35 um. The west strip gave up the width, 10.31 to 9.23 um, and the corridor keeps 30.0 um.
Utilization over the core is 54.9% (54.1% over the die).

The GDS check only asks that nothing pass the die. A second check of the views, ``views/check_edges.py``, reads the routed DEF and holds every shape to half the widest spacing of its layer: cells 77 nm, wires on M1 to M7 20 nm and M8 and M9 0.5 um off each edge, signal wires closer only where their net has a pin.
On the first inset layout it failed::

  views: FAIL edges: VSS M8 shape at (1.268, 0.040) (217.812, 2.040) is 0.040 um from the south edge

The M8 pattern, with its offset counted from the core's edge, put its first ``VSS`` strap across the core's south edge, and the M7 and M9 joins followed it down.
Shifting the whole M8 pattern up by 0.5 um cleared the edge, but it moved the placement and the tree, and the port registers' clock came to 322 ps at SS.
The M8 straps now start with the ``VDD`` strap that stood 3 um higher, so that every other strap keeps its place, width and pitch and the placement is the one before.
The grid's layers, widths and pitches are those of the sizing run, and its M9 straps keep their places on the die.
On the final layout the checks read::

  views: build/views/ale_top.gds top ale_top, 261 cells, extent 218.700 x 109.350 um, 0 layers past the die
  views: edges PASS, 92342 cells, 246053 supply shapes and 900090 signal route points held off the die edge by 0.077 um (cells), 0.02 um (wires) and 0.5 um (M8 M9), signal wires closer only where their net has a pin

ECO stage
---------

After detailed routing, ``flow/eco_repair.tcl`` extracts the routed database, times it at SS and FF, repairs what misses in functional and then in shift mode, and ``flow/eco_route.tcl`` routes the touched nets again.
On this layout the functional session found nothing to repair, and the shift session found one endpoint below its 3 ps hold margin::

  eco: before, shift at fast, setup 977.9 ps, hold -1.6 ps
  [INFO RSZ-0032] Inserted 1 hold buffers.
  eco: after, shift at fast, setup 977.9 ps, hold 5.2 ps
  eco: 1 cells new, resized or moved, 0 removed, 2 nets to route again
  [INFO DRT-0199]   Number of violations = 0.

Run again on its own result, the stage reported ``eco: 0 cells new, resized or moved, 0 removed, 0 nets to route again`` and ``eco: no change``, as it should on a layout that passes.

Hold buffers and the clock
--------------------------

The breakdown by class, the causes and the trials are in hold_repair.rst.
The changes that it led to (an own clock buffer for each SRAM, scan order by clock leaf, repair of missing endpoints only) first gave 615 hold buffers, but one of them hung the SRAM buffers on the free tree's root net.
That slowed the port registers' clock, and the own port-clock check failed::

  port-clock slow: 115 port registers, insertion 304.8 to 313.9 ps, skew 9.0 ps (parasitics extracted)
  port-clock slow: over the targets of 30 ps skew and 300 ps insertion

The path to ``u_ingest.in_data[5]`` showed the root buffer at 38 ps with 47 fF on its net, and the trunk's second buffer at 51 ps for a 2.4 fF load, from the slow edge of the 117 um trunk.
We kept the SRAM buffers below the root buffer of each tree, made the trunk's first buffer a BUFx24, and let the tree use BUFx16f and BUFx24.
The port registers then read 296.2 ps at most at SS and 15.2 ps of skew.
The router had also drawn the trunk at the minimum width, because twice the minimum is not in the width tables of M5 to M7, so the trunk's rule now takes the tables' next widths (0.12 um on M5, 0.16 um on M6 and M7).

Two settings were tried on the way and dropped, since neither reduced the insertion: a looser slew aim for the tree (45 and 55 ps) and a looser skew bound (25 and 30 ps).
The tree below the tap has five or six levels, set by the latency behind the clock gates, and a placement change can add one, so the 300 ps target is held with little margin (299.0 ps at SS on the final layout).

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - clean checkout
     - this run
   * - die, core (um)
     - 218.70 x 109.35, core on the die
     - 218.70 x 109.35, core 217.62 x 108.27
   * - shapes past the die, nearest supply shape
     - 23 nm north and south, on the edge
     - none, 0.5 um or more
   * - setup at SS
     - +34.9 ps
     - +47.2 ps
   * - hold, SS and FF
     - +13.7 ps (shift, FF)
     - +16.2 ps SS, +3.5 ps (shift, FF)
   * - hold buffers
     - 1,818 (150.6 um2)
     - 290 (23.2 um2)
   * - port registers at SS, insertion and skew
     - under 300 ps
     - 285.6 to 299.0 ps, 13.4 ps
   * - mean clock arrival at SS, skew over all registers (sign-off)
     - 273 ps, 28.0 ps
     - 271.1 ps, 26.8 ps
   * - standard-cell area
     - 4,309 um2
     - 4,171 um2
   * - power on the workload window
     - 28.85 mW
     - 28.19 mW
   * - IR drop at 1x (sign-off), at 1.25x (own)
     - 0.32%, 0.46%
     - 0.33%, 0.47%
   * - routing
     - 0 violations
     - 0 violations, 28 global-route edges one track over the derated capacity

Hold at FF in shift mode is the tightest figure. The ECO stage aims at 3 ps on its own extraction, and sign-off read 3.5 ps.

Not checked here: DRC runs on sign-off's sample of windows, the SRAMs' timing and power rest on their typical view and the specification's estimates, and the layout was not run from a clean clone (that is the release run).
