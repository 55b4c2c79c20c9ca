==================================
Ilkley-CIP bit-level function
==================================

.. sectnum::

Ilkley-CIP computes the residual of every TB that needs one and the
reconstructed samples of every chroma TB, exactly as the Versatile Video
Coding standard specifies them for the 4:4:4 chroma format at a bit depth of
10. The residual path is the inverse DCT-II, the joint Cb-Cr expansion and the
inverse adaptive colour transform (ACT). The prediction path is planar, DC,
angular with wide angles and position-dependent filtering, and the three
cross-component linear model (CCLM) modes. The reference model in ``model/``
implements this chapter function by function.

Conventions
===========

The operators are those of the Versatile Video Coding standard, clause 5.
The following list fixes the ones that matter for a bit-exact result.

* ``x >> n`` is an arithmetic right shift of a two's complement value, so it
  rounds towards minus infinity (``-3 >> 1`` is ``-2``).
* ``Clip3(a, b, v)`` limits ``v`` to ``[a, b]``. ``Clip1(v)`` is
  ``Clip3(0, 1023, v)``.
* ``Log2(n)`` is used on powers of two only. ``Floor(Log2(v))`` is the index
  of the most significant set bit of ``v > 0``.
* ``Round(v)`` is ``Sign(v) * Floor(Abs(v) + 0.5)``.
* Sample arrays are indexed ``[x][y]``, column first. A TB is ``W`` by ``H``
  samples with its top-left sample at picture position ``(xTb, yTb)``. In
  4:4:4 the luma and both chroma planes share these coordinates.

Residual
========

Coefficient block
-----------------

The coefficients of a coded TB form the array ``d[x][y]``. Only the top-left
``Wz`` by ``Hz`` region is sent, with ``Wz = Min(W, 32)`` and
``Hz = Min(H, 32)``, and every other coefficient is zero. The coefficient with
index ``i`` on the link (counted from 0 over the TB's beats, value 0 of the
first beat first) is ``d[i / Hz][i % Hz]``, since the link sends column by
column from the left and each column from the top. An uncoded TB has
``d[x][y] = 0`` everywhere.

Transform matrix
----------------

The standard defines one 64-point DCT-II matrix (clause 8.7.4.1) and takes the
matrices of 4, 8, 16 and 32 points from its rows. Every entry has one of 65
magnitudes ``c[i]``, ``i = 0..64``, listed below in rows of eight.

=======  ====  ====  ====  ====  ====  ====  ====  ====
i        +0    +1    +2    +3    +4    +5    +6    +7
=======  ====  ====  ====  ====  ====  ====  ====  ====
0        64    91    90    90    90    90    90    90
8        89    88    88    87    87    86    85    84
16       83    83    82    81    80    79    78    77
24       75    73    73    71    70    69    67    65
32       64    62    61    59    57    56    54    52
40       50    48    46    44    43    41    38    37
48       36    33    31    28    25    24    22    20
56       18    15    13    11    9     7     4     2
64       0
=======  ====  ====  ====  ====  ====  ====  ====  ====

The entry ``T64[k][n]`` of frequency ``k`` and sample ``n`` (both 0 to 63) is
derived from the angle index ``a = (k * (2n + 1)) mod 256``. When ``a`` is
above 128 it is replaced by ``256 - a``. Then ``T64[k][n] = c[a]`` when
``a <= 64`` and ``T64[k][n] = -c[128 - a]`` otherwise. The ``N``-point matrix
is ``TN[k][n] = T64[k * 64 / N][n]`` for ``k, n = 0..N-1``. For example the
4-point matrix has the rows ``64 64 64 64``, ``83 36 -36 -83``,
``64 -64 -64 64`` and ``36 -83 83 -36``.

Two-dimensional inverse transform
---------------------------------

The transform runs on columns first and then on rows (the Versatile Video
Coding standard, clause 8.7.4.1), with a clip between the passes and the
bit-depth shift of clause 8.7.2 at the end.

1. Column pass. For ``x = 0..Wz-1`` and ``y = 0..H-1``,
   ``e[x][y] = Sum(k = 0..Hz-1) TH[k][y] * d[x][k]``. Columns
   ``x >= Wz`` are zero and stay zero.
2. Intermediate clip. ``g[x][y] = Clip3(-32768, 32767, (e[x][y] + 64) >> 7)``.
3. Row pass. For ``x = 0..W-1`` and ``y = 0..H-1``,
   ``r[x][y] = Sum(k = 0..Wz-1) TW[k][x] * g[k][y]``.
4. Residual. ``res[x][y] = Clip3(-32768, 32767, (r[x][y] + 512) >> 10)``.

Both sums have at most 32 terms of a 16-bit value times a magnitude of at
most 91, so they fit in 28 bits with sign. The standard does not clip the
residual of step 4. The clip to 16 bits matches the residual ports and never
changes a reconstructed sample, because every later use of a residual either
clips it to 12 bits (inverse ACT) or saturates in ``Clip1``. A DC coefficient ``d[0][0] = 64``
alone gives ``e = 4096``, ``g = 32`` and ``res = 2`` for every sample of the TB.

Joint Cb-Cr residual
--------------------

A joint Cb-Cr TU carries one residual ``res`` in one TB, and both chroma
residuals are derived from it (the Versatile Video Coding standard, clause
8.7.2). With ``CSign = 1`` when ``joint_sign`` is 0 and ``CSign = -1`` when it
is 1, the modes are as follows.

==========  ================  =======================  =======================
joint_mode  TB with ``res``   Cb residual              Cr residual
==========  ================  =======================  =======================
1           Cb                ``res``                  ``(CSign * res) >> 1``
2           Cb                ``res``                  ``CSign * res``
3           Cr                ``(CSign * res) >> 1``   ``res``
==========  ================  =======================  =======================

The shift applies to the signed product, so ``res = 3`` with ``CSign = -1``
gives ``-2``. The expansion is applied to the transform's output, never to
the coefficients.

The block carries each derived residual in 16 bits, so ``CSign * res`` for
``res = -32768`` is held as 32767. The ACT input clip and the reconstruction
clip make the two values give the same samples.

Inverse ACT
-----------

In a CU with ``act`` set the three residuals of one position are the Y, Cg and
Co residuals ``rY``, ``rCb`` and ``rCr``, each zero when its TB is uncoded and
each taken after the joint Cb-Cr expansion. The Versatile Video Coding
standard, clause 8.7.4.6, converts them to G, B and R in the following order.

1. Clip each input to 12 bits: ``v = Clip3(-2048, 2047, v)``, which is
   ``-(1 << (BitDepth + 1))`` to ``(1 << (BitDepth + 1)) - 1``.
2. ``t = rY - (rCb >> 1)``
3. ``G = rCb + t``
4. ``B = t - (rCr >> 1)``
5. ``R = B + rCr``

``G`` replaces the luma residual (it leaves on ``luma_res``), ``B`` the Cb
residual and ``R`` the Cr residual. No clip follows, since every output lies
within ``-4095..4095``.

Residual of each TB
-------------------

The residual that each TB uses is selected by its header as the following
table shows. A luma TB that is neither coded nor in an ACT CU is not sent.

==========================================  ================================
TB                                          residual
==========================================  ================================
any TB with ``act`` set                     output of the inverse ACT
luma, coded                                 ``res``
chroma, ``joint_mode`` 0, coded             ``res``
chroma, ``joint_mode`` 0, not coded         zero
chroma, ``joint_mode`` 1 to 3               joint Cb-Cr expansion
==========================================  ================================

Prediction
==========

Every chroma TB is predicted from the reconstructed samples of its own plane
and, for CCLM, from the reconstructed luma. Cb and Cr use the same mode and
the same rules, each on its own plane. A chroma TB is never smoothed before
prediction, because the standard's reference filter (clause 8.4.5.2.10)
applies to luma only.

Reference samples and availability
----------------------------------

The reference samples of a TB are ``p[-1][y]`` for ``y = -1..2H-1`` and
``p[x][-1]`` for ``x = 0..2W-1``, which is ``2W + 2H + 1`` samples. The sample
``p[x][y]`` is the reconstructed sample of the same plane at picture position
``(xTb + x, yTb + y)``.

A reference sample is available when its position lies inside the picture
(``0 <= xTb + x < pic_width`` and ``0 <= yTb + y < pic_height``) and the TB
that contains it has been reconstructed earlier in stream order. This is the
standard's neighbouring block availability (clause 6.4.4) and reference sample
availability marking (clause 8.4.5.2.8) for a picture with one slice, one tile
and one subpicture, without entropy coding synchronization.

Reference sample substitution
-----------------------------

Unavailable reference samples are replaced as the Versatile Video Coding
standard, clause 8.4.5.2.9, specifies.

* When no reference sample is available, every ``p[x][y]`` is 512.
* Otherwise, when ``p[-1][2H-1]`` is unavailable, it takes the value of the
  first available sample found in the order ``p[-1][2H-1]`` up to
  ``p[-1][-1]``, then ``p[0][-1]`` up to ``p[2W-1][-1]``.
* Then for ``y = 2H-2`` down to ``-1``, an unavailable ``p[-1][y]`` takes the
  value of ``p[-1][y+1]``.
* Then for ``x = 0`` up to ``2W-1``, an unavailable ``p[x][-1]`` takes the
  value of ``p[x-1][-1]``.

Wide-angle mode mapping
-----------------------

The header carries the mode before wide-angle mapping. For a non-square TB the
block maps angular modes as the Versatile Video Coding standard, clause
8.4.5.2.7, specifies, with ``whRatio = Abs(Log2(W) - Log2(H))``. The
following table lists the modes that are mapped. Every other mode is kept.

=========  ======================  ==================
whRatio    W > H: +65              H > W: -67
=========  ======================  ==================
1          2 to 7                  61 to 66
2          2 to 11                 57 to 66
3          2 to 13                 55 to 66
4          2 to 15                 53 to 66
=========  ======================  ==================

The mapped mode ``predModeIntra`` lies in ``-14..80``. Modes 0 (planar), 1
(DC) and 81 to 83 (CCLM) are never mapped. The rest of this section uses the
mapped mode.

Planar
------

The planar prediction (the Versatile Video Coding standard, clause 8.4.5.2.11)
is, for ``x = 0..W-1`` and ``y = 0..H-1``:

* ``predV = ((H - 1 - y) * p[x][-1] + (y + 1) * p[-1][H]) << Log2(W)``
* ``predH = ((W - 1 - x) * p[-1][y] + (x + 1) * p[W][-1]) << Log2(H)``
* ``pred[x][y] = (predV + predH + W * H) >> (Log2(W) + Log2(H) + 1)``

DC
--

The DC value (the Versatile Video Coding standard, clause 8.4.5.2.12) averages
the longer side of a non-square TB only.

* ``W = H``: ``dc = (Sum p[x][-1] + Sum p[-1][y] + W) >> (Log2(W) + 1)``,
  over ``x = 0..W-1`` and ``y = 0..H-1``.
* ``W > H``: ``dc = (Sum p[x][-1] + (W >> 1)) >> Log2(W)``.
* ``W < H``: ``dc = (Sum p[-1][y] + (H >> 1)) >> Log2(H)``.

Every ``pred[x][y]`` is ``dc``.

Angular
-------

Modes 2 to 66 and the wide angles -14 to -1 and 67 to 80 use the angle
``intraPredAngle`` of the Versatile Video Coding standard, clause 8.4.5.2.13.
The following table gives it for every mode.

======  =====  =====  =====  =====  =====  =====  =====  =====
mode    +0     +1     +2     +3     +4     +5     +6     +7
======  =====  =====  =====  =====  =====  =====  =====  =====
-14     512    341    256    171    128    102    86     73
-6      64     57     51     45     39     35
2       32     29     26     23     20     18     16     14
10      12     10     8      6      4      3      2      1
18      0      -1     -2     -3     -4     -6     -8     -10
26      -12    -14    -16    -18    -20    -23    -26    -29
34      -32    -29    -26    -23    -20    -18    -16    -14
42      -12    -10    -8     -6     -4     -3     -2     -1
50      0      1      2      3      4      6      8      10
58      12     14     16     18     20     23     26     29
66      32     35     39     45     51     57     64     73
74      86     102    128    171    256    341    512
======  =====  =====  =====  =====  =====  =====  =====  =====

The inverse angle is ``invAngle = Round(16384 / intraPredAngle)``, defined for
every nonzero angle. Its magnitude for each angle magnitude follows, and its
sign is that of the angle.

======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
angle   1      2      3      4      6      8      10     12     14     16
======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
inv     16384  8192   5461   4096   2731   2048   1638   1365   1170   1024
angle   18     20     23     26     29     32     35     39     45     51
inv     910    819    712    630    565    512    468    420    364    321
angle   57     64     73     86     102    128    171    256    341    512
inv     287    256    224    191    161    128    96     64     48     32
======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

For ``predModeIntra >= 34`` the main reference array ``ref`` is built from the
above row.

* ``ref[i] = p[i-1][-1]`` for ``i = 0..2W``, and ``ref[2W+1] = p[2W-1][-1]``.
* When ``intraPredAngle < 0``, ``ref[i] = p[-1][-1 + ((i * invAngle + 256) >> 9)]``
  for ``i = -H..-1``.

Then, with ``iIdx = ((y + 1) * intraPredAngle) >> 5`` and
``iFact = ((y + 1) * intraPredAngle) & 31``,

``pred[x][y] = ((32 - iFact) * ref[x + iIdx + 1] + iFact * ref[x + iIdx + 2] + 16) >> 5``.

For ``predModeIntra < 34`` the roles of the row and the column swap.

* ``ref[i] = p[-1][i-1]`` for ``i = 0..2H``, and ``ref[2H+1] = p[-1][2H-1]``.
* When ``intraPredAngle < 0``, ``ref[i] = p[-1 + ((i * invAngle + 256) >> 9)][-1]``
  for ``i = -W..-1``.

Then, with ``iIdx = ((x + 1) * intraPredAngle) >> 5`` and
``iFact = ((x + 1) * intraPredAngle) & 31``,

``pred[x][y] = ((32 - iFact) * ref[y + iIdx + 1] + iFact * ref[y + iIdx + 2] + 16) >> 5``.

This two-tap linear interpolation is the standard's rule for chroma. The luma
filters of the same clause are never used. ``ref[2W+1]`` and ``ref[2H+1]`` are
read only with a weight of zero.

Position-dependent filtering
----------------------------

The position-dependent prediction sample filter (the Versatile Video Coding
standard, clause 8.4.5.2.15) follows planar, DC, modes 18 and 50, and the
angular modes with a positive angle, which are ``predModeIntra`` -14 to 17 and
51 to 80. It never follows modes 19 to 49 or CCLM. Its scale ``nScale``
depends on the mode.

* Planar, DC, 18 and 50: ``nScale = (Log2(W) + Log2(H) - 2) >> 2``.
* Modes above 50:
  ``nScale = Min(2, Log2(H) - Floor(Log2(3 * invAngle - 2)) + 8)``.
* Modes below 18:
  ``nScale = Min(2, Log2(W) - Floor(Log2(3 * invAngle - 2)) + 8)``.

An angular mode with ``nScale < 0`` is not filtered. Otherwise the weights and
reference values are as follows, where a shift ``32 >> s`` with ``s >= 6`` is 0.

==========  =================================================  ==============================
mode        reference values                                   weights
==========  =================================================  ==============================
0, 1        ``refL = p[-1][y]``, ``refT = p[x][-1]``           ``wL = 32 >> ((x << 1) >> nScale)``,
                                                               ``wT = 32 >> ((y << 1) >> nScale)``
18          ``refT = p[x][-1] - p[-1][-1] + pred[x][y]``       ``wL = 0``,
                                                               ``wT = 32 >> ((y << 1) >> nScale)``
50          ``refL = p[-1][y] - p[-1][-1] + pred[x][y]``       ``wL = 32 >> ((x << 1) >> nScale)``,
                                                               ``wT = 0``
below 18    ``refT = p[dX][-1]``,                              ``wL = 0``,
            ``dX = x + (((y + 1) * invAngle + 256) >> 9)``     ``wT = 32 >> ((y << 1) >> nScale)``
above 50    ``refL = p[-1][dY]``,                              ``wL = 32 >> ((x << 1) >> nScale)``,
            ``dY = y + (((x + 1) * invAngle + 256) >> 9)``     ``wT = 0``
==========  =================================================  ==============================

A reference value whose weight is zero is not read. For the modes below 18
``refT`` is read only for ``y < (3 << nScale)`` and for the modes above 50
``refL`` only for ``x < (3 << nScale)``, which keeps ``dX`` below ``2W`` and
``dY`` below ``2H``. The filtered sample is

``pred[x][y] = Clip1((refL * wL + refT * wT + (64 - wL - wT) * pred[x][y] + 32) >> 6)``.

Cross-component linear model
----------------------------

Modes 81 (LT), 82 (L) and 83 (T) predict chroma from the co-located
reconstructed luma ``pY`` (the Versatile Video Coding standard, clause
8.4.5.2.14). In 4:4:4 the luma is not downsampled, so the luma at any position
is the luma picture's sample there. The steps below are carried out for Cb and
Cr separately, each with its own plane ``p``.

1. ``availT`` is the availability of ``p[0][-1]`` and ``availL`` that of
   ``p[-1][0]``, by the rule of the reference samples above.
2. For mode 83, ``numTopRight`` counts the available samples ``p[x][-1]`` for
   ``x = W, W+1, ...`` up to ``2W-1``, stopping at the first unavailable one.
   For mode 82, ``numLeftBelow`` counts ``p[-1][y]`` for ``y = H..2H-1`` the
   same way.
3. The numbers of neighbouring samples are given in the table after this list.
4. ``numIs4 = 0`` when the mode is 81 and both ``availT`` and ``availL`` are
   set, and 1 otherwise. For each side ``N`` (T and L) with ``numSampN > 0``,
   ``startPosN = numSampN >> (2 + numIs4)``,
   ``pickStepN = Max(1, numSampN >> (1 + numIs4))``,
   ``cntN = Min(numSampN, (1 + numIs4) << 1)`` and
   ``pickPosN[j] = startPosN + j * pickStepN`` for ``j = 0..cntN-1``. A side
   with ``numSampN = 0`` has ``cntN = 0``.
5. When ``numSampT`` and ``numSampL`` are both 0, every ``pred[x][y]`` is 512
   and the remaining steps are skipped.
6. The selected pairs are numbered top first: entry ``j < cntT`` is luma
   ``pY[pickPosT[j]][-1]`` with chroma ``p[pickPosT[j]][-1]``, and entry
   ``cntT + j`` is luma ``pY[-1][pickPosL[j]]`` with chroma
   ``p[-1][pickPosL[j]]``. When ``cntT + cntL = 2`` the pairs are extended to
   four as entries 1, 0, 1, 0. In 4:4:4 every TB side has at least 4 samples,
   so the count is always 4 and this case does not occur.
7. Two groups start as ``minIdx = {0, 2}`` and ``maxIdx = {1, 3}``, ordered by
   luma with four conditional swaps, each comparing with ``>`` so that ties do
   not swap.

   a. When ``Y[minIdx[0]] > Y[minIdx[1]]``, swap ``minIdx[0]`` and ``minIdx[1]``.
   b. When ``Y[maxIdx[0]] > Y[maxIdx[1]]``, swap ``maxIdx[0]`` and ``maxIdx[1]``.
   c. When ``Y[minIdx[0]] > Y[maxIdx[1]]``, swap the whole groups.
   d. When ``Y[minIdx[1]] > Y[maxIdx[0]]``, swap ``minIdx[1]`` and ``maxIdx[0]``.

   Then ``maxY = (Y[maxIdx[0]] + Y[maxIdx[1]] + 1) >> 1`` and likewise
   ``maxC``, ``minY`` and ``minC`` from the same entries.
8. With ``diff = maxY - minY``, when ``diff = 0`` then ``k = 0``, ``a = 0`` and
   ``b = minC``. Otherwise:

   * ``diffC = maxC - minC``
   * ``x = Floor(Log2(diff))``, ``normDiff = ((diff << 4) >> x) & 15``, and
     ``x`` is incremented by 1 when ``normDiff`` is nonzero
   * ``y = Floor(Log2(Abs(diffC))) + 1`` when ``diffC`` is nonzero, else 0
   * ``a = (diffC * (divSigTable[normDiff] | 8) + ((1 << y) >> 1)) >> y``
   * ``k = 1`` and ``a = Sign(a) * 15`` when ``3 + x - y < 1``, otherwise
     ``k = 3 + x - y``
   * ``b = minC - ((a * minY) >> k)``
9. ``pred[x][y] = Clip1(((pY[x][y] * a) >> k) + b)``.

The numbers of neighbouring samples in step 3 depend on the mode as follows.

======  =========================================  =========================================
mode    ``numSampT``                               ``numSampL``
======  =========================================  =========================================
81      ``W`` when ``availT``, else 0              ``H`` when ``availL``, else 0
82      0                                          ``H + Min(numLeftBelow, W)`` when
                                                   ``availL``, else 0
83      ``W + Min(numTopRight, H)`` when           0
        ``availT``, else 0
======  =========================================  =========================================

The division table of step 8 has 16 entries.

============  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
normDiff      0   1   2   3   4   5   6   7   8   9   10  11  12  13  14  15
divSigTable   0   7   6   5   5   4   4   3   3   2   2   1   1   1   1   0
============  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

A worked case: a 4x4 TB in mode 81 with both sides available, above luma
``100 200 300 400`` over chroma ``50 60 70 80`` and left luma
``150 250 350 450`` over chroma ``55 65 75 85``. The picks are positions 1 and
3 on each side, so the entries are (200, 60), (400, 80), (250, 65) and
(450, 85). The groups end as minimum {200, 250} and maximum {400, 450}, so
``minY = 225``, ``maxY = 425``, ``minC = 63`` and ``maxC = 83``. Then
``diff = 200``, ``x = 8`` after the increment, ``normDiff = 9``, ``diffC = 20``,
``y = 5``, ``a = (20 * 10 + 16) >> 5 = 6``, ``k = 6`` and
``b = 63 - ((6 * 225) >> 6) = 42``. A co-located luma sample of 300 predicts
``((300 * 6) >> 6) + 42 = 70``.

Reconstruction and output
=========================

Every chroma sample is reconstructed as ``rec[x][y] = Clip1(pred[x][y] +
res[x][y])`` (the Versatile Video Coding standard, clause 8.7.5.1), and it
becomes a reference sample for later TBs of its plane from then on. The TB
leaves on its plane's chroma port in raster order, four horizontally adjacent
samples per beat, with ``chroma_*_x`` and ``chroma_*_y`` giving the position
of the beat's first sample and ``chroma_*_last`` set on the TB's last beat. A
luma residual leaves on ``luma_res`` in the same raster order, four residuals
per beat.
