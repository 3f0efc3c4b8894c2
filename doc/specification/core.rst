Core datapath
=============

The core runs on the 50 MHz core clock. It takes records from the replay
FIFO, one beat of 128 bits per cycle at most, and gives weight frames to the
weight FIFO. This chapter fixes how the RTL core is divided into units, what
passes between them and when. The arithmetic of each unit is in the
Algorithms, Weights and Re-encoder chapters and the order of the slots in the
Timeline chapter.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - replay intake
     - ``lm_core_intake``
     - registers the replay beats, keeps beat 0 of a header in the replay
       FIFO until the slot controller has seen it
   * - slot controller
     - ``lm_core_slot``
     - parses replay beats, opens a slot per record, latches the slot
       values, issues the tone pipeline
   * - re-encoder
     - ``lm_reenc``
     - decision block to x for the 56 processed tones, double-buffered
   * - delayed-symbol store
     - ``lm_symbol_store``
     - ring of three received symbols
   * - pilot unit
     - ``lm_pilot``
     - loop state per chain, pilot estimate, per-tone correction
   * - tracker lanes (2)
     - ``lm_lms_lane``
     - channel estimate memory, LTF initialization, LMS read-modify-write
   * - power unit
     - ``lm_power``
     - error and signal power sums, smoothing, step rule, sigma
   * - weight engine lanes (2)
     - ``lm_qr_lane``
     - QR update, substitutions, weights
   * - weight writer
     - ``lm_weight_writer``
     - weight frames in processing order into the weight FIFO

Replay intake
-------------

The replay FIFO's block RAM output and its read handshake end at
``lm_core_intake``, so that no path runs from the FIFO into the slot
controller's decisions. The intake has an output register and a skid
register, and ``replay_ready`` is a flop. It takes beats while the skid
register is free, so at most two beats are taken ahead of the slot
controller, and it gives one beat a cycle to the slot controller one cycle
after the beat reached the port.

Beat 0 of a header is never taken ahead. While the intake waits at a header,
its output register holds a copy of the FIFO's head, and the word is taken
from the FIFO in the cycle after the slot controller has consumed the copy.
A core reset therefore finds every packet that the slot controller has not
begun still whole in the FIFO, and the packet is replayed without a drop
(Packet store chapter, Core reset). The rest of the packet, as many records
as the header gives, is then taken as one stream. Beat 0 of any other record
that the intake meets while it waits brings in the rest of that record only,
and a beat outside a record is taken alone. Each header costs two idle
cycles on the replay port.

The port expects a beat that is valid to stay on the port until it is taken,
as the replay FIFO keeps it in its output register. A head that leaves the
port without being taken was removed by a flush from mem, and nothing is
taken for it. A copy made in the cycle before such a flush can still reach
the slot controller, which then opens a record that the next beat 0 cuts
short, like any record that a flush cuts. While the FIFO's read side is in
flush (``replay_flush``, during a mem or core reset), the intake drops the
beats it holds and its count of the packet's remaining beats, as if they had
never left the FIFO, so the next packet starts from its header. A record cut
short or a header that names more records than follow it can let the intake
take up to two beats of the next packet ahead. The store replays only whole
committed packets, so neither arises in operation.

The slot controller registers its outputs to the re-encoder (slot start,
mode, packet start, symbol, half, decision beats), because the two units are
placed apart. The re-encoder therefore starts one cycle after the slot
opens. Until then the slot controller counts the start in that register as
taken: the re-encoder reads as busy, and the half as held and not complete.
Assertions in the slot controller check that every data slot gives the
re-encoder exactly one start and exactly 16 decision beats, all delivered
before the record's last beat.

Slots
-----

Every record opens one slot. The slot controller latches a slot descriptor
when the record's first beat arrives and every unit that works for the slot
takes its values from that descriptor, never from a register that the next
slot can change.

.. list-table:: Slot descriptor
   :header-rows: 1

   * - Field
     - Meaning
   * - kind
     - header, HT-LTF 0 to 3, data first (record 1), data
   * - packet sequence number, mode, N_SS
     - from the packet's header record
   * - symbol index k
     - record index of a data record; the slot processes symbol k - 1
   * - tag
     - symbol index of the weight set the slot sends (1 for the fourth
       HT-LTF slot, k + 1 for a data slot)
   * - store buffers
     - the buffer written with y_k and the buffer read for y_(k-1)
   * - x half
     - the half of the re-modulated symbol buffer the slot writes and reads
   * - step exponent m, sigma
     - from the power unit, finished with symbol k - 2
   * - loop values
     - the corrected phase and slope of each chain for symbol k - 1

A header slot latches the header fields and processes no tone. An HT-LTF
slot adds its record into the channel estimate of every processed tone. The
fourth HT-LTF slot also sends the weights of the initial estimate (tag 1)
with sigma taken from the header's noise power. The data-first slot stores
y_1 and sends the weights of the same estimate again (tag 2) without any
update. A data slot runs the whole loop.

Tone pipeline
-------------

A slot issues its 56 processed tones in processing order, one every six
cycles. Tone n goes to tracker lane and weight lane n mod 2, so each lane
takes a tone every 12 cycles. Issue starts when the slot's decision beats
have been taken, the pilot unit has finished the slot's loop update, and the
previous slot has issued its last tone at least six cycles before. A slot's
record can be taken while the slot before it issues, so the shortest slot,
from one slot's first tone to the next, is 56 x 6 = 336 cycles. A data slot
that follows a data slot takes at least 341 cycles, because of the step
stall (Power and sigma). The sustained rate run at commit 425054e
(``make -C tb/top rates-sustained``) measured data slots of 336 to 341
cycles. For each tone the pipeline:

1. reads y_(k-1) at the tone's position from the store and x_(k-1) at its
   processing index from the re-encoder's half;
2. corrects y in the pilot unit's correction datapath with the slot's loop
   values;
3. reads the tone's channel estimate in its tracker lane, forms the
   prediction and the error, updates and writes back the estimate, and gives
   the error and the corrected value to the power unit;
4. gives the updated estimate in operand form (s18.14) to the weight lane of
   the same index, with the slot's sigma;
5. gives the weights to the weight writer.

The store read of step 1 leaves from the first tone stage, one cycle after
the tone enters the pipeline, so that the issue decision ends at a register
and not at the store's block RAM. This cycle is part of every tone's
latency. The x read answers in three cycles, because the re-encoder
registers the tone taken from its block RAM before the mapper. The slot
controller issues it three cycles before the corrected y of the same tone
reaches the tracker lane, so the x read adds nothing to the tone's latency.

The HT-LTF slots use step 3 only: the lane adds the record's values with the
signs of the P matrix and the HT-LTF sequence into the stored estimate. In
the fourth HT-LTF slot step 3 adds the last record and gives the finished
estimate on, and steps 4 and 5 run. In the data-first slot step 3 passes the
estimate on unchanged and steps 4 and 5 run.

Pilot estimate
--------------

The pilot unit keeps a copy of the operand form of the four pilot tones'
estimates as they leave the tracker lanes. The copy taken in slot k - 1 is
the estimate before the update of symbol k - 1, which is the one the loop
needs in slot k. Pilot values are +1 or -1 per stream, so the predictions
``(H x_p)_r`` are sums with signs and need no multiplier. At the start of
slot k the pilot unit reads the four pilot positions of y_(k-1) from the
store, corrects them with the predicted loop values, forms the correlations
and angles and updates the loops, all before the slot's tone issue begins.
The slot controller works out the slot's pilot signs from the record index
as the slot opens, registers them and writes them into the descriptor in the
next cycle, so the loops start one cycle after the re-encoder.

Hazards
-------

Slots overlap, because the last tone of slot k enters the pipeline after
slot k + 1 has opened. These rules keep each slot's data its own:

* the re-encoder writes one half of its buffer per slot and a half is
  written again only after the tone pipeline has read its last tone (the
  tone pipeline returns the half with a release);
* the store writes y_k into the buffer that held y_(k-3), which slot k - 2
  has finished reading before slot k opens, because the ring has three
  buffers;
* every slot value lives in the descriptor that travels with the tones;
* a tone's channel estimate is read and written once per slot, and the
  shortest distance between two accesses to one tone is a whole slot, far
  longer than the tracker pipeline.

Each rule has an assertion in the RTL that fires if a buffer is written
before its last read.

Power and sigma
---------------

The power unit sums the error and signal power of the slot's tones from both
lanes. When the last tone of slot k has passed the tracker, it finishes the
means and the smoothing, then the step exponent and sigma = isqrt(P_e) for
slot k + 1, which processes symbol k and so uses the values finished with
symbol k - 1. Slot k + 1 needs the step exponent at its first LMS update and
sigma at its first weight-engine tone. At the shortest slot the step exponent
is not ready six cycles after the last tone of slot k, so the slot controller
holds the tone issue of slot k + 1 and its first tone follows that last tone
by 11 cycles, a stall of 5 cycles. The stall is the tracker latency plus the
power unit's finishing time less the cycles between issue and the first
update, and the RTL reports it. The slot must stay within 400 cycles, the
slot of 8 million tone updates a second.

A header slot starts the power unit, clears the pilot loops and frees a
store buffer left by a packet cut short from registers, one cycle after the
header issues, so that the issue decision ends at the slot controller. No
tone is in flight and no pilot loop runs at a header, so the cycle changes
no result.

Probes
------

``lm_core`` gives four probe buses to trace capture, at most one record per
probe and core cycle. The record formats, kinds and dump records are those
of the Host bridge and trace capture chapter. Each probe also gives the
packet sequence number of the slot whose record is on the bus in that cycle.

.. list-table:: Probe outputs
   :header-rows: 1

   * - Port
     - Record
     - Sequence number from
   * - ``probe0_valid``, ``probe0_data``, ``probe0_sequence``
     - re-modulated x of a tone
     - the slot of the tone
   * - ``probe1_valid``, ``probe1_kind``, ``probe1_data``,
       ``probe1_sequence``
     - corrected y of a tone (kind 0), loop state of a symbol (kind 1)
     - the slot of the tone, or the slot whose loop update made the state
   * - ``probe2_valid``, ``probe2_kind``, ``probe2_data``,
       ``probe2_sequence``
     - error and H of a tracked tone (kind 0), step and powers of a symbol
       (kind 1)
     - the slot of the tone in the tracker lane, or the slot whose last tone
       finished the powers
   * - ``probe3_valid``, ``probe3_kind``, ``probe3_data``,
       ``probe3_sequence``
     - weights of a tone (kind 0), weight set (kind 1)
     - the sequence number that the weight writer holds with the tone, which
       is also the one of its weight frame, or the slot of the weight set

The sequence number is the one of the packet's header record, held in the
slot descriptor. A record that waits for a cycle without a tone record
(kind 1 of probes 1 to 3) keeps the sequence number it was made with.

