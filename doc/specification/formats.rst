Formats
=======

Numbers
-------

A fixed-point word is written sW.F: a two's complement word of W bits of
which F are fraction bits, so its value is the integer times 2^-F. uW.F is
the unsigned form. Rounding is always round half up (add half an output LSB,
then floor) and saturation is to the target word unless a step says that it
wraps. The primitives that carry these rules (``sat``, ``round_shift``,
``trunc_shift``, ``requant``, ``wrap``, ``cmul``, ``cmul_conj``,
``cordic_step`` and the passes built from it, ``cordic_gain``, ``recip``)
exist once in the model and once in the RTL under the same names.

The word lengths of every quantity are collected in the table of word
lengths in the Algorithms chapter. They come from the implementation loss
study recorded there.

Tones
-----

A symbol has 64 tone positions. Position ``p`` (0 to 63) is subcarrier
``p - 32``, so the link and the store carry tones from subcarrier -32 up to
+31. Subcarriers -32 to -29, 0 and +29 to +31 are null. The pilots are at
-21, -7, +7 and +21. The other 52 are data tones.

The core processes 56 tones in a fixed processing order: the four pilots in
the order -21, -7, +7, +21, then the 52 data tones from -28 up to +28. The
processing index ``n`` (0 to 55) counts this order. Weight lane 0 of the
tracker and of the weight engine takes the even processing indices and lane
1 the odd ones. The weight frame follows the processing order.

Link lanes
----------

Each LVDS lane carries 16-bit words, most significant bit first, at
600 Mb/s, so one word every four rx_sclk cycles and 150 words in each 4 us
record period. All nine lanes start a record period on the same word. Lanes
0 to 7 are sample lanes: lane ``2c`` carries the I words and lane ``2c + 1``
the Q words of chain ``c``. Lane 8 is the decision lane.

Every record period on every lane starts with a sync word that names the
record type, then carries the payload words, then one CRC word, then idle
words up to the end of the period.

.. list-table:: Sync words
   :header-rows: 1

   * - Record type
     - Sync word
     - Payload on a sample lane
     - Payload on the decision lane
   * - Idle
     - 0xF0C8
     - none
     - none
   * - Header
     - 0xF0C1
     - 64 zero words
     - 128 words, header fields
   * - HT-LTF
     - 0xF0C2
     - 64 sample words
     - 128 zero words
   * - Data
     - 0xF0C4
     - 64 sample words
     - 128 words, decision block

The idle word is 0x5A5A. A sample lane sends the samples of positions 0 to
63 in order, each an s16.12 word.

The CRC is CRC-16/CCITT (polynomial 0x1021, initial value 0xFFFF, no
reflection, no final XOR) over the sync word and the payload words of that
lane and record, fed most significant bit first. A record is good on a lane
when its sync word is one of the four above, it sits at the expected word of
the period, and its CRC word matches. A record is good when it is good on
all nine lanes.

The companion board sends an idle record in every record period in which it
has no packet record to send, so the link carries a sync word on every lane
every 4 us whether packets flow or not. Commit, framing checks and retraining
use these sync words.

Packets
-------

A packet is one header record, four HT-LTF records and 1 to 4,095 data
records, sent in consecutive record periods. Idle records can only stand
between packets.

.. list-table:: Header fields, decision lane payload words
   :header-rows: 1

   * - Word
     - Field
   * - 0
     - 0x4C4D, format marker
   * - 1
     - packet sequence number, counting up by one per packet and wrapping
   * - 2
     - number of data records N, 1 to 4,095; a header with N = 0 is a
       protocol error and its packet is dropped
   * - 3
     - mode index into the mode table
   * - 4
     - initial noise power, u16.16 (the upper 16 bits of the noise power
       word)
   * - 5 to 127
     - zero

Data record ``k`` (1 to N) carries the received symbol ``y_k`` on the
sample lanes and on the decision lane the decision block of symbol
``k - 1``: its decoded data bits in transmit order, the first bit in the most
significant bit of word 0, padded with zero bits to 2,048. Record 1's
decision block is all zero.

Records in the store
--------------------

The record writer stores a record as 160 words of 64 bits. Bits 31 to 0 of a
word go to SDRAM A and bits 63 to 32 to SDRAM B, and the two controllers move
in step, so each device carries half of every record.

.. list-table:: Stored record
   :header-rows: 1

   * - 64-bit words
     - Contents
   * - 0 to 31
     - decision lane payload, word 4i in bits 63 to 48 down to word 4i + 3 in
       bits 15 to 0
   * - 32 + 2p, 33 + 2p
     - position p: word 32 + 2p holds chain 0 in bits 31 to 0 and chain 1 in
       bits 63 to 32, word 33 + 2p holds chains 2 and 3; a chain is I in the
       upper and Q in the lower 16 bits

The header fields therefore sit in stored word 0: the format marker in bits
63 to 48, the sequence number in bits 47 to 32, N in bits 31 to 16 and the
mode index in bits 15 to 0. A stored packet is N + 5 consecutive records of
a ring in the 48 MB record region. A record occupies 20 bursts of eight 64-bit words.

Replay beats
------------

The replay reader gives the core 80 beats of 128 bits per record, two stored
words per beat with the lower-addressed word in bits 63 to 0. Beats 0 to 15
are the decision lane payload and beats 16 to 79 are the tone vectors of
positions 0 to 63, chain ``c`` in bits ``32c + 31`` to ``32c``. Beat 0 is
marked with the record type, the replay epoch and an index that counts the
records of that type in the packet: 0 for the header, 0 to 3 for the four
HT-LTF records and ``k`` for data record ``k``, so the index of a data record
is the symbol index of its received vector.

Weight frame
------------

The core sends one weight frame per slot that has a weight set to give.
The frame holds, for each of the 56 processed tones in processing order, the
4 x 4 weight matrix W, whose row ``s`` gives stream ``s`` from the four
chains. Each element is 32 bits: the real part as s16 in the upper half and
the imaginary part as s16 in the lower half, in the weight format of the
table of word lengths. Element ``e = 4s + r`` (stream s, chain r) goes on tx
lane ``e / 2``, real then imaginary, so each lane carries four words per
tone.

Each tx lane sends a frame as a sync word 0xE1A5, the tag (the symbol index
the weights are for, 1 to 4,096), the packet sequence number, 224 payload
words and a CRC word computed as on the rx lanes over the sync, tag, sequence
and payload words. Idle words 0x5A5A fill the time between frames, and the
forwarded tx clock runs without a break.

Record FIFO entries
-------------------

The rx link gives the record writer one entry stream on mem. The record
FIFO carries it from rx_sclk to mem as descriptors, which the emitter
expands with the words of the record buffer (Link chapter, Record framing).
An entry is 72 bits: the epoch bit (71), the kind (70 to 68), an
information field (67 to 64) and 64 data bits.

.. list-table:: Entry kinds
   :header-rows: 1

   * - Kind
     - Name
     - Meaning
   * - 0
     - SYNC
     - a record period began with a good sync word on all nine lanes;
       information holds the record type (0 idle, 1 header, 2 HT-LTF,
       3 data)
   * - 1
     - WORD
     - one stored-record word, in stored order; 160 follow each SYNC of a
       header, HT-LTF or data record
   * - 2
     - END
     - the record period's CRC words have arrived; data bit 0 is set when
       the record was good on all nine lanes
   * - 3
     - BADSYNC
     - a record period began without a good sync word on every lane; data
       bits 8 to 0 flag the lanes that failed

Every record period gives exactly one SYNC or BADSYNC entry and, after a
SYNC, one END. An idle record gives SYNC and END with no WORD between
them. The epoch bit toggles each time the rx domain leaves reset, so the
reader can tell entries written before a flush from those written after it.
