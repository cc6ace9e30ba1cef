// Ejection stream sink
`timescale 1ns/1ps

module afwd_host_sink (
  input  logic         clk,
  input  logic [511:0] tdata,
  input  logic [63:0]  tkeep,
  input  logic         tlast,
  input  logic         tvalid,
  input  logic [2:0]   tid,
  input  logic         tuser,
  output logic         tready
);
  import afwd_ref_pkg::*;

  // Settings
  bit enabled = 0;
  int stall_permille = 0;

  // Packets being gathered, per tid
  logic [127:0] flits[PORTS][$];
  bit pad[PORTS][$];
  int length[PORTS] = '{default: 0};
  realtime first_time[PORTS] = '{default: 0};
  int beats = 0;

  // Counters over a window
  bit measure = 0;
  longint cycles = 0;
  longint window_beats = 0;
  longint idle_cycles = 0;
  longint port_beats[PORTS] = '{default: 0};

  initial tready = 1'b0;

  function automatic void start_window();
    cycles = 0;
    window_beats = 0;
    idle_cycles = 0;
    foreach (port_beats[t])
      port_beats[t] = 0;
    measure = 1;
  endfunction

  function automatic bit idle();
    for (int t = 0; t < PORTS; t++)
      if (flits[t].size() != 0)
        return 0;
    return 1;
  endfunction

  // Forget partial packets cut by a core reset
  function automatic void abort();
    for (int t = 0; t < PORTS; t++) begin
      flits[t].delete();
      pad[t].delete();
    end
  endfunction

  function automatic void take(input logic [511:0] data, input int id, input bit user, input bit last);
    logic [127:0] flit;
    bit any_zero;
    any_zero = 0;
    if (flits[id].size() == 0) begin
      length[id] = packet_flits(data[127:0]);
      first_time[id] = $realtime;
      if (!header_ok(data[127:0]))
        fail($sformatf("m_axis tid %0d: header %h fails its CRC", id, data[127:0]));
    end
    for (int i = 0; i < 4; i++) begin
      flit = data[128 * i +: 128];
      flits[id].push_back(flit);
      pad[id].push_back(user && flit == '0);
      if (flit == '0)
        any_zero = 1;
    end
    if (user && !any_zero)
      fail($sformatf("m_axis tid %0d: tuser set on a beat without padded flits", id));
    if (!user && any_zero)
      fail($sformatf("m_axis tid %0d: zero flit on a beat without tuser", id));
    if (last != (flits[id].size() >= length[id]))
      fail($sformatf("m_axis tid %0d: tlast %0d after %0d of %0d flits", id, last, flits[id].size(), length[id]));
    if (flits[id].size() >= length[id]) begin
      board().observe(HOST, id, flits[id], pad[id], first_time[id]);
      flits[id].delete();
      pad[id].delete();
    end
  endfunction

  always @(negedge clk) begin
    bit ready;
    ready = enabled && $urandom_range(999) >= stall_permille;
    tready = ready;
    if (measure) begin
      cycles++;
      if (tvalid !== 1'b1)
        idle_cycles++;
    end
    if (ready && tvalid === 1'b1) begin
      beats++;
      if (measure && !$isunknown(tid)) begin
        window_beats++;
        port_beats[tid]++;
      end
      if (tkeep !== '1)
        fail($sformatf("m_axis: tkeep %h is not all ones", tkeep));
      if ($isunknown({tid, tuser, tlast}))
        fail("m_axis: unknown tid, tuser or tlast");
      else
        take(tdata, int'(tid), tuser, tlast);
    end
  end
endmodule
