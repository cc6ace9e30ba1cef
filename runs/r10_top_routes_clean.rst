Run 10: the top's scan clock balanced and its route closed
==========================================================

Run 9 left two faults at the top: 550 router markers after the ECO stage, and shift-mode hold misses of up to 581 ps
at the slow corner. This run mends both. The port's layout is that of run 8, unchanged (its stages ran again on the
changed scripts and wrote the same databases). The top ran from placement to GDS with ``make flow-afwd_top-final``
at 4 threads, in about 16 minutes.

Shift-mode hold
---------------

In shift, ``scan_clk`` reaches every register through a clock mux: ``u_core_clock_mux`` for the core, ``u_pclk_mux``
for the APB bridge, and one mux for each port's PCS receive and transmit clocks. Timed alone with the shift
constraints, the routed layout of run 9 read::

   Startpoint: u_apb.u_bridge.command_write$_DFFE_PP_ (clocked by scan_clk)
   Endpoint: u_apb.u_registers.weight_write$_DFFE_PP_ (clocked by scan_clk)
     0.1282 ^ clone_7_u_pclk_mux_u_mux/Y      launch branch, 5 cells
     0.4314 ^ u_core_clock_mux.u_mux/Y         capture branch, behind 5 load_slew buffers
     0.7895 ^ u_apb.u_registers.weight_write$_DFFE_PP_/CLK
     -0.5809 slack (VIOLATED)

Two causes add up. The core's branch runs through its whole tree, the APB and PCS branches through short ones. And
placement's repair had buffered ``scan_clk`` as a data net, since the functional constraints have no scan clock, so
its legs reached the near muxes at about 110 ps and the far ones at up to 630 ps. The ECO stage's summary had read
-66 ps after its shift repair, but its database read -604 ps with the shift constraints alone; why the two differ was
not traced, and the repair is no longer relied on for this.

A new stage between the tree and the route (``flow/shift_balance.tcl``, the top only) takes placement's 34 buffers
off ``scan_clk``, builds it again as a clock tree to the 24 mux scan inputs (with every standing cell held, since the
tree builder otherwise resizes the whole network behind the muxes), and lengthens each APB and PCS branch with SLVT
buffers until its registers arrive with the core registers they meet. A port's registers are taken at the top's
arrival at its pin plus the port's own tree (core 235.5 ps, receive 117.9 ps, transmit 84.0 ps, the means of the
routed port's final report). Delay cells were tried first and dropped: a branch balanced with them at the slow corner
ran 130 ps late at the fast one, since their delay scales unlike the tree's.

.. csv-table:: Branches at the slow corner (``build/afwd_top/reports/shift_balance_legs.rpt``)
   :header: branch, buffers, "arrival before, ps", "arrival after, ps", "target, ps"

   APB registers (mean of 90), 22, 373.4, 713.6, 709.2
   port PCS receive pins, 14 to 17, 289 to 336, 554 to 564, 558 to 568
   port PCS transmit pins, 16 to 19, 296 to 342, 587 to 600, 592 to 602

.. csv-table:: Shift-mode hold in the flow, ps
   :header: layout, slow, fast, hold buffers of the shift repair

   run 9 route (shift constraints alone), -601, -361,
   behind the balance (placement estimates), -105.9, -57.1,
   ECO stage's shift repair, +12.7, +6.0, "2,339 (6,206 in the first try without the new tree)"

What is left behind the balance lies on APB paths: the stream and APB inputs into the bridge, where the input budget
counts from a core register's clock and the 5% derates on two long separate branches cost about 60 ps, and the bridge
against the core registers at the fast corner.

Routing
-------

Of run 9's 550 markers, 192 lay in a 20 um square of the spine's centre (about 245 to 262 um across, 185 to 200 um
up), under the crossbar's output multiplexers and the buffers of the eight ports' buses, where the router reported
more nets than tracks in 1 um windows at 39% cell density. Placement now gives every crossbar cell a site of padding
on each side (``flow/place.tcl``). A trial placement driven by routability instead gave the same 1,735 markers as the
plain one.

The ECO stage's reroute rounds now run as trials, each taken back with its wiring when the count does not fall, and
the router's own mending pass follows while it gains. On run 9's layout that pass alone had taken the 550 markers to
267 in four calls.

.. csv-table:: Router markers at the top
   :header: layout, after route, ECO rounds, after ECO

   run 9, "1,755", "856, 609, 549, 550", 550
   run 10 before the padding, "1,735", "996, 811 (then 956, taken back), mending 662, 619, 615", 608
   run 10, 927, "381, 333, 281, 184, 0", 0

With no marker left, the final layout is extracted again (``build/afwd_top/final/afwd_top.spef``).

.. csv-table:: Timing in the flow, ps (slow SS, fast FF)
   :header: stage, slow WNS, TNS, slow hold, fast hold, area um2 (with macros)

   placement (ideal clocks), 0.0, 0, +6.5, , "127,899"
   clock tree (estimated wires), 0.0, 0, +15.0, +5.7, "128,416"
   shift balance, , , , , "128,436"
   route (global routes), -28.8, -112.0, +11.8, -17.5, "128,436"
   route (repaired), 0.0, 0, +13.8, +5.7, "130,123"
   ECO (extracted), +6.0, 0, +10.3, +5.5, "130,118"
   final (extracted), -0.3, -0.3, +10.3, +5.5, "130,118"

The final netlist holds 8,867 hold cells and 291 cells of the scan clock's branches.

Sign-off
--------

The whole sign-off of the top (``signoff run signoff/afwd_top.toml -j 8 --record``) ran on the final layout of
commit ``5afa173``. It printed::

   OPEN  size         1 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        33 of 33 items passed
   PASS  placement    4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        21 of 21 items passed
   PASS  crossings    7 of 7 items passed
   FAIL  electrical   17 of 19 items passed
           fail slew/func/SS: 3 pins over; worst rebuffer1787/A 0.3174 ns (at most 0.25), rebuffer1788/A 0.3173 ns
   PASS  parasitics   3 of 3 items passed
   OPEN  slack        33 of 36 items passed
           fail hold/shift/SS: -0.046716 ns (at least 0), u_apb.u_bridge.command_addr[3]$_DFFE_PP_/QN to
                u_apb.u_registers.weight_index[0]$_DFFE_PP_/D; 54 of 69792 endpoints miss, by 0.2614 ns in all
   PASS  corners      11 of 11 items passed
   PASS  macros       15 of 15 items passed
   PASS  ir           2 of 2 items passed
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row afwd_top:drc: remove the row
   ERROR sdc          0 of 1 items passed
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see
                .../timing/func/SS/audit.log
   ERROR exceptions   0 of 1 items passed           (the same time-out)
   ERROR constrained  0 of 1 items passed           (the same time-out)
   ERROR clocks       0 of 1 items passed           (the same time-out)
   FAIL  lvs          7 of 8 items passed
           fail pending/*: nothing fails under the pending row afwd_top:lvs: remove the row
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row afwd_top:routing: remove the row
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL afwd_top (not signed off): 19 passed; failed: routing, drc, lvs, clocks, electrical, sdc,
        constrained, exceptions; open: size, slack

The run took 4 hours at 8 cores, beside the layout trials and CI. The sign-off's constraint audit of the top, which
the clock, SDC, constraint and exception groups share, did not finish within its time-out of 60 minutes in func at
the slow corner, so those four groups were not judged. ``signoff/afwd_top.toml`` now sets ``patience = 6``.

DRC is clean in the 350 windows that the deck checked, LVS finds every pin and port on its net, and the routing check
finds no open or short; each of these groups failed only on its stale pending row of run 9, which was then removed.
Func meets setup (+12.9 ps at SS, ``s_axis_tvalid`` into the sprayer's beat buffer) and hold (+5.8 ps at FF) at every
corner on the port views. Shift misses hold by 47 ps at SS, 43 ps at TT and 44 ps at FF on the APB bridge into the
core-side registers: the route and ECO stages' repairs had resized and buffered the scan clock tree of the balance
stage, since ``scan_clk`` is no clock in func. The slew misses lie on the ``test_mode`` network, which case analysis
holds constant in both modes, so that no repair saw them. Both are mended in run 11. The static drop is 11.6 mV on VDD
and 11.2 mV on VSS (1.66% and 1.60% of 0.7 V, against the top's 2%).

Coverage passed its three items. The mutants caught were 27 of 30 and 18 of 20 in control logic, as in run 9. The
bench gave 969 per mille of link data in the workload, 854 in the class mix, 1,000 ingress beats per 1,000 cycles and
a wake-up of 6 core cycles.

Own checks
----------

.. csv-table::
   :header: check, result, figure

   ``make clock-insertion``, pass, "core_clk 439 to 489 ps over 129,386 registers of the top and all ports, skew 50 ps; each region 11 to 36 ps; PCS receive clocks 153 to 163 ps, transmit 122 to 130 ps, skew at most 8 ps"
   ``make flat-timing``, fail, "func: setup +3.2 ps at SS, hold +10.3, +7.2 and +5.5 ps at SS, TT and FF; shift: hold -60.8, -53.0 and -48.9 ps at SS, TT and FF, inside the ports"
   ``make slvt-share``, pass, "2.8% of the port's cells, 19.7% of the top's, 9.1% of the chip's"
   ``make port-utilization``, pass, "57.80% at the floorplan, 64.61% routed (the port of run 8)"
   ``make top-channels``, pass, "unchanged floorplan: 4.0 um between stacked ports, 10 um controller strips, no wire above M7"
   ``make scan-flush-top``, pass, "40 of 40 chains, 7,560 shift cycles"
   ``make idle-power-top``, pass, "17.5 mW idle against 173.6 mW at full load, 10.1% (limit 15%), 99.8% of 1,864,508 pins annotated"
   ``make ir-drop-levels``, pass, "port and top added: 16.28 mV on VDD (2.33%) and 16.60 mV on VSS (2.37%), against 3%"

The func flat check now passes; run 9 had missed setup by 1.9 ps on the same stream input. In shift, flat hold went
from -581 ps to -61 ps at the slow corner. What is left lies inside the ports, on the PCS reset synchronizers behind
``pcs_rx_rst_n`` and on the receive FIFO's pointer synchronizers, between the PCS and core branches that meet only at
the scan clock's root, so that the derates act on the whole of both. These paths end at D pins that the scan enable
holds off in shift, and no exception is written for them.

The top's idle power ran for the first time. Its gate-level bench was built by ``make idle-power-top`` with the port
and the top as hierarchical blocks (844 s of verilation, 3,544 s in all, at most 7.6 GB). That run was stopped in its
windows, so both windows were then run by hand from the same bench with the script's arguments, checked for errors
and closed windows as the script does, and freed of the blocks' ``$libroot`` scopes, which the SAIF reader refused,
with the filter that the script now applies. The power step then ran from ``make idle-power-top``.
