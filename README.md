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

Release 1.6 makes the low-power revision `ale_top_lp` the **850 MHz product**: the 850 MHz grade laid out again from the 1.4 function in the same slot, with its power recovered (release 1.5) and its port-register insertion now closed at its cause (run record "Port-register insertion", note "Physical design", section "Release 1.6, the revision closed at the port registers").
It is **signed off**: SIGNOFF PASS with `--release` at 26.93 mW against the goal of 27.2 mW (28.51 mW in 1.4), every sign-off check passed, and all eight of the project's own checks passed on it, the port registers at 291.9 ps of insertion and 14.2 ps of skew at SS against 300 ps and 30 ps. Nothing of it stands in signoff/pending, and the 850 MHz views are written from it.
The 1.4 metal level `ale_top_metal` stays buildable and signed off as the previous 850 MHz product, and `ale_top_950_metal` stays the 950 MHz product.
The figures below come from the release run of commit d09affd from a fresh clone (run record "Release 1.6"), which gave SIGNOFF PASS at all eight levels with the seven released layouts bit for bit; the revision's figures are those of its development run A-1, which the release run repeated bit for bit. Later commits change documents, run records and tools/ log excerpts, and add `make lp-layout-image`, which draws the revision's picture; none changes a build result.
RTL freeze is declared at commit b1feec9 (COEF_W = 20); the released function is the 1.0 RTL with eco/rtl.patch and eco/rtl_1_4.patch, and the revision adds eco/rtl_1_5.patch, clock gates alone. The outline is fixed at 218.70 x 109.35 um (23,914.8 um2) for both grades.

![layout of the 850 MHz low-power revision](doc/layout_lp.png)

| figure | 850 MHz 1.4 (`ale_top_metal`, previous product) | 850 MHz revision (`ale_top_lp`, product) |
| --- | --- | --- |
| power on the workload window | 28.51 mW | 26.93 mW (goal 27.2) |
| setup at SS, functional | +23.1 ps | +34.0 ps |
| hold at FF, functional and shift | +5.2 ps, +3.3 ps | +8.9 ps, +7.6 ps |
| port-register insertion and skew at SS (plan: 300 ps, 30 ps) | up to 299.3 ps, 11.9 ps | 277.7 to 291.9 ps, 14.2 ps |
| mean clock arrival at the port registers, SS | 272.1 ps | 264.3 ps |
| SLVT share | 6.5% | 5.6% |
| IR at 1.25 times, own check | 0.47%, 0.41% | 0.48%, 0.43% |
| cells synthesized, placed | 26,754, 30,312 | 28,847, 32,725 |
| spare cells | 632 | 620 |

| target (specification) | 850 MHz (`ale_top_lp`, run A-1) | 950 MHz (`ale_top_950_metal`, release 1.4 run) | status |
| --- | --- | --- | --- |
| setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | +34.0 ps (func), +831.3 ps (shift) | +100.5 ps (func), +669.8 ps (shift) | met |
| crossings and asynchronous inputs within one core period | worst +148.3 ps into `hs_rdata` (1176.47 ps) | +179.1 ps into `hs_rdata` (1052.63 ps) | met |
| hold at SS and FF, 8 ps uncertainty | +29.9 ps at SS, +8.9 ps at FF (func), +7.6 ps at FF (shift) | +22.2 ps at SS, +8.7 ps at FF (func), +4.6 ps at FF (shift) | met |
| west input 530 ps, east output 590 ps, APB 4 ns, from the mean clock arrival | mean arrival 264.3 ps, port skew 10.3 ps; worst west input +357.0 ps, east output +180.8 ps | mean arrival 265.8 ps, port skew 14.2 ps | met |
| input port to output port in at most 13 cycles, same for every set | 12 cycles for every set | 12 cycles for every set, at 1052.63 ps | met |
| four samples per cycle | 4.0 | 4.0 | met |
| SLVT at most 28% of cells | 5.6% | 12.4% | met |
| static IR drop at most 3% per rail at 1.25 times peak power | 0.48% (VDD), 0.43% (VSS) at 1.25 times 26.93 mW (own check) | 0.51%, 0.53% at 1.25 times 32.55 mW | met, SRAM power estimated |
| power on the workload window, goal of the revision 27.2 mW | 26.93 mW (sign-off goal) | 32.55 mW (no goal) | met |
| scan chains within 5%, none over 700 flops | 8 of 457 (0.0% apart), 55 spare flops left out | 8 of 457, 55 spare flops left out | met |
| the released outline, pins and grid, die at most 23,915 um2 | 218.70 x 109.35 um; ports, pins, pin order, outline, M8 and M9 unchanged against the routed 1.0 layout; 56.02% of the core | the same against the grade's 1.3 spare layout; 56.09% of the core | met, utilization only reported |
| clock insertion 300 ps and skew 30 ps at the port registers (plan) | 277.7 to 291.9 ps, skew 14.2 ps (FF: up to 185.2 ps) | up to 296.7 ps, skew 18.2 ps (FF: up to 189.5 ps) | met |
| about 48,000 cells, COEF_W 16 to 20, ceiling 60,000 | 28,847 synthesized (1.4 RTL with the power patch), 32,725 placed with the spares | 27,327 synthesized, 31,157 placed | below the estimate, see runs/synth_trial.rst |
| DRC, LVS, routing | 0 violations | 0 violations | met, with the limits below |
| mutants 85% (control logic 70%), coverage 90% of lines and branches | 93.3% (95%); 97.9%, 93.5% | 93.3% (95%); 98.2%, 97.1% | met |
| gate-level simulation, synthesized and final netlists | every run of the 1.4 bench passes | every run passes | met |
| equivalence | sign-off's equiv and rtl pass; the final netlist proved equal to the revision's synthesis, and that to the 1.4 RTL with the power patch | sign-off's equiv and rtl pass; the metal netlist proved equal to the grade's 1.4 synthesis, and that to the 1.4 RTL | met |
| metal goals of a change in metal (950 MHz): cells added, removed, moved, resized 0; nets rerouted at most the change's nets | a new layout, all masks new | 0, 0, 0, 0; 12 of 12 (8, 1, 3) | met |
| masks remade (own mask check) | all masks new (a new layout) | V1, M2 to M7 and their vias (12 layers); base layers, M1 and the grid unchanged | met |
| lock events of the register file at the edge where a disable acts (block-level test) | passes (the 1.4 RTL) | the same RTL | met |

What the figures rest on, and what stays open:

- The revision meets the port-register target by 8.1 ps at SS (291.9 ps against 300 ps, 5.1 ps under the fix's 297 ps aim) after one attempt: its clock gates stand at their sinks' centres, and the tree builder no longer balances every free register to a gate placed 47.6 um from its sinks. The capture gate's branch still runs four levels over the whole capture bank, and the tree's latency is now set by several branches of about the same depth (run record "Port-register insertion"). Gates cloned by cluster, stronger branch buffers and the removal of delay chains before the port registers were not tried.
- Power keeps 0.27 mW in hand under the 27.2 mW goal; the route estimate less 0.21 mW foretold sign-off within 0.01 mW in the revision's runs, and the flow stops above 11.80 mW on it. The router's power recovery trades only where the worst path stands above the slack it keeps (16.0 ps before it in A-1); a run in which it does not trade ends about 0.5 mW higher and is stopped by that gate.
- The direct proof of the power patch against the 1.4 RTL, with the added gates taken as enables, ended undecided after 30 minutes (`make lp-patch-equivalence-direct`). The patch is proved through the 1.4 synthesis instead, in three proofs that pass, and the integration notes name the 1.4 RTL with the power patch, or the revision's synthesis, as the chip's equivalence reference.
- The revision's scan chains are eight of 457 flops in a new order, so a chip that takes the revision in place of 1.4 generates its scan patterns again; it carries 620 spare cells against 632.
- The revision's paths under +110 ps grew in the corrector (235 endpoints, 181 in the baseline) and the PLL (170, 108), where a later metal fix must be judged on a routed trial. Hold buffers rose to 548 (505 in release 1.5, 307 in 1.4).
- The revision's spare clusters are placed after detailed placement, not after global placement as the plan asked: before legalization some cells overlap the macros and the 1.3 script cannot place clusters for them.
- The stage power estimates are calibrated on the baseline and three revision runs taken to sign-off.
- CI takes the revision through global placement only; its tree, routing, recovery, timing gate, sign-off, views and their hand-off gate run in the release run.

- The SRAMs have typical-only timing views and no power model. Timing takes a 10% derate on them, and their power is an estimate: 1.4 mW and 2.2 mW at 850 MHz, scaled with the access rate to 1.565 mW and 2.459 mW at 950 MHz. They are over half of each grade's power, so power and IR figures are estimates.
- The kit has no sign-off DRC deck beyond the flow's, which sign-off ran on a sample of the die's windows. No LVS device extraction exists for ASAP7; sign-off traced the GDS's wires and vias to the cells' pins, with the SRAMs as black boxes.
- Activity for power comes from a zero-delay simulation, so glitch power is left out. Only static drop is solved. The IR target's figure is the own check's solve at 1.25 times; sign-off's solve reads less because the two solvers build different resistor networks (run record "IR drop: the own check against sign-off"). The vectorless case of 1.0 was not solved again on later layouts.
- At 950 MHz the port registers meet the 300 ps insertion target by 3.3 ps, a figure that depends on the clock trunk's global route; the previous 850 MHz product (1.4) met it by 0.7 ps.
- The clock skew over all registers is reported by sign-off and held to no limit (26.7 ps and 34.3 ps in 1.3). The plan's 30 ps skew target applies at the port registers.
- Hold at FF in shift mode is the tightest hold figure: +7.6 ps on the revision and +4.6 ps at 950 MHz, after the 8 ps uncertainty (+3.3 ps on the 1.4 850 MHz layout).
- The metal change picks its rewrites by slack with wires estimated from placement. Routed, the taps cost up to 110 ps more than estimated on the paths from the PLL's `locked` flop at 850 MHz; every path through a changed net still keeps at least 219.7 ps (run record "Metal-only change").
- No spare flop was needed, so the spare-flop clock procedure of the note "Physical design" is still not exercised.
- CI builds no routed layout. It runs the change on its own placed spare layouts with the spare check and an equivalence proof, but its 850 MHz placement holds the 1.0 function, so there the proof covers the two lock-event bits against the 1.0 RTL with the lock-event patch, and the 850 MHz ID rewrite is proved only by the release run. Routing, masks and sign-off of the metal levels run only in the release run. CI covers the 1.4 bench (lock, design and bench checks), the block-level lock-event test and its bad inputs, both 1.4 syntheses and their equivalence with the RTL, the metal levels' early checks on the synthesized netlists, and the change on its placed layouts.
- The design is 28,847 cells (the revision, with its 18 clock gates) and 27,327 (950 MHz) after synthesis against the specification's estimate of about 48,000 (26,754 for the 1.4 RTL at 850 MHz); nothing was added to reach it.
- Each capture channel holds four spare sites, not the plan's three; a full cluster is the plan's list of twelve cells (section "Release 1.3, spare cells" of the note "Physical design"). Most design flops are RVT; the spare flops are LVT.
- The top bench cannot place a write in a chosen core cycle. The two same-edge lock cases are covered by the block-level test of the register file, and the 10-group offset checks of soft triggers and aborts rely on commands started at the same `pclk` phase acting alike.
- The integration notes give the revision's top-level bounds from its own models (897 ps on `rst_n`, 1053 ps on `presetn`), beside the 1.4 bounds, which are tighter and still safe.
- The timing models carry neither the reset paths nor the crossings; the integration notes give the SDC lines a top must add in their place, with bounds of their own for each grade.
- Three mutants survive within the bars in each grade and in the revision, the same three as in 1.0 (runs/signoff_clean.rst); none is in the logic that 1.4 or the power patch changes.

The project's sign-off is the machine's `signoff` command; only its SIGNOFF PASS counts as signed off.

## Releases

| release | content | commit | record |
| --- | --- | --- | --- |
| 1.6 | the low-power revision `ale_top_lp` closed at the port registers and handed off as the 850 MHz product | d09affd | runs/release_1_6.rst, runs/port_insertion.rst |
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

It runs, in seven groups side by side, the model tests and the sign-off command's bench checks of each level (850 MHz, the patched 1.1 copy, 950 MHz at 1052.63 ps, and the lock, design and bench checks of the 1.4 copy), the block-level lock-event test with its bad inputs, synthesis and placement of both grades with the flow's own failure checks, the equivalence checks of the 850 MHz placed netlist and of the 1.4 syntheses against their RTL, the early checks on the placed DEFs and on the synthesized netlists of the ECO, spare and metal levels, the floorplan checks once on each placed design and once on a bad one that they must fail, the spare script, the spare check, the metal change and its equivalence proof on each grade's own placed database, and, for the low-power revision, the power patch's bench and lock-event runs, its synthesis and placement, the equivalence of its placed netlist with its RTL, its early and floorplan checks. It prints the time of each step and ends with `ci: N passed, N failed`. Alone on the build machine in a fresh clone of d09affd its 38 steps took 10 minutes 24 seconds (run record "Release 1.6").
`make final` builds the 1.0 GDS, `make eco-final` the 1.1 GDS, `make g950-final` the 950 MHz grade's GDS, `make spare-final` both spare layouts from those, and `make metal-final` both metal layouts from the spare layouts. `make lp-rev-final` builds the low-power revision. `make signoff` rebuilds everything and signs off all eight levels, the two grades and the revision side by side, each with the project's own scripts (the spare levels with the spare check, the metal levels with the spare check on the used spares and the mask check as well). `make eco-equivalence`, `make g950-equivalence`, `make spare-equivalence` and `make metal-equivalence` prove the ECO, grade, spare and metal netlists, and `make own-cases`, `make eco-own-cases`, `make g950-own-cases`, `make spare-850-own-cases`, `make spare-950-own-cases`, `make metal-850-own-cases` and `make metal-950-own-cases` show each own script failing on a bad input, each case in a folder of its own. `make lp-equivalence`, `make lp-patch-equivalence`, `make lp-own-cases`, `make lp-gate-case`, `make lp-gate-port-case`, `make lp-gate-power-case` and `make lp-patch-equivalence-case` prove and test the revision (the three gate cases stop its timing gate on a delayed crossing, a late port register and the baseline's power), `make lp-clock-paths` reports its clock paths on sign-off's extraction, `make lp-spare-map` draws its spare clusters, `make lp-base-power` and `make lp-rev-power` estimate the power of each stage, and `make lp-breakdown` splits sign-off's power by class and unit. `make path-classes` prints the worst setup path of each class from each level's sign-off run, and `make metal-paths` the paths through the changed nets before and after.
After it, `make views` writes the hand-off views (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC, scan chains and the IR report) of the 850 MHz product from the revision into build/views/, once the revision is ready for hand-off (release sign-off PASS on its layout, its own checks none failed, no row of it in signoff/pending; it stops otherwise), and of the 950 MHz grade from its metal layout into build/views_950/, checks them, and compares the abstracts with each other and with those of the released 1.1, 1.3 and 1.4 layouts. `make view-cases`, `make g950-view-cases`, `make same-slot-case` and `make lp-handoff-cases` show each view check and the hand-off gate failing on a bad input.

Needed tools: the sign-off command `signoff`, OpenROAD-flow-scripts with the asap7 platform, OpenROAD, KLayout, ImageMagick, Verilator, Python 3 with pytest, and the team's synthesis, layout, simulation and equivalence tools, which tools/README.rst names with their versions and steps.
