Floorplan
=========

The floorplan is set by the pins. nextpnr places the design with its static
placer and no region constraints, and the units settle beside the I/O they
serve. This note describes the placement of run 11 (commit 5755eb2, grade 8,
seed 1) and the reasons for it. The die is 127 columns by 96 rows, with row 0
at the top. Extents below are the 10th to 90th percentile of each unit's
cells, so a few stray cells do not stretch a unit over the die
(``scripts/placement_png.py --regions``).

Placement
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - EBRs
     - Columns
     - Rows
     - Beside
   * - SRAM controller 0 (sram0)
     - 761
     - 0
     - 0 to 74
     - 0 to 67
     - SRAM bank 0 pins in banks 0, 1, 6 and 7 (top left and left)
   * - bucket engine 0 (engine0)
     - 11,503
     - 0
     - 16 to 74
     - 5 to 43
     - its controller, top left
   * - SRAM controller 1 (sram1)
     - 761
     - 0
     - 111 to 126
     - 9 to 91
     - SRAM bank 1 pins in banks 1, 2, 3 and 4 (right)
   * - bucket engine 1 (engine1)
     - 11,485
     - 0
     - 96 to 122
     - 18 to 80
     - its controller, right
   * - policy table (front.policies)
     - 2,242
     - 64
     - 22 to 77
     - 23 to 45
     - the EBR rows below engine 0
   * - key hashing (front.hash) and the rest of the front end
     - 6,911
     - 0
     - 55 to 106
     - 39 to 69
     - the middle of the die, between the receiver and both engines
   * - verdict merge and counters (merge)
     - 2,608
     - 44
     - 55 to 93
     - 62 to 80
     - the EBR rows of the lower middle, towards the transmitter
   * - receiver
     - 3,167
     - 3
     - 32 to 65
     - 43 to 72
     - the descriptor link in bank 6 (left, lower)
   * - transmitter
     - 1,164
     - 3
     - 88 to 108
     - 67 to 76
     - the verdict link in bank 3 (right, lower)
   * - SPI port, registers and event log
     - 4,413
     - 4
     - 37 to 83
     - 37 to 60
     - the middle left, towards bank 8
   * - stamp queues and other top-level cells
     - 2,920
     - 2
     - 37 to 111
     - 14 to 69
     - spread between the units they join

The SRAM controllers hold little logic beside their I/O registers, which sit
in the pads, so their extents follow the pin rows of their banks. Each engine
lies against its own bank and the two never overlap, which keeps each
forwarding loop within one region. The policy table's 64 EBRs take the EBR
rows between engine 0 and the middle of the die. Its output is registered
twice and travels with the op through the engine queue, so it is not on an
engine's loop. The counters' 44 EBRs sit below the hash, on the way from both
engines to the transmitter.

.. image:: ../runs/pnr_g8_s1_run11.png

Timing against the placement
----------------------------

Every worst core_clk path of run 11 is inside one engine (op queue, decision
queue and forwarding loop), at about 80% routing, with 0.13 to 0.61 ns of
slack over the four seeds. The merge and counter paths that were worst in
run 8 no longer are. rx_clk keeps at least 0.97 ns. tx_clk is the clock at
risk: its placement age test runs from the tx view of the stamp clock to the
late-drop and loss counters, and seed 4 misses 120.02 MHz on it.

A pre-place script could keep each engine's decision stage compact if the
placer spread it. No such script has been written or run, and the placement
above is the placer's own.

Checked and not checked
-----------------------

The table and the picture come from the routed design of run 11, seed 1. The
same script on seeds 2 to 4 puts every unit in the same region, with its
extents moving by at most six columns or three rows (run 11 record). Grade 7
has not been placed, and this note will be checked again against the release
netlist.
