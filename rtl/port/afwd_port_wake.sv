// Port wake request

module afwd_port_wake (
  input  logic clk,
  input  logic rst_n,
  input  logic rx_not_empty,
  input  logic path_reset,
  input  logic link_up,
  input  logic idle,
  output logic wake_req
);

  // the SYNC state keeps the region running so that its START timer never stops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_req <= 1'b1;
    end else begin
      wake_req <= rx_not_empty || path_reset || !link_up || !idle;
    end
  end

endmodule
