# Link units out of context, 2026-12-21

Commit `ec2f532`, against `417989b` before (the link RTL of `417989b` is that
of the last record's tree with the later reset and register-port changes).
The rx link, the tx link and the link supervisor were synthesized alone
(`read_slang`, `synth_ecp5 -nowidelut`) and placed and routed with
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer
static`, each at a third above its clock, on seeds 1 to 4, two runs at a
time.

    for seed in 1 2 3 4; do
      UNITS="lm_rx_link:200 lm_tx_link:200" bash tb/link/synth_ooc.sh $seed
      UNITS="lm_link_supervisor:166" bash tb/link/synth_ooc.sh $seed
    done
    bash tb/link/lut_breakdown.sh

LUT4 is nextpnr's TRELLIS_COMB count. The tx link did not change after
`6646be5`, so its row after is that commit's run.

| Unit | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | Registers | EBR |
|---|---|---|---|---|---|---|---|---|
| rx link, before | 200 MHz | 196.23 | 197.01 | 196.97 | 195.69 | 4,861 | 3,229 | 2 |
| rx link, after | 200 MHz | 200.48 | 213.31 | 210.39 | 210.88 | 4,376 | 3,364 | 4 |
| tx link, before | 200 MHz | 194.10 | 194.33 | 192.57 | 191.24 | 1,770 | 1,891 | 1 |
| tx link, after | 200 MHz | 211.95 | 210.17 | 224.52 | 214.50 | 1,772 | 1,859 | 2 |
| supervisor, before | 166 MHz | 176.52 | 178.64 | 178.48 | 176.68 | 2,091 | 931 | 0 |
| supervisor, after | 166 MHz | 170.18 | 177.09 | 168.66 | 173.97 | 1,885 | 966 | 0 |

Both links now meet 200 MHz on all four seeds, and the supervisor still
meets 166 MHz. The three units together are 8,033 LUT4 against 8,722
before.

## Cause and fix

Both links stopped at the read of `lm_sram_dp`, whose block RAM had no
output register (4.26 ns clock-to-output). Yosys maps no fabric register
into a DP16KD, so `lm_sram_dp` has an `OUTPUT_REGISTER` parameter, off by
default, that places the DP16KD cells itself under `SYNTHESIS` (1024 x 18
true dual-port cells, port B reading with `REGMODE_B` `OUTREG`, `OCEB` from a
new `output_enable` port) and models the register in simulation. A test
cell gave 0.72 ns from the cell's output, and `tb/wrap/check_inference.py`
now checks two cases with the option for `REGMODE_B`, `OCEB` and `CEB` and
for no fabric flops. The record buffer's register takes the place of the
framer's word register and the ring's takes the place of the capture
register, so no latency changed. The 18-bit cells cost one more block RAM
each for the buffer and the ring. The 36-bit pseudo dual-port mode would
not, but which enable and clock its port A output register uses in that
mode is not documented in the sources at hand, so it was not used.

With the block RAM path gone, shorter framer and lane paths showed. On
seed 3 the period end took 5.02 ns from the column register through the
CRC verdict reduction to `fill_half`; the verdicts, and whether a column
continues an open record, are now registered with the column. On seed 4 a
path took 5.27 ns from the tap controller's `tail_limit` across to a lane's
tail compare; each lane now keeps a copy.

The rx framer's emitter had `record_full` in its ready, which was the worst
routed rx path of full-device run A (record FIFO write side to the framer's
`last_word`). A first fix registered the flag and wrote at most every
second cycle (`6646be5`). That moved a record's END from about word 21 to
word 61 of the next period, and `top-level-faults` then lost the packet
before the idle-gap clock loss, which that case expects to keep:

    ERROR frame tagged 1 of packet 4 never arrived
    ERROR link drops: 3, expected 2

The framer now writes in every cycle again. The entry register has a
spill register behind it, and the emitter stops on those two registers'
valid flags, so `record_full` steers only the two registers and the port.
END leaves at word 21 as before (the framer bench gives the same cycle for
both trees), and `top-level-faults` passes.

The remaining worst paths are the lane CRC step (rx seed 1, 4.99 ns from
`word_q_valid` to the CRC register), the tap controller's step sequencer
(4.99 ns on seed 3 of the run before the lane changes) and the supervisor's
register read mux (5.93 ns on seed 3, from the registered address to
`reg_read_data`). The read mux was also the supervisor's limit before, at
5.60 to 5.66 ns; the shared lane counter logic now sits beside it.

## Logic by unit

`tb/link/lut_breakdown.sh` (synthesis with the hierarchy kept, a CCU2C
counted as two LUT4, LUT RAM apart):

| Instance | Before | After | Change |
|---|---|---|---|
| rx lanes (9) | 2,429 | 1,931 | -498 |
| rx tap controller | 991 | 992 | 1 |
| rx framer | 495 | 537 | 42 |
| rx deskew (and 45 LUT RAM cells) | 207 | 207 | 0 |
| rx link, own logic and synchronizers | 241 | 241 | 0 |
| tx framer | 1,606 | 1,600 | -6 |
| tx serializer and synchronizers | 103 | 103 | 0 |
| supervisor | 2,014 | 1,789 | -225 |
| header parser | 43 | 43 | 0 |
| total | 8,129 | 7,443 | -686 |

A lane (214 LUT4) is mostly the sync and idle compares at four bit offsets,
the CRC step and compare, the word and lock counters and the tail compare.
The lanes selected a whole 16-bit word by the bit offset; the bits are now
aligned a nibble at a time as they arrive, the idle compare of the word
before a sync word is a four-cycle delay of the same compare instead of a
second one, and the CRC uses one nibble step. The supervisor's nine lane CRC
error counters had an incrementer each; they now share one, a lane per mem
cycle, so a failure is counted up to nine cycles late (Link chapter). The
rest of the supervisor is its other counters and timers (209 carry cells in
all) and the 34-way read mux. The tx framer is mostly the eight lanes' word
selection, CRC and prepared CRC words. The speed bridges (record, replay and
weight FIFOs in `lm_top`, about 140 LUT4 for the 72 x 512 FIFO in the
inference check) are outside these units.

The requirements' 4,800 LUT4 for the links and speed bridges remains
missed by about 2,800 LUT4. Nothing cheaper was found without removing a
counter, a lane check or the register map.

## Function

The link's ports behave as the Link chapter states, apart from the lane
CRC error counters' delay of up to nine mem cycles. Simulation checks added:
the framer bench models a four-entry FIFO and checks that nothing is written
while full and that columns are never in consecutive cycles; each lane checks
its aligned word against the bit history while locked; the supervisor bench
plants one CRC error on lane 5, expects exactly that lane's counter to move
by one and all to read zero after a clear. Planted in a copy, a spill register
that loses its word, an output register enabled in every cycle and a lane
counter rotation that stops were each caught.

## Checks run

- `python3 scripts/run_suite.py` with the groups link, wrap, fpga, top,
  top-host and top-resets on a clean clone of `ec2f532`: `suite: 29 passed,
  0 failed`, the link's planted faults 11 caught, 0 missed. On `6646be5` the
  same run gave 27 passed, 1 failed (`top-level-faults`, above).
- `python3 tb/wrap/run.py lm_sram_dp --planted` (three faults, two of them
  in the option) and `python3 tb/wrap/check_inference.py --planted` (three
  faults): all caught, on a clean clone of `1e7a380`, which only tidies
  `lm_sram_dp`; the inference check, the sram-dp bench and lint pass there.
- `bash fpga/flow/synth.sh` on a clean clone of `ec2f532`: the whole design
  synthesizes (38,607 LUT4 and 154 DP16KD in its statistics, with other
  units' changes of the same tree), and `bash fpga/flow/pack_only.sh` packs it.

Not run: hold timing (nextpnr reports none), seeds beyond 4, a full-device
place and route, so the full-device effect of the framer's registered ready
is not measured, and the netlist smoke test, which would need a DP16KD model
with its output register.
