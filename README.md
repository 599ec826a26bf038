# Ponderosa-ALE

Ponderosa-ALE is the background linearization engine for one channel of an RF-sampling ADC.
It takes four 12-bit samples per core cycle from the ADC core on the west edge, corrects each with a fourth-order polynomial, and hands four 16-bit samples per cycle to the DDC on the east edge, 12 cycles later.
A numerical PLL locks to an injected test tone, an LMS loop adapts the correction from the harmonics left in the output, and an APB slave gives software the coefficient store and an 8,192-sample capture buffer, which holds raw or corrected samples.
The block is ASAP7, implemented flat, with ten SRAM macros, in two speed grades that fit the same channel slot: `core_clk` at 850 MHz for the 3.4 GS/s converter and at 950 MHz for the 3.8 GS/s converter.
Each grade's product layout carries clusters of spare cells, so that a later fix can be made in metal alone.

![layout of the 950 MHz grade](doc/layout_950.png)

The spare clusters of the 950 MHz layout over its SRAMs (grey) and logic density (green): full clusters as dots with their 20 um reach, channel clusters in dashed boxes, LVT clusters red and RVT clusters blue (`make spare-maps`, flow/spare_map.py).

![spare clusters of the 950 MHz grade](doc/spare_map_950.png)

## Status

Release 1.3 is the current release: the product layouts of both grades with spare cells, as the levels `ale_top_spare` (850 MHz) and `ale_top_950_spare` (950 MHz).
Both are **signed off**, with the three released levels, in the release run of commit 4f614aa from a fresh clone (run record "Release 1.3"). The figures below come from that run and the project's own scripts on its layouts; they equal those of run S-7 in the run record "Spare insertion". Later commits change documents, run records, tools/ notes and the spare-map picture script only.
signoff/pending and tb/pending are empty. RTL freeze is declared at commit b1feec9 (COEF_W = 20); the released function is the 1.0 RTL with eco/rtl.patch. The outline is fixed at 218.70 x 109.35 um (23,914.8 um2) for both grades.

| target (specification) | 850 MHz (`ale_top_spare`) | 950 MHz (`ale_top_950_spare`) | status |
| --- | --- | --- | --- |
| setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | +23.5 ps (func), +834.9 ps (shift) | +100.5 ps (func), +669.8 ps (shift) | met |
| crossings and asynchronous inputs within one core period | worst +23.5 ps into `hs_rdata` (1176.47 ps) | +178.8 ps into `hs_rdata` (1052.63 ps) | met |
| hold at SS and FF, 8 ps uncertainty | +18.5 ps at SS, +4.1 ps at FF (func), +3.4 ps at FF (shift) | +22.2 ps at SS, +7.8 ps at FF (func), +4.6 ps at FF (shift) | met |
| west input 530 ps, east output 590 ps, APB 4 ns, from the mean clock arrival | mean arrival 271.9 ps, port skew 13.2 ps | mean arrival 265.7 ps, port skew 14.2 ps | met |
| input port to output port in at most 13 cycles, same for every set | 12 cycles for every set | 12 cycles for every set, at 1052.63 ps | met |
| four samples per cycle | 4.0 | 4.0 | met |
| SLVT at most 28% of cells | 6.5% | 12.4% | met |
| static IR drop at most 3% per rail at 1.25 times peak power | 0.47% (VDD), 0.41% (VSS) at 1.25 times 28.51 mW (own check); sign-off 0.33% at 1x | 0.51%, 0.53% at 1.25 times 32.55 mW; sign-off 0.38% at 1x | met, SRAM power estimated |
| scan chains within 5%, none over 700 flops | 8 of 453 to 462 (2.0% apart), 56 spare flops left out | 8 of 457, 55 spare flops left out | met |
| the released outline, pins and grid, die at most 23,915 um2 | 218.70 x 109.35 um; ports, pins, pin order, outline, placement, clock tree and M8, M9, V8 unchanged against the routed 1.1 layout; 55.67% of the core | the same against the routed 1.2 layout; 56.09% of the core | met, utilization only reported |
| clock insertion 300 ps and skew 30 ps at the port registers (plan) | 287.3 to 299.1 ps, skew 11.8 ps (FF: up to 188.4 ps) | 278.5 to 296.7 ps, skew 18.2 ps (FF: up to 189.5 ps) | met |
| about 48,000 cells, COEF_W 16 to 20, ceiling 60,000 | 26,671 synthesized, 30,312 placed with the spares | 27,341 synthesized, 31,157 placed | below the estimate, see runs/synth_trial.rst |
| DRC, LVS, routing | 0 violations | 0 violations | met, with the limits below |
| mutants 85% (control logic 70%), coverage 90% of lines and branches | 93.3% (95%); 97.9%, 96.8% | 93.3% (95%); 98.2%, 97.1% | met |
| gate-level simulation, synthesized and final netlists | every run passes | every run passes | met |
| equivalence | sign-off's equiv and rtl pass; the spare netlist proved equal to the patched synthesis, and that to the patched RTL | the same, against the grade's synthesis | met |
| spare goals: cells removed, moved, resized 0; cells added exactly the spares; nets rerouted at most the tie nets | 0, 0, 0; 632; 56 | 0, 0, 0; 620; 55 | met |
| spare check: every cluster complete and tied, spare flops LVT and unclocked, every logic cell within 20 um of a cluster (channel logic of a channel cluster) | 46 full and 10 channel clusters; 18.46 um (open), 18.22 um (channel) | 45 and 10; 17.96 um, 18.61 um | met |

What the figures rest on, and what stays open:

- The SRAMs have typical-only timing views and no power model. Timing takes a 10% derate on them, and their power is an estimate: 1.4 mW and 2.2 mW at 850 MHz, scaled with the access rate to 1.565 mW and 2.459 mW at 950 MHz. They are over half of each grade's power, so power and IR figures are estimates.
- The kit has no sign-off DRC deck beyond the flow's, which sign-off ran on a sample of the die's windows. No LVS device extraction exists for ASAP7; sign-off traced the GDS's wires and vias to the cells' pins, with the SRAMs as black boxes.
- Activity for power comes from a zero-delay simulation, so glitch power is left out. Only static drop is solved. The IR target's figure is the own check's solve at 1.25 times; sign-off's solve reads less because the two solvers build different resistor networks (run record "IR drop: the own check against sign-off"). The vectorless case of 1.0 (118 mW, no operating point of the block, 3.03% on VSS at 1.25 times) was not solved again on later layouts.
- The port registers meet the 300 ps insertion target by 0.9 ps at 850 MHz and 3.3 ps at 950 MHz. The spares left both figures unchanged, but the 950 MHz figure depends on the clock trunk's global route, and the tree's depth is set by the latency behind the clock gates.
- The clock skew over all registers is 26.7 ps (850 MHz) and 34.3 ps (950 MHz). Sign-off reports it, and neither sign-off nor an own check holds it to a limit. The plan's 30 ps skew target applies at the port registers.
- Hold at FF in shift mode is the tightest hold figure: +3.4 ps at 850 MHz and +4.6 ps at 950 MHz, after the 8 ps uncertainty.
- The design is 26,671 cells (850 MHz) and 27,341 (950 MHz) after synthesis against the specification's estimate of about 48,000; nothing was added to reach it.
- Each capture channel holds four spare sites, not the plan's three: with three, channel logic at the channels' corners lies more than 20 um from the nearest site (section "Release 1.3, spare cells" of the note "Physical design"). A full cluster is the plan's list of twelve cells, whose count the plan gave as 13.
- Earlier notes said that the design's flops come out in LVT. As built, most are RVT (at 850 MHz 3,197 of 3,656 scan flops, with 426 LVT and 33 SLVT), chosen by synthesis and repair for timing; the notes now say so. The spare flops are LVT.
- The metal-only fix procedure, with its choice of clock leaf for a spare flop, is written down but has not been exercised by a fix.
- CI builds no routed layout, so its early checks of the spare levels read the synthesized netlists, which hold no spares. CI runs the spare script and the spare check on its own detail-placed databases instead.
- The bench cannot see the cycle in which a command acts. Its checks of the 10-group offset of soft triggers and aborts rely on commands started at the same `pclk` phase acting alike; the bench is locked, so a check from the ports waits for the next bench change.
- The timing models carry neither the reset paths nor the crossings; the integration notes give the SDC lines a top must add in their place, with bounds of their own for each grade.
- Three mutants survive within the bars in each grade, the same three as in 1.0 (runs/signoff_clean.rst).

The project's sign-off is the machine's `signoff` command; only its SIGNOFF PASS counts as signed off.

## Releases

| release | content | commit | record |
| --- | --- | --- | --- |
| 1.3 | spare clusters in the product layouts of both grades, levels `ale_top_spare` and `ale_top_950_spare` | 4f614aa | runs/release_1_3.rst, runs/spare_insertion.rst |
| 1.2 | the 950 MHz grade `ale_top_950` of the 1.1 function in the same slot | 395bda0 | runs/release_1_2.rst, runs/grade_950_closure.rst |
| 1.1 | capture of the corrected samples (`CTRL.CAP_SRC`), an ECO on the routed 1.0 layout, level `ale_top_eco1` | f21f160 | runs/release_1_1.rst, runs/eco_release_1_1.rst |
| 1.0 | the 850 MHz block, level `ale_top` | ffa1d1e | runs/release_1_0.rst |

Every release run rebuilds the released levels from their own sources: `make` builds 1.0 bit for bit (DEF sha256 68482a1c), the 1.1 ECO on it (9e97b02c) and the 950 MHz grade (5cde75e2), and signs each of them off again.

## Layout of the repository

| folder | content |
| --- | --- |
| `rtl/` | SystemVerilog RTL of release 1.0, one module per file |
| `eco/` | the 1.1 RTL and testbench patches, the ECO netlist change on the routed 1.0 database, and its make rules |
| `g950/` | the make rules of the 950 MHz grade and the script that writes its design file |
| `spare/` | the make rules of the spare layouts of both grades, their sign-off, checks and equivalence |
| `macros/` | behavioural models of the two SRAM macros and the script for their run-time Liberty copies |
| `model/` | Python reference models of the corrector, the PLL, the LMS and the capture |
| `tb/` | the self-checking top-level testbench of release 1.0 (1.1 patches it) |
| `tests/` | model tests, and bad inputs for the project's own checks in `tests/cases/` |
| `constraints/` | SDC for the modes `func` and `shift`, for each grade |
| `flow/` | floorplan, power grid, pins, taps, scan, placement, clock tree, routing, ECO and spare-cell scripts, and the settings of each grade and of the spares |
| `checks/` | the project's own sign-off scripts for the targets that the sign-off command does not measure |
| `views/` | the hand-off views, their checks, the top timed with the models and the IR report |
| `signoff/` | sign-off configuration of each level, the locked limits and the list of open items |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools |
| `doc/` | specification, interface, PLL and LMS note, design review, physical design, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Use

The test command, which CI runs, is

    make ci

It runs, in five groups side by side, the model tests and the sign-off command's bench checks of each level (850 MHz, the patched 1.1 copy, 950 MHz at 1052.63 ps), synthesis and placement of both grades with the flow's own failure checks, the equivalence check of the 850 MHz placed netlist against the RTL, the early checks on the placed DEFs and on the synthesized netlists of the ECO and spare levels, the floorplan checks once on each placed design and once on a bad one that they must fail, and the spare script with the spare check on each grade's detail-placed database. It prints the time of each step and ends with `ci: N passed, N failed`. In a fresh clone alone on the build machine its 22 steps took 12 minutes 21 seconds (run record "Release 1.3").
`make final` builds the 1.0 GDS, `make eco-final` the 1.1 GDS, `make g950-final` the 950 MHz grade's GDS, and `make spare-final` both spare layouts from those. `make signoff` rebuilds everything and signs off all five levels, each with the project's own scripts (the spare levels with the spare check as well). `make eco-equivalence`, `make g950-equivalence` and `make spare-equivalence` prove the ECO, grade and spare netlists, and `make own-cases`, `make eco-own-cases`, `make g950-own-cases`, `make spare-850-own-cases` and `make spare-950-own-cases` show each own script failing on a bad input. `make path-classes` prints the worst setup path of each class (crossing, corrector, PLL, west input, east output) from each level's sign-off run.
After it, `make views` writes the hand-off views of both grades from their spare layouts (GDS, LEF, Liberty, netlist, SPEF, SDC, scan chains and the IR report) into build/views/ and build/views_950/, checks them, and compares the two abstracts with each other and with that of the released 1.1 layout. `make view-cases`, `make g950-view-cases` and `make same-slot-case` show each view check failing on a bad input.

Needed tools: the sign-off command `signoff`, OpenROAD-flow-scripts with the asap7 platform, OpenROAD, KLayout, ImageMagick, Verilator, Python 3 with pytest, and the team's synthesis, layout, simulation and equivalence tools, which tools/README.rst names with their versions and steps.
