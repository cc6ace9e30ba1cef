Run 12: closure trials and the changes after RTL freeze
=======================================================

Run 12 is the set of layouts and partial sign-off runs made while the review findings of run 10 were worked off. Its
layouts were built by the committed stages in a second working tree of the repository, at the commits named below.
No whole sign-off judged them, and their logs were not kept, so this record gives the figures as they were read off
the reports then. Run 13 rebuilt both levels at the final RTL, and run 14 judged them whole.

Constraint audit
----------------

Run 10's audit of the top's constraints ran past its time-out. A probe in OpenSTA on the run 10 layout timed the
step that the audit repeats for every input pin: a path search from one input port took about 1.1 s at SS, and the
same with no exceptions read (1.14 s) as with all of them (1.12 s). Output ports took about 20 ms each. With 1,667
input pins, searched once before and once after the exceptions, the audit needs over an hour a mode, whatever the
constraints say. The cost follows the number of input pins, not a list of objects or an exception, so the constraints were left as they are and the top's
configuration sets ``patience = 6`` (two hours a tool).

Routing of the top
------------------

Runs 10 and 11 routed clean only after several ECO rounds. A global-route layer adjustment of 0.25 on every layer of
the top (``flow/route.tcl`` and ``flow/eco.tcl``, top only) reserves room for the detailed router in the crowded
columns beside the spine. In the trial without it, the route stage left 1,219 router markers; with it, none, and the
ECO stage's timing came out at +4.3 ps setup at SS and +7.3 ps hold at FF (flow's extraction).

Port reset pins in shift
------------------------

Flat timing in shift missed hold on the PCS reset synchronizers inside the ports. A first fix started the port's
reset pins 60 ps early in the port's shift constraints, so that the port's own hold repair would cover the top's
skew. The repair put eight hold buffers on the transmit reset's bypass net, which is shared with func, and flat
timing in func then missed setup by 61.9 ps at SS. The change was taken back (commit ``e980211``).

The cause lies in the clock tree: at the ports the always-on ``core_clk_aon`` arrives about 62 ps after the gated
``core_clk`` (346 ps against about 284 ps at port 3's pins), and the PCS branches in shift come from the scan clock's
root. With the reset change gone, the remaining shift misses were on the receive and transmit FIFO pointer
synchronizers' first stages (-14.3 ps at FF, -1.4 ps at TT). Those D pins are deselected by the scan enable in shift,
so flat timing leaves out shift hold at exactly those 152 pins (19 in each port), and the check stops unless every
one of them is a scan flop whose scan enable the shift constraints hold high. The scan flush now fails if
``scan_en`` is low at any shift edge (``make scan-flush-bad``, second case).

Equivalence
-----------

``make equiv-port-bad`` gave no answer in 600 s on run 8's port. The RTL proof matched registers by name, and the
ECO's renamed and added cells left it to a search. The check now compares the layout's netlist with the synthesized
netlist register by register first, which refutes a swapped pair in 3 to 4 s, and then proves the synthesized
netlist against the RTL. Three swapped pairs and a removed lockup latch are all refuted (commit ``d4d7e1b``).

Idle power of the top
---------------------

The gate-level bench of the top traced every net and took 3,544 s to build. It now traces only cell pins, which the
power analysis reads: 1,407 s to build, 2,656 s for the whole ``make idle-power-top``, at most 7.07 GB. Idle power
came out at 10.1% of full load on run 10's layout.

Changes to the RTL after freeze
-------------------------------

.. csv-table::
   :header: commit, change, reason

   ``7297260``, "the top wakes a relay's direct port from the arrival port's ``rxo`` head; the port drops a class 1 packet at a link that is not up and counts it", "review findings V5 and V7"
   ``83426a2``, "the sprayer loads its beat register only when the stream's ready is high and the register is free or being passed on", "flat func setup +3.2 ps at SS, from ``s_axis_tvalid`` into 512 load enables"
   ``57c7397``, "the arrival port wakes its own transit from the receive FIFO read of a data word", "a relay into a stopped port took 10 cycles when the transit was stopped too"

After these changes the timing build of the system bench gives ``relay_cycles`` 9 over all 56 ordered pairs, with
the direct port running and stopped, and ``wake_cycles`` 5 (``make bench-timing``).

Partial sign-off
----------------

On the port of this run (before commit ``57c7397``), ``signoff run --only`` passed 19 groups, among them slack,
clocks, sdc, constrained, exceptions, drc, lvs and ir; the flow's final timing was +11.2 ps setup at SS and +10.5 ps
hold at FF. On the top, the lock, design, structure, placement, lvs, equivalence, crossings and grid groups passed
before the machine was replaced; the rest of that run was lost.

Not done in this run: a whole sign-off of either level, flat timing on the final RTL, and the balance of the
always-on branch against the gated one at the ports, which stays open.
