SDRAM store
===========

The packet store and the trace region live in two 256 Mbit x32 SDR SDRAMs
(4 banks, 4,096 rows, 512 columns) clocked at 125 MHz from the mem domain.
Each device has its own controller. Both controllers take the same burst
requests from one arbiter and issue the same commands in the same cycles, so
the pair behaves as a single 64-bit memory of 2^23 words (64 MB). Bits 31 to
0 of every word are held in SDRAM A and bits 63 to 32 in SDRAM B, as the
Records in the store section of the Formats chapter requires. Refresh is
issued to both devices at once.

Four clients share the store through the arbiter. Each asks for a run of 1 to
10 bursts of eight 64-bit words, and the arbiter hands the runs to the
controllers one burst at a time. The raw rate of the pair is 8.0 Gb/s. At
full offered load the store carries 96% of it, against a required 70%.

Address map
-----------

A client addresses 64-bit words. The bank bits sit directly above the burst
offset, so consecutive bursts rotate over the four banks and a row change in
one bank overlaps with transfers in the other three.

.. list-table:: Word address a[22:0]
   :header-rows: 1

   * - Bits
     - Field
     - Device pins
   * - a[2:0]
     - word within the burst
     - column bits 2 to 0, always 0 at the device
   * - a[4:3]
     - bank
     - BA[1:0]
   * - a[10:5]
     - upper column bits
     - column bits 8 to 3 (A[8:3] in the column command)
   * - a[22:11]
     - row
     - A[11:0] in the activate command

A record is 20 bursts long. With the record ring based on a multiple of
four bursts, every record starts in bank 0 and its second half in bank 2,
and a run of ten bursts ends in the bank after the one it started in. The
store runs described under Verification place the 48 MB record ring at word
0 and the 16 MB trace region above it.

Ports
-----

The store has four ports on the mem clock. Port numbers are also the
priority order.

.. list-table:: Clients
   :header-rows: 1

   * - Port
     - Client
     - Direction
   * - 0
     - record writer
     - write
   * - 1
     - replay reader
     - read
   * - 2
     - trace spill
     - write
   * - 3
     - host readout
     - read

.. list-table:: Port signals, port p
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``cmd_valid[p]``
     - in
     - a run is requested, held with its fields until ``cmd_ready[p]``
   * - ``cmd_ready[p]``
     - out
     - the run is accepted in this cycle
   * - ``cmd_write[p]``
     - in
     - 1 for a write run, 0 for a read run
   * - ``cmd_addr[p][22:0]``
     - in
     - first word of the run, burst aligned (a[2:0] are ignored)
   * - ``cmd_bursts[p][3:0]``
     - in
     - bursts in the run, 1 to 10
   * - ``wr_ready[p]``
     - out
     - the word on ``wr_data[p]`` is taken in this cycle
   * - ``wr_data[p][63:0]``
     - in
     - next write word of the port, shown before it is taken
   * - ``rd_valid[p]``
     - out
     - ``rd_data`` holds the next read word of the port
   * - ``rd_data[63:0]``
     - out
     - read data, shared by the four ports
   * - ``init_done``
     - out
     - both devices are initialized
   * - ``lockstep_fault``
     - out
     - the two controllers differed in some cycle, sticky until reset

A write port must have the whole run's data ready when it raises
``cmd_valid``. The words are taken in address order with ``wr_ready``, one
per cycle in groups of eight, and the first of them no earlier than six
cycles after ``cmd_ready``. A read port must have room for the whole run
when it raises ``cmd_valid``, because ``rd_valid`` cannot be held off. Its
words come back in address order. Runs are served in the order in which
they are accepted, over all ports, so a read accepted after a write to the
same words returns the new data.

``cmd_ready``, ``wr_ready`` and ``rd_valid`` are registers of the arbiter.
``wr_ready`` is formed from the controller's pull of the next cycle, so it
shows the pull of its own cycle without a route back from the pins before
the client's logic.

Arbitration
-----------

The arbiter holds one run in progress and one accepted run waiting behind
it. When the waiting slot is empty it grants the lowest-numbered eligible
port, raises that port's ``cmd_ready`` in the next cycle and copies the
command into the slot.

A port is eligible when it requests and none of the ports in its blocking set
requests. When a port is granted, its blocking set becomes the set of other
ports requesting in that cycle, and the granted port is removed from every
other port's set. A port therefore waits for at most one grant to each other
port, counted from the cycle in which it raises ``cmd_valid``. Ports that
request together are served in port order, and a port that keeps requesting
gets at least one run in every four grants.

The bound on the wait from ``cmd_valid`` to ``cmd_ready`` follows from the
controller timing below. A run of n bursts needs at most 8n + 7 cycles of
activates, because only its first burst can meet a bank still recovering
from the previous run (15 cycles instead of 8). A waiting port can find a run
in progress and one in the slot ahead of it, and then sees at most two more
runs pass before its own grant.

.. list-table:: Grant wait bound, runs of up to 10 bursts
   :header-rows: 1

   * - Term
     - Cycles
   * - four runs of ten bursts, 4 x (8 x 10 + 7)
     - 348
   * - one refresh, bank recovery and tRFC
     - 24
   * - grant and capture
     - 2
   * - bound
     - 374 (2.99 us)

At most one refresh falls in the bound, because the refresh interval is 960
cycles. The bound holds only for runs of at most 10 bursts. With the clients
at their planned rates the record writer waits at most 173 cycles, because
the trace ports rarely request.

Controller
----------

Every burst is an activate followed by a read or write with auto precharge.
No row is left open, so no explicit precharge is needed in operation. Auto
precharge closes each row in the background while the other banks transfer,
which is what the bank-rotating address map relies on. The controller
accepts a burst from the arbiter when it can issue the activate, and issues
the column command tRCD later. A single burst is in flight between the two.

.. list-table:: Spacing between activates
   :header-rows: 1

   * - Case
     - Cycles
     - Rule
   * - any two bursts
     - 8
     - the column commands of BL 8 bursts, and tRRD
   * - read, then write
     - 12
     - CL + BL + 1, one idle cycle on DQ for the turnaround
   * - same bank after a write
     - 15
     - tRCD + 7 + tWR + tRP, and at least tRC
   * - same bank after a read
     - 14
     - tRCD + BL + tRP, and at least tRC

Consecutive bursts of a run fall in different banks, so a run of one kind
moves one burst every 8 cycles with DQ busy in every cycle. The table below
shows the end of a read run and the start of a write run as the devices see
them. The read's data words are captured by the FPGA's input registers in
the cycles shown, and a write's data is driven in the cycle of the write
command and the seven after it.

.. list-table:: Command timeline, read run followed by a write run
   :header-rows: 1

   * - Cycle
     - Command
     - DQ
   * - 0
     - ACT bank 3
     - words of the previous read
   * - 3
     - READ bank 3, A10 high
     -
   * - 6 to 13
     -
     - read words 0 to 7 captured
   * - 12
     - ACT bank 2
     -
   * - 14
     -
     - idle
   * - 15
     - WRITE bank 2, A10 high
     - write word 0 driven
   * - 16 to 22
     -
     - write words 1 to 7 driven
   * - 20
     - ACT bank 3
     -
   * - 23
     - WRITE bank 3, A10 high
     - write word 0 driven

A write followed by a read keeps the 8-cycle spacing. DQ is then idle for
the three cycles of CAS latency, but the next command is not delayed.

A refresh is due every 960 cycles. From then on no activate is issued, and
REF goes out as soon as the last burst's auto precharge has completed in
every bank. Activates resume tRFC later. The REF interval is counted from
the previous REF, and the wait for the last bank adds at most 14 cycles, so
two REF commands are never more than 974 cycles (7.79 us) apart. A refresh
costs about 16 cycles of transfer, 1.7% of the time.

Initialization
~~~~~~~~~~~~~~

After reset the controller keeps CS# high for 200 us (25,000 cycles). It
then issues PRECHARGE with A10 high, eight AUTO REFRESH commands tRFC apart
and LOAD MODE REGISTER with 0x033 (burst length 8, sequential, CAS latency
3, burst writes), and waits tMRD. ``init_done`` is raised 25,077 cycles
after reset ends, and the arbiter grants nothing before it.

Timing parameters
-----------------

The device figures are assumed datasheet values for a -6 class part at
125 MHz. They are not taken from a named part and must be checked against
the datasheet of the devices fitted. The controller takes each figure as a
parameter in picoseconds or clocks and rounds it up to whole 8 ns cycles.
The device model used in verification takes the same figures independently.

.. list-table:: Device timing (assumed figures)
   :header-rows: 1

   * - Parameter
     - Figure
     - Cycles
     - Controller parameter
   * - CAS latency
     - 3 clocks
     - 3
     - ``CAS_LATENCY``
   * - tRCD
     - 18 ns
     - 3
     - ``T_RCD_PS``
   * - tRP
     - 18 ns
     - 3
     - ``T_RP_PS``
   * - tRAS
     - 42 ns
     - 6
     - ``T_RAS_PS``
   * - tRC
     - 60 ns
     - 8
     - ``T_RC_PS``
   * - tRRD
     - 12 ns
     - 2
     - ``T_RRD_PS``
   * - tWR
     - 2 clocks
     - 2
     - ``T_WR_CLOCKS``
   * - tRFC
     - 70 ns
     - 9
     - ``T_RFC_PS``
   * - tMRD
     - 2 clocks
     - 2
     - ``T_MRD_CLOCKS``
   * - tREFI, 8,192 refreshes in 64 ms
     - 7.8125 us
     - 976 at most
     - ``T_REFI_PS``
   * - power-up wait
     - 200 us
     - 25,000
     - ``POWER_UP_PS``
   * - init refreshes
     - 8
     -
     - ``INIT_REFRESHES``
   * - tAC, CL 3
     - 5.4 ns max
     -
     -
   * - tOH
     - 2.7 ns min
     -
     -
   * - tLZ
     - 1.0 ns min
     -
     -
   * - tHZ
     - 5.4 ns max
     -
     -
   * - tIS, tDS
     - 1.5 ns min
     -
     -
   * - tIH, tDH
     - 0.8 ns min
     -
     -

Device pins and I/O timing
--------------------------

The controller's device outputs leave from registers and its DQ input is
registered. The FPGA top registers all of them again in the I/O cells and
forwards the clock to each device inverted, so the devices sample on the
falling edge of mem.

.. list-table:: Controller device signals
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``sdram_cmd[3:0]``
     - out
     - CS#, RAS#, CAS#, WE# from bit 3 down
   * - ``sdram_addr[11:0]``
     - out
     - A[11:0]
   * - ``sdram_ba[1:0]``
     - out
     - BA[1:0]
   * - ``sdram_dq_out[31:0]``
     - out
     - write data
   * - ``sdram_dq_oe``
     - out
     - DQ output enable
   * - ``sdram_dq_in[31:0]``
     - in
     - DQ from the input registers of the I/O cells

``sdram_cmd`` and ``sdram_dq_oe`` are reset asynchronously, so the devices
see COMMAND INHIBIT and an undriven bus from the moment reset is asserted,
before the clock runs. The I/O cell registers of CS# must power up high and
those of the DQ output enable must power up disabled for the same reason.

The budget below uses the device figures of the timing table and the board
and FPGA figures of the next table, all of them assumed. The interface
budget replaces the FPGA figures with the tool's.

.. list-table:: Board and FPGA figures (assumed)
   :header-rows: 1

   * - Symbol
     - Figure
     - Meaning
   * - t_o
     - 0.8 to 5.1 ns allowed
     - mem edge to output pin through an I/O register, the same for the
       forwarded clock and the other outputs within 0.5 ns
   * - t_b
     - 0.5 ns
     - trace delay each way, lengths matched
   * - t_su, t_h
     - 0.5 ns
     - setup and hold of the FPGA's input register at the pin

Commands, addresses and write data are launched on a rising edge of mem and
sampled by the device half a cycle later, which gives 3.5 ns of setup and of
hold against 1.5 ns and 0.8 ns.

The first word of a read is valid at the FPGA pins from
2.5T + t_o + 2t_b + tAC to 3.5T + t_o + 2t_b + tOH after the rising edge
that launched the READ, where T is 8 ns. That is 26.4 + t_o to 31.7 + t_o
ns, and each later word follows a cycle after the one before. The rising
edge 4T after the launch captures the first word with 5.6 - t_o ns of setup
and t_o - 0.3 ns of hold, so the capture works for t_o from 0.8 to 5.1 ns.
Counted from the cycle in
which the controller's output register holds READ, the first word is in the
controller's input register 6 cycles later: one I/O output register, CAS
latency 3, one I/O input register and the controller's own input register.
This is ``CAPTURE_LATENCY``, which defaults to CAS latency + 3 and must be
changed if the interface budget moves the capture edge.

The device drives DQ from tLZ after its edge CL - 1 until tHZ after the edge
of the last word. A write launched 12 cycles after a read starts to drive
6.6 ns after the read's last word is released, and one launched 11 cycles
after it would overlap by 1.4 ns. The controller therefore keeps one idle
cycle between read and write data (``TURNAROUND``). After a write, DQ is
released more than two cycles before the device starts to drive the data of
a following read.

Reset
-----

The mem domain's reset acts on the controllers and the arbiter together.
While it is asserted, and after it until ``init_done``, the ports see
``cmd_ready``, ``wr_ready`` and ``rd_valid`` low, so no port transfers
anything. Runs accepted before the reset are dropped with any of their words
not yet moved. A read burst in flight still completes at the device, but
its words are not captured. A write burst in flight completes at the device
with the rest of its words taken from an undriven bus, so those words hold
garbage. Both close their rows by auto precharge. A row activated but not
yet given its column command stays open until the precharge of the
following initialization.

The reset restarts the full initialization, so the devices get no refresh
for 200 us. The store's contents are therefore not guaranteed after a mem
reset, and the clients, which share the reset, start again from an empty
store. A command raised in the first cycle after the reset ends is accepted
after ``init_done``.

Verification
------------

A cycle model of the device checks every command that the controllers send
against the assumed figures and counts each kind of violation:
power-up wait, initialization order, mode word, tRCD, tRP, tRAS (for
explicit and auto precharge), tRC, tRRD, tWR, tRFC, tMRD, the refresh
interval, burst overlap, DQ contention from the tLZ and tHZ figures, and
commands to a bank in the wrong state. It stores the data of both halves
at the address map above and returns read data at the capture cycle derived
in the I/O budget. A gap in refresh longer than 976 cycles also marks the
whole contents as lost.

A directed test drives the model alone. For every rule it issues one
sequence exactly at the limit, which must pass clean, and the same sequence
one cycle beyond it, which must raise that violation and no other. tRC and
the auto precharge form of tRAS cannot bind with the assumed figures, so
their cases use a model with tRC of 80 ns and tRAS of 100 ns. A write and
read back checks the CAS latency. All 35 cases pass.

The store testbench runs the two controllers and the arbiter in Verilator
with two device models behind a model of the I/O registers. Data is checked
end to end. Every write run's words are known when the run is accepted, the
expected contents are updated in acceptance order, and every read word is
compared with them. The testbench also fails on a handshake while in reset
or before ``init_done``, on a wait beyond the bound, on a port granted twice
while another waits, on a lockstep fault, and on any device violation.

.. list-table:: Store runs
   :header-rows: 1

   * - Run
     - Traffic
     - Checks
   * - efficiency
     - record writes of half records at 2.56 Gb/s, replay reads of every
       committed half record with a backlog of 1,600 records so that replay
       always requests, trace spill of 1 to 10 bursts at 0.48 Gb/s, host
       readout of the spilled blocks at 0.48 Gb/s, then a drain in which
       every record and trace block is read back
     - efficiency over a window of 1,000,000 cycles (8 ms) at least 70%,
       replay requesting in every cycle of it and carrying at least
       1.28 Gb/s, backlogs of the rate-limited ports bounded
   * - saturate
     - all four ports requesting runs of 1 to 10 bursts at random places in
       a 64 K word region, ports 0 and 2 writing, ports 1 and 3 reading
     - wait bound, one grant per other port, every port served
   * - resets
     - the saturate traffic with resets during the power-up wait, during the
       init refreshes, in a read burst, in a write burst and in a refresh
     - no handshake from reset to ``init_done``, every port requesting in
       the first cycle after each reset and granted after ``init_done``,
       one refresh gap per reset of an initialized store and no other
       violation

The runs are built and started from the repository root as follows. The
build takes about 8 s and each run under a second.

.. code-block:: sh

   tb/sdram/verilate.sh store
   build/sdram/store/store_harness efficiency
   build/sdram/store/store_harness saturate
   build/sdram/store/store_harness resets

.. list-table:: Efficiency run, seed 1
   :header-rows: 1

   * - Port
     - Traffic
     - Gb/s in the window
     - Grants
     - Longest wait (cycles)
   * - 0
     - record writes
     - 2.560
     - 4,080
     - 173
   * - 1
     - replay reads
     - 4.169
     - 7,280
     - 346
   * - 2
     - trace spill
     - 0.480
     - 1,356
     - 334
   * - 3
     - host readout
     - 0.480
     - 1,483
     - 341
   * - total
     -
     - 7.689 of 8.0 (96.1%)
     -
     -

Seeds 2 and 3 give 96.1% with waits of at most 352 cycles. The record
writer's backlog stays at or below 165 words and every record written in the
run (2,040) was replayed and matched. The saturate run carries 92.0% with
random placement and a longest wait of 330 cycles. In the reset run the
first grants come 1 to 93 cycles after ``init_done``, the write burst cut by
a reset left five words undriven, and the three resets of an initialized
store gave the three expected refresh gaps.

The checks were seen to fail on bad designs. Built with ``T_RCD_PS`` of
10,000 (2 cycles) the controller is caught by the device model on every
burst, and ``store_harness efficiency --expect-violation tRCD`` passes only
because of that. ``CAPTURE_LATENCY`` of 5 fails on every read word,
``TURNAROUND`` of 0 on DQ contention, a refresh interval stretched to
8 us on tREFI and lost data, a tRC of 400 ns on efficiency (54.6%), and an
arbiter without blocking sets on the one-grant rule and the wait bound. The
directed test fails when the model's tRCD check is removed.

.. code-block:: sh

   tb/sdram/verilate.sh planted_trcd -GT_RCD_PS=10000
   build/sdram/planted_trcd/store_harness efficiency --window 500000 --expect-violation tRCD

The device model's directed test is built and run with:

.. code-block:: sh

   g++ -std=c++17 -O2 -Wall -Wextra -o build/sdram/device_timing_test \
       tb/sdram/device_timing_test.cpp tb/sdram/sdram_device.cpp
   build/sdram/device_timing_test

Implementation
--------------

The controller pair and the arbiter were synthesized alone with Yosys
(``synth_ecp5 -nowidelut``) and placed and routed out of context on the
LFE5U-85F, speed grade 8, at 125 MHz (``tb/sdram/synth_ooc.sh SEED``).

.. list-table:: Out-of-context results
   :header-rows: 1

   * - Item
     - Result
   * - LUT4 (logic and carry)
     - 777
   * - registers
     - 579
   * - block RAM, multipliers
     - 0
   * - fmax, seeds 1 to 4
     - 185.9, 231.8, 202.9, 207.9 MHz

The slowest path runs from the controller's bank state through the burst
handshake into the arbiter's burst counter. All four seeds exceed 167 MHz, a
third above the 125 MHz clock.

Limitations
-----------

The I/O budget rests on assumed figures for the devices and the board, and on
the speed grade's I/O register figures (Pins and banks, Interface timing).
nextpnr does not analyse I/O timing, so the budget is held by keeping every
SDRAM pin on an I/O register of its own clock, which the packing step checks.
The arbiter trusts its ports for the run length, and a run longer than 10
bursts breaks the wait bound. The store's contents do not survive a mem
reset. Only one controller's handshakes drive the arbiter, and a difference
between the two is reported on ``lockstep_fault`` but not repaired.
