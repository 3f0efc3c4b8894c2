# Register and status faults of the host bridge and trace capture, 2026-12-21

Three faults against the Host chapter, each mended where it arose, with a
testbench case that failed on the RTL of `e70bb14` and passes on the mend.

## Causes and fixes

Core addresses 0x60 to 0x7F. `lm_host_core_registers` passes 0x40 to 0x7F to
trace capture, whose writes decode bits 7 to 5 but whose read value was
formed from bits 4 to 0 alone. The unlisted addresses 0x60 to 0x7F therefore
read the probe and group registers at 0x40 to 0x5F. `lm_trace_capture` first
added bit 5 to both read decodes (`64939fa`); the read value is now gated by
the same decode of bits 7 to 5 that the writes use, so reads and writes
answer to one range and 0x60 to 0x7F read zero. The
other register files were read for the same fault: the usb, core, mem and
tx files and the link supervisor decode all eight bits, and the mem trace
registers decode bits 5 to 0 of a range that is 64 addresses wide.

Ring size. `lm_host_mem_registers` compared bits 15 to 0 of the written word
with 39,321, so a size of 65,536 or more was taken modulo 65,536. The whole
word is now compared (`866930d`). No other register clamps a written value,
and the store's own clamp sees the 16-bit register.

Window sequence. `lm_trace_probe` loaded `window_sequence` on every reopen,
which includes a record of another packet that closes the window to done,
or in repeat mode to armed without opening another. The load now happens
only when a record opens a window: from armed, or on a reopen in repeat mode
with the record in the window (`5927552`). The serial number and gap bit,
the other values cleared on a reopen, were left alone, because no record of
a closed window follows and an arm clears both. The Host chapter's
sentence on the compare right after a window opens no longer speaks of
reopening, and the control register names the window opened last.

## Cases, before and after

| Case | Bench and command | RTL of `e70bb14` | After |
|---|---|---|---|
| writes of 0x00010005 and 100,000 to mem 0x02 read 39,321 | `tb_host`, `make -C tb/host_smoke host` | reads 5 and 34,464 | 39,321 both, PASS |
| 974 unlisted addresses of usb, core, mem, tx written with ones and read as zero, writable registers unchanged | `tb_readout`, `make -C tb/host_smoke readout` | 0x60, 0x64, 0x65, 0x68, 0x6C, 0x70 non-zero | all zero, PASS |
| probe 3 window sequence after a close to done, probe 2 after a close to armed | `make -C tb/top window-sequence` | 2 and 3 | 1 and 2, PASS |

Lines from the runs on the old RTL:

    FAIL 12307 ns: read 2:02 gave 00000005 status 0, expected 00009999 status 0
    FAIL 13407 ns: read 2:02 gave 000086a0 status 0, expected 00009999 status 0
    FAIL 695647 ns: unlisted register 1:64 reads 00070005
    FAIL 703563 ns: unlisted register 1:70 reads 00000300
    ERROR usb: probe 3 control reads 0x0002000d, expected sequence 1, done, enabled
    ERROR usb: probe 2 control reads 0x00030007, expected sequence 2, armed, repeat, enabled

and after, at `5927552`:

    PASS host bench
    PASS readout bench, 3056 words read through the FIFO chip
       919.255 us  probe 3 control 0x0001000d
       920.572 us  probe 2 control 0x00020007
    PASS top: 0 failures

The window-sequence run sends a packet of one data symbol, which reaches
neither window, and then packets of three, three and two data symbols back
to back. Probe 3 watches tag 4 once and captures 57 records of packet 1,
and probe 2 watches symbol 2 in repeat mode and captures 57 records each of
packets 1 and 2. Both counts were right before the mend as well.

## Suite groups

At `5927552`, `python3 scripts/run_suite.py` on a list of the groups below
plus the new line, top-host beside the rest:

| Test | Result |
|---|---|
| core-smoke | PASS, 70.1 s |
| top-level-full-store | PASS, 172.4 s |
| top-level-trace-readout | PASS, 74.0 s |
| top-level-store-flags | PASS, 34.7 s |
| top-level-planted-cases | PASS, 188.2 s |
| top-level-window-sequence | PASS, 30.6 s |
| top-level-resets | PASS, 188.1 s |
| host-smoke (host, unit, unit-region, readout, trace, trace-packets, trace-drops) | PASS, 182.1 s |
| host-planted | PASS, 653.7 s |

`python3 scripts/lint.py`: 96 files, 0 problems.

## Out of context

    BUILD=<out> JOBS=2 bash fpga/ooc/host/run.sh "1 2"

Before is the RTL of `e70bb14`, which gives exactly the figures of the host
paths record on these seeds. After is `5927552`.

| Unit | Clock, target (MHz) | Before, seeds 1 / 2 | After, seeds 1 / 2 |
|---|---|---|---|
| `lm_host` | usb, 80 | 131.79 / 135.74 | 133.67 / 131.34 |
| `lm_host` | mem, 167 | 189.50 / 195.08 | 192.34 / 193.87 |
| `lm_host` | tx, 200 | 270.56 / 291.80 | 300.93 / 298.24 |
| `lm_host` | core, 67 | 245.88 / 293.94 | 234.41 / 259.47 |
| `lm_trace` | core, 67 | 108.37 / 105.66 | 102.87 / 106.24 |
| `lm_trace` | mem, 167 | 178.32 / 179.02 | 181.55 / 171.44 |

LUT4 after placement: `lm_host` 2,055 to 2,084, `lm_trace` 3,291 to 3,305;
registers unchanged (2,101 and 8,647). Every clock meets its target, a third
above its frequency on the device. The worst core path of trace capture on seed 1 after is the one
the host paths record names, a probe buffer's block RAM output into the
spill FIFO's block RAM (9.72 ns, 5.10 ns of it routing), and the worst mem
path of the bridge is in the readout's FIFO count; neither passes the
changed logic.

## Not checked

The rx domain was not swept in simulation, because the readout bench has no
link supervisor; its decode was read. Seeds 3 and 4, a full-device
placement, coverage, the netlist and four-state runs and the rest of the
suite were not run.

## Read gate of c00b6db

With the read value gated by the writes' range decode, `UNITS="lm_trace"
JOBS=2 bash fpga/ooc/host/run.sh "1 2"` gave core 104.58 and 90.19 MHz
against 67, mem 186.05 and 169.00 against 167, 3,338 LUT4. The worst core
path on seed 2 is probe 2's window compare (`in_range`, a carry chain from
`allocate_row`), which the read gate does not reach; the drop from 106.24 on
that seed is placement. Seeds 3 and 4 were not run.
