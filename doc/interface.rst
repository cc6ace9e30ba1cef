Astern-FWD interface specification
==================================

This document gives every pin and register of the two levels, fully enough to verify the design from its pins. Where
two requests can meet on one address or resource, the outcome is stated, or it is stated that the order is free.
Signals are active high unless their name ends in ``_n``. A pulse is high for one cycle of its clock.

Word formats
------------

PCS words
~~~~~~~~~

Each link carries one word per PCS clock cycle in each direction: 128 data bits and a 3-bit kind. The kinds are
listed in the specification's traffic model. An IDLE word carries no flit, and its data is ignored.

Header flit
~~~~~~~~~~~

.. csv-table::
   :header: bits, field, notes

   "[7:0]", dest, "destination node; tables are indexed by dest[5:0]. [7:6] must be 0, and the outcome of other values is free."
   "[15:8]", via, "intermediate node, ``0xFF`` for none"
   "[23:16]", src, "source node"
   "[26:24]", len, "beats minus 1; 1 to 7 are valid"
   "[27]", class, "0 or 1, equal to the class of the word's kind"
   "[31:28]", reserved, "carried unchanged"
   "[39:32]", crc, "header CRC over bits [31:0]"
   "[127:40]", payload, "carried unchanged"

A packet has ``4 * (len + 1)`` flits. The header CRC is CRC-8 with polynomial 0x07, initial value 0, no reflection
and no final inversion, over bits 31 down to 0, most significant bit first::

   crc = 8'h00;
   for (i = 31; i >= 0; i--) begin
     feedback = crc[7] ^ data[i];
     crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
   end

Control flit
~~~~~~~~~~~~

.. csv-table::
   :header: bits, field, notes

   "[3:0]", type, "1 UPDATE, 2 START; other values are ignored"
   "[4]", ack, "START only: the sender has seen the receiver's START"
   "[7:5]", count, "the sender's restart count, modulo 8"
   "[23:8]", field0, "UPDATE: running total of class 0 flits freed since the sender's last restart; START: class 0 flits held plus those freed since that restart"
   "[39:24]", field1, "the same for class 1"
   "[42:40]", echo, "the last restart count that the sender saw from its peer"
   "[47:43]", zero,
   "[55:48]", crc, "the same CRC-8 over bits [47:0], bit 47 first"
   "[127:56]", zero,

A control flit whose CRC fails is ignored. The link-start rules are in the specification's credit flow control.

Top level ``afwd_top``
----------------------

Pins
~~~~

.. csv-table::
   :header: pin, direction, width, clock, meaning

   "core_clk", in, 1, , "core clock, 943 ps"
   "core_rst_n", in, 1, async, "core reset"
   "pclk", in, 1, , "APB clock, 10 ns"
   "presetn", in, 1, async, "APB reset"
   "pcs_rx_clk_N", in, 1, , "receive clock of port N (N = 0 to 7), 1280 ps"
   "pcs_rx_rst_n_N", in, 1, async, "receive reset of port N"
   "pcs_rx_data_N", in, 128, pcs_rx_clk_N, "received word"
   "pcs_rx_kind_N", in, 3, pcs_rx_clk_N, "received kind"
   "pcs_tx_clk_N", in, 1, , "transmit clock of port N, 1280 ps"
   "pcs_tx_rst_n_N", in, 1, async, "transmit reset of port N"
   "pcs_tx_data_N", out, 128, pcs_tx_clk_N, "transmitted word, registered"
   "pcs_tx_kind_N", out, 3, pcs_tx_clk_N, "transmitted kind, IDLE when there is nothing to send"
   "s_axis_tdata", in, 512, core_clk, "ingress beat; in a packet's first beat, bits [127:0] are the header"
   "s_axis_tkeep", in, 64, core_clk, "ignored: beats are whole"
   "s_axis_tlast", in, 1, core_clk, "ignored: the header's len gives the length"
   "s_axis_tvalid", in, 1, core_clk, ""
   "s_axis_tready", out, 1, core_clk, "low while the sprayer's clock is stopped or in reset"
   "m_axis_tdata", out, 512, core_clk, "ejection beat"
   "m_axis_tkeep", out, 64, core_clk, "all ones"
   "m_axis_tlast", out, 1, core_clk, "last beat of a packet"
   "m_axis_tvalid", out, 1, core_clk, ""
   "m_axis_tready", in, 1, core_clk, ""
   "m_axis_tid", out, 3, core_clk, "arrival port"
   "m_axis_tuser", out, 1, core_clk, "the beat holds padded flits"
   "apb_paddr", in, 12, pclk, "byte address"
   "apb_psel, apb_penable, apb_pwrite", in, 1, pclk, "APB3"
   "apb_pwdata", in, 32, pclk, ""
   "apb_prdata", out, 32, pclk, ""
   "apb_pready", out, 1, pclk, "low until the core side has done the access"
   "apb_pslverr", out, 1, pclk, "an undefined address"
   "scan_clk", in, 1, , "shift clock, 10 ns"
   "test_mode", in, 1, static, "1 in shift"
   "scan_en", in, 1, scan_clk, "1 in shift"
   "scan_in", in, 40, scan_clk, "chains 4p to 4p+3 run through port p, 32 to 39 through the top"
   "scan_out", out, 40, scan_clk, ""

Ingress and ejection
~~~~~~~~~~~~~~~~~~~~

A packet on ``s_axis`` has exactly ``len + 1`` beats, counted from its header. ``tlast`` and ``tkeep`` are not read.
A packet that the sprayer drops (len 0, destination equal to ``NODE_ID``, or no non-zero weight) is accepted and
discarded, and ``SPRAY_DROPS`` counts it. A host may pause ``s_axis_tvalid`` within a packet, and nothing else waits
for it.

``m_axis`` follows AXI4-Stream: once ``tvalid`` is high, the beat stays unchanged until ``tready``. Beats of one packet
come in order with one ``tid``, and ``tlast`` is set on the last. Beats of packets from different ports may
interleave; their order is free. Each port has at most one packet open on ``m_axis`` at a time, so a class 0 and a
class 1 local packet arriving interleaved on one link leave one after the other. Each class keeps its order, and the
order between the classes is free.

Registers
~~~~~~~~~

Registers are 32 bits wide at byte addresses. Unused bits read as 0 and ignore writes.

.. csv-table::
   :header: address, name, access, reset, fields

   "0x000", ID, RO, 0x41465701, "constant"
   "0x004", NODE_ID, RW, 0, "[5:0] this node's number; copied to every port"
   "0x008", CONTROL, RW, 0, "[0] GATE_EN, regional clock gating allowed"
   "0x00C", SWAP, "W1, RO", 0, "write [0] = 1 to swap weight banks; read [0] swap pending, [1] active bank"
   "0x010", STATUS, RO, , "[7:0] link up per port; [15:8] port region clocks running; [23:16] transit region clocks running; [24] sprayer clock running; [25] ejection clock running"
   "0x014", SPRAY_DROPS, RO, 0, "[15:0] packets dropped by the sprayer, saturating"
   "0x020 + 4p", PEER_ID[p], RW, 0, "[5:0] the node at the far end of port p's link"
   "0x040 + 4p", DROPS[p], RO, 0, "[15:0] packets dropped by port p: received packets that its receive path drops, and relays for its link dropped while the link is not up; saturating"
   "0x100 + 4d", DIRECT[d], RW, 0, "[3] valid, [2:0] direct port to node d; copied to every port"
   "0x400 + 8d", WEIGHT_LO[d], RW, , "shadow weights of destination d for ports 0 to 3, byte p for port p"
   "0x404 + 8d", WEIGHT_HI[d], RW, , "shadow weights of destination d for ports 4 to 7"

Any other address returns ``pslverr`` = 1 and read data 0, and has no effect.

An APB transfer crosses to ``core_clk`` by a request and acknowledge toggle handshake, and ``pready`` stays low until
the core side has done it. Accesses take effect in program order. The assertion of ``core_rst_n`` takes ``pready`` low at
once, without waiting for ``pclk``, so a transfer completes only at a ``pclk`` edge at which ``core_rst_n`` is high. A transfer that a core reset catches is withdrawn, whether or not the core side has done it, and performed again
after the reset, on the reset registers. After either side's reset the bridge takes no transfer for 127 core cycles
(``pready`` stays low), and a waiting transfer completes within 133 core cycles and 7 ``pclk`` cycles of the release
of ``core_rst_n`` alone, and within 133 core cycles and 10 ``pclk`` cycles of the later release in every other case.
These figures do not cover WEIGHT and SWAP accesses, which also wait for the sprayer. ``presetn`` abandons a transfer
in progress, which may or may not have taken effect.

Each reset input must stay asserted for at least four cycles of every clock that samples it: ``core_rst_n`` 4 core
cycles, ``pcs_rx_rst_n_N`` and ``pcs_tx_rst_n_N`` 4 PCS cycles, ``presetn`` 4 ``pclk`` cycles. The ports' reset
synchronizers run on ``core_clk_aon``, so a pulse on a stopped port is not missed. Words that reach ``pcs_rx_data_N``
in the first five PCS cycles after ``pcs_rx_rst_n_N`` rises may be discarded, as during the reset, and so may the words
that arrive before the padding of a packet that was open at the reset is complete. The link restart accounts for them.

Outcomes where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: case, outcome

   "APB and the sprayer on the weight SRAM", "The sprayer's header read has priority. An APB access takes the next free cycle; the sprayer reads at most every other cycle, so the access waits at most 2 core cycles there."
   "WEIGHT_LO then WEIGHT_HI", "A write of LO is held in a register and changes nothing else. A write of HI writes the whole shadow entry {HI, held LO}. Reads of LO or HI read the shadow entry from the SRAM. The held LO keeps its value over either reset and is unknown after power-up."
   "swap during a packet", "A packet uses the bank that was active when its header was read. A SWAP write wakes the sprayer, and its pready returns once the request has reached it. The banks flip in the first cycle without a header read, within 3 core cycles of the request reaching the sprayer and before the SWAP write's pready returns, whether or not traffic flows. SWAP[0] reads 1 until then. A WEIGHT access after SWAP[0] reads 0 goes to the new shadow bank."
   "partial update, then swap", "After a swap the shadow bank is the bank that was active, with its old entries. Software writes every shadow entry it uses before a swap; an entry it did not write keeps the weights it had two swaps earlier."
   "config write during traffic", "A DIRECT or NODE_ID write has reached every port before its pready returns, and takes effect for headers checked after that. A packet whose decision is made keeps it."
   "grant and debit of one port in one cycle", "Both take effect: the allotment becomes a + grant - flits."
   "two freed chunks of one class in one cycle", "The transit counts frees and sends at most one crd_free pulse per class per cycle; the rest follow in later cycles."
   "header with a good CRC and len 0", "Dropped and counted at the port, its credit freed; at the sprayer it is one beat, dropped and counted."
   "class bit that differs from the kind", "The kind decides the class; the header's class bit is rewritten for relays and otherwise carried."
   "two classes arriving together", "One link delivers one word a cycle, so the classes alternate word by word. Each class keeps its packet order. Local packets of both classes leave on m_axis one whole packet after the other."
   "relays from several ports to one output", "Round robin among the inputs, at packet boundaries; one input keeps the output until its packet's last flit."
   "relay into a port whose region is stopped", "The relay head wakes the direct port from the arrival port's rxo register, so the relay takes as many core cycles as into a running port when nothing contends (specification, relay pipeline and clock trunk and gating)."
   "relay for a link that is not up", "Link p is not up while STATUS[p] reads 0 (link start in RESET or SYNC). A relay whose head reaches the front of port p's crossbar input buffer while link p is not up is dropped whole and counted in DROPS[p], not in the arrival port's DROPS. A head that waited for admission is dropped when the link leaves UP. A packet already started on the link is cut and padded at the far node, and is not counted. From the first cycle in which link p is UP again, relays for p wait for admission and are sent as before. No link's credits change (specification, relays at a link that is not up)."
   "receive drop and relay drop at one port in one cycle", "Both are counted: DROPS[p] grows by 2, and stops at 0xFFFF."
   "local beats from several ports", "Round robin among ports with a beat ready; the order between ports is free."

Port partition ``afwd_port``
----------------------------

The port's core-side pins are synchronous to ``core_clk``, the gated clock of its region, unless marked ``aon``
(``core_clk_aon``, the free-running clock of the same root). Every output is driven by a register, and no ready
crosses the partition boundary: flow control uses credits and clock-on status.

.. csv-table::
   :header: pin, direction, width, meaning

   "core_clk", in, 1, "gated core clock"
   "core_clk_aon", in, 1, "free-running core clock"
   "core_rst_n", in, 1, "asynchronous core reset, synchronized on core_clk_aon"
   "pcs_rx_clk, pcs_rx_rst_n", in, 1, "receive clock and its asynchronous reset"
   "pcs_tx_clk, pcs_tx_rst_n", in, 1, "transmit clock and its asynchronous reset"
   "pcs_rx_data, pcs_rx_kind", in, "128, 3", "received word"
   "pcs_tx_data, pcs_tx_kind", out, "128, 3", "transmitted word"
   "inj_valid", in, 1, "a beat from the sprayer; only while the port's clock runs"
   "inj_data", in, 512, "the beat; in a head beat flit 0 is the rewritten header without CRC"
   "inj_head, inj_last", in, 1, "first and last beat of a packet"
   "inj_credit", out, 1, "pulse: a beat left the injection queue (16 beats), or was discarded at a link restart"
   "xin_valid", in, 1, "a class 1 relay flit from the crossbar; only while the port's clock runs. A packet whose head reaches the front of the xin entries while the link is not up is dropped whole"
   "xin_data", in, 128, "the flit; a head is already rewritten"
   "xin_head, xin_last", in, 1, "first and last flit of the packet"
   "xin_abort", in, 1, "padded flit, sent on the link as A1"
   "xin_credit", out, 1, "pulse: an xin entry is free (6 entries)"
   "rxo_valid", out, 1, "a received flit to the transit controller; only while wake_transit_on"
   "rxo_data", out, 128, "the flit, relays rewritten"
   "rxo_head, rxo_last", out, 1, "first and last flit of the packet"
   "rxo_class", out, 1, "arrival class"
   "rxo_local", out, 1, "the packet is for this node"
   "rxo_target", out, 3, "direct port of a relay; the top wakes that port's region while rxo_valid and rxo_head are high and rxo_local is low"
   "rxo_abort", out, 1, "padded flit"
   "rxo_credit", in, 2, "pulse on bit c: a receive skid entry of class c is free"
   "crd_grant_valid", out, 1, "class 0 allotment granted to the sprayer; only while wake_sprayer_on"
   "crd_grant_count", out, 6, "flits granted, 1 to 32"
   "crd_free", in, 2, "pulse on bit c: the top freed 4 flits of arrival class c"
   "sts_depth", out, 4, "injection queue depth in pairs of beats, rounded down (0 to 8)"
   "sts_idle", out, 1, "nothing held, owed or in flight in the port's core_clk logic"
   "sts_link_up", out, 1, "the link is UP"
   "sts_drops", out, 16, "dropped packets, saturating: packets that the receive path drops and class 1 packets from xin dropped while the link is not up, both counted when they fall in one cycle"
   "cfg_valid", in, 1, "aon: configuration write"
   "cfg_addr", in, 7, "aon: 0x00 to 0x3F DIRECT[d], 0x40 NODE_ID"
   "cfg_wdata", in, 8, "aon: DIRECT: [3] valid, [2:0] port; NODE_ID: [5:0]"
   "cfg_port_index", in, 3, "static: this port's number, tied by the top"
   "wake_req", out, 1, "aon: the port's region must run"
   "wake_transit", out, 1, "received flits wait for the transit's clock"
   "wake_sprayer", out, 1, "a grant waits for the sprayer's clock"
   "wake_transit_on, wake_sprayer_on", in, 1, "that consumer's clock runs"
   "test_mode, scan_en", in, 1, "test"
   "scan_in, scan_out", "in, out", 4, "four scan chains"

The credit unit's counters, the link state and the decisions of the receive path are specified in the
specification's credit flow control and forwarding sections, and the port bench checks them at these pins.
