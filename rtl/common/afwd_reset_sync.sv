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

  // Bypass in test mode through a fixed cell. As plain logic, synthesis merged the bypass into the logic
  // behind it and left the raw reset reaching those registers with test_mode low.
  logic test_mode_n;

  assign test_mode_n = ~test_mode;

  (* dont_touch = "true" *)
  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (synced_rst_n),
    .A2 (test_mode_n),
    .B1 (arst_n),
    .B2 (test_mode),
    .Y  (rst_n)
  );

endmodule
