// Astern-FWD top level

module afwd_top (
  input  logic         core_clk,
  // The APB bridge's core flag takes core_rst_n as a clear, beside the reset synchronizers.
  /* verilator lint_off SYNCASYNCNET */
  input  logic         core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         pclk,
  input  logic         presetn,

  input  logic         pcs_rx_clk_0,
  input  logic         pcs_rx_rst_n_0,
  input  logic         pcs_tx_clk_0,
  input  logic         pcs_tx_rst_n_0,
  input  logic [127:0] pcs_rx_data_0,
  input  logic [2:0]   pcs_rx_kind_0,
  output logic [127:0] pcs_tx_data_0,
  output logic [2:0]   pcs_tx_kind_0,

  input  logic         pcs_rx_clk_1,
  input  logic         pcs_rx_rst_n_1,
  input  logic         pcs_tx_clk_1,
  input  logic         pcs_tx_rst_n_1,
  input  logic [127:0] pcs_rx_data_1,
  input  logic [2:0]   pcs_rx_kind_1,
  output logic [127:0] pcs_tx_data_1,
  output logic [2:0]   pcs_tx_kind_1,

  input  logic         pcs_rx_clk_2,
  input  logic         pcs_rx_rst_n_2,
  input  logic         pcs_tx_clk_2,
  input  logic         pcs_tx_rst_n_2,
  input  logic [127:0] pcs_rx_data_2,
  input  logic [2:0]   pcs_rx_kind_2,
  output logic [127:0] pcs_tx_data_2,
  output logic [2:0]   pcs_tx_kind_2,

  input  logic         pcs_rx_clk_3,
  input  logic         pcs_rx_rst_n_3,
  input  logic         pcs_tx_clk_3,
  input  logic         pcs_tx_rst_n_3,
  input  logic [127:0] pcs_rx_data_3,
  input  logic [2:0]   pcs_rx_kind_3,
  output logic [127:0] pcs_tx_data_3,
  output logic [2:0]   pcs_tx_kind_3,

  input  logic         pcs_rx_clk_4,
  input  logic         pcs_rx_rst_n_4,
  input  logic         pcs_tx_clk_4,
  input  logic         pcs_tx_rst_n_4,
  input  logic [127:0] pcs_rx_data_4,
  input  logic [2:0]   pcs_rx_kind_4,
  output logic [127:0] pcs_tx_data_4,
  output logic [2:0]   pcs_tx_kind_4,

  input  logic         pcs_rx_clk_5,
  input  logic         pcs_rx_rst_n_5,
  input  logic         pcs_tx_clk_5,
  input  logic         pcs_tx_rst_n_5,
  input  logic [127:0] pcs_rx_data_5,
  input  logic [2:0]   pcs_rx_kind_5,
  output logic [127:0] pcs_tx_data_5,
  output logic [2:0]   pcs_tx_kind_5,

  input  logic         pcs_rx_clk_6,
  input  logic         pcs_rx_rst_n_6,
  input  logic         pcs_tx_clk_6,
  input  logic         pcs_tx_rst_n_6,
  input  logic [127:0] pcs_rx_data_6,
  input  logic [2:0]   pcs_rx_kind_6,
  output logic [127:0] pcs_tx_data_6,
  output logic [2:0]   pcs_tx_kind_6,

  input  logic         pcs_rx_clk_7,
  input  logic         pcs_rx_rst_n_7,
  input  logic         pcs_tx_clk_7,
  input  logic         pcs_tx_rst_n_7,
  input  logic [127:0] pcs_rx_data_7,
  input  logic [2:0]   pcs_rx_kind_7,
  output logic [127:0] pcs_tx_data_7,
  output logic [2:0]   pcs_tx_kind_7,

  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  output logic [2:0]   m_axis_tid,
  output logic         m_axis_tuser,
  input  logic         m_axis_tready,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  localparam int REGION_TRANSIT = 8;
  localparam int REGION_SPRAYER = 16;
  localparam int REGION_EJECTION = 17;

  // clocks and resets
  logic              core_root_clk;
  logic              pclk_root;
  logic [7:0]        pcs_rx_clk_pin;
  logic [7:0]        pcs_tx_clk_pin;
  logic [7:0]        pcs_rx_clk_root;
  logic [7:0]        pcs_tx_clk_root;
  logic              core_rst_n_sync;
  logic              presetn_sync;
  logic [17:0]       region_clk;
  logic [17:0]       clock_on;

  // port core buses
  logic [7:0]        inj_valid;
  logic [511:0]      inj_data;
  logic              inj_head;
  logic              inj_last;
  logic [7:0]        inj_credit;
  logic [7:0]        xin_valid;
  logic [7:0][127:0] xin_data;
  logic [7:0]        xin_head;
  logic [7:0]        xin_last;
  logic [7:0]        xin_abort;
  logic [7:0]        xin_credit;
  logic [7:0]        rxo_valid;
  logic [7:0][127:0] rxo_data;
  logic [7:0]        rxo_head;
  logic [7:0]        rxo_last;
  logic [7:0]        rxo_class;
  logic [7:0]        rxo_local;
  logic [7:0][2:0]   rxo_target;
  logic [7:0]        rxo_abort;
  logic [7:0][1:0]   rxo_credit;
  logic [7:0]        grant_valid;
  logic [7:0][5:0]   grant_count;
  logic [7:0][1:0]   crd_free;
  logic [7:0][3:0]   depth;
  logic [7:0]        link_up;
  logic [7:0][15:0]  port_drops;
  logic [7:0]        port_wake;
  logic [7:0]        relay_wake_port;
  logic [7:0]        port_wake_transit;
  logic [7:0]        port_wake_sprayer;

  // transit outputs
  logic [7:0]        xout_valid;
  logic [7:0][127:0] xout_data;
  logic [7:0]        xout_head;
  logic [7:0]        xout_last;
  logic [7:0]        xout_abort;
  logic [7:0][2:0]   xout_target;
  logic [7:0]        xout_ready;
  logic [7:0]        ej_valid;
  logic [7:0][127:0] ej_data;
  logic [7:0]        ej_head;
  logic [7:0]        ej_last;
  logic [7:0]        ej_abort;
  logic [7:0]        ej_ready;
  logic [7:0]        ejection_valid;
  logic [7:0]        ejection_ready;
  logic [7:0]        local_pending;
  logic [7:0]        transit_busy;
  logic [7:0]        transit_wake_port;

  // sprayer, crossbar, ejection and registers
  logic              sprayer_valid;
  logic              sprayer_ready;
  logic              sprayer_busy;
  logic [7:0]        sprayer_wake_port;
  logic [7:0]        crossbar_wake_port;
  logic [7:0]        crossbar_holding;
  logic              ejection_busy;
  logic [5:0]        node_id;
  logic [7:0][5:0]   peer_id;
  logic              gate_enable;
  logic              cfg_valid;
  logic [6:0]        cfg_addr;
  logic [7:0]        cfg_wdata;
  logic [15:0]       spray_drops;
  logic              swap_request;
  logic              swap_pending;
  logic              active_bank;
  logic              apb_wake;
  logic              weight_req;
  logic              weight_write;
  logic [5:0]        weight_index;
  logic [63:0]       weight_wdata;
  logic              weight_ack;
  logic [63:0]       weight_rdata;

  // select scan_clk at every clock root in test mode
  afwd_clock_mux u_core_clock_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (core_root_clk)
  );

  afwd_clock_mux u_pclk_mux (
    .clk0    (pclk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (pclk_root)
  );

  assign pcs_rx_clk_pin = {pcs_rx_clk_7, pcs_rx_clk_6, pcs_rx_clk_5, pcs_rx_clk_4,
                           pcs_rx_clk_3, pcs_rx_clk_2, pcs_rx_clk_1, pcs_rx_clk_0};
  assign pcs_tx_clk_pin = {pcs_tx_clk_7, pcs_tx_clk_6, pcs_tx_clk_5, pcs_tx_clk_4,
                           pcs_tx_clk_3, pcs_tx_clk_2, pcs_tx_clk_1, pcs_tx_clk_0};

  for (genvar port = 0; port < 8; port++) begin : g_pcs_clock
    afwd_clock_mux u_rx_clock_mux (
      .clk0    (pcs_rx_clk_pin[port]),
      .clk1    (scan_clk),
      .select  (test_mode),
      .clk_out (pcs_rx_clk_root[port])
    );

    afwd_clock_mux u_tx_clock_mux (
      .clk0    (pcs_tx_clk_pin[port]),
      .clk1    (scan_clk),
      .select  (test_mode),
      .clk_out (pcs_tx_clk_root[port])
    );
  end

  // synchronize the top's own resets; the ports take the raw ones
  afwd_reset_sync u_core_reset_sync (
    .clk       (core_root_clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n_sync)
  );

  afwd_reset_sync u_apb_reset_sync (
    .clk       (pclk_root),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n     (presetn_sync)
  );

  // Wake the direct port of a relay head while the head is in the rxo register, so that the port's clock runs by
  // the edge that loads the crossbar output register. The crossbar's own wake comes a stage later, one edge too late.
  always_comb begin
    relay_wake_port = 8'd0;
    for (int port = 0; port < 8; port++) begin
      if (rxo_valid[port] && rxo_head[port] && !rxo_local[port]) begin
        relay_wake_port[rxo_target[port]] = 1'b1;
      end
    end
  end

  // regional gates and wake
  afwd_clock_control u_clock_control (
    .clk                    (core_root_clk),
    .rst_n                  (core_rst_n_sync),
    .test_mode              (test_mode),
    .gate_enable            (gate_enable),
    .port_wake              (port_wake),
    .relay_wake_port        (relay_wake_port),
    .sprayer_wake_port      (sprayer_wake_port),
    .crossbar_wake_port     (crossbar_wake_port),
    .transit_wake_port      (transit_wake_port),
    .transit_busy           (transit_busy),
    .crossbar_holding       (crossbar_holding),
    .port_wake_transit      (port_wake_transit),
    .sprayer_busy           (sprayer_busy),
    .port_wake_sprayer      (port_wake_sprayer),
    .apb_wake               (apb_wake),
    .stream_valid           (s_axis_tvalid),
    .sprayer_valid          (sprayer_valid),
    .sprayer_ready          (sprayer_ready),
    .stream_ready           (s_axis_tready),
    .ejection_busy          (ejection_busy),
    .local_pending          (local_pending),
    .transit_valid          (ej_valid),
    .ejection_valid         (ejection_valid),
    .ejection_ready         (ejection_ready),
    .transit_ready          (ej_ready),
    .region_clk             (region_clk),
    .clock_on               (clock_on)
  );

  // registers
  afwd_apb u_apb (
    .pclk         (pclk_root),
    .presetn      (presetn_sync),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .clk          (core_root_clk),
    .rst_n        (core_rst_n_sync),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_mode),
    .node_id      (node_id),
    .peer_id      (peer_id),
    .gate_enable  (gate_enable),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .link_up      (link_up),
    .clock_on     (clock_on),
    .spray_drops  (spray_drops),
    .port_drops   (port_drops),
    .swap_pending (swap_pending),
    .active_bank  (active_bank),
    .swap_request (swap_request),
    .sprayer_on   (clock_on[REGION_SPRAYER]),
    .sprayer_wake (apb_wake),
    .weight_req   (weight_req),
    .weight_write (weight_write),
    .weight_index (weight_index),
    .weight_wdata (weight_wdata),
    .weight_ack   (weight_ack),
    .weight_rdata (weight_rdata)
  );

  // ingress
  afwd_sprayer u_sprayer (
    .clk           (region_clk[REGION_SPRAYER]),
    .rst_n         (core_rst_n_sync),
    .test_mode     (test_mode),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (sprayer_valid),
    .s_axis_tready (sprayer_ready),
    .node_id       (node_id),
    .peer_id       (peer_id),
    .swap_request  (swap_request),
    .swap_pending  (swap_pending),
    .active_bank   (active_bank),
    .weight_req    (weight_req),
    .weight_write  (weight_write),
    .weight_index  (weight_index),
    .weight_wdata  (weight_wdata),
    .weight_ack    (weight_ack),
    .weight_rdata  (weight_rdata),
    .grant_valid   (grant_valid),
    .grant_count   (grant_count),
    .inj_credit    (inj_credit),
    .link_up       (link_up),
    .depth         (depth),
    .port_on       (clock_on[7:0]),
    .inj_valid     (inj_valid),
    .inj_data      (inj_data),
    .inj_head      (inj_head),
    .inj_last      (inj_last),
    .wake_port     (sprayer_wake_port),
    .spray_drops   (spray_drops),
    .busy          (sprayer_busy)
  );

  // relays between transits and ports
  afwd_crossbar u_crossbar (
    .clk_in     (region_clk[REGION_TRANSIT +: 8]),
    .clk_out    (region_clk[7:0]),
    .rst_n      (core_rst_n_sync),
    .in_valid   (xout_valid),
    .in_data    (xout_data),
    .in_head    (xout_head),
    .in_last    (xout_last),
    .in_abort   (xout_abort),
    .in_target  (xout_target),
    .in_ready   (xout_ready),
    .xin_valid  (xin_valid),
    .xin_data   (xin_data),
    .xin_head   (xin_head),
    .xin_last   (xin_last),
    .xin_abort  (xin_abort),
    .xin_credit (xin_credit),
    .port_on    (clock_on[7:0]),
    .wake_port  (crossbar_wake_port),
    .holding    (crossbar_holding)
  );

  // local delivery
  afwd_ejection u_ejection (
    .clk           (region_clk[REGION_EJECTION]),
    .rst_n         (core_rst_n_sync),
    .in_valid      (ejection_valid),
    .in_data       (ej_data),
    .in_head       (ej_head),
    .in_last       (ej_last),
    .in_abort      (ej_abort),
    .in_ready      (ejection_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready),
    .busy          (ejection_busy)
  );

  // The top's own chains are stitched in layout, so their scan_in bits have no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in = scan_in[39:32];
  assign scan_out[39:32] = 8'd0;

  // port 0
  afwd_transit u_transit0 (
    .clk           (region_clk[REGION_TRANSIT + 0]),
    .rst_n         (core_rst_n_sync),
    .test_mode     (test_mode),
    .rxo_valid     (rxo_valid[0]),
    .rxo_data      (rxo_data[0]),
    .rxo_head      (rxo_head[0]),
    .rxo_last      (rxo_last[0]),
    .rxo_class     (rxo_class[0]),
    .rxo_local     (rxo_local[0]),
    .rxo_target    (rxo_target[0]),
    .rxo_abort     (rxo_abort[0]),
    .rxo_credit    (rxo_credit[0]),
    .crd_free      (crd_free[0]),
    .port_on       (clock_on[0]),
    .wake_port     (transit_wake_port[0]),
    .xout_valid    (xout_valid[0]),
    .xout_data     (xout_data[0]),
    .xout_head     (xout_head[0]),
    .xout_last     (xout_last[0]),
    .xout_abort    (xout_abort[0]),
    .xout_target   (xout_target[0]),
    .xout_ready    (xout_ready[0]),
    .ej_valid      (ej_valid[0]),
    .ej_data       (ej_data[0]),
    .ej_head       (ej_head[0]),
    .ej_last       (ej_last[0]),
    .ej_abort      (ej_abort[0]),
    .ej_ready      (ej_ready[0]),
    .local_pending (local_pending[0]),
    .busy          (transit_busy[0])
  );

  // The port folds sts_idle into its own wake_req, so the top leaves it open.
  /* verilator lint_off PINCONNECTEMPTY */
  afwd_port u_port0 (
    .core_clk        (region_clk[0]),
    .core_clk_aon    (core_root_clk),
    .core_rst_n      (core_rst_n),
    .pcs_rx_clk      (pcs_rx_clk_root[0]),
    .pcs_rx_rst_n    (pcs_rx_rst_n_0),
    .pcs_tx_clk      (pcs_tx_clk_root[0]),
    .pcs_tx_rst_n    (pcs_tx_rst_n_0),
    .pcs_rx_data     (pcs_rx_data_0),
    .pcs_rx_kind     (pcs_rx_kind_0),
    .pcs_tx_data     (pcs_tx_data_0),
    .pcs_tx_kind     (pcs_tx_kind_0),
    .inj_valid       (inj_valid[0]),
    .inj_data        (inj_data),
    .inj_head        (inj_head),
    .inj_last        (inj_last),
    .inj_credit      (inj_credit[0]),
    .xin_valid       (xin_valid[0]),
    .xin_data        (xin_data[0]),
    .xin_head        (xin_head[0]),
    .xin_last        (xin_last[0]),
    .xin_abort       (xin_abort[0]),
    .xin_credit      (xin_credit[0]),
    .rxo_valid       (rxo_valid[0]),
    .rxo_data        (rxo_data[0]),
    .rxo_head        (rxo_head[0]),
    .rxo_last        (rxo_last[0]),
    .rxo_class       (rxo_class[0]),
    .rxo_local       (rxo_local[0]),
    .rxo_target      (rxo_target[0]),
    .rxo_abort       (rxo_abort[0]),
    .rxo_credit      (rxo_credit[0]),
    .crd_grant_valid (grant_valid[0]),
    .crd_grant_count (grant_count[0]),
    .crd_free        (crd_free[0]),
    .sts_depth       (depth[0]),
    .sts_idle        (),
    .sts_link_up     (link_up[0]),
    .sts_drops       (port_drops[0]),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_port_index  (3'd0),
    .wake_req        (port_wake[0]),
    .wake_transit    (port_wake_transit[0]),
    .wake_sprayer    (port_wake_sprayer[0]),
    .wake_transit_on (clock_on[REGION_TRANSIT + 0]),
    .wake_sprayer_on (clock_on[REGION_SPRAYER]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[4*0 +: 4]),
    .scan_out        (scan_out[4*0 +: 4])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // port 1
  afwd_transit u_transit1 (
    .clk           (region_clk[REGION_TRANSIT + 1]),
    .rst_n         (core_rst_n_sync),
    .test_mode     (test_mode),
    .rxo_valid     (rxo_valid[1]),
    .rxo_data      (rxo_data[1]),
    .rxo_head      (rxo_head[1]),
    .rxo_last      (rxo_last[1]),
    .rxo_class     (rxo_class[1]),
    .rxo_local     (rxo_local[1]),
    .rxo_target    (rxo_target[1]),
    .rxo_abort     (rxo_abort[1]),
    .rxo_credit    (rxo_credit[1]),
    .crd_free      (crd_free[1]),
    .port_on       (clock_on[1]),
    .wake_port     (transit_wake_port[1]),
    .xout_valid    (xout_valid[1]),
    .xout_data     (xout_data[1]),
    .xout_head     (xout_head[1]),
    .xout_last     (xout_last[1]),
    .xout_abort    (xout_abort[1]),
    .xout_target   (xout_target[1]),
    .xout_ready    (xout_ready[1]),
    .ej_valid      (ej_valid[1]),
    .ej_data       (ej_data[1]),
    .ej_head       (ej_head[1]),
    .ej_last       (ej_last[1]),
    .ej_abort      (ej_abort[1]),
    .ej_ready      (ej_ready[1]),
    .local_pending (local_pending[1]),
    .busy          (transit_busy[1])
  );

  // The port folds sts_idle into its own wake_req, so the top leaves it open.
  /* verilator lint_off PINCONNECTEMPTY */
  afwd_port u_port1 (
    .core_clk        (region_clk[1]),
    .core_clk_aon    (core_root_clk),
    .core_rst_n      (core_rst_n),
    .pcs_rx_clk      (pcs_rx_clk_root[1]),
    .pcs_rx_rst_n    (pcs_rx_rst_n_1),
    .pcs_tx_clk      (pcs_tx_clk_root[1]),
    .pcs_tx_rst_n    (pcs_tx_rst_n_1),
    .pcs_rx_data     (pcs_rx_data_1),
    .pcs_rx_kind     (pcs_rx_kind_1),
    .pcs_tx_data     (pcs_tx_data_1),
    .pcs_tx_kind     (pcs_tx_kind_1),
    .inj_valid       (inj_valid[1]),
    .inj_data        (inj_data),
    .inj_head        (inj_head),
    .inj_last        (inj_last),
    .inj_credit      (inj_credit[1]),
    .xin_valid       (xin_valid[1]),
    .xin_data        (xin_data[1]),
    .xin_head        (xin_head[1]),
    .xin_last        (xin_last[1]),
    .xin_abort       (xin_abort[1]),
    .xin_credit      (xin_credit[1]),
    .rxo_valid       (rxo_valid[1]),
    .rxo_data        (rxo_data[1]),
    .rxo_head        (rxo_head[1]),
    .rxo_last        (rxo_last[1]),
    .rxo_class       (rxo_class[1]),
    .rxo_local       (rxo_local[1]),
    .rxo_target      (rxo_target[1]),
    .rxo_abort       (rxo_abort[1]),
    .rxo_credit      (rxo_credit[1]),
    .crd_grant_valid (grant_valid[1]),
    .crd_grant_count (grant_count[1]),
    .crd_free        (crd_free[1]),
    .sts_depth       (depth[1]),
    .sts_idle        (),
    .sts_link_up     (link_up[1]),
    .sts_drops       (port_drops[1]),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_port_index  (3'd1),
    .wake_req        (port_wake[1]),
    .wake_transit    (port_wake_transit[1]),
    .wake_sprayer    (port_wake_sprayer[1]),
    .wake_transit_on (clock_on[REGION_TRANSIT + 1]),
    .wake_sprayer_on (clock_on[REGION_SPRAYER]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[4*1 +: 4]),
    .scan_out        (scan_out[4*1 +: 4])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // port 2
  afwd_transit u_transit2 (
    .clk           (region_clk[REGION_TRANSIT + 2]),
    .rst_n         (core_rst_n_sync),
    .test_mode     (test_mode),
    .rxo_valid     (rxo_valid[2]),
    .rxo_data      (rxo_data[2]),
    .rxo_head      (rxo_head[2]),
    .rxo_last      (rxo_last[2]),
    .rxo_class     (rxo_class[2]),
    .rxo_local     (rxo_local[2]),
    .rxo_target    (rxo_target[2]),
    .rxo_abort     (rxo_abort[2]),
    .rxo_credit    (rxo_credit[2]),
    .crd_free      (crd_free[2]),
    .port_on       (clock_on[2]),
    .wake_port     (transit_wake_port[2]),
    .xout_valid    (xout_valid[2]),
    .xout_data     (xout_data[2]),
    .xout_head     (xout_head[2]),
    .xout_last     (xout_last[2]),
    .xout_abort    (xout_abort[2]),
    .xout_target   (xout_target[2]),
    .xout_ready    (xout_ready[2]),
    .ej_valid      (ej_valid[2]),
    .ej_data       (ej_data[2]),
    .ej_head       (ej_head[2]),
    .ej_last       (ej_last[2]),
    .ej_abort      (ej_abort[2]),
    .ej_ready      (ej_ready[2]),
    .local_pending (local_pending[2]),
    .busy          (transit_busy[2])
  );

  // The port folds sts_idle into its own wake_req, so the top leaves it open.
  /* verilator lint_off PINCONNECTEMPTY */
  afwd_port u_port2 (
    .core_clk        (region_clk[2]),
    .core_clk_aon    (core_root_clk),
    .core_rst_n      (core_rst_n),
    .pcs_rx_clk      (pcs_rx_clk_root[2]),
    .pcs_rx_rst_n    (pcs_rx_rst_n_2),
    .pcs_tx_clk      (pcs_tx_clk_root[2]),
    .pcs_tx_rst_n    (pcs_tx_rst_n_2),
    .pcs_rx_data     (pcs_rx_data_2),
    .pcs_rx_kind     (pcs_rx_kind_2),
    .pcs_tx_data     (pcs_tx_data_2),
    .pcs_tx_kind     (pcs_tx_kind_2),
    .inj_valid       (inj_valid[2]),
    .inj_data        (inj_data),
    .inj_head        (inj_head),
    .inj_last        (inj_last),
    .inj_credit      (inj_credit[2]),
    .xin_valid       (xin_valid[2]),
    .xin_data        (xin_data[2]),
    .xin_head        (xin_head[2]),
    .xin_last        (xin_last[2]),
    .xin_abort       (xin_abort[2]),
    .xin_credit      (xin_credit[2]),
    .rxo_valid       (rxo_valid[2]),
    .rxo_data        (rxo_data[2]),
    .rxo_head        (rxo_head[2]),
    .rxo_last        (rxo_last[2]),
    .rxo_class       (rxo_class[2]),
    .rxo_local       (rxo_local[2]),
    .rxo_target      (rxo_target[2]),
    .rxo_abort       (rxo_abort[2]),
    .rxo_credit      (rxo_credit[2]),
    .crd_grant_valid (grant_valid[2]),
    .crd_grant_count (grant_count[2]),
    .crd_free        (crd_free[2]),
    .sts_depth       (depth[2]),
    .sts_idle        (),
    .sts_link_up     (link_up[2]),
    .sts_drops       (port_drops[2]),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_port_index  (3'd2),
    .wake_req        (port_wake[2]),
    .wake_transit    (port_wake_transit[2]),
    .wake_sprayer    (port_wake_sprayer[2]),
    .wake_transit_on (clock_on[REGION_TRANSIT + 2]),
    .wake_sprayer_on (clock_on[REGION_SPRAYER]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[4*2 +: 4]),
    .scan_out        (scan_out[4*2 +: 4])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // port 3
  afwd_transit u_transit3 (
    .clk           (region_clk[REGION_TRANSIT + 3]),
    .rst_n         (core_rst_n_sync),
    .test_mode     (test_mode),
    .rxo_valid     (rxo_valid[3]),
    .rxo_data      (rxo_data[3]),
    .rxo_head      (rxo_head[3]),
    .rxo_last      (rxo_last[3]),
    .rxo_class     (rxo_class[3]),
    .rxo_local     (rxo_local[3]),
    .rxo_target    (rxo_target[3]),
    .rxo_abort     (rxo_abort[3]),
    .rxo_credit    (rxo_credit[3]),
    .crd_free      (crd_free[3]),
    .port_on       (clock_on[3]),
    .wake_port     (transit_wake_port[3]),
    .xout_valid    (xout_valid[3]),
    .xout_data     (xout_data[3]),
    .xout_head     (xout_head[3]),
    .xout_last     (xout_last[3]),
    .xout_abort    (xout_abort[3]),
    .xout_target   (xout_target[3]),
    .xout_ready    (xout_ready[3]),
    .ej_valid      (ej_valid[3]),
    .ej_data       (ej_data[3]),
    .ej_head       (ej_head[3]),
    .ej_last       (ej_last[3]),
    .ej_abort      (ej_abort[3]),
    .ej_ready      (ej_ready[3]),
    .local_pending (local_pending[3]),
    .busy          (transit_busy[3])
  );

  // The port folds sts_idle into its own wake_req, so the top leaves it open.
  /* verilator lint_off PINCONNECTEMPTY */
  afwd_port u_port3 (
    .core_clk        (region_clk[3]),
    .core_clk_aon    (core_root_clk),
    .core_rst_n      (core_rst_n),
    .pcs_rx_clk      (pcs_rx_clk_root[3]),
    .pcs_rx_rst_n    (pcs_rx_rst_n_3),
    .pcs_tx_clk      (pcs_tx_clk_root[3]),
    .pcs_tx_rst_n    (pcs_tx_rst_n_3),
    .pcs_rx_data     (pcs_rx_data_3),
    .pcs_rx_kind     (pcs_rx_kind_3),
    .pcs_tx_data     (pcs_tx_data_3),
    .pcs_tx_kind     (pcs_tx_kind_3),
    .inj_valid       (inj_valid[3]),
    .inj_data        (inj_data),
    .inj_head        (inj_head),
    .inj_last        (inj_last),
    .inj_credit      (inj_credit[3]),
    .xin_valid       (xin_valid[3]),
    .xin_data        (xin_data[3]),
    .xin_head        (xin_head[3]),
    .xin_last        (xin_last[3]),
    .xin_abort       (xin_abort[3]),
    .xin_credit      (xin_credit[3]),
    .rxo_valid       (rxo_valid[3]),
    .rxo_data        (rxo_data[3]),
    .rxo_head        (rxo_head[3]),
    .rxo_last        (rxo_last[3]),
    .rxo_class       (rxo_class[3]),
    .rxo_local       (rxo_local[3]),
    .rxo_target      (rxo_target[3]),
    .rxo_abort       (rxo_abort[3]),
    .rxo_credit      (rxo_credit[3]),
    .crd_grant_valid (grant_valid[3]),
    .crd_grant_count (grant_count[3]),
    .crd_free        (crd_free[3]),
    .sts_depth       (depth[3]),
    .sts_idle        (),
    .sts_link_up     (link_up[3]),
    .sts_drops       (port_drops[3]),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_port_index  (3'd3),
    .wake_req        (port_wake[3]),
    .wake_transit    (port_wake_transit[3]),
    .wake_sprayer    (port_wake_sprayer[3]),
    .wake_transit_on (clock_on[REGION_TRANSIT + 3]),
    .wake_sprayer_on (clock_on[REGION_SPRAYER]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[4*3 +: 4]),
    .scan_out        (scan_out[4*3 +: 4])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // port 4
  afwd_transit u_transit4 (
    .clk           (region_clk[REGION_TRANSIT + 4]),
    .rst_n         (core_rst_n_sync),
    .test_mode     (test_mode),
    .rxo_valid     (rxo_valid[4]),
    .rxo_data      (rxo_data[4]),
    .rxo_head      (rxo_head[4]),
    .rxo_last      (rxo_last[4]),
    .rxo_class     (rxo_class[4]),
    .rxo_local     (rxo_local[4]),
    .rxo_target    (rxo_target[4]),
    .rxo_abort     (rxo_abort[4]),
    .rxo_credit    (rxo_credit[4]),
    .crd_free      (crd_free[4]),
    .port_on       (clock_on[4]),
    .wake_port     (transit_wake_port[4]),
    .xout_valid    (xout_valid[4]),
    .xout_data     (xout_data[4]),
    .xout_head     (xout_head[4]),
    .xout_last     (xout_last[4]),
    .xout_abort    (xout_abort[4]),
    .xout_target   (xout_target[4]),
    .xout_ready    (xout_ready[4]),
    .ej_valid      (ej_valid[4]),
    .ej_data       (ej_data[4]),
    .ej_head       (ej_head[4]),
    .ej_last       (ej_last[4]),
    .ej_abort      (ej_abort[4]),
    .ej_ready      (ej_ready[4]),
    .local_pending (local_pending[4]),
    .busy          (transit_busy[4])
  );

  // The port folds sts_idle into its own wake_req, so the top leaves it open.
  /* verilator lint_off PINCONNECTEMPTY */
  afwd_port u_port4 (
    .core_clk        (region_clk[4]),
    .core_clk_aon    (core_root_clk),
    .core_rst_n      (core_rst_n),
    .pcs_rx_clk      (pcs_rx_clk_root[4]),
    .pcs_rx_rst_n    (pcs_rx_rst_n_4),
    .pcs_tx_clk      (pcs_tx_clk_root[4]),
    .pcs_tx_rst_n    (pcs_tx_rst_n_4),
    .pcs_rx_data     (pcs_rx_data_4),
    .pcs_rx_kind     (pcs_rx_kind_4),
    .pcs_tx_data     (pcs_tx_data_4),
    .pcs_tx_kind     (pcs_tx_kind_4),
    .inj_valid       (inj_valid[4]),
    .inj_data        (inj_data),
    .inj_head        (inj_head),
    .inj_last        (inj_last),
    .inj_credit      (inj_credit[4]),
    .xin_valid       (xin_valid[4]),
    .xin_data        (xin_data[4]),
    .xin_head        (xin_head[4]),
    .xin_last        (xin_last[4]),
    .xin_abort       (xin_abort[4]),
    .xin_credit      (xin_credit[4]),
    .rxo_valid       (rxo_valid[4]),
    .rxo_data        (rxo_data[4]),
    .rxo_head        (rxo_head[4]),
    .rxo_last        (rxo_last[4]),
    .rxo_class       (rxo_class[4]),
    .rxo_local       (rxo_local[4]),
    .rxo_target      (rxo_target[4]),
    .rxo_abort       (rxo_abort[4]),
    .rxo_credit      (rxo_credit[4]),
    .crd_grant_valid (grant_valid[4]),
    .crd_grant_count (grant_count[4]),
    .crd_free        (crd_free[4]),
    .sts_depth       (depth[4]),
    .sts_idle        (),
    .sts_link_up     (link_up[4]),
    .sts_drops       (port_drops[4]),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_port_index  (3'd4),
    .wake_req        (port_wake[4]),
    .wake_transit    (port_wake_transit[4]),
    .wake_sprayer    (port_wake_sprayer[4]),
    .wake_transit_on (clock_on[REGION_TRANSIT + 4]),
    .wake_sprayer_on (clock_on[REGION_SPRAYER]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[4*4 +: 4]),
    .scan_out        (scan_out[4*4 +: 4])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // port 5
  afwd_transit u_transit5 (
    .clk           (region_clk[REGION_TRANSIT + 5]),
    .rst_n         (core_rst_n_sync),
    .test_mode     (test_mode),
    .rxo_valid     (rxo_valid[5]),
    .rxo_data      (rxo_data[5]),
    .rxo_head      (rxo_head[5]),
    .rxo_last      (rxo_last[5]),
    .rxo_class     (rxo_class[5]),
    .rxo_local     (rxo_local[5]),
    .rxo_target    (rxo_target[5]),
    .rxo_abort     (rxo_abort[5]),
    .rxo_credit    (rxo_credit[5]),
    .crd_free      (crd_free[5]),
    .port_on       (clock_on[5]),
    .wake_port     (transit_wake_port[5]),
    .xout_valid    (xout_valid[5]),
    .xout_data     (xout_data[5]),
    .xout_head     (xout_head[5]),
    .xout_last     (xout_last[5]),
    .xout_abort    (xout_abort[5]),
    .xout_target   (xout_target[5]),
    .xout_ready    (xout_ready[5]),
    .ej_valid      (ej_valid[5]),
    .ej_data       (ej_data[5]),
    .ej_head       (ej_head[5]),
    .ej_last       (ej_last[5]),
    .ej_abort      (ej_abort[5]),
    .ej_ready      (ej_ready[5]),
    .local_pending (local_pending[5]),
    .busy          (transit_busy[5])
  );

  // The port folds sts_idle into its own wake_req, so the top leaves it open.
  /* verilator lint_off PINCONNECTEMPTY */
  afwd_port u_port5 (
    .core_clk        (region_clk[5]),
    .core_clk_aon    (core_root_clk),
    .core_rst_n      (core_rst_n),
    .pcs_rx_clk      (pcs_rx_clk_root[5]),
    .pcs_rx_rst_n    (pcs_rx_rst_n_5),
    .pcs_tx_clk      (pcs_tx_clk_root[5]),
    .pcs_tx_rst_n    (pcs_tx_rst_n_5),
    .pcs_rx_data     (pcs_rx_data_5),
    .pcs_rx_kind     (pcs_rx_kind_5),
    .pcs_tx_data     (pcs_tx_data_5),
    .pcs_tx_kind     (pcs_tx_kind_5),
    .inj_valid       (inj_valid[5]),
    .inj_data        (inj_data),
    .inj_head        (inj_head),
    .inj_last        (inj_last),
    .inj_credit      (inj_credit[5]),
    .xin_valid       (xin_valid[5]),
    .xin_data        (xin_data[5]),
    .xin_head        (xin_head[5]),
    .xin_last        (xin_last[5]),
    .xin_abort       (xin_abort[5]),
    .xin_credit      (xin_credit[5]),
    .rxo_valid       (rxo_valid[5]),
    .rxo_data        (rxo_data[5]),
    .rxo_head        (rxo_head[5]),
    .rxo_last        (rxo_last[5]),
    .rxo_class       (rxo_class[5]),
    .rxo_local       (rxo_local[5]),
    .rxo_target      (rxo_target[5]),
    .rxo_abort       (rxo_abort[5]),
    .rxo_credit      (rxo_credit[5]),
    .crd_grant_valid (grant_valid[5]),
    .crd_grant_count (grant_count[5]),
    .crd_free        (crd_free[5]),
    .sts_depth       (depth[5]),
    .sts_idle        (),
    .sts_link_up     (link_up[5]),
    .sts_drops       (port_drops[5]),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_port_index  (3'd5),
    .wake_req        (port_wake[5]),
    .wake_transit    (port_wake_transit[5]),
    .wake_sprayer    (port_wake_sprayer[5]),
    .wake_transit_on (clock_on[REGION_TRANSIT + 5]),
    .wake_sprayer_on (clock_on[REGION_SPRAYER]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[4*5 +: 4]),
    .scan_out        (scan_out[4*5 +: 4])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // port 6
  afwd_transit u_transit6 (
    .clk           (region_clk[REGION_TRANSIT + 6]),
    .rst_n         (core_rst_n_sync),
    .test_mode     (test_mode),
    .rxo_valid     (rxo_valid[6]),
    .rxo_data      (rxo_data[6]),
    .rxo_head      (rxo_head[6]),
    .rxo_last      (rxo_last[6]),
    .rxo_class     (rxo_class[6]),
    .rxo_local     (rxo_local[6]),
    .rxo_target    (rxo_target[6]),
    .rxo_abort     (rxo_abort[6]),
    .rxo_credit    (rxo_credit[6]),
    .crd_free      (crd_free[6]),
    .port_on       (clock_on[6]),
    .wake_port     (transit_wake_port[6]),
    .xout_valid    (xout_valid[6]),
    .xout_data     (xout_data[6]),
    .xout_head     (xout_head[6]),
    .xout_last     (xout_last[6]),
    .xout_abort    (xout_abort[6]),
    .xout_target   (xout_target[6]),
    .xout_ready    (xout_ready[6]),
    .ej_valid      (ej_valid[6]),
    .ej_data       (ej_data[6]),
    .ej_head       (ej_head[6]),
    .ej_last       (ej_last[6]),
    .ej_abort      (ej_abort[6]),
    .ej_ready      (ej_ready[6]),
    .local_pending (local_pending[6]),
    .busy          (transit_busy[6])
  );

  // The port folds sts_idle into its own wake_req, so the top leaves it open.
  /* verilator lint_off PINCONNECTEMPTY */
  afwd_port u_port6 (
    .core_clk        (region_clk[6]),
    .core_clk_aon    (core_root_clk),
    .core_rst_n      (core_rst_n),
    .pcs_rx_clk      (pcs_rx_clk_root[6]),
    .pcs_rx_rst_n    (pcs_rx_rst_n_6),
    .pcs_tx_clk      (pcs_tx_clk_root[6]),
    .pcs_tx_rst_n    (pcs_tx_rst_n_6),
    .pcs_rx_data     (pcs_rx_data_6),
    .pcs_rx_kind     (pcs_rx_kind_6),
    .pcs_tx_data     (pcs_tx_data_6),
    .pcs_tx_kind     (pcs_tx_kind_6),
    .inj_valid       (inj_valid[6]),
    .inj_data        (inj_data),
    .inj_head        (inj_head),
    .inj_last        (inj_last),
    .inj_credit      (inj_credit[6]),
    .xin_valid       (xin_valid[6]),
    .xin_data        (xin_data[6]),
    .xin_head        (xin_head[6]),
    .xin_last        (xin_last[6]),
    .xin_abort       (xin_abort[6]),
    .xin_credit      (xin_credit[6]),
    .rxo_valid       (rxo_valid[6]),
    .rxo_data        (rxo_data[6]),
    .rxo_head        (rxo_head[6]),
    .rxo_last        (rxo_last[6]),
    .rxo_class       (rxo_class[6]),
    .rxo_local       (rxo_local[6]),
    .rxo_target      (rxo_target[6]),
    .rxo_abort       (rxo_abort[6]),
    .rxo_credit      (rxo_credit[6]),
    .crd_grant_valid (grant_valid[6]),
    .crd_grant_count (grant_count[6]),
    .crd_free        (crd_free[6]),
    .sts_depth       (depth[6]),
    .sts_idle        (),
    .sts_link_up     (link_up[6]),
    .sts_drops       (port_drops[6]),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_port_index  (3'd6),
    .wake_req        (port_wake[6]),
    .wake_transit    (port_wake_transit[6]),
    .wake_sprayer    (port_wake_sprayer[6]),
    .wake_transit_on (clock_on[REGION_TRANSIT + 6]),
    .wake_sprayer_on (clock_on[REGION_SPRAYER]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[4*6 +: 4]),
    .scan_out        (scan_out[4*6 +: 4])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // port 7
  afwd_transit u_transit7 (
    .clk           (region_clk[REGION_TRANSIT + 7]),
    .rst_n         (core_rst_n_sync),
    .test_mode     (test_mode),
    .rxo_valid     (rxo_valid[7]),
    .rxo_data      (rxo_data[7]),
    .rxo_head      (rxo_head[7]),
    .rxo_last      (rxo_last[7]),
    .rxo_class     (rxo_class[7]),
    .rxo_local     (rxo_local[7]),
    .rxo_target    (rxo_target[7]),
    .rxo_abort     (rxo_abort[7]),
    .rxo_credit    (rxo_credit[7]),
    .crd_free      (crd_free[7]),
    .port_on       (clock_on[7]),
    .wake_port     (transit_wake_port[7]),
    .xout_valid    (xout_valid[7]),
    .xout_data     (xout_data[7]),
    .xout_head     (xout_head[7]),
    .xout_last     (xout_last[7]),
    .xout_abort    (xout_abort[7]),
    .xout_target   (xout_target[7]),
    .xout_ready    (xout_ready[7]),
    .ej_valid      (ej_valid[7]),
    .ej_data       (ej_data[7]),
    .ej_head       (ej_head[7]),
    .ej_last       (ej_last[7]),
    .ej_abort      (ej_abort[7]),
    .ej_ready      (ej_ready[7]),
    .local_pending (local_pending[7]),
    .busy          (transit_busy[7])
  );

  // The port folds sts_idle into its own wake_req, so the top leaves it open.
  /* verilator lint_off PINCONNECTEMPTY */
  afwd_port u_port7 (
    .core_clk        (region_clk[7]),
    .core_clk_aon    (core_root_clk),
    .core_rst_n      (core_rst_n),
    .pcs_rx_clk      (pcs_rx_clk_root[7]),
    .pcs_rx_rst_n    (pcs_rx_rst_n_7),
    .pcs_tx_clk      (pcs_tx_clk_root[7]),
    .pcs_tx_rst_n    (pcs_tx_rst_n_7),
    .pcs_rx_data     (pcs_rx_data_7),
    .pcs_rx_kind     (pcs_rx_kind_7),
    .pcs_tx_data     (pcs_tx_data_7),
    .pcs_tx_kind     (pcs_tx_kind_7),
    .inj_valid       (inj_valid[7]),
    .inj_data        (inj_data),
    .inj_head        (inj_head),
    .inj_last        (inj_last),
    .inj_credit      (inj_credit[7]),
    .xin_valid       (xin_valid[7]),
    .xin_data        (xin_data[7]),
    .xin_head        (xin_head[7]),
    .xin_last        (xin_last[7]),
    .xin_abort       (xin_abort[7]),
    .xin_credit      (xin_credit[7]),
    .rxo_valid       (rxo_valid[7]),
    .rxo_data        (rxo_data[7]),
    .rxo_head        (rxo_head[7]),
    .rxo_last        (rxo_last[7]),
    .rxo_class       (rxo_class[7]),
    .rxo_local       (rxo_local[7]),
    .rxo_target      (rxo_target[7]),
    .rxo_abort       (rxo_abort[7]),
    .rxo_credit      (rxo_credit[7]),
    .crd_grant_valid (grant_valid[7]),
    .crd_grant_count (grant_count[7]),
    .crd_free        (crd_free[7]),
    .sts_depth       (depth[7]),
    .sts_idle        (),
    .sts_link_up     (link_up[7]),
    .sts_drops       (port_drops[7]),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_port_index  (3'd7),
    .wake_req        (port_wake[7]),
    .wake_transit    (port_wake_transit[7]),
    .wake_sprayer    (port_wake_sprayer[7]),
    .wake_transit_on (clock_on[REGION_TRANSIT + 7]),
    .wake_sprayer_on (clock_on[REGION_SPRAYER]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[4*7 +: 4]),
    .scan_out        (scan_out[4*7 +: 4])
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
