// Sprayer model for one port
`timescale 1ns/1ps

module port_sprayer
  import afwd_ref_pkg::*;
#(
  parameter int PORT = 2
) (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         running,
  input  logic         port_on,
  input  logic         port_next,
  input  logic         link_up,
  input  logic         crd_grant_valid,
  input  logic [5:0]   crd_grant_count,
  input  logic         inj_credit,
  input  logic [3:0]   sts_depth,
  output logic         inj_valid,
  output logic [511:0] inj_data,
  output logic         inj_head,
  output logic         inj_last,
  output logic         wake_port,
  output logic         busy,
  output logic         host_valid
);

  localparam int ALLOTMENT_MAX = 32;
  localparam int GRANT_MAX = 32;
  localparam int INJ_ROOM = 16;
  localparam int SETTLE_CYCLES = 24;

  // settings
  bit enabled = 1'b0;
  int pause_tag = -1;
  int pause_after = 0;
  int pause_cycles = 0;

  // state
  afwd_packet waiting[$];
  afwd_packet current;
  bit active = 1'b0;
  int allotment = 0;
  int room = 0;
  int beat = 0;
  int pause_left = 0;
  int grants = 0;
  int injected = 0;
  int allotment_peak = 0;
  int unsettled = 0;
  int handed = 0;
  realtime complete_time[int];

  function automatic void queue(input afwd_packet packet);
    waiting.push_back(packet);
  endfunction

  // expect the packet on the link
  function automatic void expect_on_link(input afwd_packet packet);
    afwd_expect entry;
    entry = board().make(packet, EXPECT_EXACT);
    entry.sinks = 1 << PORT;
    entry.headers[PORT] = packet.flits[0];
    packet.sent_time = $realtime;
    board().add(entry);
  endfunction

  // Leave a wrong CRC in the head beat, because the port must generate it.
  function automatic logic [511:0] beat_data(input afwd_packet packet, input int index);
    logic [511:0] data;
    data = packet.beat(index);
    if (index == 0)
      data[39:32] = data[39:32] ^ 8'hA5;
    return data;
  endfunction

  // wake on host data
  always @(posedge clock)
    host_valid <= enabled && waiting.size() > 0;

  always @(posedge clock) begin
    if (!reset_n) begin
      inj_valid <= 1'b0;
      inj_head <= 1'b0;
      inj_last <= 1'b0;
      allotment = 0;
      room = INJ_ROOM;
      beat = 0;
      pause_left = 0;
      if (active)
        board().allow_loss_tag(current.tag);
      active = 0;
      wake_port <= 1'b0;
      busy <= 1'b0;
    end else if (running) begin

      // take grants and credits
      if (crd_grant_valid) begin
        grants++;
        if (crd_grant_count == 0 || crd_grant_count > GRANT_MAX)
          fail($sformatf("port %0d grant of %0d flits (allowed 1..%0d)", PORT, crd_grant_count, GRANT_MAX));
        allotment = allotment + crd_grant_count;
        if (allotment > ALLOTMENT_MAX)
          fail($sformatf("port %0d granted %0d unspent flits to the sprayer (at most %0d)", PORT, allotment,
                         ALLOTMENT_MAX));
        if (allotment > allotment_peak)
          allotment_peak = allotment;
      end
      if (inj_credit) begin
        room++;
        if (room > INJ_ROOM)
          fail($sformatf("port %0d returned more injection credits than beats sent", PORT));
      end

      // check the queue depth
      handed = INJ_ROOM - room - (active ? current.beats - beat : 0);
      unsettled = inj_valid || inj_credit || int'(sts_depth) == handed / 2 ? 0 : unsettled + 1;
      if (int'(sts_depth) > (handed + 1) / 2)
        fail($sformatf("port %0d sts_depth %0d with %0d beats handed over and not credited", PORT, sts_depth,
                       handed));
      if (unsettled == SETTLE_CYCLES)
        fail($sformatf("port %0d sts_depth stays %0d with %0d beats handed over and not credited", PORT, sts_depth,
                       handed));

      // pick the next packet
      if (!active && enabled && waiting.size() > 0 && link_up) begin
        if (allotment >= waiting[0].num_flits() && room >= waiting[0].beats) begin
          current = waiting.pop_front();
          active = 1;
          allotment = allotment - current.num_flits();
          room = room - current.beats;
          if (allotment < 0)
            fail($sformatf("port %0d sprayer allotment went negative", PORT));
          beat = 0;
          pause_left = 0;
          expect_on_link(current);
        end
      end

      // send one beat
      inj_valid <= 1'b0;
      inj_head <= 1'b0;
      inj_last <= 1'b0;
      if (active && pause_left > 0) begin
        pause_left--;
      end else if (active && port_on && port_next) begin
        inj_valid <= 1'b1;
        inj_data <= beat_data(current, beat);
        inj_head <= beat == 0;
        inj_last <= beat == current.beats - 1;
        if (beat == current.beats - 1) begin
          complete_time[current.tag] = $realtime;
          injected++;
          active = 0;
        end else begin
          beat++;
          if (current.tag == pause_tag && beat == pause_after) begin
            pause_left = pause_cycles;
          end
        end
      end

      // request the port clock
      wake_port <= active;
      busy <= active || waiting.size() > 0 || room != INJ_ROOM;
    end else begin

      // refuse offers while stopped
      if (crd_grant_valid)
        fail($sformatf("port %0d grant while the sprayer clock is stopped", PORT));
      if (inj_credit)
        fail($sformatf("port %0d injection credit while the sprayer clock is stopped", PORT));
    end
  end

endmodule
