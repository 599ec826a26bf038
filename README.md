# Ponderosa-ALE

Ponderosa-ALE is the background linearization engine for one channel of an RF-sampling ADC.
It takes four 12-bit samples per core cycle from the ADC core on the west edge, corrects each with a fourth-order polynomial, and hands four 16-bit samples per cycle to the DDC on the east edge, 12 cycles later.
A numerical PLL locks to an injected test tone, an LMS loop adapts the correction from the harmonics left in the output, and an APB slave gives software the coefficient store and an 8,192-sample capture buffer for raw or corrected samples.
The block is ASAP7, flat, with ten SRAM macros, in one 218.70 x 109.35 um slot for two speed grades: `core_clk` at 850 MHz for the 3.4 GS/s converter and at 950 MHz for the 3.8 GS/s converter.
Each product layout carries clusters of spare cells, so that a later fix can be made in metal alone.

<img src="doc/layout_lp.png" width="440" alt="routed layout of the 850 MHz product">

The routed 850 MHz revision `ale_top_lp`, which the 850 MHz product `ale_top_lp_metal` changes in metal alone.

## Targets and results

Figures are at SS on sign-off's extraction unless named, from the release 1.8 run. The change in metal leaves every figure of the two revisions as it was.

| target (specification) | 850 MHz, `ale_top_lp_metal`, release 1.8 | 950 MHz, `ale_top_950_lp_metal`, release 1.8 |
| --- | --- | --- |
| setup at 0.63 V 100 C, 5% OCV, 35 ps uncertainty | +34.0 ps func, +831.3 ps shift | +35.7 ps func, +704.0 ps shift |
| hold at SS and FF, 8 ps uncertainty | SS +29.9 ps, FF +8.9 ps func and +7.6 ps shift | SS +29.9 ps, FF +11.4 ps func and +6.7 ps shift |
| crossings within one core period | +148.3 ps | +159.8 ps |
| west input 530 ps, east output 590 ps, APB 4 ns, from the mean clock arrival | arrival 264.3 ps, port skew 10.3 ps, west +357.0 ps, east +180.8 ps | arrival 265.0 ps, port skew 11.1 ps, west +217.7 ps, east +118.8 ps |
| port-register insertion 300 ps and skew 30 ps (plan) | 277.7 to 291.9 ps, 14.2 ps | up to 294.7 ps, 18.2 ps |
| at most 13 cycles port to port, same for every set, four samples a cycle | 12 cycles, 4.0 | 12 cycles, 4.0 |
| SLVT at most 28% of cells | 5.6% | 10.7% |
| static IR drop at most 3% per rail at 1.25 times peak power (own check) | 0.48% VDD, 0.43% VSS | 0.46% VDD, 0.49% VSS |
| power on the workload window at TT (goals 27.2 mW at 850 MHz, 31.0 mW at 950 MHz) | 26.93 mW | 30.16 mW |
| scan chains within 5%, none over 700 flops | 8 chains of 457 | 8 chains of 457 |
| outline, pins and grid of release 1.0 | unchanged, 56.02% of the core | unchanged, 56.12% of the core |
| cells synthesized, placed (about 48,000 estimated) | 28,847, 32,725 | 29,013, 32,822 |
| sign-off: DRC and LVS clean, mutants 85% (control 70%), coverage 90% | SIGNOFF PASS, 0 violations, mutants 93.3% (95%), coverage 97.9%, 93.5% | SIGNOFF PASS, 0 violations, mutants 93.3% (95%), coverage 98.2%, 93.7% |

Every target is met in both products. Power and IR rest on the specification's SRAM power estimates, and utilization is only reported.

## Status and open items

- Release 1.9 changes documents alone: the notes "Interface" and "Numerical PLL and LMS adaptation" place the core cycle in which an APB write acts, the first counted strobe of an LMS window and the steps that a write of `OSC_K` reaches, and say which fields may be written while the PLL runs and where its arithmetic is not specified. Design, layouts and figures are those of release 1.8. The new cycle counts were read from the RTL and checked in unit simulations that are not kept in the repository, so no test or CI step holds them. The APB cycle counts need the request to reach the core's synchronizer within half a core period of the `pclk` edge; both products meet that at every corner, but the constraints bound the crossing to one core period only.
- Both products are the release 1.8 change in metal on the low-power revisions of the 1.4 function: a write of `LMS_CFG` discards the LMS window that is settling or being counted (run records "LMS window change in metal" and "Release 1.8"). Each is signed off with every own check passed, and its views come from it.
- Every earlier level keeps the LMS window fault that 1.8 mends: the previous products `ale_top_lp` and `ale_top_950_lp`, and `ale_top`, `ale_top_eco1`, `ale_top_950`, `ale_top_spare`, `ale_top_950_spare`, `ale_top_metal` and `ale_top_950_metal`. There a shorter `WIN` written after the open window has passed the new length stops adaptation for about 2.1 million core cycles, and a write at a window's end shifts that window with the new values. All stay buildable and signed off.
- `ID` still reads 0x414C4503, so software cannot tell a 1.8 part from a 1.7 part.
- The proofs of the changed netlists pass, but the unchanged products against the 1.8 syntheses end undecided rather than proved different. The change's own checks and the window test do fail on their bad inputs.
- The 950 MHz revision keeps 0.84 mW under its power goal, and its port registers meet the insertion target by 5.3 ps. The 850 MHz revision meets it by 8.1 ps, and its capture branch keeps four levels (run records "950 MHz power recovery" and "Port-register insertion").
- A metal fix on the corrector or PLL of either product must be judged on a routed trial (note "Physical design", sections "Release 1.6", "Release 1.7" and "Release 1.8").
- The chip's equivalence reference is the 1.8 RTL (the 1.4 RTL with the power patch and the 1.8 patch), and the scan patterns must be generated again for each product (integration notes, section "The change of release 1.8").
- SRAM timing rests on typical-only views, and glitch power, dynamic drop and the package are not analysed (integration notes, section "What was not checked").

## Releases

| release | content | commit | record |
| --- | --- | --- | --- |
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
| `make lpm-final` | both products, the 1.8 change in metal on the revisions |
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

The figures come from the release run of commit 6c8e2ea from a fresh clone (run record "Release 1.8"), which gave SIGNOFF PASS at all eleven levels, rebuilt the ten earlier layouts bit for bit and the two products as in the record "LMS window change in metal".
Later commits, release 1.9 included, change documents, run records, log excerpts and one comment of the Python model, make the path report of the metal changes fail on an unfinished session, and reword one case's message; they change no build result.
