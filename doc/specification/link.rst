Link
====

The link connects the companion board to the packet store and the core to
the companion board. Nine receive lanes at 600 Mb/s arrive on the left side
with a forwarded clock. The PHY gives four bits per lane and rx_sclk cycle
(150 MHz), and the rx link aligns words, lanes and records on rx_sclk and
passes them to mem, where they leave as the record entries that the Formats
chapter defines. The link
supervisor runs on mem (125 MHz), because rx_sclk stops when the forwarded
clock is lost. It restarts the edge clock, sequences every retrain and holds
the rx registers. The tx link takes weight FIFO entries on tx_sclk (150 MHz)
and sends weight frames on eight lanes on the right side.

.. list-table:: Units
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - ``lm_rx_lane`` (9)
     - rx_sclk
     - bit stream, word alignment, lock, CRC per record, sync position
   * - ``lm_rx_tap_control``
     - rx_sclk
     - DELAYF control of all nine lanes: start-up search, reload, tracking
   * - ``lm_rx_deskew``
     - rx_sclk
     - lane-to-lane alignment on the sync slot
   * - ``lm_rx_framer``
     - rx_sclk
     - sync slot and record verdicts, record buffer writes, descriptors
   * - ``lm_record_crossing``
     - rx_sclk, mem
     - record FIFO, record buffer, slot counts, emitter of the SYNC, WORD,
       END and BADSYNC entries
   * - ``lm_rx_link``
     - rx_sclk
     - the above, reset and level synchronizers, status to mem
   * - ``lm_link_supervisor``
     - mem
     - clock watch, edge clock restart, retrain sequence and timing, rx
       registers
   * - ``lm_link_header_parse``
     - mem
     - header fields of the record stream, used by the record writer
   * - ``lm_tx_framer``, ``lm_tx_serializer``, ``lm_tx_link``
     - tx_sclk
     - weight frames, CRC, idle words, four bits per lane and cycle

Rates
-----

A lane word takes four rx_sclk cycles, so a record period of 150 words is
600 rx_sclk cycles (4 us). The framer writes at most 162 entries per period
(SYNC, 160 WORD, END), which is 27% of the rx_sclk cycles and 2.56 Gb/s of
stored words. A weight frame is 228 words per lane, 912 tx_sclk cycles
(6.08 us) against the shortest slot of 336 core cycles (6.72 us), so the tx
lanes are 90% busy at the shortest slot. Sixteen weight FIFO entries per
tone every 6 core cycles is 133 M entries per second against one entry per
tx_sclk cycle.

Receive lanes
-------------

Lane ``l`` takes ``rx_nibbles[4l+3:4l]``, bit ``4l+3`` first. The last 19
received bits are kept, and in every cycle the word ending at each of the
four bit positions of the newest nibble is compared with the sync words and
the idle word, so all sixteen word alignments are examined at once and no
bit slip is stepped through. Each idle comparison is kept for four cycles,
until the word that follows it has arrived. A candidate is a sync word
(``0xF0C`` and one type bit) immediately preceded by the idle word
``0x5A5A``. Every record period ends with idle words on every lane, so a
candidate is found within one period, and 28 fixed bits make a false
candidate in payload unlikely.

.. list-table:: Lane alignment states
   :header-rows: 1

   * - State
     - Rule
   * - HUNT
     - waits for ``hunt_enable`` (taps in place) and a candidate; the
       candidate fixes the bit offset and word phase, and its word is index
       0 of the period
   * - CONFIRM
     - at index 0 of each following period the word must be a sync word;
       the third sighting at a spacing of 150 words gives LOCKED, a miss
       returns to HUNT
   * - LOCKED
     - words are passed on; a sync slot without a sync word is a miss, and
       four misses in a row return to HUNT

A lane is locked at most three periods (12 us) after its taps are in
place. While locked it passes every word with four flags: ``first`` (index
0), ``sync_ok`` (index 0 holds one of the four sync words), ``check`` (the
CRC slot of this record) and ``check_good``. The CRC slot is word 1 for an
idle sync word and word 65 (sample lanes) or 129 (decision lane) for the
others. The CRC is CRC-16/CCITT over the sync and payload words, computed a
nibble per cycle while each word is held. A record is good on a lane when
its sync word is valid and the CRC word matches.

Each lane reports its sync position, the value of a free-running 0 to 599
rx_sclk counter when its sync word was registered, and ``tail_words``, the
number of idle words left in the period after the current one, from the
second word after the CRC word onwards. With ``tail_words`` it registers
``tail_fits``, which is set when that tail holds a tracking probe. The tap
controller gives the probe's length as ``tail_limit``, the last word index
at which the rest of the period still holds it (negative when no index
does), so each lane compares its own word index and the controller never
compares a lane's tail.

Lane alignment
--------------

The nine locked word streams are aligned on their ``first`` flags. Each
lane writes into its own FIFO of eight words. When all lanes are locked the
deskew discards words from every lane whose head is not a ``first`` word,
and once every head is a ``first`` word it pops one column of nine words
whenever all FIFOs hold a word. The forwarded clock is common to all lanes,
so the FIFO levels stay constant and a column leaves every fourth cycle. The
skew between the earliest and latest lane must be at most six words (96 bit
times). A FIFO that overflows while aligning, or a column whose ``first``
flags disagree, flushes the FIFOs and starts the alignment again. A lane
that loses lock empties all FIFOs until every lane is locked again.

Record framing
--------------

The framer judges the sync slot of each record period as its column
arrives, and a period gives exactly one of:

* SYNC (information = record type), the 160 WORD entries of a header,
  HT-LTF or data record in stored order, and END with data bit 0 set when
  the record was good on all nine lanes;
* SYNC and END alone for an idle record;
* BADSYNC, with data bits 8 to 0 naming the failed lanes, when the sync slot
  did not hold a valid sync word on every lane or the lanes disagreed on the
  record type. A lane fails when it has no valid sync word, or when its
  record type differs from that of the decision lane while the decision lane
  has a valid one.

Stored words are assembled as the Formats chapter states. Sample column
``p`` (index ``p + 1``) gives words ``32 + 2p`` and ``33 + 2p``, and every
fourth decision word completes one of words 0 to 31. The words of a header,
HT-LTF or data record go into one of four slots of the record buffer
(``lm_sram_dp``, 1024 x 64, four DP16KD), which is written on rx_sclk and
read on mem. Stored word 31, the last to be filled, is written five cycles
after the column of decision word 128.

The record FIFO between the two clocks carries one descriptor per group of
entries (``lm_record_crossing``). The framer writes the descriptor of a
SYNC or BADSYNC two rx_sclk edges after the sync slot is judged, and the
descriptor of a record's WORD entries and END once its last CRC word has
arrived, which is word 129 of the decision lane, or word 1 for an idle
record. The record's slot passes to the mem side with that descriptor,
which is written at least one cycle after the slot's last write. On mem, the
emitter takes the descriptors in order and gives their entries to the
record writer, reading a record's words from its slot, and a slot is free
again once its last word has been read.

.. list-table:: Record FIFO descriptor
   :header-rows: 1

   * - Field
     - Meaning
   * - ``epoch``
     - epoch bit of the entries, as the supervisor set it when the
       descriptor was written
   * - ``words``, ``stored``
     - 160 WORD entries follow; they are read from ``slot`` when
       ``stored`` is set and are zero otherwise
   * - ``closing``
     - an END follows, with data bit 0 = ``good``
   * - ``badsync``, ``record_type``, ``lanes``
     - BADSYNC with the failed lanes, or SYNC with the record type, when
       neither ``words`` nor ``closing`` is set; in a record's descriptor
       ``lanes`` holds the lanes without a good CRC word, which no entry
       carries
   * - ``slot``
     - record buffer slot of the words

A packet commits at the SYNC that follows its last record (Packet store
chapter). That SYNC's descriptor is written right behind the one of the
packet's last record, so both are in the record FIFO two rx_sclk edges after
the next sync slot is judged, and everything after that runs on mem. A link
fault from then on finds the packet whole, also when it stops rx_sclk. The
framer testbench (``bash tb/link/run_smoke.sh tb_rx_framer``) checks the
two edges, checks that every earlier record's descriptor is written by
then, and stops rx_sclk right after them while the record, its END and the
SYNC still arrive on mem.

The entries leave on ``record_valid``, ``record_data`` and
``record_ready``, and one is taken in each cycle in which ``record_valid``
and ``record_ready`` are both high. The entry register has a spill register
behind it. An entry that finds ``record_ready`` low moves there while the
next one is taken, and the writer is given the spill register first. The
emitter therefore stops on registered state, one entry after the writer
stops taking, and ``record_ready`` reaches only the two registers.
``record_pending`` is high while the FIFO, the emitter or either register
still holds anything, and the writer's drain waits for it to fall.

The rx side counts the slots that the framer has passed on, and the mem
side those that the emitter has read out, each in three bits. The emitter's count crosses in
Gray code, and a record finds a free slot when the two differ by less than
four. Both counts are cleared with the FIFO's pointers. The framer raises
``overflow``, which the supervisor treats as lost framing, when a header,
HT-LTF or data record begins while all four slots are held, or when a
descriptor finds the FIFO full. Such a record still gives 160 WORD entries,
of zero, and a bad END. The three slots that the framer is not filling hold
480 WORD entries, and the FIFO holds 32 descriptors, so at the specified
rates neither happens (Packet store chapter).

Nothing is written while ``enable`` is low. A period is written only if
``enable`` was high at its sync slot, so the first entry after a retrain is
the SYNC or BADSYNC of a whole period. When ``enable`` falls, the framer
writes no further descriptor, so a record still arriving gives nothing
after its SYNC, while the emitter still gives every entry of the
descriptors already written. All other fields of SYNC, END and BADSYNC
entries are zero, and every entry carries the epoch bit of its descriptor.

Delay taps
----------

Each lane has a DELAYF in user mode with ``DEL_VALUE`` 0. The controller
relies on this behaviour of the primitive: ``LOADN`` low returns the delay
to tap 0, each rising edge of ``MOVE`` moves one tap in the direction given
by ``DIRECTION`` (0 adds delay), and ``CFLAG`` is set at either end of the
range. ``LOADN`` is held low for 4 cycles and ``MOVE`` is driven high for 2
cycles and low for 2 cycles per step. With taps of about 25 ps the 128 taps
span about 1.9 unit intervals at 600 Mb/s, so the range always holds one
whole eye.

A tap is judged on the idle pattern, which needs no word alignment. The idle
pattern read at any bit phase alternates between a nibble and its
complement, and no such nibble is ``0000``, ``0001``, ``0011``, ``0111`` or
their complements. A cycle matches when the nibble is the complement of the
one before and not one of those eight. A tap is good when its window of 704
cycles holds a run of at least 64 matching cycles. Every lane has at least
20 idle words (80 cycles) at the end of every record period, and any 704
consecutive cycles contain one whole such tail, so the verdict holds during
packets as well as between them. A tap close to an edge of the eye samples
the transition bits at random and breaks every run long before 64 cycles.

The start-up search steps all nine lanes together over taps 0 to 127. Per
tap it waits 16 cycles, judges for 704 cycles and updates the window
records of the nine lanes in 27 cycles, so the search takes 128 x 751
cycles plus the choice and the reload, 96,700 cycles or 645 us. For each
lane the controller then takes the widest run of good taps that touches
neither tap 0 nor tap 127, or the widest of all runs when no inner run is 8
taps wide, and keeps its centre as the lane's tap and its length as the eye
width. A lane without any run of 8 good taps fails the search, and the
supervisor repeats it. The kept taps are reset only at start-up
(``rx_keep_arst_n``) and survive every rx reset.

A reload, at the end of the search and after every rx reset without a full
search, holds ``LOADN`` low for 4 cycles and then steps all lanes from tap
0, each stopping at its own kept tap, in 127 steps and 16 settling cycles:
528 cycles or 3.5 us.

Tracking runs after the reload while ``track_enable`` is set, on one lane at
a time in turn. It probes the eye at ``d = width / 2 - 4`` taps on either
side of the data tap: the late probe in one period's idle tail and the early
probe in the next one. A probe steps out ``d`` taps, waits 8 cycles, judges
16 cycles and steps back, and starts only when the rest of the tail holds
the whole excursion with 8 spare cycles; it fails if any cycle from the
first step to the end of the judgement breaks the idle pattern. The early
probe decides the move, and the data tap moves by at most one step, on the
way back in that same tail:

.. list-table:: Tracking decision
   :header-rows: 1

   * - Late probe
     - Early probe
     - Action
   * - good
     - good
     - stay
   * - bad
     - good
     - one step less delay
   * - good
     - bad
     - one step more delay
   * - bad
     - bad
     - stay, and set the lane's ``narrow`` flag

The data is sampled at the data tap during every sync and payload word,
because probes happen only in idle tails. A lane whose tail is too short
(the decision lane during a packet) or that is not locked is passed over
after three record periods. A probe waits for at least one sync slot after
the one before, so each lane has a round every 18 to 36 record periods, and
the data tap can follow a drift of one tap (about 25 ps) per round.

Link supervisor
---------------

The supervisor watches two signals from the rx domain through
synchronizers: a heartbeat that toggles every four rx_sclk cycles, and a
status toggle that changes every 64 rx_sclk cycles together with a held
status word. The status word carries the lock, alignment and tap state,
the lanes that failed a finished search, the sync and END results of the
last record period and one lane's tap, eye width and sync position, the
lane changing at every update. It stays
unchanged for 64 rx_sclk cycles after its toggle, and the supervisor takes
it two to three mem cycles after the toggle changes.

Its outputs to the rx domain are the two reset requests and four levels.
``rx_full_search`` and ``rx_epoch`` change only while the rx domain is held
in reset. ``rx_enable`` and ``rx_track_enable`` pass a two-flop synchronizer
and are used as levels. ``rx_eclk_stop`` and ``rx_div_rst`` drive the
ECLKSYNCB ``STOP`` and CLKDIVF ``RST`` inputs directly.

.. list-table:: Supervisor states
   :header-rows: 1

   * - State
     - Action
     - Leaves when
   * - COLD
     - after a mem reset: rx domain in reset, full search requested
     - next cycle, through FLUSH
   * - WAIT_CLOCK
     - ``STOP`` and ``RST`` released so that the divider runs if the
       forwarded clock does
     - 16 heartbeat edges without a gap of 64 mem cycles
   * - STOP, DIV_RESET, DIV_RELEASE, START_CLOCK
     - ECLKSYNCB ``STOP`` high, then CLKDIVF ``RST`` high, then ``RST``
       low, then ``STOP`` low
     - 16 mem cycles each
   * - CHECK_CLOCK
     - counts heartbeat edges
     - after 64 mem cycles: at least 8 edges gives RELEASE, else
       WAIT_CLOCK
   * - RELEASE
     - rx reset released, with ``rx_full_search`` set when a search is due
     - next cycle
   * - ALIGN
     - taps, word lock and lane alignment run in the rx domain
     - taps ready and lanes aligned: ``rx_enable`` set, ``link_fault``
       cleared; clock lost: rx reset, WAIT_CLOCK; search failed or time-out
       (2.5 ms after a search, 60 us after a reload): rx reset, full search
       due, WAIT_CLOCK
   * - FIRST_GOOD
     - waits for the first good END of an enabled period
     - good END: retrain time recorded, UP; a fault or 40 us without one:
       FAULT, with a full search due unless the clock was lost
   * - UP
     - link up
     - any fault: FAULT
   * - FAULT
     - ``link_fault`` high, ``rx_enable`` low, 16 mem cycles for the framer
       to stop
     - rx reset asserted, DRAIN
   * - DRAIN
     - waits for ``record_drained``
     - drained, or the drain time-out (register, 4,000 mem cycles), counted
   * - FLUSH
     - ``record_fifo_flush`` high for 8 mem cycles; the epoch toggles at
       its end
     - WAIT_CLOCK

A fault is any of:

* the forwarded clock is lost: no heartbeat edge for 64 mem cycles (0.5 us);
* lost framing: BADSYNC in ``badsync_limit`` consecutive record periods
  (register, default 2);
* the lanes are no longer aligned, or the framer reports an overflow;
* no record period result for 1,250 mem cycles (10 us) while up;
* a retrain requested by register.

The record writer sees ``link_fault`` as a level. It drains every entry of
the descriptors already in the record FIFO, committing or aborting by the Packet store
chapter's rules, and then raises ``record_drained`` until ``link_fault``
falls. The FIFO is flushed on both sides only after that, by
``record_fifo_flush``, which must be the only reset of the FIFO's write side.
The rx reset never resets the FIFO.

Retrain budget
--------------

The retrain time is counted on mem from the first BADSYNC of the run that
caused it, or from the last heartbeat edge before a clock loss, to the
cycle in which the record writer takes the first good END of an enabled
period. Retrains over 12,500 mem cycles (100 us) are counted as
budget misses. The worst case of each step is:

.. list-table:: Retrain budget, lost framing
   :header-rows: 1

   * - Step
     - Worst case
   * - slip to the second BADSYNC seen on mem (two periods and the status
       path)
     - 8.5 us
   * - framer stop (16 mem cycles)
     - 0.2 us
   * - drain (the Packet store chapter's bound of 3,760 mem cycles)
     - 30.1 us
   * - flush (8 mem cycles)
     - 0.1 us
   * - heartbeat check before the restart (16 heartbeat edges, 64 rx_sclk
       cycles, and the synchronizer)
     - 0.5 us
   * - edge clock stop, divider reset and release (4 x 16 mem cycles)
     - 0.6 us
   * - heartbeat check after the restart (64 mem cycles)
     - 0.6 us
   * - reset release and tap reload
     - 3.6 us
   * - word lock, candidate and two confirmations
     - 12.0 us
   * - lane alignment at the next sync slot
     - 4.0 us
   * - aligned status to mem, enable back to rx
     - 0.5 us
   * - wait for the first enabled sync slot (600 rx_sclk cycles)
     - 4.0 us
   * - from that slot to the descriptor of its record (518 rx_sclk cycles)
     - 3.5 us
   * - the descriptor across the record FIFO, its entries, and the END
       taken by the record writer (169 mem cycles)
     - 1.4 us
   * - total
     - 69.6 us

The rows given in cycles are rounded up to 0.1 us, and the rows are added
although some overlap: the framer stop lies inside the drain, which the
writer counts from the rise of ``link_fault``, and the enable returns to rx
before the next sync slot. The lock and alignment rows are whole record
periods and leave out a few rx_sclk cycles of pipeline, which the first row
more than covers: the count starts at the first BADSYNC seen on mem, one
period and the status path before the second, while the row allows two
periods.

The last three rows are the record path of the present design. The worst
first record is a header, HT-LTF or data record, whose last CRC word is
word 129 of the decision lane. Its column arrives 516 rx_sclk cycles after
the sync slot, and the framer writes the record's descriptor two cycles
after that column's step (Record framing). On mem, counted in edges from
the first mem edge after that write, the FIFO's write pointer passes its
two-flop synchronizer (up to three edges), the FIFO fetches the descriptor
into its output latch (one), and the emitter takes it, decodes it and
fetches the first word (three). It gives the 160 WORD entries and the END
(161), and the writer takes the END at the next edge (one): 169 edges in
all. The writer takes every entry of this record without a stall, because
both runs of its write buffer are free: any run left from before the fault
was written during the retrain, long before the record arrives. An idle
record's CRC word is word 1, so its END comes about 3.4 us sooner.

The supervisor's LAST_RETRAIN and MAX_RETRAIN registers and its
BUDGET_MISS_COUNT stop instead at the status word that reports the first
good END, which may be an idle record's. That word reaches mem at most 65
rx_sclk cycles and three mem cycles after the step of the CRC word's
column. For a packet record this is 0.9 to 1.4 us before the record writer
takes the END, so the registers can read up to 1.4 us less than the time
counted here. For an idle record the writer can take the END first.

After a clock loss the detection takes 0.5 us, and the framer stop, the
drain and the flush, 30.4 us in all, run while the clock is away. From the
return of the forwarded clock the retrain takes at most 0.5 + 30.2 =
30.7 us (the heartbeat check and the steps from the restart on), so an
outage of up to 69.3 us retrains within 100 us of the loss. A longer outage
retrains within 30.7 us of the clock's return. An outage shorter than the
detection, stop, drain and flush, 30.9 us, retrains within 30.9 + 30.7 =
61.6 us of the loss.

Resets and crossings
--------------------

The rx domain has two resets, both from supervisor flops and both released
through ``lm_reset_sync`` on rx_sclk. The retrain reset then passes one
reset register, which drives the reset input of every rx unit directly
rather than through an inverter of the whole fan-out, so the units leave
reset one rx_sclk edge after the synchronizer, three edges after
``rx_arst_n`` rises. ``rx_keep_arst_n`` is low only while
mem is in reset. It clears the kept taps and eye widths, the heartbeat and
the level synchronizers. ``rx_arst_n`` is the retrain reset. It clears lane
alignment and CRC state, the deskew FIFOs, the framer's period state, the
tap controller's sequence and the status word. It does not clear the kept
taps, and it does not touch the record FIFO, the record buffer, the slot
counts or the emitter: descriptors written before it stay for the writer to
drain, the framer writes nothing while in
reset, and after the release it writes nothing until ``rx_enable`` is set
again, which happens after the FIFO flush, so every later entry carries the
new epoch.

A mem reset resets the supervisor and with it both rx resets, starts a full
search, flushes the record FIFO and clears every rx register. A tx reset
sends zeros on all tx lanes while it lasts and idle words after it. The
framer then waits for a START entry and drops elements before it.

.. list-table:: Crossings of the link
   :header-rows: 1

   * - Signal
     - From, to
     - Kind and bound
   * - ``heartbeat``
     - rx, mem
     - level, ``lm_sync2``; each level lasts four rx_sclk cycles, over
       three mem cycles
   * - ``status_toggle``
     - rx, mem
     - level, ``lm_sync2``
   * - ``status``
     - rx, mem
     - held for 64 rx_sclk cycles after each toggle and sampled under it;
       its routed delay to the capture flops must be under one mem period
   * - ``rx_full_search``, ``rx_epoch``
     - mem, rx
     - levels, ``lm_sync2``, changed only while rx is in reset
   * - ``rx_enable``, ``rx_track_enable``
     - mem, rx
     - levels, ``lm_sync2``
   * - ``rx_arst_n``, ``rx_keep_arst_n``
     - mem, rx
     - asynchronous assertion, release through ``lm_reset_sync``
   * - ``rx_eclk_stop``, ``rx_div_rst``
     - mem, PHY
     - asynchronous control inputs of ECLKSYNCB and CLKDIVF
   * - record descriptors
     - rx, mem
     - ``lm_async_fifo``, 19 x 32, reset by ``record_fifo_flush`` and the
       mem reset
   * - record buffer words
     - rx, mem
     - ``lm_sram_dp`` written on rx_sclk and read on mem; a slot is read
       only after its descriptor has crossed, which is written at least one
       rx_sclk cycle after the slot's last write, and written again only
       after its release has crossed back
   * - slot release count
     - mem, rx
     - three-bit Gray count, ``lm_sync2``, cleared with the FIFO
   * - ``core_in_reset``
     - core, tx
     - level, ``lm_sync2`` in ``lm_tx_link``, held set during the tx reset

Registers
---------

The rx registers are in the supervisor and answer two cycles after a
request at any time, also while rx_sclk is stopped. The supervisor registers
the request and its fields on entry, so that the bridge's request and the
register decode do not form one path across the device. Counters saturate,
except the two 32-bit record counters, which wrap. The lane CRC error
counters share one incrementer and are updated one lane per cycle, so a
failure reaches its counter up to nine mem cycles after the status that
reports it. A read of an unused address returns zero.

.. list-table:: Supervisor register port, mem clock
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``reg_request``
     - in
     - one-cycle request
   * - ``reg_write``, ``reg_address[7:0]``, ``reg_write_data[31:0]``
     - in
     - held with the request
   * - ``reg_ack``
     - out
     - one cycle, the cycle after the request
   * - ``reg_read_data[31:0]``
     - out
     - valid with ``reg_ack``

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Contents
   * - 0x00
     - STATUS
     - 3:0 state (COLD 0 to FLUSH 13 in the order of the state table), 4
       up, 5 rx in reset, 6 searching, 7 search failed, 8 aligned, 9 taps
       ready, 10 full search due, 19:11 lanes locked, 20 link fault, 21
       heartbeat present
   * - 0x01
     - CONTROL
     - write 1 to bit 0: retrain; bit 1: full search at the next retrain;
       bit 3: clear counters; bit 2: tracking enabled (read back, reset 1)
   * - 0x02
     - BADSYNC_LIMIT
     - 3:0, consecutive BADSYNC periods that make lost framing, reset 2, a
       write of 0 gives 1
   * - 0x03
     - DRAIN_TIMEOUT
     - 15:0, mem cycles, reset 4,000
   * - 0x04
     - RETRAIN_COUNT
     - 15:0, faults while the link is up
   * - 0x05
     - LAST_RETRAIN
     - 23:0, mem cycles
   * - 0x06
     - MAX_RETRAIN
     - 23:0, mem cycles
   * - 0x07
     - STARTUP
     - 23:0, mem cycles from the mem reset to the first good record
   * - 0x08
     - CLOCK_LOSS_COUNT
     - 15:0, clock losses while the link is up
   * - 0x09
     - FRAMING_LOSS_COUNT
     - 15:0, faults other than a clock loss while the link is up
   * - 0x0A
     - BUDGET_MISS_COUNT
     - 15:0, retrains over 12,500 mem cycles
   * - 0x0B
     - DRAIN_TIMEOUT_COUNT
     - 15:0
   * - 0x0C
     - RECORD_GOOD_COUNT
     - 31:0, good header, HT-LTF and data records
   * - 0x0D
     - RECORD_BAD_COUNT
     - 31:0, bad END entries
   * - 0x0E
     - BADSYNC_COUNT
     - 15:0
   * - 0x0F
     - OVERFLOW_COUNT
     - 15:0
   * - 0x10 + l
     - LANE_CRC_ERRORS
     - 15:0, records whose CRC failed on lane ``l`` (0 to 8)
   * - 0x20 + l
     - LANE_STATE
     - 6:0 kept tap, 14:8 eye width, 25:16 sync position, 28 narrow, 29
       search failed, 30 delay line at a range end; all but bit 29
       refreshed every 576 rx_sclk cycles while rx is out of reset

The counters of record results count only periods written while
``rx_enable`` was set.

A search that fails sets STATUS bit 7 and bit 29 of LANE_STATE for each
lane without a run of 8 good taps. The supervisor keeps these bits itself,
because the rx reset that follows the failure clears the rx status word.
They hold until the next search ends, which clears them when it chooses
taps and sets them again for its own failed lanes when it fails, and a mem
reset clears them. A STATUS read that shows bit 9 (taps ready) after a
search therefore shows bit 7 clear.

Header fields
-------------

The header is parsed on the mem side, in the record writer's path, because
its fields sit in stored words 0 and 1, which the writer receives first in
a header record, and a SYNC entry has no room for them.
``lm_link_header_parse`` watches the entries that the writer takes.

.. list-table:: ``lm_link_header_parse`` outputs
   :header-rows: 1

   * - Output
     - Meaning
   * - ``sequence_number``, ``record_count``, ``mode``
     - from word 0 of a header record (payload words 1, 2 and 3),
       ``record_count`` is bits 11 to 0 of payload word 2
   * - ``noise_power``
     - from word 1 (payload word 4)
   * - ``fields_valid``
     - one cycle after word 1 was taken
   * - ``header_done``, ``header_good``
     - one cycle after the header's END: good when the END was good, the
       marker is 0x4C4D, the record count is 1 to 4,095 and 160 words came

Transmit
--------

The weight FIFO crosses from core to tx. Its entries are 34 bits:

.. list-table:: Weight FIFO entries
   :header-rows: 1

   * - Bits 33 to 32
     - Name
     - Bits 31 to 0
   * - 0
     - START
     - tag (the symbol index the weights are for) in 31 to 16, packet
       sequence number in 15 to 0
   * - 1
     - ELEMENT
     - real part s16 in 31 to 16, imaginary part s16 in 15 to 0

A frame is one START and 896 ELEMENT entries: the 56 tones in processing
order, and for each tone the 16 elements in the order ``e = 4s + r``. Lane
``l`` sends, for each tone, the real and imaginary parts of element ``2l``
and then of element ``2l + 1``. Each lane sends the sync word 0xE1A5, the
tag, the sequence number, the 224 payload words and the CRC word, and idle
words 0x5A5A otherwise, at least two of them between frames. Word bits leave
most significant first, four per tx_sclk cycle, bit ``4l+3`` of
``tx_nibbles`` first.

The framer reads the FIFO through a two-entry input queue into a ring of 32
tone slots (``lm_sram_dp``, 512 x 32). A frame starts when its START has
arrived and 8 whole tones are in the ring. The core produces a tone every
6 core cycles (120 ns) and the lanes send one every 16 tx_sclk cycles
(107 ns), so the lead of 8 tones, with the 3 header words, covers the
56 x 13 ns that the lanes gain over a frame. The sync word leaves one word
time (26.7 ns) after the frame is started, and the first word of tone ``t``
3 + 4t word times after the sync word.

When tone ``t`` is not in the ring 16 cycles before its first word, the
frame is finished without it: tones ``t`` to 55 are sent as zero words, the
CRC word is inverted on all lanes so that the receiver discards the frame,
and the frame's remaining tones are discarded from the ring as they arrive.
The core is never stalled. The same happens to a frame in progress when the
core enters reset (the synchronized ``core_in_reset``), which also empties
the ring and the start queue. A START in the middle of a frame is counted as
a format error, poisons the frame being sent and empties the ring before it
is taken. An ELEMENT outside a frame is dropped and counted, except before
the first START after the tx reset, which the Interface chapter's Resets
section covers.

.. list-table:: ``lm_tx_link`` status outputs
   :header-rows: 1

   * - Output
     - Meaning
   * - ``frames_sent``
     - frames sent, saturating at 65,535
   * - ``frames_poisoned``
     - frames sent with an inverted CRC
   * - ``format_errors``
     - mid-frame STARTs and elements outside a frame

Timing
------

The rx and tx logic is built for 200 MHz out of context, a third above
rx_sclk and tx_sclk. The sequencers of the tap controller and the supervisor
keep one flop per state and act on events and thresholds registered a cycle
ahead, such as a timer's end, a lane's tail fit or a window comparison, and
a lane checks for a sync word as the word is registered. Apart from the rx
reset register, none of this moves the behaviour above by a cycle.

The record buffer and the tone ring are read through the block RAM's own
output register (``lm_sram_dp`` with ``OUTPUT_REGISTER``), which takes the
place of the framer's word register and of the ring's capture register at
the same latency. Its clock-to-output time is 0.72 ns in the speed grade 8
model, against 4.26 ns from the read latch. The buffer's output register is
enabled when the emitter takes a word, and the ring's in every cycle.

The emitter stops on its own registers, and ``record_ready`` only steers
the entry and spill registers (Record framing), so that the writer's state
and the emitter's never form one path, wherever the two are placed on the
device. The emitter decodes a descriptor from its own register a cycle
after taking it, because the FIFO's block RAM gives its data 4.1 ns after
the clock. Out of context, ``lm_rx_link`` is built for 200 MHz on rx_sclk
and 167 MHz on mem.

Ports
-----

.. list-table:: ``lm_rx_link``
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``rx_sclk``
     - in
     - CLKDIVF output
   * - ``rx_arst_n``, ``rx_keep_arst_n``
     - in
     - from the supervisor
   * - ``full_search``, ``epoch``, ``enable``, ``track_enable``
     - in
     - levels from the supervisor
   * - ``rx_nibbles[35:0]``
     - in
     - from the IDDRX2F of each lane
   * - ``rx_delay_loadn``, ``rx_delay_move``, ``rx_delay_direction``
       ``[8:0]``
     - out
     - to the DELAYF of each lane
   * - ``rx_delay_cflag[8:0]``
     - in
     - from the DELAYF of each lane
   * - ``mem_clk``
     - in
     - read clock of the record FIFO and buffer, and the emitter's clock
   * - ``record_write_arst_n``
     - in
     - ``record_fifo_flush`` inverted
   * - ``record_read_arst_n``
     - in
     - low during a mem reset or ``record_fifo_flush``
   * - ``record_valid``, ``record_data[71:0]``
     - out
     - record entries, on mem
   * - ``record_ready``
     - in
     - the record writer takes the entry
   * - ``record_pending``
     - out
     - the record FIFO, the emitter or its registers hold an entry
   * - ``heartbeat``, ``status_toggle``, ``status``
     - out
     - to the supervisor

.. list-table:: ``lm_link_supervisor``
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - mem clock and its synchronized reset
   * - ``rx_arst_n``, ``rx_keep_arst_n``, ``rx_full_search``, ``rx_epoch``,
       ``rx_enable``, ``rx_track_enable``
     - out
     - to ``lm_rx_link``
   * - ``rx_eclk_stop``, ``rx_div_rst``
     - out
     - ECLKSYNCB ``STOP`` and CLKDIVF ``RST``
   * - ``rx_heartbeat``, ``rx_status_toggle``, ``rx_status``
     - in
     - from ``lm_rx_link``
   * - ``link_fault``
     - out
     - level to the record writer
   * - ``record_drained``
     - in
     - level from the record writer
   * - ``record_fifo_flush``
     - out
     - resets both sides of the record FIFO, the slot counts and the
       emitter
   * - ``record_epoch``
     - out
     - epoch of the entries written after the last flush
   * - ``reg_*``
     - in, out
     - register port

.. list-table:: ``lm_tx_link``
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``tx_sclk``, ``tx_arst_n``
     - in
     - tx clock and asynchronous reset
   * - ``core_in_reset``
     - in
     - the core's in-reset flag
   * - ``weight_valid``, ``weight_data[33:0]``
     - in
     - weight FIFO read side, first word shown
   * - ``weight_ready``
     - out
     - takes the shown entry
   * - ``tx_nibbles[31:0]``
     - out
     - to the ODDRX2F of each lane
   * - ``frames_sent``, ``frames_poisoned``, ``format_errors``
     - out
     - status counters
