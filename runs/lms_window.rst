LMS window change in metal
==========================

Release 1.8 makes a write of ``LMS_CFG`` discard the LMS window that is settling or being counted, on the routed layouts of both products, with spare gates and signal wiring alone (note "Physical design", section "Release 1.8, the LMS window change in metal").
The runs below took the change from the fault to both changed levels signed off and recorded. The release run repeats them from a fresh clone (run record "Release 1.8").

The fault
---------

The LMS ended a window on ``strobes == last_strobe``, with ``last_strobe`` taken from the live ``WIN``, and shifted the update with the live ``WIN`` and ``MU`` in the ``UPDATE`` cycle.
A shorter ``WIN`` written after the open window had passed the new length met the bound again only after the 20-bit strobe count wrapped, about 2.1 million core cycles later, and that window of about a million strobes was then shifted as a short one.
A write acting between a window's last strobe and its update shifted the counted window with the new values.
Both are in the RTL of every release and so in every level up to ``ale_top_lp`` and ``ale_top_950_lp``.
A compare of ``strobes >= last_strobe`` would end the wait but still end a window past the new length with too many strobes.
No other counter of the design is compared with a bound that software writes: the PLL's lock window and amplitude blocks and the capture length are fixed, and ``PLL_LOCK`` is a threshold on a sum.

On the products' RTL the block-level window test fails in each case as the fault predicts::

  lms-window: FAIL, case 1, WIN 4 to 2 past the new length: no update counted with WIN 2, MU 2 by cycle 11887 after the write in cycle 11685
  lms-window: FAIL, case 2, WIN 9 to 0 at the window end: update in cycle 33509 steps a2..a4 by (524288 -524287 524288), expected (5894 -3001 -1083) for 16 strobes at WIN 0, MU 2
  lms-window: FAIL, 8 failures in 4 of 8 cases

and the bench's ``pll_lms`` run with the new step fails::

  BENCH FAIL pll_lms: LMS_COUNT stays at 17 for 600 cycles after LMS_CFG 0x202 is written in an open window

The mend
--------

``eco/rtl_1_8.patch`` passes the register file's ``LMS_CFG`` write enable to the LMS, and a write in ``IDLE``, ``SETTLE`` or ``ACCUMULATE`` sends the LMS to ``IDLE``.
Keeping the open window's ``WIN`` and ``MU`` in registers would have needed four to eight new flops on the LMS clock, which a metal change can take only from spare flops on the tree; discarding the window needs gates alone.
A window in ``UPDATE`` keeps its values, since ``LMS_CFG`` changes at the end of the write cycle, and in gates the change is an AND on the next state of ``state[0]`` and ``state[1]``.

Run L-1: the plan
-----------------

The search of release 1.4 could not serve: the cones of the state bits have 59 inputs.
``flow/metal_lms.py`` found the write enable over every input combination of the eight ``LMS_CFG`` flops' cones, and checked the rewrite against the 1.8 synthesis of the grade on random patterns::

  metal-lms: LMS_CFG write enable _07113_ (2 nets qualify: _07113_ net3828)
  metal-lms: the rewritten state bits equal the reference on random patterns (4141 with the window discarded)
  metal-lms: LMS_CFG write enable _08140_ (2 nets qualify: _08140_ net11348)
  metal-lms: the rewritten state bits equal the reference on random patterns (4141 with the window discarded)

The first version of the check took the inverse of ``state[2]``'s inverting output and failed on 195 of 65,536 patterns; with the polarity mended it passes, and against the 1.4 synthesis it fails (``make lpm-plan-case``).

Run L-2: the edit and routing
-----------------------------

The first edit stopped on the flow's hold of the spares (``ODB-0370``, a term of a dont-touch instance); the edit now clears that hold on the spares that it uses.
Then, on both grades::

  metal: at the cut pins and through the tapped nets setup 214.8 -> 73.5 ps, hold 24.3 -> 32.8 ps (placement estimate)
  metal: 5 spares used, 6 start nets rerouted, 0 start nets emptied, 5 new nets
  metal: 11 changed nets routed, 0 without wire, 0 routing violations, 0 wiring faults, 0 antenna faults
  metal: at the cut pins and through the tapped nets setup 146.2 -> 52.5 ps, hold 26.1 -> 32.0 ps (placement estimate)
  metal: 5 spares used, 6 start nets rerouted, 0 start nets emptied, 5 new nets
  metal: 11 changed nets routed, 0 without wire, 0 routing violations, 0 wiring faults, 0 antenna faults

The 850 MHz plan draws four cells from ``f26`` and the NAND2 of ``state[1]`` from ``f19``, 22.8 um from its flop, since ``f26`` holds two NAND2 only; at 950 MHz ``f25`` and ``f21`` serve, all within 9.8 um.

Run L-3: proofs and sign-off
----------------------------

Each grade's 1.8 synthesis was proved equal to the 1.8 RTL, and each changed netlist to its grade's synthesis.
The unchanged products against the 1.8 syntheses ended undecided (no relation between the registers found), so the proof was not seen to end in a difference on a bad input; a proof of the 1.8 synthesis against the products' RTL ended undecided too, after 17 minutes.

Both levels were signed off on a scratch build first (the bench without its new step), then on the project's build with ``--record``, which wrote their rows into runs/signoff.csv:

.. list-table::
   :header-rows: 1

   * - figure
     - ``ale_top_lp``
     - ``ale_top_lp_metal``
     - ``ale_top_950_lp``
     - ``ale_top_950_lp_metal``
   * - verdict
     - PASS
     - PASS (29 checks; record had no row before)
     - PASS
     - PASS (29 checks; record had no row before)
   * - power at TT on the workload window
     - 26.93 mW
     - 26.929 mW
     - 30.158 mW
     - 30.158 mW
   * - setup at SS, hold at FF
     - +34.0, +7.6 ps
     - +34.0, +7.6 ps
     - +35.7, +6.7 ps
     - +35.7, +6.7 ps
   * - port registers at SS, insertion and skew (own check)
     - 291.9, 14.2 ps
     - 291.9, 14.2 ps
     - 294.7, 18.2 ps
     - 294.7, 18.2 ps
   * - mutants, control mutants
     - 93.3%, 95%
     - 93.3%, 95%
     - 93.3%, 95%
     - 93.3%, 95%
   * - line and branch coverage
     - 97.9%, 93.5%
     - 97.9%, 93.5%
     - 98.2%, 93.7%
     - 98.2%, 93.75%
   * - own checks
     - 8 of 8
     - 9 of 9 (mask check added)
     - 8 of 8
     - 9 of 9

The mask check found V1, M2, V2, M3, V3, M4, V4 and M5 changed at 850 MHz, and V5 and M6 as well at 950 MHz (the enable and the new term reach M6 there), with the special nets identical in both.
The same three mutants survive as in every earlier level, and both branches of the new discard are covered.

Not checked here
----------------

* The proofs were not seen to fail with a difference on a bad input (above). The plan's check and the window test are.
* The worst paths through the changed nets on sign-off's extraction are read in the release run (``make lpm-paths``), not here.
* ``ID`` is unchanged, so software cannot tell the changed products from the revisions.
