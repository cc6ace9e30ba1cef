Integration notes
=================

``afwd_top`` is a hard block of 497.772 x 345.06 um in ASAP7 with one supply domain. It holds eight hardened port
partitions (``afwd_port``, 154.44 x 77.22 um each), four on the west and four on the east of a central spine, and
33 SRAMs. It connects to the chiplet through two AXI4-Stream interfaces and an APB port at the middle of its south
edge, and to eight PHYs through PCS words at its west and east edges, each beside its port. These notes give what you
need to place, connect, time and test it. The pins and registers are specified in the interface specification, and
the clock trunk with its measured insertion in the document core_clk trunk.

These notes describe commit ``b5950c9``, which mends five faults of release 1.1 (the project's README lists them).
Run 27, ``make signoff`` from an empty build at that commit, gave SIGNOFF PASS for ``afwd_port`` and SIGNOFF PASS
for ``afwd_top``, and flat timing across the hierarchy passes in both modes at every corner. The block is not signed
off, because its size as placed misses (the project's README gives the figure). The tables below name the run that
measured them. What stays open is in section `Open items`_.

Outline and pins
----------------

The top's origin is its lower left corner. Its rows stop 0.54 um inside the die edge, so that the rails make no
supply pins on M1 and M2 there. The pins stand at least two tracks apart and at least 1 um from the corners.

.. csv-table::
   :header: interface, pins, count, edge, layers, clock, budget outside (func)

   ingress stream, ``s_axis_*``, 579, "south, x = 188.9 to 308.9 um", "M5, M7", ``core_clk``, "420 ps input, 380 ps output (``s_axis_tready``)"
   ejection stream, ``m_axis_*``, 583, south, "M5, M7", ``core_clk``, "380 ps output, 420 ps input (``m_axis_tready``)"
   APB, ``apb_*``, 81, south, "M5, M7", ``pclk``, 5 ns in and out
   "clocks, resets", "``core_clk``, ``pclk``, ``scan_clk``, ``core_rst_n``, ``presetn``", 5, south, "M5, M7", , "resets bounded to 943 ps, no hold check"
   test, "``test_mode``, ``scan_en``, ``scan_in[39:0]``, ``scan_out[39:0]``", 82, south, "M5, M7", , "static, 100 ps nominal"
   "PCS of port N (N = 0 to 3)", "``pcs_rx_data_N``, ``pcs_rx_kind_N``, ``pcs_tx_data_N``, ``pcs_tx_kind_N``, ``pcs_rx_clk_N``, ``pcs_tx_clk_N``, ``pcs_rx_rst_n_N``, ``pcs_tx_rst_n_N``", 266 each, "west, within port N's height", "M4, M6", ``pcs_rx_clk_N`` or ``pcs_tx_clk_N``, 640 ps in and out
   "PCS of port N (N = 4 to 7)", as above, 266 each, "east, within port N's height", "M4, M6", as above, 640 ps in and out

The south pins share the 120 um in the middle of the edge. The ports stand at y = 11.904, 93.120, 174.336 and
255.552 um from south to north, each 77.22 um high, with ports 0 to 3 on the west and 4 to 7 on the east, so port
N's PCS pins lie between its port's lower and upper edge. You take the exact pin positions from the abstract.

A budget outside is the time that your logic takes before an input pin or after an output pin. It counts from the
mean arrival of the pin's clock at the block's registers, not from the clock pin, so the block's clock insertion (in
core_clk trunk, section Measured trunk) is part of your path. Inputs are timed with a ``BUFx4_ASAP7_75t_R`` driver
and outputs with 10 fF, transitions are limited to 250 ps and fanout to 32. In shift every pin is timed on
``scan_clk``, with 4 ns of the 10 ns period outside on each side. The constraint files hold these figures, and the
sign-off's port budgets are set in its configuration of the top and in the specification's limits.

Clocks
------

.. csv-table::
   :header: clock, source, period, setup uncertainty, reaches
   :widths: 20, 20, 15, 15, 30

   ``core_clk``, chiplet PLL, 943 ps (1.06 GHz), 28.3 ps, "every register of the top and the ports' core logic, through 18 regional gates and an always-on branch"
   "``pcs_rx_clk_N``, ``pcs_tx_clk_N``", PHY of port N, 1280 ps (781.25 MHz), 38.4 ps, port N only
   ``pclk``, APB, 10 ns, 300 ps, the APB side of the register bridge
   ``scan_clk``, tester, 10 ns, 300 ps, "every register in shift, through the clock muxes"

Hold uncertainty is 8 ps on every clock. All clocks are asynchronous to each other, and you need not hold any phase
between them. Every crossing inside the block goes through a two-flop synchronizer, and the constraints bound each
crossing to one core period without a hold check. ``scan_clk`` is used only in shift, where ``test_mode`` selects it
at the root of every clock, and the functional clocks may then stop.

The insertion of ``core_clk`` and of each PCS clock, from the pin to the registers, is given at SS and FF in core_clk
trunk, section Measured trunk. You balance your own clock tree against those figures where your registers exchange
data with the block.

Resets
------

Each clock domain has its own asynchronous reset input. It is synchronized by two flops in the level that uses it,
and the logic behind it uses synchronous resets. Every clock must therefore run while a reset is asserted, and each
reset must stay asserted for at least four cycles of every clock that samples it. The resets can be asserted and
released in any order, and the table gives what each one does alone. A link starts only when every reset on its path
at both nodes has ended. The port partitions synchronize ``core_rst_n`` on ``core_clk_aon``, so a reset reaches a port
whose region is stopped.

.. csv-table::
   :header: reset, minimum assertion, what it does alone
   :widths: 20, 20, 60

   ``core_rst_n``, 4 core cycles, "Every register of the register table (Interface specification, Registers) returns to its reset value, all eight links restart and every PCS FIFO is cleared. ``s_axis_tready`` and ``m_axis_tvalid`` are low. The weight SRAM keeps its contents."
   ``presetn``, 4 ``pclk`` cycles, "The APB side of the bridge restarts, and an access in progress is abandoned. The core registers keep their values."
   ``pcs_rx_rst_n_N``, 4 PCS cycles, "Both sides of port N's receive FIFO are cleared and link N restarts. The other ports run on."
   ``pcs_tx_rst_n_N``, 4 PCS cycles, "Both sides of port N's transmit FIFO are cleared, it sends IDLE, and link N restarts. The other ports run on."

``core_rst_n`` takes ``apb_pready`` low at once, without waiting for ``pclk``, and the transfer that it catches is performed
again after the reset. After either side's reset the APB bridge takes no transfer for 127 core cycles (``apb_pready``
stays low), and a waiting transfer completes within 133 core cycles and 7 ``pclk`` cycles of the release of
``core_rst_n`` alone, and within 133 core cycles and 10 ``pclk`` cycles of the later release in every other case.
``CONTROL.GATE_EN`` resets to 0, so the regional gates stay open until software allows gating. The specification,
section Resets, gives the full effect of each reset.

Modes and test
--------------

.. csv-table::
   :header: mode, ``test_mode``, ``scan_en``, clocks
   :widths: 15, 15, 15, 55

   ``func``, 0, 0, "the functional clocks, with the regional gates following their enables"
   ``shift``, 1, 1, "``scan_clk`` at every clock root, every clock gate held open, the reset synchronizers bypassed"

``test_mode`` is static in each mode. There is no capture mode. While the chains shift, hold every reset inactive
and every other input steady. The chains are stitched by location, each within one clock branch or across branches
through a lockup latch. Every scan flop has only an inverting output, so a chain of odd length inverts its data. The
two flops of the APB bridge that ``core_rst_n`` clears have no scan twin, so they stay out of the chains, and in
test mode the bridge takes ``core_rst_n`` in their place.

.. csv-table::
   :header: chains, ``scan_in`` and ``scan_out`` bits, flops each, lockup latches, layout
   :widths: 25, 25, 15, 15, 20

   "4 in each port, c = 0 to 3", 4p + c for port p, "3,458 (c = 0, 2), 3,457 (c = 1, 3)", 4 in each port, run 27
   "8 of the top", 32 to 39, "3,680 (32 to 38), 3,679 (39)", 20, run 27

The 40 chains hold 140,079 flops, and the longest takes 3,680 shift cycles. ``make scan-flush-top`` shifted a pattern
through all 40 chains of run 27's top netlist with the ports' netlists inside and found each chain at its reported
length and inversion (7,560 shift cycles).

Power
-----

The block has one domain on ``VDD`` and ``VSS`` at 0.7 V (0.63 V at the slow corner), with no power switch,
isolation or retention. The top's supply pins are its M7 straps, which you join from the layer above.

.. csv-table::
   :header: level, rails, straps, supply pins
   :widths: 15, 25, 40, 20

   ``afwd_port``, "M1 and M2, 0.018 um", "M5 0.12 um at 10.8 um pitch, M6 0.288 um at 8.64 um pitch", M6 straps
   ``afwd_top``, "M1 and M2, 0.018 um", "M5 and M6 as in the port, and M7 0.544 um at 10.8 um pitch. Over every SRAM, M5 straps at 2.4 um pitch join its M4 stripes.", M7 straps

The top's M7 straps join the ports' M6 supply pins and the SRAM grids. The static IR limit of 3% per rail is shared
between the levels, whose drops add, as 1% for the port and 2% for the top. These figures are the block's own drop,
and your grid's drop above M7 is not in them.

.. csv-table::
   :header: static IR drop, limit, VDD, VSS, run
   :widths: 30, 15, 15, 15, 25

   ``afwd_port``, 1%, 0.61%, 0.91%, run 27 (sign-off)
   ``afwd_top``, 2%, 1.95%, 1.28%, run 27 (sign-off)
   "both levels added (``make ir-drop-levels``)", 3%, 2.57%, 2.19%, run 27

Each SRAM is counted at 2 mW in the top's IR analysis, and each SRAM wrapper gates the macro's clock pins with its
own enables, so an idle macro draws no clock power. The standard-cell power of the top with its eight ports, from
gate-level activity at TT, was 167.4 mW in the sustained workload and 16.1 mW idle with every link up (run 27,
``make idle-power-top``). The SRAM models have a typical corner only, so figures that rest on them are estimates.

Abstracts and timing views
--------------------------

``make handoff`` writes the views of both levels into ``build/handoff/afwd_top`` and ``build/handoff/afwd_port``.

.. csv-table::
   :header: view, files, use

   layout, "GDS and DEF", "The full layout. The top's GDS holds the ports' layout, and its SRAMs are the kit's empty cells with their LEF pins."
   abstract, ``LEVEL.lef``, "outline, pins, supply pins and obstructions for your floorplan and router"
   timing, "``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``, and ``LEVEL_shift_slow.lib`` and so on", "one timing model for each corner (SS, TT, FF) and mode"
   netlist and parasitics, "``LEVEL.v``, ``LEVEL.spef``", "flat timing and gate-level simulation; the parasitics are extracted with the kit's rules and via resistance, as the sign-off extracts them (from run 18 on)"
   constraints, SDC, the block's own constraints of each mode

You place the abstract and time the block with its Liberty views. Each view is written from the routed layout with
its extracted wires and propagated clocks, so its arcs from a clock pin already contain the block's own clock tree.
You propagate your clock to the block's clock pin and add no latency for the block. The views are written without
the constraints' input driving cells, because the model would count a driver into every arc. Your own drivers and
wires are timed at your level. For timing across the boundary with real wires, read ``LEVEL.v`` and ``LEVEL.spef``
under the block's instance instead of the view.

The top reads the port's views in the same way. The port was signed off against the budgets below at its own pins,
and the top's sign-off then times the real paths through the views.

.. csv-table::
   :header: port pins, mode, budget outside the port, reference
   :widths: 30, 10, 30, 30

   "core bus on ``core_clk`` (``inj_``, ``xin_``, ``rxo_``, ``crd_``, ``wake_`` and ``sts_`` pins other than ``wake_req`` and ``sts_link_up``, and ``scan_in``, ``scan_out``)", func, "566 ps in and out, 60% of the period", mean arrival of ``core_clk`` at the port's registers
   "core bus on ``core_clk_aon`` (``cfg_``, ``wake_req``, ``sts_link_up``)", func, 566 ps in and out, mean arrival of ``core_clk_aon``
   "``pcs_rx_data``, ``pcs_rx_kind``, ``pcs_tx_data``, ``pcs_tx_kind``", func, 640 ps, mean arrival of the PCS clock
   every pin, shift, 5 ns, mean arrival of ``scan_clk``

Inputs were driven by ``BUFx4_ASAP7_75t_R`` and outputs loaded with 4 fF. The port's gated ``core_clk`` and its
``core_clk_aon`` must come from one root with a fixed phase, because the port's constraints time the paths between
them as synchronous. The port's own always-on tree is lengthened at its root to the insertion of its gated tree, so
the top delivers the two pins in step (core_clk trunk, section Always-on branch). The port's constraints keep 42 ps
more hold margin on paths from its gated tree into its always-on registers, and 12 ps the other way, for the top's
always-on leg, which stands for the regional gate and differs from it at FF.

A port's timing view counts the port's own clock trees into the setup of its reset pins, which a reset bound that
ignores clock latency leaves out. The top therefore bounds its paths to the ports' ``core_rst_n``,
``pcs_rx_rst_n`` and ``pcs_tx_rst_n`` pins to 690 ps, so that each reset reaches the port's synchronizers within
943 ps.

The views are written in func, and the top's sign-off reads them in both modes. In shift the reset pins pass the
port's test bypass straight to scan flops, a path that the views do not hold. Those flops take their scan input in
shift, so the path captures nothing, and flat timing leaves out hold at the D pins of the port's scan flops in shift
for that reason.

Keep-outs and routing layers
----------------------------

The top routes on M1 to M7 and the ports on M1 to M6 (``make top-channels`` and ``make port-utilization`` found no
wire above those layers on runs 10 and 8). You may route over the top on M8 and M9 only. The port's abstract
obstructs M1 to M6 over the whole outline. The top's abstract is written in the same way and will obstruct every
layer that the top uses. Keep the edges where the pins stand free of your blockages, which are the 120 um in the
middle of the south edge and, on the west and east edges, the height of each port.

Inside the top, which you do not change, the ports stand 4 um from the west or east edge and 4 um apart in their
stacks, with channels of about 12 um to the transit columns, whose SRAM pairs face 10 um controller strips. A 3 um
placement blockage lies beside each port's core bus edge.

Open items
----------

The items below stand open on the layouts that these notes describe. Each names where it is recorded, and each is
taken out when a run closes it.

.. csv-table::
   :header: item, effect on integration, record
   :widths: 40, 40, 20

   "The top's wake-up (at most 6 core cycles) and relay latency (at most 9) are counted between events inside the ports, which the sign-off's bench may not reach, so the project's timing bench judges them. It runs on RTL and on the final netlists of both levels as two steps of ``make signoff``, and gave 5 and 9 cycles on RTL and on run 27's netlists.", "None.", "``make bench-timing``, ``make bench-timing-gates``, run 27"
   "Workload mixes with many class 0 local packets, or with relays that arrive slowly, reach 840 to 907 per mille of link data (the bench's ``class_mix`` run gave 854 in runs 17, 19 and 24, and 895 in runs 25 to 27), against 969 for the bench's chosen mix. A relay that waits for its crossbar output holds the class 0 flits behind it.", "Expect less than the goal of 950 per mille with such traffic.", top bench
   "The top drives each port's two clock pins in step, and the ports' always-on trees are lengthened to their gated trees' insertion. The margins that cover the top's always-on legs (42 ps and 12 ps of hold, and the 690 ps bound on the reset pins) were measured on run 26's layouts and hold on run 27's.", "A layout whose trees differ more needs them measured again with flat timing.", "runs 26 and 27"
   "The SRAM models have a typical corner only, and their derates are doubled in the constraints.", "Timing and power that rest on them are estimates.", constraints of both modes

The README's open items also list matters that do not change the block's pins, views or timing (mutant survivors
that no pin can show, an equivalence assumption at two array reads, and repeated code).
