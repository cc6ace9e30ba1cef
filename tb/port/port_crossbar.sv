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
  input  logic         xin_credit,
  output logic         xin_valid,
  output logic [127:0] xin_data,
  output logic         xin_head,
  output logic         xin_last,
  output logic         xin_abort,
  output logic         wake_port
);

  localparam int XIN_ENTRIES = 6;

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

  // queue a relay, padded from pad_from
  function automatic void queue(input afwd_packet packet, input int pad_from = 0);
    waiting.push_back(packet);
    waiting_pad.push_back(pad_from);
  endfunction

  function automatic void expect_on_link(input afwd_packet packet, input bit padded);
    afwd_expect entry;
    if (drop_expected) begin
      board().expect_drop(packet, PORT);
      return;
    end
    entry = board().make(packet, padded ? EXPECT_PADDED : EXPECT_EXACT);
    entry.sinks = 1 << PORT;
    entry.headers[PORT] = packet.flits[0];
    packet.sent_time = $realtime;
    board().add(entry);
  endfunction

  // Act only on the port's gated edges, like the crossbar's output register.
  always @(posedge clock) begin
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
    end else if (running) begin

      // count freed entries
      if (xin_credit) begin
        credits++;
        if (credits > XIN_ENTRIES)
          fail($sformatf("port %0d returned more xin credits than flits sent", PORT));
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
