# Full device, 2026-12-21

The design of this session was placed on the LFE5U-85F (speed grade 8,
CABGA756) with nextpnr-ecp5 0.11.1 after synthesis by `fpga/flow/synth.sh`.
No route finished, so every clock figure below is nextpnr's estimate after
placement, and the worst paths come from `fpga/flow/placed_paths.py`, whose
delays only rank paths. Hold was not analysed, because nextpnr analyses it
only after routing. The last routed run is still run A of
`runs/2026-12-20-full-device-4` (dbec2fa).

## Netlists

| Netlist | Commit | LUT4 | Registers | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| N | 41683a1 | 57,000 (68%) | 58,279 | 154 | 151 |
| O | 5eb3cae | 56,592 (67.7%) | 58,504 | 154 | 151 |
| P | f595fc0 | 56,923 (68%) | 59,761 | 154 | 151 |

N is the first netlist with the weight lanes on multipliers (71,248 LUT4 and
89 MULT18X18D before). O adds the links' block RAM output registers, the core
front end and the floorplan. P adds the registered multiplier operands of the
weight lanes and the host and trace boundary registers.

## Runs

| Run | Netlist | Placer | Floorplan | Result | core | mem | rx | tx | usb (MHz) |
|---|---|---|---|---|---|---|---|---|---|
| N1, N2 | N | static, seeds 1 and 2 | no | stopped after 70 min in "Strict legalising 78140 cells" | | | | | |
| N-heap | N | heap, seed 1 | no | placed in 2,091 s | 45.08 | 81.92 | 157.04 | 113.68 | 54.69 |
| N-heap route | N | heap, seed 1 | no | router1, 226,687 arcs left after 1,543 s, stopped | | | | | |
| O | O | static, seed 1 | yes | placed in about 15 min, route stopped; its log was cut when the disk filled | 47.18 | 84.45 | 127.29 | 109.87 | 62.42 |
| P1, P2 | P | static, seeds 1 and 2 | yes | stopped after 40 min in "Strict legalising 78514 cells" | | | | | |
| P-heap | P | heap, seed 1 | no | placed in 1,952 s | 40.30 | 88.72 | 158.45 | 105.49 | 71.46 |

Targets: core 50, mem 125, rx and tx 150, usb 60 MHz.

A placed JSON written with `--write` could not be loaded again to route it:
nextpnr stopped with `Assertion failure: bel != BelId() (ecp5/pack.cc:2558)`,
so every route starts from the netlist.

## Worst paths of N-heap

```
== clock $glbnet$core_clk: worst 25.56 ns -> 39.1 MHz
   core.core.engine[0].lane.phase -> substitute r_store, recip_store read_address
   -> operand_im, operand_re -> MULT18X18D -> product_ad      (92,69) (80,40) (83,76) (63,54) (62,34)
   core.trace.capture.symbol_q -> probe3_valid -> arm_write -> probe3.take -> read_value   24.89 ns
== clock $glbnet$mem_clk: worst 14.59 ns -> 68.5 MHz
   packet_store.read_data_valid -> host.mem_registers.read_value -> readout_fifo write
== clock $glbnet$tx_sclk: worst 10.49 ns -> 95.3 MHz
   tx_link.framer.step1_blank -> host.tx_registers.read_value                (107,72) (43,64)
== clock $glbnet$usb_clk: worst 19.75 ns -> 50.6 MHz
   host.usb_fifo.tx_fill -> usb_fifo.tx_data -> readout_fifo.array.read_enable -> taken_gray
```

The two weight lanes use 106 of the 151 multipliers, so their cells spread
over every DSP row (the unit map, `placement_41683a1_heap.png`, and the
middle 80% of lane 0's cells spans x 48 to 100 and y 36 to 86). Each path
above ran from one end of a unit to the other without a register. Commits
cdbaeae, a1c27d0 and 1d138d5 register the lanes' store addresses,
multiplier operands and window flags (attempts 14 and 15 of
`runs/2026-12-20-qr-lane-ooc`), and 6f38bdd, 82b5e5b and fc048b4 register the
host bridge's and trace capture's boundaries (`runs/2026-12-21-host-paths`).
Netlist P contains them. Its heap placement brings usb to 71.46 MHz (met)
and mem to 88.72 MHz, but the core falls to 40.30 MHz: with 151 of 156
multipliers in use the placer takes whichever multiplier is free, up to
about 100 tiles from the registers that feed it, so a register in front of
a multiplier moves the long wire rather than removing it. The lanes need
the multipliers' own input and output registers, or multipliers kept near
their lane.

## Not done

No route finished, so the five clocks routed, hold, the crossing delays and
the bitstream of this design are not known. The static placer without the
floorplan did not finish legalizing N in 70 minutes on two seeds; with the
floorplan it placed O in about 15 minutes. The disk of the machine filled
for a few minutes during the O route and cut its log, so its report lines
are not kept.
