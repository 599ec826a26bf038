# Ponderosa-ALE

Ponderosa-ALE is the background linearization engine for one channel of a 3.4 GS/s RF-sampling ADC.
It takes four 12-bit samples per 850 MHz cycle from the ADC core on the west edge, corrects each with a fourth-order polynomial, and hands four 16-bit samples per cycle to the DDC on the east edge, 12 cycles later.
A numerical PLL locks to an injected test tone, an LMS loop adapts the correction from the harmonics left in the output, and an APB slave gives software the coefficient store and an 8,192-sample capture buffer.
The block is ASAP7, implemented flat, with ten SRAM macros.

![layout](doc/layout.png)

## Release 1.1

Release 1.1 lets the capture buffer hold the corrected samples, so that the correction can be measured in the system without the DDC.
`CTRL` bit 4 `CAP_SRC` (reset 0) selects raw or corrected samples, taken when `CMD.CAP_ARM` is accepted; a group's `smp_trig` travels with it through the corrector, and the capture acts on the corrected stream as on the raw one ("Capture source" in the note "Interface"). `ID` reads 0x414C4502. No port, pin, latency, reset rule or other register changes.

The change is an ECO on the routed 1.0 database. The 1.0 RTL, testbench, scripts and layout stay as released, and `make` still builds and signs off 1.0 (its DEF is bit for bit the released one).
The RTL and testbench changes are patches in eco/ that make applies to a copy under build/eco1; the synthesized copy is the reference netlist for equivalence.
`eco/netlist.tcl` adds 242 cells (28 scan flops) to the released database by query, with no released cell moved, removed or resized; the post-route repair stage then runs twice and the finish writes the GDS (section "Release 1.1 ECO" of the note "Physical design", and the run record "ECO for release 1.1").
The level `ale_top_eco1` (signoff/ale_top_eco1.toml) includes the locked limits unchanged and freezes ports, pins, pin order, outline, placement, clock tree and the M8, M9 and V8 layers, except the 28 new flops.

Release 1.1 is commit f21f160. It was cloned afresh and run with build/ empty: `make signoff SIGNOFF_ARGS=--release` ended in SIGNOFF PASS at both levels with nothing open and signoff/pending empty, all seven own scripts passed on both layouts, `make views` wrote every hand-off view from the ECO layout and passed its checks, each view check and own script failed on its bad input, the ECO netlist was proved equal to the patched RTL, and CI passed (run record "Release 1.1", with its lines in runs/excerpts/). Later commits change documents and the own scripts' bad-input runs only.

## Status

The block is **signed off** at both levels. The figures below are those of the 1.1 level from the release run of commit f21f160 (run record "Release 1.1"); the 1.0 level's figures are unchanged from release 1.0 (run record "Release 1.0").
signoff/pending is empty.
RTL freeze is declared at commit b1feec9 (COEF_W = 20), the last change under rtl/; release 1.1 changes the RTL only through eco/rtl.patch. The outline is fixed at 218.70 x 109.35 um (23,914.8 um2), and the ECO layout keeps it.

| target (specification) | measured, release 1.1 | status |
| --- | --- | --- |
| setup at 850 MHz, SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | +23.5 ps (func), +835 ps (shift) | met |
| hold at SS and FF, 8 ps uncertainty | +18.8 ps at SS, +3.4 ps at FF (shift) | met |
| west input delay 530 ps, east output delay 590 ps, APB 4 ns | budgets from the mean clock arrival, port skew 13.2 ps | met |
| input port to output port in at most 13 cycles, same for every set | 12 cycles for every set, identity included | met |
| four samples per cycle | 4.0 (workload run) | met |
| SLVT at most 28% of cells | 6.6% | met |
| static IR drop at most 3% per rail at 1.25 times peak power | 0.47% (VDD), 0.41% (VSS) at 1.25 times 28.51 mW by the own check; sign-off 0.33% at 1x against its 2.4% | met, SRAM power estimated |
| scan chains within 5%, none over 700 flops | 8 chains of 453 to 462 (2.0% apart) | met |
| outline 2:1 from 54% utilization, die at most 23,915 um2 | 218.70 x 109.35 um (23,914.8 um2), frozen at RTL freeze; 55.35% of the core on the ECO layout | met, utilization only reported after freeze |
| no shape past the die, clearance for an abutting neighbour | GDS extent equals the die; every shape at least half its layer's widest spacing from each edge | met |
| clock insertion 300 ps, skew 30 ps (plan) | port registers 287.3 to 299.1 ps, skew 11.8 ps; mean arrival 272.2 ps | met |
| about 48,000 cells, COEF_W 16 to 20 | 26,681 synthesized at COEF_W = 20 (1.0: 26,483) | below the estimate, see runs/synth_trial.rst |
| DRC, LVS, routing | 0 violations | met, with the limits below |
| mutants 85% (control logic 70%) | 93.3% (95%) on the patched bench | met |
| gate-level simulation of every run, synthesized and routed netlists | 24 of 24 | met |
| coverage 90% of lines and branches | 97.9% and 96.8% | met |
| hand-off timing models against the flat block, 2% of the period or 5 ps | 0.58 ps worst (SS), 0.36 ps (TT), 0.32 ps (FF), both modes | met |
| ECO goals: cells removed and moved 0, added at most 320, nets rerouted at most 720 | 0 and 0, 261 added (28 flops), 550 nets | met |
| equivalence of the ECO netlist | proved against the patched synthesis, and that against the patched RTL; sign-off's equiv and rtl pass | met |

What the figures rest on, and what was not checked:

- The SRAMs have typical-only timing views and no power model. Timing takes a 10% derate on them, and their power is the specification's estimate (1.4 mW and 2.2 mW each), so power and IR figures are estimates.
- The kit has no sign-off DRC deck beyond the flow's. Sign-off ran it on a sample of the die's windows. No LVS device extraction exists for ASAP7; sign-off traced the GDS's wires and vias to the cells' pins, with the SRAMs as black boxes.
- Activity for power comes from a zero-delay simulation, so glitch power is left out. Only static drop is solved.
- The IR target's figure is the own check's solve at 1.25 times. Sign-off's solve of the same layout reads 13 to 17% less, because the two solvers build different resistor networks from the grid (run record "IR drop: the own check against sign-off").
- The design is 26,681 cells against the specification's estimate of about 48,000, at the widest accepted COEF_W; nothing was added to reach the estimate.
- Hold at FF in shift mode is the tightest figure, +3.4 ps after the 8 ps uncertainty, and the port registers' clock meets the plan's 300 ps insertion target by 0.9 ps.
- The worst setup path is the one-period bound on the APB-to-core crossing into `hs_rdata[4]`, which the `CAP_SRC` read term lengthens; the corrector keeps its 1.0 slack.
- The ECO layout's utilization (55.35% of the core) is above the band of the freeze, because the outline stays frozen; the own check holds it to the frozen die instead.
- The bench cannot see the cycle in which a command acts. Its checks of the 10-group offset of soft triggers and aborts rely on commands started at the same `pclk` phase acting alike.
- The timing models carry neither the reset paths nor the crossings; the integration notes give the SDC lines a top must add in their place.
- Three mutants survive within the bars, the same three as in 1.0 (runs/signoff_clean.rst).
- The grid meets the limit at the workload's power. Under the vectorless power estimate of 1.0 (118 mW), which is no operating point of the block, it would drop 3.03% on VSS at 1.25 times (runs/ir_final.rst); that was not solved again on 1.1.

## Release 1.0

Release 1.0 is commit ffa1d1e, signed off from a clean clone with `make signoff SIGNOFF_ARGS=--release` (runs/release_1_0.rst, lines in runs/excerpts/release_1_0.txt). Its figures: setup +47.2 ps (func) and +834 ps (shift), hold +16.2 ps at SS and +3.5 ps at FF, port registers 285.6 to 299.0 ps with 13.4 ps of skew, 28.19 mW, IR 0.47% (VDD) at 1.25 times by the own check (0.33% at 1x by sign-off), 26,483 cells, scan chains of 453 to 454, models within 0.57 ps.

## Layout of the repository

| folder | content |
| --- | --- |
| `rtl/` | SystemVerilog RTL of release 1.0, one module per file |
| `eco/` | the 1.1 RTL and testbench patches, the ECO netlist change on the routed 1.0 database, and its make rules |
| `macros/` | behavioural models of the two SRAM macros and the script for their run-time Liberty copies |
| `model/` | Python reference models of the corrector, the PLL, the LMS and the capture |
| `tb/` | the self-checking top-level testbench of release 1.0 (1.1 patches it) |
| `tests/` | model tests, and bad inputs for the project's own checks in `tests/cases/` |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, power grid, pins, taps, scan, placement, clock tree, routing and ECO scripts |
| `checks/` | the project's own sign-off scripts for the targets that the sign-off command does not measure |
| `views/` | the hand-off views, their checks, the top timed with the models and the IR report |
| `signoff/` | sign-off configuration, the locked limits and the list of open items |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools |
| `doc/` | specification, interface, PLL and LMS note, design review, physical design, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Use

The test command, which CI runs, is

    make ci

It runs the model tests, the sign-off command's bench checks, synthesis, the layout flow through global placement with its own failure checks, the equivalence check of that netlist against the RTL, the sign-off command's early check on the placed DEF, and the floorplan check, once on the placed design and once on a bad one that it must fail. It then runs the bench checks of the patched 1.1 copy and the ECO level's early check on its synthesized netlist.
`make place` goes on to detailed placement, `make final` to the 1.0 GDS (with the ECO stage after routing), `make eco-final` to the 1.1 GDS, and `make signoff` rebuilds everything, signs off 1.0, applies the 1.1 ECO and signs it off, each with the project's own scripts. `make eco-equivalence` proves the ECO netlist, and `make own-cases` shows each own script failing on a bad input.
After it, `make views` writes the hand-off views of release 1.1 (GDS, LEF, Liberty, netlist, SPEF, SDC, scan chains and the IR report) into build/views/ and checks them, and `make view-cases` shows each view check failing on a bad input.

Needed tools: the sign-off command `signoff`, OpenROAD-flow-scripts with the asap7 platform, OpenROAD, KLayout, ImageMagick, Verilator, Python 3 with pytest, and the team's synthesis, layout, simulation and equivalence tools, which tools/README.rst names with their versions and steps.
