Algorithms
==========

The tracker keeps one 4 x 4 channel estimate H per processed tone. It is
initialized from the four HT-LTF records of a packet and then updated once
per data symbol by LMS, from the received vector of the symbol corrected for
common phase and sampling offset and from the re-modulated decisions x of the
same symbol. The pilot loops measure that correction on the four pilots. The
error power of the LMS update gives the noise power for the weight engine and,
with the received signal power, the LMS step size. The order in which these
steps run within a slot, and which values they share between slots, is given
in the Timeline chapter. The weight engine itself is described in the Weights
chapter.

Every step below is defined on integers. The bit-exact model computes each of
them once in fixed point and once in double precision with the same structure
(the same loops, gains, step rule and smoothing), so that the implementation
loss compares like with like. Rounding is round half up and saturation is to
the stated word, as in the Numbers section of the Formats chapter.

Notation
--------

``y(t, r)`` is the received value of subcarrier ``t`` on chain ``r`` in the
record, ``x(t, s)`` the re-modulated value of stream ``s`` and ``H(t)`` the
estimate with element ``H(t)[r][s]`` for chain ``r`` and stream ``s``.
``rnd(v, k)`` is ``round_shift`` by ``k`` bits and ``wrap_b`` keeps the low
``b`` bits as a two's complement word. Phases are turn fractions: a phase
word of 24 bits counts 2^24 steps per turn and wraps.

LTF initialization
------------------

Stream ``s`` of HT-LTF record ``m`` (0 to 3) carries ``P[s][m] L(t)`` on
subcarrier ``t``, scaled by 1/sqrt(N_SS) like the data. ``L(t)`` is the
HT-LTF sequence of the 20 MHz HT format, +1 or -1 on each of the 56
processed subcarriers. No cyclic shift is applied per stream, and streams
are mapped directly to transmit chains. The estimate therefore includes the
factor 1/sqrt(N_SS). For a channel of unit-variance entries its entries have
variance 1/N_SS, and each receive chain has unit mean power.

.. list-table:: HT-LTF matrix P, rows are streams, columns records
   :header-rows: 1

   * - Stream
     - Record 0
     - Record 1
     - Record 2
     - Record 3
   * - 0
     - +1
     - -1
     - +1
     - +1
   * - 1
     - +1
     - +1
     - -1
     - +1
   * - 2
     - +1
     - +1
     - +1
     - -1
   * - 3
     - -1
     - +1
     - +1
     - +1

Because P P^T = 4 I, the estimate is

``H(t)[r][s] = 1/4 sum_m P[s][m] L(t) y_m(t, r)``

for ``s < N_SS`` and zero for the other streams. Each term is a received word
with its sign changed or not, so the sum of four s16.12 words is an s18.12
word, and that integer read with 14 fraction bits is the estimate divided by
four. The operand form s18.14 is therefore exact, without rounding or
saturation, and the stored form s24.20 is the same integer shifted left by 6.
Null and unprocessed positions are not read.

Pilot loops
-----------

Each chain has its own loops. Their state is four words, all zero at the
start of a packet.

.. list-table:: Loop state per chain
   :header-rows: 1

   * - Word
     - Format
     - Meaning
   * - phase ``theta``
     - 24-bit turn fraction, wraps
     - common phase of the symbol
   * - rate ``omega``
     - s24.28 turns per symbol, saturates
     - integral path of the phase loop
   * - slope ``sigma``
     - s24.30 turns per tone, saturates
     - phase slope across subcarriers
   * - slope rate ``nu``
     - s24.36 turns per tone and symbol, saturates
     - integral path of the slope loop

The phase applied to subcarrier ``t`` is

``phi(t) = wrap_24(theta + rnd(t sigma, 6))``

and the correction multiplies by the conjugate of a table entry. The table has
1,024 entries ``(c_i, s_i) = (round(2^16 cos(2 pi i / 1024)), round(2^16 sin(2 pi i / 1024)))``
in s18.16. The index is ``rnd(phi(t), 14)`` modulo 1,024, so the top ten bits
of the phase rounded half up, with 1,024 wrapping to 0. The corrected value
is

``y_c = requant(y (c_i - j s_i), 28, 12, 16)``

in s16.12, that is the exact product rounded by 16 bits and saturated.

Once per symbol, for the symbol whose decisions the slot has, each chain
runs these steps:

1. Prediction: ``theta' = wrap_24(theta + rnd(omega, 4))`` and
   ``sigma' = sat_24(sigma + rnd(nu, 6))``.
2. The four pilots of the stored symbol are corrected with ``theta'`` and
   ``sigma'`` as above.
3. For each pilot ``p`` the LMS predictor gives ``yhat_p = (H x_p)_r`` in
   s18.12 from the estimate before this symbol's update (see LMS below).
   The correlations ``z_p = y_c,p conj(yhat_p)`` are exact products with 24
   fraction bits, and ``Z_L = z_-21 + z_-7`` and ``Z_R = z_+7 + z_+21`` are
   exact sums.
4. Detectors: ``e_theta = A(Z_L + Z_R)`` and
   ``D = wrap_24(A(Z_R) - A(Z_L))``, where ``A`` is the angle below in 24-bit
   turn fractions. The slope error ``e_sigma`` is ``D`` read as s24.29, that
   is ``D`` divided by 32 turns per tone. The two pilot pairs are 28 tones
   apart on average, so the slope detector has a gain of 7/8, which the loop
   gains absorb.
5. Updates:

   * ``theta = wrap_24(theta' + rnd(e_theta, K_p))``
   * ``omega = sat_24(omega + rnd(e_theta * 2^4, K_i))``
   * ``sigma = sat_24(sigma' + rnd(D * 2, K_sp))``
   * ``nu = sat_24(nu + rnd(D * 2^7, K_si))``

6. Every processed tone of the stored symbol, pilots included, is corrected
   with the updated ``theta`` and ``sigma``.

.. list-table:: Loop gains
   :header-rows: 1

   * - Path
     - Shift
     - Gain
   * - phase, proportional ``K_p``
     - 1
     - 1/2
   * - phase, integral ``K_i``
     - 4
     - 1/16
   * - slope, proportional ``K_sp``
     - 2
     - 1/4 (7/32 with the detector gain)
   * - slope, integral ``K_si``
     - 5
     - 1/32 (7/256 with the detector gain)

The angle ``A(z)`` of a complex word is found as follows. A zero word has
angle 0. Otherwise both parts are shifted together so that the leading one of
the larger magnitude sits at bit 20: a right shift rounds half up and a left
shift is exact. The pair then goes through ``cordic_vector`` with 16
iterations on 24-bit words. The angle is the sum of the quadrant angle
(+2^22 for quadrant code 1, -2^22 for code 2, 0 for code 0) and, for every
iteration ``i``, ``+a_i`` when its direction bit is set and ``-a_i``
otherwise, wrapped to 24 bits.

.. list-table:: CORDIC angle steps ``a_i = round(2^24 atan(2^-i) / (2 pi))``
   :header-rows: 1

   * - i
     - a_i
     - i
     - a_i
   * - 0
     - 2,097,152
     - 8
     - 10,430
   * - 1
     - 1,238,021
     - 9
     - 5,215
   * - 2
     - 654,136
     - 10
     - 2,608
   * - 3
     - 332,050
     - 11
     - 1,304
   * - 4
     - 166,669
     - 12
     - 652
   * - 5
     - 83,416
     - 13
     - 326
   * - 6
     - 41,718
     - 14
     - 163
   * - 7
     - 20,860
     - 15
     - 81

The pilot unit needs 12 CORDIC vectoring passes per symbol (three per chain)
and a 1,024-entry sine and cosine table (two EBR). The tone correction is a
complex product per chain and tone, three multipliers each, so 12 multipliers
for four chains.

LMS
---

For every processed tone, in the processing order of the Formats chapter
(pilots first, then data tones), and for every chain ``r``:

``yhat_r = requant(sum_s op(H[r][s]) x_s, 26, 12, 18)``

``e_r = sat_16(y_c,r - yhat_r)``

``H[r][s] = sat_24(H[r][s] + rnd(e_r conj(x_s), 4 + m))`` for s = 0 to 3

where ``op(H) = requant(H, 20, 14, 18)`` is the operand form of a stored
element. The sum over streams and the products are exact (26 fraction bits)
before the one rounding. The update product ``e_r conj(x_s)`` has 24 fraction
bits and the stored element 20, so the shift is ``4 + m`` for the step
``mu = 2^-m``. Streams from N_SS on have ``x_s = 0``, so their columns stay
zero. The predictor of all four chains uses the element values from before
the update of the same tone, and each tone's estimate is read and written
once per symbol.

Lane 0 takes the even and lane 1 the odd processing indices. A tone's update
uses only its own estimate, and the power sums below are integer sums, so the
result does not depend on the split or on the order of the two lanes.

The stored form keeps six bits below the operand LSB so that updates smaller
than the operand LSB accumulate. At the smallest step (``m = 5``) an error of
one LSB of y against the smallest 256-QAM level still moves the stored word,
because the product (314 LSBs at 24 fraction bits) exceeds half the shift of
2^9.

Step size
~~~~~~~~~

The step exponent is chosen once per symbol from the smoothed error power
``P_e`` (u32.32) and signal power ``P_s`` (u32.24) latched at the start of the
slot. Let ``c`` be the number of thresholds ``T_j = 8 + 4 j`` (j = 0, 1) with
``P_s * 2^8 >= P_e * 2^T_j``, counted from j = 0 and stopping at the first
that fails. Then

``m = 3 - c + o(N_SS)``, with ``o = 0, 1, 2, 2`` for N_SS = 1 to 4.

.. list-table:: Step exponent m
   :header-rows: 1

   * - Signal to error ratio ``P_s / P_e``
     - N_SS = 1
     - N_SS = 2
     - N_SS = 3 or 4
   * - below 2^8 (24.1 dB)
     - 3
     - 4
     - 5
   * - 2^8 to below 2^12 (36.1 dB)
     - 2
     - 3
     - 4
   * - 2^12 and above
     - 1
     - 2
     - 3

The offset keeps the normalized step ``mu |x|^2`` near the same value for
every stream count, because ``|x|^2`` averages N_SS. The normalized step
grows with the ratio because the optimum step of a drifting channel grows as
the noise falls. The comparisons are exact on integers: ``P_s * 2^8`` and
``P_e * 2^T_j`` are both read with 32 fraction bits.

Noise and signal power
----------------------

Over the 56 processed tones and four chains of a symbol the tracker sums
``E = sum |e_r|^2`` and ``S = sum |y_c,r|^2``, both exact with 24 fraction
bits. The means of the symbol are

``Ebar = sat_u32(rnd(E * 74898, 16))`` in u32.32

``Sbar = sat_u32(rnd(S * 74898, 24))`` in u32.24

where 74,898 is 2^24 / 224 rounded, 3.8 x 10^-6 relative above the exact
mean. Each is smoothed once per symbol,

``P = P + rnd(Pbar - P, 2)``

which needs no saturation because the result lies between the two inputs.
At the start of a packet ``P_e`` is the header's initial noise power word
shifted left by 16 (u16.16 to u32.32), and ``P_s`` is the mean power of the
fourth HT-LTF record over the processed tones and chains, computed the same
way as ``Sbar``. ``P_e`` is the noise power word that the weight engine takes.
Because the error of a symbol is complete only at the end of its slot, the
weights built from symbol n use ``P_e`` finished with symbol n - 1.

Implementation loss
-------------------

The word lengths of this chapter are judged by the SNR at which the packet error rate
falls to 10%, fixed point against double precision, over 500 channels. Each
channel carries one packet at each SNR point. Both chains see the same
channel, noise and data, so the two rates are compared packet by packet.

The packet generator draws a 4 x 4 channel of four taps one sample apart with
powers falling as exp(-l / 1.5), normalized to unit total power. Each tap of
each chain and stream drifts as a sum of 16 sinusoids (Jakes) with a maximum
Doppler shift of 25 Hz (1e-4 of the symbol rate). A residual carrier offset
uniform in +-500 Hz turns every chain by a common phase that grows by symbol,
and a sampling offset uniform in +-20 ppm adds a phase slope across
subcarriers that grows by symbol. Streams are mapped directly to transmit
chains with power 1 / N_SS each, so the SNR is the mean received power per
chain over the noise power. The four HT-LTF records and the data symbols see
the same drift, and the header carries the true noise power rounded to
u16.16. Received values are rounded half up and saturated to s16.12 for the
fixed-point chain and left exact for the double chain.

The receiver around the core equalizes each data symbol with the weight set
tagged for it. From the weights and the estimate they were built from it
takes each stream's gain and its interference and noise power, removes the
common phase of the pilots, follows the phase slope with a slow first-order
loop (gain 1/8, integral gain 1/64), and feeds max-log LLRs to two decoders.
The sliding one releases the decisions of symbol n once symbol n + 1 has
arrived, and these are the decision block of record n + 1. The other decodes
the whole packet at its end, and any bit error in it is a packet error. This
receiver is the same for both chains and runs in double precision.

The SNR grid is 1 dB. The 10% point is found between the first pair of
adjacent points whose rates straddle 10%, by linear interpolation of
log10(PER) against SNR, a rate of zero being taken as half a packet in 500.
The loss is the fixed-point point minus the double point and must not exceed
0.5 dB. A grid that does not contain a crossing for either chain fails the
study. ``make loss`` runs it for four streams of 256-QAM at rate 3/4 and two
streams of 16-QAM at rate 1/2, with packets of 30 data symbols.

.. list-table:: Implementation loss, 500 channels, 30 data symbols, seed 1
   :header-rows: 1

   * - Mode
     - Fixed point
     - Double
     - Loss
   * - 4 streams, 256-QAM 3/4
     - 39.63 dB
     - 39.35 dB
     - 0.29 dB
   * - 2 streams, 16-QAM 1/2
     - 10.48 dB
     - 10.50 dB
     - -0.02 dB

With seeds 2 and 3 the loss of the four-stream mode is 0.18 and -0.04 dB,
so one run of 500 channels decides the loss to about 0.2 dB. Above 40 dB
the fixed-point rate of the four-stream mode stays 0.2% to 1% above the
double rate. No single word of the tracker or the weight engine accounts
for it, and widening several of them together removes most of it.

Table of word lengths
---------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Produced by
   * - received value y
     - s16.12
     - link, rounded and saturated by the companion board
   * - re-modulated value x, data and pilots
     - s14.12
     - re-modulator, see the Re-encoder chapter
   * - H, stored
     - s24.20
     - LTF initialization (exact), LMS update (rounded, saturated)
   * - H, operand
     - s18.14
     - stored H rounded by 6 bits, saturated
   * - prediction ``yhat = H x``
     - s18.12
     - exact sum of products rounded by 14 bits, saturated
   * - corrected value ``y_c``
     - s16.12
     - table product rounded by 16 bits, saturated
   * - error ``e``
     - s16.12
     - exact difference, saturated
   * - update ``e conj(x)`` before the shift
     - s31.24
     - exact
   * - sine and cosine table
     - s18.16, 1,024 entries
     - rounded to nearest
   * - loop phase ``theta``, tone phase ``phi``
     - 24-bit turn fraction
     - wraps
   * - loop rate ``omega``
     - s24.28 turns per symbol
     - saturates
   * - loop slope ``sigma``
     - s24.30 turns per tone
     - saturates
   * - loop slope rate ``nu``
     - s24.36 turns per tone and symbol
     - saturates
   * - pilot correlation ``z_p``, ``Z_L``, ``Z_R``
     - 24 fraction bits, at most s37.24
     - exact
   * - CORDIC operand of the pilot angle
     - s24.0 after normalization to bit 20
     - wraps inside ``cordic_step`` (no overflow in range)
   * - angle ``A``, phase error ``e_theta``, difference ``D``
     - 24-bit turn fraction
     - wraps
   * - slope error ``e_sigma``
     - s24.29 turns per tone
     - ``D`` reinterpreted
   * - step exponent m
     - 1 to 5
     - step rule
   * - error power ``Ebar``, ``P_e``, noise power to the weight engine
     - u32.32
     - rounded, saturated
   * - signal power ``Sbar``, ``P_s``
     - u32.24
     - rounded, saturated
   * - header initial noise power
     - u16.16
     - header word 4
   * - sigma, rotation words, R, Z and weights W
     - see the Weights chapter
     - weight engine

Dump records
------------

The model writes the records below in the dump format of the Dumps and
packet files chapter, in addition to the re-encoder records. Records that
belong to the processing of a symbol carry that symbol's index (slot k
writes symbol k - 1), and the weight records carry their tag in the symbol
field. A complex value is written real then imaginary, and four chains or
four streams make eight words. Probe 0 carries ``remod_x``, probe 1
``corr_y`` and ``loop_state``, probe 2 ``lms_e``, ``lms_step``,
``track_power`` and the updated H as ``weight_h`` of tag k + 1 from slot k,
and probe 3 the weight records. Probe 2 takes H in the operand form that
the weight engine takes (s18.14), because the stored form (s24.20) would
add 192 bits to every record of the probe's bus, buffer and spill. The
stored form is written as ``lms_h`` for the tracker's unit boundary only.

.. list-table::
   :header-rows: 1

   * - Tag
     - Format
     - Count
     - Symbol, index, channel
     - Words
   * - ``ltf_y``
     - s16
     - 8
     - 0, processing index, HT-LTF record 0 to 3
     - y of chains 0 to 3, s16.12
   * - ``ltf_h``
     - s18
     - 8
     - 0, processing index, chain
     - initial H of streams 0 to 3, s18.14
   * - ``rx_y``
     - s16
     - 8
     - k, processing index, ``-``
     - y_k of chains 0 to 3 as it enters the store, s16.12
   * - ``corr_y``
     - s16
     - 8
     - k - 1, processing index, ``-``
     - corrected y of chains 0 to 3, s16.12
   * - ``loop_state``
     - s24
     - 6
     - k - 1, ``-``, chain
     - theta, omega, sigma and nu after the update, then e_theta and D
   * - ``lms_step``
     - u8
     - 1
     - k - 1, ``-``, ``-``
     - step exponent m
   * - ``lms_e``
     - s16
     - 8
     - k - 1, processing index, ``-``
     - error e of chains 0 to 3, s16.12
   * - ``lms_h``
     - s24
     - 8
     - k - 1, processing index, chain
     - updated H of streams 0 to 3 as stored, s24.20
   * - ``track_power``
     - u32
     - 4
     - k - 1, ``-``, ``-``
     - Ebar, Sbar, then P_e and P_s after smoothing
   * - ``weight_noise``
     - u32
     - 1
     - tag, ``-``, ``-``
     - noise power word used for the set
   * - ``weight_sigma``
     - u16
     - 1
     - tag, ``-``, ``-``
     - sigma, u16.16
   * - ``weight_h``
     - s18
     - 8
     - tag, processing index, chain
     - H of streams 0 to 3 as the weight engine takes it, s18.14
   * - ``weight_w``
     - s16
     - 8
     - tag, processing index, stream
     - W of chains 0 to 3 in the weight format

Slot 0 writes ``ltf_y`` for the four records, ``ltf_h`` and the weight records
of tag 1. Slot 1 writes ``rx_y`` and the weight records of tag 2. Slot k from
2 on writes ``rx_y``, the re-encoder records of symbol k - 1, the probe 1 and
probe 2 records of symbol k - 1 and the weight records of tag k + 1.

The ``lm_gen`` tool writes a packet file and one dump (``packets.txt`` and
``model.dump`` in its output folder) from a seed and a list of packets, each
given by mode, number of data records, SNR and channel options::

  lm_gen --out DIR --seed 1 --packet "mode=4,8 symbols=6 snr=40" \
         --packet "mode=2,3 symbols=3 snr=12 doppler=0 cfo=0 sfo=0"
