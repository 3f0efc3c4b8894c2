Packet store
============

The packet store is a ring of records in the 48 MB record region of the SDRAM
store. The record writer fills it from the record FIFO, and the replay reader
empties it into the replay FIFO, one whole packet at a time and in arrival
order. Both run on the mem clock and own every pointer of the ring, so the
rules below are evaluated in one clock domain. A record occupies 160 words of
64 bits (1,280 bytes), so the region holds 39,321 records. Record ``r`` of
the ring starts at word address ``160 r``, and the writer and the reader move
each record as two runs of ten bursts.

Ring and pointers
-----------------

.. list-table:: Ring state, mem clock
   :header-rows: 1

   * - Name
     - Width
     - Meaning
   * - ``ring_size``
     - 16
     - records in the ring, 6 to 39,321, reset value 39,321, taken from the
       ring size register (below)
   * - ``write_pointer``
     - 17
     - next record the writer fills
   * - ``start_pointer``
     - 17
     - first record of the packet in flight, or ``write_pointer`` when
       there is none
   * - ``commit_pointer``
     - 17
     - end of the committed records, published to the reader
   * - ``replay_pointer``
     - 17
     - next record the reader requests
   * - ``free_pointer``
     - 17
     - first record not yet freed
   * - ``expected_seq``
     - 16 + 1
     - sequence number expected in the next header, and its valid bit
   * - ``end_queue``
     - 17 each
     - end pointer of every packet whose header the reader has read and
       which is not yet freed, two entries more than the replay FIFO holds
       shortest packets

A pointer holds a record index (bits 15 to 0, 0 to ``ring_size`` - 1) and a
lap bit (bit 16). Advancing past ``ring_size`` - 1 gives index 0 and toggles
the lap bit, so the ring size need not be a power of two. The distance from
pointer ``a`` to pointer ``b`` is ``b.index - a.index`` when the lap bits
are equal and ``ring_size - a.index + b.index`` when they differ. Equal
pointers mean an empty span. Equal indices with different lap bits mean a
span of ``ring_size`` records, which is the full ring.

The pointers stay in ring order: ``free_pointer``, ``replay_pointer``,
``commit_pointer``, ``start_pointer`` and ``write_pointer`` in that order,
with at most ``ring_size`` records from the first to the last. Every record
of the ring is then owned by exactly one party:

.. list-table:: Ownership
   :header-rows: 1

   * - Span
     - Owner
   * - ``free_pointer`` to ``replay_pointer``
     - being replayed
   * - ``replay_pointer`` to ``commit_pointer``
     - committed, awaiting replay
   * - ``commit_pointer`` to ``write_pointer``
     - the writer (packet in flight, or committed and not yet published)
   * - ``write_pointer`` to ``free_pointer`` + ``ring_size``
     - free

Ring size
~~~~~~~~~

``ring_size`` comes from the ring size register, mem register 0x02 of the
Host chapter, which reaches ``lm_packet_store`` on its ``ring_records``
input. The store clamps the value to 6 to 39,321 records and takes it only
while the ring is empty and idle, which means all of the following:

* ``free_pointer``, ``replay_pointer``, ``commit_pointer`` and
  ``write_pointer`` are equal, so every committed packet has been freed;
* the writer holds no packet: it is in the no-packet state and no header,
  HT-LTF or data record of an admitted packet is open;
* the write buffer holds no run and no commit is pending;
* the reader has no read run outstanding, no packet end in ``end_queue``
  and no core reset in progress (a rewind pending or the flag seen).

In the cycle in which the store takes the new size, every pointer returns to
record 0 (index 0, lap bit 0). A pointer of the old ring can lie beyond a
smaller ring, and equal pointers at record 0 describe the same empty ring.

The decision is made from registers of the previous cycle, so that it reaches
the writer and the reader from a few flip-flops. The store takes the new size
at the end of cycle t when, in cycle t - 1, the clamped value differed from
the size in use, the ring was empty and idle, and the writer's entry register
did not hold a header SYNC. A header SYNC is the only entry that can end the
idle state from one cycle to the next, so the ring is then also empty and
idle in cycle t. When ``ring_records`` shows a new value from mem cycle c on
and the ring is empty and idle in cycle c + 1 with no header SYNC in the
entry register, the new size is in use from cycle c + 3. Otherwise it is
taken at the end of the cycle after the first later cycle in which these
conditions hold, and until then every admission uses the old size. A header
whose SYNC the writer acts on in cycle c + 2 or later is therefore admitted
by the new size if the ring was empty and idle in cycle c + 1 with no header
SYNC in the entry register.

A core reset that the reader first sees in cycle t does not hold the change
off. The rewind that follows finds no packet in ``end_queue`` and returns
``replay_pointer`` to ``free_pointer``, which is then record 0 of the new
ring.

A ring that never empties, as at full offered load with the core behind,
never takes a new size, so the host writes the register while no packet
arrives, for example after the mem reset and before the link comes up. The
size in use is the ``ring_size`` output of ``lm_packet_store``, and a read
of the register returns it, so the host sees when a written size has been
taken (Host chapter, mem registers). A mem reset returns both to 39,321.
With the register at its minimum of 6 the ring holds one shortest packet,
which is how the store-full tests reach a full store in a few records.

Record writer
-------------

The writer takes at most one entry per mem cycle from the emitter behind
the record FIFO (Link chapter, Record framing). The
entry kinds are those of the Record FIFO entries section of the Formats
chapter. The writer keeps a packet state (no packet, admitted, awaiting
sync) and, inside a record, the disposition of that record (idle, header,
write, refused, discard).

At a record boundary the writer expects SYNC or BADSYNC.

.. list-table:: Entry at a record boundary
   :header-rows: 1

   * - Packet state
     - SYNC idle
     - SYNC header
     - SYNC HT-LTF or data
     - BADSYNC
   * - no packet
     - idle record
     - header record, admission at its first WORD
     - discard record
     - nothing
   * - admitted
     - abort, then as no packet
     - abort, then as no packet
     - write record, if it is the record the packet expects next
     - abort
   * - awaiting sync
     - commit, then idle record
     - commit, then header record
     - commit, then discard record
     - abort

Inside a header, HT-LTF or data record the writer expects the 160 WORD
entries and then END. In a write record each WORD goes to the write buffer
at ``write_pointer``, which advances by one record after the record's last
WORD. A discard or refused record drops its words. At END:

* a bad END (data bit 0 clear) in a write record aborts the packet;
* a good END of the header makes the header good, sets ``expected_seq`` and
  counts the sequence gap (below);
* a good END of the packet's last record (record N + 4) moves the packet to
  awaiting sync;
* a good END of a refused header counts a store-full drop and sets
  ``expected_seq``, and a bad one counts nothing;
* the END of an idle or discard record has no effect.

A SYNC of the wrong type for its place in the packet (a header or idle
record before the last record, an HT-LTF where a data record is due) aborts
the packet, and the SYNC is then handled as in the no-packet state. A header
whose N is 0 aborts its packet at the header's END. Neither can come from a
board that keeps the packet format, so both also set the sticky
``store_protocol_error`` status bit.

The framer never produces a WORD or END at a record boundary, a SYNC inside
a record, a word count other than 160 or an entry of the old epoch. The
writer treats the first three as a bad END and drops entries of the old
epoch without acting on them. Each sets ``store_protocol_error``. The models
treat all of these, and the wrong record type, as errors, and show that
they do not occur.

Admission
~~~~~~~~~

Admission is decided at the first WORD of a header, which carries N in bits
31 to 16. The packet needs N + 5 records. It is admitted when

    N + 5 <= ring_size - distance(free_pointer, write_pointer)

where ``free_pointer`` is the registered value of the previous cycle (two
cycles before at the ports, see Cycle timing). No
packet is in flight at a header, so ``write_pointer`` equals
``start_pointer``. A refused packet is not written at all. Its header and
every later record of it are discarded as described above, because they
arrive as HT-LTF and data records in the no-packet state. A packet longer
than the ring is always refused.

Commit
~~~~~~

A packet commits at the first good SYNC, of any type, after the good END of
its last record. At that point ``start_pointer`` takes ``write_pointer`` and
a commit is pending for that pointer. ``commit_pointer`` takes the pending
value in the first cycle in which every write run issued before the commit
has been accepted by the arbiter (``cmd_ready``). The SDRAM store serves
runs in the order in which they are accepted, so any replay read accepted
later returns the packet's data. A second commit while one is pending
replaces the pending pointer, which also covers the first packet.

The commit needs every record of the packet good on all nine lanes and the
following sync word. A slip in the last record (a bad END), or a link fault
before the framer has written the descriptor of the next SYNC, therefore
aborts the packet. The framer writes that descriptor two rx_sclk edges
after the sync slot is judged, right behind the descriptor of the packet's
last record, and the entries of both then leave on mem (Link chapter,
Record framing). A packet that has arrived whole therefore commits when the
forwarded clock stops 100 ns or more after the following sync word has
ended on the last lane (``make -C tb/top following-sync`` at commit f70a750,
16 stops from 128.3 ns to 2.99 us after the first bit of the sync word,
which ends on the last lane 26.9 ns after that bit).

Abort
~~~~~

An abort returns ``write_pointer`` to ``start_pointer`` and ends the packet.
Write runs of the aborted packet that are still in the write buffer are
written anyway. They land only in free records, which the next packet
overwrites in the same order. An aborted packet whose header END was good is
counted as a link drop. One whose header END was bad is counted later from
the sequence gap.

Sequence numbers and link drops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every good header END with ``expected_seq`` valid adds the gap
``(seq - expected_seq) mod 2^16`` to the link drops, and then sets
``expected_seq`` to ``seq + 1``. The gap counts every packet of which the
writer never saw a good header: packets lost whole inside an outage, the
packet whose tail arrives after a retrain, and packets whose header was a
BADSYNC or had a bad END. A gap above 15 is larger than any outage can
cause (a 100 us outage overlaps at most six shortest packets of 24 us), so
it is taken as a restart of the companion board's numbering. It is not counted and sets
the sticky ``sequence_restart`` status bit.

``expected_seq`` is invalid after a mem reset. Packets lost before the first
good header after a mem reset are therefore never counted.

Link faults and the record FIFO flush
-------------------------------------

A lost forwarded clock or lost framing is handled in this order:

#. The link supervisor stops the framer and asserts the rx reset. The
   framer stops writing descriptors, so a record still arriving gives
   nothing after its SYNC. The FIFO's write side and the slot counts are
   not reset by the rx reset but by the supervisor's
   ``record_fifo_flush``, so they keep their values.
#. The writer takes every entry of the descriptors already in the FIFO and
   handles it by the rules above, so a packet whose last record and
   following SYNC are in the FIFO commits, whether rx_sclk runs or not.
   The drain is over when, from 24 mem cycles after ``link_fault`` rose,
   no entry has been offered and ``record_pending`` has been low for six
   mem cycles, which covers a pointer update still in the synchronizer.
   The writer then asserts ``record_drained``.
#. The flush aborts the packet in flight, if any, returns the writer to a
   record boundary in the no-packet state and resets both FIFO pointers,
   the slot counts and the emitter together. The writer's expected epoch
   toggles.
#. The FIFO's read side is released first. The write side and the framer
   leave reset when the retrain releases the rx domain, and the framer's
   epoch bit toggles then.

After the retrain the first records may be the tail of a packet whose
header came during the outage. They arrive as HT-LTF or data records in the
no-packet state and are discarded, and that packet is counted from the
sequence gap at the next good header. Every packet that overlaps the outage
is thus counted once as a link drop.

A BADSYNC or bad END that the supervisor does not act on ends only the
packet in flight. It does not flush the FIFO.

The supervisor also flushes when its drain timeout expires without
``record_drained``. That would lose complete packets still in the FIFO, so
the timeout must exceed the longest drain. The record buffer holds at most
four records, 640 WORD entries in eight half-record runs, and the FIFO at
most 32 descriptors, each with one further entry and three cycles of the
emitter's own. The writer may wait up to 374 cycles for each run, so the
drain takes at most 640 + 32 + 3 x 32 + 8 x 374 = 3,760 mem cycles, under
the default timeout of 4,000.

The record buffer must hold every record that arrives while the writer
stalls on a full write buffer. A record period of 500 mem cycles brings at
most 162 entries, so the grant wait bound of 374 cycles in the SDRAM store
chapter needs room for 122 entries besides the record being read out. The
three slots that the framer is not filling hold 480.

Replay and free
---------------

The reader requests records from ``replay_pointer`` while it differs from
the ``commit_pointer`` of the previous cycle and the replay FIFO has room
for the run. ``replay_pointer`` advances when a run is accepted. When a
header's data returns, the reader pushes the packet's end (header pointer +
N + 5) into ``end_queue``. The reader may run ahead into the next committed
packets, limited by the room in the replay FIFO.

The reader keeps a taken count, the beats that the core has read out of the
replay FIFO. It follows the beats written minus the FIFO's write-side
occupancy, which comes from the read pointer synchronized into mem, and it
is updated only while the FIFO's ``write_flush`` is low. A packet is freed
when the count reaches the packet's last beat (80 per record):
``free_pointer`` takes the end, the count drops by the packet's beats and
the end leaves ``end_queue``. A packet is therefore freed only when the
core has read all of it out of the replay FIFO.

A beat counts as read when the core takes it from the FIFO's output
register, in a core cycle with ``read_valid`` and ``read_ready`` both high,
and not when the FIFO fetches it from its memory into that register. The
FIFO keeps two read pointers for this: one that fetches, and one that
counts the beats taken, which is the one synchronized into mem. A beat
waiting in the output register is therefore still part of the write-side
occupancy, and the taken count never runs ahead of the core.

Core reset
~~~~~~~~~~

A core reset flushes the replay FIFO on both sides at once, as every
asynchronous FIFO of the design is flushed, and the taken count stops at its
last value. The reader acts on the first cycle in which it sees the FIFO's
``write_flush`` or the synchronized in-reset flag of the core, whichever
comes first. A short reset that the flag synchronizer could miss still
holds ``write_flush`` until the write side has seen the read side open
again. In that cycle, and in this order:

#. every packet whose beats the core has all taken is freed;
#. if the core has taken at least one beat of the packet at
   ``free_pointer``, that packet is dropped: it is freed whole, including
   records not yet read, and a core-reset drop is counted;
#. ``replay_pointer`` returns to ``free_pointer``, so records read ahead for
   later packets are read again;
#. ``end_queue`` and the taken count are cleared, and read data of runs
   still in flight is marked for discard.

Replay stays held until the flag and ``write_flush`` are both low and the
last word of every run accepted before the reset has returned. It then
resumes at ``free_pointer``, the next committed packet.

The taken count is the core's read pointer as seen through the
synchronizer, a few mem cycles late. A core that took the last beat of a
packet at least 16 mem cycles before the reset, and has not taken the first
beat of the next packet, which may already wait in the FIFO's output
register, loses nothing: the finished packet has been freed, no core-reset
drop is counted and the next packet is replayed whole. A packet of which
the core took its first beats just before the reset is replayed whole after
it. A packet of which the core took its last beats just before the reset is
counted as a drop although the core saw all of it, because the core's own
pipeline loses it with the reset. No packet is ever replayed twice in full,
because a packet is far longer than the synchronizer delay.

Counters and status
-------------------

.. list-table:: Store counters and status, mem clock
   :header-rows: 1

   * - Name
     - Width
     - Counts or means
   * - ``store_full_drops``
     - 16
     - packets refused at admission with a good header
   * - ``link_drops``
     - 16
     - aborted packets with a good header, and sequence gaps
   * - ``core_reset_drops``
     - 16
     - packets dropped by a core reset
   * - ``store_protocol_error``
     - 1
     - an entry arrived that the writer's state does not allow, sticky
   * - ``sequence_restart``
     - 1
     - a header gap above 15 was seen, sticky

The counters saturate and are cleared by the mem reset. They are read
under the register handshake of the host bridge. The counters, the two
status bits and the ring size in use (``ring_size``) are outputs of
``lm_packet_store``.

Cycle timing
------------

The store adds one stall and no bypass:

* the writer does not take a WORD entry while the write buffer (two runs of
  half a record) is full;
* admission uses ``free_pointer`` as registered in the previous cycle, so a
  free that lands in the cycle of a header's first WORD does not count for
  that header;
* the reader compares with ``commit_pointer`` as registered in the previous
  cycle;
* a commit is published in the cycle after the acceptance of the last run
  issued before it;
* a free takes effect at the end of the cycle in which the taken count
  reaches the packet end.

At the ports of ``lm_packet_store`` four register stages add fixed
latencies to these rules, and a fifth lies between the reader and the
writer. The writer acts on an entry in the cycle after ``record_ready`` has
taken it. The reader acts on a read word in the cycle after
``read_data_valid`` shows it, so a run ends, and its beat enters the replay
FIFO, one cycle later than the port shows it. ``replay_space`` falls
asynchronously when a core reset flushes the replay FIFO, so it passes three
capture registers before the taken count is formed from it, and a free
takes effect seven cycles after the port shows the space that completes a
packet. A core reset is acted on one cycle after ``core_in_reset`` is seen.

The record FIFO and its emitter lie by the rx link and the SDRAM controllers
along the top edge, far from most of the store. ``record_valid`` and
``record_pending`` therefore feed only
registers of the writer (the entry register, its flags and the drain
counters), ``read_data_valid`` only the reader's edge register, and
``write_data_ready`` comes from a register of the SDRAM store (SDRAM
chapter). The drain is decided from registers only, and in a cycle in which
it can happen ``record_ready`` is low. No entry can arrive by then, because
the drain waits until the rx domain has been in reset for longer than a
descriptor takes to cross and until the emitter is empty, and an assertion
in ``lm_record_writer`` checks that none is offered in the drain cycle. One that came anyway would
be taken after the drain and dropped as an entry of the old epoch.

The writer keeps its own registered copy of the lap bit of
``free_pointer`` and of the admission limits that follow it. The reader's
free decision and the writer's admission lie at opposite ends of the store
in a full-device placement, and the copy keeps them from forming one path.
Admission therefore sees a free one cycle later than the rule above. A free
that lands two cycles before the cycle in which a header's first WORD is
acted on counts for that header, and one that lands a cycle later does not.
The copy takes the values of the new ring in the cycle in which a new ring
size is taken.

The order of events is the one the models check, and only the cycle in
which each becomes visible moves. The models do not contain these stages.
A later free holds records longer and a later reset reaction sees fewer
beats taken, and neither changes an owner. The store testbench runs its
timed cases with these latencies (``SPACE_LATENCY`` 7, ``ENTRY_LATENCY`` 1
and ``FREE_LATENCY`` 1).

Model checking
--------------

Two Murphi models check these rules with Rumur (``make -C formal/murphi``,
also run by ``make model``). Both check that every ring record has exactly
one owner and that each party acts only on records it owns, that replay
returns exactly the data written for each packet, that packets reach the
core in commit order with none duplicated and none skipped except counted
drops, that every packet is counted at most once, and that from every
reachable state the store can drain to empty (deadlock freedom, a Rumur
liveness property). An entry that the writer's state does not allow is an
error in both models.

``store_messages.m`` models the messages between the companion board, the
framer, the record FIFO with its write-pointer crossing, the link
supervisor, the writer, the ring, the reader, the replay FIFO and the core,
in interleaved steps. It contains admission, record writes, commit, the
BADSYNC and bad-END aborts, the link fault with the drain and flush and
packets lost whole in the outage, the sequence-gap counting, replay, free
and the core reset, with the core's read pointer seen by mem one record
late.

``store_pipeline.m`` models the mem clock cycle by cycle. One transition is
one cycle, with the entry of the cycle, the arbiter's grant (none, writer
or reader) and the core reset and release chosen freely. It contains
``ring_size``, every pointer, the write buffer with the pending commit, the
read request and the returning read, ``end_queue``, the taken count, the
core reset sequence and the drop accounting, with the stall and the
registered values listed under Cycle timing.

.. list-table:: Model sizes and results (``make -C formal/murphi`` at commit b0dbbb8, 15 threads)
   :header-rows: 1

   * - Model
     - Sizes
     - States
     - Rules fired
     - Time
   * - ``store_messages``
     - ring 4 records, packets of 2 or 3 records, record FIFO 2 entries,
       replay FIFO 2 records, 4 sequence numbers
     - 13,015,808
     - 61,433,744
     - 220 to 267 s
   * - ``store_pipeline``
     - ``ring_size`` 3 in 4 physical records, packets of 1 or 2 records,
       record FIFO 1 entry, write buffer 2 records, read latency 1 cycle,
       3 sequence numbers
     - 1,625,706
     - 10,934,010
     - 83 to 107 s

The sizes are the smallest at which the requests meet: a second packet is
refused while the first is held, a packet wraps with the ring full, the
reader runs ahead into the next packet while the core is still in the
previous one, and a commit is pending while further writes are buffered.
Both models found no error. The times are those of two runs on a machine
shared with other jobs, in the slower of which the message model came
within 33 s of the five-minute limit. Most of each goes into the liveness
proof.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

Both models stand one WORD entry for the 160 of a record and a few records
for the N + 5 of a packet, and the record type check inside a packet
(header, four HT-LTF, then data) is reduced to header and further records.
The record FIFO cannot overflow in either model, because the board waits
when it is full. Counters are checked as events (each packet counted once),
not as values, and the gap limit of 15 and the saturation are not modelled.
``ring_size`` is fixed for a run. A new size is taken only in a state in
which every pointer is equal and nothing is in flight, and every pointer
then moves to record 0. That is the state after a mem reset except for the
expected sequence number, the epoch and the counters, none of which depends
on the size, so the models' runs from their initial state cover a change.
The decision from registers of the previous cycle, and a core reset seen in
the cycle of the change, are outside both models. The store testbench's
ring size cases and the smoke test's resize scenario cover them.

The cycle model was cut down to finish in time. An earlier version with a
record FIFO of two entries, four sequence numbers and a replay FIFO between
the reader and the core was stopped after 95 million states. The cycle model
therefore:

* has the core take every record in the cycle it returns, so the replay
  FIFO and the late view of the core's read pointer are only in the message
  model;
* leaves out the sequence-gap counting, so a packet whose header is lost is
  retired by the checker instead of counted;
* raises a link fault only while the writer holds a packet or is inside a
  record, and not while replay is held by a core reset;
* raises a core reset only while the reader holds records and no flush is
  pending;
* has no BADSYNC in place of a header.

Neither model contains the time from a sync word on the pins to its SYNC
entry, or the record buffer. The message model writes a period's SYNC as
the period begins, and the framer writes its descriptor two rx_sclk edges
after the sync slot is judged (Link chapter, Record framing). A link fault
in that time loses the packet before the sync word, and the top-level
``following-sync`` run shows that time to end within 100 ns of the sync
word's end on the last lane (Commit). The models' record FIFO carries
entries, and the design's carries descriptors that the emitter expands on
mem in the same order.

The message model has the write-pointer crossing with any delay. The waits
of the drain (24 and six mem cycles) are pipeline figures that neither
model checks, and the depth of ``end_queue`` is derived from the replay FIFO, not
checked by a model (each model asserts that its own queue never
overflows).

Planted faults
~~~~~~~~~~~~~~

``make -C formal/murphi mutants`` checks copies of the models with one fault
each and passes only if the checker stops with the expected error.

.. list-table:: Planted faults
   :header-rows: 1

   * - Model
     - Fault
     - Caught by
   * - messages
     - commit at the last END, without the following SYNC
     - a packet is committed without every record good and a following
       sync
   * - messages
     - flush as soon as the visible FIFO is empty, with entries still in
       the crossing
     - a complete packet followed by a good sync is aborted
   * - messages
     - free when the reader has read the packet, before the core has taken
       it
     - the core is inside a packet that replay no longer holds
   * - messages
     - admission room without the lap bit
     - writer overwrites a slot it does not own
   * - pipeline
     - commit published without waiting for the buffered writes
     - a buffered write lands on a committed or replayed slot
   * - pipeline
     - admission room without the lap bit
     - writer takes a slot it does not own
   * - pipeline
     - read data of a run in flight kept after a core reset
     - a read returns for a record that replay has given up
   * - pipeline
     - reader compares with ``start_pointer`` instead of the published
       ``commit_pointer``
     - replay reads a slot that is not committed

Freeing the completed packet after the drop decision, the first
counterexample below, cannot be planted in the cycle model. There the core
takes each record as it returns, so a completed packet is freed in the same
cycle and the order of the two steps makes no difference.

Counterexamples and test cases
------------------------------

The checker found three behaviours that the rules above now fix.

#. A core reset was handled by deciding the drop before the free of a
   packet that the core had already taken whole. That packet was dropped
   although delivered, replay went back to the next packet, which the core
   had also received whole within the synchronizer delay, and the core got
   it a second time. The fix is the order in Core reset: free completed
   packets first, then decide the drop.
#. A packet whose header failed before any good header after a mem reset
   was never counted. This is now the stated behaviour, because no expected
   sequence number exists yet.
#. A header taken in the cycle in which a free lands was refused although
   the ring had room at the end of that cycle. This is the stated behaviour
   (no bypass of ``free_pointer``), and the packet counts as a store-full
   drop.

Each of these, and the scenario of each planted fault, is a case in
``tests/cases/store/`` for the record-writer and replay testbenches. A case
is a text file. Its first line is a comment starting with ``#`` that says
what the case shows and the expected outcome. Every other line is one of:

.. list-table:: Case lines
   :header-rows: 1

   * - Line
     - Meaning
   * - ``ring_size R``
     - value of ``ring_size`` for the case, written under mem reset
   * - ``ring_write R``
     - once the writer has taken every entry before the line, the ring size
       register changes to R without a mem reset
   * - ``packet seq=S n=N``
     - a whole good packet: header, four HT-LTF and N data records
   * - ``record TYPE [seq=S n=N] [bad]``
     - one record of type idle, header, ltf or data: SYNC, 160 WORD
       (none for idle) and END, good unless ``bad``
   * - ``records TYPE K``
     - K good records of that type
   * - ``badsync``
     - a BADSYNC entry in place of a record
   * - ``sync TYPE``, ``words K``, ``end good``, ``end bad``
     - single entries, for a record that is cut off
   * - ``link_fault``
     - the supervisor sees the forwarded clock lost; the framer stops
   * - ``retrain``
     - the drain and flush are over and the rx domain is released
   * - ``hold_write_grant``, ``release_write_grant``
     - the arbiter stops or resumes granting the writer's port
   * - ``core_take K``
     - the core takes K records (80 beats each) from the replay FIFO
   * - ``core_reset``, ``core_release``
     - the core enters or leaves reset
   * - ``core_reset_with_last_take``
     - the core enters reset so that mem sees the flag in the cycle in which
       its view of the core's read pointer reaches the last beat taken
   * - ``free_with_next_header``
     - the free caused by the next ``core_take`` lands in the cycle of the
       next header's first WORD
   * - ``expect replayed S ...``
     - the sequence numbers of the packets the core receives whole, in
       order
   * - ``expect NAME V``
     - a counter's value at the end of the case
   * - ``expect empty``
     - all pointers equal at the end of the case
   * - ``expect ring_size R``
     - the size in use at the end of the case

.. list-table:: Store cases
   :header-rows: 1

   * - Case
     - Shows
   * - ``core_reset_after_complete_packet``
     - counterexample 1, free before the drop decision
   * - ``loss_before_first_header``
     - counterexample 2
   * - ``refused_in_free_cycle``
     - counterexample 3
   * - ``last_record_bad``, ``badsync_after_last_record``
     - commit needs every END good and a following SYNC
   * - ``drain_commits_complete_packet``
     - drain before flush
   * - ``fault_before_following_sync``
     - abort when the link fails before the following SYNC
   * - ``outage_sequence_gap``
     - link drops from an abort and from the sequence gap
   * - ``full_ring_wrap``
     - full against empty with a ring size that is not a power of two
   * - ``commit_waits_for_write``
     - publication after the last write run is accepted
   * - ``core_reset_with_tail_in_replay_fifo``
     - free only after the core has taken the packet
   * - ``core_reset_with_read_in_flight``
     - read data of a run in flight is discarded after a core reset

The store testbench (``tb/store``) runs every case. Its own cases add the
ring size rule: ``ring_size_taken_when_empty`` (a size written while
packets are stored is taken once they are freed, with the pointers beyond
the new ring), ``ring_size_with_header_open`` (an empty ring with an
admitted packet in its header record does not take it),
``ring_size_with_header_sync`` (the free that empties the ring lined up with
a header SYNC at four offsets) and ``ring_size_clamped`` (a value below 6 is
used as 6). ``free_two_cycles_before_header`` and
``refused_free_one_cycle_before`` place a free two cycles and one cycle
before the writer takes a header's first WORD, which admits and refuses the
packet under the latency of the writer's copy of the free pointer.
