Run 24: release 1.1, make signoff with the release bars from an empty build
===========================================================================

Run 24 is one ``make signoff SIGNOFF_RELEASE=--release SIGNOFF_TOP_JOBS=11`` at commit ``b9c4763``, in a clean
checkout of that commit whose build folder was empty, under the present limits. It judges release 1.1.
``SIGNOFF_RELEASE=--release`` makes each level's sign-off inside ``make signoff`` a ``signoff run --release``, each
with its own output folder (``build/signoff/afwd_port`` and ``build/signoff/afwd_top``), so the release bars, the
check of the figures against ``runs/signoff.csv`` among them, were judged on this build in the same run. The port's
sign-off was repeated by hand on the build and passed again; the top's repeat was stopped in its constraint audits
(section Top).

Two earlier starts did not finish:

- Run 22, at ``4ce3a37`` (the same RTL, constraints and layout scripts; ``b9c4763`` adds two records of bench
  misses), started at 00:01 on 2026-12-23 and was cut off at about 02:40 when its machine was replaced, during the
  top's constraint audit of func. Every step that had ended had passed, with the figures that run 24 gives again.
  Its build was lost with the machine, so it is not counted here.
- Run 23, at ``b9c4763``, started at 02:54 and was stopped at 03:20 by hand. Its port sign-off had passed, but
  reported ``lock`` as not applicable, since the locked limits were not found beside the clean checkout. The locked
  limits were made visible to the checkout, ``signoff run --only lock`` then passed at both levels there, and run 24
  started again from an empty build folder, so that one run holds every group with the lock compared.

.. csv-table:: The steps of ``make signoff`` (``build/signoff/steps``), started at 03:20
   :header: step, verdict, time

   x-after-reset, passed, 1 s
   bench-timing, "passed: wake_cycles 5 (limit 6), relay_cycles 9 (limit 9)", "275 s (261 s build)"
   port-layout, "passed (synthesis to GDS from the empty folder)", 72 s
   top-layout, passed, 563 s
   port-signoff, "passed, **SIGNOFF PASS afwd_port** with ``--release``, 28 groups", 757 s
   scan-flush-port, passed, 34 s
   idle-power-port, passed, 166 s
   idle-power-top, passed, "1,528 s"
   scan-flush-top, passed, 13 s
   handoff, passed, 118 s
   clock-insertion, passed, 57 s
   slvt-share, passed, 3 s
   port-utilization, passed, 2 s
   top-channels, passed, 15 s
   bench-timing-gates, "passed: wake_cycles 5, relay_cycles 9 over all 56 ordered pairs", "616 s (538 s build, 77 s run)"
   top-signoff, "passed, **SIGNOFF PASS afwd_top** with ``--release``, 30 groups", "9,943 s"
   ir-drop-levels, "passed: VDD 1.89%, VSS 1.84% of the supply with both levels added (limit 3%)", 5 s
   flat-timing, "passed in both modes at every corner", 64 s

The run ended at 06:21 with ``signoff: passed`` and every step passed, after 10,836 s (3 hours 1 minute), the
top's sign-off 2 hours 46 minutes of it. Run 19 took 7 hours 16 minutes on the earlier machine.

Port
----

**SIGNOFF PASS afwd_port**, 28 groups passed with ``--release``, the lock and the record among them (excerpt
``runs/r24/afwd_port_release.txt``): setup +14.844 ps at SS, hold +7.098 ps at FF, 30,242 synthesized cells, die
11,926 um2, 10.333 mW, link data 969 per mille, wake-up 5 cycles, flit rate 1,000 per mille. Every figure equals run
19's and run 21's. The record group compared 18 of 18 figures with ``runs/signoff.csv`` within its bar.
``signoff run signoff/afwd_port.toml -j 4 --release`` was run again by hand on this build from 05:20, with its own
output folder, beside the top's constraint audits, and gave **SIGNOFF PASS afwd_port** with 28 groups in 18 minutes,
every verdict and note line as in the run.

Top
---

**SIGNOFF PASS afwd_top**, 30 groups passed with ``--release`` (excerpt ``runs/r24/afwd_top_release.txt``), the
first whole run that signs off the top. The groups with their times from the start of the top's run at 03:34:

.. csv-table::
   :header: group, verdict, note

   "lock, size, structure, design", passed, "by 163 s"
   bench, "passed, 33 of 33", 431 s
   "coverage, crossings, lvs, placement, grid", passed, "lines 99.7%, branches 99.3%; by 1,193 s"
   gatesim, "passed, 24 of 24", "1,422 s"
   equiv, "passed, 6 of 6", "1,978 s; 15 of 101,321 compare points rest on 20,000 random cycles (the sprayer's deficit sums)"
   mutants, passed, "1,995 s; 29 of 30 (28 caught, one hung, one more set aside by rule and drawn again) and 20 of 20 in control logic; survivor 27 alone (the clock pin of a transit RAM's write gate inverted)"
   "drc, rtl", passed, "DRC on 350 of the die's 1,750 windows; by 2,296 s"
   "electrical, parasitics, slack, corners", passed, "19 of 19 electrical items, 36 of 36 slack items, by 3,044 s: setup +19.052 ps at SS, hold +7.043 ps at FF in both modes"
   power, "passed, 21 of 21", "3,421 s; 223.11 mW, 174.02 of it in the SRAMs' stated power"
   ir, passed, "6,531 s, after the constraint audit of shift; static drop 8.68 mV on VDD (1.24%) and 7.67 mV on VSS (1.10%), limit 2%"
   "exceptions, clocks, constrained, sdc", passed, "3, 13, 19 and 38 items, by 9,638 s, after the audit of func"
   "macros, routing", passed, "15 and 6 items, by 9,929 s"
   "levels, goals, record", passed, "1, 2 and 22 items; goals holds the top's two remaining goals, record compared 22 figures with ``runs/signoff.csv``"

The two constraint audits ran one after the other with a single thread, about 52 minutes each (run 19: 112 and 118
minutes). The figures line gives 98,256 cells in the sign-off's synthesis, die 171,761 um2 and core 170,850 um2,
24,320 um2 of cells and 1.80 m of wire, 10 timing exceptions over 1,060 endpoints, all as in run 19.

``signoff run signoff/afwd_top.toml -j 10 --release`` was started again by hand on this build at 05:19, with its own
output folder, while the run's constraint audits used one core. By 07:11 it had passed 21 groups (lock, size,
design, structure, placement, grid, bench, coverage, crossings, gatesim, macros, equiv, mutants, rtl, drc, power,
electrical, parasitics, slack, corners and ir) with the run's verdicts and notes, and it was stopped then, in its
constraint audits, because they could not end within the working time. LVS, the audit groups, routing, levels, goals
and record were not judged by that repeat. One note differs: its equivalence left 13 of 101,307 compare points to
20,000 random cycles, as in runs 17 and 19, where the run left 15 of 101,321; the split between proved and simulated
points moved between runs of the same netlist.

Own checks
----------

.. csv-table::
   :header: check, result, figure

   ``make x-after-reset``, passed, "no control output unknown at either level over 2,000 core cycles"
   ``make bench-timing``, passed, "wake 5 cycles (``wake`` and ``workload`` runs) and relay 9 cycles over all 56 ordered pairs, with the far port running and stopped, on RTL"
   ``make bench-timing-gates``, passed, "wake 5 cycles and relay 9 cycles over the same pairs in a zero-delay simulation of this run's final netlists of both levels"
   ``make scan-flush-port``, passed, "4 of 4 chains, 3,458 and 3,459 flops, 7,118 shift cycles"
   ``make scan-flush-top``, passed, "40 of 40 chains (32 through the ports), 7,560 cycles"
   ``make idle-power-port``, passed, "14.8% of full load, limit 15%"
   ``make idle-power-top``, passed, "10.1% (16.91 of 167.55 mW, eight ports included)"
   ``make handoff``, passed, "views of both levels"
   ``make handoff-check`` (by hand on this build at 04:17), passed, "every level, mode and corner within 0.00 ps, 48 lines PASS; the top's func setup +17.66 ps at SS and hold +7.05 ps at FF, the port's +18.01 ps and +7.90 ps (working constraints)"
   ``make clock-insertion``, passed, "core_clk 446.8 to 508.8 ps over 129,394 registers, skew 62.0 ps; 8.7 to 38.8 ps in each region; PCS 136.5 to 163.4 ps, skew at most 25.5 ps"
   ``make slvt-share``, passed, "3.3% port, 13.5% top, 7.1% chip"
   ``make port-utilization``, passed, "57.78% at the floorplan, 63.91% routed"
   ``make top-channels``, passed, "3.5 um to the die side, 4.0 um between stacked ports, 10.0 um in an SRAM pair, 11.5 to 11.7 um to the spine, 11.4 and 11.7 um to the south and north core edges"
   ``make ir-drop-levels``, passed, "VDD 4.58 mV in the port and 8.68 mV at the top, 1.89% added; VSS 5.23 and 7.67 mV, 1.84% (limit 3%)"

Flat timing
-----------

``make flat-timing`` read both sign-off runs' netlists and parasitics with the hand-off constraints of each corner
and **passed** in both modes at every corner, with run 19's figures:

.. csv-table:: Flat timing, ps
   :header: mode, corner, setup WNS, hold WNS at the top, hold WNS inside the ports

   func, SS, +17.7, +15.2, +28.2
   func, TT, +154.5, +10.5, +17.4
   func, FF, +220.3, +4.8, +4.8
   shift, SS, "+3,954.2", +15.2, +28.2
   shift, TT, "+4,439.1", +10.5, +17.5
   shift, FF, "+4,484.3", +7.0, +8.1

The worst func hold at FF inside the ports is at ``u_port0/rx_read_clear_n`` (the always-on legs, see the README's
open items).

Layouts
-------

The final files of this run, for a later run to compare with (SHA-256):

.. code-block:: text

   a8029dee8091f5e9975a141b190f11987f6cc59fe193460e09632417af4b5d1f  afwd_port/final/final.def
   f4825cbb22d11f58ac43b7f87f58f82d42c8253aac36f373df274d61d66e93fd  afwd_port/final/afwd_port.v
   1dba6f99301045cc82e4c88fc06855ef9b80e6c7c43aa5aa9bd5685ff678401d  afwd_port/final/final.gds
   2fe1f4ee80190ec70a6f3635be8b0bacbe27d04be62c50d9b57ac5a134b042c4  afwd_top/final/final.def
   6ede14052d46e3c3c59547acfb91791f3c60ac6a0d8704a6e04059bb187084cd  afwd_top/final/afwd_top.v
   bb894f8523a705c86c7a4180ae879cf1c1ca89ffd3501724ad1883fc923cb530  afwd_top/final/final.gds

Run 19's files were not kept, so the layouts were not compared with it file by file. The routed pictures that
``make flow-routed-pictures`` drew from this run's final DEF came out byte for byte as the committed ones of runs 18
and 19, and every figure below equals run 19's.

Figures against run 19
----------------------

.. csv-table::
   :header: figure, run 19 (release 1.0), run 24 (release 1.1)

   port sign-off, "SIGNOFF PASS, 27 groups; 28 with ``--release`` by hand", "SIGNOFF PASS, 28 groups with ``--release`` in the run"
   top sign-off, "SIGNOFF OPEN, 28 groups passed, goals open on the wake-up and relay goals", "SIGNOFF PASS, 30 groups with ``--release``"
   "port setup at SS, hold at FF", "+14.844 ps, +7.098 ps", "+14.844 ps, +7.098 ps"
   "top setup at SS, hold at FF", "+19.052 ps, +7.043 ps", "+19.052 ps, +7.043 ps"
   "flat func setup at SS, hold at FF", "+17.7 ps, +4.8 ps", "+17.7 ps, +4.8 ps"
   "synthesized cells, port and top", "30,242 and 98,256", "30,242 and 98,256"
   "power, port and top", "10.333 and 223.11 mW", "10.333 and 223.11 mW"
   "static IR, top VDD and VSS", "1.24% and 1.10%", "1.24% and 1.10%"
   "link data, class mix (top bench)", "969 and 854 per mille", "969 and 854 per mille"
   "wake-up and relay (timing bench, gate level)", "5 and 9 cycles (by hand, wake-up figure only judged)", "5 and 9 cycles, steps of ``make signoff``"
   "top mutants", "survivors 19, 20, 27, 103 and 108", "survivor 27 alone"
   "idle power, port and top", "14.8% and 10.1%", "14.8% and 10.1%"
   "core_clk insertion and skew", "446.8 to 508.8 ps, 62.0 ps", "446.8 to 508.8 ps, 62.0 ps"
   "make signoff, the top's sign-off", "7 h 16 min, 6 h 32 min (earlier machine, 11 jobs)", "3 h 1 min, 2 h 46 min (11 jobs)"
