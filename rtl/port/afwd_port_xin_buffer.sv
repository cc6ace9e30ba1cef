// Port crossbar input buffer

module afwd_port_xin_buffer
  import afwd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // flits from the crossbar
  input  logic         xin_valid,
  input  logic [127:0] xin_data,
  input  logic         xin_head,
  input  logic         xin_last,
  input  logic         xin_abort,
  output logic         xin_credit,

  // oldest flit to the transmit arbiter
  output logic         flit_valid,
  output logic [127:0] flit_data,
  output logic         flit_head,
  output logic         flit_last,
  output logic         flit_abort,
  input  logic         pop,

  output logic         busy
);

  localparam int INDEX_BITS = $clog2(XIN_DEPTH);
  localparam int COUNT_BITS = $clog2(XIN_DEPTH + 1);
  localparam int ENTRY_BITS = 131;

  logic [ENTRY_BITS-1:0] entry_q [XIN_DEPTH];
  logic [INDEX_BITS-1:0] write_index_q;
  logic [INDEX_BITS-1:0] read_index_q;
  logic [COUNT_BITS-1:0] count_q;

  // step an index round the buffer
  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    return (index == INDEX_BITS'(XIN_DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  // store flits
  always_ff @(posedge clk) begin
    if (xin_valid) begin
      entry_q[write_index_q] <= {xin_data, xin_abort, xin_last, xin_head};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index_q <= '0;
      read_index_q <= '0;
      count_q <= '0;
      xin_credit <= 1'b0;
    end else begin
      if (xin_valid) begin
        write_index_q <= next_index(write_index_q);
      end
      if (pop) begin
        read_index_q <= next_index(read_index_q);
      end
      count_q <= count_q + COUNT_BITS'(xin_valid) - COUNT_BITS'(pop);
      xin_credit <= pop;
    end
  end

  // present the oldest flit
  assign flit_valid = count_q != '0;
  assign {flit_data, flit_abort, flit_last, flit_head} = entry_q[read_index_q];

  assign busy = flit_valid || xin_credit;

  // the crossbar never sends beyond its credits
  // Check only after the first reset. In a simulation from a random state the synchronized reset can read high
  // for its first two edges, before the reset pin has reached it.
`ifndef SYNTHESIS
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(xin_valid && (count_q == COUNT_BITS'(XIN_DEPTH))));
    end
  end
`endif

endmodule
