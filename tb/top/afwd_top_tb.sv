// Astern-FWD system testbench
`timescale 1ns/1ps

module afwd_top_tb;
  import afwd_ref_pkg::*;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_NODE_ID = 12'h004;
  localparam logic [11:0] REG_CONTROL = 12'h008;
  localparam logic [11:0] REG_SWAP = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_SPRAY_DROPS = 12'h014;
  localparam logic [11:0] REG_PEER_ID = 12'h020;
  localparam logic [11:0] REG_DROPS = 12'h040;
  localparam logic [11:0] REG_DIRECT = 12'h100;
  localparam logic [11:0] REG_WEIGHT = 12'h400;
  localparam logic [31:0] ID_VALUE = 32'h4146_5701;

  // Limits at the pins: START answer delay in core cycles, STARTs in any 32 PCS cycles
  localparam int START_ANSWER_CYCLES = 24;
  localparam int START_BURST_LIMIT = 4;

  // Gap after a packet that the hold timers must cover, and the latency slack for clock phases
  localparam int HOLD_GAP_CYCLES = 10;
  localparam real HOLD_SLACK_CYCLES = 1.5;

  // Host destinations 40 to 47 have a weight on port 0 to 7 alone
  localparam int SINGLE_PORT_DEST = 40;

  // Data words per 1000 PCS cycles on a link that one source keeps loaded, as in the workload's goal. The transit reads
  // a flit per core cycle toward each output, 1.36 times a link's word rate, so a backlog in it must not lower this.
  localparam int LINK_PERMILLE_MIN = 950;

  // DIRECT entry written just before the core reset
  localparam int STALE_DEST = 28;

  // Regions in STATUS[25:8]
  localparam int REGION_PORT = 8;
  localparam int REGION_TRANSIT = 16;
  localparam int REGION_SPRAYER = 24;
  localparam int REGION_EJECTION = 25;

  // Clocks
  real core_period = 0.943;
  localparam real PCS_PERIOD = 1.28;
  localparam real APB_PERIOD = 10.0;

  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic [7:0] pcs_rx_clk = '0;
  logic [7:0] pcs_tx_clk = '0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // A held pclk stays low past its half period and rises when released, so that a read can be placed in time
  bit pclk_held = 0;

  initial begin
    #3.1;
    forever begin
      #(APB_PERIOD / 2.0);
      if (!pclk && pclk_held)
        wait (!pclk_held);
      pclk = ~pclk;
    end
  end

  initial begin
    #1.7;
    forever #(APB_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  // A held pcs_tx_clk stays low until released, which stalls the link's transmit side
  logic [7:0] pcs_tx_held = '0;

  // Start each PCS clock at its own phase, since all clocks are asynchronous
  for (genvar p = 0; p < 8; p++) begin : g_pcs_clock
    initial begin
      #(0.05 + 0.13 * p);
      forever #(PCS_PERIOD / 2.0) pcs_rx_clk[p] = ~pcs_rx_clk[p];
    end
    initial begin
      #(0.31 + 0.09 * p);
      forever begin
        #(PCS_PERIOD / 2.0);
        if (!pcs_tx_clk[p] && pcs_tx_held[p])
          wait (!pcs_tx_held[p]);
        pcs_tx_clk[p] = ~pcs_tx_clk[p];
      end
    end
  end

  // Test mode moves every clock of the node to scan_clk, so the far nodes follow it there
  logic test_mode = 1'b0;
  logic [7:0] peer_tx_clk;
  logic [7:0] peer_rx_clk;

  for (genvar p = 0; p < 8; p++) begin : g_peer_clock
    assign peer_tx_clk[p] = test_mode ? scan_clk : pcs_rx_clk[p];
    assign peer_rx_clk[p] = test_mode ? scan_clk : pcs_tx_clk[p];
  end

  // Resets
  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [7:0] pcs_rx_rst_n = '0;
  logic [7:0] pcs_tx_rst_n = '0;

  // Pins of the node under test
  logic [127:0] pcs_rx_data [8];
  logic [2:0]   pcs_rx_kind [8];
  logic [127:0] pcs_tx_data [8];
  logic [2:0]   pcs_tx_kind [8];
  logic [511:0] s_axis_tdata;
  logic [63:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [511:0] m_axis_tdata;
  logic [63:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic [2:0]   m_axis_tid;
  logic         m_axis_tuser;
  logic         m_axis_tready;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [39:0]  scan_out;

  afwd_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .pcs_rx_clk_0(pcs_rx_clk[0]),
    .pcs_rx_rst_n_0(pcs_rx_rst_n[0]),
    .pcs_tx_clk_0(pcs_tx_clk[0]),
    .pcs_tx_rst_n_0(pcs_tx_rst_n[0]),
    .pcs_rx_data_0(pcs_rx_data[0]),
    .pcs_rx_kind_0(pcs_rx_kind[0]),
    .pcs_tx_data_0(pcs_tx_data[0]),
    .pcs_tx_kind_0(pcs_tx_kind[0]),
    .pcs_rx_clk_1(pcs_rx_clk[1]),
    .pcs_rx_rst_n_1(pcs_rx_rst_n[1]),
    .pcs_tx_clk_1(pcs_tx_clk[1]),
    .pcs_tx_rst_n_1(pcs_tx_rst_n[1]),
    .pcs_rx_data_1(pcs_rx_data[1]),
    .pcs_rx_kind_1(pcs_rx_kind[1]),
    .pcs_tx_data_1(pcs_tx_data[1]),
    .pcs_tx_kind_1(pcs_tx_kind[1]),
    .pcs_rx_clk_2(pcs_rx_clk[2]),
    .pcs_rx_rst_n_2(pcs_rx_rst_n[2]),
    .pcs_tx_clk_2(pcs_tx_clk[2]),
    .pcs_tx_rst_n_2(pcs_tx_rst_n[2]),
    .pcs_rx_data_2(pcs_rx_data[2]),
    .pcs_rx_kind_2(pcs_rx_kind[2]),
    .pcs_tx_data_2(pcs_tx_data[2]),
    .pcs_tx_kind_2(pcs_tx_kind[2]),
    .pcs_rx_clk_3(pcs_rx_clk[3]),
    .pcs_rx_rst_n_3(pcs_rx_rst_n[3]),
    .pcs_tx_clk_3(pcs_tx_clk[3]),
    .pcs_tx_rst_n_3(pcs_tx_rst_n[3]),
    .pcs_rx_data_3(pcs_rx_data[3]),
    .pcs_rx_kind_3(pcs_rx_kind[3]),
    .pcs_tx_data_3(pcs_tx_data[3]),
    .pcs_tx_kind_3(pcs_tx_kind[3]),
    .pcs_rx_clk_4(pcs_rx_clk[4]),
    .pcs_rx_rst_n_4(pcs_rx_rst_n[4]),
    .pcs_tx_clk_4(pcs_tx_clk[4]),
    .pcs_tx_rst_n_4(pcs_tx_rst_n[4]),
    .pcs_rx_data_4(pcs_rx_data[4]),
    .pcs_rx_kind_4(pcs_rx_kind[4]),
    .pcs_tx_data_4(pcs_tx_data[4]),
    .pcs_tx_kind_4(pcs_tx_kind[4]),
    .pcs_rx_clk_5(pcs_rx_clk[5]),
    .pcs_rx_rst_n_5(pcs_rx_rst_n[5]),
    .pcs_tx_clk_5(pcs_tx_clk[5]),
    .pcs_tx_rst_n_5(pcs_tx_rst_n[5]),
    .pcs_rx_data_5(pcs_rx_data[5]),
    .pcs_rx_kind_5(pcs_rx_kind[5]),
    .pcs_tx_data_5(pcs_tx_data[5]),
    .pcs_tx_kind_5(pcs_tx_kind[5]),
    .pcs_rx_clk_6(pcs_rx_clk[6]),
    .pcs_rx_rst_n_6(pcs_rx_rst_n[6]),
    .pcs_tx_clk_6(pcs_tx_clk[6]),
    .pcs_tx_rst_n_6(pcs_tx_rst_n[6]),
    .pcs_rx_data_6(pcs_rx_data[6]),
    .pcs_rx_kind_6(pcs_rx_kind[6]),
    .pcs_tx_data_6(pcs_tx_data[6]),
    .pcs_tx_kind_6(pcs_tx_kind[6]),
    .pcs_rx_clk_7(pcs_rx_clk[7]),
    .pcs_rx_rst_n_7(pcs_rx_rst_n[7]),
    .pcs_tx_clk_7(pcs_tx_clk[7]),
    .pcs_tx_rst_n_7(pcs_tx_rst_n[7]),
    .pcs_rx_data_7(pcs_rx_data[7]),
    .pcs_rx_kind_7(pcs_rx_kind[7]),
    .pcs_tx_data_7(pcs_tx_data[7]),
    .pcs_tx_kind_7(pcs_tx_kind[7]),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tid(m_axis_tid),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(m_axis_tready),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(40'h0),
    .scan_out(scan_out)
  );

  // Far nodes, one per link
  logic [127:0] peer_tx_data [8];
  logic [2:0]   peer_tx_kind [8];

  for (genvar p = 0; p < 8; p++) begin : g_peer
    afwd_peer #(.LINK(p)) u_peer (
      .tx_clk(peer_tx_clk[p]),
      .rx_clk(peer_rx_clk[p]),
      .tx_data(peer_tx_data[p]),
      .tx_kind(peer_tx_kind[p]),
      .rx_data(pcs_tx_data[p]),
      .rx_kind(pcs_tx_kind[p])
    );
  end

  // A quiet line delivers IDLE words in place of whatever the far node sends
  logic [7:0] line_quiet = '0;

  for (genvar p = 0; p < 8; p++) begin : g_line
    assign pcs_rx_data[p] = line_quiet[p] ? '0 : peer_tx_data[p];
    assign pcs_rx_kind[p] = line_quiet[p] ? KIND_IDLE : peer_tx_kind[p];
  end

  // Transmit words at the pins of the node under test
  int watch_starts[8];
  int watch_burst[8];
  logic watch_ack[8];
  int watch_early[8];

  for (genvar p = 0; p < 8; p++) begin : g_watch
    afwd_tx_watch u_watch (
      .clk(peer_rx_clk[p]),
      .data(pcs_tx_data[p]),
      .kind(pcs_tx_kind[p]),
      .start_count(watch_starts[p]),
      .start_burst(watch_burst[p]),
      .start_ack(watch_ack[p]),
      .early_data(watch_early[p])
    );
  end

  // Host side
  afwd_host_source u_source (
    .clk(core_clk),
    .tdata(s_axis_tdata),
    .tkeep(s_axis_tkeep),
    .tlast(s_axis_tlast),
    .tvalid(s_axis_tvalid),
    .tready(s_axis_tready)
  );

  afwd_host_sink u_sink (
    .clk(core_clk),
    .tdata(m_axis_tdata),
    .tkeep(m_axis_tkeep),
    .tlast(m_axis_tlast),
    .tvalid(m_axis_tvalid),
    .tid(m_axis_tid),
    .tuser(m_axis_tuser),
    .tready(m_axis_tready)
  );

  afwd_apb_master u_apb (
    .pclk(pclk),
    .paddr(apb_paddr),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  string test_name;
  string tests[$];
  real watchdog_ns;

  function automatic void split_tests(input string list);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        tests.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  `include "afwd_top_steps.svh"
  `include "afwd_top_tests.svh"

  // Run the tests named by +test=
  initial begin
    for (int p = 0; p < PORTS; p++)
      peers[p] = link(p);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    watchdog_ns = 60000.0;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    $display("[0 ns] test %s, core_clk period %0.3f ns", test_name, core_period);

    // A run may name several tests with commas; they share one node and one scoreboard
    split_tests(test_name);
    foreach (tests[i])
      case (tests[i])
        "workload": test_workload();
        "class_mix": test_class_mix();
        "ingress": test_ingress();
        "single_class": test_single_class();
        "transit_backlog": test_transit_backlog();
        "mixed": test_mixed();
        "weights": test_weights();
        "errors": test_errors();
        "full": test_full();
        "wake": test_wake();
        "reset_core": test_reset_core();
        "reset_pcs": test_reset_pcs();
        "scan": test_scan();
        "link_down": test_link_down();
        "relay_share": test_relay_share();
        "apb_reset": test_apb_reset();
        default: fail($sformatf("unknown test %s", tests[i]));
      endcase
    finish_run();
  end

  // Watchdog
  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    for (int p = 0; p < PORTS; p++)
      $display("  %s", link(p).credit_report());
    $display("  outstanding packets %0d, host queue %0d", board().outstanding(), u_source.waiting());
    $error("watchdog");
    $finish;
  end
endmodule
