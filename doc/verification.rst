Verification
============

The design is verified in simulation by the test suite (``tests/suite.txt``):
unit testbenches against the bit-exact model, smoke tests of the core, store,
link and host, and the top-level testbench on the pins of ``lm_fpga_top``.
Three release checks are made on top of the suite. The line coverage of the
RTL by the suite's Verilator testbenches must be at least 90%, the top-level
smoke test must pass on the synthesized netlist, and a four-state run of the
whole top must show no unknown value on a control output after reset.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Rule
   * - line coverage
     - ``python3 scripts/coverage.py``
     - every run passes, every expected counts file is written, at least 90% of the counted RTL lines are executed
   * - netlist smoke test
     - ``make -C tb/netlist test``
     - the short run of the top-level testbench passes on the synthesized netlist
   * - four-state run
     - ``make -C tb/fourstate test``
     - no unknown value on any listed control line from the end of each domain's reset
   * - planted faults
     - ``python3 scripts/coverage.py --planted``, ``make -C tb/netlist planted``, ``make -C tb/fourstate planted``
     - each run with its planted fault must fail

Line coverage
-------------

``scripts/coverage.py`` copies the tree to ``build/coverage/tree`` and runs
the suite entries listed in the script there, with ``COVERAGE`` naming a
folder for the counts of each entry. Every bench makefile and run script
then builds with ``--coverage-line``, and every run writes its
own counts file: the ``--binary`` benches through
``+verilator+coverage+file+``, the C++ benches through
``tb/common/coverage.hpp`` before their model is deleted. The counts are
merged with ``verilator_coverage``, which also writes the annotated sources
(``build/coverage/annotated``) and an lcov file. A line is covered when at
least one run executes it once. The files of ``rtl/`` are counted, and the
platform files of ``fpga/`` are not.

The coverage builds keep the design's assertions on. Every assertion of
the RTL is evaluated at a clock edge, because Verilator orders the
combinational blocks differently under ``--coverage-line``, and an immediate
assertion in a combinational block can then run before its inputs have
settled. The suite's ``top-level-coverage-assertions`` entry (``make -C
tb/top coverage-assertions``) runs the short top-level case in such a
build.

The check fails when a run fails or times out, when an entry writes fewer
counts files than the script expects from it, when an RTL file with
procedural code has no coverage point (no bench builds it), and when the
total is below 90%.

Runs
~~~~

Every suite entry that runs a Verilator testbench of the RTL is used, with
these exceptions:

.. list-table::
   :header-rows: 1

   * - Entries
     - Reason
   * - the planted-fault entries (``*-planted``, ``top-level-planted-cases``, ``link-planted``, ``host-planted``)
     - they check the checks, on copies of the RTL or with wrong expectations
   * - ``lane-bench-on-reference``
     - it runs the lane testbench on the reference lane of ``tb/qr``, not on the RTL
   * - ``model-tests``, ``sdram-device-timing``, ``constraints``, ``cell-models``, ``ram-inference``
     - no RTL is simulated, or only the cell models and inference checks
   * - the planted runs inside ``reenc-smoke``
     - they count on the design's assertions; the entry runs its ``tables``, ``reenc`` and ``store`` targets

Exclusions
~~~~~~~~~~

The lines inside ```ifndef SYNTHESIS`` blocks are left out of the figures.
These blocks hold only assertions and the registers that feed them, which
are not hardware. The code inside ```ifdef SYNTHESIS`` is never simulated by
these testbenches (the DP16KD cells that ``lm_sram_dp`` places for its
output register); it is exercised by the netlist smoke test instead.

The four packages (``lm_fixed_pkg``, ``lm_reenc_tables_pkg``, ``lm_link_pkg``,
``lm_store_pkg``) have no coverage point, because Verilator does not
instrument functions in packages. They are listed by the script and not
counted.

The simulation-only blocks of the RTL of commit 173b749, with the lines
that the merged counts held in each, 119 in all:

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Counted lines left out
   * - ``rtl/core/lm_core.sv``
     - 596 to 609
     - 2
   * - ``rtl/core/lm_core_intake.sv``
     - 135 to 146
     - 2
   * - ``rtl/core/lm_core_slot.sv``
     - 982 to 1117
     - 32
   * - ``rtl/core/lm_weight_writer.sv``
     - 161 to 183
     - 10
   * - ``rtl/core/lms/lm_lms_lane.sv``
     - 530 to 554
     - 10
   * - ``rtl/core/pilot/lm_pilot.sv``
     - 362 to 372
     - 2
   * - ``rtl/core/pilot/lm_pilot_angle.sv``
     - 144 to 153
     - 0
   * - ``rtl/core/pilot/lm_pilot_correct.sv``
     - 157 to 165
     - 2
   * - ``rtl/core/pilot/lm_pilot_estimate.sv``
     - 46 to 51
     - 2
   * - ``rtl/core/pilot/lm_pilot_estimate.sv``
     - 153 to 158
     - 2
   * - ``rtl/core/pilot/lm_pilot_loop.sv``
     - 78 to 96
     - 6
   * - ``rtl/core/pilot/lm_pilot_loop.sv``
     - 134 to 139
     - 2
   * - ``rtl/core/reenc/lm_reenc.sv``
     - 384 to 404
     - 6
   * - ``rtl/core/store/lm_symbol_store.sv``
     - 79 to 94
     - 4
   * - ``rtl/host/lm_host_target.sv``
     - 72 to 83
     - 4
   * - ``rtl/link/lm_link_supervisor.sv``
     - 593 to 597
     - 2
   * - ``rtl/link/lm_record_crossing.sv``
     - 281 to 305
     - 11
   * - ``rtl/link/lm_rx_framer.sv``
     - 415 to 421
     - 3
   * - ``rtl/link/lm_rx_lane.sv``
     - 116 to 120
     - 2
   * - ``rtl/mem/lm_mem_arbiter.sv``
     - 127 to 131
     - 0
   * - ``rtl/mem/lm_packet_store.sv``
     - 140 to 193
     - 9
   * - ``rtl/mem/lm_record_writer.sv``
     - 684 to 703
     - 2
   * - ``rtl/mem/lm_replay_reader.sv``
     - 492 to 519
     - 2
   * - ``rtl/trace/lm_trace_probe.sv``
     - 260 to 266
     - 2


Results
~~~~~~~

The counts were made by ``python3 scripts/coverage.py --jobs 3`` on the
committed tree of commit b3344cf, whose RTL is that of 173b749 (seed 1 in
every bench, the design's assertions on, 8 minutes 4 seconds with three
suite groups side by side). No run failed.
The per-file table is written to ``build/coverage/table.txt``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Lines
     - Covered
     - %
   * - ``rtl/core/``
     - 539
     - 520
     - 96.5
   * - ``rtl/core/lms/``
     - 212
     - 193
     - 91.0
   * - ``rtl/core/pilot/``
     - 331
     - 317
     - 95.8
   * - ``rtl/core/power/``
     - 139
     - 136
     - 97.8
   * - ``rtl/core/qr/``
     - 534
     - 530
     - 99.3
   * - ``rtl/core/reenc/``
     - 408
     - 388
     - 95.1
   * - ``rtl/core/store/``
     - 17
     - 17
     - 100.0
   * - ``rtl/host/``
     - 480
     - 466
     - 97.1
   * - ``rtl/link/``
     - 1,712
     - 1,644
     - 96.0
   * - ``rtl/mem/``
     - 880
     - 858
     - 97.5
   * - ``rtl/top/``
     - 26
     - 26
     - 100.0
   * - ``rtl/trace/``
     - 378
     - 376
     - 99.5
   * - ``rtl/wrap/``
     - 164
     - 164
     - 100.0
   * - total
     - 5,820
     - 5,635
     - 96.8

The total is 96.82%, above the 90% threshold. Four files stay below 90%:

.. list-table::
   :header-rows: 1

   * - File
     - Lines covered
     - Lines not reached
   * - ``lm_pilot_correct.sv``
     - 45 of 59
     - the functions that build the subcarrier table, evaluated at elaboration
   * - ``lm_reenc_pilots.sv``
     - 11 of 22
     - a function evaluated only at elaboration, for constant tables
   * - ``lm_reenc_puncture.sv``
     - 12 of 18
     - the same, for the rates 2/3, 3/4 and 5/6
   * - ``lm_mem_store.sv``
     - 3 of 4
     - the SDRAM lockstep fault

Showing the check fail: ``python3 scripts/coverage.py --planted`` judged the
same counts against a threshold of 96.83% (``total 96.82% below 96.83%``)
and without one counts file of ``store-smoke`` (``9 of 10 counts files from
Vstore_smoke_top``), and both failed.


Netlist smoke test
------------------

``tb/netlist`` runs the top-level testbench ``tb/top/tb_top.sv`` on the
netlist that ``fpga/flow/synth.sh`` writes (``build/fpga/lm_fpga_top.json``).
The testbench, the packets and the model dump are those of the short run of
``make -C tb/top test``: four packets, QPSK to 256-QAM, one to four streams,
the last three back to back, after the link start-up. Every weight word that
leaves the tx lanes is compared with the model bit for bit, as in the RTL
run. ``make netlist`` synthesizes the design and then runs
``make -C tb/netlist test planted``.

Flow
~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Tool
     - Output
   * - netlist as Verilog
     - ``yosys read_json``, ``write_verilog -noattr``
     - ``build/tb_netlist/lm_fpga_top_netlist.v`` (80 MB, deleted after use)
   * - flattening
     - ``yosys``: ``proc``, ``flatten``, ``opt_clean -purge``, ``opt -full``
     - ``build/tb_netlist/lm_fpga_top_flat.v``
   * - testbench
     - ``verilator --binary --timing``, four build jobs
     - ``build/tb_netlist/obj/tb_top``
   * - planted copy
     - ``plant_lut.py`` on the Verilog netlist, then the same two steps
     - ``build/tb_netlist/planted/obj/tb_top``

Verilator cannot build the netlist as cell instances in useful time. With
the cells inlined it wrote 284 MB of C++, of which 6 of 270 files were
compiled after 5 minutes with four jobs. With the cells kept as modules
(``-fno-inline``) it ran for 49 minutes in 7 GB before any compiling.
Yosys therefore reads the installed ``ecp5/cells_sim.v`` together with the
netlist and flattens the LUT4, CCU2C and TRELLIS_FF cells into plain gates
and flip-flops, which ``opt -full`` reduces with the INIT values as
constants. Every internal net is renamed except the ports and the nets
that the probe reads. The flattened netlist is the same logic as the cell
instances under Yosys's own semantics of the models; its flip-flops keep the
start values of ``TRELLIS_FF``.

The two builds and the two runs go side by side (the makefile sets
``-j2``), so that compiling takes at most eight jobs. The tb/netlist
makefile stops with ``FAIL netlist`` when the netlist is missing or older
than any file that synthesis reads (``synth.sh``, ``files.f`` and the RTL it
lists, the carry and global buffer maps, ``open_chain_ends.py`` and the
table files).

Cell models
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cells
     - Model
   * - LUT4, CCU2C, TRELLIS_FF
     - the installed ``ecp5/cells_sim.v`` of Yosys, flattened by Yosys
   * - TRELLIS_DPR16X4
     - the installed ``ecp5/cells_sim.v``, kept as instances
   * - DP16KD
     - ``tb/netlist/DP16KD.v``; the installed file has the block RAM as a black box
   * - TRELLIS_IO
     - ``tb/netlist/TRELLIS_IO.v``; the installed model compares T with z, which Verilator's tristate support rejects on a top-level pin
   * - MULT18X18D
     - ``tb/pilot_smoke/netlist/MULT18X18D.v``, the multiplier without its registers
   * - DCCA, ECLKSYNCB, CLKDIVF, EHXPLLL, DELAYF, DELAYG, IDDRX2F, ODDRX2F, ODDRX1F
     - the platform's models in ``fpga/sim``

Verilator keeps the first declaration of a module, so the project's DP16KD
and TRELLIS_IO are read ahead of ``cells_sim.v``. The DP16KD model covers the
uses in the netlist: a 36-bit or 18-bit write port with byte enables, a read
port of 36, 18, 9 or 4 bits, with the output register where REGMODE_B is
OUTREG, and a ROM read on port A of 18 or 9 bits without the output register
(the weight lanes' rotation tables). A 36-bit word is two 18-bit slots, and
the 4-bit word skips the ninth bit of each byte. Any other configuration,
and a write on port A of another width, stops the run. All 151 multipliers
are unregistered with constant SIGNEDA and SIGNEDB.

Each ``lm_global_buffer`` is a DCCA through ``fpga/flow/global_buffer_map.v``,
and each ``add_subtract`` is a chain of CCU2C cells. The carry ends that
``open_chain_ends.py`` opens are written as ``1'hx``. An open carry-out is
left unconnected, and an open carry-in is never seen by its first half.

Signals the netlist does not keep
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench reads some signals inside the design. ``tb/netlist`` gives them
through ``netlist_probe``, which is bound into the flattened
``lm_fpga_top`` and rebuilt from its nets.

.. list-table::
   :header-rows: 1

   * - Bench signal
     - In the netlist run
   * - core clock, supervisor state, SDRAM and USB data tristate controls
     - the nets of the same name
   * - weight tone issue
     - ``slot.tone_now`` with the kind of the issuing slot (``slot.slot_kind``, ``slot.issue_slot``), ``slot.slot_tag``, ``tone_issue_index``
   * - replay beats taken by the core
     - a step of the replay FIFO's ``taken_gray``, with ``replay_first``, ``replay_type``, ``replay_index`` and ``replay_data`` held from the cycle before, so one core cycle late
   * - status counters of store, tx link and core, the core slot count, the supervisor's retrain counts, core reset and replay flush
     - held at zero or inactive, not judged

Synthesis drops the weights flag of the issued tone, which only the bench
reads, so the probe works it out from the slot kind as the slot controller
does (last HT-LTF, first data and data records send weights). Some names
survive on bits that lost their driver when synthesis moved the logic, for
example ``slot.issued[0]`` and 31 of the 32 bits of ``core.slot_count``.
``probe_nets.py`` therefore refuses any probed net that the netlist lacks
or that has a bit without a driver, and the flattening stops on it. Forcing a
reset input has no effect on the netlist, so the runs that reset a domain
(``resets``, ``reset-mem``, ``replay-reset``) are not made on it.

Results
~~~~~~~

``make netlist`` was run on a clean clone of commit 5c8ac9f and passed in
30 min 20 s on the shared machine (load 4 to 17). Synthesis took 6 min, the
Verilog netlist and the two flattenings 5 min 15 s, the two Verilator builds
side by side 16 min 30 s (4.5 GB at most), and the two runs side by side
2 min 36 s (99.6 s for the passing run).

The netlist holds 107,400 cells: 38,882 LUT4, 7,824 CCU2C, 60,083
TRELLIS_FF, 177 TRELLIS_DPR16X4, 154 DP16KD, 151 MULT18X18D, 72 TRELLIS_IO
and 8 DCCA. Flattened, it is 23.0 MB of Verilog with 220,457 cells, which
Verilator turns into 128 MB of C++ and headers.

.. list-table::
   :header-rows: 1

   * - Netlist given to Verilator
     - C++
     - Build
   * - cell instances, inlined (commit 1e40b00)
     - 284 MB
     - 6 of 270 files compiled after 5 min with four jobs, stopped
   * - cell instances as modules (commit 1e40b00)
     - 486 MB, after 49 min of Verilator in 7 GB
     - not compiled
   * - flattened by Yosys (commit 5c8ac9f)
     - 128 MB
     - 16 min 30 s for both builds side by side

The short run on the netlist gave:

.. code-block:: text

   frames: 14 expected, 14 received, 14 compared, 0 missing, 0 unexpected, 0 with a bad crc
   weight elements: 25088 compared bit for bit, 0 differ
   n+2 deadline: 784 tones checked against 368 core cycles, smallest margin 131.67 cycles (packet 1 tag 3 tone 0), largest latency 236.33 cycles, 0 misses, 0 voided by core resets
   data slots: 6 back to back, shortest 336, longest 341, mean 337.7 core cycles
   replay records checked for their type and index: 30
   PASS top: 0 failures

The same run on a clean clone of commit faae501, with the placeholders of
commit 5ecd204 in the probe for the names that the dead-lane and tx-skew
runs read, gave the same figures, the smallest margin on packet 0, and its
planted copy failed in the same way. So did ``make netlist`` on a clean
clone of commit bb38f63, whose record words cross to mem in the record
buffer (26 min 3 s).

The planted copy inverts the LUT that drives bit 28 of the tx framer's
output word (``INIT 16'hf3c0 now 16'h0c3f``). Lane 6 then never frames, no
frame is assembled across the lanes, and the run fails with
``FAIL frames: 0 received, 0 weight elements compared`` and 25 failures in
all. The probe check was seen to fail on the earlier probe connections with the
netlist of commit fea67c9: ``probe_nets.py`` refused ``core.core.slot.issued`` (bit 0 without a driver)
and ``core.core.slot_count`` (31 bits without a driver). A missing netlist
(``json=`` a file that does not exist) and an RTL file touched after
synthesis each stopped ``make -C tb/netlist test`` with ``FAIL netlist``.

The run covers the synthesized logic of the whole platform top as Yosys maps
it to LUT, carry and flip-flop cells: the link start-up through the
supervisor, four packets through the rx link, the store and both SDRAM
controllers, the replay into the core, the weight lanes and the tx link,
with every weight element bit-exact against the model. It does not cover
timing (the simulation has no delays and no placement or routing), the
nextpnr netlist, the block RAM, multiplier, I/O and clock cells beyond the
project's models, or four-state behaviour (Verilator has two states). The
flattening and ``opt -full`` are trusted and no equivalence check against
the cell netlist is made. The short run makes no USB traffic, so the host
bridge is only seen idle, and the status counters, retrain counts, domain
resets, link faults and the long and trace cases are not run on the netlist.


Four-state run
--------------

``tb/fourstate`` runs the whole platform top ``lm_fpga_top`` in Icarus
(``iverilog -g2012``, Icarus 13.0). Icarus does not parse the RTL. It stops
on parameters of packed array type (``lm_core_slot``) and of unpacked array
type (``lm_pilot_angle``, ``qr_substitute``, ``lm_reenc``), on assignment
patterns with member names (``lm_pilot_angle``), on ``inside``
(``lm_record_writer``) and on automatic variables in static blocks
(``lm_qr_lane``, ``qr_substitute``). The RTL is therefore elaborated by ``read_slang`` as for
synthesis and its processes are written back as Verilog by Yosys (``proc``,
``bwmuxmap``, ``write_verilog``), with the cell models of ``fpga/sim`` and
``tb/netlist/DP16KD.v``. Registers keep their unknown start value and their
declared initial values.

The conversion leaves out the assertion blocks (``SYNTHESIS`` is defined) and
changes how an unknown condition acts. In the RTL an ``if`` on an unknown
condition takes its ``else`` branch; after ``proc`` the branch is a
multiplexer, whose output is unknown when its select is unknown and its
inputs differ. An unknown value that an ``if`` in the RTL would hide
therefore reaches the outputs of the converted design.

The testbench drives the 25 MHz reference, the 60 MHz USB clock and the
300 MHz forwarded rx clock, a pseudo-random 600 Mb/s stream on each rx lane,
pull-downs on the SDRAM and USB data pins and a USB FIFO chip that sends
register reads of every domain, an echo and a scratch write, over and over,
from 2 us after the last domain leaves reset. The board reset falls 1 ps after
time zero, so that every asynchronous reset sees its edge. Each control line
below is sampled on the falling edge of its own clock from the end of its
domain's reset, and the tx pins also on every change.

.. list-table::
   :header-rows: 1

   * - Domain
     - Control lines
   * - mem
     - SDRAM ``cs_n``, ``ras_n``, ``cas_n``, ``we_n``, ``ba``, ``addr`` and ``dq`` of both devices, ``led``, ``rx_eclk_stop``, ``rx_div_rst``, ``tx_eclk_stop``, ``tx_div_rst``, ``rx_arst_n``, ``rx_enable``, ``rx_track_enable``, ``rx_full_search``, ``link_fault``, ``record_fifo_flush``, ``record_drained``, ``record_valid``, ``record_ready``, ``record_pending``, ``store_cmd_valid``, ``store_cmd_ready``, ``store_cmd_write``, ``store_wr_ready``, ``store_rd_valid``, ``replay_write``, ``replay_write_flush``, supervisor and mem trace register ``request``, ``write`` and ``ack``
   * - core
     - ``replay_valid``, ``replay_ready``, ``replay_flush``, ``probe0_valid`` to ``probe3_valid``, ``weight_valid``, core trace register ``request``, ``write`` and ``ack``
   * - tx
     - ``weight_word_valid``, ``weight_word_ready``, ``weight_entry_valid``, ``weight_entry_ready``, ``tx_clk_p``, ``tx_lane_p``
   * - usb
     - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``, ``usb_siwu_n``, ``usb_data``
   * - rx (from ``rx_arst_n`` high)
     - the record FIFO's ``write_valid`` and ``write_ready``, DELAYF ``loadn``, ``move`` and ``direction``

Results
~~~~~~~

``make -C tb/fourstate test`` was run on the RTL of commit 009ef20, which is
unchanged up to commit 069672b that added the testbench. The last domain left
reset 2.857 us after time zero and the run went on for 250 us beyond it.
``make fourstate`` on a clean clone of commit 0d694de, whose RTL is that of
faae501, gave the same samples, unknowns and USB bytes for both runs. On the
committed tree of commit 782290e, whose RTL is that of bb38f63 and whose rx
row probes the record FIFO's ``write_valid`` and ``write_ready`` in place of
the former record port, both runs gave 2,145,906 samples and the same USB
bytes, with 0 unknowns and 75,600 unknowns from 2.860 us respectively.

.. list-table::
   :header-rows: 1

   * - Run
     - Samples
     - Unknown
     - USB bytes in, out
     - Verdict
   * - ``make -C tb/fourstate test``
     - 2,114,322
     - 0
     - 2,052, 3,182
     - pass
   * - ``make -C tb/fourstate planted``
     - 2,114,322
     - 75,600
     - 2,052, 3,182
     - fails as required

The planted copy resets the pending entries of ``lm_weight_unpack`` to an
unknown value, so ``weight_entry_valid`` and ``weight_word_ready`` stay
unknown after the tx reset; the first error is reported at 2.860 us. The
conversion takes about a minute, the Icarus compile 10 to 13 minutes and
the 250 us simulation 4 to 6 minutes on the shared machine.

The run covers the platform's reset release, PLL lock, the tx clock start,
the rx tap search on a lane stream that never aligns, register accesses
from the USB host to every domain, and the SDRAM power-up wait of 200 us
with the first initialization commands. It does not cover packet traffic:
the link does not come up on a pseudo-random stream, so no record reaches
the store, the core or the tx lanes. A four-state run with link traffic
would need the tap search of about 670 us and a packet source without DPI.
