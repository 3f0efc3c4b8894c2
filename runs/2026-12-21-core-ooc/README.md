# Core out of context without the weight lanes, 2026-12-21

The core (`lm_core`) was synthesized alone and placed and routed on the
LFE5U-85F, CABGA756, grade 8, at 67 MHz, a third above the 50 MHz core
clock, on seeds 1 to 4:

    BUILD=<folder> LANES=boundary MHZ=67 SEEDS="1 2 3 4" JOBS=2 bash fpga/ooc/core/run.sh

The figure covers every unit of the core except the two weight lanes:
replay intake, slot controller, re-encoder with the delayed-symbol store,
pilot unit, both tracker lanes, power unit, weight writer and the probe
outputs. With `LANES=boundary` each `lm_qr_lane` is replaced by
`fpga/ooc/core/lm_qr_lane_boundary.sv`, which has the lane's ports and one
register on each of them, with every input bit folded into an output
register so that synthesis keeps them. The paths from the tracker lanes and
the slot controller into a lane, and from a lane into the weight writer,
therefore end and start at a register next to the lane's port. The lane's
outputs are registers, so the paths into the weight writer are as in the
device. Its inputs pass some logic before its first registers (a 2:1 select
of the H row into its H memory, a 17-bit rounding add of sigma, the
enables of `take`), which the figure leaves out, so a path such as the
slot controller's sigma select into that add is timed here only up to the
port. Nothing inside the lanes is timed, because their multiplier rebuild
was under way and a lane alone takes longer to place than the rest of the
core. The core ports are not timed
(`--out-of-context`). All figures are nextpnr's routed maximum frequency
(nextpnr 0.11.1, `--placer static`).

| Run | RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| before | `53679e8` | **63.39** | **62.25** | **61.42** | **59.00** |
| subcarrier table | `0f4dbfb` | 71.69 | 69.10 | **66.74** | 70.07 |
| signs from latched symbol | `728563e` | 80.69 | 73.45 | 89.15 | 83.18 |
| signs before the open registers | `728563e` and the sign part of `028f474` | 70.25 | 84.27 | 80.52 | 73.63 |
| after | `028f474` | 77.85 | 81.83 | 80.26 | 76.63 |
| pattern position on two bits | `69c3ea0` | 74.63 | 81.52 | 83.61 | 85.80 |

Figures in bold miss 67 MHz. Each run is a clean clone of the main branch
at the time with the change in place. Other commits in between changed two
files that the runs read, neither in a way that reaches the lane-less core:
the carry-chain map `fpga/ooc/qr/add_subtract_map.v` (a cell used only in
the lanes) and `rtl/wrap/lm_sram_dp.sv` (`1e7a380`, preprocessor branches
only). The design has 24,184 to 24,453
TRELLIS_COMB cells, 23,197 to 23,216 registers, 20 DP16KD and 45
MULT18X18D in every run.

## Paths and fixes

Before, all four seeds were limited by the pilot correction's subcarrier
map, from the slot controller's tone stage through nine carry chains
(`rtl/core/pilot/lm_pilot_correct.sv`, lines 31 to 35, the compare and
increment function):

    seed 4  slot.stage_TRELLIS_FF_Q_8.Q -> pilot.correction.subcarrier  16.95 ns (7.48 logic, 9.60 routing)

The subcarrier now comes from a 64-entry table built at elaboration, one
LUT level from the tone index.

The next path on every seed was the pilot sign arithmetic of the slot
controller (`lm_reenc_pilots`: symbol plus two, the fold modulo 127, the
polarity table), which ran from the slot descriptor through a 4:1 select
and a subtraction (13.95 to 14.98 ns). The open first latched the symbol
less one and the stream count apart from the descriptor (`728563e`). The
path stayed on top (11.22 to 13.61 ns) and the report showed why: the
latched symbol was identical to the re-encoder's `slot_symbol` input
register, synthesis merged the two, and the arithmetic was shared with the
re-encoder's own copy, placed across the device:

    seed 2  slot.signs_symbol_TRELLIS_FF_Q_4.Q -> reenc.negative ... (32,32) -> (55,42) -> (95,43) -> slot.slot_pilot_negative  13.61 ns (3.70 logic, 9.91 routing)

The arithmetic now takes the replay index before the open's registers and
its result is registered at the open, so it lies between the replay intake
and a register of the slot controller. On seeds 1 and 4 the worst path then
became the issue decision of a header reaching the pilot unit, because the
header's loop clear was the pilot unit's slot start in the cycle of the
issue:

    seed 1  slot.issue_slot -> slot.header_now -> slot.pilot_go -> pilot.item_TRELLIS_FF_Q_2.CE  14.23 ns (2.38 logic, 11.86 routing)

The loop clear and the release of a store buffer that a packet cut short
left behind now start from registers a cycle after the header issues, as
the power unit's start already did. No tone is in flight and no pilot loop
runs at a header, so no result moves. Two assertions check it (no pilot
loop starts in the cycle of the clear, the orphan release never meets the
release of a slot's last read), each caught by a planted fault in
`tb/core_smoke/planted.py`.

At `028f474` every seed meets 67 MHz by 9.6 to 14.8 MHz, and every seed is
limited by the same arithmetic, now between the replay intake's output
register and the slot controller's sign register:

    seed 4  intake.out_word_TRELLIS_FF_Q_128.Q -> slot.pilot_signs -> slot.open_signs  13.05 ns (4.44 logic, 8.63 routing)

The position of a pilot in its stream pattern was written as a 12-bit sum
of which only the two low bits are used, and `69c3ea0` forms it on two
bits. The change is exact but gained nothing measurable: the path at
`69c3ea0` is the same arithmetic (11.65 to 13.40 ns), the seeds moved by
-3.2 to +9.2 MHz, and the cell count rose by 43 TRELLIS_COMB. What is left
is the symbol less one, the increment by two, the fold modulo 127 and the
polarity table, with up to 2.9 ns of routing from the intake's output
register, which also drives the open decision.

    seed 1  slot.open_half (intake index bit 0) (61,39) -> (66,80) -> slot.pilot_signs -> slot.open_signs  13.40 ns (4.26 logic, 9.15 routing)

## Tried and reverted

The re-encoder forms its own pilot signs from the slot values that the slot
controller registers for it, and that path was the worst on seed 3 of the
fourth run (12.42 ns, `slot.reenc_slot_symbol -> reenc.pilots ->
reenc.half_negative`). Working the signs out a cycle after the start from
registers inside the re-encoder passed the core smoke test and the
re-encoder bench but failed the re-encoder smoke test (212 pilot words
wrong), because the unit lets the pilot words be read before its half is
complete. The change was not committed and the path remains.

## Checks

Before each commit the suite groups core (smoke, gaps, long, reset,
overflow and the planted faults, 14 of 14 caught with the two new ones),
units, reenc, lms and pilot passed in a clean clone with the change. The
core benches stay bit-exact with the model (9 tags, 0 differences) and the
timeline figures of the smoke test are unchanged (tone issue to weight FIFO
165 to 178 cycles, data slots 336 to 341 cycles, step stall 5 cycles).

The groups top, top-host and top-resets passed in a clean clone of
`fea67c9`, which holds `028f474`, and again in one of `9613ad3`, which holds
`69c3ea0` (13 of 13 each, run one after another). The
smallest n+2 margin is 131.67 core cycles against 368 (`top-level-long`,
7,784 tones, and `top-level-full-store`) and 132.33 in `top-level-faults`,
as before. An earlier run of the same groups side by side (`--jobs 3`) in a
clean clone of `1892592`, which holds `728563e`, failed
`top-level-planted-cases` once (its planted mem reset never reported a
command in reset, and the SDRAM models reported a refresh gap). The same
target passed when run again alone in that clone, and in a clone without
the core changes, so the miss is not traced to the core and its cause was
not found.

## Not met or not run

- The worst seed leaves 7.6 MHz above 67 MHz (74.63 MHz, seed 1 at
  `69c3ea0`). A sign arithmetic without adders, from a polarity index
  counted per packet, was not tried.

- The weight lanes are not in the figure. The whole core with both lanes
  was not placed.
- Hold timing is not reported by nextpnr out of context.
