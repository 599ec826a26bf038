First routed layout
===================

This run took the trial placement (COEF_W = 20) through the clock tree, a shift-mode hold repair, global
and detailed routing, filler cells and the GDS merge, with eight threads. ``make final`` rebuilds it from the
synthesized netlist in about two minutes, and the stages repeat bit for bit.

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - floorplan and placement
     - 22 s
   * - clock tree and repair (4_1)
     - 25 s
   * - shift-mode hold repair (4_2)
     - 4 s
   * - global route and repair (5_1)
     - 20 s
   * - detailed route (5_2)
     - 7 s
   * - fillers, final report, GDS merge
     - 14 s

Clock tree
----------

``clk`` enters on the west edge at y = 52 um. Four BUFx12_ASAP7_75t_L carry it east on placeable rows, in the
west strip (x = 4.8 um), in the two capture channels (34.1 and 82.6 um) and in the corridor (121.8 um). The
trunk nets have a rule of twice the width and spacing on M5 to M7. The trees hang below the last trunk
buffer, below ``pclk`` and below each of the nine clock gates. Clock nets are routed on M5 to M7 and estimated
with M5's resistance.

Two settings were decided from the tree's own reports, before any routing:

- Built in one call, each root got a tree balanced on its own. A gate was reached at the trunk tree's
  latency, and its registers then came up to 280 ps after the free ones. The gated trees are now built
  first, and the free trees are balanced against the time behind each gate.
- With the SRAM clock pins taken off before the tree and hung on the nearest leaf after it, the coefficient
  SRAMs landed on leaves 47 to 62 um away. The router's tree builder has no separate macro tree, so the pins
  now stay on their nets and are clustered with the registers around them.

.. list-table::
   :header-rows: 1

   * - tree (placement estimate, SS, derates included)
     - core_clk arrival, min to max
     - latest pin
     - hold buffers after the tree
   * - one call for all roots, SRAM pins hung after
     - 232 to 516 ps
     - u_capture.g_sram[4] clk
     - not counted
   * - gated trees first, SRAM pins hung after
     - 270 to 444 ps
     - u_coef.u_bg clk
     - 2,279
   * - gated trees first, SRAM pins left on the nets (kept)
     - 278 to 344 ps
     - u_capture.g_sram[0] clk
     - 648

Sign-off reads the kept tree, extracted, at a mean arrival of 310 ps at SS (target 300 ps), 25.4 ps of skew
(target 30 ps), 8.6 ps between the port registers and their mean, and 23.1 ps of slew at the clock pins.

Shift-mode hold
---------------

The first routed layout failed sign-off's hold in shift mode only::

  fail hold/shift/SS: -0.10337 ns, u_apb.hs_req$_DFFE_PP_/QN to u_regs.u_req_sync.stage1$_DFF_P_/D; 114 of 8127 endpoints miss
  fail hold/shift/FF: -0.074677 ns, u_apb.hs_req$_DFFE_PP_/QN to u_regs.u_req_sync.stage1$_DFF_P_/D; 248 of 8127 endpoints miss

Every failing path goes from an apb_clk register to a core_clk register. The flow repairs with the
functional SDC, in which the crossings carry no hold check. In shift mode both clocks come from one tester
clock, and the apb_clk tree (70 to 85 ps at FF) is about 110 ps shorter than the core_clk tree. We added a
stage after the tree (``flow/shift_hold.tcl``) that reads the shift SDC alone and repairs hold, which took 141
buffers. Repair at global route then rebuilt some of those cones for functional timing and removed the
buffers, so the shift stage now marks its new cells dont_touch.

.. list-table::
   :header-rows: 1

   * - layout
     - shift hold at SS
     - shift hold at FF
   * - no shift repair
     - -103.4 ps, 114 endpoints
     - -74.7 ps, 248 endpoints
   * - shift repair, buffers free
     - -56.4 ps, 16 endpoints
     - -68.0 ps, 60 endpoints
   * - shift repair, buffers kept
     - +30.8 ps
     - +2.3 ps

Capture bank spacing
--------------------

The first detailed route ended with four M4 spacing markers, one at the lowest pin of each upper capture
SRAM (rd_out[0], 0.048 um above its edge) against the obstruction of the abutted SRAM below::

  violation type: Metal Spacing
      srcs: net:_04401_ inst:u_capture.g_sram\[0\].u_sram.u_macro
      bbox = (27.0100, 42.0000) - (27.0340, 42.0480) on Layer M4

The upper bank row now stands four M4 tracks (0.192 um) higher, and the floorplan check accepts a gap of up
to 0.5 um between the rows. The next detailed route closed with no violation after five iterations
(3,530, 699, 265, 95, 56, 0).

Global route
------------

The router ends with 39 gcell edges one track over the derated capacity (25% held back on M2 to M7), all on
M6 and none over the real track count::

  M6              220796         74149           33.58%             1 /  0 / 39
  [INFO GRT-9010] 39 gcell edges exceed the adjusted capacity by 39 tracks; all have free tracks.

Every such edge lies beside the pin edge of a capture SRAM, at x = 41 to 46 um (pins at 42.0 um) or 70 to
76 um (pins at 75.5 um), where the pins on M4 meet the traffic that crosses the bank on M6. The usage map (``route_congestion.png``, usage
of each gcell, red full) shows the capture channels and the band above the bank as the busiest areas and
the corrector at about half. We kept the layer adjustment, since detailed routing closed those edges
without a marker.

Results
-------

Timing is sign-off's (``--only slack,electrical,clocks``), extracted, with 5% OCV. Slack is in ps and TNS
is 0 in every mode and corner.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup WNS, func
     - +36.7
     - +311.9
     - +380.1
   * - hold WNS, func
     - +30.8
     - +15.5
     - +7.9
   * - hold WNS, shift
     - +30.8
     - +15.5
     - +2.3
   * - core_clk mean arrival
     - 310
     - 231
     - 186

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - electrical, clocks
     - 13 of 13, 16 of 16 items passed
   * - router violations after detailed route
     - 0
   * - cells (no taps or fillers)
     - 30,519 (27,872 after placement)
   * - standard-cell area
     - 4,369 um2 (4,210 after placement)
   * - utilization (cells, taps and macros over the core)
     - 54.8%
   * - hold buffers, clock buffers
     - 1,257, 287
   * - SLVT share
     - 6.0% (1,822 cells)
   * - signal wire
     - 257,646 um, none on M8 or M9

What went unchecked
-------------------

- This run judged slack, electrical and clocks only. The whole sign-off run on the same layout is recorded
  in "First whole sign-off run", where routing, drc, lvs and equivalence pass.
- ASAP7 has no antenna rules, so the router's antenna check reports nothing by construction.
- The M9 straps reach 9 nm past the die at the north and south edges (GRT-0041 on VDD). Neither drc nor the
  routing check objects to it.
- The SRAM views are typical only and serve at both corners, so every path through an SRAM is an estimate.
- Metal density fill was not added. Every row is filled with filler and decap cells.
- Shift-mode hold at FF passes by 2.3 ps only. The shift stage repairs to a 10 ps margin on placement
  estimates, and after routing the router's own extraction reads +4.6 ps there and sign-off's +2.3 ps.
