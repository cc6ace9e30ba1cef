Run 13: both levels rebuilt from an empty build, and what flat timing found
===========================================================================

Run 13 built both levels from an empty build folder with ``make flow-afwd_top-final`` at commit ``c8b74f4``, the
final RTL. The first try stopped in the port's synthesis: the top's synthesis target added the port's slow view to
its libraries as a target-specific variable, which make passed on to the port's synthesis, built on the way. The
addition is now private to the top's target (commit ``69116ec``). The whole build then took about 21 minutes at 4
threads.

.. csv-table:: Stage times, s
   :header: level, place, cts, shift_balance, route, eco, final, abstract or gds

   afwd_port, 22, 43, , 33, 30, 11, "55, 13"
   afwd_top, 89, 121, 43, 397, 165, 48, 78

.. csv-table:: The flow's own timing after the final stage, ps
   :header: level, setup at SS, hold at SS, hold at FF

   afwd_port, +19.5, +29.2, +8.3
   afwd_top (port views), +1.4, +19.7, +6.8

``make handoff`` wrote both levels' views in 10 minutes, and ``make handoff-check`` read every hand-off SDC back
within 0.01 ps of the working constraints at each corner and mode. The copy with one clock period changed failed
(setup -891.43 ps against +21.36 ps), as it should.

Flat timing
-----------

``make flat-timing`` on this layout failed in func at SS and FF and in shift at FF. With the exception of commit
``10816fa`` in place, the receive and transmit FIFO pointer synchronizers no longer show in shift.

.. csv-table::
   :header: mode, corner, check, slack ps, path

   func, SS, setup, -12.2, ``s_axis_tvalid`` to ``u_sprayer.s_axis_tready``
   func and shift, FF, hold, -5.6, ``u_port2/u_rx_check.fifo_hold`` to ``u_port2/rx_read_clear_n``
   func and shift, TT, hold, +4.1, the same path
   func and shift, SS, hold, +19.7, ``u_sprayer.inj_data`` bits

The setup miss is the reference of the stream budgets. The working constraints set the input delay from the mean
arrival of core_clk at its registers. In the sign-off and the flow, which time the ports by their views, that mean
is over the top's own registers. In the flat design it takes in the ports' 110,000 registers as well, which arrive
later, so the same 420 ps budget starts 14 ps later (the launch reference moved from 474.9 ps to 488.5 ps). The
hand-off constraints write each budget as a number counted from the top's registers, and the integrator times the
block with those. Flat timing now reads the hand-off constraints of its corner, so that it judges the budgets that
are handed off (commit ``5445abb``).

The hold miss is inside the ports, between the gated and the always-on tree. At FF the gated ``core_clk`` reached
port 2's pin at 144 ps, straight from its region's gate, and ``core_clk_aon`` at 233 ps, from a leaf of the core
tree. The tree builder takes both pins for registers, so it balanced ``core_clk_aon`` with the top's own registers.
Inside the port the always-on tree is 48 ps shorter than the gated one at FF (78 ps at SS), and the port was closed
with both pins in step. In the flat design the always-on registers therefore came 41 ps after the gated ones, and
the gated register ``fifo_hold`` into the always-on ``rx_read_clear_n`` missed hold. The ``shift_balance`` stage now
drives each port's ``core_clk_aon`` from the net that feeds its region's gate, lengthened with the tree's own SLVT
buffers until the pin arrives the port's own difference after ``core_clk`` (commit ``57ede12``). Run 14 is built
with it.

The bad inputs of the check were run on this layout. 700 ps of uncertainty fails func at SS (-683.9 ps), and the new
case that holds ``scan_en`` low in shift stops the check at the first synchronizer's first stage.

Views against flat timing
-------------------------

``make port-views-compare`` compared each port pin's worst slack through the port's views with flat timing. At SS,
8,714 of 8,880 pins agree within 3 ps in setup and 8,700 of 8,856 in hold. At FF, 8,833 agree in hold. The largest
hold differences are 3.5 ps, on ``inj_data`` bits with about 200 ps of slack. The largest setup difference is at
``u_port4/pcs_rx_rst_n`` (931.4 ps by the views, 874.7 ps flat), a reset pin whose path ends at the port's reset
synchronizer, with more than 870 ps to spare either way.

Not done on this layout: the whole sign-off runs, which were started and then stopped for the two fixes above, and
the own checks other than flat timing, the hand-off and the views' comparison.
