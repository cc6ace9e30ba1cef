Run 19: make signoff of the committed flow from an empty build
==============================================================

Run 19 is one ``make signoff SIGNOFF_RECORD=--record SIGNOFF_TOP_JOBS=11`` at commit ``fe3c9fa``, in a clean
checkout of that commit whose build folder was empty. It is the first whole run of the flow that extracts the final
layouts and the top's route as the sign-off does (run 18, ``runs/r18_extraction.rst``), and the candidate for
release 1.0. It started at 02:35. Both levels' final DEF and netlists came out byte for byte as in run 18, which
was built in the working build folder, so the figures of run 18 stand for this layout as well.

.. csv-table:: The steps of ``make signoff`` (``build/signoff/steps``)
   :header: step, verdict, time

   x-after-reset, passed, 1 s
   port-layout, "passed (synthesis to GDS from the empty folder)", 229 s
   top-layout, passed, "2,063 s"
   port-signoff, "passed, SIGNOFF PASS", "2,229 s"
   scan-flush-port, passed, 96 s
   idle-power-port, passed, 530 s
   idle-power-top, passed, "3,851 s"
   scan-flush-top, passed, 35 s
   handoff, passed, 302 s
   clock-insertion, passed, 153 s
   slvt-share, passed, 6 s
   port-utilization, passed, 5 s
   top-channels, passed, 39 s
   top-signoff, "passed (the command ran through), SIGNOFF OPEN", "23,518 s"
   ir-drop-levels, passed, 11 s
   flat-timing, passed, 137 s

Port
----

**SIGNOFF PASS afwd_port**, 27 groups passed (excerpt ``runs/r19/afwd_port_signoff.txt``), with the figures of
run 17: setup +14.8 ps at SS, hold +7.1 ps at FF, 30,242 synthesized cells, die 11,926 um2, link data 969 per mille,
wake-up 5 cycles, flit rate 1,000 per mille. ``signoff run --release`` on the port, run by hand on this
build with its own output folder from 04:38, gave **SIGNOFF PASS afwd_port** with 28 groups, the record's bar among
them (excerpt ``runs/r19/afwd_port_release.txt``).

Top
---

The top's sign-off started at 03:16 and ended at 09:48 with **SIGNOFF OPEN afwd_top**: 28 groups passed, and goals
is open only on its two pending rows for the wake-up and relay goals, which the top's limits later dropped (excerpt ``runs/r19/afwd_top_signoff.txt``). ``make signoff`` then ran its
last two steps, the IR of both levels added and flat timing, which pass, and ended with every step passed at 09:51.
By 05:30 the top had passed these 20 groups:

.. csv-table::
   :header: group, verdict, note

   "lock, size, structure, design, bench, coverage, crossings, lvs, equiv, gatesim, rtl, placement", passed, "the bench judged as at ``fe3c9fa``, 33 of 33 items; gate-level simulation 24 of 24"
   mutants, passed, "survivors 19, 20, 27 (all) and 103, 108 (control), as in run 17"
   "grid, drc, power", passed, "DRC on 350 of 1,750 windows"
   "parasitics, electrical, slack, corners", passed, "19 of 19 electrical items and 36 of 36 slack items: setup +19.1 ps at SS, hold +7.0 ps at FF in both modes (from the sign-off's reports)"

The constraint audit of shift ran from 05:32 to 07:24 (112 minutes, against 180 at patience 9), and the IR group
passed at 07:35 (static drop 8.68 mV on VDD and 7.67 mV on VSS, 1.24% and 1.10% of the supply against the top's 2%).
The audit of func ran from 07:35 to 09:33 (118 minutes), and its clocks, sdc, constrained and exceptions groups passed
with 13, 38, 19 and 3 items, then macros (15 items) and routing (6), and levels. The figures line gives setup
+19.1 ps, hold +7.0 ps, 98,256 cells in the sign-off's synthesis, die 171,761 um2 and 223.1 mW, and
``runs/signoff.csv`` holds them (written by the run's ``--record``).

Own checks
----------

.. csv-table::
   :header: check, result, figure

   ``make x-after-reset``, passed, "no control output unknown at either level over 2,000 core cycles"
   ``make scan-flush-port``, passed, "4 of 4 chains, 3,458 and 3,459 flops, 7,118 shift cycles"
   ``make scan-flush-top``, passed, "40 of 40 chains (32 through the ports), 3,458 to 3,680 flops, 7,560 cycles"
   ``make idle-power-port``, passed, "14.8% of full load (1.61 of 10.86 mW), limit 15%"
   ``make idle-power-top``, passed, "10.1% (16.91 of 167.55 mW, eight ports included), 64 minutes beside the sign-offs"
   ``make handoff``, passed, "views of both levels"
   ``make handoff-check`` (by hand on this build), passed, "every level, mode and corner within 0.00 ps; the top's working constraints give setup +17.66 ps at SS and hold +7.05 ps at FF"
   ``make handoff-check-bad`` (by hand on this build), "failed as it should", "the port's func constraints at SS with one period changed differ at 836 port slacks"
   ``make clock-insertion``, passed, "core_clk 446.8 to 508.8 ps over 129,394 registers, skew 62.0 ps; 8.7 to 38.8 ps in each region; PCS 136.5 to 163.4 ps, skew at most 25.5 ps"
   ``make slvt-share``, passed, "3.3% port, 13.5% top, 7.1% chip"
   ``make port-utilization``, passed, "57.78% at the floorplan, 63.91% routed"
   ``make top-channels``, passed, "3.5 um to the die side, 4.0 um between stacked ports, 10.0 um in an SRAM pair, 11.4 to 11.7 um to the spine"
   ``make bench-timing-gates`` (by hand on this build), passed, "wake 5 cycles over 947 wake-ups and relay 9 cycles in a zero-delay simulation of this run's final netlists, with the bench of ``fe3c9fa``"
   ``make bench-timing`` (at ``7216bc6``), passed, "wake 5 cycles over 1,147 wake-ups and relay 9 cycles over all 56 ordered pairs on RTL, with the paused-relay check added after ``fe3c9fa``"
   ``make ir-drop-levels`` (by hand on this build once the top's IR group had passed), passed, "VDD 4.58 mV in the port and 8.68 mV at the top, 1.89% added; VSS 5.23 and 7.67 mV, 1.84% (limit 3%)"
   ``make port-views-compare`` (by hand on this build), reported, "the top's worst slack is the same through the port views and flat at SS (setup +17.66 ps, hold +15.20 ps) and in setup at FF; flat hold at FF is +4.75 ps against +7.05 ps through the views (the always-on legs inside the ports, see the README's open items); 8,647 of 8,880 pins within 3 ps in setup at SS and 8,829 of 8,856 in hold at FF, the reset pins 132 ps apart at SS as in run 10"

Flat timing
-----------

``make flat-timing`` was run by hand on this build at 05:26, with its own output folder, while the top's sign-off
went on (it had written its netlist and parasitics at 03:33). It reads the sign-off runs' netlists and
parasitics of both levels and the hand-off constraints of each corner, as make's step does, and it **passes** in
both modes at every corner. The flow's final parasitics and the sign-off's are the same file apart from the header
at both levels, so the budgets that the hand-off counted are those that the sign-off's wires give.

.. csv-table:: Flat timing, ps
   :header: mode, corner, setup WNS, hold WNS at the top, hold WNS inside the ports

   func, SS, +17.7, +15.2, +28.2
   func, TT, +154.5, +10.5, +17.4
   func, FF, +220.3, +4.8, +4.8
   shift, SS, "+3,954.2", +15.2, +28.2
   shift, TT, "+4,439.1", +10.5, +17.5
   shift, FF, "+4,484.3", +7.0, +8.1

Run 17 missed shift hold at FF by 1.6 ps at ``scan_in[36]``; here the same mode and corner has +7.0 ps. The
``flat_timing`` row has left ``signoff/pending``.
