// Transmit word watch
`timescale 1ns/1ps

module afwd_tx_watch (
  input logic         clk,
  input logic [127:0] data,
  input logic [2:0]   kind,
  output int          start_count,
  output int          start_burst,
  output logic        start_ack,
  output int          early_data
);
  import afwd_ref_pkg::*;

  // Counters over a window
  bit measure = 0;
  longint cycles = 0;
  longint words[2] = '{default: 0};
  longint idle_open = 0;
  longint idle_class0_open = 0;
  longint idle_closed = 0;
  longint control = 0;
  longint class1_inside = 0;

  // START flits sent: total, the most in any 32 cycles, and the ack bit of the last one
  localparam int BURST_CYCLES = 32;
  longint clock_count = 0;
  longint start_cycles[$];

  // A data word after START(ack=0) must wait for the node's START(ack=1)
  bit start_open = 0;

  initial begin
    early_data = 0;
    start_count = 0;
    start_burst = 0;
    start_ack = 1'b0;
  end

  // Open packet of each class, flits still to come
  int remaining[2] = '{default: 0};

  function automatic void start_window();
    cycles = 0;
    words = '{default: 0};
    idle_open = 0;
    idle_class0_open = 0;
    idle_closed = 0;
    control = 0;
    class1_inside = 0;
    measure = 1;
  endfunction

  function automatic string report();
    return $sformatf("class 0 %0d, class 1 %0d (%0d inside an open class 0 packet), control %0d, idle with a packet open %0d (class 0 open %0d), idle with none open %0d",
                     words[0] * 1000 / cycles, words[1] * 1000 / cycles, class1_inside, control, idle_open,
                     idle_class0_open, idle_closed);
  endfunction

  always @(negedge clk) begin
    int c;
    clock_count++;
    if (kind == KIND_CTRL && control_ok(data) && data[3:0] == CTRL_START) begin
      start_count++;
      start_ack = data[4];
      start_open = !data[4];
      start_cycles.push_back(clock_count);
      while (start_cycles[0] <= clock_count - BURST_CYCLES)
        void'(start_cycles.pop_front());
      if (start_cycles.size() > start_burst)
        start_burst = start_cycles.size();
    end
    if ($isunknown(kind)) begin
      remaining = '{default: 0};
    end else if (kind_is_data(kind)) begin
      if (start_open)
        early_data++;
      c = kind_class(kind);
      if (kind_is_head(kind))
        remaining[c] = packet_flits(data);
      if (remaining[c] > 0)
        remaining[c]--;
      if (measure) begin
        words[c]++;
        if (c == 1 && remaining[0] > 0)
          class1_inside++;
      end
    end else if (measure) begin
      if (kind == KIND_CTRL)
        control++;
      else if (remaining[0] > 0 || remaining[1] > 0)
        idle_open++;
      else
        idle_closed++;
      if (kind == KIND_IDLE && remaining[0] > 0)
        idle_class0_open++;
    end
    if (measure)
      cycles++;
  end
endmodule
