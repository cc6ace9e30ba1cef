// Reset synchronizer that asserts at once
//
// The reset takes effect as soon as arst_n falls, without a clock edge, and is released through two flops on clk.
// It serves a side that another side must see in reset as soon as that side gives the reset, whatever its own clock
// does. Every register behind it resets synchronously, at the next edges; the clock runs during reset.

module afwd_reset_clear_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic synced_rst_n;

  afwd_clear_sync u_clear (
    .clk       (clk),
    .clear_n   (arst_n),
    .test_mode (test_mode),
    .d         (1'b1),
    .q         (synced_rst_n)
  );

  // Bypass in test mode through a fixed cell, as in the other reset synchronizers.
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
