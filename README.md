# laugharne-mimo

A SystemVerilog pre-silicon prototype of the channel-tracking and
equalizer-update subsystem of a 4x4 Wi-Fi receiver, on one LFE5U-85F (speed
grade 8, CABGA756). Packets arrive from the companion board on nine LVDS
lanes at full air rate, are kept whole in two SDR SDRAMs and are replayed to
a 50 MHz core at half air rate. For every processed tone the core
re-encodes and re-modulates the decoder's decisions, corrects the stored
received vector for common phase and sampling offset, updates the 4x4
channel estimate by LMS and recomputes the MMSE weights by a QR update. The
weights built from symbol n leave on eight LVDS lanes tagged for symbol n+2.
The RTL is written as ASIC RTL behind wrappers for memories, clock enables
and synchronizers, and a C++17 fixed-point model is its bit-exact reference.

## Test

    make ci

This is the test command. `.ci/run` installs the Debian packages it needs
(`scripts/install_tools.sh`), checks for the FPGA tools of the machine
(Yosys with read_slang, nextpnr-ecp5, ecppack, Verilator, Icarus) and runs
it. `make ci` lints the RTL, runs the test suite listed in
`tests/suite.txt` (model tests, unit testbenches against the model, smoke
tests, platform checks, each planted fault of a check), synthesizes the whole
design, packs it for the device with nextpnr's packer, checks that every
SDRAM and USB pin sits on an I/O register of its own clock, and runs the
planted-fault table `tests/mutants.tsv`. The suite ends with a line
`suite: N passed, N failed`.

## Make targets

| Target | What it does | In CI |
|---|---|---|
| `lint` | Verilator lint of the design (`scripts/lint.py`) | yes |
| `test` | the test suite (`scripts/run_suite.py`) | yes |
| `synth` | Yosys synthesis of `lm_fpga_top` | yes |
| `pack` | nextpnr packing with the constraints, then the I/O register check (`fpga/flow/io_registers.py`) | yes |
| `mutants` | planted faults from `tests/mutants.tsv`, each must be caught | yes |
| `pnr` | full place and route with the floorplan, `SEED=n`; fails on a missed clock or a hold violation | no |
| `seeds` | place and route on seeds 1 to 4 | no |
| `bitstream` | place and route and `ecppack` | no |
| `model` | both Murphi models of the packet store (installs rumur) | no |
| `loss` | implementation loss study, 500 channels per mode | no |
| `rates` | full-length top-level runs: sustained rate and offered-load sweep | no |
| `coverage` | line coverage of the RTL over the suite's Verilator runs, at least 90% | no |
| `fourstate` | Icarus run of the whole top, no unknown control output after reset | no |
| `netlist` | top-level smoke test on the synthesized netlist | no |
| `release` | every result above from a clean checkout | no |

`build/` holds every output. It is not committed.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification chapters, interface, design review, pins and banks, clocks and resets, floorplan |
| `model/` | bit-exact fixed-point model, floating-point model, packet generator, loss study |
| `rtl/` | the design: `common` (fixed-point package), `wrap` (memories, synchronizers, FIFOs, handshakes), `link`, `mem`, `core`, `top` |
| `fpga/` | platform top with the ECP5 cells, constraints and pin plan generator, cell models for simulation, synthesis and place-and-route flow, out-of-context scripts |
| `formal/murphi/` | packet-store protocol models |
| `tb/` | testbenches |
| `tests/` | suite list, planted-fault table, test cases |
| `runs/` | run records |
| `scripts/` | suite runner, lint, planted faults, tool installation |

## Status

The figures below name the run that made them. "CI run bb38f63" is `bash
.ci/run` on a clean clone of commit bb38f63 with an empty HOME: 16 min 20 s,
`suite: 81 passed, 0 failed`, and all twelve open planted faults of
`tests/mutants.tsv` caught (17 rows, five listed as equivalent). In that
commit the record words cross to mem in a four-slot record buffer and the
record FIFO carries descriptors (`runs/2026-12-22-record-crossing`). The
same runs on commits c95d6c1 and c9a3468, which add only documents, passed
with the same counts in 14 min 22 s and 16 min 1 s, and later commits change
only documents. "CI run faae501" is the same
run on commit faae501 (25 min 20 s, `suite: 80 passed, 0 failed`, the same
planted faults caught), and "CI run a83e1e7" on commit a83e1e7 (32 min 9 s,
the same counts, 57,032 LUT4 in the pack). "CI run 5c8ac9f" is the same run
on an earlier commit (16 min 47 s, 74 passed, eight planted faults caught of
a table of 13 rows, in which four rows whose lines had moved had been
removed; the runner now finds a row's line by its text,
`runs/2026-12-21-planted-faults`).

| Requirement | Status | Figure, run |
|---|---|---|
| bit-exact fixed-point model, shared primitives | met | `model/`, `rtl/common/lm_fixed_pkg.sv` |
| implementation loss at most 0.5 dB at 10% packet error over 500 channels | met | with the weight engine on multipliers: 0.32 dB for 4 streams of 256-QAM 3/4 (seed 1; 0.15 and -0.04 dB on seeds 2 and 3), -0.01 dB for 2 streams of 16-QAM 1/2 (`runs/2026-12-21-implementation-loss`, commit 7d06795) |
| packet store model-checked before its RTL | met | 13.0 M and 1.6 M states, no error, eight planted faults caught (`make -C formal/murphi` at b0dbbb8, Packet store chapter, `runs/2026-12-21-link-fault-commit`); the models leave out the store's edge registers of bd54742 and the time from a sync word on the pins to its SYNC entry (known issue 13) |
| every unit at full size, bit-exact with the model at its boundary | met | unit benches `tb/reenc`, `tb/lms`, `tb/pilot`, `tb/qr` (weight lane on multipliers, every output cycle checked), `tb/core_smoke`, `tb/host_smoke`, CI run faae501 |
| weight lane at most 11,000 LUT4 and 67 MHz out of context | met | 8,632 LUT4, 53 MULT18X18D, 34 DP16KD, 89.8, 92.8, 86.5, 87.4 MHz on seeds 1 to 4 (attempt 15 of `runs/2026-12-20-qr-lane-ooc`, commit 1d138d5; 15,652 LUT4 and 73.8 to 75.8 MHz in attempt 12 with CORDIC) |
| every unit a third above its clock out of context | met but for one seed | weight lane 86.5 to 92.8 MHz against 67 (attempt 15, 1d138d5); links rx 201.82 to 214.04 against 200 with the record path's mem side at 197.36 to 202.88 against 167 (`runs/2026-12-22-record-crossing`, 173b749), tx 210.17 to 224.52 against 200 (`runs/2026-12-21-link-ooc`, ec2f532), supervisor 166.06 to 176.99 against 166 (`runs/2026-12-21-status-faults`, c53723e); core without the weight lanes 74.63 to 85.80 against 67 (`runs/2026-12-21-core-ooc`, 69c3ea0); host bridge usb 131.79 to 137.29 against 80, mem 179.95 to 195.08 against 167, tx 265.04 to 291.80 against 200, trace capture core 105.66 to 108.37 and mem 178.06 to 181.88 (`runs/2026-12-21-host-paths`, fc048b4 and 82b5e5b), after the register mends core 102.87 and 106.24, mem 181.55 and 171.44 on seeds 1 and 2 (`runs/2026-12-21-register-faults`, 5927552); packet store 166.1 to 176.6 against 167 (`runs/2026-12-21-paths-ooc`, seed 1 misses, known issue 5) |
| top-level testbench on the pins, bit-exact weights, n+2 loop | met | `tb/top`, CI runs faae501 and bb38f63: 139 of 139 frames bit-exact in the long run (95 back-to-back data slots of 336 to 341 core cycles), smallest n+2 margin 131.67 core cycles against 368, largest latency 236.33 |
| full-length runs sustain 8 M tone updates a second, drops only above half load | met in simulation | `runs/2026-12-21-rates` (commit 425054e): two packets of 4,095 data records back to back at half air rate, 8,192 frames bit-exact, 8.0003 M tone positions a second over the packet period and 9.38 M while records wait, slots 336 to 341 core cycles, smallest n+2 margin 131.33 cycles, no drop; sweep at loads 0.25, 0.488 and 0.5 without a drop, at 0.6, 0.75 and 1.0 with 4, 4 and 8 whole packets dropped and counted and every other packet bit-exact |
| retrain within 100 us, only the packet in flight dropped | met in simulation | CI runs faae501 and bb38f63: longest of three retrains 31 us in the `tb/top` faults run, the packets hit dropped and counted, a packet before an idle-gap fault kept; a 61 us outage over four packets drops exactly those four (`top-level-outage`); a complete packet is kept and only the next one dropped when the forwarded clock stops from 100 ns after the next packet's sync word has ended on the last lane (`top-level-following-sync` at f70a750: 16 stops from 128.3 ns to 2.99 us after its first bit, which ends 26.9 ns later; by hand, stops from 100.0 ns keep it and 96.7 ns loses it, `runs/2026-12-22-record-crossing`); the computed worst case is in the Link chapter (Retrain budget) |
| each domain reset alone in mid-traffic, first access after it | met | core, tx, usb and mem resets alone, a mem reset inside a replay record, a core reset with the next header waiting, CI run faae501 |
| SDRAM efficiency at least 70% at full offered load | met | 96.1% (`sdram-efficiency`, SDRAM chapter) |
| traces through trace capture and the host bridge match the model | met | CI runs faae501 and bb38f63: 908 probe records of all four probes over four packets read over USB at the top level match the model bit for bit, 10 tags, 0 differences (`top-level-trace-readout`), with a flipped bit and counters cleared by a repeat window caught |
| whole design synthesized and packed in CI, every pin registered at the I/O | met | CI run bb38f63: 56,812 LUT4 (67.9%), 59,805 registers, 153 DP16KD, 151 of 156 MULT18X18D, 142 I/O cells for 161 pins; every one of the 116 SDRAM and USB pins on an I/O register of its own clock, four planted faults caught (`fpga/flow/io_registers.py`) |
| full-device place and route meeting every clock, setup and hold, on the committed seed and one of three others | not met | no route of the present design has finished (known issue 1, `runs/2026-12-21-full-device`); placement estimates of 5eb3cae with the floorplan, seed 1: core 47.18, mem 84.45, rx 127.29, tx 109.87, usb 62.42 MHz; of f595fc0, heap, seed 1: core 40.30, mem 88.72, rx 158.45, tx 105.49, usb 71.46 MHz; the last routed run (run A of `runs/2026-12-20-full-device-4`, dbec2fa) reached core 47.99, mem 80.85, rx 103.49, tx 133.23, usb 87.00 MHz with 0 hold violations |
| line coverage at least 90% | met | 96.82% of 5,820 lines with the design's assertions on (`python3 scripts/coverage.py --jobs 3` on the committed tree of b3344cf, whose RTL is 173b749's, 8 min 4 s, 42 suite entries, no run failed; a threshold of 96.83% and a left-out counts file each fail it, `--planted`; Verification document) |
| smoke test on the synthesized netlist | met | `make netlist` on a clean clone of bb38f63 (26 min 3 s): 14 of 14 frames, 25,088 weight elements bit-exact, 784 tones within the n+2 bound, a planted inverted LUT caught (Verification document) |
| four-state run of the whole top, no unknown control output after reset | met | 250 us after reset, 68 control signals and pin groups, 0 unknown (`make fourstate` on the committed tree of 782290e, whose RTL is that of bb38f63, 23 min, the planted unknown weight entry caught; Verification document; 67 signals on a clean clone of 0d694de before the record FIFO's probes changed) |
| every clock crossing listed and bounded in the routed delays | listed; checked on placement estimates | 28 crossings (Clocks and resets), `fpga/flow/crossings.py` on the placement of 8992ffd: every row found, every bound held, largest share 3.37 of 6.67 ns; the record crossing's rows came later and were checked on the packed design of 173b749 for structure only and on the rx framer routed out of context (`crossings-record-path`: largest 1.17 of 6.67 ns); no routed full-device netlist to check |
| timing budget of every external interface | written | Pins and banks, Interface timing; smallest margin 0.49 ns (USB strobe setup), assumed figures marked |
| bitstream packs | met on run A | `make bitstream` packs only a routed configuration; run A's packs to 1,744,727 bytes (`runs/2026-12-21-release-docs`) |
| 1024-QAM | not built | a later change; four multipliers are reserved for it |

## Known issues

1. **The design does not close timing on the device, and no route of the
   present design has finished** (`runs/2026-12-21-full-device`). The
   weight engine is half its former size (two lanes of 8,632 LUT4 on
   multipliers, the whole design 68% of the logic cells against 85.2%), and
   the links, the packet store's edges, the trace probes, the core's front
   end, the host bridge and trace capture were pipelined, each unit out of
   context with a third of margin but the packet store on one seed. On the
   device the estimates still miss
   every clock but usb (5eb3cae, floorplan, seed 1: core 47.18, mem 84.45,
   rx 127.29, tx 109.87 MHz; f595fc0, heap, seed 1: core 40.30, mem 88.72,
   rx 158.45, tx 105.49, usb 71.46 MHz). The cause is spread: the two weight lanes use
   106 of the 156 multipliers, so the placer takes a multiplier wherever one
   is free, up to about 100 tiles from the registers that feed it, and the
   lanes' registered operands did not bring the core estimate down (40.30
   MHz at f595fc0 against 45.08 at 41683a1, both heap, seed 1; worst path at
   b0f27f1 a scaling multiplier into its shifter). The multipliers' own input and
   output registers are not used yet. Without the floorplan the static
   placer did not finish legalizing on two seeds in 70 minutes, and with it
   it legalized 5eb3cae in minutes but not f595fc0 in 20. The two-hour route
   is not shown: the one route of the floorplan (8992ffd) had 81,071 arcs
   left after 2,580 s when stopped. Hold is analysed only after routing, and
   only run A (0 violations) has been checked.
2. **Weights saturate from about 36 dB SNR.** The bound 1/(2 sigma) passes the
   s16.10 weight format's limit of 32 at sigma = 1/64 (design review R16).
   The format is the Formats chapter's and the tx link's, and is not changed.
3. **Multipliers are nearly used up:** 151 of 156, of which four of the five
   left are reserved for the 1024-QAM growth of the re-modulator and tracker.
4. **The link is 7,606 LUT4 in synthesis against the estimate of 4,800**
   (rx link 4,000 of which the framer with its record crossing 625, tap
   control 992, tx link 1,703, supervisor 1,860, `bash
   tb/link/lut_breakdown.sh` at 782290e, `runs/2026-12-22-record-crossing`;
   rx lanes 1,931 and tx framer 1,600 in `runs/2026-12-21-link-ooc`).
   Nothing cheaper was found without removing a counter, a check or a
   register. rx keeps 1.82 MHz of margin at worst (seed 4, a path in lane
   8's lock logic, 173b749) and the
   supervisor 0.06 MHz on seed 1 (c53723e, `runs/2026-12-21-status-faults`). Trace capture (3,291 LUT4) and the host
   bridge (2,055 LUT4) are 18% and 14% above their estimates
   (`runs/2026-12-21-host-paths`).
5. **One out-of-context miss of a third of margin:** the packet store
   reaches 166.1 MHz on seed 1 against 167, in the writer's protocol flag
   (`runs/2026-12-21-paths-ooc`). The core's figure leaves out the weight
   lanes and the lanes' input select; its worst remaining path is the pilot
   sign arithmetic (11.65 to 13.40 ns), and the re-encoder's own pilot sign
   path (12.42 ns) could not be moved a cycle later
   (`runs/2026-12-21-core-ooc`). Trace capture's mem side depends on where
   the spill FIFO's block RAM lands (147.02 MHz on one seed at 9613ad3,
   178.06 to 181.88 at 82b5e5b with the same mem logic).
6. **Release checks left:** the netlist smoke test is a short case without USB traffic, in which the
   status counters are held at zero and not judged, synthesis leaves names on
   nets that lost their driver (so `probe_nets.py` checks every probed net),
   and the flattened netlist is not proved equal to the cell netlist;
   the crossing bounds and
   the bitstream wait for a route that meets timing; the four-state run
   carries no packets (the link does not come up on a random lane stream)
   and runs on RTL converted by yosys, because Icarus does not parse the
   RTL's array parameters, named assignment patterns, `inside` and automatic
   variables in static blocks.
7. **Top-level cases still missing:** a lane eye with jitter, a usb reset
   during a register access, the access right after an rx reset, and a sweep
   of reset points. Each domain is reset alone by forcing its reset
   synchronizer's input, since no board pin resets one domain alone. The
   offered-load sweep uses a 64-record ring, and the tx-reset loss rule is
   exercised only with a 1 us reset.
8. **Assumed primitive behaviour.** DELAYF stepping, the ECLKSYNCB and
   CLKDIVF restart order, the IDDRX2F and ODDRX2F bit order and the
   zero-hold delay are modelled from documented behaviour, not checked on a
   device; the DELAYG model gives 2.5 ns where the device's 59 taps give
   about 1.48 ns at the assumed 25 ps step. `ecppll` does not reproduce PLL
   1's 750 MHz setting, which was set by hand. In Verilator 5.046 the DELAYF
   model loses every edge that arrives while an earlier one is still
   delayed, so above 66 taps its output is wrong and a top-level Verilator run
   never sees an eye wider than one unit interval; Icarus runs it as written
   (Clocks and resets, Simulation models).
9. **Interface budgets rest on assumed figures.** The bridge resends a
   refused byte on the assumption that TXE#, once high, stays high for at
   least three cycles. The smallest interface margin, 0.49 ns of USB strobe
   setup, shrinks with the clock insertion delay to bank 4, which is not
   measured. nextpnr does not analyse I/O timing, so the budgets are held by
   the I/O register check and the assumed figures.
10. **Hold and floorplan limits.** nextpnr's hold analysis leaves out I/O,
    clock crossings, the DDR I/O gearboxes and clock-network skew, and
    between two related clocks it flags the late-to-early path and passes the
    early-to-late one (Clocks and resets, Hold timing). The floorplan's
    regions are not hard: the refinement moves a few tied cells out (8 of
    18,657 at 78dfa98), and the readout FIFO's block RAM is not tied.
11. **Lint warnings waived by class.** Unused signal bits, unnamed generate
    blocks and two mixed synchronous and asynchronous uses of a reset are
    waived per file in `scripts/lint_waivers.txt`, each with its reason.
12. **Design weaknesses found and not removed.** `lm_tx_clock_start` decodes
    STOP and the divider reset from its state register without a register,
    which can glitch on two state steps (judged harmless, not proven). The
    rx link's level synchronizer takes each bit alone, so epoch and enable
    can arrive one rx_sclk cycle apart. The weight lane's H, R, z,
    reciprocal and W stores are the lane's own `qr_ram`, not `lm_sram_dp`.
    `crossings.py` assigns a flop to a crossing by its name and source file,
    and state registers that synthesis re-encodes by name only. Verilator
    5.046 drops a saturation written inside an assignment pattern; the one
    such place in the weight lane was rewritten, and no other was found in
    `rtl/`. A complete packet is lost when the forwarded clock stops before
    the next packet's sync slot has been judged and its SYNC descriptor
    written, which the commit rule needs: in the idle end of its own last
    record, or within about 70 ns of the next sync word's end on the last
    lane (a stop 96.7 ns after its first bit loses the packet and one at
    100.0 ns keeps it in `top-level-following-sync`'s bench, whose sync word
    ends 26.9 ns after its first bit; `runs/2026-12-22-record-crossing`). The
    planted-fault runner counts any failing check as a catch and never
    builds the unchanged tree itself, so a fault that does not build is
    counted as caught; CI runs the suite on the unchanged tree first, and the
    failures of M1, M4, M9 and M13 were read (`runs/2026-12-21-planted-faults`).
    The supervisor's LAST_RETRAIN, MAX_RETRAIN and BUDGET_MISS_COUNT stop at
    the status word that reports the first good END after a retrain, which
    reaches mem 0.9 to 1.4 us before the record writer takes a packet
    record's END, the end point of the Link chapter's Retrain budget; they
    can read up to 1.4 us less than that budget counts (derived from the RTL
    in that chapter, not measured).
13. **Packet store latencies.** The store acts on an entry one cycle after
    taking it, sees the replay FIFO's space seven cycles late, lets admission
    see a free one cycle late and puts a new ring size in use from the third
    cycle after the register changes; since bd54742 the writer's drain is
    decided from registers and the reader registers its read word. The Packet
    store chapter states these latencies at the ports. The Murphi models do
    not contain them, nor the time from a sync word on the pins to its SYNC
    entry, nor the record buffer (their record FIFO carries entries, the
    design's descriptors that are expanded on mem in the same order); they
    were run again, unchanged, at b0dbbb8. No case covers a core reset in
    the same cycle as a ring-size restart; the chapter argues that it is
    harmless.
14. **Test-bench weaknesses.** The link's lockstep bench no longer matches
    commit 7086281, because of intended latency changes (the supervisor's
    registered reads, the framer's output register, and since b0dbbb8 the
    framer's early SYNC and WORD entries), and since 9f2def6 the rx link's
    record port is on mem, so it does not build against an older revision;
    it is not in the suite. The store bench and the store smoke test still
    model the record path as a 512-entry record FIFO, with its drain bound of
    3,130 mem cycles; the design's four slots and 32 descriptors, and their
    bound of 3,760 cycles, are run only by the link and top-level benches,
    and only the framer bench fills all four slots. The core smoke reset target compares only `weight_w`, although all
    nine tags match. `top-level-planted-cases` missed its planted mem reset
    once when three top-level groups ran side by side, and passed when run
    again; the cause is not known. The weight overflow count is judged zero
    in every top-level run, tx and mem resets included, but `tx-skew`
    emulates only one skew order (the read pointer's synchronizer released a
    core cycle late), and `dead-lane` only one failed search followed by a
    good one (not a second failure, a mem reset or LANE_STATE across an rx
    reset). The model's decoder leaves
    decision errors in 4,095-symbol packets, which the rate runs do not
    judge. The other C++ benches were not checked for the uncounted
    assertion that `tb_store.cpp` had. The planted faults of the weight
    lane's reference model were run by hand only. No bench fills the host
    readout FIFO to within a word of full, so a run started after one idle
    cycle instead of three is not caught. `tb/lms`, `tb/lms_smoke`,
    `tb/pilot` and `tb/pilot_smoke` build with `verilator -j 0`, which takes
    every core of the machine. The link supervisor's registers are not swept
    for unlisted addresses in simulation; their decode compares all eight
    address bits.
