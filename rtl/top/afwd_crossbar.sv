// Relay crossbar

module afwd_crossbar (
  input  logic [7:0]        clk_out,
  input  logic              rst_n,

  input  logic [7:0]        in_valid,
  input  logic [7:0][127:0] in_data,
  input  logic [7:0]        in_head,
  input  logic [7:0]        in_last,
  input  logic [7:0]        in_abort,
  input  logic [7:0][2:0]   in_target,
  output logic [7:0]        in_ready,

  output logic [7:0]        xin_valid,
  output logic [7:0][127:0] xin_data,
  output logic [7:0]        xin_head,
  output logic [7:0]        xin_last,
  output logic [7:0]        xin_abort,
  input  logic [7:0]        xin_credit,

  input  logic [7:0]        port_on,
  output logic [7:0]        wake_port
);

  logic [7:0][7:0] request;
  logic [7:0][7:0] grant;

  // decode each input's target port
  always_comb begin
    for (int output_port = 0; output_port < 8; output_port++) begin
      for (int input_port = 0; input_port < 8; input_port++) begin
        request[output_port][input_port] = in_valid[input_port] && (in_target[input_port] == 3'(output_port));
      end
    end
  end

  // Flag every output that a flit waits for. The clock control registers this, and the output
  // stages cannot, because their clock is the one being woken.
  always_comb begin
    for (int output_port = 0; output_port < 8; output_port++) begin
      wake_port[output_port] = |request[output_port];
    end
  end

  // one stage per output, clocked with its port
  for (genvar output_port = 0; output_port < 8; output_port++) begin : g_output
    afwd_crossbar_output u_output (
      .clk        (clk_out[output_port]),
      .rst_n      (rst_n),
      .request    (request[output_port]),
      .in_data    (in_data),
      .in_head    (in_head),
      .in_last    (in_last),
      .in_abort   (in_abort),
      .grant      (grant[output_port]),
      .xin_valid  (xin_valid[output_port]),
      .xin_data   (xin_data[output_port]),
      .xin_head   (xin_head[output_port]),
      .xin_last   (xin_last[output_port]),
      .xin_abort  (xin_abort[output_port]),
      .xin_credit (xin_credit[output_port]),
      .port_on    (port_on[output_port])
    );
  end

  // An input targets one output at a time, so at most one grant per input is set.
  always_comb begin
    in_ready = 8'd0;
    for (int output_port = 0; output_port < 8; output_port++) begin
      in_ready = in_ready | grant[output_port];
    end
  end

endmodule
