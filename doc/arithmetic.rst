.. ==========================================================================
.. arithmetic.rst  Orthite-HDR data path arithmetic
.. ==========================================================================

================================
Orthite-HDR data path arithmetic
================================

1. Data path
============

The data path is fixed point throughout. Pixels enter as 12-bit unsigned
values and leave as 16-bit linear HDR. Between the two, the engine works on
complex samples of W bits per part, where W is the parameter FFT_WIDTH
(16 by default, 13 to 16 allowed). Each engine pass keeps one block exponent
for its 1,024 outputs, and the next pass takes its input shifted left by
that exponent.

The Python package ``orthite_model`` (in ``model/``) is the bit-exact
reference for every stage below. Every RTL unit is compared with it, and
where this chapter and the model disagree the model is right. The model
checks every intermediate against the range given here and stops with an
error where one is exceeded.

The formats of the quantities that pass between stages are listed in the
following table. S(n) is an n-bit two's complement value and U(n) an n-bit
unsigned value.

=======================  =======  ======  ===========================
Quantity                 Symbol   Format  Range
=======================  =======  ======  ===========================
Long pixel (reference)   L        U(12)   0 to 4095
Short pixel (alternate)  S        U(12)   0 to 4095
Exposure ratio           R        U5.8    256 to 4096 (1.0 to 16.0)
Window weight            w2       U(16)   0 to 32768
Engine sample            re, im   S(W)    below 2^(W-2) in magnitude
Pass output              X        S(W)    full S(W)
Block exponent           s0..s2   U(4)    0 to W-3
Sum and difference       a..d     S(W+1)  below 2^(W-1) in magnitude
Cross product            Cr, Ci   S(2W)   below 2^(2W-1) in magnitude
Reduced cross product    cr, ci   S(16)   -32768 to 32767
Power                    m        U(32)   1 to 2^31
Table index              idx      U(7)    32 to 127
Reciprocal root          RSQ      U(16)   16416 to 32515
Cross-power output       C        S(W)    magnitude 2^(W-3) +-0.8%
Correlation surface      c        S(W)    full S(W)
Sub-pixel offset         fx, fy   S(5)    -8 to 8
Shift, 1/16 pixel        sx, sy   S(10)   -248 to 264
Warped short pixel       Ss       U(16)   0 to 65520
Weights                  g, s, w  U(5)    0 to 16
HDR pixel                hdr      U(16)   0 to 65520
=======================  =======  ======  ===========================

2. Row reader
=============

The row reader forms the samples of pass 0 from the central 32 x 32 of the
window. Central sample (x, y) comes from window row y + 4 and column x + 4.
The long pixel is the real part and the ratio-scaled short pixel the
imaginary part, both multiplied by a separable Hann window.

.. code-block:: text

   HANN[i] = round(32768 * 0.5 * (1 - cos(2 pi i / 32)))     i = 0 .. 31
   w2      = (HANN[x] * HANN[y]) >> 15
   Sc      = min((S * R) >> 8, 4095)
   re      = (L  * w2) >> (29 - W)
   im      = (Sc * w2) >> (29 - W)

HANN[16] is 32768, so the table is 16 bits unsigned. The largest product
4095 x 32768 is below 2^27, which keeps both parts below 2^(W-2). The
samples enter the engine with frames in y and samples in x.

3. Engine passes and block floating point
=========================================

3.1 Passes
----------

A tile takes four passes of 32 frames each through the one engine. The
order of frames and samples, and the destination of each pass, are given in
the following table.

======  =========  ===================  ====================  ===========  ==========================
Pass    Direction  Frames               Samples               Input shift  Result
======  =========  ===================  ====================  ===========  ==========================
0       forward    y                    x                     0            transpose (y, kx)
1       forward    kx                   y                     s0           spectra Z[ky][kx]
2       inverse    ky                   kx                    0            transpose (ky, x)
3       inverse    x                    ky                    s2           surface c[y][x], real part
======  =========  ===================  ====================  ===========  ==========================

The forward transform of a frame is (1/32) sum x[n] exp(-j 2 pi n k / 32).
The inverse conjugates its input and its output and keeps the same scaling.
The pipeline is radix-2^2 decimation in frequency: butterflies of span 16,
8, 4, 2 and 1 on input in natural order, the lower input of every second
group multiplied by -j in the spans 8 and 2, twiddle rotations after the
spans 8 and 2, and output in bit-reversed order. Each of the five butterfly
stages halves its result and rounds half up, and the twiddle factors are
round(2^(W-2) cos) and round(2^(W-2) sin). Each complex twiddle product sums
its two partial products and is rounded once, half up. The engine wraps on overflow, so its input must
stay below 2^(W-2) in magnitude after the input shift. The model compares
every pass with a floating-point transform and stops when the two differ by
more than 16 LSB, which would show a wrap inside the engine.

3.2 Block exponent
------------------

Each pass keeps the OR of the magnitudes of its outputs and derives the
exponent that the next stage uses from it.

.. code-block:: text

   or_max = OR over the 1024 outputs of (|re| | |im|)
   shift  = 0                              if or_max = 0
          = max(0, (W - 3) - msb(or_max))  otherwise

The exponent of pass 0 (s0) is the input shift of pass 1. The exponent of
pass 1 (s1) shifts the spectrum before the cross-power. The exponent of
pass 2 (s2) is the input shift of pass 3. The cross-power output enters
pass 2 with shift 0, because its magnitude is already set to 2^(W-3). No
exponent is carried out of the tile, since the peak position does not
depend on the scale of the surface.

4. Cross-power
==============

4.1 Spectrum split
------------------

The long and short tiles travel as one complex tile z = L' + j S', so
their spectra are recovered from Z[k] and Z[-k]. For each (ky, kx) in pass 2
order the cross-power unit reads P = Z[ky][kx] and Q = conj(Z[-ky][-kx]),
both shifted left by s1, with indices taken modulo 32.

.. code-block:: text

   a + jb = P + Q        c + jd = P - Q
   Cr = a d - b c        Ci = a c + b d

This is C = j (P + Q) conj(P - Q) = 4 R conj(A), where R and A are the
spectra of the windowed long and short tiles. The four self-conjugate points
(0, 0), (0, 16), (16, 0) and (16, 16) give Q = conj(P), and C is real there.

4.2 Normalization
-----------------

The product is reduced to 16 bits, its squared magnitude is normalized to
an even power of two, and a reciprocal square root is read from a table.

.. code-block:: text

   if (|Cr| | |Ci|) = 0:  C = 0
   sh  = max(0, msb(|Cr| | |Ci|) - 14)
   cr  = Cr >>> sh            ci = Ci >>> sh
   m   = cr^2 + ci^2
   u   = floor((29 - msb(m)) / 2)                 (-1 to 14)
   mn  = m << 2u  if u >= 0,   m >> 2  if u = -1
   idx = mn >> 23                                 (32 to 127)
   s'  = 32 - W - u
   C   = ((cr * RSQ[idx] + 2^(s'-1)) >>> s',  (ci * RSQ[idx] + 2^(s'-1)) >>> s')

The arithmetic shifts (>>>) round toward minus infinity. The reciprocal
root table has 96 entries of 16 bits.

.. code-block:: text

   RSQ[idx] = round(16384 / sqrt((idx + 0.5) / 128))     idx = 32 .. 127

Its end values are RSQ[32] = 32515 and RSQ[127] = 16416. Each entry is
taken at the centre of its index interval, so the output magnitude is
2^(W-3) within 0.5 / 65, or 0.8%, at the low end of the table, plus the
rounding of the output.

5. Peak and sub-pixel fit
=========================

5.1 Integer peak
----------------

The peak unit takes the real part of pass 3 as the surface c[y][x]. The
peak (px, py) is the position of the largest value, and a tie goes to the
smallest 32 y + x. If the peak value c0 is 0 or negative the tile has no
peak (no_peak = 1) and its shift is 0 in both axes.

5.2 Parabolic fit
-----------------

A parabola through the peak and its two neighbours in each axis, taken
with wrap-around, gives the offset in 1/16 pixel. In x the neighbours are
cm = c[py][(px - 1) mod 32] and cp = c[py][(px + 1) mod 32].

.. code-block:: text

   num = cm - cp              den = cm - 2 c0 + cp
   fx  = 0                                              if den = 0
       = sign * floor((16 |num| + |den|) / (2 |den|))   otherwise

The sign is negative when num is not 0 and num and den differ in sign.
This is 8 num / den rounded half away from zero, and it lies in -8 to 8
because c0 is the largest value. fy follows from rows (py - 1) and (py + 1)
at column px.

5.3 Shift and ghost decision
----------------------------

Peak positions of 16 and above stand for negative shifts
(ix = px - 32, likewise iy). The shift reported for the tile is that of the
alternate relative to the reference, in 1/16 pixel.

.. code-block:: text

   sx = -(16 ix + fx)         sy = -(16 iy + fy)
   ghosted = |sx| > 64  or  |sy| > 64

An alternate rendered as alt(x, y) = ref(x - s, y - t) gives sx = 16 s and
sy = 16 t, which section 7 confirms. A tile is ghosted beyond 4 pixels.

6. Warp and blend
=================

6.1 Bilinear warp
-----------------

The warp samples the short window at the measured shift. A ghosted tile is
merged unshifted. The shift splits into whole pixels (arithmetic shift by
4) and sixteenths (low four bits).

.. code-block:: text

   ws  = 0 if ghosted, else s (per axis)
   ix  = ws >>> 4             fx = ws & 15           (likewise iy, fy)
   X0  = x + 4 + ix           X1 = min(X0 + 1, 39)
   Y0  = y + 4 + iy           Y1 = min(Y0 + 1, 39)
   top = S[Y0][X0] (16 - fx) + S[Y0][X1] fx
   bot = S[Y1][X0] (16 - fx) + S[Y1][X1] fx
   Si  = (top (16 - fy) + bot fy + 128) >> 8
   Ss  = (Si R) >> 8

Shifts up to 64 keep X0 and Y0 inside the 40 x 40 window. The clamp to 39
only takes effect at a shift of 64, where fx or fy is 0 and the clamped
neighbour has weight 0.

6.2 Ghost and saturation weights
--------------------------------

The ghost weight g falls as the residual between the warped short pixel
and the long pixel exceeds the threshold. The saturation weight s rises as
the long pixel approaches clipping.

.. code-block:: text

   r   = |min(Ss, 4095) - L|                        L = long[y + 4][x + 4]
   g   = 16                                         if r <= ghost_thr
       = max(0, 16 - ((r - ghost_thr) >> ghost_shift))   otherwise
   s   = clamp((L - sat_knee) >> 4, 0, 16)          (signed; stepping A)
   s   = 16                           if L = 4095   (stepping B)
       = clamp((L - sat_knee) >> 4, 0, 16)          otherwise
   w   = s + (((16 - s) (g >> 1)) >> 4)
   hdr = (Ss w + L (16 - w) + 8) >> 4

Where the exposures agree and L is below the knee, the two are averaged
(w = 8). Where they disagree, the long pixel is kept. Note that a clipped
long pixel (4095) reaches s = 15 at the reset knee of 3840 in stepping A,
so it still carries 1/16 of the output, and a knee of 4095 gives it s = 0.
A knee of 3839 or less gives it s = 16. Stepping B gives a clipped long
pixel s = 16 at every knee (specification, section 10.1), so w = 16 and
the output is the scaled short pixel alone.

6.3 Rounding
------------

The rounding of every stage that drops bits is listed in the following
table.

=========================  ================================
Step                       Rounding
=========================  ================================
Ratio scaling, window      truncation
Engine butterflies         half up
Engine twiddle products    half up
Product reduction (sh)     toward minus infinity
Normalized output          half up
Parabolic fit              half away from zero
Bilinear interpolation     half up
Ratio scaling in the warp  truncation
Ghost excess, saturation   truncation (toward minus infinity)
Blend                      half up
=========================  ================================

7. Accuracy
===========

7.1 Sub-pixel shift
-------------------

The shift was measured on 500 random textured scenes. Each scene is a sum
of 240 random sinusoids up to 0.45 cycle per pixel with three soft edges,
rendered at the reference position and at a shift drawn uniformly from
-4 to +4 pixels in each axis. The alternate is divided by a ratio drawn
from 1, 2, 4, 8 and 16, rounded and clipped to 12 bits. Two thirds of the
scenes carry Gaussian noise of 4 or 12 LSB. The errors per axis are given
in the following table.

=====  =======  =====  =====  =========  ========  ========
W      Mean     RMS    Max    <= 1/16    <= 1/8    <= 1/4
=====  =======  =====  =====  =========  ========  ========
16     +0.008   0.103  0.360  43.7%      76.2%     99.1%
15     +0.007   0.097  0.360  46.0%      78.8%     99.4%
14     +0.007   0.091  0.297  48.5%      82.1%     99.4%
13     +0.006   0.086  0.235  49.5%      85.0%     100.0%
=====  =======  =====  =====  =========  ========  ========

The figures are in pixels and were made by this command, which takes
about two minutes.

.. code-block:: text

   python3 model/tests/shift_accuracy.py --scenes 500

No scene gave a wrong integer peak. The remaining error comes from the
parabolic fit. A normalized cross-power has a narrow peak, and a parabola
through three of its samples pulls the estimate toward the nearest whole
pixel. The error is largest for offsets near a quarter pixel. It is
smaller at W = 13 because the coarser surface has a broader peak.

7.2 Named scenes
----------------

The named scenes of ``tests/cases/make_scenes.py`` cover the cases that
the benches need. Their measured shifts at W = 16 are given in the
following table.

==============  =====  ===================  ===========  =======  =======
Scene           Ratio  Rendered shift (px)  sx, sy       Ghosted  No peak
==============  =====  ===================  ===========  =======  =======
textured_still  4      0, 0                 0, 0         0        0
textured_whole  4      2, -3                31, -47      0        0
textured_sub    4      1.3125, -2.5625      19, -39      0        0
textured_limit  4      4, -4                63, -64      0        0
textured_over   4      4.0625, 0            64, 0        0        0
textured_far    4      5, -5                79, -79      1        0
noisy           4      -1.75, 0.875         -26, 14      0        0
saturated       8      0.5, 1.5             5, 28        0        0
flat            4      0, 0                 -1, 1        0        0
black           1      0, 0                 0, 0         0        1
ratio_one       1      -2.25, 3.125         -34, 48      0        0
ratio_sixteen   16     3.5, -1.25           53, -18      0        0
==============  =====  ===================  ===========  =======  =======

The table was made by this command, which also writes every intermediate
of each scene as hex files for the unit benches.

.. code-block:: text

   PYTHONPATH=model python3 -m orthite_model.dump --case all --out build/model/dump

Note that textured_over, rendered 1/16 pixel beyond the ghost limit, is
measured at 64 and therefore not ghosted. The ghost decision follows the
measured shift, not the rendered one. In the saturated scene the long
exposure is clipped over a bright region while the short one keeps its
detail, which costs about 0.25 pixel of accuracy. The flat scene has no
texture, so its shift is set by rounding noise.

7.3 Ranges
----------

Every named scene runs through the model at W = 13 and W = 16 without a
range error, as does every random scene of section 7.1 at W = 13 to 16.
The model's tests check this together with the framing rules, the unit
arithmetic and the shift sign, and run in about 5 seconds.

.. code-block:: text

   python3 -m pytest model/tests
