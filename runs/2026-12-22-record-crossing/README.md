# Record words read on mem, 2026-12-22

Packets A and B arrive back to back, and the forwarded clock stops just
after B's header sync word. A has arrived whole and B's sync slot has been
judged good, so A must be replayed whole and B alone counted as a link
drop. Before commit `9f2def6` A was lost for every stop up to 0.51 us after
the first bit of B's sync word.

## Cause and fix

A packet commits at the SYNC that follows its last END. The framer wrote
both into the record FIFO on rx_sclk, behind the 160 WORD entries of A's
last record, which left one per rx_sclk cycle from the column of word 124
on and could not start earlier, because stored word 31 is only complete
after the column of decision word 128. A's END reached the FIFO about 0.5
us into B's period. A clock stop before then stopped rx_sclk with A's tail
still in the framer's buffer and queue, the drain found no SYNC after A and
the flush aborted it.

The record FIFO now carries descriptors, one per SYNC or BADSYNC and one per
record's WORD entries and END, and the record buffer has four slots of 256
words, written on rx_sclk and read on mem (`lm_record_crossing`). The
framer writes a record's descriptor once its last CRC word is in, and a
sync slot's two rx_sclk edges after the slot is judged. On mem an emitter
expands each descriptor into the entries of the Formats chapter, reading
the words from the slot, and gives them straight to the record writer, so
the 512-entry record FIFO of `lm_top` is gone. A slot is claimed on rx_sclk
when its descriptor is due and released on mem after its last read; the
release count crosses back in Gray code. The writer's drain also waits for
`record_pending`, which is high while the FIFO or the emitter holds
anything. The entries and their order are unchanged, so the Murphi models
were not run again.

The first build missed the mem target out of context, because the emitter
decoded the descriptor straight from the FIFO's block RAM (4.10 ns clock to
output). The emitter now registers the descriptor and decodes it a cycle
later (`173b749`).

    lm_rx_link seed 2, 9f2def6:  mem_clk 163.85 MHz (FAIL at 167.00)
      clk-to-q 4.10 framer.crossing.descriptor_fifo.array...DOA15
      routing 0.97, logic 0.18, routing 0.56, logic 0.18, routing 0.12 -> read_enable...DI, 6.10 ns
    lm_rx_link seed 2, 173b749:  mem_clk 202.76 MHz (PASS at 167.00)

## Runs

Framer testbench, `bash tb/link/run_smoke.sh tb_rx_framer` at `173b749`:

    clean run: SYNC in the record fifo at most 1 cycles after its sync slot, 0 of 12 slots with a record not yet ended
    clock stop: 14 SYNC and 13 END of 14 sync slots while the rx clock was stopped, pending 0
    stalled run: 14 sync, 14 records compared, 0 mismatched, 0 overflows
    full slots: at most 4 slots held, 3 overflows, 3 bad END, 8 records compared, 0 mismatched

The bench measures from the cycle in which the slot's verdict is visible to
the descriptor write (the bound was 80 cycles and the figure 64 at
`b0dbbb8`). It stops rx_sclk one edge later and requires the record before
the slot, its END and the slot's SYNC to arrive on mem. Five planted faults
of `tb/link/plant_faults.sh` now run on this bench, each caught: the sample
word order, the spill register's word, the buffer's output enable, a SYNC
descriptor one column late (SYNC 5 cycles after its slot, 11 of 12 slots
with a record not yet ended, 0 SYNC while the clock was stopped), and a
slot check that finds the buffer full with one slot held (7 overflows). The
"full slots" phase, added after this record's first runs at `fc6bfaf`, holds
the writer for five periods, so that four records fill the slots and the
next ones are refused. A slot check that never finds the buffer full, tried
by hand, stops the bench on the crossing's assertion that a slot is written
while the mem side may read it.

Top-level, `make -C tb/top following-sync AREA=tb_top_host`: 16 stops, each
in its own run, with 2 to 42 us outages. The sync word of B ends on the
last lane 26.9 ns after its first bit, so the first stop (word 4, bit 13)
is 101.4 ns after that end.

| Stop | After B's first sync bit | Before, 6f51480 | After, f70a750 |
|---|---|---|---|
| 4:13, 7:8, 11:4, 15 | 128.3, 200.0, 300.0, 400.0 ns | A and B lost, link drops 2 | pass |
| 16:14, 17:10, 18:6, 19:2 | 450.0 to 510.0 ns | A and B lost, link drops 2 | pass |
| 19:8, 20:10, 22:8 | 520.0 to 600.0 ns | pass | pass |
| 23, 45, 68, 90, 112 | 0.61 to 2.99 us | pass | pass |

Every run that passed gave 15 of 19 frames, link drops 1 and one retrain.
Every failure gave the same lines:

    ERROR frame tagged 1 of packet 2 never arrived
    ERROR frame tagged 2 of packet 2 never arrived
    ERROR frame tagged 3 of packet 2 never arrived
    ERROR link drops: 2, expected 1
    FAIL top: 4 failures

The same simulation binary at `f70a750` was run by hand on earlier stops, 5
us outages, to find the edge: 53.3, 80.0, 93.3 and 96.7 ns lose A, 100.0,
103.3, 106.7 and 116.7 ns keep it. The edge therefore lies 70 to 73 ns
after the sync word's end on the last lane, 27 ns before the first point
that must pass.

Out of context, `UNITS="lm_rx_link:200" bash tb/link/synth_ooc.sh SEED`,
with mem_clk at 167 MHz:

| Seed | rx_sclk, MHz | mem_clk, MHz |
|---|---|---|
| 1 | 203.71 | 202.88 |
| 2 | 203.71 | 202.76 |
| 3 | 214.04 | 202.76 |
| 4 | 201.82 | 197.36 |

Seeds 1 and 2 ran at `173b749`, seeds 3 and 4 at `782290e` with the same
RTL. `lm_rx_framer` alone reached rx 231.11 and 244.26 MHz and mem 202.06
and 201.41 MHz on seeds 1 and 2. At `c018710` rx reached 209.56 to 219.06
MHz. The worst rx path of seeds 1 and 2 is in lane 8's lock logic (4.91 ns,
1.48 ns of it logic), which this change does not touch, so the lower figure
comes from the placement. The rx link uses 4,463 LUT4, 3,432 registers and
five DP16KD out of context, four for the buffer and one for the descriptor
FIFO. With the hierarchy kept (`bash tb/link/lut_breakdown.sh`) the framer
is 348 LUT4, its crossing 183, the descriptor FIFO 93 and the slot count's
synchronizer 1, 625 in all against 637 for the framer with its emitter at
`c018710`.

`python3 scripts/run_suite.py --jobs 6` at `782290e` gave `suite: 79
passed, 1 failed` in 17 min 33 s. The failure was `top-level-faults`, with
one issued tone that never left the pins. The case forces its core reset
from a poll that ran on a core edge (1321.100 us), and the core-edge block
logged one more issued tone in that time step, after the bench had voided
the tones in flight. The replay timing of the new record path put the poll
on that edge. With the reset a nanosecond off the edge, as the bench's other
resets already are (`808d4f2`), the case passes with 0 misses and 32 tones
voided instead of 31.

`bash .ci/run` on a clean clone of `bb38f63` passed in 16 min 20 s with
`suite: 81 passed, 0 failed` and 12 planted faults caught. Its pack has
56,812 LUT4, 59,805 registers and 153 DP16KD against 57,032, 59,927 and 154
at `a83e1e7`: the record FIFO's two block RAMs are gone and the descriptor
FIFO has one.

`make fourstate` at `782290e`, with the record FIFO's write and ready and
`record_pending` among the probed signals: 250 us, 0 unknown, and the
planted unknown weight entry caught. The crossing checks of the record path
are in the Clocks and resets document (`tests/cases/crossing/record_path.sh`).

## Not run

The Murphi models (their messages are unchanged), the link's lockstep bench
(the rx link's record port is now on mem, so it does not build against an
older revision) and any full-device placement.
