Spare insertion
===============

Release 1.3 adds spare clusters to the routed product layout of each grade: the 1.1 ECO layout at 850 MHz and the 1.2 layout at 950 MHz.
These are the runs that decided the settings in ``flow/spares.mk`` and the rules of ``flow/spare_cells.tcl``.
Each ran the insertion on the released database, then the tie-net routing in its scratch session (section "Release 1.3, spare cells" of the note "Physical design").
The insertion takes about 8 s and the routing about 8 s for either grade.

Run S-1: grid and channel sites
-------------------------------

The first insertion aimed every open logic cell at 17 um of an anchor, split clusters above 750 cells and put a channel site about every 25 um, three in each capture channel.
It gave 45 clusters on the cover and 55 after splitting at 950 MHz, and the channel logic reached 20.89 um from a channel cluster::

  spare: 45 clusters reach every open logic cell within 17.0 um
  spare: 55 full clusters after splitting those above 750 cells
  spare: farthest open logic cell 16.45 um from a full cluster, channel logic 20.89 um from a channel cluster

The channels carry logic along their whole length, at both pin edges (about 2,540 and 1,890 cells in the capture channels and 1,570 in the coefficient channel at 950 MHz).
Over the cell positions of the 950 MHz layout, the best three site centres in the first capture channel leave a corner cell 20.3 um away, and even spacing leaves 20.6 and 20.8 um in the two capture channels.
Three sites cannot meet the 20 um reach, so each capture channel takes four (a pitch of 21 um), and the coefficient channel keeps two.

The cover's gain was first counted only from bins wholly within reach, which overstated the number of clusters.
Exact counting at the border bins, an 18 um aim, dropping clusters that others cover and splitting above 900 cells gave 37 to 42 clusters on the cover and 45 or 46 in all.

Two closed areas were too wide:

* The port registers' rows were closed across the span of all the port registers of an edge. The sample port registers sit in the second capture channel and the north-west band (x 33 to 84 um), so that closed most of both capture channels. Each register's row is now closed within 5 um of the register.
* The trunk was closed as the extent of its nets, which took in the whole first level of the tree and a band of rows across the capture bank. Only the nets into the trunk buffers are closed now, shape by shape with 1 um around each.

Runs S-2 to S-5: pin access on the routed layout
------------------------------------------------

With every cell placed, the tie nets of the 850 MHz layout did not route clean:

.. list-table::
   :header-rows: 1

   * - run
     - rule added to the placement
     - result of the tie-net routing
   * - S-2
     - none beyond keeping released M1 and V1 shapes 36 nm clear
     - 68 violations in 27 of 56 clusters: 47 M2 shorts, 14 end-of-line keep-out, 4 end-of-line spacing, 2 corner spacing, 1 metal spacing
   * - S-3
     - at least 3 of the 6 M2 tracks in the row free over the cell
     - 64 violations in the same clusters; the shorts were released M2 wires across the M2 inside ``SDFHx1``
   * - S-4
     - the cell's own M2 shapes 36 nm clear of released M2
     - the router stopped: no access point for three pins (AOI22 and OAI22, both flipped)
   * - S-5
     - 2 free M2 tracks across each signal pin, released M1 and V1 72 nm clear, the channel site 8 um tall instead of 5, and a full cluster's cells searched again within 6 and 9 um where 3 um finds no place
     - 0 violations, 0 wiring faults, every tie net routed, in both grades

In S-5 the flop of the third site of the second capture channel found no place in a box of 5 um, where the dense rows leave no 1.35 um span free of released M2. The 8 um box gave it one.

From the S-5 logs::

  spare: 632 cells in 46 full and 10 channel clusters, 591 fillers removed
  spare: farthest open logic cell 18.46 um from a full cluster, channel logic 18.22 um from a channel cluster
  spare: 33611 released nets held as special wiring (638280 shapes), 56 tie nets to route
  spare: 56 tie nets routed, 0 without wire, 0 routing violations, 0 wiring faults

  spare: 620 cells in 45 full and 10 channel clusters, 565 fillers removed
  spare: farthest open logic cell 17.96 um from a full cluster, channel logic 18.61 um from a channel cluster
  spare: 34545 released nets held as special wiring (638425 shapes), 55 tie nets to route
  spare: 55 tie nets routed, 0 without wire, 0 routing violations, 0 wiring faults

Run S-6: first sign-off of the spare levels
-------------------------------------------

The first sign-off of ``ale_top_spare`` passed 25 checks. Its goals passed with 632 cells added, none removed, moved or resized, and 56 nets rerouted.
Three checks could not run, because the patched synthesis that serves as the reference netlist had not been built before the run (gatesim's synthesized netlist, size and equiv), and the record check had no rows for the new level.
The frozen check failed only on its clock-tree item::

  fail clock_tree: 56 changes: spare_c10_flop0 (added), spare_c1_flop0 (added), ... and 51 more

It counts every added flop, whether or not it is a clock sink. The spare flops' clock pins are on their tie nets, so both spare levels list ``spare_*_flop*`` under the frozen table's ``except`` with that reason, as the 1.1 ECO listed its new flops.
The 950 MHz level's first run stopped at once, because the grade's design file had not been written.
Both levels were then run with ``--record`` (run S-7).

Run S-7: sign-off with the figures recorded
-------------------------------------------

With the spare flops listed and the reference netlists built, both levels were run with ``--record`` at commit 4f614aa's sources::

  SIGNOFF PASS ale_top_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ale_top_950_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own script passed on both layouts (8 of 8, the spare check included), and the spare check and every other own script failed on its bad inputs (``make spare-850-own-cases spare-950-own-cases``).

No released net was routed again, so the paths should not move. They moved by 0.3 ps at most, which is the new tie wires' coupling in the extraction:

.. list-table::
   :header-rows: 1

   * - figure (sign-off, SS unless named)
     - 850 MHz: 1.1 layout
     - 850 MHz: spare layout
     - 950 MHz: 1.2 layout
     - 950 MHz: spare layout
   * - setup, func; shift
     - +23.5; +835.0 ps
     - +23.5; +834.9 ps
     - +100.5; +669.8 ps
     - +100.5; +669.8 ps
   * - crossing into ``hs_rdata``, worst
     - +23.5 ps
     - +23.5 ps
     - +178.9 ps
     - +178.8 ps
   * - corrector; PLL, worst
     - +46.7; +51.5 ps
     - +46.7; +51.5 ps
     - +100.5; +109.9 ps
     - +100.5; +109.9 ps
   * - west input; east output, worst
     - +372.1; +203.4 ps
     - +371.8; +203.7 ps
     - +216.6; +176.0 ps
     - +216.6; +176.0 ps
   * - hold: SS; FF shift
     - +18.8; +3.4 ps
     - +18.5; +3.4 ps
     - +22.2; +4.5 ps
     - +22.2; +4.6 ps
   * - port registers at SS: insertion, skew (own check)
     - 287.3 to 299.1 ps, 11.8 ps
     - 287.3 to 299.1 ps, 11.8 ps
     - 278.5 to 296.7 ps, 18.2 ps
     - 278.5 to 296.7 ps, 18.2 ps
   * - power on the workload window, TT
     - 28.509 mW
     - 28.511 mW
     - 32.546 mW
     - 32.547 mW
   * - IR at 1.25 times (own check), VDD, VSS
     - 0.47%, 0.41%
     - 0.47%, 0.41%
     - 0.51%, 0.53%
     - 0.51%, 0.53%
   * - cell area; utilization of the core (own check)
     - 4,202.3 um2; 55.35%
     - 4,275.9 um2; 55.67%
     - 4,304.7 um2; 55.79%
     - 4,376.9 um2; 56.09%
   * - SLVT share (own check)
     - 6.6%
     - 6.5%
     - 12.7%
     - 12.4%
   * - wire length
     - 258,977 um
     - 259,334 um
     - 265,769 um
     - 266,132 um

The spares add 73.7 um2 and 72.2 um2 of cells, 0.31 and 0.30 points of utilization, and their leakage alone to the power (2 uW).
The SLVT share falls because the spares add cells and none of them is SLVT.
The released figures are those of the run record "Release 1.2".

What was not checked
--------------------

* The spares were placed and routed, but no fix has used them. The clock-leaf procedure for a spare flop in the note "Physical design" has not been exercised.
* Sign-off's DRC ran on its sample of windows, as for every layout; the spares' sites were not all among them.
