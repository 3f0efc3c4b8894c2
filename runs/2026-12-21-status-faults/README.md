# Status faults: failed search, weight overflow after a tx reset, micro-rotation check, 2026-12-21

Three faults in what the design reports, each shown by a new top-level case
that fails on the RTL of `e70bb14` and passes on `c53723e`.

## Failed search

A start-up search that finds a lane without a run of 8 good taps ends in
the tap controller's failed state, and the supervisor leaves ALIGN with an
rx reset in the cycle in which the status word shows it. STATUS bit 7 and
LANE_STATE bit 29 were copies of that word, which the rx reset clears, and
LANE_STATE took one lane per update, so a host almost never saw either bit.
The rx link now sends the failed lanes as a mask once the search has ended,
and the supervisor keeps the mask from that result until the next search
clears it by choosing taps or replaces it by failing (`a537f1d`). LANE_STATE
also stopped taking lane details from the word that the rx reset itself
makes the supervisor capture, which zeroed lane 0's tap, width and position
after every rx reset.

`make -C tb/top dead-lane` holds lane 2 low from power-up, lets it go when
the supervisor leaves ALIGN, and reads LANE_STATE 2 and STATUS over USB back
to back until STATUS shows the taps ready after the second search:

    before  645.100 us  supervisor left ALIGN for state 1 with lane 2 held low
            ERROR rx STATUS 0x00300448, LANE_STATE 2 0x00000000 1.08 us after the failed search, before the next result
            ERROR rx failed search: 0 reads held it, 207 lost it, 2 after the next result
    after   rx reads with the failed search held: 205
            rx reads without it before the next result: 0

## Weight overflow after a tx reset

`weight_full` was formed in `lm_top` straight from the weight FIFO's
`write_used`, the write counter less the synchronized read pointer. Both are
cleared by the FIFO's flush, asynchronously to core_clk, and while a skewed
reset tree clears one before the other the count can read 254 or more, so a
core edge in that time set the writer's sticky overflow and added to core
0x04. The count now passes a core register, and a full flag is formed only
when `write_flush` is low at the next edge as well, with the threshold at 252
words because the count reaches the decision three cycles after a push
(`eddfa24`). The replay reader already used `replay_space` this way. The
other counts and flags of `lm_async_fifo` that cross a reset were read: the
readout's room and the spill and record FIFOs' ready flags can be wrong for a
cycle of a flush, but nothing is counted from them and the words concerned
are flushed.

`make -C tb/top tx-skew` asserts a 1 us tx reset after a core edge at which
the core writes and the read pointer seen on the write side is 1 to 258, and
holds `read_gray_seen` at its value for one core cycle of the reset:

    before  799.421 us  weight fifo read pointer 118 held on the write side for a core cycle of the tx reset
            ERROR usb: core 0x04 reads 0x80000001 after the tx reset, expected 0
            ERROR weight fifo overflows: 1, expected 0
    after   usb read of core 0x04 after the tx reset: 0

## Micro-rotation check

`lm_pilot_angle` checked each micro-rotation with an immediate assertion in
`always_comb` over an `add_subtract` chain. Under `--coverage-line` Verilator
evaluated it before the chain had settled, so it fired from the first
packet, and every coverage build ran with `--no-assert`. The check now runs
in `always_ff` on the settled values (`c53723e`), no other assertion of
`rtl/` sits in a combinational block, and `--no-assert` is gone from every
bench's coverage flags.

    before  [745180000] %Error: lm_pilot_angle.sv:149: Assertion failed in tb_top.dut.core.core.pilot.angle_unit.g_stage[0].g_iteration[0].unnamedblk6: lm_pilot_angle: micro-rotation 0 differs from cordic_step
    after   PASS top: 0 failures (14 frames, 25,088 weight elements)

## Results

| Case | e70bb14 | c53723e |
|---|---|---|
| `make -C tb/top dead-lane` | FAIL, bits held at 0 of 207 reads | PASS, 205 of 205 reads, 6 frames, 46.9 s |
| `make -C tb/top tx-skew` | FAIL, core 0x04 0x80000001 | PASS, core 0x04 0, 15 frames, 33.5 s |
| `make -C tb/top coverage-assertions` | FAIL, assertion at 745.18 us | PASS, 14 frames, 139.6 s with the build |

The before runs used this bench on a copy of the tree with the RTL of
`e70bb14`. On a clean clone of `c53723e`, `python3 scripts/run_suite.py
--suite FILE --jobs 2`, with a suite file of these entries, ran link-smoke,
link-planted
(11 of 11 caught), top-level, top-level-faults, top-level-outage,
top-level-planted-cases, top-level-resets, top-level-reset-mem,
top-level-reset-mem-record, pilot-smoke, pilot-bench, pilot-bench-planted,
core-smoke-overflow and the three new cases: `suite: 16 passed, 0 failed`.
The resets, reset-mem and reset-mem-record runs now judge the weight
overflow count, and it read 0 in each. `bash fpga/flow/synth.sh` on the same
clone synthesizes the design (38,912 LUT4 and 60,106 flip-flops in Yosys's
statistics).

With the assertions on, `python3 scripts/coverage.py --jobs 2` on the same
clone, with every entry of its list but the two new top-level ones (not yet in
`tests/suite.txt`), ran all 40 entries without a failure or a fired assertion
in 17 min 25 s: 96.38% of 5,822 RTL lines, 76 counts files, 109
simulation-only lines left out.

## Out of context

`UNITS="lm_link_supervisor:166 lm_rx_link:200" bash tb/link/synth_ooc.sh
SEED` for seeds 1 to 4. The link RTL of `e70bb14` is that of `ec2f532`, so
the before figures are those of `runs/2026-12-21-link-ooc`; the rx link of
`e70bb14` was run again on seeds 2 and 4 and gave the same figures.

| Unit | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | Registers |
|---|---|---|---|---|---|---|---|
| supervisor, before | 166 MHz | 170.18 | 177.09 | 168.66 | 173.97 | 1,885 | 966 |
| supervisor, after | 166 MHz | 166.06 | 171.20 | 176.99 | 170.42 | 1,944 | 974 |
| rx link, before | 200 MHz | 200.48 | 213.31 | 210.39 | 210.88 | 4,376 | 3,364 |
| rx link, after | 200 MHz | 200.04 | 193.27 | 222.57 | 192.98 | 4,377 | 3,371 |

The supervisor meets 166 MHz on every seed, with 0.06 MHz to spare on seed
1, where the worst path is the register read multiplexer as before. The rx
link misses 200 MHz on seeds 2 and 4. Its worst paths there are lane 6's CRC
step (5.17 ns from `word_q_valid`) and the framer's emitter through
`record_full` (5.18 ns), neither of which the change touches; the seven added
flops move the placement. Two variants of the rx link were placed on seeds 2
and 4 to see how far this goes: the failed mask sent without the search
gating, with the lane's failed flag removed, gave 191.17 and 216.12 MHz; the
mask sent beside the old per-lane flag, which the supervisor would no longer
read, gave 212.40 and 217.16 MHz. Neither was kept, because the choice would
rest on placement chance and the second leaves an unused field.

`lm_top`'s full flag was not run out of context, because no out-of-context
flow covers `lm_top`. The change puts a register between the FIFO count and
the compare, so the core's decision no longer sees the count's subtraction
in the same cycle.

## Not checked

- The rx link's misses on seeds 2 and 4 are open.
- The skew case holds one pointer value for one core cycle. Other orders of
  a skewed reset (the write counter or `write_flush` late) are covered by the
  same argument, that every flop of the flush clears within a core period,
  and are not simulated.
- The dead-lane case covers a failed search followed by a good one. A
  second failure replacing the mask, a mem reset clearing it and a retrain
  after the failure were not simulated, and neither was LANE_STATE across an
  rx reset.
- No full-device place and route, four-state run or netlist run was made.
