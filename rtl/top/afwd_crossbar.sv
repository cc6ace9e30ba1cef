// Relay crossbar

module afwd_crossbar (
  input  logic [7:0]        clk_in,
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
  output logic [7:0]        wake_port,
  output logic [7:0]        holding
);

  logic [7:0]        skid_valid;
  logic [7:0][127:0] skid_data;
  logic [7:0]        skid_head;
  logic [7:0]        skid_last;
  logic [7:0]        skid_abort;
  logic [7:0][7:0]   skid_request;

  logic [7:0]        offer_valid;
  logic [7:0][127:0] offer_data;
  logic [7:0]        offer_head;
  logic [7:0]        offer_last;
  logic [7:0]        offer_abort;
  logic [7:0][7:0]   offer_request;

  logic [7:0][7:0]   request;
  logic [7:0][7:0]   grant;
  logic [7:0]        taken;

  // The ready to each transit is the empty flag of its skid register and nothing else, so no
  // arbitration result returns to the transits within the cycle. A flit that its output does not
  // take waits in the skid register while the transit loads the next one.
  assign in_ready = ~skid_valid;

  // offer the waiting flit first
  always_comb begin
    for (int input_port = 0; input_port < 8; input_port++) begin
      if (skid_valid[input_port]) begin
        offer_valid[input_port] = 1'b1;
        offer_data[input_port] = skid_data[input_port];
        offer_head[input_port] = skid_head[input_port];
        offer_last[input_port] = skid_last[input_port];
        offer_abort[input_port] = skid_abort[input_port];
        offer_request[input_port] = skid_request[input_port];
      end else begin
        offer_valid[input_port] = in_valid[input_port];
        offer_data[input_port] = in_data[input_port];
        offer_head[input_port] = in_head[input_port];
        offer_last[input_port] = in_last[input_port];
        offer_abort[input_port] = in_abort[input_port];
        offer_request[input_port] = in_valid[input_port] ? 8'(1) << in_target[input_port] : 8'd0;
      end
    end
  end

  // Each skid register runs on its transit's clock, which stays on while it holds a flit.
  assign holding = skid_valid;

  for (genvar input_port = 0; input_port < 8; input_port++) begin : g_skid
    logic         valid;
    logic [127:0] data;
    logic         head;
    logic         last;
    logic         abort;
    logic [7:0]   target;

    // keep an offered flit that no output took
    always_ff @(posedge clk_in[input_port]) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= offer_valid[input_port] & ~taken[input_port];
      end
    end

    // Load the empty skid register in every cycle, valid or not, so that neither the arbitration
    // nor the transit's valid reaches the enable. The target is kept decoded to shorten the next
    // request.
    always_ff @(posedge clk_in[input_port]) begin
      if (!valid) begin
        data <= in_data[input_port];
        head <= in_head[input_port];
        last <= in_last[input_port];
        abort <= in_abort[input_port];
        target <= 8'(1) << in_target[input_port];
      end
    end

    assign skid_valid[input_port] = valid;
    assign skid_data[input_port] = data;
    assign skid_head[input_port] = head;
    assign skid_last[input_port] = last;
    assign skid_abort[input_port] = abort;
    assign skid_request[input_port] = target;
  end

  // gather the requests of each output
  always_comb begin
    for (int output_port = 0; output_port < 8; output_port++) begin
      for (int input_port = 0; input_port < 8; input_port++) begin
        request[output_port][input_port] = offer_request[input_port][output_port];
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
      .in_data    (offer_data),
      .in_head    (offer_head),
      .in_last    (offer_last),
      .in_abort   (offer_abort),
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

  // An offer targets one output, so at most one grant per input is set.
  always_comb begin
    taken = 8'd0;
    for (int output_port = 0; output_port < 8; output_port++) begin
      taken = taken | grant[output_port];
    end
  end

  // check the grants
  always_comb begin
    if (rst_n) begin
      assert ((taken & ~offer_valid) == 8'd0);
      for (int output_port = 0; output_port < 8; output_port++) begin
        assert ((grant[output_port] & (grant[output_port] - 8'd1)) == 8'd0);
      end
    end
  end

endmodule
