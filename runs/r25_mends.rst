Run 25: the three mends after release 1.1, laid out and signed off again
========================================================================

Run 25 is one ``make signoff SIGNOFF_RECORD=--record SIGNOFF_TOP_JOBS=11`` at commit ``5b0e12d``, in a clean
checkout of that commit with an empty build folder. It lays out both levels once for the three faults of release 1.1
that were found at the pins of ``afwd_top``, with the specification changes that came with them, and judges the result
with the sign-off and every own check. ``--record`` wrote the runs' figures into ``runs/signoff.csv``, since the
changes move them. The release bars were not judged.

A first start at ``49285be`` was stopped by hand after 9 minutes, while the port's sign-off ran, so that the run would
hold a later change to the system bench's ``apb_reset`` test (it waits for each link start to finish). Nothing of it
is counted here.

Faults and mends
----------------

.. csv-table::
   :header: fault in release 1.1, cause, mend, test that fails on release 1.1
   :widths: 25, 30, 30, 15

   "A packet sent right after a restart that cut a packet of its class was misframed, later packets were lost, and more class 0 credit was freed than was outstanding.", "While a head waited for its class's padding, the receive check stalled the receive FIFO's read for up to 31 core cycles. The 8-word FIFO has no full check, because the far node can't be held off, and it overran after about 11 cycles.", "A port sends no START while it pads (``a900817``), so the far node sends no data into a padded class, and the padding no longer stalls the read. A simulation check in the FIFO fires on an overrun (``1f88b04``).", "port bench ``pad_overrun``, in the run ``restart,pad_overrun``"
   "A transfer caught by a core reset could complete inside the 127-cycle lockout, even while ``core_rst_n`` was low, with a lost write or a stale read. ``presetn`` alone replayed the last transfer after an odd number of them.", "Either side could act on the other's toggle before it had seen the other's reset: the pclk side learnt of a core reset only through ``core_ready``, and ``presetn`` cleared the request and ``bridge_ready`` on one edge.", "Each side goes down before its toggle moves, the core side takes no request in its first reset cycle (``6630b8e``), and a flag on ``pclk`` that ``core_rst_n`` clears at once withdraws the transfer and gates ``pready`` (``f6bbd22``, ``07a9406``).", "system bench ``apb_reset``, in the run ``reset_core,apb_reset``"
   "Relays that oversubscribed a link kept host packets off it, and ``s_axis`` stopped for every destination.", "The transmit arbiter gave class 1 strict priority, and a class 1 head held off class 0 grants even when it was short of credit.", "After two class 1 packets in a row, class 0 goes first at the next class 1 packet boundary, and only a class 1 head that fits its credits holds off class 0 grants (``ba02ff0``).", "system bench ``relay_share``, in the run ``mixed,relay_share``"

Each test failed on release 1.1 in Verilator and in the four-state simulator, and passes at ``5b0e12d`` in both.
The ``pad_overrun`` sweep cuts a 32-flit packet after 1, 4, 8, 16, 24 and 30 words and starts the next packets 0 to
8 core cycles after the far node is UP again. On this bench, 20 of the 36 cases with cuts after 1 to 16 words failed
on release 1.1, and the cuts after 16 words failed at no offset, because the next head arrived with only about 3
padding words left. A plain packet-by-packet alternation of the two classes ended the starvation but gave 787 per
mille in the top bench's workload and 805 in its class mix (Verilator), so the arbiter lets class 1 go on for two
packets before class 0 takes a turn.

Steps
-----

.. csv-table:: The steps of ``make signoff`` (``build/signoff/steps``), started at 18:08
   :header: step, verdict, time

   x-after-reset, passed, 1 s
   bench-timing, "passed: wake_cycles 5 (limit 6), relay_cycles 9 (limit 9)", 510 s
   port-layout, passed, 103 s
   top-layout, passed, 736 s
   port-signoff, "passed, **SIGNOFF PASS afwd_port**, 27 groups", "1,002 s"
   scan-flush-port, passed, 48 s
   idle-power-port, passed, 211 s
   idle-power-top, passed, "1,997 s"
   scan-flush-top, passed, 17 s
   handoff, passed, 159 s
   clock-insertion, passed, 76 s
   slvt-share, passed, 4 s
   port-utilization, passed, 2 s
   top-channels, passed, 18 s
   block-size, "failed: 428,539 cells as placed against about 220,000, the listed miss", 1 s
   bench-timing-gates, "failed: the build stopped on a missing model of the new clear flop", 26 s
   top-signoff, "passed, **SIGNOFF PASS afwd_top**, 29 groups", "13,253 s"
   ir-drop-levels, "passed: VDD 2.12%, VSS 1.98% with both levels added (limit 3%)"
   flat-timing, "failed: func hold at FF -2.7 ps inside the ports", 89 s

The run ended at 22:10 with ``signoff: failed: block-size bench-timing-gates flat-timing``, after 4 hours 2
minutes, the top's sign-off 3 hours 41 minutes of it. Its two constraint audits ran one after the other on one core,
about 62 minutes for shift and 75 for func.

The gate-level timing bench lists its cell models itself, and the list lacked the model of
``DFFASRHQNx1_ASAP7_75t_R``, which the final top netlist now holds in the APB bridge. Commit ``c71fe46`` adds it. With
that list, ``make bench-timing-gates`` from a checkout at ``c71fe46``, with ``TIMING_GATES_NETLISTS`` naming run 25's
build, passed by hand at 19:31: wake 5 cycles and relay 9 cycles over all 56 ordered pairs. The block-size step has no row in the pending list of ``5b0e12d``;
``30318d9`` lists it.

Port
----

**SIGNOFF PASS afwd_port**, 27 groups passed (excerpt ``runs/r25/afwd_port_signoff.txt``), with setup +20.8 ps at SS
and hold +5.1 ps at FF (shift, at an input of the injection queue; func +8.7 ps), 30,066 synthesized cells and
10.53 mW.

.. csv-table::
   :header: figure, run 24 (release 1.1), run 25
   :widths: 40, 30, 30

   setup at SS, +14.8 ps, +20.8 ps
   hold at FF, "+7.1 ps (func), +7.9 ps (shift)", "+8.7 ps (func), +5.1 ps (shift)"
   synthesized cells, "30,242", "30,066"
   power, 10.33 mW, 10.53 mW
   link data (port bench), 969 per mille, 969 per mille
   "flit rate, wake-up", "1,000 per mille, 5 cycles", "1,000 per mille, 5 cycles"
   routed utilization, 63.91%, 64.64%
   idle power against full load, 14.8%, 14.5%

Top
---

**SIGNOFF PASS afwd_top**, 29 groups passed (excerpt ``runs/r25/afwd_top_signoff.txt``).

.. csv-table::
   :header: figure, run 24 (release 1.1), run 25
   :widths: 40, 30, 30

   "setup at SS, through the port views", +19.1 ps, +5.4 ps
   hold at FF in both modes, +7.0 ps, +6.9 ps
   "bench: link data, class mix", "969, 854 per mille", "969, 895 per mille"
   "synthesized cells, ports not counted", "98,256", "96,934"
   "cell area, wire", "24,320 um2, 1.80 m", "23,939 um2, 1.73 m"
   power, 223.11 mW, 225.75 mW
   "static IR, VDD and VSS", "1.24%, 1.10%", "1.49%, 1.26%"
   mutants, "29 of 30 and 20 of 20, survivor 27", "29 of 30 (28 caught, one hung) and 20 of 20, survivor 27"
   equivalence on random cycles, "15 of 101,321 compare points", "13 of 101,313 compare points"
   "timing exceptions, endpoints", "10 over 1,060", "10 over 1,070"

The slack group holds 45 items, against 36 in run 24, and every one passed. Setup at SS has 13.7 ps less margin than in
run 24. Its worst path runs from ``m_axis_tready`` into the ejection stream's data registers, as in flat timing
(+4.9 ps). The gate-level runs, the mutants and the bench ran the three new tests, and every one
passed.

Own checks
----------

.. csv-table::
   :header: check, result, figure

   ``make x-after-reset``, passed, "no control output unknown at either level over 2,000 core cycles"
   ``make bench-timing``, passed, "wake 5 cycles, relay 9 cycles over all 56 ordered pairs, on RTL; the workload's link data 967 per mille in this build"
   ``make bench-timing-gates``, "failed in the run, passed by hand with the mended file list", "wake 5 cycles, relay 9 cycles on run 25's final netlists"
   ``make scan-flush-port``, passed, "4 of 4 chains, 3,460 and 3,459 flops, 7,120 shift cycles"
   ``make scan-flush-top``, passed, "40 of 40 chains, 7,560 cycles"
   ``make idle-power-port``, passed, "14.5% of full load (1.61 of 11.08 mW), limit 15%"
   ``make idle-power-top``, passed, "9.8% (16.42 of 166.82 mW, eight ports included)"
   ``make handoff``, passed, "views of both levels; working constraints give the top's func setup +4.87 ps at SS and hold +6.88 ps at FF, the port's +15.61 ps and +8.68 ps"
   ``make clock-insertion``, passed, "core_clk 463.4 to 529.1 ps over 129,418 registers, skew 65.7 ps; PCS skew at most 9.6 ps"
   ``make slvt-share``, passed, "1.5% port, 15.3% top, 6.5% chip"
   ``make port-utilization``, passed, "57.70% at the floorplan, 64.64% routed"
   ``make top-channels``, passed, "3.5 um to the die side, 4.0 um between stacked ports, 10.0 um in an SRAM pair"
   ``make handoff-check`` (by hand on this build at 20:40), passed, "every level, mode and corner within 0.00 ps, 48 lines PASS"
   ``make block-size``, "failed, listed", "8 x 35,049 + 148,147 = 428,539 cells as placed, 94.8% over 220,000"
   ``make ir-drop-levels``, passed, "VDD 4.44 mV in the port and 10.40 mV at the top, 2.12% added; VSS 5.08 and 8.79 mV, 1.98% (limit 3%)"
   ``make flat-timing``, "failed, listed", "func hold at FF -2.7 ps (TNS -5.1 ps) inside the ports; func setup +4.9 ps at SS; shift hold +6.9 ps at FF; every other mode and corner passes"

Flat timing
-----------

The failing path runs inside ``u_port0`` from ``u_rx_check.fifo_hold``, on the port's gated ``core_clk`` tree, to
``rx_read_clear_n``, on its ``core_clk_aon`` tree. At FF the top's always-on leg, which passes the shift balance
buffers, reaches the port's always-on tree 61 ps after the gated leg reaches the port's own tree:

.. code-block:: text

   u_port0/u_rx_check.fifo_hold$_SDFF_PP0_/CLK   297.2 ps (gated leg)
   u_port0/rx_read_clear_n$_DFF_P_/CLK            358.4 ps (always-on leg)
   data arrival 350.9 ps, required 353.6 ps, slack -2.7 ps

The port's hold repair keeps 5 ps of margin, and run 24 left +4.8 ps on such paths. This layout leaves -2.7 ps. The
miss stands in ``signoff/pending``. A mend needs more hold margin at the port's always-on registers, or a top tree
whose always-on leg comes earlier at FF, and then both layouts and both sign-offs again, which did not fit in this
run.

Not run
-------

The release bars (``--release``) and the Murphi models (``make model``) were not run. The system bench's runs were
repeated in Verilator and the four-state simulator only as the sign-off runs them and as the table above says.
