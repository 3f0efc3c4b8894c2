# Link units out of context, 2026-12-20

Commit `e298890`. The rx link, the tx link and the link supervisor were
synthesized alone (`read_slang`, `synth_ecp5 -nowidelut`) and placed and
routed with `nextpnr-ecp5 --85k --package CABGA756 --speed 8
--out-of-context --placer static`, each at a third above its clock, on
seeds 1 to 4. The figures before are from commit `7086281`, run the same
way.

    for seed in 1 2 3 4; do
      UNITS="lm_rx_link:200 lm_tx_link:200 lm_link_supervisor:166" bash tb/link/synth_ooc.sh $seed
    done

The script now writes each seed to its own folder (`build/link/ooc/seed<N>`),
so that seeds run side by side. LUT4 is nextpnr's TRELLIS_COMB count.

| Unit | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | Registers |
|---|---|---|---|---|---|---|---|
| rx link, before | 200 MHz | 171.64 | 179.21 | 171.64 | 164.42 | 4,827 | 3,214 |
| rx link, after | 200 MHz | 195.69 | 195.69 | 194.93 | 195.69 | 4,825 | 3,229 |
| tx link, before | 200 MHz | 177.40 | 173.58 | 182.58 | 189.39 | 1,496 | 1,507 |
| tx link, after | 200 MHz | 194.93 | 193.54 | 194.10 | 193.76 | 1,769 | 1,890 |
| supervisor, before | 166 MHz | 169.09 | 165.32 | 171.79 | 154.85 | 2,062 | 889 |
| supervisor, after | 166 MHz | 192.86 | 183.76 | 186.15 | 176.43 | 2,089 | 905 |

The supervisor now meets its target on all four seeds. Neither link reaches
200 MHz on any seed. On every seed both stop at the same path, the block RAM
output of the record buffer and of the tone ring.

## Cause and fix

Before, the worst paths were five LUT levels deep with long routes between
them. In the rx link the tap controller's sequencer chose the tracked lane's
idle tail through a nine-way multiplexer and compared it on a carry chain
(`lm_rx_tap_control.sv` line 291 to line 126, 5.83 ns on seed 1), and the
binary-coded sequencer decoded its state, a 10-bit timer and the tracking
decision in front of every register it loads. The lanes decoded the sync word
in front of the lock state machine, the deskew reduced nine heads in front of
its pointers, and the framer reduced nine lane verdicts in front of its
period state. In the tx link the slot sequencer's state chose the crc seed and
a nibble of the lane word in front of the crc, and the lane word multiplexer
sat behind the crc fold (line 359 to line 481, 5.64 ns). In the supervisor
the captured status passed the fault decision and the state decode before the
counters (6.46 ns on seed 4).

The sequencers now keep one flop per state and act on events formed from
registered flags: timer ends and restarts, the last bookkeeping step, the
tracking counts and taps, and the retrain-time comparisons are each
registered a cycle ahead of use. Each lane compares its own word index with
a limit from the tap controller and reports whether its tail holds the probe,
and registers the sync check with the word. The deskew registers its
column-wide flags beside the heads, the framer registers its lane verdicts in
three groups, and the rx status picks the lane detail with a one-hot select.
In the tx framer the crc reads the top nibble of a shifting copy of the lane
word, every lane word but a tone's first is prepared in phase 2, and staging
became a shift chain, so that the ring's capture flops have two loads instead
of sixteen. The supervisor keeps its state number for the status register as
an encoding of the one-hot state.

Both links showed 177.40 MHz on seed 1 before, on different paths of five
LUTs, so no shared element set that figure. Two shared elements showed once
the logic was shorter. The first was the reset tree. The synthesis library
has only active-high asynchronous resets, so Yosys put one inverter LUT
between `lm_reset_sync` and the reset inputs of all 3,087 rx flops, and the
route went out to the inverter and back:

    clk-to-q  0.40  0.40 Source domain_reset.chain_TRELLIS_FF_DI.Q
    routing   2.34  2.74 Net ... (49,42) -> (70,60)
    logic     0.18  2.92 Source domain_reset.chain_TRELLIS_FF_DI_Q_LUT4_D.F
    routing   2.16  5.08 Net domain_reset.chain_TRELLIS_FF_DI_Q_LUT4_D_Z (70,60) -> (54,37)
    setup     0.29  5.37 Source g_lane[6].lane.word_q_TRELLIS_FF_Q_7.LSR

A reset register in `lm_rx_link` now inverts the synchronized reset and
drives every reset input directly, which costs the rx units one more edge
before they leave reset (stated in the Link chapter). The tx link's reset
tree, about 1,400 flops, stays under 4.3 ns and was left as it was.

The second is the block RAM read of `lm_sram_dp`, which has no output
register. Its clock-to-output time is 4.26 ns, and some output pins need
0.85 ns even to a flop in the next tile, so the path is 5.11 to 5.17 ns on
every seed and in both links:

    clk-to-q  4.26  4.26 Source framer.buffer.storage.0.0.DOB11
    routing   0.85  5.11 Net framer.buffer_read_data[29] (64,46) -> (64,47)
    ERROR: Max frequency for clock 'rx_sclk': 195.69 MHz (FAIL at 200.00 MHz)

    clk-to-q  4.26  4.26 Source framer.ring.storage.0.0.DOB2
    routing   0.87  5.13 Net framer.ring_read_data[20] (64,46) -> (64,48)
    ERROR: Max frequency for clock 'tx_sclk': 194.93 MHz (FAIL at 200.00 MHz)

On seed 1 the routes from port B's output pins to their flops take 0.56 to
0.87 ns and those from port A's 0.18 to 0.75 ns, so even a read on port A
alone would sit at the 5.0 ns limit. Splitting the record buffer into four
and the ring into two 16-bit block RAMs was tried on seed 1 and did not help
(195.69 and 191.20 MHz), so it was taken back. The block RAM's output register (0.72 ns clock-to-output in the
same model) would replace the framer's `out_word` and the ring's `capture`
flops at the same latency. It needs an option in `lm_sram_dp`, which this
work does not own, and it has been asked for. With the block RAM paths set
aside, the worst rx endpoint on seed 1 is 4.89 ns (lane word register) and
no tx endpoint is above 4.7 ns.

The tx link grew by 273 LUT4 and 383 registers, mostly the crc's copy of the
lane words, the prepared words and the shift chain.

## Function

Apart from the rx units leaving reset one edge later, no function, width,
rate, format, stated latency or retrain behaviour changed.
`tb/link/run_lockstep.sh 7086281` runs the link units of this tree
beside those of `7086281` on the same traffic and compares every output of
the rx link, the supervisor (register reads included) and the tx link in
every cycle. The run covers the start-up search, 58 tracking moves under a
drifting eye, a writer that stalls the record FIFO briefly and then long
enough to fault the link, a bad crc, a bad sync word, a slip, a 20 us clock loss, retrains
asked for by register with and without a full search, counter clears, and
51 tx frames (34 poisoned) with core resets, tx resets, late tones, stray
elements and mid-frame starts. The reference leaves its rx reset one edge
later, as the new reset register does; nothing else differed. Planted in a
copy, a tap moved by two on a tracking step and a clock check one cycle
short were each caught; a wrong flag for a probe distance of two was not,
because the channel model's eyes are never narrow enough for it to matter.

## Checks run at this commit

- `bash tb/link/run_smoke.sh`: 7 passed, 0 failed. `tb_rx_lane` now also
  checks the tail fit against the tail length.
- `bash tb/link/plant_faults.sh`: 8 caught, 0 missed, with the tx fault moved
  to the new crc inversion and an off-by-one in the lane's tail fit added.
- `bash tb/link/run_lockstep.sh 7086281`: passed, as above.
- `make -C tb/top test`: `PASS top: 0 failures`.
- `make -C tb/top faults`: `PASS top: 0 failures`.
- `make lint`: 0 problems.

Not run: hold timing (nextpnr reports none), seeds beyond 4, the full device,
`make -C tb/top long`, `full` and `planted`, and the netlist smoke test.
