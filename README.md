# Ponderosa-ALE

Ponderosa-ALE is the background linearization engine for one channel of a 3.4 GS/s RF-sampling ADC.
It takes four 12-bit samples per 850 MHz cycle from the ADC core on the west edge, corrects each with a fourth-order polynomial, and hands four 16-bit samples per cycle to the DDC on the east edge, 12 cycles later.
A numerical PLL locks to an injected test tone, an LMS loop adapts the correction from the harmonics left in the output, and an APB slave gives software the coefficient store and an 8,192-sample capture buffer.
The block is ASAP7, implemented flat, with ten SRAM macros.

![layout](doc/layout.png)

## Release 1.0

Release 1.0 is commit ffa1d1e. It was cloned afresh and run with build/ empty: `make signoff SIGNOFF_ARGS=--release` ended in SIGNOFF PASS with nothing open and signoff/pending empty, all seven own scripts passed, `make views` wrote every hand-off view and passed its checks, each view check failed on its bad input, and CI passed (runs/release_1_0.rst, lines in runs/excerpts/release_1_0.txt).
The layout is bit for bit the one of "Closure on the frozen outline".

Signed off: function (bench, coverage, mutants, gate-level runs), equivalence and the RTL match, crossings, setup and hold in both modes at SS, TT and FF with extracted parasitics, clocks, electrical limits, placement, routing, the grid and the static drop at the workload's power, the outline goal, and the project's own scan, reset, SLVT, utilization, port-clock and IR checks. The hand-off views were checked, and a top timed with the models agrees with the flat block within 0.57 ps.

Open or resting on estimates:

- SRAM timing and power: typical-only views (10% derate) and the specification's power figures, so paths through the SRAMs, power and IR drop are estimates.
- DRC: sign-off's deck runs on a sample of 49 of the die's 242 windows; two more draws were clean. There is no other deck for the kit.
- LVS: no ASAP7 deck; the GDS's wires and vias were traced to the cells' pins, with the SRAMs as black boxes, and no device was extracted.
- Glitch power is left out of the zero-delay activity, and only static drop is solved.
- The design is 26,483 cells against the specification's estimate of about 48,000 at COEF_W = 20; nothing was added to reach it.

## Status

The block is **signed off**. The figures below come from the release run of commit ffa1d1e (runs/release_1_0.rst), which reproduced bit for bit the layout and figures of "Closure on the frozen outline" on commit c438fff (runs/outline_closure.rst); the views' figures are those of "Hand-off views of the final layout" (runs/views_final.rst), which the release run repeated.
signoff/pending is empty.
RTL freeze is declared at commit b1feec9 (COEF_W = 20), the last change under rtl/. The outline is fixed at 218.70 x 109.35 um (23,914.8 um2) from 54% utilization of that netlist with scan, with the bump array that the specification's "RTL freeze" section gives, and the core stands 0.54 um inside it on every side.

| target (specification) | measured | status |
| --- | --- | --- |
| setup at 850 MHz, SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | +47.2 ps (func), +834 ps (shift) | met |
| hold at SS and FF, 8 ps uncertainty | +16.2 ps at SS, +3.5 ps at FF (shift) | met |
| west input delay 530 ps, east output delay 590 ps, APB 4 ns | budgets from the mean clock arrival, port skew 13.8 ps | met |
| input port to output port in at most 13 cycles, same for every set | 12 cycles for every set, identity included | met |
| four samples per cycle | 4.0 (workload run) | met |
| SLVT at most 28% of cells | 6.6% | met |
| static IR drop at most 3% per rail at 1.25 times peak power | 0.41% (VDD) at 1.25 times 28.19 mW; sign-off 0.33% at 1x | met, SRAM power estimated |
| scan chains within 5%, none over 700 flops | 8 chains of 453 to 454 | met |
| outline 2:1 from 54% utilization, die at most 23,915 um2 | 218.70 x 109.35 um (23,914.8 um2), 54.1% over the die, 54.9% over the core | met |
| no shape past the die, clearance for an abutting neighbour | GDS extent equals the die; every shape at least half its layer's widest spacing from each edge | met |
| clock insertion 300 ps, skew 30 ps (plan) | port registers 285.6 to 299.0 ps, skew 13.4 ps; mean arrival 271.1 ps | met |
| about 48,000 cells, COEF_W 16 to 20 | 26,483 synthesized at COEF_W = 20 | below the estimate, see runs/synth_trial.rst |
| DRC, LVS, routing | 0 violations | met, with the limits below |
| mutants 85% (control logic 70%) | 93.3% (95%) | met |
| gate-level simulation of every run, synthesized and routed netlists | 24 of 24 | met |
| coverage 90% of lines and branches | 97.9% and 96.7% | met |
| hand-off timing models against the flat block, 2% of the period or 5 ps | 0.57 ps worst (SS), 0.33 ps (FF), both modes | met |

What the figures rest on, and what was not checked:

- The SRAMs have typical-only timing views and no power model. Timing takes a 10% derate on them, and their power is the specification's estimate (1.4 mW and 2.2 mW each), so power and IR figures are estimates.
- The kit has no sign-off DRC deck beyond the flow's. Sign-off ran it on 49 of the die's 242 windows. No LVS device extraction exists for ASAP7; sign-off traced the GDS's wires and vias to the cells' pins, with the SRAMs as black boxes.
- Activity for power comes from a zero-delay simulation, so glitch power is left out. Only static drop is solved.
- The design is 26,483 cells against the specification's estimate of about 48,000, at the widest accepted COEF_W; nothing was added to reach the estimate.
- Hold at FF in shift mode is the tightest figure, +3.5 ps after the 8 ps uncertainty, and the port registers' clock meets the plan's 300 ps insertion target by 1 ps.
- The timing models carry neither the reset paths nor the crossings; the integration notes give the SDC lines a top must add in their place.
- Three mutants survive within the bars (runs/signoff_clean.rst).
- The grid meets the limit at the workload's power. Under the vectorless power estimate (118 mW, every input toggling in half the cycles), which is no operating point of the block, it would drop 3.03% on VSS at 1.25 times (runs/ir_final.rst).

## Layout of the repository

| folder | content |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | behavioural models of the two SRAM macros and the script for their run-time Liberty copies |
| `model/` | Python reference models of the corrector, the PLL and the LMS |
| `tb/` | the self-checking top-level testbench |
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

It runs the sign-off command's bench checks, synthesis, the layout flow through global placement with its own failure checks, the equivalence check of that netlist against the RTL, the sign-off command's early check on the placed DEF, and the floorplan check, once on the placed design and once on a bad one that it must fail.
`make place` goes on to detailed placement, `make final` to GDS (with the ECO stage after routing), and `make signoff` rebuilds everything and runs the whole sign-off and the project's own scripts.
After it, `make views` writes the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC, scan chains and the IR report) into build/views/ and checks them, and `make view-cases` shows each view check failing on a bad input.

Needed tools: the sign-off command `signoff`, OpenROAD-flow-scripts with the asap7 platform, OpenROAD, KLayout, ImageMagick, Verilator, Python 3 with pytest, and the team's synthesis, layout, simulation and equivalence tools, which tools/README.rst names with their versions and steps.
