// Port transmit arbiter

module afwd_port_tx_arbiter
  import afwd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // link and FIFO state
  input  logic         link_up,
  input  logic         data_enable,
  input  logic         fifo_room,

  // control flits
  input  logic         control_pending,
  input  logic [55:0]  control_flit,
  output logic         control_take,

  // class 1 from the crossbar input buffer
  input  logic         xin_valid,
  input  logic [127:0] xin_data,
  input  logic         xin_head,
  input  logic         xin_last,
  input  logic         xin_abort,
  output logic         xin_pop,
  input  logic [3:0]   admit_units,
  input  logic         debit_block,
  output logic         admit,
  output logic [3:0]   admit_size,
  output logic         class1_waiting,
  output logic         relay_dropped,

  // class 0 from the injection queue
  input  logic         inj_valid,
  input  logic [127:0] inj_data,
  input  logic         inj_head,
  input  logic         inj_last,
  input  logic         inj_complete,
  output logic         inj_pop,
  output logic         sent0,
  output logic         discard0,

  // word to the transmit FIFO
  output logic         out_valid,
  output logic [2:0]   out_kind,
  output logic [127:0] out_data,

  output logic         busy
);

  logic open0_q;
  logic open1_q;
  logic discard0_q;
  logic discard1_q;
  logic [1:0] class1_run_q;

  // class 1 packets start once admitted as a whole
  logic admit_fits;
  logic ready1;
  logic ready0;
  logic first0;
  logic send1;
  logic send0;
  logic drop1;

  assign admit_size = 4'(xin_data[HDR_LEN_LSB +: 3]) + 4'd1;
  assign admit_fits = admit_size <= admit_units;
  assign ready1 = data_enable && xin_valid && !discard1_q && (open1_q || (xin_head && admit_fits && !debit_block));

  // class 0 packets start once every beat is queued
  assign ready0 = data_enable && inj_valid && !discard0_q && (open0_q || (inj_head && inj_complete));

  // control first, then class 1, then class 0
  // Once two class 1 packets have ended since the last class 0 packet, class 0 goes first at class 1 packet
  // boundaries until it ends one, so a steady stream of relays can't hold the injection queue full. Relays keep two
  // packets in three, because a relay that waits here holds its crossbar output and the transit queues behind it.
  assign first0 = class1_run_q[1] && !open1_q;
  assign control_take = fifo_room && control_pending;
  assign send1 = fifo_room && !control_pending && ready1 && !(first0 && ready0);
  assign send0 = fifo_room && !control_pending && ready0 && (!ready1 || first0);

  // Drop a class 1 packet whose head reaches the front while the link is not up, so that a relay for a link that
  // is down never holds the crossbar output and the arrival port's class 0 queue behind it.
  assign drop1 = xin_valid && xin_head && !open1_q && !discard1_q && !link_up;

  assign admit = send1 && !open1_q;
  assign sent0 = send0;
  assign discard0 = discard0_q && inj_valid;
  assign xin_pop = send1 || drop1 || (discard1_q && xin_valid);
  assign inj_pop = send0 || discard0;

  // a class 1 head at the front that fits its credits holds off class 0 grants
  assign class1_waiting = xin_valid && xin_head && !open1_q && !discard1_q && admit_fits;

  // track open packets, dropped after a restart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open0_q <= 1'b0;
      open1_q <= 1'b0;
      discard0_q <= 1'b0;
      discard1_q <= 1'b0;
      class1_run_q <= '0;
    end else begin
      if (send0 && inj_last) begin
        class1_run_q <= '0;
      end else if (send1 && xin_last && !class1_run_q[1]) begin
        class1_run_q <= class1_run_q + 1'b1;
      end

      if (!link_up) begin
        open0_q <= 1'b0;
      end else if (send0) begin
        open0_q <= !inj_last;
      end

      if (!link_up) begin
        open1_q <= 1'b0;
      end else if (send1) begin
        open1_q <= !xin_last;
      end

      if (!link_up && open0_q) begin
        discard0_q <= 1'b1;
      end else if (discard0 && inj_last) begin
        discard0_q <= 1'b0;
      end

      if (!link_up && open1_q) begin
        discard1_q <= 1'b1;
      end else if (drop1) begin
        discard1_q <= !xin_last;
      end else if (discard1_q && xin_valid && xin_last) begin
        discard1_q <= 1'b0;
      end
    end
  end

  // count each dropped head once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relay_dropped <= 1'b0;
    end else begin
      relay_dropped <= drop1;
    end
  end

  // generate the header CRC of injected heads
  logic [7:0]   inj_crc;
  logic [127:0] inj_word;

  afwd_port_crc8 #(.WIDTH(32)) u_head_crc (
    .data (inj_data[31:0]),
    .crc  (inj_crc)
  );

  always_comb begin
    inj_word = inj_data;
    inj_word[HDR_CRC_LSB +: 8] = inj_crc;
  end

  // load the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= control_take || send1 || send0;
    end
  end

  always_ff @(posedge clk) begin
    if (control_take) begin
      out_kind <= KIND_CTRL;
      out_data <= {72'd0, control_flit};
    end else if (send1) begin
      out_kind <= xin_head ? KIND_HEAD1 : (xin_abort ? KIND_PAD1 : KIND_BODY1);
      out_data <= xin_data;
    end else if (send0) begin
      out_kind <= inj_head ? KIND_HEAD0 : KIND_BODY0;
      out_data <= inj_head ? inj_word : inj_data;
    end
  end

  assign busy = open0_q || open1_q || discard0_q || discard1_q || out_valid || relay_dropped;

endmodule
