Trial synthesis and the choice of COEF_W
=========================================

The whole top was synthesized at the slow corner (SS, 0.63 V, 100 C) with LVT and RVT cells at the 1176.47 ps period, with registers kept and the SRAMs as black boxes.
The counting run keeps the hierarchy, so that each unit's cells can be compared with the plan's estimates.
The flat netlist of the first run (COEF_W = 18) held 25,545 cells, 3,520 of them registers.

.. list-table::
   :header-rows: 1

   * - unit
     - planned
     - COEF_W = 18
     - COEF_W = 20
   * - ``ale_corrector``
     - 28,000
     - 10,698
     - 11,691
   * - ``ale_npll``
     - 9,000
     - 7,487
     - 7,403
   * - ``ale_lms``, ``ale_lms_conv``
     - 4,000
     - 4,007
     - 4,173
   * - ``ale_coef``, ``ale_apb``, ``ale_apb_regs``
     - 3,000
     - 3,008
     - 3,025
   * - ``ale_ingest``, ``ale_capture``
     - 2,500
     - 1,149
     - 1,149
   * - top, wrappers, synchronizers
     - 1,500
     - 23
     - 25
   * - total
     - 48,000
     - 26,372
     - 27,466

The corrector is the main difference. Each Horner step of a lane is one multiplier of 21 to 23 by 12 bits, and synthesis builds it in about 600 cells, so the 16 multipliers and their registers come to about 11,700 cells against the estimate of 28,000.
The test and infrastructure line is small because scan flops and lockup latches are inserted later, in the layout flow.

``COEF_W`` was set to 20, the widest value that the specification accepts, because it comes nearest the estimate of 48,000 cells.
The design was neither padded nor cut to close the rest of the gap, so the block is about 57% of the estimated size, and the outline shrinks with it.

Both runs met the period by the synthesis estimate of the layout (8 ps and 9 ps to spare; the tool trades spare time for area).
The latest paths were the oscillator loop at COEF_W = 18 and the first Horner product of a lane at COEF_W = 20.
