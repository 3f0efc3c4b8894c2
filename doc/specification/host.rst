Host bridge and trace capture
=============================

The host reaches the subsystem through a USB synchronous FIFO chip, eight data
bits at 60 MHz on the usb clock. The host bridge turns the byte stream into
register accesses in the core, mem, rx and tx domains and into block reads of
the trace region. Trace capture records the four probe points of the core in
windows of symbols, holds the records in block RAM beside the core and spills
them through an asynchronous FIFO into the 16 MB trace region of the SDRAM,
from where the host reads them back with block reads.

.. list-table:: Units
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - ``lm_host``
     - usb, core, mem, tx
     - top of the bridge: FIFO interface, protocol, one ``lm_req_ack`` per
       target clock, register files, trace readout and its FIFO
   * - ``lm_host_usb_fifo``
     - usb
     - strobes of the FIFO chip, four-byte receive and transmit buffers
   * - ``lm_host_protocol``
     - usb
     - command parser, replies, usb domain registers
   * - ``lm_host_target``
     - core, mem, tx
     - target side of an access: register request or block start
   * - ``lm_host_core_registers``, ``lm_host_mem_registers``,
       ``lm_host_tx_registers``
     - core, mem, tx
     - register files of the domains
   * - ``lm_host_readout``
     - mem
     - block reads on store port 3 into the readout FIFO
   * - ``lm_trace``
     - core, mem
     - top of trace capture: capture, spill FIFO, spill writer
   * - ``lm_trace_capture``
     - core
     - boundary registers, four probe buffers, spill reader, trace registers
   * - ``lm_trace_probe``
     - core
     - window, record assembly and buffer of one probe
   * - ``lm_trace_ram``
     - core
     - buffer memory, whole rows written, 64-bit words read
   * - ``lm_trace_spill``
     - mem
     - burst stage, store port 2, padding and cut markers, mem trace
       registers

USB FIFO interface
------------------

The platform registers every chip signal in its I/O cell, and every input
passes the zero-hold delay first. A strobe set by the fabric in one cycle is
therefore seen by the chip at the second usb edge after it, and the chip's
answer to it (the data byte and the RXF# or TXE# flag of that edge) reaches
the fabric one cycle later again. ``lm_host_usb_fifo`` keeps two delayed
copies of RD# and WR# and judges each strobe two cycles after it was driven:
a byte is received when the delayed RD# and the current RXF# are both low,
and a byte is taken by the chip when the delayed WR# and the current TXE#
are both low.

.. list-table:: Chip signals at the fabric
   :header-rows: 1

   * - Signal
     - Direction
     - Use
   * - ``usb_data_in[7:0]``, ``usb_data_out[7:0]``, ``usb_data_oe``
     - in, out, out
     - data bus, driven by the fabric only while ``usb_data_oe`` is high
   * - ``usb_rxf_n``
     - in
     - the chip holds bytes from the host
   * - ``usb_txe_n``
     - in
     - the chip has room for bytes to the host
   * - ``usb_rd_n``, ``usb_oe_n``
     - out
     - read strobe and chip output enable
   * - ``usb_wr_n``
     - out
     - write strobe
   * - ``usb_siwu_n``
     - out
     - send immediate, pulsed low for one cycle once the last byte of a
       reply has been taken and the transmit buffer is empty, so replies
       sent back to back share one pulse

A read opens with OE# low for one cycle with RD# high, after which RD# is
held low while RXF# is low, the four-byte receive buffer has room for every
strobe still in flight, and no reply is waiting. RD# and OE# rise together,
and the bus is idle for three cycles before the fabric drives it. A write
raises the fabric's output enable with the first WR#, one byte per cycle. The
bus is released when every byte has been judged, and the chip's OE# follows
no earlier than two cycles later.

A byte refused by the chip (TXE# high when its WR# arrived) is sent again
with all the bytes after it, once the two strobes that followed it have also
been judged. This is correct only if TXE#, once high, stays high for at least
three cycles, so that those two strobes are refused as well. That figure is
assumed for the chip and is not taken from a datasheet. A byte taken after a
refused one breaks it, and the bridge counts such an event in the usb
register 0x07.

Command protocol
----------------

The host sends commands of one opcode byte and a fixed number of argument
bytes. Every command is answered by a reply that starts with the opcode,
has a length fixed by the opcode and ends with a status byte. Multi-byte
fields are sent most significant byte first. Commands are carried out one at
a time in the order received.

.. list-table:: Commands
   :header-rows: 1

   * - Opcode
     - Arguments
     - Reply
     - Function
   * - ``0x52`` (R)
     - domain, address
     - R, data[31:24], data[23:16], data[15:8], data[7:0], status
     - register read
   * - ``0x57`` (W)
     - domain, address, data[31:24], data[23:16], data[15:8], data[7:0]
     - W, status
     - register write
   * - ``0x42`` (B)
     - start[20:16], start[15:8], start[7:0], count[15:8], count[7:0]
     - B, 8 x count data bytes, status
     - block read of count words (0 means 65,536) from word start of the
       trace region, each word most significant byte first. After the
       region's last word a block continues at word 0
   * - ``0x45`` (E)
     -
     - E, status
     - echo, to find the command boundary
   * - any other
     -
     - opcode, status 3
     - refused, no argument is taken

.. list-table:: Status byte
   :header-rows: 1

   * - Value
     - Meaning
   * - 0
     - done
   * - 1
     - the target domain was in reset when the access started or during it
   * - 2
     - time-out: no answer in time, or the target had not come back from an
       earlier access that timed out
   * - 3
     - unknown opcode or domain

.. list-table:: Domains
   :header-rows: 1

   * - Domain byte
     - Domain
     - Served by
   * - 0
     - usb
     - ``lm_host_protocol``, no crossing
   * - 1
     - core
     - ``lm_host_core_registers`` on the core clock
   * - 2
     - mem
     - ``lm_host_mem_registers`` on the mem clock
   * - 3
     - rx
     - the link supervisor's register port on the mem clock
   * - 4
     - tx
     - ``lm_host_tx_registers`` on tx_sclk

Data bytes of a read that did not complete are zero. A block read always
returns 8 x count data bytes. Words that could not be read (status 1 or 2)
are sent as zero, and the first error decides the status byte.

Register access
~~~~~~~~~~~~~~~

Each of the core, mem and tx clocks has its own ``lm_req_ack``, rx and block
reads sharing the one on mem. The request word is 64 bits: bits 63 to 62 the
kind (0 read, 1 write, 2 block read), bit 61 the rx selector, bits 59 to 56
the block tag, bits 52 to 32 the block start (the register address in bits
39 to 32) and bits 31 to 0 the write data or, for a block, count less one.

With ``ACCESS_TIMEOUT`` T usb cycles (1,024 by default, 17 us), a register
access is answered at most T + 2 cycles after it starts, and the next access
to the same domain can start at most T + 1 cycles after that. The reply to a
register command is therefore complete within 2T + 200 usb cycles of its last
command byte, counting the bytes of the reply. An access to a domain that is
in reset ends with status 1 as soon as the in-reset flag has crossed to usb
(two usb edges). A write that ends with status 2 may still be carried out
once the target's clock returns, exactly once. A write that ends with status
1 may have been carried out before the reset, whose effect then applies.

A block read starts with one access to mem that hands the block to
``lm_host_readout`` and is answered at once. The words then cross in the
readout FIFO, each with the block's four-bit tag, and the bridge drops words
with another tag, which are left over from a block that ended with an
error. A word that does not arrive within ``BLOCK_TIMEOUT`` usb cycles (8,192
by default, 137 us) ends the block with status 2. A flush of the readout
FIFO, caused by a mem reset, ends it with status 1. The readout reserves room
for a whole run in the FIFO before it asks store port 3 for it, because read
data cannot wait, and asks for runs of at most eight bursts that never cross
a 64-word boundary, so that no run leaves the trace region. A new block
queues behind the run in flight, whose words are dropped.

The store's read data and the FIFO's write each pass a register on mem, so a
word enters the FIFO two mem cycles after the store delivers it, and a run is
asked for only after three idle cycles, by which time the FIFO count has
caught up with the last run. On usb the FIFO is read on a registered ready
into a buffer of two words, and the FIFO's flush reaches the protocol one usb
cycle late. Words in that buffer when the FIFO flushes are dropped. The
protocol takes a word of its block from the buffer into a register of its
own when it starts to send the word's bytes, so that its handshake with the
chip does not reach the buffer. These registers add latency to block words
only, which no reply bound depends on.

Register map
------------

Addresses are eight bits within a domain. Registers not listed read as zero
and ignore writes, with status 0. Every access is served in one cycle of the
target clock. Status that comes from another unit (the core's counts, the
packet store's counts and flags, the readout and the tx framer's counts) is
sampled into the bridge in every cycle, so a read of it returns the value of
the cycle before the access. The column "When two requests meet" gives the
outcome when a host access and a hardware update fall in the same target
cycle.

.. list-table:: usb domain (0)
   :header-rows: 1

   * - Address
     - Access
     - Reset
     - Meaning
     - When two requests meet
   * - 0x00
     - R
     - 0x4C4D4842
     - identification
     - constant
   * - 0x01
     - R
     - 0x00010000
     - version 1.0
     - constant
   * - 0x02
     - RW
     - 0
     - scratch
     - host only, order free
   * - 0x03
     - R
     - 0x1E
     - bit 1 core, 2 mem, 3 rx, 4 tx in reset (rx reads as mem)
     - sampled when the command is carried out
   * - 0x04
     - R, W clears
     - 0
     - replies with status 2, 16 bits, wrapping
     - commands are carried out one at a time, so they cannot meet
   * - 0x05
     - R, W clears
     - 0
     - replies with status 1, 16 bits, wrapping
     - as 0x04
   * - 0x06
     - R, W clears
     - 0
     - replies with status 3, 16 bits, wrapping
     - as 0x04
   * - 0x07
     - R, W clears
     - 0
     - bytes taken by the chip after a refused byte, 16 bits, wrapping
     - a clear wins over a count in the same cycle

.. list-table:: core domain (1)
   :header-rows: 1

   * - Address
     - Access
     - Reset
     - Meaning
     - When two requests meet
   * - 0x00
     - R
     - 0x4C4D0001
     - identification
     - constant
   * - 0x01
     - RW
     - 0
     - scratch
     - host only, order free
   * - 0x02
     - R
     - 0
     - slots processed (``slot_count``), one per record of a packet, the
       header's included, so N + 5 for a packet of N data records
     - the read returns the count of the core cycle before the access, an
       update in that cycle or the access's cycle shows in the next read
   * - 0x03
     - R
     - 0
     - longest step stall in cycles (``step_stall_max``)
     - as 0x02
   * - 0x04
     - R
     - 0
     - bits 15 to 0 weight writes dropped because the weight FIFO was
       full, saturating at 65,535, bit 31 set at the first of them
     - as 0x02
   * - 0x05
     - R
     - 0
     - packets dropped by the core (``packet_drop_count``)
     - as 0x02
   * - 0x06
     - R
     - 0
     - bit 0 mode error
     - as 0x02
   * - 0x40 + 4p
     - RW
     - 0x00010001
     - window of probe p: bits 12 to 0 start symbol, bits 28 to 16 length
       in symbols
     - a write applies to the records that reach the window logic from the
       second core cycle after the write on, also while the window is open
   * - 0x41 + 4p
     - RW
     - 0
     - control and state of probe p. Write: bit 0 enable, bit 1 repeat,
       bit 4 arm, bit 5 disarm. Read: bit 0 enable, bit 1 repeat, bits 3 to
       2 state (0 idle, 1 armed, 2 open, 3 done), bits 13 to 4 buffer rows
       in use, bits 31 to 16 packet sequence of the window opened last
     - an arm or disarm acts in the core cycle after its write and wins
       over a record of that cycle, which is neither captured nor counted
   * - 0x42 + 4p
     - R
     - 0
     - bits 15 to 0 records captured, bits 31 to 16 records dropped, both
       held at 65,535, cleared by arm
     - arm wins over a count of the same cycle
   * - 0x50
     - RW
     - 0x300
     - write: bits 3 to 0 arm probes, bits 7 to 4 disarm probes (arm wins).
       Read: bits 7 to 0 the four states, bit 8 spill reader idle, bit 9 all
       buffers empty and the reader idle
     - as 0x41 + 4p, for all probes in the same cycle
   * - 0x51
     - R
     - 0
     - words pushed into the spill FIFO, wrapping
     - a word in the cycle of the read shows in the next read

.. list-table:: mem domain (2)
   :header-rows: 1

   * - Address
     - Access
     - Reset
     - Meaning
     - When two requests meet
   * - 0x00
     - R
     - 0x4C4D0002
     - identification
     - constant
   * - 0x01
     - RW
     - 0
     - scratch
     - host only, order free
   * - 0x02
     - RW
     - 39,321
     - ring size in records. A write sets ``ring_records``, and a larger
       value is stored as 39,321, the whole 48 MB record region. A read
       returns the size that the packet store has in use (``ring_size``),
       which follows a write once the ring is empty, and a written value
       below 6 is used and read as 6
     - the packet store takes a written value only while its ring is empty
       and idle, and uses it at the earliest from the third mem cycle after
       the cycle of the write (Packet store chapter, Ring size); until then
       every admission uses the old size
   * - 0x03 to 0x08
     - R
     - 0
     - packet store: packets dropped for a full store, packets dropped for a
       link fault, packets dropped for a core reset, packets committed,
       packets replayed, records in the store (16 bits each)
     - the read returns the value of the mem cycle before the access, an
       update in that cycle or the access's cycle shows in the next read
   * - 0x09
     - R
     - 0
     - bit 0 SDRAM initialized, bit 1 lockstep fault, bit 2 store protocol
       error (``store_protocol_error``), bit 3 sequence restart
       (``sequence_restart``); bits 1 to 3 are sticky until the mem reset
     - as 0x03
   * - 0x0A
     - R
     - 0
     - trace readout: bit 31 busy, bits 16 to 0 words of the block still to
       deliver
     - block reads and register reads share the mem crossing, so they
       cannot meet
   * - 0x40
     - RW
     - 0
     - trace region. Write bit 0: restart the region at word 0. Read bit 0:
       restart pending
     - the restart waits for a record boundary between bursts; records
       arriving meanwhile wait in the spill FIFO
   * - 0x41
     - R
     - 0
     - spill state: bit 0 region full, bit 1 record in progress, bits 5 to 2
       words in the burst stage, bits 7 to 6 state (0 fill, 1 request, 2
       write)
     - sampled in the cycle of the read
   * - 0x42
     - R
     - 0
     - words written to the trace region, a multiple of 8
     - a burst completing in the cycle of the read shows in the next read
   * - 0x43
     - R
     - 0
     - records taken into the burst stage since the restart
     - as 0x42
   * - 0x44
     - R
     - 0
     - records cut by a flush, held at 65,535
     - as 0x42

.. list-table:: rx domain (3), the link supervisor's registers
   :header-rows: 1

   * - Address
     - Access
     - Meaning
     - When two requests meet
   * - 0x00
     - R
     - supervisor state and rx status
     - sampled in the mem cycle of the access
   * - 0x01
     - RW
     - write: bit 0 retrain, bit 1 full search, bit 2 tracking enable, bit 3
       clear counters. Read: bit 2 tracking enable
     - the actions start in the mem cycle after the write; a counter that
       counts in the cycle of a clear can end with its old value plus one
       instead of zero, so a host that needs zero reads it back
   * - 0x02, 0x03
     - RW
     - bad sync limit, drain time-out
     - host only, order free
   * - 0x04 to 0x0F
     - R
     - retrain count, last and longest retrain, start-up cycles, clock
       losses, framing losses, budget misses, drain time-outs, good and bad
       records, bad syncs, overflows
     - the read returns the value of that mem cycle
   * - 0x10 + l, 0x20 + l
     - R
     - CRC errors and state of lane l, 0 to 8
     - as 0x04

The link supervisor answers on the mem clock, also while the rx domain is in
reset or retraining. It has no scratch register, and 0x02 and 0x03 serve in
its place.

.. list-table:: tx domain (4)
   :header-rows: 1

   * - Address
     - Access
     - Reset
     - Meaning
     - When two requests meet
   * - 0x00
     - R
     - 0x4C4D0004
     - identification
     - constant
   * - 0x01
     - RW
     - 0
     - scratch
     - host only, order free
   * - 0x02 to 0x04
     - R
     - 0
     - weight frames sent, frames poisoned, frame format errors
     - the read returns the value of the tx cycle before the access

Trace capture
-------------

Probe records
~~~~~~~~~~~~~

Each probe gives at most one record per core cycle, with a kind bit where it
has two kinds. Trace capture takes the packet sequence number of each record
from a separate input. The probe points lie all over the core, so every
probe bus, its valid, kind and sequence number pass ``PROBE_STAGES``
registers of ``lm_trace`` (2 by default) with no logic between them, and then
the capture's boundary register. A record therefore reaches its probe's
window logic ``PROBE_STAGES`` + 1 core cycles after the probe point gives it,
three cycles by default. Records keep their order and spacing, so the
latency shows only against register writes. An arm or disarm that acts in
core cycle t meets the record that the probe point gave in cycle
t - ``PROBE_STAGES`` - 1, which is not counted, and every later record sees
the new state. Each probe compares the symbol and sequence number with its
window one cycle ahead, as the record enters the boundary register, so that
the decision to capture starts at registers. The record right after one that
opens a window is compared with that record's sequence number, which the
window takes in the same cycle. The captured and dropped counts
follow one cycle after the decision.

.. list-table:: Records by probe and kind
   :header-rows: 1

   * - Probe, kind
     - Record
     - Payload words
     - Dump records
   * - 0, 0
     - re-modulated x of a tone
     - 2
     - ``remod_x``
   * - 1, 0
     - corrected y of a tone
     - 2
     - ``corr_y``
   * - 1, 1
     - loop state of a symbol
     - 9
     - ``loop_state``
   * - 2, 0
     - error and H of a tone
     - 11
     - ``lms_e``, ``weight_h`` (tag = symbol + 2)
   * - 2, 1
     - step and powers of a symbol
     - 2
     - ``lms_step``, ``track_power``
   * - 3, 0
     - weights of a tone
     - 8
     - ``weight_w``
   * - 3, 1
     - weight set
     - 1
     - ``weight_noise``, ``weight_sigma``

Probe 2 carries H in the operand form that the weight engine takes (s18.14),
so its H is compared with the ``weight_h`` records of tag k + 1 from slot k,
not with ``lms_h``.

Windows
~~~~~~~

A window is a start symbol and a length. Probe 3 compares the tag in place
of the symbol. A probe captures only while enabled, and arming it puts it in
state armed and clears its counters. The counters then count every record
of every window until the next arm or core reset, so a window that closes
and re-arms in repeat mode keeps them. The first record whose symbol is in the
window opens it and fixes its packet. While open, records of that packet
with symbols in the window are captured. The window closes at a record of
another packet or with a symbol more than one beyond the window's end
(start + length + 1 or later), because the symbol record of the last symbol
can follow the first tone of the next symbol. A closed window goes to done,
or in repeat mode back to armed, and then the closing record can open the
next window at once.

Buffers
~~~~~~~

Each probe has its own buffer of 512 rows. The first row of a record, with
the header word, is written in the cycle after the record arrives. The rest
of the record is held in a tail register and written in following cycles
without a new record. A record that finds too few free rows, or needs the
tail register while it is in use, is dropped and counted, and the next
captured record of the window has the gap bit set. The core is never held.

.. list-table:: Buffer sizes
   :header-rows: 1

   * - Probe
     - Row
     - Rows a tone record
     - DP16KD
     - Symbols held at the shortest slot
   * - 0
     - 2 words
     - 2
     - 4
     - 4.5
   * - 1
     - 4 words
     - 1
     - 8
     - 8.7
   * - 2
     - 8 words
     - 2
     - 16
     - 4.5
   * - 3
     - 8 words
     - 2
     - 16
     - 4.5

A symbol of probe 2 or 3 is 56 two-row records and one single-row record,
113 rows, so 512 rows hold 4.5 symbols before the spill drains any. Every
tone record is at least five cycles from the next of its kind (measured at
the core's shortest slot), and a second-kind record can follow one cycle
after a tone record, so one tail register a probe is enough. The spill FIFO
(512 words, 2 DP16KD) brings trace capture to 46 DP16KD.

Spill
~~~~~

A reader on the core clock takes whole records from the buffers, probes in
turn, and pushes them word by word into the spill FIFO, at most one word a
core cycle (3.2 Gb/s). On mem, ``lm_trace_spill`` shifts words into an
eight-word stage and writes each full stage as a one-burst run on store port
2, at trace region word 0 and up. Words leave the FIFO into two word
registers, and a word chosen for the stage is shifted into it in the next
cycle, so a word enters the stage two mem cycles after it leaves the FIFO.
When the FIFO and the word registers have been empty for 256 mem cycles at a
record boundary, the stage is filled with zero words and written. New
records stop 32 words before the end of the region, so the region is never
left. A restart through the mem register 0x40 waits for a record boundary,
pads the stage and sets the next write to word 0.

The trace shares the 0.96 Gb/s of trace spill and host readout that the SDRAM
budget allows. A window longer than the buffers hold at full rate is drained
at the rate that store port 2 is granted, and the records that find the
buffer full are dropped and counted.

Record format in the trace region
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A record is a header word followed by its payload words, with no gap. Words
between records are either zero (padding) or a cut marker.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 63 to 62
     - 2 for a record header, 3 for a cut marker, 0 for padding
   * - 61 to 60
     - probe
   * - 59
     - kind
   * - 55 to 52
     - payload words that follow
   * - 47 to 32
     - packet sequence number
   * - 31 to 19
     - symbol (probes 0 to 2) or tag (probe 3)
   * - 18 to 13
     - processing index; for probe 2 kind 1 the step exponent in bits 15
       to 13
   * - 12
     - gap: a record of this window was dropped before this one
   * - 11 to 0
     - serial number of the record in its window, dropped records counted,
       wrapping
   * - 58 to 56, 51 to 48
     - zero

.. list-table:: Payload words
   :header-rows: 1

   * - Probe, kind
     - Word n (n from 1)
   * - 0, 0
     - x bits 64n - 1 to 64(n - 1) of the 112 bits, zero above; stream s in
       bits 28s + 27 to 28s, I above Q
   * - 1, 0 and 1, 1
     - bits 64n - 1 to 64(n - 1) of the 576-bit field; y of chain c in bits
       32c + 31 to 32c, real above imaginary; loop value v (theta, omega,
       sigma, nu, e_theta, D) of chain r in bits 96v + 24r + 23 to 96v + 24r
   * - 2, 0 and 2, 1
     - bits 703 - 64(n - 1) to 640 - 64(n - 1) of the 704-bit field, taken
       from the top; error of chain c in bits 576 + 32c + 31 to 576 + 32c;
       H element 4r + s in bits 36(4r + s) + 35 to 36(4r + s), real above
       imaginary; for kind 1, Ebar, Sbar, P_e and P_s from bit 703 down
   * - 3, 0 and 3, 1
     - bits 511 - 64(n - 1) to 448 - 64(n - 1) of the 512-bit field, taken
       from the top; W element 4s + r in bits 32(4s + r) + 31 to 32(4s + r),
       real above imaginary; for kind 1, noise power word in bits 511 to
       480 and sigma in bits 479 to 464, zero below

A flush of the spill FIFO in the middle of a record, from a core or mem
reset, is seen by the spill writer, which writes zero words to the record's
length and then a cut marker. A reader drops the record before a cut marker.

Reader
~~~~~~

``rtl/trace/trace_to_dump.py`` reads the trace words, either as the raw data
bytes of block read replies or as one hexadecimal word a line (``--text``),
and writes a dump file in the format of the Dumps and packet files chapter.
It writes definitions for ``remod_x``, ``corr_y``, ``loop_state``,
``lms_step``, ``lms_e``, ``track_power``, ``weight_h``, ``weight_noise``,
``weight_sigma`` and ``weight_w``, then the records in trace order, each
group under the packet line of its header's sequence number. It fails on a
word that is neither header, padding nor cut marker, on a header whose word
count does not match its probe and kind, on a record running past the end,
on padding bits that are set, and on any record with the gap bit unless
``--allow-gaps`` is given. The result is compared with the model's dump with
``dump_compare`` after the model's records have been cut to the same windows.

Resets
------

Each domain resets alone. No port takes a transfer while the logic behind it
is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - usb
     - The FIFO interface, protocol and usb registers restart and a reply in
       progress is cut. The pins hold RD#, WR#, OE# and SIWU# high and the
       bus undriven. Each ``lm_req_ack`` source recovers within its time-out,
       and the readout FIFO is flushed on both sides, which ends the block in
       mem. The host finds the command boundary again with echo commands.
   * - core
     - Trace capture loses its buffers, windows and counters (registers back
       to their reset values) and the spill FIFO is flushed, so a record cut
       on the mem side gets a cut marker. Core accesses end with status 1
       until the core's side of its crossing has seen the request low.
   * - mem
     - The spill writer, readout and mem registers restart, the trace region
       starts again at word 0 and its earlier contents are not guaranteed
       (the SDRAM restarts its initialization). The core side reads the
       record in progress again from its header after the flush. A block read
       in progress ends with status 1 and zero words. The ring size returns
       to 39,321.
   * - tx
     - tx registers return to their reset values, accesses end with status
       1 during the reset.
   * - rx
     - The link supervisor on mem holds the rx registers, which keep
       answering.

A clock that stops makes accesses to its domain end with status 2 after the
time-out. The readout stops delivering words, and the block ends with status
2 and zero words.

Ports
-----

.. list-table:: ``lm_trace`` ports
   :header-rows: 1

   * - Port
     - Clock
     - Connection
   * - ``core_clk``, ``core_rst_n``
     -
     - core clock and its synchronized reset
   * - ``probeN_valid``, ``probeN_kind``, ``probeN_data``
     - core
     - the probe buses of ``lm_core``
   * - ``probeN_sequence[15:0]``
     - core
     - ``probeN_sequence`` of ``lm_core``, the packet sequence number of
       the slot that made the record (Core chapter, Probes)
   * - ``core_reg_*``
     - core
     - trace register port, from ``lm_host``
   * - ``mem_clk``, ``mem_rst_n``
     -
     - mem clock and its synchronized reset
   * - ``cmd_*``, ``wr_ready``, ``wr_data``
     - mem
     - store port 2
   * - ``mem_reg_*``
     - mem
     - trace register port, from ``lm_host``

.. list-table:: ``lm_host`` ports
   :header-rows: 1

   * - Port
     - Clock
     - Connection
   * - ``usb_clk``, ``usb_rst_n``, ``usb_*``
     - usb
     - the fabric side of the USB pins
   * - ``core_clk``, ``core_rst_n``, core status
     - core
     - ``slot_count``, ``step_stall_max``, ``weight_overflow``,
       ``weight_overflow_count``, ``packet_drop_count``, ``mode_error`` of
       ``lm_core``
   * - ``core_trace_reg_*``
     - core
     - ``core_reg_*`` of ``lm_trace``
   * - ``mem_clk``, ``mem_rst_n``, store status, ``ring_records``
     - mem
     - counters of the packet store, ``init_done`` and ``lockstep_fault``
       of the SDRAM pair; ``ring_records`` to the packet store
   * - ``supervisor_reg_*``
     - mem
     - the link supervisor's register port
   * - ``mem_trace_reg_*``
     - mem
     - ``mem_reg_*`` of ``lm_trace``
   * - ``readout_cmd_*``, ``readout_rd_*``
     - mem
     - store port 3 (``rd_valid[3]`` and the shared ``rd_data``)
   * - ``tx_clk``, ``tx_rst_n``, tx status
     - tx_sclk
     - ``frames_sent``, ``frames_poisoned``, ``format_errors`` of
       ``lm_tx_link``

Verification
------------

The smoke benches are in ``tb/host_smoke`` and run with ``make -C
tb/host_smoke test``. ``make -C tb/host_smoke planted`` builds the Verilator
benches on copies of the design with one fault each and fails unless each
faulty copy fails its bench.

.. list-table::
   :header-rows: 1

   * - Bench
     - Checks
   * - ``host``
     - a FIFO chip model behind one-cycle I/O registers with a slow host and
       TXE# high for 4 to 24 cycles when its 8 or 64-byte buffer fills;
       register stubs on the core, mem and tx clocks; identification,
       scratch, stub and status registers of every domain; refused opcode and
       domain; block reads unaligned, across runs and at the end of the
       region; a core in reset (status 1, no write carried out, an access
       sent as the reset ends), a stopped core clock (status 2, then back),
       tx in reset, a mem reset and a stopped mem clock during block reads
       (full-length reply with status 1 and 2), a usb reset in a reply; the
       reply bound of every command; no bus contention and OE# ahead of RD#
   * - ``unit``
     - trace capture alone with synthetic records at the shortest-slot
       cadence; every header field and payload word checked in the region;
       windows, repeated windows, a record in the cycle after the one that
       opens a window, a stalled store with drops whose counts
       add up and whose records are skipped by serial number, a core reset
       and a mem reset during the spill (cut markers, region from word 0,
       the record in progress read again), a register access in the first
       cycle after each reset
   * - ``unit-region``
     - the same bench built with a trace region of 1,024 words and one
       long window per probe; twice in a row the region must fill to
       between 32 and 16 words before its end, with the region-full bit
       set, no word written past the pointer and every record whole, and a
       restart must continue at word 0
   * - ``readout``
     - ``lm_trace`` and ``lm_host`` together, synthetic records captured in
       one window per probe, spilled into a store model shared by ports 2
       and 3 and read back in blocks of 100 words through the FIFO chip;
       every word received must equal the store's, and the reader must find
       the 454 records offered in the windows
   * - ``trace``
     - ``lm_core`` and ``lm_trace`` on four model packets, one window per
       probe, the region converted by the reader and compared with the
       model's dump on ten tags; one flipped bit must fail the comparison
   * - ``trace-packets``
     - the same with one-symbol windows in repeat mode, so that every probe
       closes its window at the next packet's first record and opens one
       for that packet; the records of all four packets must read back
       under their own packet lines
   * - ``trace-drops``
     - windows of 20 symbols on probes 2 and 3 in one model packet of 24
       symbols, with a store granting one run in up to 500 cycles; drops
       must be counted, the reader must fail on the gaps and pass with
       ``--allow-gaps``

.. list-table:: Planted faults
   :header-rows: 1

   * - Fault
     - Caught by
   * - received byte judged one cycle early
     - ``host``, bad reply
   * - chip refusals ignored
     - ``host``, reply incomplete
   * - access status always 0
     - ``host``, status of a core in reset
   * - readout start not aligned
     - ``host``, wrong block word
   * - readout start skip ends a word early
     - ``host``, wrong block word
   * - second word of the usb block buffer lost
     - ``host``, block read status 2
   * - tail row one row off
     - ``unit``, payload word differs
   * - dropped records not counted
     - ``unit``, no drop counted
   * - window end inclusive
     - ``unit``, extra record
   * - record after a window load compared with the old window sequence
     - ``unit``, record missing
   * - spill word register select ignored
     - ``unit``, payload word differs
   * - end of the trace region ignored
     - ``unit-region``, region ends past its limit

Implementation
--------------

Both units were synthesized alone with Yosys (``synth_ecp5 -nowidelut``) and
placed and routed out of context on the LFE5U-85F, speed grade 8, with
nextpnr's static placer on seeds 1 to 4 (``fpga/ooc/host/run.sh``). Each clock
was constrained a third above its frequency: usb 80 MHz, core 67 MHz, mem
167 MHz and tx 200 MHz. The figures below are those of commit fc048b4 for
``lm_host`` and 82b5e5b for ``lm_trace``.

.. list-table:: Size
   :header-rows: 1

   * - Unit
     - LUT4 after placement
     - LUT4 and CCU2C after synthesis
     - Registers
     - DP16KD
     - Budget
   * - ``lm_host``
     - 2,055
     - 1,589 and 168
     - 2,101
     - 2
     - 1,800 LUTs, 2 EBR
   * - ``lm_trace``
     - 3,291
     - 2,311 and 369
     - 8,647
     - 46
     - 2,800 LUTs, 48 EBR

.. list-table:: Maximum frequency over seeds 1 to 4 (MHz)
   :header-rows: 1

   * - Unit
     - Clock
     - Frequency
     - Lowest
     - Highest
   * - ``lm_host``
     - usb
     - 60
     - 131.8
     - 137.3
   * - ``lm_host``
     - core
     - 50
     - 245.9
     - 293.9
   * - ``lm_host``
     - mem
     - 125
     - 180.0
     - 195.1
   * - ``lm_host``
     - tx
     - 150
     - 265.0
     - 291.8
   * - ``lm_trace``
     - core
     - 50
     - 105.7
     - 108.4
   * - ``lm_trace``
     - mem
     - 125
     - 178.1
     - 181.9

Every clock keeps a third of margin on every seed. The units are also built
so that no path between two of their parts depends on where the placer puts
those parts in the full device, where the bridge spans the USB pins, the
SDRAM side and the tx link, and trace capture the core. Store read data,
readout FIFO writes, block words on usb and the status that the register
files read all pass a register at the boundary. The register files decode
the address in the cycle before the request, because ``lm_host_target``
holds the request fields from then on, which an assertion in
``lm_host_target`` checks in every bench. The readout registers the readout
FIFO's count before its room compare. In trace capture, the window compares
are made a cycle ahead, the counts follow the capture decision by a cycle
and register reads are answered from registers filled every cycle. In the
spill writer the spill FIFO's block RAM output drives only the two word
registers, and the enable of the 512 stage registers comes from a register
or the store's strobe.

The slowest paths left out of context are the bridge's protocol and USB
FIFO logic on usb (7.3 to 7.6 ns), the readout's run bookkeeping on mem (5.1
to 5.6 ns), a probe buffer's block RAM output into
the spill FIFO's block RAM (9.2 to 9.5 ns, 4.6 ns of it the RAM's
clock-to-output) and, on mem, the spill FIFO's block RAM output into the
word registers and its empty compare into its block RAM's enable (5.5 to
5.6 ns). The spill FIFO's empty compare lies inside the asynchronous FIFO,
and at commit 9613ad3, with the same mem logic, it limited seed 4 to
147.0 MHz.

Trace capture is 18% above its LUT budget and the bridge 14% above its own.
In trace capture, about 770 LUTs multiplex the tail rows into the buffers
(probe 1 alone about 380, because its loop state spans three rows), each
probe's window, pointers and counters take about 230, the trace register
file about 330 and the spill writer about 400, of which 64 select the word
register that enters the stage. The registers are mostly the two probe
stages and the boundary registers of the probe buses (2,048 and 2,060 bits
a stage) and the tail registers. Against commit 9613ad3, the boundary
registers added 603 registers and 96 LUT4 after placement to the bridge, and
188 registers and 83 LUT4 to trace capture.

Limitations
-----------

Records dropped at the end of a window leave no gap bit in the region,
because no later record of that window is captured. Only the probe's drop
count (core register 0x42 + 4p) shows them.

The TXE# hold of three cycles is an assumed chip figure. Everything here was
run in simulation of the RTL only. The path from the core's probes through
the USB pins and the platform's I/O cells is left to the top-level
testbench, and the ``trace`` bench reads the region from the store model
rather than through the bridge.
