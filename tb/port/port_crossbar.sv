// Crossbar output model for one port
`timescale 1ns/1ps

module port_crossbar
  import afwd_ref_pkg::*;
#(
  parameter int PORT = 2
) (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         running,
  input  logic         port_on,
  input  logic         link_up,
  input  logic [15:0]  drop_count,
  input  logic         xin_credit,
  output logic         xin_valid,
  output logic [127:0] xin_data,
  output logic         xin_head,
  output logic         xin_last,
  output logic         xin_abort,
  output logic         wake_port
);

  localparam int XIN_ENTRIES = 6;

  // verdicts on a relay head when it leaves the front of the xin entries
  localparam int RELAY_KEPT = 0;
  localparam int RELAY_DROPPED = 1;
  localparam int RELAY_EDGE = 2;

  // settings
  bit enabled = 1'b0;
  int gap_permille = 0;
  bit drop_expected = 1'b0;

  // state
  afwd_packet waiting[$];
  int waiting_pad[$];
  afwd_packet current;
  bit active = 1'b0;
  int current_pad = 0;
  int flit = 0;
  int credits = 0;
  int sent_packets = 0;

  // running edges of the port, with sts_link_up as sampled at each
  longint cycle = 0;
  bit link_seen[$] = '{1'b0};
  logic [15:0] last_drops = '0;
  longint drop_rises[$];

  // flits in the xin entries, oldest first
  int entry_tag[$];
  bit entry_head[$];
  longint entry_cycle[$];
  longint front_cycle = 0;

  // verdicts since the last reset, in the order the heads left the front
  bit in_reset = 1'b0;
  int judged_tag[$];
  int verdict[int];
  longint verdict_cycle[int];
  realtime verdict_time[int];
  bit registered_drop[int];
  bit counted_drop[int];
  int match_index = 0;
  int rise_index = 0;
  int dropped_packets = 0;
  int edge_packets = 0;

  // queue a relay, padded from pad_from
  function automatic void queue(input afwd_packet packet, input int pad_from = 0);
    waiting.push_back(packet);
    waiting_pad.push_back(pad_from);
  endfunction

  function automatic void expect_on_link(input afwd_packet packet, input bit padded);
    afwd_expect entry;
    if (drop_expected) begin
      board().expect_drop(packet, PORT);
      registered_drop[packet.tag] = 1;
      return;
    end
    entry = board().make(packet, padded ? EXPECT_PADDED : EXPECT_EXACT);
    entry.sinks = 1 << PORT;
    entry.headers[PORT] = packet.flits[0];
    packet.sent_time = $realtime;
    board().add(entry);
  endfunction

  // Judge a relay head that has left the front of the xin entries. Its flits were written one edge after the model
  // sent them, so the head was at the front from cycle front, and it was popped in cycle popped, one cycle before
  // its credit was seen. The specification gives no pin timing for xin_credit, so the link is read one cycle either
  // side of the pop, and a head popped next to a change of sts_link_up is judged by whether it reached the link.
  function automatic void judge(input int tag, input longint front, input longint popped);
    bit down;
    bit up;
    afwd_scoreboard view;
    view = board();

    // check the wait at the front
    for (longint n = front + 1; n <= popped - 2; n++)
      if (!link_seen[n]) begin
        fail($sformatf("port %0d kept relay %0d at the front of xin for %0d cycles with the link not up", PORT, tag,
                       popped - n));
        break;
      end

    // read the link around the pop
    down = 1;
    up = 1;
    for (longint n = popped - 1; n <= popped + 1; n++) begin
      if (link_seen[n])
        down = 0;
      else
        up = 0;
    end
    verdict[tag] = up ? RELAY_KEPT : down ? RELAY_DROPPED : RELAY_EDGE;
    verdict_cycle[tag] = cycle;
    verdict_time[tag] = $realtime;
    judged_tag.push_back(tag);

    // expect a drop
    if (down) begin
      dropped_packets++;
      if (!registered_drop.exists(tag) && view.pending.exists(tag)) begin
        view.pending[tag].mode = EXPECT_DROP;
        view.pending[tag].drop_port = PORT;
        view.expected_drops[PORT]++;
      end
    end else if (up && registered_drop.exists(tag)) begin
      fail($sformatf("relay %0d was sent to be dropped at port %0d but met an up link", tag, PORT));
    end else if (!up) begin
      edge_packets++;
    end
  endfunction

  // Match each dropped head to one rise of sts_drops, seen one edge after its credit. Rises that match no head
  // are the receive path's drops.
  function automatic void match_drops(input bit all);
    int tag;
    bit counted;
    while (match_index < judged_tag.size() &&
           (all || verdict_cycle[judged_tag[match_index]] + 2 < cycle)) begin
      tag = judged_tag[match_index];
      match_index++;
      if (verdict[tag] == RELAY_KEPT)
        continue;
      while (rise_index < drop_rises.size() && drop_rises[rise_index] < verdict_cycle[tag])
        rise_index++;
      counted = rise_index < drop_rises.size() && drop_rises[rise_index] <= verdict_cycle[tag] + 2;
      if (counted)
        rise_index++;
      counted_drop[tag] = counted;
      if (verdict[tag] == RELAY_DROPPED && !counted)
        fail($sformatf("relay %0d dropped at port %0d with the link not up was not counted in sts_drops", tag, PORT));
    end
  endfunction

  // return an xin entry
  function automatic void take_credit();
    int tag;
    bit head;
    longint sent;
    if (entry_tag.size() == 0)
      return;
    tag = entry_tag.pop_front();
    head = entry_head.pop_front();
    sent = entry_cycle.pop_front();
    if (head)
      judge(tag, sent + 2 > front_cycle ? sent + 2 : front_cycle, cycle - 1);
    front_cycle = cycle;
  endfunction

  // Act only on the port's gated edges, like the crossbar's output register.
  always @(posedge clock) begin

    // record the link and the drop counter
    if (running) begin
      cycle++;
      link_seen.push_back(link_up === 1'b1);
      if (!$isunknown(drop_count)) begin
        if (drop_count > last_drops)
          repeat (int'(drop_count - last_drops))
            drop_rises.push_back(cycle);
        last_drops = drop_count;
      end
    end

    if (!reset_n) begin
      xin_valid <= 1'b0;
      xin_head <= 1'b0;
      xin_last <= 1'b0;
      xin_abort <= 1'b0;
      wake_port <= 1'b0;
      credits = XIN_ENTRIES;
      if (active)
        board().allow_loss_tag(current.tag);
      active = 0;

      // A core reset empties the xin entries and clears sts_drops, uncounted.
      foreach (entry_tag[i])
        board().allow_loss_tag(entry_tag[i]);
      entry_tag.delete();
      entry_head.delete();
      entry_cycle.delete();
      front_cycle = cycle;
      if (!in_reset) begin
        judged_tag.delete();
        drop_rises.delete();
        match_index = 0;
        rise_index = 0;
      end
      in_reset = 1;
    end else if (running) begin
      in_reset = 0;
      match_drops(0);

      // count freed entries
      if (xin_credit) begin
        credits++;
        if (credits > XIN_ENTRIES)
          fail($sformatf("port %0d returned more xin credits than flits sent", PORT));
        take_credit();
      end

      // take the next relay
      if (!active && enabled && waiting.size() > 0) begin
        current = waiting.pop_front();
        active = 1;
        current_pad = waiting_pad.pop_front();
        flit = 0;
      end

      // send one flit
      xin_valid <= 1'b0;
      xin_head <= 1'b0;
      xin_last <= 1'b0;
      xin_abort <= 1'b0;
      if (active && port_on && credits > 0 && $urandom_range(999) >= gap_permille) begin
        xin_valid <= 1'b1;
        xin_head <= flit == 0;
        xin_last <= flit == current.num_flits() - 1;
        if (current_pad > 0 && flit >= current_pad) begin
          xin_abort <= 1'b1;
          xin_data <= '0;
        end else begin
          xin_abort <= 1'b0;
          xin_data <= current.flits[flit];
        end
        if (flit == 0)
          expect_on_link(current, current_pad > 0);
        entry_tag.push_back(current.tag);
        entry_head.push_back(flit == 0);
        entry_cycle.push_back(cycle);
        credits--;
        if (flit == current.num_flits() - 1) begin
          sent_packets++;
          active = 0;
        end else begin
          flit++;
        end
      end
      wake_port <= active || (enabled && waiting.size() > 0);
    end else begin
      wake_port <= active || (enabled && waiting.size() > 0);
    end
  end

endmodule
