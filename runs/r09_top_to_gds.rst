Run 9: the top to GDS and its first whole sign-off
===================================================

The top was taken from its RTL through synthesis, placement, the clock tree, routing, the ECO stage, fill and the
GDS merge with the routed port (``make flow-afwd_top-final``, about 20 minutes at 4 threads), then judged whole by
the sign-off. The route does not close: the ECO stage leaves 550 router markers, and the sign-off fails on them.

Layout
------

.. csv-table:: Timing in the flow, ps (slow SS, fast FF)
   :header: stage, slow WNS, TNS, slow hold, fast hold, area um2 (with macros), hold buffers added

   placement (ideal clocks), 0.0, 0, +13.2, , "127,368",
   clock tree (estimated wires), 0.0, 0, +11.0, +5.8, "127,743", "3,410"
   route (global routes), -0.2, -0.2, +15.3, +5.2, "128,846", "2,624"
   ECO (estimated wires), -13.1, -38.1, +13.0, +6.3, "129,289", "6,965"
   final (placement estimates), +1.9, 0, +12.5, +5.7, "129,289",

The layout's extraction refuses wiring with shorts, so the stages after the route are timed on estimated wires, and
the final layout has no SPEF of its own. The kit's hold buffers (HB cells) were freed at the top for this run: the
first pass had taken 25,754 plain hold buffers, and this one 12,999.

The route left 1,755 markers. The ECO stage routed its changed nets and then took out the wires of every net that a
marker named and routed them again, while the count fell::

   eco: cells changed or 1755 markers left, routing again
   eco: round 1 rerouted 665 nets at 856 markers, 609 left
   eco: round 2 rerouted 488 nets at 609 markers, 549 left
   eco: round 3 rerouted 460 nets at 549 markers, 550 left

The markers left lie at the register files' pin edges, whose M4 pins stand 144 nm apart along a 33.6 um edge, and in
the spine's centre at the crossbar's rows (about 230 to 260 um across, 180 to 200 um up). Neither wider controller
strips (12 um) with half the SRAM straps nor a 60 um centre lowered them on a trial layout (1,867 markers after
routing against 1,755).

Clock tree
----------

The tree builder balanced the SRAM clock pins with the registers, since each SRAM's clock comes from its wrapper's
gate on the region's clock: after the tree the 32 register file clock pins and the weight table's stood at 515 to
527 ps, within the 501 to 533 ps of the regions' registers (``build/afwd_top/reports/cts_clock_pins.rpt``). They were
therefore left on the tree as built, not disconnected before it and joined after.

.. csv-table:: Regional gates on the final layout (slow corner, placement estimates; ``scripts/region_enables.tcl``)
   :header: regions, gate clock ps, enable register ps, registers ps, enable slack ps

   ports 0 to 7 (partition pin), 240 to 253, 499 to 529, "pin 264 to 280, 517 to 529 at the crossbar outputs", 464 to 540
   transit 8 to 15, 311 to 397, 503 to 532, 502 to 533, 303 to 592
   sprayer and table 16, 332, 515, 501 to 525, 459
   ejection 17, 389, 513, 510 to 523, 608

Sign-off
--------

The whole sign-off of the top (``signoff run signoff/afwd_top.toml -j 8 --record``, started on the final layout of
commit ``2142124``) printed these groups in the first 90 minutes::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        33 of 33 items passed
   PASS  placement    4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  lvs          6 of 7 items passed
           fail shorts: 91 shorts: net31348 to net81317, net86018 to net86437 to u_crossbar._04906_, ...
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  drc          3 of 8 items passed
           fail rule/M4.S.2: 22 of 'Min. horizontal spacing between M4 : 40nm' at (255.88, 196.43) in afwd_top, ...
           fail rule/M5.S.2: 30 of 'Min. vertical spacing between M5 : 40nm' at (253.88, 194.68) in afwd_top, ...
   PASS  electrical   19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        31 of 36 items passed
           fail hold/shift/SS: -0.58088 ns (at least 0), u_apb.u_bridge.command_write$_DFFE_PP_/QN to
                u_apb.u_registers.weight_write$_DFFE_PP_/D; 490 of 69792 endpoints miss, by 221.3 ns in all
           fail output_hold/shift/FF: -0.047196 ns (at least 0), u_port4/pcs_tx_data[0] to pcs_tx_data_4[0]
   PASS  corners      11 of 11 items passed
   PASS  power        21 of 21 items passed

Coverage reached 99.7% of lines and 99.1% of branches. The mutants caught were 27 of 30 and 18 of 20 in control logic.
The bench gave 969 per mille of link data in the workload, 854 in the class mix, 1,000 ingress beats per 1,000
cycles and a wake-up of 6 core cycles. In func mode the top meets setup (+203 ps at SS) and hold (+9.8 ps at TT) on
the port views at every corner. In shift mode hold fails at every corner on the APB bridge into the core-side
registers, the same paths as the flat check, and on the PCS transmit outputs of port 4 (-47 ps at FF). The ECO
stage's shift repair had reported shift hold met on the flow's timing; why the flow and the sign-off differ on these
paths is not found yet.

An earlier whole run on the same layout, stopped after 45 minutes when the port's assertions were changed, had failed
gate-level simulation in 22 of 24 runs: an assertion in the port's credit unit fired at the first edges of every run
from a random or all-ones state, before the reset pin had reached the port's synchronized reset. The port's
assertions now wait for a first reset in simulation (commit ``2142124``), the port passed its sign-off again on the
same GDS, and gate-level simulation then passed 24 of 24.

The run's remaining groups (size, grid, routing, antenna, IR, clocks, the constraint checks, levels and goals) had
not printed when this record was written, about 115 minutes into the run; the misses that are known from the layout
(size and routing) stand in ``signoff/pending`` with the printed ones.

Own checks
----------

The own checks ran on the final layouts of both levels and on the sign-off's extraction of the top
(``build/signoff/afwd_top/parasitics/SS.spef``, which the sign-off wrote although the route has shorts).

.. csv-table::
   :header: check, result, figure

   ``make clock-insertion``, pass, "core_clk 454 to 508 ps over 129,386 registers of the top and all ports, skew 54 ps; each region's skew 11 to 41 ps; PCS receive clocks 153 to 162 ps, transmit 122 to 130 ps, skew at most 8 ps"
   ``make flat-timing``, fail, "func: setup -1.9 ps at SS (``s_axis_tvalid`` into the sprayer's beat buffer), hold +14.3, +9.7 and +4.4 ps at SS, TT and FF; shift: hold -581 ps at SS"
   ``make slvt-share``, pass, "2.8% of the port's cells, 15.9% of the top's, 7.5% of the chip's"
   ``make port-utilization``, pass, "57.80% at the floorplan, 64.61% routed, no wire above M6"
   ``make top-channels``, pass, "11.5 to 11.7 um from each port to the spine's macros, 4.0 um between stacked ports, 10 um controller strips, no wire above M7"
   ``make scan-flush``, pass, "4 of 4 port chains (3,458 and 3,459 flops), 40 of 40 top chains (7,560 shift cycles)"
   ``make x-after-reset``, pass, "no control output unknown at either level over 2,000 core cycles"
   ``make ir-drop-levels``, not run, "needs the top's IR from its sign-off, which had not reported; the port alone drops 0.77% on VDD"

The per-region table of the clock tree is ``runs/r09_clock_regions.csv``, written by ``make clock-insertion`` and
copied here. The enable register of each region is clocked with the region (run 7), and the gates' own arrivals are
in the regional gate table above.

Flat timing in shift mode fails on functional paths between clocks that shift puts on one scan clock: the APB bridge
into the core-side registers at the top (-581 ps at SS), and the ports' PCS-to-core FIFO synchronizers (-208 ps), since
at the top the PCS pins take the scan clock about 300 ps before the core pins. These paths end at D pins that the scan
enable holds off in shift, and the scan flush, which shifts every chain through them, passes. No exception is written
for them yet, and the check stays failed. In the functional mode the flat setup miss of 1.9 ps lies on a stream input
whose 420 ps budget the top's own sign-off also times.
