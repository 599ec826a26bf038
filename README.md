# Ponderosa-ALE

Ponderosa-ALE is the background linearization engine for one channel of a 3.4 GS/s RF-sampling ADC.
It takes four 12-bit samples per 850 MHz cycle from the ADC core on the west edge, corrects each with a fourth-order polynomial, and hands four 16-bit samples per cycle to the DDC on the east edge, 12 cycles later.
A numerical PLL locks to an injected test tone, an LMS loop adapts the correction from the harmonics left in the output, and an APB slave gives software the coefficient store and an 8,192-sample capture buffer.
The block is ASAP7, implemented flat, with ten SRAM macros.

![layout](doc/layout.png)

## Status

The block is **not signed off**. The last whole sign-off run (runs/signoff_second.rst) passed 26 checks, and three stay open in signoff/pending: mutants (80% caught, 85% needed), one gate-level run on the routed netlist, and the record of figures.
The figures below come from that run, on the layout that `make final` builds from commit 597a434, and from the project's own scripts on the same layout.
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
| mutants 85% | 80% | open |
| gate-level simulation of every run | 23 of 24 on the routed netlist | open |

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
`make place` goes on to detailed placement, and `make signoff` runs the whole sign-off.

Needed tools: the sign-off command `signoff`, OpenROAD-flow-scripts with the asap7 platform, OpenROAD, KLayout, Verilator, Python 3 with pytest, and the team's synthesis, layout, simulation and equivalence tools, which tools/README.rst names with their versions and steps.
