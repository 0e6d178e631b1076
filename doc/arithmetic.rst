Ostrich-RWE arithmetic
======================

This note defines every number that the engine computes, bit for bit. The
reference model (``model/rwe_model.py``) implements exactly these rules, and the
RTL must match it on every output bit. Where a rule here and the model disagree,
the model is wrong and is fixed.

Notation
--------

* ``floor(x / 2^k)`` is an arithmetic right shift. Every division below rounds
  toward minus infinity unless it says otherwise.
* "Half up" rounding adds half an LSB and then floors, so ties go toward plus
  infinity.
* Integers are unbounded unless a width is given. A value "saturated to N bits"
  is clamped to ``[-2^(N-1), 2^(N-1) - 1]``. A value "wrapped to N bits" keeps its
  low N bits as a two's complement number.

Inputs and templates
--------------------

A keypoint beat carries ``x`` and ``y``, each a signed 16-bit Q12.4 number
(units of 1/16 pixel). Beat ``k`` of an ROI (k = 0 to 7) is paired with template
point ``k`` of the ROI's class. A template point holds ``u`` and ``v``, also
signed Q12.4, in output-crop pixel coordinates. Output pixel ``(i, j)`` (column
i, row j, 0 to 111) has template coordinates ``(i, j)``.

Moments
-------

For an ROI of ``n`` beats (1 to 8), with all values taken as raw integers:

====== ===================================
Name   Sum over the ROI's beats
====== ===================================
Su     u
Sv     v
Sx     x
Sy     y
Q      u*u + v*v
P      u*x + v*y
R      u*y - v*x
====== ===================================

These sums are exact. Their widths are at most 19 bits (Su to Sy) and 36 bits
(Q, P, R) signed.

Fit
---

The fit is the least-squares similarity transform from template to source::

    x = a*i - b*j + tx
    y = b*i + a*j + ty

with ``a``, ``b`` in Q12.20 (32 bits) and ``tx``, ``ty`` in Q13.20 (33 bits).

1. ``D  = n*Q - Su*Su - Sv*Sv`` (never negative),
   ``Na = n*P - (Su*Sx + Sv*Sy)``,
   ``Nb = n*R - (Su*Sy - Sv*Sx)``.
2. The fit is *degenerate* when ``n < 2`` or ``D = 0``. Then ``a = b = 0`` and
   step 4 is skipped.
3. Normalized reciprocal. Let ``L`` be the bit length of ``D`` (1 to 38) and
   ``e = L - 24``. The 24-bit mantissa is ``Dt = floor(D / 2^e)`` when
   ``e >= 0`` and ``D * 2^-e`` when ``e < 0``, so ``2^23 <= Dt < 2^24``. The
   reciprocal is ``Rc = floor(2^47 / Dt)``, a 25-bit value in
   ``[2^23, 2^24]``.
4. ``a = floor((Na*Rc + 2^(26+e)) / 2^(27+e))`` and
   ``b = floor((Nb*Rc + 2^(26+e)) / 2^(27+e))`` (half up), each then saturated
   to 32 bits. The shift ``27 + e`` lies between 4 and 41.
5. Translation. ``Tx = Sx*2^20 - a*Su + b*Sv`` and
   ``Ty = Sy*2^20 - b*Su - a*Sv``. Then
   ``tx = floor((Tx + 8n) / (16n))`` and ``ty = floor((Ty + 8n) / (16n))``
   (exact division, half up), each saturated to 33 bits. For a degenerate fit
   this is the keypoints' mean.
6. Flags. ``scale`` is set when ``a*a + b*b > 2^40`` (scale above one).
   ``degenerate`` is set by step 2. Both travel with the ROI to every quad.

Walker
------

The position of output pixel ``(i, j)`` is the pair, each wrapped to 33 bits
(Q13.20)::

    X(i, j) = tx + i*a - j*b
    Y(i, j) = ty + i*b + j*a

The walker reaches these values by repeated addition, which gives the same
result as the products because every step is exact and the wrap is modular.

For a position ``p`` (33 bits, Q13.20): ``int(p) = floor(p / 2^20)`` (a signed
13-bit integer) and ``w(p) = floor((p mod 2^20) / 2^12)``, the top eight
fraction bits (0 to 255).

Output order
------------

An ROI yields 49 tiles of 16x16 pixels in raster order (tile column ``tc``,
tile row ``tr``, 0 to 6). A tile yields 64 quads in raster order (quad column
``qc``, quad row ``qr``, 0 to 7). Quad ``(qc, qr)`` of tile ``(tc, tr)`` holds the
pixels ``(i, j)`` with ``i = 16*tc + 2*qc + dx`` and ``j = 16*tr + 2*qr + dy``
for ``(dx, dy)`` = (0, 0), (1, 0), (0, 1), (1, 1), numbered 0 to 3 in that
order.

Footprint and fetch request
---------------------------

For each tile, take the four corner pixels ``(16tc, 16tr)``,
``(16tc+15, 16tr)``, ``(16tc, 16tr+15)`` and ``(16tc+15, 16tr+15)``. On each
axis, with ``lo`` the least ``int()`` of the four corners and ``hi`` the
greatest ``int()`` plus one (the bilinear neighbour)::

    b0 = floor(lo / 4)        b1 = floor(hi / 4)        span = b1 - b0 + 1

If ``span > 8`` the axis is clamped around the tile's center:
``c = floor((lo + hi) / 2)``, ``b0 = floor(c / 4) - 3`` and ``span = 8``.
The request's origin ``(bx0, by0)`` is ``b0`` of each axis, sign-extended to 16
bits, and its width and height are the spans (1 to 8).

Fetch request word (``fetch_data``):

========= =========================================
Bits      Field
========= =========================================
15:0      bx0, signed block column of the origin
31:16     by0, signed block row of the origin
35:32     width in blocks, 1 to 8
39:36     height in blocks, 1 to 8
63:40     zero
========= =========================================

Pixel blocks and banks
----------------------

A block holds the 4x4 pixels with ``floor(x/4) = bx`` and ``floor(y/4) = by``.
Pixel ``(x mod 4, y mod 4) = (px, py)`` is field ``f = 4*py + px`` of
``pixel_data``, bits ``64f + 63 : 64f``. Channel ``c`` (0 to 3) is bits
``64f + 16c + 11 : 64f + 16c``, and the upper four bits of each 16-bit field are
not read.

The blocks of a request arrive in row-major order: ``(bx0, by0)``,
``(bx0+1, by0)``, and so on across the width, then the next row. Block ``(r, s)``
of a footprint (row r, column s) is written to address
``{slot, r[2:0], s[2:0]}`` of every bank, with bank ``(px, py)`` taking pixel
``(px, py)`` of the block. Tile ``t`` of the engine's life (counted across ROIs
from reset) uses slot ``t mod 2``.

Window and taps
---------------

For quad with pixel positions ``P0`` to ``P3`` (pixel order above), the window
origin on the x axis is ``wx = floor((X0 + X3) / 2^21) - 1`` (the sum is
taken at full precision, 34 bits), and likewise ``wy`` from ``Y0 + Y3``. Bank
``(px, py)`` is read at the window's pixel ``xb = wx + ((px - wx) mod 4)``,
``yb = wy + ((py - wy) mod 4)``, from address
``{slot, (floor(yb/4) - by0) mod 8, (floor(xb/4) - bx0) mod 8}``.

Pixel ``k`` with position ``(X, Y)`` has ``x0 = int(X)``, ``y0 = int(Y)``,
``fx = w(X)``, ``fy = w(Y)``. Its four taps are
``T[dx][dy]`` = the word read from bank ``((x0 + dx) mod 4, (y0 + dy) mod 4)``,
for ``dx, dy`` in {0, 1}. A tap that lies outside the window therefore returns the
window pixel of the same bank, and a window pixel outside the slot's footprint
returns the slot word at the wrapped address. The model keeps the contents of
every bank word, so these cases are defined. For a fit of scale one or less
whose positions do not wrap, every tap lies inside both the window and the
footprint. Any other fit may read words written by an earlier fill of the
slot, but only from fills that completed, so a flagged fit, or one whose
positions wrap, in the first two tiles after a core reset is not predicted by
the model.

Interpolation
-------------

For each channel, with tap values ``T00 = T[0][0]``, ``T10 = T[1][0]``,
``T01 = T[0][1]``, ``T11 = T[1][1]`` (12 bits each)::

    W00 = (256 - fx) * (256 - fy)     W10 = fx * (256 - fy)
    W01 = (256 - fx) * fy             W11 = fx * fy
    I   = floor((W00*T00 + W10*T10 + W01*T01 + W11*T11 + 2^15) / 2^16)

The four weights are 17-bit values whose sum is exactly 65536, so ``I`` is 0 to
4095.

The lanes compute ``I - m`` (Normalization below) in one sum. Because the
weights sum to ``2^16``, each tap can enter as the signed value ``T - 2048``
(its top bit inverted), at the cost of a constant ``2^27``::

    I - m = floor((W00*(T00 - 2048) + W10*(T10 - 2048) + W01*(T01 - 2048)
                   + W11*(T11 - 2048) + 2^27 + 2^15 - m*2^16) / 2^16)

This is the same integer as ``I`` above minus ``m``, since ``m*2^16`` is a
multiple of the divisor. ``I - m`` is a 13-bit signed value.

Normalization
-------------

Each channel ``c`` has a mean ``m`` (12 bits, unsigned) and a scale ``s``
(16 bits, signed Q8.8)::

    o = floor(((I - m) * s + 128) / 256),  saturated to 8 bits (-128 to 127)

Output quad
-----------

``quad_data`` bits ``32k + 8c + 7 : 32k + 8c`` hold channel ``c`` of pixel ``k``
as two's complement INT8. ``quad_flags[0]`` is the ROI's scale flag and
``quad_flags[1]`` its degenerate flag. ``quad_last`` is set on quad 63 of tile
48, the ROI's last.
