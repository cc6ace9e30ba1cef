// Flop synchronizer that a clear empties at once
//
// q follows d through two flops on clk and falls as soon as clear_n falls, without a clock edge. Once clear_n
// rises, q can rise only after both flops have taken d at later edges, so a high q always comes from a d sampled
// after the clear. The kit has no scan flop with a clear, so the two flops stay out of the scan chains. In test
// mode the clear is held off, which leaves the flops plain synchronizers while the resets are bypassed.

module afwd_clear_sync (
  input  logic clk,
  input  logic clear_n,
  input  logic test_mode,
  input  logic d,
  output logic q
);

  logic clear_hold_n;
  logic first_n;

  assign clear_hold_n = clear_n || test_mode;

  // QN of the first flop is the inverse of its sample and is high while cleared
  (* dont_touch = "true" *)
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (d),
    .RESETN (clear_hold_n),
    .SETN   (1'b1),
    .QN     (first_n)
  );

  // the second flop inverts again, so q is the sample and is low while cleared
  (* dont_touch = "true" *)
  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_n),
    .RESETN (1'b1),
    .SETN   (clear_hold_n),
    .QN     (q)
  );

endmodule
