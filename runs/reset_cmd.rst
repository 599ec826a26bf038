Core reset against the command register
=======================================

Release 1.12 adds a test of the core reset against the command register, ``make reset-cmd``, with its bad input, ``make reset-cmd-case``; CI runs both.
It changes no RTL, constraint, flow or layout, so every level and figure of release 1.11 stands.
Runs C-1, C-2 and C-5 were made in the working tree while the test was written, C-3 and C-4 on commit facd68c; the simulator ran at one thread a run, four runs side by side.
CI (``.ci/run`` with an empty ``HOME``) of a fresh clone of facd68c passed 50 of 50 steps, ``reset-cmd`` in 13 s and ``reset-cmd-case`` in 12 s.

The fault
---------

The command register (``ale_apb_regs``) turns each ``CMD`` write into one-cycle pulses, ``cap_arm`` among them, and the core reset clears them.
With the line that clears ``cap_arm`` removed, a core reset that falls while the pulse is high holds it high through the reset, and the capture, out of reset at the same edge as the register file, takes it at the first edge after the reset ends: the capture is armed although no command is pending, ``STATUS.CAP_ARMED`` reads 1 and the next ``smp_trig`` starts a capture.
A part that powers up with the flop at 1 and both stages of the core reset synchronizer at 0 does the same after its first reset, since the register is then never out of reset before the reset is released.

The other checks do not reach it:

* the bench's ``core_reset`` run writes ``CMD.CAP_ARM`` and resets the core only once the capture reads armed, so the reset never meets the pulse; its sweeps over the phases of a transfer write ``CTRL``, read the capture buffer and time a swap, and none writes ``CAP_ARM`` in the swept transfer;
* the bench runs the RTL from a start of zeros; sign-off's random and all-ones starts run only on the netlists, which are made from the RTL of the tree;
* the own check reset-x simulates from unknown values in four states, where the capture's ``if`` on an unknown arm takes the false branch, so no output turns unknown.

The test
--------

``tests/reset_cmd_tb.sv`` drives ``ale_top`` and reads it at its ports alone.
Each of its steps ends in the same check: ``STATUS`` reads 0x800 (``ACTIVE_CURRENT`` alone), ``IRQ_STATUS``, ``CAP_COUNT``, ``CTRL`` and the four valid-flag registers read 0, and after 24 cycles of ``smp_trig`` and 40 more ``STATUS`` and ``CAP_COUNT`` still read 0x800 and 0.

* Start: ``rst_n`` and ``presetn`` held for 45 ns, their minimum length, from the start state.
* Commands without a reset: ``CAP_ARM``, ``SWAP``, ``LOAD`` and ``CAP_ARM`` with ``CAP_TRIG`` are written once each and seen to arm, refuse a swap, set ``BIN_EMPTY`` and count words, so that the check tells each command's effect from the reset values.
* Sweep (``+sweep=1``): a core reset of 45 ns falling 0.4 of a core period into core cycle n of a ``CMD`` write, n = 1 to 24, counted as in the note "Interface" from the pclk edge that ends the setup phase, for each of the five command bits alone and for all five. Each cycle runs twice, with that pclk edge in the first half of a core period (0.05 to 0.45 of it after a rising ``clk`` edge) and in the second (0.55 to 0.95); the phase is measured on the simulated edges, and a pair outside its halves fails the run. The run also fails unless some writes complete and some are refused.

``make reset-cmd`` runs it 35 times: in four states with the sweep on ``rtl/`` (850 MHz) and on the products' 1.10 copy at 850 and at 950 MHz (``+period_ns=1.05263``), and without the sweep from the random start states of seeds 1 to 16 on each copy, every instance of ``ale_top`` in two states.
``tests/reset_cmd.sh`` runs the jobs, fails a run without a result line or with any failure line, and prints each run's first failure.
It runs on RTL only; no netlist was simulated with it.

Run C-1: the first sweep
------------------------

The first form ran each reset cycle once. With ``cap_arm``'s reset removed it failed at the default pclk start phase on the write of all five bits alone, in one cycle.
The second ran each cycle twice, choosing the half of a core period in which the pclk edge falls from the nominal 1.17647 ns period.
The simulated clock's half period is rounded to the 1 ps precision, so that choice drifted by about a third of a period between two resets, and the cycle in which the command acted moved from run to run: the sweep failed at each pclk start phase tried (0.3, 0.7, 1.0, 1.6, 1.9, 2.2, 3.1, 4.4, 6.1 and 8.2 ns), but at 4.4 ns only on the write of all five bits, not on ``CAP_ARM`` alone.
The test now measures the phase on the simulated edges, runs each cycle at both halves, and waits eight idle pclk periods before each write, so that the last handshake has settled.

Run C-2: the sweep at both phases
---------------------------------

With the removed reset, the four-state sweep on ``rtl/`` at pclk start phases 0.3, 1.3, 2.2, 4.4 and 8.2 ns failed at each phase in the same two places, on ``CAP_ARM`` alone and on all five bits: the reset falling in cycle 9 with the edge in the first half, and in cycle 10 with it in the second.
The unchanged RTL passed at all five.
The make targets use the default start phase, 1.3 ns.

Run C-3: make reset-cmd
-----------------------

35 of 35 runs passed in 11 s on the unchanged RTL::

  reset-cmd: rtl_sweep sweep of 288 resets, 144 cycles at both phases, 108 CMD writes completed, 180 refused
  reset-cmd: product_sweep sweep of 288 resets, 144 cycles at both phases, 108 CMD writes completed, 180 refused
  reset-cmd: product_950_sweep sweep of 288 resets, 144 cycles at both phases, 84 CMD writes completed, 204 refused
  reset-cmd: PASS, 35 of 35 runs

No random start of seeds 1 to 24 failed on ``rtl/``.

Run C-4: make reset-cmd-case
----------------------------

``tests/cases/cap_arm_without_reset.patch`` removes the reset of ``cap_arm`` from a copy of ``rtl/`` and of the 1.10 copy. 28 of 35 runs passed, and the case passed::

  reset-cmd: rtl_sweep FAIL (exit 0), CMD 00000004, reset falling in core cycle 9 at phase 0: STATUS after the reset reads 00000840, not 00000800
  reset-cmd: product_sweep FAIL (exit 0), CMD 00000004, reset falling in core cycle 9 at phase 0: STATUS after the reset reads 00000840, not 00000800
  reset-cmd: product_950_sweep FAIL (exit 0), CMD 00000004, reset falling in core cycle 10 at phase 0: STATUS after the reset reads 00000840, not 00000800
  reset-cmd: rtl_start6 FAIL (exit 0), start: STATUS after the reset reads 00000840, not 00000800
  reset-cmd-case: cap_arm without its reset failed all 3 sweeps on CMD.CAP_ARM and 4 random starts, as it must

Each sweep failed in four runs (``CAP_ARM`` and all five bits, at the two places), three checks each; the 950 MHz sweep one cycle later (cycles 10 and 11), as the command acts one cycle later there.
Random starts 6 and 14 failed on both copies, 2 of 16, about the one start in eight that sets the flop and clears both synchronizer stages; on ``rtl/`` starts 1 to 24 gave 6 and 14 alone.

Run C-5: the other command pulses
---------------------------------

The same sweep on copies of ``rtl/`` with the reset of one other pulse removed (made by hand, not kept as make targets):

* ``load_req``: failed, the stale load of bin 0 leaving ``STATUS`` at 0x208 (``BIN_EMPTY``, ``SHADOW_COMPLETE``);
* ``swap_cmd``: failed, the stale swap refused and ``IRQ_STATUS.SWAP_REFUSED`` set;
* ``cap_trig`` and ``cap_abort``: passed. No output can show these two. After a core reset the capture is idle and not armed, a ``CMD.CAP_TRIG`` is ignored unless a capture is armed or is armed by the same write, and an abort leaves an idle capture as it is; the stale pulse lasts only the first cycle after the reset, and the core accepts no request that was pending across its reset, so no arm reaches the capture in that cycle.

What this does not cover
------------------------

* The test runs on RTL only, not on a synthesized or routed netlist.
* The random starts are 16 seeds a copy; the fault needs a start of about one in eight, and the sweep, not the starts, is what catches it every time.
* The bench's own resets stay as they are, since the bench is locked; the new test stands beside it.
