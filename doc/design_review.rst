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

   R1, "Two-beat injection queues cap ingress: back-to-back 8-beat packets hold s_axis for 26 to 31 cycles each.", serious, "An injection queue of one largest packet at first, now 16 beats (S5); the sprayer masks ports without room for the whole packet.", "top ``ingress``: 1,000 beats per 1,000 cycles for back-to-back 2-, 4- and 8-beat packets"
   R2, "Fixed 128-flit class halves don't cover the credit loop; one class reaches 80 to 89% of the link.", serious, "One 256-flit pool with a 224-flit cap per class; the loop is sized stage by stage (specification, credit loop).", "top ``single_class``: 969 per mille with the specification's loop delay; the link model in model/"
   R3, "Traffic into a gated region is lost (relay, freed counts, returns, a registered tready).", serious, "Every producer wakes its consumer and waits for its clock-on status; regions stay on while they hold or owe anything; tready is low from always-on logic.", "top ``wake``, with the end-of-run credit check"
   R4, "Dropped flits never return their credits (a misdirected class 1 packet).", serious, "A dropped data flit frees its credit at the drop, by arrival class.", "top ``errors``, port ``errors``, with the credit check"
   R5, "A bad header CRC loses the framing.", serious, "3-bit kind with head and body words per class; after a bad header the class is dropped to its next head.", "top ``errors``, port ``errors``"
   R6, "A reset of one domain alone breaks FIFO pointers and credits.", serious, "Either side's reset clears both sides of each FIFO; any reset on a link's path restarts the link with absolute counts.", "top ``reset_core``, ``reset_pcs``; port ``reset_core``, ``reset_rx``, ``reset_tx``"
   R7, "Two local packets from one port mix in ejection.", moderate, "The transit passes one local packet at a time to ejection.", "top ``mixed``"
   R8, "The relay rewrite changes the class before filing, so credits return in the wrong class.", moderate, "The receive path carries the arrival class beside the rewritten header.", "top ``mixed``, port ``relay``"
   R9, "The top needs more than 20,000 cells.", moderate, "Inferred clock gates for enable registers; cells counted per unit at the trial synthesis. The top's own logic came to 97,405 cells and the port to 30,960: the plan's sizes are corrected.", "runs/r01_trial_synthesis.rst; the top's size is open in signoff/pending"
   R10, "Four transit macros in one row can't all face their controller.", moderate, "Two mirrored pairs, each facing its own strip of at most 12 um.", "floorplan check (``make floorplan-check``) and the placed picture"
   R11, "A fakeregfile draws 5.7 mW while its clocks run.", moderate, "Each SRAM wrapper gates the macro's clocks with its own enables.", "wrapper bench in tests/cases/wrappers; sign-off power and ir at the top not run yet"
   R12, "The enable-path budget was misstated (750 ps instead of about 580 ps).", minor, "Enable registers balanced with their region; budget 580 ps.", "not run yet: needs the clock tree"
   R13, "After a swap the shadow bank holds weights two updates old.", minor, "Software writes every shadow entry before a swap (interface specification).", "top ``weights``"
   S1, "The free-flit count is debited by the sprayer and by the port across a registered boundary; both see 32 free and commit 288 flits to a 256-flit buffer.", serious, "The port owns the pool and grants class 0 allotment to the sprayer; only the port moves flits out of free.", "sprayer loop model (and its must-fail variant); port ``two_owners``, top ``full``"
   S2, "A link restart cuts a relayed packet short and hangs the next link.", serious, "The receiver pads open packets with A0 and A1 words to their header length; the transmitter discards the rest of a started packet.", "link model; top ``reset_pcs``; port ``restart``, ``link_start`` (fails: open)"
   S3, "A bit error in a control flit loses or invents credits for good.", serious, "Control flits carry running totals per class and a CRC, refreshed every 256 cycles.", "link model with one fault; top ``errors``, port ``errors``"
   S4, "A synchronous reset can't reach a region whose clock is stopped.", serious, "Enable registers reset to on; a reset on a port's link path keeps the port's region awake until the link is up again.", "top ``wake`` (a pcs_rx_rst_n pulse on a stopped idle port)"
   S5, "A host that pauses within a packet can deadlock relays.", serious, "A local packet starts on the link only when all its beats are in the injection queue, which holds two largest packets.", "port ``inject_pause``, top ``mixed``"
   M1, "Found by the link model: a START that reports the flits held when it is sent, after frees in link start, lets a node count a credit twice.", serious, "A START carries the flits held plus those freed since the node's last restart.", "link model variant that must fail (``make -C model literal``); port ``sync_frees``"
   M2, "Found by the link model: after two restarts, a START answer from the first one brings a link up with counts that the peer never loaded.", serious, "Control flits carry the sender's restart count and an echo of the peer's; a link comes up only on an answer that echoes its own count.", "link model with two resets and its must-fail variant (``make -C model stale``); port ``link_start`` (fails: open)"
