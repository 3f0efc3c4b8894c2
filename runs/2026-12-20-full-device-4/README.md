# Full device, run 4, 2026-12-20

Run 3's netlist (commit `dbec2fa`) was placed and routed again without a
time limit, with other seeds, the second router and the default placer, and
four later netlists followed as the fixes below landed. Every run used

    NETLIST=<netlist> SEED=<n> PNR_OPTS=--timing-allow-fail bash fpga/flow/pnr.sh

(`fpga/flow/pnr.sh` takes `NETLIST`, `PLACER` and `PNR_OPTS` from commit
`b27f53d` on; `--timing-allow-fail` only lets a trial run write its result,
and a release run takes none). The placement estimates come from the same
seeds run with `--no-route`, whose placement equals that of the routed run.

## Result

Run A is the first full-device run that routed. It is run 3's placement of
commit `dbec2fa` on seed 1, routed by router1 without a limit: every one of
the 311,107 arcs was routed after 14,675 s, and nextpnr finished normally.
Its timing misses four of the five clocks:

| Clock | Target | Achieved, routed | Placement estimate |
|---|---|---|---|
| core_clk | 50 MHz | 47.99 MHz | 40.26 MHz |
| mem_clk | 125 MHz | 80.85 MHz | 68.64 MHz |
| rx_sclk | 150 MHz | 103.49 MHz | 97.22 MHz |
| tx_sclk | 150 MHz | 133.23 MHz | 100.24 MHz |
| usb_clk | 60 MHz | 87.00 MHz (met) | 68.00 MHz |

    utilization
      LUT4                         69816 of  83640   83.5 %
      registers                    52002 of  83640   62.2 %
      DP16KD                         125 of    208   60.1 %
      MULT18X18D                      88 of    156   56.4 %
      I/O                            142 of    365   38.9 %
      PLL                              2 of      4   50.0 %

The script's last two steps (picture and summary) did not run, because
`fpga/flow/pnr.sh` was edited while the run was going; both were run by hand
afterwards with the same scripts on the run's own report and configuration.

The routed critical paths, one per clock (nextpnr's report, shortened):

    core_clk 20.84 ns (7.43 logic, 13.41 routing)
      clk-to-q  4.26  core.replay_fifo.array.storage.0.3.DOB13
      ... slot.is_data, slot.open_store, slot.open_now         (74,23) -> (63,21)
      routing   1.67  -> core.core.reenc.slot_start             (63,21) -> (29,21)
      routing   1.98  core.core.reenc_beat_valid                (42,21) -> (13,20)
      setup           core.core.slot.open_kind ... DI
    mem_clk 12.37 ns: the host readout's run_bursts count compare, a chain of
      LUTs and carries at (64..72, 14..18)
    rx_sclk 9.66 ns (2.38 logic, 7.29 routing)
      record_fifo.write_gray -> read_open_sync settle logic -> record_fifo.push
      (17,45) -> (14,52) -> (14,67) -> rx_link.framer.last_word (11,52)
    tx_sclk 7.51 ns (1.84 logic, 5.67 routing)
      tx_link.framer.ring_write -> tx_link.core_reset_sync -> ring_write -> start_queue
    usb_clk 11.49 ns: host readout FIFO block RAM output (4.26) -> usb_fifo tx_data

Later commits changed the logic of three of these paths: the core front
end now enters through registers (2d58c3a), the tx framer was reworked for
timing out of context (efffe84), and the host readout registers its FIFO
count before the room compare (cf551d4). No routed run of those commits has
finished yet. The rx path, the record FIFO's write-side push into the rx
framer's last-word logic, is unchanged.

The other runs:

| Run | Commit | Placer, router, seed | Routing when recorded |
|---|---|---|---|
| A | dbec2fa | static, router1, 1 | routed, 14,675 s |
| B | dbec2fa | static, router1, 2 | stopped at 1,740 s, 151,379 arcs left |
| C | dbec2fa | static, router2 `--router2-alt-weights --threads 4`, 1 | stopped after iteration 22, overuse flat at about 34,800 wires from iteration 17 |
| D | dbec2fa | heap `--placer-heap-beta 0.75`, router1, 1 | stopped at 1,176 s, 297,317 arcs left (static placer: about 157,000 at that point) |
| G | 674fa77 | static, router1, 1 | stopped at 3,232 s, 145,505 arcs left |
| I1 | 01ff784 | static, router1, 1 | stopped at 5,221 s, 136,351 arcs left |
| I2 | 01ff784 | static, router1, 2 | 26,970 arcs left after 10,931 s, running |
| J1 | d18ad78 | static, router1, 1 | stopped at 3,214 s, 158,589 arcs left |
| J2 | d18ad78 | static, router1, 2 | 30,600 arcs left after 8,673 s, running |
| J3 | d18ad78 | static, router1, 3 | stopped at 3,131 s, 143,159 arcs left |
| L1 | dc4c7bc | static, router1, 1 | 127,713 arcs left after 3,708 s, running |
| L2 | dc4c7bc | static, router1, 2 | 154,219 arcs left after 3,599 s, running |

Placement estimates (MHz), as nextpnr prints them before routing:

| Commit, seed | core_clk 50 | mem_clk 125 | rx_sclk 150 | tx_sclk 150 | usb_clk 60 |
|---|---|---|---|---|---|
| dbec2fa, 1 (run 3) | 40.26 | 68.64 | 97.22 | 100.24 | 68.00 |
| 674fa77, 1 | 46.56 | 60.03 | 94.38 | 112.88 | 86.63 |
| 01ff784, 1 | 42.40 | 59.32 | 121.55 | 130.17 | 95.90 |
| 01ff784, 2 | 46.30 | 70.47 | 106.33 | 140.37 | 93.14 |
| d18ad78, 1 | 46.91 | 81.14 | 102.85 | 111.40 | 97.70 |
| d18ad78, 2 | 45.06 | 79.07 | 146.89 | 105.49 | 85.56 |
| d18ad78, 3 | 41.15 | 67.75 | 109.21 | 107.54 | 84.01 |
| dc4c7bc, 1 | 45.59 | 80.01 | 141.96 | 75.51 | 83.93 |
| dc4c7bc, 2 | 43.26 | 88.72 | 146.89 | 93.34 | 100.69 |

Utilization of d18ad78 as placed (run J1):

    Info:         TRELLIS_COMB:   70912/  83640    84%
    Info:           TRELLIS_FF:   52911/  83640    63%
    Info:               DP16KD:     125/    208    60%
    Info:           MULT18X18D:      88/    156    56%
    Info:           TRELLIS_IO:     142/    365    38%
    Info:                 DCCA:      13/     56    23%

Carry cells are 33,262 of the LUT4s. The 13 DCCAs are the five clocks and
the eight domain resets.

![units of run A](placement.png)

Units of run A (commit dbec2fa, seed 1), drawn by `fpga/flow/unit_spread.py`
from the same placement written with `--no-route`:
weight lanes red and orange, tracker lanes and power unit greens, pilot
loops purple, re-encoder yellow, slot controller grey, trace capture cyan,
rx link and supervisor blues, packet store pink, SDRAM controllers dark red,
host bridge black, tx link teal. The white rows are the block RAM and
multiplier rows. The Floorplan document gives the table of the later commit 01ff784 on seed 2.

Where the router is short of wires: router2 (`--threads 4
--router2-heatmap`) was run for 13 iterations on the placement of I2 (the
placed design of 01ff784 seed 2 read back with `--no-pack --no-place`). Its
overuse fell from 138,847 to 28,206 wires by iteration 7 and then rose again
to 33,520, so it was stopped. In its congestion map of iteration 7 the 12
hottest of 130 blocks of 10 by 10 tiles hold a third of the overuse, all at
x 20 to 90 and y 40 to 80, where the two weight lanes meet. The rows y 50 to
70 hold 43% of the overuse, and a second band at y 20 to 30, over the
trackers and the pilot loops, 12%.

## Cause and fix

nextpnr prints no critical path before routing, so the paths were read from
the placed designs with `fpga/flow/placed_paths.py`, which times the placed
netlist with a routing delay that grows with distance (0.076 ns per tile
step, the first five steps counted twice) and fixed cell delays (LUT
0.22 ns, carry 0.04 ns per bit, block RAM clock-to-output 2.9 ns). On run
3's placement its clock figures were 1 to 18% below nextpnr's estimates.
It named these paths:

- Every domain reset went from its synchronizer through one inverter LUT to
  300 to 3,000 reset inputs in the fabric (rx 3,042, core 2,962, mem 2,445,
  tx 993, usb 514). These nets were the worst rx and tx paths and loaded the
  router with about 10,000 long arcs. The resets of lm_top, the tx link's
  reset, the rx link's reset register and keep reset and the platform's mem
  reset now leave through `lm_global_buffer`, a DCCA in synthesis
  (commits 674fa77, 6a879dd, 6b45f00, d18ad78). With them, run I2 had
  63,079 arcs left after 3,003 s, where run A had 81,680 after 2,914 s.
- mem: the bridge's register request reached the link supervisor's decode
  and read multiplexer across the device in one cycle (17.8 to 20.0 ns
  estimated). The supervisor now registers its port on entry (01ff784). The
  platform's mem reset reached the SDRAM I/O registers along the whole top
  edge from a synchronizer placed by the left edge (20.1 ns); it is now
  global (d18ad78). The worst mem paths left in 01ff784 are broadcasts inside
  the packet store, which runs along the top edge from x 35 to 120:
  `store_ready` and the writer's and reader's free, room and ring-restart
  decisions (15.0 to 16.6 ns estimated against 8 ns).
- core: the replay FIFO's block RAM output drove the slot controller's
  beat-0 classification, its open decision and the re-encoder's slot start,
  beat valid and stream memory writes in one cycle (23.5 to 26.8 ns
  estimated against 20 ns), and a register write to trace capture reached
  the probes' take and buffer addressing in one cycle (22.8 ns). Trace
  capture now acts on an arm or disarm a cycle after the write (fde810a,
  after the J netlists). The front end is being pipelined in the core.
- rx, tx and usb: after the resets, the estimates of d18ad78 are 103 to 147
  and 105 to 111 MHz for the links and 84 to 98 MHz for usb (target 60).

## Not run

Hold timing (nextpnr reports none), the routed delays of the clock
crossings, a bitstream, and the later fixes of trace capture (fde810a) and
the core front end in a full-device run.
