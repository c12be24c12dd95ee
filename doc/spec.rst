Amble-DLM specification
=======================

Amble-DLM is the downstream power and tilt leveling monitor of the cable
amplifier. It is a flat hard macro, ``amble_dlm``, on IHP SG13G2. It
channelizes the tuner's complex baseband into 256 bins, integrates bin power
over a dwell, sums bins into up to 64 firmware-defined windows, converts the
sums to log2 levels, fits level and slope over the pilot windows, and closes a
proportional-integral loop on a 10-bit gain code and an 8-bit tilt code for
the equalizer control block, within a code range that firmware sets for the
board's amplifier.

The core clock ``clk_core`` runs at 137.5 MHz (7.2727 ns). The register port
has its own clock ``clk_reg`` at 20 MHz. Ports, registers and resets are
specified in :doc:`interface`. This document gives the data path, its number
formats, the frame schedule, the memories, the clocks and modes, and the
floorplan.

Notation
--------

All arithmetic is on two's complement integers. The following operators are
used throughout, and the reference model implements exactly these.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - operator
     - meaning
   * - ``rne(v, s)``
     - ``v / 2**s`` rounded to the nearest integer, ties to the even integer.
       With ``q = floor(v / 2**s)`` and ``r = v - q * 2**s``, the result is
       ``q + 1`` when ``r > 2**(s-1)`` or when ``r == 2**(s-1)`` and ``q`` is
       odd, else ``q``. ``rne(v, 0) = v``.
   * - ``sat(v, n)``
     - ``v`` clamped to the signed ``n``-bit range ``[-2**(n-1), 2**(n-1)-1]``
   * - ``usat(v, n)``
     - ``v`` clamped to ``[0, 2**n - 1]``
   * - ``clamp(v, lo, hi)``
     - ``min(max(v, lo), hi)``, which is ``v`` clamped to ``[lo, hi]``, and
       ``hi`` when ``lo > hi``
   * - ``bitrev8(k)``
     - the eight bits of ``k`` in reverse order
   * - ``asr(v, s)``
     - ``floor(v / 2**s)``, an arithmetic shift right

Every multiply whose result is scaled down is rounded with ``rne``. Products
that are not scaled are exact.

Data path
=========

Samples, segments, blocks and frames
------------------------------------

A sample is a 14-bit I and a 14-bit Q value, presented with ``smp_valid``.
Samples arrive at most once every 6 core cycles (22.9 Msps at full rate). A
valid sample that arrives fewer than 6 cycles after the previous accepted
sample is dropped and sets ``STATUS.SPACING``. ``smp_start`` is read only
with ``smp_valid`` and marks the first sample of a new tuner segment.

Samples are ignored while ``CTRL.EN`` is 0. When ``CTRL.EN`` goes from 0 to 1
the segment state is "no segment", and samples are ignored until the first
sample with ``smp_start``, which begins segment 0. An ignored sample is not
counted in ``SAMPLE_COUNT``. While ``CTRL.EN`` is 1 the spacing check comes
first: a sample fewer than 6 cycles after the last sample counted in
``SAMPLE_COUNT`` is dropped and flagged, even before the first segment, and
only a counted sample starts the next spacing interval. Each later
``smp_start`` moves segment ``s`` to ``(s + 1) mod (SEG_COUNT + 1)``, with
``SEG_COUNT`` as it stands then, so that there are 1 to 16 segments.

Within a segment, samples are numbered from 0 at the ``smp_start`` sample. A
block is 256 consecutive samples, and ``k`` (0 to 255) is a sample's position
in its block. A ``smp_start`` in the middle of a block discards that partial
block. The first three blocks of a segment only fill the delay lines. Every
later complete block is a frame and is transformed. Every frame carries the
segment number that was current at its first sample, and all later processing
of the frame and of its dwell uses that tag, never the live segment number.

Dwells
------

``DWELL`` consecutive frames of one segment form a dwell (``DWELL`` is
programmable from 2 to 255; a value of 0 or 1 acts as 2). The frames of a
segment are numbered from 0, and while ``DWELL`` does not change, frame ``f``
is position ``f mod DWELL`` of its dwell. Each dwell takes ``DWELL`` as it
stands at its first sample, so a write applies from the next dwell. A dwell is
complete at the last sample of its last frame. Dwells follow each other on the
same segment until the next ``smp_start``. A ``smp_start`` after the first
sample of a dwell and before its last sample abandons that dwell, increments
``ABANDON_COUNT`` and sets ``STATUS.ABANDON``. An abandoned dwell updates no
level, fit, code or histogram. A ``smp_start`` during the three fill blocks
abandons nothing. Frames of an abandoned dwell are still processed and counted
in ``FRAME_COUNT``.

Clearing ``CTRL.EN`` stops sample acceptance at once. Frames that are
complete and dwell ends that have begun are finished. A dwell left open is
dropped when ``CTRL.EN`` rises again, without counting as abandoned.

Polyphase window
----------------

Let ``x_j[k]`` be sample ``k`` of the block ``j`` blocks before the current
one (``x_0`` is the current block). Coefficient word ``k`` holds four Q1.15
taps, tap ``h_j[k]`` in bits ``[16j+15:16j]``. For each component (I and Q)
the window output is

.. code-block:: text

   y[k] = sat( rne(h_0[k]*x_0[k], 13) + rne(h_1[k]*x_1[k], 13)
             + rne(h_2[k]*x_2[k], 13) + rne(h_3[k]*x_3[k], 13), 16 )

so that a 14-bit input with a unit tap fills the 16-bit output range. The
past three blocks stand in the delay lines ``u_dly0`` to ``u_dly2``: word
``k`` holds I in bits ``[13:0]`` and Q in bits ``[29:16]``. Each sample reads
word ``k`` of all three lines and then overwrites word ``k`` of the line that
holds the oldest block.

On its way into the transform banks the 16-bit result is rounded to the
transform width ``TRANSFORM_WIDTH`` (``W``, 12 to 16)::

   v = sat(rne(y, 16 - W), W)

The banks keep a 16-bit field per component, I in bits ``[15:0]`` and Q in
bits ``[31:16]``, sign-extended from ``W`` bits.

Transform
---------

The transform is a 256-point radix-2 decimation-in-frequency FFT, computed in
place with one butterfly per cycle. With ``a[0..255]`` the frame in natural
order, stage ``s`` (0 to 7) has span ``m = 128 >> s``, and every address ``p``
whose bit ``7-s`` is 0 forms a butterfly with ``q = p + m`` and twiddle index
``t = (p mod m) << s``:

.. code-block:: text

   u     = a[p] + a[q]                      (exact, per component)
   d     = a[p] - a[q]
   a[p]  = sat(rne(u, 1), W)                (per component)
   re    = d.re * w.re - d.im * w.im        (exact)
   im    = d.re * w.im + d.im * w.re
   a[q]  = sat(rne(re, 16), W), sat(rne(im, 16), W)

Each stage therefore halves the data (by 2 in the sum, and by 2 in the
product, which also removes the 15 fraction bits of the twiddle). Butterfly
outputs saturate, in the model too: with full-scale I and Q the first stage's
difference product reaches 46,340 for ``W = 16``.

The twiddle ``w = exp(-2*pi*j*t/256)`` is formed from a quarter-wave table of
65 Q1.15 values ``c[i] = min(32767, round(32768 * cos(2*pi*i/256)))``:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``t``
     - ``w.re``
     - ``w.im``
   * - 0 to 64
     - ``c[t]``
     - ``-c[64 - t]``
   * - 65 to 127
     - ``-c[128 - t]``
     - ``-c[t - 64]``

The table, ``i`` from 0 to 64::

   32767 32758 32729 32679 32610 32522 32413 32286 32138 31972 31786 31581
   31357 31114 30853 30572 30274 29957 29622 29269 28899 28511 28106 27684
   27246 26791 26320 25833 25330 24812 24279 23732 23170 22595 22006 21403
   20788 20160 19520 18868 18205 17531 16846 16151 15447 14733 14010 13279
   12540 11793 11039 10279  9512  8740  7962  7180  6393  5602  4808  4011
    3212  2411  1608   804     0

After stage 7, transform output ``k`` stands at address ``bitrev8(k)``.

Bins
----

Bins are numbered in frequency order: bin ``b`` is transform output
``k = b XOR 128``, so bin 0 is the lowest frequency of the segment and bin 128
is its centre. Bin ``b`` stands at address ``bitrev8(b XOR 128)``. Window
bounds are given in bins.

Bin power and accumulation
--------------------------

For each bin of a frame, ``P = I*I + Q*Q`` (exact, at most 32 bits unsigned)
from the ``W``-bit transform outputs. Over a dwell the per-bin accumulator is

.. code-block:: text

   A[b] = usat(P_0[b] + P_1[b] + ... + P_(DWELL-1)[b], 40)

Saturation is applied after each addition, which for non-negative terms is
the same as saturating the total. The accumulators stand in ``u_acc``, one
48-bit word per bin in bank address order, the 40-bit value in bits
``[39:0]``. The first frame of a dwell writes its powers without reading,
which clears the store. Inner frames read, add and write. The last frame of a
dwell reads only, and its sums go straight to the window sums.

Windows and window sums
-----------------------

Each of the 64 windows has an enable, a pilot flag, a segment number, a start
bin and a stop bin (``WINDOW`` registers). A window covers the bins from
``start`` to ``stop`` inclusive. At the end of a dwell of segment ``s``, the
enabled windows of segment ``s`` are taken in index order and each is
accepted or rejected:

1. A window with ``start > stop`` is rejected.
2. A window whose ``start`` is below the ``start`` of the last accepted
   window of this walk is rejected.
3. A window is rejected when two accepted windows of this walk already cover
   its ``start`` bin (their ``stop`` is at least its ``start``).
4. Otherwise it is accepted.

These rules keep at most two windows over any bin, so the sums are formed in
one walk over the bins in frequency order with two running sums. An accepted
window gets ``S = usat(A[start] + ... + A[stop], 40)``. A rejected window's
level becomes invalid, its fresh flag is cleared, and ``STATUS.TABLE`` is
set. A rejected enabled pilot therefore holds off the fit until the table is
corrected and the window measured again. Windows of other segments
are not touched.

Levels
------

A window sum is converted to a Q6.10 base-2 logarithm (16 bits, unsigned).
For ``S = 0`` the level is 0. Otherwise, with ``n`` the position of the
leading one (0 to 39):

.. code-block:: text

   m     = floor(S * 2**15 / 2**n) - 2**15     (15 bits below the leading one)
   i     = m >> 10                             (table index, 0 to 31)
   r     = m & 1023
   frac  = T[i] + rne((T[i+1] - T[i]) * r, 10)
   level = 1024 * n + frac

``T[i] = round(1024 * log2(1 + i/32))`` for ``i`` from 0 to 32::

      0   45   90  132  174  214  254  292  330  366  402  436  470  504
    536  568  599  629  659  689  717  745  773  800  827  853  879  904
    929  953  977 1001 1024

An accepted window's level is written to its ``LEVEL`` register with the
valid and fresh flags set. A window's level is made invalid, and its fresh
flag cleared, when its ``WINDOW`` register is written and when ``CTRL.EN``
goes from 0 to 1.

Fit
---

The fit runs at the end of a dwell when every enabled pilot window is fresh,
that is, has a new level since the last fit. The fit then uses every enabled
pilot window with a valid level. Its frequency is
``x = 256 * segment + ((start + stop) >> 1) - 128``, counted in bins from the
centre of segment 0, and its level is ``y``. With ``u = x - FIT_REF``:

.. code-block:: text

   n, Su, Sy, Suu, Suy   sums over the pilots (exact)
   D  = n * Suu - Su * Su
   Na = Sy * Suu - Su * Suy
   Nb = n * Suy - Su * Sy
   fit_level = div(Na, D, 0, 20)      level at FIT_REF, Q9.10, signed 20 bits
   fit_slope = div(Nb, D, 16, 24)     slope, 2**-26 log2 per bin, signed 24 bits

   div(N, D, k, bits) = sign(N) * min(floor(|N| * 2**k / D), 2**(bits-1) - 1)

The fit is invalid when ``D`` is 0, which happens with fewer than two distinct
pilot frequencies. With no enabled pilot window every pilot is trivially
fresh, so the fit runs at every dwell end and is invalid. An invalid fit sets ``STATUS.FIT``, clears
``STATE.FIT_VALID``, and leaves ``FIT_LEVEL``, ``FIT_SLOPE`` and the loop
state as they were, apart from the range limit that the strobe applies (see
`Loop`_). A valid fit updates ``FIT_LEVEL`` and ``FIT_SLOPE`` and sets
``STATE.FIT_VALID``. Every fit, valid or not, clears the fresh flag of every
window. ``STATE.FIT_VALID`` is cleared when ``CTRL.EN`` goes from 0 to 1.

The two divisions are shift-subtract divisions of the magnitudes, one
quotient bit per cycle, with one shift, one multiplexer and one adder, as the
reference document "A 16nm 0.042mm^2 0.66uJ/Ops Lightweight MLWE PQC KEM
with Cryptanalysis-ASIC Co-optimization" describes for its modular division
(Section 2, Architecture). Quotients that do not fit are saturated as
``div`` states; the divider detects this before its first step.

Loop
----

After a valid fit, and only then, the loop advances once if ``CTRL.LOOP`` is
1. Because the fit waits until every pilot has been measured again, each
pilot error is integrated once per measurement, however many segments or
dwells pass in between. The gain integrator ``Ig`` has 12 fraction bits and
the tilt integrator ``It`` has 16. Each code and its integrator are limited
to the code range that firmware sets in ``GAIN_RANGE`` and ``TILT_RANGE``
(``GAIN_MIN`` to ``GAIN_MAX`` and ``TILT_MIN`` to ``TILT_MAX``) at every
strobe and at the rise of ``CTRL.EN``. An update is

.. code-block:: text

   eg   = LEVEL_TARGET - fit_level
   et   = SLOPE_TARGET - fit_slope
   Ig   = clamp(Ig + KI_G * eg, GAIN_MIN * 2**12, GAIN_MAX * 2**12)
   It   = clamp(It + KI_T * et, TILT_MIN * 2**16, TILT_MAX * 2**16)
   rg   = rne(Ig + KP_G * eg, 12)
   rt   = rne(It + KP_T * et, 16)
   gain = clamp(rg, GAIN_MIN, GAIN_MAX)
   tilt = clamp(rt, TILT_MIN, TILT_MAX)

The limit is ``min(max(v, MIN), MAX)`` for codes and integrators alike, so
the maximum wins where firmware sets a minimum above it. The lines of an
update run in order, so ``rg`` and ``rt`` are formed from the integrators
after their limit. The integrators are limited in their own scale and
therefore never wind up beyond the range.
With the range at its reset values (0 to 1023 and 0 to 255) these are
exactly the clamps to the formats of the codes.

At a strobe without an update (``CTRL.LOOP`` is 0, or the dwell end gave no
valid fit), the held codes and integrators are limited to the range as it
stands at that strobe:

.. code-block:: text

   Ig   = clamp(Ig, GAIN_MIN * 2**12, GAIN_MAX * 2**12)
   It   = clamp(It, TILT_MIN * 2**16, TILT_MAX * 2**16)
   gain = clamp(gain, GAIN_MIN, GAIN_MAX)
   tilt = clamp(tilt, TILT_MIN, TILT_MAX)

With each minimum at most its maximum, every strobe therefore presents codes
within the range, whether or not the loop advanced.

When ``CTRL.EN`` goes from 0 to 1, the codes and integrators are loaded at
once with ``CODE_INIT`` limited to the range as it then stands:
``eq_gain = clamp(GAIN_INIT, GAIN_MIN, GAIN_MAX)``,
``eq_tilt = clamp(TILT_INIT, TILT_MIN, TILT_MAX)``, ``Ig = eq_gain * 2**12``
and ``It = eq_tilt * 2**16``. After reset they are 512 and 128. Apart from
this load, the codes change only at a strobe. A write of ``GAIN_RANGE`` or
``TILT_RANGE`` alone never changes them, so they can lie outside a newly
written range until the next strobe, or until the rise of ``CTRL.EN`` while
no dwell ends. The reset codes are likewise not limited before ``CTRL.EN``
rises. A range write that meets a dwell end is held off like the other loop
settings (see `Dwell-end order`_).

``STATUS.RANGE`` is set at a strobe where, for gain or tilt, the code before
the range limit lies outside ``[MIN, MAX]``, that is, below ``MIN`` or above
``MAX``. At an update that code is ``rg`` or ``rt``, which has not been
clamped to the code's format, so with the range at its reset values an rne
result below 0, or above 1023 for gain or 255 for tilt, sets
``STATUS.RANGE``. At a strobe without an update it is the held code. Where a minimum is above its maximum
no value lies in the range, so every strobe sets ``STATUS.RANGE``.

``eq_strobe`` pulses for one core cycle at the end of every complete dwell,
after the codes of that dwell are on ``eq_gain`` and ``eq_tilt``, whether the
codes moved or not. ``STATUS.DWELL`` is set with it and ``DWELL_COUNT``
counts it.

The code range, ``STATUS.RANGE`` and ``IRQ_EN[7]`` come with release 2.1.
Release 2.0 reads 0 at 0x017 and 0x018, in ``STATUS[7]`` and in
``IRQ_EN[7]``, and ignores writes to them. Its loop behaves as release 2.1
with the range at its reset values, without ``STATUS.RANGE``.

Alarms and histograms
---------------------

After the fit step of a dwell end, every window accepted in that dwell is
compared with the latest valid fit (this dwell's, or an earlier one since
``CTRL.EN`` rose, even when a later fit was invalid and
``STATE.FIT_VALID`` reads 0). Without a valid fit no window is compared. With ``u`` the
window's centred frequency as in the fit:

.. code-block:: text

   pred = fit_level + rne(fit_slope * u, 16)
   dev  = level - pred
   h    = clamp(asr(dev, HIST_SHIFT) + 8, 0, 15)

If ``CTRL.HIST`` is 1, counter ``h`` of the window is incremented, saturating
at 65,535. If ``|dev| > ALARM_LIMIT``, the window's ``ALARM`` bit and
``STATUS.ALARM`` are set. The 16 counters of window ``w`` stand in ``u_hist``
words ``4w`` to ``4w+3``, counter ``h`` in word ``4w + (h >> 2)``, bits
``[16(h mod 4)+15 : 16(h mod 4)]``.

An update reads a word and writes it three cycles later. A firmware
read-and-clear of a histogram word is one operation on the store, and it is
held off while an alarm update of the same word is in flight, so the cleared
counts never return and no increment is lost. ``CTRL.HIST_CLEAR`` clears the
whole store in 256 cycles.

Dwell-end order
---------------

At the end of a dwell the steps run in this order: last-frame power pass and
window sums, levels, fit, loop, ``eq_strobe``, alarms and histograms. Register
writes that change their inputs (``WINDOW``, the targets, gains, ``FIT_REF``,
the code range and the alarm settings) are held off while a dwell end is in
flight, and take effect after it. A dwell end is in flight, and ``STATE[1]``
reads 1, from its last sample until its alarm and histogram updates end. A
write that takes effect within two cycles of the last sample may come before or
after the dwell end. ``CTRL.LOOP`` and ``CTRL.HIST`` are not held off, and a
dwell end uses the value at the step that reads it. Alarm and histogram updates
end within 3,000 cycles of the dwell's last sample.

Frame schedule
==============

One frame takes 1,536 cycles at the full input rate. The transform banks hold
two frames: frame ``n`` uses address half ``n mod 2`` in both banks.

Bank mapping
------------

Inside a half, address ``a`` (0 to 255) stands in bank ``parity(a)`` at word
``128 * half + (a >> 1)``, where ``parity`` is the XOR of the eight address
bits. The two operands of every butterfly differ in exactly one address bit,
so they always lie in different banks, and a butterfly reads both in one
cycle and writes both back in one cycle without a clash. This is the bank
swap of the reference document cited above (Section 2, Architecture, the
in-place memory reuse with access scheduling of its NTT), applied to every
stage. Ports A write and ports B read while the transform runs.

Slots
-----

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - work
     - cycles
     - resources
   * - window
     - one result per sample, written 12 cycles after the sample
     - coefficient store, delay lines, one bank A-port write per sample
   * - transform
     - 1,024 butterflies; issue skips each slot whose write-back would meet a
       window write; at most 1,300 cycles from the frame's last sample
     - both banks, both ports
   * - power pass, inner frame
     - bank word order, two bins per word; while the banks are idle one bin
       every two cycles, while the next transform runs the B-port reads of
       the skipped slots
     - bank B ports, ``u_acc`` read-modify-write
   * - power pass, last frame of a dwell
     - bins in frequency order, one per cycle; accumulator read only
     - bank B ports, ``u_acc`` read

Every window write is known 12 cycles ahead, from the sample port, so the
transform skips exactly the slots whose write-back would use the A port that
the window writes. This holds at any sample spacing of 6 or more, irregular
spacing included. The last-frame pass delays the next transform by about 30
cycles; the next inner frame, which does not delay its successor, recovers
this, which is why ``DWELL`` is at least 2. In the implementation the
last-frame pass starts right after the last butterfly issue and ends within
1,495 cycles of the frame's last sample at 6-cycle spacing, so it does not
delay the next transform and the read deadline is never approached.

Every pass reads each address before the window writes the next-but-one frame
into it. For inner frames both walk in address order, and the pass starts
earlier and runs faster. For the last frame, the frequency-order read ends
before the window reaches the addresses concerned when the transform ends
within 1,365 cycles of the frame's last sample. The RTL carries assertions
that no bank port has two users in a cycle and that every pass reads an
address before it is overwritten, and every testbench run executes them.

Leveling latency
----------------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step, counted from the dwell's last sample
     - ends by (cycles)
   * - last window result written
     - 12
   * - transform of the last frame
     - 1,300
   * - last-frame pass and window sums
     - 1,570
   * - log2 of the last window
     - 1,590
   * - fit sums, products and both divisions
     - 2,000
   * - loop update and ``eq_strobe``
     - 2,020

The limit is 2,400 cycles.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - instance
     - macro
     - use
   * - ``u_coef``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - window coefficients, read per sample, written by firmware
   * - ``u_dly0..2``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - the past three blocks
   * - ``u_bank0..1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - transform banks, A write, B read
   * - ``u_acc``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - per-bin 40-bit accumulators
   * - ``u_hist``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 64 windows of 16 counters of 16 bits

Each macro stands behind a wrapper (``sram_1p_256x32``, ``sram_1p_256x48``,
``sram_1p_256x64``, ``sram_2p_256x32``). The slow-corner read access is about
5.3 ns of the 7.27 ns period, so every read bus is captured in a register at
the macro's pin edge, with no logic in between, and read data is used two
cycles after the address. BIST inputs are tied off and ``A_DLY`` and
``B_DLY`` are tied to 1. The two ports of a bank never address the same word
in one cycle.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - clock
     - ``func``
     - ``shift``
   * - ``clk_core``
     - 137.5 MHz (7.2727 ns)
     - 25 MHz (40 ns)
   * - ``clk_reg``
     - 20 MHz, asynchronous to ``clk_core``
     - replaced by ``clk_core`` through ``clock_mux`` when ``test_mode`` is 1

Each domain has its own reset (``rst_core_n``, ``rst_reg_n``), asserted
asynchronously and released through ``reset_sync``. In test mode the
synchronizers are bypassed and the reset port drives the flops directly. The
register port crossing and the effect of each reset are specified in
:doc:`interface`.

Only a few dozen registers take data from the other clock domain. In
``clk_core`` they are the first flop of the request synchronizer and the
capture registers of address, write flag and write data (45 flops), which
load once, through their own clock gate, one cycle after the synchronized
request rises. In ``clk_reg`` they are the first flops of the acknowledge and
echo synchronizers and the ``reg_rdata`` register. The request synchronizer
samples the port's request flop, which is set at the ``clk_reg`` edge that
loads the holding registers, and never ``reg_req`` itself. Every path between
the two clocks ends at one of these, and its delay is bounded to one core
period without a hold check. The address decode, the register writes and the
read multiplexer start at the capture registers and are timed as ordinary
``clk_core`` logic, with hold, derates and uncertainty.

The read multiplexer has two register stages. The select stage decodes the
captured address into 42 selects: one for each of the 23 registers from
``ID`` to ``ABANDON_COUNT``, two one-hot groups of eight for the upper and
lower three bits of the entry that the ``WINDOW`` and ``LEVEL`` tables
share, and one each for the two tables and ``HIST_HIGH``. The data stage
ANDs the two entry groups into 64 entry selects and forms a balanced AND-OR
tree of the selected values per bit into the read data register. The two
groups take a quarter of the flops of a full one-hot entry select, which
kept the starting utilization within half a point of 54%. The address fan-out and the
64-way selection are thus never in one cycle. The select registers load
through their own clock gate when the register bank takes a read. A
``HIST_LOW`` read bypasses them. Its word from ``u_hist`` goes into the read
data register (bits [31:0]) and ``HIST_HIGH`` (bits [63:32]) at the edge
after the store's output register holds it.

Full scan: every flop is a scan flop, stitched into eight balanced chains in
placement order on ``clk_core``. The scan ports stand in the RTL with
``scan_out`` tied low and are stitched by the flow. No chain ends on the
first stage of a synchronizer.

Power
=====

Clock gating has two levels. A band gate near the root serves each logic band
and is enabled only while a sample, a pass, a dwell-end step or a register
access is in flight. Unit gates below it, placed next to their units, serve
the window, the transform, the power pass, the window sums, log2 and fit,
the loop, the alarms, and the register bank (by write enable). The SRAM clock
pins are behind the gates of their users. The window has three gates. Its
datapath gate clocks the operand, product, sum and window write registers
for eight cycles per sample of a frame and never for a fill-block sample.
Its delay-line gate clocks the three delay lines and their read registers
for the read and the write of each sample. Its unit gate clocks the stage
flags, the coefficient handshake and the coefficient store, because a
coefficient write can start in any cycle in which that gate is open. At most
2% of the flops stay ungated: the sample port capture, the synchronizers and
the enable logic.

Multiplier operands are held in enabled registers so that an idle multiplier
sees no toggles. Gate enables are registered one cycle ahead so that they
meet the early clock at the gates.

The layout keeps this structure but may copy a gate: a gate whose registers
spread over more than 600 um (half perimeter) becomes one copy for each group
of nearby registers, on the same clock, enable and test enable. The band
gates stay beside the clock pin, each driving its band through a buffer.

The targets are idle standard-cell power at most 15% and half-rate power at
most 60% of full-load power, and at least 85% of flops behind clock gates.

Floorplan
=========

The die is a 3:2 rectangle sized for 54% starting utilization, counting cells
and macros over the core, with every flop counted as its scan flop. The
outline was fixed at RTL freeze at 2092.25 by 1394.83 um (2,918,400 um2 at
most), and a netlist change under freeze or an ECO keeps it. The first
estimate of 30,000 cells was corrected to about 55,000 logic cells and 7,000
scan flops at a transform width of 12, as synthesized in run r01. The
macros are horizontal strips that block Metal1 to Metal4, with their pins on
one long edge, so they are placed only R0 or MX with the pin edge facing the
logic. Four macro rows leave two logic bands:

.. list-table::
   :header-rows: 1
   :widths: 25 15 35 25

   * - row
     - orientation
     - macros, west to east
     - faces
   * - top edge
     - R0
     - ``u_coef``, ``u_dly0``
     - north band
   * - middle, upper
     - MX
     - ``u_dly1``, ``u_dly2``
     - north band
   * - middle, lower
     - R0
     - ``u_bank1``, ``u_acc``
     - south band
   * - bottom edge
     - MX
     - ``u_bank0``, ``u_hist``
     - south band

The plan put the window logic in the west of the north band, between its
four memories, the register bank and port in the east under the north pins,
the butterfly in the west of the south band between the two banks, the
power and window-sum logic under ``u_acc``, and log2, fit, loop and alarms in
the east beside ``u_hist`` and the east pins. As placed (run r20, the layout
picture of the README), the window and the sample port sit in the west of the
north band as planned and the butterfly in the west of the south band, but
the placer spreads the units that talk to the register bank over the middle
and the east: the alarms lie in the north band west of centre, the fit and
divider in the centre of the south band and in the channel east of
``u_dly2``, log2 with its level and window tables over most of the east of
both bands, the loop in the north-east corner, and the register bank between
them. The register bank's read path therefore spans the die, which is what
its two read stages and the remaining setup miss come from. The middle rows leave two
vertical channels of about 80 um, one at the west end for the window's bank
writes and one east of centre for register traffic and histogram data.

Pins: samples on the west edge, gain and tilt on the east, the register
port, ``irq``, ``clk_reg`` and ``rst_reg_n`` on the north, ``clk_core``,
``rst_core_n`` and the test ports on the south. Signal routing uses Metal1 to
TopMetal1. TopMetal2 belongs to the chip and carries nothing of the block.

The grid has Metal1 rails, horizontal Metal5 straps across the cells and
across each SRAM's Metal4 supply pins, and vertical TopMetal1 straps that are
also the block's supply pins. Static IR drop stays within 3% per rail with
the feed points that the integration notes give.

The clock enters at the south edge. The tree drives the gates and the SRAM
clock pins, and its insertion delay is at most 2.7 ns at the slow corner.
As built, every tree buffer is an ``sg13g2_buf_16``, leaves drive at most
eight sinks (the kit's fanout limit), and the tree stage aims at 2.6 ns on
the placement estimate, which the fitted wire values of run r15 bring within
about 20 ps of extraction, so 0.1 ns is left for repair and routing. A net
that still has more than eight loads after the builder is split into groups
of at most eight by halving its spread, and a register clock pin slower than
0.18 ns at the slow corner gets a buffer beside it (sign-off allows 150 ps
at the typical corner).
