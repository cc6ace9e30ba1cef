// Port injection queue

module afwd_port_inj_queue
  import afwd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // beats from the sprayer
  input  logic         inj_valid,
  input  logic [511:0] inj_data,
  input  logic         inj_head,
  input  logic         inj_last,
  output logic         inj_credit,
  output logic [3:0]   depth,

  // allotment spent at each head beat
  output logic         spend_valid,
  output logic [5:0]   spend_flits,

  // next flit to the transmit arbiter
  output logic         flit_valid,
  output logic [127:0] flit_data,
  output logic         flit_head,
  output logic         flit_last,
  output logic         packet_complete,
  input  logic         pop,

  output logic         busy
);

  localparam int BEAT_INDEX_BITS = $clog2(INJ_BEATS);
  localparam int FLIT_INDEX_BITS = $clog2(FLITS_PER_BEAT);
  localparam int BEAT_POINTER_BITS = BEAT_INDEX_BITS + 1;
  localparam int PACKET_COUNT_BITS = $clog2(INJ_BEATS / 2 + 1);

  logic [BEAT_POINTER_BITS-1:0] held_beats_q;
  logic [BEAT_BITS-1:0]         beat_q [INJ_BEATS];
  logic [INJ_BEATS-1:0]         beat_head_q;
  logic [INJ_BEATS-1:0]         beat_last_q;
  logic [BEAT_POINTER_BITS-1:0] write_pointer_q;
  logic [BEAT_POINTER_BITS-1:0] read_beat_q;
  logic [FLIT_INDEX_BITS-1:0]   read_flit_q;
  logic                         flit_beat_end_q;
  logic [PACKET_COUNT_BITS-1:0] complete_q;

  // store beats
  always_ff @(posedge clk) begin
    if (inj_valid) begin
      beat_q[write_pointer_q[BEAT_INDEX_BITS-1:0]] <= inj_data;
      beat_head_q[write_pointer_q[BEAT_INDEX_BITS-1:0]] <= inj_head;
      beat_last_q[write_pointer_q[BEAT_INDEX_BITS-1:0]] <= inj_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
    end else if (inj_valid) begin
      write_pointer_q <= write_pointer_q + 1'b1;
    end
  end

  // load the next flit whenever the output is free or taken
  logic                       beat_available;
  logic                       load;
  logic [BEAT_INDEX_BITS-1:0] read_index;
  logic                       read_beat_end;

  assign beat_available = read_beat_q != write_pointer_q;
  assign load = beat_available && (!flit_valid || pop);
  assign read_index = read_beat_q[BEAT_INDEX_BITS-1:0];
  assign read_beat_end = read_flit_q == '1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_beat_q <= '0;
      read_flit_q <= '0;
      flit_valid <= 1'b0;
    end else begin
      if (load) begin
        read_flit_q <= read_flit_q + 1'b1;
      end
      if (load && read_beat_end) begin
        read_beat_q <= read_beat_q + 1'b1;
      end
      if (load) begin
        flit_valid <= 1'b1;
      end else if (pop) begin
        flit_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      flit_data <= beat_q[read_index][FLIT_BITS*read_flit_q +: FLIT_BITS];
      flit_head <= beat_head_q[read_index] && (read_flit_q == '0);
      flit_last <= beat_last_q[read_index] && read_beat_end;
      flit_beat_end_q <= read_beat_end;
    end
  end

  // count whole packets, a packet starts only once all its beats are in
  logic packet_in;
  logic packet_in_q;
  logic packet_out;
  logic beat_out;

  assign packet_in = inj_valid && inj_last;
  assign packet_out = pop && flit_last;
  assign beat_out = pop && flit_beat_end_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_q <= '0;
      packet_in_q <= 1'b0;
      held_beats_q <= '0;
      inj_credit <= 1'b0;
      spend_valid <= 1'b0;
    end else begin
      // count a packet a cycle after its last beat, off the input path
      packet_in_q <= packet_in;
      complete_q <= complete_q + PACKET_COUNT_BITS'(packet_in_q) - PACKET_COUNT_BITS'(packet_out);
      held_beats_q <= held_beats_q + BEAT_POINTER_BITS'(inj_valid) - BEAT_POINTER_BITS'(beat_out);
      inj_credit <= beat_out;
      spend_valid <= inj_valid && inj_head;
    end
  end

  assign packet_complete = complete_q != '0;

  always_ff @(posedge clk) begin
    if (inj_valid && inj_head) begin
      spend_flits <= packet_flits(inj_data[HDR_LEN_LSB +: 3]);
    end
  end

  // report the depth in pairs of beats, 0 to 8
  assign depth = 4'(held_beats_q >> 1);

  assign busy = (held_beats_q != '0) || inj_credit || spend_valid;

  // the sprayer never sends beyond the queue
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
      assert (!(inj_valid && (held_beats_q == BEAT_POINTER_BITS'(INJ_BEATS))));
    end
  end
`endif

endmodule
