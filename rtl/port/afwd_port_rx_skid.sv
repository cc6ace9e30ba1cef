// Port receive skids and rxo register

module afwd_port_rx_skid
  import afwd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // word from the rewrite stage
  input  logic         in_valid,
  input  logic         in_class,
  input  logic         in_head,
  input  logic         in_last,
  input  logic         in_local,
  input  logic [2:0]   in_target,
  input  logic         in_abort,
  input  logic [127:0] in_data,
  output logic [1:0]   accept,
  input  logic         pipeline_data,

  // transit side
  input  logic         transit_on,
  input  logic [1:0]   rxo_credit,
  output logic         rxo_valid,
  output logic [127:0] rxo_data,
  output logic         rxo_head,
  output logic         rxo_last,
  output logic         rxo_class,
  output logic         rxo_local,
  output logic [2:0]   rxo_target,
  output logic         rxo_abort,
  output logic         wake_transit,
  output logic         busy
);

  localparam int SLOT_BITS = $clog2(RX_SKID);
  localparam int COUNT_BITS = $clog2(RX_SKID + 1);
  localparam int WORD_BITS = 135;

  // pack a skid word, data on top
  typedef logic [WORD_BITS-1:0] skid_word_t;

  skid_word_t            store_q [2][RX_SKID];
  logic [SLOT_BITS-1:0]  write_slot_q [2];
  logic [SLOT_BITS-1:0]  read_slot_q [2];
  logic [COUNT_BITS-1:0] stored_q [2];
  logic [COUNT_BITS-1:0] outstanding_q [2];
  logic                  last_class_q;

  // step a slot index round the skid
  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    return (slot == SLOT_BITS'(RX_SKID - 1)) ? '0 : slot + 1'b1;
  endfunction

  skid_word_t in_word;
  skid_word_t head_word [2];
  skid_word_t chosen_word;

  assign in_word = {in_data, in_abort, in_target, in_local, in_last, in_head};

  // take a word while the class has a free entry
  for (genvar c = 0; c < 2; c++) begin : g_accept
    assign accept[c] = outstanding_q[c] != COUNT_BITS'(RX_SKID);
    assign head_word[c] = store_q[c][read_slot_q[c]];
  end

  // pick a class for the rxo register, alternating when both wait
  logic [1:0] write_class;
  logic [1:0] candidate;
  logic       choose_class;
  logic       send;
  logic [1:0] bypass;
  logic [1:0] push;
  logic [1:0] pop;

  assign write_class[0] = in_valid && accept[0] && !in_class;
  assign write_class[1] = in_valid && accept[1] && in_class;

  for (genvar c = 0; c < 2; c++) begin : g_candidate
    assign candidate[c] = (stored_q[c] != '0) || write_class[c];
  end

  assign choose_class = (candidate == 2'b11) ? !last_class_q : candidate[1];
  // Sample the transit's clock status first. The word still reaches a running transit,
  // because wake_transit was already high in the cycle before any word is sent.
  logic transit_on_q;

  always_ff @(posedge clk) begin
    transit_on_q <= transit_on;
  end

  assign send = transit_on_q && (candidate != 2'b00);

  for (genvar c = 0; c < 2; c++) begin : g_move
    assign bypass[c] = send && (choose_class == c) && (stored_q[c] == '0);
    assign pop[c] = send && (choose_class == c) && (stored_q[c] != '0);
    assign push[c] = write_class[c] && !bypass[c];
  end

  assign chosen_word = (stored_q[choose_class] != '0) ? head_word[choose_class] : in_word;

  // store words and count entries
  for (genvar c = 0; c < 2; c++) begin : g_skid
    always_ff @(posedge clk) begin
      if (push[c]) begin
        store_q[c][write_slot_q[c]] <= in_word;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_slot_q[c] <= '0;
        read_slot_q[c] <= '0;
        stored_q[c] <= '0;
        outstanding_q[c] <= '0;
      end else begin
        if (push[c]) begin
          write_slot_q[c] <= next_slot(write_slot_q[c]);
        end
        if (pop[c]) begin
          read_slot_q[c] <= next_slot(read_slot_q[c]);
        end
        stored_q[c] <= stored_q[c] + COUNT_BITS'(push[c]) - COUNT_BITS'(pop[c]);
        outstanding_q[c] <= outstanding_q[c] + COUNT_BITS'(write_class[c]) - COUNT_BITS'(rxo_credit[c]);
      end
    end
  end

  // load the rxo register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rxo_valid <= 1'b0;
      last_class_q <= 1'b0;
    end else begin
      rxo_valid <= send;
      if (send) begin
        last_class_q <= choose_class;
      end
    end
  end

  // keep the qualifiers known from reset on, the data needs no reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      {rxo_abort, rxo_target, rxo_local, rxo_last, rxo_head} <= '0;
      rxo_class <= 1'b0;
    end else if (send) begin
      {rxo_abort, rxo_target, rxo_local, rxo_last, rxo_head} <= chosen_word[6:0];
      rxo_class <= choose_class;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      rxo_data <= chosen_word[WORD_BITS-1:7];
    end
  end

  // wake the transit ahead of the first word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_transit <= 1'b0;
    end else begin
      wake_transit <= pipeline_data || (stored_q[0] != '0) || (stored_q[1] != '0) || rxo_valid;
    end
  end

  assign busy = (outstanding_q[0] != '0) || (outstanding_q[1] != '0) || rxo_valid || wake_transit;

  // a class never holds more than its skid
  // The compare is constant where RX_SKID fills its count width (RX_SKID = 3), so lint is told to expect it.
  /* verilator lint_off CMPCONST */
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
      assert (32'(stored_q[0]) <= RX_SKID && 32'(stored_q[1]) <= RX_SKID);
    end
  end
`endif
  /* verilator lint_on CMPCONST */

endmodule
