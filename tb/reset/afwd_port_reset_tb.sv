// Port outputs after reset

`timescale 1ps/1ps

module afwd_port_reset_tb;

  import afwd_pkg::*;

  localparam int CORE_PERIOD = 943;
  localparam int PCS_PERIOD = 1280;
  localparam int RESET_CYCLES = 40;
  localparam int SETTLE_CYCLES = 200;
  localparam int CHECK_CYCLES = 2000;

  // clocks, each starting low
  logic core_clk = 1'b0;
  logic pcs_rx_clk = 1'b0;
  logic pcs_tx_clk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(PCS_PERIOD / 3);
    forever #(PCS_PERIOD / 2) pcs_rx_clk = ~pcs_rx_clk;
  end

  initial begin
    #(PCS_PERIOD / 5);
    forever #(PCS_PERIOD / 2) pcs_tx_clk = ~pcs_tx_clk;
  end

  // held inputs
  logic         core_rst_n = 1'b0;
  logic         pcs_rx_rst_n = 1'b0;
  logic         pcs_tx_rst_n = 1'b0;
  logic [127:0] pcs_rx_data = '0;
  logic [2:0]   pcs_rx_kind = KIND_IDLE;

  // outputs
  logic [127:0] pcs_tx_data;
  logic [2:0]   pcs_tx_kind;
  logic         inj_credit;
  logic         xin_credit;
  logic         rxo_valid;
  logic [127:0] rxo_data;
  logic         rxo_head;
  logic         rxo_last;
  logic         rxo_class;
  logic         rxo_local;
  logic [2:0]   rxo_target;
  logic         rxo_abort;
  logic         crd_grant_valid;
  logic [5:0]   crd_grant_count;
  logic [3:0]   sts_depth;
  logic         sts_idle;
  logic         sts_link_up;
  logic [15:0]  sts_drops;
  logic         wake_req;
  logic         wake_transit;
  logic         wake_sprayer;
  logic [3:0]   scan_out;

  // The region clock runs free, so every register sees the reset.
  afwd_port dut (
    .core_clk        (core_clk),
    .core_clk_aon    (core_clk),
    .core_rst_n      (core_rst_n),
    .pcs_rx_clk      (pcs_rx_clk),
    .pcs_rx_rst_n    (pcs_rx_rst_n),
    .pcs_tx_clk      (pcs_tx_clk),
    .pcs_tx_rst_n    (pcs_tx_rst_n),
    .pcs_rx_data     (pcs_rx_data),
    .pcs_rx_kind     (pcs_rx_kind),
    .pcs_tx_data     (pcs_tx_data),
    .pcs_tx_kind     (pcs_tx_kind),
    .inj_valid       (1'b0),
    .inj_data        ('0),
    .inj_head        (1'b0),
    .inj_last        (1'b0),
    .inj_credit      (inj_credit),
    .xin_valid       (1'b0),
    .xin_data        ('0),
    .xin_head        (1'b0),
    .xin_last        (1'b0),
    .xin_abort       (1'b0),
    .xin_credit      (xin_credit),
    .rxo_valid       (rxo_valid),
    .rxo_data        (rxo_data),
    .rxo_head        (rxo_head),
    .rxo_last        (rxo_last),
    .rxo_class       (rxo_class),
    .rxo_local       (rxo_local),
    .rxo_target      (rxo_target),
    .rxo_abort       (rxo_abort),
    .rxo_credit      (2'b00),
    .crd_grant_valid (crd_grant_valid),
    .crd_grant_count (crd_grant_count),
    .crd_free        (2'b00),
    .sts_depth       (sts_depth),
    .sts_idle        (sts_idle),
    .sts_link_up     (sts_link_up),
    .sts_drops       (sts_drops),
    .cfg_valid       (1'b0),
    .cfg_addr        ('0),
    .cfg_wdata       ('0),
    .cfg_port_index  (3'd2),
    .wake_req        (wake_req),
    .wake_transit    (wake_transit),
    .wake_sprayer    (wake_sprayer),
    .wake_transit_on (1'b1),
    .wake_sprayer_on (1'b1),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (4'b0000),
    .scan_out        (scan_out)
  );

  `include "reset_check.svh"

  // core side, every core cycle
  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      check("inj_credit", inj_credit, 1);
      check("xin_credit", xin_credit, 1);
      check("rxo_valid", rxo_valid, 1);
      check("rxo_head", rxo_head, 1);
      check("rxo_last", rxo_last, 1);
      check("rxo_class", rxo_class, 1);
      check("rxo_local", rxo_local, 1);
      check("rxo_target", rxo_target, 3);
      check("rxo_abort", rxo_abort, 1);
      check("crd_grant_valid", crd_grant_valid, 1);
      check("crd_grant_count", crd_grant_count, 6);
      check("sts_depth", sts_depth, 4);
      check("sts_idle", sts_idle, 1);
      check("sts_link_up", sts_link_up, 1);
      check("sts_drops", sts_drops, 16);
      check("wake_req", wake_req, 1);
      check("wake_transit", wake_transit, 1);
      check("wake_sprayer", wake_sprayer, 1);
      check("scan_out", scan_out, 4);
      // rxo_data carries a flit only with rxo_valid
      if (rxo_valid === 1'b1) check("rxo_data", rxo_data, 128);
    end
  end

  // PCS side, every transmit cycle; the word is data unless the kind is IDLE
  always @(negedge pcs_tx_clk) begin
    if (checking) begin
      check("pcs_tx_kind", pcs_tx_kind, 3);
      if (pcs_tx_kind !== KIND_IDLE) check("pcs_tx_data", pcs_tx_data, 128);
    end
  end

  // reset, release, settle and check
  initial begin
    $display("x after reset: afwd_port, resets held for %0d core cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD / 4);
    core_rst_n = 1'b1;
    pcs_rx_rst_n = 1'b1;
    pcs_tx_rst_n = 1'b1;
    $display("x after reset: resets released at %0t ps", $time);

    // Every synchronizer of the port has passed the release well within this wait.
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1'b1;
    $display("x after reset: checking outputs from %0t ps", $time);
    repeat (CHECK_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    $display("x after reset: afwd_port, %0d core cycles checked, %0d outputs unknown", samples, unknown_count);
    if (samples == 0) $fatal(1, "x after reset: nothing was checked");
    if (unknown_count != 0) $fatal(1, "x after reset: FAIL");
    $display("x after reset: PASS");
    $finish;
  end

endmodule
