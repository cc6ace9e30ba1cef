Run 3: both levels placed at 943 ps
====================================

Both levels were floorplanned, given their power grids, swapped to scan flops, stitched and placed, with timing
repair after placement. The top was placed with the placed port's abstract and its slow timing view.

.. csv-table::
   :header: figure, afwd_port, afwd_top

   synthesized cells, "30,960", "97,405 (own logic)"
   die, 154.98 x 77.49 um, 478.87 x 346.14 um
   utilization, "58.02% sized, 61.9% after placement", "standard cells 13% of the core"
   WNS before repair, +13.2 ps, -194.0 ps
   WNS after repair, +40.9 ps, +14.4 ps
   TNS, 0, 0
   hold WNS (not repaired before the clock tree), -6.8 ps, -6.8 ps
   scan chains, "4, about 3,445 flops each, 4 lockup latches", "8 own, about 3,680 flops each, 20 lockup latches"

Report lines, top level (``build/afwd_top/reports/place_setup.rpt``)::

   Startpoint: u_crossbar.g_output[7].u_output.xin_data[30]$_DFF_P_
   Endpoint: scan_lockup_38_18 (negative level-sensitive latch clocked by core_clk)
   ...
                                428.8   data arrival time
                                443.2   data required time

The top's worst path is a scan link between clock branches, through a lockup latch, timed in functional mode. Its
slack is the half cycle to the latch minus eight repair buffers of wire across the spine. At the port the worst path
is the injection queue's beat-to-flit read select (16 beats of 4 flits).

Earlier placements of this run's series showed two RTL causes that were then fixed: ``crd_free`` went unregistered
into the held-count adder (-37 ps at the port), and the transit's ready crossed the die through the crossbar (up to
-385 ps at the top). One cause remains in the tree: the reset synchronizer's test bypass is a plain multiplexer in
RTL, which synthesis merges into the logic behind it, so ``core_rst_n`` reaches functional logic combinationally.

Not run yet: clock trees, hold repair, routing, extraction, IR drop, DRC and LVS.
