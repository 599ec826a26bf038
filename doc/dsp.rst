Numerical PLL and LMS adaptation
================================

The PLL follows lane 0 of the raw samples at one step every two core cycles, so it sees one sample in eight of the converter's stream (425 MS/s of 3.4 GS/s in the 850 MHz grade, 475 MS/s of 3.8 GS/s in the 950 MHz grade).
A waveguide oscillator is locked to the injected test tone, and three square-wave replicas of its 2nd to 4th harmonics are taken from the oscillator's in-phase and quadrature outputs.
The LMS loop takes the tone's fundamental out of lane 0 of the corrected output, correlates the residual with those replicas and adapts the orthogonal coefficients ``a2``, ``a3`` and ``a4``.
After each update or load one converter fills the shadow set in power-series form, and a swap moves it into the corrector.
Both grades run the same arithmetic cycle for cycle, so every count of steps and cycles below holds for both, and frequencies are given for both.

Every quantity below is a two's complement integer unless it is marked unsigned. ``>>>`` is an arithmetic shift, ``round(v, s)`` is ``(v + 2^(s-1)) >>> s``, and ``satN`` clips to N signed bits.
The bit-exact reference is ``model/npll.py`` (PLL) and ``model/lms.py`` (window arithmetic and update), and ``tests/test_dsp_model.py`` holds the figures quoted here at ``COEF_W = 18``. Those at ``COEF_W = 20`` come from the same functions called with ``coef_w=20``.

Decimation
----------

A phase bit toggles every core cycle from the release of the core reset and is not touched by ``PLL_EN``.
A PLL step starts in each cycle in which that bit is 0, once the PLL runs, and takes the lane-0 sample that sits in stage 2 in that cycle (``pll_x``, with ``pll_x_valid``).
A sample with its valid bit low enters as 0.
Step 0 is the first such cycle after the cycle in which ``PLL_EN`` is first seen high.

With ``PLL_EN`` low the PLL is held in its start state behind a closed clock gate: oscillator at its start value, loop filter and detectors clear, ``PLL_LOCKED`` low and ``PLL_K`` reading 0.
Clearing ``PLL_EN`` and setting it again restarts the PLL from that state.

Waveguide oscillator
--------------------

We use the waveguide oscillator (Smith and Cook, "The second-order digital waveguide oscillator", ICMC 1992).
One step of the loop takes two core cycles, with exactly one multiply in the first and one add in the second:

::

   cycle 1:  s  = x1 + x2
             p  = round(k_osc * s, 13)
             g1 = G(x1),  g2 = G(x2)
   cycle 2:  x1 <= sat17(p - g2)
             x2 <= sat17(p + g1)

For a constant coefficient ``k = cos(omega) * 2^13`` the states are ``x1 = A cos(theta)`` and ``x2 = A cot(omega/2) sin(theta)``, and theta advances by omega a step.
The quadrature output is ``w = sat17(round(x2 * OSC_Q, 12))`` with ``OSC_Q = tan(omega/2) * 2^12``, so that ``u = x1`` and ``w`` are ``A cos(theta)`` and ``A sin(theta)``.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - scale or value
   * - ``x1``, ``x2``, ``w``
     - 17
     - amplitude target 2^13
   * - ``s``
     - 18
     -
   * - ``k``, ``k_osc``
     - 14
     - cos(omega) * 2^13, saturated to +-8191
   * - ``OSC_Q``
     - 14, unsigned
     - tan(omega/2) * 2^12
   * - start state
     -
     - ``x1 = 8192``, ``x2 = 0``

The allowed tones lie from bin 128 to bin 640 (omega from 30 to 150 degrees).
At bin 128, ``cot(omega/2)`` is 3.73 and ``1/sin(omega/2)`` is 3.86, so ``x2`` reaches 30,600 and ``s`` 31,600 at amplitude 2^13, half the 17- and 18-bit ranges.
At bin 640, ``OSC_Q`` is 15,286 and still fits 14 bits.
For ``OSC_K`` and ``OSC_Q`` of a tone outside bins 128 to 640, or of two different tones, the PLL's arithmetic is not specified beyond the format of ``PLL_K``. Clearing and setting ``PLL_EN`` returns it to its start state.

``G`` applies the amplitude control: ``G(v) = v + gain * (v >>> AMP_K)``, with gain -1, 0 or +1.
The gain is set once every block of 16 steps from the block's power, the sum of ``(u*u + w*w) >> 10`` over the block.
Its target is 2^20, the value at amplitude 2^13.
The gain is +1 below 2^20 - 2^14, -1 above 2^20 + 2^14 and 0 in between, so the amplitude is held within 0.8% of the target.
With the reset value ``AMP_K = 12`` a block corrects up to 0.4% of amplitude, which keeps the control from hunting across the dead band.
A block that ends with step m sets the gain of steps m+3 to m+18.

We measure power from both outputs, and not a peak of ``x1``, because near bin 384 a window of 1024 steps visits too few phases for a peak to be exact.

Phase detector and loop filter
------------------------------

The phase detector multiplies the sample by the quadrature output, ``e = x * w`` (29 bits).
At lock ``e`` averages to zero and carries a term at twice the tone.
That term must not reach the coefficient.
A waveguide whose coefficient moves at twice its own frequency is pumped, and in the model a ripple of a few codes of ``k`` drove the amplitude to the rail or to zero within a few thousand steps.
We therefore pass ``e`` through a notch at twice the programmed tone:

::

   n = round(OSC_K * OSC_K, 11) - 2^14           2 cos(2 omega) * 2^13, 16 bits
   f = e[m] + e[m-2] - round(n * e[m-1], 13)      32 bits

The notch has a gain of ``4 sin^2(omega)`` at low frequency, between 1 and 4 over the allowed tones.
The loop filter is proportional and integral:

::

   I    = sat32(I + (f >>> KI))
   prop = round(f, KP + 10)
   k    = sat14(OSC_K + prop + (I >>> 16))         saturated to +-8191

The coefficient of step m is computed from the detector output of step m-3.
``PLL_K`` reads ``k``.

The loop gain follows from the detector slope ``A_in * 2^13 / 2`` (input amplitude ``A_in`` in codes), the notch gain and the slope of omega against k, ``2^-13 / sin(omega)`` radians a code.
For a full-scale tone the proportional gain is about ``2^12 sin(omega) * 2^-(KP+10)`` radians a radian, 2^-6 to 2^-7 with the reset value ``KP = 8``.
``KI = 11`` then gives a damping factor of 0.7 to 1.
The residual ripple of ``k`` at lock is under 4 codes for a clean tone.

Lock detector
-------------

Over windows of 1024 steps, counted from step 0, the detector sums the sample against the signs of the oscillator outputs:

::

   sum_i = sum of (u >= 0 ? x : -x)        23 bits
   sum_q = sum of (w >= 0 ? x : -x)        23 bits

At the end of each window ``PLL_LOCKED`` is set to ``(sum_i >>> 5) > PLL_LOCK and |sum_q| <= (sum_i >>> 2)``, and both sums clear.
The second term asks for a phase error below 14 degrees.
For a locked tone of amplitude ``A_in``, ``sum_i >>> 5`` is about ``20.4 A_in``, so the reset value 0x2000 asks for at least about 400 codes.
``PLL_LOCKED`` changes only at window ends. It changes 4 core cycles after the step that ends the window, that is 2,048 cycles after the previous change.

A start phase near half a turn from the tone is an unstable point of the loop and would hold it for several windows.
If a window ends with ``(sum_i >>> 5) < -PLL_LOCK``, the oscillator is therefore turned by half a turn: in step m+3 after that window's last step m, ``k_osc`` is negated and cycle 2 takes -x1 and -x2 in place of g1 and g2, without the amplitude control.

The model's lock times over all 170 allowed bins and 32 start phases are:

.. list-table::
   :header-rows: 1

   * - tone amplitude (codes)
     - lock at the end of window
     - latest rise of ``PLL_LOCKED`` after step 0
   * - 2047
     - 1 or 2
     - 4,098 core cycles
   * - 1800
     - 1 to 3
     - 6,146 core cycles
   * - 1000
     - 1 to 5
     - 10,242 core cycles

When the tone goes away, ``PLL_LOCKED`` falls at the first or second window end.
Over a run of 10^6 steps with the tone wandering by 0.4 bin, noise of 2 codes and ``k`` moving over more than 20 codes, the amplitude stayed within 2% of 2^13 (``test_amplitude_band_over_a_million_steps``).

Replicas
--------

The replica signs of step m are taken from ``u = x1`` and ``w`` of that step (1 means positive):

.. list-table::
   :header-rows: 1

   * - bit
     - harmonic
     - rule
   * - ``rep_sign[0]``
     - cos(2 theta) > 0
     - ``|u| > |w|``
   * - ``rep_sign[1]``
     - cos(3 theta) > 0
     - ``(u >= 0) xor (|u| * 4096 < |w| * 7094)``
   * - ``rep_sign[2]``
     - cos(4 theta) > 0
     - ``min(|u|,|w|) * 4096 < max(|u|,|w|) * 1697``

7094 and 1697 are sqrt(3) and tan(pi/8) at scale 2^12.
``rep_strobe`` is high for one cycle ``PLL_REP_LAT`` (6) cycles after the step's sample sat in stage 2, with ``rep_sign`` valid in that cycle.
At lock theta is the phase of the input sample, so each replica is in phase with the harmonic of that sample.

Allowed tones
-------------

The rule of the note "Interface" follows from the fold of the decimated stream (425 MS/s, or 475 MS/s in the 950 MHz grade). It has two parts.

The first part asks for a bin from 128 to 640 that is divisible by neither 2 nor 3.
For a bin B with no factor in common with 1536, every odd multiple of each replica and every signal harmonic from 0 to 4 fall on separate bins, so over a full period of 1536 steps the cross terms vanish.
``model/tone_check.py`` computes every correlation of replica h with ``cos(g theta)`` for g = 0 to 4, relative to the replica's own term, over one period and four start phases.
The largest cross term over the allowed bins is 3e-13, with ideal replicas and with replicas from the comparisons above.
Of the refused bins, 35 have a cross term above 5%, for example:

.. list-table::
   :header-rows: 1

   * - bin
     - MHz at 425 MS/s
     - MHz at 475 MS/s
     - fold
     - cross term
   * - 384
     - 106.25 (318.75 MHz folded)
     - 118.75 (356.25 MHz folded)
     - h = 3 onto the fundamental, h = 4 onto DC
     - 122%, 153%
   * - 192
     - 53.1
     - 59.4
     - 3rd harmonic of the h = 3 replica onto the fundamental
     - 24%
   * - 144
     - 39.8
     - 44.5
     - 11th harmonic of the h = 3 replica onto the fundamental
     - 11%

The limits 128 and 640 keep omega between 30 and 150 degrees, where the oscillator states and ``OSC_Q`` fit their widths and the notch gain stays at 1 or more.

The second part, the fold guard, refuses a bin on which a harmonic from the 2nd to the 4th folds close to the tone, the tone's image or DC, that is ``k B mod 1536`` within 16 of 0 or of 1536 for k = 2, 4 or 5, or within 40 for k = 3, where the 2nd harmonic folds onto the image and the 4th onto the tone.
The loop's proportional gain of 2^-6 to 2^-7 follows phase changes up to about 3 bins from the tone, so on such a bin the oscillator's phase follows the harmonic as well, and ``u``, ``w`` and the replicas carry it.
The canceller then leaves a term on the harmonic's own bin, and the LMS settles on it.
In the Python model at ``COEF_W = 20`` with A = 1800, ``a3`` settled 17% short of its equilibrium on bin 383 (the 3rd harmonic 4 bins from the image), and with 2nd, 3rd and 4th harmonics of 20 codes each on bin 307 (the 4th 1 bin from the image) ``a4`` settled 63% short, with 178 codes of 4th and 55 of 2nd harmonic left at the output.
Near bin 512 a 2nd or a 4th harmonic alone left up to 20 codes of the other on the output out to 39 bins from the fold (bin 521), hence the wider guard for k = 3.
The guard refuses fifteen bins of the first part: 305, 307, 383, 385, 499, 503, 505, 509, 511, 515, 517, 521, 523, 613 and 617. 155 bins remain.

LMS adaptation
--------------

``y`` is lane 0 of ``cor_data`` and its valid bit is ``cor_valid``, both at stage 12.
The replicas and ``u`` are delayed by ``LMS_TAP_LAT - PLL_REP_LAT`` (4) cycles, so each meets the corrected sample of the same input instant.
The mixers take the residual ``r``, the sample less the tone's fundamental, which a canceller makes from ``u`` and its amplitude ``alpha``:

::

   f      = sat17(((alpha >>> 4) * (u >>> 4)) >>> 5)      about alpha * u / 2^13
   r      = sat16(y - f)
   acc_h += rep_sign_h ? r : -r                           h = 2, 3, 4
   acc_1 += (u >= 0) ? r : -r

A strobe counts when its sample is valid, and the four accumulators (36 bits each) then take it.
A window is ``2^(WIN+4)`` counted strobes. At its end:

::

   shift  = WIN + 4 + MU + 15 - COEF_F
   a_h   <= satW(a_h - satW+1(round(acc_h, shift)))       h = 2, 3, 4
   alpha <= sat16(alpha + round(acc_1, WIN + 4))

``alpha`` (16 bits) is the fundamental's amplitude in codes of ``y``, in phase with ``u``; the loop locks ``x`` in phase with ``u``, so the quadrature part is left to the residual.
Its step is the window mean of the residual against the sign of ``u``, which is ``2/pi`` of the fundamental left in ``r``, so it comes within 1% of the tone in about five windows.
It takes that step at the end of every window that is counted in full, in ``UPDATE``, whether or not a load then meets the update.
``alpha`` is 0 while ``LMS_ACTIVE`` is low, so each run of adaptation starts from 0, and each run opens with eight windows that step ``alpha`` alone: they change neither ``a2`` to ``a4`` nor ``LMS_COUNT``, and request no write-back. ``a2`` to ``a4`` may hold an adapted set when a run starts, and a window that still carried the fundamental would move them far from it.
After such a window the next one opens as after a refused one, through ``IDLE`` and ``SETTLE``.
Since ``alpha`` reaches at most 32,767 and the product takes ``alpha >>> 4``, a fundamental above ``32,767 * A_osc / 2^13`` is not all taken out; with the oscillator held 0.8% under its target at A = 2047, up to about 200 codes of it stay in the residual.
The fundamental must be taken out because a window is no whole number of tone periods and the replicas' edges fall on the samples' grid, so every mixer would otherwise see it. At A = 1800 it is 28,800 codes of ``y``, about 90 times the harmonic that it would hide.

For a tone of amplitude ``rho`` (full scale 1) and a residual harmonic ``r_h`` at the output, ``acc_h / 2^(WIN+4)`` is about ``(2/pi) r_h * 2^15``, and ``a_h`` contributes ``rho^h a_h`` to that harmonic through ``T_h``.
The update is therefore ``2^-MU (2/pi) rho^h`` of the error, with the sign that reduces the harmonic.
At equilibrium ``a_h`` is about ``-d_h / rho^h`` times ``2^COEF_F``, for a harmonic ``d_h`` of the ADC as a fraction of full scale.

With the programming example's input (A = 1800, a 3rd harmonic of 20 codes, ``COEF_W = 20``) at ``MU = 1`` the LMS settles as follows. ``a3`` is averaged over updates 47 to 76, its wander is its range over those updates, ``a2`` and ``a4`` are their largest magnitudes there, and the harmonics are those of ``y`` over the next eight tone periods.
Where ``a3`` settles depends on the tone's start phase, which the user does not choose, so each row gives the range over start phases.

.. list-table::
   :header-rows: 1

   * - ``WIN``
     - ``a3`` against ``-d_3 / rho^3`` times ``2^COEF_F``, by the tone's start phase
     - ``a3`` wander
     - ``a2``, ``a4``
     - 3rd harmonic (320 before)
     - 2nd and 4th
   * - 6
     - bin 461: 3.7% to 7.6% low; bin 379: 2.9% to 4.7% high; other bins within 4.1% at the phases swept
     - at most 146 codes (bin 461; 100 in the sweep)
     - within 56 and 60 codes of 0
     - at most 23 codes (bins 377, 379 and 389 above 18)
     - under 3 codes
   * - 8
     - bin 461: 3.7% to 7.6% low; bin 379: 2.9% to 4.7% high; other bins within 3.5% at four phases
     - at most 135 codes (bin 461; 82 in the sweep)
     - within 26 and 33 codes of 0
     - at most 22 codes (bins 377, 379 and 389 above 18)
     - under 3 codes
   * - 10
     - bin 461: 3.7% to 7.6% low; bin 379: 2.9% to 4.7% high; other bins within 3.5% at four phases
     - at most 132 codes (bin 461; 12 in the sweep)
     - within 24 and 33 codes of 0
     - at most 22 codes (bins 377, 379 and 389 above 18)
     - under 3 codes

With a 2nd or a 4th harmonic of 20 codes in place of the 3rd (``WIN = 6``), that harmonic falls to at most 17 codes and the other even one stays under 16 codes (bins 497 and 527, 45 bins from a k = 3 fold).

The figures come from sweeps of the Python model (``model/lms_sweep.py``, each case to 76 updates) and runs of the programming example on the RTL that both products ship, each figure the largest of them; the run record "LMS accuracy over the start phase" gives each run.

* The full sweep, ``runs/lms_accuracy.csv``: every one of the 155 allowed bins at eight start phases for ``WIN = 6`` and at four for ``WIN = 8``, ``WIN = 10`` and each even harmonic, 3,720 cases.
* The phase sweep, with the ``--dense`` option: bins 461 and 379, where ``a3`` lies farthest from its equilibrium, at 2,880 start phases for ``WIN = 6`` and 720 for ``WIN = 8`` and ``WIN = 10`` (``runs/lms_phase.csv``), bin 461 at 11,520 for ``WIN = 6`` (``runs/lms_phase_461.csv``) and 2,880 for ``WIN = 8`` (``runs/lms_phase_461_win8.csv``), the six next-farthest bins (191, 311, 323, 325, 329 and 389) at 360 for ``WIN = 6``, and the start phases of the extremes of bin 461 again at ``WIN = 8`` and ``WIN = 10`` (``runs/lms_phase_extremes.csv``). Each grid is even over one turn, so every second phase of a grid is the grid of half as many.
* The RTL: bins 461 and 379 at 720 start phases for ``WIN = 6`` and at 90 and 45 for ``WIN = 8`` and ``WIN = 10``, on the project's bench (``tests/lms_tone_tb.sv``, whose phase origin differs from the model's).

The bias depends on the start phase with no pattern in phase: on the RTL, start phases 0.0004 rad apart gave -3,498 and -3,550 on bin 461.
On bin 461 most start phases give -3,505 to -3,600 against -3,771, and about one in a thousand gives one of two quieter states, about -3,498 or -3,619; the same phases give the same state at every ``WIN``, so a longer window does not shrink the bias.
A run can also move to the -3,619 state within updates 47 to 76, and such runs make the largest wanders, so the table bounds the wander by the span of single updates over all runs of bin 461 (136, 125 and 122 codes at ``WIN = 6``, 8 and 10).
At the last doubling of phases the low end of bin 461 moved by 3 codes at ``WIN = 6`` and by 8 codes at ``WIN = 8``, to within 3 codes of the state that the extreme phases give, the other ends of both bins by at most 1 code, and the wander at ``WIN = 8`` from 47 to 82 codes.
Model and RTL cannot be compared at one start phase, since they start the PLL at other points of the tone; their ranges on bins 461 and 379 agree within 8 codes, and each range and wander bound of these bins in the table is widened by 10 codes.
The other bins' figures hold at the phases swept: at ``WIN = 6`` the six next-farthest bins at 360 phases and the rest at eight, at ``WIN = 8`` and ``WIN = 10`` four phases, as for the even harmonics.
The bias is largest on bin 461 and on the bins whose 3rd harmonic folds 20 to 28 bins from the tone's image (377 to 391), where the loop still follows the folded harmonic a little.
``make lms-tone`` and ``make lms-example`` hold bins 149 and 389 on the RTL; the sweeps are not among the project's tests.
We use the reset value for short tests and recommend ``WIN = 6`` or more in service.

The LMS adapts only while ``LMS_EN``, ``PLL_LOCKED``, ``TONE_ALLOWED`` and ``ACTIVE_CURRENT`` are high, no load is in progress and no write-back is pending.
If one of these drops during a window, the window is discarded.
A write of ``LMS_CFG`` discards a window that is settling or being counted, and the next window opens with the values written, so that the length and the shift of every window come from one ``WIN`` and ``MU``.
Each window starts with the accumulators clear, and its first counted strobe is the first in cycle C+17 or later, where C is the later of the first cycle of the unbroken run of cycles in which the conditions hold and the cycle after the latest write of ``LMS_CFG``. By then the first samples of the active set have reached the tap.
So, with the other conditions holding, it is the first strobe in cycle W+18 or later after a write of ``CTRL`` that sets ``LMS_EN``, or a write of ``LMS_CFG``, that acts in cycle W (note "Interface", section "APB"), and the first in cycle S+17 or later when ``ACTIVE_CURRENT`` is high again from cycle S after a load or update (S is cycle G+8 of the swap that sets it, section "Conversion and swaps").
After a window that steps ``alpha`` alone, in ``UPDATE`` in cycle U, the next window's first counted strobe is the first in cycle U+18 or later.
Strobes come in alternate cycles while the PLL runs: that of the step that starts in cycle s is in cycle s+10 and takes lane 0 of ``cor_data`` in that cycle, the group sampled at the west port in cycle s-2.

After an update:

* ``a2`` to ``a4`` change, ``LMS_COUNT`` increments (it saturates at 0xFFFF), and the converter is told that the set came from an update.
* a write-back of the new set, its bin (``ORTH_BIN``) and its count is requested. These values are held until the write-back is acknowledged.
* the converter fills the shadow set and a swap follows.
* the next window opens once ``ACTIVE_CURRENT`` is back, as above, provided the other conditions hold.

With the reset values and a valid sample every cycle, an update comes every 512 cycles of window plus about 28 cycles of write-back, conversion, swap and settling (540 in the unit bench, with the write-back acknowledged 3 cycles after the request).
A load sets ``a0`` to ``a4`` and ``ORTH_BIN``, clears ``LMS_COUNT`` and discards any window.
``STATUS.LMS_ACTIVE`` is ``LMS_EN and PLL_LOCKED and TONE_ALLOWED``, one cycle late. It stays high while adaptation pauses for a load, a write-back or a swap.

Conversion and swaps
--------------------

The converter computes the whole power-series set from the orthogonal registers in one cycle, each result saturated to ``COEF_W``:

::

   c0 = a0 - a2 + a4    c1 = a1 - 3 a3    c2 = 2 a2 - 8 a4    c3 = 4 a3    c4 = 8 a4

The conversion is made in the first cycle in which the new orthogonal registers are seen, or later if the shadow set is held, and sets ``SHADOW_COMPLETE``.
A load request clears ``SHADOW_COMPLETE`` and drops a waiting swap.
A conversion that waited through a load request converts the registers as they stand and sets ``SHADOW_COMPLETE`` again, and the load's own conversion follows.

A swap is requested by ``CMD.SWAP`` while ``SHADOW_COMPLETE`` is high, by the end of a conversion after a load when ``AUTO_SWAP`` is set, and by the end of every conversion after an update.
``CMD.SWAP`` with ``SHADOW_COMPLETE`` low (counting a load request in the same cycle) is refused with a one-cycle ``swap_refused`` pulse.
A waiting conversion goes before a waiting swap, which then takes the new shadow set.

If ``swap_go`` is high in cycle G:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - G-1
     - swap decided, with no conversion waiting
   * - G
     - ``swap_go`` high, ``SWAP_BUSY`` high from here
   * - G to G+7
     - shadow set held (``c0`` switches at the edge that ends G+7)
   * - G+8
     - ``SWAP_BUSY`` low, ``ACTIVE_CURRENT`` set if the swap carried the conversion of the present orthogonal registers, earliest conversion
   * - G+9
     - earliest next ``swap_go``

``ACTIVE_CURRENT`` falls one cycle after the orthogonal registers take a new value.
After a core reset the shadow set is the identity, ``SHADOW_COMPLETE`` is low and ``ACTIVE_CURRENT`` is high.

Register fields
---------------

.. list-table::
   :header-rows: 1

   * - register
     - field
     - reset
     - meaning
   * - ``TONE``
     - 9:0 ``B``
     - 0
     - tone bin of the decimated stream, at ``B * 425 MHz / 1536`` (``B * 475 MHz / 1536`` in the 950 MHz grade); only the tone rule reads it
   * - ``OSC_K``
     - 13:0, signed
     - 0
     - ``round(cos(2 pi B / 1536) * 2^13)``, centre of ``k`` and source of the notch
   * - ``OSC_Q``
     - 13:0, unsigned
     - 0x1000
     - ``round(tan(pi B / 1536) * 2^12)``
   * - ``PLL_GAIN``
     - 3:0 ``KP``
     - 8
     - proportional shift ``KP + 10``
   * -
     - 11:8 ``KI``
     - 11
     - integrator shift
   * -
     - 19:16 ``AMP_K``
     - 12
     - amplitude control step ``2^-AMP_K`` a step
   * - ``PLL_LOCK``
     - 15:0, unsigned
     - 0x2000
     - lock threshold on ``sum_i >>> 5``
   * - ``PLL_K``
     - 13:0, signed
     - 0
     - present ``k``, 0 while ``PLL_EN`` is low
   * - ``LMS_CFG``
     - 3:0 ``WIN``
     - 4
     - window of ``2^(WIN+4)`` valid samples
   * -
     - 11:8 ``MU``
     - 2
     - update step ``2^-MU``

``PLL_GAIN`` therefore resets to 0x000C0B08.
The loop is specified for ``KP`` from 4 to 10, ``KI`` from 5 to 15 and ``AMP_K`` from 11 to 15, each with the other two fields at their reset values.
Within these ranges the fields may be changed while the PLL runs.
In the Python model, on every third allowed bin from four start phases at amplitudes 2047 and 1000, the PLL locked at each such value, then held its amplitude within 2% and kept its lock through changes between the ends of each range.
After a value outside these ranges the PLL may not lock again until ``PLL_EN`` is cleared and set.
``OSC_K``, ``OSC_Q``, ``PLL_LOCK`` and ``TONE`` may also be written while the PLL runs.
A write of ``OSC_K`` that acts in cycle W (note "Interface", section "APB") is used by the notch (``n`` in ``f``) of every step that starts in cycle W+1 or later, and by ``k`` in the multiply of every step that starts in cycle W+2 or later.

Programming example
-------------------

This example locks to a tone on bin 149 (41.227 MHz at 425 MS/s, 46.077 MHz at 475 MS/s) and adapts a 3rd-harmonic error.

#. Drive every lane with ``x[n] = round(A cos(2 pi 149 n / 12288 + phi) + d cos(3 (2 pi 149 n / 12288 + phi)))``, where n counts ADC samples (four a cycle, lane 0 earliest), A is 1800 or more, d is the harmonic in codes, and A + d is at most 2047.
#. Write ``TONE = 0x095``, ``OSC_K = 0x1A3D`` (6717) and ``OSC_Q = 0x0508`` (1288). ``STATUS.TONE_ALLOWED`` reads 1. ``PLL_GAIN``, ``PLL_LOCK`` and ``LMS_CFG`` keep their reset values.
#. Set ``CTRL.PLL_EN``. ``STATUS.PLL_LOCKED`` and ``IRQ_STATUS.LOCK_ACQUIRED`` are set at the end of the first or second lock window, at most 4,100 core cycles after ``PLL_EN`` takes effect for A = 2047, and at most 6,150 for A = 1800.
#. Set ``CTRL.LMS_EN``. ``LMS_ACTIVE`` reads 1. After the eight windows that step ``alpha`` alone (about 4,300 core cycles at the reset values), ``LMS_COUNT`` rises by one about every 540 core cycles, and each update is written back to the background row of ``ORTH_BIN`` (bin 0 after reset), which becomes valid.
#. With d > 0, ``ORTH3`` falls from 0 towards about ``-(d / 2048) * 2^18 / (A / 2048)^3`` (-3,770 for A = 1800 and d = 20), and ``ORTH2`` and ``ORTH4`` stay near 0. In the testbench ``tests/lms_tone_tb.sv`` on the RTL, with ``LMS_CFG = 0x106`` (``WIN = 6``, ``MU = 1``), 76 updates took the 3rd harmonic at the output from 320 to 5 codes of ``y``, with ``ORTH3`` at -3,737 on average over updates 47 to 76 and ``ORTH2`` and ``ORTH4`` within 10 codes of 0.
#. Remove the tone. ``PLL_LOCKED`` falls and ``IRQ_STATUS.LOCK_LOST`` is set within two windows (4,100 cycles), and adaptation stops.

With a refused bin instead (for example ``TONE = 192``, or 307 and 521 by the fold guard), ``TONE_ALLOWED`` reads 0 and ``ORTH0`` to ``ORTH4`` and ``LMS_COUNT`` do not change, whether the PLL locks or not.

Verification
------------

* ``tests/test_dsp_model.py`` (pytest, about 30 s) checks the tone rule, the fold guard and the fold table, the replica rules, lock over every allowed bin, loss of lock, the amplitude band over 10^6 steps, the update arithmetic, the canceller, and the programming example on bins 149 and 389 at four start phases (and at ``WIN = 8``) and on the refused bins 307 and 383.
* ``make lms-tone`` runs the programming example on the RTL of the whole block (``tests/lms_tone_tb.sv``) at bins 149, 307, 383 and 389 and four start phases each, 76 updates at ``WIN = 6``, ``MU = 1``. It holds ``ORTH3`` within 7% of its first-order equilibrium over updates 47 to 76, ``ORTH2`` and ``ORTH4`` within 100 codes of 0, the 3rd harmonic of all four lanes of ``cor_data`` under 32 codes and the 2nd and 4th under 16 codes over the next eight tone periods, and on the refused bins that nothing adapts. Beside the loop it runs the window arithmetic above from the PLL's outputs and ``cor_data``, and every update of ``a2`` to ``a4`` and ``alpha`` must match it bit for bit. ``make lms-tone-case`` runs the same cases on the 1.8 RTL, which must fail, ``make lms-tone-window-case`` a copy whose canceller drops one bit too few, and ``make lms-tone-mutant-case`` a copy with bit 10 of ``alpha`` held at 1 where the step is added (sign-off's mutant 30 of the 1.10 copy, which the locked bench lets survive), and each must fail the arithmetic.
* ``make lms-example`` runs the same bench at bins 149 and 389 on the RTL that the 850 MHz product ships, reading the block at its ports alone, and ``make lms-example-netlist`` on the product's final netlist, with the same bounds; ``make lms-example-case`` and ``make lms-example-netlist-case`` run them on the release 1.8 RTL and on the final netlist of its 850 MHz product, which must fail.
* The PLL RTL was compared step by step against ``model/npll.py`` on bins 131, 149, 385 and 637, with random invalid samples and the tone removed part way, in Verilator and in the simulator: replica signs, ``PLL_LOCKED`` and ``PLL_K`` agreed in every step.
* ``ale_lms`` was run alone with writes of ``LMS_CFG`` placed in each cycle from four before a window's last counted strobe to its first write-back cycle (``WIN`` 1 to 3, 9 to 0, ``MU`` 2 to 5), and after a window had passed a shorter new length (``WIN`` 4 to 2). Every update was a whole window counted and shifted with one ``WIN`` and ``MU``, and the first update after a write came within one window of the new length and its settling.
* The converter was run for 200,000 cycles with random changes of the orthogonal registers, loads, swap commands and ``AUTO_SWAP``, checking the swap spacing, the shadow hold, ``SWAP_BUSY``, the refusals, ``ACTIVE_CURRENT`` against the set actually swapped in, and that a complete shadow set is the conversion of the registers.
* A trial synthesis of ``ale_npll`` alone with the slow-corner LVT and RVT libraries gave 6,717 cells (677 registers) and met 1,176 ps. The same module still met 750 ps by the synthesis estimate, well inside the 1052.63 ps of the 950 MHz grade, so the two-cycle loop has a wide margin without SLVT cells. ``ale_lms`` gave 2,969 cells and ``ale_lms_conv`` 531.
