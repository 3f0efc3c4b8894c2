# Long paths of the full device, out of context, 2026-12-21

The first routed full-device run and the placement estimates of later
commits (`runs/2026-12-20-full-device-4`) showed three groups of long paths
outside the core's own logic: the four trace probe buses crossing the core
to trace capture, the packet store's edges on mem (about 13 ns estimated
against 8 ns), and the host readout's room compare on mem (12.37 ns in run
A). The units touched here were placed and routed alone before and after,
on seeds 1 to 4, each clock constrained a third above its frequency:

    bash fpga/ooc/host/run.sh "1 2 3 4"                 (JOBS=2, UNITS=lm_trace for the after run)
    SEEDS="1 2" bash fpga/ooc/store/run.sh; SEEDS="3 4" bash fpga/ooc/store/run.sh
    sh tb/sdram/synth_ooc.sh <seed>                      (lm_mem_store, 125 MHz asked, 167 MHz margin)

"Before" is a clean clone of `8992ffd`. "After" is the RTL committed as
`4e2d794` (trace capture) and `bd54742` (packet store, arbiter and
controller), run in a clone of `8992ffd` with those files in place before
the commits. All figures are nextpnr's routed maximum frequency in MHz.

| Unit | Clock, margin | Before, seeds 1 / 2 / 3 / 4 | After, seeds 1 / 2 / 3 / 4 |
|---|---|---|---|
| `lm_trace` | core, 67 | 85.7 / 90.2 / 93.7 / 92.0 | 93.8 / 101.2 / 96.1 / 101.0 |
| `lm_trace` | mem, 167 | 184.3 / 187.8 / **167.0** / **141.6** | **164.6** / 184.9 / 182.9 / 182.2 |
| `lm_packet_store` | mem, 167 | 168.8 / 174.4 / 168.7 / 183.4 | **166.1** / 175.3 / 176.6 / 170.9 |
| `lm_mem_store` | mem, 167 | 185.9 / 231.8 / 202.9 / 207.9 | 196.2 / 208.3 / 206.9 / 203.7 |
| `lm_host` | mem, 167 | 184.5 / 184.6 / 194.3 / 193.6 | not run, RTL unchanged |

Figures in bold miss the margin. `lm_host` keeps usb at 99.2 to 105.9 and
core and tx far above their margins (before run).

| Unit | LUT4 before | LUT4 after | Registers before | Registers after |
|---|---|---|---|---|
| `lm_trace` | 3,224 | 3,210 | 4,363 | 8,459 |
| `lm_packet_store` | 2,752 | not kept | 1,845 | not kept |
| `lm_mem_store` | 777 | 798 | 579 | 583 |

## Causes and fixes

Trace probes. Each probe bus went from its point in the core straight into
the boundary register of trace capture, and from there through the window
compare and the buffer's take decision into the buffers. In the placement of
`dc4c7bc` that boundary register sat by the core (82, 23) while the take
logic and buffers of probe 2 were at (52, 49) and (64, 73), 20.4 ns against
20 ns. Every probe bus with its valid, kind and sequence number now passes
`PROBE_STAGES` (2) plain registers in `lm_trace`, 2,048 bits a stage, with
no logic between them, so the placer can spread the distance over three
register hops. A record reaches the window logic three core cycles after
its probe point (Host chapter, Probe records). Out of context the core clock
rose by 3 to 11 MHz on every seed; the worst path is still the boundary
register into a buffer's write port:

    before seed 1  capture.symbol_q[3] -> capture.probe3.buffer.storage.0.7.ADA3  11.67 ns (2.04 logic, 9.64 routing)
    after seed 1   capture.symbol_q[1] -> capture.probe1.buffer.storage.0.4.DIA13 10.67 ns (2.45 logic, 8.22 routing)

Packet store. Three edges were cut. The writer's drain took the record
FIFO's valid, so the FIFO by the rx link reached abort, commit and every
pointer enable along the top edge in one cycle (13.8 ns estimated at
`dc4c7bc`, `record_fifo.read_open -> writer.drain -> writer.commit ->
writer.room`). The drain is now decided from registers only, and the writer
does not read the FIFO in a cycle that may drain. The reader acted on
`read_data_valid` from the arbiter at the pins (13.5 ns estimated,
`read_data_valid -> reader.replay_entry -> reader.beat_number`); it now
registers the read word and its valid at its edge, one cycle of latency
that no port of the store states. The arbiter's `wr_ready` was a decode of
the controller's `wr_pull` at the pins, routed to the writer's output
register and pull counters (12.4 ns estimated); it is now a register formed
from the controller's pull and tag of the next cycle (`wr_pull_next`,
`wr_tag_next`, added to `lm_sdram_ctrl`), with the same value in every
cycle, which an assertion in `lm_mem_arbiter` checks. Out of context the
store's slowest paths were already within 0.3 ns of the 6 ns margin on
every seed, and they now sit in the writer's protocol flag on seed 1:

    before seed 1  record_valid_TRELLIS_FF_DI -> writer.room ... CE          5.92 ns (1.48 logic, 4.45 routing)
    after seed 1   writer ... -> writer.protocol -> store_protocol_error.CE  6.02 ns (1.65 logic, 4.37 routing)

Host readout. The run A path was the readout FIFO's count, decoded from
gray code and subtracted inside `lm_async_fifo`, into the room compare of
`lm_host_readout`. Commit `cf551d4`, after run A's netlist, already
registers the count before the compare, which the readout's two settling
cycles allow. The readout was not changed here. What is left on that path is
the FIFO's own decode and subtraction into the readout's count register
(5.42 ns out of context, seed 1, before run).

## Tried and reverted

Two further changes to the store were placed on all four seeds and made it
worse, so they were not committed. Registering the writer's protocol flag
before the sticky bit gave 161.0 / 162.8 / 170.0 / 163.9 MHz, with the
reader's free enables and the writer's abort as the new limits. Writing the
reader's free-pointer load enable as one flat term on top of that gave
157.9 / 155.7 / 161.5 / 156.7 MHz. The store has many paths of 5.9 to 6.4
ns, and which one limits a seed follows the placement.

## Checks

Store bench 32 of 32 runs, untimed 27 of 27, its four planted faults, the
store smoke test, and the SDRAM efficiency (96.1%), saturate and reset
harness runs pass with the committed store RTL. The drain assertion fired
in the store bench with a planted `DRAIN_WAIT` and `DRAIN_QUIET` of 0 (29 of
32 runs passed); the `wr_ready` assertion fired in the SDRAM harness with
the registered ready taken from the current tag instead of the next one.
`tb/host_smoke` (all benches) and the top-level trace readout (`make -C
tb/top trace AREA=tb_top_host`: 908 records, 10 tags, no difference, the
flipped bit caught) pass with the probe stages.

## Not met or not run

- `lm_trace` mem misses 167 MHz on one seed before and after (141.6 and
  167.0 before on seeds 4 and 3, 164.6 after on seed 1). The path is the
  empty compare inside the spill FIFO (`lm_async_fifo`) that enables its
  block RAM, with the block RAM placed up to 62 tiles from its control
  logic (`spill_fifo.fetch (70,52) -> (8,46)`, 2.79 ns). The probe stages
  do not touch it.
- `lm_packet_store` misses 167 MHz by 0.9 MHz on seed 1.
- No full-device placement was made with these changes, so the effect on
  the placed paths of the whole design is not measured.
- The Murphi models were not run again. They contain no port stage of the
  store, and the order of events they check did not change.
- Hold timing (nextpnr reports none).
