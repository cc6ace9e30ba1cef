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

  logic [2:0]   credit;
  logic         locked;
  logic [7:0]   owner;
  logic [7:0]   after_owner;
  logic [7:0]   heads;
  logic [7:0]   heads_after;
  logic [7:0]   first_after;
  logic [7:0]   first_any;
  logic [7:0]   choice;
  logic [7:0]   select;
  logic [7:0]   after_select;
  logic         offered;
  logic         take;
  logic [127:0] data_next;

  // lowest set bit of a request vector
  function automatic logic [7:0] lowest(input logic [7:0] bits);
    for (int position = 0; position < 8; position++) begin
      lowest[position] = bits[position] && ((bits & ((8'd1 << position) - 8'd1)) == 8'd0);
    end
  endfunction

  // Pick the first head after the last owner, else the first head from input 0. The owner and the
  // inputs after it are kept one-hot and as a mask, so no index is decoded on this path.
  assign heads = request & in_head;
  assign heads_after = heads & after_owner;
  assign first_after = lowest(heads_after);
  assign first_any = lowest(heads);
  assign choice = (heads_after != 8'd0) ? first_after : first_any;

  // An owner keeps the output from its head flit to its last flit.
  assign select = locked ? owner : choice;
  assign offered = locked ? ((request & owner) != 8'd0) : (heads != 8'd0);
  assign take = offered & port_on & (credit != 3'd0);
  assign grant = take ? select : 8'd0;

  // mask of the inputs after the selected one
  always_comb begin
    for (int position = 0; position < 8; position++) begin
      after_select[position] = (select & ((8'd1 << position) - 8'd1)) != 8'd0;
    end
  end

  // arbitration state and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xin_valid <= 1'b0;
      credit <= XIN_CREDITS;
      locked <= 1'b0;
      owner <= 8'h80;
      after_owner <= 8'h00;
    end else begin
      xin_valid <= take;
      credit <= credit + 3'(xin_credit) - 3'(take);
      if (take) begin
        locked <= (select & in_last) == 8'd0;
        owner <= select;
        after_owner <= after_select;
      end
    end
  end

  // select the flit by the one-hot grant
  always_comb begin
    data_next = 128'd0;
    for (int input_port = 0; input_port < 8; input_port++) begin
      data_next = data_next | (in_data[input_port] & {128{select[input_port]}});
    end
  end

  // Load the output register in every cycle, so that the late take has no enable to reach. The
  // port reads it only with xin_valid.
  always_ff @(posedge clk) begin
    xin_data <= data_next;
    xin_head <= (select & in_head) != 8'd0;
    xin_last <= (select & in_last) != 8'd0;
    xin_abort <= (select & in_abort) != 8'd0;
  end

  // port returns no more credits than it was given
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (credit <= XIN_CREDITS);
      assert ((owner != 8'd0) && ((owner & (owner - 8'd1)) == 8'd0));
    end
  end

endmodule
