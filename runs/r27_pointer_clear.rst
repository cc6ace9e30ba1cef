Run 27: the PCS FIFOs' pointers cleared from the other side, the port's idle power and the block's size
========================================================================================================

Run 27 is one ``make signoff SIGNOFF_RECORD=--record SIGNOFF_TOP_JOBS=11`` at commit ``b5950c9``, in a clean checkout
of that commit with an empty build folder, started at 06:04. It lays out both levels once for a fault of the receive
FIFO under a receive reset in mid-traffic, and for three own checks that run 26 had missed: the port's idle power,
the hand-off read-back and the block's size as placed. ``--record`` wrote the runs' figures into ``runs/signoff.csv``.
The release bars were not judged. No ECO script was used, added or dropped.

Fault and mend
--------------

Since ``db3ea1c`` a ``pcs_rx_rst_n`` cleared the PCS side's reset synchronizer at once, and the receive write
pointer went to 0 at the next ``pcs_rx_clk`` edge. The zero pointer reached the read side through its two-flop
synchronizer in the same core cycle as the read side's copy of the PCS side's reset state (``u_rx_run``), which is
what stops the read side, or a cycle before it when that copy resolved late. The read side then took the FIFO for
not empty and read an entry written eight words earlier. On the RTL before ``db3ea1c`` (``c2f66a8``) the PCS side's
reset passed two ``pcs_rx_clk`` flops before it fell, so the read side stopped a core cycle before the zero pointer
reached it.

Commit ``f27c344`` clears each PCS FIFO pointer from the other side's reset only. The receive write pointer is
cleared by a second synchronizer with a clear on ``pcs_rx_clk`` (``u_rx_write_clear``), which only the read side's
reset drives, so it goes to 0 after the read side has stopped and stays there until the read side has left its
reset. Writes still stop at once on either reset, and they wait for both synchronizers. The transmit FIFO's read
pointer is cleared from the write side's reset in the same way (``u_tx_read_clear``). A first version chained the
two synchronizers, which put two more PCS cycles into the restart after every receive reset. The port bench's
``link_start`` then failed at its default seed on the START limit of 62 cycles (71.5 ns against 58.5 ns), so the two
synchronizers now run side by side and a restart takes as long as before the mend (the same event times in
``link_start`` at seeds 1 to 6 as at ``71f83cd``).

The port bench's ``reset_rx_random`` (``3e164ce``) gives 40 receive resets in mid-traffic, each at a random point of
both the PCS and the core cycle, with the late synchronizer model on and, where the bench reaches inside the port,
while the receive FIFO holds words not yet read. Built with the model and with ``PORT_TB_NO_POINTER_CLEAR`` on the RTL
before the mend it fails at seeds 1 to 7 in Verilator (seed 1: packet 918 flit 3 carries a word of packet 915) and at
seed 1 in the four-state simulator. Built without the model, seeds 1 and 2 pass on that RTL. On the mend it passes at
seeds 1 to 3 in Verilator and at seed 1 in the four-state simulator, and the whole port bench passes in both
simulators (``make bench-port``, seed 1).

Earlier, the port bench's ``short_reset`` had stopped on the receive FIFO's overrun assertion at the RTL before
``db3ea1c`` (the default seed and seeds 1 to 4) and passed at ``c2f66a8``, whose receive FIFO stopped only on its own
synchronizer's latency.

Idle power of the port
----------------------

Run 26's port idled at 15.1% of full load. Its always-on tree took 58 uW more than run 25's at full clock activity
(297 against 356 uW), with 28 clock buffers against 24 (18 BUFx12 and 10 BUFx8 against 15 BUFx12 and 9 BUFx4), and
the three buffers at its root took 8 uW. The difference in the tree came from the tree builder on a changed
placement, not from a setting, so the port stayed near its limit whatever the tree.

Both 128-bit PCS data registers took every PCS edge while the link was idle: the receive register for IDLE words
that are never written, and the transmit register to load the zero that it already held. At full activity on run
26's port they took 154 and 164 uW, and the three kind flops beside them about 1 uW each, which is their clock power.
Commit ``92d7afe`` loads the receive data register only for a word that is not IDLE, and the transmit data register
for a word, in reset and on the edge that returns the link to IDLE. Synthesis gates both with clock gates.

.. csv-table::
   :header: figure, run 25, run 26, run 27
   :widths: 40, 20, 20, 20

   "idle, full load", "1.606, 11.078 mW", "1.712, 11.336 mW", "1.566, 10.998 mW"
   idle against full load, 14.5%, 15.1%, 14.2%

Hand-off read-back
------------------

In shift at FF the working constraints give ``core_rst_n`` its worst hold slack, 20.27 ps, on a path through the APB
bridge's test bypass straight to ``apb_pready``, which is also ``apb_pready``'s worst. The hand-off gives each port
delay one number. ``apb_pready``'s number came from its earliest path, from the flop ``pready_q``, whose required
time holds a credit of 23.0 ps for the clock path that it shares with the reference pin. The path from ``core_rst_n``
has no such credit, so it read 34.0 ps in the hand-off, and ``core_rst_n``'s worst became 25.98 ps on another path
(5.71 ps off; 1.30 ps at TT). No single number for ``apb_pready`` can keep both paths. Commit ``b664917`` moves an
input's number to the pessimistic side until its worst slack matches the working constraints, recomputes the
outputs' numbers from the moved arrivals, and repeats until nothing moves. On run 26's build only ``core_rst_n``'s
hold number moved (by -1.30 ps at TT and -5.71 ps at FF), and every port slack of both levels in both modes at every
corner then agreed within 0.00 ps. The path from ``core_rst_n`` to ``apb_pready`` reads 8 ps more slack in the hand-off
than in the working constraints, and ``core_rst_n``'s paths to flops 5.7 ps less.

Block size
----------

Synthesis ties the test enable of every inferred clock gate low through one tie cell, and the flow joined those pins
to ``scan_en`` only at the clock tree stage. Placement gave every such pin a tie cell of its own, so run 26's placed
port held 1,843 tie cells on clock gates and the placed top 1,868, which the count as placed took in and the routed
layout did not have. Commit ``c9f02e6`` joins them to ``scan_en`` at the scan swap, before placement.

.. csv-table::
   :header: figure, run 26, run 27
   :widths: 40, 30, 30

   "port as placed (without tap and end cells)", "35,721", "33,719"
   "top's own cells as placed", "150,200", "146,778"
   "the block, eight ports included (``make block-size``)", "435,968", "416,530"
   "the block without the tie cells on clock gates' test enables", "419,356", "416,530"
   "port routed (DEF components, tap and end cells included)", "37,544", "37,790"
   "top synthesized (ports not counted)", "98,828", "96,878"

Of the 19,438 cells fewer as placed, about 16,600 are those tie cells; the rest is the top's synthesis, which reads the
port's timing view and gave 1,950 cells fewer, and placement. Run 25's layout (428,539) was not counted without its
tie cells, since its build is gone. The block stays 89.3% over the requirements' 220,000 and is listed in
``signoff/pending``.

Steps
-----

The steps of ``make signoff`` are in ``runs/r27/make_signoff_steps.txt``. Every step passed but ``block-size``,
which is listed, and the run ended at 10:05 with ``signoff: open: block-size`` after 4 hours 1 minute. The top's
sign-off took 12,976 s. Port idle power was 14.2% (1.566 of 10.998 mW), the block's at the top 9.6% (16.12 of
167.42 mW). ``make flat-timing`` on the sign-off's netlists and parasitics passes every mode and corner: func setup
+6.5 ps at SS, hold +7.2 ps at FF in both modes, +9.6 ps inside the ports (``runs/r27/flat_timing.txt``).
``make handoff-check``, run by hand on this build after the run, passed at both levels in both modes at every corner,
every port slack within 0.00 ps (``runs/r27/handoff_check.txt``); the writer moved ``core_rst_n``'s hold number in
shift by -6.92 ps at FF and -0.28 ps at TT.

.. csv-table::
   :header: figure, run 26, run 27
   :widths: 40, 30, 30

   "port: setup at SS, hold at FF", "+25.8 ps; +8.9 (func), +5.4 ps (shift)", "+2.9 ps (``cfg_addr[0]`` into ``u_config``); +9.6 (func), +7.4 ps (shift)"
   "port: synthesized cells, power", "30,053; 10.79 mW", "30,236; 10.43 mW"
   "port: mutants", "28 of 30, 17 of 20", "29 of 30 (one equivalent), 17 of 20; survivors 24, 91, 97, 108"
   "top: setup at SS, hold at FF", "+10.6 ps, +7.0 ps", "+11.8 ps, +7.2 ps"
   "top: synthesized cells, power", "98,828; 229.24 mW", "96,837; 225.72 mW"
   "top: static IR, VDD and VSS", "1.38%, 1.10%", "1.95%, 1.28%"
   "top: mutants", "29 of 30, 20 of 20, survivor 29", "28 of 30 (one hung, one set aside), 20 of 20, survivor 29"
   "core_clk insertion, skew", "415.4 to 482.6 ps, 67.2 ps", "487.9 to 545.7 ps, 57.7 ps"

Placement's repair copied the core clock mux (``clone_1_u_core_clock_mux_u_mux``), and the trunk runs behind both
copies. The core_clk insertion rose by about 63 ps; whether the copy or the changed placement caused it was not
analysed. The clock trunk tables' generator was taught the copy after the run (``8d05415``).

What was not run
----------------

The release bars were not judged. CI's whole ``.ci/run`` was not run by hand at ``b5950c9``. ``make bench`` passed at
both levels in both simulators at seed 1 on ``b5950c9``'s tree, beside the run. The port bench's ``link_start`` fails
in Verilator at seeds 4, 5 and 7 with the same event times at ``71f83cd``, which was not analysed.
