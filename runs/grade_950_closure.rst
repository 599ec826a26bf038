950 MHz grade closure
=====================

The grade is the release 1.1 RTL (the 1.0 RTL with the 1.1 patch), synthesized and laid out again with
``core_clk`` at 1052.63 ps in the outline, pins, bumps and grid of release 1.0. These are the runs that
decided its flow settings (``flow/config_950.mk``). Each went from the synthesized netlist to GDS, and its
timing is sign-off's, or the own port-clock check on sign-off's SS extraction, unless it says otherwise.

Sizing the work
---------------

Before the first run every endpoint of the 1.1 layout with less than 124 ps of setup slack at 850 MHz,
the difference between the two periods, was listed from sign-off's SS timing of that layout (``make
path-classes`` counts them again from the run's slack table, excerpt in "Release 1.2"). There were
294: 189 in the corrector lanes (Horner products), 80 in the PLL, 18 in the capture write path, 5 in the
register file's read data (``hs_rdata``, the crossing bound) and 2 in the LMS. On the 1.1 layout the
worst were the crossing into ``hs_rdata[4]`` at +23.5 ps and the corrector at +46.7 ps. Shortened by a
period, they would read about -100 ps and -77 ps.

The crossing path of 1.1 carried four hold buffers (333 ps in all) from the shift-mode hold repair, which
times the crossing at 100 MHz with both clocks from one source and never sees the one-period bound of
functional mode. Its logic alone took about 790 ps.

Run 950-1: the released flow on the grade
-----------------------------------------

Synthesis at 1052.63 ps gave 27,351 cells (26,681 at 1.1), met by its estimate with 13 ps to spare. The
placed design took 55.30% of the frozen core, below the 58% that the plan expected, and met setup with
ideal clocks (+6.4 ps on the flow's estimate, +121.8 ps on the crossing).

Sign-off passed setup and hold at every corner in both modes::

  func SS setup +92.9 ps  u_corrector.g_lane[0].u_lane.x_stage[8][1] -> product4[19]
  crossing       +153.1 ps u_apb.hs_addr[5] -> u_regs.hs_rdata[18], one HB4 hold buffer on it
  hold           +29.9 ps SS, +10.8 ps FF (func), +6.1 ps FF (shift)

The timing budget items of the plan thus closed in the first run, on a fresh placement and a synthesis
aimed at the grade's period. The crossing path kept a single hold buffer of 144 ps.

Two items failed. The power and IR checks could not find the workload run, since the grade's runs carry
the period argument; the configuration now names it with that argument. The own port-clock check read::

  port-clock slow: 115 port registers, insertion 277.3 to 307.5 ps, skew 30.2 ps (parasitics extracted)

Eight sample port registers, placed above the capture bank next to the PLL that reads lane 0, hung on a
branch through a BUFx6f level-2 buffer that took 50 ps from the slow edge of its parent's 50 fF net. The
east port registers of lanes 0 and 1 hung on the fastest branch.

Runs 950-2 to 950-6: the port registers' clock
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - port registers at SS (extracted)
     - kept
   * - 950-2
     - after the tree, size the clock buffers on the latest port register's path up, or on the earliest one's path down, a step at a time (``flow/port_clock.tcl``); four steps, among them the tap's root buffer to BUFx16f and two leaves to BUFx12
     - 282.0 to 300.3 ps, skew 18.3 ps
     - yes
   * - 950-3
     - trunk rule at the next widths of the width tables
     - 275.9 to 300.7 ps, skew 24.8 ps; the trunk still took 89.7 ps
     - no
   * - 950-4
     - leaf clusters of up to 40 sinks
     - 284.4 to 295.0 ps on the estimate before sizing, against 265.7 to 290.8; not extracted
     - no
   * - 950-5
     - trunk and tree of SLVT buffers
     - 292.7 to 304.6 ps, skew 11.9 ps
     - no
   * - 950-6
     - as 950-2, with 12 ps of hold margin after routing (below)
     - 298.8 to 318.3 ps, skew 19.5 ps
     - margin kept

After 950-2 every port register stood within 15 ps of the others on the estimate, and no further step
helped: the latest was then set by the tree's depth, not by a branch. The tree has five levels of about
40 ps below the tap, because the free trees are balanced to the latency behind the clock gates (the PLL's
gate reaches its 677 flops about 160 ps after its own clock pin, the capture gate its 89 sinks about
167 ps after). Faster buffers did not shorten it: with SLVT buffers the tree builder added a sixth level to
meet the same latency (950-5). Larger clusters made the leaves slower (950-4).

The spread between 950-2 and 950-6, 18 ps on the same estimate, was the trunk. In 950-5 and 950-6 the
global router took the trunk round the capture bank's north edge on M4 and M6, about 185 um instead of
117 um, and the trunk's second buffer took 74 ps instead of 53. The trunk crosses the bank on M6, the
fullest layer above the bank (35.6% used, the only layer with overflow after global routing), and at twice
the minimum spacing the trunk needs three free tracks in a row there.

Run 950-7: the trunk at the minimum spacing
-------------------------------------------

With the trunk at its wider widths but the minimum spacing, its guide crossed the bank on M6 with an 8 um
jog and the trunk took 89.3 ps again. The port registers read 276.1 to 297.7 ps on a first layout. The
port-clock step also had a trial that moved the latest register onto a nearby leaf, which no step ever
took, and it was taken out. The layout after that change, recorded in runs/signoff.csv, ended in SIGNOFF
PASS with every own script passing::

  SIGNOFF PASS ale_top_950: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  port-clock: PASS, slow skew 18.2 ps, insertion 296.7 ps, parasitics extracted; fast skew 16.0 ps, insertion 189.5 ps
  setup +100.5 ps (func, SS); hold +22.2 ps (SS), +8.0 ps (func, FF), +4.5 ps (shift, FF)

Hold after routing
------------------

In 950-5 sign-off read -5.1 ps of hold at FF in shift mode on 13 endpoints, all crossings from the APB
handshake registers into ``hs_rdata``. In shift both clocks come from the tester, and at FF the core
clock reached ``hs_rdata[4]`` 133 ps after the APB clock reached ``hs_addr[3]``. The post-route repair had
left them at +3.2 ps on the flow's own extraction, its margin being 3 ps. The grade's repair keeps 12 ps
in hand. The crossing paths have over 130 ps of setup slack against the one-period bound, so the buffers
cost nothing there. Every later run passed hold at every corner.

Result
------

The figures of the grade's final layout, beside those of the 850 MHz levels, are in the record of the
release 1.2 run.

What was not checked
--------------------

* The port registers' insertion keeps about 2 ps to the 300 ps target, and it depends on the trunk's
  route across the bank, which the global router chooses. A layout change that crowds M6 over the bank
  can push it over again; the own port-clock check is the guard.
* The plan's skew target of 30 ps is set at the port registers, where the own port-clock check holds it
  (18.2 ps at 950 MHz). The clock skew over all registers (34.3 ps at 950 MHz and 26.6 ps at 850 MHz in
  release 1.2) is reported by sign-off but held to no limit by either sign-off or an own check.
* No run tried clock gates cloned by region, which would shorten the gated trees that set the depth.
