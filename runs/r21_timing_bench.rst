Run 21: the timing bench as a step of the sign-off
=================================================

The top's limits no longer hold goals on ``bench_max_wake_cycles`` and ``bench_max_relay_cycles``. Both figures count
events inside the ports, and the sign-off's bench may not reach inside the design, so the two goals could never be
judged there. The targets are unchanged: a gated port resumes within 6 core cycles and an uncontended relay takes at
most 9. The project's timing bench now judges them, on RTL (``make bench-timing``) and on the final netlists of both
levels (``make bench-timing-gates``), and both runs are steps of ``make signoff``.

Run 21 rebuilt both layouts with ``make flow-afwd_top-final`` at commit ``e26af35`` from an empty build folder on a
replaced machine (about 15 minutes at 4 threads; RTL, constraints and flow as at ``fe3c9fa``), ran both timing builds
on it, and ran each check once on its bad inputs. It then ran the top's gate-level group of the sign-off, the port's
whole sign-off with the release bars, and the own checks that read the final layouts alone.

Timing builds
-------------

.. csv-table::
   :header: target, verdict, figures, time

   ``make bench-timing``, passed, "wake_cycles 5, relay_cycles 9 (``wake``); wake_cycles 5 (``workload``)", "227 s build, 4 s and 1 s runs"
   ``make bench-timing-gates``, passed, "wake_cycles 5, relay_cycles 9 over all 56 ordered pairs with the far port running and stopped", "557 s build, 78 s run"

Both figures equal run 19's. Before this run the gate-level target judged only the wake-up, although the ``wake``
run already timed every relay there. Both targets now share ``tb/top/timing_judge.awk``, which fails above a limit,
on a figure that is missing or not a whole number, and the runs fail when the bench does not end with BENCH PASS or
does not finish in time (3,600 s on RTL, 7,200 s at gate level).

Bad inputs
----------

``tests/cases/timing/port_pin_stage.awk`` puts register stages between a port pin and its net in every port
instance, on the top's RTL or its final netlist. The first wake case had one stage, and on RTL it gave::

   timing: wake passed in 4 s relay_cycles 9 wake_cycles 6
   bench-timing: wake_cycles 6, within the limit of 6

One stage lands on the limit, because the design's worst wake-up is 5 cycles, so the wake case now has two. Each
``-bad`` target then passed, with these lines from the checks:

.. csv-table::
   :header: target, case, check's lines

   ``make bench-timing-bad``, "two stages on ``wake_req``", "``bench-timing: wake_cycles 7, OVER the limit of 6``"
   ``make bench-timing-bad``, "one stage on ``xin_*``", "``bench-timing: relay_cycles 10, OVER the limit of 9``"
   ``make bench-timing-gates-bad``, "two stages on ``wake_req``", "``bench-timing-gates: wake_cycles 7, OVER the limit of 6``"
   ``make bench-timing-gates-bad``, "one stage on ``xin_*``", "``bench-timing-gates: relay_cycles 10, OVER the limit of 9``"

In every case the bench itself passed, since the credit loop and the region hold absorb the added cycles, and only
the figure moved. ``make bench-timing-bad`` took 326 s and ``make bench-timing-gates-bad`` 859 s, most of each in
builds.

Mutant survivors
----------------

The sign-off's mutation check (``--only lock,design,bench,coverage,mutants -j 8``) on the bench of ``e26af35`` left
four survivors, which it describes as follows:

.. code-block:: text

   survivor 19 (all): rtl/top/afwd_clock_region.sv:24: bit 1 of the value after 'if (!rst_n) begin' stuck at 0, in the logic of u_clock_control.g_region[2].u_region.hold (Yosys's $mux, pin Y, bit 1 of 4)
   survivor 27 (all): rtl/common/afwd_clock_gate.sv:12: u_clock_control.g_region[12].u_region.u_gate.gated_clk inverted at pin CLK of u_transit4.u_bank0.u_write_gate.u_icg
   survivor 103 (control): rtl/top/afwd_clock_region.sv:23: u_clock_control.g_region[13].u_region.hold[3] stuck at 0 (Yosys's $dff, pin Q, bit 3 of 4)
   survivor 108 (control): rtl/port/afwd_port_credit.sv:398: u_port6.u_credit.stage_move stuck at 1 as the condition of 'if (stage_move) begin', in the logic of u_port6.u_credit.control_flit

The bench README had taken 27 for the transit hold cut and 19 for a change of the reset value alone. Survivor 19
holds the bit in every cycle, so port 2's hold counts 13, 12, 9, 8, 5, 4, 1, 0 and its status falls after 7 cycles.
Three checks were added to the system bench, each first run on a copy of the RTL with the mutant:

.. csv-table::
   :header: survivor, check, failing line on the copy

   103 (transit 5 hold cut to 7), "``wake``: STATUS read released 8.5 core cycles after a local packet's last ``m_axis`` beat, every transit must read running", "``BENCH FAIL at 36603.3 ns: wake: transit 5 region stopped inside its hold, read issued 8.5 core cycles after the last beat``"
   19 (port 2 hold counts 7), "``wake``: STATUS read released 18.5 core cycles after an UPDATE from the far node, every port must read running", "``BENCH FAIL at 37556.7 ns: wake: port 2 region stopped inside its hold, read issued 18.5 core cycles after an UPDATE``"
   108 (control flit register loads every cycle), "``full``: each link's transmit clock held while two UPDATEs queue; none may repeat the one before it within 32 PCS cycles", "``BENCH FAIL at 17939.8 ns: full: port 6 sent an UPDATE twice after its transmit stall (1 of 3 UPDATEs)``"

``make bench-top`` then passed all twelve runs in Verilator and in the four-state simulator (seed 1) in 7.3 minutes,
and the mutation check caught 29 of 30 mutants and 20 of 20 in control logic in 1,301 s, leaving survivor 27 (the
write happens half a cycle earlier with the same address, data and enable; the bench README gives the reason, which
was worked out from the RTL and not simulated). The sweeps of the timed reads over five core periods and two seeds
are in the bench README. They found two failures that the bench had before these checks, which stay in as misses:
``full`` in the four-state simulator with seed 2 (the stalled far node held 224 class 0 and 24 class 1 flits, against
at least 32 of each), and ``wake`` in Verilator at 1.1 ns (a local packet 1.5 cycles late on port 7). The first is likely the run's wish, not the
design: a class may start a packet only when all its flits are free (section "Credit flow control" of the
specification), so with 24 class 1 flits held and 8 free a longer relay waits. This was reasoned from the held counts
and not traced. The second was repeated in a Verilator build of the sign-off's bench files at 1.1 ns (port 7, 1.5
cycles, the run's limit being 1.5), while the timing build, whose relay timing moves the clocks' phases by that
point, passes the same run with 0.0 cycles on port 7. At 0.943 ns both builds pass.

Bench on the netlists
---------------------

With the three checks in the bench, ``signoff run signoff/afwd_top.toml --only gatesim -j 10`` on this build passed
24 of 24 items in 934 s (every run on the synthesized and the final netlist, from three random starts and from all
ones), and ``make bench-timing-gates`` passed again with wake_cycles 5 and relay_cycles 9 (733 s build, 116 s run).

Port with the release bars
--------------------------

``signoff run signoff/afwd_port.toml -j 6 --release`` on this build gave **SIGNOFF PASS afwd_port** with 28 groups
passed, the record group among them (excerpt ``runs/r21/afwd_port_release.txt``), with run 19's figures: setup
+14.844 ps, hold +7.098 ps, 30,242 cells. It took 965 s, where run 19's port sign-off took 2,229 s at the same job
count on the earlier machine.

Own checks on the final layouts
-------------------------------

Each passed with run 19's figures:

.. csv-table::
   :header: target, result, time

   ``make x-after-reset``, "none unknown at either level over 2,000 core cycles", 1 s
   ``make scan-flush``, "port 4 of 4 chains, top 40 of 40, 7,560 shift cycles", 68 s
   ``make handoff`` and ``make handoff-check``, "every port slack within 0.00 ps of the working constraints", 197 s
   ``make clock-insertion``, "core_clk 446.8 to 508.8 ps over 129,394 registers, skew 62.0 ps", 101 s
   ``make slvt-share``, "13.5% (top), 7.1% (chip)", 4 s
   ``make port-utilization``, "63.91% routed", 3 s
   ``make top-channels``, passed, 20 s
   ``make idle-power-port``, "14.8% of full load", 221 s

Not run
-------

The top's sign-off was not run on this build, nor flat timing, the IR of both levels added or the top's idle power,
which read its outputs or take long. The whole ``make signoff`` under the present limits is the release run.
