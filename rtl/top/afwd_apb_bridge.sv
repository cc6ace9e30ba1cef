// APB slave, pclk side

module afwd_apb_bridge (
  input  logic        pclk,
  input  logic        rst_n,

  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        core_rst_n,
  input  logic        test_mode,

  output logic        bridge_ready,
  output logic        request_toggle,
  output logic [11:0] command_addr,
  output logic        command_write,
  output logic [31:0] command_wdata,
  input  logic        acknowledge_toggle,
  input  logic        core_ready,
  input  logic [31:0] core_rdata,
  input  logic        core_error
);

  logic acknowledge_sync;
  logic core_ready_sync;
  logic core_up_first_n;
  logic core_up_synced;
  logic core_up;
  logic pready_q;
  logic busy;
  logic issued;
  logic start;
  logic issue;
  logic done;

  // bring the core side's handshake over
  afwd_sync #(
    .WIDTH  (2),
    .STAGES (2)
  ) u_core_sync (
    .clk (pclk),
    .d   ({acknowledge_toggle, core_ready}),
    .q   ({acknowledge_sync, core_ready_sync})
  );

  // Clear the core side's up flag at once on core_rst_n and set it through two flops. The kit has no scan flop with
  // a clear, so these two stay out of the chains, and test mode takes the pin through the bypass instead.
  (* dont_touch = "true" *)
  DFFASRHQNx1_ASAP7_75t_R u_core_up_first (
    .CLK    (pclk),
    .D      (1'b1),
    .RESETN (core_rst_n),
    .SETN   (1'b1),
    .QN     (core_up_first_n)
  );

  (* dont_touch = "true" *)
  DFFASRHQNx1_ASAP7_75t_R u_core_up_second (
    .CLK    (pclk),
    .D      (core_up_first_n),
    .RESETN (1'b1),
    .SETN   (core_rst_n),
    .QN     (core_up_synced)
  );

  logic test_mode_n;

  assign test_mode_n = ~test_mode;

  (* dont_touch = "true" *)
  AO22x2_ASAP7_75t_R u_core_up_bypass (
    .A1 (core_up_synced),
    .A2 (test_mode_n),
    .B1 (core_rst_n),
    .B2 (test_mode),
    .Y  (core_up)
  );

  // The request goes out only once the core side is out of reset and its previous
  // acknowledge has arrived. While the core side is in reset, the request is withdrawn and
  // sent again afterwards, so the access completes on the freshly reset registers.
  assign start = psel & penable & ~busy & ~pready_q;
  assign issue = (start | (busy & ~issued)) & core_up & core_ready_sync & (acknowledge_sync == request_toggle);
  assign done = busy & issued & core_up & core_ready_sync & (acknowledge_sync == request_toggle);

  // A core reset takes pready down at once, also in the cycle in which the master samples it. core_up falls without
  // regard to pclk, so a register that samples it as it falls is loaded again while it is still low.
  assign pready = pready_q & core_up;

  // handshake state
  // A reset drops bridge_ready first and clears the request a cycle later, once bridge_ready is low. The core side
  // then sees the pclk side go down before the request moves, and never takes the cleared toggle for a new transfer.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      bridge_ready <= 1'b0;
      request_toggle <= request_toggle & bridge_ready;
      busy <= 1'b0;
      issued <= 1'b0;
      pready_q <= 1'b0;
    end else begin
      bridge_ready <= 1'b1;
      pready_q <= done;

      if (start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end

      // The request itself stays until core_ready falls, so the core side never sees it move before its own reset.
      if (!core_ready_sync) begin
        request_toggle <= 1'b0;
        issued <= 1'b0;
      end else if (!core_up) begin
        issued <= 1'b0;
      end else if (issue) begin
        request_toggle <= ~request_toggle;
        issued <= 1'b1;
      end else if (done) begin
        issued <= 1'b0;
      end
    end
  end

  // hold the transfer for the core side
  always_ff @(posedge pclk) begin
    if (start) begin
      command_addr <= paddr;
      command_write <= pwrite;
      command_wdata <= pwdata;
    end
  end

  // The core side holds its result from the acknowledge until the next request.
  always_ff @(posedge pclk) begin
    if (done) begin
      prdata <= core_rdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      pslverr <= 1'b0;
    end else if (done) begin
      pslverr <= core_error;
    end
  end

  // a withdrawn request stays withdrawn while the core side is down
`ifndef SYNTHESIS
  logic reset_seen;
  logic core_down;

  initial reset_seen = 1'b0;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    core_down <= !core_ready_sync;
  end

  always_ff @(posedge pclk) begin
    if (rst_n && reset_seen) begin
      assert (!(core_down && !core_ready_sync && (request_toggle || issued || pready_q)));
    end
  end
`endif

endmodule
