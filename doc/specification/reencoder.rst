Re-encoder and re-modulator
===========================

The re-encoder rebuilds the transmitted symbol of every stream from the
decoder's decisions, so that the tracker can compare the received vector
with ``H x``. It follows the data path of the HT and VHT PHYs for 20 MHz
(IEEE Std 802.11-2016, HT PHY and VHT PHY specifications, Data field) from
the scrambled data bits onward: encoder parser, BCC encoders, puncturing,
stream parser, one interleaver per stream and Gray QAM mapping. The pilot
values are added for the four pilot tones. The model gives the same path in
double precision for the packet generator and in the fixed-point words that
the RTL must reproduce.

Symbol numbering
----------------

Data symbols are numbered from 1, the first data symbol of the packet. Data
record ``k`` carries the received symbol ``y_k`` and the decision block of
data symbol ``k - 1``, so slot ``k`` re-encodes symbol ``k - 1``. The
encoder state and the pilot sequences start at data symbol 1. The decisions
of the last data symbol of a packet are never sent.

A decision block holds the ``N_DBPS`` data bits of one symbol in transmit
order, exactly as the decoder delivered them: scrambled, with the service,
tail and pad bits in their places. The re-encoder neither descrambles nor
inserts tail bits.

Modes
-----

The mode index in the header is ``16 (N_SS - 1) + MCS``, where MCS 0 to 9
number the modulation and rate pairs as the VHT MCS do and MCS 10 and 11 are
1024-QAM at rates 3/4 and 5/6. A mode exists only when ``N_DBPS`` is a whole
number, so MCS 9 exists only for three streams, MCS 11 likewise, and the
other indices up to 63 are unused. The 1024-QAM modes are listed and every
buffer and format is sized for them (the largest payload is 1,560 bits), but
they are not enabled: a header that names a mode that is unused or not
enabled does not name a valid mode.

The derived sizes are ``N_CBPSS = 52 N_BPSCS``, ``N_CBPS = N_SS N_CBPSS``
and ``N_DBPS = R N_CBPS``. The number of BCC encoders ``N_ES`` is the one
that the HT and VHT MCS tables give for 20 MHz, which is one for every mode
up to four streams. The model and the formulas below keep ``N_ES`` general.
The table below is printed by the model's ``reenc_tables`` tool.

=====  ====  ==========  ===  =======  ======  ======  =======  ====  =======
Index  N_SS  Modulation  R    N_BPSCS  N_DBPS  N_CBPS  N_CBPSS  N_ES  Enabled
=====  ====  ==========  ===  =======  ======  ======  =======  ====  =======
0      1     BPSK        1/2  1        26      52      52       1     yes
1      1     QPSK        1/2  2        52      104     104      1     yes
2      1     QPSK        3/4  2        78      104     104      1     yes
3      1     16-QAM      1/2  4        104     208     208      1     yes
4      1     16-QAM      3/4  4        156     208     208      1     yes
5      1     64-QAM      2/3  6        208     312     312      1     yes
6      1     64-QAM      3/4  6        234     312     312      1     yes
7      1     64-QAM      5/6  6        260     312     312      1     yes
8      1     256-QAM     3/4  8        312     416     416      1     yes
10     1     1024-QAM    3/4  10       390     520     520      1     no
16     2     BPSK        1/2  1        52      104     52       1     yes
17     2     QPSK        1/2  2        104     208     104      1     yes
18     2     QPSK        3/4  2        156     208     104      1     yes
19     2     16-QAM      1/2  4        208     416     208      1     yes
20     2     16-QAM      3/4  4        312     416     208      1     yes
21     2     64-QAM      2/3  6        416     624     312      1     yes
22     2     64-QAM      3/4  6        468     624     312      1     yes
23     2     64-QAM      5/6  6        520     624     312      1     yes
24     2     256-QAM     3/4  8        624     832     416      1     yes
26     2     1024-QAM    3/4  10       780     1040    520      1     no
32     3     BPSK        1/2  1        78      156     52       1     yes
33     3     QPSK        1/2  2        156     312     104      1     yes
34     3     QPSK        3/4  2        234     312     104      1     yes
35     3     16-QAM      1/2  4        312     624     208      1     yes
36     3     16-QAM      3/4  4        468     624     208      1     yes
37     3     64-QAM      2/3  6        624     936     312      1     yes
38     3     64-QAM      3/4  6        702     936     312      1     yes
39     3     64-QAM      5/6  6        780     936     312      1     yes
40     3     256-QAM     3/4  8        936     1248    416      1     yes
41     3     256-QAM     5/6  8        1040    1248    416      1     yes
42     3     1024-QAM    3/4  10       1170    1560    520      1     no
43     3     1024-QAM    5/6  10       1300    1560    520      1     no
48     4     BPSK        1/2  1        104     208     52       1     yes
49     4     QPSK        1/2  2        208     416     104      1     yes
50     4     QPSK        3/4  2        312     416     104      1     yes
51     4     16-QAM      1/2  4        416     832     208      1     yes
52     4     16-QAM      3/4  4        624     832     208      1     yes
53     4     64-QAM      2/3  6        832     1248    312      1     yes
54     4     64-QAM      3/4  6        936     1248    312      1     yes
55     4     64-QAM      5/6  6        1040    1248    312      1     yes
56     4     256-QAM     3/4  8        1248    1664    416      1     yes
58     4     1024-QAM    3/4  10       1560    2080    520      1     no
=====  ====  ==========  ===  =======  ======  ======  =======  ====  =======

A packet whose header names an index of 0 to 63 that is no valid mode is
committed and replayed like any other. Its N + 1 frames carry weights that
are not defined, the core's count of dropped packets (core register 0x05)
does not count it, and the mode error (core register 0x06, bit 0) is set at
its first data slot that re-encodes, so never for N = 1. A header whose
16-bit mode word is 64 or more is not taken by the core. The store commits
and replays the packet, and the core drops its header and records, sends no
frame and sets neither core register 0x05 nor 0x06 for it.

Encoder parser
--------------

Data bit ``i`` of a symbol (0 to ``N_DBPS - 1``) goes to encoder
``i mod N_ES`` as that encoder's bit ``floor(i / N_ES)``. Each encoder
therefore takes ``N_DBPS / N_ES`` bits per symbol. With one encoder the
parser passes the bits unchanged.

Encoders
--------

Each encoder is the rate 1/2 convolutional code of constraint length 7 with
generators 133 and 171 (octal). With ``b(n)`` the input bit at step ``n``:

* ``A(n) = b(n) + b(n-2) + b(n-3) + b(n-5) + b(n-6)`` (generator 133)
* ``B(n) = b(n) + b(n-1) + b(n-2) + b(n-3) + b(n-6)`` (generator 171)

with modulo-2 sums. The shift register is zero before data bit 0 of symbol 1
and is carried from each symbol into the next until the end of the packet.

Puncturing
----------

The encoder output is ``A(0) B(0) A(1) B(1) ...`` with the bits of the
pattern below removed. A pattern covers ``P`` consecutive input bits, and
its phase is carried across symbols in the same way as the encoder state.

=====  ===  ==============  ==============  ========================
Rate   P    A kept          B kept          Output per period
=====  ===  ==============  ==============  ========================
1/2    1    1               1               A0 B0
2/3    2    1 1             1 0             A0 B0 A1
3/4    3    1 1 0           1 0 1           A0 B0 A1 B2
5/6    5    1 1 0 1 0       1 0 1 0 1       A0 B0 A1 B2 A3 B4
=====  ===  ==============  ==============  ========================

In every mode of the table ``N_DBPS / N_ES`` is a multiple of ``P``, so the
phase is zero at the start of every symbol. An implementation can restart
the pattern per symbol. Each encoder gives ``N_CBPS / N_ES`` coded bits per
symbol.

Stream parser
-------------

The stream parser deals the coded bits to the streams in blocks of
``s = max(1, N_BPSCS / 2)`` bits, the bits of one QAM axis. With
``S = N_SS s``, bit ``k`` of stream ``i`` (streams 0 to ``N_SS - 1``, ``k``
from 0 to ``N_CBPSS - 1``) is output bit ``m`` of encoder ``j``, where

* ``j = floor(k / s) mod N_ES``
* ``m = i s + S floor(k / (N_ES s)) + (k mod s)``

With one encoder, the encoder output is cut into blocks of ``s`` bits that
go to streams 0, 1, ... ``N_SS - 1`` in turn. Note that a stream's bits
therefore depend on data bits from the whole symbol, so the streams cannot be
re-encoded separately.

Interleaver
-----------

Each stream has its own interleaver over its ``N_CBPSS`` bits, with
``N_COL = 13``, ``N_ROW = 4 N_BPSCS`` and ``N_ROT = 11``. Input bit ``k`` is
placed at output position ``r``:

* ``p = N_ROW (k mod N_COL) + floor(k / N_COL)``
* ``q = s floor(p / s) + (p + N_CBPSS - floor(N_COL p / N_CBPSS)) mod s``
* ``r = (q - J(i) N_ROT N_BPSCS) mod N_CBPSS``

where ``s`` is the stream parser block and the frequency rotation ``J(i)``
is 0, 2, 1 and 3 for streams 0 to 3. With one stream ``r = q``.

Mapper
------

Output bits ``t N_BPSCS`` to ``t N_BPSCS + N_BPSCS - 1`` of stream ``i``
make the point of data tone ``t`` (0 to 51) of that stream. Data tone ``t``
is the ``t``-th data subcarrier counted from -28 upward, which is processing
index ``t + 4``. The first bit in each group is ``b0``.

For QPSK and QAM the first ``N_BPSCS / 2`` bits give I and the rest give Q.
The ``m`` bits of an axis, ``b0`` as the most significant bit, are the Gray
code of a number ``n``, and the level is ``2 n - (2^m - 1)``. For 16-QAM
this gives 00, 01, 11, 10 as -3, -1, +1, +3. BPSK maps ``b0 = 0`` to -1 and
``b0 = 1`` to +1 on I, with Q zero.

=========  ==============
N_BPSCS    Normalization
=========  ==============
1          1
2          1 / sqrt(2)
4          1 / sqrt(10)
6          1 / sqrt(42)
8          1 / sqrt(170)
10         1 / sqrt(682)
=========  ==============

The re-modulated symbol ``x`` is held as s14.12 for I and Q (``x_format``
in the model). The word for a level is the level times the normalization
times 2^12, rounded half up. No value falls on a tie, so the word of a
negative level is the negation of the positive one. Every word is listed
below, as printed by ``reenc_tables``.

=====  ====  ====  ======  ======  =======  ========
Level  BPSK  QPSK  16-QAM  64-QAM  256-QAM  1024-QAM
=====  ====  ====  ======  ======  =======  ========
1      4096  2896  1295    632     314      157
3      ..    ..    3886    1896    942      471
5      ..    ..    ..      3160    1571     784
7      ..    ..    ..      4424    2199     1098
9      ..    ..    ..      ..      2827     1412
11     ..    ..    ..      ..      3456     1725
13     ..    ..    ..      ..      4084     2039
15     ..    ..    ..      ..      4712     2353
17     ..    ..    ..      ..      ..       2666
19     ..    ..    ..      ..      ..       2980
21     ..    ..    ..      ..      ..       3294
23     ..    ..    ..      ..      ..       3607
25     ..    ..    ..      ..      ..       3921
27     ..    ..    ..      ..      ..       4235
29     ..    ..    ..      ..      ..       4548
31     ..    ..    ..      ..      ..       4862
=====  ====  ====  ======  ======  =======  ========

Pilots
------

Pilot ``m`` (0 to 3) sits on subcarrier -21, -7, +7 and +21. In data symbol
``n`` stream ``i`` of an ``N_SS``-stream mode sends the real value

``P(i, m, n) = p((n - 1 + 3) mod 127) Psi(N_SS, i, (n - 1 + m) mod 4)``

so the pattern ``Psi`` rotates by one place per symbol. ``Psi`` is the HT
pilot pattern for 20 MHz:

====  ======  ===============
N_SS  Stream  Psi(0) to Psi(3)
====  ======  ===============
1     0       1 1 1 -1
2     0       1 1 -1 -1
2     1       1 -1 -1 1
3     0       1 1 -1 -1
3     1       1 -1 1 -1
3     2       -1 1 1 -1
4     0       1 1 1 -1
4     1       1 1 -1 1
4     2       1 -1 1 1
4     3       -1 1 1 1
====  ======  ===============

The polarity ``p(0)`` to ``p(126)`` is the output of the data scrambler
(``x^7 + x^4 + 1``) started from all ones, with an output 0 giving +1 and 1
giving -1. It begins 1, 1, 1, 1, -1, -1, -1, 1. The offset of 3 is the HT
mixed format one, because L-SIG and the two HT-SIG symbols take ``p(0)`` to
``p(2)``. Note that a VHT transmitter would use offset 4 and the
single-stream pattern on every stream. The packet generator and the
re-encoder both use the HT rule.

A pilot word is +4096 or -4096 on I and zero on Q.

Output
------

For each data symbol the re-encoder gives, per stream, the 52 data-tone
words and the four pilot words of ``x``. Streams ``N_SS`` to 3 are zero on
every tone. The intermediate results are defined at the following
boundaries, and the dump records named below carry them.

================  ================  ========================================
Boundary          Dump record       Contents
================  ================  ========================================
decision block    ``dec_block``     128 words of the decision lane payload
encoder output    ``reenc_coded``   ``N_CBPS / N_ES`` punctured bits per
                                    encoder
stream parser     ``reenc_parsed``  ``N_CBPSS`` bits per stream, in stream
                                    order
interleaver       ``reenc_bits``    ``N_BPSCS`` bits per tone and stream
mapper            ``remod_x``       s14.12 I and Q per tone and stream,
                                    pilots included
================  ================  ========================================

Receiver stand-in
-----------------

The model decodes its own packets with a max-log demapper, the inverse
interleaver and stream parser, and a soft-decision Viterbi decoder per
encoder with the puncturing removed by zero soft bits. Soft bits are
``log P(b = 0) / P(b = 1)``, computed per axis from the equalized point and
a noise variance per tone and stream. The decoder runs in two ways. For
packet error counting it traces back once at the end of the packet. To match
the receiver's timing it releases the bits of symbol ``n`` when the soft
bits of symbol ``n + 1`` have arrived, tracing back from the best state over
the ``N_DBPS / N_ES`` steps of symbol ``n + 1``. With BPSK at rate 1/2 on one
stream that depth is only 26 steps, so the sliding decoder is slightly worse
than the packet decoder in that mode.
