Arithmetic
==========

The partitions compute in a small floating-point format of our own, and the top interpolates in
fixed point. Every operation below is defined bit for bit. The reference model (``model/``) and the
RTL (``rtl/common/meq_pkg.sv`` holds the operations as functions) implement exactly these
definitions, so results compare bit for bit.

Internal float
--------------

A value is 19 bits: a sign, a 6-bit exponent e and a 12-bit significand m.

.. math::

   x = (-1)^s \cdot m \cdot 2^{e - 43}

A nonzero value has m[11] set, so m/2^11 lies in [1, 2) and the value in magnitude lies between
2^-32 and 2^32. Zero has all 19 bits clear; no operation gives any other zero. A complex value is a
pair of these, real part first (38 bits).

Every result is packed by one rule. With a sign s, a wide signed exponent e and a 12-bit significand
m, the result is zero when m is zero or e is below 0, the largest magnitude (e = 63, m = 0xFFF) with
sign s when e is above 63, and (s, e, m) otherwise. Every operation truncates: bits below the kept
twelve are dropped, which rounds the magnitude toward zero.

The leading-one position p of an integer is the index of its highest set bit. Taking twelve bits at p
means bits p down to p - 11, with zeros shifted in from below when p is under 11.

Operations
----------

Negate
  Flips the sign of a nonzero value. Zero stays zero.

Multiply
  Zero if either operand is zero. Otherwise P = m_a m_b (24 bits). If P[23] is set the result has
  significand P[23:12] and exponent e_a + e_b - 31, else P[22:11] and e_a + e_b - 32. The sign is
  the exclusive or of the signs. Then packed.

Add
  The operand with the larger (e, m), compared as one 18-bit number, is L and the other S (either
  one when they are equal). With d = e_L - e_S, A = m_L shifted left by 3 (15 bits) and
  B = (m_S shifted left by 3) shifted right by d, or zero when d exceeds 14. If the signs agree
  R = A + B, else R = A - B, both 16 bits. The result has the sign of L, exponent e_L + p - 14 and
  the twelve bits of R at p, where p is R's leading one, and is packed. R = 0 gives zero.
  The operation is commutative.

Complex multiply
  (a_r + j a_i)(b_r + j b_i) has real part add(mul(a_r, b_r), neg(mul(a_i, b_i))) and imaginary
  part add(mul(a_r, b_i), mul(a_i, b_r)). A conjugate is taken first by negating the imaginary part,
  so conj(a) b is the complex multiply of conj(a) and b.

Complex add
  Add on the real parts and on the imaginary parts.

Scale
  Adds a signed integer k to the exponent of a nonzero value, then packs. Zero stays zero.

Reciprocal
  For d with significand m_d: the largest value when d is zero. Otherwise q = floor(2^23 / m_d). If
  q[12] is set (only for m_d = 2048) the result has significand q[12:1] and exponent 64 - e_d,
  else q[11:0] and 63 - e_d, with d's sign, packed.

Input conversion
  A signed 16-bit integer v with block exponent b becomes a float. M is the magnitude of v (up to 32768). M = 0
  gives zero. Otherwise the significand is the twelve bits of M at its leading one p, the exponent
  b + p - 15 and the sign that of v, packed. The value is preserved up to truncation, since both
  formats count exponents from the same bias.

Output conversion
  Four complex results (eight floats) leave with one block exponent. E is the largest exponent
  among the nonzero parts. When E is below 63 the block exponent is E + 1, and a part with exponent
  e and significand m becomes the integer of magnitude (8 m) >> (E - e), at most 32760, with the
  part's sign. When E is 63 the block exponent is 63 and the magnitude is (16 m) >> (63 - e),
  limited to 32767. Low bits shifted out are dropped. With every part zero, the block exponent and
  all integers are zero.

Interpolation
-------------

For an RE in symbol l, each of the 32 real parts of H is formed from the same part of the two pilot
estimates, v0 with pilot exponent b0 and v1 with b1, and the weights w0 = w0(l) and w1 = w1(l) of
the register table (signed 16-bit, 14 fraction bits):

1. b = max(b0, b1). Each part is shifted right arithmetically by the difference of its exponent
   from b: a0 = v0 >>> (b - b0), a1 = v1 >>> (b - b1), with shifts above 15 taken as 15.
2. P = w0 a0 + w1 a1, exactly (33 bits signed).
3. h = P >>> 16 (arithmetic, so rounding toward minus infinity), limited to -32768 to 32767.

The interpolated H carries exponent b + 2. Note that step 3 keeps 16 bits of a 33-bit sum: with
weights of magnitude below two, the two bits given up hold at most the growth that the weights
allow, and the partition keeps only twelve significant bits anyway.

The equalizer
-------------

A partition computes, for each RE, with H the interpolated channel (H(k, i), receive antenna k and
layer i), N the RB's noise covariance and y the samples, all converted to floats on arrival:

Gram matrix
  For the ten entries i <= j, in the order (0,0), (0,1), (0,2), (0,3), (1,1), (1,2), (1,3), (2,2),
  (2,3), (3,3): start from N(i, j) and add conj(H(k, i)) H(k, j) for k = 0, 1, 2, 3, in that order,
  each a complex multiply followed by a complex add. The imaginary parts of the four diagonal
  entries are then set to zero. Entries below the diagonal are conjugates: g(j, i) = conj(g(i, j)).

Normalization
  With t the largest exponent of the four diagonal entries (taken as 32 when all four are zero),
  every entry is scaled by k = 32 - t. The scaled matrix G' has its largest diagonal entry in [1, 2).

Minors
  For the column pairs a < b in the order (0,1), (0,2), (0,3), (1,2), (1,3), (2,3):
  A(a, b) = g(0, a) g(1, b) - g(0, b) g(1, a) from rows 0 and 1, and
  B(a, b) = g(2, a) g(3, b) - g(2, b) g(3, a) from rows 2 and 3, all of G'.

Accumulations
  Each of the sums below starts from zero and adds its terms in the order written, a term with a
  minus sign being the negated product. The first add of a sum therefore gives its first term
  exactly. The minors above are such two-term sums.

Determinant
  det = A(0,1) B(2,3) - A(0,2) B(1,3) + A(0,3) B(1,2) + A(1,2) B(0,3) - A(1,3) B(0,2) + A(2,3) B(0,1),
  of which only the real part is used.

Adjugate
  The ten unique entries of adj(G'), each a three-term sum:

  ===== ================================================
  Entry Terms
  ===== ================================================
  (0,0) g11 B23 - g12 B13 + g13 B12
  (0,1) - g01 B23 + g02 B13 - g03 B12
  (1,1) g00 B23 - g02 B03 + g03 B02
  (0,2) g31 A23 - g32 A13 + g33 A12
  (1,2) - g30 A23 + g32 A03 - g33 A02
  (2,2) g30 A13 - g31 A03 + g33 A01
  (0,3) - g21 A23 + g22 A13 - g23 A12
  (1,3) g20 A23 - g22 A03 + g23 A02
  (2,3) - g20 A13 + g21 A03 - g23 A01
  (3,3) g20 A12 - g21 A02 + g22 A01
  ===== ================================================

  Here gij is g(i, j) of G' and Aab, Bab are the minors. The imaginary parts of the diagonal entries
  are set to zero, and adj(j, i) = conj(adj(i, j)).

Reciprocal
  r = reciprocal(det), then scaled by k, which undoes the normalization: G^-1 = adj(G') r.

Matched filter
  z(i) = sum over k = 0 to 3 of conj(H(k, i)) y(k), in that order, for i = 0 to 3.

Weighting
  x'(i) = sum over j = 0 to 3 of adj(i, j) z(j), in that order.

Scaling
  x(i) = x'(i) r, each part a multiply by the real r.

Output
  The four x(i) leave by the output conversion.

Every product above is one complex multiply and every sum a chain of complex adds, so the order of
operations, and with it every bit, is fixed by these lists. The pipeline may run operations of
different sums in any order and at any time, as long as each sum keeps its own order.
