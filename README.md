# Ponderosa-ALE

Ponderosa-ALE is the background linearization engine for one channel of an RF-sampling ADC.
It takes four 12-bit samples per core cycle from the ADC core on the west edge, corrects each with a fourth-order polynomial, and hands four 16-bit samples per cycle to the DDC on the east edge, 12 cycles later.
A numerical PLL locks to an injected test tone, an LMS loop adapts the correction from the harmonics left in the output, and an APB slave gives software the coefficient store and an 8,192-sample capture buffer.
The block is ASAP7, implemented flat, with ten SRAM macros, in two speed grades that fit the same channel slot: `core_clk` at 850 MHz for the 3.4 GS/s converter and at 950 MHz for the 3.8 GS/s converter.

![layout of the 950 MHz grade](doc/layout_950.png)

## Release 1.2

Release 1.2 adds the 950 MHz grade (1052.63 ps), a second implementation of the release 1.1 function for the 3.8 GS/s converter: the same RTL (the 1.0 RTL with eco/rtl.patch), registers, `ID` 0x414C4502, latency of 12 cycles and trigger delay of 10.
No RTL change was needed. The grade keeps the outline, pins, pin order, macro places, bump array and power grid of release 1.0, so its abstract is byte for byte that of release 1.1 and the chip floorplan takes either grade in the same slot.
Figures in Hz and seconds scale by 950/850 and are given for both grades in the specification and the notes; cycle counts do not change.

The grade is the level `ale_top_950` (signoff/ale_top_950.toml, with the locked limits unchanged), built by make in build/g950 from the patched copy with its own function-mode and shift-mode constraints (constraints/func_950.sdc, constraints/shift_950.sdc) and flow configuration (flow/config_950.mk).
The outline is taken as fixed figures, the pins are fixed at the places of the routed 1.0 layout before any placement (flow/places_1_0.tsv, written from that layout), and the chains end at their fixed scan pins.
Its [frozen] table proves the ports, pin shapes, pin order, outline and the M8, M9 and V8 grid unchanged against the routed 1.0 database; placement and clock tree are its own.
The released levels stay as they were: `make` builds 1.0 bit for bit (DEF sha256 68482a1c) and applies the 1.1 ECO to it.
The grade closed every timing budget in its first run; its port registers' clock, the clock trunk's route and hold after routing took the further runs (section "Release 1.2, the 950 MHz grade" of the note "Physical design", run record "950 MHz grade closure").

Release 1.2 is commit 395bda0. It was cloned afresh and run with build/ empty: `make signoff SIGNOFF_ARGS=--release` ended in SIGNOFF PASS at all three levels (`ale_top`, `ale_top_eco1`, `ale_top_950`) with nothing open and signoff/pending empty, all seven own scripts passed on each of the three layouts, `make views` wrote and checked the hand-off views of both grades and found their abstracts identical, each view check and own script failed on its bad input on both grades, the grade's placed netlist and the ECO netlist were proved equal to the patched RTL, and CI passed (run record "Release 1.2", with its lines in runs/excerpts/). Later commits change documents and run records, and add `make path-classes`, a report of the worst setup path of each class from sign-off's slack tables, which changes no build result. After the build machine was replaced, a fresh clone of main at 6a78b00 was run the same way and gave the same verdicts, the same three DEF hashes and the same figures (section "Repeated on the replaced build machine" of that record).

## Status

Both grades are **signed off**. The figures below come from the release run of commit 395bda0 (run record "Release 1.2"). The 850 MHz grade is release 1.1 (`ale_top_eco1`, the ECO on the routed 1.0 layout); its figures came out the same as in the 1.1 release, and the 1.0 level's are in section "Release 1.0".
signoff/pending is empty, and the grade's bench at 1052.63 ps passed every run, so tb/pending holds nothing.
RTL freeze is declared at commit b1feec9 (COEF_W = 20), the last change under rtl/; releases 1.1 and 1.2 change the RTL only through eco/rtl.patch. The outline is fixed at 218.70 x 109.35 um (23,914.8 um2) for both grades.

### 950 MHz grade (`ale_top_950`)

| target (specification) | measured, release 1.2 | status |
| --- | --- | --- |
| setup at 950 MHz, SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | +100.5 ps (func), +669.8 ps (shift) | met |
| crossings and asynchronous inputs within one core period (1052.63 ps) | +178.9 ps into `hs_rdata` (the 850 MHz grade: +23.5 ps against 1176.47 ps) | met |
| hold at SS and FF, 8 ps uncertainty | +22.2 ps at SS, +8.0 ps at FF (func), +4.5 ps at FF (shift) | met |
| west input delay 530 ps, east output delay 590 ps, APB 4 ns | budgets from the mean clock arrival (265.7 ps), port skew 14.2 ps; worst west input +216.6 ps, east output +176.0 ps | met |
| input port to output port in at most 13 cycles, same for every set | 12 cycles for every set, identity included, on the bench at 1052.63 ps | met |
| four samples per cycle | 4.0 (workload run at 1052.63 ps) | met |
| SLVT at most 28% of cells | 12.7% | met |
| static IR drop at most 3% per rail at 1.25 times peak power | 0.51% (VDD), 0.53% (VSS) at 1.25 times 32.55 mW by the own check, the SRAMs at 1.565 and 2.459 mW; sign-off 0.38% at 1x against its 2.4% | met, SRAM power estimated |
| scan chains within 5%, none over 700 flops | 8 chains of 457 (0.0% apart) | met |
| the released outline, die at most 23,915 um2, same pins and grid | 218.70 x 109.35 um; ports, pin shapes, pin order, outline and M8, M9, V8 unchanged against the routed 1.0 layout (sign-off's frozen check); abstract identical to 1.1's; 55.30% of the core placed, 55.79% final | met, utilization only reported |
| clock insertion 300 ps, skew 30 ps at the port registers (plan) | port registers 278.5 to 296.7 ps, skew 18.2 ps; at most 189.5 ps at FF | met |
| cells, ceiling 60,000 | 27,341 synthesized, 30,537 placed | met |
| DRC, LVS, routing | 0 violations | met, with the limits below |
| mutants 85% (control logic 70%), coverage 90% of lines and branches | 93.3% (95%); 98.2% and 97.1% | met |
| gate-level simulation of every run, synthesized and routed netlists | 24 of 24 | met |
| equivalence with the release 1.1 RTL | sign-off's equiv and rtl pass; the placed netlist proved equal to the patched RTL | met |
| hand-off timing models against the flat grade, 2% of the period or 5 ps | 0.55 ps worst (SS), 0.33 ps (TT), 0.29 ps (FF), both modes | met |

### 850 MHz grade (`ale_top_eco1`, release 1.1)

| target (specification) | measured, release 1.2 run | status |
| --- | --- | --- |
| setup at 850 MHz, SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | +23.5 ps (func), +835 ps (shift) | met |
| hold at SS and FF, 8 ps uncertainty | +18.8 ps at SS, +3.4 ps at FF (shift) | met |
| west input delay 530 ps, east output delay 590 ps, APB 4 ns | budgets from the mean clock arrival, port skew 13.2 ps | met |
| input port to output port in at most 13 cycles, same for every set | 12 cycles for every set, identity included | met |
| four samples per cycle | 4.0 (workload run) | met |
| SLVT at most 28% of cells | 6.6% | met |
| static IR drop at most 3% per rail at 1.25 times peak power | 0.47% (VDD), 0.41% (VSS) at 1.25 times 28.51 mW by the own check; sign-off 0.33% at 1x against its 2.4% | met, SRAM power estimated |
| scan chains within 5%, none over 700 flops | 8 chains of 453 to 462 (2.0% apart) | met |
| outline 2:1 from 54% utilization, die at most 23,915 um2 | 218.70 x 109.35 um, frozen at RTL freeze; 54.93% of the core placed in 1.0, 55.35% on the ECO layout | met, utilization only reported after freeze |
| clock insertion 300 ps, skew 30 ps at the port registers (plan) | 287.3 to 299.1 ps, skew 11.8 ps | met |
| about 48,000 cells, COEF_W 16 to 20 | 26,681 synthesized at COEF_W = 20 (1.0: 26,483) | below the estimate, see runs/synth_trial.rst |
| DRC, LVS, routing | 0 violations | met, with the limits below |
| mutants 85% (control logic 70%), coverage 90% | 93.3% (95%); 97.9% and 96.8% | met |
| hand-off timing models against the flat block | 0.58 ps worst (SS), 0.36 ps (TT), 0.32 ps (FF) | met |
| ECO goals: cells removed and moved 0, added at most 320, nets rerouted at most 720 | 0 and 0, 261 added (28 flops), 550 nets | met |
| equivalence of the ECO netlist | proved against the patched synthesis, and that against the patched RTL | met |

What the figures rest on, and what stays open:

- The SRAMs have typical-only timing views and no power model. Timing takes a 10% derate on them, and their power is an estimate: the specification's 1.4 mW and 2.2 mW at 850 MHz, scaled with the access rate to 1.565 mW and 2.459 mW in the 950 MHz grade. They are over half of each grade's power, so power and IR figures are estimates.
- The kit has no sign-off DRC deck beyond the flow's. Sign-off ran it on a sample of the die's windows. No LVS device extraction exists for ASAP7; sign-off traced the GDS's wires and vias to the cells' pins, with the SRAMs as black boxes.
- Activity for power comes from a zero-delay simulation, so glitch power is left out. Only static drop is solved. The IR target's figure is the own check's solve at 1.25 times; sign-off's solve of the same layout reads less, because the two solvers build different resistor networks (run record "IR drop: the own check against sign-off").
- The 950 MHz grade's port registers meet the 300 ps insertion target by 3.3 ps, and that figure depends on the clock trunk's route across the capture bank, which the global router chooses. The tree's depth is set by the latency behind the clock gates, so the grade has no more room there than 1.0 had (0.9 ps in release 1.1).
- The clock skew over all registers, which sign-off reports but neither sign-off nor an own check holds to a limit, is 34.3 ps in the 950 MHz grade and 26.6 ps in the 850 MHz grade.
- Hold at FF in shift mode is the tightest hold figure of both grades: +4.5 ps in the 950 MHz grade, +3.4 ps in the 850 MHz grade, after the 8 ps uncertainty.
- The design is 26,681 cells (850 MHz) and 27,341 (950 MHz) against the specification's estimate of about 48,000 at the widest accepted COEF_W; nothing was added to reach it.
- The bench cannot see the cycle in which a command acts. Its checks of the 10-group offset of soft triggers and aborts rely on commands started at the same `pclk` phase acting alike. The bench is locked for release 1.2, so a check from the ports waits for the next bench change.
- The timing models carry neither the reset paths nor the crossings; the integration notes give the SDC lines a top must add in their place, with bounds of their own for each grade.
- Three mutants survive within the bars in each grade, the same three as in 1.0 (runs/signoff_clean.rst).
- Under the vectorless power estimate of 1.0 (118 mW), which is no operating point of the block, the grid would drop 3.03% on VSS at 1.25 times (runs/ir_final.rst); that was not solved on 1.1 or on the 950 MHz grade.

## Release 1.1

Release 1.1 lets the capture buffer hold the corrected samples, selected by `CTRL` bit 4 `CAP_SRC` ("Capture source" in the note "Interface"), with `ID` 0x414C4502. It is an ECO on the routed 1.0 database: patches in eco/ applied by make to a copy under build/eco1, `eco/netlist.tcl` adding 242 cells to the released database by query, and the level `ale_top_eco1` freezing the released ports, pins, outline, placement, clock tree and upper grid except the 28 new flops (section "Release 1.1 ECO" of the note "Physical design", run record "ECO for release 1.1").
Release 1.1 is commit f21f160, signed off from a clean clone at both levels (run record "Release 1.1").

## Release 1.0

Release 1.0 is commit ffa1d1e, signed off from a clean clone with `make signoff SIGNOFF_ARGS=--release` (runs/release_1_0.rst, lines in runs/excerpts/release_1_0.txt). Its figures: setup +47.2 ps (func) and +834 ps (shift), hold +16.2 ps at SS and +3.5 ps at FF, port registers 285.6 to 299.0 ps with 13.4 ps of skew, 28.19 mW, IR 0.47% (VDD) at 1.25 times by the own check (0.33% at 1x by sign-off), 26,483 cells, scan chains of 453 to 454, models within 0.57 ps. The release 1.2 run rebuilt it bit for bit and signed it off again with the same figures.

## Layout of the repository

| folder | content |
| --- | --- |
| `rtl/` | SystemVerilog RTL of release 1.0, one module per file |
| `eco/` | the 1.1 RTL and testbench patches, the ECO netlist change on the routed 1.0 database, and its make rules |
| `g950/` | the make rules of the 950 MHz grade and the script that writes its design file |
| `macros/` | behavioural models of the two SRAM macros and the script for their run-time Liberty copies |
| `model/` | Python reference models of the corrector, the PLL, the LMS and the capture |
| `tb/` | the self-checking top-level testbench of release 1.0 (1.1 patches it) |
| `tests/` | model tests, and bad inputs for the project's own checks in `tests/cases/` |
| `constraints/` | SDC for the modes `func` and `shift`, for each grade |
| `flow/` | floorplan, power grid, pins, taps, scan, placement, clock tree, routing and ECO scripts, and the settings of each grade |
| `checks/` | the project's own sign-off scripts for the targets that the sign-off command does not measure |
| `views/` | the hand-off views, their checks, the top timed with the models and the IR report |
| `signoff/` | sign-off configuration of each level, the locked limits and the list of open items |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools |
| `doc/` | specification, interface, PLL and LMS note, design review, physical design, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Use

The test command, which CI runs, is

    make ci

It runs the model tests, the sign-off command's bench checks, synthesis, the layout flow through global placement with its own failure checks, the equivalence check of that netlist against the RTL, the sign-off command's early check on the placed DEF, and the floorplan check, once on the placed design and once on a bad one that it must fail. It then runs the bench checks of the patched 1.1 copy and the ECO level's early check on its synthesized netlist, and for the 950 MHz grade the bench checks at 1052.63 ps, synthesis and global placement, the floorplan check against the frozen outline and the 1.0 pin and macro places, the same check on a grown outline that it must fail, and the grade's early check on its placed DEF.
`make place` goes on to detailed placement, `make final` to the 1.0 GDS (with the ECO stage after routing), `make eco-final` to the 1.1 GDS, `make g950-final` to the 950 MHz grade's GDS, and `make signoff` rebuilds everything and signs off 1.0, the 1.1 ECO and the 950 MHz grade, each with the project's own scripts. `make eco-equivalence` and `make g950-equivalence` prove the ECO and grade netlists, and `make own-cases`, `make eco-own-cases` and `make g950-own-cases` show each own script failing on a bad input. `make path-classes` then prints the worst setup path of each class (crossing, corrector, PLL, west input, east output) from each level's sign-off run.
After it, `make views` writes the hand-off views of both grades (GDS, LEF, Liberty, netlist, SPEF, SDC, scan chains and the IR report) into build/views/ and build/views_950/, checks them and compares the two abstracts, and `make view-cases`, `make g950-view-cases` and `make same-slot-case` show each view check failing on a bad input.

Needed tools: the sign-off command `signoff`, OpenROAD-flow-scripts with the asap7 platform, OpenROAD, KLayout, ImageMagick, Verilator, Python 3 with pytest, and the team's synthesis, layout, simulation and equivalence tools, which tools/README.rst names with their versions and steps.
