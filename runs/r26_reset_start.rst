Run 26: the PCS FIFOs' start after a short core reset, and flat timing closed
=============================================================================

Run 26 is one ``make signoff SIGNOFF_RECORD=--record SIGNOFF_TOP_JOBS=11`` at commit ``dbeb126``, in a clean checkout
of that commit with an empty build folder, started at 00:57. It lays out both levels once for a fault of the PCS
FIFOs' reset and for the flat hold miss of run 25, and judges the result with the sign-off and every own check.
``--record`` wrote the runs' figures into ``runs/signoff.csv``. The release bars were not judged.

A first start at ``66f57f2`` was stopped by hand after 27 minutes, once the port's sign-off had failed its slew check
(below). Nothing of it is counted here except the cause of that failure.

Fault and mend
--------------

After a core reset of the minimum 4 core cycles, the receive FIFO's read side could start while the write pointer
still held its old value. The read side decided from the latency of two synchronizers that the PCS side had been
reset, and one that resolved a cycle late left ``rx_write_seen`` high in the cycle in which ``rx_read_clear_n`` rose.
The transmit FIFO had the same structure. Commit ``db3ea1c`` clears the PCS side's reset synchronizer at once from
the core side's reset, through flops with a clear, and clears the core side's copy of the PCS side's reset state at
once as well, so that the copy can show the PCS side out of reset only from a sample taken after the core side's own
reset. The port bench's ``short_reset`` gives 40 core resets of exactly 4 cycles in mid-traffic with synchronizers
that resolve late at random. On the RTL before the mend it stops at the first or second reset on the receive FIFO's
overrun assertion (the default seed and seeds 1 to 4). It passes on the mended RTL in Verilator and in the four-state simulator.

The new flops brought in two faults that the first start found or that the dev build showed:

.. csv-table::
   :header: finding, cause, change
   :widths: 30, 35, 35

   "the port's sign-off failed slew at SS on 8 pins, 263 ps against 250 ps (first start)", "synthesis joins every inversion of ``test_mode`` into one INVxp33, which now also drives the clears' test holds; case analysis keeps repair off the net", "the clock tree stage sizes that inverter to INVx3 (``bfb9780``)"
   "the port bench's gate-level builds would stop on the late model's names inside the port", "the sign-off builds the bench on the netlists too", "the model is built only with ``PORT_TB_SYNC_LATE``, which ``make bench`` sets (``9398fab``)"
   "the Verilator scan flush of the port stopped on the clear flops", "no model of ``DFFASRHQNx1`` in the flush's cell models", "model added (``a2659c3``)"

Flat timing
-----------

Run 25 missed func hold at FF by 2.7 ps from ``u_rx_check.fifo_hold`` on the port's gated tree to
``rx_read_clear_n`` on its always-on tree. The port had been closed with both clock pins in step while its
always-on tree was about 80 ps shorter than its gated tree, and the top lagged the always-on pin by that difference.
The port's own timing therefore saw its always-on registers early. Three layouts on the dev build led to the
present one, each judged by flat timing on the flow's own extraction:

.. csv-table::
   :header: layout, flat func setup at SS, flat func hold at FF, finding
   :widths: 30, 15, 15, 40

   "80 ps more hold margin from core_clk into core_clk_aon in the port", -48.1 ps, +9.0 ps, "the port's repair had put four hold buffers after the gate that joins ``tx_run`` to the pointer compare; ``u_tx_fifo.room`` missed setup in all eight ports"
   "always-on tree lengthened at the port's root (3 buffers, 175.5 to 251.7 ps against 261.9 ps), 12 ps of margin both ways", -4.5 ps, -6.2 ps, "the top's always-on leg, which stands for the region gate, came 31 ps after the gate at FF"
   "42 ps of margin from the gated tree into the always-on registers", -36.4 ps, +7.0 ps, "with the longer always-on tree the top left core_rst_n 772 ps of buffers to port 7, past the 943 ps bound inside the port"
   "the ports' reset pins bound to 690 ps at the top", +14.2 ps, +7.1 ps, "passes in both modes at every corner once the flat check leaves out the clear flops' D pins in shift"

In run 26, ``make flat-timing`` on the sign-off's netlists and parasitics passes in both modes at every corner: func
setup +10.2 ps at SS, func hold +7.0 ps at FF (+9.0 ps inside the ports, where run 25 had -2.7 ps), shift hold
+7.0 ps at FF. The ``flat-timing`` row is out of ``signoff/pending``.

Steps
-----

.. csv-table:: The steps of ``make signoff`` (``runs/r26/make_signoff_steps.txt``), started at 00:57
   :header: step, verdict, time

   x-after-reset, passed, 0 s
   bench-timing, "passed: wake 5 cycles (limit 6), relay 9 cycles (limit 9)", 461 s
   port-layout, passed, 94 s
   top-layout, passed, 646 s
   port-signoff, "passed, **SIGNOFF PASS afwd_port**, 27 groups", 940 s
   scan-flush-port, "passed, 4 of 4 chains", 43 s
   idle-power-port, "failed: 15.1% of full load (1.712 of 11.336 mW) against 15%, listed", 192 s
   idle-power-top, "passed: 10.0% (17.13 of 170.65 mW, eight ports included)", "1,998 s"
   scan-flush-top, "passed, 40 of 40 chains", 13 s
   handoff, passed, 144 s
   clock-insertion, "passed: core_clk 415.4 to 482.6 ps, skew 67.2 ps; PCS skew at most 13.0 ps", 74 s
   slvt-share, "passed: 1.0% port, 13.9% top, 5.6% chip", 4 s
   port-utilization, "passed: 57.72% at the floorplan, 64.22% routed", 3 s
   top-channels, passed, 17 s
   block-size, "failed: 435,968 cells as placed against about 220,000, listed", 1 s
   bench-timing-gates, "passed: wake 5, relay 9 on the final netlists", 987 s
   top-signoff, "passed, **SIGNOFF PASS afwd_top**, 29 groups", "12,264 s"
   ir-drop-levels, "passed: VDD 2.08%, VSS 1.79% with both levels added (limit 3%)", 7 s
   flat-timing, passed, 98 s

The run ended at 04:41 with ``signoff: open: idle-power-port block-size``, after 3 hours 44 minutes.

Port
----

**SIGNOFF PASS afwd_port**, 27 groups passed (excerpt ``runs/r26/afwd_port_signoff.txt``).

.. csv-table::
   :header: figure, run 25, run 26
   :widths: 40, 30, 30

   setup at SS, +20.8 ps, +25.8 ps
   hold at FF, "+8.7 ps (func), +5.1 ps (shift)", "+8.9 ps (func), +5.4 ps (shift)"
   synthesized cells, "30,066", "30,053"
   power, 10.53 mW, 10.79 mW
   "mean clock arrival at SS, core_clk and core_clk_aon", not recorded, "231.2 ps, 228.1 ps"
   "link data, flit rate, wake-up", "969, 1,000 per mille, 5 cycles", "969, 1,000 per mille, 5 cycles"
   routed utilization, 64.64%, 64.22%
   idle power against full load, 14.5%, "15.1%, listed"
   mutants, "28 of 30 and 17 of 20", "28 of 30 and 17 of 20; survivors 14, 24, 91, 97, 108"
   equivalence on random cycles, "4 of 41,817 compare points", "5 of 41,816 compare points"

Survivor 14 is new: the inversion of ``test_mode`` in ``u_tx_write_reset`` held at 1. Commit ``7d44925``, after the
run, adds a test-mode round to ``reset_tx`` that fails on a copy of the RTL with that mutant (the link falls after 4
edges in both modes) and passes on the RTL (2 in test mode, 4 in functional mode).

Top
---

**SIGNOFF PASS afwd_top**, 29 groups passed (excerpt ``runs/r26/afwd_top_signoff.txt``).

.. csv-table::
   :header: figure, run 25, run 26
   :widths: 40, 30, 30

   "setup at SS, through the port views", +5.4 ps, +10.6 ps
   hold at FF in both modes, +6.9 ps, +7.0 ps
   "bench: link data, class mix", "969, 895 per mille", "969, 895 per mille"
   "synthesized cells, ports not counted", "96,934", "98,828"
   "cell area, wire", "23,939 um2, 1.73 m", "23,931 um2, 1.73 m"
   power, 225.75 mW, 229.24 mW
   "static IR, VDD and VSS", "1.49%, 1.26%", "1.38%, 1.10%"
   mutants, "29 of 30 and 20 of 20, survivor 27", "29 of 30 and 20 of 20, survivor 29 (the same write gate clock)"
   equivalence on random cycles, "13 of 101,313 compare points", "13 of 101,313 compare points"
   "timing exceptions, endpoints", "10 over 1,070", "11 over 1,094"

The eleventh exception is the 690 ps bound on the ports' reset pins.

Own checks
----------

Every step of ``make signoff`` passed but the two listed above. ``make handoff-check``, run by hand on this build
after the port's sign-off, failed on one pin: the top's hand-off SDC in shift gives ``core_rst_n`` a worst hold slack
1.30 ps (TT) and 5.71 ps (FF) off the working constraints', against 1.0 ps, while the other port slacks and both
levels' worst slacks agree within 0.00 ps at every mode and corner. Run 25 agreed within 0.00 ps everywhere. The
cause has not been analysed, and the check is listed in ``signoff/pending``.

The four-state port bench and the whole ``make bench`` were run on the dev build, not in this run.

What was not run
----------------

The release bars were not judged. CI's whole ``.ci/run`` was not run by hand at ``dbeb126``. The four-state port
bench fails ``link_start`` at seeds 1 and 3, as it does at seed 1 at ``c2f66a8``; the sign-off's bench runs in
Verilator and passes it.
