# Ponderosa-ALE

Ponderosa-ALE is the background linearization engine for one channel of an RF-sampling ADC.
It takes four 12-bit samples per core cycle from the ADC core on the west edge, corrects each with a fourth-order polynomial, and hands four 16-bit samples per cycle to the DDC on the east edge, 12 cycles later.
A numerical PLL locks to an injected test tone, an LMS loop adapts the correction from the harmonics left in the output, and an APB slave gives software the coefficient store and an 8,192-sample capture buffer for raw or corrected samples.
The block is ASAP7, flat, with ten SRAM macros, in one 218.70 x 109.35 um slot for two speed grades: `core_clk` at 850 MHz for the 3.4 GS/s converter and at 950 MHz for the 3.8 GS/s converter.
Each product layout carries clusters of spare cells, so that a later fix can be made in metal alone.

<img src="doc/layout_lp.png" width="440" alt="routed layout of the 850 MHz product">

The routed 850 MHz revision `ale_top_lp`, which the 850 MHz product `ale_top_lp_metal` changes in metal alone.

<img src="doc/layout_lp10_950.png" width="440" alt="routed layout of the 950 MHz product">

The routed 950 MHz product `ale_top_950_lp10` of release 1.10.

## Targets and results

The 850 MHz product is still `ale_top_lp_metal` of release 1.8, whose figures are those of the release 1.8 run; its LMS keeps the fault that release 1.10 mends. The 950 MHz product is `ale_top_950_lp10` of release 1.10, and the third column gives the 850 MHz release 1.10 layout `ale_top_lp10`, which is not signed off. Figures are at SS on sign-off's extraction unless named.

| target (specification) | 850 MHz, `ale_top_lp_metal`, release 1.8 | 950 MHz, `ale_top_950_lp10`, release 1.10 | 850 MHz, `ale_top_lp10`, release 1.10 (open) |
| --- | --- | --- | --- |
| setup at 0.63 V 100 C, 5% OCV, 35 ps uncertainty | +34.0 ps func, +831.3 ps shift | +46.9 ps func, +636.5 ps shift | +43.3 ps func, +829.5 ps shift |
| hold at SS and FF, 8 ps uncertainty | SS +29.9 ps, FF +8.9 ps func and +7.6 ps shift | SS +33.9 ps, FF +10.2 ps func and shift | SS +39.2 ps, FF +12.4 ps func and +8.0 ps shift |
| crossings within one core period; the APB request within half a period either way (release 1.10) | +148.3 ps | +155.7 ps; the request bound met | +126.8 ps; the request bound met |
| west input 530 ps, east output 590 ps, APB 4 ns, from the mean clock arrival | arrival 264.3 ps, port skew 10.3 ps, west +357.0 ps, east +180.8 ps | arrival 297.6 ps, port skew 26.5 ps, west +189.8 ps, east +156.2 ps | arrival 280.0 ps, port skew 27.8 ps, west +344.5 ps, east +213.6 ps |
| port-register insertion 300 ps and skew 30 ps (plan) | 277.7 to 291.9 ps, 14.2 ps | 297.5 ps, 7.2 ps | 281.9 ps, 12.0 ps |
| at most 13 cycles port to port, same for every set, four samples a cycle | 12 cycles, 4.0 | 12 cycles, 4.0 | 12 cycles, 4.0 |
| SLVT at most 28% of cells | 5.6% | 12.3% | 4.2% |
| static IR drop at most 3% per rail at 1.25 times peak power (own check) | 0.48% VDD, 0.43% VSS | 0.47% VDD, 0.59% VSS | 0.46% VDD, 0.44% VSS |
| power on the workload window at TT (goals 27.2 mW at 850 MHz, 31.0 mW at 950 MHz) | 26.93 mW | 30.88 mW | 27.78 mW, over the goal |
| scan chains within 5%, none over 700 flops | 8 chains of 457 | 8 chains of 469 to 470 | 8 chains of 469 to 470 |
| outline, pins and grid of release 1.0 | unchanged, 56.02% of the core | unchanged, 57.14% of the core | unchanged, 57.27% of the core |
| cells synthesized, placed (about 48,000 estimated) | 28,847, 32,725 | 30,951, 34,939 | 30,345, 33,866 |
| sign-off: DRC and LVS clean, mutants 85% (control 70%), coverage 90% | SIGNOFF PASS, 0 violations, mutants 93.3% (95%), coverage 97.9%, 93.5% | SIGNOFF PASS, 0 violations, mutants 93.3% (95%), coverage 97.6%, 93.4% | SIGNOFF FAIL on the power goal alone, 0 violations, mutants 93.3% (95%), coverage 97.3%, 93.1% |

Both products meet every target. Power and IR rest on the specification's SRAM power estimates, and utilization is only reported.

## Status and open items

- Release 1.10 mends the LMS: it took the whole corrected sample into its mixers, and the tone's fundamental, about 90 times the harmonic at the programming example's level, leaked into every window sum, so the updates settled where the leak met the harmonic. A canceller now takes the fundamental out first, each run of adaptation opens with eight windows that adapt the canceller alone, the tone rule refuses fifteen more bins where a harmonic folds next to the tone, and the functional constraints bound the APB request's crossing as the cycle counts of an APB write need (notes "Numerical PLL and LMS adaptation" and "Interface"; run record "LMS fundamental canceller and the release 1.10 layouts").
- The 950 MHz product is `ale_top_950_lp10`, signed off with every own check passed, and its views come from it. It meets the power goal by 0.12 mW and the port-register target by 2.5 ps.
- The 850 MHz release 1.10 layout `ale_top_lp10` misses the 850 MHz power goal: 27.778 mW against 27.2 mW, since the canceller, its accumulator and the clock tree's extra level add 0.85 mW of logic to the 1.8 product, and no layout of seventeen reached the goal. The row stands in signoff/pending, and the 850 MHz product stays `ale_top_lp_metal`, which keeps the LMS fault.
- Every level before release 1.10 keeps the LMS fault: `ale_top_lp_metal` and `ale_top_950_lp_metal` (release 1.8), `ale_top_lp`, `ale_top_950_lp`, `ale_top`, `ale_top_eco1`, `ale_top_950`, `ale_top_spare`, `ale_top_950_spare`, `ale_top_metal` and `ale_top_950_metal`; all but the two 1.8 products also keep the LMS window fault of release 1.8. Their constraints bound the APB request to one core period of data path only, which the cycle counts of an APB write do not rest on.
- The release run of commit f5e70ef from a fresh clone rebuilt all thirteen layouts bit for bit, the eleven earlier ones included, and signed off twelve levels; `ale_top_lp10` failed on its power goal alone (run record "Release 1.10"). Its first six sign-offs found no locked limits beside the clone and gave the lock check as not applicable; the lock check alone then passed for those levels.
- The 950 MHz product's late clock insertion is 29 ps later than in release 1.8 (its port registers are built 25 ps ahead of the rest of the tree), so a top built for the 1.8 product must tighten its reset bounds to 743 ps on `rst_n` and 925 ps on `presetn` (integration notes, section "The 950 MHz product of release 1.10"). Chip scan patterns must be generated again from its scan definition.
- `ID` still reads 0x414C4503, so software cannot tell a 1.10 part from a 1.8 part.
- Sign-off's mutant draw of the 1.10 copy keeps one survivor in the canceller (bit 10 of `alpha` held at 1 in the step's adder) under the locked bench, within the bars; `make lms-tone-mutant-case`, run by CI, shows the programming example's window arithmetic failing on it.
- The figures of the accuracy table of the LMS come from a model sweep that is not among the tests; the tests hold bins 149 and 389 and the refused 307, 383 and 521.
- SRAM timing rests on typical-only views, and glitch power, dynamic drop and the package are not analysed (integration notes, section "What was not checked").

## Releases

| release | content | commit | record |
| --- | --- | --- | --- |
| 1.10 | the LMS correlates the residual (fundamental canceller, eight warm windows, fold guard on the tone rule) and the APB request's crossing is constrained, levels `ale_top_lp10` (open, over the power goal) and `ale_top_950_lp10`, handed off as the 950 MHz product | f5e70ef | runs/release_1_10.rst, runs/lms_canceller.rst |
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
| `make final` | the 1.0 layout to GDS |
| `make lp10-rev-final`, `make lp10_950-rev-final` | the release 1.10 layouts |
| `make lms-tone` | the programming example on the block at bins 149, 307, 383 and 389 |
| `make lpm-final` | the 1.8 change in metal on both revisions |
| `make lp-rev-final`, `make lp950-rev-final` | the revisions, the previous products |
| `make metal-final` | both 1.4 metal layouts |
| `make signoff` | every level rebuilt and signed off with the project's own scripts |
| `make views` | the checked hand-off views of both products, each through its level's hand-off gate |

The note "Physical design", section "Builds and sign-off", lists the others.

## Tools

The sign-off command is `signoff`, and only its SIGNOFF PASS counts as signed off.
The flow also needs OpenROAD-flow-scripts with the asap7 platform, OpenROAD, KLayout, ImageMagick, Verilator, and Python 3 with pytest.
Synthesis, the router, the simulator and equivalence are the team's own tools, and [tools/README.rst](tools/README.rst) names them with their versions and the steps that each runs.

## Source of the figures

The figures come from the release run of commit f5e70ef from a fresh clone (run record "Release 1.10"), which rebuilt all thirteen layouts bit for bit, gave SIGNOFF PASS at twelve levels and SIGNOFF FAIL at `ale_top_lp10` on its power goal alone, and read the figures of the record "Release 1.8" for the 850 MHz product and those of the layouts T-16 (DEF c4f3a078) and T-17 (DEF 258e3bcc) of the record "LMS fundamental canceller and the release 1.10 layouts" for the release 1.10 levels.
Later commits change documents, run records, log excerpts, the layout picture and one comment of a make file, and add the mutant case of the programming example to CI (`make lms-tone-mutant-case`); they change no build result.
