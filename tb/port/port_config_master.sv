// Configuration master for one port
`timescale 1ns/1ps

module port_config_master
  import afwd_ref_pkg::*;
(
  input  logic       clock,
  output logic       cfg_valid,
  output logic [6:0] cfg_addr,
  output logic [7:0] cfg_wdata
);

  localparam logic [6:0] NODE_ID_ADDRESS = 7'h40;

  int writes = 0;
  int spacing = 1;

  initial begin
    cfg_valid = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
  end

  // One write, driven on a falling edge and sampled on the next rising one. Driving from the falling
  // edge keeps the write clear of the rising edge in every simulator's scheduling.
  realtime driven_at = -1.0;

  task automatic write(input logic [6:0] address, input logic [7:0] data);
    if (driven_at != $realtime)
      @(negedge clock);
    cfg_valid = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge clock);
    cfg_valid = 1'b0;
    repeat (spacing) @(negedge clock);
    driven_at = $realtime;
    writes++;
  endtask

  // write and update the model
  task automatic write_node_id(input int node);
    afwd_config image;
    image = dut_config();
    image.node_id = node;
    write(NODE_ID_ADDRESS, 8'(node));
  endtask

  task automatic write_direct(input int node, input bit valid, input int port);
    afwd_config image;
    image = dut_config();
    image.direct[node] = {valid, 3'(port)};
    write(7'(node), {4'h0, valid, 3'(port)});
  endtask

  // program the whole table
  task automatic load(input int node, input logic [3:0] table_entries[NODES]);
    write_node_id(node);
    for (int d = 0; d < NODES; d++)
      write_direct(d, table_entries[d][3], int'(table_entries[d][2:0]));
  endtask

endmodule
