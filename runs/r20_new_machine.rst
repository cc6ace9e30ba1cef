Run 20: the committed flow rebuilt on a new machine
===================================================

Run 20 rebuilt both layouts with ``make flow-afwd_top-final`` at commit ``a247200`` (flow, constraints and RTL as
at ``fe3c9fa``) on a machine that had been replaced, from an empty build folder, at the pinned thread count of 4. It
then ran the port's whole sign-off and the own checks that read the final layouts alone. The top's sign-off
(about 6.5 hours in run 19), flat timing and the IR of both levels added, which read the sign-off's outputs, were not
run, and neither were the idle power, scan flush and four-state checks.

No byte comparison with run 19 was possible, since its build folder went with the old machine. Every figure that was
measured equals run 19's.

.. csv-table::
   :header: check, result, run 19, run 20

   ``signoff run signoff/afwd_port.toml -j 6``, "SIGNOFF PASS, 28 passed (excerpt ``runs/r20/afwd_port_signoff.txt``)", "setup +14.8 ps SS, hold +7.1 ps FF, 30,242 cells", "setup +14.844 ps, hold +7.098 ps, 30,242 cells"
   ``make handoff`` and ``make handoff-check``, "passed, 48 comparisons within 0.00 ps", "top func setup +17.66 ps SS, hold +7.05 ps FF", "the same"
   ``make clock-insertion``, passed, "core_clk 446.8 to 508.8 ps, skew 62.0 ps over 129,394 registers", "the same; PCS skew at most 6.9 ps per clock"
   ``make slvt-share``, passed, "3.3% port, 13.5% top, 7.1% chip", "the same"
   ``make port-utilization``, passed, "63.91% routed", "the same"
   ``make top-channels``, passed, "", "passed"

The router's layout stages took 229 s for the port and about 1,000 s for the top, where run 19 took 2,063 s for the
top beside other work.

Parasitics at two corners
-------------------------

The stages behind the clock tree load the slow and fast corners in one session and read each SPEF once, without
``-corner``. On this build's routed port, one ``read_spef`` gave the same worst slack at both corners as one
``read_spef -corner`` for each corner (setup +14.857 ps at SS, hold +7.901 ps at FF in func), so the tool annotates
every corner from one read, and the flow's repairs saw the fast corner's wires. The port's timing views are written in
a session of their own for each corner and mode, from constraints without driving cells (``flow/abstract.tcl``).

Top goals retried
-----------------

The top's design group was run again with the port probe among the bench's files (signoff 1.6d, 2026-12-22). It fails
``bench/inside: 1 places where the bench reaches inside the design: tb/top/afwd_top_probe.sv:107 bind afwd_port`` as
before. The top's limits have since dropped both goals, and the project's timing bench judges the two figures
(run 21).
