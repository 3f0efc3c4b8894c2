Timeline
========

The core works in slots. A slot begins when beat 0 of a record reaches the
core's replay port, and every record of a packet, the header included, opens
one slot. Slot k belongs to data record k, and slot 0 to the fourth HT-LTF
record. Every slot from slot 0 on sends exactly one weight frame, tagged
with the data symbol that the weights are for, so a packet with N data
records gives N + 1 frames with tags 1 to N + 1.

Slot k reads the decision block of record k, which holds the decisions of
symbol k - 1, and the received vector y_k. It processes symbol k - 1 against
the copy of y_(k-1) held in the delayed-symbol store and writes y_k into the
store. The weights it sends are built from the decisions of symbol k - 1 and
are tagged k + 1. Weights built from symbol n are therefore in use for symbol
n + 2, which is the latency of the receiver.

Slots
-----

.. list-table::
   :header-rows: 1

   * - Record
     - Slot
     - Work
     - Frame
   * - header
     - unnumbered
     - mode, N and the initial noise power are latched for the packet; the
       loop state is cleared
     - none
   * - HT-LTF 1 to 3
     - unnumbered
     - the signed sums of the LTF initialization are accumulated per tone
     - none
   * - HT-LTF 4
     - 0
     - the sums are completed and H is written; the signal power is seeded
       from this record and the noise power from the header; the weight engine
       runs on the initial H with the header's noise power
     - tag 1
   * - data 1
     - 1
     - y_1 is stored; there is no symbol 0, so the re-encoder, pilot loops and
       LMS do not run; the weight engine runs again on the initial H with the
       header's noise power
     - tag 2
   * - data k, k >= 2
     - k
     - the decisions of symbol k - 1 are re-encoded to x_(k-1), the pilot
       loops are updated from y_(k-1), every processed tone of y_(k-1) is
       corrected and updated by LMS, the weight engine runs on the updated
       H, and y_k is stored
     - tag k + 1

The frames tagged 1 and 2 carry the same weights, because nothing between
them changes H or the noise power. The decisions of symbol N are never sent
to the core, so symbol N is never tracked.

Within slot k
-------------

The cycle counts below are core cycles from the start of the slot, with
slots that begin one shortest slot of 336 cycles apart (Core datapath
chapter, Tone pipeline). When records wait in the replay FIFO, slot k + 1
begins as soon as slot k has issued its first tone and the re-encoder and
the buffers that slot k + 1 writes are free. Its decision beats, re-encode
and y_(k+1) then come earlier than shown, and its loop update waits for the
pilot estimates of slot k. The replay intake and the registered inputs of
the re-encoder (Core datapath chapter, Replay intake) put the slot's opening
in cycle 1, the re-encoder's start in cycle 2 and the pilot loops' start in
cycle 3.

.. list-table::
   :header-rows: 1

   * - Cycles
     - Step
   * - 2 to 18
     - decision block, 16 beats of 128 bits, into the re-encoder
   * - 3 to 46
     - pilot loops: the pilots of y_(k-1) against H x_p with the pilot values
       of symbol k - 1, which need no decisions, then the loop update
   * - 18 to 49
     - re-encode and re-modulate x_(k-1)
   * - 17 to 81
     - y_k arrives (beats 16 to 79) and is written into the store
   * - 49 + 6n
     - processing index n enters the tone pipeline: correction, LMS
       prediction, error and update, noise and signal sums, QR and
       substitution
   * - 379
     - the last tone (n = 55) enters, after slot k + 1 has begun at 336
   * - 49 + 292 + 6n
     - at the latest, tone n of the frame tagged k + 1 has left the device

The pilot loop update must finish before the first tone is corrected at
cycle 49. It reads the pilot elements of H written by slot k - 1. The last
pilot of slot k - 1 entered the tone pipeline 269 cycles before slot k
begins, so the LMS part of the pipeline must have written it back by then.

The last tone of slot k - 1 enters the tone pipeline 6 cycles before the
first tone of slot k. The error and signal sums of symbol k - 2 must be
finished, smoothed and turned into the step of slot k by the stage where
slot k's first tone needs it, which is 11 cycles after that last tone. When
slot k - 1 is a data slot, the first tone of slot k therefore waits 5 cycles
and the slot is 341 cycles long (Core datapath chapter, Power and sigma).
This is the only place where one symbol's result feeds the next slot's tones
directly.

Values held per slot
--------------------

At the shortest slot the last tone of slot k enters the tone pipeline 43
cycles after slot k + 1 has begun, and it leaves the pipeline long after
that. Every value that a slot's tones read is therefore either held for that
slot or kept in a buffer with one copy per slot in flight.

.. list-table::
   :header-rows: 1

   * - Value
     - Written in slot k
     - Last read by slot k's tones
     - Held as
   * - decision block of symbol k - 1
     - cycles 2 to 18
     - re-encoder, cycle 49
     - one buffer, free before slot k + 1 writes
   * - x_(k-1), data tones and pilots
     - cycles 18 to 49
     - cycle 379 and the pipeline depth
     - two buffers, because slot k + 1 writes x_k from cycle 354
   * - y_(k-1) in the delayed-symbol store
     - slot k - 1
     - cycle 379 and the correction depth
     - ring of three symbols, because slot k writes y_k and slot k + 1
       writes y_(k+1) from cycle 353 while slot k still reads y_(k-1)
   * - loop phase and slope per chain
     - cycles 3 to 46
     - cycle 379
     - latched per slot, because slot k + 1 updates the loops from cycle 339
   * - step exponent m
     - at the first tone, from the powers finished with symbol k - 2
     - cycle 379
     - latched per slot
   * - noise power for the weights
     - at the first tone, P_e finished with symbol k - 2
     - last QR input of the slot
     - latched per slot, with sigma taken from it once per slot
   * - error and signal sums E and S
     - every tone
     - finish after the last tone
     - one pair of accumulators, handed over and cleared in the gap before
       the next slot's first tone
   * - smoothed powers P_e and P_s
     - finish of symbol k - 1, after the last tone
     - next slot's latch
     - one register each
   * - H of a tone
     - LMS update of that tone
     - the same tone in slot k + 1, at least 336 cycles later
     - the estimate store, read and written once per tone and slot

Tags and noise power
--------------------

.. list-table::
   :header-rows: 1

   * - Slot
     - Decisions used
     - H used by the weight engine
     - Noise power used
     - Tag
   * - 0
     - none
     - initial
     - header
     - 1
   * - 1
     - none
     - initial
     - header
     - 2
   * - 2
     - symbol 1
     - after symbol 1
     - header
     - 3
   * - k >= 3
     - symbol k - 1
     - after symbol k - 1
     - finished with symbol k - 2
     - k + 1

The step exponent follows the same column as the noise power: slot 2 takes it
from the header's noise power and the signal power of the fourth HT-LTF
record, and slot k from the powers finished with symbol k - 2.
