Clocks and resets
=================

All fabric clocks but two come from the 25 MHz board reference through two
PLLs. The rx link brings its own forwarded clock and the USB FIFO chip its
own 60 MHz clock. The rx and tx edge clocks are divided by CLKDIVF cells,
which are the only divided clocks in the fabric. Each of the five clock
domains has its own reset, asserted asynchronously and released on its own
clock.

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

Every crossing between the domains is one of the kinds below, each built
from one wrapper of ``rtl/wrap``. Each wrapper is tested on its own in
``tb/wrap`` with drifting clocks and resets of each side in mid-traffic.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Kind
     - Wrapper
   * - rx to mem records, mem to core replay, core to tx weights, core to
       mem trace, mem to usb readout
     - asynchronous FIFO, Gray pointers, block RAM
     - ``lm_async_fifo``
   * - usb to every domain, register access
     - four-phase request and acknowledge levels
     - ``lm_req_ack``
   * - each domain's in-reset flag to usb, mem and tx
     - two-flop synchronizer on a level
     - ``lm_sync2``
   * - rx to mem supervisor status, counters to usb
     - two-flop synchronizers on levels, counters sampled under the handshake
     - ``lm_sync2``, ``lm_req_ack``
   * - reset release in each domain
     - reset synchronizer
     - ``lm_reset_sync``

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
       direction.
   * - DELAYG
     - ``SCLK_ZEROHOLD`` is 2.5 ns (plusarg ``zero_hold_ps``).

The model testbench ``fpga/sim/models_tb.sv`` and the platform testbench
``fpga/sim/top_tb.sv`` are run by ``fpga/sim/run.py``.
