// Link start watch
`timescale 1ns/1ps

module port_start_watch
  import afwd_ref_pkg::*;
#(
  parameter int PORT = 2
) (
  input  logic         clock,
  input  logic         core_rst_n,
  input  logic         link_up,
  input  logic         pcs_rx_clk,
  input  logic [127:0] pcs_rx_data,
  input  logic [2:0]   pcs_rx_kind,
  input  logic         pcs_tx_clk,
  input  logic [127:0] pcs_tx_data,
  input  logic [2:0]   pcs_tx_kind
);

  // event kinds
  localparam int RX_START = 0;
  localparam int RX_UPDATE = 1;
  localparam int RX_BAD = 2;
  localparam int TX_START = 3;
  localparam int TX_UPDATE = 4;
  localparam int LINK_RISE = 5;
  localparam int LINK_FALL = 6;

  typedef struct {
    realtime      time_ns;
    int           kind;
    bit           ack;
    logic [2:0]   count;
    logic [2:0]   echo;
    logic [15:0]  field0;
    logic [15:0]  field1;
    logic [127:0] data;
  } link_event_t;

  link_event_t events[$];
  string kind_names[7] = '{"rx START", "rx UPDATE", "rx bad", "tx START", "tx UPDATE", "link up", "link down"};
  bit verbose = 1'b0;

  initial verbose = $test$plusargs("link_events");
  logic [2:0] port_count = '0;
  bit answered = 1'b0;
  logic link_up_q = 1'b0;
  int rises = 0;
  int falls = 0;

  function automatic void record(input int kind, input logic [127:0] flit);
    link_event_t entry;
    entry.time_ns = $realtime;
    entry.kind = kind;
    entry.ack = flit[4];
    entry.count = flit[7:5];
    entry.echo = flit[42:40];
    entry.field0 = flit[23:8];
    entry.field1 = flit[39:24];
    entry.data = flit;
    events.push_back(entry);
    if (verbose)
      $display("[%0.1f ns] start watch: %s ack %0d count %0d echo %0d fields %0d/%0d", $realtime, kind_names[kind],
               entry.ack, entry.count, entry.echo, entry.field0, entry.field1);
  endfunction

  // find the first event of a kind from an index on
  function automatic int find(input int kind, input int from);
    for (int i = from; i < events.size(); i++)
      if (events[i].kind == kind)
        return i;
    return -1;
  endfunction

  function automatic int find_word(input int kind, input logic [127:0] flit, input int from);
    for (int i = from; i < events.size(); i++)
      if (events[i].kind == kind && events[i].data == flit)
        return i;
    return -1;
  endfunction

  // log the port's control flits and follow its restart count
  always @(posedge pcs_tx_clk) begin
    if (pcs_tx_kind == KIND_CTRL && control_ok(pcs_tx_data)) begin
      if (pcs_tx_data[7:5] != port_count)
        answered = 0;
      port_count = pcs_tx_data[7:5];
      record(pcs_tx_data[3:0] == CTRL_START ? TX_START : TX_UPDATE, pcs_tx_data);
    end
  end

  // log the far node's control flits and note an answer to the port's count
  always @(posedge pcs_rx_clk) begin
    if (pcs_rx_kind == KIND_CTRL) begin
      if (!control_ok(pcs_rx_data)) begin
        record(RX_BAD, pcs_rx_data);
      end else if (pcs_rx_data[3:0] == CTRL_START) begin
        record(RX_START, pcs_rx_data);
        if (pcs_rx_data[4] && pcs_rx_data[42:40] == port_count)
          answered = 1;
      end else begin
        record(RX_UPDATE, pcs_rx_data);
      end
    end
  end

  // The link may come up only on a START(ack=1) that echoes the port's current count.
  always @(posedge clock) begin
    if (!core_rst_n) begin
      answered = 0;
      link_up_q = 1'b0;
    end else if (!$isunknown(link_up)) begin
      if (link_up && !link_up_q) begin
        rises++;
        record(LINK_RISE, '0);
        if (!answered)
          fail($sformatf("port %0d link came up with no START(ack=1) echoing its count %0d", PORT, port_count));
      end
      if (!link_up && link_up_q) begin
        falls++;
        answered = 0;
        record(LINK_FALL, '0);
      end
      link_up_q = link_up;
    end
  end

endmodule
