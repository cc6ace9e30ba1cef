core_clk trunk
==============

``core_clk`` enters the top at the middle of its south edge and climbs the spine to the root clock mux at the spine's
centre, which selects ``scan_clk`` in test mode. From the mux an ungated trunk of SLVT buffers branches east and west
to 18 regional clock gates, one at the end of each branch, and to the always-on logic. Each gate stops the clock of one
region. Behind the gates, the regions' own subtrees reach the registers and SRAM clock pins of the top and the
partition clock pins of the eight ports, and each port carries its own tree from its pins to its registers. The PCS
clocks of a port enter at the die edge beside that port and reach nothing else.

This document describes the trunk as built and gives its measured insertion and skew. The tables in `Measured
trunk`_ are generated from the final layouts, and each names the run that made it. The rules behind the trunk (the
enables, the wake sources and the budget) are in the specification, section Clock trunk and gating.

Regions
-------

.. csv-table::
   :header: region, gate output drives, registers and SRAMs of the region

   0 to 7, "the ``core_clk`` pin of port p (``u_port0`` to ``u_port7``), and a short subtree at the top", "the port's gated logic, and the top's crossbar output registers for port p"
   8 to 15, "the subtree of transit p (region 8 + p)", "transit controller p and its four ``fakeregfile_128x64``"
   16, the sprayer's subtree, "the sprayer, the weight table logic and the ``fakeram7_128x64``"
   17, the ejection subtree, ejection and its eight beat gathers
   always on, "no gate, the ungated trunk", "clock control (every enable register, hold timer and status), the APB core side, the core reset synchronizer, and each port's ``core_clk_aon`` pin"

Every gate is an ``ICGx*_ASAP7_75t_*`` behind the ``afwd_clock_gate`` wrapper, named
``u_clock_control.g_region[N].u_region.u_gate.u_icg``. The wrapper keeps the cell, and the layout flow may size it. In
shift mode ``test_mode`` holds every regional gate open through its test enable.

Trunk
-----

The clock tree stage (``flow/cts.tcl``) builds the top's tree in one pass from SLVT buffers (``BUFx4``, ``BUFx8`` and
``BUFx12``, with a ``BUFx12`` root) under a skew bound of 30 ps. With LVT buffers the top's trunk and the ports' own
trees had reached the insertion limit (run 7), so the top uses SLVT. Clock wires are estimated on M5, where the upper
levels of the tree run. The pin, the mux, the number of buffers and levels of the ungated trunk and what it
drives are listed in the table Ungated trunk.

Placement times the clocks as ideal, so its repair takes the clock mux for logic and may copy it. In run 27 it made
one copy of the core clock mux beside the original, with the same clock inputs and selects, and the clock tree stage
built the trunk behind both. The table Ungated trunk names the copy. Nothing in the flow keeps the clock muxes whole
yet.

The top's tree is built with the ports' timing views, which carry each port's own tree behind its clock pins. A
port's gate therefore sees the clock earlier than a transit's gate, by about the port's own tree, and the port's
registers still arrive with the top's. The plan split the 595 ps into 300 ps to the farthest gate, 40 ps in the gate
and 150 ps behind it. The layout keeps the total but not the split. A port's own tree is longer than 150 ps, so the
port gates take the clock early, and the transit and ejection gates, whose subtrees are short, take it later than
300 ps. Only the insertion and the skew are limits, and the budget table compares each segment.

Regional gates and their enables
--------------------------------

After global placement, ``flow/clock_gates_top.tcl`` moves each gate to where its region takes the clock. A port's
gate goes 4 um from the port's ``core_clk`` pin towards the spine, past the 3 um placement blockage beside the core
bus edge. The other gates go to the centre of their region's registers and SRAM clock pins. The placer would
otherwise pull all 18 gates to the clock control logic in the middle of the spine and leave every region a long gated
subtree (run 7). Each gate's enable register goes beside its gate, with the inverter that synthesis puts between
them.

The later steps do not hold these places. Repair and legalization after the move, and the clock tree stage, which also
sizes the gates, may move a gate or its enable register again. In run 27 the gates of regions 11, 15 and 16 stand
36 to 64 um from the centre of their clock pins and their enable registers 43 to 49 um from the gates, and every
other gate stands within 18 um. The lowest enable setup slack is 429.6 ps. In runs 14 and 17 the same three gates
stood 54 to 81 um away, and every enable still kept at least 432 ps. The table Regional gates as
placed gives each gate's distance to the pin or the centre that it drives, and its enable register's distance to the
gate, on the final layout.

The enable register is clocked from the ungated trunk, but the tree builder balances it with its region's registers,
so it launches at about the same time as the region, and the gate sees the clock earlier by the region's own subtree.
The enable path loses that difference. The specification's budget leaves it about 580 ps, and the enable slack is
measured on every layout (table Regional gates and enables). You find the enable registers as
``u_clock_control.g_region[N].u_region.enable*``.

SRAM clock pins
---------------

Each SRAM wrapper gates the macro's clock pins with its own read and write enables, from its region's gated clock.
These wrapper gates are ordinary sinks of the region's subtree, so the tree builder balances the 33 SRAM clock pins
with the registers of their region, and they are left on the tree as built. Run 9 found them within the spread of
their region's registers after the tree, so they are not taken off before the tree and joined afterwards. The table
SRAM clock pins compares them with their region on the final layout. With the clock pins on the register tree, the
SRAM inputs' hold is timed with every other register by the sign-off's hold check.

The clock insertion check counts the 33 SRAM read clock pins (``rclk`` of each register file and ``clk`` of the
weight table) among the registers of their regions and of ``core_clk``, because its session reads no LEF and does
not see the SRAMs as macros. The write clock pins are not counted there. Both are in the table SRAM clock pins.

Always-on branch
----------------

The always-on logic hangs directly on the ungated trunk. It holds the clock control with its enable registers, the
core side of the APB handshake, the core reset synchronizer and each port's ``core_clk_aon`` pin. Behind
``core_clk_aon`` a port holds its core reset synchronizer, the receive FIFO's write pointer synchronizers, its wake
logic and its configuration registers. The port's gated ``core_clk`` and its ``core_clk_aon`` come from one root,
so the port's constraints time the paths between them as synchronous.

Each port's ``core_clk_aon`` pin is driven from the net that feeds the port's own region gate, through a short leg
of SLVT buffers (two to four) that stands for the gate's delay. The port lengthens its own always-on tree at the
root to the insertion of its gated tree (section Ports' own trees), so the leg brings the pin in step with the port's
``core_clk`` pin, and the port's always-on and gated registers arrive together, as in the port's own closure. A leg
is lengthened when it is more than 15 ps short of that target. The leg is set at SS, and at FF it comes up to 31 ps
after the gate (late against early), which the port's constraints cover with 42 ps of extra hold margin on paths
from its gated tree into its always-on registers. The ``shift_balance`` stage places these legs before the scan
clock's, and lists each one in its report ``shift_balance_legs.rpt``.

Ports' own trees
----------------

Each port builds its own trees in its own flow (``flow/cts.tcl`` at the port level) from LVT buffers under the same
30 ps skew bound, one tree for each of ``core_clk``, ``core_clk_aon``, ``pcs_rx_clk`` and ``pcs_tx_clk``. The
always-on tree drives far fewer registers than the gated one, so three more buffers of the tree's own kind go in at
its root, until the mean late arrival of its registers at SS is within half a buffer of the gated tree's (251.7 ps
against 261.9 ps after the tree, from 175.5 ps without them). The eight
copies hold the same layout, so their own trees are the same, and the figures of each copy differ only by the top's
wires and loads at its pins. The receive FIFO's entries take ``pcs_rx_clk`` through one gate per entry, which the
tree includes.

The top reads the port's timing views, which carry the port's own clock latency, so the top's trunk is balanced
against it. The table of the ports' own trees gives, for each copy and clock pin, the arrival at the pin, the arrival
at the registers behind it, and their difference, the port's own tree.

PCS clocks
----------

``pcs_rx_clk_N`` and ``pcs_tx_clk_N`` enter on the die edge beside port N (the west edge for ports 0 to 3, the east
edge for ports 4 to 7). Each passes its own clock mux at the top (``g_pcs_clock[N].u_rx_clock_mux`` and
``u_tx_clock_mux``) and goes to the port's pin. No register of the top is on a PCS clock, since the registers behind
each port's PCS pins account for every register of that clock in the tables. The PCS clocks' insertion and skew are
therefore those of one port each.

Shift mode
----------

In shift, ``test_mode`` switches all 18 clock muxes (core, ``pclk`` and the sixteen PCS clocks) to ``scan_clk``. The
stage ``flow/shift_balance.tcl`` builds ``scan_clk`` as its own tree to the muxes' scan inputs and lengthens the APB
and PCS branches with SLVT buffers until their registers arrive with the core registers that they meet, then keeps
that network as built for the rest of the flow (runs 10 and 11). The functional clocks pass none of these cells. The
tables below are for the functional mode only.

Regenerating the tables
-----------------------

The tables come from three sessions. The clock insertion check (``scripts/clock_insertion.tcl``) runs in a flat
session of the top with every port at SS and again at FF, and one session on the top's final database times the
enables (``scripts/region_enables.tcl``) and reads the positions of the gates and the trunk's buffers
(``scripts/clock_trunk_tables.tcl``). You run them from the project's root on the final layouts with::

   make clock-trunk-tables TRUNK_RUN='run N, port of run M'

and commit the new ``doc/clock_trunk_tables.rst``. ``TRUNK_RUN`` names the layouts' run in every table title, and the
target refuses to run without it. The layouts are read from ``build/afwd_top/final`` and ``build/afwd_port/final``
unless ``TOP_FINAL``, ``PORT_FINAL`` and ``TRUNK_PORT_VIEWS`` point elsewhere. The target fails when either corner's
check fails or a gate, an enable register, an SRAM clock pin or a port pin is not found, and then leaves the committed
tables as they are. ``make clock-insertion`` itself, which judges the limits at SS, is unchanged.

Measured trunk
--------------

.. include:: clock_trunk_tables.rst
