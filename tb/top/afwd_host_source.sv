// Ingress stream source
`timescale 1ns/1ps

module afwd_host_source (
  input  logic         clk,
  output logic [511:0] tdata,
  output logic [63:0]  tkeep,
  output logic         tlast,
  output logic         tvalid,
  input  logic         tready
);
  import afwd_ref_pkg::*;

  afwd_packet queue[$];
  afwd_packet current;
  int beat_index = 0;
  bit ready_seen = 0;

  // Settings
  bit enabled = 0;
  int gap_permille = 0;
  int pause_permille = 0;
  int pause_at_beat = -1;
  int pause_cycles = 0;

  // Counters
  bit measure = 0;
  longint cycles = 0;
  longint beats = 0;
  longint stalled = 0;
  int packets = 0;

  initial begin
    tdata = '0;
    tkeep = '0;
    tlast = 1'b0;
    tvalid = 1'b0;
  end

  function automatic void push(input afwd_packet packet);
    queue.push_back(packet);
  endfunction

  function automatic int waiting();
    return queue.size() + (current != null ? 1 : 0);
  endfunction

  // Drop a packet cut by a core reset and start again at a header
  function automatic void abort();
    if (current != null && beat_index > 0) begin
      board().allow_loss_tag(current.tag);
      current = null;
    end
    tvalid = 1'b0;
    ready_seen = 1'b0;
  endfunction

  function automatic void start_window();
    cycles = 0;
    beats = 0;
    stalled = 0;
    measure = 1;
  endfunction

  always @(negedge clk) begin
    // Count the beat taken at the last rising edge
    if (measure)
      cycles++;
    if (tvalid && ready_seen) begin
      if (beat_index == 0)
        board().expect_spray(current, dut_config());
      beat_index++;
      if (measure)
        beats++;
      if (beat_index == current.beats) begin
        current = null;
        packets++;
      end
      tvalid = 1'b0;
    end else if (tvalid && measure) begin
      stalled++;
    end

    // Present the next beat, or hold the one not yet taken
    if (!tvalid && enabled) begin
      if (current == null && queue.size() > 0 && $urandom_range(999) >= gap_permille) begin
        current = queue.pop_front();
        beat_index = 0;
      end
      if (current != null && beat_index == pause_at_beat && pause_cycles > 0) begin
        pause_cycles--;
      end else if (current != null && (beat_index == 0 || $urandom_range(999) >= pause_permille)) begin
        tdata = current.beat(beat_index);
        tkeep = '1;
        tlast = beat_index == current.beats - 1;
        tvalid = 1'b1;
      end
    end
    ready_seen = tready === 1'b1;
  end
endmodule
