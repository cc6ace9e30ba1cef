Run 28: the transit's read rate behind a backlog
================================================

Run 28 is one ``make signoff SIGNOFF_RECORD=--record SIGNOFF_TOP_JOBS=11`` at commit ``0de6aeb``, in a clean checkout
of that commit with an empty build folder, started at 21:35. The RTL, the constraints and the layout scripts are
those of run 27. The run puts the system bench's new checks of the transit's read rate through the sign-off, on RTL
and at gate level. ``--record`` wrote the runs' figures into ``runs/signoff.csv``. The release bars were not judged.
No ECO script was used, added or dropped.

Missed fault
------------

A copy of the RTL whose transit controller lets only two flits be on their way to each output
(``OUTPUT_SLOTS = 2`` in ``rtl/top/afwd_transit.sv``) passed every run of both benches. With two slots a class
reads two flits in three cycles, 0.67 flits a core cycle against a link's 0.737, so a link behind a backlog falls to
about 905 data words per 1000 PCS cycles. The workload spreads each link's traffic over both outputs, and most flits
bypass the buffer, so no output needed more than 0.67. ``single_class`` showed the loss (922 against 969) but only
printed its figure.

Commit ``0de6aeb`` adds the run ``transit_backlog`` to the system bench, in the run of ``single_class``. The far node
on port 1 sends 8-beat relays for port 4 while port 4's far node stops ejecting, and the far node on port 6 sends
class 1 locals while ``m_axis`` is stalled, until both transit buffers are at the class limit. From 600 core cycles
after the release, over 2,000 core cycles, links 1, 4 and 6 must carry at least 950 data words per 1000 PCS cycles.
``single_class`` now fails below the same 950. The specification's transit buffer section states the read rate.

.. csv-table::
   :header: figure (Verilator), present RTL, copy with ``OUTPUT_SLOTS = 2``
   :widths: 40, 30, 30

   "``single_class``, link 0", 969, "922, fails"
   "``transit_backlog``, relays on links 1 and 4", 994, "903, fails"
   "``transit_backlog``, locals on link 6", 995, "903, fails"

The present RTL gives the same three figures at seeds 1 to 6 in Verilator. The copy fails all three checks in
Verilator and in the four-state simulator (seed 1).

Steps
-----

The steps of ``make signoff`` are in ``runs/r28/make_signoff_steps.txt``. Every step passed but ``block-size``, which
is listed. **SIGNOFF PASS afwd_port** (27 groups) and **SIGNOFF PASS afwd_top** (29 groups), with the bench, gatesim
(on the synthesized and the final netlists, from three random starts and from all ones), coverage and mutant groups
running the new checks at the top. The top's bench prints ``bench_transit_backlog_relay_permille=994`` and
``bench_transit_backlog_local_permille=995``, and its runs took 43 s in all against the sign-off's advice of 40 s.
Every figure of both sign-offs and of the own checks is the same as in run 27: port setup +2.9 ps at SS and hold
+9.6 ps (func) and +7.4 ps (shift) at FF, top setup +11.8 ps and hold +7.2 ps, 30,236 and 96,837 synthesized cells,
10.43 and 225.72 mW, the top's mutants with survivor 29 alone, port idle 14.2%, block idle 9.6%, core_clk insertion
487.9 to 545.7 ps (skew 57.7 ps), wake-up 5 and relay 9 cycles on RTL and at gate level, and 416,530 cells as placed.
``make handoff-check``, run by hand on this build, passed with every port slack within 0.00 ps
(``runs/r28/handoff_check.txt``). ``make flat-timing`` passed every mode and corner with the same slacks
(``runs/r28/flat_timing.txt``). The run ended at 02:01 with ``signoff: open: block-size`` after 4 hours 25 minutes,
the top's sign-off 14,463 s of it.

What was not run
----------------

The release bars were not judged, and the pictures were not drawn again (the layouts are run 27's). CI's whole
``.ci/run`` was not run by hand. CI's function checks of the top (``make ci-top-function`` at 8 jobs) passed on
``0de6aeb``'s tree beside the run, and ``make bench-top`` passed in both simulators at seed 1 before
``single_class``'s check was added.
