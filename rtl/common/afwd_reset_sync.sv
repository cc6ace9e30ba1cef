// Reset synchronizer

module afwd_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic synced_rst_n;

  // Assertion also passes through both flops. The clock runs during reset and every register behind
  // this synchronizer resets synchronously.
  afwd_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync (
    .clk (clk),
    .d   (arst_n),
    .q   (synced_rst_n)
  );

  // bypass in test mode
  assign rst_n = test_mode ? arst_n : synced_rst_n;

endmodule
