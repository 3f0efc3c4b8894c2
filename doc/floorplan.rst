Floorplan
=========

The device is laid out by its pins. The rx link and the record writer sit by
bank 6 on the left edge, the tx link by bank 3 on the right edge and the
SDRAM controllers with the packet store along banks 0 and 1 on the top edge.
The core fills the middle, where the multiplier and block RAM rows run
across the whole width. The host bridge was planned by bank 4 at the bottom,
beside the USB FIFO pins.

No region constraint is applied. nextpnr's static placer, which gives less
wire and a shorter run than the default placer on this design, honours a
region only when it legalizes a cell, after the global placement has put
every cell where its nets pull it. The default placer with a lower density
target (``--placer heap --placer-heap-beta 0.75``, commit dbec2fa, seed 1)
left about twice as many arcs unrouted as the static placer at the same point
of routing and was stopped. The layout below is therefore the one that the
pins and the nets give, and it is checked after every full-device placement
with ``fpga/flow/unit_spread.py``.

Placement of commit 01ff784
---------------------------

Static placer, seed 2, from ``fpga/flow/unit_spread.py`` on the placed
design. x runs from 0 on the left edge to 125 on the right edge, y from 0 on
the top edge to 95 on the bottom edge. Cells are logic cells, registers,
block RAMs and multipliers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Centre x, y
     - Middle 80% x
     - Middle 80% y
   * - weight lane 0
     - 24,738
     - 89, 67
     - 65 to 116
     - 49 to 86
   * - weight lane 1
     - 24,771
     - 50, 70
     - 19 to 100
     - 47 to 90
   * - tracker lane 0
     - 8,250
     - 28, 25
     - 4 to 59
     - 9 to 52
   * - tracker lane 1
     - 7,321
     - 32, 36
     - 11 to 54
     - 27 to 48
   * - power unit
     - 2,007
     - 66, 35
     - 53 to 78
     - 30 to 41
   * - pilot loops
     - 11,614
     - 65, 30
     - 38 to 117
     - 8 to 65
   * - re-encoder
     - 5,872
     - 32, 9
     - 12 to 47
     - 3 to 20
   * - slot controller
     - 1,729
     - 77, 28
     - 55 to 108
     - 16 to 36
   * - weight writer
     - 2,968
     - 98, 43
     - 82 to 112
     - 30 to 55
   * - trace capture
     - 6,472
     - 79, 32
     - 49 to 107
     - 18 to 52
   * - trace spill
     - 1,425
     - 83, 9
     - 62 to 104
     - 3 to 15
   * - rx link
     - 7,245
     - 7, 67
     - 2 to 13
     - 47 to 88
   * - link supervisor
     - 2,806
     - 19, 42
     - 8 to 28
     - 36 to 48
   * - packet store
     - 4,109
     - 86, 13
     - 35 to 120
     - 3 to 31
   * - SDRAM controllers
     - 1,155
     - 102, 4
     - 57 to 119
     - 2 to 7
   * - host bridge
     - 3,483
     - 108, 17
     - 93 to 118
     - 9 to 25
   * - tx link
     - 3,692
     - 119, 56
     - 115 to 124
     - 40 to 74

The links and the SDRAM side follow the plan. The two weight lanes take the
lower two thirds of the middle, the trackers and the re-encoder the upper
left and the pilot loops, slot controller and trace capture the upper
middle. The host bridge lands in the upper right, next to the SDRAM
controllers and the packet store whose registers it serves, not by bank 4.
Its USB paths therefore cross the device from the bottom edge, which the
60 MHz usb clock allows (placement estimate 93 MHz for this run). The pilot
loops and the packet store are the most stretched units. The pilot loops
reach from the trackers to the weight lanes, and the packet store runs along
the top edge from the record writer's side to the reader's side, so the mem
clock's worst paths are broadcasts inside the store (see the run record).

Clock lines
-----------

Five clocks and eight domain resets use thirteen of the sixteen primary
clock lines (Clocks and resets, Resets).
