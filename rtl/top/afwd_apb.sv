// APB register block

module afwd_apb (
  input  logic             pclk,
  input  logic             presetn,
  input  logic [11:0]      apb_paddr,
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [31:0]      apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,

  input  logic             clk,
  input  logic             rst_n,
  input  logic             core_rst_n,
  input  logic             test_mode,

  output logic [5:0]       node_id,
  output logic [7:0][5:0]  peer_id,
  output logic             gate_enable,

  output logic             cfg_valid,
  output logic [6:0]       cfg_addr,
  output logic [7:0]       cfg_wdata,

  input  logic [7:0]       link_up,
  input  logic [17:0]      clock_on,
  input  logic [15:0]      spray_drops,
  input  logic [7:0][15:0] port_drops,

  input  logic             swap_pending,
  input  logic             active_bank,
  output logic             swap_request,
  input  logic             sprayer_on,
  output logic             sprayer_wake,

  output logic             weight_req,
  output logic             weight_write,
  output logic [5:0]       weight_index,
  output logic [63:0]      weight_wdata,
  input  logic             weight_ack,
  input  logic [63:0]      weight_rdata
);

  logic        bridge_ready;
  logic        request_toggle;
  logic [11:0] command_addr;
  logic        command_write;
  logic [31:0] command_wdata;
  logic        acknowledge_toggle;
  logic        core_ready;
  logic [31:0] core_rdata;
  logic        core_error;

  // pclk side
  afwd_apb_bridge u_bridge (
    .pclk               (pclk),
    .rst_n              (presetn),
    .paddr              (apb_paddr),
    .psel               (apb_psel),
    .penable            (apb_penable),
    .pwrite             (apb_pwrite),
    .pwdata             (apb_pwdata),
    .prdata             (apb_prdata),
    .pready             (apb_pready),
    .pslverr            (apb_pslverr),
    .core_rst_n         (core_rst_n),
    .test_mode          (test_mode),
    .bridge_ready       (bridge_ready),
    .request_toggle     (request_toggle),
    .command_addr       (command_addr),
    .command_write      (command_write),
    .command_wdata      (command_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .core_ready         (core_ready),
    .core_rdata         (core_rdata),
    .core_error         (core_error)
  );

  // core side, on the ungated root
  afwd_apb_registers u_registers (
    .clk                (clk),
    .rst_n              (rst_n),
    .bridge_ready       (bridge_ready),
    .request_toggle     (request_toggle),
    .command_addr       (command_addr),
    .command_write      (command_write),
    .command_wdata      (command_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .core_ready         (core_ready),
    .core_rdata         (core_rdata),
    .core_error         (core_error),
    .node_id            (node_id),
    .peer_id            (peer_id),
    .gate_enable        (gate_enable),
    .cfg_valid          (cfg_valid),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .link_up            (link_up),
    .clock_on           (clock_on),
    .spray_drops        (spray_drops),
    .port_drops         (port_drops),
    .swap_pending       (swap_pending),
    .active_bank        (active_bank),
    .swap_request       (swap_request),
    .sprayer_on         (sprayer_on),
    .sprayer_wake       (sprayer_wake),
    .weight_req         (weight_req),
    .weight_write       (weight_write),
    .weight_index       (weight_index),
    .weight_wdata       (weight_wdata),
    .weight_ack         (weight_ack),
    .weight_rdata       (weight_rdata)
  );

endmodule
