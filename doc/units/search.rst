Search units
^^^^^^^^^^^^

Three units find the symbol rate, the frame start and the header.
``acq_resamp`` turns the frame buffer into symbols at a candidate rate and
rates how well that rate fits. ``acq_sof_corr`` looks for the start of frame
in the header pass and writes the 90 header symbols of its best peak into
bank 0 of the symbol store. ``acq_pls_dec`` reads them back and decodes the
signalling field. Every rule below is exact, so that the reference model and
the RTL give the same bits.

We assume that the samples are not matched-filtered, because the
channelizer cannot know the symbol rate. The symbols therefore carry some
intersymbol interference, which the equalizer removes later. The default
gains are chosen for a signal of about 40 sample units rms, which is where
the channelizer is expected to set its level.

Conventions
"""""""""""

All arithmetic is on two's complement integers. ``floor(v / 2^s)`` is an
arithmetic shift right, so it rounds towards minus infinity.
``sat_n(v)`` clamps ``v`` to the range of an ``n``-bit signed number.
``wrap16(v)`` keeps the low 16 bits of ``v`` as a signed number. Angles are
in turns, as signed 16-bit numbers with 16 fractional bits (0x4000 is a
quarter turn), and wrap around. ``sgn(v)`` is +1 for ``v >= 0`` and -1
otherwise.

The magnitude of a complex value ``(a, b)`` is approximated as

::

   mag(a, b) = max(|a|, |b|) + floor(min(|a|, |b|) / 4) + floor(min(|a|, |b|) / 8)

which is within 7% of the true magnitude.

Sample ``n`` of the pass (0 to 12,287) is lane ``n mod 4`` of frame buffer
word ``floor(n / 4)``, as a pair of 8-bit signed values ``x[n]``. Times and
rates are counted in samples with 16 fractional bits. A rate ``R`` is the
value of ``rs_rate`` (0x18000 to 0x3FFFF). ``rs_warm`` is 0 in a rate
pass and 1 in the header and carrier passes, and ``rs_start`` then holds
``d``.

Resampler
"""""""""

The resampler runs a timing NCO across the buffer. For every symbol it
interpolates two points, the on-time point ``t_k`` and the mid point
``m_k`` halfway back to the previous symbol. The on-time point becomes the
symbol, and both points feed the timing error detector and the rate metric.
A proportional-plus-integral loop corrects the step of the NCO.

A rate pass runs at one candidate rate and rates it. The header pass runs
at the winning candidate's rate, and the carrier passes repeat it, so they
produce the same symbols. Every rate pass starts from the same state, so
two rate passes at the same rate produce the same symbols too.

The first symbol of a rate pass lies at sample 4, which leaves room for the
interpolator and for the mid point at any rate. A header or carrier pass
starts ``d`` later, the start offset of the winning rate pass (below), so
its first symbol lies between samples 4 and 4 + R. With ``corr_j`` the
loop correction after symbol ``j`` (below), ``corr_j = 0`` for ``j < 0``,
and ``h_j`` the start step below:

::

   t_0      = 4 * 2^16                 (rate pass)
   t_0      = 4 * 2^16 + d             (header and carrier passes)
   m_0      = t_0 - R + floor(R / 2)
   step_k+1 = R - corr_(k-15) + h_(k-15)
   t_k+1    = t_k + step_k+1
   m_k+1    = t_k + floor(step_k+1 / 2)

The correction therefore reaches the NCO 16 symbols after the symbol whose
error produced it. This delay is part of the definition, whatever the
pipeline does in a given cycle. Symbol ``k`` is the last of the pass when
``floor(t_k+1 / 2^16) >= 12286``, so every symbol has its four interpolator
samples inside the buffer. At 2.0 samples per symbol a pass without
corrections has 6,141 symbols.

Start step and start offset
"""""""""""""""""""""""""""

The window starts at an arbitrary point of the symbol period. We call the
distance from the last symbol instant to the first sample of the window, in
symbols, the start phase. At a start phase of half a symbol ``t_0`` of a
rate pass falls on a transition, which is the detector's unstable zero: the
mean error there is 0, and at high Es/N0 the loop can stay for well over
1,000 symbols. A rate pass therefore runs its first 80 symbols with the
loop open (``e_k = 0``, below) and looks at the contrast of the first 64,
the rate metric's sum so far:

::

   S   = sum over k = 0 to 63 of ( mag(on_k) - mag(mid_k) )
   h_j = floor(R / 2)   for j = 60 in a rate pass with S < 0
   h_j = 0              otherwise

A negative ``S`` means that the on-time points sit nearer the transitions
than the mid points do, so step 76 grows by half a symbol and symbol 76 is
the first on the other side. The loop closes at symbol 80 and starts from
within about a quarter symbol of the instants.

The rate pass then gives its start offset, the on-time point of symbol 512
carried back to symbol 0 at the candidate rate, modulo that rate:

::

   d = (t_512 - 4 * 2^16 - 512 R) mod R        (0 <= d < R)

``d`` is where the rate pass's loop, closed for 432 symbols by then, puts
the symbol instants, so the header pass starts on them and needs neither
an open loop nor a step. Its detector's error is 0 for symbol 0 only,
which has no previous symbol. With the true rate within 250 ppm of the
candidate (the interface's input range under ``RATE0`` .. ``RATE7``),
carrying the instant back over 512 symbols moves it by at most 0.13
symbol. A header pass that starts later than a rate pass may have one
symbol fewer.

The step and the offset are formed in every rate pass, at every candidate
rate, and the sequencer keeps the offset of the rate pass whose metric
wins (Rate metric). At 27 dB Es/N0 the step was taken in every window
with a start phase from 0.3 to 0.7 and in none at 0.2 and below or 0.8
and above. At 0.25 and 0.75, where either side leaves the loop a quarter
symbol off, it was taken in 4 to 14 of 20 windows. At 8 dB the step took
the wrong side in 14 of 800 windows that start on the symbol instants (1
to 6 of 200 for each of the four families, most for 32APSK) and in 8 of
800 that start half a symbol from them. Such a window leaves the rate
pass's loop near the unstable zero at symbol 512, so its offset is off as
well, and the header pass settled only after 544 to 1,932 symbols in
these draws. A recapture draws again. Both figures come from ``python3 -m
model.timing_start --part start`` (run at b35063e).

The start phase does not decide the outcome. For 8PSK 2/3 at 27 dB
with the header 300 to 1,500 symbols into the window, ``CARRIER_PASSES`` 2
and ``RETRIES`` 0, the reference model gave the following over 40 draws at
each phase (``python3 -m model.timing_start --part phases``). Every
``ok`` record had its frame start within one sample.

.. list-table::
   :header-rows: 1

   * - start phase
     - ``ok``
     - ``bad_header`` or ``no_sof``
     - ``ok`` with the frequency more than 32 off
   * - 0
     - 40
     - 0
     - 0
   * - 0.25
     - 40
     - 0
     - 0
   * - 0.5
     - 40
     - 0
     - 0
   * - 0.75
     - 40
     - 0
     - 0

Headers early in the window are acquired at every start phase too. The
reference model gave the following (``python3 -m model.timing_start --part
early_header``, run at b35063e):

.. list-table::
   :header-rows: 1

   * - draws
     - records
   * - start phase 0, header 20 to 65 symbols in, 400 draws
     - 388 ``ok``, 12 ``short_window``
   * - start phase 0.5, the same draws
     - 385 ``ok``, 15 ``short_window``
   * - 9 dB, header 100 to 150 symbols in, start phase within a quarter
       symbol, 3,200 draws
     - 2,948 ``ok``, none with a wrong MODCOD, 124 ``short_window``,
       128 ``bad_header`` or ``no_sof``

The first two lines draw any MODCOD and frame type at 25 to 27 dB, a
carrier offset within 8%, roll-off 0.20 to 0.35 and 30 to 45 LSB rms, with
``CARRIER_PASSES`` 2 and ``RETRIES`` 0; the 9 dB line draws MODCODs 4, 11,
13, 18, 19 and 24, any frame type, a carrier offset within 20% and
``CARRIER_PASSES`` 1, in eight runs of 400, none of which gave an ``ok``
record with a wrong MODCOD. ``short_window`` is a short frame whose
next header, near the end of the window, had the larger peak. Every ``ok``
record had its MODCOD and frame type right and its frame start on a
header that was sent.

Interpolator
""""""""""""

The interpolator is a cubic Farrow structure with Catmull-Rom coefficients,
which need only shifts and adds. For a time ``tau``, let ``n = floor(tau /
2^16)``, the fraction ``mu = floor(tau / 2^8) mod 256`` (8 bits), and
``x-1, x0, x1, x2`` the samples ``x[n-1]`` to ``x[n+2]``. I and Q are
interpolated alike:

::

   c3 = -x-1 + 3 x0 - 3 x1 + x2
   c2 = 2 x-1 - 5 x0 + 4 x1 - x2
   c1 = x1 - x-1
   c0 = 2 x0
   h3 = 16 c3
   h2 = floor(h3 mu / 256) + 16 c2
   h1 = floor(h2 mu / 256) + 16 c1
   h0 = floor(h1 mu / 256) + 16 c0
   y  = sat_12(floor((h0 + 2) / 4))

``y`` is eight times the interpolated sample value, the symbol format of the
symbol stream. The on-time lane gives ``on_k`` from ``t_k`` and the mid lane
gives ``mid_k`` from ``m_k``. Each is a complex pair of such values.

Timing loop
"""""""""""

The detector is Gardner's zero-crossing detector on the complex symbols,
which does not depend on the carrier phase. A positive error means that the
samples are late, so the loop shortens the step. With ``kp`` and ``ki`` the
values of ``rs_kp`` and ``rs_ki``, and ``I_-1 = 0``:

::

   e_k  = 0                                           for k < 80 in a rate pass,
                                                      for k = 0 in a header pass
   e_k  = floor(( floor(mid_k.i / 4) * floor((on_k.i - on_k-1.i) / 4)
                + floor(mid_k.q / 4) * floor((on_k.q - on_k-1.q) / 4) ) / 64)
   P_k  = floor(e_k * 2^(12 - kp))
   I_k  = clamp(I_k-1 + floor(e_k * 2^(3 - ki)), -4 R, 4 R)
   corr_k = clamp(floor((I_k + P_k) / 256), -floor(R / 16), floor(R / 16))

``P_k`` and ``I_k`` carry 24 fractional bits, so the integral part can move
the rate by at most 1/64 of its nominal value. That bound keeps a wrong
candidate from being pulled onto the true rate of its neighbour, which
would blur the rate metric. It is not the capture range.

With the default shifts (``kp`` = 2, ``ki`` = 4), a signal of 40 sample
units rms and the true rate, the header pass's on-time points are settled
from symbol 0 in most windows, taking settled to mean that 95% of the next
200 on-time points lie within 0.1 symbol of the true instant. Over 20 draws
of 8PSK 2/3 and of QPSK 2/3 at each of twelve start phases from 0 to 0.9,
the latest settled by symbol 170 at 9 dB Es/N0 and by symbol 398 at 8 dB,
and every window that starts half a symbol from the instants was settled
from symbol 0. After settling, the on-time point stays 0.015 to 0.038
symbols rms from the true instant at 9 dB and a carrier offset of 5%, and
0.017 to 0.053 at an offset of 20%. The figure depends on the start phase,
and even at 27 dB it is 0.006 to 0.031. These are medians over the same
draws (``python3 -m model.timing_start --part start``, run at b35063e).

The capture range around a candidate is far narrower than the integral's
bound of 1/64. With one candidate at 2.0 samples per symbol and the true
rate off it by the offsets below, the reference model gave the following
at 27 dB, over 32 draws at each offset of QPSK 2/3 and 8PSK 2/3 in turn,
with the header about 750 symbols into the window and two carrier passes
(``python3 -m model.timing_start --part rate_offset``, run at b35063e).

.. list-table::
   :header-rows: 1

   * - offset (ppm)
     - ``ok`` of 32, + / -
     - ``ok`` with the frequency more than 32 off, + / -
   * - 0
     - 32
     - 0
   * - 250
     - 32 / 32
     - 0 / 0
   * - 500
     - 32 / 32
     - 3 / 1
   * - 750
     - 32 / 32
     - 22 / 19
   * - 1,000
     - 32 / 32
     - 28 / 27
   * - 1,250
     - 20 / 24
     - 20 / 23
   * - 2,000
     - 28 / 29
     - 27 / 29

At 500 and 750 ppm the records that fail end at most 45 off (43 is the
median at 750 ppm), a wrong turn choice of the carrier unit's measuring
pass, with the right MODCOD. From 1,000 ppm on many are thousands of units
off, where the loop has slipped symbols. The interface
states the resulting input range under ``RATE0`` .. ``RATE7``.

Rate metric
"""""""""""

At the right rate the loop holds the on-time points on the symbols and the
mid points on the transitions, so on-time magnitudes are larger on average.
At a wrong rate the points slide through every phase and the difference
averages out. The metric is

::

   M = sum over all symbols k of ( mag(on_k) - mag(mid_k) )
   rs_metric = (M + 2^31) mod 2^32

which is ``M`` in offset binary, so an unsigned comparison ranks the
candidates. In a prototype run of 72 signals at 9 dB Es/N0 (rates 1.90,
2.00 and 2.25 samples per symbol, roll-off 0.20 and 0.35, carrier offsets
up to 20%), the right candidate among 1.90, 2.00, 2.10 and 2.25 always won,
with at least five times the metric of the next one.

Resampler outputs
"""""""""""""""""

.. list-table::
   :header-rows: 1

   * - output
     - value
   * - ``sym_i``, ``sym_q``
     - ``on_k``
   * - ``sym_index``
     - ``k``
   * - ``sym_pos``
     - ``floor(t_k / 2^16)``
   * - ``sym_last``
     - 1 with the last symbol of the pass
   * - ``rs_metric``
     - as above, valid from ``rs_done`` to the next ``pass_start``
   * - ``rs_loop_rate``
     - ``min(R - floor(I_last / 256), 0x3FFFF)``, with ``I_last`` the
       integrator after the last symbol
   * - ``rs_offset``
     - the pass's start offset ``d``, valid from ``rs_done`` to the next
       ``pass_start``; the sequencer uses it after rate passes only

The resampler takes words on ``fb_ready`` as long as its 16-sample buffer
has room, and it stops at ``fb_last``. It emits a symbol in every cycle in
which the samples up to ``floor(t_k / 2^16) + 2`` have arrived, so at any
rate the pass runs at one symbol per cycle as long as the frame buffer
delivers a word whenever it is asked. Gaps in the word stream delay
symbols but never change them. Symbol 0 leaves 7 cycles after the word
that holds sample ``floor(t_0 / 2^16) + 2`` is taken, which is word 1 for
``t_0`` below sample 6, and ``rs_done`` follows ``sym_last`` by 5 cycles.

Start of frame correlator
"""""""""""""""""""""""""

The SOF (0x18D2E82, first bit the most significant of 26) is sent in
pi/2-BPSK. Symbol ``n`` of a header (``n`` = 0 for the first SOF symbol,
bit ``b_n``) is

::

   (1 - 2 b_n) * exp(j pi/4) * j^(n mod 2)

so even symbols lie on (1+j) and odd ones on (-1+j), as the DVB-S2
standard's section on pi/2-BPSK mapping gives. The differential product of
two neighbours then removes both the carrier phase and the alternating
quarter turn, apart from a sign that we fold into the reference:

::

   z_n conj(z_n-1) = (1 - 2 b_n)(1 - 2 b_n-1) * j * (-1)^(n+1) * exp(j 2 pi f)

for a carrier offset of ``f`` cycles per symbol. The 25 reference signs are
``s_n = (1 - 2 b_n)(1 - 2 b_n-1)(-1)^(n+1)`` for ``n`` = 1 to 25.

For every symbol ``k`` of the pass, with ``z_k`` = (``sym_i``, ``sym_q``):

::

   u_k = sat_8(floor(z_k / 8))                        (both parts)
   d_k.re = sat_12(floor((u_k.i u_k-1.i + u_k.q u_k-1.q) / 16))
   d_k.im = sat_12(floor((u_k.q u_k-1.i - u_k.i u_k-1.q) / 16))
   C(p)   = sum for n = 1..25 of s_n d_(p+n)
   A(p)   = mag(C(p))

``C(p)`` is the correlation for a frame that starts at symbol ``p``. It is
formed for ``p`` = 0 to ``N - 26``, with ``N`` the number of symbols in the
pass. The peak is the first ``p`` with the largest ``A(p)``, and we call it
``p*``. Every time ``A(p)`` exceeds the largest value so far, the store
writes restart from address 0 with symbol ``p``. Because the last restart
belongs to ``p*``, the store ends up holding symbols ``p*`` to ``p* + 89``
at addresses 0 to 89, each as ``{sext16(q), sext16(i)}``. Addresses whose
symbol lies past the end of the pass are left unwritten or hold a later
symbol, and they only matter when the header fits, which the found flag
checks.

SOF peak test
"""""""""""""

::

   mean_corr = floor( sum over p of A(p) / (N - 25) )
   found     = (16 A(p*) >= SOF_THRESH * mean_corr) and (p* + 89 <= N - 1)

For random data, ``A`` has a mean of about ``sqrt(25)`` times a symbol
product, while the peak reaches 25 times, so the ratio of peak to mean
cannot much exceed 5.6. At 9 dB Es/N0 without a matched filter, the
prototype saw ratios of 3.5 to 5.5 at true headers and false peaks up to
about 3.3 times the mean. A threshold of 4.0 (0x40) therefore misses some
true headers, and those cost a recapture.

Coarse frequency
""""""""""""""""

The phase of ``-j C(p*)`` is the carrier advance per symbol:

::

   sof_freq = vec(sat_14(floor(C(p*).im / 8)), sat_14(floor(-C(p*).re / 8)))

with ``vec`` the vectoring CORDIC below. Its error in the prototype was
0.0045 cycles per symbol rms at 9 dB Es/N0, with single errors up to 0.02.
The model's figures, which set the decoder's trial range, are given with
the decoder trials.

SOF correlator outputs
""""""""""""""""""""""

.. list-table::
   :header-rows: 1

   * - output
     - value
   * - ``sof_found``
     - ``found``
   * - ``sof_index``
     - ``p*``
   * - ``sof_pos``
     - ``sym_pos`` of symbol ``p*``
   * - ``sof_freq``
     - as above
   * - ``sof_peak``
     - ``min(A(p*), 65535)``
   * - ``sof_mean_mag``
     - ``floor( sum over k of mag(z_k) / N )``, in symbol units

All outputs are valid from ``sof_done`` to the next ``pass_start``.
``sof_done`` follows ``sym_last`` by 30 cycles, because the header of a
peak near the end of the pass is still being written for 29 cycles after
the last symbol. Every store write happens before ``sof_done``. When
``sof_en`` is 0 the unit writes nothing and raises ``sof_done`` at the same
time with ``sof_found`` 0.

Signalling field decoder
""""""""""""""""""""""""

The decoder reads the stored header seven times over, once per trial
frequency, and keeps the trial and codeword with the largest Hadamard
magnitude. For each trial it first measures the phase on the 26 known SOF
symbols, then refines the frequency from the signalling field itself, and
only then decodes. The refinement is needed because the coarse frequency is
too rough to hold the phase across the 64 signalling symbols, which lie up
to 77 symbols from the middle of the SOF. The run time is not critical and
is given at the end.

Signalling code
"""""""""""""""

The code follows the DVB-S2 standard's section on PL signalling. The seven
bits are ``u = (MODCOD << 2) | TYPE``, where TYPE bit 1 marks a short frame
and bit 0 pilots. Bits 6 to 1 of ``u`` select rows of the (32, 6)
generator:

.. list-table::
   :header-rows: 1

   * - bit of ``u``
     - row (bit 31 sent first)
   * - 6 (MODCOD bit 4)
     - 0x55555555
   * - 5
     - 0x33333333
   * - 4
     - 0x0F0F0F0F
   * - 3
     - 0x00FF00FF
   * - 2 (MODCOD bit 0)
     - 0x0000FFFF
   * - 1 (TYPE bit 1)
     - 0xFFFFFFFF

The 32-bit word ``y`` is the exclusive-or of the selected rows. Bit ``m`` of
the codeword in sending order (``m`` = 0 to 31) is bit ``31 - m`` of ``y``,
so ``y_m`` equals the parity of ``a & m`` for ``a`` the 5-bit index with
MODCOD bit 4 in its bit 0 and MODCOD bit 0 in its bit 4, inverted when TYPE
bit 1 is set. Each ``y_m`` is sent twice, the second copy inverted when
TYPE bit 0 is set, so the 64 bits are ``y_0, y_0 ^ u_0, y_1, y_1 ^ u_0``
and so on. The 64 bits are then XORed with the scrambling sequence
0x719D83C953422DFA (first bit the most significant) and follow the SOF as
header symbols 26 to 89 in pi/2-BPSK.

Decoder trials
""""""""""""""

With ``F`` the value of ``pls_freq_in``, trial ``t`` (0 to 6) uses
``f_t = wrap16(F + 512 (t - 3))``, which spaces the trials by 2^-7 cycles per
symbol. The number of trials is derived below. ``z_n`` is stored header
symbol ``n``, read as 16-bit signed values and saturated to 14 bits. The
rotation that undoes pi/2-BPSK, a frequency ``f`` and a phase ``phi`` at
symbol ``n`` is

::

   a(n, f, phi) = wrap16( -(0x2000 + 0x4000 (n mod 2) + f n + phi) )

Each trial runs four steps:

1. SOF phase. ``S = sum for n = 0..25 of (1 - 2 b_n) rot(z_n, a(n, f_t,
   0))`` and ``phi_S = vec(sat_14(floor(S.x / 64)), sat_14(floor(S.y /
   64)))``.
2. Frequency refinement. With ``(x_n, y_n) = rot(z_n, a(n, f_t, phi_S))``
   for ``n`` = 26 to 89, ``Q = sum of sgn(x_n) (x_n, y_n)``, which removes
   the data signs by decision. ``dphi = vec(sat_14(floor(Q.x / 128)),
   sat_14(floor(Q.y / 128)))`` is the phase drift from the middle of the SOF
   (symbol 12.5) to the middle of the field (symbol 57.5), so
   ``delta = floor(91 dphi / 4096)`` (91/4096 is close to 1/45), ``f'_t =
   wrap16(f_t + delta)`` and ``phi'_t = wrap16(phi_S - floor(25 delta /
   2))``.
3. Soft bits. For ``i`` = 0 to 63 and ``n = 26 + i``, ``x`` the first
   output of ``rot(z_n, a(n, f'_t, phi'_t))`` and ``c_i`` bit ``i`` of the
   scrambling sequence, ``r_i = (1 - 2 c_i) clamp(floor(x / 64), -255,
   255)``. A positive ``r_i`` stands for a 0 bit.
4. Both hypotheses of TYPE bit 0. For ``h`` = 0 the folded values are
   ``v_m = r_2m + r_2m+1``, for ``h`` = 1 they are ``v_m = r_2m - r_2m+1``,
   ``m`` = 0 to 31. Each is transformed by the 32-point Hadamard transform
   ``W_a = sum over m of v_m (-1)^popcount(a & m)`` and summed as ``V = sum
   of |v_m|``.

The hardware computes the transform in place in five identical stages,
each of which maps ``v`` to ``(v_0 + v_1, v_2 + v_3, ..., v_30 + v_31, v_0 -
v_1, ..., v_30 - v_31)``, two butterflies a cycle. ``v`` fits 10 bits and
``W`` 15 bits.

Trial range
"""""""""""

We size the trial range from the coarse frequency error at 9 dB Es/N0, the
lowest level for which this section gives figures. A trial decodes
correctly when the true frequency lies within about half a spacing
(2^-8 cycles per symbol) of it, because step 2 then pulls the rest in. With
``N`` trials the decoder therefore reaches about ``N 2^-8`` cycles per
symbol, which is 0.0195 for five trials and 0.0273 for seven. Beyond that
reach the largest Hadamard magnitude often belongs to a wrong codeword
whose ratio still passes ``PLS_THRESH``, and a wrong MODCOD is then
reported with ``ok``.

The model sweep (``python3 -m model.search --sweep 2000``) draws 2,000
fresh signals at 9 dB, with MODCODs 4, 11, 13, 19 and 24, carrier offsets
within ±20%, roll-off 0.20 to 0.35, symbol rates within ±200 ppm and the
header anywhere in the window. In the 1,880 draws in which the correlator
found the true header, the coarse error was 0.0051 cycles per symbol rms,
0.0143 at the 99th percentile, 0.0187 at the 99.9th and 0.0196 at most
(run at b35063e). For the 378 draws of MODCOD 19 the sweep also decodes the stored header
from a coarse frequency set off the true one by a fixed error of random
sign:

.. list-table:: MODCOD 19 decoded wrongly with ``pls_ok``, of 378 draws
   :header-rows: 1

   * - coarse error
     - five trials
     - seven trials
   * - 0.0156
     - 0
     - 0
   * - 0.0195
     - 10
     - 0
   * - 0.0198
     - 74
     - 0
   * - 0.0234
     - 333
     - 0
   * - 0.0260
     - 254
     - 0
   * - 0.0273
     - 342
     - 9
   * - 0.0300
     - 276
     - 292

Five trials already fail at 0.0195, which is above the 99.9th percentile
of the coarse error, and 1 of the 1,880 draws lay beyond it. Seven trials
hold to 0.0260, about 1.3 times the largest error seen, so the decoder
runs seven. Nine would reach about 0.035
for another 862 cycles.

The largest coarse errors belong to headers near the start of the window,
where the header pass's loop has had the fewest symbols to refine the
instants that the rate pass handed it (Start step and start offset). With
every header at stream symbol 140 (``python3 -m model.search --sweep 4000
--header 140``, run at b35063e), 3,719 of 4,000 draws found the true
header, and their coarse error was 0.0052 rms, 0.0145 at the 99th
percentile, 0.0201 at the 99.9th and 0.0240 at most. 7 of them lay beyond
the reach of five trials and none beyond that of seven. With MODCOD 19 and
a set error of 0.0273, 11 of 742 decodes were wrong with ``pls_ok``.

Decoder decision
""""""""""""""""

The winner is the largest ``|W_a|`` over all ``t``, ``h`` and ``a``. On
equal magnitudes the first in the order ``t``, then ``h``, then ``a`` wins.

.. list-table::
   :header-rows: 1

   * - output
     - value
   * - ``pls_modcod``
     - ``a`` with its five bits reversed
   * - ``pls_type``
     - bit 1 is 1 when ``W_a < 0``, bit 0 is ``h``
   * - ``pls_freq``
     - ``f'_t`` of the winning trial
   * - ``pls_phase``
     - ``floor((phi'_t + 8) / 16) mod 4096``, the phase at the first SOF
       symbol relative to the pi/2-BPSK points above
   * - ``pls_metric``
     - ``min(|W_a|, 4095)``
   * - ``pls_ok``
     - ``256 |W_a| >= PLS_THRESH * V`` of the winning ``t`` and ``h``

A clean codeword gives ``|W_a| = V``. For noise alone the prototype saw
ratios up to 0.85, so ``PLS_THRESH`` needs to be near 0xE0 to reject a
false SOF peak. In the prototype at 7 and 9 dB Es/N0, with every MODCOD
and frame type, carrier offsets up to 20% and random phase, every found
header decoded correctly, ``pls_freq`` was within 0.0018 cycles per symbol
and ``pls_phase`` within 0.04 turns.

All outputs are valid from ``pls_done`` to the next ``pls_start``. The
decoder reads the store with ``pls_rd_en`` and takes the data two cycles
later. ``pls_done`` follows ``pls_start`` by 3,021 cycles, which is 431
cycles a trial and 4 more. The decode starts after the header pass has
ended, so it lengthens the acquisition but not ``PASS_CYCLES``.

CORDIC
""""""

Both units use the same CORDIC, with 14 iterations and the arctangent table
(in turns, 16 fractional bits)

::

   A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1

``rot(x, y, theta)`` turns ``(x, y)`` (14-bit signed) by ``theta``. It
starts with ``X = 4x``, ``Y = 4y`` and ``Z = theta``. If ``theta`` lies in
the second or third quadrant (its top two bits differ), ``X`` and ``Y`` are
negated and ``Z = wrap16(theta + 0x8000)``. Then for ``i`` = 0 to 13:

::

   if Z >= 0:  X, Y, Z = X - floor(Y / 2^i), Y + floor(X / 2^i), Z - A_i
   else:       X, Y, Z = X + floor(Y / 2^i), Y - floor(X / 2^i), Z + A_i

``vec(x, y)`` finds the angle of ``(x, y)``. It starts with ``X = 4x``,
``Y = 4y`` and ``Z = 0``. If ``X < 0``, ``X`` and ``Y`` are negated and
``Z = -0x8000``. Then for ``i`` = 0 to 13:

::

   if Y >= 0:  X, Y, Z = X + floor(Y / 2^i), Y - floor(X / 2^i), Z + A_i
   else:       X, Y, Z = X - floor(Y / 2^i), Y + floor(X / 2^i), Z - A_i

and the result is ``wrap16(Z)``. ``X`` and ``Y`` need 18 bits and ``Z`` 17
bits. The outputs of ``rot`` carry the CORDIC gain of about 1.647 and the
factor 4, so a symbol of amplitude 320 comes out near 2,100.

Latency
"""""""

.. list-table::
   :header-rows: 1

   * - event
     - cycles
   * - word 1 taken to ``sym_valid`` of symbol 0
     - 7
   * - ``sym_last`` to ``rs_done``
     - 5
   * - ``sym_last`` to ``sof_done``
     - 30
   * - ``pls_start`` to ``pls_done``
     - 3,021

A header pass at 2.0 samples per symbol has about 6,141 symbols. From the
cycle in which word 0 is taken to ``sof_done`` it then takes about 6,180 cycles
when the words arrive without gaps, which leaves about 20 cycles of the
specification's goal of 6,200 for the frame buffer's own read latency.
