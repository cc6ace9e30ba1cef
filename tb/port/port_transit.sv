// Transit controller model for one port
`timescale 1ns/1ps

module port_transit
  import afwd_ref_pkg::*;
#(
  parameter int PORT = 2
) (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         running,
  input  logic         port_on,
  input  logic         port_next,
  input  logic         rxo_valid,
  input  logic [127:0] rxo_data,
  input  logic         rxo_head,
  input  logic         rxo_last,
  input  logic         rxo_class,
  input  logic         rxo_local,
  input  logic [2:0]   rxo_target,
  input  logic         rxo_abort,
  output logic [1:0]   rxo_credit,
  output logic [1:0]   crd_free,
  output logic         wake_port,
  output logic         busy
);

  // settings
  int leave_delay = 4;
  bit stall = 1'b0;

  // packets being gathered
  logic [127:0] gather_flits[2][$];
  bit gather_pad[2][$];
  bit gather_local[2] = '{default: 1'b0};
  logic [2:0] gather_target[2];
  realtime gather_time[2] = '{default: 0.0};
  int gather_length[2] = '{default: 0};

  // held flits and frees
  longint leave_cycle[2][$];
  bit chunk_end[2][$];
  int held[2] = '{default: 0};
  int held_peak = 0;
  int owed_free[2] = '{default: 0};
  int owed_credit[2] = '{default: 0};
  longint cycle = 0;
  int flits_taken[2] = '{default: 0};
  int packets_taken = 0;
  int frees_sent[2] = '{default: 0};
  int padded_packets = 0;

  function automatic void clear_state();
    for (int c = 0; c < 2; c++) begin
      gather_flits[c].delete();
      gather_pad[c].delete();
      leave_cycle[c].delete();
      chunk_end[c].delete();
      held[c] = 0;
      owed_free[c] = 0;
      owed_credit[c] = 0;
    end
  endfunction

  function automatic int outstanding();
    return held[0] + held[1] + owed_free[0] + owed_free[1] + owed_credit[0] + owed_credit[1] +
           gather_flits[0].size() + gather_flits[1].size();
  endfunction

  // check a whole packet
  function automatic void finish_packet(input int arrival_class);
    int tag;
    int sink;
    afwd_scoreboard scoreboard;
    scoreboard = board();
    tag = header_tag(gather_flits[arrival_class][0]);
    if (scoreboard.pending.exists(tag) && scoreboard.pending[tag].packet.class_bit != arrival_class)
      fail($sformatf("port %0d rxo_class %0d for %s", PORT, arrival_class, scoreboard.pending[tag].packet.describe()));
    sink = gather_local[arrival_class] ? HOST : int'(gather_target[arrival_class]);
    for (int i = 0; i < gather_pad[arrival_class].size(); i++)
      if (gather_pad[arrival_class][i]) begin
        padded_packets++;
        break;
      end
    scoreboard.observe(sink, PORT, gather_flits[arrival_class], gather_pad[arrival_class],
                       gather_time[arrival_class]);
    gather_flits[arrival_class].delete();
    gather_pad[arrival_class].delete();
    packets_taken++;
  endfunction

  // take one rxo flit
  function automatic void take_flit();
    int c;
    int offset;
    c = int'(rxo_class);
    if (rxo_head) begin
      if (gather_flits[c].size() != 0)
        fail($sformatf("port %0d rxo head in class %0d while a packet of %0d flits is open", PORT, c,
                       gather_flits[c].size()));
      gather_flits[c].delete();
      gather_pad[c].delete();
      gather_local[c] = rxo_local;
      gather_target[c] = rxo_target;
      gather_time[c] = $realtime;
      gather_length[c] = rxo_abort ? 0 : packet_flits(rxo_data);
      if (rxo_abort)
        fail($sformatf("port %0d rxo head flit marked as padding", PORT));
    end else begin
      if (gather_flits[c].size() == 0)
        fail($sformatf("port %0d rxo body flit in class %0d with no open packet", PORT, c));
      if (rxo_local != gather_local[c] || (!rxo_local && rxo_target != gather_target[c]))
        fail($sformatf("port %0d rxo_local/rxo_target changed inside a packet", PORT));
      if (rxo_abort && rxo_data !== '0)
        fail($sformatf("port %0d padded rxo flit carries data %h", PORT, rxo_data));
    end
    offset = gather_flits[c].size();
    gather_flits[c].push_back(rxo_data);
    gather_pad[c].push_back(rxo_abort);
    if (rxo_last != (offset + 1 == gather_length[c]))
      fail($sformatf("port %0d rxo_last %0d at flit %0d of a %0d-flit packet", PORT, rxo_last, offset,
                     gather_length[c]));
    flits_taken[c]++;
    held[c]++;
    if (held[0] + held[1] > held_peak)
      held_peak = held[0] + held[1];
    leave_cycle[c].push_back(cycle + longint'(leave_delay));
    chunk_end[c].push_back(offset % 4 == 3);
    owed_credit[c]++;
    if (rxo_last || offset + 1 >= gather_length[c])
      finish_packet(c);
  endfunction

  always @(posedge clock) begin
    cycle++;
    if (!reset_n) begin
      rxo_credit <= 2'b00;
      crd_free <= 2'b00;
      wake_port <= 1'b0;
      busy <= 1'b0;
      clear_state();
    end else begin
      if (running) begin

        // take the port's flit
        if (rxo_valid)
          take_flit();

        // release flits and chunks
        for (int c = 0; c < 2; c++) begin
          if (!stall && leave_cycle[c].size() > 0 && leave_cycle[c][0] <= cycle) begin
            void'(leave_cycle[c].pop_front());
            if (chunk_end[c].pop_front())
              owed_free[c]++;
            held[c]--;
          end
        end

        // return skid credits
        for (int c = 0; c < 2; c++) begin
          rxo_credit[c] <= 1'b0;
          if (owed_credit[c] > 0) begin
            if (port_next) begin
              rxo_credit[c] <= 1'b1;
              owed_credit[c]--;
            end else begin
              fail($sformatf("port %0d stopped its clock with rx skid credits owed", PORT));
            end
          end
        end

        // return freed chunks
        for (int c = 0; c < 2; c++) begin
          crd_free[c] <= 1'b0;
          if (owed_free[c] > 0 && port_on && port_next) begin
            crd_free[c] <= 1'b1;
            owed_free[c]--;
            frees_sent[c]++;
          end
        end

        wake_port <= owed_free[0] > 0 || owed_free[1] > 0;
        busy <= outstanding() > 0;
      end else begin
        if (rxo_valid)
          fail($sformatf("port %0d rxo flit while the transit clock is stopped", PORT));
      end
    end
  end

endmodule
