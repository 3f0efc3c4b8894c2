# Host bridge and trace capture paths across the device, 2026-12-21

A heap placement of the full device at commit `41683a1` (seed 1, no
floorplan, `fpga/flow/placed_paths.py` on the placed netlist) named a path of
the bridge or trace capture as the worst of four clocks, each one crossing
large parts of the die between two parts of one unit:

| Clock, target | Estimate | Path |
|---|---|---|
| usb, 16.7 ns | 19.75 ns | `usb_fifo.tx_fill` (102,79) through the protocol's byte handshake to the readout FIFO's read enable (30,12) and taken count (24,8) |
| mem, 8 ns | 14.59 ns | `packet_store.read_data_valid` (18,9) through the readout's delivery logic (19,54) to the readout FIFO's write enable (36,21) and write pointer (25,9) |
| tx, 6.67 ns | 10.49 ns | tx framer status (107,72) into the tx register file's read multiplexer (43,64) |
| core, 20 ns | 24.89 ns | `capture.symbol_q[3]` (113,54) through probe 3's window compare (74,54) and take (105,44) to a counter read by the register file (42,73) |

The estimates are rough and only rank paths. Every one of these paths had
logic between two ends that the placer puts wherever their other neighbours
pull them, so the fix in each case is a register at the boundary between
the parts.

## Changes

Bridge, `6f38bdd`:

- usb. The readout FIFO is read into a buffer of two words on usb whose
  ready is a register (`spare_valid`), so the protocol's byte handshake
  (`block_ready`, from `tx_ready`) now ends at that buffer instead of at the
  FIFO's read enable. The FIFO's flush passes a register on its way to the
  protocol, and words in the buffer are dropped when the FIFO flushes.
  `lm_host_usb_fifo` forms `rx_valid` and `tx_ready` from the next pointers
  into registers, which changes no cycle at its ports.
- mem. Store read data and valid pass a register before the readout, and
  the readout's FIFO write passes one before the FIFO. A run is asked for
  after three idle cycles instead of two, because the last word of a run now
  reaches the FIFO count a cycle later.
- Register files. The core, mem and tx register files sample the status
  they read (core counts, store counts and flags, readout state, tx framer
  counts) into registers every cycle. A read of such status returns the
  value of the cycle before the access; the Host chapter's register map now
  says so.

Trace capture, `82b5e5b`:

- Each probe compares symbol and sequence with its window a cycle ahead, on
  the record entering the capture's boundary register, into four flag
  registers. A record that opens or reopens a window loads
  `window_sequence` in its own cycle, so the record right behind it is
  compared with that record's sequence (`same_last`) instead of the
  window's (`window_loaded` selects).
- The captured and dropped counts follow the decision by a cycle. An arm in
  that cycle clears them and drops the count still due, which gives the
  same result as counting and then clearing.
- Register reads are answered from per-probe and group registers filled in
  every cycle from the held address. Write, arm and answer cycles at the
  register port are unchanged.
- A window register write now applies to records that reach the window
  logic from the second core cycle after the write on (the first before).

`fpga/ooc/host/run.sh` runs at most two nextpnr processes by default.

## Out of context, before and after

    BUILD=<out> JOBS=2 bash fpga/ooc/host/run.sh "1 2 3 4"

Run on clean clones. Before is commit `9613ad3`, after is the RTL of
`82b5e5b`.

| Unit | Clock, target (MHz) | Before, seeds 1 / 2 / 3 / 4 | After, seeds 1 / 2 / 3 / 4 |
|---|---|---|---|
| `lm_host` | usb, 80 | 100.55 / 103.57 / 106.01 / 99.86 | 135.50 / 130.51 / 131.54 / 132.26 |
| `lm_host` | mem, 167 | 189.79 / 200.96 / 193.87 / 181.59 | 182.38 / 184.81 / 198.73 / 189.43 |
| `lm_host` | tx, 200 | 299.94 / 304.32 / 298.95 / 300.48 | 281.53 / 305.44 / 283.21 / 277.47 |
| `lm_host` | core, 67 | 295.68 / 285.23 / 278.86 / 287.27 | 252.02 / 273.75 / 292.48 / 270.93 |
| `lm_trace` | core, 67 | 95.50 / 91.63 / 92.49 / 92.28 | 108.37 / 105.66 / 107.28 / 106.70 |
| `lm_trace` | mem, 167 | 167.84 / 184.91 / 180.21 / **147.02** | 178.32 / 179.02 / 178.06 / 181.88 |

| Unit | LUT4 after placement | LUT4 and CCU2C after synthesis | Registers |
|---|---|---|---|
| `lm_host` before | 1,959 | 1,493 and 168 | 1,498 |
| `lm_host` after | 2,053 | 1,597 and 165 | 2,037 |
| `lm_trace` before | 3,208 | 2,228 and 369 | 8,459 |
| `lm_trace` after | 3,291 | 2,311 and 369 | 8,647 |

Every clock of both units is a third above its frequency on every seed
after the change. The bridge's usb clock was limited before by the readout
FIFO's block RAM output through the protocol into the USB FIFO's receive
logic, and now by the protocol's state into a register crossing's source:

    before, seed 1  clk-to-q 4.26  4.26  readout_fifo.array.g_inferred.storage.0.1
                    setup    0.00  9.95  usb_fifo.rx_read_..._LUT4_C_Z_LU
    after, seed 1   clk-to-q 0.40  0.40  usb_fifo.tx_data_LUT4_Z_3_C_TRELLIS_FF_Q_1
                    setup    0.00  7.38  crossing[1].access.source_sync.capture_...

Trace capture's core clock was limited by the window compare through the
take into a buffer's write data (10.91 ns on seed 2) and now by a probe buffer's block RAM output into the spill FIFO's block RAM:

    before, seed 2  clk-to-q 0.40  0.40  capture.symbol_q[3]_TRELLIS_FF_Q_10
                    logic    0.18  6.97  capture.probe3.take_LUT4_Z
                    setup    0.18 10.91  capture.probe3.buffer.storage.0.2
    after, seed 2   clk-to-q 4.26  4.26  capture.probe1.buffer.storage.0.5
                    setup    0.18  9.46  spill_fifo.array.g_inferred.storage.0.1

Trace capture's mem side is the same RTL before and after. Its miss on seed
4 before (147.02 MHz) is the spill FIFO's empty compare into its block RAM's
enable, inside `lm_async_fifo`, which this work may not change; the after
placement happens to keep it short (5.62 ns on seed 3 is the worst).

The bridge of commit `fc048b4` (next section) gives, out of context on
seeds 1 to 4, usb
131.79, 135.74, 137.29, 135.41 MHz, mem 189.50, 195.08, 179.95, 186.43,
tx 270.56, 291.80, 265.04, 284.33 and core 245.88, 293.94, 274.73, 292.31,
with 2,055 LUT4 after placement and 2,101 registers.

## Full device, after

    bash fpga/flow/synth.sh
    SEED=1 PLACER=heap FLOORPLAN=none PNR_OPTS="--no-route --timing-allow-fail \
      --write <run>/placed.json" bash fpga/flow/pnr.sh
    python3 fpga/flow/placed_paths.py <run>/placed.json 3000

Commit `82b5e5b` on a clean clone, synthesis 433 s, placement and the rest
of `pnr.sh` 1,992 s in all. The worst path that starts or ends in the bridge
or trace capture, per clock, in the same rough estimate as the table above:

| Clock, target | Before (`41683a1`) | After (`82b5e5b`) | Worst such path after |
|---|---|---|---|
| usb, 16.7 ns | 19.75 ns | 17.77 ns | `usb_fifo` tx register (107,79) through the protocol (39,73) to the usb block buffer's data (38,50) |
| mem, 8 ns | 14.59 ns (bridge) | 13.38 ns (trace spill), 9.49 ns (bridge) | spill writer's `shift` (36,56) through `entry_taken` (56,7) to a stage register's reset input |
| tx, 6.67 ns | 10.49 ns | 4.88 ns | tx register file select into its read data |
| core, 20 ns | 24.89 ns | 18.10 ns | probe 1's window flags (72,86) through its take (75,29) into its buffer's write data (67,9) |

The tx and core paths of the brief are gone and the bridge's mem path is
under 9.5 ns. The usb path still crossed the die twice: the chip's
`tx_ready` at the pins reached the protocol, whose `block_ready` then chose
the buffer's next word by the readout FIFO. Commit `fc048b4` has the
protocol copy a block word into a register of its own when it starts the
word's bytes and take it from the buffer then, so that `block_ready` depends
on the protocol's state and the buffer's tag only. That commit was not
placed on the full device. The trace spill writer's stage path on mem is a
path of trace capture that no change here touched, the worst mem path of
the placement, and is left open.

## Tried and left out

Each word that the trace reader pushes was passed through a register before
the spill FIFO, and the reader pushed on a registered FIFO count that kept
eight words free, so that the probe buffers' block RAM outputs and the
FIFO's full compare would no longer meet in one cycle. The unit and readout
benches passed, and a margin of one word was caught by an assertion that the
FIFO takes every word. Out of context (seeds 1 to 4, one nextpnr at a time)
the core clock was no faster, 100.92, 106.07, 103.22 and 107.24 MHz, now
limited by probe 1's window flags through the take into its buffer's write
data (9.91 ns on seed 1). The mem clock, whose logic the step did not touch,
missed on seeds 3 and 4 (148.85 and 159.69 MHz) at the spill FIFO's empty
compare into its block RAM's enable (6.72 ns) and its block RAM output into
the word registers (6.26 ns). The step was reverted.

## Checks

Commit `82b5e5b`, clean clone, `python3 scripts/run_suite.py --group host
--group top --group top-host --group top-resets --jobs 3`: top-level, long,
faults, full-store, planted, trace-readout, outage, replay-reset,
store-flags, resets, reset-mem and reset-mem-record passed. The two host
entries failed in that run because the disk filled up while their benches
were built (`No space left on device`). They were run again with `--group
host` on a clean clone of `896bdac`, which adds the bench case and planted
faults below to `82b5e5b`, and passed (`suite: 2 passed, 0 failed`, 12
planted faults caught).

The final state was run the same way, all four groups on a clean clone of
`40cb1b4` (which holds `6b5a140`): `suite: 15 passed, 0 failed`, top-level
trace readout 175.3 s and store-flags 22.0 s among them.

In the working tree of `82b5e5b`, `make -C tb/host_smoke test` passed (host,
unit, unit-region, readout, trace with 10 tags and 0 differences,
trace-packets, trace-drops) and `make lint` found no problem.

The unit bench had no record in the cycle after the one that opens a
window, so a copy that compares that record with the old window sequence
passed it. The bench now offers such a pair on probes 1 to 3 in a window of
a new packet, and two planted faults were added: that comparison
(`window-load-ignored`, caught as a missing record) and the usb block
buffer's second word lost (`block-spare-lost`, caught as block status 2).
A third candidate, a run asked for after one idle cycle instead of three,
was not caught by the host bench and was not added: no bench fills the
readout FIFO to within a word of full.

## Not run

Hold timing, seeds beyond 4, the full device routed with these units, and
the coverage and four-state runs.
