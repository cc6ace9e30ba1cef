// Port configuration registers

module afwd_port_config
  import afwd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic [6:0]  cfg_addr,
  // the top two data bits carry nothing for the port
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]  node_id,
  output logic [63:0] direct_valid,
  output logic [2:0]  direct_port [NODE_ENTRIES]
);

  localparam logic [6:0] NODE_ID_ADDRESS = 7'h40;

  // store the direct-port table
  for (genvar d = 0; d < NODE_ENTRIES; d++) begin : g_direct
    logic write_entry;

    assign write_entry = cfg_valid && (cfg_addr == 7'(d));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        direct_valid[d] <= 1'b0;
      end else if (write_entry) begin
        direct_valid[d] <= cfg_wdata[3];
      end
    end

    always_ff @(posedge clk) begin
      if (write_entry) begin
        direct_port[d] <= cfg_wdata[2:0];
      end
    end
  end

  // store this node
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_id <= '0;
    end else if (cfg_valid && (cfg_addr == NODE_ID_ADDRESS)) begin
      node_id <= cfg_wdata[5:0];
    end
  end

endmodule
