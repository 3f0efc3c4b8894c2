Clocks and resets
=================

All fabric clocks but two come from the 25 MHz board reference through two
PLLs. The rx link brings its own forwarded clock and the USB FIFO chip its
own 60 MHz clock. The rx and tx edge clocks are divided by CLKDIVF cells,
which are the only divided clocks in the fabric. A lower rate within one
domain is made by the wrapper ``lm_clock_enable`` instead, whose ``enable``
is high in the last cycle of every DIVIDE cycles while ``phase`` counts 0 to
DIVIDE - 1 from the release of ``arst_n``. No unit instantiates it at
present. Each of the five clock domains has its own reset, asserted
asynchronously and released on its own clock.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Net
   * - ref
     - 25 MHz
     - board oscillator on AD1 (LLC_GPLL0T_IN)
     - ``ref_clk``
   * - mem
     - 125 MHz
     - PLL 1 CLKOP
     - ``mem_clk``
   * - core
     - 50 MHz
     - PLL 1 CLKOS
     - ``core_clk``
   * - rx_eclk
     - 300 MHz
     - forwarded clock on P5 (PCLKT6_1), ECLKSYNCB in bank 6
     - ``rx_eclk``
   * - rx_sclk
     - 150 MHz
     - CLKDIVF of rx_eclk
     - ``rx_sclk``
   * - tx_eclk
     - 300 MHz
     - PLL 2 CLKOP, ECLKSYNCB in bank 3
     - ``tx_eclk``
   * - tx_eclk90
     - 300 MHz, 90 degrees after tx_eclk
     - PLL 2 CLKOS, ECLKSYNCB in bank 3
     - ``tx_eclk90``
   * - tx_sclk
     - 150 MHz
     - CLKDIVF of tx_eclk
     - ``tx_sclk``
   * - usb
     - 60 MHz
     - USB FIFO chip on C17 (PCLKT0_0)
     - ``usb_clk``

Every clock of the table has a FREQUENCY constraint in
``fpga/constraints/lm.lpf``, on its port or its net. lm_top receives mem,
core, usb, rx_sclk and tx_sclk. The edge clocks stay in the I/O cells.

PLL settings
------------

Both PLLs feed back from CLKOP. The phase counts follow the convention of
``ecppll``, which puts CLKOP half an output period after the reference edge
(CPHASE equal to half the divider) and counts every other output from the
same point. PLL 1 is placed in the lower left corner next to its reference
pin, PLL 2 in the lower right corner next to bank 3.

.. list-table::
   :header-rows: 1

   * - Setting
     - PLL 1
     - PLL 2
   * - CLKI_DIV, CLKFB_DIV
     - 1, 5
     - 1, 12
   * - VCO
     - 750 MHz
     - 600 MHz
   * - CLKOP_DIV, CPHASE, FPHASE
     - 6, 3, 0 (125 MHz)
     - 2, 1, 0 (300 MHz)
   * - CLKOS_DIV, CPHASE, FPHASE
     - 15, 3, 0 (50 MHz)
     - 2, 1, 4 (300 MHz, 90 degrees)

The PLL 2 settings are exactly those that ``ecppll -i 25 -o 300 --clkout1
300 --phase1 90`` gives. FPHASE 4 is half a VCO period, 0.83 ns, which is a
quarter of the 3.33 ns output period. For PLL 1 ``ecppll`` chooses a 625 MHz
VCO and gives 52.08 MHz on the second output, so PLL 1 is set by hand to the
750 MHz VCO of the clock plan with the same phase convention. Both VCOs are
inside the device's 400 to 800 MHz range and both phase detectors run at
25 MHz.

Edge clocks
-----------

The rx forwarded clock drives ECLKSYNCB ``rx_eclk_sync`` and CLKDIVF
``rx_divider`` (DIV 2.0) in bank 6. rx_eclk clocks the nine IDDRX2F cells,
each behind a DELAYF, and rx_sclk carries their 4-bit words into lm_top. The
bit first on the wire of lane l arrives in ``rx_nibbles[4l+3]``.

PLL 2 CLKOP drives ECLKSYNCB ``tx_eclk_sync`` and CLKDIVF ``tx_divider`` in
bank 3, whose outputs clock the eight lane ODDRX2F cells. ``tx_nibbles[4l+3]``
is sent first. PLL 2 CLKOS drives a second ECLKSYNCB, ``tx_eclk90_sync``,
whose output clocks the ODDRX2F of the forwarded clock with the constant
word 1010. The forwarded clock therefore rises 0.83 ns after each data
transition, in the middle of the 1.67 ns bit. Because that word never
changes, the quarter-period offset between tx_sclk and tx_eclk90 inside this
one cell carries no timing.

Restart order
-------------

An edge clock and its divider are restarted in this order:

1. ECLKSYNCB STOP is raised, and the edge clock stops low.
2. CLKDIVF RST is raised, together with the RST of every DDR cell on that
   edge clock.
3. RST is released while the edge clock is still stopped.
4. STOP is released, and the divider and all DDR cells see the same first
   edge.

Releasing the reset while the edge clock is stopped puts every divider and
gearbox of the bank into the same phase, so the words of all lanes stay
aligned to one another across a restart.

On the tx side ``lm_tx_clock_start`` runs this sequence on mem_clk whenever
PLL 2 reports lock, each step lasting 16 mem cycles (128 ns), and releases the
tx domain reset only when the edge clocks run. A loss of lock starts again
from step 1. On the rx side the link supervisor in lm_top owns
``rx_eclk_stop`` and ``rx_div_rst`` and must follow the same order. The
ECLKSYNCB model takes STOP through two falling edges of its input, so the
supervisor must hold each step for at least two rx_eclk periods (6.7 ns, one
mem cycle). After step 4 the supervisor reloads the kept DELAYF taps with
LOADN and aligns words and lanes on the sync words, as the architecture
describes. When the forwarded clock is lost, steps 1 to 3 take effect without
an edge and step 4 waits for the clock to return.

Resets
------

``board_reset_n`` and the PLL lock outputs are the only reset sources of
the platform. Every domain reset passes an ``lm_reset_sync`` on its own
clock, so it is asserted at once, even without a clock, and released two
edges after its sources clear. The rx domain leaves reset one edge later,
because its reset passes one more register before it fans out.

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset
     - Asserted by
     - Released on
   * - mem
     - ``mem_arst_n``
     - board reset, PLL 1 unlocked
     - mem_clk
   * - core
     - ``core_arst_n``
     - board reset, PLL 1 unlocked
     - core_clk
   * - usb
     - ``usb_arst_n``
     - board reset
     - usb_clk
   * - tx
     - ``tx_arst_n``
     - board reset, mem reset, PLL 2 unlocked, tx clock restart
     - tx_sclk, after the restart
   * - rx
     - inside lm_top
     - the link supervisor
     - rx_sclk

The platform's mem reset, which also resets the SDRAM I/O registers along
the top edge, the mem, core, usb and tx resets of ``lm_top``, the tx link's
reset, the rx link's reset register and its keep reset are distributed on
the clock network. Each drives
an active-high reset through ``lm_global_buffer``, which synthesis maps to
a DCCA (``fpga/flow/global_buffer_map.v``). A synchronizer does so when it
is built with ``GLOBAL`` set, and the rx link places the buffer behind its
reset register. Each reset then reaches its 300 to 3,000 flops without a
fabric tree, and the flops take it on their reset input with no LUT behind
the buffer. The keep reset has only a few loads, but the placer put its
synchronizer far from them, so it takes a clock line as well. The
buffer's insertion delay lies in the release path, which is timed like any
other path of the domain. With the five clocks the design uses thirteen
of the sixteen primary clock lines.

The platform's own cells follow these resets. The SDRAM I/O registers are
reset with mem, the USB I/O registers with usb, the tx DDR cells by the tx
restart and the rx DDR cells by ``rx_div_rst``.

Crossings
---------

Every signal that passes from one clock domain to another passes one of the
wrappers of ``rtl/wrap``, with two exceptions. The rx link and the
supervisor hand over the rx status word with a toggle, and the flush reset
of the record crossing also clears the rx side's count of slots claimed in
``lm_record_crossing``. Each wrapper is tested on its own in ``tb/wrap``
with drifting clocks and resets of each side in mid-traffic. The table
lists every crossing of ``lm_fpga_top`` by its flattened instance name.
``fpga/flow/crossings.py`` reads this table and the bound table below.

.. list-table::
   :header-rows: 1

   * - Instance
     - Kind
     - From
     - To
     - Carries
   * - ``core.rx_link.framer.crossing.descriptor_fifo``
     - asynchronous FIFO
     - rx_sclk
     - mem
     - record descriptors, 19 bits, 32 deep
   * - ``core.replay_fifo``
     - asynchronous FIFO
     - mem
     - core
     - replay beats, 144 bits, 512 deep
   * - ``core.weight_fifo``
     - asynchronous FIFO
     - core
     - tx_sclk
     - weight entries, 140 bits, 256 deep
   * - ``core.trace.spill_fifo``
     - asynchronous FIFO
     - core
     - mem
     - trace record words, 64 bits, 512 deep
   * - ``core.host.readout_fifo``
     - asynchronous FIFO
     - mem
     - usb
     - trace readout words with their block tag, 68 bits, 512 deep
   * - ``core.rx_link.framer.crossing.release_sync``,
       ``core.rx_link.framer.crossing.claimed``
     - Gray count
     - mem
     - rx_sclk
     - record buffer slots read out, 3 bits, and the flush reset of the
       count of slots claimed
   * - ``core.host.crossing[0].access``
     - request and acknowledge
     - usb
     - core
     - core register accesses
   * - ``core.host.crossing[1].access``
     - request and acknowledge
     - usb
     - mem
     - mem and rx register accesses, block read starts; the store's counters,
       status flags and ring size in use are read in mem and cross as the
       response, held until the acknowledge
   * - ``core.host.crossing[2].access``
     - request and acknowledge
     - usb
     - tx_sclk
     - tx register accesses
   * - ``core.core_flag_mem``
     - two-flop synchronizer
     - core
     - mem
     - core in reset
   * - ``core.core_flag_tx``
     - two-flop synchronizer
     - core
     - tx_sclk
     - core in reset
   * - ``core.rx_link.level_sync``
     - two-flop synchronizer
     - mem
     - rx_sclk
     - full search, epoch, enable and tracking enable, one bit each
   * - ``core.supervisor.heartbeat_synchronizer``
     - two-flop synchronizer
     - rx_sclk
     - mem
     - heartbeat, a square wave of eight rx_sclk cycles
   * - ``core.supervisor.toggle_synchronizer``
     - two-flop synchronizer
     - rx_sclk
     - mem
     - status toggle
   * - ``tx_start.lock_sync``
     - two-flop synchronizer
     - asynchronous
     - mem
     - PLL 2 lock
   * - ``core.rx_link.status``
     - toggle handshake data
     - rx_sclk
     - mem
     - rx status word, taken by the supervisor after the toggle
   * - ``mem_reset``
     - reset synchronizer
     - asynchronous
     - mem
     - board reset, PLL 1 lock
   * - ``core_reset``
     - reset synchronizer
     - asynchronous
     - core
     - board reset, PLL 1 lock
   * - ``usb_reset``
     - reset synchronizer
     - asynchronous
     - usb
     - board reset
   * - ``tx_reset``
     - reset synchronizer
     - mem
     - tx_sclk
     - board reset, tx clock restart
   * - ``core.rx_link.domain_reset_sync``
     - reset synchronizer
     - mem
     - rx_sclk
     - rx domain reset from the supervisor
   * - ``core.rx_link.domain_reset``
     - reset register
     - mem
     - rx_sclk
     - the register behind that synchronizer, set by the same reset
   * - ``core.rx_link.keep_reset``
     - reset synchronizer
     - mem
     - rx_sclk
     - reset of the kept taps
   * - ``rx_eclk_sync``, ``rx_divider``
     - restart control
     - mem
     - rx_eclk
     - STOP and the divider reset from the supervisor
   * - ``rx_lane_p``
     - restart control
     - mem
     - rx_sclk
     - the same divider reset on the nine IDDRX2F cells
   * - ``tx_eclk_sync``, ``tx_divider``
     - restart control
     - mem
     - tx_eclk
     - STOP and the divider reset from ``lm_tx_clock_start``
   * - ``tx_eclk90_sync``
     - restart control
     - mem
     - tx_eclk90
     - STOP
   * - ``tx_lane_p``, ``tx_clk_p``
     - restart control
     - mem
     - tx_sclk
     - the divider reset on the nine ODDRX2F cells

A FIFO crosses in both directions: its write pointer in Gray code to the
read side, its read pointer in Gray code and the read side's open flag back
to the write side, and the AND of both side resets to the flops of both
sides. A request and acknowledge crossing carries the request level and the
request word with its tag to the target, and the target's acknowledge,
disarmed and ready levels with the response word and the echoed tag back.
The record crossing counts the record buffer slots read out on mem in Gray
code, and ``release_sync`` takes that count on rx_sclk. The AND of the two
record resets clears the count, the synchronizer and the rx side's count of
slots claimed, together with the descriptor FIFO's pointers. A Gray count
steps at most once per source cycle like a FIFO pointer, so it has the
pointer's bound. As a two-flop synchronizer it would be bounded by T_to
alone, which is too loose whenever the source clock is the faster one, and
its flush reset would be in no row.
The rx link synchronizes each bit of ``level_sync`` on its own, so two bits
that the supervisor changes in one cycle can be seen one rx_sclk cycle
apart.

The following are not crossings and are not in the table. The resets of
``lm_top`` and of the tx link synchronize resets that are already released
on their own clock, and so does the tx link's synchronizer of the core flag,
whose input is ``core_flag_tx``. The word gearboxes of the IDDRX2F and
ODDRX2F cells pass between the edge clock and its divided clock inside the
I/O cell, and their phase is set by the restart order. The storage of a FIFO
is written on one clock and read on the other, but a word is read no earlier
than two read-clock edges after the pointer step that made it visible was
launched. The record buffer is likewise written on rx_sclk and read on mem,
but a slot is read only after its descriptor has crossed, and that
descriptor is written at least one rx_sclk cycle after the slot's last
write. The slot is written again only after its release has crossed back.
The DELAYF controls come from rx_sclk logic, the clock of their IDDRX2F.
The LEDs leave the device from flops of several domains and have no
receiver inside it.

Bounds
~~~~~~

Each signal of a crossing belongs to one class, whose bound applies to the
routed delay from the launching clock edge to the capturing flop: clock to
output, routing and logic, and the setup time of the capturing pin, at the
slow corner of nextpnr's delay model. Clock insertion is left out, because
the two clocks have no fixed phase. T_from and T_to are the periods of the
launching and capturing clocks.

.. list-table::
   :header-rows: 1

   * - Signal class
     - Bound
     - Reason
   * - gray
     - min(T_from, T_to)
     - A pointer or Gray count moves at most one step per source cycle.
       Bits that all arrive within a source period never show two steps at
       once, and within a destination period the step is seen on the edges
       that the FIFO's flags and the free-slot check count on.
   * - level
     - T_to
     - The level is taken on the first or second destination edge, as the
       latencies in cycles of the wrappers assume. The capturing flop must
       be fed straight from a flop, with no logic that could glitch.
   * - handshake data
     - 2 T_to
     - A request word, response word, tag or status word changes on the
       same edge as the level that qualifies it and is taken two destination
       edges after the level was first captured.
   * - reset
     - none
     - Asserted asynchronously. A synchronizer releases it through a chain
       whose first stage has a constant input, and the flush of a FIFO or of
       the slot counts releases only flops whose input then equals their
       reset value.
   * - restart control
     - 121 ns
     - STOP and the divider reset must settle within one 16-cycle step of
       the restart sequencer (128 ns) less the two edge-clock periods
       (6.7 ns) that ECLKSYNCB takes to act on STOP.

The tightest bounds are 6.67 ns on the Gray pointers, the slot count and the
levels into rx_sclk and tx_sclk, on the Gray pointers of the descriptor FIFO
out of rx_sclk and of the weight FIFO out of tx_sclk, and 13.3 ns on the tx
request word.

Checking
~~~~~~~~

nextpnr reports only the worst path of each pair of clocks and judges it
against no bound, so ``fpga/flow/crossings.py`` walks the routed netlist
itself. It finds every flop, block RAM port and I/O register input whose
logic cone starts at a flop, RAM port or pin of another domain, places each
in a row of the table by its instance and by the source files of the two
flops, and times it with the delays that nextpnr writes for the routed
design. It fails on a bound exceeded, a crossing found in no row, a row
found nowhere, logic in front of a level or Gray synchronizer, a delay
missing from the delay file, and a netlist that is not routed::

    PNR_OPTS="--write build/fpga/seed1/routed.json" make pnr
    python3 fpga/flow/crossings.py build/fpga/seed1/routed.json

No routed netlist of the full device has been checked yet. On the
placement estimate of commit 8992ffd, seed 1, every row of the table is found,
no crossing is left over and every bound holds, the largest share being
3.37 ns of the 6.67 ns of the rx link's levels (run record of the release
documents, 2026-12-21). The rows of the record crossing came after that run.
On the packed netlist of the RTL of commit 173b749, ``--structure-only``
finds every row of the table and no crossing left over, and the record
crossing's delays have been checked out of context only, as below.

``tests/cases/crossing/run.sh`` routes a small design with one crossing of
each wrapper and checks it, and shows that a tightened bound, a faster
clock, a row left out, a row that names nothing, a turned direction, a
counter read across unsynchronized, a gate in front of a synchronizer and an
unrouted netlist each fail.

``tests/cases/crossing/record_path.sh`` routes the rx framer out of context,
with its two record resets formed from mem flops as ``lm_top`` forms them,
and checks it against a list of its own. It shows that the list fails
without the slot count row, and also with the slot count listed as a
two-flop synchronizer, which leaves the flush reset of the claimed count in
no row. On the RTL of commit 173b749, seed 1, every bound holds, the largest
delays being 1.17 ns on the descriptor FIFO's open level, 1.16 ns on its
Gray pointers and 1.06 ns on the slot count, each against 6.67 ns.

Asynchronous FIFO
~~~~~~~~~~~~~~~~~

A reset on either side flushes ``lm_async_fifo`` on both sides. The AND of
the two side resets clears both pointers, both pointer synchronizers and the
output register at once. The read side is released two read-clock edges
after both resets have cleared, and the write side only after it has seen the
read side open through a synchronizer, two to three write-clock edges later.
``write_flush`` and ``read_flush`` are high while a side is held. A side in
flush is not ready and not valid, so neither port takes a transfer while
the logic behind it is in reset. Words written before a flush are lost with
it, and the records' epoch bit tells the reader which side of a flush a word
came from. The write side counts a word as read once the reader has taken it
out of the output register, not when it is fetched into it, so a FIFO holds
exactly its depth counting the word waiting there.

The flush reaches the flops of a side at slightly different times, so for
up to a clock period ``write_used`` can read any value while ``write_flush``
is still low. A decision on the write side therefore takes the count from a
register and uses it only when ``write_flush`` is low at the next edge as
well. ``lm_top`` forms the weight FIFO's full flag this way, so a tx reset
never counts a weight write as dropped, and the replay reader treats
``replay_space`` the same way (Packet store chapter).

A written word becomes visible to the reader after the write pointer passes
its two synchronizer stages, and a freed place to the writer after the read
pointer does the same. DEPTH must be a power of two of at least 4. The storage
is an ``lm_sram_dp``, whose registered read port also serves as the output
register, and maps to DP16KD.

Register access
~~~~~~~~~~~~~~~

``lm_req_ack`` carries one access at a time from the source side (usb) to a
target domain. Request and acknowledge are levels that idle low, and the
request and response words are held stable while the level that qualifies
them is high. Every access ends with ``source_done`` and one of these status
codes:

.. list-table::
   :header-rows: 1

   * - ``source_status``
     - Meaning
   * - 0
     - done, ``source_response`` is valid
   * - 1
     - the target was in reset at the start or during the access
   * - 2
     - no answer within TIMEOUT source cycles, or the target had not come
       back from an earlier access without answer

``source_done`` comes at most TIMEOUT + 2 source cycles after the access is
taken, and ``source_idle`` returns at most TIMEOUT + 1 cycles after that, so
the host bridge never hangs. A request is raised only while the target is
seen ready, which means it has seen the request low since its last access.
After a reset the target stays disarmed until it has seen the request low, so
an access raised before the reset is never served after it. Every new request
inverts a tag that the target echoes, so a late answer from a target whose
clock stopped can never complete the next access. An access that ends with
status 2 may still be carried out once the target's clock returns. An access
that ends with status 1 may have been carried out before the reset, whose
own effect then applies.

Hold timing
-----------

nextpnr analyses hold only in its timing report after routing, so a
placement-only run gives no hold result. The analysis covers register to
register paths inside one clock, and paths between two clocks only where it
traces both back through combinational cells to one common driver. No pair of
the five fabric clocks has one: mem and core leave PLL 1 on separate
outputs, and rx_sclk, tx_sclk and usb have sources of their own. On a clock
that runs on the primary clock network the analysis counts no clock skew, so
a path inside one clock fails hold only if it is shorter than the capturing
flop's hold time.

``fpga/flow/pnr.sh`` fails on any hold violation. nextpnr itself exits with
an error when it finds one, unless a trial run passes
``--timing-allow-fail``, and ``fpga/flow/summary.py`` reads the count from
the log of every run. It fails on a violation, and also on a log without the
post-route timing report, because nextpnr prints the count only when it is
not zero. The check is shown to fail in ``tests/cases/hold``, where a flop
on a clock delayed through eight LUTs feeds a flop on the direct clock.

The following is not analysed for hold:

- the I/O timing at the pins. The ports carry no input or output delay
  constraint and nextpnr times them as unconstrained paths. The hold at the
  USB input registers rests on their ``SCLK_ZEROHOLD`` delays (Pins and
  banks, I/O registers) and that of the rx lanes on the ``DELAYF`` taps
  found at link training. The SDRAM input and output hold is not analysed
  at all.
- every crossing between the clocks. Their clocks are asynchronous, so a
  crossing has no hold relation, and ``fpga/flow/crossings.py`` bounds their
  delays from above only (Crossings, Checking).
- the transfers between an edge clock and its divided clock inside the DDR
  I/O cells, whose phase is set by the restart order.
- the skew of the primary clock network.

The direction of nextpnr's check between related clocks is the reverse of
the physical race. In the test above it flags the path from the delayed
clock into the direct one and passes the path from the direct clock into
the delayed one, whose capture edge comes after the launch edge and is the
path that would race. Related clocks with skew must therefore not rely on
this check.

Simulation models
-----------------

The installed synthesis library has the ECP5 clock and I/O cells only as
black boxes, so ``fpga/sim`` holds behavioural models of every cell the
platform instantiates: EHXPLLL, ECLKSYNCB, CLKDIVF, IDDRX2F, ODDRX2F,
ODDRX1F, DELAYF, DELAYG, BB and the IFS1P3BX, IFS1P3DX, OFS1P3BX and
OFS1P3DX I/O registers. They run in Verilator with ``--timing`` and in
Icarus. ``fpga/flow/ecp5_cells.sv`` declares the same cells as black boxes
for synthesis. The models make these assumptions, which are not vendor
figures:

.. list-table::
   :header-rows: 1

   * - Model
     - Assumption
   * - EHXPLLL
     - The outputs start after four steady reference periods and LOCK 2 us
       later (plusarg ``pll_lock_ns``). Both stop when the reference stops or
       changes period by more than 1 %.
   * - ECLKSYNCB
     - STOP acts after two falling edges of the input.
   * - CLKDIVF
     - DIV 2.0 only. A rising ALIGNWD holds the output for one extra input
       period.
   * - IDDRX2F, ODDRX2F
     - Q0 and D0 are the first bit on the wire. ALIGNWD of the IDDRX2F is
       ignored, word alignment is done in the fabric.
   * - DELAYF
     - 25 ps per step (plusarg ``delay_tap_ps``), 0 to 127, starting at
       DEL_VALUE. LOADN loads DEL_VALUE, a falling MOVE steps up for
       DIRECTION 0 and down for 1, and CFLAG shows the end in the current
       direction. Icarus delays every edge of A, as IEEE 1800 defines the
       nonblocking assignment with an intra-assignment delay. Verilator
       5.046 loses every edge that arrives while an earlier one is still
       delayed, so above 66 taps of 25 ps (one 1.67 ns bit) the output is
       wrong and a top-level simulation in Verilator finds no eye wider
       than one unit interval.
   * - DELAYG
     - ``SCLK_ZEROHOLD`` is 2.5 ns (plusarg ``zero_hold_ps``). The device
       gets the 59 taps that nextpnr writes for this mode, 1.48 ns at the
       DELAYF model's step, so the model's figure is not a tap count.

The model testbench ``fpga/sim/models_tb.sv`` and the platform testbench
``fpga/sim/top_tb.sv`` are run by ``fpga/sim/run.py``.
