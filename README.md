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
design, packs it for the device with nextpnr's packer and runs the
planted-fault table `tests/mutants.tsv`. The suite ends with a line
`suite: N passed, N failed`.

## Make targets

| Target | What it does | In CI |
|---|---|---|
| `lint` | Verilator lint of the design (`scripts/lint.py`) | yes |
| `test` | the test suite (`scripts/run_suite.py`) | yes |
| `synth` | Yosys synthesis of `lm_fpga_top` | yes |
| `pack` | nextpnr packing of the synthesized design with the constraints | yes |
| `mutants` | planted faults from `tests/mutants.tsv`, each must be caught | yes |
| `pnr` | full place and route, `SEED=n` | no |
| `seeds` | place and route on seeds 1 to 4 | no |
| `bitstream` | place and route and `ecppack` | no |
| `model` | both Murphi models of the packet store (installs rumur) | no |
| `loss` | implementation loss study, 500 channels per mode | no |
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

The figures below name the run that made them. "CI run 5271799" is
`bash .ci/run` on a clean clone of commit 5271799 with an empty HOME, on a
machine that was also running four place-and-route jobs: it took 21 min
27 s and ended with `suite: 62 passed, 0 failed`, no known miss, and all
eight planted faults caught. Later commits change only documents, run
records and this file. "CI run a0decac" and "CI run 94f0b1f" are the same
run on earlier commits (21 min 38 s, 61 passed and one known miss; 14 min
17 s, 49 passed).

| Requirement | Status | Figure, run |
|---|---|---|
| bit-exact fixed-point model, shared primitives | met | `model/`, `rtl/common/lm_fixed_pkg.sv` |
| implementation loss at most 0.5 dB at 10% packet error over 500 channels | met | 0.29 dB for 4 streams of 256-QAM 3/4, -0.02 dB for 2 streams of 16-QAM 1/2 (`runs/2026-12-20-implementation-loss`, commit e3664a8) |
| packet store model-checked before its RTL | met | 13.0 M and 1.6 M states, no error, eight planted faults caught (`make model`, Packet store chapter) |
| every unit at full size, bit-exact with the model at its boundary | met for the re-encoder, tracker lanes, power unit, pilot unit, weight lanes, core, trace capture | unit benches `tb/reenc`, `tb/lms`, `tb/pilot`, `tb/qr`, `tb/core_smoke`, `tb/host_smoke` |
| top-level testbench on the pins, bit-exact weights, n+2 loop | met | `tb/top`, CI run 5271799: 139 of 139 frames bit-exact in the long run (249,088 words, 95 back-to-back data slots), smallest n+2 margin 132.33 core cycles against 368 |
| retrain within 100 us, only the packet in flight dropped | met in simulation | CI run 5271799: longest of three retrains 31 us in the `tb/top` faults run, the packets hit dropped and counted, a packet before an idle-gap fault kept; a 61 us outage over four packets drops exactly those four and the link is up 26.7 us after the clock returns (`top-level-outage`); 63.3 us computed worst case (Link chapter) |
| each domain reset alone in mid-traffic, first access after it | met | core, tx, usb and mem resets alone (`top-level-resets`, `top-level-reset-mem`), a mem reset inside a replay record (`top-level-reset-mem-record`), a core reset with the next header waiting (`top-level-replay-reset`), CI run 5271799 |
| SDRAM efficiency at least 70% at full offered load | met | 96.1% (`sdram-efficiency`, SDRAM chapter) |
| traces through trace capture and the host bridge match the model | met | CI run 5271799: 908 probe records of all four probes over four packets read over USB at the top level match the model bit for bit (`top-level-trace-readout`); `tb/host_smoke` trace-packets run 908 records, 0 differences |
| whole design synthesized and packed in CI | met | CI run 5271799: 71,248 LUT4 (85.2%), 53,611 registers, 125 DP16KD, 89 MULT18X18D, 142 I/O cells for 161 pins |
| full-device place and route meeting every clock | routed, not met | run A of `runs/2026-12-20-full-device-4` (commit dbec2fa, seed 1) routed in 14,675 s: core 47.99 MHz (target 50), mem 80.85 (125), rx 103.49 (150), tx 133.23 (150), usb 87.00 (60, met); later commits, whose routes had not finished when recorded, place at core 41.2 to 46.9, mem 67.8 to 88.7, rx 102.9 to 146.9, tx 75.5 to 111.4, usb 83.9 to 100.7 MHz (placement estimates of d18ad78 and dc4c7bc); runs 1 to 3 in `runs/2026-12-20-full-device-1` to `-3` |
| 1024-QAM | not built | a later change; the formats and tables have room for it |

## Known issues

1. **The design does not close timing on the device.** The first routed
   run (`runs/2026-12-20-full-device-4`, run A, commit dbec2fa) reaches
   core 47.99 MHz against 50, mem 80.85 against 125, rx 103.49 and tx
   133.23 against 150; usb meets 60 MHz. Routing took 4 h 5 min, because
   the device is 84% full of logic cells, carry cells are 39% of the LUTs
   and router1 slows to a few hundred arcs per 200 s over its last 30,000
   arcs; the congestion sits where the two weight lanes meet. The domain
   resets now run on the clock network, which took about 10,000 long arcs
   out of the fabric and made routing faster, and the worst routed paths of
   core, mem and tx have since been cut or reworked, but no route of those
   commits had finished when recorded. The weight engine dominates the
   device: one lane is 15,652 LUT4 out of context
   (`runs/2026-12-20-qr-lane-ooc`, attempt 12), against the architecture's
   9,000 to 11,000 (review R10), with 22 multipliers against about 20. No
   region constraint is applied (Floorplan document).
2. **The rx and tx links reach 193.5 to 195.7 MHz out of context against
   about 200 MHz** (a third above 150 MHz) on all four seeds, bounded by the
   block RAM's clock-to-output of 4.26 ns in the record buffer and the tone
   ring (`runs/2026-12-20-link-ooc`). The block RAM's own output register
   would remove it, but `lm_sram_dp` has no option for it yet, and yosys
   does not move a fabric register into the block RAM. The link as a whole
   is about 8,700 LUT4 against the estimate of 4,800.
3. **Trace capture and the host bridge are 15% and 10% above their LUT
   estimates** (3,207 and 1,980 LUT4 against 2,800 and 1,800,
   `runs/2026-12-20-host-trace-ooc`). Their clocks now keep a third of margin
   out of context on all four seeds.
4. **The core's front end adds a cycle at the replay port and the
   re-encoder.** The replay beats now enter through `lm_core_intake` and the
   slot controller registers its outputs to the re-encoder, so a slot opens
   a cycle later and its first tone follows beat 0 by at most 49 cycles
   (Core and Timeline chapters). Its effect on the full device is not yet
   measured by a routed run; the front end alone reaches 88.8 MHz out of
   context on seed 1 (commit 24c8e40), now bounded by the interleaver's
   chunk plan.
5. **The store's protocol-error and sequence-restart flags and the size in
   use reach no register.** `lm_packet_store` has the outputs
   (`store_protocol_error`, `sequence_restart`, `ring_size`), but the host
   bridge's mem register 0x09 does not carry them yet, and 0x02 reads back
   the value written rather than the size in use.
6. **Top-level cases still missing:** a lane eye with jitter (the tap search
   relies on jitter at the eye's edges), a usb reset during a register
   access, the access right after an rx reset (rx status is polled every
   2 us instead), and a sweep of reset points (each domain is reset at one
   or two points). Each domain is reset alone by forcing its reset
   synchronizer's input, since no board pin resets one domain alone.
7. **Specification points found open by the top-level cases** (listed in
   `tb/top/README.md`): whether elements dropped by the tx framer after a
   tx reset count as format errors and how many frames a tx reset may lose
   (the bench allows three), whether the repeat mode of a trace window
   clears the probe counters, and the index carried in replay beat 0 (the
   Formats chapter says the record's index in its packet, the design and
   the Core chapter use an index per record type).
8. **Release checks not made yet:** four-seed full-device timing with hold,
   the routed delays of every clock crossing, 90% line coverage, the smoke
   test on the synthesized netlist, an Icarus four-state run of the whole
   top (the link's and the tracker's own four-state runs exist), the
   bitstream. nextpnr reports no hold figures and does not analyse I/O
   timing, so the SDRAM and USB budgets rest on the assumed figures of the
   SDRAM chapter and the Host chapter.
9. **Assumed primitive behaviour.** DELAYF stepping, the ECLKSYNCB and
   CLKDIVF restart order, the IDDRX2F and ODDRX2F bit order and the
   zero-hold delay are modelled from documented behaviour, not checked on a
   device. `ecppll` does not reproduce PLL 1's 750 MHz setting, which was
   set by hand.
10. **Assumed USB chip figure.** The bridge resends a refused byte on the
    assumption that TXE#, once high, stays high for at least three cycles.
11. **Lint warnings waived by class.** Unused signal bits, unnamed generate
    blocks, the CORDIC stage arrays and two mixed synchronous and
    asynchronous uses of a reset are waived per file in
    `scripts/lint_waivers.txt`, each with its reason, not removed.
12. **Packet store latencies.** The store acts on an entry one cycle after
    taking it, sees the replay FIFO's space seven cycles late, lets
    admission see a free one cycle late and puts a new ring size in use
    from the third cycle after the register changes. The Packet store
    chapter states these latencies at the ports; the Murphi models do not
    contain them. No case covers a core reset in the same cycle as a
    ring-size restart; the chapter argues that it is harmless. The store's
    worst mem paths in a full-device placement now start at its edges (the
    record FIFO's valid into the writer's drain and commit, the SDRAM
    controller's write-data ready, the read-data valid), about 13 ns
    against 8 ns by `fpga/flow/placed_paths.py`.
13. **Test-bench weaknesses.** The `sdram-resets` run passes while it
    prints three tREFI violations and five words read from an undriven bus
    around the resets; its pass rule does not judge them. The link's
    lockstep bench (`tb/link/run_lockstep.sh`, the new link units against
    those of commit 7086281 cycle for cycle) needs the git history and is
    not in the suite. The core smoke reset target compares only `weight_w`.
    The link lockstep bench, the store and store-smoke tops and the unit
    benches still repeat some set-up code.
