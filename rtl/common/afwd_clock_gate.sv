// Clock gate wrapper

module afwd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Keep the kit cell even where the enable is constant, so every gate stays visible to layout and scan.
  (* dont_touch = "true" *)
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
