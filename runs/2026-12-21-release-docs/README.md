# Release documents: crossings, I/O registers, bitstream, 2026-12-21

Tools: nextpnr-0.11.1, Yosys 0.69, Project Trellis 1.4-12-ge821bcb.

## Crossings

`fpga/flow/crossings.py` was developed on the crossing test case, a FIFO, a
request and acknowledge, a synchronizer and a reset synchronizer between a
200 MHz and a 125 MHz clock, placed and routed out of context on seed 1
(`bash tests/cases/crossing/run.sh`, commit `74a0931`). The clean case
passes with every bound met and each of the eight planted faults fails:

    access            handshake data   slow  fast  47  2.999  10.000  ok
    data_fifo         gray             fast  slow  10  1.344   5.000  ok
    crossing case: PASS

No routed netlist of the full device exists: run A of the fourth
full-device record kept only its configuration and report. The table of the
Clocks and resets chapter was therefore matched against placed netlists,
with nextpnr's placement estimates in place of routed delays
(`--placement-estimate`, which always exits non-zero):

    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json lm_fpga_top.json \
      --lpf fpga/constraints/lm.lpf --placer static --seed 1 --freq 50 --no-route \
      --write placed.json --sdf placed.sdf
    python3 fpga/flow/crossings.py placed.json --sdf placed.sdf --placement-estimate

| Netlist | Rows found | Crossings left over | Worst Gray pointer | Worst level | Worst handshake data |
|---|---|---|---|---|---|
| 01ff784, run 4 H, seed 1 | all 27 | 0 | 2.07 ns of 8 ns, replay FIFO core to mem | 3.06 ns of 6.67 ns, rx link levels | 5.51 ns of 33.3 ns, tx response |
| 8992ffd, seed 1 | all 27 | 0 | 1.51 ns of 6.67 ns, record FIFO mem to rx_sclk and weight FIFO core to tx_sclk | 3.37 ns of 6.67 ns, rx link levels | 4.84 ns of 33.3 ns, mem response |

In both netlists the rx link's levels take the largest share of a bound,
about half of 6.67 ns. The reset paths from the board reset pin take 11.8 to 12.6 ns to the
core and mem reset synchronizers, which is unbounded and harmless.

The first version of the table also listed the tx link's synchronizer of the
core flag, which the script reported as not in the design: its input is
already on tx_sclk, so it is no crossing. It also found the rx link's reset
register, which a reset synchronizer row did not cover, and the rx status
word, whose capturing flops carry names of the supervisor's read logic. Both
have rows now.

Not checked: routed delays of the full device. The check runs on
`build/fpga/seed1/routed.json` once a route is written with
`PNR_OPTS="--write build/fpga/seed1/routed.json"`.

## I/O timing in nextpnr

The platform was built with `lm_top` replaced by a module of the same ports
that drives every output low (written from the port list of
`rtl/top/lm_top.sv`), synthesized as `fpga/flow/synth.sh` does and routed
with the constraints (`--placer static --seed 1`, commit `8992ffd`). Its
delay file gives the primary clock no delay and every I/O register the same
placeholder figures:

    (INTERCONNECT \$gbuf\$mem_clk/CLKO sdram_a_addr\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
    (IOPATH CLK INFF (500:500:500) (500:500:500))
    (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))

The interface budgets of the pin and bank plan therefore take the I/O
register and buffer figures from the speed grade 8 cell timing of the
Trellis database (`IOLOGIC` in `OREG`, `TSREG`, `IREG`, `ODDRX1F`,
`ODDRX2F` and `IDDRX2F` modes, `PIO` in `LVCMOS33` and `LVDS`).

## I/O registers and the zero-hold delay

`fpga/flow/io_registers.py` on the packed netlist of `8992ffd`
(`nextpnr-ecp5 --pack-only --write`):

    FAIL usb_rxf_n: input delay 0 taps, not the zero-hold 59
    io registers: 116 SDRAM and USB pins, 10 problems

All 102 SDRAM pins and the USB outputs were registered in their I/O cells
on their own clocks, but the ten USB inputs had 0 taps. nextpnr writes 59
taps for a DELAYG in `SCLK_ZEROHOLD` mode and then lets a numeric
`DEL_VALUE` replace them, and the black box in `fpga/flow/ecp5_cells.sv`
gave `DEL_VALUE` the default 0. With the string default `DELAY0`
(commit `317f462`) the full design, synthesized and packed again, gives:

    io registers: 116 SDRAM and USB pins, 0 problems
    PASS planted fault 'usb input delay of 0 taps' caught: usb_rxf_n: input delay 0 taps, not the zero-hold 59
    io registers: PASS

with the other three planted faults caught as well.

Without the delay the USB inputs would have a hold margin of -2.31 to
-1.31 ns (USB FIFO budget of the pin and bank plan).

## Bitstream

`CONFIG=/var/cache/laugharne-mimo/pnr/A_static_r1_s1/lm_fpga_top.config
bash fpga/flow/pack.sh` packs the routed configuration of run A (commit
`dbec2fa`, seed 1, routed with `--timing-allow-fail`, every clock but usb
missed) in 4.8 s to 1,744,727 bytes with the ECP5 preamble. A configuration
without routing arcs, one cut in the middle and a missing one fail. nextpnr
refuses a configuration out of context ("bitstream generation is not
available in out-of-context mode"), so no out-of-context run can be packed.
`make bitstream` routes first and stops there while a clock misses its
target, so it has not produced a bitstream of a timing-clean route.
