Run 7: the top's clock tree and first routes
============================================

The top was taken from its placement through the clock tree to detailed routing on the routed port's views. The
clock tree closed at the first try after two changes. Detailed routing did not close: the record below follows the
markers from 11,478 down through four causes.

Clock tree
----------

The first tree reached the port core_clk pins at 328 to 348 ps, and the ports' own trees add 215 to 252 ps behind
them, so the slowest port register stood at about 600 ps against the 595 ps limit. Two causes were found in the
paths (``build/afwd_top/reports/cts_clock_pins.rpt`` and a trace of the clock path to ``u_port3/core_clk``):

- The placer had put all 18 regional gates in the middle of the spine, near the clock control logic that computes
  their enables, so each region had a long gated subtree. ``flow/clock_gates_top.tcl`` now moves each gate after global
  placement to the port pin that it drives, or to the centre of its region's registers and memories, with its enable
  register beside it (finding R12).
- The tree's BUFx12 LVT stages took 45 to 55 ps each over about 80 um of wire. The top's tree is now built from SLVT
  buffers.

.. csv-table::
   :header: tree, port core_clk pins (ps), top registers (ps), slow WNS (ps), fast hold WNS (ps)

   "gates where the placer left them, LVT", 328 to 348, 520 to 575, -0.4, +5.0
   "gates at the trunk ends, LVT", 288 to 306, up to 538, +0.5, +5.0
   "gates at the trunk ends, SLVT", 259 to 273, up to 495, +5.9, +5.0

Each enable register is clocked with its region, and the gate earlier by the region's subtree. On the last tree the
enable paths kept 297 to 589 ps of setup slack (``scripts/region_enables.tcl``), against the plan's 580 ps budget
for the slowest.

Detailed routing
----------------

.. csv-table::
   :header: attempt, change, markers left

   1, "ports 8 um from the spine, 38 um centre", "stopped at 72,343 after two passes; global routing left an overflow of 18,940 after repair"
   2, "channels at the ports widened to 12 um, the largest that the floorplan allows; centre at least 50 um", "11,478"
   3, "register files on the M5 track offset; 3 um soft blockage beside each port's core bus edge", "2,126"
   4, "the same, with a time budget for further starts", "2,126 (no start gained)"
   5, "the port's pins placed three tracks apart (port rerouted)", "3,337"

After attempt 2, 5,350 markers stood at the pin edges of the east register files, most of them spacing faults
between the first via of a pin's wire and the macro's own M4 supply stripes::

   Corner Spacing  net:u_transit5.u_bank0._068_ net:VDD  (282.740, 115.608) M4
   Corner Spacing  net:u_transit5.u_bank0._069_ net:VDD  (282.740, 115.728) M4

The west register files had almost none. Their pin edges happened to lie 6 to 10 nm from an M5 track, and those of
the east ones 20 to 45 nm. ``flow/macros_top.tcl`` now places every register file on the offset of the west ones, and
those markers were gone in attempt 3.

What remained lay within 4 um of the ports' core bus edges, most at the middle two ports of each stack, where the
spine's horizontal traffic is densest. The router reported these as markers at pins that do not move, and a time
budget for further starts gained nothing. Spreading the port's pins to three tracks raised the count. The soft
blockage beside each edge had kept the placer out but not repair, which put about 1,200 buffers and the rows' end caps
in the 3 um strips.

Not run in this record: extraction, ECO, GDS and sign-off of the top, which follow in run 9.
