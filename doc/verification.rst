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
then builds with ``--coverage-line --no-assert``, and every run writes its
own counts file: the ``--binary`` benches through
``+verilator+coverage+file+``, the C++ benches through
``tb/common/coverage.hpp`` before their model is deleted. The counts are
merged with ``verilator_coverage``, which also writes the annotated sources
(``build/coverage/annotated``) and an lcov file. A line is covered when at
least one run executes it once. The files of ``rtl/`` are counted, and the
platform files of ``fpga/`` are not.

The coverage builds turn the design's assertions off. Under
``--coverage-line`` Verilator orders the combinational blocks differently,
and the micro-rotation assertion of ``lm_pilot_angle`` then samples a stage
before it has settled and stops the run. The assertions are checked by the
ordinary suite runs.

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

The simulation-only blocks of commit ccfa51c, with the lines that the
merged counts held in each, 105 in all:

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
     - 965 to 1096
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
     - 144 to 151
     - 0
   * - ``rtl/core/pilot/lm_pilot_correct.sv``
     - 147 to 155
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
   * - ``rtl/link/lm_rx_framer.sv``
     - 581 to 589
     - 4
   * - ``rtl/mem/lm_mem_arbiter.sv``
     - 127 to 131
     - 0
   * - ``rtl/mem/lm_packet_store.sv``
     - 138 to 191
     - 9
   * - ``rtl/mem/lm_record_writer.sv``
     - 682 to 701
     - 2
   * - ``rtl/mem/lm_replay_reader.sv``
     - 492 to 519
     - 2
   * - ``rtl/trace/lm_trace_probe.sv``
     - 231 to 237
     - 2


Results
~~~~~~~

The counts were made by ``python3 scripts/coverage.py`` on a clean clone of
commit ccfa51c (seed 1 in every bench, 47 minutes with one suite group at a
time) and judged by ``python3 scripts/coverage.py --merge-only`` with the
script of commit 0ddef95. The per-file table is written to
``build/coverage/table.txt``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Lines
     - Covered
     - %
   * - ``rtl/core/``
     - 533
     - 514
     - 96.4
   * - ``rtl/core/lms/``
     - 212
     - 193
     - 91.0
   * - ``rtl/core/pilot/``
     - 327
     - 327
     - 100.0
   * - ``rtl/core/power/``
     - 139
     - 136
     - 97.8
   * - ``rtl/core/qr/``
     - 491
     - 475
     - 96.7
   * - ``rtl/core/reenc/``
     - 408
     - 388
     - 95.1
   * - ``rtl/core/store/``
     - 17
     - 17
     - 100.0
   * - ``rtl/host/``
     - 417
     - 398
     - 95.4
   * - ``rtl/link/``
     - 1,649
     - 1,547
     - 93.8
   * - ``rtl/mem/``
     - 880
     - 858
     - 97.5
   * - ``rtl/top/``
     - 19
     - 19
     - 100.0
   * - ``rtl/trace/``
     - 373
     - 360
     - 96.5
   * - ``rtl/wrap/``
     - 164
     - 164
     - 100.0
   * - total
     - 5,629
     - 5,396
     - 95.9

The total is 95.86%, above the 90% threshold, but the check failed on that
run: ``top-level-faults`` fails at commit ccfa51c with and without
coverage (packet 4, whose clock loss lies in the idle period after it, is
lost and counted as a link drop: 3 link drops against 2), so its counts
file is missing. The figure above holds without that run. Eight files
stay below 90%:

.. list-table::
   :header-rows: 1

   * - File
     - Lines covered
     - Lines not reached
   * - ``lm_reenc_pilots.sv``
     - 11 of 22
     - a function evaluated only at elaboration, for constant tables
   * - ``lm_reenc_puncture.sv``
     - 12 of 18
     - the same, for the rates 2/3, 3/4 and 5/6
   * - ``cordic_rotate.sv``, ``cordic_vector.sv``
     - 6 of 10, 13 of 17
     - the stage-boundary functions, evaluated at elaboration
   * - ``qr_boundary_shared.sv``
     - 42 of 50
     - the schedule check function, evaluated at elaboration
   * - ``lm_link_supervisor.sv``
     - 314 of 367
     - faults from an overflowed or misaligned status, the silence and alignment time-outs, a failed search, and the clear of its counters over the register bus
   * - ``lm_host_readout.sv``
     - 72 of 82
     - a block start queued while another block read runs
   * - ``lm_host_core_registers.sv``
     - 21 of 24
     - reads of core registers 0x03, 0x04 and 0x06
   * - ``lm_mem_store.sv``
     - 3 of 4
     - the SDRAM lockstep fault

Showing the check fail: ``python3 scripts/coverage.py --planted`` (with every
entry but ``top-level-faults``) judged the same counts against a threshold
of 95.87% (``total 95.86% below 95.87%``) and without one counts file of
``store-smoke`` (``9 of 10 counts files from Vstore_smoke_top``); both
failed, and the run of every entry failed on the missing counts of
``top-level-faults``.


Netlist smoke test
------------------

``tb/netlist`` runs the top-level testbench ``tb/top/tb_top.sv`` on the
netlist that ``fpga/flow/synth.sh`` writes (``build/fpga/lm_fpga_top.json``,
converted by ``yosys write_verilog -noattr``). The testbench, the packets and
the model dump are those of the short run of ``make -C tb/top test``: four
packets, QPSK to 256-QAM, one to four streams, the last three back to back.
Every weight word that leaves the tx lanes is compared with the model bit for
bit, as in the RTL run.

Cell models
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cells
     - Model
   * - LUT4, TRELLIS_FF, CCU2C, TRELLIS_DPR16X4
     - the installed ``ecp5/cells_sim.v`` of Yosys, used where it lies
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
OUTREG, the 36-bit word as two 18-bit slots and the 4-bit word skipping the
ninth bit of each byte. Any other configuration stops the run.

The netlist holds the global buffers and the carry chains as the flow maps
them. Each ``lm_global_buffer`` is a DCCA through
``fpga/flow/global_buffer_map.v``, and each ``add_subtract`` (kept a black box
until the map runs) is a chain of CCU2C cells. The carry ends that
``open_chain_ends.py`` opens are written as ``1'hx``; an open carry-out is
left unconnected for Verilator, and an open carry-in is never seen by its
first half.

Signals the netlist does not keep
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench reads some signals inside the design. ``tb/netlist`` gives them
through ``netlist_probe``, which is bound into the netlist's ``lm_fpga_top``
and rebuilt from its nets: the core clock, the weight tone issue
(``slot.tone_now`` with the weights bit of ``slot.issued``, ``slot.issue_slot``,
``slot.slot_tag``, ``tone_issue_index``), the supervisor state (its encoding
is kept), the core slot count and the tristate controls of the SDRAM and USB
data pins. Synthesis keeps no named net for the status counters of the store,
tx link and core (drops, committed and replayed packets, frames sent and
poisoned, format errors, overflows, the step stall maximum, the mode error and
lockstep flags), for the supervisor's retrain counts and for the replay port.
The probe holds these at zero and the bench does not judge them in a netlist
run. For the same reason the runs that reset one domain or follow replay
records (``resets``, ``reset-mem``, ``replay-reset``) are not made on the
netlist.

Results
~~~~~~~

The netlist of the RTL of commit 009ef20 (``bash fpga/flow/synth.sh``,
16 min 27 s on the shared machine) holds 111,150 cells: 35,898 LUT4, 16,790
CCU2C, 57,979 TRELLIS_FF, 137 TRELLIS_DPR16X4, 128 DP16KD, 89 MULT18X18D,
72 TRELLIS_IO and 8 DCCA. Its Verilog is 98 MB.

The smoke test has not been run to the end, so this check is not met. With
the cells inlined, Verilator elaborated the testbench with the netlist, the
probe and the cell models without error and wrote 284 MB of C++ in 10
minutes; after 5 minutes of compiling with four jobs, 6 of 270 files were
done, and that build was stopped. With the cells kept as modules
(``-fno-inline``) Verilator ran for 49 minutes in 7 GB and wrote 486 MB of
C++ in 4,214 files, more than inlined, and that build was stopped as well.
A netlist run needs a build of several hours, or a simulator that does not
compile the netlist to C++. Neither the passing run nor the planted LUT fault
(``make -C tb/netlist planted``) has been seen. The DP16KD model has been
run only in the four-state run, where the RTL places its 18-bit cells with
the output register.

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
     - SDRAM ``cs_n``, ``ras_n``, ``cas_n``, ``we_n``, ``ba``, ``addr`` and ``dq`` of both devices, ``led``, ``rx_eclk_stop``, ``rx_div_rst``, ``tx_eclk_stop``, ``tx_div_rst``, ``rx_arst_n``, ``rx_enable``, ``rx_track_enable``, ``rx_full_search``, ``link_fault``, ``record_fifo_flush``, ``record_drained``, ``record_valid``, ``record_ready``, ``store_cmd_valid``, ``store_cmd_ready``, ``store_cmd_write``, ``store_wr_ready``, ``store_rd_valid``, ``replay_write``, ``replay_write_flush``, supervisor and mem trace register ``request``, ``write`` and ``ack``
   * - core
     - ``replay_valid``, ``replay_ready``, ``replay_flush``, ``probe0_valid`` to ``probe3_valid``, ``weight_valid``, core trace register ``request``, ``write`` and ``ack``
   * - tx
     - ``weight_word_valid``, ``weight_word_ready``, ``weight_entry_valid``, ``weight_entry_ready``, ``tx_clk_p``, ``tx_lane_p``
   * - usb
     - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``, ``usb_siwu_n``, ``usb_data``
   * - rx (from ``rx_arst_n`` high)
     - ``record_write``, ``record_full``, DELAYF ``loadn``, ``move`` and ``direction``

Results
~~~~~~~

``make -C tb/fourstate test`` was run on the RTL of commit 009ef20, which is
unchanged up to commit 069672b that added the testbench. The last domain left
reset 2.857 us after time zero and the run went on for 250 us beyond it.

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
