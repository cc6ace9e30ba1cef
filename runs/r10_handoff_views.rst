Hand-off views of run 10's layouts
==================================

The hand-off views were written from copies of run 10's final top and of the port of run 8, which run 10 read. The
top's own abstract (LEF and the six timing models) was written by ``flow/abstract.tcl`` on the copy, one session for
each corner and mode, in 146 s. The rest came from ``make handoff-views`` with ``HANDOFF_ROOT`` on the copies, which
does not run the layout stages. The constraints are those of the tree at the time, so the port's shift constraints
already start its reset pins 60 ps early (commit ``aeaf8b1``), which the copied port layout and its shift models
predate. The port's shift hold of -12.6 ps at FF below comes from that change on the old layout.

Stand-alone constraints
-----------------------

The working constraints source the sign-off's helper and take each port budget from the clock arrival at a register
that it picks, through ``-reference_pin``. ``scripts/handoff_sdc.tcl`` reads them on the final database at one
corner, as the final stage does, and writes them out with ``write_sdc``. Each reference pin then becomes a number: an
input delay gains the clock arrival at the pin (late for ``-max``, early for ``-min``), and an output delay loses
the arrival and the reconvergence credit of the worst path to the port, which the timer gives an output delay with a
reference pin but not one without. The clock arrival differs between corners, so each mode has one SDC for each
corner. The uncertainty, the derates, the case analysis and the exceptions are kept as ``write_sdc`` gives them, and
there are no generated clocks.

``make handoff-check`` reads each SDC in a fresh session with the hand-off netlist, SPEF and Liberty, and compares the
worst setup and hold slack, and every port's slack, with the working constraints on the final database. It passed
at every level, mode and corner (29 s for the 12 sessions), with no difference over 0.01 ps at 2,233 to 6,618 port
slacks each.

.. csv-table:: Worst slack, ps, working constraints and hand-off SDC (the two agree to 0.01 ps)
   :header: level, mode, SS setup, SS hold, TT setup, TT hold, FF setup, FF hold

   afwd_port, func, +7.38, +28.64, +102.12, +17.59, +151.52, +8.47
   afwd_port, shift, "+3,563.56", +24.75, "+3,919.17", +8.96, "+4,123.19", -12.63
   afwd_top, func, +3.73, +10.26, +145.92, +7.16, +205.82, +5.53
   afwd_top, shift, "+4,274.29", -37.22, "+4,393.06", -35.78, "+4,458.96", -37.87

The top's shift hold misses are those of run 10, which run 11 mends in the flow. ``make handoff-check-bad`` raises
the core_clk period of the port's functional SDC at SS from 943 to 1043 ps (``tests/cases/handoff/core_clk_period.awk``),
and the check fails::

   handoff_check: afwd_port func  SS setup working     7.38 ps  hand-off  -890.70 ps  difference -898.07 ps  FAIL
   handoff_check: afwd_port func  SS ports 2233 port slacks compared, 836 off by more than 1.0 ps, largest 942.00 ps (sts_link_up, max)  FAIL
   handoff_check: FAIL, afwd_port func at SS differs from the working constraints by more than 1.0 ps

The final stage's own report loads SS and FF in one session, where the helper picks one register for both corners.
Its figures match the one-corner sessions within 0.1 ps, except the two below. Their cause was not traced.

.. csv-table:: Final stage report against one corner a session, ps
   :header: level, figure, final stage (SS and FF together), one corner a session

   afwd_port, FF setup, +152.9, +151.52
   afwd_top, SS setup, -0.3, +3.73

The SPEF serves every corner, since the kit's extraction rules hold a single corner.

Port models against flat timing
-------------------------------

``make port-views-compare`` times the top once with the port's timing models and once flat with the port's netlist
and parasitics under each copy, both with the top's hand-off SDC of the corner, and compares the worst slack through
each of the 8,944 model pins of the eight copies (the flat side takes the loads inside the port for an input and
outside it for an output). The comparison is reported and not judged. Both sides give the same worst slack of the
whole top at every corner.

.. csv-table:: Flat minus model slack at the data pins (8,856 timed), ps
   :header: corner, setup range, setup pins beyond 3 ps, hold range, hold pins beyond 3 ps

   SS, -0.29 to +8.32, 457, -7.35 to +1.14, 364
   TT, -0.34 to +6.76, 360, -5.93 to +0.87, 242
   FF, -0.41 to +5.10, 121, -4.54 to +1.00, 38

The lines of the SS run for the largest differences::

   port_views_compare: setup at SS, 8880 pins with slack on both sides or either, 8399 within 3 ps, 0 timed on one side only
   port_views_compare:   u_port3/core_rst_n                       views    171.88  flat     38.20  flat - views -133.67
   port_views_compare:   u_port7/pcs_rx_rst_n                     views    920.67  flat    809.65  flat - views -111.02
   port_views_compare: hold at SS, 8856 pins with slack on both sides or either, 8492 within 3 ps, 0 timed on one side only
   port_views_compare:   u_port3/scan_in[2]                       views    316.87  flat    309.52  flat - views   -7.35

The reset pins differ by 74 to 134 ps at SS (43 to 83 at FF), with the model optimistic. Their paths are bounded by
``set_max_delay -ignore_clock_latency``, which drops the clock latency at the port's pin. The port's own tree down to
its reset synchronizers is folded into the model's check and stays counted, while flat timing drops it with the rest
of the latency. These bounds cover asynchronous resets, and the flat figure is the one to trust.

At the data pins the model is up to 8.3 ps pessimistic for setup and up to 7.4 ps optimistic for hold at SS. In the
path through ``u_port3/scan_in[2]``, the top's last buffer takes 33.6 ps into the model's pin and 26.1 ps into the
flat net, whose hold buffers sit far from the pin behind its resistance. The model gives the pin the whole net's
capacitance, so the top's driver is slower into the model than into the real net. These differences stay within
8.3 ps, more than the few ps that a model should keep to, and flat timing remains the check of hold across the
boundary.

Not checked
-----------

- The top was read with the port's functional models in both modes, as the flow and the sign-off read it. The
  port's shift models were not read at the top, so how they change the top's shift figures is not known.
- While the top's models were written, the timer warned that path exceptions with ``-through`` or ``-to`` are left
  out of them, so they can be tighter than the top's constraints.
- The comparison with flat timing ran in mode func only.
