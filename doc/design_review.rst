Design review
=============

The plan was reviewed before design work by reading the requirements and the plan only, working concrete cases through it.
A second reading of the same material added four cases on the adaptation loop, the tone check, the shadow set and the power workload.
Each finding below was fixed in the plan or the specification, and each names the test or run that covers it.
Bench runs are the runs of the top-level testbench (``+test=NAME``); model tests are under tests/.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Step 1 reads c4 in its multiply cycle and c3 in its add cycle. With one register per step switched at once, the last old sample leaves with the old c4 and the new c3 to c0.
     - high
     - Each coefficient copy switches when the first new sample reaches the cycle that reads it (c4 at T, c3 at T+1, c2 at T+3, c1 at T+5, c0 at T+7). The shadow set is held until c0 has switched, and no swap starts within 8 cycles of the last.
     - Bench run ``swap``: swaps mid-stream between sets that differ in every coefficient, every output checked bit-exact with exactly one switch, and a second request soon after. Model tests ``test_swap_at_each_offset`` and ``test_two_swaps_eight_apart``.
   * - 2
     - The set's valid flag sat in the SRAM, which powers up random. A gate-level run from all ones finds every bin valid and loads coefficients of -1 LSB.
     - high
     - 64 valid flops per SRAM, cleared by the core reset and set by a write.
     - Bench run ``memory``: a load of a bin never written gives the identity set and ``BIN_EMPTY``. Sign-off's gate-level runs start from all ones.
   * - 3
     - The loader wrote the shadow set directly, so the next LMS update swapped the old bin's coefficients back and wrote them into the new bin's row.
     - medium
     - The loader writes the orthogonal set and its bin into the LMS registers. One converter fills the shadow set, and the write-back uses the latched bin.
     - Bench run ``pll_lms``: adapt one bin, select another, check the orthogonal and active sets and the row of the next write-back.
   * - 4
     - At 425 MS/s a tone at 318.75 MHz folds to 106.25 MHz, its 3rd harmonic lands on the fundamental and its 4th at DC, so the 3rd-harmonic mixer integrates the tone itself.
     - medium
     - Tones lie on bins of 425 MHz / 1536, and a bin is allowed only from 128 to 640 and when divisible by neither 2 nor 3. The LMS adapts only while the PLL is locked and the tone is allowed.
     - Model tests ``test_allowed_bins_have_no_cross_terms`` and ``test_refused_bins_fold``. Bench run ``tone_refused``: no adaptation on a refused bin.
   * - 5
     - The waveguide oscillator keeps its amplitude only for a constant coefficient. A coefficient toggling between two codes drifted the amplitude by 5 to 20%.
     - medium
     - The loop's add cycle applies a gain of 1 plus or minus 2^-k from a slow amplitude detector, and the two-cycle loop is timed with it in.
     - Model test ``test_amplitude_band_over_a_million_steps`` (within 2% with the coefficient moving). Timing of the loop at SS in every sign-off run.
   * - 6
     - An APB reset cleared a request toggle while the core's copy held 1, so the core saw a new request. A core reset left the request high and the core carried it out after release.
     - high
     - Four-phase level handshakes, held registers without reset, an APB-side core-in-reset flag, and a core that waits to see the request low after its reset. Bin, enables and commands are core registers.
     - Bench runs ``core_reset``, ``apb_reset`` and ``both_reset``: each reset alone at its minimum length in every phase of a transfer, and an access in the first cycle after each. ``make reset-cmd``: a core reset of minimum length in each core cycle of a ``CMD`` write, and both resets from random start states, with nothing of the command left after the reset; it fails with the reset of ``cap_arm`` removed (``make reset-cmd-case``). Both run in CI.
   * - 7
     - ``rst_n`` falling 200 ps before an edge during a write-back reset part of the address before the edge, so bin 45 was written as bin 5.
     - medium
     - Reset synchronizers assert and release on a clock edge, and the clocks run during reset.
     - Sign-off crossings check of the reset scheme. Bench run ``core_reset`` asserts the reset at a random phase.
   * - 8
     - The loader's clock gate closed in reset, so its state stayed unknown and the first coefficient access returned X on ``apb_pready``.
     - medium
     - The clock gate wrapper ORs the domain's reset into its enable.
     - The own script reset-x: four-state simulation of the RTL and the routed netlist with no unknown control output. Sign-off gate-level runs from random starts and all ones.
   * - 9
     - A core reset in cycle 6 of a swap left steps 1 and 2 on the new set and steps 3 and 4 on the old one.
     - medium
     - A core reset loads every coefficient copy with the identity set.
     - Bench run ``core_reset``: a reset in the middle of a swap, then outputs equal to the identity correction. Model test ``test_reset_during_swap_gives_identity``.
   * - 10
     - Bump columns at x = 25 + 50i gave VSS four bumps and put a landing past the east edge. A sheet solve gave 15 to 17 mV on VSS against 6 mV allowed above M7.
     - high
     - The bump array is centred on the outline with every landing inside. M8 at its widest, and the grid sized from a solved drop map of the trial placement fed at the bumps only.
     - IR sizing run on the trial placement at 1.25 times its power. Sign-off ir with the bump feed points as sources (0.32% at 1x), and the own script ir-peak (0.46% at 1.25 times).
   * - 11
     - The SRAM Liberty views carry a placeholder of about 2.4 mW a macro, and sign-off adds the estimate on top, 39.8 mW for the ten macros instead of 15.6.
     - high
     - Run-time copies of both Liberty views with the power groups removed and the timing unchanged.
     - Sign-off power report: macro power 15.60 mW, equal to 8 x 1.4 + 2 x 2.2 mW.
   * - 12
     - The capture bank and the coefficient pair overlapped in y with a 0.12 um gap, so the macros formed a wall from south to north, and the die centre lay inside a macro.
     - medium
     - The coefficient pair moved to the north-east corner, with a corridor of at least 30 um of rows between the two groups, where the clock trunk ends.
     - Floorplan check in CI (macro spacing and the corridor) and the placement picture.
   * - 13
     - The kit's row halo leaves 11 um rows in a 15 um channel, under the 14 um below which no taps are placed.
     - medium
     - Channel rows run to within 0.5 um of the macros, or the floorplan script places channel taps.
     - Floorplan check in CI counting taps in every channel row. Sign-off's early tap rule.
   * - 14
     - The locked cell count is a ceiling of 96,000, which would let synthesis pass at twice the planned size.
     - medium
     - None in the limits. The ceiling stands, because synthesis settings alone move the count by half. The project's own count is tracked against 48,000, with ``COEF_W`` chosen to come nearest it.
     - Cell count of the first synthesis in runs/ (record "Trial synthesis and the choice of COEF_W") and the README: 26,483 cells.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Nothing tied an LMS update to a swap. With one swap per 160 windows, the register moved by 10 times the residual before the output changed, and the loop diverged. A load had the same fault.
     - high
     - After each update or load the accumulators stay clear until the new set is active and its first samples have reached the LMS. Hardware starts the swap that follows an update.
     - Model test ``test_lms_removes_third_harmonic``, with each update in place before the next window. Bench run ``pll_lms``: the third harmonic falls by at least half and ORTH3 moves towards its equilibrium.
   * - S2
     - A 42.5 MHz tone passed a check of the plain harmonics, yet the 3rd-harmonic square wave's own 3rd harmonic folds onto the fundamental, so a linear converter read a 3rd harmonic of -0.38.
     - high
     - The allowed tones of finding 4, for which every odd multiple of each replica square wave falls off the signal's harmonics 0 to 4.
     - Model test ``test_refused_bins_fold``, whose refused bins include one whose 3rd-harmonic square wave folds onto the fundamental. Bench run ``tone_refused``.
   * - S3
     - A swap accepted just after the converter had written c4 would activate c4 of the new set with c2 and c0 of the old.
     - high
     - The converter fills the whole shadow set in one cycle from the orthogonal registers. A load clears ``SHADOW_COMPLETE``, and ``CMD.SWAP`` is refused while it is clear.
     - Bench run ``swap``: a swap refused during a load and with ``LOAD`` in the same write.
   * - S4
     - Activity averaged over the whole workload run understates the capture and corrector switching of the peak, so a grid that meets 2.4% on the average misses it when everything coincides.
     - medium
     - The workload run marks a window of at most 2,048 cycles in which samples flow, capture writes, the PLL is locked, the LMS adapts and a swap occurs, and power is taken from that window only.
     - Bench run ``workload`` (its window figures) and sign-off power and ir.

Release 1.1 review
------------------

The change that lets the capture store the corrected samples was read against the released design's notes and RTL before it was made, and each finding was checked against the 1.0 RTL or the 1.0 sign-off figures.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 15
     - The capture clock gate opens only while a capture is armed or running, a read is pending or a macro is enabled. It is closed in the cycle that an arm is accepted, so a source flop behind it never loads and a corrected capture stores raw codes while ``CTRL.CAP_SRC`` reads 1. A trigger caught in a gated delay line by an abort stays there and starts the next capture on a group without a trigger.
     - high
     - The source flop and the trigger delay line run on the free clock like the 1.0 capture control, on a leaf that feeds no port register. Only the 16 new write-register bits go behind the gate.
     - Bench run ``capture``: ``CAP_SRC`` set from idle and then ``CAP_ARM``, every word of the corrected capture against the bench's corrector model, and an abort with ``smp_trig`` groups inside the corrector followed by an arm with no trigger, which must leave the capture armed with ``CAP_COUNT`` 0. With the source flop or the delay line moved behind the gate, or the delay line one stage short, the run fails. Sign-off's gate-level runs of the ECO netlist.
   * - 16
     - The 1.0 layout uses 54.93% of the core, 17.6 um2 below the 55% edge of the utilization band. The change adds about 23 um2 at least, so the own utilization check would fail the ECO layout.
     - medium
     - The outline stays as frozen at RTL freeze. The own utilization check holds the ECO layout to the frozen die and reports its utilization, and the ECO record gives the figure and its reason.
     - Own utilization check on the ECO layout, and on a changed outline that it must fail. Sign-off's frozen outline and the die-area goal of the ECO level.
   * - 17
     - A soft trigger acting with the arm in cycle A stores raw groups from stage 2 in cycle A+1 and corrected groups that entered 10 cycles earlier, so the buffers are 10 words apart. Two captures of one hardware trigger aborted in the same cycle hold N and N-10 words. Word-for-word agreement is therefore false in general.
     - medium
     - Agreement is stated only for captures started by ``smp_trig`` and run to 2,048 words with no trigger in cycles A-11 to A-2. The 10-group offset of soft triggers and aborts is specified ("Capture source" in the note "Interface").
     - Bench run ``capture``: raw and corrected captures of one input by ``smp_trig`` compared word for word, ``smp_trig`` held across the arm, a soft trigger and an abort in corrected mode against the 10-group offset. Model tests ``test_trigger_window_before_arm``, ``test_command_trigger_offset`` and ``test_abort_after_same_trigger``.

Release 1.2 review
------------------

The plan for the 950 MHz grade was read against the requirements, the grade's limits, and the released design's notes and constraints before the grade was built, and each finding was checked against the released flow files or the 1.1 sign-off figures.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 18
     - The outline script sizes the die at 54% from each netlist. The grade's larger netlist would give about 220.5 x 110.3 um, past the die-area goal and the slot, with the pins and the centred bumps moved. Forcing the frozen die instead fails the floorplan check's planned-utilization bar of 54%.
     - high
     - The grade takes the die, core, west strip and corridor of release 1.0 as fixed figures (``flow/outline_950.mk``), and the outline script does not run for it. The floorplan check and the own utilization check hold it to the frozen die and report its utilization.
     - Sign-off's frozen outline, pins and pin order against the routed 1.0 layout, and the die-area goal of the grade. The floorplan check on the grade's placed design in CI (``g950-check-floorplan``), and the same check on that design with the die of the sized outline, which must fail (``g950-check-floorplan-case``). The own utilization check on the grade and on a changed outline that it must fail.
   * - 19
     - A register added in Horner step 4 would move the east port registers from stage 12 to 13. The trigger delay of 10 then meets the wrong groups, or at 11 moves the arm window, and the locked bench checks the 10-group offset of soft triggers and aborts.
     - medium
     - The latency stays exactly 12 with the trigger delay of 10. An RTL change may move logic between stages, never add one. None was needed.
     - The locked bench of release 1.1 at 1052.63 ps, every run, in CI (``g950-bench``) and in the grade's sign-off, with its latency and capture-offset checks. No RTL patch was made, so the grade's netlists are proved against the release 1.1 RTL.
   * - 20
     - OCV derates path delay, which does not shrink with the period, so the budgets of the corrector (about -77 ps), the crossing read path into ``hs_rdata`` (about -100 ps, the worst path) and the east outputs (about 400 ps from the latest port register) were misstated, and the closure order left the crossing path out.
     - medium
     - Budgets corrected, with the crossing read path as the first closure item and its one-period bound never loosened.
     - The grade's sign-off timing at SS, TT and FF in both modes, and the before-and-after table of the crossing, corrector and port paths in the run record "950 MHz grade closure".
   * - 21
     - The function-mode constraints write the period as 1176.47 ps, and the shift-mode constraints write the reset bound as 1176.47 ps, over the grade's one-period limit. Editing them would change the released levels and their hand-off constraints. The own IR check held the SRAMs at 1.4 and 2.2 mW, so the grade's figure would load them at 15.6 mW instead of 17.44 mW.
     - low
     - The released constraints are unchanged. The grade has its own function-mode and shift-mode constraints, and the own IR check reads each level's SRAM estimates from that level's limits and prints them, which gives the released levels the same figures as before.
     - The 1.0 layout rebuilt bit for bit and the 1.0 and 1.1 sign-off in the release run. The grade's own IR check, which states its SRAM load. Sign-off's sdc check of the grade.
   * - 22
     - The pin script sets only a region per edge, and the pin placer picks each slot after global placement and scan stitching. The grade's new netlist and placement would move every sample, corrected-data, APB and scan pin, so the chip's routes laid to the 1.0 pins would miss them.
     - high
     - The grade reads the pin places of the routed 1.0 layout (``flow/places_1_0.tsv``, written from it by ``flow/pin_places.py``) and fixes them before any placement, with no pin placement of its own. Scan stitching gives each chain the segment nearest its fixed scan pins and runs it from the end nearer its ``scan_in``.
     - Sign-off's frozen pins and pin order against the routed 1.0 layout. The floorplan check comparing the grade's placed pins with the table, and the table compared with the rebuilt 1.0 layout in the release run (``g950-pins-check``).
   * - 23
     - The integration notes give the top's crossing and reset bounds as one 850 MHz period less the models' insertion. Used with the grade's views they allow about 124 ps more than the grade's own bound.
     - low
     - The grade's hand-off gives its own bounds, from its own models and its one 950 MHz period.
     - The grade's view checks, in which the top is timed with the grade's models against the flat grade, with the bounds cut by the grade's model insertion.

Release 1.3 review
------------------

The plan for the spare cells of both grades was read against the requirements, the plan, the sign-off command's notes on [frozen] tables and ECO routing, and the kit's LEF and Liberty views before the spares were placed, and each finding was checked against the as-built floorplan figures and the release figures.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 24
     - With the macro channels closed to spares, the 20 um reach cannot be met. The capture channels are 15 um wide and open only to the north. A hold buffer at the pins at (82.7, 40) is 26 um from the corridor and 46 um from the north band, and a loader cell at (178, 100) in the coefficient channel is about 40 um from the rows below the pair. The fixes most likely to come, at the capture SRAMs' pins where the 1.1 ECO worked, would have no spare within reach.
     - high
     - Channel clusters of 8 cells (with two BUFx2 for hold) at named sites about every 21 um along each channel. Each capture channel needed four sites, not three, because with three its corner cells lie at least 20.3 um from the nearest site. The coefficient channel has two. The spare check allows channel spares only at those sites and holds channel logic to 20 um of a channel cluster in its own channel.
     - The own spare check on both spare layouts, and its bad input with a channel cluster removed, which must fail (case ``removed_channel`` of ``spare-850-own-cases`` and ``spare-950-own-cases``).
   * - 25
     - With only the clock nets held, the router rips up the signal nets on the former filler sites under used M2 and M3 tracks, where each full cluster has 25 tied inputs. nets_rerouted then passes the tie-net count, and the moved wires change the paths that the record compares with the release.
     - medium
     - Every released net is made special wiring with its shapes as they are in a scratch session, only the tie nets are routed there, and their entries are spliced into the patched DEF. Spares are placed only where the router can reach their pins on free M2 tracks (note "Physical design", section "Release 1.3, spare cells").
     - Sign-off's [frozen] placement and clock_tree, and the nets_rerouted goal at the tie-net count (56 and 55), on both spare levels. The setup, hold and port paths against the release figures in the run record "Spare insertion".
   * - 26
     - A spare flop joined to the nearest leaf breaks the port-register insertion or its clock domain. In the east strip the nearest leaf feeds port registers that meet 300 ps by 0.9 ps, and the flop's clock pin with 5 to 20 um of wire (1.2 to 4.1 fF) adds 0.5 to 5 ps at SS. In the north-west band the nearest leaf can be ``apb_clk``, and near the capture control it can be the gated leaf, on which a control flop like those of 1.1 never loads.
     - medium
     - The procedure for metal-only fixes takes a leaf of the flop's own clock and gating that feeds no port register, the 1.1 ECO's free-clock leaf near the east or west edge, and checks port-register insertion and hold again (note "Physical design", section "Release 1.3, spare cells").
     - The procedure in the physical design note, to be exercised by the first metal-only fix with the own port-clock check. No such fix was made in this release, so the procedure has not been exercised.
   * - 27
     - A spare flop in RVT cannot be made LVT in metal, while the flops on the tight paths that a fix is most likely to touch are LVT or SLVT. An RVT SDFHx1 at SS is 24 to 30 ps slower from clock to QN and 11 ps worse in setup, so a fix on the crossing path (+23.5 ps at 850 MHz) would end at about -0.2 ps with no metal change to recover it.
     - medium
     - LVT spare flops in every cluster. LVT gates in the clusters among the registers of ``u_corrector`` (with the east strip) and ``u_npll``, RVT elsewhere, and no SLVT spare.
     - The spare check, which fails on an RVT spare flop (case ``rvt_flop``) and passes on both spare layouts. The own SLVT share check on both spare layouts.
   * - 28
     - CI cannot build the routed start databases, so the spare levels' early checks fall back to the synthesized netlists, which hold no spares, and the spare script and check would never run in CI.
     - low
     - The physical design note says that the spare levels' early checks in CI read the synthesized netlists. CI also runs the spare script on the database that its own flow places for each grade, followed by the spare check.
     - CI steps ``spare-850-placed`` and ``spare-950-placed``: the spare script on the detailed-placement database of CI's own flow for each grade, then the spare check without the product layouts' cluster counts and without tie-net wiring. The early checks of the spare levels in CI (``spare-850-early``, ``spare-950-early``) read the synthesized netlists, which hold no spares.

Release 1.4 review
------------------

The plan for the change in metal alone was read against the requirements, the released RTL, the power-grid script and the 1.3 sign-off figures before the change was made, with one reading on function, verification and mode changes and one on the metal-only layout, its frozen state and its budgets.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 29
     - The start holds no M1 routing, so M1 seemed safe to freeze. Every V1 via lands on M1, and taking a spare input off its tie net removes one while wiring it adds one, so a [frozen] table with M1 fails at both levels on the first net.
     - high
     - M1 is left out of the frozen layers and V7 is added beside M8, V8 and M9. The cells are held by placement and base_layers, and V1 pads stay inside the cell pins. The own mask check fails below M1 and lists M1 if a pad leaves its pin.
     - The [frozen] tables of ``ale_top_metal`` and ``ale_top_950_metal`` in the release run. The own mask check on both metal layouts (12 layers V1 to M7 differ, M1 does not) and its bad inputs, a spare moved by one site and a grid strap removed (``mask-check-cases`` of both grades).
   * - 30
     - A patch that forces ``irq_status[1]`` low while ``pll_en`` is low loses a ``LOCK_LOST`` already set when the PLL is then disabled, and passes a bench whose disable starts from a clear status. Gating ``locked_seen`` for both events sets ``LOCK_ACQUIRED`` in W+1, hidden because the status still holds it from the first lock. Equivalence compares with the patched RTL, so a wrong patch passes every other check.
     - medium
     - The bench clears ``IRQ_STATUS`` and reads it as 0 after lock, then checks that a disable sets neither bit, and that after a loss while enabled and a disable ``LOCK_LOST`` stays set until its clear while ``LOCK_ACQUIRED`` stays clear, with ``apb_irq`` followed.
     - The 1.4 bench on the RTL and, by sign-off's gatesim, on both netlists of each grade in the release run. The bench fails on both wrong patches and on the 1.3 RTL. Mutants and coverage of the 1.4 copy.
   * - 31
     - A window end at the edge that ends W sets ``locked``. In W+1 ``pll_locked`` is 1, ``locked_seen`` 0 and ``pll_en`` already 0, so an ungated event 4 sets ``LOCK_ACQUIRED`` for a lock that lasts one cycle after the driver's own disable.
     - low
     - Event 4 is gated by ``pll_en`` as well. The rule is that a lock change is recorded only if ``PLL_EN`` is set in the cycle after it.
     - The block-level test of ``ale_apb_regs`` with the PLL's clear timing (``metal-lock-events``), with both same-edge cases. It fails on the 1.3 RTL and on both wrong patches (``metal-lock-events-case``). Both run in CI.
   * - 32
     - ``ctrl[0]`` is an x1 flop output that also feeds the PLL's clear and gate enable and, through the read multiplexer, the crossing into ``hs_rdata``. A 20 um branch and a pin add about 4 fF and 10 to 20 ps at SS to every path out of it, and nothing can be resized in metal.
     - medium
     - Taps and clusters are chosen by the slack of every path through the tapped, cut and new nets, estimated on the spare layout for each trial. The script lists each changed net's sinks.
     - The run record "Metal-only change": the worst setup and hold path through each changed net and cut pin in both modes and grades, before and after, and every class of path, the port-register insertion and FF hold against 1.3.
   * - 33
     - The ``ID`` bit's old read term loses its only load. The router skips a one-pin net and the 1.3 splice only added wiring, so the old wire and via would stay on the multiplexer pin, now on the new net, and LVS would fail. A goal of exactly the script's count also fails if sign-off counts emptied or new nets differently.
     - medium
     - The script deletes the start wiring of every changed net before the layout is written, so an emptied net keeps no wiring, and it reports start nets rerouted, emptied and new apart. The goal is at most their sum.
     - Sign-off's LVS and routing checks of both metal levels, and the nets_rerouted goal reconciled with the script's counts in the run record "Metal-only change".
   * - 34
     - The spare check confirms only that the spares are wired as the script's own list says, and CI's bench runs on the RTL. A query that cuts the wrong pin, or lands in the wrong event's cone in one grade, would first show in the release run's equivalence.
     - medium
     - CI proves the netlist that the change script writes on its own placed spare layouts equal to the reference, which CI also proves equal to its RTL.
     - CI steps ``metal-850-placed`` and ``metal-950-placed``, each ending in the equivalence verdict of the changed netlist, and ``metal-equivalence-synth`` and ``metal-events-equivalence-synth`` for the references. At 850 MHz CI's placement holds the 1.0 function, so that proof covers the two event bits against the 1.0 RTL with the lock-event patch, and the ID bit's rewrite is proved only in the release run.

Release 1.5 review
------------------

The plan for the low-power revision of the 850 MHz grade was read against the requirements, the kit's TT Liberty tables, the integration notes' power table, the flow's hold settings and the 950 MHz closure record before layout started, with one reading on ordinary operation and the budgets and one on limits, errors and mode changes.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 35
     - The goal leaves 11.60 mW of logic, 1.31 mW under 1.4, while leakage is 0.03 mW at TT and the hold buffers draw 0.04 mW. Every cell at RVT saves under 0.1 mW, and RVT's internal energy is only about 5% under LVT's, so threshold voltage cannot reach the goal.
     - high
     - Threshold voltage follows timing. The 1.31 mW comes from register clocking (gates on held registers, an RTL patch), the clock network and combinational sizing, budgeted from the 1.4 breakdown before layout.
     - The run record "Power recovery": the breakdown of the 1.4 product by class, unit and register activity, the budget of each lever, each lever's gain at its stage, and the revision's breakdown. Sign-off's power goal of ``ale_top_lp`` in the release run.
   * - 36
     - On a new tree the 950 MHz grade's sign-off read up to 8.3 ps less hold at FF in shift than the flow, so the 850 MHz repair margin of 3 ps after routing would leave misses.
     - high
     - The post-route repair keeps 12 ps of hold in hand.
     - Sign-off's hold at FF in both modes of ``ale_top_lp`` against the flow's own figures after the last repair, in the run record "Power recovery".
   * - 37
     - Recovery can leave a crossing path with little slack, and a shift-mode hold buffer on it then breaks its one-period bound in functional mode, which no step times before sign-off.
     - high
     - The cells on the handshake crossings are held through the power recovery. After the last repair the flow times both modes at both corners and stops if setup falls under +20 ps (the bounds included) or hold is missed.
     - Sign-off's timing of both modes. The flow's timing gate (``make route-gate`` in each layout's flow) on every revision run, and ``make lp-gate-case``, in which four hold buffers behind a handshake register stop the flow in functional mode.
   * - 38
     - A floor of +10 ps leaves no room for a metal fix on a traded path, and leaves sized at the slew limit break the spare-flop procedure.
     - medium
     - Floor of +20 ps at SS after routing. The units whose paths were traded below +110 ps are named in the physical design note. Leaves keep at most 45 ps of clock-pin slew.
     - The run record "Power recovery" (endpoints under +110 ps by unit against the baseline), sign-off's clock-pin slew, and the physical design note, section "Release 1.5, the low-power revision".
   * - 39
     - The 1.4 product's stage databases hold the 1.0 netlist, and the flow's sessions are at SS and FF, where leakage is ten times that at TT, with SRAM views that credit stopped clocks.
     - medium
     - A stage estimate at TT with typical wire values, SRAM views without power and the fixed 15.6 mW, and a baseline of the revision's flow with the 850 MHz settings taken to sign-off.
     - The run record "Power recovery": the baseline's estimate at each stage against its sign-off figure (``make lp-base-power``).
   * - 40
     - Moving the 850 MHz views to a level that misses its goal would hand off a layout that is not signed off.
     - medium
     - The views move to ``ale_top_lp`` only after SIGNOFF PASS with nothing open in a ``--release`` run.
     - The release 1.5 run and the README.
   * - 41
     - The locked limits of the revision are absent from the project until copied, so the lock check fails in every CI step that runs it.
     - low
     - The first commit of the release copies the lock's new files.
     - The CI log of the first landing of release 1.5.
   * - 42
     - The own IR check's reader of SRAM estimates does not follow an include, and the revision's limits file holds only an include and the goal.
     - low
     - The revision's own checks read the SRAM estimates from the 850 MHz limits.
     - ir-peak of ``make lp-own-checks`` on the revision's layout, which reads ``signoff/ale_top.limits.toml``.

Release 1.6 review
------------------

The plan for closing the revision's port-register insertion and handing it off was read against the release 1.5 run records, the revision's sign-off figures, the views' rules and the integration notes before the fix was made.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 43
     - The tree stage cannot judge a fix against the 0.117 mW power margin: two runs with the same tree estimate ended 0.5 mW apart at sign-off, as the recovery after global routing traded in one and not the other.
     - high
     - Each fix is screened at the tree and judged on the route estimate less 0.21 mW. The recovery reports its worst slack before it runs and the cells it resized. The timing gate stops the flow when the route estimate is over 11.80 mW of logic. Forms that remove clock cells come before forms that add them, and a run stopped by the recovery does not count as an attempt.
     - The run record "Port-register insertion": the stage table of attempt A-1 with the recovery's figures (16.0 ps before it, 7,985 cells resized) and the route estimate (11.543 mW, 11.33 foretold, 11.329 at sign-off). ``make lp-gate-power-case``: the baseline's routed layout, at 13.373 mW, stops the power gate. Sign-off's power goal of ``ale_top_lp`` in the release 1.6 run.
   * - 44
     - The placement estimate read the port registers 11 to 17 ps early against sign-off, so a 3 ps margin cannot be set on it, and nothing timed the port registers before sign-off.
     - high
     - The port-register step aims at 280 ps on the estimate, the largest offset measured; the port registers and the clock cells on their paths are held through the recovery and the post-route repair; the timing gate times their insertion and skew on the flow's own extraction and stops above 300 ps or 30 ps. The target stays 300 ps, and 297 ps is the fix's aim.
     - The gate's port-register figures in attempt A-1 against sign-off's (293.5 and 291.9 ps, record "Port-register insertion"); ``make lp-gate-port-case``, in which two delay cells ahead of a west port register's clock pin stop the gate; the own port-clock check of ``ale_top_lp`` in the release 1.6 run.
   * - 45
     - Sign-off's release run does not read the project's own checks, so the views could move with an own check failing, and the 1.5 row of the own port-clock check had a key with colons.
     - medium
     - ``make views`` writes the 850 MHz views from ``ale_top_lp`` only when its release sign-off passed on the layout as it stands, its own checks on that layout report none failed, and signoff/pending holds no row of it (``views/handoff_ready.py``); an own row's key has no colon (``port-clock-ale_top_lp``).
     - The views step of the release 1.6 run; ``make lp-handoff-cases``, in which a failed own check and a pending row of the revision each stop ``make views`` before any view is written.
   * - 46
     - The integrator's list of changes for a chip that takes the revision left out the scan chains, the equivalence reference and the spare count.
     - medium
     - The integration notes name the new chains (patterns generated again), the equivalence reference (the 1.4 RTL with the power patch, or the revision's synthesis) and the spare count, and the scan definition is among the views.
     - The integration notes, section "The low-power revision as the 850 MHz product"; the views' scan definition, read against the revision's netlist by the views' sanity read in the release 1.6 run.
   * - 47
     - Liberty at two corners would fail the model check and drop the TT model, where the block's power is given.
     - low
     - The revision's views are those that ``make views`` writes: Liberty and SPEF at SS, TT and FF.
     - ``make views`` and the model check at all three corners on the revision's views in the release 1.6 run.

Release 1.7 review
------------------

The plan for the low-power revision of the 950 MHz grade was read against the views' make rules, the top Makefile's sign-off sources, the revision's make rules and estimate settings, the power recovery record's baseline and the 950 MHz closure record before the revision was laid out.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 48
     - A miss on the 950 MHz revision would stop the hand-off of both products: ``make views`` stopped on the 850 MHz gate before either grade's views, and a change of source could leave the other level's copy in the views folder.
     - high
     - Each grade's handed-off level is a setting in ``views/handoff.mk`` (``HANDOFF_850``, ``HANDOFF_950``). Each grade builds its own level's layout and writes its views only through that level's gate, whatever the other grade gives; each level's views go into a folder of their own; the same-slot check reads the abstracts of both revisions whether or not they are handed off.
     - ``make handoff-cases``: with the 950 MHz setting on the revision and a row of it in a copy of the pending list, the 950 MHz views stop before any view is written and the 850 MHz views are written; a failed own check and a pending row each stop the 850 MHz views. ``tests/test_handoff_ready.py`` in CI. The views step of the release 1.7 run.
   * - 49
     - The 950 MHz power gate had no calibration, no bad input and the 850 MHz estimate rules, so a window at the wrong period would read the product about 1.6 mW low and pass.
     - medium
     - Baseline B-1 (the 1.4 netlist, no lever, power gate off) was taken to a routed layout and sign-off's power figure. Its offset sets the gate's limit (13.56 + 0.232 - 0.01 = 13.78 mW of logic), and its routed layout is the gate's bad input. Each grade's folder fixes its period, window, constraints and SRAM sum, and the estimate rules take them from the folder, not from the make line.
     - The run record "950 MHz power recovery": B-1's stage table against sign-off (15.420 mW on the route estimate, 15.188 mW at sign-off) and the revision's route estimate against its sign-off figure. ``make lp950-gate-power-case``: B-1's layout stops the gate.
   * - 50
     - Two revision chains would rewrite the simulation cell models at once and could change the 850 MHz revision's synthesis.
     - medium
     - ``make signoff`` builds the cell models, the power patch's copy and both revisions' design files before the four chains start; windows, dumps, estimates and case folders lie under each grade's own folder (build/lp, build/lp950).
     - The release 1.7 run from an empty build/, with ``ale_top_lp`` bit for bit (DEF f23f552d).
   * - 51
     - The power goal sat about 0.5 mW above what the method gives, so a missing lever would pass unseen.
     - medium
     - The goal stays 31.0 mW. The record budgets the levers at about 2.0 mW against the baseline, gives each lever's gain beside its 850 MHz gain scaled by 1.118, and diagnoses a lever that gives less than half of it.
     - The run record "950 MHz power recovery", lever table, where the recovery's first run traded nothing and was diagnosed; sign-off's power goal of ``ale_top_950_lp``.
   * - 52
     - A trunk detour at 950 MHz would be seen only after detailed routing, about 15 ps late at every register.
     - medium
     - After global routing the flow reads the trunk's length from its guides and stops before detailed routing when it is more than 128.7 um, and times the port registers on the global route. A stop is fixed at the trunk's route: the 950 MHz revision lays the trunk's guide straight across the bank.
     - The trunk line of every run in the run record "950 MHz power recovery" (130.0 um stopped run A-3 before the guide, 117.5 um after it); ``make lp950-trunk-case`` and ``make lp-trunk-case``, in which a trunk guide round the capture bank (183.7 um) stops the flow.

Release 1.8 review
------------------

The LMS window fault and its mend were read against the LMS and register-file RTL, both products' routed netlists, the 1.4 metal scripts and the top-level bench before the change was made.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 53
     - A mend that ends the window on ``strobes >= last_strobe`` removes the wait but still ends an open window past the new length with more than ``2^(WIN+4)`` strobes, and still shifts a window with a WIN written at its end.
     - high
     - A write of ``LMS_CFG`` discards a window that is settling or being counted; a window in ``UPDATE`` is shifted with the values it was counted with, since ``LMS_CFG`` changes at the end of the write cycle.
     - ``make lpm-lms-window`` (the write in each cycle from four before a window's last strobe to the first write-back cycle, WIN 1 to 3, 9 to 0, MU 2 to 5, and WIN 4 to 2 past the new length); ``make lpm-lms-window-case``, in which the products' RTL, the ``>=`` compare and the mend one cycle late each fail in their own cases.
   * - 54
     - The top-level bench cannot place a write of ``LMS_CFG`` in a chosen core cycle, so it cannot reach the write at a window's end.
     - medium
     - The LMS is tested alone for the cycle-exact cases, and the bench's ``pll_lms`` run writes a shorter WIN into an open window past the new length and requires the next update within 600 cycles.
     - ``make lpm-lms-window``; the bench on the copy without the mend fails on ``pll_lms`` (LMS_COUNT stays for 600 cycles), and ``make lpm-bench-full`` in CI.
   * - 55
     - The cones of the LMS state bits have 59 inputs, so the 1.4 search over every input combination cannot find or check the rewrite, and a wrong rewrite found on random patterns could pass it.
     - high
     - The write enable is found over every input combination of the ``LMS_CFG`` flops' cones, the rewrite is checked on random patterns aimed at the write, and each changed netlist is proved equal to its grade's 1.8 synthesis, which is proved equal to the 1.8 RTL.
     - ``make lpm-equivalence`` in the release run; ``make lpm-plan-case``, in which the plan's check fails against the 1.4 synthesis. The unchanged products against the 1.8 synthesis end undecided, not proved different (``make lpm-equivalence-case``).
   * - 56
     - The new term taps the ``LMS_CFG`` decode, whose inputs include the APB command held across the crossing, so the change adds a path bounded by one core period and load on a net of the register file.
     - medium
     - The slack at the cut pins and through the tapped nets is read before and after the edit on the placement estimate, and sign-off times the crossings of each changed level.
     - The crossings and slack checks of both levels in the release run; ``make lpm-paths``, the worst paths through the changed nets before and after at SS and FF in both modes.
   * - 57
     - A write of ``LMS_CFG`` with the value it already holds also discards the window, so a driver that rewrites the register more often than once a window stops adaptation.
     - low
     - The rule says that a write discards the window, whatever the value.
     - The control of ``make lpm-lms-window`` with a write of the same value.
   * - 58
     - ``ID`` still reads 0x414C4503, so software cannot tell a 1.8 part from a 1.7 part.
     - low
     - None in this release, which changes nothing but the window rule.
     - Open.

Release 1.10 review
-------------------

The fault was worked through the LMS and PLL RTL and the Python model before the change. The change itself was then read independently, from the requirements and the plan of the change alone (the notes "Numerical PLL and LMS adaptation" and "Interface", the specification's release section and the functional constraints), with cases worked through the model; findings 62 to 65 come from that reading, and the plan was fixed for 62, 63 and 65 before layout. That reading also took the cycle counts of an APB write to change at 0 and one core period rather than at half a period either way; a simulation of the APB slave and register file with the delays injected (46,000 cases over 24 phases of the clocks) gives the window of the note, because 10 ns is 8.5 core periods at 850 MHz and 9.5 at 950 MHz, so that reading is not a fault.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 59
     - The mixers summed the whole corrected sample. Its fundamental (28,800 codes of ``y`` at A = 1800, against a harmonic of 320) cancels only over whole tone periods, and a window is none; the updates balanced where the leak met the harmonic: ``ORTH3`` at +1,650 to +2,000 on bin 307, -4,660 to -5,960 on 383, -2,400 to -2,630 on 389 in 9 of 16 phases, against -3,770.
     - high
     - A canceller takes ``alpha * u`` out of each sample before the mixers, with ``alpha`` adapted from its own window sum against the sign of ``u``.
     - ``make lms-tone`` (bins 149, 307, 383, 389 at four phases, with the window arithmetic checked bit for bit); ``make lms-tone-case``, in which the 1.8 RTL fails; ``make lms-example`` and ``make lms-example-netlist`` (bins 149 and 389 on the 850 MHz product's RTL and final netlist), which fail on the release 1.8 RTL and final netlist; model tests ``test_programming_example_settles`` and ``test_canceller_takes_out_the_fundamental``.
   * - 60
     - With the canceller, on bins where a harmonic folds a few bins from the tone's image the loop follows the harmonic, and the replicas and ``u`` carry it: ``a3`` 17% short on bin 383, ``a4`` 63% short with 2nd, 3rd and 4th harmonics on bin 307.
     - high
     - The fold guard refuses a bin where a harmonic from the 2nd to the 4th folds to within 16 bins of the tone, its image or DC (40 bins for k = 3, finding 63).
     - Model test ``test_fold_guard_refuses_fifteen_coprime_bins``; ``make lms-tone`` on 307 and 383 (refused, nothing adapts, no harmonic added); the bench's tone rule in ``eco/tb_1_10.patch``.
   * - 61
     - The cycle counts of an APB write hold only while the request reaches the core's synchronizer within half a core period of the clk edge there, clock insertions counted, and the constraints bounded the data path alone to one period.
     - medium
     - The release 1.10 constraints bound the request path to half a core period both ways with the insertions counted, and narrow the hold false path to leave it to the lower bound.
     - Sign-off's timing of both release 1.10 levels. The delay simulation above was run outside the repository.
   * - 62
     - A run of adaptation that starts from an adapted set starts ``alpha`` from 0, so its first windows see the whole fundamental and move ``a2`` to ``a4``: on bin 461 at ``WIN = 6`` the first update took ``a3`` from -3,541 to +1,619 and the 3rd harmonic to 390 codes, still 44 codes after ten updates, and every such set is written back. Any drop of ``LMS_ACTIVE`` starts it (a lost lock, a cleared ``PLL_EN`` or ``LMS_EN``).
     - high
     - Each run of adaptation opens with eight windows that step ``alpha`` alone, which leave ``a2`` to ``a4``, ``LMS_COUNT`` and the background rows as they are; ``alpha`` takes its step in ``UPDATE``.
     - ``make lms-tone``: after the 76 updates ``LMS_EN`` is cleared and set again, the first update must come after eight windows, and twelve updates must keep ``ORTH3`` within 5% of the settled value with the harmonics held; model tests ``test_restart_from_an_adapted_set`` and ``test_warm_windows_step_alpha_alone``. The bench's waits for a first update allow the eight windows (``eco/tb_1_10.patch``).
   * - 63
     - The fold guard and the accuracy table were set with a 3rd harmonic alone. With a 2nd or 4th harmonic of 20 codes, bins 499 to 523, whose fold lies 21 to 39 bins from the tone, leave up to 17 codes of 2nd and 20 of 4th harmonic at the output (bin 521, ``a4`` at +261).
     - medium
     - The guard is 40 bins for k = 3, which refuses 499, 503, 505, 521 and 523 as well.
     - Model test ``test_fold_guard_refuses_fifteen_coprime_bins`` and ``test_programming_example_refused`` on bin 521; the model sweep of the note, section "LMS adaptation", with a 2nd or a 4th harmonic.
   * - 64
     - ``alpha`` is 16 bits and the product takes ``alpha >>> 4``, so where the oscillator's amplitude is under 2^13 a full-scale fundamental is not reached: at A = 2047, 119 to 202 codes of fundamental stay in the residual.
     - low
     - None; ``a2`` to ``a4`` stayed within 7 codes of 0 there, and the note states the limit.
     - Open.
   * - 65
     - The programming example allowed A up to 2047 with a harmonic d > 0, which clips the 12-bit codes.
     - low
     - The example asks for A + d at most 2047.
     - The note.
