# QR weight engine lane, out of context

One lane of the QR-update MMSE weight engine (`lm_qr_lane`) was synthesized
and placed and routed alone on the LFE5U-85F, speed grade 8, CABGA756, with
the core clock constrained at 67 MHz, a third above the 50 MHz core clock so
that the lane keeps margin once the full device is placed around it. Four
seeds ran side by side for every attempt.

The lane is a triangular Givens array of four boundary cells (vectoring) and
six internal cells (rotation). Every pass runs through a five-stage CORDIC
pipeline of 24 bits with two gain-correction stages behind it. A tone starts
at the next 12-cycle frame, its rows enter 9 cycles apart and each column
takes 16 cycles, so every cell serves four tones in fixed phases. The boundary
cells of the first three columns share two vectoring pipelines, one for every
first pass (phi) and one for every second pass (theta), because in each phase
exactly one of those columns starts each kind of pass; the last column has a
pipeline of its own, so the lane has nine CORDIC pipelines and fifteen gain
corrections (from attempt 11 on, ten and sixteen before). One non-restoring
divider forms the four reciprocals, and the substitutions run on four
complex-product units with one accumulator each and three scaling units in
fixed 4-cycle windows. The weights of a tone leave exactly 134 cycles after it
was offered (as the lane testbench measures it), of which up to 12 cycles are
the wait for the next frame.

## Flow

    fpga/ooc/qr/run.sh 1 2 3 4

The script runs `read_slang` and `synth_ecp5 -nowidelut`, then
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context
--placer static --freq 67` once per seed, and draws the placement with
`fpga/ooc/qr/placement_png.py`. Before synthesis every instance of the three
carry-chain cells (`add_subtract`, `select_add_subtract` and `pass_or_negate`)
is kept as a black box and mapped by `fpga/ooc/qr/add_subtract_map.v` onto one
carry chain, with the selects inside the chain's own LUTs. Without that map
(plain `read_slang` and `synth_ecp5`) yosys builds a CORDIC add or subtract as
an adder, a subtractor and a multiplexer, and the lane of the first attempts
grew from 7,422 CCU2C and 6,258 LUT4 to 10,312 CCU2C and 14,829 LUT4. The map
must be in the flow of the full device as well. It is applied before `hierarchy`, because
`hierarchy` cuts every black-box instance to the default width.

Between synthesis and placement, `fpga/ooc/qr/open_chain_ends.py` leaves the
carry-in of a chain's first slice unconnected where that half cannot see it
(its LUT is 0 for every value of its free inputs and its sum drives nothing),
and the carry-out of a chain's last slice unconnected where it drives nothing.
nextpnr adds a feed-in slice for every connected carry-in, a constant one
included, and a feed-out slice for every connected carry-out at the end of a
chain, used or not. The step must be in the flow of the full device too.

Tools: Yosys 0.69+post, nextpnr-0.11.1.

## Results

LUT4 is the TRELLIS_COMB count of nextpnr (LUT4 cells plus both halves of
every CCU2C). All seeds of one attempt share the netlist, so only the clock
differs between them.

| Attempt | Commit | LUT4 | Registers | MULT18X18D | EBR | Distributed RAM | fmax seed 1 / 2 / 3 / 4 (MHz) |
|---|---|---|---|---|---|---|---|
| 1 | 5f64620 | 26,164 | 10,125 | 22 | 8 | 217 | 55.1 / 52.8 / 50.9 / 49.1 |
| 2 | e5a6a8a | 24,650 | 10,012 | 22 | 8 | 217 | 51.4 / 55.7 / 52.6 / 56.2 |
| 3 | 7109419 | not run to the end, replaced by attempt 4 | | | | | |
| 4 | 2c5e9d7 | 24,718 | 10,323 | 22 | 8 | 217 | 46.6 / 47.6 / 46.9 / 46.0 |
| 5 | 0360adf | 24,502 | 10,322 | 22 | 8 | 217 | 66.7 / 69.2 / 66.2 / 65.3 |
| 6 | e68c9ef | 22,495 | 10,322 | 22 | 8 | 217 | 69.5 / 70.4 / 68.1 / 69.6 |
| 7 | 20fe143 | 20,170 | 9,853 | 22 | 13 | 115 | 71.8 / 74.2 / 70.1 / 66.4 |
| 8 | 433893e | 18,740 | 9,213 | 22 | 17 | 67 | 69.3 / 70.3 / 70.4 / 73.1 |
| 9 | 42ee689 | 17,687 | 8,973 | 22 | 21 | 13 | 71.3 / 77.2 / 73.2 / 73.9 |
| 10 | ea32d4c | 16,939 | 9,373 | 22 | 21 | 13 | 73.3 / 74.6 / 71.9 / 71.1 |
| 11 | 88afb46 | 15,672 | 8,965 | 22 | 21 | 13 | 73.5 / 74.7 / 70.6 / 71.5 |
| 12 | e4f24d0 | 15,652 | 8,973 | 22 | 21 | 13 | 75.8 / 73.9 / 73.8 / 75.6 |
| 13 | 443f1d8 | 8,572 | 9,252 | 53 | 34 | 33 | 72.6 / 72.4 / 75.9 / 72.5 |
| 14 | a1c27d0 | 8,657 | 9,531 | 53 | 34 | 33 | 86.7 / 86.8 / 86.3 / 94.3 |
| 15 | 1d138d5 | 8,632 | 9,543 | 53 | 34 | 33 | 89.8 / 92.8 / 86.5 / 87.4 |

Attempt 1 also carried the port connections of `qr_sum_step` that landed
with attempt 2. Attempt 5 meets 67 MHz on seed 2 only and misses by up to
0.4 ns on the other three. From attempt 6 on, an attempt is the state of the
commit named, with the commits before it since the last attempt. Each of
those commits passed `make -C tb/qr LANE=rtl`, those that touch the CORDIC,
gain, reciprocal or scaling units also `make -C tb/qr_smoke test`, and each
names its own packed LUT4 count (`nextpnr-ecp5 --pack-only`).

Attempt 12 against attempt 5:

| | Attempt 5 | Attempt 12 |
|---|---|---|
| LUT4 | 24,502 | 15,652 |
| Registers | 10,322 | 8,973 |
| MULT18X18D | 22 | 22 |
| EBR | 8 | 21 |
| Distributed RAM | 217 | 13 |
| Worst seed | 65.3 MHz | 73.8 MHz |

Of the 15,652 LUT4 of attempt 12, by the names in the synthesized netlist,
the nine CORDIC pipelines with their operand selection take about 8,500, the
fifteen gain corrections about 2,500, the substitutions (divider, products,
accumulators, scaling and their stores) about 4,100 and the input staging,
R capture and release about 500.

## Attempt 1

The worst path of every seed ran from the frame counter through the slot
subtraction of a memory address into the input multiplexer of the divider,
its clamp comparison and the leading-one priority chain, into the normalized
divisor register. Seed 1 reported:

    Info: Max frequency for clock 'clk': 55.08 MHz (FAIL at 67.00 MHz)
    Info:      setup  0.00  18.16 Source substitute.divider.divisor_q_TRELLIS_FF_Q_16.DI

Of its 18.2 ns, 12.4 ns were routing. The divider input was registered and
the normalization split over two cycles (leading-one count, then the shift),
which lengthens the divider to 8 cycles and moves the substitution schedule
by two. The variable shift after the scaling multipliers moved into the
multiplier cycle, leaving rounding and saturation for the next. The
`add_subtract` map was rewritten onto explicit carry cells, which removed an
inverter from every vectoring micro-rotation and the carry-in slice that
nextpnr adds for a carry-in driven by logic.

## Attempt 2

The lane shrank by 1,514 LUT4, and fmax moved by less than the spread
between seeds. The worst paths now started at a slot subtraction in front of
a distributed-RAM address: on seed 4 the sigma store feeding the seed of the
column 2 boundary cell into its first two micro-rotations, on seed 1 the R
store feeding a multiplier.

    Info: Max frequency for clock 'clk': 56.15 MHz (FAIL at 67.00 MHz)
    Info: Max frequency for clock 'clk': 51.41 MHz (FAIL at 67.00 MHz)

Routing was 13.1 ns of the 17.8 ns on seed 4. The frame numbers one to ten
frames back are now kept in registers (attempt 3), and sigma, R and the kept
reciprocals are read one cycle ahead into registers, as are the delay rings
and the head of the release queue (attempt 4).

## Attempt 4

fmax fell to 46 to 47.6 MHz. The subtractions of the frame numbers were gone,
but the window decoding still worked out the chain and the frame offset with
arithmetic on the phase counter, modulo 12, and yosys built that arithmetic
from carry cells, which ABC cannot merge into the LUTs around them. The worst
path of every seed ran from the phase counter through that decoding into the
address of the forward copy of H in block RAM, 21.4 ns on seed 1 with 14 ns
of routing:

    Info: Max frequency for clock 'clk': 47.58 MHz (FAIL at 67.00 MHz)

Attempt 5 (0360adf) decodes every window from constant tables indexed by the
phase, so each decode is a LUT of the four phase bits.

## Attempt 5

fmax rose to 65.3 to 69.2 MHz. The worst path of seed 1 now runs from an
operand register of the scaling units through routing into the seed
selection of the column 0 boundary cell and the pre-rotation and first
micro-rotations of the column 3 boundary cell, 15.0 ns of which 10.6 ns are
routing:

    Info: Max frequency for clock 'clk': 66.72 MHz (FAIL at 67.00 MHz)
    Info: Max frequency for clock 'clk': 69.17 MHz (PASS at 67.00 MHz)

The next step is the first stage of the boundary cells, which carries the
operand multiplexer, the pre-rotation with its negation and two
micro-rotations in one cycle, and the spread of the static placement.

## Attempt 6

Every carry chain of the lane came out of packing one slice longer at each
end: nextpnr gives a chain a feed-in slice when the carry-in of its first
CCU2C is connected, a constant included, and a feed-out slice when the
carry-out of its last CCU2C is connected, even to a net without users. The
`add_subtract` chains had both, and the 547 chains of attempt 5 took 1,094
CCU2C (2,188 LUT4) that way:

    Info:     Total LUT4s:     22312/83640    26%
    Info: 	        TRELLIS_COMB:   24502/  83640    29%

The map now leaves both ends open and `open_chain_ends.py` clears the ends
that synthesis connects again. The first half of every mapped chain forms the
carry-in from the select and ignores its own carry-in, so nothing reads the
open input.

## Attempt 7

The area went down by 2,325 LUT4 in four steps: the reciprocal by
non-restoring division (one add or subtract per quotient bit, no restoring
multiplexer), R and the kept reciprocals in block RAM read two cycles ahead,
one accumulator per product unit whose second chain switches between add and
subtract with the window (46 chains of 40 bits before, 20 after), and scaling
units that form only the 19 low bits of the shifted product with a fit flag
from a table of the shift. Seed 4 missed by 0.3 ns on a path from the frame
counter across the device into the row-0 decode of the column 2 boundary
cell, then its operand multiplexer and pre-rotation:

    Info: Max frequency for clock 'clk': 66.37 MHz (FAIL at 67.00 MHz)

Of its 15.1 ns, 11.2 ns were routing. The cells now decode their pass
controls a cycle ahead from the next phase into registers of their own.

## Attempt 8

All four seeds met 67 MHz. The same attempt kept sigma per frame in
registers, moved the weight stores to block RAM and stopped yosys from
building the read-during-write bypass around every block store (about 550
LUT4), after checking that no used read meets a write: in simulation such a
read returns the word inverted, and the lane testbench still passes. The gain
corrections became v 7029 + (v + 1) 2^15 with the rounding half as the
carry-in of the last chain. The worst path of every seed now ran from the
frame counter through a window decode of the substitution into a scaling
multiplier and its shifter.

## Attempts 9 and 10

Together 1,801 LUT4 less: z in block RAM read by window instead of nine
delay lines, the starting values of the accumulators chosen inside their
first chain, the pre-rotation of every CORDIC pass formed by two chains that
pass one input or the other, negated or not, with no multiplexer, a cheaper
decomposition of the gain constant, the H rows in registers that hold zero
unless a tone was taken, and the rotations' direction multiplexer built once
per column. fmax stayed between 71.1 and 77.2 MHz.

## Attempt 11

The boundary cells of columns 0 to 2 each made eight passes in twelve
cycles, and every phase has one phi and one theta pass among them. One
vectoring pipeline now takes every phi pass and one every theta pass; the
magnitude from the phi pipeline is the theta input of the same column PASS
cycles later, and R_ii from the theta pipeline returns two cycles before the
next row of the same column. This removed one pipeline and one gain
correction (1,040 LUT4). R is now requantized where the substitutions take
it, five rounding chains instead of ten.

## Attempt 12

The scaling units' windows are decoded a cycle ahead, which took the frame
counter off the multiplier inputs; the worst seed gained 3.2 MHz. The worst
path of seed 3 now runs from a direction register of the theta pipeline
through the column 0 direction multiplexer into the second stage of a
rotation, 13.6 ns with 9.2 ns of routing; the other seeds end in a scaling
shifter.

    Info: Max frequency for clock 'clk': 73.82 MHz (PASS at 67.00 MHz)

The lane of attempt 12 after generic synthesis with the carry-chain map and a
behavioural CCU2C (`make -C tb/qr_smoke netlist`) is bit-exact on the 2,000
tones with random gaps, which covers the three chain cells with the carry
into each chain held at 0. That netlist keeps the stores in registers, so it
does not model block RAM. `make -C tb/core_smoke test` passes with the lane of attempt 12 (9 tags,
0 differences).

## Attempt 13

The lane was rebuilt for the multiplier arithmetic of the Weights chapter:
no CORDIC pipeline and no gain correction. A shared nine-stage boundary
pipeline serves columns 0 to 2 (normalizing shift, three squares on
MULT18X18D, the rotation tables in a 4,096 x 56 ROM behind `lm_rom`, the two
11 x 11 interpolation products in LUTs, three coefficient products), six
internal cells form each output part as the exact sum of three 18 x 18
products on one multiplier with an accumulator, and column 3 squares v_3 on
one multiplier and takes a two-bit-per-cycle square root. The reciprocal,
the substitutions, the stores and the release are those of attempt 12, fed
with s18.14 words, so their five R rounding chains are gone. The accumulator
of a cell is a new carry-chain cell (`restart_add_subtract`) whose LUTs also
replace the sum by the rounding half at the start of a row, one LUT4 per bit;
it is mapped by `add_subtract_map.v` like the other chain cells, and
`pass_or_negate` left the map with the CORDIC passes.

The run is `fpga/ooc/qr/run.sh 1 2` and `fpga/ooc/qr/run.sh 3 4` at 67 MHz
on the lane of commit 443f1d8 (seeds 1 and 2 on the same RTL before one
function of the boundary pipeline was renamed for lint; both netlists have
the same cell counts). The synthesized netlist has 53
MULT18X18D, the budget of the Weights chapter, and the rotation table takes 13
of the 34 DP16KD (yosys packs the 56-bit word as three columns of 1,024 x 18
in four banks and one of 8,192 x 2), against 14 in the chapter's count.

    Info: 	        TRELLIS_COMB:    8572/  83640    10%
    Info: 	          MULT18X18D:      53/    156    33%
    Info: Max frequency for clock 'clk': 72.60 MHz (PASS at 67.00 MHz)
    Info: Max frequency for clock 'clk': 75.88 MHz (PASS at 67.00 MHz)

The worst path of seeds 1 and 2 (13.8 ns, 8.7 ns of it routing) is the one
of attempt 12: a window register of the substitutions through the mantissa
selection into a scaling multiplier and its shifter. Of the 8,572 LUT4, by
the names in the routed netlist of seed 1, the substitutions take 3,857, the
six internal cells 2,270, the boundary pipeline 1,370, column 3 351 and the
H stores, column buses, delay lines and release about 720, against 4,500,
2,300, 1,160, 260 and 0 in the chapter's estimate.

| | Attempt 12 | Attempt 13 |
|---|---|---|
| LUT4 | 15,652 | 8,572 |
| Registers | 8,973 | 9,252 |
| MULT18X18D | 22 | 53 |
| EBR | 21 | 34 |
| Distributed RAM | 13 | 33 |
| Worst seed | 73.8 MHz | 72.4 MHz |

The lane is bit-exact against `qr_vectors 1 2000` with the multiplier
arithmetic in all three runs of `make -C tb/qr` (latency 134, 123 to 134 with
random gaps, 134 after the reset), and `make -C tb/qr_smoke test` passes.
The generic netlist run (`make -C tb/qr_smoke netlist`) was not repeated for
this lane, so the new chain cell is checked in simulation of its behavioural
model only.

## Attempts 14 and 15

A heap placement of the full device at commit 41683a1 (seed 1, placement
only, estimates of `fpga/flow/placed_paths.py`) put the two lanes' logic over
every multiplier row and estimated the core at 39 to 45 MHz. Its worst core
paths all ran from the lane's phase counter through the window decoding of
the R and reciprocal store addresses, whose LUTs synthesis shared with the
operand multiplexers of the product units, into a MULT18X18D:

    25.56 ns  core.core.engine[0].lane.substitute.product_ad[0]_TRELLIS_FF_Q_30.M
        0.40  (92, 69)  lane.phase_TRELLIS_FF_Q_2.Q
        4.72  (80, 40)  substitute.g_product[1].g_rows12.r_store.read_address_LUT4_Z_2.F
       15.74  (63, 54)  substitute.operand_re_LUT4_Z_63.F
       21.82  (62, 34)  substitute.product_ad[0]_TRELLIS_FF_Q_DI_MULT18X18D_P9.P30

Every multiplier of the substitutions is now fed from registers that are
loaded a cycle ahead of the window, so the schedule and the latency stay as
they were (commits cdbaeae and a1c27d0). A product unit takes z as it leaves
its store, which now has one cycle of read latency, or w' before the output
register of its scaling unit. A scaling unit takes its numerator before the
numerator's last register, its reciprocal from the held words as they will
be in the next cycle or from the kept-reciprocal store at one cycle of read
latency. Only in the first cycle of the forward windows of rows 0, 2 and 3
does the mantissa come straight from the divider, through one LUT. Every
store address, write enable and window flag of the substitutions is decoded
a cycle ahead into a register, and the boundary's H read address as well.
The substitutions count the frame phase in a copy of the phase counter of
their own, and product units 1 to 3 each in one more, because synthesis
merged the per-unit back-window flags into one flop with 384 loads. Attempt
15 (commit 1d138d5) also gives each array column a one-hot step ring set by
the reset, because the step decode from the phase counter went through a
modulo 3 built from carry cells into every accumulator of the array, the
worst path of seed 1 in attempt 14:

    Info:   clk-to-q  0.40  0.40 Source phase_TRELLIS_FF_Q_1.Q
    Info:      setup  0.00  11.54 Source g_column[2].g_cell[3].rotate.sum[3]_TRELLIS_FF_Q_35.DI
    Info: 4.26 ns logic, 7.28 ns routing

The logic in front of the multiplier inputs and block RAM ports was counted
in the synthesized netlist of `fpga/ooc/qr/run.sh` by `logic_levels.py` in
this folder (LUT4 as one level, each CCU2C on the path as a carry cell),
before the change at commit 9613ad3 and after it at 1d138d5. The W store
data keeps its 2 LUT levels and 9 carry cells from the scaling unit, which
the block RAM's input register takes.

| Worst path into | 9613ad3 | 1d138d5 |
|---|---|---|
| product unit operand (MULT18X18D A) | 5 LUT levels and 1 carry cell, from the phase counter | 0, from the operand register |
| product unit R (MULT18X18D B) | 0 | 0 |
| scaling unit value (MULT18X18D A) | 3 LUT levels, from a window register | 0 |
| scaling unit mantissa (MULT18X18D B) | 4 LUT levels, from a window register | 1, the direct reciprocal |
| substitution store address, enable or R write word (DP16KD) | 5 LUT levels (R write word), 4 and 1 carry cell (reciprocal read address) | 0 |
| boundary H read address (DP16KD) | 4 LUT levels | 0 |

The longest path from a store address to a multiplier input without a
register was phase, R or reciprocal read-address decode, operand
multiplexer, multiplier (the path above). At 1d138d5 no such path is left,
since every store address is a register and every product-unit operand is a
register. The work moved in front of those registers: the address registers
are up to 5 LUT levels behind the phase counter copy and the frame numbers,
the product operand registers 3 LUT levels and the 18-bit rounding chain
behind a scaling unit, and the scaling numerator registers 5 LUT levels and
20 carry cells (two 40-bit accumulator chains) behind the product registers.

The runs are `fpga/ooc/qr/run.sh 1 2` and `fpga/ooc/qr/run.sh 3 4` at 67 MHz
in clean clones holding the lane of each commit.

    Info: 	        TRELLIS_COMB:    8632/  83640    10%
    Info: Max frequency for clock 'clk': 89.82 MHz (PASS at 67.00 MHz)
    Info: Max frequency for clock 'clk': 86.54 MHz (PASS at 67.00 MHz)

In attempt 15 the worst path of every seed runs from a quotient register of
the divider through the direct mantissa select into a scaling multiplier and
its shifter, 10.78 to 11.56 ns with 6.24 to 6.90 ns of routing. In attempt
14 it was the same path on seeds 2 to 4 and the array step on seed 1.
Two runs of the working tree on the way, seeds 1 and 2 only, are not in the
table: with the product-unit operands registered and before the phase copy
and the boundary address register 79.92 and 77.71 MHz, with the scaling
operands registered too and before the per-unit counters 92.12 and 87.93 MHz.

| | Attempt 13 | Attempt 15 |
|---|---|---|
| LUT4 | 8,572 | 8,632 |
| Registers | 9,252 | 9,543 |
| MULT18X18D | 53 | 53 |
| EBR | 34 | 34 |
| Distributed RAM | 33 | 33 |
| Worst seed | 72.4 MHz | 86.5 MHz |

The out-of-context placement shows the same path in small. The figures
below are estimates of `fpga/flow/placed_paths.py`, which are rough and only
rank paths, on the routed netlist of seed 1 of the same flow. At 9613ad3
(74.53 MHz routed on seed 1) the worst estimated path of the lane runs from
the phase counter through the reciprocal store address decode and the
operand multiplexer into a product unit's multiplier, 15.96 ns. At 1d138d5
the worst path into a product register starts at its operand register.

| Estimated worst path into, seed 1 | 9613ad3 | 1d138d5 |
|---|---|---|
| product register (behind a product unit's multiplier) | 15.96 ns, from the phase counter | 9.62 ns, from an operand register |
| product unit operand register | none | 6.68 ns |
| scaling unit shifter register | 15.40 ns | 12.83 ns |
| any register of the lane | 15.96 ns | 12.83 ns |

The lane is bit-exact against `qr_vectors 1 2000` in all four runs of `make
-C tb/qr` at each commit (latency 134, 123 to 134 with random gaps and with
idle periods, 134 after the reset), and `make -C tb/qr_smoke test` and `make
-C tb/core_smoke test` pass. The suite groups qr, core, top, top-host and
top-resets pass in clean clones at 1b41fe1 (lane of a1c27d0) and at 1d138d5,
25 of 25 each, with the n+2 margin of the top-level case unchanged at 131.67
core cycles against 368. The generic netlist run (`make -C tb/qr_smoke
netlist`, in a clean clone at 1d138d5) is bit-exact on the 2,000 tones with
random gaps, the first run of it since attempt 12. The full device was placed once with the lane of 1d138d5 (commit b0f27f1,
`fpga/flow/synth.sh`, then `nextpnr-ecp5 --placer heap --seed 1 --no-route`
without the floorplan, estimates of `placed_paths.py`). The path of 41683a1
is gone, but the core estimate is worse, 29.56 ns (33.8 MHz) against 25.56
ns, because the placer puts the lanes' multipliers up to 100 tiles from
their logic. The worst path now runs from a window register through the
direct mantissa select into a scaling multiplier at (18, 34) and back to the
shifter at (108, 60). The worst path into a product register is 20.41 ns,
from an operand register at (76, 65) to a multiplier at (9, 34), so the
operand registers were not placed beside their multipliers.

    29.56 ns  core.core.engine[1].lane.substitute.g_scale[1].imag_part.twice_TRELLIS_FF_Q_7.DI
        0.40  (114, 56)  substitute.hold_load_TRELLIS_FF_Q_2.Q
       15.74  (18, 34)   substitute.g_scale[1].imag_part.product_MULT18X18D_P9.P23
       29.23  (106, 63)  substitute.g_scale[1].imag_part.by1_LUT4_Z_8.F

## Placement

![placement, attempt 15, seed 1](placement.png)

The picture (drawn by `fpga/ooc/qr/placement_png.py` from the routed
netlist) shows logic slices in grey, multipliers in red and block RAM in
blue. The static placer still spreads the lane over half the device height.

## Open points

- From attempt 15 the lane needs 8,632 LUT4 and meets 67 MHz on all four
  seeds (86.5 to 92.8 MHz), out of context, inside the 11,000 LUT4 limit.
  Two lanes take 20% of the device's LUT4, 106 of its 156 MULT18X18D and 68
  of its 208 EBR.
- On the full device (heap placement, seed 1, no floorplan) the core
  estimate is 33.8 MHz, because fabric registers in front of and behind a
  multiplier are placed far from it. The input and output registers inside
  the MULT18X18D were not used. The scaling units need their product
  registered behind the multiplier, which the four-cycle back-substitution
  loop only allows if the shifter, rounding and saturation share one cycle.
- The direct reciprocal select in front of the scaling multipliers is the
  worst path of every seed of attempt 15. Removing it needs the divider's
  result a cycle earlier or the forward windows of rows 0, 2 and 3 a cycle
  later; neither was tried.
- The frame numbers (`frame_ago`) are still shared by every address decode
  of the lane, with up to 21 loads per bit.
- Up to attempt 12 the lane used 22 MULT18X18D, above the 20 of its budget;
  the multiplier lane of attempt 13 uses 53 by design (Weights chapter,
  device totals).
- The block stores rely on no used read meeting a write of the same word,
  which the lane testbench checks in simulation only.
- The H rows of a tone are staged on the assumption, stated in the weight
  engine chapter, that tones come at least 12 cycles apart; the staging needs
  four.
