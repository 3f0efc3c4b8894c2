# Top-level testbench

The bench drives the platform top `lm_fpga_top` on its pins in Verilator, with the ECP5 cell models of `fpga/sim`, and checks every weight frame that leaves the tx lanes against the bit-exact model. Stimulus and expectation come from `lm_gen`: the packet file is sent bit by bit on the nine rx lanes, and the `weight_w` records of the model dump are the expected frames.

## Structure

| Part | File | Function |
|---|---|---|
| companion board | `lvds_source.sv` | nine lanes at 600 Mb/s, most significant bit first, one packet file line per 4 us period, idle records before the file starts and after it ends |
| forwarded rx clock | `lvds_source.sv` | 300 MHz, both edges in the middle of each bit, drifting against the 25 MHz reference by 40 ppm plus a 25 ppm sine of 170 us period (`+drift_ppm`, `+drift_swing_ppm`, `+drift_period_us`) |
| lane skew | `lvds_source.sv` | a fixed skew per lane of 0 to 200 ps in 25 ps steps, all nine different |
| weight receiver | `lvds_sink.sv`, `tb_top.cpp` | samples the eight tx lanes on both edges of `tx_clk_p`, hunts the sync word 0xE1A5 on each lane and decodes tag, sequence number, 224 payload words and CRC |
| memories | `sdram_model.sv`, `tb/sdram/sdram_device.cpp` | one device model per SDRAM on the pads, stepped on the forwarded SDRAM clock, every timing check on |
| USB FIFO chip and host | `usb_host.sv` | the chip answers 1 ns after its edge, drives the bus from the cycle after it sees OE# low, keeps RXF# low while the host has bytes for the device, and holds up to 64 bytes for the host, with TXE# high from full until half empty; the host takes three bytes in four cycles and pauses for 100 cycles in every 3,000, and sends register, echo and block commands |
| domain resets | `tb_top.sv` | a reset of one domain alone forces the input of that domain's reset synchronizer on the platform (mem, core, tx, usb), which is what a reset of that domain alone looks like to the design |
| scoreboard | `tb_top.cpp` | frames, n+2 deadline, slot lengths, drop accounting, device reports |
| trace expectation | `trace_expect.py` | the model's probe records cut to the trace windows of every packet, and the probe counters read over USB against them |

The rx lanes carry idle records from the start. The packet file starts once the link has been up (LED 0) and the SDRAM initialized (LED 1) for three record periods, so the start-up tap search and alignment run on idle records. A packet file is rewritten by `idle_gaps.py` to place the idle periods that the run needs between packets.

## Checks

| Check | Rule |
|---|---|
| frames | every expected frame exactly once, in order of packet and tag, on all eight lanes together, CRC good, every weight word equal to `weight_w` of its tag, tone, stream and chain |
| n+2 deadline | for tone n of the frame tagged k + 1, the end of its last bit on the tx pins is at most 368 core cycles (16 + 352) after tone n of slot k entered the tone pipeline (`tone_issue_valid` of `lm_core`); the smallest margin and largest latency are reported |
| slots | the first tones of consecutive data slots of a packet at most 400 core cycles apart; shortest, longest and mean reported |
| sdram | no device timing violation, no write word from an undriven bus, no read of a word never written |
| status | store, link, core and tx counters, each against the count the run expects, the tx format errors 0 in every run (also after a tx or mem reset); link retrains equal to the faults planted, each within 100 us from the fault on the wire to the supervisor back in its up state |
| replay index | beat 0 of every record the core takes carries its type and the index within that type, 0 for the header, 0 to 3 for the HT-LTF records and k for data record k (Formats chapter, Replay beats), counted again from each header after a reset; a run that checks no record fails |

Runs that use the host add these checks, which report under status:

| Check | Rule |
|---|---|
| USB pins | the fpga never drives the bus while the chip's OE# is low, RD# is low only with OE#, WR# only with the bus driven by the fpga; while the usb domain is in reset every strobe is high and the bus released, and no byte is taken |
| replies | every reply opens with its opcode, has the length of its command and a status byte below 4; a register reply is complete within 2T + 200 usb cycles of the command's last byte (T = 1,024, Host chapter, Register access) |
| registers | identification of the usb, core, mem and tx domains; the store, core, tx and rx counters read over USB equal the design's at the end of the run; the bridge's counts of replies with status 1, 2 and 3 equal those the host received since the last usb reset, and no byte was taken after a refused one |
| trace | every record read back from the trace region over USB equals the model's record of the same tag, packet, symbol, tone and chain, bit for bit (`dump_compare`), for the windows of all four probes in every packet; each probe's captured count equals the records expected over all the repeat windows since the arm and none is dropped; one flipped bit in the words read back must fail the comparison, and so must counters that hold only the last window's records, as a repeat that cleared them would leave |
| ring size | the register reads the size in use: a write of 65,535 reads back as 39,321, a write of 24 reads back as 24, and the store then runs full |
| store status | mem register 0x09 reads 0x1 before the first packet; a write of 3 to 0x02 reads back as 6; a size of 20,000 written while packet 0 is in the ring reads as 39,321 until the ring is empty and as 20,000 at the end; 8 us after the cut packet's last record 0x09 shows the protocol error (bit 2) without the sequence restart (bit 3), and at the end both, equal to the design's `store_protocol_error` and `sequence_restart`; the cut packet is counted as one link drop, the 18 packets left out as none |
| reset of one domain | before the reset the scratch register reads what was written; while the domain is in reset its bit of usb register 0x03 is set (rx with mem) and a write and a read of the scratch register fail, the read with zero data; four commands (write, read, write, read of the scratch register) wait in the chip and the reset is released in the usb cycle in which the bridge takes the first command's last byte, so that access starts as the reset ends. A write then either ends with status 1 and has no effect or with status 0 and has it, a read returns the last effective write since the reset (the reset value 0 before one) or status 1 with zero data, and the last write and read must end with status 0 |
| core reset | as the faults run: the packet in process dropped and counted; the probe 3 window and control registers read their reset values after it |
| tx reset | every tx lane carries zeros from 200 ns after the reset is asserted until it is released, every lane sends idle words before its next frame, at most 2 + ceil((T + 200 ns) / 6.72 us) frames are lost for a reset of T, three for the 1 us reset of the run (the frame on the lanes, the next if its START waits, and those whose START the core writes before the weight FIFO opens again, Interface chapter, Resets), none is counted as a packet drop, and the format error count stays 0 |
| usb reset | asserted while a block read's reply is half sent; after it the host drops the cut reply, the waiting commands are served in order, echo answers, the usb registers 0x04 to 0x07 read 0, the trace readout is idle, and a new block read returns the same words as the one before the reset; no frame is lost |
| mem reset | the SDRAMs see no command while mem is in reset; right after it the SDRAMs are not initialized, the ring size reads 39,321 and the committed count 0; the link and the store are ready again within 3 ms, the packets sent after that all arrive, and the committed and replayed counts equal their number; every packet from the one in process to the last sent before the link came back may be lost and none is counted (the store's counters restart and the expected sequence is invalid, Packet store chapter); each SDRAM shows exactly one refresh gap and at most 8 write words from an undriven bus per mem reset (SDRAM chapter, Reset) |
| replay reset | the core is reset once the next packet's header beat has waited 40 core cycles at the core's replay port, after the core took every beat of the packet before it; that packet may lose its last frames without a count, the next packet arrives whole and the core-reset drop count is 0 (Packet store chapter, Core reset) |
| window sequence (`+window_sequence`) | probe 3 on tag 4 without repeat and probe 2 on symbol 2 in repeat mode, armed over USB during a packet that reaches neither; after the last packet, probe 3 reads done with the sequence of the packet that opened its window (1) and 57 records captured, and probe 2 reads armed with the sequence of the packet that opened its last window (2) and 114 captured, although a record of the next packet closed each window |
| outage | the packets named as covered by a clock loss are dropped whole and counted as link drops, all others arrive; rx register reads during the retrain end with status 0 and show the link fault and rx in reset; after it the retrain and clock-loss counts are 1, the budget-miss count 0 and the longest retrain at most 12,500 mem cycles, all read over USB |

A run fails on any of these, on an assertion in the design, on a time-out, and when no weight word, no tone or no slot was checked. The last lines are PASS or FAIL per check and `PASS top` or `FAIL top`.

## Runs

| Target | Packets | Faults |
|---|---|---|
| `make -C tb/top test` | four packets (QPSK one stream, 16-QAM two streams, 64-QAM and 256-QAM four streams, 2 or 3 data symbols), the last three back to back | none |
| `make -C tb/top long` | 22 packets of 1 to 24 data symbols, every stream count, BPSK to 256-QAM, runs of up to six back to back | none |
| `make -C tb/top faults` | eight packets with idle gaps | forwarded clock stopped for 2 us in a data record and in an idle period, a one-bit slip on lane 3 in a packet's last record, a core domain reset in mid-packet |
| `make -C tb/top full` (also `ring`) | seven packets of 11 records back to back | ring size 24 written over USB before the first packet |
| `make -C tb/top planted` | the short run | a flipped bit in one expected word, and a deadline bound one cycle below the largest latency of the short run; each must fail |
| `make -C tb/top trace` | four packets of 5 data symbols, the last three back to back | windows in repeat mode armed over USB: probe 0 symbol 2, probe 1 symbol 1, probe 2 symbol 1, probe 3 tag 2; the region read back over USB in blocks of 2,048 words |
| `make -C tb/top resets` | eight packets, most with idle gaps | core reset for 1.9 us after frame 2 of packet 1, tx reset for 1.9 us after frame 2 of packet 3, usb reset for 4.5 us in a block read once frame 2 of packet 4 has left |
| `make -C tb/top reset-mem` | six packets, the first four back to back | mem reset for 1.9 us after frame 2 of packet 1 |
| `make -C tb/top reset-mem-record` | as `reset-mem` | mem reset in the core cycle after the core took the first beat of data record 3 of packet 1 |
| `make -C tb/top replay-reset` | four packets back to back | core reset for 1 us with the header beat of packet 2 waiting at the replay port |
| `make -C tb/top outage` | a packet, five shortest packets and a last packet, the first six back to back | forwarded clock stopped for 61 us from 4 us into packet 1, so that packets 1 to 4 overlap the outage |
| `make -C tb/top store-flags` | packets 0 and 1 back to back, packet 1 cut after its second HT-LTF record, packets 2 to 19 left out, packets 20 and 21 | ring size 3, 65,535 and, with packet 0 in the ring, 20,000 written over USB |
| `make -C tb/top window-sequence` | a packet of one data symbol, then two of three and one of two back to back | none; trace windows on probes 2 and 3 closed by the next packet's first record |
| `make -C tb/top following-sync` | six packets, the first four back to back, the last two after 14 idle periods | forwarded clock stopped in the header record of packet 3 for 2 to 42 us at 16 points, from the first bit that starts 100 ns after its sync word has ended on lane 8 (bit 13 of word 4, 128.3 ns after the first bit of the sync word) through 0.2 to 0.6 us to words 23, 45, 68, 90 and 112 (0.61 to 2.99 us), one run each and four at a time; packet 2 must arrive whole and packet 3 alone be counted as a link drop in every run, and eight malformed stops must be refused at set-up |
| `make -C tb/top planted-cases` | the `resets`, `reset-mem`, `outage` and `store-flags` runs with `+plant` | every check of these runs and of the ring size given a wrong expectation or a bench fault; each listed message must appear |
| `make -C tb/top rates` | release runs outside CI (`rates.py`): two packets of 4,095 data records at half air rate with the whole ring, and 32 packets of 7 to 35 records at six offered loads with a ring of 64 records | two planted misses: the half load with a ring of 40 records, and one word read from SDRAM A with a flipped bit |

`AREA=name` puts the build and the runs under `build/name`, so that groups of runs can be made side by side.

A packet hit by a link fault must be dropped whole and counted, and a fault in the idle period after a packet must leave that packet committed. After a core reset the packets from the one in process on may be cut short, they must be consecutive and their number must equal the store's count. With the short ring, packets may be missing only whole, their number must equal the store-full count, and at least one must be missing.

Plusargs select the faults: `+clock_loss=P,R,W[:B],NS[,C]` stops the forwarded clock for NS ns from bit B (0 to 15 in sending order, 0 by default) of word W of record R (0 the header) of packet P, C the number of packets from P on that the outage covers (1 by default), `+slip=P,R,W,L` delays lane L by one bit from word W on, record -1 meaning the first idle period after packet P, several faults separated by `/`. The clock stops at the start of the bit named, so the edge in the middle of that bit is the first one left out. Every field must be a whole decimal number, with W from 0 to 149, NS and C at least 1 and L from 0 to 8, or the run stops at set-up with `ERROR bench set-up: bad clock_loss fault` (or `bad slip fault`). A fault that never reaches the lanes fails the run, and each fault prints its offset from the first bit of its record period. `+core_reset=P,T,NS` holds the core domain's reset for NS ns once frame T of packet P has left. `+domain_reset=D,P,T,NS` resets domain D (core, mem, tx or usb) for at least NS ns with the register accesses above, once frame T of packet P has left, or for T below 0 in the cycle after the core took the first beat of data record -T of packet P; several separated by `/`. `+replay_reset=S,C,NS` resets the core once the header beat of packet S has waited C core cycles at the replay port. `+ring_register=N` writes the ring size over USB. `+trace_windows=P:S:L/...` arms trace windows, `+trace_out=FILE` reads the region back into FILE and the probe counters into FILE.counts. `+rx_poll` reads the rx status during a retrain. `+store_flags` runs the store status case, `+cut_packet=S` expects packet S cut short by the board and counted as a link drop, `+ring_fill_unchecked` lets a run with the ring size written end without a full store, and `+corrupt_read=N` flips bit 14 of the N-th word read from SDRAM A. `+plant` plants the faults of `planted-cases`. `+progress_us=N` and `+trace_link` print progress and link events.

## Results

The runs below were made at commit a072fd6, with the store's three new sources (`lm_store_pkg.sv`, `lm_record_writer.sv`, `lm_replay_reader.sv`) added to the source list by hand because `fpga/flow/files.f` did not list them yet. The build takes about 75 s. Wall times are for the simulation alone on one core.

| Run | Frames | Words compared | Smallest n+2 margin (core cycles) | Largest latency | Data slots (cycles) | Drops | Wall time |
|---|---|---|---|---|---|---|---|
| short | 14 of 14 | 25,088 | 132.67 | 235.33 | 6, 336 to 341 | none | 48 s |
| long | 139 of 139 | 249,088 | 132.33 | 235.67 | 95, 336 to 341 | none | 101 s |
| faults | 21 of 21 that could arrive | 37,632 | 132.33 | 235.67 | 10, 336 to 341 | 2 link, 1 core reset | 69 s |
| full | 35 of 35 admitted | 62,720 | 132.33 | 235.67 | 25, 336 to 341 | 2 store full | 51 s |

The link comes up 672 us after the board reset, most of it the start-up tap search. In the fault run the link was back up 26.6 us after the clock stopped in packet 1, 30.6 us after the slip in the last record of packet 3 and 27.4 us after the clock stopped in the idle period after packet 4, against 100 us. Packets 1 and 3 were dropped and counted, packet 4 was committed and replayed in full, and the core reset cut packet 5 short with the two packets behind it complete. The SDRAM device models saw no timing violation, the longest refresh gap was 974 cycles, and no tx frame was poisoned.

Both planted faults were caught: the flipped bit gave `ERROR packet 0 tag 2 tone 10 stream 1 chain 1 real: 0x0000, model 0x0001`, and a bound of 235 cycles against the largest latency of 235.33 gave `ERROR n+2 deadline missed` on two tones.

## Results of the host and reset cases

These runs were made on a clean clone of commit dae2ca2 with `python3 scripts/run_suite.py --group top --group top-host --group top-resets --jobs 3`, which took 8 min 21 s and ended with 11 passed, 0 failed and one known miss. The `full` run of that clone writes the ring size over USB. Wall times are for the simulation alone on one core.

| Run | Frames | Words compared | Smallest n+2 margin (core cycles) | Drops | Other figures | Wall time |
|---|---|---|---|---|---|---|
| trace | 24 of 24 | 43,008 | 132.33 | none | 908 probe records (224, 228, 228, 228) in 6,112 words read over USB, 0 differences against the model under their packets, 0 dropped, 219 bytes refused by the chip and sent again | 104 s |
| full | 35 of 35 admitted | 62,720 | 132.33 | 2 store full | ring size 24 written and read back over USB | 47 s |
| resets | 30 of 34 | 53,760 | 132.33 | 1 core reset | 1 frame lost to the tx reset, 592 elements counted as format errors after it, no frame lost to the usb reset | 71 s |
| reset-mem | 14 of 24 | 25,088 | 132.33 | 3 packets lost without a count | link and store ready 673 us after the reset, one refresh gap of 25,487 cycles on each SDRAM, no write burst cut | 73 s |
| reset-mem-record | 12 of 24 | 21,504 | 132.33 | 3 packets cut without a count | passes since commit 5271799 (see below); before it, a known miss: a slot tagged 4 issued 35,701 core cycles after the one before, its 56 tones never left | 74 s |
| replay-reset | 13 of 15 | 21,504 | 132.33 | 0 counted | packet 1 lost its last two frames, packet 2 arrived whole | 40 s |
| outage | 9 of 17 | 16,128 | 133.00 | 4 link | link up 87.7 us after the clock stopped and 26.7 us after it returned, longest retrain 10,962 mem cycles over USB, 35 rx status reads during the retrain, all with status 0 | 46 s |

In the resets run the core, tx and mem accesses raised as the reset ended all took status 1 (the in-reset flag had not yet crossed to usb), and the read right behind them status 0 with the reset value 0. The last write and read succeeded in every domain. After the usb reset all four waiting commands were served with status 0.

In the reset-mem-record run the mem reset cuts data record 3 of packet 1 after its first beat. At commit dae2ca2 the core completed the cut record about 700 us later with the next packet's beats and issued the slot tagged 4 of the lost packet, whose frame never left, so the run failed on the slot spacing and the n+2 deadline and stood in the suite as a known miss. From commit 5271799 on, the core's replay intake drops what it holds while the replay FIFO is in flush, and the run passes: 12 frames, 21,504 elements, smallest n+2 margin 132.33 cycles (run on a clean clone of commit 24c8e40 with the RTL and bench change of 5271799 applied, `make -C tb/top reset-mem-record`). A reset between two records (the reset-mem run) failed the same way at commit 2d58c3a, whose intake first held beats across the flush, and passes again at 5271799.

## Results of the store status case and the rate runs

The store-flags run was made on a clean clone of commit 3cbd717 (`make -C tb/top store-flags AREA=tb_top_host`, after the suite's top-host group). It passed in 62.6 s: 18 frames compared, mem register 0x09 read 0x1 before the first packet, 0x5 8 us after the cut packet and 0xd at the end, the ring size read 6 after a write of 3, 39,321 after a write of 20,000 with packet 0 in the ring and 20,000 at the end, the cut packet counted as one link drop, and 30 replay records checked for their type and index.

The rate runs of `make -C tb/top rates` are recorded in `runs/2026-12-21-rates` (commit 425054e): two packets of 4,095 data records at half air rate gave 8,192 bit-exact frames, 8.0003 M tone positions a second over the packet period, 9.38 M at the mean data slot and a smallest n+2 margin of 131.33 cycles in 5,102 s, and the sweep showed no drop up to half load and whole, counted drops above it.

## How each new check was seen to fail

`make -C tb/top planted-cases` runs the resets, reset-mem and outage runs with `+plant`, which gives each check a wrong expectation or a bench fault, and passes only if every run fails with each listed message:

| Planted | Message |
|---|---|
| a reply bound of 10 cycles for one command | `reply complete 15 cycles after the command` |
| a wrong identification of tx | `tx identification` |
| a wrong in-reset bit, a wrong scratch value at the end, in each domain | `in-reset flags`, `scratch read at the end gives` |
| a wrong probe 3 window after the core reset | `probe 3 window after the core reset reads` |
| the usb reset flag raised during a block read | `a strobe or the bus driven while the usb domain is in reset` |
| a wrong usb register value and a changed reference block after the usb reset | `register 0x04 reads 0`, `block read after the usb reset differs` |
| the quiet window opened 2 us before the tx reset | `tx edges carried a one while tx was in reset` |
| no frame allowed lost to the tx reset | a frame of packet 3 missing or with a bad CRC |
| a counter over USB and a status count off by one | `tx frames sent reads`, `replies with status 1 counted` |
| the chip holding the bus for six cycles after OE# | `the fpga drives the bus while the chip's OE# is low` |
| the mem reset flag raised 2 us early | `a command while the mem domain is in reset` |
| SDRAM initialized, ring size 24, one more committed packet and one more refresh gap expected after the mem reset | the matching messages |
| one packet fewer covered by the outage | `link drops: 4, expected 3` |
| rx status, retrain count and longest retrain expectations | `rx status never showed`, `rx retrain count reads`, `more than 10000` |
| a ring size read-back of 65,535, and a ring of 20,000 that never fills | `ring size after a write of 65,535 reads`, `the store never ran full` |
| a replay reset waiting for packet 9 | `header of packet 9 never waited` |
| ring size 3 read back as written, 20,000 read during packet 0 as written, the restart flag after the cut packet, the protocol error alone at the end (store-flags run) | `ring size in use after a write of 3`, `ring size in use with packet 0 in the ring`, `store status 0x05 after the cut packet`, `store status 0x0d at the end` |
| the replay index taken as the record's position in its packet (store-flags run) | `replay beat 0 of a record of type 2` |

The other checks failed once as follows. The store-flags run failed on the register file of commit 05994da's parent, whose 0x02 read the written value and whose 0x09 had no store flags, with `ring size in use after a write of 3 reads 3, expected 6`, `ring size in use with packet 0 in the ring reads 20000, expected 39321` and `store status 0x01 after the cut packet` (run on a clone of 6646be5 with that register file). The format error count, judged 0 in every run, failed in the resets run on the tx framer before commit 05994da, which counted the elements left over from the tx reset: `tx frame format errors: 588, expected 0` (a clone of 2442eeb with that framer). The trace run feeds its counter check the counts of the last window alone, as counters cleared by a repeat window would read, and it fails with `FAIL probe 0: 56 records captured and 0 dropped, 224 and 0 expected`. The rates script's two planted misses are in the run record. The trace comparison failed on the design before probe records carried their packet sequence (all 908 records read back under packet 0, `record 224 expected remod_x packet 1`), and a flipped bit in the words read back is caught in every `trace` run. The probe counters check failed on a wrong expectation that counted dump lines instead of records. The ring size run failed on the design before the register reached the store (`the store never ran full`), and the replay reset run before the replay FIFO counted a beat as read only when the core took it (packet 2 dropped, `core reset drops: 1, expected 0`). Two changes to `lm_host_usb_fifo`, made in a copy and undone, were caught on the pins: OE# never lowered gave `RD# low without OE#`, and the bus enable never raised gave `WR# low with the bus not driven by the fpga`. In the planted reset-mem run the reset, 2 us later, cut a write burst (7 words on each SDRAM), and a limit of zero undriven words caught it; the runs of the suite cut none, so the limit of 8 words per mem reset is not reached there.


## Results of the following-sync case

The case was run in CI run bb38f63 (`make -C tb/top following-sync AREA=tb_top_host`, four simulations at a time, 85.9 s for the target). Every stop kept packet 2 whole and counted packet 3 alone: 15 of 19 frames, link drops 1 and one retrain in each run. The offset is the one the bench printed for the fault, and the link was back within 27.4 to 64.0 us of every stop.

| Stop (word:bit) | Offset (ns) | Outage (us) | Link up after the fault (us) |
|---|---|---|---|
| 4:13 | 128.3 | 6 | 31.4 |
| 7:8 | 200.0 | 42 | 64.0 |
| 11:4 | 300.0 | 3 | 31.4 |
| 15 | 400.0 | 24 | 48.2 |
| 16:14 | 450.0 | 2 | 27.4 |
| 17:10 | 470.0 | 15 | 40.0 |
| 18:6 | 490.0 | 36 | 59.7 |
| 19:2 | 510.0 | 8 | 31.7 |
| 19:8 | 520.0 | 2 | 27.4 |
| 20:10 | 550.0 | 28 | 51.7 |
| 22:8 | 600.0 | 12 | 35.7 |
| 23 | 613.3 | 42 | 63.6 |
| 45 | 1,200.0 | 10 | 35.0 |
| 68 | 1,813.3 | 2 | 30.0 |
| 90 | 2,399.9 | 30 | 54.2 |
| 112 | 2,986.6 | 20 | 41.2 |

A failing stop loses packet 2 with packet 3 and ends with `ERROR frame tagged 1 of packet 2 never arrived` for each of its frames and `ERROR link drops: 2, expected 1`. The stops up to 510.0 ns failed so on the design before the record buffer was read on mem (`runs/2026-12-22-record-crossing`).

The checks of the case were seen to fail as follows. The eight malformed stops of the target (a bit of 16, an empty or second bit field, word 150, an outage of 0, a cover of 0, a signed outage and a sixth field) are each refused at set-up in every run. With the bench replaced by a wrapper that cuts it after 3 s, every log lacked a verdict, and with one that then printed `PASS top` and exited with 1, every log had a non-zero exit status; both times all 16 stops and the target failed. A clock loss in packet 9, which the file does not have (`+clock_loss=9,0,4:13,2000 +rx_poll`), failed with `clock_loss fault 9,0,4:13,2000 never reached the lanes` and `usb: no link fault came for the rx status reads`. Before that change the same run waited for the fault without end and was stopped after 31 min. A slip given a bit (`+slip=3,8,70:3,3`) is refused. The `test`, `faults`, `outage` and `planted-cases` runs passed with the new parser.

## Failed search, tx reset skew and assertions under coverage

| Target | Packets | Case | Checks |
|---|---|---|---|
| `make -C tb/top dead-lane` | two packets back to back | lane 2 held low from power-up and let go when the supervisor leaves ALIGN after the failed search (`+dead_lane=2`) | rx LANE_STATE 2 and STATUS read over USB back to back, every 2 us, from the failure until STATUS shows the taps ready: bit 29 and bit 7 set before that result and clear after it, bit 29 clear on the other lanes; the packets then arrive as in `test` |
| `make -C tb/top tx-skew` | four packets back to back | a 1 us tx reset once frame 1 of packet 1 has left, asserted after a core edge at which the core writes and the weight FIFO's read pointer seen on the write side is 1 to 258, with that pointer (`read_gray_seen`) held for one core cycle of the reset as a late reset of its synchronizer would (`+tx_reset_skew=1,1,1000`) | core 0x04 reads 0 over USB 20 us after the release; the tx reset checks of `resets` |
| `make -C tb/top coverage-assertions` | the short run | built in a folder of its own with `--coverage-line` and the design's assertions on | as `test` |

The weight FIFO overflow count of the core is judged 0 in every run, also after tx and mem resets, because a write lost to a flush is not an overflow.
