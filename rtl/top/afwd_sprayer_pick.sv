// Sprayer deficit pick

module afwd_sprayer_pick (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  descriptor_valid,
  input  logic [7:0][7:0]       descriptor_weights,
  input  logic [2:0]            descriptor_len,
  input  logic                  descriptor_drop,
  output logic                  descriptor_ready,

  input  logic [7:0]            grant_valid,
  input  logic [7:0][5:0]       grant_count,
  input  logic [7:0]            inj_credit,
  input  logic [7:0]            link_up,
  input  logic [7:0][3:0]       depth,

  input  logic                  decision_room,
  output logic                  decision_valid,
  output logic [7:0]            decision_pick,
  output logic [2:0]            decision_port,
  output logic                  decision_drop,
  output logic [2:0]            decision_len,

  output logic                  idle
);

  localparam int PORTS = afwd_pkg::PORTS;

  // port status registers
  logic [PORTS-1:0]             grant_valid_q;
  logic [PORTS-1:0][5:0]        grant_count_q;
  logic [PORTS-1:0]             credit_q;
  logic [PORTS-1:0]             empty_q;
  logic [PORTS-1:0][2:0]        scale_low_q;

  // packet under decision
  logic                         head_valid;
  logic [PORTS-1:0][7:0]        head_weights;
  logic [2:0]                   head_len;
  logic                         head_drop;
  logic [PORTS-1:0][7:0]        next_weights;
  logic [2:0]                   next_len;
  logic                         next_drop;
  logic [5:0]                   next_need_flits;
  logic [3:0]                   next_need_beats;
  logic [PORTS-1:0]             fits_plus;
  logic [PORTS-1:0]             fits_debit;
  logic [PORTS-1:0][11:0]       effective_q;

  // loop state
  logic signed [17:0]           deficit [PORTS];
  logic [PORTS-1:0][8:0]        allotment;
  logic [PORTS-1:0][4:0]        room;

  // check stage
  logic                         check;
  logic                         pick_phase;
  logic [5:0]                   need_flits;
  logic [3:0]                   need_beats;
  logic [PORTS-1:0]             eligible;
  logic signed [17:0]           candidate [PORTS];
  logic [14:0]                  sum_low;
  logic [11:0]                  masked [PORTS];
  logic [14:0]                  sum_high;
  logic [PORTS-1:0]             eligible_q;
  logic signed [17:0]           candidate_q [PORTS];
  logic [14:0]                  sum_q;

  // pick stage
  logic                         release_head;
  logic                         decided_q;
  logic [PORTS-1:0]             pick;
  logic [PORTS-1:0][PORTS-1:0]  lower_wins;
  logic signed [17:0]           settled [PORTS];
  logic [PORTS-1:0][8:0]        allotment_plus;
  logic [PORTS-1:0][8:0]        allotment_debit;
  logic [PORTS-1:0][4:0]        room_plus;
  logic [PORTS-1:0][4:0]        room_debit;

  // register port status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid_q <= '0;
      credit_q <= '0;
    end else begin
      grant_valid_q <= grant_valid;
      credit_q <= inj_credit;
    end
  end

  always_ff @(posedge clk) begin
    grant_count_q <= grant_count;
    for (int p = 0; p < PORTS; p++) begin
      empty_q[p] <= depth[p] == 4'd0;
      scale_low_q[p] <= 3'd0 - depth[p][2:0];
    end
  end

  // take the next packet
  assign release_head = pick_phase && decided_q;
  assign descriptor_ready = !head_valid || release_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (descriptor_ready) begin
      head_valid <= descriptor_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_ready && descriptor_valid) begin
      head_weights <= descriptor_weights;
      head_len <= descriptor_len;
      head_drop <= descriptor_drop;
    end
  end

  // A depth of 0 to 8 gives a scale of 16 or 8 to 15, so the scale is 16, or 8 plus its low three bits.
  // Recompute the scaled weights every cycle, so that a packet that waits for credit is checked against
  // current queue depths. The source is the packet that will be under decision in the next cycle.
  assign next_weights = descriptor_ready ? descriptor_weights : head_weights;
  assign next_len = descriptor_ready ? descriptor_len : head_len;
  assign next_drop = descriptor_ready ? descriptor_drop : head_drop;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      effective_q[p] <= empty_q[p] ? {next_weights[p], 4'd0} :
                        {1'b0, next_weights[p], 3'd0} + {4'd0, next_weights[p]} * {9'd0, scale_low_q[p]};
    end
  end

  // check cycle
  assign check = head_valid && !pick_phase && decision_room;
  assign need_flits = afwd_pkg::packet_flits(head_len);
  assign need_beats = {1'b0, head_len} + 4'd1;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      candidate[p] = deficit[p] + $signed({6'd0, effective_q[p]});
      masked[p] = eligible[p] ? effective_q[p] : 12'd0;
    end
    // add as a balanced tree to keep the check within one cycle
    sum_low = ({3'b000, masked[0]} + {3'b000, masked[1]}) + ({3'b000, masked[2]} + {3'b000, masked[3]});
    sum_high = ({3'b000, masked[4]} + {3'b000, masked[5]}) + ({3'b000, masked[6]} + {3'b000, masked[7]});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_phase <= 1'b0;
    end else begin
      pick_phase <= check;
    end
  end

  always_ff @(posedge clk) begin
    if (check) begin
      eligible_q <= eligible;
      decided_q <= head_drop || (|eligible);
      candidate_q <= candidate;
      sum_q <= sum_low + sum_high;
    end
  end

  // Pick the largest candidate, lowest index on a tie. Each port is compared with every other in
  // parallel to keep the pick within one cycle, and one comparator serves both ports of a pair.
  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      for (int j = 0; j < PORTS; j++) begin
        lower_wins[i][j] = (i < j) && (candidate_q[i] >= candidate_q[j]);
      end
    end
    for (int i = 0; i < PORTS; i++) begin
      pick[i] = pick_phase && eligible_q[i];
      for (int j = 0; j < PORTS; j++) begin
        if (j < i && eligible_q[j] && lower_wins[j][i]) begin
          pick[i] = 1'b0;
        end
        if (j > i && eligible_q[j] && !lower_wins[i][j]) begin
          pick[i] = 1'b0;
        end
      end
    end
  end

  // charge the picked port
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      settled[p] = candidate_q[p] - $signed({3'd0, sum_q});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        deficit[p] <= '0;
      end
    end else if (pick_phase) begin
      for (int p = 0; p < PORTS; p++) begin
        if (pick[p]) begin
          deficit[p] <= settled[p];
        end else if (eligible_q[p]) begin
          deficit[p] <= candidate_q[p];
        end
      end
    end
  end

  // Grants and credits add in every cycle, also in the cycle of a debit. Both sums are formed in
  // parallel with the pick, which only selects between them.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      allotment_plus[p] = allotment[p] + (grant_valid_q[p] ? {3'b000, grant_count_q[p]} : 9'd0);
      allotment_debit[p] = allotment_plus[p] - {3'b000, need_flits};
      room_plus[p] = room[p] + {4'b0000, credit_q[p]};
      room_debit[p] = room_plus[p] - {1'b0, need_beats};
    end
  end

  // Decide eligibility a cycle ahead for the packet and counters of the next cycle, so that the check
  // cycle only adds. Both counter outcomes are compared and the pick selects between them.
  assign next_need_flits = afwd_pkg::packet_flits(next_len);
  assign next_need_beats = {1'b0, next_len} + 4'd1;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      fits_plus[p] = (allotment_plus[p] >= {3'b000, next_need_flits}) && (room_plus[p] >= {1'b0, next_need_beats});
      fits_debit[p] = (allotment_debit[p] >= {3'b000, next_need_flits}) && (room_debit[p] >= {1'b0, next_need_beats});
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      eligible[p] <= !next_drop && (next_weights[p] != 8'd0) && link_up[p] && (pick[p] ? fits_debit[p] : fits_plus[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allotment <= '0;
      for (int p = 0; p < PORTS; p++) begin
        room[p] <= 5'(afwd_pkg::INJ_BEATS);
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        allotment[p] <= pick[p] ? allotment_debit[p] : allotment_plus[p];
        room[p] <= pick[p] ? room_debit[p] : room_plus[p];
      end
    end
  end

  // decision to the output queue
  assign decision_valid = release_head;
  assign decision_pick = pick;
  assign decision_drop = head_drop;
  assign decision_len = head_len;

  always_comb begin
    decision_port = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (pick[p]) begin
        decision_port = 3'(p);
      end
    end
  end

  // Idle only when no packet is held and every injection credit is back.
  always_comb begin
    idle = !head_valid && !(|grant_valid_q) && !(|credit_q);
    for (int p = 0; p < PORTS; p++) begin
      if (room[p] != 5'(afwd_pkg::INJ_BEATS)) begin
        idle = 1'b0;
      end
    end
  end

  // check the pick is one-hot
  always_ff @(posedge clk) begin
    if (rst_n && pick_phase) begin
      assert ((pick & (pick - 8'd1)) == 8'd0);
      assert (!(head_drop && (|eligible_q)));
    end
  end

endmodule
