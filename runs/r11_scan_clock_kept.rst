Run 11: the scan clock kept as built, and the test_mode network strengthened
===========================================================================

Run 10's whole sign-off failed the top on two items that the layout flow could not see. Both come from signals that
are constant or not a clock under the functional constraints, which every repair after the tree works with.

- Shift hold missed by 47 ps at SS (54 to 176 endpoints, APB bridge into the core-side registers). The balanced scan
  clock tree of the ``shift_balance`` stage had been changed afterwards: in the sign-off's path the tree's
  ``clkbuf_0_scan_clk`` is a ``BUFx2_ASAP7_75t_R`` and the route stage's ``load_slew`` and ``max_length`` buffers sit
  among the tree's cells, since ``scan_clk`` is a data net in func.
- Slew of 317 ps against 250 ps on three pins of the ``test_mode`` network, where an ``INVxp33`` drives two hold cells
  across the spine. Case analysis holds ``test_mode`` in both modes, so the repairs see no transition there; the
  sign-off limits the slew anyway.

Fixes
-----

- ``flow/shift_balance.tcl`` sets every cell and net of the scan clock network, from the port to the muxes' scan
  inputs, dont_touch once it is balanced (309 cells).
- ``flow/eco.tcl`` walks the ``test_mode`` network from its port and gives its buffers and inverters at least the
  drive of ``BUFx4`` and ``INVx3`` (112 cells); hold cells on the way stay.
- Once the ECO stage's routing is clean, the router's repair on extracted wires runs. On this layout it undid all
  three of its rounds, which lost setup, and left the layout as routed.

Result
------

The layout was made by these scripts in a scratch copy of the flow (the same stages and thread count as ``make``),
and the sign-off's slack and electrical groups were run alone on it (``signoff run ... --only slack,electrical``,
with a configuration that differs from ``signoff/afwd_top.toml`` only in the DEF and GDS paths). That is no
sign-off, and the whole run on this layout is still to come.

.. csv-table:: Sign-off timing of the top, ps
   :header: item, run 10 (whole run), run 11 (slack and electrical only)

   func setup at SS, +12.9, +8.7 (``u_sprayer.inj_data`` into port 7)
   func hold at SS / TT / FF, +10.9 / +7.5 / +5.8, +16.5 / +10.4 / +5.7
   shift hold at SS, -46.7 (54 endpoints), +16.5
   shift hold at TT, -43.0 (56 endpoints), +10.4
   shift hold at FF, -43.6 (176 endpoints), +3.2
   slew over the limit, 3 pins (317 ps), none

.. csv-table:: Layout flow
   :header: item, run 10, run 11

   router markers after the route, 927, 864
   ECO rounds to a clean route, "381, 333, 281, 184, 0", "266, 0"
   final slow WNS (flow's extraction), -0.3, -1.7
   final hold at SS / FF (flow), +10.3 / +5.5, +16.3 / +5.1
