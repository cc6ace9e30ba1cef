// Ejection beat assembly

module afwd_ejection_gather (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_head,
  input  logic         in_last,
  input  logic         in_abort,
  output logic         in_ready,

  input  logic         send,
  output logic         full,
  output logic         holding,
  output logic [511:0] beat,
  output logic         beat_last,
  output logic         beat_abort
);

  logic [1:0] count;
  logic       take;

  assign take = in_valid & ~full;
  assign in_ready = ~full;
  assign holding = full | (count != 2'd0);

  // fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      full <= 1'b0;
    end else if (take) begin
      count <= in_last ? 2'd0 : count + 2'd1;
      full <= in_last | (count == 2'd3);
    end else if (send) begin
      full <= 1'b0;
    end
  end

  // beat data and flags
  always_ff @(posedge clk) begin
    if (take) begin
      // Write each flit under a constant index. A variable part-select here turns into an
      // over-wide indexed select in the Yosys netlist, which Verilator reads as zero.
      for (int flit = 0; flit < 4; flit++) begin
        if (count == 2'(flit)) begin
          beat[128*flit +: 128] <= in_data;
        end
      end
      beat_last <= in_last;
      beat_abort <= in_abort | (beat_abort & (count != 2'd0));
    end
  end

  // packets are whole beats
  always_ff @(posedge clk) begin
    if (rst_n && take) begin
      assert (!in_head || count == 2'd0);
      assert (!in_last || count == 2'd3);
    end
  end

endmodule
