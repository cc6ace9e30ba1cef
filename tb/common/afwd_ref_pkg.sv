// Astern-FWD reference model
`timescale 1ns/1ps

package afwd_ref_pkg;

  // PCS kinds
  localparam logic [2:0] KIND_IDLE = 3'd0;
  localparam logic [2:0] KIND_CTRL = 3'd1;
  localparam logic [2:0] KIND_H0 = 3'd2;
  localparam logic [2:0] KIND_B0 = 3'd3;
  localparam logic [2:0] KIND_H1 = 3'd4;
  localparam logic [2:0] KIND_B1 = 3'd5;
  localparam logic [2:0] KIND_A0 = 3'd6;
  localparam logic [2:0] KIND_A1 = 3'd7;

  // Sizes
  localparam int PORTS = 8;
  localparam int NODES = 64;
  localparam int POOL = 256;
  localparam int CLASS_MAX = 224;
  localparam int FLITS_PER_BEAT = 4;
  localparam logic [7:0] NO_VIA = 8'hFF;

  // Control flit types
  localparam logic [3:0] CTRL_UPDATE = 4'd1;
  localparam logic [3:0] CTRL_START = 4'd2;

  // Link states
  localparam int LINK_RESET = 0;
  localparam int LINK_SYNC = 1;
  localparam int LINK_UP = 2;

  // Sources and sinks: 0..7 are the links, 8 the host streams
  localparam int HOST = 8;

  // Routes of a received packet
  localparam int ROUTE_LOCAL = 0;
  localparam int ROUTE_RELAY = 1;
  localparam int ROUTE_DROP = 2;

  // Expectation modes
  localparam int EXPECT_EXACT = 0;
  localparam int EXPECT_PADDED = 1;
  localparam int EXPECT_LOSSY = 2;
  localparam int EXPECT_DROP = 3;

  // Report errors
  int error_count = 0;
  bit quiet = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 20)
      $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    if (!quiet)
      $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // CRC-8, polynomial 0x07, most significant bit first
  function automatic logic [7:0] crc8(input logic [47:0] bits, input int width);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int i = width - 1; i >= 0; i--) begin
      feedback = crc[7] ^ bits[i];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  function automatic logic [7:0] header_crc(input logic [127:0] header);
    return crc8({16'h0000, header[31:0]}, 32);
  endfunction

  function automatic logic [7:0] control_crc(input logic [127:0] flit);
    return crc8(flit[47:0], 48);
  endfunction

  // Header fields
  function automatic logic [7:0] header_dest(input logic [127:0] header);
    return header[7:0];
  endfunction

  function automatic logic [7:0] header_via(input logic [127:0] header);
    return header[15:8];
  endfunction

  function automatic logic [7:0] header_src(input logic [127:0] header);
    return header[23:16];
  endfunction

  function automatic int header_len(input logic [127:0] header);
    return int'(header[26:24]);
  endfunction

  function automatic int header_class(input logic [127:0] header);
    return int'(header[27]);
  endfunction

  function automatic bit header_ok(input logic [127:0] header);
    return header[39:32] == header_crc(header);
  endfunction

  function automatic int packet_flits(input logic [127:0] header);
    return 4 * (header_len(header) + 1);
  endfunction

  function automatic int header_tag(input logic [127:0] header);
    return int'(header[71:40]);
  endfunction

  function automatic logic [127:0] seal_header(input logic [127:0] header);
    header[39:32] = header_crc(header);
    return header;
  endfunction

  function automatic logic [127:0] build_header(input logic [7:0] dest, input logic [7:0] via,
                                                input logic [7:0] src, input int len, input int class_bit,
                                                input logic [3:0] reserved, input logic [87:0] payload);
    logic [127:0] header;
    header = '0;
    header[7:0] = dest;
    header[15:8] = via;
    header[23:16] = src;
    header[26:24] = 3'(len);
    header[27] = 1'(class_bit);
    header[31:28] = reserved;
    header[127:40] = payload;
    return seal_header(header);
  endfunction

  // Header rewrites
  function automatic logic [127:0] relay_header(input logic [127:0] header);
    header[27] = 1'b1;
    header[15:8] = NO_VIA;
    return seal_header(header);
  endfunction

  function automatic logic [127:0] spray_header(input logic [127:0] header, input int node_id, input int peer);
    header[15:8] = (8'(peer) == header[7:0]) ? NO_VIA : 8'(peer);
    header[23:16] = 8'(node_id);
    header[27] = 1'b0;
    return seal_header(header);
  endfunction

  // Control flits
  function automatic logic [127:0] build_control(input logic [3:0] kind, input bit ack,
                                                 input logic [15:0] field0, input logic [15:0] field1);
    logic [127:0] flit;
    flit = '0;
    flit[3:0] = kind;
    flit[4] = ack;
    flit[23:8] = field0;
    flit[39:24] = field1;
    flit[55:48] = control_crc(flit);
    return flit;
  endfunction

  function automatic bit control_ok(input logic [127:0] flit);
    return flit[55:48] == control_crc(flit) && (flit[3:0] == CTRL_UPDATE || flit[3:0] == CTRL_START);
  endfunction

  // Kind decoding
  function automatic bit kind_is_data(input logic [2:0] kind);
    return kind >= KIND_H0;
  endfunction

  function automatic bit kind_is_head(input logic [2:0] kind);
    return kind == KIND_H0 || kind == KIND_H1;
  endfunction

  function automatic bit kind_is_padded(input logic [2:0] kind);
    return kind == KIND_A0 || kind == KIND_A1;
  endfunction

  function automatic int kind_class(input logic [2:0] kind);
    return (kind == KIND_H1 || kind == KIND_B1 || kind == KIND_A1) ? 1 : 0;
  endfunction

  function automatic logic [2:0] head_kind(input int class_bit);
    return class_bit ? KIND_H1 : KIND_H0;
  endfunction

  function automatic logic [2:0] body_kind(input int class_bit);
    return class_bit ? KIND_B1 : KIND_B0;
  endfunction

  function automatic logic [2:0] pad_kind(input int class_bit);
    return class_bit ? KIND_A1 : KIND_A0;
  endfunction

  // Body pattern, never zero so that padding stands out
  function automatic logic [127:0] body_flit(input int tag, input int index);
    logic [31:0] mix;
    mix = 32'(tag) * 32'h9E37_79B9 + 32'(index) * 32'h85EB_CA6B;
    return {32'(tag), 16'(index), 16'hB0D7, mix, ~32'(tag) ^ 32'(index)};
  endfunction

  `include "afwd_packet.svh"
  `include "afwd_config.svh"
  `include "afwd_scoreboard.svh"

  // Bench-wide objects, created on first use
  afwd_config config_model;
  afwd_scoreboard board_model;

  function automatic afwd_config dut_config();
    if (config_model == null)
      config_model = new();
    return config_model;
  endfunction

  function automatic afwd_scoreboard board();
    if (board_model == null)
      board_model = new();
    return board_model;
  endfunction

  `include "afwd_link.svh"

  afwd_link link_model[PORTS];

  function automatic afwd_link link(input int index);
    if (link_model[index] == null)
      link_model[index] = new(index);
    return link_model[index];
  endfunction

  // Expected outcome of a packet a peer sends to the node under test
  function automatic void expect_from_link(input afwd_packet packet, input int port);
    afwd_config node_config;
    afwd_scoreboard sb;
    int route;
    int target;
    node_config = dut_config();
    sb = board();
    route = node_config.rx_route(packet.flits[0], packet.class_bit, port, target);
    if (route == ROUTE_LOCAL)
      sb.expect_local(packet, port);
    else if (route == ROUTE_RELAY)
      sb.expect_relay(packet, port, target);
    else
      sb.expect_drop(packet, target >= 0 ? target : port);
  endfunction

endpackage
