Run 18: the final parasitics extracted as the sign-off extracts them
====================================================================

Run 18 rebuilt both levels in the working build folder after run 17's flat timing had failed in shift at FF
(``runs/r17_release.rst``). It was judged at the flow's stages, by ``make handoff``, ``make handoff-check`` and
``make flat-timing`` on the flow's new parasitics, and by the sign-off's slack and electrical groups of the top
alone, which pass; no whole sign-off has judged it.

Cause
-----

Run 17's flat timing read the sign-off's parasitics against the hand-off budgets, which the hand-off had counted on
the flow's parasitics. The two extractions differ: on the same top, the sign-off's put the scan clock at a sprayer
flop 19.4 ps later at FF, and the budget of ``scan_in`` no longer followed the clock. The router's extraction writes
the same file whether or not the cut layers carry the kit's via resistance, while OpenROAD, given the kit's rules and
via values, writes exactly the sign-off's file (``tools/README.rst``).

Change
------

``flow/extract.tcl`` reads a stage's DEF in OpenROAD, sets the cut layers' resistance from the kit's wire values
(``flow/extraction.tcl``) and extracts with the kit's rules. It writes ``build/LEVEL/final/LEVEL.spef``, which the
views, the hand-off, the power analysis and the own checks read, and the parasitics of the top's route, on which the
top's ECO stage now times its repairs (commit ``b7ffbca``). The final stage's own timing stays on the router's
extraction (``LEVEL.router.spef``).

A first trial extracted only the final layouts. It moved the port's views, the top was rebuilt from synthesis
(98,297 cells against 96,942, since the port's slow view changed), and flat timing then passed at scan inputs but
missed shift hold at FF by 2.1 ps from ``u_apb.u_bridge.command_wdata[16]`` to
``u_apb.u_registers.weight_wdata[48]``: the ECO had repaired that path to 5 ps on the router's parasitics. With the
route extracted for the ECO as well, the path passes.

Figures
-------

The port's layout is unchanged (its DEF is byte for byte run 17's); only its views were written again from the new
parasitics.

.. csv-table::
   :header: check, run 17, run 18
   :widths: 40, 30, 30

   "port, working constraints on the final parasitics: setup at SS, hold at FF", "+14.8 ps, +7.1 ps (sign-off)", "+18.0 ps, +7.9 ps (func), +8.1 ps (shift)"
   "top, the flow's final stage (router's extraction): setup at SS, hold at FF", "+14.0 ps, +7.1 ps", "+19.0 ps, +7.1 ps"
   "top, working constraints on the final parasitics: setup at SS, hold at FF", "+13.5 ps, +7.1 ps (router's extraction)", "+17.7 ps, +7.05 ps (func and shift)"
   "flat timing, func: setup at SS, hold at FF", "+16.9 ps, +3.8 ps", "+17.7 ps, +4.8 ps"
   "flat timing, shift: hold at FF", "-1.6 ps (``scan_in[36]``)", "+7.0 ps"
   "the top's sign-off, slack and electrical groups alone (``signoff run ... --only slack,electrical``)", "passed in the whole run: setup and hold met, slew under its limit", "passed: 36 of 36 slack items, setup +19.1 ps, hold +7.0 ps; 19 of 19 electrical items"
   ``make handoff-check``, passed, "passed, every corner and mode within 0.01 ps"
   "top area with macros", "129,142 um2", "129,582 um2"
   "core_clk insertion at SS over the top and all ports (``make clock-insertion``)", "423.5 to 477.3 ps, skew 53.8 ps (router's extraction)", "446.8 to 508.8 ps, skew 62.0 ps (OpenROAD's extraction); PCS skew at most 25.5 ps"

The hand-off budgets of the top's inputs, counted from the mean arrival at the top's own registers, lie 24 to 58 ps
later than run 17's (``s_axis_tvalid`` at SS and FF in func, the scan inputs at FF in shift), because the top was
rebuilt on the port's new views and its clock tree is now timed on the sign-off's parasitics.

The own checks that read the top's netlist or layout were run again on run 18 in the working build: ``make
scan-flush-top`` (40 of 40 chains, 7,560 cycles), ``make slvt-share`` (3.3% port, 13.5% top, 7.1% chip),
``make top-channels`` and ``make idle-power-top`` (10.1% of full load) all pass.
