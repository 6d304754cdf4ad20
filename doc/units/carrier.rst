Carrier units
^^^^^^^^^^^^^

``acq_carrier`` removes the carrier offset and the intersymbol interference
from the frame that the header pass found. In each carrier pass it acts
on one frame, from its first SOF symbol to its last symbol or the
end of the window. The first carrier pass (``car_mode`` = 0) only
estimates the frequency, roughly, from the pilot blocks or the header. The
later passes (``car_mode`` = 1) run the equalizer, the derotator and the
phase loop, and write the equalized and derotated header and pilot symbols
into the symbol store. The first of them keeps the loop open and measures
the frequency from the known symbols (see the frequency measurement
below), and the ones after it close the loop and keep that frequency.
Because every pass replays the same symbols, the taps improve from pass to
pass, while the phase starts afresh at the frame start each time.

The units inside are ``acq_freq_est`` (frequency estimate and the angle
computation), ``acq_pl_scrambler`` (the scrambling sequence),
``acq_pl_header`` (the known header symbols), ``acq_eq`` (equalizer),
``acq_derot`` (sine, cosine and derotation) and ``acq_phase_loop``
(slicer, phase detector and loop filter). In ``car_mode`` 1 the symbols
pass through the equalizer, the derotator and the phase loop in that
order. The equalizer's error depends only on the modulus of its output, so
it needs no derotation and stays outside the phase loop.

Arithmetic follows the conventions of the search units (``floor``,
``sat_n``, ``vec``). In addition, ``ssat_n(v)`` clamps ``v`` to the
symmetric range ``-(2^(n-1) - 1)`` to ``2^(n-1) - 1``, and ``wrap_n(v)``
keeps the low ``n`` bits of ``v``. Complex values are written ``(re, im)``.

Ports
"""""

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``pass_start``
     - in
     - 1
     - starts a pass, all inputs below are stable from here to ``car_done``
   * - ``car_mode``
     - in
     - 1
     - 0 frequency estimate, 1 equalizer and phase loop
   * - ``car_first``
     - in
     - 1
     - the taps are set at ``pass_start``
   * - ``car_warm``
     - in
     - 1
     - with ``car_first``: 1 loads ``car_taps_in``, 0 starts cold
   * - ``car_frame_index``
     - in
     - 13
     - ``sym_index`` of the first SOF symbol
   * - ``car_freq_in``
     - in
     - 16
     - frequency in cycles per symbol, 16 fractional bits
   * - ``car_phase_in``
     - in
     - 12
     - phase at the first SOF symbol in turns, 12 fractional bits
   * - ``car_modcod``, ``car_type``
     - in
     - 5, 2
     - as decoded, type bit 1 short frame, bit 0 pilots
   * - ``car_scramble_init``
     - in
     - 18
     - start state of the scrambling sequence's x register
   * - ``car_kp``, ``car_ki``, ``car_mu``
     - in
     - 4 each
     - loop and step shifts from ``GAINS``
   * - ``car_mean_mag``
     - in
     - 16
     - ``sof_mean_mag`` of the header pass, in symbol units
   * - ``car_taps_in``
     - in
     - 192
     - tap ``k`` in bits ``32k+31:32k``, real part low
   * - symbol stream
     - in
     -
     - ``sym_valid``, ``sym_i``, ``sym_q``, ``sym_index``, ``sym_pos``
       (unused), ``sym_last``
   * - ``eqs_we``, ``eqs_addr``, ``eqs_data``
     - out
     - 1, 8, 32
     - store writes, ``{q, i}`` sign-extended to 16 bits each
   * - ``car_done``
     - out
     - 1
     - the pass has finished and the outputs below are valid
   * - ``car_freq_out``
     - out
     - 16
     - frequency after the pass
   * - ``car_phase_out``
     - out
     - 12
     - phase at the first SOF symbol after the pass
   * - ``car_taps_out``
     - out
     - 192
     - taps after the pass, format of ``car_taps_in``, unused taps 0

Number formats
""""""""""""""

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - unit
   * - input symbol ``x``
     - 12-bit signed
     - symbol units of the symbol stream
   * - tap ``w``
     - 16-bit signed, 10 fractional bits, accumulated in 24 bits with 18
     - maps ``x`` to ``y``
   * - equalizer output ``y``, derotated symbol ``z``
     - 14-bit signed, symmetric
     - 1024 is the unit circle
   * - phase ``P`` and frequency ``I`` of the loop
     - 24 bits, wrapping
     - turns
   * - phase error ``e``
     - 16-bit signed
     - 2^-11 turn
   * - sine and cosine
     - 12-bit signed
     - 2048 is 1

The output scale puts the header and pilot symbols, and the data at unit
mean energy, at radius 1024. The store therefore holds values up to about
1,310 for the outer ring of 32APSK.

Frame positions
"""""""""""""""

A symbol's position in the frame is ``d = sym_index - car_frame_index``.
The frame has ``S`` slots of 90 symbols after its header, and with pilots
a block of 36 pilot symbols after every 16 slots, except after the last:

.. list-table::
   :header-rows: 1

   * - MODCOD
     - family
     - ``S`` normal
     - ``S`` short
   * - 1 to 11
     - QPSK
     - 360
     - 90
   * - 12 to 17
     - 8PSK
     - 240
     - 60
   * - 18 to 23
     - 16APSK
     - 180
     - 45
   * - 24 to 28
     - 32APSK
     - 144
     - 36

MODCOD 0 and 29 to 31 are handled as QPSK. The frame length is
``L = 90 (S + 1) + 36 Np`` with ``Np = floor((S - 1) / 16)`` pilot blocks,
or ``Np = 0`` without pilots. A symbol is *in the frame* when ``0 <= d <
L``, and the units act only on such symbols. Short frames of 8PSK, 16APSK
and 32APSK end inside a full window, and the symbols after them are
ignored.

Symbols with ``d`` below 90 are the *header*. For ``d >= 90`` let ``i = d -
90``. The symbol is a *pilot* when ``i mod 1476 >= 1440`` and ``floor(i /
1476) < Np``, and *data* otherwise. A pilot block is *complete* when its
last symbol (``i mod 1476 = 1475``) is in the window.

Every symbol that is known to the receiver, header and pilots, lies at
``exp(j pi/4) j^k`` for a known quadrant ``k``:

* header symbol ``d`` with bit ``b_d`` (the SOF and the signalling field
  exactly as the signalling code of the search units builds them from
  ``car_modcod`` and ``car_type``): ``k = (d mod 2) + 2 b_d``, mod 4;
* pilot with ``i = d - 90``: ``k = R(i)``, the scrambling sequence below.

Scrambling sequence
"""""""""""""""""""

The sequence is the DVB-S2 standard's complex physical-layer scrambling
sequence (its section on PL scrambling). It restarts at ``d`` = 90 and
scrambles every symbol after the header, pilots included, by multiplying
it with ``j^R(i)``. Two 18-bit registers ``X`` and ``Y`` hold ``x(i)`` to
``x(i + 17)`` and ``y(i)`` to ``y(i + 17)`` in bits 0 to 17. At ``i`` = 0,
``X = car_scramble_init`` and ``Y`` = 0x3FFFF. For every ``i``:

::

   z0   = X[0] ^ Y[0]
   z1   = X[4] ^ X[6] ^ X[15] ^ Y[5] ^ Y[6] ^ Y[8] ^ Y[9] ^ Y[10] ^ Y[11]
          ^ Y[12] ^ Y[13] ^ Y[14] ^ Y[15]
   R(i) = 2 z1 + z0
   X    = (X >> 1) | ((X[0] ^ X[7]) << 17)
   Y    = (Y >> 1) | ((Y[0] ^ Y[5] ^ Y[7] ^ Y[10]) << 17)

``z1`` is the Gold sequence 131,072 steps ahead. We checked its taps by
stepping both registers that far in the prototype. ``acq_pl_scrambler``
steps once for each symbol in the frame with ``d >= 90``.

Symbol pipeline
"""""""""""""""

The units form one pipeline that moves exactly when a symbol arrives. A
cycle with ``sym_valid`` is a *step*, and every register of the pipeline
advances by one place in it, and only then. All delays below are therefore
counted in symbols, and the results do not depend on gaps in the symbol
stream. After ``sym_last`` the unit adds 15 steps of its own (4 in
``car_mode`` 0) with ``x = (0, 0)``, outside the frame, which carry the
last symbols through. The same 15 steps run once after reset and clear the
pipeline, so the equalizer sees ``x = (0, 0)`` before the first symbol of
every pass.

Step ``n`` brings input symbol ``n`` (``sym_index = n``). The equalizer
output for symbol ``m`` needs inputs up to ``m + c``, with the centre tap
``c = floor((TAPS - 1) / 2)``, so every result for symbol ``m`` belongs to
``m`` and not to the step in which it is computed.

Frequency estimate
""""""""""""""""""

In the first pass, ``car_mode`` = 0, the unit estimates the frequency from
the known symbols and changes nothing else. With ``x_n`` the input symbol
and ``k_n`` its known quadrant, the reference is removed exactly by

::

   r_n = x_n j^(-k_n)                    (13 bits, swap and negation)
   p_n = ( floor((r_n.re r_n-1.re + r_n.im r_n-1.im) / 64),
           floor((r_n.im r_n-1.re - r_n.re r_n-1.im) / 64) )

The factor ``exp(j pi/4)`` cancels in the product. ``p_n`` is formed when
symbol ``n`` and symbol ``n - 1`` are both in the header, or both in the
same pilot block. The sums ``SH`` (header products, ``d`` = 1 to 89) and
``SP`` (pilot products) are kept in 30 bits. The estimate is

::

   S    = SP  if car_type bit 0 is 1 and a pilot block is complete
          SH  otherwise
   f    = vec(floor(S.re / 2^s), floor(S.im / 2^s))

where ``s`` is the smallest shift that brings both parts into 13-bit
signed range, so ``vec`` gets at least 12 significant bits. The estimate
covers ``±0.5`` cycles per symbol. ``car_freq_out`` is ``f``,
``car_phase_out`` is ``car_phase_in``, and the taps stay as they were set
at ``pass_start``.

With lag-one products the estimate is rough. On the test signal described
under expected performance, over 60 windows, the error of the pilot
estimate was 0.0019 cycles per symbol rms (0.0039 at most) for QPSK at 8
dB Es/N0, and that of the header estimate 0.0024 rms (0.0055 at most). At
the higher Es/N0 of the other families both were near 0.001 rms. The
measuring pass removes the rest.

Equalizer
"""""""""

The equalizer is a T-spaced filter with ``TAPS`` complex taps ``w_0`` to
``w_(TAPS-1)``, tap ``k`` acting on symbol ``m + c - k``. Its error is the
radius-aware multimodulus error ``y (|y|^2 - R^2)``, with ``R`` the radius
of the ring that ``|y|`` is nearest to. The taps follow a delayed LMS
update with a step of ``2^-car_mu``, normalized to the input level. The
filter runs on every step in ``car_mode`` 1, and the taps adapt on every
symbol in the frame, header and pilots included. For those, ``R`` is 1,
because every known symbol lies on the unit circle, and that gives the
update a trained start in the header.

Filter, for output ``m`` with ``x'_k = x_(m+c-k)`` and ``W_k`` the 16-bit
taps:

::

   y.re = ssat_14(floor((sum_k (W_k.re x'_k.re - W_k.im x'_k.im) + 512) / 1024))
   y.im = ssat_14(floor((sum_k (W_k.re x'_k.im + W_k.im x'_k.re) + 512) / 1024))

Ring decision and error:

::

   q2   = y.re^2 + y.im^2
   ring = number of thresholds T_j with q2 >= T_j       (data symbols)
   R2   = R2_ring for data, 1048576 for header and pilots
   dq   = sat_20(q2 - R2)
   E    = (y.re dq, y.im dq)                               (34 bits)
   Es   = (ssat_16(floor(E.re / 2^v)), ssat_16(floor(E.im / 2^v)))

Update, for every tap ``k``, from output ``m``:

::

   D_k.re = floor((Es.re x'_k.re + Es.im x'_k.im + 2048) / 4096)
   D_k.im = floor((Es.im x'_k.re - Es.re x'_k.im + 2048) / 4096)
   A_k    = sat_24(A_k - D_k)            (re and im)
   W_k    = floor(A_k / 256)

The update from output ``m`` is first used by the filter for output ``m +
12``. The pipeline holds the 11 updates in between.

The shift ``v`` normalizes the step to the input level ``Am =
car_mean_mag``. With ``h`` the position of the highest one of ``Am`` and
``g = h + 1`` when the bit below it is also one (``g = h`` otherwise, and
``g`` = 0 for ``Am`` = 0), the shift is ``v = min(max(car_mu + 2 g - 10,
0), 31)``. Since ``2^g`` lies within a factor of 1.5 of ``Am``, the
effective step is ``2^-car_mu`` in normalized units to within a factor of
about two. As an example, ``Am`` = 400 gives ``g`` = 9 and, with
``car_mu`` = 6, ``v`` = 14.

Taps at the start of an acquisition
"""""""""""""""""""""""""""""""""""

With ``car_first`` set, the taps are set at ``pass_start``. A cold start
clears every tap except the centre tap, whose real part is

::

   W_c.re = min(floor(N / Am), 32767)           (32767 for Am = 0)

with ``N`` from the ring table. The mean output modulus then equals the
constellation's mean radius, and the ring decisions start in the right
place.

A warm start loads ``A_k = W_k 256`` from ``car_taps_in`` and then turns
every tap back by the angle of the centre tap, so that a warm acquisition
also starts from a real, positive centre tap. The equalizer's error does
not change when all the taps turn together, so noise turns them freely
within a pass. Without the turn, the turn that one acquisition leaves in
the saved taps would be where the next one starts, and the header phase,
which is taken behind the equalizer, would carry the sum of the turns of
all the channel's warm starts. The turn repeats the CORDIC steps of
``vec`` on the centre tap, in 20-bit registers, for every tap ``k``:

::

   (x_k, y_k) = (4 W_k.re, 4 W_k.im), negated for every k when W_c.re < 0
   step i = 0 to 13, with d = 1 when y_c >= 0 before the step, -1 otherwise:
     (x_k, y_k) = (x_k + d floor(y_k / 2^i), y_k - d floor(x_k / 2^i))
   gain, in turn, for x_k and y_k alike:
     x = x - floor(x / 2), x + floor(x / 4), x - floor(x / 32),
         x + floor(x / 512), x + floor(x / 1024)
   A_k = 256 (ssat_16(floor((x_k + 2) / 4)), ssat_16(floor((y_k + 2) / 4)))

The centre tap ends on the positive real axis, and every other tap turns
by the same angle. The five gain steps multiply by 0.607237, which takes
back the gain of 1.646760 of the 14 steps.

The division and the turn are serial. The division sets the centre tap 17
cycles after ``pass_start``. The turn takes 21 cycles a tap, the centre tap
first and then the others in tap order, so it ends 63 cycles after
``pass_start`` at ``TAPS`` = 3. Both are harmless because the first pass
has ``car_mode`` 0, in which the taps are neither used nor updated, and it
lasts longer than that, since the header alone brings 90 symbols. A
simulation assertion in the equalizer checks that no tap update comes
during the turn. A later ``pass_start`` with ``car_first`` sets the taps
again from ``car_taps_in``. The taps stay in the unit between passes, and
``car_taps_out`` shows ``W_k`` at all times, during the turn included.

Ring table
""""""""""

The rings follow the DVB-S2 standard's constellations, with ``R2/R1`` (and
``R3/R1``) the ratios that the standard gives for the code rate, scaled to
unit mean energy. ``R2_j`` is ``round(R_j^2 2^20)``, the thresholds are
``round(((R_j + R_(j+1)) / 2)^2 2^20)``, and ``N`` is ``round(2^20)`` times
the mean radius of the constellation.

.. list-table::
   :header-rows: 1

   * - MODCOD
     - ``R2_0``
     - ``R2_1``
     - ``R2_2``
     - ``T_1``
     - ``T_2``
     - ``N``
   * - QPSK, 8PSK
     - 1048576
     -
     -
     -
     -
     - 1048576
   * - 18 (2/3)
     - 136323
     - 1352660
     -
     - 586954
     -
     - 987734
   * - 19 (3/4)
     - 165342
     - 1342987
     -
     - 612694
     -
     - 994110
   * - 20 (4/5)
     - 177068
     - 1339079
     -
     - 622506
     -
     - 996442
   * - 21 (5/6)
     - 183398
     - 1336969
     -
     - 627678
     -
     - 997650
   * - 22 (8/9)
     - 197101
     - 1332401
     -
     - 638606
     -
     - 1000154
   * - 23 (9/10)
     - 201507
     - 1330932
     -
     - 642046
     -
     - 1000928
   * - 24 (3/4)
     - 61550
     - 496441
     - 1709434
     - 226899
     - 1012075
     - 971733
   * - 25 (4/5)
     - 71052
     - 525672
     - 1685135
     - 245812
     - 1023294
     - 977173
   * - 26 (5/6)
     - 77653
     - 541209
     - 1671832
     - 257217
     - 1028868
     - 980178
   * - 27 (8/9)
     - 87977
     - 567590
     - 1649465
     - 275622
     - 1038056
     - 984835
   * - 28 (9/10)
     - 89086
     - 570233
     - 1647206
     - 277524
     - 1038945
     - 985296

The phase states of each ring are those of the standard's figures:

.. list-table::
   :header-rows: 1

   * - ring
     - points
     - phases
   * - QPSK, ring 0 of 16APSK and 32APSK
     - 4
     - 45 degrees plus multiples of 90
   * - 8PSK
     - 8
     - multiples of 45 degrees
   * - ring 1 of 16APSK and 32APSK
     - 12
     - 15 degrees plus multiples of 30
   * - ring 2 of 32APSK
     - 16
     - multiples of 22.5 degrees

Derotator
"""""""""

The derotator turns ``y`` back by the loop phase ``P`` that belongs to the
symbol. Only the top ten bits of ``P`` are used, and the table is taken at
the middle of each step, so that truncation leaves no bias:

::

   a   = floor(P / 2^14)                         (0 to 1023)
   co  = max(min(round(2048 cos(2 pi (a + 0.5) / 1024)), 2047), -2047)
   si  = max(min(round(2048 sin(2 pi (a + 0.5) / 1024)), 2047), -2047)
   z.re = ssat_14(floor((y.re co + y.im si + 1024) / 2048))
   z.im = ssat_14(floor((y.im co - y.re si + 1024) / 2048))

The hardware holds a 128-entry table of one octant and finds the others by
symmetry, which gives exactly these values.

Phase loop
""""""""""

The slicer decides the nearest phase state of the symbol's ring, the phase
detector takes the imaginary part of ``z`` turned back by that state, and
a proportional-plus-integral filter drives the phase. Header and pilot
symbols use their known state, so the loop runs data-aided there. For data
the ring comes from the equalizer's decision, which is the same for ``z``
because the derotation keeps the modulus. The scrambling turns data by
multiples of 90 degrees, and every constellation is symmetric under that
turn, so data need no descrambling.

Quadrant fold. For a known symbol ``q = k``. Otherwise ``q`` is 0 when
``z.re > 0`` and ``z.im >= 0``, 1 when ``z.re <= 0`` and ``z.im > 0``, 2
when ``z.re < 0`` and ``z.im <= 0``, 3 when ``z.re >= 0`` and ``z.im < 0``,
and 0 for ``z = 0``. Then ``u = z j^(-q)``, that is ``(z.re, z.im)``,
``(z.im, -z.re)``, ``(-z.re, -z.im)`` or ``(-z.im, z.re)``.

Octant fold. When ``u.im > u.re``, ``v = (u.im, u.re)`` and ``f`` = 1.
Otherwise ``v = u`` and ``f`` = 0.

Candidates and boundaries, all from ``v``:

::

   e0  = v.im
   e15 = floor((989 v.im - 265 v.re + 512) / 1024)
   e22 = floor((946 v.im - 392 v.re + 512) / 1024)
   e45 = floor((724 (v.im - v.re) + 512) / 1024)
   b11 = 1024 v.im >= 204 v.re
   b22 = 1024 v.im >= 424 v.re
   b30 = 1024 v.im >= 591 v.re
   b34 = 1024 v.im >= 684 v.re

Selection of the error ``c``:

.. list-table::
   :header-rows: 1

   * - symbol
     - ``c``
   * - header or pilot, QPSK, ring 0 of 16APSK and 32APSK
     - ``e45``
   * - 8PSK
     - ``e45`` if ``b22``, else ``e0``
   * - ring 1 of 16APSK and 32APSK
     - ``e45`` if ``b30``, else ``e15``
   * - ring 2 of 32APSK
     - ``e45`` if ``b34``, else ``e22`` if ``b11``, else ``e0``

The phase error is ``e = -c`` when ``f`` = 1 and ``e = c`` otherwise. It is
``|z|`` times the sine of the angle from the state to ``z``, and the loop
reads it as a phase in units of 2^-11 turn, so the detector gain is ``pi``
times the amplitude. A positive ``e`` means that ``z`` leads the state.

Loop filter and accumulator. For every symbol ``m`` in the frame:

::

   prop_m = floor(e_m 2^13 / 2^kp)
   int_m  = floor(e_m 2^13 / 2^(kp + ki))
   P_m+1  = wrap_24(P_m + I_m + prop_(m-9))
   I_m+1  = wrap_24(I_m + int_(m-9))

with ``m`` counted from the frame start (``m = d``), ``kp = car_kp``,
``ki = car_ki``, ``prop`` and ``int`` zero for ``m < 0``, ``P_0 = car_phase_in 2^12`` and ``I_0 =
car_freq_in 2^8`` (both as 24-bit words). ``P_m`` is the phase for symbol
``m``, so the error of a symbol first acts on the phase of the symbol ten
places later. Symbols before the frame do not move ``P``. In the measuring
pass (see the frequency measurement below) ``prop`` and ``int`` are zero
throughout, so ``P`` grows by exactly ``I_0`` per symbol.

The proportional gain is thus ``pi 2^-kp`` and the integral gain ``pi
2^-(kp+ki)`` per symbol. With ``kp`` = 7 and ``ki`` = 5, the ``GAINS``
reset value, the natural frequency is about 0.028 radian per symbol and the
damping about 0.44. The loop holds through the frame at the Es/N0 of the
family cases, but not at the workload's 14 dB. We traced the carrier passes
of workload draws 0 to 19 at capture start 0 in the model against the
transmitted symbols (the trace script is not kept), and found the
following, with frequencies in 2^-16 cycles per symbol:

* Behind the equalizer the error vector is about -12 dB, noise and the
  intersymbol interference that three taps leave. An outer-ring 16APSK
  symbol's phase scatters by about 9 degrees rms and an inner one's by
  about 32, so even a locked loop makes 15% to 25% wrong decisions on
  either ring, and the outer ring's 12 states give a pull-in range of
  only 15 degrees.
* The loop passes started from the first pass's lag-one estimate, which was
  73 off rms. The data-aided header pulled ``I`` through the true value,
  and at symbol 90 it was typically half the starting error or more off on
  the other side (draw 1: -110 at the start, +41 to +49 at symbol 90). The
  loop then slipped by one outer-ring state within 130 to 300 symbols.
* From a good start the integral path still wandered by 20 to 65 within a
  few hundred symbols, and most passes slipped after 250 to 1,800 symbols,
  before the first pilot block at symbol 1,530. With the true frequency
  put in place of the lag-one estimate, 11 of 60 acquisitions still ended
  more than 32 off.
* A pass that slipped handed on the frequency that it was given, so the
  next pass replayed the same symbols from the same start and slipped at
  the same place. In draw 6 the median residual phase over symbols 180 to
  360 was -23, -28 and -28 degrees in passes 1 to 3, and over symbols 360
  to 540 it was -32, -31 and -34.
* The equalizer's taps turned the signal by less than 13 degrees in a pass,
  slowly enough for the loop to follow.

The frequency therefore comes from the known symbols with the loop open,
and the closed loop only tracks the phase for the symbol store.

Header phase. The sum ``C = sum over d = 0..89 of u_d``, with ``u`` the
quadrant-folded header symbol (21 bits), holds the mean phase error on the
known header. After the pass

::

   delta         = wrap16(vec(floor(C.re / 2^s), floor(C.im / 2^s)) - 0x2000 - floor(89 df / 2))
   car_phase_out = wrap_12(car_phase_in + floor((delta + 8) / 16))

with ``s`` the normalizing shift of the frequency estimate and ``df`` the
measured change of frequency below, 0 in the other passes. The offset
0x2000 takes away the 45 degrees of the reference points. This is the
carrier phase at the first SOF symbol as seen behind the equalizer, which
may turn the signal slightly as its taps adapt in the acquisition's own
passes. The turns of earlier acquisitions do not reach it, because a warm
start turns the loaded taps back to a real centre tap. With the loop open the
header's mean phase is that of its centre, 44.5 symbols after its start,
which the term in ``df`` takes back.

Frequency measurement
"""""""""""""""""""""

The first pass with ``car_mode`` 1 after ``car_first`` is the *measuring
pass*. It keeps the loop open, so the derotator turns every symbol back by
a phase that grows by exactly ``car_freq_in`` per symbol, and any error in
that frequency shows as a steady turn of the folded known symbols ``u``.
The unit keeps three sums of ``u``: the first half of the header (``d`` =
0 to 44, 21 bits), the whole header ``C`` and the first complete pilot
block ``B`` (20 bits). After the pass their angles come from the same
CORDIC, each sum normalized as for the frequency estimate:

::

   h  = wrap16(vec(C - first half) - vec(first half))     turn over 45 symbols
   t  = wrap16(vec(B) - vec(C))                            turn over 1,503 symbols, wrapped
   n  = floor((floor(2138 h / 64) - t + 2^15) / 2^16)
   df = floor((11162 (t + 2^16 n) + 2^23) / 2^24)           with a complete block
   df = floor((1456 h + 2^15) / 2^16)                       without one
   car_freq_out = wrap16(car_freq_in + df)

The constants are ``64 x 1503 / 45``, ``2^24 / 1503`` and ``2^16 / 45``,
rounded. The step between the header halves is coarse (about 11 rms in
2^-16 cycles per symbol at the workload's 14 dB), but it is unambiguous
within +-728, half a turn over 45 symbols. It picks the whole number of
turns ``n`` in the step from the header's centre (``d`` = 44.5) to the first
block's centre (``d`` = 1,547.5), and that long step gives the frequency to
within about one unit. The choice of ``n`` fails when the half-header step
is off by more than 21.8, half a turn over 1,503 symbols, and the result is
then 43.6 off. For example, in workload draw 6 the lag-one estimate is 40
low, and the measuring pass hands on the true frequency to within one
unit. When the window holds no complete pilot block (a frame without
pilots, or a header less than 1,566 symbols before the end of the window)
the half-header step alone sets the frequency.

The later passes close the loop and hand on ``car_freq_in`` unchanged,
with or without a complete pilot block, because the closed loop slips at
the workload's Es/N0 and its own frequency is worse than the measurement.
A flag kept between passes, cleared at a ``pass_start`` with ``car_first``
and set at every ``pass_start`` with ``car_mode`` 1, tells the measuring
pass.

Windows without a complete pilot block show the effect most clearly. Over
the same 60 draws with four passes (``python3 -m model.fresh_draws
--margins``), the frequency error in 2^-16 cycles per symbol was as
follows. The first column is the measuring pass, which every later pass
now hands on. The second is the loop's own frequency after the last
pass, which the unit handed on before. It was measured with the model of
that earlier unit, which is not kept.

.. list-table::
   :header-rows: 1

   * - draws
     - measuring pass, p50/p90/max (beyond 32)
     - loop's frequency after 4 passes
   * - workload without pilots
     - 6/17/26 (0)
     - 41/121/181 (32)
   * - workload, header at 4,700
     - 5/14/26 (0)
     - 12/57/108 (15)
   * - ``no_pilots``
     - 4/9/11 (0)
     - 4/10/16 (0)

The price is a worse phase where the loop's frequency had been better than
the measurement. For ``fam_8psk`` without pilots the 90th percentile of
the phase error is 65 in 2^-12 turns, against 47 with the earlier unit's
model, while the frequency error changed little (6/14/17 against
5/12/21).

Over 60 fresh draws of the workload case at capture start 0 (``make
model-fresh``, which runs ``python3 -m model.fresh_draws``), the frequency
error changed as follows, in 2^-16 cycles per symbol against the case's
tolerance of 32:

.. list-table::
   :header-rows: 1

   * - frequency
     - median
     - 90th percentile
     - largest
     - draws beyond 32
   * - lag-one estimate, then the loop's frequency from held pilot blocks
     - 35
     - 88
     - 249
     - 30
   * - measuring pass
     - 0
     - 1
     - 43
     - 3

The three misses are failed choices of ``n``. The same check with
``--ladder`` steps Es/N0 under the workload's channel, offset and rates
(``make model-fresh-ladder``), and this gives the range of the engine. The
90th percentile of the frequency error stays within 32 down to 13 dB for
16APSK 2/3 (4 draws of 60 beyond) and down to 12 dB for 32APSK 3/4 (2
beyond). One decibel lower it is 43 for both, with 6 draws beyond for
16APSK and 7 for 32APSK, two of the 32APSK draws ending with
``bad_header``. Note that 16APSK
at 13 dB is two draws from the limit.

Limits of the measurement
"""""""""""""""""""""""""

The figures below come from ``python3 -m model.fresh_draws --margins``
(run at b35063e), which runs the 60 fresh draws of the workload and of
other cases at capture start 0.

The turn choice is a known miss. A draw fails when its half-header step is
more than 21.8 off, and the frequency then ends about 44 off. The rates
were:

.. list-table::
   :header-rows: 1

   * - draws
     - Es/N0 (dB)
     - half-header error, rms
     - wrong turn choices
     - 90th percentile of the error
   * - workload (16APSK 2/3)
     - 14
     - 10.2
     - 3 of 60
     - 1
   * - ``fam_8psk`` (8PSK 3/4)
     - 16
     - 8.3
     - 1 of 60
     - 1
   * - ``fam_qpsk`` (QPSK 9/10)
     - 10
     - 9.6
     - 3 of 60
     - 1
   * - ``fam_qpsk``
     - 9
     - 10.5
     - 3 of 54
     - 1
   * - ``fam_qpsk``
     - 8
     - 11.9
     - 6 of 53
     - 42
   * - QPSK 1/2 under ``fam_qpsk``'s channel
     - 9
     - 14.8
     - 6 of 55
     - 43

The remaining draws of the QPSK lines ended without an acquisition. Part
of the half-header error is a fixed bias. Without noise, and started from
the true frequency, the half-header step was off by +3.6 on average under
the workload's channel (roll-off 0.20), +0.7 on the same channel with
roll-off 0.35, -3.5 for ``fam_8psk`` (roll-off 0.25) and +0.5 for
``fam_qpsk`` (roll-off 0.35), over 10 draws each. We have not found its
cause. The pulse's roll-off, which changes the intersymbol interference
on the header, is a likely one, but that is not proven.

The turn choice does not depend on where the header lies at 27 dB. With a
random start phase and four carrier passes, a header 100 to 140, 300, 700
or 750 symbols into the window gave no wrong choice in 40 draws each of
QPSK 2/3 and 8PSK 2/3 (``python3 -m model.timing_start --part
header_position``, run at b35063e). All 320 of these draws were ``ok``.

The half-header step's range is +-728. That is 12 times the lag-one
estimate's error in the workload (61 rms, largest 152), but for QPSK at 8
to 10 dB the lag-one error is 126 to 179 rms (largest 468 over 167
draws), so the range is only about four times the rms at 8 dB. A
residual beyond the range aliases by one turn over 45 symbols, and the
measurement then ends about 1,456 off, which the later passes keep. The
margin narrows well before that point, because at a residual of 500 each
half of the header turns by a third of a turn and its sum shrinks. With the lag-one
estimate replaced by the true frequency plus an offset on the ``fam_qpsk``
draws at 8 dB, the turn choice failed in 4 of 26 draws at +500, 5 of 26
at +650 (errors of 41 to 47) and in all 26 at +800 (errors of 1,415 to
1,507).

Number of passes
""""""""""""""""

``CARRIER_PASSES`` sets the number of carrier passes. With 1 there is only
the lag-one estimate and no measuring pass, and on the workload's draws
the frequency error was 48/100/152 (p50/p90/max) with 39 of 60 beyond 32.
With 2 the frequency is measured, but there is no closed-loop pass, so
the final symbol store bank holds symbols that were turned back only at
the lag-one frequency, with the loop open, and drift in phase along the
frame. At least 3 passes are recommended. The reset value is 4, which
is the workload case's setting, and with it the workload's frequency error
was 0/1/43, with 3 of 60 draws beyond 32, all of them wrong turn choices
(the fresh-draw table of Frequency measurement).

Loop budget
"""""""""""

The loop from a symbol's phase to the phase of a later symbol holds ten
registers. Each stage below is planned against the budget of 20 NAND2
levels (16 full-adder levels) at SS, by the depth of its widest
operation. The two accumulators each close in one cycle by themselves.

.. list-table::
   :header-rows: 1

   * - stage
     - register
     - logic
     - levels
   * - 1
     - octant value
     - octant reflection of the address (XOR), 128-entry table
     - about 12 NAND2
   * - 2
     - sine and cosine
     - octant swap and negation (12 bits)
     - about 10 NAND2
   * - 3
     - half products
     - eight 14 by 6 products (``co``, ``si`` split at bit 6)
     - about 10 FA
   * - 4
     - ``z``
     - 4:2 compression, 27-bit adder with rounding, saturation
     - about 13 FA
   * - 5
     - ``u``
     - quadrant decision, negation and swap
     - about 14 NAND2
   * - 6
     - ``v``
     - 14-bit comparison and swap
     - about 12 NAND2
   * - 7
     - candidates
     - constant products as sums of 3 to 7 shifted terms
     - about 12 FA
   * - 8
     - ``e``
     - selection and negation
     - about 14 NAND2
   * - 9
     - ``prop``, ``int``
     - shifts by ``kp`` and ``kp + ki``
     - about 10 NAND2
   * - 10
     - ``P``, ``I``
     - three-input 24-bit add, two-input 24-bit add
     - about 12 FA

At one symbol a cycle, the error of a symbol therefore reaches the
derotator ten cycles after the symbol took its phase, within the plan's
limit of 12. The tap accumulators ``A_k`` also close in one cycle (a 24-bit
subtraction and saturation). The frequency measurement lies outside the
loop. The measuring pass opens the loop through the valid bit that already
clears ``prop`` and ``int`` outside the frame, in stage 9.

The measurement's arithmetic runs after the last angle, one register
stage per cycle, and the same budget applies to each stage:

.. list-table::
   :header-rows: 1

   * - cycle
     - register
     - logic
     - levels
   * - 1
     - ``h``, ``t``
     - 16-bit subtraction
     - about 6 FA
   * - 2
     - ``n``, coarse ``df``
     - 16 by 12 and 16 by 11 constant products (5 terms each) with the
       step and the rounding, 24-bit and 28-bit adders
     - about 13 FA
   * - 3
     - ``t + 2^16 n``
     - 8-bit addition on the top bits
     - about 5 FA
   * - 4
     - the two parts of ``11162 (t + 2^16 n)``
     - constant products by 87 and 26, 32-bit and 30-bit adders
     - about 11 FA
   * - 5
     - ``df``
     - 40-bit addition of the shifted parts, choice of the coarse ``df``
     - about 10 FA
   * - 6
     - ``floor(89 df / 2)``
     - 12 by 7 constant product (4 terms), 18-bit adder
     - about 9 FA
   * - 7
     - ``car_freq_out``, ``car_phase_out``
     - 16-bit three-operand subtraction, rounding and a 12-bit addition
     - about 12 FA

The product ``11162 (t + 2^16 n)`` is split as ``87 x 128 + 26`` over
cycles 4 and 5, because a 24 by 14 constant product with its 40-bit
addition in one cycle was the deepest stage here. The levels above are
estimates from the operand widths. We also synthesized ``acq_carrier``
alone against a 941 ps clock with 30 ps of uncertainty and read the slack
before timing repair. Cycle 4 came to -11 ps, cycle 5 to +23 ps and cycle
2 to -8 ps, against -13 ps for the single stage before the split and -20
ps for cycle 2 in that run. Every other solve stage had more than 40 ps,
while the worst stage of the equalizer had -64 ps. The slack of a stage
that we had not changed moved by up to 20 ps from one synthesis to the
next, so these figures show that no solve stage stands out, but not how
much the split gains. Timing after placement has not been run on this
change.

Store writes
""""""""""""

In ``car_mode`` 1 the unit writes the header symbols ``z`` at addresses 0
to 89 and the pilots, with the scrambling removed, at 90 upwards, in the
order in which they arrive. The scrambling is removed by ``u = z
j^(-R(i))``, so a clean pilot lies near (724, 724). Writes stop at address
255, which holds four pilot blocks with 22 places to spare. Each write is
one cycle of ``eqs_we`` with ``eqs_data = {sext16(z.im), sext16(z.re)}``
(or ``u`` for pilots). Symbol ``m`` is written in the cycle after the step
that brings input ``m + c + 8``, so writes may come in consecutive cycles.

Outputs and latency
"""""""""""""""""""

.. list-table::
   :header-rows: 1

   * - output
     - ``car_mode`` 0
     - ``car_mode`` 1
   * - ``car_freq_out``
     - ``f``
     - measured in the measuring pass, ``car_freq_in`` after it
   * - ``car_phase_out``
     - ``car_phase_in``
     - from the header phase
   * - ``car_taps_out``
     - taps as set at ``pass_start``, turned after a warm load
     - taps after the last update
   * - store
     - not written
     - header and pilots

The tap updates from the last 12 outputs land during the flush. All outputs are valid from ``car_done`` to the next
``pass_start``. ``car_done`` follows the cycle of ``sym_last`` by 36 cycles
in ``car_mode`` 1 and by 25 in ``car_mode`` 0: one input register, the
flushing steps, three cycles to choose and shift the sum, and the 14
iterations of ``vec``. The measuring pass adds 19 cycles for each further
angle and 7 for the arithmetic, 64 in all with a complete pilot block and
45 without one.

The sequencer starts every pass at once, so the unit also runs in the rate
search and header passes, as ``car_mode`` 0 with ``car_first``. There it
only sets the taps again and computes an estimate that nobody reads. Its
``car_done`` then comes one cycle before the correlator's ``sof_done`` in
the header pass. ``sym_pos`` is not used.

Expected performance
""""""""""""""""""""

The figures in this section were measured before the measuring pass
existed, with the frequency taken from the loop, and have not been run
again. For the frequency the fresh-draw figures under the frequency
measurement replace them. The test signal is a window of 6,144 symbols with one frame starting at
symbol 300: random data, pilots, scrambling, a carrier offset of 20% of
either sign, a random phase, Gaussian noise, and a channel made of the
root-raised-cosine pulse (roll-off 0.35) sampled at the symbol instants
plus an echo of 0.13 one symbol later, which together leave intersymbol
interference of about -18 dB. The amplitude is 320 symbol units. The phase
given as ``car_phase_in`` is off by 0.01 turn rms. After the first pass,
three passes with ``kp`` = 7, ``ki`` = 5 and ``car_mu`` = 6 gave the
following over eight windows per line (four seeds, both signs of the
offset). The results are those of a bit-exact model of this section, which
matched the RTL in every unit bench run.

.. list-table::
   :header-rows: 1

   * - MODCOD, frame
     - Es/N0 (dB)
     - EVM after the last pass (dB)
     - frequency error, rms (cycles per symbol)
     - phase error, rms (turns)
   * - 4 (QPSK 1/2), normal
     - 8
     - -8.3
     - 1.5e-4
     - 0.009
   * - 13 (8PSK 2/3), normal
     - 12
     - -12.0
     - 1.5e-4
     - 0.011
   * - 19 (16APSK 3/4), normal
     - 16
     - -15.3
     - 8e-5
     - 0.004
   * - 26 (32APSK 5/6), short
     - 20
     - -18.4
     - 8e-5
     - 0.007
   * - 26 (32APSK 5/6), normal
     - 20
     - -18.5
     - 3e-5
     - 0.004

The EVM is measured on the derotated symbols from 1,000 symbols after the
frame start against the nearest constellation point. No run slipped. The
phase error is that of ``car_phase_out`` against the true phase at the
first SOF symbol.

Frames without pilots have no known symbols after the header, so the loop
runs decision-directed throughout. With the same signal but no pilots, two
of eight QPSK runs at 8 dB and one of eight normal-frame 32APSK runs at 20
dB slipped, while 8PSK at 12 dB and 16APSK at 16 dB did not.
