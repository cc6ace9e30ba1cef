// Clock control

module afwd_clock_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        gate_enable,

  input  logic [7:0]  port_wake,
  input  logic [7:0]  relay_wake_port,
  input  logic [7:0]  sprayer_wake_port,
  input  logic [7:0]  crossbar_wake_port,
  input  logic [7:0]  transit_wake_port,

  input  logic [7:0]  transit_busy,
  input  logic [7:0]  crossbar_holding,
  input  logic [7:0]  port_wake_transit,

  input  logic        sprayer_busy,
  input  logic [7:0]  port_wake_sprayer,
  input  logic        apb_wake,
  input  logic        stream_valid,
  output logic        sprayer_valid,
  input  logic        sprayer_ready,
  output logic        stream_ready,

  input  logic        ejection_busy,
  input  logic [7:0]  local_pending,
  input  logic [7:0]  transit_valid,
  output logic [7:0]  ejection_valid,
  input  logic [7:0]  ejection_ready,
  output logic [7:0]  transit_ready,

  output logic [17:0] region_clk,
  output logic [17:0] clock_on
);

  localparam int REGION_TRANSIT = 8;
  localparam int REGION_SPRAYER = 16;
  localparam int REGION_EJECTION = 17;

  logic [17:0] activity;

  // collect wake sources per region
  assign activity[7:0] = port_wake | relay_wake_port | sprayer_wake_port | crossbar_wake_port | transit_wake_port;
  assign activity[REGION_TRANSIT +: 8] = transit_busy | port_wake_transit | crossbar_holding;
  assign activity[REGION_SPRAYER] = sprayer_busy | stream_valid | (|port_wake_sprayer) | apb_wake;

  // Ejection also follows the ports' wake_transit, two cycles ahead of local_pending, so that its
  // wake-up hides behind the transit's. A port raises it for relays too, which costs a few idle
  // ejection cycles.
  assign activity[REGION_EJECTION] = ejection_busy | (|local_pending) | (|port_wake_transit);

  // one gate per region
  for (genvar region = 0; region < 18; region++) begin : g_region
    afwd_clock_region u_region (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .gate_enable (gate_enable),
      .activity    (activity[region]),
      .gated_clk   (region_clk[region]),
      .clock_on    (clock_on[region])
    );
  end

  // Gate both valid and ready of the handshakes into the sprayer and ejection with the clock-on
  // status. Ready alone would let a stopped region miss a transfer, and a region whose status has
  // not risen yet (or has already fallen) can still see an edge and take a beat twice.
  assign sprayer_valid = stream_valid & clock_on[REGION_SPRAYER];
  assign stream_ready = sprayer_ready & clock_on[REGION_SPRAYER];
  assign ejection_valid = transit_valid & {8{clock_on[REGION_EJECTION]}};
  assign transit_ready = ejection_ready & {8{clock_on[REGION_EJECTION]}};

endmodule
