IR drop: the own check against sign-off
=======================================

The specification's IR target is at most 3% per rail at 1.25 times the peak workload's power.
Release 1.0 gave it as 0.41% on VDD, which is sign-off's drop at 1x (0.33%) scaled by 1.25, while the own ir-peak check, which solves at 1.25 times, gave 0.47% on VDD and 0.41% on VSS in the same run.
From release 1.1 on the target takes one figure, the own check's at 1.25 times, and sign-off's 1x figure stands beside it against sign-off's own limit of 2.4%.
This record finds why the two solves differ.

Method
------

On the ECO layout of the trial sign-off run (build/signoff/eco1_full), with its power table, we removed one difference between the two solves at a time in scratch copies of the own check's inputs.
The first step gives the own check sign-off's feed points and resistances, so that what is left is the solver.
Drops are in mV at 1.25 times.

.. list-table::
   :header-rows: 1

   * - step
     - VDD
     - VSS
   * - sign-off, 2.341 and 2.083 mV at 1x, times 1.25
     - 2.926
     - 2.604
   * - the same resistances, nine feed points a bump and power, in the own check's solver
     - 3.427
     - 2.950
   * - own resistances (M8 and M9 0.400 against 0.401 ohm a square, other layers and vias equal) and SRAM power without the table's 41 nW
     - 3.424
     - 2.946
   * - own feed: each whole 16 um landing instead of nine points of 2 x 2 um a bump
     - 3.305
     - 2.893
   * - own check's result
     - 3.31 (0.47%)
     - 2.89 (0.41%)

Cause
-----

The solver is the cause: with the same inputs the own check's solver reads 17% more on VDD and 13% more on VSS.
Both draw each cell's current as its power over 0.7 V at one node of its supply pin, and both spread each SRAM's 1.4 or 2.2 mW over its M4 pins.
They build different networks from the same layout, though. For VDD sign-off's network has 811k resistors and the own check's 659k, because sign-off gives the M1 to M2 via rows under the followpin rails 215k resistors against 62k, and meshes the M9 and M8 straps into 3,023 um and 10,205 um of segments against 932 um and 3,862 um.
The extra drop is local: the median pin differs by 0.009 mV, and the largest differences, 0.40 to 0.59 mV, sit at the BUFx24 clock buffers and the capture SRAM pins.
Feeding whole landings instead of nine points lowers the own figure by 0.12 mV on VDD.

The own check is the more pessimistic of the two and the one that solves at the target's load, so its figure is the target's.
Loading Liberty, SDC or parasitics into the own check's session changes nothing, and its drop scales linearly with power.
