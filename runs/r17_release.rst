Run 17: make signoff from an empty build
========================================

Run 17 is one ``make signoff SIGNOFF_RECORD=--record SIGNOFF_TOP_JOBS=11`` at commit ``ef5063e``, in a clean
checkout of that commit whose build folder was empty, so both levels were synthesized, laid out and judged from the
committed files alone. It started at 18:24. The top's sign-off ran at 11 jobs (8 in run 14) so that its timing
sessions would start sooner; they still run one after another, and the constraint audit started 2 hours 18 minutes
into the top's run (3 hours 30 minutes in run 14).

The layouts are those of the committed flow since run 16: the ECO stage keeps 10 ps of setup on extracted wires and
repairs the slew of the test_mode network, and its repair on extracted wires is sourced from the tools folder's hook
(commit ``e2ddaa8``, which rebuilt the port's ECO byte for byte).

.. csv-table:: The steps of ``make signoff`` (``build/signoff/steps``)
   :header: step, verdict, time

   x-after-reset, passed, 2 s
   port-layout, "passed (synthesis to GDS from the empty folder)", 258 s
   top-layout, passed, "1,735 s"
   port-signoff, "passed, SIGNOFF PASS", "2,308 s"
   scan-flush-port, passed, 112 s
   idle-power-port, passed, 604 s
   idle-power-top, passed, "3,889 s"
   scan-flush-top, passed, 37 s
   handoff, passed, 369 s
   clock-insertion, passed, 161 s
   slvt-share, passed, 10 s
   port-utilization, passed, 7 s
   top-channels, passed, 46 s
   top-signoff, see below,
   ir-drop-levels, waits for the top's sign-off,
   flat-timing, waits for the top's sign-off; run by hand on the same inputs (below),

Port
----

**SIGNOFF PASS afwd_port**, 27 groups passed (excerpt ``runs/r17/afwd_port_signoff.txt``; the top's, ``runs/r17/afwd_top_signoff.txt``). The port's layout and
figures are those of run 14: setup +14.8 ps at SS, hold +7.1 ps at FF, 30,242 synthesized cells, die 11,926 um2,
link data 969 per mille, wake-up 5 cycles, flit rate 1,000 per mille, lines and branches 99.7% and 99.0%, mutants
29 of 30 and 16 of 20 (the five survivors of run 14).

Top
---

The top's sign-off started at 19:06 and ended at 01:41 with **SIGNOFF OPEN afwd_top**: 28 groups passed, and goals is open only on its two pending rows for the wake-up and relay goals, which the top's limits later dropped (excerpt ``runs/r17/afwd_top_signoff.txt``).

.. csv-table::
   :header: group, verdict, note

   "lock, design, size, structure, placement, bench, coverage, equiv, gatesim, rtl, lvs, mutants, drc", passed, "bench 47 s for the twelve runs, the wake run's phased-relay check among them; gate-level simulation 24 of 24; DRC on 350 of 1,750 windows"
   electrical, passed, "19 of 19: the test_mode net into the pclk mux copies, 283 ps in run 14, is now under the limit; the worst slew in shift at SS is 110 ps"
   "slack, corners, parasitics", passed, "36 of 36 slack items; setup and hold met in both modes at every corner (shift hold +6.1 ps at FF)"
   "grid, power", passed,
   "clocks, sdc, constrained, exceptions", passed, "the first whole run to judge them: 13, 38, 19 and 3 items; the audit of func ran from 21:24 to 23:22 (118 minutes, against 180 at patience 9) and that of shift from 23:22 to about 01:10"
   "crossings, ir, macros, routing, levels", passed, "7, 2, 15, 6 and 1 items"
   goals, "open, under the pending rows", "2 of 4: no figure bench_max_wake_cycles or bench_max_relay_cycles, as the rows say"

Own checks
----------

.. csv-table::
   :header: check, result, figure

   ``make x-after-reset``, passed, "no control output unknown at either level over 2,000 core cycles"
   ``make scan-flush-port``, passed, "4 of 4 chains, 3,458 and 3,459 flops, 7,118 shift cycles"
   ``make scan-flush-top``, passed, "40 of 40 chains (32 through the ports), 3,458 to 3,680 flops, 7,560 cycles"
   ``make idle-power-port``, passed, "14.7% of full load, limit 15%"
   ``make idle-power-top``, passed, "10.1% (16.87 of 167.37 mW, eight ports included), 65 minutes beside the sign-offs"
   ``make handoff``, passed, "views of both levels; the top's working constraints give setup +13.47 ps at SS, hold +7.09 ps at FF"
   ``make clock-insertion``, passed, "core_clk 423.5 to 477.3 ps, skew 53.8 ps; PCS skew at most 27.3 ps"
   ``make slvt-share``, passed, "3.3% port, 14.6% top, 7.4% chip"
   ``make port-utilization``, passed, "57.78% at the floorplan, 63.91% routed"
   ``make top-channels``, passed, "4.0 um between stacked ports, 11.5 to 11.7 um to the spine"
   ``make clock-trunk-tables``, written, "``doc/clock_trunk_tables.rst``, run 17"
   ``make bench-timing``, passed, "wake 5 cycles over 947 wake-ups, relay 9 cycles over every ordered pair with the far port running and stopped (RTL)"
   ``make bench-timing-gates``, passed, "wake 5 cycles over 947 wake-ups and relay 9 cycles on run 17's final netlists, zero-delay"
   ``make bench-top``, passed, "all twelve runs in Verilator and in the four-state simulator; link data 965 and 967 per mille in the workload, class mix 877 and 907"

Flat timing
-----------

``make flat-timing``, run by hand on run 17's sign-off netlists and parasitics and the hand-off constraints while the
top's sign-off went on, **fails** in shift at FF: hold -1.6 ps from ``scan_in[36]`` to the scan input of
``u_sprayer.buffer_data[3][110]``. Every other mode and corner passes (func setup +16.9 ps at SS, func hold +3.8 ps at
FF inside the ports). With the flow's own parasitics the same layout passes at shift FF (+7.1 ps).

The hand-off budget of ``scan_in`` is a number, 349.5 ps at FF, which the hand-off counted from the top's registers on
the flow's parasitics. On the sign-off's parasitics the scan clock reaches that flop 19.4 ps later (428.2 against
408.8 ps), 6.6 ps of it on the net of one trunk buffer (``clkbuf_1_0_0_scan_clk``), while the input's budget stays
where it was. The sign-off itself counts the budget from a register's clock pin in its own session, so it moves with
the clock and passes. The router's extraction differs from the sign-off's: three extractions of the port by the
router, with and without the cut layers' resistance, wrote the same file, while OpenROAD with the kit's via values
wrote the sign-off's parasitics exactly (``tools/README.rst``). Run 18 takes the final parasitics from OpenROAD.
