Hold repair by class
====================

The routed layout of "Whole sign-off from a clean checkout" held 1,818 hold buffers, about 6% of its cells.
We classed every hold buffer by the worst hold path through it, read on the routed database with its extracted parasitics at SS and FF (``flow/hold_classes.tcl`` for each mode, ``flow/hold_summary.py`` for the tables).
A buffer on a functional path is classed by that path, one that only shift mode times by its shift path, and any path that ends on a scan flop's SI pin counts as a scan input.

Before
------

.. list-table:: Hold buffers of the clean-checkout layout
   :header-rows: 1

   * - class
     - buffers
     - area (um2)
     - tightest at SS / FF
     - median slack at FF (ps)
     - endpoints
   * - scan input from the previous flop
     - 662
     - 51.6
     - 0 / 662
     - 30.0
     - SI pins
   * - functional, ``core_clk``
     - 1,006
     - 86.0
     - 0 / 1,006
     - 40.5
     - 844 on SRAM inputs, 162 on register pins
   * - functional, ``apb_clk``
     - 84
     - 7.2
     - 0 / 84
     - 23.1
     - register pins
   * - crossings in shift
     - 65
     - 5.7
     - 0 / 65
     - 32.4
     - register pins
   * - others
     - 1
     - 0.1
     - untimed
     -
     -
   * - total
     - 1,818
     - 150.6
     -
     -
     -

Every buffered path is tightest at FF, and none needed a buffer for SS.
Two classes dominate, and the median slack of 30 to 40 ps against a repair margin of 20 ps shows that most buffers overshoot.

* SRAM inputs. The SRAM views ask for 50 ps of hold, and the registers that write them give 35 to 54 ps of clock to QN at FF.
  The tree also clocked each SRAM on a leaf of its own, 12 to 30 ps after its registers, for example ``u_capture.mem_codes[37]`` at 167 ps and ``u_capture.g_sram[3]`` at 198 ps.
* Scan inputs. The chains were stitched by location before the tree, so neighbours in a chain hung on different leaves, often under different clock gates.
  ``u_conv.shadow_set[40]`` (clocked at 146 ps, behind the converter's gate) fed ``u_corrector.coef2[14]`` (179 ps, on the free tree), a skew of 33 ps against 35 ps of clock to QN.
* Overshoot. The router's hold repair pads endpoints that already meet the margin unless told not to.
  In a post-route trial it took 98 buffers for 7 failing endpoints, and 3 once told to repair only misses.

Changes
-------

* Each SRAM clock pin is driven by a buffer of its own beside the pin, fed from higher up its tree, so that the SRAM is clocked earlier than its leaf (``flow/sram_clock.tcl``).
  The climb stops below the root buffer of each tree, because a branch from the root net to the SRAMs slowed every register under it.
  Setup into the SRAMs keeps over half a period, and the read data leaves 218 ps after the clock, so the earlier edge costs neither.
* After the tree, the flops of each chain between its fixed points (the ends, and the flops on either side of a lockup) are grouped by leaf and walked from the nearest group whose clock arrives no later than the current one (``flow/scan_reorder.tcl``).
  Chain membership, lengths, ends and lockups stay as stitched, and ``scan_chains.txt`` gives the final order.
* Hold repair before routing aims at 10 ps instead of 20 ps, the shift stage drops its extra 10 ps between the clocks, and every hold repair fixes only the endpoints that miss.
  The ECO stage after routing repairs what extraction still shows, to 3 ps past the SDC's uncertainty.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - hold buffers
     - result
   * - SRAM clock pins moved straight onto a net three levels up
     - 2,917
     - rejected: eight capture SRAMs put 240 fF on one net, their clock came 150 ps late after routing, and the capture tree slowed
   * - scan order by leaf, SRAMs left on their leaves
     - 1,649
     - rejected: 979 buffers stayed on SRAM inputs (its scan figures rest on a stale chain order and are not used)
   * - own SRAM buffers fed from just below the clock gate or tap
     - 615
     - rejected: the branch from the free tree's root slowed the port registers' clock to 310 ps at SS, over the 300 ps target
   * - own SRAM buffers fed from below the root buffer, stronger trunk driver and tree buffers
     - 343
     - kept, then the M8 straps and the trunk's width changed (outline_closure.rst)
   * - the final layout
     - 290
     - "Closure on the frozen outline", below

After
-----

.. list-table:: Hold buffers of the final layout
   :header-rows: 1

   * - class
     - buffers
     - area (um2)
     - tightest at SS / FF
     - median slack at FF (ps)
     - endpoints
   * - scan input from the previous flop
     - 51
     - 4.0
     - 0 / 51
     - 28.4
     - SI pins
   * - functional, ``core_clk``
     - 114
     - 8.9
     - 0 / 114
     - 31.1
     - 62 on SRAM inputs, 52 on register pins
   * - functional, ``apb_clk``
     - 56
     - 4.4
     - 0 / 56
     - 15.7
     - register pins
   * - crossings in shift
     - 69
     - 5.8
     - 0 / 69
     - 37.9
     - register pins
   * - total
     - 290
     - 23.2
     -
     -
     -

.. list-table:: Before and after
   :header-rows: 1

   * - layout
     - hold buffers
     - area (um2)
     - power on the workload window
     - hold slack, SS / FF (sign-off)
   * - clean checkout (run "Whole sign-off from a clean checkout")
     - 1,818
     - 150.6
     - 0.146 mW
     - +13.7 ps at FF (shift)
   * - final (run "Closure on the frozen outline")
     - 290
     - 23.2
     - 0.039 mW
     - +16.2 ps, +3.5 ps (shift, FF)

The power is each layout's sign-off power on the workload window, summed over its hold buffers (``hold_summary.py --power``); the earlier layout's comes from a sign-off run with ``--only power`` on its saved copy.
The buffers that remain still show 15 to 34 ps of median slack at FF.
They come from the repair after the tree, where the placement estimate sees less delay than extraction, and from the flow's repair after global routing, which pads passing endpoints since it takes no options from the flow.
