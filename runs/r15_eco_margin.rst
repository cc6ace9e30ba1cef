Runs 15 and 16: setup kept in hand, and the test_mode network's slew, in the top's ECO
======================================================================================

Run 14's top met setup in the flow's ECO stage (+1.6 ps at SS on extracted wires), but fill and the final extraction
took 2 ps from it. The hand-off constraints then gave -1.0 ps at SS, flat timing with the flow's extraction -1.0 ps
and with the sign-off's extraction -0.1 ps, all on the same two paths from ``s_axis_tvalid`` into
``u_sprayer.s_axis_tready``.

.. code-block:: text

   Startpoint: s_axis_tvalid (input port clocked by core_clk)
   Endpoint: u_sprayer.s_axis_tready$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by core_clk)
     420.0  894.9 v input external delay
      27.5  941.8 v rebuffer2428/Y (BUFx3_ASAP7_75t_SL)
      50.4  992.2 v hold97270/Y (HB1xp67_ASAP7_75t_R)
      ...
      31.6 1320.6 v hold97734/Y (HB1xp67_ASAP7_75t_R)

The input budget of 420 ps leaves the path 523 ps less the capture register's early clock (region 16 reaches it
about 60 ps before the mean arrival that the budget counts from). The repair on extracted wires aimed at zero slack
(and half a picosecond for fill). The top's ECO now asks it for 10 ps (``flow/eco.tcl``, commit ``75b04cb``). The
port's ECO asks for nothing more and gives the same database.

.. csv-table:: The top, ps (flow's extraction unless named)
   :header: item, run 14, run 15

   setup at SS after the ECO stage, +1.6, +11.1
   setup at SS after the final stage, -0.5, +11.1
   hold at SS / FF after the final stage, +20.6 / +7.1, +20.6 / +7.1
   "hand-off constraints, setup at SS", -1.01, +11.11
   "flat timing, func setup at SS", -1.0 (-0.1 with the sign-off's extraction), +11.3
   "flat timing, hold at FF (func / shift)", +5.6 / +7.1, +5.6 / +7.1

Flat timing on run 15 passed in both modes at every corner (hand-off constraints of run 15, flow's extraction).

The sign-off's slack and electrical groups were run alone on run 15 (``signoff run ... --only slack,electrical``).
Every timing item passed, setup +12.8 ps and hold +6.0 ps, and only the pending row ``afwd_top:slack``, which no
longer matched a failure, failed the group; the row is gone. Electrical failed on slew at SS in both modes:

.. code-block:: text

   fail slew/func/SS: 12 pins over; worst clone_7_u_pclk_mux_u_mux/B2 0.2831 ns (at most 0.25),
        max_length72970/A 0.2831 ns (at most 0.25)

One net spreads ``test_mode`` to the eleven copies of the ``pclk`` clock mux and a long-wire buffer. Case analysis
holds ``test_mode`` in both modes, so no repair of the flow sees a transition there, and the ECO's resizing of the
network's buffers and inverters (run 11) does not reach a net with no buffer to resize. Run 16 adds one
``repair_design`` on the network with ``test_mode`` free of its case (commit ``679eaf7``). Timed by the flow with
``test_mode`` and ``scan_en`` free, the worst of those pins falls from 296 ps (run 14) to 84 ps, and no pin is over
the limit.

.. csv-table:: The top in the flow, ps
   :header: item, run 15, run 16

   setup at SS after the final stage, +11.1, +14.0
   hold at FF after the final stage, +7.1, +7.1
   worst slew on the test_mode net at SS, "283 (sign-off); 296 on run 14 (flow, test_mode free)", 84 (flow, test_mode free)
   "flat timing, func setup at SS (hand-off constraints, flow's extraction)", +11.3, +13.5
   "flat timing, hold at FF (func / shift)", +5.6 / +7.1, +5.6 / +7.1

Not done on runs 15 and 16: a whole sign-off, and the own checks other than flat timing. The committed flow builds
run 16, so the next ``make signoff`` judges it.
