# Ponderosa-ALE

Ponderosa-ALE is the background linearization engine for one channel of an RF-sampling ADC.
It takes four 12-bit samples per core cycle from the ADC core on the west edge, corrects each with a fourth-order polynomial, and hands four 16-bit samples per cycle to the DDC on the east edge, 12 cycles later.
A numerical PLL locks to an injected test tone, an LMS loop adapts the correction from the harmonics left in the output, and an APB slave gives software the coefficient store and an 8,192-sample capture buffer for raw or corrected samples.
The block is ASAP7, flat, with ten SRAM macros, in one 218.70 x 109.35 um slot for two speed grades: `core_clk` at 850 MHz for the 3.4 GS/s converter and at 950 MHz for the 3.8 GS/s converter.
Each product layout carries clusters of spare cells, so that a later fix can be made in metal alone.

<img src="doc/layout_lp10.png" width="440" alt="routed layout of the 850 MHz product">

The routed 850 MHz product `ale_top_lp10` of release 1.11.

<img src="doc/layout_lp10_950.png" width="440" alt="routed layout of the 950 MHz product">

The routed 950 MHz product `ale_top_950_lp10` of release 1.10.

## Targets and results

Both products carry the function of release 1.10. Figures are at SS on sign-off's extraction unless named.

| target (specification) | 850 MHz, `ale_top_lp10`, release 1.11 | 950 MHz, `ale_top_950_lp10`, release 1.10 |
| --- | --- | --- |
| setup at 0.63 V 100 C, 5% OCV, 35 ps uncertainty | +35.4 ps func, +789.9 ps shift | +46.9 ps func, +636.5 ps shift |
| hold at SS and FF, 8 ps uncertainty | SS +24.5 ps, FF +11.7 ps func and +8.0 ps shift | SS +33.9 ps, FF +10.2 ps func and shift |
| crossings within one core period; the APB request within half a period either way | +158.9 ps; the request bound met | +155.7 ps; the request bound met |
| west input 530 ps, east output 590 ps, APB 4 ns, from the mean clock arrival | arrival 268.2 ps, port skew 26.1 ps, west +337.1 ps, east +197.5 ps | arrival 297.6 ps, port skew 26.5 ps, west +189.8 ps, east +156.2 ps |
| port-register insertion 300 ps and skew 30 ps (plan) | 274.4 ps, 14.9 ps | 297.5 ps, 7.2 ps |
| at most 13 cycles port to port, same for every set, four samples a cycle | 12 cycles, 4.0 | 12 cycles, 4.0 |
| SLVT at most 28% of cells | 6.9% | 12.3% |
| static IR drop at most 3% per rail at 1.25 times peak power (own check) | 0.42% VDD, 0.39% VSS | 0.47% VDD, 0.59% VSS |
| power on the workload window at TT (goals 27.2 mW at 850 MHz, 31.0 mW at 950 MHz) | 26.96 mW | 30.88 mW |
| scan chains within 5%, none over 700 flops | 8 chains of 469 to 470 | 8 chains of 469 to 470 |
| outline, pins and grid of release 1.0 | unchanged, 56.71% of the core | unchanged, 57.14% of the core |
| cells synthesized, placed (about 48,000 estimated) | 30,345, 33,797 | 30,951, 34,939 |
| sign-off: DRC and LVS clean, mutants 85% (control 70%), coverage 90% | SIGNOFF PASS, 0 violations, mutants 93.3% (95%), coverage 97.3%, 93.1% | SIGNOFF PASS, 0 violations, mutants 93.3% (95%), coverage 97.6%, 93.4% |

Both products meet every target. Power and IR rest on the specification's SRAM power estimates, and utilization is only reported.

## Status and open items

- Release 1.11 makes the 850 MHz product `ale_top_lp10`, the layout of the release 1.10 function in the 850 MHz slot, so that both products now mend the LMS fault of the earlier levels: the LMS took the whole corrected sample into its mixers, and the tone's fundamental leaked into every window sum (notes "Numerical PLL and LMS adaptation" and "Interface"; run record "LMS fundamental canceller and the release 1.10 layouts"). Its layout meets the 850 MHz power goal by 0.24 mW: the power recovery keeps out of the paths within 45 ps of setup, which had made it take itself back whole, and the cells are placed at a density of 0.55 for 7.4% less wire (run record "The 850 MHz product under its power goal").
- `make lms-example` runs the programming example at bins 149 and 389 on the 850 MHz product's RTL in CI, and `make lms-example-netlist` on its final netlist; both fail on the release 1.8 product (`make lms-example-case`, `make lms-example-netlist-case`).
- `make reset-cmd`, in CI, holds the core reset against the command register at the block's ports: a core reset of minimum length falling in each core cycle of a `CMD` write, for each command bit and at both phases of the write against the core clock, and both resets from 16 random start states, on the tree's RTL and on the products'. After each reset the registers read their reset values and a trigger finds the capture idle. `make reset-cmd-case` shows it failing when the core reset no longer clears the arm pulse `cap_arm` (run record "Core reset against the command register"). It runs on RTL only. No output can show a stale `CAP_TRIG` or `CAP_ABORT` pulse after a core reset, since the capture is then idle and ignores both.
- A chip that replaces the release 1.8 product at 850 MHz must tighten its reset bounds and generate its scan patterns again from the new scan definition (integration notes, section "The 850 MHz product of release 1.11"); the same holds for the 950 MHz product of release 1.10.
- The changes made on routed layouts, the 1.1 ECO, the 1.3 spare cells and the 1.4 and 1.8 changes in metal (levels `ale_top_eco1`, `ale_top_spare`, `ale_top_950_spare`, `ale_top_metal`, `ale_top_950_metal`, `ale_top_lp_metal` and `ale_top_950_lp_metal`), stay in the tree outside `make signoff` and CI; commit f5e70ef, the release 1.10 commit, builds and signs them off. Every level before release 1.10 keeps the LMS fault, and all but the two 1.8 products also the LMS window fault of release 1.8.
- `ID` still reads 0x414C4503, so software cannot tell a 1.10 part from a 1.8 part.
- Sign-off's mutant draw of the 1.10 copy keeps one survivor in the canceller (bit 10 of `alpha` held at 1 in the step's adder) under the locked bench, within the bars; `make lms-tone-mutant-case`, run by CI, shows the programming example's window arithmetic failing on it.
- `make lp10-gate-power-case`, the power gate's case of the revisions run at the 850 MHz product's grade, fails: its bad input, the 1.4 baseline, reads 11.243 mW under the release 1.10 bench's window, under the gate's 11.80 mW, since that window holds no peak on the 1.4 netlist. It stays listed as a miss; `make lp10-gate-settings-case` shows the gate stopping the layout with the release 1.10 settings (12.395 mW).
- The accuracy table of the LMS gives `a3` by the tone's start phase, which sets a bias that a longer window does not shrink (note "Numerical PLL and LMS adaptation", section "LMS adaptation"). Bins 461 and 379, where the bias is largest, were swept densely in phase in the Python model (`model/lms_sweep.py --dense`) and on the RTL (run record "LMS accuracy over the start phase"); the figures of the other bins hold at the eight or four phases of the full sweep. The sweeps are not among the tests, which hold bins 149 and 389 and the refused 307, 383 and 521; on bin 461 one start phase in 720 on the RTL goes past the bench's band of 7%.
- SRAM timing rests on typical-only views, and glitch power, dynamic drop and the package are not analysed (integration notes, section "What was not checked").

## Releases

| release | content | commit | record |
| --- | --- | --- | --- |
| 1.13 | the LMS accuracy table by the tone's start phase, from a phase sweep of bins 461 and 379 in the model (`model/lms_sweep.py --dense`) and on the RTL; no change to the design, its tests or its layouts | 9b95f41 | runs/lms_phase.rst |
| 1.12 | a test of a core reset in each core cycle of a `CMD` write and from random start states (`make reset-cmd`, `make reset-cmd-case`), in CI; no change to the design or its layouts | facd68c | runs/reset_cmd.rst |
| 1.11 | the 850 MHz product `ale_top_lp10` with the release 1.10 LMS, laid out again under the 850 MHz power goal; the changes on routed layouts leave the whole sign-off and CI | 44f5c9d | runs/release_1_11.rst, runs/lms_product_850.rst |
| 1.10 | the LMS correlates the residual (fundamental canceller, eight warm windows, fold guard on the tone rule) and the APB request's crossing is constrained, levels `ale_top_lp10` (then over the power goal) and `ale_top_950_lp10`, handed off as the 950 MHz product; the last commit that builds the changes on routed layouts | f5e70ef | runs/release_1_10.rst, runs/lms_canceller.rst |
| 1.9 | documents alone: the cycle of an APB write, an LMS window's first strobe, an `OSC_K` write while the PLL runs, the half turn, the PLL outside the allowed band, the test inputs in `func` | 9a82dd7 | none (no build result changes) |
| 1.8 | a write of `LMS_CFG` discards the LMS window, in metal alone on both revisions, levels `ale_top_lp_metal` and `ale_top_950_lp_metal`, handed off as the products | 6c8e2ea | runs/release_1_8.rst, runs/lms_window.rst |
| 1.7 | the low-power revision `ale_top_950_lp` of the 950 MHz grade, handed off as the 950 MHz product | a9897b4 | runs/release_1_7.rst, runs/power_950.rst |
| 1.6 | the low-power revision `ale_top_lp` closed at the port registers and handed off as the 850 MHz product | d09affd | runs/release_1_6.rst, runs/port_insertion.rst |
| 1.5 | the low-power revision `ale_top_lp` of the 850 MHz grade, open (port-register insertion 0.9 ps over the plan's target) | 5fc407e | runs/release_1_5.rst, runs/power_recovery.rst |
| 1.4 | lock events gated by `PLL_EN` and `ID` 0x414C4503, in metal alone on both spare layouts, levels `ale_top_metal` and `ale_top_950_metal` | 2b4b122 | runs/release_1_4.rst, runs/metal_change.rst |
| 1.3 | spare clusters in the product layouts of both grades, levels `ale_top_spare` and `ale_top_950_spare` | 4f614aa | runs/release_1_3.rst, runs/spare_insertion.rst |
| 1.2 | the 950 MHz grade `ale_top_950` of the 1.1 function in the same slot | 395bda0 | runs/release_1_2.rst, runs/grade_950_closure.rst |
| 1.1 | capture of the corrected samples (`CTRL.CAP_SRC`), an ECO on the routed 1.0 layout, level `ale_top_eco1` | f21f160 | runs/release_1_1.rst, runs/eco_release_1_1.rst |
| 1.0 | the 850 MHz block, level `ale_top` | ffa1d1e | runs/release_1_0.rst |

## Make targets

| target | what it does |
| --- | --- |
| `make ci` | CI, whose steps and groups [tools/README.rst](tools/README.rst) lists |
| `make lp10-rev-final`, `make lp10_950-rev-final` | the products' layouts, 850 and 950 MHz |
| `make signoff` | the products and the levels that they are laid out from (1.0, the 950 MHz grade, both revisions), rebuilt and signed off with the project's own scripts |
| `make views` | the checked hand-off views of both products, each through its level's hand-off gate |
| `make lms-tone` | the programming example on the block at bins 149, 307, 383 and 389 |
| `make lms-example`, `make lms-example-netlist` | the programming example at bins 149 and 389 on the 850 MHz product's RTL and final netlist |
| `make reset-cmd`, `make reset-cmd-case` | the core reset against the command register at the ports, on the tree's and the products' RTL, and the same with the reset of `cap_arm` removed, which must fail |
| `make final`, `make lp-rev-final`, `make lp950-rev-final` | the 1.0 layout and the revisions, the earlier products |
| `make eco-final`, `make spare-final`, `make metal-final`, `make lpm-final` | the changes on routed layouts of releases 1.1, 1.3, 1.4 and 1.8, outside `make signoff` and CI |

The note "Physical design", section "Builds and sign-off", lists the others.

## Tools

The sign-off command is `signoff`, and only its SIGNOFF PASS counts as signed off.
The flow also needs OpenROAD-flow-scripts with the asap7 platform, OpenROAD, KLayout, ImageMagick, Verilator, and Python 3 with pytest.
Synthesis, the router, the simulator and equivalence are the team's own tools, and [tools/README.rst](tools/README.rst) names them with their versions and the steps that each runs.

## Source of the figures

The figures come from the release run of commit 44f5c9d from a fresh clone (run record "Release 1.11"), which rebuilt the six levels of `make signoff` bit for bit and gave SIGNOFF PASS at each, `ale_top_lp` after a run alone when its first sign-off was killed for memory. The 850 MHz figures are those of the layout W-3 (DEF 0941e846) of the record "The 850 MHz product under its power goal"; the 950 MHz product is the layout T-17 (DEF 258e3bcc) of release 1.10, rebuilt bit for bit, and its figures are those of the record "Release 1.10".
Later commits add the power gate's case on the release 1.10 settings (`make lp10-gate-settings-case`), the test of release 1.12 (`make reset-cmd`, `make reset-cmd-case`), the phase sweep of the LMS model of release 1.13, and change documents, run records, log excerpts and comments of the 850 MHz flow configuration; they change no build result.
