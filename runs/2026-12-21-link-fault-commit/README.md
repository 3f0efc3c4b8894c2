# Link fault after a complete packet, 2026-12-21

Packets A and B arrive back to back, and the forwarded clock stops inside
B's header record after its sync word. Only B is in flight, so A must be
replayed whole and B alone counted as a link drop. Before commit `b0dbbb8`
both were lost at every stop point from 0.61 to 3.49 us after the first bit
of B's sync word.

## Cause and fix

The record writer commits a packet that awaits its sync only on the next
SYNC entry. The rx framer queued a period's SYNC together with its words,
after the period's last CRC word (word 129 of the decision lane), so that
SYNC reached the record FIFO about 3.5 us into B's period. A clock loss
before then drained A's last END, found no SYNC after it, and the flush
aborted A.

The first change queued the SYNC or BADSYNC as soon as the sync slot was
judged, behind the entries of the period before. It passed the stops at
words 68 and 112 but still failed at word 23 (0.613 us), because A's own
160 words only started to leave at its word 129, one per cycle, and A's
last END was written 0.631 us after the first bit of B's sync word, B's
SYNC 0.644 us after it.

The framer now also queues a record's WORD entries from the column of word
124 on, with the END as a group of its own once the check words are in.
Stored word 31, the last to be filled, is written five cycles after the
column of decision word 128 and read 36 cycles after the column of word
124, 15 cycles later (a start at word 120 gives mismatched words in
`tb_rx_framer` and is now a planted fault of `link-planted`, a start at 121
still passes). A's END is then written 0.504 us and B's SYNC 0.517 us after
the first bit of B's sync word. The entries and their order are those of
the Formats chapter as before, and the record writer is unchanged. The
queue holds the SYNC, WORD and END groups of two periods (six).

The times of A's END and B's SYNC were taken in a copy of the tree with
display statements added to the framer, the writer and the lane source, on
the stop at word 23.

## Runs

The new case is `make -C tb/top following-sync`: six packets from
`lm_gen --seed 1`, packets 0 to 3 back to back (A is packet 2, B packet 3),
14 idle periods, then two more. `+clock_loss=3,0,W,NS` stops the clock at
word W of B's header record (W x 26.7 ns after the first bit of its sync
word) for NS ns, and `+rx_poll` reads the retrain and clock-loss counts over
USB. The target runs W = 23, 45, 68, 90 and 112 with 42, 10, 2, 30 and 20 us
outages. The wider sweep ran the same simulation binary on more stop points,
two at a time.

    before stop at word 23:  ERROR frame tagged 1 of packet 2 never arrived
                             ERROR frame tagged 2 of packet 2 never arrived
                             ERROR frame tagged 3 of packet 2 never arrived
                             ERROR link drops: 2, expected 1
                             FAIL top: 4 failures
    after  stop at word 23:  frames: 19 expected, 15 received, 15 compared, 0 missing
                             packets dropped: 1 by link faults (1 faults)
                             link retrains: 1
                             PASS top: 0 failures

| Stop at word | After B's first sync bit | Before, e70bb14 | After, b0dbbb8 |
|---|---|---|---|
| 17, 18, 19 | 0.45 to 0.51 us | not run | A and B lost, link drops 2 |
| 20, 21, 22 | 0.53 to 0.59 us | not run | pass |
| 16 points from 23 to 113, outages 2 to 42 us | 0.61 to 3.01 us | all 16 fail, A and B lost, link drops 2 | all 16 pass, 15 of 19 frames, link drops 1 |
| 125, 128, 131 | 3.33 to 3.49 us | fail | not run |
| 134, 137, 140 | 3.57 to 3.73 us | pass | not run |

The 16 points were words 23, 24, 25, 26, 28, 30, 36, 45, 56, 68, 80, 90,
100, 106, 112 and 113. The framer testbench now measures the time from a
sync slot to its SYNC entry and requires at most 80 cycles: 520 cycles
before, 64 after (`bash tb/link/run_smoke.sh tb_rx_framer`).

## Suite groups and models

`python3 scripts/run_suite.py --group link --group store --group top
--group top-host --jobs 2` on `b0dbbb8` gave `suite: 17 passed, 0 failed` in
13 min 17 s: link smoke, link planted (12 of 12 caught, the new row among
them), the store bench, untimed, planted and planted-drain cases, the store
smoke test, and the top-level short, long, faults, full-store, planted,
trace, outage, replay-reset, store-flags and planted-cases runs, every weight
frame bit-exact as before. `make -C tb/top following-sync AREA=tb_top_host`,
the suite line proposed for the case, passed in 2 min 32 s. The four-state
run (`make -C tb/fourstate test`, 18 min 12 s) passed on `b0dbbb8`: 2,114,322
samples over 250 us, 0 unknown, with no packets on the lanes.

The Murphi models were run again (`make -C formal/murphi`). Their order of
messages is unchanged: the message model already writes a period's SYNC as
the period begins, before its WORD, and lets a link fault fall between any
two entries. Both found no error, with the same state counts as before, in
two runs:

    store_messages: 13015808 states, 61433744 rules fired, 267 s, no error
    store_pipeline: 1625706 states, 10934010 rules fired, 107 s, no error
    store_messages: 13015808 states, 61433744 rules fired, 220 s, no error
    store_pipeline: 1625706 states, 10934010 rules fired, 83 s, no error

The first run was made with the machine loaded by other jobs (load about
7), the second with a load of about 2. `make -C formal/murphi mutants`
caught all eight planted faults, among them the flush before the drain
(`a complete packet followed by a good sync is aborted`, after 35,297
states).

## Out of context

The rx link and the framer alone were placed and routed at 200 MHz on seeds
1 and 2 (`UNITS="lm_rx_link:200 lm_rx_framer:200" bash tb/link/synth_ooc.sh
SEED`), before on a clean tree of `e70bb14` and after on `b0dbbb8`. The
before figures of the rx link equal those of `runs/2026-12-21-link-ooc`.

| Unit | Seed 1 before | Seed 1 after | Seed 2 before | Seed 2 after | LUT4 before, after | Registers before, after |
|---|---|---|---|---|---|---|
| `lm_rx_link` | 200.48 | 212.54 | 213.31 | 203.38 | 4,376, 4,472 | 3,364, 3,443 |
| `lm_rx_framer` | 232.77 | 238.83 | 224.16 | 235.35 | 560, 662 | 793, 872 |

With the hierarchy kept (`bash tb/link/lut_breakdown.sh`) the framer is
637 LUT4 and 872 registers against 537 and 793, which puts the link at
7,543 LUT4 against 7,443: the six-entry queue, the WORD group's push and
the extra emitter state.

All meet 200 MHz. The worst path of the rx link on seed 2 is now in the
framer, 4.92 ns (1.29 ns logic, 3.62 ns routing) from `enable` through the
queue's pop to the clock enable of a queue entry. On seed 1 it is the lane
CRC step, as before.

## Not checked

A clock loss from B's sync word to 0.52 us after it still loses A, because
A's words leave the rx domain at one entry per cycle from word 124 of its
last record on. So does one in the idle tail of A's own last record, which
the testbench counts as a fault in A. The sweep used one packet file and the
default drift of the lane source. Not run: the full suite, the netlist smoke
test, coverage, seeds 3 and 4, and the lockstep bench,
which now differs from every earlier revision in the framer's entry timing.

## Queue write select

With the failed-search mask of `runs/2026-12-21-status-faults` in the same
tree (merge of both at ac25077), the rx link placed at 217.25, 205.72, 207.13
and 198.10 MHz on seeds 1 to 4, so seed 4 missed 200 MHz. Its worst path was
the framer's queue, 5.05 ns from `enable` through the pop decision to the
clock enable of a queue entry:

    clk-to-q  0.40  0.40 Source framer.enable_TRELLIS_FF_Q.Q
    routing   1.23  1.63 Net record_full_LUT4_C_1_Z[0] (44,30) -> (34,27)
    ...
    setup     0.00  5.05 Source framer.push_TRELLIS_FF_DI_Q_LUT4_A_Z_LUT4_D_Z_LUT4_Z_5_B_TRELLIS_FF_Q.CE
    ERROR: Max frequency for clock 'rx_sclk': 198.10 MHz (FAIL at 200.00 MHz)

The pop no longer carries `enable`, which the queue and the emitter already
give priority, and each entry's write select compares the queue count with
its own index, or its index plus one when a pop is taken, instead of with the
count less the pop. Both changes leave the logic as it was. The link smoke
test (7 of 7), the link planted faults and `make -C tb/top following-sync`
pass after them.

| `UNITS="lm_rx_link:200 lm_rx_framer:200" bash tb/link/synth_ooc.sh SEED` | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 |
|---|---|---|---|---|---|
| `lm_rx_link`, ac25077 | 217.25 | 205.72 | 207.13 | 198.10 | 4,494 |
| `lm_rx_link`, write select | 219.06 | 215.42 | 214.50 | 209.56 | 4,484 |
| `lm_rx_framer`, write select | 244.32 | 232.94 | 215.80 | 243.84 | 664 |
