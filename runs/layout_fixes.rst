Layout fixes after the first sign-off
=====================================

Three misses of the first routed layout were fixed in the flow: scan outputs unknown after reset, clock
insertion over its target, and thin hold at FF. Each run went from the synthesized netlist to GDS with
``make final`` (about 80 s on eight threads) and was judged by sign-off
(``--only slack,electrical,clocks,routing,placement``) and by the project's own checks on ``final.v`` and
``final.def``.

Scan chain ends
---------------

The four-state reset check saw ``scan_out`` unknown in functional mode after both resets, because the
stitcher ended chains on data flops that no reset sets (for example ``u_coef.mem_rdata[48]``). The
stitcher now holds the last stage of each reset synchronizer at its asserted value, lets the timer
propagate the constants, and takes as chain ends only flops whose D input is then constant. The last
flop of each chain is swapped with the nearest such core_clk flop before it, so chain lengths and the
lockup rules are unchanged. 1,077 of the 3,628 scan flops qualify, and every chain found one within its
own segment::

  scan stitch: 1077 flops known after reset, chains end on u_regs.pll_kp\[2\]$_SDFFE_PP0P_, u_regs.k_nom\[7\]$_SDFFE_PP0P_, ...
  reset-x: PASS (rtl PASS, 0 of 3675 samples with an unknown control output, 60 transfers; netlist PASS, ...)
  scan-balance: PASS, 8 chains of 453 to 454 flops (0.2% apart), 4 left out as reset synchronizer flops, 4 synchronizer first stages

Clock insertion
---------------

On the first layout the trunk alone took 132 ps at SS, from the port through four BUFx12 to the tap in the
corridor. Each buffer drove 2 to 11 fF and cost 28 to 39 ps of its own delay, while the wire between two of
them added only a few ps on the double-width trunk. The tree below the tap has five levels and took
about 200 ps, since the free trees are balanced to the latency behind the clock gates.

We dropped the two buffers in the capture channels, so the trunk is one BUFx12 beside the port and one at
the tap. The first now drives the 117 um trunk (19 fF) in 31 ps, and the second arrives 55 ps later,
about 25 ps of which is wire. The trunk takes 89 ps, and the mean insertion at the port registers fell
from 310 to 273 ps.

Hold margin
-----------

We raised the flow's hold margin from 10 to 20 ps. Functional hold at FF then came to +13 ps, but shift
hold at FF stayed at +3.8 ps, on paths from ``u_apb.hs_wdata`` (apb_clk) to ``u_regs.stage`` (core_clk).
These cross between the two trees, whose placement estimates differ most from extraction. A 30 ps
margin on every shift path took 1,580 buffers in the shift stage, against 124, so we rejected it. The
shift stage now adds 10 ps of hold uncertainty between the two clocks in its own session, which took
148 buffers. The tree builder's skew bound was also tightened from 30 to 20 ps, since extraction read up
to 29.6 ps on a tree built to 30.

Results
-------

Timing is sign-off's, extracted, in ps. Run 2 (30 ps shift margin) was not taken to sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - first layout
     - run 1: chain ends, two trunk buffers, margin 20
     - run 3: crossing uncertainty, skew bound 20 (kept)
   * - core_clk mean insertion at the port registers, SS
     - 310
     - 274
     - 273
   * - clock skew (target 30)
     - 25.4
     - 29.6
     - 28.0
   * - port register skew
     - 8.6
     - 13.9
     - 10.8
   * - setup WNS, func SS
     - +36.7
     - +33.2
     - +34.9
   * - hold WNS, func FF
     - +7.9
     - +13.2
     - +14.3
   * - hold WNS, shift FF
     - +2.3
     - +3.8
     - +13.7
   * - hold buffers, clock buffers
     - 1,257, 287
     - 1,775, 297
     - 1,818, 290
   * - standard-cell area (um2), utilization
     - 4,259, 54.8%
     - 4,301, 55.0%
     - 4,309, 55.0%
   * - reset-x on final.v
     - fail
     - pass
     - pass

Sign-off passed placement, electrical, slack, clocks and routing on runs 1 and 3, with no router
violation. The global route of run 3 ends with 25 gcell edges one track over the derated capacity, all
with free tracks.

What went unchecked
-------------------

- The whole sign-off was not run on these layouts, so DRC, LVS, equivalence and crossings are from the
  first layout only.
- The own port-clock check reads 299.0 ps of insertion at the latest port register with sign-off's SS
  parasitics, 1 ps under its 300 ps limit. On placement estimates, as ``own-checks`` runs by default, it
  reads 362 ps and fails.
- The clock skew figure is set by the apb_clk tree (``scan_lockup_1`` against ``u_apb.hs_wdata[0]``), which
  these changes did not touch. It is 2.6 ps above the first layout and within its target.
- ir-peak still fails on the final layout, as recorded in "IR drop on the final layout".
