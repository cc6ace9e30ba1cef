// Clock mux wrapper

module afwd_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  assign select_n = ~select;

  // One AND-OR cell carries both clocks, so the clock path is a single fixed cell. The kit has no 2:1 mux
  // cell. The select is static (test mode), so the glitch at a select change is not guarded.
  (* dont_touch = "true" *)
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
