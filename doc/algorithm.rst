Grison-IMD algorithm
====================

The engine chooses the intra prediction of one 16x16 luma CU of 8-bit
samples. It tries three partitions: the square, four 16x4 horizontal strips
and four 4x16 vertical strips. A rough search ranks all 33 luma modes of each
of the nine prediction units (PU) by Hadamard SATD. The rate-distortion (RDO)
stage then codes the two best modes of every PU, strip by strip, and keeps the
partition with the lowest cost. This document defines every step to the bit.
The C model in ``model/`` implements it, and the vectors in ``tests/cases/``
come from that model.

The prediction, transforms, secondary transform, quantization and
dequantization follow AVS2 (IEEE Std 1857.4-2018 and GB/T 33475.2-2016,
Information technology, High efficiency media coding, Part 2: Video). The
clauses cited below are named by their titles, because the two editions
number them differently. The SATD search, the rate estimate, the cost and the
decision rules are the engine's own. They are listed together under
`Engine choices`_.

Conventions
-----------

All arithmetic is on signed integers wide enough to hold every intermediate
value. ``a >> s`` is an arithmetic right shift, which rounds toward minus
infinity for negative ``a``. ``clip(v, lo, hi)`` limits ``v`` to the closed
range. ``clip16`` is ``clip(v, -32768, 32767)``. Blocks are stored in raster
order, row ``y`` and column ``x`` from the top-left sample. For coefficient
blocks the row is the vertical frequency and the column the horizontal
frequency.

Prediction units
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 30 14 14 16

   * - PU
     - region
     - width W
     - height H
     - transform
   * - 0
     - square, rows 0 to 15
     - 16
     - 16
     - 16x16
   * - 1 to 4
     - horizontal strip ``s = PU - 1``, rows ``4s`` to ``4s+3``
     - 16
     - 4
     - 16x4
   * - 5 to 8
     - vertical strip ``s = PU - 5``, columns ``4s`` to ``4s+3``
     - 4
     - 16
     - 4x16

Each strip is one prediction unit and one transform unit, as in the
short-distance intra prediction of the standard.

Neighbour samples
-----------------

The engine holds, for each CU, the row above (32 samples: columns 0 to 15 from
line word ``column``, 16 to 31 from line word ``column + 1``), the corner
sample at row -1, column -1, and the left column (16 samples). The corner is
sample 15 of line word ``column - 1``, which the previous CU of the engine
read as its own above word. It is used only when the left and above
neighbours are both available.

Strips after the first one take some of their neighbours from inside the CU.
The source of each sample depends on the stage:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - samples
     - rough search
     - RDO
   * - row above, above-right and corner of the CU
     - line words (reconstruction of the CU row above)
     - the same
   * - left column of the CU
     - original samples of the left neighbour (its column 15)
     - final reconstruction of the left neighbour
   * - samples inside the CU used by strips 1 to 3
     - original samples of the CU
     - winning reconstruction of the strips before

Reference arrays
----------------

Each PU has an edge array ``E[k]``, ``k`` from ``-2H`` to ``2W``, as in the
standard's clause on intra prediction of luma samples. ``E[0]`` is the corner,
``E[1]`` to ``E[W]`` the row above the PU, ``E[W+1]`` to ``E[2W]`` the
above-right samples, ``E[-1]`` to ``E[-H]`` the column left of the PU from top
to bottom, and ``E[-H-1]`` to ``E[-2H]`` the below-left samples.

Availability
~~~~~~~~~~~~

``L``, ``A`` and ``AR`` are the descriptor bits ``left_avail``,
``above_avail`` and ``above_right_avail``. The CU below and to the left is
never available, because CUs are coded in raster order.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 16 16 18

   * - PU
     - left
     - above
     - above-right
     - below-left
     - corner
   * - square
     - L
     - A
     - AR
     - 0
     - L and A
   * - horizontal strip 0
     - L
     - A
     - AR
     - L
     - L and A
   * - horizontal strips 1, 2
     - L
     - 1
     - 0
     - L
     - L
   * - horizontal strip 3
     - L
     - 1
     - 0
     - 0
     - L
   * - vertical strip 0
     - L
     - A
     - A
     - 0
     - L and A
   * - vertical strips 1, 2
     - 1
     - A
     - A
     - 0
     - A
   * - vertical strip 3
     - 1
     - A
     - AR
     - 0
     - A

The below-left samples of horizontal strips 0 to 2 are rows ``4s+4`` to
``4s+7`` of the left neighbour, which is already coded, so the standard makes
them available. The above-right samples of vertical strips 0 to 2 lie in the
CU above, and those of strip 3 in the CU above and to the right.

Samples
~~~~~~~

For a PU at ``(x0, y0)`` the raw samples are:

* above and above-right: the CU's row above, columns ``x0`` to ``x0+2W-1``,
  when ``y0 = 0``, otherwise row ``y0-1`` inside the CU,
* left and below-left: the CU's left column, rows ``y0`` to ``y0+2H-1``, when
  ``x0 = 0``, otherwise column ``x0-1`` inside the CU, rows 0 to 15,
* corner: the CU corner for PU 0 and the first strips, the CU's left column at
  row ``y0-1`` for horizontal strips 1 to 3, and the CU's row above at column
  ``x0-1`` for vertical strips 1 to 3.

Fill and padding
~~~~~~~~~~~~~~~~

1. Every ``E[k]`` starts at 128.
2. If above is available, ``E[1..W]`` are the above samples.
3. If above-right is available, ``E[W+1..2W]`` are its samples, otherwise
   each is ``E[W]``.
4. If left is available, ``E[-1..-H]`` are the left samples.
5. If below-left is available, ``E[-H-1..-2H]`` are its samples, otherwise
   each is ``E[-H]``.
6. ``E[0]`` is the corner sample if the corner is available, else ``E[1]``
   if above is available, else ``E[-1]`` if left is available, else 128.

Angular modes can address beyond the array. An index above ``2W`` reads
``E[2W]`` and an index below ``-2H`` reads ``E[-2H]``, which is the standard's
padding of the edge array. The largest index used is ``11H/4 + W + 2`` (62 for
the square) and the smallest ``-(2W + H + 2)`` (-50 for the square).

Prediction modes
----------------

The standard's 33 luma modes are used, numbered as in its intra prediction
mode table: 0 DC, 1 plane, 2 bilinear, 3 to 11 angular from the row above,
12 vertical, 13 to 23 angular from both edges, 24 horizontal, 25 to 32
angular from the left column. ``P(x, y)`` is the prediction at column ``x``,
row ``y`` of the PU. ``lw = log2 W`` and ``lh = log2 H``.

DC
~~

With ``SA`` the sum of ``E[1..W]`` and ``SL`` the sum of ``E[-1..-H]``, every
sample is:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - available
     - value
   * - left and above
     - ``((SA + SL + (W+H)/2) * M) >> 9`` with ``M = 512 / (W+H)``, which is
       16 for the square and 25 for strips
   * - left only
     - ``(SL + H/2) >> lh``
   * - above only
     - ``(SA + W/2) >> lw``
   * - neither
     - 128

The constant ``M`` is the standard's replacement of the division by
``W + H``. The availability here is that of the PU's left and above samples,
not of the corner.

Plane
~~~~~

::

   Hs = sum over k = 1 .. W/2 of k * (E[W/2 + k] - E[W/2 - k])
   Vs = sum over k = 1 .. H/2 of k * (E[-H/2 - k] - E[-H/2 + k])
   a  = 16 * (E[-H] + E[W])
   b  = (32 * Hs * mult[lw] + 2^(shift[lw] - 1)) >> shift[lw]
   c  = (32 * Vs * mult[lh] + 2^(shift[lh] - 1)) >> shift[lh]
   P(x, y) = clip(((a + 16 + b * (x - (W/2 - 1)) + c * (y - (H/2 - 1))) >> 5), 0, 255)

.. list-table:: Plane constants
   :header-rows: 1
   :widths: 30 35 35

   * - side
     - mult
     - shift
   * - 4
     - 13
     - 7
   * - 16
     - 5
     - 11

Bilinear
~~~~~~~~

::

   a = E[W]            (last sample above)
   b = E[-H]           (last sample on the left)
   c = (a + b + 1) >> 1                                            for the square
   c = (((a << lw) + (b << lh)) * 13 + 2^(m + 5)) >> (m + 6)       for strips, m = min(lw, lh)
   t = 2c - a - b
   h = (E[-1-y] << lw) + (x + 1) * (a - E[-1-y])
   v = (E[1+x] << lh) + (y + 1) * (b - E[1+x])
   P(x, y) = clip(((h << lh) + (v << lw) + x * y * t + 2^(lw + lh)) >> (lw + lh + 1), 0, 255)

The factor 13 with its shift is the standard's replacement of the division
by ``W + H`` for rectangular blocks.

Angular steps
~~~~~~~~~~~~~

A step gives an integer offset and a fraction in 1/32 for a distance ``k``
from the edge:

::

   p        = k * mult[axis][mode]
   whole    = p >> shift[axis][mode]
   fraction = ((p << 5) >> shift[axis][mode]) - 32 * whole

Axis 0 steps along the row above (``dx/dy``) and axis 1 along the left column
(``dy/dx``). The pairs below are the standard's integer forms of the mode
directions ``(dx, dy)``, so no division is needed.

.. list-table:: Directions and steps
   :header-rows: 1
   :widths: 10 16 18 18 38

   * - mode
     - (dx, dy)
     - axis 0 mult, shift
     - axis 1 mult, shift
     - group
   * - 3
     - (11, -4)
     - 11, 2
     - 93, 8
     - X
   * - 4
     - (2, -1)
     - 2, 0
     - 1, 1
     - X
   * - 5
     - (11, -8)
     - 11, 3
     - 93, 7
     - X
   * - 6
     - (1, -1)
     - 1, 0
     - 1, 0
     - X
   * - 7
     - (8, -11)
     - 93, 7
     - 11, 3
     - X
   * - 8
     - (1, -2)
     - 1, 1
     - 2, 0
     - X
   * - 9
     - (4, -11)
     - 93, 8
     - 11, 2
     - X
   * - 10
     - (1, -4)
     - 1, 2
     - 4, 0
     - X
   * - 11
     - (1, -8)
     - 1, 3
     - 8, 0
     - X
   * - 13
     - (1, 8)
     - 1, 3
     - 8, 0
     - XY
   * - 14
     - (1, 4)
     - 1, 2
     - 4, 0
     - XY
   * - 15
     - (4, 11)
     - 93, 8
     - 11, 2
     - XY
   * - 16
     - (1, 2)
     - 1, 1
     - 2, 0
     - XY
   * - 17
     - (8, 11)
     - 93, 7
     - 11, 3
     - XY
   * - 18
     - (1, 1)
     - 1, 0
     - 1, 0
     - XY
   * - 19
     - (11, 8)
     - 11, 3
     - 93, 7
     - XY
   * - 20
     - (2, 1)
     - 2, 0
     - 1, 1
     - XY
   * - 21
     - (11, 4)
     - 11, 2
     - 93, 8
     - XY
   * - 22
     - (4, 1)
     - 4, 0
     - 1, 2
     - XY
   * - 23
     - (8, 1)
     - 8, 0
     - 1, 3
     - XY
   * - 25
     - (8, -1)
     - 8, 0
     - 1, 3
     - Y
   * - 26
     - (4, -1)
     - 4, 0
     - 1, 2
     - Y
   * - 27
     - (11, -4)
     - 11, 2
     - 93, 8
     - Y
   * - 28
     - (2, -1)
     - 2, 0
     - 1, 1
     - Y
   * - 29
     - (11, -8)
     - 11, 3
     - 93, 7
     - Y
   * - 30
     - (1, -1)
     - 1, 0
     - 1, 0
     - Y
   * - 31
     - (8, -11)
     - 93, 7
     - 11, 3
     - Y
   * - 32
     - (1, -2)
     - 1, 1
     - 2, 0
     - Y

Interpolation
~~~~~~~~~~~~~

Every angular sample is a 4-tap interpolation of four neighbouring reference
samples, starting at index ``i`` and moving by ``d`` (+1 or -1):

::

   F(i, d, f) = (E[i] * (32 - f) + E[i + d] * (64 - f) + E[i + 2d] * (32 + f) + E[i + 3d] * f + 64) >> 7

The weights are positive and add to 128, so no clipping is needed.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - modes
     - prediction
   * - 3 to 11
     - ``(w, f)`` = axis-0 step of ``k = y + 1``. ``P = F(w + x, +1, f)``.
   * - 12
     - ``P = E[x + 1]``.
   * - 13 to 23
     - ``(w1, f1)`` = axis-1 step of ``k = x + 1``. If ``y - w1 <= -1``, then
       ``(w0, f0)`` = axis-0 step of ``k = y + 1`` and
       ``P = F(x - w0 + 2, -1, f0)``. Otherwise
       ``P = F(-(y - w1) - 2, +1, f1)``.
   * - 24
     - ``P = E[-y - 1]``.
   * - 25 to 32
     - ``(w, f)`` = axis-1 step of ``k = x + 1``. ``P = F(-(y + w), -1, f)``.

Example: mode 6 (``mult = 1``, ``shift = 0``) at row ``y`` gives
``w = y + 1`` and ``f = 0``, so ``P = (E[x+y+1] + 2 E[x+y+2] + E[x+y+3] + 2) >> 2``.

Rough search
------------

For each of the nine PUs and each of the 33 modes the whole PU is predicted
from the search's reference array (see `Neighbour samples`_) with the rough
predictor below, and the cost is the sum over the PU's 4x4 blocks of

::

   D = O - P  (4x4 residual of original minus prediction)
   SATD = sum of |(Hd * D * Hd^T)[i][j]| over all 16 entries

with ``Hd`` the 4x4 Hadamard matrix of +1 and -1 entries. The sum is not
normalized. The square sums 16 blocks and a strip 4. A block SATD is at most
65,280 and a PU cost at most 1,044,480, so 20 bits are enough.

The two modes of lowest cost are kept for each PU, the lowest first. A tie
goes to the lower mode number. Mode signalling bits are not added.

Rough predictor
~~~~~~~~~~~~~~~

The search only ranks modes, so it predicts the angular modes with one
reference sample per predicted sample instead of the four-tap filter. DC,
plane, bilinear, vertical (12) and horizontal (24) are predicted exactly as
in `Prediction modes`_, `Plane`_ and `Bilinear`_. An angular sample for which
`Interpolation`_ gives ``P = F(i, d, f)`` is predicted as

::

   R(i, d, f) = E[i + d]     if f < 16
   R(i, d, f) = E[i + 2d]    if f >= 16

which is the second or the third of the four taps, whichever lies nearer to
the sample's projected position. The index ``i``, the direction ``d``, the
fraction ``f``, the choice between the row above and the left column in modes
13 to 23, and the end padding of ``E`` are those of `Interpolation`_.

Example: mode 3 at row 0 has ``k = 1``, so ``w = 11 >> 2 = 2`` and
``f = (11 * 32 >> 2) - 64 = 24``. The standard filters ``E[x+2]`` to
``E[x+5]``, and the rough predictor takes ``E[x+4]``.

The RDO stage always predicts with the standard's filter, so the rough
predictor decides only which two modes of a PU become candidates, and every
coded result stays the standard's.

Rate-distortion stage
---------------------

The RDO stage codes the square, then the four horizontal strips top to bottom,
then the four vertical strips left to right. Each PU has two candidates, the
first and second mode from the search, in that order.

A candidate is coded as follows:

1. The PU is predicted from its RDO reference array (see `Neighbour samples`_).
2. The residual ``R = O - P`` is formed (-255 to 255).
3. The forward transform of the PU's shape gives the coefficients.
4. The forward secondary transform is applied where it applies.
5. The coefficients are quantized to levels.
6. The rate estimate ``bits`` is summed over all levels of the PU.
7. The levels are dequantized.
8. The inverse secondary transform is applied where it applies.
9. The inverse transform gives the residual ``R'``.
10. The reconstruction is ``clip(P + R', 0, 255)``.
11. ``SSD`` is the sum of squared differences between original and
    reconstruction over the PU.
12. The cost is computed from ``SSD`` and ``bits``.

The candidate with the lower cost wins, and on a tie the first candidate
wins. The winner's reconstruction is written into the partition's
reconstruction before the next strip builds its reference array, so strip
``s+1`` is predicted from the winning reconstruction of strip ``s``. The cost
of the square partition is its winner's cost. The cost of a strip partition
is the sum of its four winners' costs, saturated at ``2^32 - 1``.

The partition with the lowest cost wins, and on a tie the lower partition
code (0 square, 1 horizontal, 2 vertical).

Transforms
----------

The integer transforms follow the standard's clauses on the inverse transform
and on non-square transforms. A 1-D forward stage of ``N`` points with shift
``s`` computes ``out[u] = (sum over k of T[u][k] * in[k] + r) >> s`` with
``r = 2^(s-1)``, or 0 when ``s = 0``. A 1-D inverse stage computes
``out[k] = clip((sum over u of T[u][k] * in[u] + r) >> s, -2^(b-1), 2^(b-1) - 1)``.

.. list-table:: Stage order and shifts
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - shape
     - forward stage 1
     - forward stage 2
     - inverse stage 1
     - inverse stage 2
   * - 16x16
     - rows, 16-point, s = 2
     - columns, 16-point, s = 9
     - columns, 16-point, s = 5, b = 16
     - rows, 16-point, s = 12, b = 9
   * - 16x4
     - rows, 16-point, s = 2
     - columns, 4-point, s = 7
     - columns, 4-point, s = 5, b = 16
     - rows, 16-point, s = 12, b = 9
   * - 4x16
     - rows, 4-point, s = 0
     - columns, 16-point, s = 9
     - columns, 16-point, s = 5, b = 16
     - rows, 4-point, s = 12, b = 9

Every shape is transformed rows first and inverted columns first, so the
vertical strip (4x16) runs the 4-point stage first in the forward direction
and the 16-point stage first in the inverse. Transposing the strip through
the 16x4 path is not equivalent. A single dequantized coefficient of 39 at
vertical and horizontal frequency 1 of a 4x16 block gives -1 at row 2,
column 3 in the order above and 0 in the transposed order. Forward results
always fit in 16 bits for 8-bit residuals, so they are not clipped.

::

   T4 =
     32   32   32   32
     42   17  -17  -42
     32  -32  -32   32
     17  -42   42  -17

   T16 =
     32   32   32   32   32   32   32   32   32   32   32   32   32   32   32   32
     45   43   40   35   29   21   13    4   -4  -13  -21  -29  -35  -40  -43  -45
     44   38   25    9   -9  -25  -38  -44  -44  -38  -25   -9    9   25   38   44
     43   29    4  -21  -40  -45  -35  -13   13   35   45   40   21   -4  -29  -43
     42   17  -17  -42  -42  -17   17   42   42   17  -17  -42  -42  -17   17   42
     40    4  -35  -43  -13   29   45   21  -21  -45  -29   13   43   35   -4  -40
     38   -9  -44  -25   25   44    9  -38  -38    9   44   25  -25  -44   -9   38
     35  -21  -43    4   45   13  -40  -29   29   40  -13  -45   -4   43   21  -35
     32  -32  -32   32   32  -32  -32   32   32  -32  -32   32   32  -32  -32   32
     29  -40  -13   45   -4  -43   21   35  -35  -21   43    4  -45   13   40  -29
     25  -44    9   38  -38   -9   44  -25  -25   44   -9  -38   38    9  -44   25
     21  -45   29   13  -43   35    4  -40   40   -4  -35   43  -13  -29   45  -21
     17  -42   42  -17  -17   42  -42   17   17  -42   42  -17  -17   42  -42   17
     13  -35   45  -40   21    4  -29   43  -43   29   -4  -21   40  -45   35  -13
      9  -25   38  -44   44  -38   25   -9   -9   25  -38   44  -44   38  -25    9
      4  -13   21  -29   35  -40   43  -45   45  -43   40  -35   29  -21   13   -4

Secondary transform
-------------------

The standard applies a 4x4 secondary transform to the top-left 4x4
coefficients ``C`` of every intra luma transform block larger than 4x4,
including the 16x4 and 4x16 blocks of strips, when the sequence header sets
``secondary_transform_enable_flag``. The engine assumes that flag is set.

::

   S =
     123  -35   -8   -3
     -32 -120   30   10
      14   25  123  -22
       8   13   19  126

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - pass
     - condition
     - operation
   * - vertical
     - mode 0 to 23 and the PU's above samples available
     - forward ``C = clip16((S * C + 64) >> 7)``, inverse
       ``C = clip16((S^T * C + 64) >> 7)``
   * - horizontal
     - mode 0 to 2 or 13 to 32, and the PU's left samples available
     - forward ``C = clip16((C * S^T + 64) >> 7)``, inverse
       ``C = clip16((C * S + 64) >> 7)``

The forward direction runs the vertical pass first, after the primary
transform. The inverse runs the horizontal pass first, before the inverse
primary transform. The availability is the PU's left and above entry of the
availability table.

Quantization
------------

::

   q      = 18 for 16x16, 19 for 16x4 and 4x16
   offset = (5 * 2^(q+1)) / 31 = 84,562 (q = 18) or 169,125 (q = 19)
   level  = clip16(sign(c) * ((|c| * Q[QP] + offset) >> q))

``q`` is ``15 + 16 - 9 - log2`` of the side of a square with the same number
of coefficients. The offset is the intra rounding offset of the standard
encoder (about 10/31 of a step), and no rate-distortion optimized
quantization is used.

.. list-table:: Q[QP], eight QPs a row
   :header-rows: 1
   :widths: 12 11 11 11 11 11 11 11 11

   * - QP
     - +0
     - +1
     - +2
     - +3
     - +4
     - +5
     - +6
     - +7
   * - 0
     - 32768
     - 29775
     - 27554
     - 25268
     - 23170
     - 21247
     - 19369
     - 17770
   * - 8
     - 16302
     - 15024
     - 13777
     - 12634
     - 11626
     - 10624
     - 9742
     - 8958
   * - 16
     - 8192
     - 7512
     - 6889
     - 6305
     - 5793
     - 5303
     - 4878
     - 4467
   * - 24
     - 4091
     - 3756
     - 3444
     - 3161
     - 2894
     - 2654
     - 2435
     - 2235
   * - 32
     - 2048
     - 1878
     - 1722
     - 1579
     - 1449
     - 1329
     - 1218
     - 1117
   * - 40
     - 1024
     - 939
     - 861
     - 790
     - 724
     - 664
     - 609
     - 558
   * - 48
     - 512
     - 470
     - 430
     - 395
     - 362
     - 332
     - 304
     - 279
   * - 56
     - 256
     - 235
     - 215
     - 197
     - 181
     - 166
     - 152
     - 140

Rate estimate
-------------

The estimated bits of a level depend on its magnitude only:

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 6 6 6 6 6 6 6 6 6 6 6 6 6 6

   * - \|level\|
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - bits
     - 0
     - 3
     - 5
     - 6
     - 7
     - 8
     - 8
     - 9
     - 9
     - 10
     - 10
     - 10
     - 11
     - 11
     - 11
     - 11

A magnitude of 16 or more escapes to ``2 * n + 4`` bits, with ``n`` the bit
position of its leading one (12 bits at 16 to 31, 34 bits at 32,768). The
bits of a PU are the sum over its levels, at most 8,704.

Dequantization
--------------

::

   d    = IQS[QP] - 3 for 16x16, IQS[QP] - 4 for 16x4 and 4x16
   coef = clip16((level * IQ[QP] + 2^(d-1)) >> d)

``d`` is ``IQS[QP] + 9 + log2 - 16`` in the standard's form and lies
between 4 and 12. The product fits in 32 bits for every 16-bit level.

.. list-table:: IQ[QP] and IQS[QP], eight QPs a row
   :header-rows: 1
   :widths: 10 10 10 10 10 10 10 10 10 10

   * - QP
     - +0
     - +1
     - +2
     - +3
     - +4
     - +5
     - +6
     - +7
     - IQS
   * - 0
     - 32768
     - 36061
     - 38968
     - 42495
     - 46341
     - 50535
     - 55437
     - 60424
     - 15
   * - 8
     - 32932
     - 35734
     - 38968
     - 42495
     - 46177
     - 50535
     - 55109
     - 59933
     - 14
   * - 16
     - 65535
     - 35734
     - 38968
     - 42577
     - 46341
     - 50617
     - 55027
     - 60097
     - 14 at QP 16, 13 above
   * - 24
     - 32809
     - 35734
     - 38968
     - 42454
     - 46382
     - 50576
     - 55109
     - 60056
     - 12
   * - 32
     - 65535
     - 35734
     - 38968
     - 42495
     - 46320
     - 50515
     - 55109
     - 60076
     - 12 at QP 32, 11 above
   * - 40
     - 65535
     - 35744
     - 38968
     - 42495
     - 46341
     - 50535
     - 55099
     - 60087
     - 11 at QP 40, 10 above
   * - 48
     - 65535
     - 35734
     - 38973
     - 42500
     - 46341
     - 50535
     - 55109
     - 60097
     - 10 at QP 48, 9 above
   * - 56
     - 32771
     - 35734
     - 38965
     - 42497
     - 46341
     - 50535
     - 55109
     - 60099
     - 8

Cost
----

Lambda arrives in the descriptor as a 10-bit mantissa and a 4-bit exponent,
``lambda = mant * 2^exp / 16``. It covers 0 to 2,095,104 in steps of 1/16 at
the low end. The cost of a candidate is

::

   term = (mant * bits * 2^exp + 8) >> 4
   cost = min(SSD + term, 2^32 - 1)

as a 32-bit unsigned value. ``SSD`` is at most 16,646,400 for the square. The
product ``mant * bits`` needs 24 bits and the shifted term up to 39 bits
before saturation.

The vectors use the intra lambda of the reference encoder,
``lambda = 0.68 * 2^((QP - 11) / 4)``, converted with the smallest exponent
for which ``mant = round(16 * lambda / 2^exp)`` is at most 1023. At QP 32
this gives about 25.88, sent as mantissa 414 and exponent 0.

Outputs
-------

The winning partition, its modes (one for the square, four for strips), its
cost, its levels and its reconstruction leave the engine as given in the
interface document. The levels of a strip partition are the four strips'
coefficient blocks one after the other, each in raster order, so a
horizontal strip fills 16 level beats with its 16x4 block and a vertical
strip fills 16 beats, one row of its 4x16 block each.

Engine choices
--------------

The following are the engine's own and do not come from the standard:

* the rough search metric (unnormalized 4x4 Hadamard SATD without mode bits),
  the two candidates per PU and all tie rules,
* the original samples in the rough search for the CU's left column and for
  strips after the first,
* the rate table and its escape rule, which ignore coefficient position,
  significance coding and mode and partition signalling,
* the lambda format, the cost formula and its saturation, and the partition
  cost as a saturated sum of strip costs,
* the assumption that the secondary transform is enabled in the sequence
  header and that weighted quantization is not.

The transform matrices, the secondary transform matrix, the quantization and
dequantization tables, the plane, bilinear and DC constants and the angular
step tables were checked against public AVS2 encoder and decoder sources, not
against the printed standard.

Reference model
---------------

``model/imd_model.h`` declares one C function per step above, so that each
unit can be checked on its own. ``make -C model`` builds the model into
``build/model/``, ``make -C model vectors`` writes the vector sets, and
``make -C model check`` runs the known-answer checks (including the 4x16
coefficient case above) and compares the committed vectors with a fresh run.
