Physical design
===============

The block is placed and routed flat on the asap7 platform of OpenROAD-flow-scripts, with the team's own hooks for the floorplan, grid, pins, taps, scan, clock tree and repair (flow/).
``make final`` takes the synthesized netlist to GDS in a few minutes on eight threads, and every stage repeats bit for bit at a fixed thread count.
The figures below come from the runs named with them.

Floorplan
---------

The outline is a 2:1 rectangle, wide east to west, set from the synthesized netlist with its flops counted at the size of their scan twins.
At 54% utilization (cells, taps and macros over the die) the netlist gives 216.54 x 108.27 um.
The plan's topology needs more width than that:

* the capture bank is 4 x 16.72 + 2 x 15 = 96.88 um wide,
* the coefficient pair is 2 x 33.25 + 15 = 81.50 um wide,
* the corridor keeps at least 30 um,
* the core stands 0.54 um inside the die on every side (below),
* which leaves 7.08 um for the west strip, under its minimum of 9 um.

The west strip therefore shrinks from the plan's 20 um to its minimum first, and then the outline grows by whole rows.
The outline is 218.70 x 109.35 um (23,914.8 um2), fixed at RTL freeze, and the core is 217.62 x 108.27 um (401 rows).
The west strip is 9.23 um, since it holds little more than the sample port registers.

Core inset
~~~~~~~~~~

No shape of the block may reach past its boundary, and a neighbour that keeps the same rule must be able to abut any edge.
Each of two abutting blocks therefore keeps half of the widest spacing that the kit's rules ask between two shapes of one layer:

* 0.5 um on M8 and M9, where two edges of which one is 1 um or longer need 1.0 um (M8.S.8, M9.S.8), which every 2 um strap has,
* 20 nm on M1 to M7, whose widest spacing is 40 nm,
* 77 nm for the cells' outlines, since wells need 108 nm between them (WELL.S.1) and the cells' own layers reach 23 nm past their outline.

The core stands 0.54 um inside the die on every side, which is two rows and ten sites, so that rows, sites and the rails' alternation stay on the die's grid.
The macros sit on the core's edges, 0.54 um or more from the die's.
The M8 straps start with a ``VDD`` strap 3 um above the core's edge; the ``VSS`` strap below it in the pattern would have straddled the core's edge, 40 nm from the die.
The signal pins touch the die edge, and signal wires may use the strip between the core and the die, keeping 20 nm off any edge where they have no pin.
The views check all of this on the routed layout (``views/check_edges.py``).
The utilization over the core is 54.9% (cells, taps and macros, own utilization check on the final layout), against 54.1% over the die.

.. list-table::
   :header-rows: 1

   * - object
     - place (um)
     - orientation
   * - capture SRAMs 0 to 3, south row
     - x = 9.774, 41.494, 58.214, 89.934 at y = 0.576
     - MY, R0, MY, R0
   * - capture SRAMs 4 to 7, north row
     - the same x at y = 42.768
     - MY, R0, MY, R0
   * - foreground coefficient SRAM
     - (136.660, 61.968)
     - MY
   * - background coefficient SRAM
     - (184.910, 61.968)
     - R0
   * - corridor
     - x = 106.654 to 136.660, full height
     -

Each pair of capture SRAMs faces a 15 um channel with its pins, and the back edges abut.
The bank's origin is rounded up from the core's edge to the M4 track pitch (0.048 um), so that the SRAM pins land on tracks, and the north capture row sits 0.192 um above the south one, so that the lowest pin of each upper SRAM keeps its M4 spacing.
Channel rows run to within 0.5 um of the macros and carry taps in every row, and soft blockages cover the channel mouths.
Placement uses region guidance for the units, not fences, at a density of 0.40.

Pins sit by prefix: ``smp_*``, ``clk`` and ``rst_n`` on the west edge, ``cor_*`` on the east edge, ``apb_*``, ``pclk`` and ``presetn`` on the north edge, and ``scan_*`` and ``test_mode`` on the south edge under the corrector.
Signals route on M2 to M7. M8 and M9 carry supply only.

Power grid
----------

The bump array is centred on the outline at a 50 um pitch, with every 16 um landing inside the die.
On 218.70 x 109.35 um that is five columns at x = 9.35, 59.35, 109.35, 159.35 and 209.35 and two rows at y = 29.675 and 79.675.
Columns alternate from the west starting with VDD, so VDD has six bumps and VSS four.
The plan's third row needs a die at least 116 um tall.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - straps
   * - M1, M2
     - horizontal
     - followpin rails
   * - M5
     - vertical
     - 0.12 um at a 1.08 um pitch
   * - M6
     - horizontal
     - 0.544 um at a 2.7 um pitch
   * - M7
     - vertical
     - 0.544 um at a 2.7 um pitch
   * - M8
     - horizontal
     - 2 um, the widest legal strap, each net at a 6 um pitch
   * - M9
     - vertical
     - three 2 um straps with 4 um gaps under each bump column

The grid was sized once, on the trial placement at 1.25 times its power, with the SRAMs at the specification's estimates of 1.4 mW and 2.2 mW each.
The limit is 3% at 1.25 times, 2.4% (16.8 mV) at 1x.
Most of the drop first sat in the M1 and M2 rails between M5 straps, so M5, M6 and M7 were made denser.
The sized grid dropped 2.45% on VDD and 2.15% on VSS at 1.25 times (run "IR sizing of the power grid").
It takes about 22% of M5 and 40% of M6 and M7, and routed with no violation.
The sizing run asked for five 2 um straps with 1 um gaps under each bump column, and the grid generator built three of them with 4 um gaps, leaving out the second and fourth.
The drop of every run since was solved on those three, and the flow settings now ask for exactly them, so the grid's layers, widths and pitches are those of the sizing run.
With the core inset, the strap offsets count from the core's edge and are set so that every M9 strap keeps its place on the die.

Clock tree
----------

``clk`` enters on the west edge at y = 52 um. A BUFx24 beside the port drives the 117 um trunk to a BUFx12 at the tap in the corridor.
The trunk is wired on M5 to M7 at 0.12 um on M5 and 0.16 um on M6 and M7, the narrowest widths above the minimum in each layer's width table, and at twice the spacing.
The gated trees are built first, and the free trees are balanced against the delay behind each gate, with buffers from BUFx4 to BUFx24.
Clock nets route on M5 to M7.

The SRAM clock pins stay on the register tree, but each SRAM has a clock buffer of its own beside its pin, fed from one or two levels above the leaf that the tree gave it and never from a tree's root net.
The SRAMs ask for 50 ps of hold on every input, while their write registers give 35 to 54 ps of clock to QN, so the earlier edge saves most hold buffers on the SRAM inputs.
Setup into the SRAMs keeps over half a period, and the read data leaves 218 ps after the clock.
This is deliberate skew. Sign-off reads 26.8 ps of skew over the registers at SS, 13.8 ps at the port registers, and 28 ps of slew at the clock pins.

At SS the port registers see 285.6 to 299.0 ps of insertion (target 300 ps) and 13.4 ps of skew (target 30 ps), and the mean arrival that the port budgets count from is 271.1 ps (run "Closure on the frozen outline").
The tree below the tap has five or six levels, set by the latency behind the clock gates, so the insertion target holds with about 1 ps to spare.

Scan
----

Every flop except the four reset synchronizer flops is swapped to ``SDFHx1`` after the floorplan and stitched by location after global placement into eight chains of 453 or 454 flops.
The 87 ``apb_clk`` flops sit as one block inside one chain, between two ``DLLx1`` lockup latches, and every chain starts and ends on a ``core_clk`` flop that is known after reset.
A chain whose patch holds no such flop takes the nearest one from another chain in exchange for its last flop.
``scan_en`` has its own buffer tree.

Once the tree is built, the flops between the fixed points of each chain (its ends, and the flops on either side of a lockup) are ordered again by clock leaf, walking from the nearest leaf whose clock arrives no later than the current one.
Neighbours in a chain then share a leaf or step to an earlier one, so their SI paths need few hold buffers.
``scan_chains_placed.txt`` keeps the order as stitched, and ``scan_chains.txt`` the final one, which the scan checks and the hand-off views read.
Hold in shift mode is repaired in a stage of its own after the tree, because in that mode both clocks come from the tester and the crossings are timed.

Repair and ECO
--------------

Timing is repaired at both corners from the tree on. Hold aims at 10 ps past the SDC's 8 ps of uncertainty, and only endpoints that miss are repaired.
After detailed routing, an ECO stage reads the routed database, extracts it, and times it at SS and FF in functional mode and then in shift mode (``flow/eco_repair.tcl``).
It repairs slew, capacitance, setup and hold where they miss, hold to 3 ps past the uncertainty, without moving the routed cells.
New and resized cells are legalized with every other cell locked, and ``flow/eco_route.tcl`` takes the wires off every net whose cells changed, routes globally, and lets the detailed router keep the sound wires and route the rest.
The stage writes ``5_4_eco.odb``, which takes the route stage's place for the finish. Where nothing misses it reports "no change" and the routed database goes on as it is.
On the final layout it added one hold buffer in shift mode, where extraction read -1.6 ps of hold slack at FF on an endpoint that the repair before routing had left at 10 ps on its estimate, and run again on its own result it reported no change (run "Closure on the frozen outline").

Release 1.1 ECO
---------------

Release 1.1 lets the capture store the corrected samples ("Capture source" in the note "Interface").
It is made on the routed 1.0 database, which ``make`` still builds from the 1.0 sources: the RTL and testbench changes are patches that are applied to a copy, and the layout change is a script on the released database (``eco/netlist.tcl``).
The synthesized patched copy is the reference netlist. The ECO netlist is proved equal to it, and it to the patched RTL.

Netlist change
~~~~~~~~~~~~~~

The script finds every object by query (registers by their RTL name, the east port registers by tracing back from the ports, the capture macros by master) and adds 242 cells, 28 of them scan flops.
No released cell is removed, moved or resized.

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - content
   * - east port taps
     - 65
     - one BUFx2 beside each ``cor_data`` and ``cor_valid`` port register, on its output, giving the complement of the port as the raw codes arrive
   * - stream select
     - 58
     - AO22 selects on the outputs of the 48 raw code registers and of the valid and trigger registers of the capture copy, and a BUFx4 pair a lane for the source
   * - upper write-register bits
     - 64
     - for each of the 16 bits an AOI22 select, a scan flop behind the capture clock gate, its load enable copied from the lane's sign bit, and an INVx4 that drives the bit's write data pin on all eight capture macros
   * - source flop and trigger delay
     - 27
     - the source flop with its arm-accept logic, and ten scan flops with their reset gates, on a free clock leaf
   * - register file and ID
     - 28
     - ``CTRL.CAP_SRC`` with its write decode from the handshake registers, its read term into ``hs_rdata[4]``, and the new ``ID`` bits 1 and 0 in the local read

The new flops hang on existing clock leaves, and no clock cell is added or moved:

* the upper write-register bits on the gated leaves of their lane's sign bit,
* the source flop and the trigger delay on the free leaf of the capture control, which feeds no port register, so the port registers' insertion, 1 ps inside its target in 1.0, moves only with the extraction of the changed wires (299.1 ps at SS against 299.0 ps),
* ``CAP_SRC`` on the register file's gated leaf beside the other ``CTRL`` bits.

Each new flop enters a scan chain between two neighbouring ``core_clk`` flops where it adds the least scan wire, with at most eight new flops in a chain, so the chains grow from 453 or 454 flops to 453 to 462 (2.0% apart).
A first form that took at most four a chain put a capture bit after a lane 2 Horner register in the east, and the long scan wire on that register's output cost its path 20 ps.
The released cells are locked while the new ones are legalized into free rows beside their loads, and every net whose pins changed loses its wires.

Repair and routing
~~~~~~~~~~~~~~~~~~

The post-route repair stage of 1.0 then runs twice with every released cell held as it is, so it can only add cells or change the new ones.
The first round repairs on wires estimated from the placement and routes the changed nets. The second repairs on the extraction of that routing and routes again the nets it touched.
The grid is not touched: no strap is added, removed or narrowed, and sign-off holds the M8 and M9 layers and the vias between them to the released layout.

Corrected data path
~~~~~~~~~~~~~~~~~~~

The corrected samples leave the lanes' output registers in the east strip (x = 185 to 215 um) and are written by the write register beside the capture bank's pin channels (x = 75 to 90 um, y = 31 to 39 um), 100 to 140 um away.
At SS with 5% derates, 35 ps of uncertainty and the scan flop's setup (its scan multiplexer included), the path takes:

.. list-table::
   :header-rows: 1

   * - step
     - ps
   * - clock at the launching output register
     - 290
   * - clock to QN
     - 148
   * - tap BUFx2 and 56 to 135 um of M4 to M6 wire
     - 95
   * - select AO22
     - 83
   * - the write register's inverter and load-enable AO32
     - 127
   * - arrival
     - 743
   * - required: period, clock at the capture register behind its gate (251 ps), uncertainty, pessimism removed and setup
     - 1,369

One cycle closes with 626 ps to spare, so no pipeline register is needed and the trigger delay stays at 10 stages.
The tightest new path is the corrected valid into the capture's write decision, where the select adds about 65 ps in front of the 1.0 logic that fans the accept out to the 64 load enables: 247 ps of slack.
These figures were read with the sign-off extraction of the ECO layout at SS.

Release 1.2, the 950 MHz grade
------------------------------

The grade is the release 1.1 RTL laid out again for ``core_clk`` at 1052.63 ps, in the slot of the 850 MHz block.
It runs the same flow scripts in a build folder of its own, with its own constraints and a flow configuration (``flow/config_950.mk``) that includes the 850 MHz one and changes only what is listed below.
Every shared script takes the grade's paths by a setting that the 850 MHz configuration leaves unset, and the release run rebuilds the 1.0 layout bit for bit beside it.

Same slot
~~~~~~~~~

The outline is taken as fixed figures (``flow/outline_950.mk``): the die of 218.70 x 109.35 um, the core 0.54 um inside it, the 9.23 um west strip and the 30.01 um corridor.
The outline script does not run for the grade, since it would size a larger die from the grade's netlist.
The macro script places the SRAMs from these figures, so they land where release 1.0 has them.
The pins are not placed again. ``flow/places_1_0.tsv`` holds the pin shapes and places and the macro places of the routed 1.0 layout, written from it by ``flow/pin_places.py``, and every pin is fixed from it before any placement (``flow/pins_fixed.tcl``).
With the pins fixed, the flow's first placement is made by ``flow/place_fixed_pins.tcl`` before the chains are stitched, and the stitch gives each chain the segment nearest its own scan pins, run from the end nearer its ``scan_in``.
The bumps and the grid are built by the same scripts from the same figures.

The grade's floorplan check holds the placed design to the frozen die and core, and its pins and macros to the table, and fails on a die three rows taller.
The release run compares the table with the rebuilt 1.0 layout, and sign-off's frozen check holds the grade's ports, pin shapes, pin order, outline and its M8, M9 and V8 shapes to the routed 1.0 layout.

Budgets at 950 MHz
~~~~~~~~~~~~~~~~~~

OCV derates the path delay, which does not shrink with the period, so a path loses more than the 123.8 ps of period.

.. list-table::
   :header-rows: 1

   * - item
     - 850 MHz
     - 950 MHz
   * - period
     - 1176.47 ps
     - 1052.63 ps
   * - logic per cycle, after clock to output, setup, 35 ps uncertainty, derate and the scan multiplexer
     - about 1,000 ps
     - about 876 ps
   * - crossing and asynchronous-input bound, ignoring clock latency
     - 1176.47 ps
     - 1052.63 ps
   * - west input, 530 ps outside, from the mean clock arrival at the port registers
     - about 610 ps inside
     - about 490 ps inside
   * - east output, 590 ps outside, from the mean arrival (271 ps)
     - about 550 ps inside
     - about 428 ps, about 400 ps from the latest port register (300 ps)
   * - APB and scan ports
     - 4 ns of 10 ns
     - 4 ns of 10 ns
   * - SLVT
     - at most 28% of cells
     - at most 28% of cells
   * - SRAM power estimates
     - 1.4 mW and 2.2 mW
     - 1.565 mW and 2.459 mW, scaled with the access rate
   * - IR drop at 1.25 times the workload's power
     - 3% a rail
     - 3% a rail

On the 1.1 layout, 294 endpoints had less than 124 ps of setup slack at 850 MHz, so closure was planned by class: the crossing read path into ``hs_rdata`` first, then the Horner steps and the oscillator loop, then placement, and RTL only where those could not close a path.

Closure
~~~~~~~

Synthesis aimed at the grade's period and a fresh timing-driven placement closed every timing budget in the first run, so no RTL change was needed.
The crossing read path had carried four hold buffers from the shift-mode hold repair on the 1.1 layout, and carries one on the grade's.
The flow settings that the grade changes came from its port registers' clock and from hold after routing (run "950 MHz grade closure"):

* A step after the tree (``flow/port_clock.tcl``) sizes clock buffers on the latest or earliest port register's path until the port registers arrive within 272 ps and 18 ps of each other on the placement estimate. The tree had hung eight sample port registers on a slow branch.
* The clock trunk keeps its wider wires but takes the minimum spacing. At twice the spacing the global router found no three free M6 tracks across the capture bank and took the trunk round the bank's north edge, which added up to 18 ps at every register.
* The repair after routing keeps 12 ps of hold in hand instead of 3, since sign-off's extraction read up to 8.3 ps less at FF in shift mode on the crossings into ``hs_rdata``.

Result
~~~~~~

The figures of the grade's layout, from the run "Release 1.2" (sign-off's extraction, or the own check named), beside the 850 MHz ones of the same run:

.. list-table::
   :header-rows: 1

   * - figure
     - 850 MHz (release 1.1 layout)
     - 950 MHz
   * - worst setup, func at SS
     - +23.5 ps (crossing into ``hs_rdata[4]``)
     - +100.5 ps (a Horner product of lane 2)
   * - crossing bound into ``hs_rdata``
     - +23.5 ps
     - +178.9 ps
   * - hold at SS, and at FF in func and shift
     - +18.8 ps; +4.4 and +3.4 ps
     - +22.2 ps; +8.0 and +4.5 ps
   * - port registers at SS, insertion and skew (own check)
     - 287.3 to 299.1 ps, 11.8 ps
     - 278.5 to 296.7 ps, 18.2 ps
   * - port registers at FF, insertion and skew (own check)
     - up to 188.4 ps, 13.3 ps
     - up to 189.5 ps, 16.0 ps
   * - mean arrival at the port registers at SS (sign-off)
     - 271.9 ps
     - 265.7 ps
   * - SLVT share (own check)
     - 6.6%
     - 12.7% (3,877 of 30,537 cells)
   * - utilization of the frozen core, placed and final (own check)
     - 55.35% final
     - 55.30% and 55.79%
   * - scan chains
     - 453 to 462 flops
     - 457 flops each
   * - power on the workload window at TT
     - 28.51 mW
     - 32.55 mW
   * - IR at 1.25 times (own check), at 1x (sign-off)
     - 0.47% and 0.41%; 0.33%
     - 0.51% and 0.53%; 0.38%

The grade's utilization stays below the 58% that the plan expected, since synthesis at 1052.63 ps added only 670 cells to the 1.1 netlist.
Global routing read about the congestion of 1.0, with M6 the fullest layer (35.7% used) and 40 gcell edges one track over the derated capacity (28 in 1.0), which detailed routing cleared.
Hold at FF in shift mode is the tightest figure in both grades.

Release 1.3, spare cells
------------------------

Release 1.3 adds clusters of spare cells to the routed product layout of each grade, the 1.1 ECO layout at 850 MHz and the 1.2 layout at 950 MHz, so that a later fix can be made in metal alone.
The spares take free sites in place of fill. No released cell is removed, moved or resized, every released net keeps its wiring, and the only new nets are the tie nets of the clusters.
Function, RTL, constraints, grid and limits do not change, and ``make`` builds the released layouts from their own sources as before, each as the start database of its grade.
The same scripts serve both grades (``flow/spare_cells.tcl``, ``flow/spare_route.tcl`` and ``flow/spare_splice.py``), with their settings in ``flow/spares.mk``. A grade differs only in its start database and flow configuration.

Clusters
~~~~~~~~

A full cluster holds twelve cells and a channel cluster eight, chosen from the kinds of cell that a small fix of this design needs:

.. list-table::
   :header-rows: 1

   * - cell
     - full
     - channel
     - use in a fix
   * - ``SDFHx1``, LVT
     - 1
     - 1
     - a state or pipeline fix, with the design's own flop master and its scan pins
   * - ``TIELOx1``
     - 1
     - 1
     - ties every input of the cluster
   * - ``NAND2x1``
     - 2
     - 2
     - enables, gating and general logic
   * - ``NOR2x1``
     - 2
     - 1
     - enables, gating and general logic
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     -
     - select terms, which made up most of the 1.1 ECO (66 of its cells were AO22 selects, beside AOI22, NOR2, INV, BUFx2 and BUFx4)
   * - ``XNOR2x1``
     - 1
     -
     - compare and polarity
   * - ``INVx1``
     - 2
     - 1
     - polarity, since ``SDFHx1`` has only an inverting output
   * - ``BUFx4``
     - 1
     -
     - a longer new wire or a split load
   * - ``BUFx2``
     -
     - 2
     - hold buffers at the SRAM inputs, which ask for about 50 ps of hold and whose hold buffers in the design are BUFx2
   * - width in one row of 0.27 um, area
     - 5.238 um, 1.414 um2
     - 3.186 um, 0.86 um2
     -

The gates are x1, the smallest sizes that the flow's own repair may use (the platform bars the xp sizes from it), because a metal-only fix may have to drive up to 20 um of new wire.
The plan lists exactly these twelve cells, and the figures above replace its count of 13 and its area of about 1.18 um2, which assumed the xp sizes.

The flop is LVT in every cluster. The design's own flops are mostly RVT, as synthesis chose them by timing (at 850 MHz 3,197 of the 3,656 scan flops are RVT, 426 LVT and 33 SLVT; at 950 MHz 3,291 RVT and 365 LVT), but a fix in metal most likely lands on a path that is short of time, and there the flop must be fast.
An RVT ``SDFHx1`` is 24 to 30 ps slower from clock to QN and 11 ps worse in setup at SS, and no metal change can recover that.
Gates are LVT where most registers within 15 um of the cluster's anchor belong to ``u_corrector`` (which also holds the east output registers) or ``u_npll`` (the PLL with its oscillator loop), and RVT elsewhere.
No spare is SLVT.

Every input of a cluster, the flop's clock, data, scan data and scan enable included, is on the cluster's one tie net ``spare_<cluster>_tie``, driven by its TIELO, and every output is open.
A tied flop is no clock sink, so the clock trees keep their sinks. Sign-off's frozen check still counts every added flop in its clock-tree comparison, so the spare flops are listed under the [frozen] table's ``except`` with that reason.
The spare flops stay out of the scan chains, and the own scan-balance check lists them as left out.

Spares are named ``spare_<cluster>_<kind><n>``, so that a later ECO script and the checks find them by query:

* full clusters ``f01`` to ``f46`` (``f45`` at 950 MHz), numbered in order of x and then y, and channel clusters ``c1`` to ``c10``,
* kinds ``flop``, ``tie``, ``nand``, ``nor``, ``aoi``, ``oai``, ``xnor``, ``inv`` and ``buf``, with n counted from 0 in each cluster (for example ``spare_f07_nand1`` on the tie net ``spare_f07_tie``).

Full clusters
~~~~~~~~~~~~~

Every logic cell outside the macro channels must lie within 20 um (Manhattan) of the centre of a full cluster's cells, which is the spare check's reach limit.
Candidate anchors lie on a 2 um grid over the open rows, away from the channels, from each macro's halo plus 3 um and from the closed rows below.
Anchors are chosen greedily until every open logic cell is within 18 um of one. The 2 um margin covers the spread of a cluster's cells around its anchor.
A cluster is then dropped where every logic cell that it serves is also within reach of another.
Finally a cluster that serves more than 900 logic cells is split by adding the candidate that takes the most of its cells, so clusters stand denser where the logic is.
Each cell goes on the free site nearest its anchor within 3 um, or within 6 or 9 um where no site is free nearer.

Channel clusters
~~~~~~~~~~~~~~~~

The channels are found from the macros, as gaps of at most 20 um between facing macros, merged over the two macro rows.
Each channel holds sites about every 21 um along its length, and each site is a box 1 um clear of each macro's edge and 4 um above and below its centre.

.. list-table::
   :header-rows: 1

   * - channel
     - x (um)
     - y (um)
     - site centres, y (um)
   * - first capture channel
     - 26.494 to 41.494
     - 0.576 to 84.768
     - 11.1, 32.2, 53.2, 74.2
   * - second capture channel
     - 74.934 to 89.934
     - 0.576 to 84.768
     - 11.1, 32.2, 53.2, 74.2
   * - coefficient channel
     - 169.91 to 184.91
     - 61.968 to 108.768
     - 73.7, 97.1

The channels hold logic along their whole length and at both pin edges, about 2,540 and 1,890 cells in the two capture channels and 1,570 in the coefficient channel on the 950 MHz layout.
With three sites in a capture channel, the channel's corner cells would lie at least 20.3 um from the nearest site centre even at the best placement of the three (20.6 to 20.8 um when evenly spaced), past the reach limit. Each capture channel therefore takes four sites.
The box is 8 um tall because the dense channel rows, with the track rules below, left no place for the flop in a box of 5 um.
Channel logic is held to 20 um of a channel cluster in its own channel, and the spare check allows a spare in a channel only inside a site.

Closed places
~~~~~~~~~~~~~

No spare stands:

* in a macro halo (0.4 um in x and 1.0 um in y, the flow's macro halo),
* in a port register's row within 5 um of the register. The port registers are found by timing, as the fan-out of ``smp_*`` and the fan-in of ``cor_*`` (50 west and 65 east). On these layouts the sample port registers sit in the second capture channel and the north-west band, not in the west strip.
* on the clock trunk's wires (the nets into the ``clock_trunk_*`` buffers), each wire shape with 1 um around it. The trunk runs at y = 43 um across the capture bank at 850 MHz, and at y = 61.5 and 54.1 um at 950 MHz, with a jog inside the second capture channel.

On the routed layout the router can reach a spare's pins only on free M2 tracks, so a place is taken only where:

* no released M1 or V1 shape comes within 72 nm of the cell,
* the cell's own M2 shapes (``SDFHx1`` and ``XNOR2x1`` have M2 inside them) keep 36 nm from every released M2 wire,
* at least 3 of the 6 M2 tracks inside the row carry no released wire over the cell and 0.1 um beside it,
* every signal pin has 2 such free tracks across it.

A first trial without these rules left 68 routing violations in 27 of 56 clusters. 47 of them were M2 shorts, mostly released wires across the spare flop's own M2, and the others included end-of-line violations.
With the M2 rules the router still found no access for three pins, and with the rule for each pin every tie net routed clean.

The fillers and decaps under the spares (591 at 850 MHz, 565 at 950 MHz) are removed, and the gaps are filled again with the flow's fill cells (``filler_placement``).

Routing of the tie nets
~~~~~~~~~~~~~~~~~~~~~~~

The router moves neighbours and rips up wires on the former filler sites whatever their wire type or ``dont_touch``.
The tie nets are therefore routed in a scratch session read from the patched DEF, in which every released net (33,611 at 850 MHz, 34,545 at 950 MHz, about 638,000 wire and via shapes) is made special wiring with its shapes as they are, so the router treats it as fixed metal.
Only the tie nets are routed there, globally and then in detail, with 0 violations and 0 wiring faults in about 8 s.
Their NETS entries are then spliced into the patched DEF, and every other line stays as written from the released database.
The wiring of every released net is therefore exactly the released one, and sign-off's nets_rerouted goal can count at most the tie nets.

Each spare layout is signed off as a level of its own with the locked limits of its grade:

.. list-table::
   :header-rows: 1

   * - level
     - start
     - cells_added
     - nets_rerouted
   * - ``ale_top_spare``
     - the routed 1.1 ECO layout, 850 MHz limits
     - exactly 632
     - at most 56
   * - ``ale_top_950_spare``
     - the routed 1.2 layout, 950 MHz limits
     - exactly 620
     - at most 55

The goals also ask for 0 cells removed, moved or resized, and the [frozen] table of each level keeps the ports, pins, pin order, outline, placement and clock tree of its start, and its M8, M9 and V8 shapes.

Result
~~~~~~

From the spare script, the spare check and the own utilization check on each layout (run record "Spare insertion", run S-7):

.. list-table::
   :header-rows: 1

   * - figure
     - 850 MHz
     - 950 MHz
   * - full clusters: chosen, after dropping, after splitting
     - 42, 42, 46
     - 41, 37, 45
   * - channel clusters
     - 10
     - 10
   * - spare cells
     - 632 (46 x 12 + 10 x 8)
     - 620 (45 x 12 + 10 x 8)
   * - share of the logic cells that the spare check counts
     - 2.1% of 29,680
     - 2.0% of 30,537
   * - spare area
     - 73.7 um2
     - 72.2 um2
   * - utilization of the frozen core (own check), before and with the spares
     - 55.35%, 55.67%
     - 55.79%, 56.09%
   * - farthest open logic cell from a full cluster
     - 18.46 um
     - 17.96 um
   * - farthest channel logic cell from a channel cluster
     - 18.22 um
     - 18.61 um
   * - tie nets routed, routing violations
     - 56, 0
     - 55, 0

The pictures ``doc/spare_map_850.png`` and ``doc/spare_map_950.png`` (``make spare-maps``, ``flow/spare_map.py``) show each cluster at the centre of its cells over the SRAMs (grey) and the logic density (green).
Full clusters are drawn as dots with their 20 um reach and channel clusters as dashed boxes, LVT clusters in red and RVT clusters in blue.

.. figure:: spare_map_850.png

   Spare clusters of the 850 MHz spare layout.

.. figure:: spare_map_950.png

   Spare clusters of the 950 MHz spare layout.

Checks
~~~~~~

The spare check (``checks/spare_cells.py``) reads the final DEF and netlist, derives the channels and their sites from the macros by itself, and fails where:

* a cluster is missing or incomplete, or a channel site holds no cluster,
* a spare input is not on its cluster's tie net, the tie net is not driven by the cluster's TIELO, or it has no wiring,
* a spare output drives anything,
* a spare flop is clocked or is not LVT, or a spare is SLVT,
* a logic cell is farther than the reach limit from its nearest cluster,
* a spare stands in a macro halo, or in a channel outside a site.

It runs with every other own script on both spare layouts, and on bad inputs written from each layout, each of which must fail with its own fault: a full cluster removed, a channel cluster removed, an untied input, an RVT flop and a clocked flop.
The equivalence checker compares each spare netlist, with scan held off, with its grade's synthesized netlist. The spares drive nothing, so the comparison must find them unobservable.

CI cannot build the routed start databases, so the early checks of the spare levels in CI read the grades' synthesized netlists, which hold no spares.
CI therefore also runs the spare script on the detailed-placement database of its own flow for each grade, and the spare check on the result without the product layouts' cluster counts and without tie-net wiring (``spare-850-placed`` and ``spare-950-placed``).

Metal-only fixes
~~~~~~~~~~~~~~~~

A fix on a spare layout changes only the wiring on M2 to M7 and the vias that join it to the pins it uses:

* Spares are taken from the nearest cluster, and from a channel cluster for a fix at the capture SRAMs' pins or at the loader by the coefficient SRAMs.
* Only the inputs that the fix uses are taken off the tie net, by cutting the tie wire in metal. They and the outputs used are wired on M2 to M7, and every other input stays tied.
* Cells, fill and taps, M1 and the vias down to it at the cell pins stay as they are, apart from the new connections. M8, M9 and V8 are not touched.

A spare flop takes its clock from a leaf of its own clock and gating:

* never an ``apb_clk`` leaf for a ``core_clk`` flop,
* the capture's gated leaf only where the fix belongs behind that gate,
* never a leaf that drives a port register. The leaves of the east strip feed port registers that meet the 300 ps insertion target by 0.9 ps at 850 MHz, and the flop's clock pin with 5 to 20 um of wire adds 0.5 to 5 ps at SS.

Near the east or west edge the flop takes the free-clock leaf that the 1.1 ECO's source flop and trigger delay line use.
After the change, insertion at the port registers (own port-clock check) and hold at FF in both modes are checked again, and the fix is signed off as a level of its own with a [frozen] table like those of the spare levels.
If the flop joins a scan chain, the chain files and the scan-balance check must follow it.

Release 1.4, a change in metal alone
------------------------------------

Release 1.4 makes one functional change in both product layouts with spare gates and signal wiring alone: lock events are recorded only while ``CTRL.PLL_EN`` is set, and ``ID`` reads 0x414C4503 (note "Interface", section "Lock events").
The 1.3 spare layouts are the start. Cells, fill, taps and places stay exactly as they are, the grid is not touched, and only wiring and vias from V1 to M7 change.
One set of scripts serves both grades (``flow/metal_eco.py``, ``flow/metal_eco.tcl``, ``flow/metal_route.tcl`` and the splice of release 1.3), with its rules in ``metal/metal.mk``.

Finding the change
~~~~~~~~~~~~~~~~~~

The two grades' netlists were synthesized apart and differ, so no instance is named.
For each changed register bit (``u_regs.irq_status[1]``, ``u_regs.irq_status[4]`` and ``u_apb.apb_prdata[0]``) the script takes the fan-in cone of its D pin in the grade's own netlist, back to registers and ports, and the cone of the same register in the grade's synthesis of the 1.4 RTL.
Register names are kept by synthesis, so the two cones meet at the same inputs, 18 to 21 of them.
Both cones are simulated over every combination of those inputs from the cells' Liberty functions.

A pin may be cut where it is the register's D pin or an input of a cone cell that feeds this register alone.
For each such pin the script finds where the register's next state depends on the pin's value, and lists every new driver that gives the 1.4 next state on all input combinations: an existing net (a wire), or one spare INV, NAND2 or NOR2 fed by two nets of the cone or by buffered and inverted copies of its inputs.
At 850 MHz it lists 2, 14 and 478 rewrites for the three bits, at 950 MHz 1, 14 and 3 (run record "Metal-only change", run M-2).

The 850 MHz ID bit differs because its netlist is the 1.0 netlist changed by the 1.1 ECO, which forced bit 0 low behind an AND gate (``eco1_id_bit_zero``). Taking that gate's second input from the APB reset restores the 1.0 term, which is the 1.4 value, with no spare.
At 950 MHz the grade's own synthesis built bit 0 as ``NOR2(core_up, ~paddr[2])``, and a spare NAND2 of ``core_up`` and ``paddr[2]`` takes its place at the read multiplexer. The old term is then left with its driver alone.

Choice by slack
~~~~~~~~~~~~~~~

Nothing can be resized in metal, and a tap adds a branch and a pin to its net (``ctrl[0]`` also feeds the PLL's clear and gate enable, and the read multiplexer into ``hs_rdata``).
The script therefore tries each rewrite on the spare layout with the three nearest clusters that still hold the gate, estimates the wires from placement, and reads the worst setup and hold slack of every path through the tapped nets, the cut pin's net and the new net.
The rewrite whose worst path keeps the most setup slack wins. Within 1 ps, the spread of the estimate, a rewrite without a spare wins, then the one whose changed nets have fewer sinks to route again, then the shorter wire.
A rewrite may not take hold at the fast corner below zero. Where a wire alone serves, no spare gate is tried, so that the spares stay for later fixes.

.. list-table::
   :header-rows: 1

   * - bit
     - 850 MHz
     - 950 MHz
   * - ``irq_status[1]``
     - ``spare_f18_nand1`` of the PLL's ``locked`` (QN) and ``pll_en`` into the event gate's ``C1``
     - ``spare_f14_nand1`` of the same two signals into the event gate's ``C1``
   * - ``irq_status[4]``
     - ``spare_f18_nor1`` of ``~pll_en`` and ``~locked`` into the event gate's ``A2``
     - ``spare_f20_nor0`` of ``~locked`` and ``~pll_en`` into the event gate's ``A2``
   * - ``apb_prdata[0]``
     - wire: ``eco1_id_bit_zero/B`` from the APB reset
     - ``spare_f14_nand0`` of ``core_up`` and ``paddr[2]`` into the read gate's ``A3``

The script writes the rewrites found, every trial with its slacks, the spares used with each connection, and the changed nets with their sinks (``metal_rewrites.tsv``, ``metal_choice.tsv``, ``metal_spares.tsv`` and ``metal_nets.tsv`` in each metal layout's folder).
It counts three kinds of changed net apart:

.. list-table::
   :header-rows: 1

   * - nets
     - 850 MHz
     - 950 MHz
   * - start nets routed again (a pin lost or gained, tie nets of the clusters drawn on included)
     - 8
     - 8
   * - start nets emptied (driver alone, no wiring kept)
     - 0
     - 1
   * - new nets
     - 2
     - 3
   * - spares used, clusters drawn on
     - 2, 1 (f18)
     - 3, 2 (f14, f20)

No spare flop is needed, so the spare-flop clock procedure of section "Release 1.3, spare cells" is still not exercised.
The spares left in each cluster drawn on are listed by the spare check: f18 keeps 10 of its 12 cells at 850 MHz, and at 950 MHz f14 keeps 10 and f20 keeps 11.

Routing of the change
~~~~~~~~~~~~~~~~~~~~~

A net that loses a pin keeps no start wire, because a wire left on that pin would short it to the pin's new net. The script therefore deletes the start wiring of every changed net before the layout is written, and a net left with its driver alone stays unwired.
A net that only gains a pin is also routed again whole: in the scratch session the router routes only nets without wiring and holds every other net as fixed metal, so it cannot add a branch to kept wiring.
As in release 1.3, a scratch session read from the edited DEF makes every other net, clock nets included, special wiring with its shapes as they are (33,659 nets at 850 MHz and 34,592 at 950 MHz), routes the changed and new nets globally and in detail, and checks wiring and antennas. Their NETS entries are then spliced into the edited DEF.
Both grades routed with 0 violations, 0 wiring faults and 0 antenna faults, so no antenna diode was needed.
No cell was added, removed or moved, and the router kept every V1 pad inside its cell pin, so M1 is unchanged (section "Masks" below).

Each metal layout is signed off as a level of its own with the locked limits of its grade. The [frozen] table keeps the ports, pins, pin order, outline, placement, base layers and clock tree of the spare layout, and its V7, M8, V8 and M9 shapes. M1 is left out, because every V1 via that the change adds or removes lands on it; the cells that own M1 are held by placement and base_layers.
The goals ask for 0 cells added, removed, moved or resized, and for at most the script's total of changed and new nets to be rerouted: 10 at 850 MHz and 12 at 950 MHz.

Masks
~~~~~

The own mask check (``checks/masks.py``) XORs each metal layout's GDS with its spare layout's, layer by layer on merged shapes, and compares the special nets of both DEFs.
It fails where a layer below M1 or above M7 differs or where the special nets differ, and it lists M1 where a V1 pad left its pin.
In both grades exactly the twelve layers from V1 to M7 differ, and the special nets are identical, so the masks to remake are V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7.
The check fails on a spare moved by one site and on a grid strap removed.

CI cannot build the routed spare layouts. It runs the same scripts on the spare layout that it places itself for each grade, then the spare check with the list of used spares and an equivalence proof of the netlist that the change writes (``metal-850-placed`` and ``metal-950-placed``).
CI's 850 MHz placement holds the 1.0 function, because the 1.1 change exists only as an ECO on the routed 1.0 layout. There the reference is the 1.0 RTL with the lock-event part of the 1.4 patch, and the ID bit, which 1.0 already reads as 1.4 does, is left as it is. The 850 MHz ID rewrite is therefore made only by the release run.
Routing, the mask check, the frozen comparison and sign-off of the metal levels run only in the release run.

Release 1.5, the low-power revision
-----------------------------------

Release 1.5 lays the 850 MHz grade out again from the 1.4 function, in the released slot, with its power recovered (level ``ale_top_lp``).
The die, the core inset, the macros, the pin places of the routed 1.0 layout, the bumps and the sized grid are those of every 850 MHz release. Placement and the clock tree are new.
The flow is the 950 MHz grade's, run at 850 MHz (``flow/config_lp_base.mk``), with the spare clusters placed after detailed placement and the revision's own levers (``flow/config_lp.mk``, ``lp/lp.mk``).
The run record "Power recovery" gives the breakdown, the budget of each lever and each lever's gain.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Of the 12.91 mW of logic in 1.4, the corrector takes 6.1 mW, the PLL 2.4 mW, the ingest and capture 1.4 mW, the LMS 0.8 mW and the clock network 2.0 mW.
Registers take 4.4 mW, nearly all of it in their clock pins. The 456 registers on the free tree that hold through the window still cost 0.46 mW, about 1.0 uW each, and another 1,138 that hold behind open gates cost as much again.
Leakage is 0.03 mW and the hold buffers 0.04 mW, so threshold voltage is no lever at TT and follows timing as before.

Gates on held registers
~~~~~~~~~~~~~~~~~~~~~~~

The power patch (``eco/rtl_1_5.patch``, after the 1.4 patch) puts 18 clock gates through ``ale_clock_gate``, each with ``test_mode`` on its test enable, so that shift clocks every flop behind it.
Each gate is enabled by the condition under which the RTL already writes its registers, and each register keeps its enable in its own logic, so no value changes in any cycle.

.. list-table::
   :header-rows: 1

   * - registers
     - bits
     - gate enable
     - clock in
   * - corrector active set ``coef0`` to ``coef4``
     - 5 x 20
     - ``swap_go`` and ``swap_delay[1]``, ``[3]``, ``[5]``, ``[7]``
     - ``clk``
   * - coefficient store ``fg_valid``, ``bg_valid``
     - 64 + 64
     - APB write of the foreground bank, write-back grant
     - ``clk``
   * - capture ``rd_data``, ``rd_word``
     - 64 + 11
     - read sample, read request
     - ``clk``
   * - LMS ``delta``; ``a``, ``lms_count``, ``orth_bin``; ``wb_set``, ``wb_count``, ``wb_bin``
     - 63, 122, 122
     - the LMS gate's enable and the update state, a load or an apply, an apply
     - ``clk``
   * - LMS accumulators
     - 108
     - the LMS gate's enable and a tap strobe while accumulating, or any other state
     - ``clk``
   * - PLL step registers (oscillator, observation, phase detector, notch delay line, loop filter, replicas)
     - 532
     - the PLL gate's enable and ``clear | step[j]``, j = 0 to 4
     - ``clk``

Every gate stands at the root of the branch that it stops, so the tree behind it stops with its registers.
The gates of the LMS sets and of the PLL steps were first placed behind their unit's own gate (run P-7 of the record). The tree builder balanced the PLL's tree to the step gates, so the flops that that gate drives directly came 78 ps ahead of the rest, and sign-off's port skew failed where a scan chain ended on one of them; balancing it the other way made the PLL the latest branch and pushed the port registers to 317 to 328 ps.
Each of these gates now takes its unit's enable ANDed with its own on ``clk``, which clocks its registers in exactly the same cycles (the wrapper's reset term holds both forms open in reset), and no register sits behind two gates.

Clock tree
~~~~~~~~~~

A fresh tree in the released slot reaches the port registers later than the 1.0 tree did: the baseline, with the 850 MHz settings, read 309.1 to 318.4 ps at SS on extraction, against the 300 ps target, because the tree builder delays the west port registers through chains of single BUFx6f to the latest branch under its 20 ps bound on all skew.
The revision eases that bound to 45 ps, the figure that the tree builder's own report leaves room for, and drives the trunk's second stage and the tree's root with BUFx24 in place of BUFx12.
The port registers are still sized together after the tree to within 18 ps on the placement estimate (``flow/port_clock.tcl``).
The chains' first and last flops are port registers of the scan pins, so the stitch puts them on flops behind no gate (``SCAN_ENDS_UNGATED``) and the reorder keeps both in place.
Leaves aim at 37.8 ps of clock-pin slew, under the 45 ps that a spare flop hung on a leaf in metal needs, and the tree's buffers are the tree builder's LVT sizes. Driving the clusters with LVT BUFx4 to BUFx8 added 32 leaves and 0.29 mW and was taken back (run P-3).

Sizing
~~~~~~

Synthesis prices switching by a run of the ports from the reset to the end of the workload's window (``build/lp/power/ports.vcd``), beside area and the clock, with no clock gate of its own, so every gate is one of the RTL's.
After global routing, a session of its own gives the slack of every path that repair left to power and area, on the global route's parasitics: cells are downsized or take a higher threshold while the worst setup slack stays above about +12 ps there (``flow/power_recovery.tcl``). The cells on the handshake crossings are held through it (2,171 cells behind 80 start registers), so that a later shift-mode hold repair cannot take a crossing past its one-period bound.
The post-route repair then restores 22 ps of setup where a path falls under it, and keeps 12 ps of hold in hand, as the 950 MHz grade does.

After the last repair the flow times both modes at both corners on its own extraction and stops before the finish if setup falls under +20 ps or hold is missed (``flow/route_gate.tcl``, ``ROUTE_SETUP_FLOOR``). The setup checks hold the one-period bounds of the crossings too. ``make lp-gate-case`` puts four hold buffers behind a handshake address register of the routed design, as a shift-mode hold repair could, and the gate stops the flow in functional mode.

Spares
~~~~~~

The 1.3 script places the clusters in the flow, on the legal placement after detailed placement, with the 1.3 rules and settings (``flow/place_spares.tcl``): 620 cells in 45 full and 10 channel clusters, the farthest open logic cell 18.09 um from a full cluster and channel logic 18.15 um from a channel cluster.
Before detailed placement the cells are not yet legal, and some overlapped the macros, 37.7 um from any candidate place, so the script could not run after global placement as the plan said.
The spare gates and their tie nets are held, so that repair neither sizes nor removes them. The spare flops stay free until the tree is built, since a held flop stops the tree builder, and are held from the power recovery on: left free, the recovery gave all 55 an RVT master, which the spare rules bar. The flow's layout checks allow exactly the spare flops as unclocked registers.

Result
~~~~~~

Sign-off gives SIGNOFF PASS at 27.083 mW, 11.483 mW of logic against 12.911 mW in 1.4 (run record "Power recovery", run P-9).
Setup is +36.8 ps at SS in functional mode (+23.1 ps in 1.4), hold +6.3 ps at FF in shift mode and +11.6 ps in functional mode, with 505 hold buffers.
The port registers read 284.4 to 300.9 ps at SS on sign-off's extraction, with 16.5 ps of skew: 0.9 ps over the 300 ps target, at ``u_ingest.in_trig`` on the west side. The revision is therefore not the product, and the miss stands in signoff/pending.
The largest clock-pin slew is 28.1 ps, SLVT is 6.4% of the cells, utilization 56.0% of the frozen core, and the static drop at 1.25 times the power 0.45% on ``VDD`` and 0.43% on ``VSS``.

Traded units
~~~~~~~~~~~~

The recovery and the power-priced synthesis left more paths under the +110 ps that a routed tap cost in 1.4 (section "Release 1.4, a change in metal alone"). Against the baseline the count at SS rose in the corrector (216 endpoints against 181) and in the PLL (155 against 108), and fell in the LMS (57 against 63).
A later metal fix that taps a net of the corrector or the PLL must therefore be judged on a routed trial, not on the placement estimate that the 1.4 change script uses.
No path is traded below +20 ps after routing: the timing gate read +21.8 ps on the flow's own extraction and sign-off +36.8 ps. The handshake crossings were held, and the worst of them keeps +213.2 ps against its one-period bound.

Release 1.6, the revision closed at the port registers
------------------------------------------------------

Release 1.5 left the revision 0.9 ps over the 300 ps insertion target at the port registers.
Release 1.6 closes it at its cause in the revision's flow settings alone and hands the revision off as the 850 MHz product; the run record "Port-register insertion" gives the diagnosis and the attempt.
The seven released layouts keep their settings, and every new option of the shared scripts is off for them.

Gates at their sinks
~~~~~~~~~~~~~~~~~~~~

Placement puts a clock gate beside its enable logic, since the gate's output net reaches the tree builder only after placement.
On the 1.5 layout the capture gate stood 47.6 um north of the capture bank whose eight SRAMs and 81 write registers it clocks; the tree builder reached them with four levels, and on sign-off's extraction its latest register arrived 152.6 ps after the gate's clock pin, which already stood at the tree's earliest point. Every free register, the port registers among them, was balanced to that branch through chains of single buffers.
The register file's gate stood 53.1 um from its sinks in the same way, and seven of the 27 gates stood 34 to 58 um from theirs.

Before the gated trees are built, the revision moves each gate that stands further than 10 um from the centre of its sinks' clock pins to that centre and legalises it (``CLOCK_GATES_AT_SINKS`` in ``flow/clock_tree.tcl``): 19 gates move, by 10.6 to 57.4 um.
The register file's branch then loses a level, the capture branch keeps four (its sinks span the whole bank), the free tree's latency falls by 8 to 14 ps, and the west port registers drop from 6 or 7 levels below the tap, 2 or 3 of them single-load buffers, to 5 levels with one.
The moved gates lengthen the wires from their enable logic; the gates' enable pins carry setup and hold checks in the cells' Liberty, which sign-off's timing meets.

Port registers through the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port-register step sizes the port registers' clock buffers toward 280 ps on the placement estimate (``PORT_CLOCK_MAX``), since the estimate has read them up to 17.2 ps early against sign-off; the fix is sized for 297 ps at sign-off, 3 ps inside the target, as the 950 MHz grade holds.
From then on the port registers and the clock cells on their paths are held through the power recovery and the post-route repair (``PORT_CLOCK_HOLD``, ``flow/port_registers.tcl``), and the timing gate after the last repair times their insertion and skew on the flow's own extraction and stops the flow above 300 ps or 30 ps (``PORT_GATE_MAX``, ``PORT_GATE_SKEW``).
The same gate stops the flow when the route stage's power estimate is over 11.80 mW of logic (``route-power-gate`` in ``lp/lp.mk``), since sign-off has read 0.21 mW under that estimate and the goal leaves 11.60 mW.
``make lp-gate-port-case`` (two delay cells ahead of a west port register's clock pin) and ``make lp-gate-power-case`` (the baseline's routed layout, 13.373 mW) show both parts stopping the flow.

Result
~~~~~~

Sign-off gives SIGNOFF PASS at 26.929 mW, 11.329 mW of logic (run A-1 of the record "Port-register insertion").
The port registers read 277.7 to 291.9 ps at SS on sign-off's extraction, with 14.2 ps of skew, and 174.1 to 185.2 ps at FF: 8.1 ps inside the target. The latest is now an east output register of the corrector; the west registers read 279.5 to 287.0 ps.
Setup is +34.0 ps at SS in functional mode, hold +29.9 ps at SS, +8.9 ps at FF in functional mode and +7.6 ps in shift mode, with 548 hold buffers (505 in 1.5, 307 in 1.4).
Synthesis gives 28,847 cells, the 18 clock gates included, and the layout holds 32,725 with the spares.
The largest clock-pin slew is 27.1 ps, SLVT is 5.6% of the cells, utilization 56.02% of the frozen core, and the static drop at 1.25 times the power 0.48% on ``VDD`` and 0.43% on ``VSS`` (own check).
The trunk routes straight: 118.7 um from the port's buffer to the tap.

Power keeps 0.27 mW in hand under the 27.2 mW goal.
The stage estimates are calibrated on the baseline P-1 and on the three revision runs taken to sign-off (P-7, P-9 and A-1), in each of which the route estimate less 0.21 mW foretold sign-off within 0.01 mW. The flow's power gate at 11.80 mW of logic rests on that.
The recovery trades only where the worst path stands above the slack that it keeps, and the worst path stood at 16.0 ps before it in A-1.
A run in which it does not trade ends about 0.5 mW higher, as P-8 did (11.99 mW of logic foretold), and the power gate stops it.

Metal-only fixes on the revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The revision is the base of later metal fixes at 850 MHz. The procedure of section "Release 1.3, spare cells" (subsection "Metal-only fixes") and the scripts of release 1.4 apply to it, with these differences:

* Its spare clusters were placed by the 1.3 script in the flow, after detailed placement, not on a routed layout: 620 cells in 45 full and 10 channel clusters (632 in the 1.4 product), the farthest open logic cell 18.07 um from a full cluster and channel logic 18.57 um from a channel cluster. The map below draws them.
* The recovery and the power-priced synthesis traded paths below the +110 ps that a routed tap cost in 1.4: at SS 235 endpoints of the corrector, 170 of the PLL and 64 of the LMS are below it (181, 108 and 63 in the baseline of release 1.5). A metal fix that taps a net of the corrector or the PLL is judged on a routed trial, not on the placement estimate that the 1.4 change script uses.
* The gates stand at their sinks' centres, so a spare flop that belongs behind a gate takes a leaf of that gate's branch near the gate's registers, not near its enable logic.
* The port registers meet the insertion target by 8.1 ps, so a spare flop with 5 to 20 um of wire on a port-register leaf (0.5 to 5 ps) would keep the target; the rule of section "Release 1.3, spare cells" still keeps spare flops off those leaves.
* Hold at FF is +7.6 ps in shift mode and +8.9 ps in functional mode; a fix that adds a register on a short path checks hold at FF in both modes again, as the 1.3 procedure asks.

.. figure:: spare_map_lp.png

   The revision's spare clusters over its SRAMs (grey) and logic density (green): full clusters as dots with their 20 um reach, channel clusters in dashed boxes, LVT clusters red and RVT clusters blue (``make lp-spare-map``, ``flow/spare_map.py``).

Release 1.7, the low-power revision of the 950 MHz grade
--------------------------------------------------------

Release 1.7 lays the 950 MHz grade out again from the 1.4 function with the power patch (level ``ale_top_950_lp``) and hands it off as the 950 MHz product; the run record "950 MHz power recovery" gives the breakdown, the baseline and the runs.
The 850 MHz revision's make rules serve both grades: ``LP_GRADE`` picks the grade, ``make lp950-TARGET`` runs a revision target at 950 MHz, and each grade's folder (build/lp, build/lp950) fixes its period, workload window, constraints and SRAM sum for the power estimates.
``flow/config_lp_950.mk`` includes the 850 MHz revision's configuration and adds three settings; the 850 MHz revision and the seven released layouts keep theirs, and every new option of the shared scripts is off for them.

Recovery in functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 1052.63 ps the scan enable reaches the registers' scan inputs through a tree that only the post-route repair sizes, and on the global route it read -60 ps, so the recovery, which trades only above its own margin, traded nothing.
The 950 MHz revision's recovery times the functional mode with scan enable and test mode held low, as sign-off's functional mode does, and holds the 343 buffers of their trees (``RECOVERY_FUNCTIONAL``); shift mode is still repaired and gated after routing.

Sink clusters
~~~~~~~~~~~~~

With the tree builder's own sink clusters the 950 MHz tree got one level more above the gates than the 850 MHz one, a root with two loads; the capture gate's clock pin came 27 ps later and its four-level branch across the bank set the tree's latency, to which the port registers were balanced (314 ps on the flow's extraction).
Clusters of up to 30 sinks within 60 um (``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``) give fewer leaves, one level less, and a capture branch of three levels; the port registers then read 284.6 ps on the placement estimate, and the largest slew at a register falls from 38.7 to 33.1 ps.

Trunk guide
~~~~~~~~~~~

Every revision run reads the trunk's length from its guides after global routing and stops before detailed routing above 128.7 um, 10 um over the straight 118.7 um of the 850 MHz revision (``TRUNK_ROUTE_MAX``, ``flow/trunk_route.tcl``); it also times the port registers on the global route.
With the clusters above, the global router ran the trunk 5.7 um off its line over the capture bank, where the wide trunk needs more of a gcell than the two M6 straps beside it leave, 130.0 um in all.
The 950 MHz revision lays the trunk's guide straight across the bank in the free M6 track between the straps (``TRUNK_GUIDE``, ``flow/trunk_guide.tcl``), keeping the guides at its pins; detailed routing then draws it 115.7 um long.
``make lp950-trunk-case`` and ``make lp-trunk-case`` take the trunk's guides round the capture bank (183.7 um) and stop the flow.

Result
~~~~~~

Sign-off gives SIGNOFF PASS at 30.158 mW, 12.720 mW of logic, 0.84 mW under the goal (run A-3 of the record "950 MHz power recovery", DEF 91a17f7e).
The port registers read 294.7 ps at SS on sign-off's extraction with 18.2 ps of skew, and 186.9 ps at FF: 5.3 ps inside the target.
Setup is +35.7 ps at SS in functional mode and hold +6.7 ps, with 462 hold buffers; the worst gate-enable path keeps +193.5 ps at SS.
Synthesis gives 29,013 cells, and the layout holds 32,822 with 656 spares in 48 full and 10 channel clusters.
SLVT is 10.7% of the cells, and the static drop at 1.25 times the power 0.46% on ``VDD`` and 0.49% on ``VSS`` (own check).

Metal-only fixes on the 950 MHz revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The procedure of the 850 MHz revision (section "Release 1.6, the revision closed at the port registers") applies, with these differences:

* The spares are 656 cells in 48 full and 10 channel clusters (620 in ``ale_top_950_metal``); the farthest open logic cell stands 18.63 um from a full cluster and channel logic 18.17 um from a channel cluster. The map below draws them.
* The recovery traded more at 950 MHz: at SS 496 endpoints are below +110 ps (corrector 268, PLL 158, LMS 51, the coefficient conversion 19), and the worst paths of the corrector and the PLL keep +35.7 and +35.9 ps. A fix that taps a net of these units is judged on a routed trial.
* The port registers meet the insertion target by 5.3 ps; spare flops stay off their leaves.
* The trunk keeps its straight guide; a fix that reroutes near the trunk must leave the trunk's M6 track between the straps free.
* Hold is +6.7 ps at its worst; a fix that adds a register on a short path checks hold at FF in both modes again.

.. figure:: spare_map_lp950.png

   The 950 MHz revision's spare clusters, drawn as in the 850 MHz revision's map (``make lp950-spare-map``).

Release 1.8, the LMS window change in metal
-------------------------------------------

Release 1.8 makes one functional change in both products with spare gates and signal wiring alone: a write of ``LMS_CFG`` discards the LMS window that is settling or being counted (note "Numerical PLL and LMS adaptation", section "LMS adaptation").
The routed revisions ``ale_top_lp`` and ``ale_top_950_lp`` are the start, and the changed layouts are the levels ``ale_top_lp_metal`` and ``ale_top_950_lp_metal``.
Cells, fill, taps and places stay exactly as they are, the grid and the clock tree are not touched, and only wiring and vias change, from V1 to M5 at 850 MHz and from V1 to M6 at 950 MHz.
Two new scripts find and make the change (``flow/metal_lms.py``, ``flow/metal_gates.tcl``), and the routing, splice and finish of release 1.4 follow, with the rules in ``lpm/lpm.mk``.

The change in gates
~~~~~~~~~~~~~~~~~~~

The register file passes its ``LMS_CFG`` write enable to the LMS, and a write in ``IDLE``, ``SETTLE`` or ``ACCUMULATE`` sends the LMS state to ``IDLE`` (``eco/rtl_1_8.patch``).
``IDLE`` is 0, and from these three states and from ``UPDATE`` the next state never has bit 2 set, while bits 1 and 0 of ``UPDATE``'s next state are 0 already.
In gates the change is therefore ``D = D_old & ~(enable & ~state[2])`` at the D pins of ``state[0]`` and ``state[1]``, and ``state[2]`` keeps its logic.

The search of release 1.4 (one wire or one spare gate, over every input combination of the register's cone) cannot serve here, because the cones of the state bits have 59 inputs and the new term comes from the register file's address decode.
``flow/metal_lms.py`` finds the write enable in the grade's own netlist instead: the net in the cones of all eight ``LMS_CFG`` flops for which, with the core out of reset, every flop's next state is its write data where the net is high and its own value where it is low, on every input combination of its cone.
In both grades two nets qualify, the decode's output and the output of a hold buffer on it, and the script takes the decode (``_07113_`` at 850 MHz, ``_08140_`` at 950 MHz).
``~state[2]`` is the flop's own inverting output.
The script then checks the rewrite of all three state bits against the grade's 1.8 synthesis on random patterns, half of them aimed at a write of ``LMS_CFG`` (4,141 patterns in each grade with the window discarded), and writes the plan: a NAND2 of the enable and ``~state[2]``, and for each of the two bits a NAND2 of the old next state and that term followed by an inverter into the D pin.

``flow/metal_gates.tcl`` puts each gate on the nearest free spare of its kind to the flop that it feeds, clears the flow's hold on the spares that it uses, moves the D pins, and deletes the start wiring of every changed net as the 1.4 script does.

.. list-table::
   :header-rows: 1

   * - gate
     - 850 MHz
     - 950 MHz
   * - enable and ``~state[2]``
     - ``spare_f26_nand1``
     - ``spare_f25_nand0``
   * - ``state[0]``
     - ``spare_f26_nand0``, ``spare_f26_inv0``
     - ``spare_f25_nand1``, ``spare_f25_inv0``
   * - ``state[1]``
     - ``spare_f19_nand1``, ``spare_f26_inv1``
     - ``spare_f21_nand1``, ``spare_f25_inv1``
   * - distance from the flop
     - 10.2 to 22.8 um
     - 8.4 to 9.8 um
   * - start nets routed again, emptied, new nets
     - 6, 0, 5
     - 6, 0, 5

The start nets routed again are the enable, ``~state[2]``, the two old next-state nets and the tie nets of the two clusters drawn on.
On the placement estimate the worst path through the cut pins and the tapped nets went from +214.8 to +73.5 ps of setup at 850 MHz and from +146.2 to +52.5 ps at 950 MHz, and hold from +24.3 to +32.8 ps and from +26.1 to +32.0 ps.
The scratch routing session of release 1.4 routed the 11 nets of each grade with 0 violations, 0 wiring faults and 0 antenna faults.
On sign-off's extraction the worst path through the change keeps +131.1 ps of setup at 850 MHz and +54.8 ps at 950 MHz in functional mode (into ``state[1]``, from the PLL's ``locked``), and hold at FF keeps +31.1 ps or more (run record "Release 1.8", section "Paths through the change").
Each cluster drawn on keeps its flop: at 850 MHz ``f26`` keeps 8 of its 12 cells and ``f19`` 11, and at 950 MHz ``f25`` keeps 8 and ``f21`` 11.

.. figure:: lms_change_850.png

   The 850 MHz change: the nine signal nets that it routed, highlighted over the cells around the LMS state flops (``make lpm-change-images``). The tie nets of the clusters drawn on are left out.

.. figure:: lms_change_950.png

   The same at 950 MHz.

Masks and levels
~~~~~~~~~~~~~~~~

The mask check against the revision finds V1, M2, V2, M3, V3, M4, V4 and M5 changed at 850 MHz, and V5 and M6 as well at 950 MHz, where the router took the enable and the new term up to M6 on their way to the state flops. M1 and the special nets are unchanged in both.
Each level's [frozen] table keeps the ports, pins, pin order, outline, placement, base layers and clock tree of its revision with its V7, M8, V8 and M9 shapes, and its goals ask for no cell added, removed, moved or resized and for at most the 11 nets of the script's report rerouted.
The reference netlist of each level is the grade's synthesis of the 1.8 RTL. The changed netlist is proved equal to it and it to the RTL (``make lpm-equivalence``).
Both levels give SIGNOFF PASS with the figures of their revisions: 26.929 and 30.158 mW, setup +34.0 and +35.7 ps, hold +7.6 and +6.7 ps at FF in shift mode, and the port registers' insertion and skew of their revisions (291.9 and 14.2 ps, 294.7 and 18.2 ps at SS), since the tree is untouched.
Synthesis of the 1.8 RTL without the power pricing gives 26,845 cells at 850 MHz and 27,456 at 950 MHz; the layouts hold the revisions' cells.

CI cannot build the routed revisions. It runs the plan on the placed netlist of each revision that it builds, the plan on a bad input (the 1.8 synthesis against the 1.4 synthesis, which has no discard, must fail its check), the block-level window test with its bad inputs, the equivalence of both 1.8 syntheses with the RTL, and the levels' early checks on the 1.8 synthesis.
The edit, routing, masks, equivalence of the changed netlists and sign-off run only in the release run.

Release 1.10, the products laid out again
-----------------------------------------

Release 1.10 lays each grade's product out again from the 1.10 RTL (note "Numerical PLL and LMS adaptation", section "LMS adaptation"), as levels ``ale_top_lp10`` and ``ale_top_950_lp10``, with the revisions' rules and scripts; release 1.11 lays ``ale_top_lp10`` out again with the 850 MHz settings of the sections "Placement density" and "Recovery" below, under the 850 MHz power goal. Both levels use ``lp/lp.mk``, which takes them as grades ``850r`` and ``950r`` (``make lp10-TARGET``, ``make lp10_950-TARGET``) and builds them under build/lp10 and build/lp10_950.
``flow/config_lp10.mk`` and ``flow/config_lp10_950.mk`` include the revisions' configurations and add the settings below; the released levels keep theirs, and every new option of the shared scripts is off for them.
The run records "LMS fundamental canceller and the release 1.10 layouts" and "The 850 MHz product under its power goal" give every run.

Clock tree and port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The canceller, its accumulator and the PLL's ``u`` add about 130 clock pins behind gates, and the tap then reaches 3,711 sinks against 3,582: the tree builder gives the free tree seven levels in place of six, and the gates' clock pins come 15 to 20 ps later.
Runs that differed in the netlist alone then put the latest port register anywhere from 276 to 309 ps on the placement estimate, so neither sizing nor the cluster size held the 300 ps target.
The port registers are therefore built 25 ps ahead of the tree as skew (``PORT_CLOCK_EARLY``): before the free trees are built their clock pins get a latency 25 ps under the rest, which the tree builder turns into skew and takes away again.
Clusters of up to 40 sinks within 60 um serve both grades.
At 850 MHz the lead costs the clock network about 0.2 mW.

Placement density
~~~~~~~~~~~~~~~~~

The standard cells fill about 31% of the rows. The slot's placement density of 0.40 spreads them over about four fifths of the rows, and every net is longer for it; the power that the workload switches follows the wire.
At 850 MHz the cells are placed at a density of 0.55 (``PLACE_DENSITY`` in ``flow/config_lp10.mk``): the placement's wire length is 6.5% shorter and the routed one 7.4% (260,939 um against 281,897 um on sign-off's extraction), the latest port register comes 9 ps earlier on the flow's extraction, and the spare clusters still reach every open logic cell within 17.90 um.
The 950 MHz level keeps 0.40.

Recovery
~~~~~~~~

The router takes a power recovery back whole where it ends under zero slack, and its first step sizes most of the block at once. At 850 MHz it keeps 5 ps of setup (``RECOVERY_SETUP_MARGIN``), and the cells on paths with less than 45 ps of setup slack on the global route are held out of it (``RECOVERY_HOLD_SLACK``): unheld, the first step took the worst of the corrector's product paths from +15.6 to -10.1 ps on the global route, and the whole recovery was taken back. With them held it resized 5,915 cells.
At 950 MHz it spent the corrector's products below the +20 ps floor in four runs out of six and keeps 20 ps.
Where its repair takes out a held cell (95 to 143 buffers on the handshake paths at 950 MHz) the script reports the cells by name instead of stopping on them; the timing gate and sign-off still time every crossing.

Trunk
~~~~~

The trunk's guide is laid straight across the capture bank in both grades. A pin's guides are kept only within two gcell rows of the pin, since the first 950 MHz run kept a 34 um stub of the router's detour at the tap; the kept guides of the released 950 MHz revision all lie within those rows.

Result
~~~~~~

.. list-table::
   :header-rows: 1

   * - figure at SS on sign-off's extraction unless named
     - ``ale_top_lp10`` (W-3, DEF 0941e846)
     - ``ale_top_950_lp10`` (T-17, DEF 258e3bcc)
   * - verdict
     - SIGNOFF PASS, every own check passed
     - SIGNOFF PASS, every own check passed
   * - power on the workload window at TT
     - 26.964 mW, 11.364 mW of logic (goal 27.2 mW)
     - 30.877 mW, 13.439 mW of logic (goal 31.0 mW)
   * - setup in functional mode, hold at FF in functional and shift mode
     - +35.4 ps; +11.7 and +8.0 ps
     - +46.9 ps; +10.2 and +10.2 ps
   * - port registers (own check), mean arrival at the ports
     - 274.4 ps, skew 14.9 ps; 268.2 ps
     - 297.5 ps, skew 7.2 ps; 297.6 ps
   * - trunk, routed on its guide
     - 117.0 um on the global route
     - 116.4 um on the global route
   * - cells synthesized, placed; hold buffers
     - 30,345, 33,797; 353
     - 30,951, 34,939; 442
   * - spares
     - 716 in 53 full and 10 channel clusters, the farthest open cell 17.90 um from a full one
     - 704 in 52 full and 10 channel clusters, the farthest open cell 18.12 um from a full one
   * - SLVT, static drop at 1.25 times
     - 6.9%; 0.42% and 0.39%
     - 12.3%; 0.47% and 0.59%

Both levels are the products: ``ale_top_950_lp10`` from release 1.10 and ``ale_top_lp10`` from release 1.11.
The routed layouts are pictured in ``doc/layout_lp10.png`` and ``doc/layout_lp10_950.png``, written by ``make lp10-layout-image`` and ``make lp10_950-layout-image``.
The port registers of the 950 MHz level meet the target by 2.5 ps on sign-off's extraction against 17.6 ps on the flow's (299.1 ps), and its power the goal by 0.12 mW; the 850 MHz level meets them by 25.6 ps and 0.24 mW. A metal fix on either is judged on a routed trial, as on the revisions.

Builds and sign-off
-------------------

The products are ``ale_top_lp10`` at 850 MHz and ``ale_top_950_lp10`` at 950 MHz.
``make signoff`` builds and signs off the levels that they are laid out from as well: the 1.0 layout and the 950 MHz layout of release 1.2, whose routed layouts the products' [frozen] tables compare with, and the low-power revisions ``ale_top_lp`` and ``ale_top_950_lp``.
The changes made on routed layouts, the 1.1 ECO (``ale_top_eco1``), the 1.3 spare cells (``ale_top_spare``, ``ale_top_950_spare``), the 1.4 changes in metal (``ale_top_metal``, ``ale_top_950_metal``) and the 1.8 changes in metal (``ale_top_lp_metal``, ``ale_top_950_lp_metal``), stay in the tree with their make rules, outside ``make signoff`` and CI; the release 1.10 commit f5e70ef builds and signs them off.
Every level before release 1.10 keeps the LMS fault that release 1.10 mends; all but the two 1.8 products also keep the LMS window fault that release 1.8 mends.
RTL freeze is declared at commit b1feec9, with ``COEF_W`` = 20.
The function of both products is the 1.0 RTL with ``eco/rtl.patch`` of release 1.1, ``eco/rtl_1_4.patch`` of release 1.4, ``eco/rtl_1_5.patch`` of release 1.5, which holds clock gates alone, ``eco/rtl_1_8.patch`` of release 1.8 and ``eco/rtl_1_10.patch`` of release 1.10.

Size
~~~~

After synthesis the design has 26,754 cells for the 1.4 RTL at 850 MHz, 28,847 in the 850 MHz revision with its 18 clock gates, 27,327 for the 1.4 RTL at 950 MHz and 29,013 in the 950 MHz revision.
The specification estimates about 48,000 cells, and the locked limits set a ceiling of 96,000 at 850 MHz and 60,000 at 950 MHz, twice the cells planned for each grade.
Nothing was added to reach the estimate. The run record "Trial synthesis and the choice of COEF_W" compares each unit with the plan.

Margins
~~~~~~~

The port registers of the products meet the 300 ps insertion target by 25.6 ps at 850 MHz (274.4 ps at SS) and by 2.5 ps at 950 MHz (297.5 ps), with the trunk held to its line by its guide in both; their power meets the goals by 0.24 and 0.12 mW.
Both recoveries spend setup down to about the timing gate's floor of +20 ps on the flow's extraction: sign-off reads +35.4 ps at 850 MHz and +46.9 ps at 950 MHz.

Three mutants survive within the bars in each grade, in both revisions and in the 1.8 copy, the same three as in release 1.0 (run record "Whole sign-off from a clean checkout").
None of them lies in the logic that the 1.4 change, the power patch or the 1.8 change touches.
In the 1.10 copy the draw takes a mutant of the canceller in place of one of the register file's: mutant 30 holds bit 10 of ``alpha`` at 1 where the step is added, and the locked bench lets it survive at both products (93.3% of all, 95% of control, within the bars). ``make lms-tone-mutant-case`` applies it to a copy of the 1.10 RTL, and the window arithmetic of the programming example fails on its first window (``alpha`` 19,262 against 18,238); CI runs the case. Sign-off's own count still lists it, since its bench is the locked one.

CI
~~

The steps of ``make ci`` and its groups are listed in the note "Tools", section "Continuous integration".
CI builds no routed layout, so the trees, routing, recovery, trunk check, timing gate, sign-off, views and hand-off gates run only in the release run, and the changes on routed layouts and their mask checks only at the release 1.10 commit.

Make targets
~~~~~~~~~~~~

The hand-off views and their checks are given in the integration notes, section "Views".

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make lp10-rev-final``, ``make lp10_950-rev-final``
     - the products, ``ale_top_lp10`` and ``ale_top_950_lp10``; any ``lp-`` target runs for them as ``lp10-`` and ``lp10_950-``
   * - ``make signoff``
     - rebuilds and signs off the six levels of the products' chains in four chains side by side (the 1.0 layout, the 950 MHz layout of release 1.2, and each grade's revision followed by its product), each level with the project's own scripts and the spare check
   * - ``make lms-example``, ``make lms-example-netlist``
     - the programming example at bins 149 and 389 on the RTL that the 850 MHz product ships and on its final netlist
   * - ``make lms-example-case``, ``make lms-example-netlist-case``
     - the same cases on the release 1.8 RTL and on the final netlist of ``ale_top_lp_metal``, which must fail
   * - ``make reset-cmd``, ``make reset-cmd-case``
     - a core reset in each core cycle of a ``CMD`` write and both resets from random start states, at the ports, on the tree's RTL and the products' 1.10 copy; and the same with the reset of ``cap_arm`` removed, which must fail (run record "Core reset against the command register")
   * - ``make final``, ``make g950-final``, ``make lp-rev-final``, ``make lp950-rev-final``
     - the GDS of release 1.0, of the 950 MHz grade and of the low-power revisions; any ``lp-`` target runs at 950 MHz as ``lp950-``
   * - ``make eco-final``, ``make spare-final``, ``make metal-final``, ``make lpm-final``
     - outside ``make signoff`` and CI: the 1.1 ECO on the 1.0 layout, both spare layouts, both 1.4 metal layouts and both 1.8 metal layouts
   * - ``make eco-equivalence``, ``make g950-equivalence``, ``make spare-equivalence``, ``make metal-equivalence``
     - prove the ECO, grade, spare and metal netlists
   * - ``make own-cases``, ``make eco-own-cases``, ``make g950-own-cases``, ``make spare-850-own-cases``, ``make spare-950-own-cases``, ``make metal-850-own-cases``, ``make metal-950-own-cases``
     - run each own script on a bad input from the level's layout, which it must fail, each case in a folder of its own
   * - ``make lp-equivalence``, ``make lp-patch-equivalence``, ``make lp-patch-equivalence-case``
     - prove the revision's synthesis against its RTL and its final netlist against that synthesis, prove the power patch, and show a wrong patch failing
   * - ``make lp-own-cases``
     - every own script and the spare check on bad inputs from the revision's layout
   * - ``make lp-gate-case``, ``make lp-gate-port-case``, ``make lp-gate-power-case``, ``make lp-trunk-case``
     - stop the revision's timing gate on a delayed crossing, a late port register and the baseline's power, and its trunk check on a trunk guided round the capture bank; as ``lp10-`` targets the same on the 850 MHz product, where ``lp10-gate-power-case`` fails (its baseline reads 11.243 mW under the release 1.10 bench's window, under the gate)
   * - ``make lp10-gate-settings-case``
     - stop the 850 MHz product's power gate on the layout with the release 1.10 settings (12.395 mW)
   * - ``make lpm-signoff``
     - outside ``make signoff``: the sign-off of the 1.8 changes in metal with the own scripts, the spare check on the used spares and the mask check
   * - ``make lpm-equivalence``, ``make lpm-equivalence-case``, ``make lpm-plan-case``
     - prove the 1.8 syntheses and the changed netlists, run the unchanged products against the 1.8 syntheses, and show the plan's check failing on a reference without the discard
   * - ``make lpm-lms-window``, ``make lpm-lms-window-case``
     - the LMS alone with ``LMS_CFG`` written around a window's end, on the 1.8 RTL and on its three bad inputs
   * - ``make lpm-850-own-cases``, ``make lpm-950-own-cases``, ``make lpm-paths``
     - every own script, the spare check and the mask check on bad inputs from the changed layouts, and the paths through the changed nets before and after
   * - ``make lp950-base-signoff``
     - the 950 MHz baseline B-1 through sign-off, for its power figure
   * - ``make lp-clock-paths``
     - the revision's clock paths on sign-off's extraction
   * - ``make lp-base-power``, ``make lp-rev-power``
     - power estimate of each stage of the baseline and the revision
   * - ``make lp-breakdown``
     - sign-off's power split by class and unit
   * - ``make path-classes``
     - the worst setup path of each class from each level's sign-off run
   * - ``make metal-paths``
     - the paths through the changed nets of the metal levels, before and after
   * - ``make spare-maps``, ``make lp-spare-map``, ``make lp950-spare-map``, ``make lp10-layout-image``
     - the spare-cluster pictures of both spare layouts and of both revisions, and the 850 MHz product's layout picture (``doc/layout_lp10.png``)

Folders
~~~~~~~

.. list-table::
   :header-rows: 1

   * - folder
     - content
   * - ``rtl/``
     - SystemVerilog RTL of release 1.0, one module per file
   * - ``eco/``
     - the 1.1, 1.4 and 1.8 RTL and testbench patches, the 1.5 power patch, the ECO netlist change on the routed 1.0 database, and its make rules
   * - ``g950/``
     - the make rules of the 950 MHz grade and the script that writes its design file
   * - ``spare/``
     - the make rules of the spare layouts of both grades, their sign-off, checks and equivalence
   * - ``metal/``
     - the make rules of the 1.4 copy, the change in metal on both spare layouts, its sign-off, mask check, lock-event test and equivalence
   * - ``lp/``
     - the make rules of the low-power revisions of both grades: the power patch's copy, bench and proofs, the baselines, the revisions' flows and stage power estimates, their sign-off, checks and breakdown
   * - ``lpm/``
     - the make rules of the 1.8 copy, its bench and syntheses, the change in metal on both revisions, its sign-off, checks, window test and equivalence
   * - ``macros/``
     - behavioural models of the two SRAM macros and the script for their run-time Liberty copies
   * - ``model/``
     - Python reference models of the corrector, the PLL, the LMS and the capture
   * - ``tb/``
     - the self-checking top-level testbench of release 1.0, which 1.1 patches
   * - ``tests/``
     - model tests, the block-level lock-event and LMS window testbenches, and bad inputs for the project's own checks in ``tests/cases/``
   * - ``constraints/``
     - SDC for the modes ``func`` and ``shift``, for each grade
   * - ``flow/``
     - floorplan, power grid, pins, taps, scan, placement, clock tree, routing, ECO, spare-cell and metal-change scripts, and the settings of each grade and of the spares
   * - ``checks/``
     - the project's own sign-off scripts for the targets that the sign-off command does not measure
   * - ``views/``
     - the hand-off views, their checks, the top timed with the models and the IR report
   * - ``signoff/``
     - sign-off configuration of each level, the locked limits and the list of open items
   * - ``tools/``
     - everything that names the team's synthesis, layout, simulation and equivalence tools
   * - ``doc/``
     - specification, interface, PLL and LMS note, design review, physical design, integration notes
   * - ``runs/``
     - the table of runs and a record of each run that decided something
