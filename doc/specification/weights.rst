Weight engine
=============

The weight engine turns the updated channel estimate of a tone and the
slot's noise power into the tone's 4 x 4 MMSE weights

  W = (H^H H + sigma^2 I)^-1 H^H

without forming the inverse. A triangular factor R, seeded with sigma I, takes
the four rows of H by complex Givens rotations, so that
R^H R = H^H H + sigma^2 I. The weights then follow from a forward
substitution R^H Z = H^H and a back substitution R W = Z. Every rotation is
a set of 18 x 18 products on MULT18X18D multipliers. A boundary cell works
out its rotation from a sum of squares and two interpolated tables in block
RAM (reciprocal square root and square root), and the internal cells apply
it. The lane holds no CORDIC pipeline and no gain correction. Each of the two
lanes takes one tone every 12 core cycles.

The bit-exact model (``qr_fixed`` with ``givens = 1``) is the reference for
every word below. The same structure in double precision (``qr_float``) and
the direct solution (``mmse_direct``) serve as the floating-point references.

Inputs and outputs
------------------

.. list-table:: Quantities of one tone
   :header-rows: 1

   * - Quantity
     - Format
     - Meaning
   * - H[r][s]
     - s18.14 per part
     - channel estimate, chain r (row), stream s (column), from the tracker;
       columns of streams beyond N_SS are zero
   * - noise power
     - u32.32
     - smoothed noise estimate sigma^2, latched per slot
   * - sigma
     - u16.16
     - isqrt(noise power word), latched per slot
   * - W[s][r]
     - s16.10 per part
     - weight of chain r for stream s

The noise power word is the one whose upper 16 bits travel in the header as
u16.16 (see Formats). Its range ends just below 1.0, which is an SNR of 0 dB
for unit-variance channel entries. A larger noise power saturates to
2^32 - 1 LSBs. The square root is taken once per slot outside the lanes:
sigma = isqrt(noise power word), the floor of the square root of the 32-bit
integer, which gives u16.16 directly.

The channel estimate is scaled so that its entries have unit variance, which
puts the typical column norm near 2 and leaves the s18.14 range (plus or
minus 8 per part) for tracking transients.

Primitives
----------

The engine uses the shared primitives ``round_shift``, ``sat``, ``requant``,
``cmul``, ``cmul_conj``, ``cscale`` and ``recip``. It adds integer primitives
of its own, which the RTL must carry under the same names.

.. list-table:: Primitives of the weight engine
   :header-rows: 1

   * - Name
     - Definition
   * - ``isqrt(value)``
     - floor of the square root of a non-negative integer, 0 for 0
       (restoring bit-pair square root)
   * - ``round_sqrt(value)``
     - (isqrt(4 value) + 1) >> 1, the square root rounded half up
   * - ``leading_shift(value, msb)``
     - the left shift that brings the leading one of a positive value to
       bit ``msb``, and msb + 1 for 0
   * - ``qr_rsqrt_base(n)``, ``qr_rsqrt_slope(n)``, ``qr_sqrt_base(n)``,
       ``qr_sqrt_slope(n)``
     - the rotation tables (section Rotation tables)

Givens update
-------------

R and the row in flight are held as s18.14 words, the format of H and of R
into the substitutions. R starts as sigma_d I, where
sigma_d = round_shift(sigma, 2) is the u16.16 sigma rounded to 14 fraction
bits, and every other entry is zero. The rows of H are then taken in order,
row 0 first, each as v[s] = H[r][s]. Columns 0 to 2 are processed in order:

1. Boundary cell i forms the rotation (c, s) and the new diagonal d from
   R_ii and v_i (section Boundary cell), and R_ii becomes d.
2. Internal cell (i, j), for every j > i, applies the rotation to R_ij and
   v_j. Each new part is sat(round_shift(sum, 16), 18) of the exact sum of
   three products:

   Re R_ij' = c Re R_ij + Re s Re v_j + Im s Im v_j

   Im R_ij' = c Im R_ij + Re s Im v_j - Im s Re v_j

   Re v_j' = c Re v_j - Re s Re R_ij + Im s Im R_ij

   Im v_j' = c Im v_j - Re s Im R_ij - Im s Re R_ij

   Column i + 1 takes the new v_j.

This is R_ij' = c R_ij + conj(s) v_j and v_j' = c v_j - s R_ij, the unitary
rotation [c, conj(s); -s, c] with c = R_ii / d and s = v_i / d, which turns
(R_ii, v_i) into (d, 0). It preserves R^H R + v^H v, so after four rows
R^H R = H^H H + sigma_d^2 I up to rounding.

Column 3 has no internal cell, and only its final diagonal is used. It
collects the exact sum D of sigma_d^2 and of the squared parts of v_3 over
the four rows, with 28 fraction bits, and after row 3 sets
R_33 = sat(round_sqrt(D), 18).

A tone takes 12 boundary rotations, 6 x 4 internal rotations of 12 products
each (288 products) and 9 squares in column 3. The upper triangle of R leaves
the array unchanged as s18.14. The lower triangle is zero and the diagonal is
real and never negative.

Boundary cell
-------------

The rotation does not depend on the scale of its inputs, so the cell brings
(R_ii, v_i) to a common exponent first. For R = R_ii and v = v_i:

1. If v = 0, the rotation is the identity, c = 2^16, s = 0 and d = R. A zero
   column therefore passes through exactly.
2. Normalization. With ones(a) = a for a >= 0 and the bitwise complement
   -a - 1 for a < 0, the shift is
   k = leading_shift(ones(R) OR ones(Re v) OR ones(Im v), 16), which is 0 to
   17 (17 when every part is 0 or -1). The normalized parts R_n = R << k,
   a = Re v << k and b = Im v << k lie in -2^17 to 2^17 - 1, and the
   largest magnitude is at least 2^16.
3. Sum of squares x = R_n^2 + a^2 + b^2, exact, with
   2^32 <= x < 3 x 2^34.
4. Table read at n = x >> 24 (256 to 3071), with f the 11 bits 23 to 13 of x:

   y = qr_rsqrt_base(n) - round_shift((qr_rsqrt_slope(n) >> 6) f, 14)

   root = qr_sqrt_base(n) + round_shift((qr_sqrt_slope(n) >> 6) f, 14)

   Then y stands for 2^33 / sqrt(x) and root for sqrt(x).
5. c = round_shift(R_n y, 17), Re s = round_shift(a y, 17) and
   Im s = round_shift(b y, 17), all s18.16.
6. d = sat(round_shift(root, k), 18).

Because R is never negative, R_n is below 2^17, so x stays below 3 x 2^34
and n below 3072. The two interpolation products take 11 bits of the slope
and 11 bits of x, so they are built in LUTs rather than on multipliers. The
model test (``test_qr --set givens=1``, commit 7d06795) sweeps every table
entry and every f, at both ends of the 13 low bits of x that the products
drop, and finds worst errors of 1.49 LSB for y and 1.16 LSB for root. Over a
million random rotations with magnitudes spread over the whole range the
worst errors are 6.7e-5 for c^2 + (Re s)^2 + (Im s)^2 - 1, 2.3e-5 for c
against R / sqrt(R^2 + (Re v)^2 + (Im v)^2) and 0.98 LSB for d. These
rotations are samples, not an exhaustive sweep. The coefficients never
saturate, because the magnitudes of R_n y, a y and b y stay below 2^34.

Rotation tables
---------------

The four tables are indexed by n = 256 to 3071, which stands for
u = n / 256 in 1 to 12. Each entry is defined by integer arithmetic, so that
the RTL can build the same contents when it is elaborated.

.. list-table:: Rotation tables
   :header-rows: 1

   * - Table
     - Entry
     - Range
   * - ``qr_rsqrt_base(n)``
     - round(2^17 u^-1/2), at most 2^17 - 1, which is
       min((isqrt(floor(2^44 / n)) + 1) >> 1, 131071)
     - 37,843 to 131,071
   * - ``qr_rsqrt_slope(n)``
     - g(n) - g(n + 1) with g(n) = round(2^26 u^-1/2)
       = (isqrt(floor(2^62 / n)) + 1) >> 1
     - 3,154 to 130,689
   * - ``qr_sqrt_base(n)``
     - round(2^16 u^1/2) = round_sqrt(2^24 n)
     - 65,536 to 226,986
   * - ``qr_sqrt_slope(n)``
     - h(n + 1) - h(n) with h(n) = round(2^25 u^1/2) = round_sqrt(2^42 n)
     - 18,920 to 65,472

The four tables are read at one address. The stored word is 56 bits:
``qr_rsqrt_base(n)`` in 17 bits, ``qr_rsqrt_slope(n) >> 6`` in 11 bits (at
most 2,042), ``qr_sqrt_base(n)`` in 18 bits and ``qr_sqrt_slope(n) >> 6``
in 10 bits (at most 1,023), in this order from the most significant bit.
The table is a ROM of 4,096 words behind the ROM wrapper (``lm_rom``), which
maps it to block RAM on the FPGA (14 DP16KD of 4,096 x 4, where yosys finds
a packing into 13) and to a ROM macro on an ASIC.
Entries 0 to 255 are zero and never read. The contents are a hex file that
a script writes from the integer definitions above, committed with the
script. Every lane has its own table, so the lanes share no block RAM.

Reciprocals
-----------

Each diagonal R_ii (s18.14, positive) gets a normalized reciprocal. The
exponent e_i = leading_shift(R_ii, 16) brings the leading one to bit 16, and
the mantissa is

  m_i = recip(R_ii << e_i, 16, 16, 18) = floor(2^32 / (R_ii << e_i))

which lies in 2^15 to 2^16, an unsigned 17-bit value. Then
1 / R_ii = m_i x 2^(e_i - 18), so a product with m_i carries 18 - e_i more
fraction bits than its other operand. The exponent is 0 to 16. A diagonal
below one LSB (a zero column with a noise power of zero) is taken as one LSB
and counted. The relative error of the mantissa is below 2^-15 for every
diagonal.

Substitutions
-------------

All products are exact, sums are exact, and each word is formed from the
exact value by ``requant`` (round half up, saturation counted).

The forward substitution solves R^H Z = H^H row by row, i = 0 to 3, for each
chain c = 0 to 3:

  t = conj(H[c][i]) x 2^16 - sum over j < i of cmul_conj(z[j][c], R[j][i])

at 30 fraction bits, then num = requant(t, 30, 14, 18) and
z[i][c] = requant(cscale(num, m_i), 32 - e_i, 16, 18).

The back substitution solves R W = Z row by row, i = 3 down to 0, for each
chain c:

  u = z[i][c] x 2^10 - sum over j > i of cmul(R[i][j], w'[j][c])

at 26 fraction bits, then num = requant(u, 26, 11, 18). The product
p = cscale(num, m_i) has 29 - e_i fraction bits and gives both the internal
word w'[i][c] = requant(p, 29 - e_i, 12, 18) and the weight
W[i][c] = requant(p, 29 - e_i, 10, 16). The weight is rounded from the exact
product, never from w'.

R enters the substitutions as the array leaves it. Every multiplier operand
is at most 18 bits signed: R in s18.14, z in s18.16 and w' in s18.12 for the
48 complex products, and num in s18 with the unsigned 17-bit mantissa for the
32 real-by-complex products. The variable shift by e_i after the mantissa
products is done in LUTs.

Word lengths
------------

.. list-table:: Word lengths of the weight engine
   :header-rows: 1

   * - Word
     - Format
     - Forming rule
     - Range reason
   * - H in
     - s18.14
     - tracker output
     - unit-variance entries, plus or minus 8
   * - noise power
     - u32.32
     - tracker output, saturated
     - SNR of 0 dB and above
   * - sigma
     - u16.16
     - isqrt of the noise power word
     - below 1.0
   * - seed sigma_d
     - s18.14, at most 2^14
     - round_shift(sigma, 2)
     - below 1.0
   * - R and row in flight
     - s18.14
     - round_shift by 16 of the exact sum, saturated
     - column norm below 8
   * - rotation c, Re s, Im s
     - s18.16
     - round_shift by 17, never saturates
     - magnitudes at most 1 within 2^-14
   * - internal sum
     - s36.30
     - exact sum of three products and the rounding half
     - below 3 x 2^33
   * - normalized parts
     - s18
     - left shift by k, 0 to 17
     - largest magnitude 2^16 to 2^17
   * - sum of squares x
     - u36
     - exact
     - 2^32 to 3 x 2^34
   * - table fraction f
     - u11
     - bits 23 to 13 of x
     - fraction of the table step
   * - stored slopes
     - u11 and u10
     - qr_rsqrt_slope(n) >> 6 and qr_sqrt_slope(n) >> 6
     - at most 2,042 and 1,023
   * - interpolation products
     - u22
     - exact, in LUTs
     - below 2^22
   * - y
     - u17, 2^33 / sqrt(x)
     - table and slope, rounded
     - 37,843 to 131,071
   * - root
     - u18, sqrt(x)
     - table and slope, rounded
     - 2^16 to 2^17.8
   * - column 3 sum D
     - u38.28
     - exact
     - sigma_d^2 plus column norm squared, 2^37 + 2^28 at full scale
   * - R into substitutions
     - s18.14
     - the array word
     - column norm below 8
   * - mantissa m_i
     - u17.16, exponent 0 to 16
     - recip of the normalized diagonal (floor)
     - 2^15 to 2^16
   * - forward numerator num
     - s18.14
     - requant, saturated
     - R_ii abs(z) below 8
   * - Z
     - s18.16
     - requant, saturated
     - every entry of Z at most 1
   * - back numerator num
     - s18.11
     - requant, saturated
     - measured
   * - w'
     - s18.12
     - requant, saturated
     - as W
   * - W out
     - s16.10
     - requant, saturated
     - norm of W at most 1 / (2 sigma)

The array range follows from the invariant of the update. For every column
j, the squared magnitudes of R_0j to R_jj and of v_j sum to sigma_d^2 plus
the squared magnitudes of H_0j to H_rj after row r, at any column. No part of
an array word therefore exceeds the final norm sqrt(sigma_d^2 + norm(h_j)^2),
which counts sigma_d as well as the column of H. While that norm stays below
7.992 no word saturates. The margin of 131 LSB up to the s18.14 limit covers
the growth by the coefficient error, at most 2^-14 of the magnitude for each
of the up to 12 rotations that touch a word (about 96 LSB at full scale), and
the rounding of about 8.5 LSB. The model test rotates 20,000 tones whose
norms are spread up to 7.992 without a saturation.

A column of H alone below 8 does not keep the array in range. H[0][0] = 7.95
(130,253 LSB) with a noise power word of 2^32 - 1 (sigma_d = 16,384) gives
d = 8.013, and R_00 saturates at 131,071. Above a norm of 8, which a legal H
exceeds (up to 22.6 with every part at -8), the array words saturate and the
weights are wrong rather than clipped. With every part of H at -2^17 and a
noise power of zero, R_01 is 131,071 where the exact value is 22.6 x 2^14,
and R_11 is 2 LSB where it is 0. Weights after an array saturation are
bit-exact with the model and nothing more. The model counts the saturation,
and the RTL does not.
The column 3 sum reaches D = 2^37 + 2^28 with every part of column 3 at
-2^17, the other columns zero and a full noise power word. The rotations
cannot raise it by more than their small growth, so it fits u38. The internal sum is below 3 x 2^17 x (2^16 + 1), so it fits 36 bits
with the rounding half. The cases of this paragraph were run through
``qr_fixed`` with ``givens = 1`` at commit 7d06795.

Fourteen fraction bits in the array and 16 in the coefficients were chosen by
the model (``test_qr --table 1000 --set givens=1``, seed 1, commit 7d06795,
with ``--set array_frac=13`` or ``--set coef_frac=14`` for the variants). At 30 dB the median weight SQNR
of the correlated and rank-two classes is 55.8 and 56.2 dB and the mean SINR
loss 0.042 and 0.044 dB, against 53.8 and 53.4 dB and 0.042 and 0.056 dB for
the CORDIC passes on s24.17 words (commit 70d4f48). With 13 fraction bits in
the array (a range of 16) the same figures are 50.1 and 49.5 dB and 0.13 and
0.15 dB. With 14 fraction bits in the coefficients they are 55.2 and 55.0 dB
and 0.057 and 0.051 dB, and 15 bits give 55.7 and 55.6 dB and 0.045 and
0.042 dB. The wider coefficient costs no multiplier.

Z = R^-H H^H satisfies Z^H Z = H (H^H H + sigma^2 I)^-1 H^H, whose
eigenvalues are below 1, so no entry of Z exceeds 1 and the forward
numerator R_ii z stays below R_ii. The weights are bounded by 1 / (2 sigma),
50 at a noise power of 1e-4, so s16.10 can saturate from sigma = 1/64, an
SNR of about 36 dB. The weight format is that of the Formats chapter and of
the tx link, so the range is not widened with this arithmetic, and the rows
at 40 dB in the accuracy table show the saturations that follow. The back numerator R_ii w has no closed bound. Its format was
set by measurement: with s18.12 it saturated once at 30 dB and about a
hundred times at 40 dB in 5,000 tones of the rank-two class, with s18.11 never
up to 30 dB.

Lane structure
--------------

.. list-table:: Units of one lane
   :header-rows: 1

   * - Unit
     - MULT18X18D
     - DP16KD
     - Work in each 12-cycle frame
   * - boundary pipeline of columns 0 to 2
     - 6 (3 squares, 3 coefficients)
     - 14 (rotation tables)
     - 12 rotations, one per cycle
   * - internal cells (0, 1) to (2, 3)
     - 4 each, 24
     - 0
     - 4 rows of 3 cycles per cell
   * - column 3 diagonal
     - 1
     - 0
     - 8 squares and sigma_d^2, one root
   * - H stores, reciprocal, substitutions, Z and W stores
     - 22
     - 21
     - as in the CORDIC lane of commit e4f24d0
   * - lane
     - 53
     - 35
     -

No product is wider than 18 x 18, so no product is split over two
multipliers. Each multiplier has its input and output registers in the
MULT18X18D, so a product is in its register two cycles after its operands
are selected. The two interpolation products of the boundary pipeline are
11 x 11 bits in LUTs with the same two registers, so they keep the timing
of a multiplier.

Words that wait for a later cycle are held in flops. The v_j that leave
cell (i, j) for cell (i + 1, j + 1) or further, (0, 2) to (1, 2),
(0, 3) to (1, 3) and (1, 3) to (2, 3), wait in three delay lines of four
36-bit registers that shift once every three cycles. The rows of H need no
delay line, because each row is read from the H store twice, column 0 for
the boundary and columns 1 to 3 nine cycles later for the internal cells.
The rotation table is the ``lm_rom`` above, and the H, R, z, reciprocal and
W stores stay the two-port RAMs (``qr_ram``) of the CORDIC lane.

The boundary pipeline serves columns 0 to 2 in turn. Its normalized parts
wait in registers for the coefficient products, and the three coefficients
of a rotation go to a serializer of their column, which puts c, Re s and Im s
on the column's coefficient bus in three consecutive cycles.

Each multiplier of an internal cell forms one output part. In the three
cycles of a row it multiplies the coefficient on the bus by the data operand
of that cycle, and its accumulator, which starts at the rounding half 2^15,
adds or subtracts the product. Bits 35 to 16 of the sum are then saturated to
18 bits.

.. list-table:: Multipliers of an internal cell
   :header-rows: 1

   * - Multiplier
     - Output
     - cycle 0 (c)
     - cycle 1 (Re s)
     - cycle 2 (Im s)
   * - 0
     - Re R_ij'
     - + Re R_ij
     - + Re v_j
     - + Im v_j
   * - 1
     - Im R_ij'
     - + Im R_ij
     - + Im v_j
     - - Re v_j
   * - 2
     - Re v_j'
     - + Re v_j
     - - Re R_ij
     - + Im R_ij
   * - 3
     - Im v_j'
     - + Im v_j
     - - Im R_ij
     - - Re R_ij

R_ij is zero for row 0. The column 3 unit squares the parts of v_3 on its
multiplier, keeps D for each tone in flight, and forms round_sqrt(D) two
result bits a cycle after the last row.

Schedule
--------

Frame phase 0 is the first cycle with rst_n high and every twelfth cycle
after it. A tone offered in a cycle of phase p starts 12 - p cycles later, in
the next cycle of phase 0, which is cycle 0 of its schedule. Cycle numbers
below count from there. A quantity "at" a cycle is in a register during that
cycle.

.. list-table:: Events of one tone (row r, column i)
   :header-rows: 1

   * - Event
     - Cycle
   * - row r of H at the column 0 boundary
     - 2 + 9r
   * - first stage of the boundary rotation, i < 3
     - T = 2 + 9r + 16i
   * - its c, s and d
     - T + 9
   * - internal cells of column i select c, Re s and Im s with their data
     - T + 9, T + 10, T + 11
   * - R_ij' and v_j'
     - T + 15
   * - v_(i+1)' at the boundary of column i + 1, one register later
     - T + 16
   * - v_j' taken by cell (i + 1, j)
     - T + 25 to T + 27
   * - v_3 of row r from cell (2, 3) to the column 3 multiplier
     - 49 + 9r and 50 + 9r
   * - sigma_d to the column 3 multiplier, starting D
     - 48
   * - D complete
     - 80
   * - final R_ii, i < 3
     - 38 + 16i
   * - final R_ij, j > i
     - 44 + 16i
   * - R_33
     - 91

.. list-table:: Stages of the boundary pipeline
   :header-rows: 1

   * - Stage
     - Work
     - Multipliers
   * - b0
     - ones-complement OR of the three parts, shift k
     -
   * - b1
     - normalizing shifts into the square multipliers
     -
   * - b2
     - squares
     - 3
   * - b3
     - x, table address registered in the block RAM
     -
   * - b4
     - table read, slopes and f into the interpolation multipliers
     -
   * - b5
     - interpolation products
     - 2
   * - b6
     - y and root, y into the coefficient multipliers
     -
   * - b7
     - coefficient products, root shifted by k
     - 3
   * - b8
     - coefficient rounding and the override for v = 0, d rounded and
       saturated
     -

The rotation of row r + 1 in a column needs the d of row r at its stage b0.
Both rotations start nine cycles apart, and d is at T + 9, so the d path has
exactly nine stages and no spare cycle. In an internal cell R_ij' of row r is
at T + 15 and row r + 1 reads it from T + 18 to T + 20, while the cell's other
rows, which belong to other tones, give a result every three cycles. Each part
is therefore held for six cycles in one of two registers.

No two uses of a unit meet. The frame phases (cycle modulo 12) are:

- Boundary pipeline: column 0 starts at phases 2, 11, 8 and 5 (rows 0 to 3),
  column 1 at 6, 3, 0 and 9, column 2 at 10, 7, 4 and 1. Every phase is used
  once, so each of the eight multipliers works in every cycle. This needs a
  column spacing of 1 or 2 modulo 3, because the rows of a column fall on
  four phases three apart and a spacing of 0 modulo 3 would put the three
  columns on the same four.
- Internal cells: the windows of column 0 start at phases 11, 8, 5 and 2,
  those of column 1 at 3, 0, 9 and 6, those of column 2 at 7, 4, 1 and 10.
  Four windows of three cycles tile the frame, so each multiplier of a cell
  works in every cycle and no two rows meet.
- Column 3 multiplier: v_3 is taken at phases 1 and 2, 10 and 11, 7 and 8,
  4 and 5 (rows 0 to 3), and sigma_d at phase 0. Phases 3, 6 and 9 are free.
- Column 3 sum: D runs from cycle 48 to 80, over three frames, so it is kept
  in one of three registers by frame. One root unit takes cycles 81 to 91 and
  is free for the next tone at 93.
- Coefficient buses: a column's rotations come every three cycles and each
  fills its bus for three cycles.

The substitutions take each final R_ii into a register of its own in the
cycle it leaves the boundary pipeline, 38 + 16i (phases 2, 6 and 10), R_33
at 91 (phase 7) and R_ij at 44 + 16i. Each register holds its word for 12
cycles. The reciprocal reads the four diagonals at 45, 60, 76 and 92
(phases 9, 0, 4 and 8), one diagonal per cycle, and the substitutions keep
the schedule of the CORDIC lane. The weights of the last chain are written
at 119, and out_valid is high at 123 with out_index and out_w. Counted from
the clock edge that takes a tone to the edge that raises its out_valid, the
latency is 134 - p cycles for a tone offered at phase p, so 123 to 134
cycles.

Every multiplier of the substitutions is fed from registers. The operand
register of a product unit is loaded in the cycle before the unit's window,
with z as it leaves its store (one cycle of read latency) or with w' before
the output register of its scaling unit, and R comes from the second
register behind its store, so each product is in its register a cycle after
its window cycle. The value, mantissa and shift registers of a scaling unit
are loaded in the same way, from the numerators before their last register,
the held reciprocals as they will be in the next cycle and the reciprocal
store at one cycle of read latency. Only in the first cycle of the forward
windows of rows 0, 2 and 3 is the mantissa selected in front of the
multiplier, because that reciprocal leaves the divider in the same cycle.
Every store address, write enable and window flag of the substitutions is
decoded a cycle ahead into a register, and the substitutions and product
units 1 to 3 each count the frame phase in a copy of the phase counter of
their own, so that no window decoding is shared across the lane. Each
column of the array steps its three-cycle row windows in a one-hot ring of
its own, which the reset sets to the step of phase 0. None of these
registers moves an event of the schedule above.

Resources
---------

The LUT4 figures of the budget are estimates from the unit costs of the
CORDIC lane's netlist (attempt 12 of its out-of-context run, commit e4f24d0)
and from the widths above. The lane as built (attempt 13 of the same run
record, ``fpga/ooc/qr/run.sh`` at 67 MHz, seeds 1 to 4) takes 8,572 LUT4, 53
MULT18X18D and 34 DP16KD, of which yosys gives 13 to the rotation table, and
reaches 72.4 to 75.9 MHz. By unit it takes 1,370 LUT4 in the boundary
pipeline, 2,270 in the internal cells, 351 in column 3, 3,857 in the
substitutions and about 720 in the stores, buses, delay lines and release.

.. list-table:: Budget of one lane
   :header-rows: 1

   * - Part
     - MULT18X18D
     - DP16KD
     - LUT4
     - Basis of the LUT4 estimate
   * - boundary pipeline
     - 6
     - 14
     - 1,160
     - input selection 90, detection 55, three normalizing shifters 250,
       sum of squares 72, two 11 x 11 interpolation products 260,
       interpolation sums 36, coefficient rounding and override 86, d shift,
       rounding and saturation 130, serializers 108, control 40
   * - internal cells
     - 24
     - 0
     - 2,300
     - per cell four 3-to-1 operand selectors 144, four 36-bit accumulators
       144, four saturations 76, control 15
   * - column 3 diagonal
     - 1
     - 0
     - 260
     - operand selection 36, sum with three registers by frame 114, root 90,
       control 20
   * - delays of v between columns
     - 0
     - 0
     - 0
     - three lines of four 36-bit registers with a common enable, 432 flops
       and no LUT4, since every flop has its own clock enable
   * - H stores, reciprocal, substitutions, Z and W stores, release
     - 22
     - 21
     - 4,500
     - 4,100 for the substitutions and 500 for staging and release in the
       CORDIC lane, less its five R rounding chains
   * - lane
     - 53
     - 35
     - 8,220
     -

The lane limit is 11,000 LUT4 at 67 MHz out of context on four seeds. Two
lanes take 106 MULT18X18D (62 more than the CORDIC lanes), 70 DP16KD (28
more) and about 16,400 LUT4 (about 14,900 fewer). This is above the
requirements' estimate for the weight engine (40 multipliers and 16 RAMs),
so the device totals decide.

.. list-table:: Device totals with two lanes
   :header-rows: 1

   * - Part
     - MULT18X18D
     - DP16KD
   * - every unit but the weight lanes
     - 45
     - 83
   * - two weight lanes
     - 106
     - 70
   * - reserve for the 1024-QAM growth of the re-modulator and the tracker
     - 4
     - 3
   * - total
     - 155
     - 156
   * - LFE5U-85F
     - 156
     - 208

The first row is the whole-design synthesis of CI run 5271799 (89 MULT18X18D
and 125 DP16KD) less its two CORDIC lanes (22 and 21 each). The reserve is a
tenth of the requirements' estimates for the re-modulator and the tracker
(40 multipliers, 24 RAMs), rounded up. One multiplier is left over.

Choice of arithmetic
--------------------

.. list-table:: Arithmetic considered for one lane
   :header-rows: 1

   * - Arithmetic
     - LUT4
     - MULT18X18D
     - DP16KD
     - Outcome
   * - CORDIC passes on s24.17 words, 16 micro-rotations, nine pipelines
       and fifteen gain corrections (commit e4f24d0)
     - 15,652, measured
     - 22
     - 21
     - 42% above the limit
   * - the same with the gain corrections on multipliers
     - about 13,950
     - 52
     - 21
     - above the limit, and a 24 x 18 product takes two multipliers
   * - gain corrections folded where the schedule fixes the gain
     - about 15,000
     - 22
     - 21
     - only the corrections in front of R and of column 3 fold, because
       every other rotation mixes words that must carry the same gain
   * - CORDIC passes on s22.16 words, 15 micro-rotations
     - about 14,100
     - 22
     - 21
     - above the limit, mean SINR loss at 30 dB 0.09 and 0.14 dB in the
       correlated and rank-two classes against 0.04 and 0.05 dB
   * - internal rotations on multipliers, s23.17 words, CORDIC vectoring
     - about 12,800
     - 70
     - 21
     - each product takes two multipliers (upper 18 bits and lower 5 bits of
       the word), 48 for the internal cells against the 33 free per lane
       ((156 - 45) / 2 - 22 = 33.5)
   * - internal rotations on multipliers, s18.14 words, CORDIC vectoring
       with two rotations of a constant for (c, s) and the phase factor
     - about 11,000
     - 46
     - 21
     - at the limit, five 18-bit CORDIC pipelines remain
   * - all rotations on multipliers, boundary by sum of squares and
       tables, s18.14 words, 18 x 18 interpolation products
     - about 7,960
     - 55
     - 39
     - two lanes take 155 of the 156 multipliers, with no room for the
       1024-QAM growth
   * - the same with the interpolation products on 11 x 11 bits in LUTs
       (this chapter)
     - about 8,220
     - 53
     - 35
     - chosen

Accuracy
--------

The model was run over 5,000 channels for each class and SNR, and each
tone's fixed-point weights were compared with the direct double solution from
the same s18.14 H and u32.32 noise power word. The SNR sets
sigma^2 = 10^(-SNR / 10) for unit-variance entries. The classes are:

- Rayleigh: independent CN(0, 1) entries.
- Correlated: exponential correlation 0.9 between neighbouring chains and
  between neighbouring streams, applied as Cholesky factors on both sides.
- Rank two: two strong paths (a rank-two matrix with 99% of the power) plus
  an independent 1% part.
- Fewer streams: one to three streams, the other columns zero.

The weight SQNR of a tone is the power of the reference W over the power of
the difference, over all 16 entries. The stream figure is the 1st percentile
of the worst row of each tone. The SINR loss of a stream is its output SINR
(wanted over residual interference plus noise, through the reference H)
with the reference weights minus that with the fixed-point weights.

The table was produced by ``make -C model`` and
``build/model/tests/test_qr --table 5000 --set givens=1`` (seed 1) at commit
7d06795.

.. list-table:: Weight accuracy against the direct double solution
   :header-rows: 1

   * - Channel
     - SNR (dB)
     - SQNR median (dB)
     - SQNR 1st percentile (dB)
     - SQNR worst (dB)
     - Stream SQNR 1st percentile (dB)
     - SINR loss mean (dB)
     - SINR loss 99th percentile (dB)
     - Saturations
   * - Rayleigh
     - 0
     - 53.3
     - 50.9
     - 49.5
     - 47.1
     - 0.0001
     - 0.0002
     - 0
   * - Rayleigh
     - 10
     - 59.1
     - 54.1
     - 50.2
     - 51.0
     - 0.0001
     - 0.0007
     - 0
   * - Rayleigh
     - 20
     - 61.4
     - 54.5
     - 42.1
     - 52.5
     - 0.0012
     - 0.0061
     - 0
   * - Rayleigh
     - 30
     - 61.5
     - 53.7
     - 35.5
     - 52.2
     - 0.0129
     - 0.0735
     - 0
   * - Rayleigh
     - 40
     - 61.6
     - 53.6
     - 37.6
     - 52.4
     - 0.1285
     - 0.6860
     - 0
   * - Correlated
     - 0
     - 50.0
     - 45.9
     - 43.0
     - 41.5
     - 0.0000
     - 0.0002
     - 0
   * - Correlated
     - 10
     - 58.0
     - 54.4
     - 51.5
     - 47.8
     - 0.0001
     - 0.0005
     - 0
   * - Correlated
     - 20
     - 57.8
     - 50.5
     - 47.3
     - 44.2
     - 0.0012
     - 0.0107
     - 0
   * - Correlated
     - 30
     - 56.0
     - 40.1
     - 32.4
     - 38.3
     - 0.0408
     - 0.4348
     - 0
   * - Correlated
     - 40
     - 55.5
     - 36.7
     - 16.2
     - 36.1
     - 0.6111
     - 6.8594
     - 13
   * - Rank two
     - 0
     - 50.3
     - 47.0
     - 45.5
     - 41.0
     - 0.0000
     - 0.0003
     - 0
   * - Rank two
     - 10
     - 56.5
     - 52.0
     - 48.7
     - 46.7
     - 0.0001
     - 0.0006
     - 0
   * - Rank two
     - 20
     - 57.8
     - 50.8
     - 45.7
     - 44.2
     - 0.0013
     - 0.0096
     - 0
   * - Rank two
     - 30
     - 56.2
     - 40.5
     - 31.1
     - 38.3
     - 0.0405
     - 0.3937
     - 0
   * - Rank two
     - 40
     - 55.9
     - 37.7
     - 14.8
     - 37.6
     - 0.5826
     - 5.8396
     - 21
   * - Fewer streams
     - 0
     - 53.9
     - 50.6
     - 48.1
     - 49.6
     - 0.0000
     - 0.0001
     - 0
   * - Fewer streams
     - 10
     - 57.4
     - 51.7
     - 49.3
     - 51.2
     - 0.0001
     - 0.0007
     - 0
   * - Fewer streams
     - 20
     - 57.9
     - 52.1
     - 48.4
     - 51.4
     - 0.0010
     - 0.0063
     - 0
   * - Fewer streams
     - 30
     - 58.0
     - 51.9
     - 49.3
     - 51.4
     - 0.0093
     - 0.0603
     - 0
   * - Fewer streams
     - 40
     - 57.9
     - 51.8
     - 49.0
     - 51.3
     - 0.0926
     - 0.6090
     - 0

The bars of the model test (``test_qr --set givens=1``, 300 channels per
class and SNR up to 30 dB) are: Rayleigh at 30 dB with a median SQNR of at
least 55 dB and a 1st percentile of at least 45 dB, a median of at least
48 dB in every class, a mean SINR loss of at most 0.1 dB, a relative error of
R^H R against H^H H + sigma^2 I (from the array words) of at most 5e-4, and
no saturation. The test also checks the tables (every entry within its
width, y and root within 2 LSB), the boundary cell (c^2 + (Re s)^2 + (Im s)^2 within 2^-13
of 1, c within 2^-15, d within 1.25 LSB, no saturation) and the array range
(no saturation for column norms below 7.992). The double Givens update must
match the direct solution to a relative error of 1e-9. With the table slopes
left out of every rotation, the same bars fail (Rayleigh median 44.6 dB).

The implementation loss with this arithmetic (``make loss`` with
``LOSS_FLAGS="--set qr.givens=1"``, 500 channels, seed 1, commit 7d06795) is
0.32 dB for four streams of 256-QAM rate 3/4 and -0.01 dB for two streams of
16-QAM rate 1/2. On seeds 2 and 3 the four-stream figures are 0.15 and
-0.04 dB. With 18 x 18 interpolation products (commit 70d4f48) they were
0.36, 0.17 and -0.02 dB, and with the CORDIC passes 0.29, 0.18 and -0.04 dB
(commits 70d4f48 and e3664a8), so the study does not tell the three
arithmetics apart.

At 40 dB the weights of ill-conditioned tones reach the s16.10 range, which
gives the saturations in the table (at most 21 per 5,000 tones, all in the
back substitution and W, none in the array). The worst Rayleigh tone at
30 dB (35.5 dB) is a single tone with a near-singular H. These rows are
reported but not part of the bars.

Special cases
-------------

A zero column of H (a stream beyond N_SS) meets the identity rotation at its
boundary cell, because its v is zero in every row. Its row and column of R
stay zero apart from R_ii = sigma_d, and its weight row is exactly zero. A
noise power of zero is legal. A diagonal that is then zero is taken as one
LSB for its reciprocal, which only meets a zero numerator. Every saturation
is counted by the model per word (``qr_counts``, array words as ``array``).

Outputs
-------

The weights of a tone depend only on that tone's H and sigma. A lane gives
its outputs in the order of its inputs, each with the processing index it
came in with, and W is exactly ``qr_fixed`` of the tone's H and sigma,
whatever the spacing of the inputs (at least 12 cycles apart) and the
latency.

While rst_n is low the lane accepts no tone and asserts no out_valid, and
the tones in flight are lost. A tone offered in the first cycle with rst_n
high is taken. That cycle is at phase 0, so the tone leaves 134 cycles later
(section Schedule).

.. list-table:: Ports of one lane (lm_qr_lane)
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - in_valid
     - 1
     - a tone is presented, at most once every 12 cycles
   * - in_index
     - 6
     - processing index of the tone
   * - in_h
     - 16 x 36
     - H, element e = 4r + s in bits 36e + 35 to 36e, real part s18.14 in
       the upper 18 bits
   * - in_sigma
     - SIGMA_WIDTH
     - sigma as u16.16 in the lower 16 bits, upper bits zero
   * - out_valid
     - 1
     - one tone's weights are presented
   * - out_index
     - 6
     - processing index of that tone
   * - out_w
     - 16 x 32
     - W, element e = 4s + r in bits 32e + 31 to 32e, real part s16.10 in
       the upper 16 bits

Vector files
------------

``qr_vectors <seed> <count> [givens]`` writes the inputs, the intermediate
words and the outputs of ``count`` tones to standard output as text, in the
arithmetic that ``givens`` selects (the model's default, 1, when it is left out). Lines that begin
with ``#`` are comments. Each tone is a block of eight lines, each a tag and
fields separated by single spaces. Words are two's complement hex, cut to
their width, in as many digits as the width needs (5 for 18 bits, 4 for 16,
8 for 32). Complex elements are written real then imaginary.

.. list-table:: Lines of one tone
   :header-rows: 1

   * - Tag
     - Fields
   * - ``tone``
     - tone number and processing index, decimal
   * - ``noise``
     - noise power word, u32.32
   * - ``sigma``
     - sigma, u16.16
   * - ``h``
     - 16 elements of H, s18.14, element 4r + s
   * - ``r``
     - 16 elements of R into the substitutions, s18.14, element 4i + j
       (zero below the diagonal)
   * - ``recip``
     - four pairs of exponent e_i (2 digits) and mantissa m_i (5 digits)
   * - ``z``
     - 16 elements of Z, s18.16, element 4i + c
   * - ``w``
     - 16 elements of W, s16.10, element 4s + r

The processing index counts 0 to 55 and wraps. The first eight tones are
fixed corner cases: zero H with a noise power of zero and of full scale, every
part at the most negative and at the most positive value, random full-scale
signs, a scaled identity, one entry per column, and equal columns. The rest
draw the channel class, an SNR uniform over 0 to 40 dB and the channel from
the seed.

Unit testbench
--------------

``make -C tb/qr`` builds the lane in Verilator with a C++ driver, writes
``qr_vectors 1 2000`` and runs the lane four times: one tone every 12
cycles, the same with random gaps of 0 to 4 cycles, with a reset in
mid-traffic at tone 1,000 (a tone is offered during the reset and the next
one in the first cycle after it), and with an idle time of 200 to 455 cycles
before every tone, so that the lane runs empty each time. Between tones the inputs carry changing
values with in_valid low. Every out_w and out_index is compared bit for bit
with the file in order, and each mismatching tone is reported with its
number, the count of differing words and the first of them. The cycle of
every out_valid is checked against cycle 123 of the tone's schedule, from the
frame phase counted since rst_n rose, and the run with gaps must see both
ends of the latency range, 123 and 134 cycles. A run fails on any mismatch or
late or early output, an output during reset or outside a tone in flight, a
tone missing 2,000 cycles after the last activity, a vector line that does
not parse, or an incomplete file. Before the runs, every word of the rotation
table file is compared with the model's table functions. ``GIVENS`` passes
the arithmetic to ``qr_vectors`` (the model's default when it is left out),
and ``LANE=reference`` builds a behavioural stand-in from this chapter and
the shared primitives instead of the RTL, which checks the testbench itself.
``make -C tb/qr planted`` builds the RTL four more times, each with one fault
planted in a copy of the sources (a sign in an internal cell, the rounding
of the root interpolation, the start of the column 3 sum, the release queue's
head after an empty queue), and fails unless the idle run fails on each.

``make -C tb/qr_smoke test`` drives the boundary pipeline with 200,000
rotations (corners first, then magnitudes spread over every normalizing
shift) against the model's ``qr_boundary``, an internal cell with 66,666 row
windows against the exact three-product sums, the column 3 unit against
``round_sqrt`` of its sum for every tone, and the reciprocal and the scaling
unit against their primitives. Its ``fault`` target alters one expected word
and must fail.

Model arithmetic in use
-----------------------

The model's default is the arithmetic of this chapter (``givens = 1``),
which the lane RTL implements, so the lane, core and top-level testbenches
and the loss study compare against it. ``givens = 0`` keeps the CORDIC
passes on s24.17 words with 16 micro-rotations and a gain correction after
every pass, which the lane RTL implemented up to commit 8219347, through
``--set givens=0`` for ``test_qr``, ``--set qr.givens=0`` for ``lm_loss`` and
the third argument of ``qr_vectors``.
