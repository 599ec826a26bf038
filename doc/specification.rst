Ponderosa-ALE specification
===========================

Ponderosa-ALE is the background linearization engine for one channel of an RF-sampling ADC.
It comes in two speed grades, with ``core_clk`` at 850 MHz for the 3.4 GS/s converter and at 950 MHz for the 3.8 GS/s converter.
It takes four 12-bit samples per core cycle from the ADC core on the west edge, corrects each with a fourth-order polynomial, and hands four 16-bit samples per cycle to the DDC on the east edge with a fixed latency of 12 cycles.
A numerical PLL locks to an injected test tone, an LMS loop adapts the correction from the harmonics left in the output, and an APB slave on the north edge gives software the coefficient store and an 8,192-sample capture buffer.
The block is implemented flat in ASAP7 with ten SRAM macros.

What is seen at the ports and registers is given in the note "Interface".
The PLL and LMS algorithms, with every width and scaling, are given in the note "Numerical PLL and LMS adaptation".

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - planned cells
     - content
   * - ingest and capture
     - ``ale_ingest``, ``ale_capture``
     - 2,500
     - input registers, distribution to lanes, capture and PLL, trigger, capture write pipeline, eight 256x64 SRAMs, readback
   * - polynomial corrector
     - ``ale_corrector``, ``ale_lane``
     - 28,000
     - four lanes of Horner evaluation, the pipelined active set, rounding and saturation
   * - numerical PLL
     - ``ale_npll``
     - 9,000
     - waveguide oscillator, phase detector, loop filter, lock detector, harmonic replicas 2 to 4
   * - LMS adaptation
     - ``ale_lms``, ``ale_lms_conv``
     - 4,000
     - fundamental canceller, square-wave mixers, accumulators, orthogonal coefficient update, conversion to power series, shadow set and swap control
   * - coefficient store and APB
     - ``ale_coef``, ``ale_apb``, ``ale_apb_regs``
     - 3,000
     - two 64x256 SRAMs, valid flags, arbitration, set loader, register file, clock-domain crossings
   * - test and infrastructure
     - wrappers
     - 1,500
     - clock gates, synchronizers, reset synchronizers, lockup latches, scan

SRAMs, clock gates and synchronizers are reached only through their wrappers (``ale_sram_256x64``, ``ale_sram_64x256``, ``ale_clock_gate``, ``ale_sync``, ``ale_reset_sync``).
The kit ships no simulation model for ``fakeram7_64x256``, and the one for ``fakeram_256x64`` ORs each write into the old contents.
The project therefore keeps its own behavioural models of both macros with their exact pins.

The cell counts are estimates. ``COEF_W`` sets the size most, and is chosen from 16 to 20 after the first synthesis to come nearest the planned total of 48,000 cells.

Pipeline and latency
--------------------

Latency is counted as the register stages that a sample crosses from the west port to the east port, both port registers included.
The specification's bound is 13. The design uses 12, which leaves one stage in reserve.

.. list-table::
   :header-rows: 1

   * - stages
     - cycles
     - content
     - reads
   * - S1
     - 1
     - input register at the west pins
     -
   * - S2
     - 1
     - conditioning, one register copy each for the corrector, the capture and the PLL
     -
   * - S3, S4
     - 2
     - Horner step 1: product ``c4 x``, then round and add
     - c4 in S3, c3 in S4
   * - S5, S6
     - 2
     - Horner step 2
     - c2 in S6
   * - S7, S8
     - 2
     - Horner step 3
     - c1 in S8
   * - S9, S10
     - 2
     - Horner step 4
     - c0 in S10
   * - S11
     - 1
     - round and saturate to 16 bits
     -
   * - S12
     - 1
     - output register at the east pins
     -

The Horner chain runs west to east and cannot take more stages, so each step must close in two cycles at the slow corner with the scan multiplexers in.
A step registers the full product in its first cycle and the rounded sum in its second.

The latency is a constant. It is the same for every coefficient set, for the identity set, and across a swap, because a swap is pipelined with the data.
Each active coefficient is one register copy at the step that reads it, and switches when the first sample of the new set reaches that step (c4 at T, c3 at T+1, c2 at T+3, c1 at T+5 and c0 at T+7).
The shadow set is held for 8 cycles after a swap starts, and no swap starts within 8 cycles of the previous one.
A core reset loads every copy with the identity set, so a reset in the middle of a swap leaves no mixture of two sets.

Coefficient sets and memories
-----------------------------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - use
   * - capture
     - ``fakeram_256x64``, 16.72 x 42.0 um
     - 8
     - 2,048 words of four 16-bit samples, written in order, one macro at a time, 64 bits every cycle while capturing
   * - foreground sets
     - ``fakeram7_64x256``, 33.25 x 46.8 um
     - 1
     - one set per temperature bin, written from APB
   * - background sets
     - ``fakeram7_64x256``
     - 1
     - one adapted set per bin, written back by the LMS, read from APB

Every macro is clocked by ``core_clk``. The macros have their pins on one vertical edge on M4, and one Liberty view at the typical corner.
Timing therefore takes a 10% derate on them.

Their Liberty views carry a placeholder clock energy and leakage of about 2.4 mW a macro.
Sign-off is given run-time copies of both views with the power groups removed and the timing unchanged, so that the macro load is exactly the specification's estimate of 1.4 mW per capture SRAM and 2.2 mW per coefficient SRAM, accessed every cycle.
In the 950 MHz grade these scale with the access rate to 1.565 mW and 2.459 mW.

A set is kept in three forms:

* the orthogonal registers ``a0`` to ``a4``, the Chebyshev coefficients, which a load fills from a row and the LMS adapts,
* the shadow set, their power-series form, which one converter fills in a single cycle,
* the active set in the corrector, which a swap fills from the shadow set.

The SRAMs have no reset and power up random, so each bin's row is marked valid in a flop (64 for each SRAM) that a core reset clears and a write sets.
A load of a bin with no valid row loads the identity set.
Both coefficient SRAMs are single-port. The LMS write-back, the loader and APB are arbitrated in the core domain in that order of priority.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func, 850 MHz grade
     - func, 950 MHz grade
     - shift
     - source
   * - ``core_clk``
     - ``clk``
     - 1176.47 ps
     - 1052.63 ps
     - 10 ns
     - divided ADC sample clock
   * - ``apb_clk``
     - ``pclk``
     - 10 ns
     - 10 ns
     - 10 ns
     - system clock, asynchronous to ``core_clk``

Modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz from the tester in both grades, and ``scan_en`` and ``test_mode`` are 1. In ``func`` both are 0.
``test_mode`` is static in every mode.

Resets:

* ``rst_n`` and ``presetn`` are active low. Each is sampled by a two-flop reset synchronizer in its own domain, and every register behind it resets synchronously. ASAP7's scan flops have no asynchronous reset, and an asynchronous assertion into synchronous-reset logic would reach some registers a cycle before others.
* Both clocks must run during reset. Datapath pipeline registers carry no reset.
* Each clock gate ORs its domain's reset into its enable, so registers behind a closed gate still see the reset.

Crossings:

* Every APB access to a core register is a four-phase level handshake through two-flop synchronizers. The held command, address and data registers have no reset and are stable while the request is high, and the core's held read data is stable while the acknowledge is high. No multi-bit value crosses through a synchronizer.
* The APB side keeps a synchronized copy of the core's reset. While it reads "in reset", the APB side raises no request and completes a transfer to a core register at once with ``apb_pslverr`` and no effect.
* The core accepts no request until it has seen the request low after its own reset.
* Events from the core (capture done, lock lost) cross as the level of the interrupt, with the write-one-to-clear as acknowledge, never as toggles, because a toggle reset on one side alone reads as a new event.
* Bin select, enables and commands live in core registers, so an APB reset alone leaves the core running on its active set.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The core reset must cover two ``clk`` cycles through its synchronizer, three ``pclk`` periods for the core-in-reset flag to be seen through the APB synchronizer, one ``pclk`` period for the APB side to drop its request, and one ``clk`` cycle of margin:

::

   850 MHz:  t(rst_n) >= 3 * 1.18 ns  + 4 * 10 ns = 43.5 ns
   950 MHz:  t(rst_n) >= 3 * 1.053 ns + 4 * 10 ns = 43.16 ns

Both grades use 45 ns.
The APB reset must cover two ``pclk`` periods through its synchronizer, one to clear the request, and the core's two-cycle synchronizer on the falling request, so 45 ns is used for it too.
Both figures are checked by the testbench at exactly their minimum.

Floorplan and clocking
----------------------

The outline is a 2:1 rectangle, wide east to west, fixed at RTL freeze from 54% utilization (cells, taps and macros over the die).
The plan's first estimate was 5,700 um2 of cells and 8,730 um2 of macros, about 232 x 116 um.
The outline of the trial netlist, and how the macro arrangement follows from it, are given in "Floorplan" in the note "Physical design".

The data flows west to east along the bottom of the die, and the control sits along the top:

* the capture bank, eight SRAMs as a 2 x 4 array of facing pairs with 15 um channels, on the core's south edge near the west end,
* the coefficient pair, both 64x256 SRAMs facing each other across a 15 um channel, in the north-east corner,
* a corridor of at least 30 um of rows from south to north between them, so that no wall of macros cuts the core,
* the corrector east of the corridor and below the coefficient pair, steps 1 to 4 ordered west to east and lanes stacked north to south,
* the output registers in an east strip beside the east pins, and the input registers in a west strip,
* the PLL, the APB slave and the capture control in a band along the north edge, and the LMS at the corridor's north end.

The core stands 0.54 um inside the die on every side and the macros sit on its edges, so that no shape of the block reaches past the die and a neighbour can abut any edge ("Core inset" in the note "Physical design").
Signals route on M2 to M7. M8 and M9 carry power only.

``clk`` enters on the west edge and runs as a trunk to the corridor, then as a balanced tree. The SRAM clock pins hang on the register tree.
The port registers on both edges are balanced to the mean arrival. Targets: insertion 300 ps, skew 30 ps.
Clock gates (``ICGx1_ASAP7_75t_R`` behind ``ale_clock_gate``, test enable on ``test_mode``) sit on the capture write path, the PLL, the LMS, the loader and converter, and the APB staging registers.
The corrector runs ungated, since it is busy every cycle under load.

Threshold voltage: LVT for clock buffers, LVT or RVT for flops and logic as timing needs (synthesis and repair choose; most flops come out RVT), SLVT only on the paths that need it (the oscillator loop and Horner steps). The specification caps SLVT at 28% of cells.

Scan
----

Full scan with ``SDFHx1_ASAP7_75t`` flops (QN only, so chains invert), swapped in after the floorplan and stitched by location after global placement.
Eight chains, none over 700 flops and within 5% of each other.
A chain crosses between clock domains only through a ``DLLx1`` lockup latch, and never ends on a synchronizer's first stage. Reset synchronizer flops stay out of the chains.
Each chain ends on a flop that the reset makes constant, so ``scan_out`` is known after reset in functional mode.

Power grid
----------

Supply enters from flip-chip bumps on a 50 um pitch that continue across the block on M9, alternating VDD and VSS.
The bump array is centred on the outline, with as many columns and rows as fit with each 16 um landing inside the die.
For a width W that is ``floor((W - 16) / 50) + 1`` columns, the first at ``(W - 50 (n - 1)) / 2``, and rows alike.
Columns alternate VDD and VSS from the west, and an M9 strap runs north to south under each column.
Below M9 the grid has horizontal M8 at its widest legal straps, vertical M7, a horizontal M6 and vertical M5 mesh, and the M1 and M2 followpin rails. Macros join at M4 through M5 straps that pass over them.
The channels between the capture SRAMs keep M5 to M7 straps at the pitch of the logic area.

The grid is sized once, for 1.25 times the peak workload's power, and is not thinned afterwards.
The specification's limit of 3% at 1.25 times is 2.4% (16.8 mV at 0.7 V) at the workload's own power, because static drop scales with current.
The split between the levels and the sizing run are given in "Power grid" in the note "Physical design".

The peak workload is a full-scale two-tone input with capture armed, the PLL tracking, the LMS adapting and a coefficient-set swap, all at once.
Power for IR is taken from a window of at most 2,048 cycles of the testbench's workload run in which all of these coincide, because an average over the whole run understates the peak.

RTL freeze
----------

The RTL is frozen at the commit that the README names. After freeze an RTL change needs a reason from a report, a review or a failing test.
The outline is fixed from 54% utilization of the frozen netlist with scan and the macros, on the row and track grid:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline
     - 218.70 x 109.35 um, 405 rows of 0.27 um
   * - die area
     - 23,914.8 um2
   * - core
     - 217.62 x 108.27 um, 401 rows, 0.54 um inside the die on every side
   * - utilization of the placed scan netlist
     - 54.1% over the die, 54.9% over the core
   * - bump columns
     - x = 9.35, 59.35, 109.35, 159.35, 209.35 um; VDD at 9.35, 109.35 and 209.35
   * - bump rows
     - y = 29.675 and 79.675 um
   * - bumps
     - six VDD and four VSS, 16 um landings, each feeding the three M9 straps under it

Release 1.1
-----------

Release 1.1 lets the capture store the corrected samples as they leave the east port, selected by ``CTRL.CAP_SRC``, so that the correction can be measured in the system without the DDC.
The register, the source and trigger rules and the outcomes of raw and corrected captures of one input are given in "Capture source" in the note "Interface". ``ID`` reads 0x414C4502.
No port, pin, latency, reset rule or other register changes.

The change is made as an ECO on the routed 1.0 layout, which stays buildable from the 1.0 sources.
The RTL and testbench changes are patches that the build applies to a copy, and the synthesized patched copy is the reference netlist for equivalence.
The ECO level is signed off with the same limits as 1.0 and holds the released ports, pins, outline, placement and clock tree, and the M8 and M9 layers, except for the 28 new flops.
The outline stays as frozen, so the ECO layout's utilization rises above the band of the freeze and is only reported.
The ECO is described in "Release 1.1 ECO" in the note "Physical design".

Release 1.2
-----------

Release 1.2 is a second speed grade, with ``core_clk`` at 950 MHz (1052.63 ps) for the 3.8 GS/s converter.
Its function is that of release 1.1 exactly: the same RTL and registers, ``ID`` 0x414C4502, a latency of 12 cycles, a trigger delay of 10 groups and four samples a cycle.
It has the same outline, pins, bump array and power grid as the 850 MHz block and fits the same channel slot, so the chip floorplan takes either grade.
The grade has its own function-mode and shift-mode constraints, which differ from the 850 MHz ones only in the 1052.63 ps period and the one-period reset and crossing bounds, and its own flow configuration.
The released 850 MHz levels are unchanged.

Cycle counts are the same in both grades. This covers the latency, the trigger delay (the window of cycles A-11 to A-2 in "Capture source" in the note "Interface"), the swap spacing of 8 cycles, the synchronizer stages, and the PLL and LMS windows.
Figures in hertz and seconds scale by 950/850, and the notes give them for both grades.

The targets of the grade are those of release 1.1, with these figures:

* The port budgets stay 530 ps at the west inputs, 590 ps at the east outputs and 4 ns at APB, because the wires to the ADC core and the DDC set them, not the period.
* The bound on the crossings and the asynchronous inputs is one core period, 1052.63 ps.
* The SRAM power estimates scale with the access rate to 1.565 mW per capture SRAM and 2.459 mW per coefficient SRAM.

Every other target is unchanged: setup at SS with 5% OCV and 35 ps of setup uncertainty, hold at SS and FF with 8 ps, SLVT at most 28% of cells, a latency of at most 13 cycles that is identical for every set, IR drop at most 3% a rail at 1.25 times the grade's own peak power, eight scan chains within 5% and none over 700 flops, and signals on M2 to M7.
The layout is described in "Release 1.2, the 950 MHz grade" in the note "Physical design".

Release 1.4
-----------

Release 1.4 changes when the lock events are recorded, so that a driver that clears ``CTRL.PLL_EN`` to program a new tone takes no interrupt for its own write.
A change of ``PLL_LOCKED`` sets ``IRQ_STATUS.LOCK_LOST`` or ``LOCK_ACQUIRED`` only if ``PLL_EN`` is set in the core cycle after the change. Bits already set are not gated and stay set through a disable until they are cleared.
With the write acting in core cycle W, ``PLL_EN`` is low from W+1 and the PLL clears ``PLL_LOCKED`` at the edge that ends W+1. That fall is not recorded, and neither is a lock change at a window end on the edge that ends W.
The rule and its cycles are given in "Lock events" in the note "Interface".
``ID`` reads 0x414C4503 in both grades, against 0x414C4502 in releases 1.1 to 1.3, so that software can tell a 1.4 part from a 1.3 part.
No port, pin, latency, reset rule or other register changes.

The change is made in metal alone on the spare layout of each grade: cells, fill, taps and placement stay as they are, the grid is untouched, and only signal wiring on V1 to M7 changes.
As for release 1.1, the RTL and testbench changes are patches that the build applies to a copy after those of release 1.1, and the synthesized 1.4 copy is the reference netlist of both metal levels.
The top-level testbench checks a disable of a locked PLL with the status clear, and a loss while enabled followed by a disable. It cannot place a write in a chosen core cycle, so both same-edge cases are covered by a testbench of the register file alone, with the PLL's clear timing.

Release 1.5
-----------

Release 1.5 lays the 850 MHz grade out again from the 1.4 function, in the same slot, with its power on the workload window at most 27.2 mW (at most 11.60 mW beside the SRAM estimates). The function, ``ID`` (0x414C4503), the registers, the ports and their pins, the latency and the throughput are those of release 1.4.
The RTL adds clock gates, each through the gate wrapper with its test enable, to registers that it already writes with an enable. A gate stops a register's clock only in cycles in which its enable would hold its value, so no register changes in any cycle, and shift reaches every flop.
Every other target of the 850 MHz grade holds, with the plan's 300 ps insertion and 30 ps skew at the port registers. The layout is described in "Release 1.5, the low-power revision" in the note "Physical design".

Release 1.6
-----------

Release 1.6 makes the revision of release 1.5 the 850 MHz product. Function, limits and targets are unchanged; the revision's layout is built again with its clock gates at their sinks and must meet the plan's 300 ps insertion and 30 ps skew at the port registers at SS on sign-off's extraction, with its power at most 27.2 mW.
The 850 MHz views are written from the revision only once its release sign-off passes with its own checks none failed and nothing of it open. The 1.4 metal level stays buildable and signed off as the previous product. The layout change is described in "Release 1.6, the revision closed at the port registers" in the note "Physical design".

Release 1.7
-----------

Release 1.7 lays the 950 MHz grade out again from the 1.4 function with the power patch of release 1.5, in the same slot, as the 950 MHz product, with its power on the workload window at 950 MHz at most 31.0 mW (at most 13.56 mW beside the grade's SRAM estimates of 17.438 mW). Function, ``ID``, registers, ports and their pins, latency and throughput are those of release 1.4; every limit of the 950 MHz grade holds, with the plan's 300 ps insertion and 30 ps skew at the port registers at SS on sign-off's extraction.
Each grade's views come from the level that it names for hand-off, only once that level's release sign-off passes with its own checks none failed and nothing of it open; one grade's gate never stops the other grade's views. The 1.4 metal level of the grade stays buildable and signed off as the previous product. The layout is described in "Release 1.7, the low-power revision of the 950 MHz grade" in the note "Physical design".

Release 1.8
-----------

Release 1.8 makes a write of ``LMS_CFG`` discard the LMS window in progress in both products, by the rule given in the note "Numerical PLL and LMS adaptation", section "LMS adaptation".
No counter of the design other than the LMS window's is compared with a bound that software writes.
Function, ``ID``, registers, ports and their pins, latency, throughput and every limit and goal of each grade are otherwise those of release 1.7.
The change is made in metal alone on the routed revisions of release 1.7 (levels ``ale_top_lp_metal`` and ``ale_top_950_lp_metal``), as described in "Release 1.8, the LMS window change in metal" in the note "Physical design". The revisions stay buildable and signed off as the previous products.

Release 1.10
------------

Release 1.10 makes the LMS correlate the residual: a canceller takes the tone's fundamental out of each sample before the mixers, each run of adaptation opens with eight windows that adapt the canceller alone, and the tone rule refuses the fifteen bins on which a harmonic from the 2nd to the 4th folds next to the tone, its image or DC. Both are given in the note "Numerical PLL and LMS adaptation", sections "LMS adaptation" and "Allowed tones", and the tone rule in the note "Interface", section "Numerical PLL and LMS".
The functional constraints of both grades also bound the APB request's crossing into the core's synchronizer to half a core period either side of the clock edge there, clock insertions counted, which the cycle counts of the note "Interface", section "APB", need.
Registers, their fields and reset values, ``ID``, ports and their pins, latency, throughput and every limit and goal of each grade are otherwise those of release 1.8.
Each grade is laid out again from the 1.10 RTL with the revisions' flow (levels ``ale_top_lp10`` and ``ale_top_950_lp10``), as described in "Release 1.10, the products laid out again" in the note "Physical design". In release 1.10 ``ale_top_950_lp10`` became the 950 MHz product, and ``ale_top_lp10`` missed the 850 MHz power goal, so that the 850 MHz product stayed ``ale_top_lp_metal`` of release 1.8.

Release 1.11
------------

Release 1.11 makes the 850 MHz product carry the function of release 1.10: ``ale_top_lp10`` is laid out again in the 850 MHz slot, with the release 1.10 constraints and every limit and goal of the 850 MHz grade, its power on the workload window at most 27.2 mW among them, and becomes the 850 MHz product once its release sign-off passes with nothing of it open. Both products then have one function, that of release 1.10, and the notes "Interface" and "Numerical PLL and LMS adaptation" describe both.
Function, registers, ``ID``, ports and their pins, latency and throughput are those of release 1.10; the 950 MHz product is unchanged.
The changes that were made on routed layouts (the 1.1 ECO, the 1.3 spare cells, the 1.4 and 1.8 changes in metal) stay in the repository, outside the whole sign-off and CI; the release 1.10 commit builds and signs them off.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
     - basis
   * - period
     - 1176.47 ps (1052.63 ps in the 950 MHz grade) at SS, 0.63 V, 100 C, 5% OCV
     - 35 ps setup and 8 ps hold uncertainty
   * - crossings and asynchronous inputs
     - 1176.47 ps (1052.63 ps in the 950 MHz grade)
     - one core period
   * - APB request into the core's synchronizer, from release 1.10
     - within 588.24 ps (526.32 ps) of the clk edge at the first flop, either way, clock insertions counted
     - half a core period, for the cycle counts of an APB write
   * - logic per cycle
     - about 1,000 ps (about 876 ps in the 950 MHz grade)
     - after clock-to-output, setup, uncertainty, derate and the scan multiplexer
   * - west ports
     - 530 ps input delay
     - leaves about 600 ps (about 475 ps in the 950 MHz grade) from pin to the input register
   * - east ports
     - 590 ps output delay
     - leaves about 550 ps (about 425 ps in the 950 MHz grade) from the output register to the pin
   * - APB ports
     - 4 ns in and out
     - of 10 ns
   * - latency
     - 12 stages
     - bound 13
   * - utilization
     - 54% at freeze
     - outline
   * - SLVT
     - at most 28% of cells
     -
   * - IR drop
     - 2.4% at 1x, 3% at 1.25x
     - bumps only
   * - scan
     - 8 chains, at most 700 flops, within 5%
     -
   * - throughput
     - 4 samples a cycle
     - testbench figure
