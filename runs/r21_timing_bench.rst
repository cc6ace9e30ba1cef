Run 21: the timing bench as a step of the sign-off
=================================================

The top's limits no longer hold goals on ``bench_max_wake_cycles`` and ``bench_max_relay_cycles``. Both figures count
events inside the ports, and the sign-off's bench may not reach inside the design, so the two goals could never be
judged there. The targets are unchanged: a gated port resumes within 6 core cycles and an uncontended relay takes at
most 9. The project's timing bench now judges them, on RTL (``make bench-timing``) and on the final netlists of both
levels (``make bench-timing-gates``), and both runs are steps of ``make signoff``.

Run 21 rebuilt both layouts with ``make flow-afwd_top-final`` at commit ``e26af35`` from an empty build folder on a
replaced machine (about 15 minutes at 4 threads; RTL, constraints and flow as at ``fe3c9fa``), ran both timing builds
on it, and ran each check once on its bad inputs. No sign-off run and no other own check was run on this build.

Timing builds
-------------

.. csv-table::
   :header: target, verdict, figures, time

   ``make bench-timing``, passed, "wake_cycles 5, relay_cycles 9 (``wake``); wake_cycles 5 (``workload``)", "227 s build, 4 s and 1 s runs"
   ``make bench-timing-gates``, passed, "wake_cycles 5, relay_cycles 9 over all 56 ordered pairs with the far port running and stopped", "557 s build, 78 s run"

Both figures equal run 19's. Before this run the gate-level target judged only the wake-up, although the ``wake``
run already timed every relay there. Both targets now share ``tb/top/timing_judge.awk``, which fails above a limit,
on a figure that is missing or not a whole number, and the runs fail when the bench does not end with BENCH PASS or
does not finish in time (3,600 s on RTL, 7,200 s at gate level).

Bad inputs
----------

``tests/cases/timing/port_pin_stage.awk`` puts register stages between a port pin and its net in every port
instance, on the top's RTL or its final netlist. The first wake case had one stage, and on RTL it gave::

   timing: wake passed in 4 s relay_cycles 9 wake_cycles 6
   bench-timing: wake_cycles 6, within the limit of 6

One stage lands on the limit, because the design's worst wake-up is 5 cycles, so the wake case now has two. Each
``-bad`` target then passed, with these lines from the checks:

.. csv-table::
   :header: target, case, check's lines

   ``make bench-timing-bad``, "two stages on ``wake_req``", "``bench-timing: wake_cycles 7, OVER the limit of 6``"
   ``make bench-timing-bad``, "one stage on ``xin_*``", "``bench-timing: relay_cycles 10, OVER the limit of 9``"
   ``make bench-timing-gates-bad``, "two stages on ``wake_req``", "``bench-timing-gates: wake_cycles 7, OVER the limit of 6``"
   ``make bench-timing-gates-bad``, "one stage on ``xin_*``", "``bench-timing-gates: relay_cycles 10, OVER the limit of 9``"

In every case the bench itself passed, since the credit loop and the region hold absorb the added cycles, and only
the figure moved. ``make bench-timing-bad`` took 326 s and ``make bench-timing-gates-bad`` 859 s, most of each in
builds.

Not run
-------

Neither sign-off, flat timing, IR, idle power, scan flush or the four-state check ran on this build. The whole
``make signoff`` under the present limits is the release run.
