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

Release 1.4 is still the product: lock events are recorded only while `CTRL.PLL_EN` is set, and `ID` reads 0x414C4503, made in metal alone on the spare layouts of both grades, as the levels `ale_top_metal` (850 MHz) and `ale_top_950_metal` (950 MHz).
Both were **signed off**, with the five earlier levels, in the release run of commit 2b4b122 from a fresh clone (run record "Release 1.4"). The table below gives their figures from that run and the project's own scripts on its layouts.

Release 1.5 adds `ale_top_lp`, the 850 MHz grade laid out again from the 1.4 function in the same slot with its power recovered (run record "Power recovery", note "Physical design", section "Release 1.5, the low-power revision").
It gives SIGNOFF PASS at 27.083 mW against the goal of 27.2 mW (28.511 mW in 1.4), with every sign-off check passed, but the project's own port-clock check reads 300.9 ps of insertion at the port registers against the plan's 300 ps.
The revision is therefore **not signed off for hand-off**: the miss stands in signoff/pending, and the 850 MHz views stay on `ale_top_metal`. The release run of commit 5fc407e from a fresh clone (run record "Release 1.5") gave SIGNOFF PASS at all eight levels, the seven released layouts bit for bit and the revision's equal to its development run; its own figures below come from that run. Later commits change documents, run records and the key of the open row in signoff/pending, under which the revision was signed off again at c882e42.
RTL freeze is declared at commit b1feec9 (COEF_W = 20); the released function is the 1.0 RTL with eco/rtl.patch and eco/rtl_1_4.patch, and the revision adds eco/rtl_1_5.patch, clock gates alone. The outline is fixed at 218.70 x 109.35 um (23,914.8 um2) for both grades.

![layout of the 850 MHz low-power revision](doc/layout_lp.png)

| figure | 850 MHz 1.4 (`ale_top_metal`) | 850 MHz revision (`ale_top_lp`, open) |
| --- | --- | --- |
| power on the workload window | 28.51 mW | 27.08 mW (goal 27.2) |
| setup at SS, functional | +23.1 ps | +36.8 ps |
| hold at FF, functional and shift | +5.2 ps, +3.3 ps | +11.6 ps, +6.3 ps |
| port-register insertion and skew (plan: 300 ps, 30 ps) | up to 299.3 ps, 11.9 ps | up to 300.9 ps, 16.5 ps, **missed by 0.9 ps** |
| SLVT share | 6.5% | 6.4% |
| IR at 1.25 times, own check | 0.47%, 0.41% | 0.45%, 0.43% |
| cells synthesized, placed | 26,754, 30,312 | 28,847, 32,632 |

| target (specification) | 850 MHz (`ale_top_metal`) | 950 MHz (`ale_top_950_metal`) | status |
| --- | --- | --- | --- |
| setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | +23.1 ps (func), +833.1 ps (shift) | +100.5 ps (func), +669.8 ps (shift) | met |
| crossings and asynchronous inputs within one core period | worst +23.1 ps into `hs_rdata` (1176.47 ps) | +179.1 ps into `hs_rdata` (1052.63 ps) | met |
| hold at SS and FF, 8 ps uncertainty | +16.8 ps at SS, +5.2 ps at FF (func), +3.3 ps at FF (shift) | +22.2 ps at SS, +8.7 ps at FF (func), +4.6 ps at FF (shift) | met |
| west input 530 ps, east output 590 ps, APB 4 ns, from the mean clock arrival | mean arrival 272.1 ps, port skew 13.2 ps | mean arrival 265.8 ps, port skew 14.2 ps | met |
| input port to output port in at most 13 cycles, same for every set | 12 cycles for every set | 12 cycles for every set, at 1052.63 ps | met |
| four samples per cycle | 4.0 | 4.0 | met |
| SLVT at most 28% of cells | 6.5% | 12.4% | met |
| static IR drop at most 3% per rail at 1.25 times peak power | 0.47% (VDD), 0.41% (VSS) at 1.25 times 28.51 mW (own check) | 0.51%, 0.53% at 1.25 times 32.55 mW | met, SRAM power estimated |
| scan chains within 5%, none over 700 flops | 8 of 453 to 462 (2.0% apart), 56 spare flops left out | 8 of 457, 55 spare flops left out | met |
| the released outline, pins and grid, die at most 23,915 um2 | 218.70 x 109.35 um; ports, pins, pin order, outline, placement, base layers, clock tree and V7 to M9 unchanged against the routed 1.3 spare layout; 55.67% of the core | the same against the grade's 1.3 spare layout; 56.09% of the core | met, utilization only reported |
| clock insertion 300 ps and skew 30 ps at the port registers (plan) | up to 299.3 ps, skew 11.9 ps (FF: up to 188.5 ps) | up to 296.7 ps, skew 18.2 ps (FF: up to 189.5 ps) | met |
| about 48,000 cells, COEF_W 16 to 20, ceiling 60,000 | 26,754 synthesized (1.4 RTL), 30,312 placed with the spares | 27,327 synthesized, 31,157 placed | below the estimate, see runs/synth_trial.rst |
| DRC, LVS, routing | 0 violations | 0 violations | met, with the limits below |
| mutants 85% (control logic 70%), coverage 90% of lines and branches | 93.3% (95%); 97.9%, 96.8% | 93.3% (95%); 98.2%, 97.1% | met |
| gate-level simulation, synthesized and final netlists | every run of the 1.4 bench passes | every run passes | met |
| equivalence | sign-off's equiv and rtl pass; the metal netlist proved equal to the 1.4 synthesis, and that to the 1.4 RTL | the same, against the grade's 1.4 synthesis | met |
| metal goals: cells added, removed, moved, resized 0; nets rerouted at most the change's nets | 0, 0, 0, 0; 10 of 10 (8 rerouted, 0 emptied, 2 new) | 0, 0, 0, 0; 12 of 12 (8, 1, 3) | met |
| masks remade (own mask check) | V1, M2 to M7 and their vias (12 layers); base layers, M1 and the grid unchanged | the same 12 layers | met |
| lock events of the register file at the edge where a disable acts (block-level test) | passes; fails on the 1.3 RTL and on two wrong patches | the same RTL | met |

What the figures rest on, and what stays open:

- The low-power revision `ale_top_lp` misses the plan's 300 ps insertion at the port registers by 0.9 ps (300.9 ps at `u_ingest.in_trig`, own port-clock check), which keeps it from hand-off. A fresh tree in the slot reaches the port registers later than the 1.0 tree did (318.4 ps in the baseline with the 850 MHz settings); with an eased skew bound and BUFx24 trunk and root the revision reads 300.9 ps.
- The direct proof of the power patch against the 1.4 RTL, with the added gates taken as enables, ended undecided after 30 minutes (`make lp-patch-equivalence-direct`). The patch is proved through the 1.4 synthesis instead, in three proofs that pass. On the wrong patch the proof against the 1.4 synthesis ended undecided as well, and the direct proof proved the difference.
- The router's power recovery traded in only some runs on the placement estimate. The revision runs it on the global route's parasitics, and the post-route repair (22 ps of setup) and the flow's timing gate (+20 ps floor in both modes at both corners) hold the floor whatever it trades. The revision's paths under +110 ps grew in the corrector and the PLL, where a later metal fix must be judged on a routed trial.
- The revision's spare clusters are placed after detailed placement, not after global placement as the plan asked: before legalization some cells overlap the macros and the 1.3 script cannot place clusters for them.
- The stage power estimates are calibrated on one baseline; the route estimate read 0.21 to 0.22 mW high in every run taken to sign-off.
- CI takes the revision through global placement only; its routing, recovery, timing gate and sign-off run in the release run.

- The SRAMs have typical-only timing views and no power model. Timing takes a 10% derate on them, and their power is an estimate: 1.4 mW and 2.2 mW at 850 MHz, scaled with the access rate to 1.565 mW and 2.459 mW at 950 MHz. They are over half of each grade's power, so power and IR figures are estimates.
- The kit has no sign-off DRC deck beyond the flow's, which sign-off ran on a sample of the die's windows. No LVS device extraction exists for ASAP7; sign-off traced the GDS's wires and vias to the cells' pins, with the SRAMs as black boxes.
- Activity for power comes from a zero-delay simulation, so glitch power is left out. Only static drop is solved. The IR target's figure is the own check's solve at 1.25 times; sign-off's solve reads less because the two solvers build different resistor networks (run record "IR drop: the own check against sign-off"). The vectorless case of 1.0 was not solved again on later layouts.
- The port registers meet the 300 ps insertion target by 0.7 ps at 850 MHz (0.9 ps in 1.3; the rerouted nets' coupling added 0.2 ps) and 3.3 ps at 950 MHz, whose figure depends on the clock trunk's global route.
- The clock skew over all registers is reported by sign-off and held to no limit (26.7 ps and 34.3 ps in 1.3). The plan's 30 ps skew target applies at the port registers.
- Hold at FF in shift mode is the tightest hold figure: +3.3 ps at 850 MHz and +4.6 ps at 950 MHz, after the 8 ps uncertainty.
- The metal change picks its rewrites by slack with wires estimated from placement. Routed, the taps cost up to 110 ps more than estimated on the paths from the PLL's `locked` flop at 850 MHz; every path through a changed net still keeps at least 219.7 ps (run record "Metal-only change").
- No spare flop was needed, so the spare-flop clock procedure of the note "Physical design" is still not exercised.
- CI builds no routed layout. It runs the change on its own placed spare layouts with the spare check and an equivalence proof, but its 850 MHz placement holds the 1.0 function, so there the proof covers the two lock-event bits against the 1.0 RTL with the lock-event patch, and the 850 MHz ID rewrite is proved only by the release run. Routing, masks and sign-off of the metal levels run only in the release run. CI covers the 1.4 bench (lock, design and bench checks), the block-level lock-event test and its bad inputs, both 1.4 syntheses and their equivalence with the RTL, the metal levels' early checks on the synthesized netlists, and the change on its placed layouts.
- The design is 26,754 cells (850 MHz) and 27,327 (950 MHz) after synthesis of the 1.4 RTL against the specification's estimate of about 48,000; nothing was added to reach it.
- Each capture channel holds four spare sites, not the plan's three; a full cluster is the plan's list of twelve cells (section "Release 1.3, spare cells" of the note "Physical design"). Most design flops are RVT; the spare flops are LVT.
- The top bench cannot place a write in a chosen core cycle. The two same-edge lock cases are covered by the block-level test of the register file, and the 10-group offset checks of soft triggers and aborts rely on commands started at the same `pclk` phase acting alike.
- The top-level bounds of the integration notes come from the 1.4 models; the revision's models are not written while it is open.
- The timing models carry neither the reset paths nor the crossings; the integration notes give the SDC lines a top must add in their place, with bounds of their own for each grade.
- Three mutants survive within the bars in each grade, the same three as in 1.0 (runs/signoff_clean.rst); none is in the logic that 1.4 changes.

The project's sign-off is the machine's `signoff` command; only its SIGNOFF PASS counts as signed off.

## Releases

| release | content | commit | record |
| --- | --- | --- | --- |
| 1.5 | the low-power revision `ale_top_lp` of the 850 MHz grade, open (port-register insertion 0.9 ps over the plan's target) | 5fc407e | runs/release_1_5.rst, runs/power_recovery.rst |
| 1.4 | lock events gated by `PLL_EN` and `ID` 0x414C4503, in metal alone on both spare layouts, levels `ale_top_metal` and `ale_top_950_metal` | 2b4b122 | runs/release_1_4.rst, runs/metal_change.rst |
| 1.3 | spare clusters in the product layouts of both grades, levels `ale_top_spare` and `ale_top_950_spare` | 4f614aa | runs/release_1_3.rst, runs/spare_insertion.rst |
| 1.2 | the 950 MHz grade `ale_top_950` of the 1.1 function in the same slot | 395bda0 | runs/release_1_2.rst, runs/grade_950_closure.rst |
| 1.1 | capture of the corrected samples (`CTRL.CAP_SRC`), an ECO on the routed 1.0 layout, level `ale_top_eco1` | f21f160 | runs/release_1_1.rst, runs/eco_release_1_1.rst |
| 1.0 | the 850 MHz block, level `ale_top` | ffa1d1e | runs/release_1_0.rst |

Every release run rebuilds the released levels from their own sources: `make` builds 1.0 bit for bit (DEF sha256 68482a1c), the 1.1 ECO on it (9e97b02c), the 950 MHz grade (5cde75e2), both spare layouts (ef51d0ed, cdc0b26d) and both metal layouts (1705b283, ad276387), and signs each of them off again.

## Layout of the repository

| folder | content |
| --- | --- |
| `rtl/` | SystemVerilog RTL of release 1.0, one module per file |
| `eco/` | the 1.1 and 1.4 RTL and testbench patches, the 1.5 power patch, the ECO netlist change on the routed 1.0 database, and its make rules |
| `g950/` | the make rules of the 950 MHz grade and the script that writes its design file |
| `spare/` | the make rules of the spare layouts of both grades, their sign-off, checks and equivalence |
| `metal/` | the make rules of the 1.4 copy, the change in metal on both spare layouts, its sign-off, mask check, lock-event test and equivalence |
| `lp/` | the make rules of the low-power revision: the power patch's copy, bench and proofs, the baseline, the revision's flow and stage power estimates, its sign-off, checks and breakdown |
| `macros/` | behavioural models of the two SRAM macros and the script for their run-time Liberty copies |
| `model/` | Python reference models of the corrector, the PLL, the LMS and the capture |
| `tb/` | the self-checking top-level testbench of release 1.0 (1.1 patches it) |
| `tests/` | model tests, the block-level lock-event testbench, and bad inputs for the project's own checks in `tests/cases/` |
| `constraints/` | SDC for the modes `func` and `shift`, for each grade |
| `flow/` | floorplan, power grid, pins, taps, scan, placement, clock tree, routing, ECO, spare-cell and metal-change scripts, and the settings of each grade and of the spares |
| `checks/` | the project's own sign-off scripts for the targets that the sign-off command does not measure |
| `views/` | the hand-off views, their checks, the top timed with the models and the IR report |
| `signoff/` | sign-off configuration of each level, the locked limits and the list of open items |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools |
| `doc/` | specification, interface, PLL and LMS note, design review, physical design, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Use

The test command, which CI runs, is

    make ci

It runs, in seven groups side by side, the model tests and the sign-off command's bench checks of each level (850 MHz, the patched 1.1 copy, 950 MHz at 1052.63 ps, and the lock, design and bench checks of the 1.4 copy), the block-level lock-event test with its bad inputs, synthesis and placement of both grades with the flow's own failure checks, the equivalence checks of the 850 MHz placed netlist and of the 1.4 syntheses against their RTL, the early checks on the placed DEFs and on the synthesized netlists of the ECO, spare and metal levels, the floorplan checks once on each placed design and once on a bad one that they must fail, the spare script, the spare check, the metal change and its equivalence proof on each grade's own placed database, and, for the low-power revision, the power patch's bench and lock-event runs, its synthesis and placement, the equivalence of its placed netlist with its RTL, its early and floorplan checks. It prints the time of each step and ends with `ci: N passed, N failed`. Alone on the build machine in a fresh clone its 38 steps took 14 minutes 46 seconds (run record "Release 1.5").
`make final` builds the 1.0 GDS, `make eco-final` the 1.1 GDS, `make g950-final` the 950 MHz grade's GDS, `make spare-final` both spare layouts from those, and `make metal-final` both metal layouts from the spare layouts. `make lp-rev-final` builds the low-power revision. `make signoff` rebuilds everything and signs off all eight levels, the two grades and the revision side by side, each with the project's own scripts (the spare levels with the spare check, the metal levels with the spare check on the used spares and the mask check as well). `make eco-equivalence`, `make g950-equivalence`, `make spare-equivalence` and `make metal-equivalence` prove the ECO, grade, spare and metal netlists, and `make own-cases`, `make eco-own-cases`, `make g950-own-cases`, `make spare-850-own-cases`, `make spare-950-own-cases`, `make metal-850-own-cases` and `make metal-950-own-cases` show each own script failing on a bad input, each case in a folder of its own. `make lp-equivalence`, `make lp-patch-equivalence`, `make lp-own-cases`, `make lp-gate-case` and `make lp-patch-equivalence-case` prove and test the revision, `make lp-base-power` and `make lp-rev-power` estimate the power of each stage, and `make lp-breakdown` splits sign-off's power by class and unit. `make path-classes` prints the worst setup path of each class from each level's sign-off run, and `make metal-paths` the paths through the changed nets before and after.
After it, `make views` writes the hand-off views of both grades from their metal layouts (GDS, LEF, Liberty, netlist, SPEF, SDC, scan chains and the IR report) into build/views/ and build/views_950/, checks them, and compares the two abstracts with each other and with those of the released 1.1 and 1.3 layouts. `make view-cases`, `make g950-view-cases` and `make same-slot-case` show each view check failing on a bad input.

Needed tools: the sign-off command `signoff`, OpenROAD-flow-scripts with the asap7 platform, OpenROAD, KLayout, ImageMagick, Verilator, Python 3 with pytest, and the team's synthesis, layout, simulation and equivalence tools, which tools/README.rst names with their versions and steps.
