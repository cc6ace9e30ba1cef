Design review
=============

The plan was reviewed against the requirements by readers who took no part in writing it. Each read worked concrete
cases through the plan and reported only faults that it could show with a failing case. Findings R1 to R13 come from
the first review of the plan; S1 to S5 from a second review of the plan and the requirements. M1 and M2 were found
by the protocol models while the specification was written. The plan and this
specification were corrected as the fix column says. The last column names the test or run that covers each finding.
Bench runs are named by level and plusargs (for example top ``wake`` is ``+test=wake`` of the top bench); the run
records are in ``runs/``.

.. csv-table::
   :header: no., failing case, severity, fix, covered by
   :widths: 5, 35, 8, 32, 20

   R1, "Two-beat injection queues cap ingress: back-to-back 8-beat packets hold s_axis for 26 to 31 cycles each.", serious, "An injection queue of one largest packet at first, now 16 beats (S5); the sprayer masks ports without room for the whole packet.", "top ``ingress``: 1,000 beats per 1,000 cycles for back-to-back 2-, 4- and 8-beat packets (run 4, and every sign-off bench run since)"
   R2, "Fixed 128-flit class halves don't cover the credit loop; one class reaches 80 to 89% of the link.", serious, "One 256-flit pool with a 224-flit cap per class; the loop is sized stage by stage (specification, credit loop).", "top ``single_class``: 969 per mille with the specification's loop delay; the link model in model/"
   R3, "Traffic into a gated region is lost (relay, freed counts, returns, a registered tready).", serious, "Every producer wakes its consumer and waits for its clock-on status; regions stay on while they hold or owe anything; tready is low from always-on logic.", "top ``wake``, with the end-of-run credit check; the idle power check (run 8): with links up and no packets the port's gated core_clk ran in 384 of 4,096 cycles and no flit was lost"
   R4, "Dropped flits never return their credits (a misdirected class 1 packet).", serious, "A dropped data flit frees its credit at the drop, by arrival class.", "top ``errors``, port ``errors``, with the credit check"
   R5, "A bad header CRC loses the framing.", serious, "3-bit kind with head and body words per class; after a bad header the class is dropped to its next head.", "top ``errors``, port ``errors``"
   R6, "A reset of one domain alone breaks FIFO pointers and credits.", serious, "Either side's reset clears both sides of each FIFO; any reset on a link's path restarts the link with absolute counts.", "top ``reset_core``, ``reset_pcs``; port ``reset_core``, ``reset_rx``, ``reset_tx``"
   R7, "Two local packets from one port mix in ejection.", moderate, "The transit passes one local packet at a time to ejection.", "top ``mixed``"
   R8, "The relay rewrite changes the class before filing, so credits return in the wrong class.", moderate, "The receive path carries the arrival class beside the rewritten header.", "top ``mixed``, port ``relay``"
   R9, "The top needs more than 20,000 cells.", moderate, "Inferred clock gates for enable registers; cells counted per unit at the trial synthesis. The top's own logic came to 97,405 cells and the port to 30,960, so the block misses the requirements' size of about 220,000 cells as placed.", "runs/r01_trial_synthesis.rst; the miss is listed in signoff/pending (``block-size``) and in the README's target table"
   R10, "Four transit macros in one row can't all face their controller.", moderate, "Two mirrored pairs, each facing its own strip of at most 12 um.", "floorplan check (``make floorplan-check``) and the placed picture"
   R11, "A fakeregfile draws 5.7 mW while its clocks run.", moderate, "Each SRAM wrapper gates the macro's clocks with its own enables.", "wrapper bench in tests/cases/wrappers; the top's sign-off power and IR with each SRAM at 2 mW (run 10: power passes, and the static drop is 1.66% on VDD against the top's 2%)"
   R12, "The enable-path budget was misstated (750 ps instead of about 580 ps).", minor, "Enable registers balanced with their region; budget 580 ps.", "the top's clock tree (run 7): each enable register is clocked with its region and its gate earlier by the region's subtree; enable slack 297 to 589 ps at SS (``scripts/region_enables.tcl``)"
   R13, "After a swap the shadow bank holds weights two updates old.", minor, "Software writes every shadow entry before a swap (interface specification).", "top ``weights``"
   S1, "The free-flit count is debited by the sprayer and by the port across a registered boundary; both see 32 free and commit 288 flits to a 256-flit buffer.", serious, "The port owns the pool and grants class 0 allotment to the sprayer; only the port moves flits out of free.", "sprayer loop model (and its must-fail variant); port ``two_owners``, top ``full``"
   S2, "A link restart cuts a relayed packet short and hangs the next link.", serious, "The receiver pads open packets with A0 and A1 words to their header length; the transmitter discards the rest of a started packet.", "link model; top ``reset_pcs``; port ``restart``, ``link_start``"
   S3, "A bit error in a control flit loses or invents credits for good.", serious, "Control flits carry running totals per class and a CRC, refreshed every 256 cycles.", "link model with one fault; top ``errors``, port ``errors``"
   S4, "A synchronous reset can't reach a region whose clock is stopped.", serious, "Enable registers reset to on; a reset on a port's link path keeps the port's region awake until the link is up again.", "top ``wake`` (a pcs_rx_rst_n pulse on a stopped idle port)"
   S5, "A host that pauses within a packet can deadlock relays.", serious, "A local packet starts on the link only when all its beats are in the injection queue, which holds two largest packets.", "port ``inject_pause``, top ``mixed``"
   M1, "Found by the link model: a START that reports the flits held when it is sent, after frees in link start, lets a node count a credit twice.", serious, "A START carries the flits held plus those freed since the node's last restart.", "link model variant that must fail (``make -C model literal``); port ``sync_frees``"
   M2, "Found by the link model: after two restarts, a START answer from the first one brings a link up with counts that the peer never loaded.", serious, "Control flits carry the sender's restart count and an echo of the peer's; a link comes up only on an answer that echoes its own count.", "link model with two resets and its must-fail variant (``make -C model stale``); port ``link_start``"

Review of the changes
---------------------

The changes made after the first review (the 16-beat injection queue, one owner of the credit pool, running totals,
the link start with restart counts and padding, the port's own index, the crossbar's input registers, the clock-on
status and the wake sources) were reviewed in the same way, from the requirements, the plan and this specification
alone. Findings V1 to V15 are faults with a failing case; V16 to V23 are points where the specification was silent.

.. csv-table::
   :header: no., failing case, severity, fix or reason for none, covered by
   :widths: 5, 35, 8, 32, 20

   V1, "A START sent while padding is still owed counts fewer flits than the receiver will hold, so the sender can commit 280 flits.", serious, "A START waits until the padding is complete, so it counts every padding word; a word of the cut packet arriving during padding takes a padding word's place.", "port ``link_start``, ``sync_frees``"
   V2, "Injection credits returned while the sprayer's clock is stopped are lost, and a port is never eligible again.", serious, "None needed in the design: the sprayer's region stays on until every port's injection room is back at 16. The specification now says so.", "top ``wake`` (isolated packets with gating on)"
   V3, "64 flits of unspent class 0 allotment leave class 1 192 flits, so a relay-only link reaches about 92%.", moderate, "At most 32 flits stay unspent at the sprayer.", "port ``two_owners``, top ``full``"
   V4, "The 256-cycle refresh and gating contradict each other.", moderate, "The refresh runs while the clock runs, and a port sends its final totals once more before its clock may stop.", "port update watch in every port run"
   V5, "A relay into a stopped port takes 10 to 11 cycles, not 9.", moderate, "Fixed after RTL freeze in two steps: a relay head in the arrival port's rxo register wakes its direct port's region, whose enable register is then on by the end of stage 5, so the crossbar output register is loaded at stage 6; and the arrival port wakes its own transit from the receive FIFO read of a data word, since the transit may be stopped as well. The relay keeps its 9 cycles (specification, clock trunk and gating).", "top ``wake``, timing build (9 cycles over all 56 ordered pairs, far port running or stopped)"
   V6, "The top bench's wake-up figure can read one cycle low.", moderate, "The port bench counts edges from the pointer's write edge to the first gated edge, which is the measurement; the top bench's figure is stated as an estimate.", "port ``wake`` (5 cycles)"
   V7, "A relay aimed at a link that is not up blocks its arrival port's class 0 queue until a core reset.", moderate, "Fixed after RTL freeze: the direct port drops a class 1 packet whose head reaches the front of its crossbar input buffer while its link is not up, pops it whole, returns the crossbar's credits and counts it in its own DROPS. Neither link's credits change (specification, relays at a link that is not up).", "top ``link_down``, port ``link_down``"
   V8, "The 16-beat queue does not fit the planned port outline.", moderate, "The port is re-sized from its synthesis: 30,960 cells, 155 x 77.5 um.", "runs/r01_trial_synthesis.rst, runs/r03_placement.rst"
   V9, "The interface gave an 8-beat queue and sts_depth in beats.", moderate, "Corrected: 16 beats, depth in pairs of beats rounded down.", "port bench depth check"
   V10, "A pending swap could wait for ever with no traffic.", moderate, "None needed in the design: a SWAP write wakes the sprayer and the banks flip in the first cycle without a header read. The interface now says so.", "top ``weights``"
   V11, "One reading of 'restarts the running totals' leaks credits.", moderate, "Stated: a received START resets only the record of the peer's totals.", "link model"
   V12, "The credit-loop margin left out the whole-packet debit.", minor, "The loop table adds it: 211 flits against the 224 cap.", "top ``single_class`` (969 per mille)"
   V13, "One corrupted START answer forces a restart that cuts a packet.", minor, "Not changed: an update in SYNC restarts the link, which the model checked. The cut packet is padded and marked.", "open"
   V14, "cfg_port_index was missing from the port's pins.", minor, "Added to the interface.", "port bench"
   V15, "The stated reason for the whole-packet rule was wrong.", minor, "Restated: a half-arrived relay holds a crossbar output.", "none needed"
   V16, "Wake in the cycle after the status falls.", minor, "Stated: the enable stays on and the status rises again.", "top ``wake``"
   V17, "The grant rule was not stated.", moderate, "Stated in the credit flow control.", "port ``two_owners``"
   V18, "Two freed chunks of one class in one cycle.", minor, "Stated: one pulse per class per cycle, the rest later.", "top ``mixed``"
   V19, "The APB handshake under one side's reset.", moderate, "Stated as built: 127 quiet cycles after either reset, a transfer caught by a core reset is performed again.", "top ``reset_core``"
   V20, "No minimum reset widths.", moderate, "Stated: four cycles of every clock that samples the reset.", "bench reset runs"
   V21, "Link-start details left open.", minor, "The link-start rules list them.", "link model"
   V22, "Crossbar arbiter placement.", minor, "The first placed top meets 943 ps with the crossbar as placed.", "runs/r03_placement.rst"
   V23, "Smaller gaps (len 0, class bit, arbiter order, config delay).", minor, "Stated in the interface specification.", "port ``errors``"

Review of the changes after RTL freeze
--------------------------------------

The changes from 8780e1c to 83426a2 (the fixes of V5 and V7 and the sprayer's beat register) were reviewed against
the specification and the interface specification, both read in full at 83426a2. The modules read in full were
``afwd_top``, ``afwd_clock_control``, ``afwd_clock_region``, ``afwd_crossbar`` with ``afwd_crossbar_output``,
``afwd_sprayer``, ``afwd_port``, ``afwd_port_tx_arbiter``, ``afwd_port_rx_check`` (its drop counter) and
``afwd_port_xin_buffer``, with ``afwd_port_rx_skid`` and ``afwd_port_wake`` for the rxo register and the port's wake.
The link model and the bench reference changes in the same range were not reviewed, and no synthesis, layout or timing
run was made. Three simulations were written for this review and are not part of the repository:

- A testbench of the transmit arbiter and the crossbar input buffer, with random link phases (some edges placed on a
  head at the front), admission, FIFO room and crossbar traffic. In 12 runs in Verilator and 2 in the four-state
  simulator, each of 4,000 packets, no head was dropped while the link was up, every head at the front while it was
  down was dropped, every packet was sent whole, dropped whole or cut after it had started, each drop gave one count
  pulse, and all 6 crossbar credits came back. Two mutants (a drop decided on ``data_enable`` instead of ``link_up``,
  and a count on every discarded last flit) failed every run.
- A testbench that runs ``afwd_sprayer`` at 83426a2 beside its copy at 8780e1c on the same random inputs (valid that
  falls before a beat is taken, random ``tdata`` between beats, grants, room and port clock status). In 6 runs in
  Verilator and 1 in the four-state simulator, each of 200,000 cycles, every output matched in every cycle, and
  ``beat_data`` never changed while a beat was held. The first assertion of the sprayer did not fire. Two mutants of
  ``beat_load`` (a load in every cycle, and no load on ``push``) failed every run.
- A probe bound into the top bench at both commits, run once with top ``wake`` in Verilator at each. It counts the
  cycles from a relay head in the rxo register to the crossbar output register of its direct port.

The probe confirms V5. With the direct port's region stopped, 10 of 11 relay heads reached the crossbar output
register 2 cycles after the rxo register at 83426a2, as with the region running, against 3 cycles for 9 of 11 at
8780e1c. The one other head at each commit waited behind its class queue (5 and 6 cycles). The relay into stopped port
6 took 4 cycles from the rxo register to the transmit FIFO write at 83426a2 and 5 at 8780e1c, which is 9 and 10 cycles
of the relay pipeline. By reading, the wake cycle table matches the clock region as built, and a relay wake that
arrives in the cycle after the status has fallen still gives the status by cycle 6. No sender presents a transfer on
the new wake, which only raises activity. The drop counter saturates correctly when both sources count in one cycle
(read, not simulated near 0xFFFF).

On the sprayer, ``beat_data`` can't change while a beat is held, because ``beat_load`` is low whenever ``beat_valid``
is high and ``push`` is low. The assertion ``!(accept && beat_valid && !push)`` is still meaningful. It is now exactly
the case in which an accepted beat would not be loaded while ``beat_valid`` and ``beat_header`` move on, so it guards
the data as well as the ready lookahead.

.. list-table::
   :header-rows: 1
   :widths: 5 50 10 35

   * - no.
     - finding
     - severity
     - suggested fix
   * - W1
     - The relay wake adds a single-cycle path class from each port's ``rxo_valid``, ``rxo_head``, ``rxo_local`` and
       ``rxo_target`` pins, through the target decode and an OR over the eight ports, into the enable, hold and
       status registers of every port region. The enable registers stand beside the gates, so the longest pairs cross
       the die. In the current top database port 0's inner edge is at x = 158 um and region 7's enable register at
       (329, 278) um, about 400 um apart. The last recorded top run (run 10) predates the change, so no run has timed
       these paths. The pins also carry the port's core-bus output budget (566 ps outside the port), which must now
       cover this path as well as the short one into the transit.
     - moderate
     - Report the worst slack of the rxo pins into ``u_clock_control`` in the next top run, flat and against the port
       budget. If it is short, let the port drive a registered one-hot wake vector from its rewrite stage, so that
       the top only ORs eight vectors, rather than registering the wake at the top, which would give back the cycle
       that V5 gained.
   * - W2
     - Finding V7 cites top ``link_down`` and port ``link_down``, but neither bench at 83426a2 has a ``link_down``
       run (neither design description lists one). Finding V5 cites top ``wake``, which sends one relay into a
       stopped port and checks that it arrives, but counts no cycles, so no committed run measures the 9-cycle
       figure.
     - moderate
     - Commit the ``link_down`` runs before citing them. Add a cycle check to top ``wake`` (relay head from the rxo
       register to the crossbar output register, or receive FIFO read to transmit FIFO write, with the direct port's
       region stopped, expecting the running figure) and see it fail once on the RTL of 8780e1c.
   * - W3
     - The V7 fix covers links that leave UP. A link whose far node, PHY or cable fails without a reset on its path
       and without a START stays UP, because nothing restarts a link that merely falls silent (silence is normal
       while the peer's region is stopped). Relays for it are then admitted while class 1 credits last and then wait
       for admission, and they hold the arrival port's class 0 queue as before the fix. The specification's "a relay
       must never wait for one" holds only for failures that restart the link.
     - minor
     - State the limit in the specification (relays at a link that is not up). A failure that neither resets the
       path nor sends a START leaves the link UP, and relays for it wait until the link restarts.
   * - W4
     - The specification says that port b pops a dropped relay faster than the arrival link delivers it, so the class
       0 flits behind it are not held up. This holds for one arrival port. Relays for b from several arrival ports
       share b's crossbar output and its one flit per cycle. Two arrival links deliver up to 1.47 flits per cycle,
       so each arrival queue can still wait, though less than behind a link that is up.
     - minor
     - Restate it for one arrival port, and say that several arrival ports share b's one flit per cycle.
   * - W5
     - In ``afwd_sprayer`` the term ``(!beat_valid || push)`` of ``beat_load`` is implied by ``s_axis_tready``. The
       registered ready is high only when the held beats, the input register included, will be at most 6, and a held
       beat with a full buffer is 7. ``beat_load = s_axis_tready`` alone matched the original in every comparison run
       above, so a mutant that removes the term is equivalent and will survive the mutant run.
     - minor
     - Load on ``s_axis_tready`` alone, which shortens the enable further and leaves the existing assertion to guard
       the loaded beat, or keep the term and record the equivalent mutant with this reason.
   * - W6
     - The beat register is now loaded in every cycle in which the sprayer's region runs and the register is free,
       whether or not a beat arrives, so its 512 flops follow whatever the host drives on ``s_axis_tdata`` while
       ``s_axis_tvalid`` is low. In the comparison runs such loads came in 18% to 53% of cycles. The idle and
       full-load power figures predate the change.
     - minor
     - Repeat the idle power run and the top's power check with the change, and note the result in the run records.

Each finding was then taken up as follows.

.. list-table::
   :header-rows: 1
   :widths: 5 60 35

   * - no.
     - disposition
     - shown by
   * - W1
     - Timed. In run 12 the worst relay wake path runs from port 0's rxo pins to region 6's enable register with
       +14.6 ps of setup slack at SS after the ECO, against +4.3 ps for the worst path of the top. The port's output
       budget covers both loads of the pins.
     - run 12, ECO timing (``runs/r12_closure.rst``)
   * - W2
     - The ``link_down`` runs are in both benches (sharing a run with ``errors`` at the top and ``relay`` at the
       port), and the timing build of the system bench counts the relay cycles over all 56 ordered pairs with the far
       port running and stopped. It showed that the first V5 fix left a relay into a stopped port at 10 cycles.
     - top ``errors,link_down``, port ``relay,link_down``, ``make bench-timing``
   * - W3
     - Stated in the specification as a limit of the rule (relays at a link that is not up). No change to the design.
     - specification
   * - W4
     - Restated in the specification for one arrival port, with the shared output for several.
     - specification
   * - W5
     - The term stays, since it states the condition that the load must keep. A mutant that removes it is equivalent
       and is expected to survive.
     - mutant check
   * - W6
     - The sprayer's region stops when no beat arrives, so idle power is not affected. Both power figures are measured
       again on run 12.
     - ``make idle-power-top``, sign-off power check
