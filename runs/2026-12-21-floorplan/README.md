# Floorplan, hold check and route time, 2026-12-21

Every full-device run here places the netlist of commit `8992ffd`,
synthesized by `fpga/flow/synth.sh`, on seed 1 with nextpnr-ecp5 0.11.1.
Placement runs used a copy of `fpga/flow/pnr.sh` with

    SEED=1 PLACER=<placer> PNR_OPTS="--no-route --timing-allow-fail [--pre-place floorplan.py] \
      [--placer-heap-cell-placement-timeout 0] --write <run>/placed.json" bash pnr.sh

and routing runs read a placed design back with
`NETLIST=<run>/placed.json PNR_OPTS="--no-pack --no-place --timing-allow-fail"`.
`floorplan.py` is `fpga/constraints/floorplan.py` as committed with this
record. The placement estimates are nextpnr's own, printed after placement.

| Run | Placer | Floorplan | Result |
|---|---|---|---|
| P0 | static | none | placed in 34 min 20 s |
| F1s | static | first floorplan, regions by instance name, the whole host bridge in the usb box | stopped after 51 min, 30 min of it in strict legalization |
| F1h | heap | first floorplan | failed: a carry chain, part of whose cells the packer had renamed and left without a region, could not be legalized |
| F2h, attempts 1 to 3 | heap | regions by clock and instance name | failed: the constant driver and then a distributed RAM cell of the USB FIFO found no legal place within 10,000 attempts |
| F2h | heap, no attempt limit | `floorplan.py` | placed in 33 min 42 s |
| P0h | heap, no attempt limit | none | placed in 29 min 36 s |
| F2s | static | `floorplan.py` | placed in 25 min 26 s |
| R0 | route of P0 | none | stopped after 3,991 s, 76,561 of 310,982 arcs left |
| R2 | route of F2h | `floorplan.py` | stopped after 741 s, 295,495 of 310,750 arcs left |
| R3 | route of F2s | `floorplan.py` | stopped after 2,586 s, 81,071 of 311,146 arcs left |

## The floorplan holds with the static placer

The first floorplan tied every cell of the host bridge to the usb box. The
static placer applies a region only when it legalizes a cell (Floorplan
chapter, Placers and regions), and its global placement had put the bridge
in the upper right corner next to the packet store, whose registers its mem
side reads. The legalizer's widening search for 3,706 cells about 60 tiles
from their box had not finished after 30 minutes (F1s). The floorplan of
this record ties flops by clock, so only the usb side of the bridge (1,116
cells) goes to the usb box, and the static placer legalized it without delay
(F2s). The heap placer holds it too (F2h), once its limit of 10,000 attempts
per cell is lifted.

Tied cells outside their box, `fpga/flow/unit_spread.py --regions`:

| Region | Box x | Box y | Tied cells | Outside, F2s (static) | Outside, F2h (heap) |
|---|---|---|---|---|---|
| rx | 2 to 26 | 36 to 93 | 7,732 | 0 | 1 |
| record_writer | 2 to 30 | 2 to 60 | 1,346 | 1 | 1 |
| sdram | 2 to 124 | 2 to 20 | 4,000 | 1 | 10 |
| tx | 100 to 124 | 44 to 88 | 4,213 | 0 | 1 |
| usb | 74 to 124 | 78 to 93 | 1,116 | 1 | 0 |

The check fails on both, on 3 and 13 LUTs. They were moved by the
simulated-annealing refinement that ends both placers. Its swap move
(`try_swap_position` in nextpnr's `placer1.cc`) draws the new bel of the
moving cell inside that cell's region but checks no region for the cell it
displaces, so a tied cell can be swapped out by a neighbour. On P0 the host
bridge lies entirely outside the usb box, and 4,897 cells that the first
floorplan tied by name lie outside its boxes.

Where the units lie (`fpga/flow/unit_spread.py`), centre and the box of the
middle 80% of their cells:

| Unit | P0 | F2s | F2h | P0h |
|---|---|---|---|---|
| rx link | 9, 73: 3 to 19, 48 to 89 | 9, 64: 3 to 14, 45 to 83 | 15, 81: 6 to 24, 71 to 91 | 9, 70: 3 to 15, 51 to 90 |
| record writer | 48, 11: 16 to 86, 5 to 18 | 21, 14: 14 to 26, 7 to 21 | 8, 28: 2 to 14, 19 to 45 | 5, 18: 2 to 9, 7 to 25 |
| packet store | 86, 5: 55 to 122, 2 to 9 | 24, 9: 4 to 101, 3 to 17 | 12, 11: 3 to 27, 4 to 18 | 21, 13: 8 to 41, 4 to 21 |
| SDRAM controllers | 95, 4: 53 to 112, 2 to 6 | 35, 7: 21 to 52, 2 to 16 | 23, 7: 5 to 82, 2 to 18 | 21, 6: 4 to 90, 2 to 12 |
| host bridge | 106, 17: 83 to 122, 8 to 28 | 88, 68: 30 to 120, 20 to 91 | 62, 76: 10 to 107, 48 to 91 | 26, 50: 9 to 45, 23 to 85 |
| tx link | 114, 65: 107 to 123, 48 to 77 | 118, 73: 110 to 123, 60 to 86 | 115, 72: 104 to 123, 57 to 85 | 116, 81: 110 to 123, 72 to 91 |
| weight lane 0 | 90, 69: 55 to 119, 38 to 90 | 90, 68: 66 to 115, 44 to 89 | 80, 52: 57 to 104, 14 to 86 | 66, 59: 33 to 106, 39 to 81 |
| weight lane 1 | 56, 66: 23 to 94, 47 to 87 | 33, 57: 10 to 58, 28 to 83 | 95, 52: 70 to 120, 27 to 78 | 80, 68: 51 to 113, 48 to 89 |

The host bridge row covers both of its sides; its usb side is in the usb
box, its mem side lies free.

![units of F2s](placement.png)

Units of F2s with the region boxes in black, drawn by `fpga/flow/unit_spread.py
--png`: weight lanes red (lane 0) and orange (lane 1), tracker lanes and power
unit greens, pilot loops purple, re-encoder yellow, trace capture cyan, rx
link and supervisor blues, record writer light pink, packet store pink, SDRAM
controllers dark red, host bridge black, tx link teal, white rows block RAM
and multipliers.

## Placement estimates

| Clock, target (MHz) | P0 | F2s | F2h | P0h |
|---|---|---|---|---|
| core_clk, 50 | 53.95 | 54.16 | 47.56 | 45.62 |
| mem_clk, 125 | 74.09 | 72.36 | 72.99 | 88.77 |
| rx_sclk, 150 | 133.73 | 141.84 | 149.45 | 145.62 |
| tx_sclk, 150 | 74.33 | 112.16 | 117.04 | 96.07 |
| usb_clk, 60 | 87.10 | 74.27 | 99.45 | 56.26 |
| wire length after refinement | 716,511 | 668,978 | 966,526 | 905,771 |

The wire length is the refinement's own measure, the same for both placers.
`fpga/flow/placed_paths.py` names these worst paths:

- tx, P0 15.97 ns: from the tx framer at (106, 47) through the read side of
  the weight FIFO, which the static placer left at (53, 45) next to its core
  side, and back. F2s 9.49 ns, inside the tx domain at the right edge.
- usb, F2s 13.74 ns: from the readout FIFO's block RAM at (105, 46), which
  no region takes, to the USB FIFO's send logic in the usb box.
- core, all runs: inside a weight lane or trace capture (P0 21.02 ns, F2s
  21.46 ns, F2h 24.69 ns, P0h 25.78 ns).

The heap placer has a quarter to a third more wire than the static placer on
this design with and without regions, and it loses the core clock. Without
regions it puts the host bridge by the left edge (usb 56.26 MHz).

## Route time

Router1's progress (`fpga/flow/route_progress.py`): arcs left at the end of
each span, and over the span the seconds per 1000 arc routings, the share of
routings that ripped up another arc and the arcs finished per routing.

| Run | Arcs | Left at 300 s | Left at 1000 s | Left at 2000 s | Left at 3000 s | Left at 4000 s | s per 1000 routings, with rip-up, arcs per routing, in the first 300 s |
|---|---|---|---|---|---|---|---|
| A (run 4, dbec2fa) | 311,107 | 245,243 | 160,879 | 104,506 | 81,680 | 63,613 | 2.90, 13%, 0.64 |
| R0 (P0) | 310,982 | 238,084 | 167,978 | 116,253 | 94,476 | 76,561 | 2.01, 24%, 0.49 |
| R2 (F2h) | 310,750 | 300,593 |  |  |  |  | 7.60, 43%, 0.26 |
| R3 (F2s) | 311,146 | 226,091 | 148,718 | 100,368 |  |  | 2.04, 19%, 0.58 |

Run A of run 4 (commit dbec2fa, static, seed 1) shows what makes router1
slow. A routing costs six times more at the end than at the start (17.65 s
per 1000 routings in its last 4,700 s against 2.90 s in its first 300 s),
because the arcs left lie in the congested area where the search spreads
wide, and half of the late routings rip up another arc, so only 0.06 to 0.10
arcs are finished per routing against 0.64 at the start. Router2 on run 4's
placement I2 stopped improving at iteration 7 with 28,206 overused wires,
most of them where the weight lanes meet (run 4). Both point at routing
demand above the fabric's supply in that area, which the placement must
spread or the weight engine must lower. R0, run A's flow on commit
8992ffd, is slower than run A from 1000 s on. The heap placement with the
floorplan (R2) routes several times slower from the start (7.60 s per 1000
routings and 43% rip-ups in its first 300 s).

No route finished, so the two-hour target for a full route is not met by
any run here. R3, the flow as committed (static placer with the floorplan),
had 81,071 arcs left after 2,586 s, against 103,252 for R0 without the
floorplan at 2,582 s and 88,772 for run A at 2,582 s, when it was stopped.
Its routings start with fewer rip-ups and finish more arcs each than R0's,
and it stays ahead of both, but its cost per routing rises in the same way,
so whether it ends within two hours is open.

The committed flow on the netlist of 78dfa98, which carries the smaller
weight engine (`SEED=1 PNR_OPTS="--no-route --timing-allow-fail --write ..."
bash fpga/flow/pnr.sh` in a clean clone), placed in 14 min 30 s with 8 of
18,657 tied cells outside their boxes and estimates core 47.18, mem 84.45,
rx 127.29, tx 109.87 and usb 62.42 MHz. No run without the floorplan was
made on that netlist.

## Hold

`tests/cases/hold/run.sh`, in clean clones of db70356 and 78dfa98 as suite entry
`fpga | hold-planted`: the clean design passes, the planted one fails with

    hold (nextpnr, after routing)
      violations                       1  MISSED
        path 'posedge clk_late' -> 'posedge clk$TRELLIS_IO_IN'

although nextpnr ran with `--timing-allow-fail` and exited 0, and the
placement-only run fails with `hold not analysed`. nextpnr's report of the
planted path: clk-to-clk -1.44 ns, clk-skew -2.22 ns, clock-to-output
0.33 ns, routing 0.51 ns, hold -0.23 ns, total -3.05 ns. It reports no hold
violation on the opposite path, from `clk` into a flop on `clk_late`, whose
data arrives 0.86 ns after the launch edge while the capture edge comes
about 3 ns after it. Run A's log (routed, dbec2fa) holds the post-route
report and no hold violation.

## Small region test

`region_test/run.sh`: four chained 32-bit pipelines of eight adder stages
(`pipelines.v`), out of context, seed 1, pipeline b and its carry chains tied
to the box x 2 to 15, y 2 to 15 by `tie_corner.py` (743 cells):

| Placer | Fmax (MHz) | a, in the box | b, in the box | c, centre | d, centre |
|---|---|---|---|---|---|
| heap | 246.37 | 711 of 715 | 715 of 715 | 19, 7 | 26, 7 |
| static | 170.91 | 477 of 715 | 715 of 715 | 59, 91 | 92, 91 |

## Not run or open

- No full-device route of the floorplan finished when recorded.
- A route, and a placement without the floorplan, of the netlist with the
  smaller weight engine; the clean clone of 78dfa98 packs it at 56,592 LUT4
  (67.7%) and 151 of 156 multipliers.
- Ties for block RAMs by the clock of their ports (the readout FIFO's RAM
  behind the worst usb path), a box for the core, and router2 or
  `--tmg-ripup` on the floorplan's placement.
- Register stages that let a placer pull a domain to its edge, and anchored
  cells; both need changes outside the flow.
- The 3 tied cells outside their box on F2s.
