Design review
=============

The plan was reviewed against the requirements by readers who took no part in writing it. Each read worked concrete
cases through the plan and reported only faults that it could show with a failing case. Findings R1 to R13 come from
the first review of the plan; S1 to S5 from a second review of the plan and the requirements. The plan and this
specification were corrected as the fix column says. The last column names the test or run that covers each finding;
"planned" marks a test that is not in place yet.

.. csv-table::
   :header: no., failing case, severity, fix, covered by
   :widths: 5, 35, 8, 32, 20

   R1, "Two-beat injection queues cap ingress: back-to-back 8-beat packets hold s_axis for 26 to 31 cycles each.", serious, "Injection queue of 8 beats, one largest packet; the sprayer masks ports without room for the whole packet.", "top bench run ``ingress`` (planned)"
   R2, "Fixed 128-flit class halves don't cover the credit loop; one class reaches 80 to 89% of the link.", serious, "One 256-flit pool with a 224-flit cap per class; the loop is sized stage by stage (specification, credit loop).", "link model in model/; top bench run ``single_class`` (planned)"
   R3, "Traffic into a gated region is lost (relay, freed counts, returns, a registered tready).", serious, "Every producer wakes its consumer and waits for its clock-on status; regions stay on while they hold or owe anything; tready is low from always-on logic.", "top bench run ``wake`` (planned)"
   R4, "Dropped flits never return their credits (a misdirected class 1 packet).", serious, "A dropped data flit frees its credit at the drop, by arrival class.", "top bench run ``errors`` (planned)"
   R5, "A bad header CRC loses the framing.", serious, "3-bit kind with head and body words per class; after a bad header the class is dropped to its next head.", "top and port bench error runs (planned)"
   R6, "A reset of one domain alone breaks FIFO pointers and credits.", serious, "Either side's reset clears both sides of each FIFO; any reset on a link's path restarts the link with absolute counts.", "bench reset runs (planned)"
   R7, "Two local packets from one port mix in ejection.", moderate, "The transit passes one local packet at a time to ejection.", "top bench run ``mixed`` (planned)"
   R8, "The relay rewrite changes the class before filing, so credits return in the wrong class.", moderate, "The receive path carries the arrival class beside the rewritten header.", "top bench run ``mixed``, port bench relay run (planned)"
   R9, "The top needs more than 20,000 cells.", moderate, "Inferred clock gates for enable registers; cells counted per unit at the trial synthesis.", "trial synthesis record in runs/ (planned)"
   R10, "Four transit macros in one row can't all face their controller.", moderate, "Two mirrored pairs, each facing its own strip of at most 12 um.", "floorplan check and the placed picture (planned)"
   R11, "A fakeregfile draws 5.7 mW while its clocks run.", moderate, "Each SRAM wrapper gates the macro's clocks with its own enables.", "sign-off power and ir at the top (planned)"
   R12, "The enable-path budget was misstated (750 ps instead of about 580 ps).", minor, "Enable registers balanced with their region; budget 580 ps.", "setup report of the enable paths at SS (planned)"
   R13, "After a swap the shadow bank holds weights two updates old.", minor, "Software writes every shadow entry before a swap (interface specification).", "top bench run ``weights`` (planned)"
   S1, "The free-flit count is debited by the sprayer and by the port across a registered boundary; both see 32 free and commit 288 flits to a 256-flit buffer.", serious, "The port owns the pool and grants class 0 allotment to the sprayer; only the port moves flits out of free.", "sprayer loop model in model/ (planned); bench runs with the far ejection stalled (planned)"
   S2, "A link restart cuts a relayed packet short and hangs the next link.", serious, "The receiver pads open packets with A0 and A1 words to their header length; the transmitter discards the rest of a started packet.", "link model in model/; bench restart runs (planned)"
   S3, "A bit error in a control flit loses or invents credits for good.", serious, "Control flits carry running totals per class and a CRC, refreshed every 256 cycles.", "link model; bench run ``errors`` (planned)"
   S4, "A synchronous reset can't reach a region whose clock is stopped.", serious, "Enable registers reset to on; any reset that affects a region keeps it on until 16 cycles after the reset ends.", "top bench run with a reset of a gated port (planned)"
   S5, "A host that pauses within a packet can deadlock relays.", serious, "A local packet starts on the link only when all its beats are in the injection queue.", "port bench paused-injection run (planned)"
