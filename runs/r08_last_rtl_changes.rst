Run 8: the last RTL changes and the port's second sign-off
===========================================================

The own checks of the first full pass called for two RTL changes, and the top's routes for one change of the port's
pins. The port was then rebuilt from its RTL and judged whole again.

Idle power of the port
----------------------

The idle power check (``make idle-power-port``) compares the standard-cell power of the port bench's ``idle`` run
(every link up, no packets) with that of its ``workload`` run, from gate-level activity of the routed netlist at the
typical corner. It failed::

   idle / full load: 24.3% (limit 15%)

Over half of the idle power was the receive FIFO's storage: 1,040 flops on ``pcs_rx_clk``, which runs at every word
of an idle link, with their clock tree. The gated ``core_clk`` ran in 384 of the 4,096 idle cycles, so the regional
gate was not the cause. Each of the FIFO's eight entries now takes its clock through a gate enabled by its own write
(``rtl/port/afwd_port_rx_fifo.sv``). The gates follow ``scan_en`` rather than ``test_mode``: the port bench's
``reset_rx`` run holds ``test_mode`` high in mid-traffic, and with ``test_mode`` every entry was written at every
edge, which the run caught as a corrupted flit.

.. csv-table:: Standard-cell power of the port, TT, mW
   :header: window, before, after

   workload (6,000 cycles), 12.153, 11.381
   idle (4,096 cycles), 2.951, 1.679
   idle share, 24.3%, 14.8%

Outputs after reset
-------------------

The four-state check after reset (``make x-after-reset``) found ``m_axis_tlast``, ``m_axis_tid``, ``m_axis_tuser``
and ``apb_pslverr`` unknown at the top, since their registers were loaded only with a beat or a transfer. They now
reset with their valid. Both levels then passed: 2,000 core cycles each with no control output unknown.

Port pins
---------

The port's pins were placed three tracks apart instead of two, for the top's routes at the core bus edges (run 7).
That alone did not help the top (3,337 markers against 2,126), and the cure there was a hard blockage beside the
edges. The wider spacing stays, since the port closes with it.

Sign-off of the port
--------------------

The first whole run after the changes failed one group: the crossings entry for the FIFO words still named the old
storage registers. With the entry renamed, **SIGNOFF PASS afwd_port**, 26 groups, in 27 minutes at 5 jobs.

.. csv-table:: Port sign-off figures (``runs/signoff.csv``)
   :header: figure, run 6, run 8

   synthesized cells, "31,198", "30,315"
   setup slack (SS), +29.9 ps, +6.9 ps
   hold slack (FF), +7.1 ps, +7.9 ps
   power (workload), 11.54 mW, 10.75 mW
   static IR drop, 0.70%, 0.77%
   core_clk latency (SS), 227 to 242 ps, 238 ps mean
   lines and branches covered, "99.7%, 99.0%", "99.7%, 99.0%"
   mutants caught (all, control), "29 of 30, 17 of 20", "29 of 30, 17 of 20"

The setup slack fell from +29.9 to +6.9 ps. The worst path runs from ``inj_valid`` through the injection queue's
enable logic to its clock gates, and its input delay is the port budget of 566 ps; the spread pins lengthened it.
Both benches passed on the changed RTL (18 items at the port, 33 at the top).
