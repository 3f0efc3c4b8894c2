Pins and banks
==============

The device is the LFE5U-85F in the CABGA756 package. Every pin of the
platform top ``lm_fpga_top`` is placed by ``fpga/constraints/pinplan.py``,
which reads the package, bank and pin function of each ball from the Trellis
database of the device and writes ``fpga/constraints/lm.lpf``. The LVDS links
sit on the two 2.5 V side banks, the SDRAM buses on the two 3.3 V top banks
and the USB FIFO, reset and status LEDs on the 3.3 V bottom bank. This is a
first plan. It follows the bank rules of the architecture and the legal sites
of the database, but no board layout has been made against it yet.

Bank use
--------

.. list-table::
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Pins used
     - Contents
   * - 0
     - top
     - 3.3 V
     - 55 of 56
     - SDRAM A (51), three SDRAM B commands, USB clock
   * - 1
     - top
     - 3.3 V
     - 48 of 48
     - SDRAM B (48)
   * - 3
     - right
     - 2.5 V
     - 18 of 64
     - LVDS out, eight lanes and the forwarded clock
   * - 4
     - bottom
     - 3.3 V
     - 19 of 24
     - USB FIFO data and control, board reset, four LEDs
   * - 6
     - left
     - 2.5 V
     - 21 of 64
     - LVDS in, nine lanes and the forwarded clock, reference clock
   * - 2, 7, 8
     -
     -
     - 0
     - unused

The design uses 161 of the 365 package pins. Banks 2 and 7 stay free for the
later growth of the side interfaces. Bank 8 holds the configuration pins.

Standards
---------

The LVDS ports use ``IO_TYPE=LVDS``, which is the tools' name for 2.5 V
LVDS. Only the true side of each pair is a port of ``lm_fpga_top``. The
complement pin is claimed by the buffer and must stay unconnected in the
constraints. The rx inputs use the internal 100 ohm termination
(``DIFFRESISTOR=100``). The SDRAM outputs use the fast slew rate. The board
reset has a pull-up. No other pin sets a drive strength or termination.

A true LVDS driver exists only on the A/B pair of a side-bank I/O cell, so
every tx lane and the forwarded tx clock sit on an A pin of bank 3. The rx
lanes are also placed on A pins of bank 6, although inputs could use the C/D
pairs as well. Pairs that include the bank's VREF pin are left out.

LVDS in, bank 6
---------------

The forwarded rx clock enters on the PCLK pair of bank 6 so that it reaches
the bank's edge clock without fabric routing. The nine lanes take the nine
A/B pairs nearest to it.

.. list-table::
   :header-rows: 1

   * - Port
     - True pin
     - Complement
     - Pin function
   * - ``rx_clk_p``
     - P5
     - P4
     - PCLKT6_1
   * - ``rx_lane_p[0]``
     - R6
     - T6
     - GR_PCLK6_0
   * - ``rx_lane_p[1]``
     - R4
     - T5
     -
   * - ``rx_lane_p[2]``
     - P2
     - P3
     -
   * - ``rx_lane_p[3]``
     - N1
     - P1
     -
   * - ``rx_lane_p[4]``
     - R1
     - T2
     -
   * - ``rx_lane_p[5]``
     - T1
     - U1
     -
   * - ``rx_lane_p[6]``
     - Y7
     - Y6
     -
   * - ``rx_lane_p[7]``
     - Y4
     - W4
     -
   * - ``rx_lane_p[8]``
     - AB5
     - AB6
     -

Reference clock, bank 6
-----------------------

``ref_clk`` (LVCMOS25) is on AD1, the LLC_GPLL0T_IN pin, which feeds PLL 1 in
the lower left corner directly. PLL 2 in the lower right corner takes the
same clock over the primary clock network.

LVDS out, bank 3
----------------

The forwarded clock sits in the middle of the nine pairs so that its skew to
the farthest lane is smallest.

.. list-table::
   :header-rows: 1

   * - Port
     - True pin
     - Complement
   * - ``tx_lane_p[0]``
     - P31
     - P30
   * - ``tx_lane_p[1]``
     - N32
     - P32
   * - ``tx_lane_p[2]``
     - R32
     - T31
   * - ``tx_lane_p[3]``
     - T32
     - U32
   * - ``tx_clk_p``
     - Y26
     - Y27
   * - ``tx_lane_p[4]``
     - Y29
     - W29
   * - ``tx_lane_p[5]``
     - AB28
     - AB27
   * - ``tx_lane_p[6]``
     - AD27
     - AE27
   * - ``tx_lane_p[7]``
     - AB30
     - AB29

SDRAM A, bank 0
---------------

All ports are LVCMOS33. Bus pins are listed from bit 0 upwards.

.. list-table::
   :header-rows: 1

   * - Port
     - Pins
   * - ``sdram_a_clk``
     - B3
   * - ``sdram_a_cs_n``, ``ras_n``, ``cas_n``, ``we_n``
     - B4, A2, A3, A4
   * - ``sdram_a_ba[1:0]``
     - A5 D7
   * - ``sdram_a_addr[11:0]``
     - C7 B7 A7 F8 E8 D8 C8 B8 A8 F9 D9 C9
   * - ``sdram_a_dq[31:0]``
     - A9 F10 E10 D10 C10 B10 A10 F11 E11 D11 C11 B11 A11 F13 D13 C13
       A13 F14 E14 D14 C14 B14 A14 F15 D15 C15 A15 F16 E16 D16 C16 B16

SDRAM B, banks 1 and 0
----------------------

Bank 1 has 48 pins for the 51 signals of the bus. The three bank 0 pins
nearest to bank 1 carry three of the commands.

.. list-table::
   :header-rows: 1

   * - Port
     - Pins
     - Bank
   * - ``sdram_b_cs_n``, ``ras_n``, ``cas_n``
     - A17, B17, D17
     - 0
   * - ``sdram_b_clk``
     - E17
     - 1
   * - ``sdram_b_we_n``
     - F17
     - 1
   * - ``sdram_b_ba[1:0]``
     - A18 C18
     - 1
   * - ``sdram_b_addr[11:0]``
     - D18 F18 A19 B19 C19 D19 E19 F19 A20 C20 D20 F20
     - 1
   * - ``sdram_b_dq[31:0]``
     - A22 B22 C22 D22 E22 F22 A23 B23 C23 D23 E23 F23 A24 C24 D24 F24
       A25 B25 C25 D25 E25 F25 A26 B26 C26 D26 A28 A29 A30 A31 B29 B30
     - 1

The board holds DQM low and CKE high on both devices, so neither has a pin.

USB FIFO, reset and LEDs, banks 0 and 4
---------------------------------------

``usb_clk`` is on C17 (PCLKT0_0 in bank 0), from where it drives a primary
clock. Everything else is in bank 4, LVCMOS33.

.. list-table::
   :header-rows: 1

   * - Port
     - Pins
   * - ``usb_data[7:0]``
     - AM28 AM29 AL28 AK28 AK32 AJ32 AM30 AL30
   * - ``usb_rxf_n``, ``usb_txe_n``
     - AK31, AJ31
   * - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``, ``usb_siwu_n``
     - AM31, AL32, AG28, AG29
   * - ``board_reset_n``
     - AJ28
   * - ``led[3:0]``
     - AH28 AH30 AG30 AK29

I/O registers
-------------

Every SDRAM and USB signal passes a register in its I/O cell, clocked by
``mem_clk`` or ``usb_clk``. The output, output enable and input registers of
a data pin share the cell. In reset the command and strobe outputs are held
high and the data pins are released. The SDRAM clock leaves through an
ODDRX1F that sends ``mem_clk`` inverted, so the devices sample in the middle
of each output cycle.

The USB FIFO chip can change its outputs 1 ns after its clock edge, which is
less than the insertion delay of the primary clock to the bank 4 registers.
Every USB input therefore passes a DELAYG in ``SCLK_ZEROHOLD`` mode before its
input register. The USB FIFO budget below gives the chip's assumed figures.

Interface timing
----------------

nextpnr does not analyse I/O timing. It gives the primary clock network no
delay and its I/O cells fixed placeholder figures (0.5 ns from clock to the
input register's output, 0.1 ns setup), as the delay file of a routed run
of the platform shows (run record of the release documents, 2026-12-21), so
no report of a run says anything about the pins. The budgets below therefore rest on two things. The first is
the placement of a register in the I/O cell of every SDRAM and USB pin,
which ``fpga/flow/io_registers.py`` checks in the packed netlist. The second
is the figures of the tables, each marked with its source. The I/O register
and buffer figures are the speed grade 8 cell timing of the Trellis
database, which nextpnr reads but does not apply to I/O cells. Every other
figure is assumed and must be replaced by the datasheet figure of the parts
fitted and by the board's own lengths.

.. list-table:: FPGA figures
   :header-rows: 1

   * - Symbol
     - Figure
     - Meaning
     - Source
   * - t_oreg
     - 1.02 ns
     - clock to output of the output register
     - Trellis
   * - t_tsreg
     - 0.76 ns
     - clock to output of the output enable register
     - Trellis
   * - t_oddr1
     - 0.74 ns
     - clock to output of the ODDRX1F
     - Trellis
   * - t_ireg_su, t_ireg_h
     - 0.32 ns, 0.26 ns
     - setup and hold of the input register at its input
     - Trellis
   * - t_out33, t_oe33
     - 1.82 to 2.19 ns, 2.11 to 2.54 ns
     - LVCMOS33 output buffer from data and from enable to the pin
     - Trellis
   * - t_in33
     - 0.92 to 0.97 ns
     - LVCMOS33 input buffer
     - Trellis
   * - t_oddr2, t_outlvds
     - 0.97 to 0.98 ns, 0.96 ns
     - ODDRX2F edge clock to output, LVDS output buffer
     - Trellis
   * - t_iddr2_su, t_iddr2_h
     - 0.28 ns, 0.10 ns
     - setup and hold of the IDDRX2F to its edge clock
     - Trellis
   * - t_skew
     - 0.3 ns
     - skew of the primary clock between I/O cells of one edge
     - assumed
   * - t_ins
     - 2.0 to 3.0 ns
     - the USB clock from its pin to the bank 4 I/O registers
     - assumed
   * - t_su_zh, t_h_zh
     - 1.5 ns, 0 ns
     - setup and hold at the pins of an input register behind the
       zero-hold delay, against the clock at its pin
     - assumed

SDRAM
~~~~~

Both SDRAMs run on mem (T = 8 ns) with the device figures of the SDRAM
chapter's timing table and a trace delay t_b of 0.5 ns each way, all of them
assumed. Times are taken from a rising edge of mem at the I/O cells, so the
clock insertion is common to every path and only t_skew remains. Commands,
addresses and write data leave the output registers on that edge and reach
the pins 2.84 to 3.21 ns later, or 3.31 ns at most for the first word after
the bus turns around. The forwarded clock leaves the ODDRX1F on the falling
edge, so the devices see their rising edge 6.56 to 6.94 ns after the launch,
plus the same t_b as the data.

The first word of a read is valid at the FPGA pins from 2.5T + t_oddr1 +
t_out33 + 2t_b + tAC to 3.5T + t_oddr1 + t_out33 + 2t_b + tOH, which is
29.34 to 34.26 ns after the rising edge that launched the READ, and each
later word follows a cycle after the one before. The input register takes it
on the rising edge 4T after the launch, which is the ``CAPTURE_LATENCY`` of
CAS latency + 3 that the SDRAM chapter gives.

.. list-table:: SDRAM margins
   :header-rows: 1

   * - Path
     - Setup margin
     - Hold margin
   * - command and address into the device (tIS 1.5, tIH 0.8 ns)
     - 1.55 ns
     - 2.80 ns
   * - write data into the device (tDS 1.5, tDH 0.8 ns)
     - 1.45 ns
     - 2.80 ns
   * - read data into the input register, taken at 4T
     - 1.08 ns
     - 2.62 ns

A longer trace moves the read window by twice its extra delay, so the read
setup margin allows 0.54 ns more trace delay each way than assumed.

USB FIFO
~~~~~~~~

The USB FIFO chip drives its 60 MHz clock (T = 16.67 ns) and works in its
synchronous FIFO mode. Its figures are assumed and typical of such chips:
data, RXF# and TXE# change 1.0 to 7.15 ns after its rising clock edge, and
RD#, WR#, OE# and data into the chip need 8.0 ns of setup and no hold. Clock
and data traces are matched at 0.5 ns. Every chip output enters an input
register behind the zero-hold delay, and every chip input leaves an output
register (``lm_host_usb_fifo`` in the Host chapter counts the cycles this
adds).

.. list-table:: USB FIFO margins
   :header-rows: 1

   * - Path
     - Setup margin
     - Hold margin
   * - chip outputs into the input registers
     - T - 7.15 - t_su_zh = 8.02 ns
     - 1.0 - t_h_zh = 1.00 ns
   * - strobes and data into the chip
     - T - 7.18 - 2t_b - 8.0 = 0.49 ns
     - 6.76 ns

The strobes and data leave the FPGA's pins 5.76 to 7.18 ns after the clock
edge reaches its clock pin: t_in33 and t_ins to the output register, t_oreg
and t_out33 to the pin. The two traces add 2t_b before the chip's next edge.
Their setup margin is the smallest of the design's external budgets and
shrinks one for one with t_ins, so the clock insertion to bank 4 must be
measured on the device. Without the zero-hold delay the chip outputs would
reach the input registers before the clock, with a hold margin of -2.31 to
-1.31 ns over the range of t_ins. The delay is set in the packed netlist as
59 taps, which is nextpnr's value for ``SCLK_ZEROHOLD``, and
``io_registers.py`` fails on any other value.

LVDS receive
~~~~~~~~~~~~

The rx lanes carry 600 Mb/s (a unit interval of 1.667 ns) with a clock
forwarded at 300 MHz. The clock reaches the IDDRX2F cells through ECLKSYNCB
and the bank's edge clock, and each lane passes its own DELAYF. Every static
offset between a lane and the clock, whether from the companion board, the
connector, the traces or the edge clock insertion, is absorbed by the tap
search, because the 128 taps of about 25 ps (an assumed step) span 3.2 ns,
1.9 unit intervals, and so always hold a whole eye. What the taps cannot
absorb is what moves from bit to bit.

.. list-table:: LVDS receive eye
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - unit interval
     - 1.667 ns
     - 600 Mb/s
   * - jitter and intersymbol interference at the pins, peak to peak
     - 0.25 ns
     - assumed for the companion board and the link
   * - IDDRX2F aperture, t_iddr2_su + t_iddr2_h
     - 0.38 ns
     - Trellis
   * - eye left for the taps
     - 1.03 ns, 41 taps
     -
   * - eye needed by the search, one run of good taps
     - 8 taps, 0.20 ns
     - Link chapter, Delay taps
   * - margin each side of the chosen tap
     - 0.50 ns less half a tap, 0.49 ns
     -

The tracking moves the data tap by one tap per round, every 18 to 36 record
periods (72 to 144 us), so a drift of up to 25 ps in that time is followed
without losing margin. The tracking probes sit width / 2 - 4 taps from the
data tap, so they warn of a closing eye 4 taps (0.1 ns) before the data tap
reaches its edge. The search and tracking are simulated with the assumed tap
step but with no jitter at the eye's edges.

LVDS transmit
~~~~~~~~~~~~~

The tx lanes and their forwarded clock leave ODDRX2F cells of bank 3. The
lanes are clocked by tx_eclk and the clock's ODDRX2F by tx_eclk90, 90 degrees
later, so a clock edge leaves 0.833 ns after each data transition, in the
middle of the bit. The receiver on the companion board sees that offset less
the errors below.

.. list-table:: LVDS transmit clock offset
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - nominal offset, a quarter of the 3.33 ns edge clock period
     - 0.833 ns
     - PLL 2 CLKOS FPHASE 4
   * - PLL 2 phase error between CLKOP and CLKOS
     - 0.05 ns
     - assumed
   * - skew between the two ECLKSYNCB outputs at the cells
     - 0.10 ns
     - assumed, not modelled by nextpnr
   * - spread of t_oddr2 and t_outlvds between cells
     - 0.006 ns
     - Trellis
   * - lane to clock trace skew on the board
     - 0.10 ns
     - assumed
   * - half the transmit jitter (0.1 ns peak to peak)
     - 0.05 ns
     - assumed
   * - receiver setup and hold on the companion board
     - 0.20 ns
     - assumed
   * - margin each side
     - 0.33 ns
     -

Checks
------

``fpga/constraints/check_pins.py`` elaborates ``lm_fpga_top`` and checks the
constraints against it and the database. It fails on any of the following:

- a port without a site or an ``IO_TYPE``, a constrained name that is not a
  port, a site outside the package, a site or complement pin used twice, or a
  line of the file that it does not parse
- a standard whose voltage differs from the bank's VCCIO in the table above,
  or a bank other than those in the table
- an interface outside its bank, the reference clock off LLC_GPLL0T_IN, the rx
  clock off a PCLKT6 pin or the USB clock off a PCLKT0 pin, SDRAM B with other
  than three pins in bank 0, or a bank with another pin count than the table
- an LVDS output that is not on the A pin of a side bank, or an LVDS input on
  a complement pin
- a clock without its FREQUENCY constraint, a constraint on a net that does
  not exist, or a frequency other than that of the clock plan
- a USB input whose path does not pass a ``SCLK_ZEROHOLD`` DELAYG straight
  into an input register

With ``--planted`` it also runs on six altered copies (a tx lane on its
complement pin, an SDRAM pin at 2.5 V, a port without a site, an eased core
clock, a misspelt statement and a USB input without its delay) and fails
unless each is caught.

``fpga/flow/io_registers.py`` reads the netlist after packing (it runs the
packer on a synthesized netlist) and fails unless every SDRAM and USB pin is
driven by an output register, and a bidirectional pin also by an output
enable register, in its own I/O cell on its own clock, and every input pin
is read only by the input register of its cell. The SDRAM clocks must leave
an ODDRX1F, and every USB input must have the 59-tap zero-hold delay. With
``--planted`` it also runs on four altered copies (an SDRAM data output
without its register, a USB input at 0 taps, an SDRAM input read by a fabric
cell and an SDRAM command register on the usb clock) and fails unless each is
caught.

Open points
-----------

Pins inside each bus are given in order of the die column, not of the
package escape or the board routing. The SDRAM B overflow takes three PCLK
pins of bank 0, which is harmless because nothing else needs them. The
constraints have no input or output timing, because nextpnr does not analyse
it, and the interface budgets rest on assumed figures until the parts and the
board are fixed. The smallest margin is the 0.49 ns of setup into the USB
FIFO chip, which depends on the clock insertion to bank 4.
