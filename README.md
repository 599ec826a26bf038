# Ponderosa-ALE

Ponderosa-ALE is the background linearization engine for one channel of a 3.4 GS/s RF-sampling ADC.
It takes four 12-bit samples per 850 MHz cycle from the ADC core on the west edge, corrects each with a fourth-order polynomial, and hands four 16-bit samples per cycle to the DDC on the east edge, 12 cycles later.
A numerical PLL locks to an injected test tone, an LMS loop adapts the correction from the harmonics left in the output, and an APB slave gives software the coefficient store and an 8,192-sample capture buffer.
The block is ASAP7, implemented flat, with ten SRAM macros.

![layout](doc/layout.png)

## Status

The block is **signed off**: `make signoff` from a clean checkout of commit b34b7c8 ended in SIGNOFF PASS with every check of the sign-off command in both modes at SS, TT and FF, and all seven of the project's own scripts passed (runs/signoff_clean.rst, excerpt in runs/excerpts/signoff_clean.txt).
The figures below come from that run. signoff/pending is empty.
RTL freeze is declared at commit b1feec9 (COEF_W = 20), the last change under rtl/. The outline is fixed at 218.70 x 109.35 um (23,914.8 um2) from 54% utilization of that netlist with scan, with the bump array that the specification's "RTL freeze" section gives.

| target (specification) | measured | status |
| --- | --- | --- |
| setup at 850 MHz, SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | +34.9 ps (func), +840 ps (shift) | met |
| hold at SS and FF, 8 ps uncertainty | +13.7 ps worst (shift, FF) | met |
| west input delay 530 ps, east output delay 590 ps, APB 4 ns | budgets from the mean clock arrival, port skew 10.8 ps | met |
| input port to output port in at most 13 cycles, same for every set | 12 cycles for every set, identity included | met |
| four samples per cycle | 4.0 (workload run) | met |
| SLVT at most 28% of cells | 5.8% | met |
| static IR drop at most 3% per rail at 1.25 times peak power | 0.46% (VSS) at 1.25 times 28.85 mW; sign-off 0.32% at 1x | met, SRAM power estimated |
| scan chains within 5%, none over 700 flops | 8 chains of 453 to 454 | met |
| outline 2:1 from 54% utilization | 218.70 x 109.35 um, 54.1% placed | met |
| clock insertion 300 ps, skew 30 ps (plan) | 273 ps, 28.0 ps | met |
| about 48,000 cells, COEF_W 16 to 20 | 26,483 synthesized at COEF_W = 20 | below the estimate, see runs/synth_trial.rst |
| DRC, LVS, routing | 0 violations | met |
| mutants 85% (control logic 70%) | 93.3% (95%) | met |
| gate-level simulation of every run, synthesized and routed netlists | 24 of 24 | met |
| coverage 90% of lines and branches | 97.9% and 96.7% | met |

What the figures rest on, and what was not checked:

- The SRAMs have typical-only timing views and no power model. Timing takes a 10% derate on them, and their power is the specification's estimate (1.4 mW and 2.2 mW each), so power and IR figures are estimates.
- The kit has no sign-off DRC deck beyond the flow's. Sign-off ran it on 49 of the die's 242 windows, and no LVS device extraction exists for ASAP7; wires and vias were traced to the cells' pins.
- Activity for power comes from a zero-delay simulation, so glitch power is left out.
- The design is 26,483 cells against the specification's estimate of about 48,000, at the widest accepted COEF_W; nothing was added to reach the estimate.
- The hand-off views (`make views`) were read back for consistency, but no top was timed with the Liberty models, which leave out the crossing exceptions.

## Layout of the repository

| folder | content |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | behavioural models of the two SRAM macros and the script for their run-time Liberty copies |
| `model/` | Python reference models of the corrector, the PLL and the LMS |
| `tb/` | the self-checking top-level testbench |
| `tests/` | model tests, and test inputs in `tests/cases/` |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, power grid, pins, taps, scan, placement, clock tree and routing scripts |
| `checks/` | the project's own sign-off scripts for the targets that the sign-off command does not measure |
| `signoff/` | sign-off configuration, the locked limits and the list of open items |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools |
| `doc/` | specification, interface, PLL and LMS note, design review, physical design |
| `runs/` | the table of runs and a record of each run that decided something |

## Use

The test command, which CI runs, is

    make ci

It runs the sign-off command's bench checks, synthesis, the layout flow through global placement with its own failure checks, the equivalence check of that netlist against the RTL, the sign-off command's early check on the placed DEF and the floorplan check.
`make place` goes on to detailed placement, `make final` to GDS, `make signoff` rebuilds everything and runs the whole sign-off and the project's own scripts, and `make views` writes the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) into build/views/.

Needed tools: the sign-off command `signoff`, OpenROAD-flow-scripts with the asap7 platform, OpenROAD, KLayout, Verilator, Python 3 with pytest, and the team's synthesis, layout, simulation and equivalence tools, which tools/README.rst names with their versions and steps.
