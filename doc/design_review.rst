Design review
=============

The plan was reviewed before design work by working concrete cases through
it: rates, buffer depths, clock crossings, resources and pins. Each row gives
the failing case found, its severity, the fix taken and the test or run that
covers it. A row whose test does not exist yet says so. Rows R11 onwards come
from a second review of the plan, and rows R14 onwards from the review of the
weight lane's multiplier design (Weights chapter).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Four streams of 64-QAM rate 5/6 re-encoded by one encoder per stream:
       the transmitter's single encoder and stream parser deal coded bits
       across streams, so nearly every re-modulated tone is wrong, and some
       modes have a fractional bit count per stream.
     - high
     - The decision block carries the symbol's data bits in transmit order.
       The re-encoder follows the 802.11n/ac path with the mode's number of
       encoders, the encoder and stream parsers, one interleaver and mapper
       per stream. Only modes with a whole number of bits per symbol exist.
     - Model round trip over every mode of the mode table
       (``test_roundtrip``); RTL re-encoder bit-exact against the model on
       all 37 enabled modes (``tb/reenc``).
   * - R2
     - At the shortest slot (352 cycles) slot k's last tone enters the tone
       pipeline after slot k+1 has started, so a single buffer would hand
       nine tones the next symbol's decisions, phase or received vector.
     - high
     - Slots overlap by design. The re-modulated symbol is double-buffered,
       phase, slope, step and noise power are latched per slot, and the
       delayed-symbol store is a ring of three symbols.
     - Buffer-overwrite assertions in the re-encoder, the store and the slot
       controller, exercised at the shortest slot by ``tb/reenc``,
       ``tb/core_smoke`` and the top-level testbench (``tb/top``), whose long
       run has 95 data slots of 336 to 341 issue cycles, packets of up to 24
       symbols, all bit-exact.
   * - R3
     - A full 128-tap search at one verdict per idle window takes 512 us,
       five times the 100 us retrain limit.
     - high
     - A full search per lane is made at start-up and kept. A retrain
       reloads the kept taps, restarts the edge clock and divider and aligns
       on sync words. Taps are then tracked a step at a time.
     - Top-level fault run (``tb/top``, ``faults``): clock loss mid-packet
       back up in 26.6 us, a slip in a last record in 30.6 us, clock loss in
       an idle gap in 27.4 us, against 100 us; retrain budget in the Link
       chapter.
   * - R4
     - Toggle handshakes: a reset of one domain clears its side, so the next
       register access completes at once or a write repeats after reset; an
       access to rx without its clock hangs the bridge.
     - high
     - Four-phase level handshakes idle low on both sides, a synchronized
       in-reset flag per domain, an error status after a bounded time, and
       the rx registers held in the supervisor on mem.
     - Handshake testbench (``tb/wrap``, ``lm_req_ack``) with resets of
       each side during an access, an access in the first cycle after reset
       and a stopped target clock; host bridge smoke bench with resets and
       stopped clocks per domain.
   * - R5
     - A retrain resets the record FIFO's write pointer alone; several Gray
       bits change at once, mem reads stale words and the next packet is
       corrupted.
     - high
     - A reset on either side of an asynchronous FIFO flushes it on both
       sides, both pointers held together and the reader released first;
       entries carry an epoch bit; the core's in-reset flag reaches mem and
       tx.
     - Asynchronous FIFO testbench (``tb/wrap``) with resets of each side
       alone in mid-traffic; top-level core reset in mid-packet.
   * - R6
     - A one-bit slip in a packet's last record still delivers the full word
       count, so the packet commits with corrupt data and the next packet is
       dropped instead.
     - high
     - CRC-16 per lane per record. Commit needs every record good on all
       lanes and a good sync word after the last one. Every packet that
       overlaps an outage counts as a link drop. The store rules are
       model-checked.
     - Murphi models of the packet store; store bench cases
       ``last_record_bad`` and ``badsync_after_last_record``; top-level slip
       in a packet's last record, dropped and counted.
   * - R7
     - Zero weights for the eight null positions hold the tx link for 43
       core cycles per frame and cut the n+2 margin from 36 to about 10
       cycles.
     - medium
     - Null positions are left out of the weight frame (56 tones). The pilot
       estimate runs beside the re-encode, so the fixed latency is 292
       cycles and the margin 76.
     - Top-level n+2 deadline assertion on every tone (``tb/top``): smallest
       margin 132.3 core cycles.
   * - R8
     - Writer and replay in the same SDRAM bank with high bank bits: row
       changes between write and read bursts can pull efficiency below the
       70% the budget assumes.
     - medium
     - Bank bits low in the address map and runs of up to half a record per
       grant.
     - SDRAM efficiency run at full offered load (``sdram-efficiency``):
       96.1% of the raw rate against the 70% bar.
   * - R9
     - The USB FIFO changes its outputs 1 ns after its clock, and plain I/O
       registers clocked from a bank 0 clock pin need 2 to 3 ns of hold.
     - medium
     - The zero-hold input delay on every USB input, with the assumed
       datasheet figures marked in the interface budget.
     - Constraints check (``check_pins.py``) that every USB input has the
       zero-hold delay, with a planted fault that removes it.
   * - R10
     - Eighteen unrolled 18-bit CORDIC pipelines are about 12,000 LUTs
       before operand selection, so the weight engine is near 18,000 to
       22,000 LUTs, not 15,000.
     - low
     - The estimate is re-based and one lane is placed and routed alone
       before the floorplan is fixed.
     - Out-of-context runs of one weight-engine lane in runs/: the lane is
       about twice the estimate and misses its 67 MHz target on most seeds,
       listed in the known issues.
   * - R11
     - Sync words only with records: after a packet's last record the link
       idles, so the packet waits for the next packet's sync word to commit,
       the last packet of a run is never replayed, and a retrain in a gap
       has no sync words to align on.
     - high
     - The companion board sends an idle record, a sync word on every lane,
       in every 4 us period without a packet record. Commit, framing checks
       and retraining use them.
     - Store models and case files; top-level fault run: clock loss in the
       idle gap after a packet, and the packet is still committed and
       replayed.
   * - R12
     - A complete packet still in the record FIFO, behind a half-record
       grant to another port, is lost when a clock loss flushes the FIFO,
       although only the next packet was in flight.
     - high
     - On a link fault the rx side stops writing, the record writer drains
       every entry already written and commits or aborts by the normal
       rules, and only then is the FIFO flushed and its pointers reset. The
       record FIFO carries descriptors, and the record buffer is read on
       mem, so a packet's last record and the next SYNC leave without
       rx_sclk once the next sync slot is judged.
     - Store models, the case ``drain_commits_complete_packet`` in the
       store bench, the supervisor smoke bench with a slow writer drain,
       the framer bench's stop of rx_sclk two edges after a sync slot, and
       the top-level ``following-sync`` run, which stops the forwarded
       clock in the next packet's header record from 100 ns after its sync
       word has ended on the last lane.
   * - R13
     - No step produces weights for data symbols 1 and 2, whose decisions
       arrive too late, so the shortest packet returns no usable frame.
     - high
     - The fourth HT-LTF slot runs the weight engine on the initial channel
       estimate with the header's noise power and sends tag 1. Data slot 1
       skips the update and sends tag 2 from the same estimate.
     - Model test ``test_lms`` (tags 1 to N+1, tags 1 and 2 equal); core
       smoke and top-level testbench check every frame's tag bit for bit.
   * - R14
     - Multipliers: 55 per weight lane make 155 of the device's 156 with the
       45 of the other units, and the 1024-QAM growth of the re-modulator
       and the tracker (a tenth of their 40) does not fit. The free count
       per lane is 33.5, not 34.
     - high
     - The two interpolation products of the rotation tables take the slope
       and the table fraction with their low 6 bits dropped (11 x 11 bits,
       rounded by 14) and are built in LUTs: 53 per lane, 106 for two, 155
       of 156 with a reserve of 4 (Weights chapter, device totals). The
       model follows bit for bit.
     - Model test ``test_qr --set givens=1``: exhaustive table sweep, y
       within 1.49 LSB and root within 1.16 LSB (bar 2), weight bars met;
       implementation loss run of 2026-12-21 with ``qr.givens=1``; the
       lane's out-of-context run (attempt 13): 53 MULT18X18D in the
       netlist.
   * - R15
     - The rotation table (contents built at elaboration) sits directly in
       DP16KD and the delay lines are distributed RAM, so the ASIC RTL holds
       FPGA mappings and an SRAM with power-up contents.
     - medium
     - The table is a ROM behind the ``lm_rom`` wrapper, loaded from a
       generated hex file. The delay lines are flops.
     - Lane testbench (``tb/qr``) bit-exact against the model, with every
       word of the table file compared with the model's table functions.
   * - R16
     - The weight range ends near 36 dB: W is bounded by 1 / (2 sigma), 50
       at 40 dB against the s16.10 limit of 32. At 40 dB the correlated and
       rank-two classes lose 0.61 and 0.58 dB of SINR on average, with 13
       and 21 saturations in 5,000 tones.
     - medium
     - Open. The weight format belongs to the Formats chapter and the tx
       link and predates this design, so it is not changed here.
     - Accuracy table of the Weights chapter (``test_qr --table 5000 --set
       givens=1``), rows at 40 dB.
   * - R17
     - Two diagonals meet at the reciprocal: R_ii taken at 43, 59 and 75
       and R_33 at 91 put R_33 of tone n and R_00 of tone n + 4 in phase 7,
       and the final d at 38 + 16i is overwritten at 41 + 16i before it is
       taken, which needs a hold register the budget lacks.
     - low
     - Each R_ii is taken into its own register at 38 + 16i (phases 2, 6,
       10), R_33 at 91 (phase 7), and the reciprocal reads them at 45, 60,
       76 and 92.
     - Lane testbench (``tb/qr``), bit-exact in all three runs.
   * - R18
     - The lane latency of 134 cycles is not one number: the wait for the
       next frame is 1 to 12 cycles, and the frame phase after reset is not
       defined.
     - low
     - Frames start at the first cycle with rst_n high. A tone starts at the
       next frame, and out_valid follows its start by 123 cycles, so the
       latency is 123 to 134 cycles.
     - Lane testbench (``tb/qr``): exact output cycle of every tone, and
       both 123 and 134 cycles in the run with random gaps.
   * - R19
     - The array range held only for sqrt(sigma_d^2 + norm(h_j)^2) below
       7.992: H[0][0] = 7.95 with a full noise word saturates R_00. The
       growth is about 96 LSB plus 8.5 LSB of rounding, not a few LSB; D
       reaches 2^37 + 2^28; above a norm of 8 the weights are wrong, not
       clipped.
     - low
     - The Weights chapter states the range on that norm, the growth, the
       bound of D, and that weights after an array saturation are only
       bit-exact.
     - Model test ``test_qr --set givens=1``: array range (20,000 tones) and
       array corners (R_00 saturates to 131,071; full-scale H gives R_01 at
       131,071 and R_11 at 2 LSB).
   * - R20
     - The rotation table was counted as 18 DP16KD, where its 68 bits need
       17.
     - low
     - The stored slopes are 11 and 10 bits, so the word is 56 bits in 14
       DP16KD of 4,096 x 4. Every lane keeps its own table.
     - Lane's out-of-context run (attempt 13): 34 DP16KD, 13 of them for
       the table.
   * - R21
     - The delay lines of v were budgeted at 150 LUT4, where three 36 x 16
       distributed RAMs take 162 LUT4 sites (324 with the H rows).
     - low
     - The three v delay lines are four-stage flop chains with a clock
       enable (no LUT4), and the rows of H are read from the H store twice
       instead of delayed.
     - Lane's out-of-context run (attempt 13): 8,572 LUT4 for the lane.
