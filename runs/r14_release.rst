Run 14: make signoff in one piece
=================================

Run 14 is one ``make signoff SIGNOFF_RECORD=--record`` at commit ``43c6715``, in a clean checkout of that commit
whose build folder held run 13's layouts, built from an empty folder. The port's layout is run 13's, which the same
scripts rebuilt unchanged. The top's layout was built again from the ``shift_balance`` stage by this run, with the
always-on legs of commit ``57ede12``. The run started at 12:40 and ran the port's sign-off, the top's sign-off and
the own checks beside each other, with CI and layout trials on the same machine.

.. csv-table:: The steps of ``make signoff`` (``build/signoff/steps``)
   :header: step, verdict, time

   x-after-reset, passed, 1 s
   port-layout, passed (up to date), 2 s
   top-layout, "passed (rebuilt from ``shift_balance``)", 839 s
   port-signoff, passed, "1,959 s"
   top-signoff, not finished when this was written, over 3.5 hours
   scan-flush-port, passed, 85 s
   idle-power-port, "passed (up to date from 12:14 on the same layout)", 1 s
   idle-power-top, passed, "4,261 s"
   scan-flush-top, passed, 34 s
   handoff, passed, 148 s
   flat-timing, failed, 177 s
   clock-insertion, passed, 194 s
   slvt-share, passed, 11 s
   port-utilization, passed, 8 s
   top-channels, passed, 44 s
   ir-drop-levels, "waiting for the top's sign-off; run by hand on its finished IR group, passed", 

Port
----

**SIGNOFF PASS afwd_port**, 27 groups passed, in 33 minutes at 6 jobs (excerpt ``runs/r14/afwd_port_signoff.txt``).

.. csv-table::
   :header: figure, run 8, run 14

   setup slack at SS (func), +6.9 ps, +14.8 ps
   hold slack at FF (func), +7.9 ps, +7.1 ps
   hold slack at FF (shift), , +7.9 ps
   synthesized cells, "30,315", "30,242"
   cell area, "7,545 um2", "7,463 um2"
   die area (goal at most 12,000 um2), , "11,926 um2"
   static IR drop, "0.66% VDD, 0.77% VSS", 0.75%
   link data per mille (goal at least 950), 969, 969
   wake-up cycles (goal at most 6), 5, 5
   flit rate per mille, , 1000
   lines and branches covered, "99.7%, 99.0%", "99.7%, 99.0%"
   mutants caught (all and control), "29 of 30, 17 of 20", "29 of 30, 16 of 20"

The port's five survivors are explained in the port bench's README (section Mutants that no test can catch). The
fifth, the lost reset of ``link_up``, was new in this run. A formal check and a probe showed that it cannot differ
from the design: the transmit reset, which the core reset drives through the same synchronizer, holds the link state
out of LINK_UP on every edge where the mutant would differ. The bench now checks that the status outputs reach their
reset values with ``sts_drops`` in a core reset (commit ``263f04a``), which fails on five bad copies of the RTL but
not on this mutant.

Top
---

The top's sign-off ran at 8 jobs from 13:12. When this was written it had judged these groups (excerpt
``runs/r14/afwd_top_signoff.txt``) and was in its constraint audit, which traces each of the top's 1,667 input pins
alone in each mode.

.. csv-table::
   :header: group, verdict, note

   "lock, design, size, structure, bench, coverage, crossings, equiv, gatesim, lvs, rtl, placement, grid, mutants, drc, power, parasitics, corners, ir", passed, "19 groups; mutants 26 of 30 (one by a hang) and 18 of 20 in control logic"
   slack, failed, "every timing item passed (setup +16.9 ps at SS, hold +7.1 ps at FF, func and shift); the group failed on the pending row ``afwd_top:slack``, written for run 10, which no longer matched a failure"
   electrical, "fails, under its pending row", "slew 283 ps against 250 ps at SS on 12 pins of one test_mode net, in both modes (from the run's slew reports)"
   "clocks, sdc, constrained, exceptions, levels, goals, routing, record", not finished, "the audit started at 16:42"

The stale row is the only reason for the slack group's failure. It has been removed, and the other pending rows now
give run 14's figures. The slew miss is on the net that spreads ``test_mode`` to the eleven copies of the ``pclk``
clock mux, which case analysis hides from the flow's repairs. Run 16 mends it in the ECO stage
(``runs/r15_eco_margin.rst``).

The top bench's figures in this run: link data 969 per mille in the workload, 854 in the class mix, and ingress at
1,000 beats per 1,000 cycles.

Own checks
----------

.. csv-table::
   :header: check, result, figure

   ``make x-after-reset``, passed, "no control output unknown at either level over 2,000 core cycles"
   ``make scan-flush-port``, passed, "4 of 4 chains, 3,458 and 3,459 flops"
   ``make scan-flush-top``, passed, "40 of 40 chains (32 through the ports), 7,560 cycles"
   ``make idle-power-port``, passed, "14.7% (1.61 of 10.95 mW), limit 15%"
   ``make idle-power-top``, passed, "10.1% (16.87 of 167.37 mW, eight ports included), 71 minutes beside the sign-offs"
   ``make handoff``, passed, "views of both levels; the working constraints give -1.01 ps setup at SS at the top"
   ``make flat-timing``, failed, "func setup -1.0 ps at SS (``s_axis_tvalid``), shift hold -6.9 ps at FF (reset bypass into ``rx_read_clear_n``)"
   ``make clock-insertion``, passed, "core_clk 423.5 to 477.3 ps, skew 53.8 ps; PCS skew at most 27.3 ps"
   ``make slvt-share``, passed, "3.3% port, 14.6% top, 7.4% chip"
   ``make port-utilization``, passed, "57.78% at the floorplan, 63.91% routed"
   ``make top-channels``, passed, "4.0 um between stacked ports, 11.5 to 11.7 um to the spine"
   ``make ir-drop-levels`` (run by hand on the two sign-off runs), passed, "VDD 4.58 mV (port) and 11.71 mV (top), 2.33%; VSS 5.23 and 9.55 mV, 2.11% (limit 3%)"

The flat timing of this run still read the flow's extraction and left out shift hold only at the synchronizers'
first stages. Both misses were then traced. The setup miss is run 14's own: fill and the final extraction took 2 ps
after an ECO that aimed at zero (runs 15 and 16 keep 10 ps in hand). The shift miss ends at a scan flop whose D pin
scan_en deselects, reached from ``pcs_rx_rst_n`` through the reset's test bypass, which the port's functional views
do not hold. Flat timing now reads the sign-off's netlists and parasitics, and in shift leaves out hold at the D pins
of every scan flop in the ports (commits ``b484b2f`` and ``61c51c5``). Run again that way on this layout, it gives
func setup -0.1 ps at SS and hold +3.8 ps at FF, and with the flow's extraction shift hold +7.1 ps at FF.

