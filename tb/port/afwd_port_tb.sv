// Port partition testbench
`timescale 1ns/1ps

module afwd_port_tb;
  import afwd_ref_pkg::*;

  localparam int PORT = 2;
  localparam int NODE = 21;
  localparam int NODE_AFTER_RESET = 22;
  localparam int PEER_NODE = PORT + 1;
  localparam int UNROUTED_NODE = 30;
  localparam int FAR_NODE = 40;
  localparam real PCS_PERIOD_NS = 1.28;
  localparam int INJ_ROOM = 16;
  localparam int XIN_ENTRIES = 6;

  // kinds of link restart
  localparam int CUT_CORE = 0;
  localparam int CUT_RX = 1;
  localparam int CUT_TX = 2;
  localparam int CUT_PEER = 3;

  // clocks
  real core_period_ns = 0.943;
  logic core_clk_aon = 1'b0;
  logic pcs_rx_clk = 1'b0;
  logic pcs_tx_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.943;
    forever #(core_period_ns / 2.0) core_clk_aon = ~core_clk_aon;
  end

  // A new PCS period takes effect at the clock's next edge, so a run can change it without a glitch.
  real pcs_rx_period_ns = PCS_PERIOD_NS;
  real pcs_tx_period_ns = PCS_PERIOD_NS;

  initial begin
    #0.311;
    forever #(pcs_rx_period_ns / 2.0) pcs_rx_clk = ~pcs_rx_clk;
  end

  initial begin
    #0.777;
    forever #(pcs_tx_period_ns / 2.0) pcs_tx_clk = ~pcs_tx_clk;
  end

  // synchronize the top side's reset
  logic core_rst_n = 1'b0;
  logic pcs_rx_rst_n = 1'b0;
  logic pcs_tx_rst_n = 1'b0;
  logic [1:0] top_reset_sync = 2'b00;
  logic top_reset_n;

  always @(posedge core_clk_aon or negedge core_rst_n) begin
    if (!core_rst_n)
      top_reset_sync <= 2'b00;
    else
      top_reset_sync <= {top_reset_sync[0], 1'b1};
  end

  assign top_reset_n = top_reset_sync[1];

  // port pins
  logic         core_clk;
  logic [127:0] pcs_rx_data;
  logic [2:0]   pcs_rx_kind;
  logic [127:0] pcs_tx_data;
  logic [2:0]   pcs_tx_kind;
  logic         inj_valid;
  logic [511:0] inj_data;
  logic         inj_head;
  logic         inj_last;
  logic         inj_credit;
  logic         xin_valid;
  logic [127:0] xin_data;
  logic         xin_head;
  logic         xin_last;
  logic         xin_abort;
  logic         xin_credit;
  logic         rxo_valid;
  logic [127:0] rxo_data;
  logic         rxo_head;
  logic         rxo_last;
  logic         rxo_class;
  logic         rxo_local;
  logic [2:0]   rxo_target;
  logic         rxo_abort;
  logic [1:0]   rxo_credit;
  logic         crd_grant_valid;
  logic [5:0]   crd_grant_count;
  logic [1:0]   crd_free;
  logic [3:0]   sts_depth;
  logic         sts_idle;
  logic         sts_link_up;
  logic [15:0]  sts_drops;
  logic         cfg_valid;
  logic [6:0]   cfg_addr;
  logic [7:0]   cfg_wdata;
  logic         wake_req;
  logic         wake_transit;
  logic         wake_sprayer;
  logic         wake_transit_on;
  logic         wake_sprayer_on;
  logic [3:0]   scan_out;
  logic         test_mode = 1'b0;

  // clock regions
  bit gate_port = 1'b0;
  bit gate_transit = 1'b0;
  bit gate_sprayer = 1'b0;
  logic port_enable;
  logic port_next;
  logic port_running;
  logic port_on;
  logic transit_enable;
  logic transit_running;
  logic sprayer_enable;
  logic sprayer_running;
  logic sprayer_wake_port;
  logic sprayer_busy;
  logic host_valid;
  logic crossbar_wake_port;
  logic transit_wake_port;
  logic transit_busy;

  port_clock_region u_port_region (
    .clock       (core_clk_aon),
    .gate_enable (gate_port),
    .force_on    (!core_rst_n || !top_reset_n),
    .request     (wake_req || sprayer_wake_port || crossbar_wake_port || transit_wake_port),
    .gated_clock (core_clk),
    .enable      (port_enable),
    .enable_next (port_next),
    .running     (port_running),
    .clock_on    (port_on)
  );

  port_clock_region u_transit_region (
    .clock       (core_clk_aon),
    .gate_enable (gate_transit),
    .force_on    (!core_rst_n || !top_reset_n),
    .request     (wake_transit || transit_busy),
    .gated_clock (),
    .enable      (transit_enable),
    .enable_next (),
    .running     (transit_running),
    .clock_on    (wake_transit_on)
  );

  port_clock_region u_sprayer_region (
    .clock       (core_clk_aon),
    .gate_enable (gate_sprayer),
    .force_on    (!core_rst_n || !top_reset_n),
    .request     (wake_sprayer || sprayer_busy || host_valid),
    .gated_clock (),
    .enable      (sprayer_enable),
    .enable_next (),
    .running     (sprayer_running),
    .clock_on    (wake_sprayer_on)
  );

  // design under test
  afwd_port dut (
    .core_clk        (core_clk),
    .core_clk_aon    (core_clk_aon),
    .core_rst_n      (core_rst_n),
    .pcs_rx_clk      (pcs_rx_clk),
    .pcs_rx_rst_n    (pcs_rx_rst_n),
    .pcs_tx_clk      (pcs_tx_clk),
    .pcs_tx_rst_n    (pcs_tx_rst_n),
    .pcs_rx_data     (pcs_rx_data),
    .pcs_rx_kind     (pcs_rx_kind),
    .pcs_tx_data     (pcs_tx_data),
    .pcs_tx_kind     (pcs_tx_kind),
    .inj_valid       (inj_valid),
    .inj_data        (inj_data),
    .inj_head        (inj_head),
    .inj_last        (inj_last),
    .inj_credit      (inj_credit),
    .xin_valid       (xin_valid),
    .xin_data        (xin_data),
    .xin_head        (xin_head),
    .xin_last        (xin_last),
    .xin_abort       (xin_abort),
    .xin_credit      (xin_credit),
    .rxo_valid       (rxo_valid),
    .rxo_data        (rxo_data),
    .rxo_head        (rxo_head),
    .rxo_last        (rxo_last),
    .rxo_class       (rxo_class),
    .rxo_local       (rxo_local),
    .rxo_target      (rxo_target),
    .rxo_abort       (rxo_abort),
    .rxo_credit      (rxo_credit),
    .crd_grant_valid (crd_grant_valid),
    .crd_grant_count (crd_grant_count),
    .crd_free        (crd_free),
    .sts_depth       (sts_depth),
    .sts_idle        (sts_idle),
    .sts_link_up     (sts_link_up),
    .sts_drops       (sts_drops),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_port_index  (3'(PORT)),
    .wake_req        (wake_req),
    .wake_transit    (wake_transit),
    .wake_sprayer    (wake_sprayer),
    .wake_transit_on (wake_transit_on),
    .wake_sprayer_on (wake_sprayer_on),
    .test_mode       (test_mode),
    .scan_en         (1'b0),
    .scan_in         (4'h0),
    .scan_out        (scan_out)
  );

  // Hide the port's control flits from the far node while mute_control is set, so that a START goes unanswered.
  bit mute_control = 1'b0;
  logic [127:0] peer_rx_data;
  logic [2:0]   peer_rx_kind;

  assign peer_rx_kind = mute_control && pcs_tx_kind == KIND_CTRL ? KIND_IDLE : pcs_tx_kind;
  assign peer_rx_data = mute_control && pcs_tx_kind == KIND_CTRL ? '0 : pcs_tx_data;

  // far node
  afwd_peer #(
    .LINK (PORT)
  ) u_peer (
    .tx_clk  (pcs_rx_clk),
    .rx_clk  (pcs_tx_clk),
    .tx_data (pcs_rx_data),
    .tx_kind (pcs_rx_kind),
    .rx_data (peer_rx_data),
    .rx_kind (peer_rx_kind)
  );

  // top side models
  port_sprayer #(
    .PORT (PORT)
  ) u_sprayer (
    .clock           (core_clk_aon),
    .reset_n         (top_reset_n),
    .running         (sprayer_running),
    .port_on         (port_on),
    .port_next       (port_next),
    .link_up         (sts_link_up),
    .crd_grant_valid (crd_grant_valid),
    .crd_grant_count (crd_grant_count),
    .inj_credit      (inj_credit),
    .sts_depth       (sts_depth),
    .inj_valid       (inj_valid),
    .inj_data        (inj_data),
    .inj_head        (inj_head),
    .inj_last        (inj_last),
    .wake_port       (sprayer_wake_port),
    .busy            (sprayer_busy),
    .host_valid      (host_valid)
  );

  // The crossbar model leaves reset one edge ahead of the port. Its first flit is then sampled in the
  // port's first cycle out of reset.
  port_crossbar #(
    .PORT (PORT)
  ) u_crossbar (
    .clock      (core_clk_aon),
    .reset_n    (top_reset_sync[0]),
    .running    (port_running),
    .port_on    (port_on),
    .link_up    (sts_link_up),
    .drop_count (sts_drops),
    .xin_credit (xin_credit),
    .xin_valid  (xin_valid),
    .xin_data   (xin_data),
    .xin_head   (xin_head),
    .xin_last   (xin_last),
    .xin_abort  (xin_abort),
    .wake_port  (crossbar_wake_port)
  );

  port_transit #(
    .PORT (PORT)
  ) u_transit (
    .clock        (core_clk_aon),
    .reset_n      (top_reset_n),
    .running      (transit_running),
    .port_on      (port_on),
    .port_next    (port_next),
    .rxo_valid    (rxo_valid),
    .rxo_data     (rxo_data),
    .rxo_head     (rxo_head),
    .rxo_last     (rxo_last),
    .rxo_class    (rxo_class),
    .rxo_local    (rxo_local),
    .rxo_target   (rxo_target),
    .rxo_abort    (rxo_abort),
    .rxo_credit   (rxo_credit),
    .crd_free     (crd_free),
    .wake_port    (transit_wake_port),
    .busy         (transit_busy)
  );

  port_config_master u_config (
    .clock     (core_clk_aon),
    .cfg_valid (cfg_valid),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata)
  );

  port_tx_watch #(
    .PORT (PORT)
  ) u_tx_watch (
    .pcs_tx_clk   (pcs_tx_clk),
    .pcs_tx_rst_n (pcs_tx_rst_n),
    .pcs_tx_data  (pcs_tx_data),
    .pcs_tx_kind  (pcs_tx_kind)
  );

  port_control_watch #(
    .PORT (PORT)
  ) u_control_watch (
    .clock        (core_clk_aon),
    .port_running (port_running),
    .link_up      (sts_link_up),
    .crd_free     (crd_free),
    .pcs_rx_clk   (pcs_rx_clk),
    .pcs_rx_data  (pcs_rx_data),
    .pcs_rx_kind  (pcs_rx_kind),
    .pcs_tx_clk   (pcs_tx_clk),
    .pcs_tx_rst_n (pcs_tx_rst_n),
    .pcs_tx_data  (pcs_tx_data),
    .pcs_tx_kind  (pcs_tx_kind)
  );

  port_start_watch #(
    .PORT (PORT)
  ) u_start_watch (
    .clock       (core_clk_aon),
    .core_rst_n  (core_rst_n),
    .link_up     (sts_link_up),
    .pcs_rx_clk  (pcs_rx_clk),
    .pcs_rx_data (pcs_rx_data),
    .pcs_rx_kind (pcs_rx_kind),
    .pcs_tx_clk  (pcs_tx_clk),
    .pcs_tx_data (pcs_tx_data),
    .pcs_tx_kind (pcs_tx_kind)
  );

  port_wake_meter u_wake_meter (
    .clock        (core_clk_aon),
    .pcs_rx_clk   (pcs_rx_clk),
    .pcs_rx_rst_n (pcs_rx_rst_n),
    .pcs_rx_kind  (pcs_rx_kind),
    .port_enable  (port_enable),
    .port_running (port_running),
    .rxo_valid    (rxo_valid)
  );

  `include "afwd_port_tb_runs.svh"

endmodule
