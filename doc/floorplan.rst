Floorplan
=========

The device is laid out by its pins. The rx link and the record writer sit by
bank 6 on the left edge, the tx link by bank 3 on the right edge and the
SDRAM controllers with the packet store along banks 0 and 1 on the top edge.
The usb side of the host bridge sits by bank 4 at the bottom, beside the USB
FIFO pins. The core fills the middle, where the multiplier and block RAM
rows run across the whole width.

Regions
-------

``fpga/flow/pnr.sh`` runs ``fpga/constraints/floorplan.py`` before
placement (``--pre-place``), because nextpnr's LPF reader takes no region
statement. The script creates one rectangular region per interface and ties
logic cells, flops and distributed RAM write cells to it. A flop goes to the
region of its clock (rx_sclk, tx_sclk or usb_clk) or, on another clock, to
the region of its instance name. A LUT goes where the first flop it feeds
goes, and otherwise by its instance name. A carry chain takes the region of
most of its cells, and a distributed RAM goes by its instance name, because
nextpnr places each of them as one cluster and cannot legalize a cluster
whose cells disagree. Block RAMs, multipliers and the constant drivers stay
free. Each tied cell carries its region in the attribute
``floorplan_region`` of the placed design.

.. list-table::
   :header-rows: 1

   * - Region
     - Clock
     - Takes
     - Box x
     - Box y
   * - rx
     - rx_sclk
     - rx_sclk flops and their LUTs, the rx link
     - 2 to 26
     - 36 to 93
   * - record_writer
     - mem
     - the record writer
     - 2 to 30
     - 2 to 60
   * - sdram
     - mem
     - SDRAM controllers and arbiter, the rest of the packet store
     - 2 to 124
     - 2 to 20
   * - tx
     - tx_sclk
     - tx_sclk flops and their LUTs, the tx link, the weight unpacker
     - 100 to 124
     - 44 to 88
   * - usb
     - usb
     - usb flops and their LUTs
     - 74 to 124
     - 78 to 93

x counts tiles from 0 on the left edge to 126 on the right edge and y from 0
on the top edge to 95 on the bottom edge. Logic tiles span x 2 to 124 and
y 2 to 93. The rx pins lie at y 47 to 77 on the left edge, the tx pins at
y 59 to 83 on the right edge, SDRAM A at x 4 to 60 and SDRAM B at x 63 to
121 on the top edge and the USB FIFO pins at x 96 to 110 on the bottom edge.
The mem side of the host bridge and the link supervisor stay free, next to
the registers and the link they serve. A region keeps only the cells tied to
it in its box and does not keep other cells out.

``fpga/flow/unit_spread.py --regions fpga/constraints/floorplan.py`` counts
the tied cells that lie outside their box in a placed design and fails on
any.

Placers and regions
-------------------

nextpnr 0.11.1 honours a region in each of its placers, but at different
stages. This was established from its source and with a small design of
four chained adder pipelines whose second pipeline was tied to a box in a
corner (run record of 2026-12-21, floorplan, seed 1):

- The heap placer clamps every solved position of a tied cell into the
  bounding box of its region and legalizes it inside. The other pipelines
  followed the tied one into the corner, and the placement estimate was
  246 MHz.
- The static placer ignores regions in its global placement. Its legalizer
  starts at the global position and widens a square search until it finds a
  bel of the region. The tied pipeline ended in its box, but the pipelines
  after it stayed at the bottom edge, 60 tiles away, and the estimate was
  171 MHz.
- Both placers end with the simulated-annealing refinement of the ``sa``
  placer. It draws the new bel of a moving cell inside that cell's region,
  but checks no region for the cell that the move displaces, so a tied cell
  can be swapped out of its box.

The static placer is used with the floorplan, because on this design its
global placement already pulls most of each interface towards its pins, so
few cells must be moved into their boxes. A first floorplan that tied the
whole host bridge, including its mem side, to the usb box left 3,706 cells
about 60 tiles from their box, and the static legalizer had not placed them
after 30 minutes. The heap placer holds the floorplan as well, but its
placement of this design has 44% more wire (966,526 against 668,978 in the
refinement's measure), loses the core clock (47.56 MHz estimated) and routes
several times slower (run record). ``pnr.sh`` lifts the heap placer's limit of 10,000
legalization attempts per cell when it applies the floorplan, because a
distributed RAM cell of the USB FIFO exceeds it.

Placement with and without the floorplan
----------------------------------------

Commit 8992ffd, static placer, seed 1, placement only (run record of
2026-12-21, floorplan). Without the floorplan the static placer puts the
host bridge in the upper right corner next to the packet store, spreads the
record writer along the top edge and leaves the tx side of the weight FIFO
in the middle of the device. With it every interface sits by its pins, and
3 of the 18,407 tied cells lie outside their boxes after the refinement.

.. list-table::
   :header-rows: 1

   * - Unit
     - Without: centre x, y
     - With: centre x, y
   * - rx link
     - 9, 73
     - 9, 64
   * - record writer
     - 48, 11
     - 21, 14
   * - packet store
     - 86, 5
     - 24, 9
   * - SDRAM controllers
     - 95, 4
     - 35, 7
   * - host bridge, both sides
     - 106, 17
     - 88, 68
   * - tx link
     - 114, 65
     - 118, 73
   * - weight lane 0
     - 90, 69
     - 90, 68
   * - weight lane 1
     - 56, 66
     - 33, 57

nextpnr's placement estimates in MHz:

.. list-table::
   :header-rows: 1

   * - Clock
     - Target
     - Without
     - With
   * - core_clk
     - 50
     - 53.95
     - 54.16
   * - mem_clk
     - 125
     - 74.09
     - 72.36
   * - rx_sclk
     - 150
     - 133.73
     - 141.84
   * - tx_sclk
     - 150
     - 74.33
     - 112.16
   * - usb_clk
     - 60
     - 87.10
     - 74.27

tx gains most, because its worst path without the floorplan ran from the tx
framer through the read side of the weight FIFO in the middle of the device
and back. usb loses but keeps its target: its worst path now starts at the
readout FIFO's block RAM, which stays free and was placed at y 46, 32 rows
above the usb box. The placement has less wire with the floorplan (668,978
against 716,511 in the refinement's measure) and took 25 minutes against 34.

Routing
-------

The one finished route of this design (run A of the full-device run 4) took
router1 4 h 5 min. A routing cost six times more at its end than at its
start, and half of the late routings ripped up another arc, so at most one
arc in ten was finished per routing over the last 40,000 arcs.
Both come from routing demand above the fabric's supply where the two weight
lanes meet. With the floorplan router1 had 100,368 arcs left after 1,993 s,
against 116,253 without it (commit 8992ffd, seed 1), but neither route had
finished when recorded, so the two-hour target for a full route is not
shown to be met (run record of 2026-12-21, floorplan).

Clock lines
-----------

Five clocks and eight domain resets use thirteen of the sixteen primary
clock lines (Clocks and resets, Resets).
