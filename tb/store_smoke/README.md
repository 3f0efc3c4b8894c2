# Packet store smoke test

The smoke test runs `lm_packet_store` in Verilator on the SDRAM pair `lm_mem_store` with two device models (`tb/sdram/sdram_device.cpp`) and the replay FIFO `lm_async_fifo` on a 50 MHz core clock, as `lm_top` wires them. A C++ harness (`store_smoke.cpp`) plays the companion board and the record FIFO, the link supervisor and a core that reads the replay FIFO and checks every beat against the words it was sent.

The board sends one record per 500 mem cycles (2.56 Gb/s): a SYNC, 160 WORD entries three cycles apart and an END, or a SYNC and END for an idle record. The supervisor model raises `link_fault`, resets rx after 16 cycles, waits for `record_drained` (at most 3,130 cycles), flushes the record FIFO and toggles the epoch. The core can be held, paced at one record per 352 core cycles, and reset after a given beat of a given packet.

| Scenario | Content | Expected |
|---|---|---|
| basic | five packets with idle records between, a bad END in data record 2 of packet 3, write grants held for 1,200 cycles from the start of packet 2's last record | packets 1, 2, 4, 5 replayed, one link drop, the record FIFO above 200 entries while the grants are held |
| full | ring of 13 records, core held: two packets of 6 records, a third refused, one freed, a packet of 7 records that wraps and fills the ring, one more refused | packets 1, 2, 4 replayed, two store-full drops |
| wrap | ring of 24 records, 24 packets of 6 to 9 records, core paced at the shortest slot | every packet replayed whole or refused, in order |
| faults | a core reset after 200 beats of packet 2, a link fault in data record 2 of packet 3, packet 4 lost in the outage, a link fault right after the SYNC that follows packet 6 | packets 1, 5, 6, 7 replayed, two link drops, one core-reset drop |
| rate | 12 packets of 25 records back to back, core paced at the shortest slot | all replayed, the core never waiting while a packet committed 2,000 cycles before is unread |
| resize | core held, packets 1 and 2 stored, the ring size register written to 13, packet 3 of 9 records, the core takes three packets, then packets of 8 and 6 records with the core held, and one of 13 records | packets 1, 2, 3, 4, 6 replayed, one store-full drop, 13 records in use at the end |
| waiting | the core stops after packet 1 with the first beat of packet 2 in the replay FIFO's output register and is reset there | packets 1, 2, 3 replayed, no core-reset drop |
| waiting-soon | the same with both packets stored first and the reset 7 core cycles (17.5 mem cycles) after the last beat of packet 1 | packets 1, 2, 3 replayed, no core-reset drop |

Every run also fails on a design assertion, a device timing violation, a write word from an undriven bus, a counter or `records_in_store` off at the end, or no beat checked. `tb/store_smoke/run.sh` builds into `build/store/smoke`, runs the eight scenarios and then the basic one twice with a planted fault in the expectation (a flipped bit, two packets swapped), each of which must fail.
