// Crossbar output stage

module afwd_crossbar_output (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [7:0]        request,
  input  logic [7:0][127:0] in_data,
  input  logic [7:0]        in_head,
  input  logic [7:0]        in_last,
  input  logic [7:0]        in_abort,
  output logic [7:0]        grant,

  output logic              xin_valid,
  output logic [127:0]      xin_data,
  output logic              xin_head,
  output logic              xin_last,
  output logic              xin_abort,
  input  logic              xin_credit,
  input  logic              port_on
);

  localparam logic [2:0] XIN_CREDITS = 3'(afwd_pkg::XIN_DEPTH);

  logic [2:0] credit;
  logic       locked;
  logic [2:0] owner;
  logic [2:0] choice;
  logic       found;
  logic [2:0] select;
  logic       offered;
  logic       take;

  // pick the next head after the last owner
  always_comb begin
    choice = owner;
    found = 1'b0;
    for (int step = 1; step <= 8; step++) begin
      if (!found && request[3'(owner + 3'(step))] && in_head[3'(owner + 3'(step))]) begin
        choice = 3'(owner + 3'(step));
        found = 1'b1;
      end
    end
  end

  // An owner keeps the output from its head flit to its last flit.
  assign select = locked ? owner : choice;
  assign offered = locked ? request[owner] : found;
  assign take = offered & port_on & (credit != 3'd0);
  assign grant = take ? 8'(1) << select : 8'd0;

  // arbitration state and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xin_valid <= 1'b0;
      credit <= XIN_CREDITS;
      locked <= 1'b0;
      owner <= 3'd7;
    end else begin
      xin_valid <= take;
      credit <= credit + 3'(xin_credit) - 3'(take);
      if (take) begin
        locked <= ~in_last[select];
        owner <= select;
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (take) begin
      xin_data <= in_data[select];
      xin_head <= in_head[select];
      xin_last <= in_last[select];
      xin_abort <= in_abort[select];
    end
  end

  // port returns no more credits than it was given
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (credit <= XIN_CREDITS);
    end
  end

endmodule
