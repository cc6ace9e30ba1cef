// Bench clock region
`timescale 1ns/1ps

module port_clock_region (
  input  logic clock,
  input  logic gate_enable,
  input  logic force_on,
  input  logic request,
  output logic gated_clock,
  output logic enable,
  output logic enable_next,
  output logic running,
  output logic clock_on
);

  localparam int HOLD_CYCLES = 16;

  int hold = HOLD_CYCLES;
  logic latched = 1'b1;

  initial begin
    enable = 1'b1;
    clock_on = 1'b1;
  end

  // hold the enable
  assign enable_next = !gate_enable || force_on || request || hold > 0;

  always @(posedge clock) begin
    if (force_on || request)
      hold <= HOLD_CYCLES;
    else if (hold > 0)
      hold <= hold - 1;
    enable <= enable_next;
    clock_on <= enable;
  end

  // gate like an ICG
  always_latch begin
    if (!clock)
      latched = enable;
  end

  assign gated_clock = clock & latched;
  assign running = latched;

endmodule
