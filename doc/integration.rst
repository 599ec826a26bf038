Integration notes
=================

Ponderosa-ALE is handed to chip integration as one flat hard block, ``ale_top``, placed once per ADC channel.
It is a 218.70 x 109.35 um rectangle with ten SRAMs inside, signals on M2 to M7 and its own supply grid up to M9.
The top feeds it from flip-chip bumps that land on its M9 straps, and clocks, resets and budgets at its ports are as given below.
Timing figures come from the runs "First routed layout" and "First whole sign-off run", and positions from the abstract.

Views
-----

``make views`` brings the routed layout up to date and writes the views into ``build/views/``.
``make layout-views`` writes them from the layout as it stands.
The steps and the tools behind them are listed in the note "Tools".

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is made
   * - layout
     - ``ale_top.gds``
     - the merged GDS of the routed layout, copied
   * - abstract
     - ``ale_top.lef``
     - ``write_abstract_lef`` on the routed DEF, every layer in use closed over the die
   * - netlist
     - ``ale_top.v``
     - the routed netlist, logic cells only (no taps, fill or decaps)
   * - parasitics
     - ``ale_top_SS.spef``, ``ale_top_TT.spef``, ``ale_top_FF.spef``
     - ``extract_parasitics`` with the platform's extraction rules and via resistances
   * - timing models
     - ``ale_top_SS.lib``, ``ale_top_TT.lib``, ``ale_top_FF.lib``
     - ``write_timing_model``, one session a corner, from the routed parasitics
   * - constraints
     - ``ale_top_func.sdc``, ``ale_top_shift.sdc``
     - the block's SDC of each mode, written back by the timer on the routed layout
   * - scan definition
     - ``ale_top_scan_chains.txt``
     - chain, position, kind, instance and clock of every scan element, from the layout flow

The target ends with a sanity read, and fails if a view is missing or cannot be read.
OpenROAD reads the netlist, every SPEF against it, both SDC files, the abstract and the three models, and the pins of netlist, abstract and models must agree in name and direction (219 signal pins).
KLayout checks that the GDS has the one top cell ``ale_top`` and covers the die.

Some points are not obvious from the files:

* The platform's rules hold one extraction model, so the three SPEF files carry the same resistance and capacitance. The corners differ only in their cell libraries.
* The timing models are written in functional mode with ``scan_en`` and ``test_mode`` left free, so that the scan ports have arcs too. They are written from a copy of the SDC without ``set_driving_cell``, because the model would otherwise count the driver into every arc.
* The SRAM macros have a typical view only, which serves at every corner, so paths through them are estimates.
* The router's extraction reads more capacitance than OpenROAD's with the same rules, which sign-off uses (45.1 against 41.3 pF over all nets of one layout). Timing with these SPEF files is therefore a little pessimistic.
* The port budgets in the SDC refer to the register nearest the mean clock arrival. The written SDC names that register, chosen at the slow corner, and reads without the sign-off helper.
* The GDS holds ``fakeram_256x64`` and ``fakeram7_64x256`` as empty cells, because the kit ships no layout for them. Chip assembly must merge the memories' layouts or treat them as abstracts in DRC and LVS, as the block's own sign-off does.

Outline and pins
----------------

The outline is 218.70 x 109.35 um, wide east to west, with its origin at the lower left, and the block is placed ``R0``.
Wires and vias of the edge rails reach up to 23 nm past the north and south edges, so a neighbour must not abut those edges.
The abstract closes M1 to M9 over the whole die, so no top-level wire may cross the block.

Every signal pin is a 0.024 x 0.084 um rectangle at the die edge.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - position (um)
   * - ``clk``, ``rst_n``
     - west
     - M4
     - y = 52.14, 58.00
   * - ``smp_valid``, ``smp_trig``, ``smp_data[47:0]``
     - west
     - M4
     - y = 41.3 to 79.3
   * - ``cor_valid``, ``cor_data[63:0]``
     - east
     - M4
     - y = 2.0 to 61.0
   * - ``pclk``, ``presetn``, ``apb_*`` (84 pins in all)
     - north
     - M5
     - x = 0.8 to 107.0
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - M5
     - x = 107.2 to 165.8

Supply
------

``VDD`` and ``VSS`` enter only from bumps on a 50 um pitch with 16 um landings.
The array is centred on the outline, which gives five columns and two rows, alternating from the west with ``VDD``.
Under each column the block has a bundle of five 2 um M9 straps with 1 um gaps, over the full height.
The bundles are centred 1 um west of the bump centres, so each lies inside its landing.

.. list-table::
   :header-rows: 1

   * - net
     - bump centres x (um)
     - M9 bundles x (um)
   * - ``VDD``
     - 9.35, 109.35, 209.35
     - 1.35 to 15.35, 101.35 to 115.35, 201.35 to 215.35
   * - ``VSS``
     - 59.35, 159.35
     - 51.35 to 65.35, 151.35 to 165.35

Both rows lie at y = 29.675 and 79.675 um. Sign-off feeds each strap at three points, at the row and 6 um either side.
Below M9 the grid has horizontal M8 of 2 um on a 6 um pitch, vertical M7 and horizontal M6 of 0.544 um on 2.7 um, vertical M5 of 0.12 um on 1.08 um, and the M1 and M2 followpin rails.
The supply pins also show short stubs on M1, M2, M5, M6 and M8 at the die edges. These are ends of the block's own grid, not feed points.

The grid was sized on the trial placement, in the run "IR sizing of the power grid", for 1.25 times the peak workload.
The SRAM figures are the specification's estimates, because the SRAM views carry no power.
The logic figure rests on an assumed input activity of 0.5, since the workload run has not yet given one.

.. list-table::
   :header-rows: 1

   * - load
     - power at 1x
   * - logic, TT 0.7 V
     - 72.3 mW
   * - eight capture SRAMs at 1.4 mW each (estimate)
     - 11.2 mW
   * - two coefficient SRAMs at 2.2 mW each (estimate)
     - 4.4 mW
   * - total
     - 87.9 mW

At 1.25 times that load the worst static drop is 2.45% on ``VDD`` and 2.15% on ``VSS``, against the specification's 3%.
On the routed layout, the workload's peak window gives 28.85 mW at TT (13.25 mW of logic and the 15.60 mW of SRAM estimates), and the drop is 0.32% in sign-off at 1x and 0.46% (``VSS``) at 1.25 times (run "Whole sign-off from a clean checkout").
The drop in the bumps and package comes on top, so the chip must budget its own share below the block's.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period, func
     - period, shift
     - mean register arrival SS / TT / FF
   * - ``core_clk``
     - ``clk``
     - 1176.47 ps
     - 10 ns
     - 310 / 231 / 186 ps
   * - ``apb_clk``
     - ``pclk``
     - 10 ns
     - 10 ns
     - in the timing models

``core_clk`` has 25.4 ps of skew and 23 ps of slew at its register pins, and the port registers lie within 8.6 ps of the mean.
The two clocks are asynchronous in functional mode. In shift both come from one tester clock at 100 MHz.
The SRAM clock pins hang on the register tree, so the block has no separate macro clock.

Both resets are active low and asynchronous at the pins. Each passes a two-flop reset synchronizer in its own domain, and the SDC bounds the path from the pin to the first stage by one core period.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - domain
   * - ``rst_n``
     - 45 ns
     - core
   * - ``presetn``
     - 45 ns
     - APB

Both clocks must run while either reset is low. What each reset clears is given in "Interface", section "Resets".

Port budgets
------------

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF.
Delays count from the clock edge at the block's registers (the mean arrival above), so the top's registers on these paths must be clocked at that arrival.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - input delay max / min
     - output delay max / min
   * - ``smp_*``
     - func
     - ``core_clk``
     - 530 / 0 ps
     -
   * - ``cor_*``
     - func
     - ``core_clk``
     -
     - 590 / 0 ps
   * - ``apb_*``
     - func
     - ``apb_clk``
     - 4 / 0 ns
     - 4 / 0 ns
   * - ``scan_*``, ``test_mode``
     - func
     - ``core_clk``
     - 530 / 0 ps
     - 590 / 0 ps
   * - every port but the resets
     - shift
     - ``core_clk`` or ``apb_clk``
     - 4 / 0 ns
     - 4 / 0 ns

The block meets these with 36.7 ps of setup slack (func, SS) and 2.3 ps of hold slack (shift, FF).
Between the two clocks and from the resets there is no hold check.

Scan and test
-------------

* Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, with 453 to 454 flops each in the layout that these views come from.
* The scan flops (``SDFHx1``) have only an inverting output, so the data inverts at every flop. The scan definition gives each element's position.
* Every chain starts and ends on a ``core_clk`` flop. The ``apb_clk`` flops sit in one chain between two ``DLLx1`` lockup latches.
* The reset synchronizer flops are not in any chain.
* ``test_mode`` must be 1 in every test mode and is static. It opens every clock gate. ``scan_en`` selects shift.

What the block needs from the top
---------------------------------

* Bumps over the five M9 bundles, as tabled above, and no other supply path.
* ``clk`` at 850 MHz from the ADC's divided sample clock and ``pclk`` at 100 MHz, both running through every reset. In shift, both clocks at 100 MHz from one tester source.
* ``rst_n`` and ``presetn`` held low for at least 45 ns each.
* Every input driven by ``BUFx4_ASAP7_75t_R`` or stronger, and no output loaded with more than 10 fF.
* Top registers on the port paths clocked at the block's mean arrival, so that the budgets above hold.
* ``scan_en`` and ``test_mode`` held at 0 in functional mode.
* A clear strip of at least 23 nm beside the north and south edges.

Open items
----------

* The block is signed off (run "Whole sign-off from a clean checkout"). The SRAM power in every figure is the specification's estimate.
* The views are checked for reading and pin agreement only. A top has not yet been timed with the models against flat timing.
