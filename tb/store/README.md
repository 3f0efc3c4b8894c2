# Packet store unit testbench

The bench drives `lm_packet_store` on its ports in Verilator. A C++ harness (`tb_store.cpp`) plays the rx framer and the record FIFO, the link supervisor, the replay FIFO with the core behind it, and either a memory model on store ports 0 and 1 or the SDRAM pair `lm_mem_store` with two device models (`tb/sdram/sdram_device.cpp`). `tb_store_top.sv` wires the store to both and selects one at run time.

## Stimulus

| Part | Behaviour |
|---|---|
| framer | writes entries into a 512-entry record FIFO, visible to mem 3 cycles later, and waits when the FIFO is full. Its epoch bit toggles at every flush, the supervisor's first one after the mem reset included |
| supervisor | raises `link_fault`, lets the framer run on for up to 15 cycles, resets rx at 16 cycles, samples `record_drained` while draining, flushes the FIFO for 8 cycles, retrains, drops `link_fault` |
| replay FIFO | 512 beats, `replay_space` from the beats written less the core's reads seen 3 cycles late, 0 while flushed, as wired in `lm_top` |
| core reset | the FIFO flushes at once and `core_in_reset` follows 2 cycles later; on release the flag falls first and `replay_space` returns a few cycles after it |
| memory model | one run in service and one waiting, grants after random delays, write words pulled from 6 cycles after the grant, read words returned without back-pressure, runs served in order of acceptance |

Directed runs take the cases of `tests/cases/store/` and of `cases/` here, in the case language of the Packet store chapter. Each case starts from a mem reset with its ring size. A `core_take` starts once the writer has taken every entry before it and ends when mem has seen the reads. Unless a timed line follows, the bench then waits 32 cycles, so that the case does not depend on the store's internal delays. `cases/` adds to the language: `free_before_next_header K` makes the free of the next `core_take` visible on `replay_space` K cycles before the writer takes the next header's first WORD, `free_before_next_header_sync K` does the same with the next header's SYNC, and `words K seq=S n=N` after `sync header` starts the header with a first word that carries S and N. The cases `ring_size_*` write the ring size register during the case with `ring_write`. `ring_size_with_header_sync` lines up the free that empties the ring with a header SYNC at four offsets, and fails with a design assertion when the ring-size decision ignores a header SYNC in the writer's entry register.

Random runs mix packets of 1 to 40 data records and longer than the ring, idle records, bad ENDs, BADSYNCs, link faults that lose up to 25 record periods, core resets, core stalls that fill the ring and a starved write port. They end with a good packet, idle records and a drained store.

## Checks

| Check | Rule |
|---|---|
| write runs | 10 bursts at a half record of a ring record, in the order the writer filled them, with the words it took; never over a committed packet not yet freed |
| read runs | in ring order from the free pointer after a core reset, only of committed records whose write runs were accepted, none while replay is held |
| replay beats | every beat equal to the words written, lower-addressed word in bits 63 to 0, beat 0 marked with type and index, one epoch per packet, packets in commit order |
| core | packets received whole, none of them twice or cut short |
| drain | no entry left in the FIFO when `record_drained` rises, none written before the rx reset arriving after it, the drain over within 3,130 cycles of the rx reset |
| counters | `store_full_drops`, `link_drops` and `core_reset_drops` within 32 cycles of the rules, and at the end of a case as the case expects |
| accounting | in random runs every packet sent after the first good header is replayed or counted once |
| empty ring | after `expect empty`, and after each random run, packets of exactly `ring_size` records in all are admitted and replayed |
| ring size | a change of the store's `ring_size` output only to the clamped register value, with every committed packet freed, no admitted packet in the writer and no run in flight; the bench's ring then starts again at record 0, and `expect ring_size` gives the size at the end |
| handshakes | requests held with their fields until accepted, no ready without a request, no replay FIFO overflow, no SDRAM timing violation |

In random runs an admission whose outcome would change with a free up to 8 cycles before the header's first WORD, or before the writer takes the next entry, is judged from the store-full count at the header's END. The core stops reading 11 cycles before each core reset, so the drop does not depend on the store's capture delays.

A run fails on any mismatch, a design assertion, a time-out, an unmet case precondition and when no beat was compared. Each run prints a PASS or FAIL line with its counts and the first mismatch with its case and cycle, and the last line is `PASS store bench` or `FAIL store bench`.

## Runs

| Target | Content | Time |
|---|---|---|
| `make -C tb/store test` | every case, two random runs of 5 M cycles on the model and one on the SDRAM pair | 15 s |
| `make -C tb/store untimed` | as `test`, leaving out the five cases that line up a free or the flag with the store to the cycle | 13 s |
| `make -C tb/store planted` | a counter off by one, a flipped expected bit, a flipped bit in the memory model, `record_drained` forced with the fault, each of which must fail | 1 s |
| `make -C tb/store planted-drain-assertion` | the bench built on a copy of the RTL with `DRAIN_WAIT` of 0 in `lm_record_writer`, whose random run must fail on the writer's drain assertion (`tb/sdram/plant_rtl.sh`) | 16 s |
| `make -C tb/store sdram` | every case and a random run on the SDRAM pair | 5 s |
| `make -C tb/store long` | longer random runs, and one on the full 39,321-record ring | 70 s |

`SPACE_LATENCY` (7), `ENTRY_LATENCY` (1) and `FREE_LATENCY` (1) give the cycles from `replay_space` to the store's free, from taking an entry to acting on it, and by which admission sees a free later than the previous-cycle rule, as the Packet store chapter's cycle timing states them, and the timed cases are lined up with them. The binary's own defaults are 0. With `FREE_LATENCY=0` the case `refused_free_one_cycle_before` fails. The binary also takes `--trace`, `--trace-from CYCLE`, `--ring N` and `--seed N`.
