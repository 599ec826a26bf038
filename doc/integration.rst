Integration notes
=================

Ponderosa-ALE is handed to chip integration as one flat hard block, ``ale_top``, placed once per ADC channel.
It is a 218.70 x 109.35 um rectangle with ten SRAMs inside, signals on M2 to M7 and its own supply grid up to M9.
The top feeds it from flip-chip bumps that land on its M9 straps, and meets the clocks, resets and port budgets given below.

The views and figures in these notes are those of release 1.1, except in section "The 950 MHz grade", which gives what differs for the second grade of release 1.2 and takes its figures from the run "Release 1.2", in section "The low-power revision as the 850 MHz product", which gives what differs for the 850 MHz views of release 1.6 and later, in section "The change of release 1.8", which gives what differs for the views of both products from release 1.8, in section "The 950 MHz product of release 1.10", which gives what differs for the 950 MHz views from release 1.10, and in section "The 850 MHz product of release 1.11", which gives what differs for the 850 MHz views from release 1.11.
Release 1.1 is a functional ECO on the routed 1.0 layout that lets the capture store the corrected samples, selected by ``CTRL.CAP_SRC`` (bit 4), and ``ID`` reads 0x414C4502 instead of 0x414C4501.
The register and its rules are given in the note "Interface", section "Capture source", and the layout change in the note "Physical design", section "Release 1.1 ECO".
For the integrator this means:

* The ports, pins, outline, supply pins and bumps, grid, clocks, resets and port budgets are those of 1.0.
* The views are written from the ECO layout, so the timing models, the written SDC, the power and the IR figures are new.
* The slow model's late ``core_clk`` insertion is 0.6 ps longer than in 1.0, and the top's bound on ``rst_n`` is 1 ps tighter (section "What the top must give").
* The power budget is 28.5 mW at TT, 0.3 mW more than in 1.0.

Layout, timing, power and IR figures come from the run "Release 1.1", the sign-off of the ECO layout with the project's own checks on it, which ended in SIGNOFF PASS.
The views and the comparison of the timing models with the flat block come from the same release, and positions from its abstract.
Where the ECO cannot change a figure, it is given as unchanged from 1.0 and was checked against the 1.1 files.
A few figures were read with scripts of our own. Each says so where it is given, and says whether it was read on 1.1 or on the 1.0 layout only.

Views
-----

``make views`` writes each grade's views from the level that the grade hands off, a setting in ``views/handoff.mk`` (``HANDOFF_850`` and ``HANDOFF_950``: from release 1.11 ``ale_top_lp10`` and ``ale_top_950_lp10``).
Each grade first brings its own level's layout up to date, then writes its views into ``build/views/LEVEL/`` only if that level passes its hand-off gate, whatever the other grade gives (section "The low-power revision as the 850 MHz product").
``make layout-views VIEW_LEVEL=LEVEL`` writes a level's set from the layout as it stands.
The steps and the tools behind them are listed in the note "Tools".

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is made
   * - layout
     - ``ale_top.gds``
     - the merged GDS of the ECO layout, copied
   * - abstract
     - ``ale_top.lef``
     - ``write_abstract_lef`` on the ECO layout's DEF, every layer closed over the die, supply pins written again as the M9 straps alone
   * - netlist
     - ``ale_top.v``
     - the ECO layout's netlist, logic cells and macros only (no taps, fill or decaps)
   * - parasitics
     - ``ale_top_SS.spef``, ``ale_top_TT.spef``, ``ale_top_FF.spef``
     - ``extract_parasitics`` with the platform's extraction rules and via resistances
   * - timing models
     - ``ale_top_SS.lib``, ``ale_top_TT.lib``, ``ale_top_FF.lib``
     - ``write_timing_model``, one session a corner, from the routed parasitics
   * - constraints
     - ``ale_top_func.sdc``, ``ale_top_shift.sdc``
     - the block's SDC of each mode, written back by the timer on the ECO layout
   * - scan definition
     - ``ale_top_scan_chains.txt``
     - chain, position, kind, instance and clock of every scan element, from the ECO's chain order
   * - IR report
     - ``ale_top_ir_report.rst``, ``ale_top_ir_map.png``
     - power by group, and static drop at 1.25 times the peak workload from the project's ir-peak check beside sign-off's drop at 1x

The target ends with a sanity read, and fails if a view is missing or cannot be read.
OpenROAD reads the netlist, every SPEF against it, both SDC files, the abstract and the three models, and the pins of netlist, abstract and models must agree in name and direction (219 signal pins).
It also holds the abstract's supply pins to the bump array of the flow settings.
KLayout checks that the GDS has the one top cell ``ale_top`` and that its extent is exactly the die.
``views/check_edges.py`` holds the ECO layout's DEF to the clearances at the die edge given in section "Outline, keep-outs and clearances" below.
The target then times a top with the models against the flat block (section "Timing models" below) and writes the IR report.
``make view-cases``, ``make g950-view-cases``, ``make same-slot-case`` and ``make handoff-cases`` show each view check and the hand-off gates failing on a bad input.

Some points are not obvious from the files:

* The platform's rules hold one extraction model, so the three SPEF files carry the same resistance and capacitance. The corners differ only in their cell libraries.
* The router's extraction, which writes these SPEF files, read more capacitance than the OpenROAD extraction that sign-off uses with the same rules on the 1.0 layout (42.7 against 38.9 pF over all nets, summed from the SPEF files with a script of our own). Timing with these SPEF files is therefore a little pessimistic. The sum was not taken again on 1.1.
* The timing models are written in functional mode with ``scan_en`` and ``test_mode`` left free, so that the scan ports have arcs too. They are written from a copy of the SDC without ``set_driving_cell``, because the model would otherwise count the driver into every arc.
* The SRAM macros have a typical view only, which serves at every corner, so paths through them are estimates.
* The port budgets in the SDC refer to the register nearest the mean clock arrival of the port registers. The written SDC names that register, chosen at the slow corner (``u_coef.load_set[65]`` for ``core_clk``, ``u_apb.apb_prdata[20]`` for ``apb_clk``), and reads without the sign-off command's own SDC procedures.
* The GDS holds ``fakeram_256x64`` and ``fakeram7_64x256`` as empty cells, because the kit ships no layout for them. Chip assembly must merge the memories' layouts or treat them as abstracts in DRC and LVS, as the block's own sign-off does.

Spare cells of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.3 the views of both grades were written from the spare layouts, which are the routed product layouts with clusters of spare cells added on free sites for later fixes in metal (note "Physical design", section "Release 1.3, spare cells").
The abstracts do not change, because the spares change no pin or blockage. ``make views`` holds the abstracts of the two grades to each other and to the abstract of the released 1.1 layout.

The hand-off netlist of each grade carries the spares as unconnected cells, 632 at 850 MHz and 620 at 950 MHz:

* They are named ``spare_<cluster>_<kind><n>`` (for example ``spare_f07_nand1``).
* Every input is tied low at the cluster's ``TIELOx1`` on the net ``spare_<cluster>_tie``, and every output is open.
* The spare flops are LVT ``SDFHx1`` with a tied clock. They are no clock sinks and sit in no scan chain, so the scan definition does not list them.

A chip-level equivalence run must expect these cells. They drive nothing, so they are unobservable, and a checker that reports unmatched or unobservable instances will list them.

The change of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 changes both grades in metal alone, on the spare layouts (note "Physical design", section "Release 1.4, a change in metal alone"):

* ``IRQ_STATUS.LOCK_LOST`` and ``LOCK_ACQUIRED`` record a lock change only if ``CTRL.PLL_EN`` is set in the cycle after it, so a driver that disables the PLL to program a new tone takes no interrupt for its own action. A ``LOCK_LOST`` set before the disable stays set until it is cleared. The cycles are given in the note "Interface", section "Lock events".
* ``ID`` reads 0x414C4503. It read 0x414C4501 in release 1.0 and 0x414C4502 in releases 1.1 to 1.3, so software can tell the releases apart.

The masks to remake are the twelve layers from V1 to M7 (V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7), the same list in both grades. The base layers, M1 and the layers from V7 up are unchanged, and so is the grid.
The views of both grades are written from the metal layouts, and the abstracts are identical to those of releases 1.1 to 1.3, so the top needs no change.
In the hand-off netlist of each grade the spares used by the change drive their new nets (two at 850 MHz and three at 950 MHz, listed in the note "Physical design"); every other spare is unconnected as in release 1.3.

The low-power revision of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 lays the 850 MHz grade out again from the 1.4 function in the same slot, as level ``ale_top_lp``, with its power recovered (note "Physical design", section "Release 1.5, the low-power revision").
Function, registers, ports, pins, pin order, outline, bumps and grid are those of release 1.4, and all masks are new.
The revision gives SIGNOFF PASS, but the project's own check of the port registers reads 300.9 ps of insertion against the 300 ps target, so it is not handed off: the 850 MHz views, and the bounds below that come from their models, stay those of ``ale_top_metal``.
Its power on the workload window, beside 1.4 (the SRAM figures are the specification's estimates, the same in both):

.. list-table:: Power at TT on the workload window (mW)
   :header-rows: 1

   * - load
     - 1.4, 1x
     - 1.5, 1x
     - 1.5, 1.25x
   * - clock network
     - 1.97
     - 2.05
     - 2.56
   * - registers
     - 4.39
     - 3.60
     - 4.51
   * - combinational logic and hold buffers
     - 6.54
     - 5.83
     - 7.29
   * - ten SRAMs (estimate)
     - 15.60
     - 15.60
     - 19.50
   * - total
     - 28.51
     - 27.08
     - 33.85

The own ir-peak check reads 0.45% on ``VDD`` and 0.43% on ``VSS`` at 1.25 times, against 0.47% and 0.41% in 1.4, and sign-off 0.32% at 1x.
The revision's models were not written in release 1.5, because views move only to a level that is signed off with nothing open. Release 1.6 closes the miss and hands the revision off (next section).

The low-power revision as the 850 MHz product
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In releases 1.6 and 1.7 the 850 MHz views are written from ``ale_top_lp`` (note "Physical design", section "Release 1.6, the revision closed at the port registers"), and from release 1.8 from its change in metal, whose differences section "The change of release 1.8" gives.
``make views`` writes them only when the revision's release sign-off passed on the layout to be handed off, its own checks on that layout report none failed, and signoff/pending holds no row of it, and stops otherwise (``views/handoff_ready.py``).
The views are the same set as before: GDS, abstract, netlist, Liberty and SPEF at SS, TT and FF (each model from a session with one corner loaded), the SDC of both modes, the scan definition and the IR report at 1.25 times, which marks the SRAM figures as estimates.
The abstract is identical to those of the released 850 MHz layouts (1.1, 1.3 and 1.4) and of the 950 MHz grade (same-slot check), so the slot, pins, blockages and supply pins do not change.
``ale_top_metal`` stays in the tree as the product before it; the release 1.10 commit builds and signs it off.
The figures below come from the revision's sign-off and views in the development run A-1 of the record "Port-register insertion" and are repeated by the release run (run record "Release 1.6").

For a chip that replaces the 1.4 block with the revision:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4 (``ale_top_metal``)
     - revision (``ale_top_lp``)
   * - ``core_clk`` insertion at the west and east port registers, SS / FF (own port-clock check)
     - up to 299.3 / 188.5 ps
     - 277.7 to 291.9 / 174.1 to 185.2 ps
   * - ``core_clk`` mean arrival at the 130 port registers, SS / TT / FF; largest distance from it at SS
     - 272.1 / 206.1 / 169.3 ps; 13.2 ps
     - 264.3 / 202.4 / 167.6 ps; 10.3 ps
   * - ``apb_clk`` mean arrival at the 80 port registers, SS
     - 135.1 ps
     - 133.8 ps
   * - model insertion, ``core_clk``, early / late, SS
     - 199.61 / 281.14 ps
     - 197.89 / 278.92 ps
   * - model insertion, ``apb_clk``, early / late, SS
     - 114.72 / 127.96 ps
     - 111.18 / 122.93 ps
   * - worst port slack at SS: west inputs, east outputs
     - +370.0, +205.4 ps
     - +357.0, +180.8 ps
   * - power at TT on the workload window, 1x / 1.25 times
     - 28.51 / 35.64 mW
     - 26.93 / 33.66 mW
   * - static drop at 1.25 times, own check (``VDD``, ``VSS``); sign-off at 1x
     - 0.47%, 0.41%; 0.33%
     - 0.48%, 0.43%; 0.33%
   * - scan chains
     - 8 chains of 453 to 462 flops
     - 8 chains of 457 flops in a new order, each ending on flops behind no clock gate: chip patterns must be generated again from the revision's scan definition
   * - equivalence reference
     - the 1.4 RTL
     - the 1.4 RTL with the power patch (``eco/rtl_1_5.patch``, 18 clock gates), or the revision's synthesis; a proof against the plain 1.4 RTL with the gates taken as enables ended undecided after 30 minutes
   * - spare cells (unconnected in the netlist)
     - 632
     - 620 in 45 full and 10 channel clusters
   * - masks
     - V1 and M2 to M7 changed from 1.3
     - all masks new

Power by class of the revision at TT on the workload window (sign-off's per-instance power, the SRAM figures the specification's estimates):

.. list-table:: Power of the revision (mW)
   :header-rows: 1

   * - load
     - 1x
     - 1.25 times
   * - clock network
     - 1.88
     - 2.35
   * - registers
     - 3.58
     - 4.48
   * - combinational logic and hold buffers
     - 5.86
     - 7.33
   * - ten SRAMs (estimate)
     - 15.60
     - 19.50
   * - total
     - 26.93
     - 33.66

The top's reset bounds follow the revision's SS model: one core period less the late insertion of the capture clock, rounded down.
They are looser than the 1.4 bounds by 2 ps on ``rst_n`` and 5 ps on ``presetn``, so a top that keeps the 1.4 lines of section "What the top must give" stays within the revision's bounds; the lines for the revision are:

.. code-block:: tcl

   # 850 MHz, ale_top_lp (release 1.6)
   set_max_delay 897 -ignore_clock_latency -through [get_pins u_ale/rst_n]
   set_max_delay 1053 -ignore_clock_latency -through [get_pins u_ale/presetn]
   set_false_path -hold -through [get_pins {u_ale/rst_n u_ale/presetn}]

Free ``scan_en`` and ``test_mode`` paths into ``apb_clk`` registers take the same 1053 ps in place of 1048 ps.
The views' model check timed a top with the revision's models against the flat revision at all three corners: the worst difference was 0.53 ps of setup, 0.00 ps of hold and 0.75 ps of clock-to-output at SS, and the top's bounds came out tighter than the block's.

Outline, keep-outs and clearances
---------------------------------

The outline is 218.70 x 109.35 um, wide east to west, with its origin at the lower left, and the block is placed ``R0``.
The core, and with it every row, cell and macro, stands 0.54 um inside the die on every side.
No shape reaches past the die. The GDS check reads an extent of 218.700 x 109.350 um with no layer past the die on the 1.1 GDS (run "Release 1.1").

The abstract obstructs M1 to M9 over the whole die, so no top-level wire may cross the block.
The top reaches the block only at the signal pins on its edges and at the M9 supply straps through the bumps.

Each edge keeps half of the widest spacing that the kit asks between two shapes of one layer:

* cell outlines 0.077 um,
* wires on M1 to M7 0.02 um,
* M8 and M9 0.5 um, since 2 um straps need 1.0 um.

The inset and these clearances are derived in the note "Physical design", section "Core inset".
Only the signal pins touch the edge, and a signal wire comes closer than 0.02 um only where its net has a pin.
The M8 straps start with a ``VDD`` strap 3 um above the core's edge, so that no ``VSS`` strap straddles the south edge of the core.

We read the shape nearest to each edge from the final 1.0 DEF with a script of our own.
The ECO moves no row, macro, pin or supply shape, and the 1.1 DEF holds the die, rows, pins, macro placements and the whole supply grid unchanged from the 1.0 DEF, so these figures stand for 1.1.
The script was not run again on 1.1.

.. list-table:: Nearest shapes to the die edge, final layout of "Closure on the frozen outline", unchanged in release 1.1
   :header-rows: 1

   * - shapes
     - west
     - south
     - east
     - north
   * - cells and rows
     - 0.540 um
     - 0.540 um
     - 0.540 um
     - 0.540 um
   * - SRAM macros
     - 9.774 um
     - 0.576 um
     - 0.540 um
     - 0.582 um
   * - supply grid, M1 to M6
     - 0.540 um
     - 0.517 um
     - 0.528 um
     - 0.517 um
   * - supply grid, M7 to M9
     - 1.268 um
     - 0.531 um
     - 0.888 um
     - 0.531 um
   * - signal pins (M4 west and east, M5 north and south)
     - 0
     - 0
     - 0
     - 0

The nearest supply shapes are the ends of the M5 straps, 0.517 um from the south and north edges, and the nearest M8 and M9 shapes are the ends of the M9 straps, 0.531 um from the same edges.
Signal wires also run in the strip between the core and the die, as they must to reach the pins.
On the 1.0 layout we counted 31 nets without a pin that pass through it on M2 to M6. The ECO rerouted some nets, and this count was not taken again on 1.1.

The views check ``views/check_edges.py`` fails on any shape that comes closer than these clearances.
On the 1.1 layout it reads (run "Release 1.1"):

.. code-block:: text

   views: edges PASS, 92538 cells, 246053 supply shapes and 916855 signal route points held off the die edge by 0.077 um (cells), 0.02 um (wires) and 0.5 um (M8 M9), signal wires closer only where their net has a pin

All four edges can therefore be abutted by a neighbour that keeps the same clearances.

Signal pins
-----------

Every signal pin is a rectangle 0.024 um wide along its edge and 0.084 um deep, at the die edge.
Positions are pin centres along the edge, from the 1.1 abstract, and are unchanged from 1.0.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
     - position (um)
   * - west
     - M4
     - ``clk``
     - 1
     - y = 52.044
   * - west
     - M4
     - ``rst_n``
     - 1
     - y = 57.996
   * - west
     - M4
     - ``smp_data[47:0]``, ``smp_valid``, ``smp_trig``
     - 50
     - y = 31.596 to 81.612
   * - east
     - M4
     - ``cor_data[63:0]``, ``cor_valid``
     - 65
     - y = 2.028 to 59.916
   * - north
     - M5
     - ``pclk``
     - 1
     - x = 99.852
   * - north
     - M5
     - ``presetn``
     - 1
     - x = 97.452
   * - north
     - M5
     - ``apb_*`` (82 pins)
     - 82
     - x = 2.028 to 106.956
   * - south
     - M5
     - ``scan_en``, ``test_mode``
     - 2
     - x = 107.628, 108.108
   * - south
     - M5
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 16
     - x = 107.052 to 173.388

That is 52 pins on the west edge, 65 on the east, 84 on the north and 18 on the south.
``apb_penable`` and ``apb_paddr[1:0]`` have a pin but no load inside the block, since the slave ignores the two lowest address bits and completes a transfer without PENABLE.

Supply pins and bumps
---------------------

``VDD`` and ``VSS`` enter only from flip-chip bumps on a 50 um pitch with 16 um landings.
The array is centred on the outline, which gives five columns and two rows, alternating from the west with ``VDD``, so ``VDD`` has six bumps and ``VSS`` four.
Under each column the block has three 2 um M9 straps with 4 um gaps, 14 um from the first strap's west edge to the last one's east edge, which lies inside the landing.

The abstract gives each supply pin as these M9 straps alone (``USE POWER`` and ``USE GROUND``), and no other feed point.
The views check fails if a supply pin has a shape on another layer or off its bump columns.

.. list-table:: Supply pins in the 1.1 abstract, unchanged from 1.0
   :header-rows: 1

   * - net
     - bump centres x (um)
     - M9 straps x (um)
     - M9 straps y (um)
   * - ``VDD``
     - 9.35, 109.35, 209.35
     - 1.35 to 3.35, 7.35 to 9.35, 13.35 to 15.35, and the same 100 and 200 um east
     - 0.531 to 108.819
   * - ``VSS``
     - 59.35, 159.35
     - 51.35 to 53.35, 57.35 to 59.35, 63.35 to 65.35, and the same 100 um east
     - 0.531 to 108.819

Both bump rows lie at y = 29.675 and 79.675 um.
Sign-off feeds each strap at three points, at the bump row and 6 um either side, which gives 54 points on ``VDD`` and 36 on ``VSS``.
The grid is unchanged from 1.0. Below M9 it has horizontal M8 of 2 um on a 6 um pitch, vertical M7 and horizontal M6 of 0.544 um on 2.7 um, vertical M5 of 0.12 um on 1.08 um, and the M1 and M2 followpin rails.
The top must place no bump elsewhere over the block, and must connect no supply at the die edges.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period, func
     - period, shift
     - source
   * - ``core_clk``
     - ``clk``
     - 1176.47 ps
     - 10 ns
     - divided ADC sample clock
   * - ``apb_clk``
     - ``pclk``
     - 10 ns
     - 10 ns
     - system clock

The two clocks are asynchronous in functional mode. In shift both come from one tester source at 100 MHz.
The SRAM clock pins hang on the register tree through buffers of their own, so the block has no separate macro clock.

The arrivals below count from the clock edge at the block's clock pin.
Sign-off gives the mean arrival at the port registers, to which the port budgets refer, the largest distance of a port register from that mean, and the arrival of every register.
The project's port-clock script gives the late arrival, with the 5% derate, of the 115 registers at the west and east data ports.
The sign-off of release 1.1 runs it at SS and FF, and we ran it once more at TT on the same layout and parasitics for this note.

.. list-table:: Clock arrival at the registers, run "Release 1.1" (ps)
   :header-rows: 1

   * - clock, figure
     - SS
     - TT
     - FF
   * - ``core_clk``, mean arrival at the 130 port registers
     - 271.9
     - 206.0
     - 169.2
   * - ``core_clk``, largest distance of a port register from the mean
     - 13.2
     - 8.9
     - 11.8
   * - ``core_clk``, west and east port registers, late arrival (port-clock script)
     - 287.3 to 299.1
     - 216.3 to 228.3
     - 175.0 to 188.4
   * - ``core_clk``, skew among those port registers
     - 11.8
     - 12.0
     - 13.3
   * - ``core_clk``, all 3,572 register clock pins
     - 264.3 to 291.0
     - 198.4 to 218.9
     - 161.5 to 181.1
   * - ``core_clk``, skew among all registers
     - 26.6
     - 20.5
     - 19.6
   * - ``apb_clk``, mean arrival at the 80 port registers
     - 135.1
     - 97.3
     - 76.7
   * - ``apb_clk``, largest distance of a port register from the mean
     - 4.0
     - 3.7
     - 4.0
   * - ``apb_clk``, all 90 register clock pins
     - 131.1 to 137.1
     - 94.2 to 101.2
     - 74.3 to 81.0

The specification's targets for the port registers are 300 ps of insertion and 30 ps of skew, which the block meets at every corner, with 0.9 ps of insertion to spare at SS.
The skew over all registers is reported by sign-off and held to no limit. It read 26.7 ps at 850 MHz and 34.3 ps at 950 MHz in release 1.3.
The ECO added no clock cell and hung its 28 new flops on existing leaves of the tree.
The worst slew at a clock pin is 35.7 ps at TT, at one of the capture's new trigger delay flops, against sign-off's limit of 60 ps. The SDC sets no limit on clock-path slew.
Both modes give the same arrivals, since shift changes only the periods and the case analysis on the test ports.

Resets
------

Both resets are active low and asynchronous at the pins.
Each passes a two-flop reset synchronizer in its own domain, so assertion and release both take effect on a clock edge of that domain.
Both clocks must run while either reset is low.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - first stage
     - minimum low time
     - SDC bound, pin to first stage
     - slack at SS
   * - ``rst_n``
     - ``core_clk``
     - ``u_core_rst.stage1_n``
     - 45 ns
     - 1176.47 ps, clock latency ignored
     - 835.2 ps
   * - ``presetn``
     - ``apb_clk``
     - ``u_apb_rst.stage1_n``
     - 45 ns
     - 1176.47 ps, clock latency ignored
     - 986.0 ps

The minimum lengths cover the synchronizers and the handshake between the clocks that each reset must clear, as derived in the "Ponderosa-ALE specification", section "Minimum reset lengths".
The testbench applies each reset at exactly that length, alone and together.
A shorter pulse may be missed, or may leave the handshake between the clocks half cleared.
The resets have no hold check, since they have no phase relation to either clock.
What each reset clears, and what the ports do during and after it, is given in the note "Interface", section "Resets".

Port budgets
------------

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF.
Delays count from the clock edge at the block's reference register, which is clocked at the mean arrival above.
The top's registers on these paths must therefore be clocked at that arrival for the budgets to hold as given.

.. list-table:: Budgets by mode
   :header-rows: 1

   * - ports
     - clock
     - func, input delay max / min
     - func, output delay max / min
     - shift, max / min
   * - ``smp_*``
     - ``core_clk``
     - 530 / 0 ps
     -
     - 4 / 0 ns
   * - ``cor_*``
     - ``core_clk``
     -
     - 590 / 0 ps
     - 4 / 0 ns
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - ``apb_clk``
     - 4 / 0 ns
     -
     - 4 / 0 ns
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``apb_irq``
     - ``apb_clk``
     -
     - 4 / 0 ns
     - 4 / 0 ns
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - ``core_clk``
     - 530 / 0 ps
     -
     - 4 / 0 ns
   * - ``scan_out``
     - ``core_clk``
     -
     - 590 / 0 ps
     - 4 / 0 ns
   * - ``rst_n``, ``presetn``
     - none
     - bound of 1176.47 ps
     -
     - bound of 1176.47 ps

In functional mode sign-off holds ``scan_en`` and ``test_mode`` at 0, so their budget matters only where the top leaves them free.
Every chain starts and ends on a ``core_clk`` register, so the scan ports are budgeted against that clock.

.. list-table:: Tightest port paths in sign-off, run "Release 1.1"
   :header-rows: 1

   * - ports
     - setup slack, func, SS
     - hold slack, FF
   * - ``smp_*``
     - +372.1 ps (``smp_data[22]``)
     - +4.4 ps (``smp_data[3]``)
   * - ``cor_*``
     - +203.4 ps (``cor_data[8]``)
     - +64.8 ps (``cor_data[49]``)
   * - APB inputs
     - +5491.0 ps (``apb_paddr[7]``)
     - +7.6 ps (``apb_pwdata[8]``)
   * - APB outputs
     - +5742.4 ps (``apb_prdata[18]``)
     - +62.7 ps (``apb_prdata[9]``)
   * - ``scan_in``
     - +325.8 ps (``scan_in[2]``)
     - +13.9 ps (``scan_in[4]``)
   * - ``scan_out``
     - +195.3 ps (``scan_out[1]``)
     - +78.3 ps (``scan_out[4]``)

Hold is the same in both modes, since the minimum budgets are. In shift every port but the two resets keeps more than 5.4 ns of setup slack at SS.
The smallest margin at a port is hold on ``smp_data[3]`` at FF, so the minimum input delay of 0 on the sample bus leaves the top only 4.4 ps to spare.
Inside the block the worst setup slack is +23.5 ps (func, SS), on the bounded crossing from ``apb_clk`` into the register file's read data, and the worst hold slack +3.4 ps (shift, FF).
Between the two clocks and from the resets there is no hold check.

Timing models
-------------

``make views`` ends by timing a top that holds ``ale_top`` as one Liberty cell, with the abstract for its outline and no netlist inside.
Every pin of the abstract is wired to a top port of the same name.
The top is timed at SS, TT and FF in both modes and compared port by port with the flat routed block under its own SDC and SPEF.
``make model-check`` runs the comparison alone, and ``make model-check-case`` runs it on a slow model with two faults put in (one input stripped of its arcs, one output made a tenth slower), which it must fail.

Each figure is a time at the port, counted from the clock edge at the clock pin:

* setup and hold, the latest and the earliest arrival that an input accepts,
* clock-to-output, the latest and the earliest arrival that an output gives.

These do not depend on the port budgets, so the top and the block are compared on the same terms even where their budgets refer to different registers.
A figure may differ by 2% of its clock period or 5 ps, whichever is larger, which is 23.5 ps on ``core_clk`` in functional mode and 200 ps on every other clock and in shift.
A connected port without an arc fails.

Both sides are set up as the models were written.
Functional mode leaves ``scan_en`` and ``test_mode`` free, so the scan ports are compared in both modes, and no input has a driving cell.
The top takes the block's written SDC of each mode, with every port delay moved from the block's reference register to the clock pin by the model's own insertion.
The bounds that ignore clock latency are cut as given below, and the check fails where one comes out looser than the block's by more than the limit.

.. list-table:: Largest difference between top and block, run "Release 1.1"
   :header-rows: 1

   * - corner, mode
     - setup
     - hold
     - clock-to-output max
     - clock-to-output min
     - limit on ``core_clk``
   * - SS, func
     - 0.10 ps
     - 0.00 ps
     - 0.58 ps
     - 0.45 ps
     - 23.5 ps
   * - SS, shift
     - 0.10 ps
     - 0.00 ps
     - 0.58 ps
     - 0.45 ps
     - 200 ps
   * - TT, func
     - 0.07 ps
     - 0.00 ps
     - 0.36 ps
     - 0.36 ps
     - 23.5 ps
   * - TT, shift
     - 0.07 ps
     - 0.00 ps
     - 0.36 ps
     - 0.36 ps
     - 200 ps
   * - FF, func
     - 0.07 ps
     - 0.00 ps
     - 0.32 ps
     - 0.24 ps
     - 23.5 ps
   * - FF, shift
     - 0.07 ps
     - 0.00 ps
     - 0.32 ps
     - 0.24 ps
     - 200 ps

In functional mode 424 figures on 214 ports agree at every corner.
In shift 420 figures on 212 ports agree, because ``scan_en`` and ``test_mode`` are held at 1 there and neither side times them.
The models are written in functional mode only, but every shift figure matches as well, since the scan paths are in the models and shift changes the periods, the budgets and the two test ports, not the paths.
``apb_penable`` and ``apb_paddr[1:0]`` have no arc in the models and no load in the netlist, so they need no budget at the top.
We repeated the SS functional comparison on the 1.1 views with OpenROAD's timer on both sides (``make model-check`` with OpenROAD as the timer), and the 424 figures agreed within 0.54 ps.

The models' clock tree arcs give the insertion at zero input transition.
The top's registers on the port paths must be clocked at this arrival for the port budgets to hold.

.. list-table:: Clock insertion in the models of release 1.1, early / late
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 199.51 / 281.01 ps
     - 152.82 / 209.64 ps
     - 126.68 / 174.91 ps
   * - ``apb_clk``
     - 114.68 / 127.93 ps
     - 84.09 / 94.38 ps
     - 67.31 / 76.45 ps

What the top must give
~~~~~~~~~~~~~~~~~~~~~~

The models' clock-to-output arcs are written without the block's 5% OCV derate, while their setup and hold arcs include it.
The top must therefore derate the ``ale_top`` cell like any other cell, and must not exempt it.
We timed the top on the 1.0 views without the derate, with a script of our own, and the latest clock-to-output came out 30.2 ps early and the earliest 28.2 ps late at SS. This was not repeated on the 1.1 views.

.. code-block:: tcl

   set_timing_derate -early 0.95
   set_timing_derate -late 1.05

The models cannot carry the reset paths.
The block bounds ``rst_n`` and ``presetn`` to their first synchronizer stage by one core period, ignoring clock latency, and has no hold check on them.
Each model turns the pin into an ordinary setup check against its clock, with the capture insertion already subtracted, and keeps neither exception.
The top must cut each bound by the late insertion of its capture clock in the SS model (281.01 ps for ``core_clk``, 127.93 ps for ``apb_clk``), rounded down, which also covers the faster corners.
The ``rst_n`` bound is 1 ps tighter than in release 1.0, because the ECO lengthened the model's late insertion.
The instance name ``u_ale`` below stands for the top's own.

.. code-block:: tcl

   set_max_delay 895 -ignore_clock_latency -through [get_pins u_ale/rst_n]
   set_max_delay 1048 -ignore_clock_latency -through [get_pins u_ale/presetn]
   set_false_path -hold -through [get_pins {u_ale/rst_n u_ale/presetn}]

The model check cuts each bound by the exact insertion, to 895.46 and 1048.54 ps, and the top's limit at SS then came out tighter than the block's by 32.3 ps on ``rst_n`` and 12.0 ps on ``presetn``. The rounded bounds above are tighter still.
Carried unchanged, the block's bound would allow the late insertion less these margins, 249 ps more on ``rst_n`` and 116 ps more on ``presetn`` at SS than the block itself.
At TT and FF the check cut the bounds by that corner's insertion and was still tighter, by 26.0 and 7.2 ps at TT and by 27.7 and 5.7 ps at FF, so the SS values above are tighter again at the faster corners.

The models cannot carry the asynchronous crossings either, but they need nothing in their place.
Every crossing between ``core_clk`` and ``apb_clk`` lies inside the block and is signed off there, so the models have no arc between the two clocks.
Only ``scan_en`` and ``test_mode`` reach registers of both clocks.
In functional mode the top holds both at 0, as the block's own SDC does, and their checks disappear.

.. code-block:: tcl

   set_case_analysis 0 [get_pins {u_ale/scan_en u_ale/test_mode}]

The constants do not reach inside the model, which holds the arcs for both values of the two ports.
The scan ports therefore keep their arcs in functional timing at the top, which can only be pessimistic.

Where the top leaves them free, for example to repair hold on its own scan enable tree, their paths into ``apb_clk`` registers are crossings.
Their bound must then be cut by the late APB insertion at SS, for the same reason as the resets.
Carried unchanged, the block's bound would allow 112 ps more on ``scan_en`` and 20 ps more on ``test_mode`` at SS.

.. code-block:: tcl

   set_max_delay 1048 -ignore_clock_latency -from [get_clocks core_clk] \
     -through [get_pins {u_ale/scan_en u_ale/test_mode}] -to [get_clocks apb_clk]
   set_false_path -hold -from [get_clocks core_clk] \
     -through [get_pins {u_ale/scan_en u_ale/test_mode}] -to [get_clocks apb_clk]

With this bound the check read the top tighter than the block by 15.5 ps on ``scan_en`` and 107.5 ps on ``test_mode`` at SS.
Each other port is checked against one clock only, so the top must drive the APB ports from ``apb_clk`` logic and every other port from ``core_clk`` logic.
In shift both clocks come from one tester source, and the reset lines above are the only exceptions needed.

Power
-----

Sign-off takes the power at TT in functional mode, with the routed parasitics, over the peak window of the testbench's workload run.
The window lasts 2,040 core cycles from the capture trigger (6,182.94 to 8,582.94 ns).
In it a full-scale two-tone input is valid in every cycle and written by the capture, the PLL is locked and tracking, the LMS adapts (4 updates), and a coefficient-set swap is made.
The activity comes from a simulation without cell delays, so glitch power is left out.
The SRAM figures are the specification's estimates for an access in every cycle (1.4 mW for each 256x64 and 2.2 mW for each 64x256), because the SRAM views carry no power.

.. list-table:: Power at TT on the layout of "Release 1.1" (mW)
   :header-rows: 1

   * - load
     - workload window, 1x
     - workload window, 1.25x
   * - clock network
     - 1.97
     - 2.46
   * - registers
     - 4.39
     - 5.49
   * - combinational logic
     - 6.54
     - 8.18
   * - ten SRAMs (estimate)
     - 15.60
     - 19.50
   * - total
     - 28.51
     - 35.64

Leakage is 0.03 mW of the workload's figure.
The 1.0 layout gave 28.19 mW on the same window, so the ECO adds 0.32 mW.

For comparison we ran the project's ir-peak script on the 1.1 layout without the workload's power, so that it takes the vectorless estimate, with every data input toggling in half the cycles and the timer carrying that activity through the logic.
The grid was sized against this kind of load.
It gives 103.3 mW of logic power, 118.9 mW with the SRAM estimates.
On the 1.0 layout a script of our own split the vectorless estimate by the timer's own grouping, which is close to sign-off's, into 2.39 mW of clock network, 12.2 mW of registers and 88.1 mW of combinational logic. This split was not read again on 1.1.

The specification allows a static drop of 3% per rail at 1.25 times the peak workload's power.
The project's ir-peak check solves the grid at that power and gives the figure held to the target.
Sign-off solves the same layout at 1x and holds it to its own limit of 2.4%.
The two solvers build different networks from the same layout, and the own check reads more, as the run "IR drop: the own check against sign-off" shows.

.. list-table:: Static drop on the layout of "Release 1.1"
   :header-rows: 1

   * - solve
     - load
     - ``VDD``
     - ``VSS``
     - limit
   * - own ir-peak check
     - workload, 1.25x
     - 0.47% (3.30 mV)
     - 0.41% (2.89 mV)
     - 3%
   * - sign-off
     - workload, 1x
     - 0.33% (2.34 mV)
     - 0.30% (2.08 mV)
     - 2.4%
   * - own ir-peak check
     - vectorless estimate, 1.25x
     - 2.57% (18.02 mV)
     - 3.02% (21.16 mV)
     - 3%

The IR report of the views gives the first two rows with their worst pins.
On the vectorless load the worst ``VSS`` pin lies near the north-west corner, at (7.83, 92.88) um.
The specification's 3% applies to the peak workload, which the grid meets with a wide margin, but on this pessimistic load ``VSS`` ends 0.02 points over it.
The drop in the bumps and the package comes on top of these figures, so the chip's own share must fit in what its budget leaves.

Which figure to budget
~~~~~~~~~~~~~~~~~~~~~~

The vectorless estimate gave 72.3 mW of logic power on the trial placement ("IR sizing of the power grid"), 85 to 106 mW on the first routed layouts ("IR drop on the final layout", section "Vectorless power and the workload's"), 102.7 mW on the final 1.0 layout and 103.3 mW on the 1.1 layout, against 12.9 mW in the workload window of 1.1.
The gap does not come from the activity of the sample inputs.
In the workload the sample bits toggle in 44 to 59% of the cycles, and the top bit of each lane in 25 to 30%, close to the half that the estimate assumes.
It comes from the way the estimate carries that activity through the logic:

* The timer treats the toggles at a gate's inputs as independent and adds them up, each weighted by how often that input decides the output. Through the datapath's multipliers and adder trees this gives the gate outputs 4.4 transitions per cycle on average, and 18,571 of the 29,387 outputs more than one. In the workload's simulation no net changes more than once a cycle, and the average is 0.24. On the 1.0 layout this was the 88.1 against 6.3 mW of combinational power.
* The estimate gives the registers 0.9 transitions per cycle on average, against 0.21 in the workload. The coefficient store, the register file and the converter hold still for nearly the whole window, the LMS registers change at 0.05 per cycle, and the PLL, which steps every second cycle, at 0.21.
* The estimate clocks nearly every branch at the full rate, while in the workload the gated branches of the capture, the PLL, the LMS and its converter, the loader and the APB side are often closed (1.45 against 1.78 transitions per cycle on the clock nets).

We read these per-net figures from the timer's vectorless activity and from sign-off's activity of the workload, on the final 1.0 layout, with a script of our own. They were not read again on 1.1.

Chip integration should budget the workload figure for the supply, the package, the thermal design and the chip's share of the static drop: 28.5 mW at TT, or 35.6 mW with the specification's factor of 1.25.
It is the specification's peak workload, in which every unit works at once.
The factor of 1.25 should be kept, because glitch power and the SRAMs' real power are not in the figure, and the SRAM estimates are 55% of it.
The vectorless 118.9 mW is no operating point of the block, since it rests on toggle rates that no net reaches.
It serves only as a pessimistic bound, for example to check a supply path that several blocks use for the worst case, with the block's own drop on that load as given above.

Scan and test
-------------

* Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, with 3,656 flops in all, 28 of them added by the ECO. Chains 0, 1 and 2 hold 462 flops, chain 3 holds 455, chain 4 holds 456 and chains 5 to 7 hold 453, in the layout of "Release 1.1".
* The scan flops (``SDFHx1``) have only an inverting output, so the data inverts at every flop. The scan definition gives each element's position.
* Every chain starts and ends on a ``core_clk`` flop that the reset makes constant. The 87 ``apb_clk`` flops sit in chain 2 between two ``DLLx1`` lockup latches, ``scan_lockup_0`` at position 188 and ``scan_lockup_1`` at position 276, so chain 2 has 464 elements.
* The four reset synchronizer flops are not in any chain.
* ``test_mode`` must be 1 in every test mode and is static. It opens every clock gate. ``scan_en`` selects shift.
* In shift both clocks run at 100 MHz from one tester source, and the crossings between them are timed.

The project's scan-shift script shifted 256 bits through every chain of the ECO netlist, and each came out after exactly its chain length (run "Release 1.1").

What the block needs from the top
---------------------------------

* Bumps over the five M9 strap columns, as tabled above, and no other supply path.
* Neighbours at every edge kept at least 0.077 um (cells), 0.02 um (M1 to M7) and 0.5 um (M8 and M9) from the block's outline, as the block keeps on its side.
* No top-level wire over the block, which the abstract obstructs on M1 to M9.
* ``clk`` at 850 MHz, or 950 MHz for the 950 MHz grade, from the ADC's divided sample clock and ``pclk`` at 100 MHz, both running through every reset. In shift, both clocks at 100 MHz from one tester source.
* ``rst_n`` and ``presetn`` held low for at least 45 ns each.
* Every input driven by ``BUFx4_ASAP7_75t_R`` or stronger, and no output loaded with more than 10 fF.
* Top registers on the port paths clocked at the block's mean arrival, so that the budgets above hold.
* The derate and the reset and crossing lines of section "What the top must give" when the top is timed with the models.
* ``scan_en`` and ``test_mode`` held at 0 in functional mode.
* A power budget of 28.5 mW at TT for the block, 35.6 mW with the factor of 1.25, or 32.5 mW and 40.7 mW for the 950 MHz grade.

The 950 MHz grade
-----------------

Release 1.2 adds a second grade of the block for the 3.8 GS/s converter, with ``clk`` at 950 MHz (1052.63 ps), the function of release 1.1 and the same slot.
The chip floorplan takes either grade in the same place, because everything the floorplan and the top's routing see is the same:

* The abstract ``ale_top.lef`` of the grade is byte for byte that of release 1.1 (``make same-slot``, run at the end of ``make views``). Outline, signal pins, supply pins, keep-outs and obstructions are therefore unchanged, and so are the edge clearances above.
* The bumps, the grid up to M9 and the pin order are those of 1.0, which sign-off's frozen check holds on the grade's layout.
* The port budgets stay 530 ps (west inputs), 590 ps (east outputs) and 4 ns (APB), from the mean clock arrival at the port registers.

Each grade has its own timing views, constraints, power and scan order, and the top must take those of the grade it instantiates.
``make views`` writes the grade's set into a folder of its own with the same names, from the grade's layout, sign-off run and own IR check, and runs the same checks on it.

.. list-table::
   :header-rows: 1

   * - view
     - 850 MHz (release 1.1)
     - 950 MHz (release 1.2)
   * - abstract
     - ``build/views/ale_top.lef``
     - identical file
   * - GDS, netlist, SPEF
     - the ECO layout
     - the grade's own layout
   * - timing models
     - SS, TT, FF
     - SS, TT, FF, each from its own session with one corner loaded
   * - constraints
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - ``constraints/func_950.sdc``, ``constraints/shift_950.sdc``
   * - scan definition
     - 8 chains of 453 to 462 flops
     - 8 chains of 457 flops, in another order
   * - IR report and power budget
     - 28.5 mW at TT, 35.6 mW at 1.25 times
     - 32.5 mW at TT, 40.7 mW at 1.25 times

The grade's SRAM figures are the specification's estimates scaled with the access rate (1.565 mW for each 256x64 and 2.459 mW for each 64x256), and its IR report names them as estimates.
At 17.44 mW they are over half of the grade's 32.55 mW, as the 15.60 mW are at 850 MHz.
On its own layout the grade's own ir-peak check reads 0.51% (``VDD``) and 0.53% (``VSS``) at 1.25 times its workload power, and sign-off 0.38% at 1x.

The grade's models give this insertion, early / late:

.. list-table:: Clock insertion in the models of the 950 MHz grade
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 199.59 / 276.58 ps
     - 154.63 / 210.63 ps
     - 129.33 / 175.00 ps
   * - ``apb_clk``
     - 115.25 / 127.97 ps
     - 82.88 / 94.98 ps
     - 65.06 / 76.03 ps

The top's reset and crossing bounds of section "What the top must give" are one core period less the late insertion of the capture clock in the SS model, so they differ by grade.
With the 850 MHz bounds the grade's top would allow about 124 ps more than the grade's own one-period bound.

.. code-block:: tcl

   # 950 MHz grade
   set_max_delay 776 -ignore_clock_latency -through [get_pins u_ale/rst_n]
   set_max_delay 924 -ignore_clock_latency -through [get_pins u_ale/presetn]
   set_false_path -hold -through [get_pins {u_ale/rst_n u_ale/presetn}]
   set_max_delay 924 -ignore_clock_latency -from [get_clocks core_clk] \
     -through [get_pins {u_ale/scan_en u_ale/test_mode}] -to [get_clocks apb_clk]

The model check of the grade timed a top with the grade's models against the flat grade, with each bound cut by the exact insertion (776.05 and 924.66 ps), and the top's limit came out tighter than the block's at every corner, by 27.25 ps on ``rst_n`` and 11.84 ps on ``presetn`` at SS.
Its port figures agreed within 0.55 ps at SS, 0.33 ps at TT and 0.29 ps at FF, in both modes.

The low-power revision as the 950 MHz product
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.7 the 950 MHz views are written from ``ale_top_950_lp`` (note "Physical design", section "Release 1.7, the low-power revision of the 950 MHz grade"), through the same hand-off gate as the 850 MHz views and independently of them.
The set, the names and the checks are those of the other grade, with the grade's constraints; the abstract is identical to the released abstracts.
``ale_top_950_metal`` stays in the tree as the product before it; the release 1.10 commit builds and signs it off.
The figures below come from the revision's sign-off and views of run A-3 in the record "950 MHz power recovery" (DEF 91a17f7e), which the release run repeats (run record "Release 1.7").

For a chip that replaces the 950 MHz 1.4 block with the revision:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4 (``ale_top_950_metal``)
     - revision (``ale_top_950_lp``)
   * - ``core_clk`` insertion at the west and east port registers, SS / FF (own port-clock check)
     - up to 296.7 / 189.5 ps
     - up to 294.7 / 186.9 ps, 18.2 ps apart at SS
   * - ``core_clk`` mean arrival at the 130 port registers, SS / TT / FF; largest distance from it at SS
     - 265.8 / 203.1 / 168.1 ps; 14.2 ps
     - 265.0 / 200.9 / 165.3 ps; 11.1 ps
   * - ``apb_clk`` mean arrival at the 80 port registers, SS
     - 136.7 ps
     - 112.8 ps
   * - model insertion, ``core_clk``, early / late, SS
     - 199.59 / 276.58 ps
     - 184.78 / 280.40 ps
   * - model insertion, ``apb_clk``, early / late, SS
     - 115.25 / 127.97 ps
     - 85.81 / 105.30 ps
   * - worst port slack at SS: west inputs, east outputs
     - +216.6, +176.0 ps
     - +217.7, +118.8 ps
   * - power at TT on the workload window, 1x / 1.25 times
     - 32.55 / 40.69 mW
     - 30.16 / 37.70 mW
   * - static drop at 1.25 times, own check (``VDD``, ``VSS``); sign-off at 1x
     - 0.51%, 0.53%; 0.38%
     - 0.46%, 0.49%; 0.37%
   * - scan chains
     - 8 chains of 457 flops
     - 8 chains of 457 flops in a new order, each ending on flops behind no clock gate: chip patterns must be generated again from the revision's scan definition
   * - equivalence reference
     - the 1.4 RTL
     - the 1.4 RTL with the power patch (``eco/rtl_1_5.patch``), or the revision's synthesis at 1052.63 ps
   * - spare cells (unconnected in the netlist)
     - 620
     - 656 in 48 full and 10 channel clusters
   * - masks
     - V1 and M2 to M7 changed from 1.3
     - all masks new

Power by class of the revision at TT on the workload window (sign-off's per-instance power, the SRAM figures the specification's estimates):

.. list-table:: Power of the 950 MHz revision (mW)
   :header-rows: 1

   * - load
     - 1x
     - 1.25 times
   * - clock network
     - 2.02
     - 2.52
   * - registers
     - 4.00
     - 5.00
   * - combinational logic and hold buffers
     - 6.70
     - 8.37
   * - ten SRAMs (estimate)
     - 17.44
     - 21.80
   * - total
     - 30.16
     - 37.70

The late ``core_clk`` insertion of the revision's SS model is 3.82 ps later than that of the 1.4 block, so the reset bound on ``rst_n`` tightens by 4 ps; the ``apb_clk`` insertion is 22.67 ps earlier, and the bounds through ``presetn``, ``scan_en`` and ``test_mode`` loosen by 23 ps.
A top that keeps the 1.4 grade's lines must tighten ``rst_n``; the lines for the revision are:

.. code-block:: tcl

   # 950 MHz, ale_top_950_lp (release 1.7)
   set_max_delay 772 -ignore_clock_latency -through [get_pins u_ale/rst_n]
   set_max_delay 947 -ignore_clock_latency -through [get_pins u_ale/presetn]
   set_false_path -hold -through [get_pins {u_ale/rst_n u_ale/presetn}]
   set_max_delay 947 -ignore_clock_latency -from [get_clocks core_clk] \
     -through [get_pins {u_ale/scan_en u_ale/test_mode}] -to [get_clocks apb_clk]

The views' model check timed a top with the revision's models against the flat revision at all three corners in both modes: the worst difference was 0.18 ps of setup, 0.00 ps of hold and 0.66 ps of clock-to-output at SS, and the top's bounds came out tighter than the block's (by 20.76 to 82.51 ps at SS in functional mode).

The change of release 1.8
~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.8 the views of each grade are written from the release 1.8 change in metal on that grade's revision, ``ale_top_lp_metal`` at 850 MHz and ``ale_top_950_lp_metal`` at 950 MHz (note "Physical design", section "Release 1.8, the LMS window change in metal"), through the same hand-off gate.
A write of ``LMS_CFG`` now discards the LMS window that is settling or being counted (note "Numerical PLL and LMS adaptation", section "LMS adaptation"). ``ID`` still reads 0x414C4503.
The revisions ``ale_top_lp`` and ``ale_top_950_lp`` stay buildable and signed off as the previous products.
For the integrator this means:

* Ports, pins, outline, supply pins and bumps, grid, clock tree, scan chains and port budgets are those of the revisions, and the abstracts are identical to the released abstracts (same-slot check).
* The masks to remake are V1, M2, V2, M3, V3, M4, V4 and M5 at 850 MHz, and these with V5 and M6 at 950 MHz. The base layers, M1 and the layers above are unchanged.
* In the hand-off netlist five spares drive new nets in each grade (three NAND2 and two INV, listed in the note "Physical design"), and every other spare is unconnected as before.
* The equivalence reference is the 1.8 RTL, that is the 1.4 RTL with the power patch and ``eco/rtl_1_8.patch``, or the grade's 1.8 synthesis. A proof against the revisions' RTL does not pass.
* The scan definition is that of the revision, but the logic in front of two LMS state flops is new, so chip patterns must be generated from the product's netlist.
* Timing, power and drop are those of the revisions: sign-off reads the same power (26.929 and 30.158 mW at TT on the workload window), setup and hold, and the own checks read the same port-register insertion and static drop.

The figures below come from the products' sign-off and views in the release run (run record "Release 1.8").
The models' clock insertion at SS is that of the revisions (``core_clk`` early and late 197.89 and 278.92 ps at 850 MHz, 184.78 and 280.40 ps at 950 MHz; ``apb_clk`` 111.18 and 122.93 ps, 85.81 and 105.30 ps), so the top's reset bounds are those given for the revisions, and a top built for a revision needs no new line:

.. code-block:: tcl

   # 850 MHz, ale_top_lp_metal (release 1.8)
   set_max_delay 897 -ignore_clock_latency -through [get_pins u_ale/rst_n]
   set_max_delay 1053 -ignore_clock_latency -through [get_pins u_ale/presetn]
   # 950 MHz, ale_top_950_lp_metal (release 1.8)
   set_max_delay 772 -ignore_clock_latency -through [get_pins u_ale/rst_n]
   set_max_delay 947 -ignore_clock_latency -through [get_pins u_ale/presetn]

The worst port slack, the port registers' insertion and the static drop are those of the revisions' tables above (own checks 0.48% and 0.43% at 850 MHz, 0.46% and 0.49% at 950 MHz, at 1.25 times).
The views' model check timed a top with each product's models against the flat product at all three corners in both modes: the worst differences at SS were 0.53 ps of setup and 0.74 ps of clock-to-output at 850 MHz and 0.18 and 0.66 ps at 950 MHz, with no hold difference, and the top's bounds came out tighter than the block's.

The 950 MHz product of release 1.10
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.10 the 950 MHz views are written from ``ale_top_950_lp10`` (note "Physical design", section "Release 1.10, the products laid out again"), a new layout of the 1.10 RTL, through the same hand-off gate. In release 1.10 the 850 MHz views stayed those of ``ale_top_lp_metal``; from release 1.11 they are written from ``ale_top_lp10`` (next section).
The LMS now takes the fundamental out of each corrected sample before it correlates the residual, and each run of adaptation opens with eight windows that adapt the canceller alone (note "Numerical PLL and LMS adaptation", section "LMS adaptation").
For software this means a first update eight windows later than in release 1.8, and 15 more refused tone bins, those on which a harmonic from the 2nd to the 4th folds close to the tone, its image or DC (note "Interface", section "Numerical PLL and LMS"); ``ID`` still reads 0x414C4503.
``ale_top_950_lp_metal`` stays in the tree as the previous product; the release 1.10 commit builds and signs it off.
The figures below come from the level's release sign-off (SIGNOFF PASS, own checks 8 of 8) and views on the layout T-17 (DEF 258e3bcc) of the record "LMS fundamental canceller and the release 1.10 layouts".

For a chip that replaces the 950 MHz product of release 1.8 with that of release 1.10:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.8 (``ale_top_950_lp_metal``)
     - 1.10 (``ale_top_950_lp10``)
   * - ``core_clk`` insertion at the west and east port registers, SS / FF (own port-clock check)
     - up to 294.7 / 186.9 ps
     - 290.3 to 297.5 / 180.0 to 187.7 ps
   * - ``core_clk`` mean arrival at the 130 port registers, SS / TT / FF; largest distance from it at SS
     - 265.0 / 200.9 / 165.3 ps; 11.1 ps
     - 297.6 / 226.2 / 186.2 ps; 26.5 ps
   * - ``apb_clk`` mean arrival at the 80 port registers, SS
     - 112.8 ps
     - 139.8 ps
   * - model insertion, ``core_clk``, early / late, SS
     - 184.78 / 280.40 ps
     - 186.35 / 309.27 ps
   * - model insertion, ``apb_clk``, early / late, SS
     - 85.81 / 105.30 ps
     - 116.74 / 127.04 ps
   * - worst port slack at SS: west inputs, east outputs
     - +217.7, +118.8 ps
     - +189.8, +156.2 ps
   * - power at TT on the workload window, 1x / 1.25 times
     - 30.16 / 37.70 mW
     - 30.88 / 38.60 mW
   * - static drop at 1.25 times, own check (``VDD``, ``VSS``); sign-off at 1x
     - 0.46%, 0.49%; 0.37%
     - 0.47%, 0.59%; 0.39%
   * - scan chains
     - 8 chains of 457 flops
     - 8 chains of 469 to 470 flops (3,759 in all) in a new order, the two lockup latches on chain 3: chip patterns must be generated again from the product's scan definition
   * - equivalence reference
     - the 1.8 RTL
     - the 1.10 RTL, that is the 1.8 RTL with ``eco/rtl_1_10.patch``, or the level's synthesis at 1052.63 ps; the 1.8 RTL differs from it in the LMS and the PLL's ``u``
   * - spare cells (unconnected in the netlist)
     - 656, five of them used by the 1.8 change
     - 704 in 52 full and 10 channel clusters, all unconnected
   * - masks
     - V1 to M6 changed from 1.7
     - all masks new

Pins, pin order, outline, supply pins, bumps and grid are those of the earlier 950 MHz products. The abstract is written from the new layout; the same-slot check of ``make views`` holds it to the released abstracts.

Power by class at TT on the workload window (sign-off's per-instance power, the SRAM figures the specification's estimates):

.. list-table:: Power of the 950 MHz product of release 1.10 (mW)
   :header-rows: 1

   * - load
     - 1x
     - 1.25 times
   * - clock network
     - 2.26
     - 2.82
   * - registers
     - 4.09
     - 5.11
   * - combinational logic and hold buffers
     - 7.09
     - 8.87
   * - ten SRAMs (estimate)
     - 17.44
     - 21.80
   * - total
     - 30.88
     - 38.60

The port registers are built 25 ps ahead of the rest of the tree, so the latest sink inside the block is 28.87 ps later than in release 1.8 and the ``apb_clk`` tree 21.74 ps later.
The reset bounds of the 1.8 product's lines are then too loose by 29 ps on ``rst_n`` and 22 ps on ``presetn``, ``scan_en`` and ``test_mode``, and a top built for release 1.8 must tighten them; the lines for release 1.10 are:

.. code-block:: tcl

   # 950 MHz, ale_top_950_lp10 (release 1.10)
   set_max_delay 743 -ignore_clock_latency -through [get_pins u_ale/rst_n]
   set_max_delay 925 -ignore_clock_latency -through [get_pins u_ale/presetn]
   set_false_path -hold -through [get_pins {u_ale/rst_n u_ale/presetn}]
   set_max_delay 925 -ignore_clock_latency -from [get_clocks core_clk] \
     -through [get_pins {u_ale/scan_en u_ale/test_mode}] -to [get_clocks apb_clk]

The block's own SDC (``constraints/func_950_lp10.sdc``) adds one bound that the top does not see: the APB request from the ``pclk`` domain into the core's synchronizer within half a core period, which the APB cycle counts of the note "Interface" ask; on the layout it has 155.7 ps of slack at SS.
The views' model check timed a top with the product's models against the flat product at all three corners in both modes: the worst differences at SS were 0.10 ps of setup, 0.00 ps of hold and 0.70 ps of clock-to-output, and the top's bounds came out tighter than the block's (by 9.69 to 86.00 ps at SS in functional mode).

The 850 MHz product of release 1.11
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.11 the 850 MHz views are written from ``ale_top_lp10`` (note "Physical design", section "Release 1.10, the products laid out again"), the layout of the 1.10 RTL in the 850 MHz slot, through the same hand-off gate. Both products then have the function of release 1.10, and what the previous section says of it for software holds at 850 MHz as well.
``ale_top_lp_metal`` stays in the tree as the previous product; the release 1.10 commit builds and signs it off.
The figures below come from the level's release sign-off (SIGNOFF PASS, own checks 8 of 8) and views on the layout W-3 (DEF 0941e846) of the record "The 850 MHz product under its power goal".

For a chip that replaces the 850 MHz product of release 1.8 with that of release 1.11:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.8 (``ale_top_lp_metal``)
     - 1.11 (``ale_top_lp10``)
   * - ``core_clk`` insertion at the west and east port registers, SS / FF (own port-clock check)
     - 277.7 to 291.9 / 174.1 to 185.2 ps
     - 259.5 to 274.4 / 163.2 to 176.2 ps
   * - ``core_clk`` mean arrival at the 130 port registers, SS / TT / FF; largest distance from it at SS
     - 264.3 / 202.4 / 167.6 ps; 10.3 ps
     - 268.2 / 204.9 / 169.1 ps; 26.1 ps
   * - ``apb_clk`` mean arrival at the 80 port registers, SS
     - 133.8 ps
     - 135.9 ps
   * - model insertion, ``core_clk``, early / late, SS
     - 197.89 / 278.92 ps
     - 189.36 / 285.08 ps
   * - model insertion, ``apb_clk``, early / late, SS
     - 111.18 / 122.93 ps
     - 108.29 / 122.26 ps
   * - worst port slack at SS: west inputs, east outputs
     - +357.0, +180.8 ps
     - +337.1, +197.5 ps
   * - power at TT on the workload window, 1x / 1.25 times
     - 26.93 / 33.66 mW
     - 26.96 / 33.71 mW
   * - static drop at 1.25 times, own check (``VDD``, ``VSS``); sign-off at 1x
     - 0.48%, 0.43%; 0.33%
     - 0.42%, 0.39%; 0.34%
   * - scan chains
     - 8 chains of 457 flops
     - 8 chains of 469 to 470 flops in a new order: chip patterns must be generated again from the product's scan definition
   * - equivalence reference
     - the 1.8 RTL
     - the 1.10 RTL, that is the 1.8 RTL with ``eco/rtl_1_10.patch``, or the level's synthesis at 1176.47 ps; the 1.8 RTL differs from it in the LMS and the PLL's ``u``
   * - spare cells (unconnected in the netlist)
     - 620, five of them used by the 1.8 change
     - 716 in 53 full and 10 channel clusters, all unconnected
   * - masks
     - V1 to M5 changed from 1.6
     - all masks new

Pins, pin order, outline, supply pins, bumps and grid are those of the earlier 850 MHz products; the same-slot check of ``make views`` holds the abstract to that of the 1.0 layout and of the 950 MHz product.

Power by class at TT on the workload window (sign-off's per-instance power, the SRAM figures the specification's estimates):

.. list-table:: Power of the 850 MHz product of release 1.11 (mW)
   :header-rows: 1

   * - load
     - 1x
     - 1.25 times
   * - clock network
     - 1.87
     - 2.33
   * - registers
     - 3.58
     - 4.47
   * - combinational logic and hold buffers
     - 5.92
     - 7.41
   * - ten SRAMs (estimate)
     - 15.60
     - 19.50
   * - total
     - 26.96
     - 33.71

The latest sink inside the block is 6.16 ps later than in release 1.8 on ``core_clk`` and 0.67 ps earlier on ``apb_clk``.
The 1.8 product's bound on ``rst_n`` is then 6 ps too loose, and a top built for release 1.8 must tighten it; its bounds on ``presetn``, ``scan_en`` and ``test_mode`` stay within the new ones. The lines for release 1.11 are:

.. code-block:: tcl

   # 850 MHz, ale_top_lp10 (release 1.11)
   set_max_delay 891 -ignore_clock_latency -through [get_pins u_ale/rst_n]
   set_max_delay 1054 -ignore_clock_latency -through [get_pins u_ale/presetn]
   set_false_path -hold -through [get_pins {u_ale/rst_n u_ale/presetn}]
   set_max_delay 1054 -ignore_clock_latency -from [get_clocks core_clk] \
     -through [get_pins {u_ale/scan_en u_ale/test_mode}] -to [get_clocks apb_clk]

The block's own SDC (``constraints/func_lp10.sdc``) bounds the APB request into the core's synchronizer within half a core period, as at 950 MHz; on the layout the worst crossing has 158.9 ps of slack at SS.
The views' model check timed a top with the product's models against the flat product at all three corners in both modes: the worst differences at SS were 0.13 ps of setup, 0.00 ps of hold and 0.63 ps of clock-to-output, and the top's bounds came out tighter than the block's (by 10.25 to 80.68 ps at SS in functional mode).

What was not checked
--------------------

* The SRAM power in every power and drop figure is the specification's estimate, and the SRAM timing rests on the typical view.
* Glitch power, dynamic drop, and the drop in the bumps and the package are not analysed.
* The vectorless load was solved on the 1.0 and 1.1 layouts only, not on the later layouts of either grade.
* The top-level testbench cannot place a write in a chosen core cycle. The two same-edge cases of the lock events are covered by the block-level test of the register file, and the checks of the 10-group offset of soft triggers and aborts rely on commands started at the same ``pclk`` phase acting alike.
* The comparison of the models with the flat block uses ideal edges at the pins, so only the zero-transition entries of the models' input tables are exercised.
* No real top has yet been timed with the models against flat timing.
* The clearances at the edges are held on the ECO layout's DEF, not on the GDS, and no DRC was run with a neighbour abutted.
* Some figures were read with scripts of our own on the 1.0 layout or views and not again on 1.1. These are the capacitance of the two extractions, the nets in the edge strip, the top timed without the derate, the split of the vectorless power and the per-net toggle rates, and each is marked where it is given.
