Run 5: the port partition to GDS and its sign-off
==================================================

The port was taken from its placed database through the clock tree, routing, an ECO stage on the routed database,
fill and the GDS merge, and its views for the top were written from the routed port (``make signoff-port``, the
stages in ``flow/cts.tcl``, ``route.tcl``, ``eco.tcl``, ``final.tcl`` and ``gds.py``).

.. csv-table:: Timing in the flow, ps (slow SS, fast FF)
   :header: stage, slow WNS, TNS, slow hold, fast WNS, fast hold, area um2

   clock tree (estimated wires), 27.6, 0, 8.6, 166.9, 5.0, "7,351"
   route (extracted), 34.2, 0, 15.9, 172.7, 3.3, "7,403"
   ECO, 31.5, 0, 30.0, 172.4, 8.5, "7,543"
   final, 34.2, 0, 28.4, 172.7, 8.5, "7,543"

.. csv-table:: Clock trees at SS, from the tree builder
   :header: clock, insertion ps, skew ps

   core_clk (gated pin), 227 to 242, 15.2
   core_clk_aon, 157 to 169, 11.7
   pcs_rx_clk, 111 to 112, 1.1
   pcs_tx_clk, 100 to 103, 2.3

The router left no markers after routing or after the ECO's routing. ASAP7 has no antenna rules.

The first whole sign-off of the port (23 minutes at 6 jobs) passed 25 groups, among them timing (setup 32.5 ps, hold
8.7 ps in shift at FF), DRC, LVS, equivalence, gate-level simulation (24 of 24 runs), coverage, mutants, power and
static IR drop (0.69% against the port's 1%). It failed two:

- crossings, reset ``core_rst_n``: the raw reset reached about 300 core registers with ``test_mode`` low. Synthesis had
  built the reset synchronizer's test bypass as an AOI222 with a redundant term, the raw reset AND the synchronized
  one, so the pin reached every register behind it. The bypass is now a fixed AO22 cell behind the wrapper, like the
  clock muxes.
- record: ``runs/signoff.csv`` had no row for the port. The next run is made with ``--record``.

Other findings of this run: the inferred clock gates' test enables are joined to ``scan_en`` rather than
``test_mode``, because with ``test_mode`` the gate-level reset test, which runs traffic with ``test_mode`` high, saw
every inferred gate open; in shift both are high, so every gate is open there as the plan requires. The 5 ps hold
margin added about 4,100 hold buffers (cell area 7,104 to 7,543 um2). The port's own ``core_clk`` tree is 227 to
242 ps, over the plan's 150 ps share, which leaves about 310 ps of the 595 ps insertion limit for the top's trunk
and gate.

After both fixes the port was rebuilt from its RTL to GDS (``make signoff-port``) and judged whole with
``--record``: **SIGNOFF PASS afwd_port**, 26 groups passed, in 19 minutes at 8 jobs. Its figures are in
``runs/signoff.csv``.

.. csv-table:: Sign-off figures of the port, from the passing run
   :header: figure, value

   setup slack, +29.9 ps
   hold slack, +7.1 ps
   clock latency at the port's registers, 222 ps
   clock skew, 146 ps (sign-off's own measure; the tree builder reports 15 ps on core_clk)
   clock slew at typical, 27.9 ps
   static IR drop, 0.70% (4.9 mV) against the port's 1%
   power in the workload, 11.5 mW
   utilization, 64.8%
   router violations, 0
   synthesized cells, "31,198"

Excerpt of the sign-off report::

   PASS  electrical   19 of 19 items passed, 187 s
   PASS  crossings    6 of 6 items passed, 214 s
   PASS  lvs          7 of 7 items passed, 251 s
   PASS  equiv        5 of 5 items passed, 353 s
   PASS  gatesim      24 of 24 items passed, 1056 s
   PASS  drc          3 of 3 items passed, 1064 s
   PASS  mutants      2 of 2 items passed, 1153 s
   SIGNOFF PASS afwd_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The ECO stage buffered 177 outputs whose driver was not a buffer; setup slack went from 32.5 to 29.9 ps.
