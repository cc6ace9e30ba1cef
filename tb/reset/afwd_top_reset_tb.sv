// Top outputs after reset

`timescale 1ps/1ps

module afwd_top_reset_tb;

  import afwd_pkg::*;

  localparam int CORE_PERIOD = 943;
  localparam int PCS_PERIOD = 1280;
  localparam int APB_PERIOD = 10000;
  localparam int RESET_NS = 100;
  localparam int SETTLE_CYCLES = 300;
  localparam int CHECK_CYCLES = 2000;

  // clocks, the PCS clocks of each port at their own phase
  logic       core_clk = 1'b0;
  logic       pclk = 1'b0;
  logic [7:0] pcs_rx_clk = '0;
  logic [7:0] pcs_tx_clk = '0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(APB_PERIOD / 2) pclk = ~pclk;

  for (genvar port = 0; port < 8; port++) begin : g_pcs_clocks
    initial begin
      #(PCS_PERIOD * port / 8 + 37);
      forever #(PCS_PERIOD / 2) pcs_rx_clk[port] = ~pcs_rx_clk[port];
    end

    initial begin
      #(PCS_PERIOD * (7 - port) / 8 + 91);
      forever #(PCS_PERIOD / 2) pcs_tx_clk[port] = ~pcs_tx_clk[port];
    end
  end

  // resets
  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;
  logic pcs_rx_rst_n = 1'b0;
  logic pcs_tx_rst_n = 1'b0;

  // outputs
  logic [7:0][127:0] pcs_tx_data;
  logic [7:0][2:0]   pcs_tx_kind;
  logic              s_axis_tready;
  logic [511:0]      m_axis_tdata;
  logic [63:0]       m_axis_tkeep;
  logic              m_axis_tlast;
  logic              m_axis_tvalid;
  logic [2:0]        m_axis_tid;
  logic              m_axis_tuser;
  logic [31:0]       apb_prdata;
  logic              apb_pready;
  logic              apb_pslverr;
  logic [39:0]       scan_out;

  afwd_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .pcs_rx_clk_0    (pcs_rx_clk[0]),
    .pcs_rx_rst_n_0  (pcs_rx_rst_n),
    .pcs_tx_clk_0    (pcs_tx_clk[0]),
    .pcs_tx_rst_n_0  (pcs_tx_rst_n),
    .pcs_rx_data_0   ('0),
    .pcs_rx_kind_0   (KIND_IDLE),
    .pcs_tx_data_0   (pcs_tx_data[0]),
    .pcs_tx_kind_0   (pcs_tx_kind[0]),

    .pcs_rx_clk_1    (pcs_rx_clk[1]),
    .pcs_rx_rst_n_1  (pcs_rx_rst_n),
    .pcs_tx_clk_1    (pcs_tx_clk[1]),
    .pcs_tx_rst_n_1  (pcs_tx_rst_n),
    .pcs_rx_data_1   ('0),
    .pcs_rx_kind_1   (KIND_IDLE),
    .pcs_tx_data_1   (pcs_tx_data[1]),
    .pcs_tx_kind_1   (pcs_tx_kind[1]),

    .pcs_rx_clk_2    (pcs_rx_clk[2]),
    .pcs_rx_rst_n_2  (pcs_rx_rst_n),
    .pcs_tx_clk_2    (pcs_tx_clk[2]),
    .pcs_tx_rst_n_2  (pcs_tx_rst_n),
    .pcs_rx_data_2   ('0),
    .pcs_rx_kind_2   (KIND_IDLE),
    .pcs_tx_data_2   (pcs_tx_data[2]),
    .pcs_tx_kind_2   (pcs_tx_kind[2]),

    .pcs_rx_clk_3    (pcs_rx_clk[3]),
    .pcs_rx_rst_n_3  (pcs_rx_rst_n),
    .pcs_tx_clk_3    (pcs_tx_clk[3]),
    .pcs_tx_rst_n_3  (pcs_tx_rst_n),
    .pcs_rx_data_3   ('0),
    .pcs_rx_kind_3   (KIND_IDLE),
    .pcs_tx_data_3   (pcs_tx_data[3]),
    .pcs_tx_kind_3   (pcs_tx_kind[3]),

    .pcs_rx_clk_4    (pcs_rx_clk[4]),
    .pcs_rx_rst_n_4  (pcs_rx_rst_n),
    .pcs_tx_clk_4    (pcs_tx_clk[4]),
    .pcs_tx_rst_n_4  (pcs_tx_rst_n),
    .pcs_rx_data_4   ('0),
    .pcs_rx_kind_4   (KIND_IDLE),
    .pcs_tx_data_4   (pcs_tx_data[4]),
    .pcs_tx_kind_4   (pcs_tx_kind[4]),

    .pcs_rx_clk_5    (pcs_rx_clk[5]),
    .pcs_rx_rst_n_5  (pcs_rx_rst_n),
    .pcs_tx_clk_5    (pcs_tx_clk[5]),
    .pcs_tx_rst_n_5  (pcs_tx_rst_n),
    .pcs_rx_data_5   ('0),
    .pcs_rx_kind_5   (KIND_IDLE),
    .pcs_tx_data_5   (pcs_tx_data[5]),
    .pcs_tx_kind_5   (pcs_tx_kind[5]),

    .pcs_rx_clk_6    (pcs_rx_clk[6]),
    .pcs_rx_rst_n_6  (pcs_rx_rst_n),
    .pcs_tx_clk_6    (pcs_tx_clk[6]),
    .pcs_tx_rst_n_6  (pcs_tx_rst_n),
    .pcs_rx_data_6   ('0),
    .pcs_rx_kind_6   (KIND_IDLE),
    .pcs_tx_data_6   (pcs_tx_data[6]),
    .pcs_tx_kind_6   (pcs_tx_kind[6]),

    .pcs_rx_clk_7    (pcs_rx_clk[7]),
    .pcs_rx_rst_n_7  (pcs_rx_rst_n),
    .pcs_tx_clk_7    (pcs_tx_clk[7]),
    .pcs_tx_rst_n_7  (pcs_tx_rst_n),
    .pcs_rx_data_7   ('0),
    .pcs_rx_kind_7   (KIND_IDLE),
    .pcs_tx_data_7   (pcs_tx_data[7]),
    .pcs_tx_kind_7   (pcs_tx_kind[7]),
    .s_axis_tdata     ('0),
    .s_axis_tkeep     ('0),
    .s_axis_tlast     (1'b0),
    .s_axis_tvalid    (1'b0),
    .s_axis_tready    (s_axis_tready),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tkeep     (m_axis_tkeep),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tid       (m_axis_tid),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tready    (1'b1),
    .apb_paddr        ('0),
    .apb_psel         (1'b0),
    .apb_penable      (1'b0),
    .apb_pwrite       (1'b0),
    .apb_pwdata       ('0),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .scan_clk         (1'b0),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  `include "reset_check.svh"

  // core side, every core cycle; tdata carries a beat only with tvalid
  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      check("s_axis_tready", s_axis_tready, 1);
      check("m_axis_tvalid", m_axis_tvalid, 1);
      check("m_axis_tkeep", m_axis_tkeep, 64);
      check("m_axis_tlast", m_axis_tlast, 1);
      check("m_axis_tid", m_axis_tid, 3);
      check("m_axis_tuser", m_axis_tuser, 1);
      check("scan_out", scan_out, 40);
      if (m_axis_tvalid === 1'b1) check("m_axis_tdata", m_axis_tdata, 512);
    end
  end

  // APB side; no transfer is made, so prdata is never sampled
  always @(negedge pclk) begin
    if (checking) begin
      check("apb_pready", apb_pready, 1);
      check("apb_pslverr", apb_pslverr, 1);
    end
  end

  // PCS side of each port; the word is data unless the kind is IDLE
  for (genvar port = 0; port < 8; port++) begin : g_pcs_checks
    always @(negedge pcs_tx_clk[port]) begin
      if (checking) begin
        check($sformatf("pcs_tx_kind_%0d", port), pcs_tx_kind[port], 3);
        if (pcs_tx_kind[port] !== KIND_IDLE) check($sformatf("pcs_tx_data_%0d", port), pcs_tx_data[port], 128);
      end
    end
  end

  // reset, release, settle and check
  initial begin
    $display("x after reset: afwd_top, resets held for %0d ns", RESET_NS);
    #(RESET_NS * 1000);
    core_rst_n = 1'b1;
    presetn = 1'b1;
    pcs_rx_rst_n = 1'b1;
    pcs_tx_rst_n = 1'b1;
    $display("x after reset: resets released at %0t ps", $time);

    // Every synchronizer of the top and the ports has passed the release well within this wait.
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1'b1;
    $display("x after reset: checking outputs from %0t ps", $time);
    repeat (CHECK_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    $display("x after reset: afwd_top, %0d core cycles checked, %0d outputs unknown", samples, unknown_count);
    if (samples == 0) $fatal(1, "x after reset: nothing was checked");
    if (unknown_count != 0) $fatal(1, "x after reset: FAIL");
    $display("x after reset: PASS");
    $finish;
  end

endmodule
