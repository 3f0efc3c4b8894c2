Interface
=========

This document states what is seen at every port of the device and at every
register, and what happens wherever two requests meet on one address or
resource. The formats and rules it refers to are defined once in the
specification chapters named below, and the pins of every port are in the
pin and bank plan.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Standard
     - Clock
     - Function
   * - ``ref_clk``
     - 1
     - in
     - LVCMOS25
     - itself, 25 MHz
     - reference of both PLLs
   * - ``board_reset_n``
     - 1
     - in
     - LVCMOS33
     - asynchronous
     - resets every domain while low
   * - ``rx_clk_p``
     - 1 pair
     - in
     - LVDS, 100 ohm
     - itself, 300 MHz
     - forwarded clock of the companion board
   * - ``rx_lane_p``
     - 9 pairs
     - in
     - LVDS, 100 ohm
     - ``rx_clk_p``, both edges
     - sample lanes 0 to 7 and the decision lane 8, 600 Mb/s each
   * - ``tx_clk_p``
     - 1 pair
     - out
     - LVDS
     - itself, 300 MHz
     - forwarded clock, 90 degrees after the data
   * - ``tx_lane_p``
     - 8 pairs
     - out
     - LVDS
     - ``tx_clk_p``, both edges
     - weight lanes, 600 Mb/s each
   * - ``sdram_a_*``, ``sdram_b_*``
     - 51 each
     - out, ``dq`` both ways
     - LVCMOS33
     - mem, 125 MHz, clock forwarded inverted on ``sdram_*_clk``
     - two 256 Mbit x32 SDR SDRAMs, moved in step
   * - ``usb_clk``
     - 1
     - in
     - LVCMOS33
     - itself, 60 MHz
     - clock of the USB FIFO chip
   * - ``usb_data``
     - 8
     - both ways
     - LVCMOS33
     - ``usb_clk``
     - FIFO data
   * - ``usb_rxf_n``, ``usb_txe_n``
     - 1 each
     - in
     - LVCMOS33, zero-hold input delay
     - ``usb_clk``
     - the chip has a byte for the device, has room for a byte
   * - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``, ``usb_siwu_n``
     - 1 each
     - out
     - LVCMOS33
     - ``usb_clk``
     - FIFO strobes, with ``usb_siwu_n`` pulsed low after a reply (Host
       chapter, USB FIFO interface)
   * - ``led``
     - 4
     - out
     - LVCMOS33
     - static
     - 0 ``link_fault`` low (from the lanes' enable in FIRST_GOOD to the
       next fault, one state ahead of rx STATUS bit 4), 1 SDRAMs
       initialized, 2 core slot counter bit 12, 3 a drop or a lockstep
       fault seen since the mem reset

Every SDRAM and USB input and output is registered in its I/O cell.

Receive link
------------

The lanes carry records in 4 us periods as the Formats chapter defines them:
a sync word naming the record type, the payload, a CRC word and idle words,
with an idle record in every period that carries no packet record. The link
locks after a full search of the input delay taps at start-up (about 0.7 ms
in simulation) and keeps the chosen taps. After a lost forwarded clock or
lost framing it retrains without a new search, within the worst case that
the Link chapter (Retrain budget) computes for lost framing and for a lost
clock. Only packets that overlap the outage are
dropped, and each is counted as a link drop. The packet store's rules decide
what is committed: the Packet store chapter.

A packet is replayed to the core only when it is committed. A packet that
finds the store full is dropped whole and counted. The core consumes at
half air rate, so the store absorbs the difference up to its ring size.

Transmit link
-------------

Each slot sends one weight frame. A frame carries the tag (the symbol the
weights are for), the packet sequence number and the 56 processed tones in
processing order, with a CRC word per lane (Formats chapter, Weight frame;
Link chapter, Transmit). A packet of N data records gives N + 1 frames with
tags 1 to N + 1, in order (Timeline chapter). The frame of tag k + 1 leaves
the device within the n+2 deadline: every tone's last bit leaves at most
368 core cycles after the tone of slot k entered the tone pipeline. A frame
whose tone is not ready in time, or that is cut by a core reset, is finished
with zero words and an inverted CRC so that the receiver discards it. Idle
words fill the lanes between frames, and the forwarded clock never stops
while tx is out of reset.

SDRAM
-----

The two devices receive the same commands and carry the two halves of every
64-bit word. Commands, timing, refresh, the four-port arbiter and the I/O
timing budget with its assumed figures are in the SDRAM chapter. The record
region is the first 48 MB and the trace region the 16 MB above it.

USB host
--------

The host reaches the register bus and the trace buffer in SDRAM through the
byte protocol of the Host chapter. Every register access to another clock
domain crosses by a four-phase request and acknowledge. An access to a
domain that is in reset, or whose clock is stopped, ends with the time-out
status after a bounded time and never hangs the bridge, and a write is never
repeated or lost after a reset of either side.

Resets
------

Each domain has its own reset, released on its own clock by a reset
synchronizer. ``board_reset_n`` and the PLL locks assert them all.

.. list-table::
   :header-rows: 1

   * - Domain reset alone
     - Its own state
     - Crossings and other domains
   * - rx (retrain)
     - lane alignment, CRC state, framer; kept taps stay
     - the record FIFO is drained by the writer and then flushed; packets
       that overlap are link drops
   * - mem
     - supervisor, packet store, SDRAM controllers restart their
       initialization (200 us); store contents are lost
     - both rx resets and the tx reset, record FIFO flushed, replay FIFO
       flushed from its write side; an access to a mem register ends with
       status 1 (target in reset), as the Host chapter states
   * - core
     - the packet in process is dropped, by the rules of the Packet store
       chapter's Core reset section
     - replay FIFO flushed on both sides, the store counts a core-reset
       drop for a packet it has not replayed in full and replays from the
       next committed packet; a packet whose beats the core has all taken
       is freed without a count; tx poisons the frame in progress and
       empties its ring
   * - tx
     - framer and ring cleared, lanes send zeros, then idle words
     - the weight FIFO is flushed on both sides. The reset loses the frame
       on the lanes when it is asserted, the next frame if its START is
       already in the FIFO or the framer, and every frame whose START the
       core writes before the FIFO's write side opens again after the
       release, so a reset shorter than the shortest slot (336 core cycles)
       loses at most three frames. The first frame started after that
       leaves whole. Lost frames count neither as packet drops nor as format
       errors, because the framer drops the elements that arrive before its
       first START after the reset without a count
   * - usb
     - host bridge protocol state
     - a register access in flight ends on the target side without effect
       on any other domain

No port accepts a transfer while the logic behind it is in reset: the FIFOs
hold their ready flags low while either side is in reset, the arbiter grants
nothing before the SDRAM initialization ends, and the register targets do
not acknowledge while in reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - SDRAM pair
     - record writes, replay reads, trace spill, host readout
     - ports that request in the same cycle are granted in that order, a run
       of up to ten bursts per grant. A port then waits for at most one grant
       to each other port and is granted within 374 mem cycles (SDRAM
       chapter, Arbitration)
   * - SDRAM pair
     - a due refresh and the ports' runs
     - the refresh wins: no activate is issued once it is due, and REF
       follows the last burst's precharge, so two REF commands are never more
       than 974 mem cycles apart (SDRAM chapter, Controller)
   * - record ring
     - record writer admitting and committing, replay reader freeing
     - admission reads the free pointer of the previous cycle, so a packet
       refused in the cycle a free lands is counted as a store-full drop
       (Packet store chapter)
   * - record FIFO
     - the writer's drain and the supervisor's flush after a fault
     - the flush waits for the writer's drained flag, so every entry
       written before the fault is committed or aborted by the normal rules
   * - replay FIFO
     - the core's reads and a core reset
     - the reset wins; the packet of which the core has taken at least one
       beat is dropped and counted once. A packet whose first beat only
       waits in the FIFO's output register is replayed whole, and no drop is
       counted when the core took the last beat of the packet before it at
       least 16 mem cycles before the reset (Packet store chapter, Core
       reset)
   * - weight FIFO and tx ring
     - the core's frames and a core reset
     - the reset wins; the frame in progress is poisoned
   * - counter and status registers of the core, mem, rx and tx domains
     - a host read and the hardware's update in the same target cycle
     - the read returns the value before the update, which shows in the next
       read (Host chapter, register map, for each register)
   * - scratch registers and the link supervisor's limits (rx 0x02, 0x03)
     - host writes only
     - order free; the accesses to one domain are carried out one at a time
       in the order of the commands
   * - usb 0x07
     - a host clear and a count in the same usb cycle
     - the clear wins
   * - usb 0x04 to 0x06
     - a host clear and a reply count
     - cannot meet, because the bridge carries out one command at a time
   * - link supervisor counters (rx 0x04 to 0x06, 0x08 to 0x0F, 0x10 to
       0x18)
     - a clear (rx 0x01 bit 3), which acts on these and leaves STARTUP
       (rx 0x07) at its value, and a count in the same mem cycle
     - the clear wins for every counter but RETRAIN_COUNT,
       CLOCK_LOSS_COUNT, FRAMING_LOSS_COUNT, BUDGET_MISS_COUNT and
       DRAIN_TIMEOUT_COUNT, where the count wins and leaves the old value
       plus one, and LAST_RETRAIN and MAX_RETRAIN, which take the retrain's
       time, so a host that needs zero reads the counter back
   * - trace probe p (core 0x41 + 4p, 0x50)
     - an arm or disarm and a probe record in the same core cycle
     - the arm or disarm acts in the core cycle after its write and wins;
       the record is neither captured nor counted. A window ends only at a
       record, so an arm that meets the record that would end a window
       leaves the probe armed for a new window
   * - trace probe p (core 0x50)
     - an arm and a disarm of the same probe in one write
     - the arm wins
   * - trace probe counters (core 0x42 + 4p)
     - an arm, which clears them, and a count in the same core cycle
     - the arm wins
   * - trace window (core 0x40 + 4p)
     - a host write and an open window
     - the new window applies from the next record
   * - trace region (mem 0x40)
     - a restart and the spill's bursts
     - the restart waits for a record boundary between bursts, and records
       that arrive meanwhile wait in the spill FIFO
   * - trace region words
     - a host block read and the spill's bursts to the same words
     - runs are carried out in the order of their grants, so a block read of
       words below the count of mem 0x42 at the time of the command returns
       them as written, and words above it return what the region held
       before
   * - mem crossing
     - register accesses to mem and rx and block read starts
     - carried out one at a time in command order; a new block queues behind
       the run in flight, whose words are dropped (Host chapter, Register
       access)
   * - retrain (rx 0x01 bit 0)
     - a host retrain request and a link fault in the same mem cycle
     - the request acts in the mem cycle after its write, and only while the
       link is up or waiting for its first good record; at other times it is
       ignored. While the link is up, a lost clock in the same cycle wins and
       one retrain is counted as a clock loss, otherwise one as a framing
       loss. While the link waits for its first good record, the retrain is
       repeated with a full search and nothing is counted. A full search
       request (bit 1) applies to the next retrain, whatever starts it
   * - record ring and ring size
     - a core reset in the cycle in which the store takes a new size
     - the new size is taken; the rewind that follows finds no packet to
       replay and starts at record 0 of the new ring (Packet store chapter,
       Ring size). No testbench case lines the two up
   * - ring size register
     - a host write and the store's admissions
     - the store takes a written size only while its ring is empty and idle,
       and every pointer then starts again at record 0; a packet that
       arrives while the ring holds packets is admitted or refused by the old
       size (Packet store chapter, Ring size). A read of the register
       returns the size in use, so it shows a written value only once the
       store has taken it. A mem reset returns the register and the store to
       39,321 records
