LMS fundamental canceller and the release 1.10 layouts
======================================================

Cause
-----

The LMS summed the whole corrected sample against its square-wave replicas.
At A = 1800 the sample carries 28,800 codes of fundamental against a harmonic of 320, and the fundamental cancels in a replica's sum only over whole tone periods (1536 PLL steps on an allowed bin), which no window is.
The PLL's replicas also place their edges on the sample grid, so even a window of whole periods kept a fundamental term of 1e-3 to 1.6e-2 of the replica's own term (model, all allowed bins, four periods after lock).
The updates therefore settled where that leak balanced the harmonic: on the 1.8 RTL the programming example gave ``ORTH3`` at +1,650 to +2,000 on bin 307, -4,660 to -5,960 on 383 and -2,400 to -2,630 on 389, against -3,770.

Two changes were weighed in the model before the RTL.
Windows of a whole number of periods (``3 * 2^(WIN+3)`` strobes) left the replica-edge leak and moved nothing on bins 383 and 389.
A canceller that takes ``alpha * u`` out of each sample before the mixers, ``alpha`` adapted from its own window sum against the sign of ``u``, took the harmonic to a few codes on every bin but those near 384: there the 3rd harmonic folds 4 bins from the tone's image, inside the loop's tracking range of about 3 bins, the oscillator follows it, and ``a3`` settled 17% short.
With 2nd and 4th harmonics the same held near 307 (4th harmonic 1 bin from the image) and near 512 (the 2nd onto the image, the 4th onto the tone).
The mend is the canceller with a fold guard on the tone rule, which refuses the bins where a fold lies within 16 bins (40 for k = 3).

An independent reading of the change then found that a run of adaptation that starts from an adapted set begins with ``alpha`` at 0 and moves the set with the first windows (bin 461: ``a3`` from -3,541 to +1,619, the 3rd harmonic to 390 codes), and that the guard of 16 bins left up to 20 codes of 2nd and 4th harmonic near bin 512 (design review, findings 62 and 63).
Each run now opens with eight windows that step ``alpha`` alone, and the k = 3 guard is 40 bins. Both came before the layouts T-15 and T-16.

Function checks
---------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make lms-tone``, bins 149, 307, 383, 389 at phases 0.3, 1.9, 3.5, 5.1
     - 16 of 16; on 149 ``ORTH3`` -3,730 to -3,739 (first-order -3,771), on 389 -3,895 to -3,901, 3rd harmonic 320 to 3 to 6 codes (149) and 18 to 21 (389); after the restart the first update 18,631 cycles later and ``ORTH3`` within 10 codes
   * - window arithmetic beside the loop
     - every update and every step of ``alpha`` bit for bit (110 updates and 126 steps a case)
   * - ``make lms-tone-case`` (1.8 RTL)
     - fails: ``ORTH2`` and ``ORTH4`` swing by hundreds on 149 and 389, 307 and 383 adapt and add harmonics
   * - ``make lms-tone-window-case`` (canceller one bit short)
     - fails on update 2
   * - ``make lms-tone-mutant-case`` (sign-off's mutant 30 of the 1.10 copy: bit 10 of ``alpha`` held at 1 in the step's adder, which the locked bench lets survive at both release 1.10 levels)
     - fails on window 1: ``alpha`` reads 19,262, the arithmetic gives 18,238
   * - model tests
     - 37 passed
   * - locked bench with ``eco/tb_1_10.patch``
     - 16 of 16 runs; the peak window moves from 6,183 to 11,165 ns, since the first update waits for the eight windows

The accuracy table of the note "Numerical PLL and LMS adaptation" came in release 1.10 from a model sweep that is not kept in the repository; from release 1.11 it comes from ``model/lms_sweep.py`` and its output ``runs/lms_accuracy.csv`` (run record "Release 1.11").

Layout runs
-----------

Every run takes the revisions' flow (``flow/config_lp10.mk``, ``flow/config_lp10_950.mk``) from synthesis of the 1.10 copy at that point. Port registers are on the flow's extraction at SS, power the route estimate of logic on the workload window at TT.

.. list-table::
   :header-rows: 1

   * - run
     - netlist and settings
     - 850 MHz
     - 950 MHz
   * - T-1
     - first canceller, the revisions' settings
     - trunk 182.4 um round the capture bank, stopped
     - trunk 151.8 um with the pin guides of the detour kept, stopped
   * - T-2, T-3
     - trunk guide at 850 MHz; pin guides kept only within two gcell rows of the pin
     - trunk 116.4 um; setup +22.1, port registers 305.7 to 320.1 ps
     - trunk 118.1 um; the recovery lost 143 held cells and stopped on them; then port registers 290.8 to 309.3 ps
   * - T-4
     - 850 MHz clusters of 30
     - port registers 284.8 to 294.2 ps, 11.871 mW against 11.80
     - setup +11.8, port registers 299.2 to 311.5 ps
   * - T-5
     - fewer registers in the canceller
     - port registers 293.1 to 302.7 ps
     - port registers 306.9 to 320.4 ps
   * - T-6 to T-8
     - a leaf on the latest port register's path, then the late leaves together, hung one level up
     - not kept (skew)
     - one level kept, setup +17.8, port registers 298.8 to 319.7 ps
   * - T-9
     - clusters of 40
     - setup +22.7, port registers 278.6 to 294.2 ps, 11.817 mW
     - setup +9.3, port registers 289.9 to 310.8 ps
   * - T-10
     - ``alpha >>> 4`` in the product, ``u`` from its magnitude, canceller registers gated
     - port registers 300.1 to 314.6 ps
     - port registers 291.2 to 305.6 ps
   * - T-11
     - port registers 25 ps ahead of the tree
     - port registers 276.2 to 296.8 ps; the recovery taken back whole (-3.8 ps), 12.639 mW
     - setup +10.4, port registers 283.3 to 298.4 ps
   * - V-1 to V-4
     - 15 ps ahead (V-1); 25 ps ahead and a recovery margin of 5 ps (V-2), 10 ps (V-3) and 20 ps (V-4)
     - V-1 313.2 ps; V-2 277.1 to 299.7 ps, setup +22.3, 12.156 mW
     - V-3 setup +18.7; V-4 setup +26.1, port registers 283.1 to 297.0 ps, 13.732 mW against 13.78
   * - T-12, T-13, M-15, M-25
     - 850 MHz without the lead, recovery margin 0, 5, 15 and 25 ps
     - recovery taken back at 0, 5 and 25 ps (12.49 mW); at 15 ps 12.129 mW; port registers 300.1 to 315.1 ps in all
     -
   * - T-15
     - eight windows that step ``alpha`` alone, guard of 40 bins for k = 3, with the 1.4 bench's window
     - port registers 268.6 to 285.4 ps, 9.720 mW (the window held no update)
     - port registers 282.8 to 307.3 ps
   * - T-16
     - T-15 with the 1.10 bench for the window, the port dump and the estimates
     - setup +33.2, hold +13.4 at FF, port registers 272.0 to 283.0 ps, 12.395 mW, reported
     - setup +22.8, hold +12.1 at FF, port registers 271.6 to 281.5 ps, 13.771 mW against 13.78; sign-off's spare check read one open cell 20.12 um from a full cluster, over its 20 um
   * - T-17
     - T-16 at 950 MHz with the spare clusters aimed at 16 um
     -
     - setup +36.4, hold +12.6 at FF, port registers 290.4 to 299.1 ps, 13.690 mW against 13.78

The tree's sink count set the depth: the tap reached 3,711 sinks against 3,582 in the revisions, and the tree builder gave the free tree seven levels in place of six at every cluster size tried at the tree stage (20, 30, 40; 50 gave eight and 60 six at 950 MHz), 15 to 20 ps more at the gates' clock pins.
Runs that differed only in the netlist then put the port registers anywhere from 276 to 309 ps on the placement estimate, so no setting of the trees alone held them; building them 25 ps ahead of the tree as skew held them in every run from T-11 on (the tree builder's option for it is named in tools/tools.mk).
At 850 MHz that lead costs the clock network about 0.2 mW (1.955 against 2.126 to 2.137 mW), and the recovery, which the router takes back whole where it ends under zero slack, needs a margin of its own.
At 950 MHz the recovery spent the corrector's products under the +20 ps floor in four runs out of six until it kept 20 ps.

The held cells that the 950 MHz recovery takes out (95 to 143 buffers named ``rebuffer*`` on the handshake paths) were reported from T-3 on in place of stopping the session; the timing gate and sign-off still time every crossing.

Release layouts
---------------

Both levels were signed off with --record on the routed layouts of T-16 (850 MHz) and T-17 (950 MHz), and their rows are in runs/signoff.csv. Figures at SS on sign-off's extraction unless named:

.. list-table::
   :header-rows: 1

   * - figure
     - ``ale_top_lp10`` (T-16, DEF c4f3a078)
     - ``ale_top_950_lp10`` (T-17, DEF 258e3bcc)
   * - verdict
     - SIGNOFF FAIL on the power goal alone
     - SIGNOFF PASS
   * - power on the workload window at TT
     - 27.778 mW against 27.2 mW
     - 30.877 mW against 31.0 mW
   * - setup; hold at FF in func and shift; hold at SS
     - +43.3 ps; +12.4 and +8.0 ps
     - +46.9 ps; +10.2 and +10.2 ps; +33.9 ps
   * - own checks
     - 8 of 8 passed; port registers 281.9 ps, skew 12.0 ps
     - 8 of 8 passed; port registers 297.5 ps, skew 7.2 ps; farthest open cell 18.12 um from a full spare cluster
   * - mean arrival at the ports, skew
     - 280.0 ps, 27.8 ps
     - 297.6 ps, 26.5 ps
   * - west and east port slack
     - +344.5 and +213.6 ps
     - +189.8 and +156.2 ps
   * - APB request into the core's synchronizer, slack on its half-period bound
     - +126.8 ps
     - +155.7 ps
   * - SLVT share; static drop on VDD and VSS at 1.25 times (own check)
     - 4.2%; 0.46% and 0.44%
     - 12.3%; 0.47% and 0.59%
   * - cells synthesized and placed; hold buffers; spares
     - 30,345 and 33,866; 308; 644
     - 30,951 and 34,939; 442; 704 (52 full and 10 channel clusters)
   * - utilization
     - 57.27%
     - 57.14%

The 950 MHz level is the 950 MHz product from release 1.10 and its views are written by the hand-off gate. The 850 MHz level stands with its power miss in signoff/pending and the 850 MHz product stays ``ale_top_lp_metal``.
Before its views were written, the 950 MHz level's sign-off was repeated with --release on the same layout: SIGNOFF PASS, 30 checks passed, own checks 8 of 8, with the figures above. Its views then passed their checks (``make views-950``): the model check at SS within 0.10 ps of setup and 0.70 ps of clock-to-output, the IR report 0.59% at 1.25 times. The final netlists of both levels were proved equal to their syntheses (``make lp10-equivalence lp10_950-equivalence``).

What failed or was not checked
------------------------------

* 850 MHz: no layout of the 1.10 netlist met the power goal. The route estimate of T-16 is 12.395 mW of logic against the gate's 11.80 mW, and the gate reports it for this level (``ROUTE_POWER_REPORT``) so that the layout is finished and signed off; the row stands in signoff/pending.
* The estimates of T-1 to T-15 simulated the 1.4 bench on the 1.10 netlists; from T-15 on, with the eight windows, its peak window held no update, and T-15's 9.720 mW is not comparable. T-16 uses the 1.10 bench, whose peak window starts at 11,165 ns.
* The release 1.10 model sweep behind the accuracy table, the throwaway tree-stage experiments (cluster sizes, leads of 0, 20 and 30 ps) and the delay simulation of the APB crossing are not kept in the repository.
