ECO for release 1.1
===================

Release 1.1 lets the capture store the corrected samples. It was made on the routed 1.0 database by ``eco/netlist.tcl``, then the post-route repair stage ran twice with every released cell held, and the finish wrote the GDS (note "Physical design", section "Release 1.1 ECO").
The 1.0 layout that it started from is bit for bit the released one (its DEF hashes the same as in the release 1.0 run).

Goals derived before the run
----------------------------

The netlist change adds 242 cells, 28 of them flops, and moves pins on 440 nets, both counted by the script itself.
We allowed 78 more cells for the repair stage: a hold buffer for each of the 28 new scan paths, and up to 50 buffers for slew and fanout on the 16 upper write-register bits, which each reach all eight capture macros, and on the source's 66 select loads.
That gives ``cells_added`` at most 320.
For ``nets_rerouted`` we took those nets, two nets for each allowed repair cell (156), and a fifth more for wires that the router moves to make room, 720 in all.
Earlier forms of the script counted nets differently (rows below), and their bounds were derived again before the release run.
``cells_removed`` and ``cells_moved`` are 0.

Trials
------

Each row is the ECO layout of the commit under work, rebuilt from the released database.

.. list-table::
   :header-rows: 1

   * - trial
     - outcome
     - fix
   * - first netlist change, one repair round
     - Sign-off could not read the final netlist: a new gate and its output net had the same name (``eco1_upper_0``), which a netlist cannot hold.
     - Output nets take the gate's name with ``_out``.
   * - the same, repair stage
     - Extraction in the first repair session stopped with 504 faults: nets whose pins had moved kept their old wires, which now touched pins of other nets.
     - The netlist change takes the wires off every net whose pins changed, and the repair of a released layout extracts with such nets estimated from placement.
   * - first sign-off of the ECO layout
     - setup -86.5 ps at SS from the source flop: one INVx2 drove all 66 select inputs at 532 ps of slew, ahead of the capture's write decision. 99 pins over the 320 ps slew limit on the select and upper-bit nets. ``frozen`` failed the except pattern ``u_regs.ctrl?4?*``, since ``*`` is its only wildcard. ``equiv``, ``rtl``, ``gatesim``, ``drc`` and ``ir`` passed.
     - A BUFx4 pair for each lane carries the source to its 16 selects, the valid and trigger selects take AO22x2, the upper bits INVx4, and the repair stage runs a second round on the extraction of the routed change.
   * - second repair round, first form
     - setup +22.0 ps, but two pins 5 ps over the slew limit: the second round routed again every net of the change, not only those it repaired, and the new routes were longer than the ones it had repaired on.
     - Each round compares with its own start, so the second routes only the nets it touched.
   * - wires taken off whole cells
     - SIGNOFF FAIL only on ``nets_rerouted`` (1,421 against a bound of 1,400); every other check and all seven own scripts passed. The script took the wires off every net of a cell that had one pin moved, so each capture macro lost all its wires (1,186 nets), and the same rule in the routing session made the 1.0 ECO stage route one net more than released, which changed the 1.0 layout.
     - Nets are compared pin by pin. The change moves 440 nets, and the 1.0 layout is again bit for bit the released one.
   * - new flops at most four a chain
     - SIGNOFF PASS, setup +27.6 ps: with the nearer chains full, a capture bit entered a chain after a lane 2 Horner register 100 um away, and its scan wire on that register's output took the released path from +47 ps to +28 ps.
     - Each flop goes where it adds the least scan wire, at most eight a chain.
   * - final form
     - SIGNOFF PASS with every own script, setup +23.5 ps.
     -

The team's equivalence checker could not prove the ECO netlist against the patched RTL directly: after 7 minutes it answered with no proof, finding no relation between the registers, both with the hints of the patched synthesis and with those of 1.0.
The ECO netlist keeps the structure of the released netlist, which neither set of hints describes.
We therefore prove it in two steps, as for any functional ECO: the synthesized patched copy against the patched RTL (16 s), and the ECO netlist against that reference netlist (6 s), both passing.
Sign-off's ``equiv`` (against the reference netlist) and ``rtl`` (against the RTL) pass as well.

Before and after
----------------

1.0 is the release run of 1.0 (repeated in the release run of 1.1); 1.1 is the sign-off run of the final ECO layout, which the release run of 1.1 repeats.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - setup at SS, functional and shift
     - +47.2 ps, +834.1 ps
     - +23.5 ps, +835.2 ps
   * - setup at FF, functional
     - +366.4 ps
     - +366.9 ps
   * - hold at SS, functional
     - +16.2 ps
     - +18.8 ps
   * - hold at FF, functional and shift
     - +4.8 ps, +3.5 ps
     - +4.4 ps, +3.4 ps
   * - port registers at SS, insertion and skew (own check)
     - up to 299.0 ps, 13.4 ps
     - up to 299.1 ps, 11.8 ps
   * - port registers at FF, insertion and skew (own check)
     - up to 188.3 ps, 14.1 ps
     - up to 188.4 ps, 13.3 ps
   * - port skew (sign-off)
     - 13.8 ps
     - 13.2 ps
   * - cells added, of them flops, removed, moved, resized
     -
     - 261 (242 of the change, 19 of repair), 28, 0, 0, 0
   * - nets rerouted
     -
     - 550
   * - scan chains
     - 8 of 453 to 454 flops
     - 8 of 453 to 462 flops (2.0% apart)
   * - utilization over the core (final layout, own check)
     - 55.22%
     - 55.35% on the frozen die
   * - placed cells, cell area
     - 29,419, 4,170.7 um2
     - 29,680, 4,202.3 um2
   * - power on the workload window
     - 28.19 mW
     - 28.51 mW
   * - IR drop at 1.25 times (own check), at 1x (sign-off)
     - 0.47% VDD, 0.41% VSS; 0.33%
     - 0.47% VDD, 0.41% VSS; 0.33%
   * - mutants, coverage of lines and branches
     - 93.3% (95%), 97.9%, 96.7%
     - 93.3% (95%), 97.9%, 96.8%

The two utilization figures are read on final layouts, since the ECO layout has no placed design of its own. The 1.0 level's own check in its sign-off runs reads 54.93% instead, because it judges the placed design, before the clock tree and repair add their cells (4,101.4 against 4,170.7 um2 of cells). Both figures were read again with the own check on the 1.0 layout rebuilt for release 1.2.

The worst setup path moved from +47.2 ps to +23.5 ps. It is now the bound of one core period on the APB-to-core crossing into ``hs_rdata[4]``, which the ``CAP_SRC`` read term lengthens by an OR gate. The corrector's worst paths keep their 1.0 slack (+46.7 ps).
Sign-off counts 110 more rerouted nets than the change moved. These are the repair cells' nets and wires that the router moved to make room, mostly where the taps' 64 wires cross the corrector on their way west.

What was not checked
--------------------

* The new flops' SRAM write data timing rests on the SRAMs' typical-only views, with the 10% derate, as in 1.0.
* The hold margin at FF in shift mode stays the tightest figure, as in 1.0.
