Astern-FWD specification
========================

Astern-FWD is the transit forwarder of an eight-port NIC chiplet for an accelerator mesh. Up to 48 accelerators are
joined without a switch, and every node reaches every other node directly or through one peer. The forwarder takes
local packets from a 512-bit AXI4-Stream, sprays them over its eight links, relays packets for other nodes from one
link to another, and delivers local packets on a 512-bit ejection stream.

It is built in ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V, 100 C), as eight hardened port partitions (``afwd_port``) and
a top level (``afwd_top``) that holds the sprayer, the transit buffers, the crossbar, ejection, clock control, APB and
all 33 SRAMs. The pins and registers are specified in the interface specification (``doc/interface.rst``); this
document gives the structure, the rules behind them, and the sizes and margins derived from the targets.

Levels, modes and clocks
------------------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - copies
     - own cells, planned
     - SRAMs
   * - port partition
     - ``afwd_port``
     - 8 (``u_port0`` to ``u_port7``)
     - 25,000
     - none
   * - top
     - ``afwd_top``
     - 1
     - 20,000
     - 33 (1 ``fakeram7_128x64``, 32 ``fakeregfile_128x64``)

There are two modes: ``func`` and scan shift (``shift``). There is no capture mode.

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup uncertainty
   * - ``core_clk``
     - chip PLL; at the port the gated pin ``core_clk`` and the free-running pin ``core_clk_aon``
     - 943 ps
     - 28.3 ps
   * - ``pcs_rx_clk_N``, ``pcs_tx_clk_N``
     - the PHY of port N
     - 1280 ps
     - 38.4 ps
   * - ``pclk``
     - APB
     - 10 ns
     - 300 ps
   * - ``scan_clk``
     - tester, shift only, carried on every clock pin of a port
     - 10 ns
     - 300 ps

Hold uncertainty is 8 ps on every clock. All clocks are mutually asynchronous. Every crossing goes through a
two-flop synchronizer (Gray-coded FIFO pointers, toggle handshakes, reset synchronizers).

Traffic model
-------------

A flit is 128 bits, one PCS word, and a beat is 512 bits, four flits. Flit 0 of a beat is its low 128 bits and is sent
first. A packet has 2 to 8 beats (8 to 32 flits), and its first flit is the routing header: destination, via node,
source, length, class and a header CRC. Each PCS word carries a 3-bit kind.

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - meaning
   * - 0
     - IDLE
     - no flit; dropped at the write side of the receive FIFO
   * - 1
     - CTRL
     - control flit (credit update or link start)
   * - 2, 3
     - H0, B0
     - class 0 head and body
   * - 4, 5
     - H1, B1
     - class 1 head and body
   * - 6, 7
     - A0, A1
     - padded body of class 0 or 1, part of a packet that a link restart cut short

IDLE words may stand between the words of a packet, because a sender may pause within one. The kind is protected by
the PCS's own coding and is taken as error-free. Bit errors in a header or a control flit are
caught by a CRC.

Class 0 carries every packet's first hop. The sprayer picks the first-hop port, and when the peer on that port is not
the destination, the header's via field is set to the peer. At the intermediate node the relay decision sends the
packet out on the direct port to its destination, in class 1. A class 1 packet is therefore always local where it
arrives, so class 1 depends only on ejection and relays can't deadlock. A class 1 packet that is not for the node is
dropped and counted.

A link carries 781.25 / 1060 = 0.737 flits per core cycle. Each port moves one flit per core cycle each way, so the
port is never the limit of its link.

Credit flow control
-------------------

A port's transit buffer is the receive buffer of its link. It holds 256 flits, shared by the two classes. The sender
counts the flits that each class has outstanding at the far end: ``use0`` and ``use1``, with ``free = 256 - use0 -
use1``. A class may start a packet of n flits when n flits are free and its own use stays at most 224, so each class
always keeps 32 flits, one largest packet, and class 1 never waits for class 0 space.

The pool has one owner, the port's credit unit. Class 0 is spent by the sprayer at the top and class 1 by the port's
own relay transmitter, across a registered boundary. If both debited the free count, both could see the same 32 free
flits in one cycle and commit 288 flits to a 256-flit buffer. The port therefore moves flits from ``free`` into class
0 by granting an allotment to the sprayer (``crd_grant``), and the sprayer spends only what it was granted. ``use0``
counts the unspent allotment, the flits in the injection queue and the flits outstanding at the far end.

The port grants while its link is up, in multiples of 4 flits, at most 32 flits a grant, never more than ``free`` or
than keeps ``use0`` within 224. Nor does it grant while the class 1 head at the front of the crossbar input buffer
fits within ``free`` and class 1's 224, so a grant never takes the space of a relay that can start. A head that is
short of credit does not stop grants, so relays that oversubscribe a link can't shut the host out of it. At most 32
flits stay unspent at the sprayer, one largest packet, so unspent class 0 allotment never takes more than 32 flits
from a class 1 stream. After a debit or a START the port waits 3 cycles before its next grant, because its limits are
two register stages behind the counters.

The transmitter sends control flits first and then data. Class 1 goes ahead of class 0 word by word, except that
once two class 1 packets have ended since the last class 0 packet, class 0 goes first at class 1 packet boundaries
until it ends a packet. While both classes have packets ready, a link therefore carries at least one host packet in
every three, and either class takes every slot that the other leaves.

The receiver returns freed flits in control flits that carry running totals per class (modulo 2^16), protected by a
CRC. The sender frees the difference between a total and the last total it saw, so a lost or corrupted control flit
loses nothing: the next one carries the total. A receiver sends an update once 32 flits are owed, or 128 core cycles
after anything became owed, and every 256 core cycles as a refresh while its clock runs. Before a port lets its clock
stop, it sends its final totals once more, so one lost update at the end of a burst is repaired. Credits outstanding at
the far end do not keep a port awake. At full rate an update then follows
every 32 data flits, so control takes about 3% of a link and data can fill 97% of it. A shorter timer would fire
before 32 flits are owed (32 flits take 43 core cycles at 0.737 flits a cycle) and take 4% of the link.

A flit's credit is freed when the flit leaves the transit buffer toward ejection or the crossbar, or when the port
drops it (bad header CRC, a class 1 packet that is not for this node, a relay with no direct port). The transit
buffer frees credits four at a time, one chunk (section `Transit buffer`_). Credits are counted by the class in which a
flit arrived, which the receive path carries beside the rewritten header, so a link's credits are conserved whatever
happens to a packet.

A relay that its direct port drops because that port's link is not up (section `Relays at a link that is not up`_)
changes no link's credits. Its flits freed their credits on the arrival link when they left the transit buffer toward
the crossbar, as every relay's flits do. On the direct link, class 1 credits are debited only when a head is admitted
(``use1`` grows by the packet's flits), and a dropped packet is never admitted. The direct port pops each dropped flit
from its crossbar input buffer and returns that entry to the crossbar with ``xin_credit``, as it does for a flit that it
sends. The credits of both links and of the crossbar input are therefore conserved.

Credit loop
~~~~~~~~~~~

One class must keep its link busy alone, so its 224 flits must cover the time from a debit to the return of that
credit. At 1.28 ns a flit the cap lasts 287 ns.

.. list-table::
   :header-rows: 1

   * - stage
     - time, ns
   * - whole-packet debit to transmit: pick, eight beats into the injection queue
     - 9.4
   * - transmit arbitration, full transmit FIFO (8 words), pointer synchronization
     - 16.0
   * - PHY transmit, 5 m cable, PHY receive
     - 65
   * - receive FIFO, check, rewrite, transit bypass, chunk completion
     - 10.4
   * - freed count to the port, update batching (32 flits at 0.737 flits a cycle)
     - 43.0
   * - control flit behind a full transmit FIFO, pointer synchronization
     - 14.0
   * - PHY transmit, 5 m cable, PHY receive
     - 65
   * - receive and decode at the sender, grant to the sprayer
     - 7.5
   * - a whole packet is debited before its first flit goes out: 31 more flit times
     - 39.7
   * - total
     - 270

270 ns is 211 flits, so the 224-flit cap leaves 13 flits (6%) of margin, and one class alone reaches full rate. The
batching row counts 43 core cycles, the time that 32 flits take to arrive at 0.737 flits a cycle.

Link start
~~~~~~~~~~

A reset of any domain on a link's path (``core_rst_n``, ``pcs_rx_rst_n_N`` or ``pcs_tx_rst_n_N`` at either node)
restarts that link. Either side's reset clears both sides of the asynchronous FIFOs, which stay empty until both sides
are out of reset. Each node counts its restarts modulo 8 and sends that count in every control flit, with an echo of
the last count that it saw from its peer. A START whose count differs from the last one seen is fresh. A core reset
sets both counts to 0.

.. list-table::
   :header-rows: 1

   * - state
     - what the port sends
     - how it leaves
   * - RESET
     - IDLE; control flits received are ignored
     - every reset on the link's path has ended
   * - SYNC
     - START every 33 core cycles, with ``ack`` set once the peer's START was seen; no data
     - a START with ``ack`` set whose echo equals the node's own count brings the link UP
   * - UP
     - data and updates
     - a START without ``ack``, or a fresh START, restarts the link; so does a reset

The other rules are these.

- A START received in SYNC records the peer's count, loads ``use0`` (its far part) and ``use1`` from the START's
  fields, sets its record of the peer's last totals to 0, and is answered with a START. A node's own running totals
  restart only at its own restart.
- A START with ``ack`` set and a known count, received in UP, is answered with an update and changes nothing.
- A START that restarts a link in UP is also taken as the peer's START of the new SYNC. Its fields are loaded, and the
  answer has ``ack`` set.
- An update received in SYNC after the peer's START means that the peer's answer was lost. The node asks again with a
  START without ``ack``, and the link does not come up on the update.
- A START's fields carry the flits that the node holds, plus those it freed since its last restart, because the
  running totals restart only at a restart.
- Data waits until the node's own pending START has gone out. Data words received in any state are kept, except when
  the receive FIFO is cleared. A body word with no open packet is dropped and frees its credit.

At a restart the receiver pads each class's open packet to its header length with A0 or A1 words of zero data, so
everything downstream sees whole packets. Padding follows a cleared receive FIFO, a START without ``ack``, a fresh
START, or a START received before the peer's START was seen. A transmit reset alone pads nothing, because the peer
pads at its own restart. A late body word of the cut packet itself takes the place of the next padding word, and its
data is discarded. A body word that arrives after the padded packet is complete has no open packet, so it is dropped
and its credit freed. A head of a class that is still being padded waits until that packet is complete, and the words
behind the waiting head wait with it. A node sends no START while it pads, so its next START leaves only once the
padding (up to 62 words, one a core cycle) is complete. That START counts every padding word, so the counts are the
same as if the padding had happened at once. Because the peer sends no data before this START brings it UP, no head
arrives while its class is still being padded. A padded local packet ends on ``m_axis`` with ``tlast`` and ``tuser``
set, and a padded relay keeps its A1 marking to its destination. The transmitter discards the rest of a packet that
it had started. It keeps the class 0 packets that it had not started, and it drops the class 1 packets that reach the
front of its crossbar input buffer before the link is UP again (section `Relays at a link that is not up`_).

These rules were model-checked before the RTL was final (the run records list the models, their sizes and what they
leave out). The models showed why the restart count is needed. Without it, a START answer that belongs to an earlier
restart, still in flight when a second restart begins, brings the link up with counts that the peer never loaded,
and a quiet link then ends with more flits counted than are held.

Forwarding
----------

Sprayer
~~~~~~~

The sprayer reads destination and length from a packet's header on ``s_axis`` and reads that destination's entry of
the active weight bank: eight 8-bit port weights. It drops a packet whose length field is 0, whose destination is
this node, or whose weights are all zero. For each port p it keeps a deficit ``d[p]``, the class 0 allotment
``a[p]``, and the free injection-queue beats ``room[p]``. The port's queue depth ``q[p]`` scales its weight.

.. list-table::
   :header-rows: 1

   * - step
     - rule
   * - eligible
     - ``w[p] != 0`` and ``a[p] >= flits`` and ``room[p] >= beats`` and the link is up
   * - effective weight
     - ``eff[p] = w[p] * (16 - q[p])``
   * - check cycle
     - ``S`` = sum of ``eff[p]`` over eligible ports; ``cand[p] = d[p] + eff[p]``
   * - pick cycle
     - pick the eligible port with the largest ``cand[p]`` (the lowest index on a tie); every eligible ``d[p]``
       becomes ``cand[p]``, then ``d[pick]`` is lowered by ``S``; ``a[pick]`` and ``room[pick]`` are debited

This is a smooth weighted round robin: over many packets each port gets a share of packets in proportion to its
effective weight, and the deficits stay within plus or minus ``S``. The sprayer decides at most one packet every two
cycles, and packets have at least two beats, so the ingress runs at one beat per cycle while enough ports are
eligible. Beats of the next packet are buffered while its pick is made.

The header is rewritten before the beats leave: the via field becomes the peer on the picked port (or ``0xFF`` when
that peer is the destination), the source becomes this node, and the class becomes 0. The port computes the header
CRC when it transmits.

Receive path
~~~~~~~~~~~~

Each port checks a header's CRC and decides:

.. list-table::
   :header-rows: 1

   * - header
     - outcome
   * - bad CRC
     - the head and every following word of its class up to the next head of that class are dropped; one drop counted
   * - class 0, destination is this node
     - local, to ejection with ``m_axis_tid`` = arrival port
   * - class 0, another destination with a valid direct port
     - relay in class 1 on the direct port, via ``0xFF``, CRC regenerated
   * - class 0, another destination with a valid direct port whose link is not up when the relay's head reaches the
       front of that port's crossbar input buffer
     - relayed to the direct port, which drops it whole and counts one drop in its own counter (section `Relays at a
       link that is not up`_)
   * - class 0, another destination without a direct port, or whose direct port is the arrival port
     - dropped and counted
   * - class 1, destination is this node
     - local
   * - class 1, another destination
     - dropped and counted

Every data word that the receive path drops frees its credit at once. Each port knows its own number from a pin
that the top ties (``cfg_port_index``), so a direct-port entry that points back at the arrival port, a software
error, drops the packet at the relay node rather than sending it back.

Relays at a link that is not up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A link is up only in the UP state of its link start (section `Link start`_), which the port reports on
``sts_link_up`` and the top in ``STATUS[7:0]``. In RESET and SYNC the link is not up: while a reset on its path lasts,
while it restarts, and for as long as its far node, its PHY or its cable keeps it from coming up. A link can go down
without software's knowledge, so a relay must never wait for one. If it did, it would fill the direct port's crossbar
input buffer, hold that crossbar output at a packet boundary, and stop every class 0 flit behind it in the arrival
port's transit queue until the link came back.

The direct port b applies these rules in its transmit arbiter, to the flit at the front of its crossbar input buffer.

- A class 1 head that is at the front in a cycle in which b's link is not up is dropped, together with every following
  flit of its packet up to its last. The port pops one flit a cycle and returns each entry to the crossbar. The packet
  is dropped whole even when the link comes up before its last flit has been popped.
- Each packet dropped this way counts once in port b's drop counter (``sts_drops``, ``DROPS[b]``), which also counts
  the drops of b's receive path. A drop of each kind in the same cycle counts two, and the counter saturates at 0xFFFF.
- A head that is at the front while the link is up waits for admission, as any class 1 head does. If the link leaves
  UP while the head still waits, the first rule drops it.
- A packet that has started on the link when the link leaves UP keeps the restart rules of section `Link start`_. The
  port discards the rest of it, the far node pads it, and no drop is counted.

Relays into port b flow again from the first cycle in which b's link is UP after a restart. A head that is at the
front in that cycle waits for admission. Port b's region runs while its link is not up (section `Clock trunk and
gating`_), so relays are dropped with gating on as well. The arrival port and its transit are not told of the drop.
Port b pops a dropped relay at one flit a cycle, faster than one arrival link delivers it (0.737 flits a cycle), so
the flits behind it in that arrival port's class 0 queue are not held up. Relays for b from several arrival ports
share b's crossbar output and its one flit a cycle, so two or more busy arrival links can still wait behind each
other there, though far less than behind a link that never drains.

These rules cover a link that leaves UP. A far node, PHY or cable that fails without a reset on the link's path and
without sending a START leaves the link UP, because a quiet line is normal while the far node's region is stopped.
Relays for such a link are admitted while its class 1 credits last and then wait for admission, holding the arrival
ports' class 0 queues, until the link restarts.

Transit buffer
~~~~~~~~~~~~~~

Each port's transit buffer is four ``fakeregfile_128x64`` used as two banks of 128 words of 128 bits, 256 flits. It is
allocated in chunks of four flits, and a flit's place in its chunk is its index in the packet modulo 4, which works
because every packet, padded or not, is a whole number of beats. Each class has its own queue, a linked list of
chunks, and a flit bypasses the buffer when its class queue is empty and its next stage can take it. A chunk's four
credits are returned when the flit at its last offset leaves, by bypass or by a read. The number of chunks in use
therefore never exceeds the outstanding credits divided by four, and 64 chunks always suffice.

The buffer reads at most one flit per core cycle, and a read reaches its output register three cycles later. A flit
that returns while the register is full waits in one of two landing slots. Each output may hold three flits at once in
the read pipeline, the landing slots and the register, so a class with a backlog gives its output a flit in every
cycle that the output takes one. That is 1.36 times a link's word rate, and a link behind a full transit buffer keeps
its full rate, less control words, once its output is free again.

Local packets go to ejection one packet at a time per port, so a class 0 and a class 1 local packet arriving
interleaved on one link never mix in one beat. Relays go to the crossbar, which takes each transit's flit into a
one-flit input register on that transit's clock and grants each output round robin at packet boundaries. When the
input register is empty, a flit passes it on its way to the output register, so the relay keeps its 9 cycles, and no
arbitration result returns to a transit within the cycle.

Injection queue
~~~~~~~~~~~~~~~

The injection queue holds 16 beats, two largest packets, and the sprayer masks a port without room for the whole
packet. A local packet starts on the link only when all its beats are in the queue. A host that pauses
``s_axis_tvalid`` within a packet could otherwise leave a half-sent class 0 packet on the link. At the next node that
packet, a relay, holds a crossbar output until its last flit (outputs are granted at packet boundaries), and every
other relay to that output, class 1 packets included, would then wait for the host. Because a packet must be complete
before it is sent, one largest packet of room would leave the link idle while the next packet loads: an 8-beat
packet drains in 43 core cycles, and the next one needs its eight beats and the pick in the meantime. Two packets of
room keep the link busy. The port reports its queue depth to the sprayer in pairs of beats (0 to 8).

Ejection
~~~~~~~~

Ejection gathers each port's local flits into beats and interleaves beats of different ports on ``m_axis``, marked by
``m_axis_tid``. Beats of one packet keep their order, and ``tlast`` marks a packet's last beat.

Relay pipeline
--------------

A relay takes at most 9 core cycles from the receive FIFO read to the other port's transmit FIFO write when nothing
contends, also when the other port's clock is stopped (section `Clock trunk and gating`_). Every stage ends in a
register.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - place
   * - 1
     - receive FIFO read
     - port A
   * - 2
     - header CRC check, relay lookup
     - port A
   * - 3
     - header rewrite
     - port A
   * - 4
     - ``rxo`` output register (the skid is bypassed when empty)
     - port A, inner edge
   * - 5
     - bypass register
     - transit A
   * - 6
     - crossbar output register
     - top, beside port B
   * - 7
     - ``xin`` input register
     - port B, inner edge
   * - 8
     - transmit arbitration
     - port B
   * - 9
     - transmit FIFO write
     - port B

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derivation
   * - transit buffer
     - 256 flits per link
     - credit loop of 180 flits, under the 224-flit class cap with 32 reserved for the other class
   * - PCS FIFOs
     - 8 words each way
     - covers the transmit FIFO's pointer round trip of about 6 cycles at full rate. The receive FIFO can't hold off
       the far node, so it has no full check and no read pointer returns. The longest stall of its read is a 6-cycle
       wake-up, in which 5 flits arrive, and padding never stalls it (section `Link start`_).
   * - injection queue
     - 16 beats
     - two largest packets: one is sent while the next, sent only when complete, loads
   * - receive skid
     - ``RX_SKID`` = 3 flits per class
     - covers the transit's clock-on handshake; 3 to 8 are accepted, and the trial synthesis picked 3, the value
       nearest the planned port size
   * - crossbar input (``xin``)
     - 6 flits
     - credit loop from the crossbar output register through the port and back, at one flit per cycle

Clock trunk and gating
----------------------

``core_clk`` enters mid-south, climbs the spine and branches east and west at each port row. Eighteen regional
gates stand at the ends of the trunk: one at each port's inner edge (it drives the port's ``core_clk`` pin), one at
each transit buffer, one for the sprayer and weight table, and one for ejection. The always-on region (clock control,
APB core side, each port's ``core_clk_aon`` pin) is fed from the ungated trunk. The crossbar's output registers for
port b run on port b's gated clock and stand beside it.

A region's enable is on when gating is disabled (``CONTROL.GATE_EN`` = 0), during and for 16 cycles after any reset
that affects it, while it is busy, while a producer has something for it, and for 16 cycles after the last of these.
A sender never presents a transfer to a region whose clock-on status is low. It raises that region's wake and waits.
The clock-on status rises with the region's enable register and falls one cycle before it, so a high status promises
gated edges at the end of this cycle and the next, and a transfer that starts while it is high always completes.
Each region's enable register is reset to on, because a synchronous reset can't reach a region whose clock is
stopped.

.. list-table::
   :header-rows: 1

   * - region
     - woken by
   * - port p
     - its receive FIFO holding words (seen on ``core_clk_aon``), its link not up, a sprayer pick, a relay head in
       another port's ``rxo`` register whose direct port is p, a crossbar flit for p, credits freed for it by its
       transit
   * - transit p
     - received flits waiting in port p, a flit in its crossbar input register
   * - sprayer and table
     - ``s_axis_tvalid``, a grant waiting in any port, an APB access to the weight table
   * - ejection
     - a transit holding a local flit, and any port's received flits waiting for its transit

A gated port resumes within 6 core cycles of its receive write pointer moving: two ``core_clk_aon`` synchronizer
stages (up to 3 cycles with the phase), the wake request register (1), the enable register (1), and the first gated
edge, which reads the FIFO (1). Awake, the FIFO is read 3 or 4 cycles after the pointer moves, by the phase, so the
stopped clock adds 2 cycles. The port bench, which drives the port's gated clock itself, counts core edges from the
pointer's write edge (one PCS cycle after the word is at the pins) to the first gated edge, which reads the FIFO. The
top bench sees neither and reports the latency of a packet sent to a stopped port, minus the same latency with the
port awake, plus 3 cycles. Where the awake read took 4 cycles in its phase, that figure reads one cycle low, so the top
bench's figure is an estimate and the port bench's count is the measurement.

A wake that arrives in the cycle in which a region's clock-on status has fallen but its enable is still on keeps the
enable on, and the status rises again in the next cycle.

A relay into a stopped port keeps the 9 cycles of the relay pipeline, because the relay decision wakes the direct
port before the flit reaches the crossbar. While a port's ``rxo_valid`` and ``rxo_head`` are high and its
``rxo_local`` is low, the top raises the wake of the region of port ``rxo_target``. The arrival port's transit may be
stopped as well. The receive skid loads ``rxo`` only while its registered copy of the transit's clock-on status is
high, so port a raises ``wake_transit`` from the receive FIFO read of a data word, in the cycle of the read. The
cycles, numbered as stages of the relay pipeline, are these.

.. list-table::
   :header-rows: 1

   * - cycle
     - arrival port a and its transit
     - direct port b's region
   * - 1
     - the head is read from a's receive FIFO, and ``wake_transit`` is loaded at the cycle's end
     - stopped
   * - 2
     - transit a's enable register and clock-on status are loaded on at the cycle's end
     - stopped
   * - 3
     - the receive skid samples transit a's clock-on status at the cycle's end
     - stopped
   * - 4
     - the relay head is loaded into a's ``rxo`` register
     - stopped
   * - 5
     - the head is in the ``rxo`` register, and the transit loads it into its bypass register at the cycle's end
     - the wake is high, and the enable register and the clock-on status are loaded on at the cycle's end
   * - 6
     - the crossbar offers the head to output b
     - the status is high, so the output takes the head, and the gated edge that ends the cycle loads the crossbar
       output register

The crossbar raises its own wake for b from the flit in the bypass register, one cycle later. Alone it would load
b's enable register at the end of cycle 6, and the head would wait one cycle in the crossbar's input register. Only
heads wake early. From the head's arrival in b's crossbar input buffer to its packet's last flit on the link, port b
is not idle and keeps its own region running. A transit wake taken from the read stage instead of the read would load
the skid's copy of the status at the end of cycle 4, and the head would wait one cycle in a's class 0 skid.

A relay that waits in the arrival port's transit buffer, behind its class queue or a taken crossbar output, reaches
the crossbar after cycle 6. The early wake then keeps b's region on for 16 more cycles, and if the region has stopped
again when the flit reaches the crossbar, the crossbar's wake restarts it and the flit waits for b's clock-on status
in the crossbar's input register.

.. list-table::
   :header-rows: 1

   * - segment
     - budget at SS
   * - ``core_clk`` pin to the farthest gate
     - 300 ps
   * - gate
     - 40 ps
   * - partition or region subtree
     - 150 ps
   * - insertion, limit
     - 595 ps
   * - skew across the top and all ports, limit
     - 100 ps
   * - PCS clocks, insertion and skew, limits
     - 350 ps, 80 ps

A gate sees its clock before the flops that compute its enable. Each enable register sits beside its gate and is
balanced with its region's flops (about 490 ps against the gate's 300 ps), so the enable path keeps about 580 ps after
uncertainty, setup, OCV and clock-to-output.

Resets
------

Each domain has its own asynchronous reset input, synchronized by two flops in the level that uses it. Logic uses
synchronous resets, because no ASAP7 scan flop has an asynchronous reset.

A reset of either side of a port's PCS FIFO puts the PCS side into reset at once, because the two flops that
synchronize the PCS side's reset have a clear, which the core side's reset and the PCS reset pin drive. The core side
starts the FIFO only when its copy of the PCS side's reset state shows the PCS side out of reset. That copy is a
two-flop synchronizer that the core side's own reset also clears at once, so it shows the PCS side out of reset only
after the PCS side has left a reset that began with the core side's. Flops with a clear stay out of the scan chains.

A PCS reset stops the PCS side at once, but the PCS side's pointer is cleared only from the core side's reset, through
a second synchronizer of the same kind. In the receive FIFO the read side therefore stops before the write pointer
goes to 0, and every word that it reads after a receive reset began was written before it. An open packet leaves with
the words that were read and then padding. The transmit FIFO clears its read pointer only from the write side's reset
in the same way. The PCS side writes or reads again only when both of its synchronizers have left reset.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``pcs_rx_rst_n_N``
     - port N's receive FIFO is cleared on both sides and link N restarts; open packets are padded; relays for port N
       are dropped until link N is UP; other ports run on
   * - ``pcs_tx_rst_n_N``
     - port N's transmit FIFO is cleared on both sides and sends IDLE; link N restarts; a started packet is discarded;
       relays for port N are dropped until link N is UP
   * - ``core_rst_n``
     - the core logic restarts, every register of the register table (Interface specification, Registers) returns to
       its reset value, all eight links restart and all FIFOs are cleared; ``s_axis_tready`` and ``m_axis_tvalid``
       are low; the weight SRAM and the held WEIGHT_LO keep their contents
   * - ``presetn``
     - the APB side of the handshake restarts; an access in progress is abandoned; core registers keep their values

No port accepts a transfer while the logic behind it is in reset. In a core reset, a port's ``sts_link_up``,
``sts_drops`` and ``sts_depth`` read zero from the edge on which ``sts_drops`` clears until the reset is released.

Floorplan
---------

Each port is a 2:1 rectangle at 58% utilization, with its PCS words on the outer short edge and its core bus on the
inner short edge, facing the spine. Four ports stack on the west of a central spine and four on the east, the east
ones mirrored. Beside each port its transit buffer stands as two mirrored pairs of ``fakeregfile_128x64``, each pair
facing its own controller strip (every pin of that macro is on its west edge). The spine's centre holds the crossbar,
clock control and APB; the sprayer, the weight table and ejection stand at its south end next to the stream pins.
Streams, APB and ``core_clk`` enter mid-south. Channels between blocks are at most 12 um.

The outlines were derived once, at RTL freeze, and are fixed numbers in the floorplan scripts from then on, so that a
small netlist change does not move them.

.. list-table::
   :header-rows: 1

   * - level
     - derivation
     - outline
   * - ``afwd_port``
     - 282 rows of 0.27 um give a 76.14 um core, twice as wide plus the two 0.54 um margins (153.36 um). The frozen
       netlist's cells, counted with their scan flops, and the taps fill 57.8% of it.
     - 154.44 x 77.22 um, 11,926 um2
   * - ``afwd_top``
     - height: 12 um south, four ports of 77.22 um with three 4 um gaps, 12 um north, in whole rows. Width: on each
       side 4 um edge, a port, a 12 um channel and a 53.4 um transit column, and a 50 um spine centre, in whole sites.
       The centre's free area was 55% used at freeze.
     - 497.772 x 345.06 um, 171,761 um2

Power
-----

The port's grid uses M1 and M2 rails with M5 and M6 straps, and its supply pins are on M6. The top adds M7 straps,
joined to the ports' M6 pins and to the SRAMs. Static IR drop is limited to 3% per rail, shared as 1% in the port and
2% in the top, with each SRAM counted at 2 mW. Each SRAM wrapper gates the macro's clock pins with its own read and
write enables, so an idle macro draws no clock power.

Constraints
-----------

Each level has one constraint file per mode, ``constraints/LEVEL.MODE.sdc``. Port delays count from the mean clock
arrival at the registers. Every crossing between clocks and every asynchronous reset input is bounded to one core
period without a hold check, and no clocks are grouped apart.

.. list-table::
   :header-rows: 1

   * - level and mode
     - pins
     - outside the level
   * - top, ``func``
     - ``s_axis_*`` inputs, ``m_axis_*`` outputs
     - 420 ps, 380 ps
   * - top, ``func``
     - PCS words of each port, both ways
     - 640 ps on that port's PCS clock
   * - top, ``func``
     - ``apb_*``
     - 5 ns
   * - top, ``func``
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode`` (static in this mode)
     - 100 ps
   * - top, ``shift``
     - every pin, on ``scan_clk``
     - 4 ns
   * - port, ``func``
     - PCS words, both ways
     - 640 ps
   * - port, ``func``
     - every core-bus pin (registered at the port's edge on both sides)
     - 566 ps, 60% of the period
   * - port, ``shift``
     - every pin, on ``scan_clk``
     - 5 ns

Inputs are driven by ``BUFx4_ASAP7_75t_R``; outputs see 10 fF at the top and 4 fF at the port. Transitions are
limited to 250 ps and fanout to 32. Derates are 5% early and late on cells and nets.

Test
----

In ``shift``, ``test_mode`` selects ``scan_clk`` at the root of every clock, holds every clock gate open through its
test enable, and bypasses the reset synchronizers. The regional gates and the SRAM gates take ``test_mode`` as their
test enable. The gates that synthesis infers for enabled registers take ``scan_en``, which is also high in shift: with
``test_mode`` they would stand open whenever the design runs on ``scan_clk`` with ``scan_en`` low, which turns every
enabled register into a free-running one. Flops are replaced by scan flops after the floorplan, and chains
are stitched by location after the first global placement: four per port and eight at the top. A chain stays within
one clock-tree branch or crosses it through a lockup latch, and no chain ends on a synchronizer's first stage.
