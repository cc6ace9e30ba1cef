Runs
====

One row per run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the
specification's uncertainty, with ideal clocks until the clock tree exists. Area is standard-cell area. Overflow and
DRC counts come from the router and the sign-off. The pictures ``*_placed.png`` and ``afwd_top_small.png`` are
written by ``flow/picture.tcl`` (``make place``).

.. csv-table::
   :header: run, level, stage reached, WNS ps, TNS ps, hold WNS ps, overflow, DRC, area um2, record

   1, afwd_port, synthesis, , , , , , "5,724", r01_trial_synthesis
   1, afwd_top, synthesis, , , , , , "24,572", r01_trial_synthesis
   2, afwd_top, synthesis, , , , , , "about 21,500", r02_top_area_and_timing
   3, afwd_port, placement, +40.9, 0, -6.8, not routed, not routed, "7,196", r03_placement
   3, afwd_top, placement, +14.4, 0, -6.8, not routed, not routed, "127,021 (with the port abstracts and SRAMs)", r03_placement
   4, both, function checks and models, , , , , , , r04_function
   5, afwd_port, "GDS and sign-off (the reset crossing, then one unbuffered output, failed)", +32.5, 0, +8.7, none, 0, "7,543", r05_port_to_gds
   6, afwd_port, GDS and sign-off: SIGNOFF PASS, +29.9, 0, +7.1, none, 0, "7,577", r05_port_to_gds
   7, afwd_top, "clock tree and five detailed routes (markers 11,478 down to 2,126, not closed)", +5.9, 0, +5.0, "none at global route, markers in detail", not run, "128,645 (with macros)", r07_top_clock_tree_and_route
   8, afwd_port, "RTL changes from the own checks; GDS and sign-off: SIGNOFF PASS", +6.9, 0, +7.9, none, 0, "7,545", r08_last_rtl_changes
   9, afwd_top, "GDS (550 router markers) and a whole sign-off: LVS and DRC fail at the markers", "+203 (port views); flat -1.9", 0, "+9.8 (TT); shift -581", "none at global route, 550 markers", "22 DRC markers and more in 5 rules (350 of 1,750 windows)", "129,289 (with macros)", r09_top_to_gds
   10, afwd_top, "scan clock balanced, crossbar spread, clean route; GDS and a whole sign-off: DRC and LVS clean, shift hold and slew on 3 pins fail", "+3.2 (flat); +12.9 (port views)", 0, "+5.8 (FF); shift -47", "none at global route, 0 markers", "0 (350 of 1,750 windows)", "130,118 (with macros)", r10_top_routes_clean
   11, afwd_top, "scan clock kept as built, test_mode network strengthened; slack and electrical groups alone pass", "+8.7 (port views)", 0, "+5.7 (FF); shift +3.2 (FF)", "none at global route, 0 markers", not run, "129,918 (with macros)", r11_scan_clock_kept
   12, both, "closure trials in a second working tree: route layer adjustment, port reset pins in shift (taken back), equivalence set-up, idle-power bench, RTL changes after freeze; partial sign-off only", "+4.3 (top, flow ECO)", 0, "+7.3 (top, FF, flow)", "none at global route, 0 markers", not run, , r12_closure
   13, both, "rebuilt from an empty build at the final RTL; flat timing fails func setup at SS (stream input reference) and hold at FF inside the ports (always-on tree late)", "+1.4 (top, flow); flat -12.2", 0, "+6.8 (top, FF, flow); flat -5.6", "none at global route, 0 markers", not run, "129,156 (with macros)", r13_flat_findings
   14, both, "make signoff in one piece: port SIGNOFF PASS (27 groups, 28 with --release); top: 19 groups pass, setup and hold met, slack fails on a stale pending row, slew on one test_mode net, audit not finished; own checks pass but flat timing (func setup at SS)", "port +14.8; top flow -0.5; flat -0.1 (sign-off's extraction)", 0, "port +7.1; top +7.1 (FF, flow); flat +3.8", "none at global route, 0 markers", "0 (port, top)", "129,139 (with macros)", r14_release
   15, afwd_top, "ECO keeps 10 ps of setup; slack and electrical groups alone: slack passes, slew on one test_mode net fails", "+12.8 (sign-off); flat +11.3", 0, "+6.0 (sign-off); flat +5.6 (FF)", "none at global route, 0 markers", not run, , r15_eco_margin
   16, afwd_top, "ECO repairs the test_mode network's slew; flat timing passes in both modes at every corner", "+14.0 (flow); flat +13.5", 0, "+7.1 (FF, flow); flat +5.6", "none at global route, 0 markers", not run, , r15_eco_margin
   17, both, "make signoff from an empty build at ef5063e: port SIGNOFF PASS; top electrical, slack and 16 more groups pass, the constraint audit was running when recorded; every own check passes but flat timing (shift hold at FF at a scan input, sign-off's parasitics against budgets counted on the router's)", "port +14.8; top +13.5 (working constraints); flat +16.9", 0, "port +7.1; top +6.1 (shift, FF, sign-off); flat -1.6 (shift, FF)", "none at global route, 0 markers", "0 (port, top)", "129,142 (with macros)", r17_release
   18, both, "final layouts and the top's route extracted as the sign-off extracts them; flat timing passes every mode and corner; hand-off read back within 0.01 ps", "port +18.0, top +17.7 (working constraints); flat +17.7", 0, "port +7.9, top +7.05 (FF); flat +4.8 (func), +7.0 (shift)", "none at global route, 0 markers", not run, "129,582 (with macros)", r18_extraction
   19, both, "make signoff from an empty build at fe3c9fa, the committed flow: layouts byte for byte those of run 18; port SIGNOFF PASS, and with --release; top SIGNOFF OPEN, 28 groups passed, goals open only on the wake-up and relay rows; every make signoff step passes, flat timing and IR of both levels among them", "port +14.8; top +19.1 (sign-off); flat +17.7", 0, "port +7.1; top +7.0 (FF, sign-off); flat +4.8 (func), +7.0 (shift)", "none at global route, 0 markers", "0 (port, top)", "129,582 (with macros)", r19_release
   20, both, "layouts rebuilt on a new machine at a247200 (flow as at fe3c9fa); port SIGNOFF PASS; hand-off, clock insertion, SLVT, utilization and channels pass with run 19's figures; the top's sign-off not run", "port +14.8; top +17.66 (flow)", 0, "port +7.1; top +7.05 (FF, flow)", , "0 (port)", , r20_new_machine
   21, both, "layouts rebuilt at e26af35 from an empty build; the timing bench judges wake-up and relay on RTL and on the final netlists (5 and 9 cycles), and each check fails on its bad inputs; the bench's new checks leave mutant survivor 27 alone; the port's sign-off with the release bars passes, the top's whole sign-off was not run", "port +14.8", 0, "port +7.1", , "0 (port)", , r21_timing_bench
   22, both, "make signoff with the release bars from an empty build at 4ce3a37; cut off after 2 hours 40 minutes, during the top's constraint audit of func, when its machine was replaced; every step that had ended had passed", , , , , , , r24_release
   23, both, "the same at b9c4763; stopped by hand after 26 minutes, since its sign-off reported the lock as not applicable (the locked limits were not found beside the clean checkout)", "port +14.8", 0, "port +7.1", , , , r24_release
   24, both, "release 1.1: make signoff with the release bars from an empty build at b9c4763; port SIGNOFF PASS (28 groups) and top SIGNOFF PASS (30 groups), the lock and the record among them; every own check passes, the two timing-bench steps, flat timing and the IR of both levels among them; 3 hours 1 minute", "port +14.8; top +19.1 (sign-off); flat +17.7", 0, "port +7.1; top +7.0 (FF, sign-off); flat +4.8 (func), +7.0 (shift)", "none at global route, 0 markers", "0 (port, top)", "129,582 (with macros)", r24_release
   25, both, "the three mends after release 1.1 at 5b0e12d: make signoff from an empty build; port SIGNOFF PASS (27 groups), top SIGNOFF PASS (29 groups); flat timing misses func hold at FF by 2.7 ps inside the ports, the block size misses by 94.8%, and the gate-level timing bench's file list lacked the new flop's model (passed by hand once mended); every other own check passes", "port +20.8; top +5.4 (sign-off); flat +4.9", 0, "port +5.1 (shift, FF); top +6.9 (FF, sign-off); flat -2.7 (func, FF)", "port none; top 111 gcell edges over the adjusted capacity at global route, all with free tracks; 0 router markers at both levels", "0 (port, top)", "129,201 (with macros)", r25_mends
   26, both, "the PCS FIFOs' start after a short core reset and flat timing at dbeb126: make signoff from an empty build; port SIGNOFF PASS (27 groups), top SIGNOFF PASS (29 groups); flat timing passes every mode and corner; open on the block size (98.2% over) and the port's own idle power (15.1%); the hand-off check off by 5.7 ps on one pin (by hand); a first start at 66f57f2 stopped on the port's slew at a test_mode inverter", "port +25.8; top +10.6 (sign-off); flat +10.2", 0, "port +5.4 (shift, FF); top +7.0 (FF, sign-off); flat +7.0 (FF)", "0 router markers at both levels", "0 (port, top)", , r26_reset_start
   27, both, "the PCS FIFOs' pointers cleared from the other side, the idle data registers held and the clock gates' test enables joined before placement, at b5950c9: make signoff from an empty build; port SIGNOFF PASS (27 groups), top SIGNOFF PASS (29 groups); flat timing passes every mode and corner; port idle 14.2%; hand-off check within 0.00 ps (by hand); open on the block size (89.3% over, 416,530 cells); 4 hours 1 minute", "port +2.9; top +11.8 (sign-off); flat +6.5", 0, "port +7.4 (shift, FF); top +7.2 (FF, sign-off); flat +7.2 (FF)", "not counted", "0 (port, top)", , r27_pointer_clear
   28, both, "the system bench's transit_backlog run and single_class's link check at 0de6aeb: make signoff from an empty build with run 27's RTL, constraints and scripts; port SIGNOFF PASS (27 groups), top SIGNOFF PASS (29 groups), every figure as in run 27; transit backlog 994 (relays) and 995 (locals); open on the block size (89.3% over); 4 hours 25 minutes", "port +2.9; top +11.8 (sign-off); flat +6.5", 0, "port +7.4 (shift, FF); top +7.2 (FF, sign-off); flat +7.2 (FF)", "not counted", "0 (port, top)", , r28_transit_backlog
