// Regional clock gate

module afwd_clock_region (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic gate_enable,
  input  logic activity,
  output logic gated_clk,
  output logic clock_on
);

  localparam logic [3:0] HOLD_CYCLES = 4'd15;

  logic       keep_on;
  logic       enable;
  logic [3:0] hold;

  // Reset and a cleared GATE_EN count as activity, so the hold timer restarts after either.
  assign keep_on = activity | ~gate_enable;

  // enable register, hold timer and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b1;
      hold <= HOLD_CYCLES;
      clock_on <= 1'b0;
    end else begin
      enable <= keep_on | (hold != 4'd0);

      if (keep_on) begin
        hold <= HOLD_CYCLES;
      end else if (hold != 4'd0) begin
        hold <= hold - 4'd1;
      end

      // The status rises with the enable register and falls one cycle before it, so a high status
      // promises the gated edges that end this cycle and the next one. A same-cycle handshake needs
      // the first, a registered sender the second.
      clock_on <= keep_on | (hold[3:1] != 3'd0);
    end
  end

  afwd_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

endmodule
