Interface
=========

Ponderosa-ALE is seen by the ADC core on its west edge, by the DDC on its east edge, by software over APB on its north edge and by the tester on its south edge.
It comes in two speed grades, with ``clk`` at 850 MHz (3.4 GS/s converter) and at 950 MHz (3.8 GS/s converter), which behave identically cycle for cycle.
Every count of cycles in this note holds for both grades, and figures in hertz or seconds are given for both.
This note gives what is seen at the ports and in the registers, fully enough to verify the block from it.
The algorithms behind the numerical PLL and the LMS loop, and the fields of their registers, are given in the note "Numerical PLL and LMS adaptation".

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``clk``
     - in
     - 1
     - ``core_clk``
     - west
     - core clock, 850 MHz or 950 MHz by grade
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``smp_valid``
     - in
     - 1
     - ``core_clk``
     - west
     - sample group valid
   * - ``smp_data``
     - in
     - 48
     - ``core_clk``
     - west
     - four 12-bit two's complement codes, lane 0 (earliest in time) in bits 11:0
   * - ``smp_trig``
     - in
     - 1
     - ``core_clk``
     - west
     - capture trigger, qualified by ``smp_valid``
   * - ``cor_valid``
     - out
     - 1
     - ``core_clk``
     - east
     - corrected group valid
   * - ``cor_data``
     - out
     - 64
     - ``core_clk``
     - east
     - four 16-bit corrected samples, lane 0 in bits 15:0
   * - ``pclk``
     - in
     - 1
     - ``apb_clk``
     - north
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - north
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_clk``
     - north
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - north
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - north
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - north
     - read data, valid while ``apb_pready`` is high in a read
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - north
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - north
     - transfer failed, valid while ``apb_pready`` is high
   * - ``apb_irq``
     - out
     - 1
     - ``apb_clk``
     - north
     - interrupt, level, active high
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 in every test mode; opens every clock gate
   * - ``scan_en``
     - in
     - 1
     - tester
     - south
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - tester
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - tester
     - south
     - scan chain outputs

Resets
------

Both resets are sampled by a two-flop synchronizer in their own domain, so assertion and release take effect on a clock edge of that domain.
Both clocks must run while either reset is low.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
     - left running
   * - ``rst_n``
     - 45 ns in both grades (four ``pclk`` periods and four ``clk`` cycles)
     - every core register except datapath pipeline data, SRAM contents, the held handshake registers and the staged words of the memory window
     - APB registers, ``apb_irq`` logic
   * - ``presetn``
     - 45 ns in both grades
     - APB state machine, request line, ``apb_pready``, ``apb_pslverr`` and ``apb_irq``, which is low from the third rising ``pclk`` edge after ``presetn`` falls until the third after it rises
     - every core register (``IRQ_STATUS`` included), the active set and the sample stream

The minimum for ``rst_n`` covers two ``clk`` cycles through the reset synchronizer, three ``pclk`` periods for the core-in-reset flag to pass the APB synchronizer, one ``pclk`` period for the APB side to drop its request, and one ``clk`` cycle of margin, which is 43.5 ns at 850 MHz and 43.16 ns at 950 MHz.
The minimum for ``presetn`` covers two ``pclk`` periods through its synchronizer and the time for the core to see the request fall.

While the core is in reset:

* ``cor_valid`` is low, and ``smp_valid`` is ignored.
* every APB transfer to a core register completes at once with ``apb_pslverr`` high and no effect, and ``apb_irq`` is low.
* a transfer that is waiting for the core when its reset arrives completes with ``apb_pslverr`` high. A write may or may not have taken effect in that case.

After a core reset the active set, the shadow set and the orthogonal registers hold the identity set (c1 = 1, all other coefficients 0), every bin is empty, the PLL and LMS are off and no capture is armed.
The core accepts no APB request until it has seen the request line low after its own reset, so a request that was pending across the reset is never carried out.

An APB reset alone leaves the core running on its active set, with every core register unchanged.
A transfer cut by an APB reset is lost. A write that the core had already accepted has taken effect.

Sample stream
-------------

Latency is 12 register stages, counted from the input register at the west port (stage 1) to the output register at the east port (stage 12).
A group sampled on ``smp_data`` at rising edge E appears on ``cor_data`` after edge E+11, with ``cor_valid`` equal to the ``smp_valid`` sampled at edge E.
The latency does not depend on the coefficient set, on ``smp_valid``, or on a swap.

``cor_data`` is defined in every cycle, valid or not: it is the correction of the ``smp_data`` sampled 12 stages earlier, by the set active at each step.
It is unknown only in the first 12 cycles after power-up.
``cor_valid`` is low during a core reset and for the stages that were cleared by it.

Correction arithmetic
---------------------

Every value is a two's complement integer. ``W`` is ``COEF_W`` (20 in this release), and ``F = W - 2``.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - scale
   * - sample ``x``
     - 12
     - x / 2^11
   * - coefficients ``c0`` to ``c4``
     - W
     - c / 2^F, range [-2, 2)
   * - Horner value ``t``
     - W + 3
     - t / 2^F
   * - corrected sample ``y``
     - 16
     - y / 2^15

Each lane evaluates ``c0 + c1 x + c2 x^2 + c3 x^3 + c4 x^4`` by Horner's rule, in four steps of two cycles:

::

   t1 = ((c4 * x + 2^10) >>> 11) + c3
   t2 = ((t1 * x + 2^10) >>> 11) + c2
   t3 = ((t2 * x + 2^10) >>> 11) + c1
   t4 = ((t3 * x + 2^10) >>> 11) + c0
   y  = sat16((t4 + 2^(F-16)) >>> (F-15))

Products are exact, ``>>>`` is an arithmetic shift, and ``sat16`` clips to [-32768, 32767].
For F below 15 the last line is ``y = sat16(t4 <<< (15-F))``, and for F = 15 it is ``sat16(t4)``.
No intermediate step can overflow ``W + 3`` bits, since ``|t4|`` is below 10.
The identity set gives ``y = 16 x`` exactly.

Coefficient sets
----------------

Software and the LMS work on orthogonal coefficients ``a0`` to ``a4``, the Chebyshev coefficients of the correction, each W bits at scale 2^F.
The corrector works on their power-series form, which the converter computes, saturating each result to W bits:

::

   c0 = a0 - a2 + a4        c1 = a1 - 3 a3        c2 = 2 a2 - 8 a4
   c3 = 4 a3                c4 = 8 a4

A set is stored in bits 127:0 of a 256-bit coefficient row.
Bits 255:128 are written as zero and not read.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 19:0, 39:20, 59:40, 79:60, 99:80
     - ``a0`` to ``a4``, each sign-extended from W bits; only bits W-1:0 are read
   * - 105:100
     - bin number (background rows)
   * - 111:106
     - zero
   * - 127:112
     - LMS updates since the set was loaded (background rows)

Three copies of a set exist in the core: the orthogonal registers (loaded from a row, adapted by the LMS), the shadow set (their converted form) and the active set in the corrector.

Loads
~~~~~

A write to ``BIN_SEL`` or a ``CMD.LOAD`` requests a load of the bin in ``BIN_SEL``.
A load that is requested while another is in progress waits for it, and then loads the bin that ``BIN_SEL`` holds at that time, so the last bin written wins.
A load does not start while an LMS write-back is pending.
A load takes the background row if ``CTRL.USE_BG`` is set and the bin's background row is valid, else the foreground row if it is valid, else the identity set.
In the last case ``IRQ_STATUS.BIN_EMPTY`` is set.
``STATUS.BIN_EMPTY`` and ``STATUS.LOADED_FROM_BG`` describe the latest load and change only when a load writes the orthogonal registers.
``BIN_EMPTY`` is then set if the load took the identity set and ``LOADED_FROM_BG`` if it took the background row, and each is cleared otherwise.
A core reset clears both.
A bin's row is valid once it has been written since the last core reset, because the SRAMs power up with random contents.
The load writes ``a0`` to ``a4`` and the bin number into the orthogonal registers and restarts ``LMS_COUNT`` at zero.
Software reads ``SHADOW_COMPLETE`` before a ``CMD.SWAP``.
Unless an LMS write-back or a swap delays the load, ``SHADOW_COMPLETE`` reads high again from the 7th core cycle after the one in which the load request acts, or from the 5th when the load takes the identity set.

A load whose request acts in or before the cycle of an LMS window's last counted strobe discards the window. One that acts later follows the update and its write-back.
A request that acts in the cycle after that strobe, however, chooses the bank by the valid flags from before the write-back, so it takes the foreground row or the identity set if that write-back is the first to the bin's background row.

Shadow set and swaps
~~~~~~~~~~~~~~~~~~~~

The converter fills the whole shadow set in one cycle from the orthogonal registers, after every load and every LMS update, and then sets ``STATUS.SHADOW_COMPLETE``.
A load request clears ``SHADOW_COMPLETE`` in the cycle it is made.

A swap copies the shadow set into the active set. Swaps are started by:

* a ``CMD.SWAP`` write. It is refused, with ``IRQ_STATUS.SWAP_REFUSED`` set, if ``SHADOW_COMPLETE`` is low. A ``CMD`` write with both ``LOAD`` and ``SWAP`` is therefore refused, since the load clears the mark first.
* the end of a conversion after a load, when ``CTRL.AUTO_SWAP`` is set.
* the end of a conversion after an LMS update, always.

A swap never starts within 8 cycles of the previous one. A request in that time waits, and is dropped if ``SHADOW_COMPLETE`` falls meanwhile.
The shadow set does not change for 8 cycles after a swap starts. A conversion that falls in that time waits.

The swap is pipelined with the data. The active set is held as one register copy per coefficient, at the step that reads it.
If the first sample of the new set is in stage 1 in cycle T-1, then c4 switches at the edge that ends cycle T-1, c3 one cycle later, c2 three cycles later, c1 five and c0 seven.
Every output sample is thus computed entirely from one set, and the outputs switch from the old set to the new one exactly once per swap.

``STATUS.ACTIVE_CURRENT`` is set when the active set is the conversion of the present orthogonal registers. It is cleared by every load and LMS update, even one that leaves the orthogonal registers at the same values. It is set after a core reset, since both then hold the identity set.

LMS write-back
~~~~~~~~~~~~~~

After each LMS update the orthogonal registers, their bin and ``LMS_COUNT`` are written to the background row of that bin, which then becomes valid.

Arbitration of the coefficient SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each coefficient SRAM serves one access a cycle. When requests meet on one SRAM in one cycle, the LMS write-back goes first, then the loader, then APB.
A request that loses waits, and is never dropped.
A read returns the row as it stood before any write granted in the same cycle, and after every write granted earlier.

Numerical PLL and LMS
---------------------

The PLL follows lane 0 of the raw samples, one sample every two cycles (one sample in eight, 425 MS/s at 850 MHz and 475 MS/s at 950 MHz).
The LMS takes the tone's fundamental out of lane 0 of the corrected samples, correlates the residual against square-wave replicas of harmonics 2 to 4 and adapts ``a2``, ``a3`` and ``a4``.
It adapts only while ``CTRL.LMS_EN`` is set, the PLL is locked, the programmed tone is allowed, no load is in progress, and the active set is current.

The tone is programmed as a bin ``B`` of the decimated stream, at ``B * 425 MHz / 1536`` in the 850 MHz grade and ``B * 475 MHz / 1536`` in the 950 MHz grade.
``B`` is allowed when it lies from 128 to 640 (35.42 to 177.08 MHz at 850 MHz, 39.58 to 197.92 MHz at 950 MHz), is divisible by neither 2 nor 3, and is none of the fifteen bins 305, 307, 383, 385, 499, 503, 505, 509, 511, 515, 517, 521, 523, 613 and 617, on which a harmonic from the 2nd to the 4th folds close to the tone, its image or DC.
``STATUS.TONE_ALLOWED`` shows the result.
For an allowed tone the harmonics 0 to 4 of the signal and every odd multiple of the replica square waves fall on separate bins, so over a whole tone period of 1536 steps a mixer sees no harmonic other than its own.
A window is not a whole period, and the replicas' edges fall on the samples' grid, so over a window the fundamental would reach every mixer; the LMS therefore takes it out first (note "Numerical PLL and LMS adaptation", section "LMS adaptation").

After each update or load the accumulators stay clear until the new set is active and its first samples have reached the LMS.
Each run of adaptation, from the cycle in which ``LMS_ACTIVE`` rises, opens with eight windows in which only the canceller adapts; they change neither ``ORTH2`` to ``ORTH4`` nor ``LMS_COUNT``.

Capture
-------

``CMD.CAP_ARM`` clears the buffer's count and ``STATUS.CAP_DONE`` and arms the capture; it is ignored while a capture is armed or running.
The first valid group with ``smp_trig`` high, or the first valid group after a ``CMD.CAP_TRIG``, starts the capture and is stored as word 0.
Every later valid group is stored in order until 2,048 words are written. The capture then ends, sets ``STATUS.CAP_DONE`` and ``IRQ_STATUS.CAP_DONE``.
With ``smp_valid`` held high the 8,192 samples take 2,048 cycles, 2.41 us at 850 MHz and 2.16 us at 950 MHz.
``CMD.CAP_ABORT`` stops an armed or running capture and keeps the words written so far.
``CMD.CAP_TRIG`` is ignored unless a capture is armed or is armed by the same write.
A write with both ``CAP_ARM`` and ``CAP_ABORT`` leaves an idle capture idle with ``CAP_COUNT`` 0 and ``CAP_DONE`` low, and acts as ``CAP_ABORT`` alone on an armed or running capture.

A capture word holds the four lanes, lane 0 in bits 15:0.
Word ``n`` is in macro ``n / 256``, row ``n mod 256``.

Capture source
~~~~~~~~~~~~~~

``CTRL.CAP_SRC`` selects the stream that a capture stores.
At 0 it stores the raw groups, each 12-bit code sign-extended to 16 bits.
At 1 it stores the corrected groups exactly as they leave the east port, so a word equals the ``cor_data`` of one cycle with ``cor_valid`` high.
Release 1.0 has no ``CAP_SRC`` and always stores the raw groups.

The source is taken from ``CTRL.CAP_SRC`` in the core cycle in which ``CMD.CAP_ARM`` is accepted, and it holds until the capture ends or is aborted.
A write of ``CAP_SRC`` while a capture is armed or running therefore changes only the next capture.
A core reset sets ``CAP_SRC`` to 0 and ends any capture.

The capture reads its stream at one stage of the pipeline: raw groups in stage 2, corrected groups in stage 12, the east port register.
A group keeps its trigger on its way through the corrector, so a corrected group is triggered when its raw group was sampled with ``smp_trig`` and ``smp_valid`` high.
The rules above apply to either stream: the first triggered valid group, or the first valid group after a ``CMD.CAP_TRIG``, is word 0, and every later valid group is stored until 2,048 words are written or the capture is aborted.
``CAP_COUNT``, ``STATUS`` and ``IRQ_STATUS.CAP_DONE`` behave the same for both sources.

A command acts in one core cycle, called A here for the arm.
The capture is armed from cycle A+1, and a group is a candidate for word 0 if it sits in the stage that the capture reads in cycle A+1 or later.
A ``CMD.CAP_TRIG`` acting in cycle T starts the capture on the first valid group in that stage in cycle T+1 or later.
A ``CMD.CAP_ABORT`` acting in cycle B stores no group that sits in that stage in cycle B or later, so an abort in the cycle that would write word 2,047 leaves 2,047 words and ``CAP_DONE`` low.
A corrected group sits in stage 12 ten cycles after its raw group sat in stage 2.
In corrected mode every command therefore meets the groups that were sampled at the west port 10 cycles earlier than those it meets in raw mode.
Here a group sampled in cycle c is the one on the west port in cycle c, which the edge that ends that cycle takes into stage 1, so it sits in stage k in cycle c+k.
This gives the following outcomes for a raw and a corrected capture of one input stream, each with its arm acting in cycle A:

* Both started by ``smp_trig`` and run to 2,048 words: they hold the same groups, the corrected capture holding the correction of each raw word, unless a valid group with ``smp_trig`` high is sampled at the west port in one of the cycles A-11 to A-2.
  Such a group is still ahead of stage 12 after the arm but already past stage 2, so it starts the corrected capture and not the raw one.
* Both started by the same ``smp_trig`` group and aborted in the same cycle B: they begin with the same group, and the corrected capture holds fewer words, by the valid groups sampled in cycles B-12 to B-3 (N and N-10 words with ``smp_valid`` held high).
* Both started by ``CMD.CAP_TRIG`` acting in the same cycle T: the raw capture begins with the first valid group sampled in cycle T-1 or later, the corrected capture with the first valid group sampled in cycle T-11 or later.
  With ``smp_valid`` held high the corrected buffer is therefore 10 groups ahead of the raw one, and an abort leaves the same number of words in both.

Readback is the same for both sources.

``CAP_ADDR`` selects a 32-bit half of a word: bits 11:1 are the word and bit 0 the half (0 for lanes 0 and 1).
A read of ``CAP_DATA`` returns that half and then increments ``CAP_ADDR``, wrapping at 4,096.
While a capture is armed or running, a read of ``CAP_DATA`` completes with ``apb_pslverr`` high, returns zero, and leaves ``CAP_ADDR`` unchanged.

APB
---

APB3 with wait states.
``ID`` and ``APB_STATUS`` are APB registers and complete in the first access cycle.
Every other register is a core register. Its transfer is passed to the core through a four-phase handshake and completes with wait states once the core has carried it out.
An address not listed passes to the core like a core register and completes with ``apb_pslverr`` high.
The core carries out APB transfers in the order they were issued, one at a time.
A write completes after its effect has been applied in the core. Writes to read-only registers, ``ID`` and ``APB_STATUS`` included, are ignored without an error.
A write of ``CTRL`` acts in core cycle 10 or 11 after the rising ``pclk`` edge that ends its setup phase (11 or 12 in the 950 MHz grade), counting as cycle 1 the core cycle that begins at the first rising ``clk`` edge after that ``pclk`` edge, and a write of ``CMD`` one core cycle later.
A write of any other writable register acts in the same cycle as one of ``CTRL``, except that the load request of a ``BIN_SEL`` write acts one cycle later, like ``CMD``. A register written in cycle W holds the new value from cycle W+1.
The spread of one cycle comes from the phase of the two clocks and the core's two-flop synchronizer. The counts hold with ``pclk`` at 100 MHz and the request reaching the synchronizer's first flop less than half a core period before or after the ``clk`` edge at that flop, counting the ``pclk`` insertion at the request register and the ``clk`` insertion at the synchronizer; at the bounds the count is one of the two alone, and beyond them both counts move by one. The functional constraints of both products, ``ale_top_lp10`` and ``ale_top_950_lp10``, bound that path both ways, so sign-off checks it. The levels before release 1.10 bound the crossing to one core period of data path alone, so nothing holds the condition there; on ``ale_top_lp_metal``, the 850 MHz product of release 1.8, the request reaches the flop 193 ps after that edge at SS on sign-off's extraction, and the other levels and corners were not read.
Bits outside the listed fields read as 0 and ignore writes (``PLL_K`` is not sign-extended).

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x414C4503
     - identification (0x414C4501 in release 1.0, 0x414C4502 in releases 1.1 to 1.3)
   * - 0x004
     - ``APB_STATUS``
     - RO
     - 0x1
     - 0 ``CORE_IN_RESET``
   * - 0x010
     - ``CTRL``
     - RW
     - 0
     - 0 ``PLL_EN``, 1 ``LMS_EN``, 2 ``AUTO_SWAP``, 3 ``USE_BG``, 4 ``CAP_SRC`` (from release 1.1)
   * - 0x014
     - ``BIN_SEL``
     - RW
     - 0
     - 5:0 bin; a write requests a load
   * - 0x018
     - ``CMD``
     - WO
     - 0
     - 0 ``LOAD``, 1 ``SWAP``, 2 ``CAP_ARM``, 3 ``CAP_TRIG``, 4 ``CAP_ABORT``; reads as 0
   * - 0x01C
     - ``STATUS``
     - RO
     - 0x800
     - 0 ``PLL_LOCKED``, 1 ``TONE_ALLOWED``, 2 ``LMS_ACTIVE``, 3 ``SHADOW_COMPLETE``, 4 ``LOAD_BUSY``, 5 ``SWAP_BUSY``, 6 ``CAP_ARMED`` (from the arm until the capture starts), 7 ``CAP_RUNNING`` (from then until the capture ends or is aborted), 8 ``CAP_DONE``, 9 ``BIN_EMPTY``, 10 ``LOADED_FROM_BG``, 11 ``ACTIVE_CURRENT``, 21:16 ``ORTH_BIN``
   * - 0x020
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - 0 ``CAP_DONE``, 1 ``LOCK_LOST``, 2 ``SWAP_REFUSED``, 3 ``BIN_EMPTY``, 4 ``LOCK_ACQUIRED``
   * - 0x024
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``
   * - 0x030
     - ``TONE``
     - RW
     - 0
     - 9:0 tone bin ``B``
   * - 0x034
     - ``OSC_K``
     - RW
     - 0
     - 13:0 nominal oscillator coefficient, cos(2 pi B / 1536) at scale 2^13
   * - 0x038
     - ``OSC_Q``
     - RW
     - 0x1000
     - 13:0 quadrature scale, tan(pi B / 1536) at scale 2^12, unsigned
   * - 0x040
     - ``PLL_GAIN``
     - RW
     - see the PLL note
     - 3:0 ``KP``, 11:8 ``KI``, 19:16 ``AMP_K``
   * - 0x044
     - ``PLL_LOCK``
     - RW
     - see the PLL note
     - 15:0 lock threshold
   * - 0x048
     - ``PLL_K``
     - RO
     - 0
     - 13:0 present oscillator coefficient
   * - 0x050
     - ``LMS_CFG``
     - RW
     - 0x204
     - 3:0 ``WIN``, 11:8 ``MU``
   * - 0x054
     - ``LMS_COUNT``
     - RO
     - 0
     - 15:0 updates since the last load
   * - 0x060 to 0x070
     - ``ORTH0`` to ``ORTH4``
     - RO
     - identity
     - ``a0`` to ``a4``, sign-extended
   * - 0x074 to 0x084
     - ``ACTIVE0`` to ``ACTIVE4``
     - RO
     - identity
     - active ``c0`` to ``c4``, sign-extended
   * - 0x0A0
     - ``MEM_ADDR``
     - RW
     - 0
     - 1:0 word, 7:2 row, 8 bank (0 foreground, 1 background)
   * - 0x0A4
     - ``MEM_DATA``
     - RW
     - none
     - one 32-bit word of the addressed row
   * - 0x0B0, 0x0B4
     - ``FG_VALID_LO``, ``FG_VALID_HI``
     - RO
     - 0
     - foreground row valid flags, bins 31:0 and 63:32
   * - 0x0B8, 0x0BC
     - ``BG_VALID_LO``, ``BG_VALID_HI``
     - RO
     - 0
     - background row valid flags
   * - 0x0C0
     - ``CAP_ADDR``
     - RW
     - 0
     - 11:0 half-word index
   * - 0x0C4
     - ``CAP_DATA``
     - RO
     - none
     - capture half-word
   * - 0x0C8
     - ``CAP_COUNT``
     - RO
     - 0
     - 11:0 words written by the last capture (2,048 reads as 0x800)

``CMD`` bits written together act in the same core cycle.
``IRQ_STATUS`` bits are set by their events and cleared by writing 1. ``apb_irq`` is high while any bit of ``IRQ_STATUS`` is set with its bit of ``IRQ_ENABLE``, two to three ``pclk`` periods after the core sets it.

Lock events
~~~~~~~~~~~

``LOCK_LOST`` is set when ``PLL_LOCKED`` falls, and ``LOCK_ACQUIRED`` when it rises, provided that ``CTRL.PLL_EN`` is set in the core cycle after the change.
A driver that clears ``PLL_EN``, for example to program a new tone, therefore takes no interrupt for its own write.
The rule gates the events alone. A bit that is already set stays set through a disable until it is written with 1, so a ``LOCK_LOST`` from a loss while enabled is kept.
Up to release 1.3 every change of ``PLL_LOCKED`` was recorded, and clearing ``PLL_EN`` while the PLL was locked set ``LOCK_LOST``.

``PLL_LOCKED`` changes only at a window end while ``PLL_EN`` is set, and when the PLL is disabled.
For a write of ``PLL_EN = 0`` that acts in core cycle W:

* ``CTRL.PLL_EN`` is low from cycle W+1.
* The PLL's clock gate is still open in W+1, and ``PLL_LOCKED`` is cleared at the edge that ends W+1. That fall is not recorded.
* ``PLL_LOCKED`` can be high with ``PLL_EN`` low in cycle W+1 alone.

.. list-table:: Lock changes near a disable that acts in cycle W
   :header-rows: 1

   * - change of ``PLL_LOCKED``
     - at the edge that ends cycle
     - outcome
   * - rise at a window end
     - W-1 or earlier
     - ``LOCK_ACQUIRED`` set
   * - fall at a window end
     - W-1 or earlier
     - ``LOCK_LOST`` set
   * - rise at a window end
     - W
     - not recorded, and the lock lasts for cycle W+1 alone
   * - fall at a window end
     - W
     - not recorded
   * - fall by the disable
     - W+1
     - not recorded

A lock that rises at the edge that ends W-1 sets ``LOCK_ACQUIRED``, and its fall at the disable sets nothing.
``apb_irq`` follows ``IRQ_STATUS`` and ``IRQ_ENABLE`` as above, so a disable with the status clear leaves it low.

Coefficient memory window
~~~~~~~~~~~~~~~~~~~~~~~~~

A row is reached as four 32-bit words, word 0 holding bits 31:0.
Each access to ``MEM_DATA`` other than a refused write increments the word of ``MEM_ADDR``, wrapping from 3 to 0 within the row.

* A read of ``MEM_DATA`` reads the addressed row of either bank from its SRAM, through the arbitration above, and returns the word.
* A write of ``MEM_DATA`` to the foreground bank stores the word in a staging buffer. The write of word 3 writes the whole staged row, with its upper half zero, and makes the row valid.
* A write of ``MEM_DATA`` to the background bank completes with ``apb_pslverr`` high, has no effect and leaves ``MEM_ADDR`` unchanged.

Reading a row that is not valid returns the SRAM's contents, which are random after power-up.

Scan and test
-------------

With ``test_mode`` high every clock gate is open. ``scan_en`` selects shift. Eight chains run from ``scan_in`` to ``scan_out``. Their order is given by the scan definition that the flow writes.
