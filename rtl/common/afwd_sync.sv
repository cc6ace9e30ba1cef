// Flop synchronizer

module afwd_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // STAGES from 2 to 4. Stages past STAGES are wires, so q always comes from stage4_q.
  (* async_reg = "true" *) logic [WIDTH-1:0] stage1_q;
  (* async_reg = "true" *) logic [WIDTH-1:0] stage2_q;
  (* async_reg = "true" *) logic [WIDTH-1:0] stage3_q;
  (* async_reg = "true" *) logic [WIDTH-1:0] stage4_q;

  always_ff @(posedge clk) begin
    stage1_q <= d;
    stage2_q <= stage1_q;
  end

  if (STAGES >= 3) begin : g_stage3
    always_ff @(posedge clk) stage3_q <= stage2_q;
  end else begin : g_pass3
    assign stage3_q = stage2_q;
  end

  if (STAGES >= 4) begin : g_stage4
    always_ff @(posedge clk) stage4_q <= stage3_q;
  end else begin : g_pass4
    assign stage4_q = stage3_q;
  end

  assign q = stage4_q;

endmodule
