# Host bridge and trace capture out of context, 2026-12-20

Commit `a686e3d` (the RTL of `fd399ef` and a reflowed Host chapter). The
host bridge (`lm_host`) and trace capture (`lm_trace`) were synthesized alone
(`read_slang`, `synth_ecp5 -nowidelut`) and placed and routed with
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer
static` on seeds 1 to 4, each clock constrained a third above its frequency
(usb 80, core 67, mem 167, tx 200 MHz). The script now runs at most three
nextpnr processes at once.

    bash fpga/ooc/host/run.sh "1 2 3 4"
    make lint
    make -C tb/host_smoke test
    make -C tb/host_smoke planted
    make -C tb/top test

The figures below come from a clean clone of `a686e3d`. The "before" column
is the bridge and trace RTL of `7086281` placed by the same script with the
wrappers of `a686e3d`. The asynchronous FIFO gained a counter of words taken
(`d3f3f55`) in the meantime, which moved the two units from 1,945 and 3,101
LUT4 to 1,980 and 3,113 before any change here. At `7086281` itself seeds 1
and 2 gave the figures of the unit run of 2026-12-20 again (bridge mem 138.2
and 148.0 MHz, trace mem 157.5 and 159.4 MHz).

| Unit | Clock, target (MHz) | Before, seeds 1 / 2 / 3 / 4 | After, seeds 1 / 2 / 3 / 4 |
|---|---|---|---|
| `lm_host` | mem, 167 | 140.4 / 140.3 / 142.1 / 151.8 | 184.5 / 184.6 / 194.3 / 193.6 |
| `lm_host` | tx, 200 | 201.7 / 210.6 / 182.3 / 192.4 | 277.6 / 278.9 / 284.9 / 298.2 |
| `lm_host` | usb, 80 | 97.2 / 96.1 / 96.3 / 101.2 | 105.3 / 99.2 / 100.4 / 105.9 |
| `lm_host` | core, 67 | 225.1 / 241.7 / 207.0 / 228.5 | 245.9 / 280.9 / 217.6 / 265.1 |
| `lm_trace` | mem, 167 | 153.7 / 129.6 / 141.6 / 120.3 | 189.7 / 189.6 / 188.2 / 172.3 |
| `lm_trace` | core, 67 | 100.6 / 99.7 / 99.4 / 98.5 | 90.2 / 87.4 / 103.8 / 96.5 |

| Unit | LUT4 before | LUT4 after | Registers before | Registers after | DP16KD | Plan LUTs |
|---|---|---|---|---|---|---|
| `lm_host` | 1,980 | 1,980 | 1,476 | 1,498 | 2 | 1,800 |
| `lm_trace` | 3,113 | 3,207 | 4,209 | 4,354 | 46 | 2,800 |

Every clock meets its target on all four seeds. LUT4 is nextpnr's
TRELLIS_COMB count, in which a carry cell counts twice.

## Causes and fixes

Bridge, mem. The readout compared the readout FIFO's count, taken straight
from the FIFO's gray decode and subtraction, with the room a run needs, in
one cycle (7.23 ns on seed 1 at `7086281`):

    clk-to-q  0.40  0.40 Source readout_fifo.read_pointer_sync.capture_TRELLIS_FF_DI.Q
       setup  0.00  7.23 Source readout_cmd_ready_..._TRELLIS_FF_Q.DI
    2.83 ns logic, 4.41 ns routing

The count now passes a register first. A run is asked for only after two
settling cycles in idle, and the last word of a run reaches that register
in time, so no latency changed. The FIFO's write enable no longer waits for
a 17-bit compare of the words left, which the readout keeps as a flag with
the end of the start skip. The next limit was the register read
multiplexers, six LUTs from the request's address (6.11 ns on seed 1, and
5.49 ns in tx on seed 3 before). `lm_host_target` holds the request fields
from the cycle before `reg_request`, so the register files now decode the
address into a register in that cycle, and an assertion in `lm_host_target`
checks the hold in every bench. The block start's zero answer, which the
protocol never reads, lost its multiplexer. What limits the bridge's mem
clock now is the gray decode inside the readout FIFO (5.42 ns on seed 1):

    clk-to-q  0.40  0.40 Source readout.fifo_used_CCU2C_S1_B1_TRELLIS_FF_Q_1.Q
       setup  0.00  5.42 Source readout_cmd_ready_..._TRELLIS_FF_Q.DI

Trace capture, mem. The spill writer decided in one cycle whether a word
entered its burst stage and shifted the stage on that decision, so the
enable of 512 stage registers came out of four to six LUTs, and on some
seeds the net crossed the die twice (8.31 ns on seed 4 before):

    routing  1.86  5.44 Net wr_ready_LUT4_B_Z[0] (22,51) -> (42,42)
                        Sink spill.shift_LUT4_Z.C
    routing  1.89  7.51 Net wr_ready_LUT4_C_Z_LUT4_Z_C[2] (42,42) -> (20,51)

The spill FIFO's block RAM, whose clock-to-output is 4.26 ns, also fed the
header decode directly (6.27 ns on seed 2). Its words now land in two word
registers with nothing in between, and the FIFO is read whenever one of them
is free. A word is chosen and counted in one cycle and shifted into the
stage in the next, so the stage enable is a register or the store's strobe,
and the top stage word selects between the two word registers under
registered selects. A taken word stays in its register until the shift,
because that register is written again one cycle later at the earliest.
The decision uses registered flags (in a record, a cut in progress, stage
empty, idle time up, new records held). New records are held two cycles
after the pointer reaches 32 words before the region's end, so one record
can still start there, and at most 12 words long it ends inside the region.
A word reaches the stage two mem cycles later than before, which the Spill
section of the Host chapter now states; no port of `lm_trace` has a stated
latency that changed. The slowest mem paths left are the block RAM output
into a word register (5.27 ns on seed 1) and the empty compare inside the
spill FIFO that enables its block RAM (5.80 ns on seed 4):

    clk-to-q  4.26  4.26 Source spill_fifo.array.storage.0.1.DOB8
       setup  0.00  5.27 Source spill.held_first_TRELLIS_FF_Q_62.M
    clk-to-q  0.40  0.40 Source spill_fifo.array.read_enable_..._TRELLIS_FF_Q_3.Q
       setup  0.00  5.80 Source spill_fifo.array.read_enable_TRELLIS_FF_DI.CE

## Size

The bridge is as large as before. Trace capture grew by 94 LUT4: the top
stage word's choice between the two word registers takes 64 LUTs, which
the old path avoided by feeding the block RAM's output into the stage's
reset-to-zero input, and the flags take the rest. No logic wider than the
specification needs or repeated was found to remove without dropping a
function. Two rewrites (the probes' room compare against a constant per
kind, and the reader's word count taken from the spill bus) gave Yosys the
same netlist and were left out. Saturating the probe counters by the
incrementer's carry would save about 36 LUT4-equivalents in all, too little
to move the planted fault that sits on that line. The tail row multiplexers
(about 770 LUTs) follow from writing a record's first row in the cycle after
it arrives, and the buffers' layout and sizes are in the specification. Both
units stay above their plan, the bridge by 10% and trace capture by 15%.

## Checks

- `make lint`: no problems.
- `make -C tb/host_smoke test`: the host, unit, readout, trace,
  trace-packets and trace-drops benches pass, and the new `unit-region`
  bench (a region of 1,024 words filled twice) ends both fills at word 1,000
  of 1,024 with nothing written past it and the records whole. Each step
  (`cf551d4`, `5e3d37f`, `fd399ef`) passed the benches and planted faults
  of its own state.
- `make -C tb/host_smoke planted`: ten planted faults, all caught, three of
  them new (the readout's start skip ending a word early, the spill's word
  register select ignored, the region's end ignored). The last one, built
  with a 1,024-word region, wrote 1,032 words.
- The assertion in `lm_host_target` stopped the host bench when `reg_request`
  was raised in the cycle of the request (a copy with `reg_request` driven
  from `target_access`), at 1,870 ns.
- `make -C tb/top test` from the clean clone: `PASS top: 0 failures`
  (14 frames, 784 tones within the n+2 deadline).
- `make -C tb/top trace` from the clean clone: the 908 records read over
  USB match the model on ten tags, and one flipped bit is caught.

Not run: hold timing (nextpnr reports none), the full device with these
units, seeds beyond 4, and the other top-level cases (`long`, `faults`,
`full`, `resets` and the rest).
